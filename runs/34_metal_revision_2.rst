==============================
Metal revision 2 (run 34)
==============================

Release 1.4 is meant to be metal revision 2 of release 1.3: CONFIG bits
11:8 read REVISION from the IDCODE version's tie cells, and the version
goes from 1 to 2 (IDCODE 0x24C46001, CONFIG 0x210). The change list
``eco/revision_2.tsv`` moves 30 cell pins: the CONFIG decode in
``spare_10_05_ao32`` from three existing address nets, one read gate a
bit (``spare_10_05_ao21``, ``spare_10_05_ao22``, ``spare_11_05_ao21``,
``spare_11_05_ao22``) between the read value and the B2 pin of the load
mux before each ``s_axil_rdata[11:8]`` flop, and the nets of version
bits 0 and 1 to the other cell of their pairs.

The run built commit d1b75b1 in a clean clone with an empty build folder
by ``make signoff THREADS=8``. The sign-off with ``--record`` then ran on
the same layout in the working checkout (commit c04b4a5 with the pending
row). A first clean-clone build, of commit aa97567, stopped in sign-off:
``make signoff`` did not build the revision's synthesis, placed netlist
and chain file, which are not on the GDS's way, so gatesim, size and
equiv had no ``files.synth``. Commit d1b75b1 makes them prerequisites.

Cost of a metal revision
========================

On this machine, at 8 threads, from an empty build folder:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.3's sources from the history, synthesis to GDS, SHA-256
       of the GDS (``make base``)
     - 81 s
   * - the change list on the routed database: 30 pin moves, incremental
       global route and detailed route of 22 nets (``flow/metal_eco.tcl``)
     - 3 s
   * - final checks, extraction and timing (``flow/finish.tcl``)
     - 3 s
   * - GDS merge
     - 8 s
   * - release 1.4's synthesis and the placed netlist with the same list
     - 16 s
   * - sign-off (all checks at ``-j 8``)
     - 1,075 s
   * - scan patterns and STIL
     - 1,030 s
   * - netlist checks without delays
     - 452 s
   * - netlist checks with SS and FF delays
     - 838 s
   * - grader cross-check (335 faults, 12 jobs)
     - 3,607 s
   * - SRAM margin
     - 426 s
   * - hand-off views, read-back, second build, test views
     - 1,519 s
   * - bad inputs of the routed checks (``make signoff-bad``)
     - 748 s

The steps after sign-off ran from a script in the same clone, with the
commands of ``make signoff``'s recipe, since that recipe stops where
sign-off fails (here on the recorded figures, before the record was
renewed). Every one passed: eq-release and eq-revision equivalent;
10,617 patterns with no mismatch and a spread of each kind with SS and
FF delays; scan, capture, reset (IDCODE 0x24C46001 and CONFIG 0x210 by
value) and BIST passing and with a fault in each macro kind within 2,675
core cycles, without and with SS and FF delays; the grader's 335 faults
all confirmed; SRAM margin with no miss; ``handoff-check`` 26 of 26
steps; ``handoff-manifest`` 28 views the same in both builds; the
IDCODE bit trial; and every bad input refused, the two eq-revision
groups, the mask changes and the bad change lists among them. ``make
atpg-repeat`` beside it gave the same 4 test views.

Layout
======

.. code-block:: text

   Metal ECO detailed route: 0 violations
   Metal ECO summary: pins_moved 30 nets_rerouted 22 cells_changed 0
   base: release 1.3's final.gds rebuilt with SHA-256 2a8df4189edd5e404538f75672def958028e0dd31a2848cdf449ff886fd5368b, as in run 33
   PASS  frozen       7 of 7 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
   mask changes: 24 rows differ; masks M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6
   PASS no base layer differs

The stage destroys the wires of the 22 nets whose pins changed; two of
them are the open nets of the moved tie cells, which have no wire, and
sign-off counts 21 rerouted. Three of the four version nets run north
over alternative store 0 on M5 and M6, which its obstruction (M1 to M4)
allows (review M5). M1 changes only under the router's VIA12 landings.

Sign-off
========

