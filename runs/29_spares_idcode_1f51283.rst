==========================================================
Run 29: spare cells and IDCODE cells, re-implemented
==========================================================

Release 1.3 puts spare cells into the layout, so that a late fix can be
made in metal, and takes the IDCODE's version and manufacturer fields from
tie cell pairs, so that they can be set in metal. This run builds the
block again from synthesis to GDS with release 1.2's floorplan,
constraints and closure stages and signs it off in all four modes. The RTL
is commit 1f51283 and the layout's settings are those of commit 560bef3.
The review of the change (rows S1 to S10 of the review table) came first.

Design change
=============

Each of the 15 bits is an ``lf_id_bit`` wrapper with a ``TIEHIx1`` and a
``TIELOx1`` cell (`IDCODE cells` in the specification). Synthesis keeps
all 30 cells and fails on any other count. The scan swap stage, which
deletes tie cells without loads, now passes the pairs by, since the open
cell of each pair has none. Synthesis gives 405 more cells than release
1.2 for 28 um2 of Liberty area. Besides the 30 tie cells, the TAP's
capture of the two fields now reads nets instead of constants, and the
mapping of the rest moved with it.

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 1.2 (RTL a78ad58)
     - this run (RTL 1f51283)
   * - cells
     - 50,613
     - 51,008
   * - registers
     - 9,448
     - 9,448
   * - Liberty area, um2
     - 16,958.7
     - 16,986.8
   * - filling the frozen core, cells and macros by LEF outline
     - 54.3%
     - 54.4%

``make eq`` proved the placed netlist equal to the RTL with ``scan_en`` at
0 and ``test_mode`` free, and ``make eq-release`` the final netlist with
both at 0 equal to release 1.0's RTL (commit 5236f71). Both checkers
compared the designs with registers free and dropped only the 3,612 tap
cells, so neither the spares nor the open tie cells reach a compared
point.

Layout
======

The spares are made in the detailed placement stage, ahead of its repair
(`Spare cells` in the specification). A first layout skipped every grid
point that fell on a macro or its halo, which left 42 groups (1.01%) and
the bank channels empty, as finding S3 predicted. The grid point now takes
the nearest free span within half a pitch, and one ``BUFx4`` was added to
each group after finding S4:

.. code-block:: text

   IDCODE tie cells: 15 pairs at 202.06 75.31 um
   Spare cells: 60 groups of 16 on a 20.0 um grid, 960 cells, 840 of them logic (1.55% of 54321 logic cells); no room at 0,0 0,1 3,0 3,1 4,0 4,1 5,0 5,1 7,0 7,1 8,0 8,1 9,0 9,1 10,3 12,0 12,1 12,3

``make check-floorplan`` on the placed layout:

.. code-block:: text

   PASS utilization at RTL freeze: the synthesized netlist fills 54.43% (51008 cells and macros, 17230 um2), 54% to 56%
   PASS 60 spare groups, each whole, fixed in one row, inputs tied within the group and outputs open
   PASS spare logic cells 840 are 1.54% of 54379 logic cells, 1% to 2%
   utilization: cells and macros 58.3% of the core with spares, 57.9% without (spares 113 um2)
   PASS every cell has a spare group within 30 um, Manhattan (farthest 25.6 um, input56)
   PASS each of the 15 IDCODE pairs is abutted, fixed within 15 um of the TAP, one cell driving the bit (15 of 15)

The same script on the routed DEF found the 60 groups whole and the 15
pairs in place. Its placement limits (chains traced through buffers,
utilization without fillers) are not meant for a routed layout, and those
lines failed there as expected. The clock tree builder took the spare
flops, which are dont_touch with their clock pins on a tie net, without a
complaint. The ECO stage repaired hold to 16 ps, as in release 1.2:

.. code-block:: text

   ECO summary: setup_buffers 0 hold_buffers 1738 resized_cells 20 moved_cells 0 rerouted_nets 3474 SS_setup_before_ps 26.0 SS_setup_after_ps 25.9 SS_hold_before_ps 18.9 SS_hold_after_ps 41.3 FF_setup_before_ps 229.2 FF_setup_after_ps 228.9 FF_hold_before_ps -1.8 FF_hold_after_ps 15.3

