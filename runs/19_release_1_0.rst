=====================
Release 1.0 (run 21)
=====================

Release 1.0 is commit 85a366d (RTL 5236f71). It was built from a clean
clone with an empty build folder by ``make signoff`` (1,426 s on 8
threads), and then checked by ``signoff run signoff/limpkin_fec.toml
--release -j 8``. The layout is run 20's: the flow repeats exactly, and
every sign-off figure equals the ones that run 20 recorded.

A first attempt at commit 6516baf failed in ``make signoff`` after its
sign-off had passed. The runs with delays read the SDF of all but two
port wires of the constant outputs ``s_axil_bresp`` and ``s_axil_rresp``
and expected four to be left out, as on run 13's netlist; those wires are
now taken out of the simulated SDF, and every other entry must be
annotated (commit 17089f6). In the same attempt the ECO's bad edit that
shorts a pin to VSS stopped on the database writer's refusal of its
shape, before the stage named its router violations; the stage now names
them first (commit 85a366d). Neither fault touched the layout.

Sign-off
========

.. code-block:: text

   make signoff:         SIGNOFF PASS limpkin_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run --release: see the last section

The 30 checks are run 20's 29 and the record check, which compares the
run's figures with ``runs/signoff.csv``. Setup +39.6 ps at SS in func,
capture and BIST, +265.3 ps in shift; hold +7.1 ps at FF, +8.0 ps in
shift; 76.0 mW at the peak window, drop 1.14% on VDD and 1.74% on VSS;
DRC, LVS and router 0; five planted faults caught.

Netlist checks on the final netlist
===================================

``make checks`` and ``make checks-delays`` on ``9_final.v``, with the
macros' models from ``tb/sram/`` and every cell as its RVT twin:

.. code-block:: text

   SCAN PASS 16 chains, 667 shifts with core_clk and lite_clk at 10 ns
   CAPTURE PASS 256 patterns, 2402021 flops compared, 795 X skipped, no mismatch
   RESET PASS control outputs known from reset on, 1484 core cycles
   BIST RUN clean: done within 2675 core cycles, BIST_STATUS 0x00000001, FAIL 0, macro 0, address 0
   BIST RUN u_trellis.u_survivor.u_survivor_bank3.u_macro address 45 bit 200 stuck at 0: done within 2675 core cycles, BIST_STATUS 0x005a6043, FAIL 1, macro 3, address 45
   BIST RUN u_rs.u_frame_store.u_alt_store1.u_macro address 210 bit 63 stuck at 1: done within 2675 core cycles, BIST_STATUS 0x01a4c203, FAIL 1, macro 6, address 210
   BIST RUN u_rs.u_frame_store.u_frame_buffer2.u_macro address 255 bit 0 stuck at 1: done within 2675 core cycles, BIST_STATUS 0x01ff3003, FAIL 1, macro 9, address 255
   PASS SLVT share 4.4% of 53591 logic cells, within 32%
   utilization 58.0% (logic cells and macros alone 57.7%)

The capture patterns are compared with the placed netlist, which ``make
eq`` proves equal to the RTL from reset. The 795 unknown bits are the ten
BIST fail flags, which capture an SRAM output that is undefined after a
cycle without an access. DONE is polled through the TAP, so the BIST
figure is an upper bound on the 2,560 cycles of the March test and its
synchronizers, well inside 20,000.

With SDF from the routed layout, the scan shift, the four BIST runs and
the reset check passed at SS (late values) and again at FF (early
values), each with::

   SDF on 53595 cells and 10 macros, 864476 IOPATH, 172411 of 172411 INTERCONNECT, 398173 TIMINGCHECK entries
   no timing check failed

SRAM margin
===========

``make sram-margin`` found no miss at 1.5 times typical in any mode:

.. code-block:: text

   SRAM MARGIN func: 16 rows, 0 with a miss at 1.5 times typical
   SRAM MARGIN shift: 12 rows, 0 with a miss at 1.5 times typical
   SRAM MARGIN capture: 12 rows, 0 with a miss at 1.5 times typical
   SRAM MARGIN bist: 14 rows, 0 with a miss at 1.5 times typical

The worst hold at the budget is +6.2 ps, into bank 0's write data, and
the worst setup +94.2 ps, from a bank read into its BIST compare flop.

Hand-off views
==============

``make handoff`` wrote the views below into
``build/limpkin_fec/handoff/``, and ``make handoff-manifest`` built them a
second time from the same database and found all 18 the same byte for
byte. The views hold no date and no path; the Liberty, LEF, netlist and
SDC files carry the layout tool's version line, and the SPEF OpenROAD's.
The three SPEFs are one file, since the kit has one set of extraction
rules.