.. code-block:: text

   SIGNOFF OPEN limpkin_fec (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record
   ERROR equiv        5 of 6 items passed
           error registers: 6 of 9449 registers' next states are undecided: u_rs.u_decoder.u_chien.lane_denominator[23],
           u_rs.u_decoder.u_chien.lane_numerator[15], u_rs.u_decoder.u_chien.lane_numerator[18], ...
   figures: bench_frame_cycles=8192 bench_retry_checks=52.6 bench_peak_from_ns=15660 bench_peak_to_ns=38786
            bench_bist_cycles=2591 synth_cells=50619 die_area_um2=33304 power_mw=76.162 setup_slack_ns=0.036021
            hold_slack_ns=0.014088 timed_endpoints=81904 exceptions=15 excepted_endpoints=6916

The equiv check compares the final netlist, register by register, with
``files.synth``, release 1.4's RTL synthesized again. The layout's logic
is release 1.3's synthesis, and the new synthesis draws the Chien
search's XOR networks anew, so the check's SAT sweep leaves 6 register
next states undecided. With ``patience = 4`` it left the same six, and a
synthesis that follows release 1.3's operator choices (193 of 194
operators as before) left seven. Every other
register and every output was proved, sign-off's rtl check passed, and
``make eq-release`` proved the final netlist equal to release 1.4's RTL
with a checked certificate. The row stands in ``signoff/pending`` as a
limit of the command, so release 1.4 was not made.

``make eq-revision`` proved the final netlist equal to release 1.3's RTL
with CONFIG's bits 11:8 and the IDCODE capture cut in both, and ``make
eq-revision-bad`` found the difference of each group left uncut, with a
trace: ``s_axil_rdata[9]`` in frame 26 and ``tdo`` in frame 96.

Release 1.3 against 1.4
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (run 33)
     - 1.4 (run 34)
     - why
   * - setup at SS, func, capture and BIST
     - +36.0 ps
     - +36.0 ps
     - the ACS recursion is untouched
   * - setup at SS, shift
     - +226.2 ps
     - +225.9 ps
     - the worst path (``core_rst_n`` to ``buffer_write_data[8]``) does
       not pass the change; its first net has 0.064 fF more, where two
       rerouted decode nets now cross it (traced in run 36)
   * - hold at FF and at SS
     - +14.1 and +40.7 ps
     - +14.1 and +40.7 ps
     - the new path adds delay; the worst ends are elsewhere
   * - power in the peak window
     - 76.1623 mW
     - 76.1625 mW
     - the bench reads ID and CONFIG first, which moves the window by
       11.3 ns; the read gates switch on CONFIG reads alone
   * - static IR drop, VDD and VSS
     - 1.14% and 1.76%
     - 1.14% and 1.76%
     - same cells and grid
   * - die area
     - 33,304 um2
     - 33,304 um2
     - same base layers
   * - cells
     - 58,043 placed, 51,008 synthesized
     - 58,043 placed; release 1.4's RTL synthesizes to 50,619
     - no cell added; the layout keeps release 1.3's synthesis
   * - spares used and free
     - 0 and 840 logic cells
     - 5 and 835
     - the change list
   * - SLVT share
     - 3.8%
     - 3.8%
     - no cell changed
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
     -
   * - wire length and vias
     - 521,286 um, 623,155
     - 521,651 um, 623,275
     - the rerouted nets
   * - timed and excepted endpoints
     - 81,901 and 6,910
     - 81,904 and 6,916
     - three decode pins on spares whose version bit of 0 ends their
       paths (traced in run 36), each under two exceptions (inferred)
   * - stuck-at test coverage (fault coverage)
     - 99.51% (93.71%), 473,258 faults
     - 99.51% (93.72%), 473,268 faults
     - the used spares' pins are graded as logic: DT +36, UR -15, UT -11
   * - transition test coverage
     - 89.23%
     - 89.22%
     - 39 more AU (lite_only), as review M7 expected
   * - scan patterns
     - 10,572 and 7 TAP and the BIST pattern
     - 10,609 and 7 TAP and the BIST pattern
     - generated again for this netlist
   * - frozen figures
     - not applicable
     - 0 added, removed, resized, moved; 21 nets rerouted
     -