A first sign-off stopped in its netlist reader, because each group's tie
nets had the names of its tie cells (``spare_00_02_tie_high``). The nets
are now ``spare_COLUMN_LINE_low`` and ``_high``, with the same layout.

Sign-off
========

``signoff run signoff/limpkin_fec.toml -j 6`` passed every check but the
record, whose figures had moved. The run again with ``--record`` wrote
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS limpkin_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   drop/VDD 1.1359 % (at most 2.4), 7.95 mV at u_rs.u_frame_store.u_alt_store1.u_macro (245.386, 70.752)
   drop/VSS 1.7576 % (at most 2.4), 12.3 mV at u_rs.u_frame_store.u_frame_buffer2.u_macro (249.566, 22.944)

The record check of the first run failed on one figure besides the
slacks: the endpoints under exceptions rose from 6,906 to 6,910, because
the bound on the reset ports covers 15 endpoints in the func and bist
modes where it covered 14. Which endpoint joined was not traced.

.. list-table:: Main figures, release 1.2 (run 27) and this run
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - why it moved
   * - setup at SS
     - +31.2 ps
     - +36.0 ps
     - the same ACS recursion (``metric[189]`` to ``metric[97]``), placed
       anew around a netlist whose mapping moved
   * - hold at FF
     - +7.8 ps (``s_axis_tdata`` inputs)
     - +14.1 ps (solver ring into the retry and syndrome copies)
     - the inputs, timed from sign-off's reference pin, are no longer
       among the 15 worst; the ECO's 16 ps on its own extraction leaves
       14.1 ps on register paths
   * - hold at SS
     - +33.5 ps
     - +40.7 ps
     - decode state into the survivor read data, re-placed
   * - peak-window power
     - 76.97 mW
     - 76.16 mW
     - not traced beyond this: the spares and open tie cells switch
       nothing, so the change comes from the new placement and repair
   * - IR drop, VDD and VSS
     - 1.13% and 1.75%
     - 1.14% and 1.76%
     - the macros set both worst points, as before
   * - die area
     - 33,304 um2
     - 33,304 um2
     - frozen core width
   * - cells, synthesized and placed
     - 50,613 and 56,922
     - 51,008 and 58,043, with 840 logic spares and 120 spare ties
     - IDCODE cells (above) and the spares
   * - SLVT share
     - 4.5%
     - 3.8% of 58,043
     - the repair took 2,206 cells to SLVT against about 2,560; not
       traced further
   * - DRC, LVS, router
     - 0
     - 0
     -

Netlist checks
==============

``make checks`` on ``9_final.v`` passed the scan shift (16 chains, 587 to
588 flops), the capture of 256 random patterns, the reset in four states
on the netlist and the RTL, BIST clean and with a fault in each macro kind
(also with ``test_mode`` high, within 2,675 core cycles), and the Vt mix
(3.8% SLVT). The reset bench now also reads IDCODE right after ``trst_n``
and right after a TMS reset without loading the instruction, and its new
bad input, the netlist with version bit 1 moved to its ``TIEHIx1``, was
refused with ``IDCODE read 0x34c46001``. Its pattern check failed, as it
must, because the pattern file was release 1.2's: the patterns of this
netlist are run 31's.

``make id-bit-trial`` moved version bit 1 to the other cell of its pair in
a copy of the final layout and routed the net again:

.. code-block:: text

   Trial: IDCODE version bit 1 moves _012761_ from u_tap.g_version\[1\].u_bit.u_low to u_tap.g_version\[1\].u_bit.u_high
   Trial detailed route: 0 violations
   cells changed: 0
   nets changed: 2
   layers and vias in the changed nets: M1 M2 M3 VIA12 VIA23
   PASS the bit change moved no cell and changed only routing

The second net is the open cell's own net, which the move deletes. The
bad input, the same move with the new cell swapped for its LVT twin, was
refused (``1 cells changed``).

Not checked
===========

No ECO that uses a spare was routed, so the slack that a spare stage
costs (`Spare cells` in the specification) rests on the Liberty tables.
The bit trial changed one bit; the other 14 pairs stand the same way but
were not routed. The endpoint that joined the reset ports' bound was not
named.