.. list-table:: Views of release 1.0
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``limpkin_fec.gds``
     - 85,662,064
     - 57a1d854192837e69f87903954fa2e718f6b4e8eadba16317fecac10138a03f3
   * - ``limpkin_fec.lef``
     - 1,660,888
     - 4a7af91bf76e8ad77157651f287dc3796dda7332b27041a2630ea63a963ba670
   * - ``limpkin_fec.v``
     - 7,054,680
     - d078623496d3475539b63eef22a156615922f22deabfa33591e25826a8c01fed
   * - ``limpkin_fec_SS.spef``, ``_TT``, ``_FF``
     - 99,423,606
     - 95bf6db0f012f97d91ba0309b8cd9b56a0bc1e870a52a83a9f8417b124e2e9ff
   * - ``limpkin_fec_func_SS.lib``
     - 611,255
     - db3b5c5fd105772c230d5cc1d7434f99daa6a065debf969242208d27cb92dc1e
   * - ``limpkin_fec_func_TT.lib``
     - 623,706
     - 7157dbdb304de19714809a6d458a24b8aab60cc358876787e3b2a47e5dc32c20
   * - ``limpkin_fec_func_FF.lib``
     - 628,522
     - 45cd395c00405139752640559e82911f77b3a7c6a550a5ae63015368d178908b
   * - ``limpkin_fec_shift_SS.lib``
     - 540,267
     - 800d41818bf06df23c1ffc6c1bdd688aab858bc064aecd323a2753c9b0f7d248
   * - ``limpkin_fec_shift_TT.lib``
     - 555,156
     - e58223e1a6fb85aed658f928258d43c10995d4bbec1b7de551357f4f77599479
   * - ``limpkin_fec_shift_FF.lib``
     - 562,584
     - 4a74b7a18137a893c6f829ff008f97de1be1286f6453d01450746a4d14594ff8
   * - ``limpkin_fec_func.sdc``
     - 132,229
     - c29382ab637ed074fe785defe82e513e7607674021ed0c74c14f146885053e31
   * - ``limpkin_fec_shift.sdc``
     - 66,910
     - eb127225b99f89cbd4484eb419796f2a55af40e39ce537973a089ae7941de490
   * - ``limpkin_fec_capture.sdc``
     - 132,229
     - 0cf3296918cc38ff4c2d54f44d7fe13bc8e6e274fa378b3daa899e839ace6cd7
   * - ``limpkin_fec_bist.sdc``
     - 132,290
     - ce7a77478c93fb5846a4cad6a300ccdd473afbafcdc267e49ee449bd93b7e444
   * - ``limpkin_fec_scan_chains.tsv``
     - 748,203
     - 5938c5ac9bdf3151043a50ef256a4739ea4fe4e6e62cfbbd9c2859e1ba2c09da
   * - ``limpkin_fec_scan.def``
     - 691,138
     - d1a562a238aa274aa9a7c27453204fb9c85592b4b4baa73b14a685ead32206a9

``make handoff-check`` read the LEF and the six Liberty models into
OpenROAD and OpenSTA, read the scan DEF back as 16 chains in the table's
order, and timed the netlist with each corner's SPEF and the mode's SDC
in OpenSTA against the sign-off report, within 5 ps:

.. code-block:: text

   PASS func SS setup: 39.6 ps here, 39.6 ps at sign-off, +0.0 ps, within 5 ps
   PASS func FF hold: 6.3 ps here, 7.1 ps at sign-off, -0.8 ps, within 5 ps
   PASS shift SS setup: 265.3 ps here, 265.3 ps at sign-off, -0.0 ps, within 5 ps
   PASS shift SS hold: 32.4 ps here, 28.5 ps at sign-off, +4.0 ps, within 5 ps
   PASS shift FF hold: 9.7 ps here, 8.0 ps at sign-off, +1.7 ps, within 5 ps

The other seven comparisons (TT, and setup at FF) are within 1.3 ps.

Bad inputs
==========

``make signoff`` ended with the bad inputs of the checks that need a
routed layout, and each was refused by name: the GDS merge without the
LVT and SLVT layouts and a chain file with two flops swapped
(``layout-bad``), the ECO's two bad edits (``eco-bad``), a setup limit
broken in the SDF, a renamed cell and a missing SDF
(``checks-delays-bad``), a missing SPEF, a wrong SRAM view name and an
unknown mode (``sram-margin-bad``), and a pin left out of a timing
model, a reordered scan DEF, a tightened SDC and a changed hash
(``handoff-check-bad``).

Release run
===========

``signoff run signoff/limpkin_fec.toml --release -j 8`` on the same
clone and build, 692 s:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings,
         bench, parasitics, electrical, slack, corners, macros, power, routing,
         coverage, gatesim, ir, rtl, drc, constrained, clocks, exceptions, sdc,
         mutants, goals, faults, record
   N/A   frozen, rebuilt, antenna, levels
   SIGNOFF PASS limpkin_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff/pending`` is empty. The faults that ``--release`` adds run only
when an entry asks for it, and no entry does, so the five planted faults
ran as in every whole run.

Not checked
===========

The SRAM views are typical only, so every SRAM, power and drop figure is
an estimate. The netlist simulations run every Vt flavour as its RVT
twin, and no stuck-at coverage is known for the capture patterns. The
views were read back into OpenROAD and OpenSTA only, not into another
vendor's tools.
