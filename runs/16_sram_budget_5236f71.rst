=============================================
Run 16: SRAM paths at the 1.5 times budget
=============================================

Sign-off times every SRAM path on the kit's typical-only fakeram views
with its 10% derate. The specification budgets the SRAM at 1.5 times its
typical delay at SS (review rows R8 and S4). ``make sram-margin``
(``scripts/sram_margin.tcl``) times the routed block beside sign-off,
with sign-off's parasitics, in each of the four modes: setup at SS and
hold at FF, standard cells and nets at the constraints' 5% OCV, and the
SRAMs three ways: as sign-off does, at the budget (clock-to-output, setup
and hold at 1.5 times typical), and at the budget with the early
clock-to-output at typical, the harder case for hold. Each mode's
``derate.rpt`` times one arc of each kind under every setting and fails
the run if a ratio is off. At sign-off's own derate the 24 write rows
agree with sign-off's figures within 0.1 ps.

Run 13 at the budget
====================

Every setup path passes at the budget. One hold path misses:

.. code-block:: text

   alt_store write func hold  signoff 23.6  budget -1.4
     u_trellis.u_logger.alt_write_data[36] -> u_rs.u_frame_store.u_alt_store0.u_macro/wd_in[36]
   frame_buffer write func hold  signoff 26.0  budget +1.0  (addr_in[4] of frame buffer 0)
   survivor_bank write func hold  signoff 28.6  budget +3.6  (wd_in[218] of bank 0)

The launch flop is on the gated trellis clock (122.5 ps at FF) and the
store's clock arrives at 140.6 ps, and the 1.5 times hold time (75 ps
against 50) takes the rest. The worst setup at the budget was the
alternative store read into the retry controller, +62.4 ps.

Fix
===

The layout's timing repair now times the SRAMs at the budget
(``flow/sram_budget.tcl``, sourced by the route and ECO stages), so hold
repair pads the few SRAM inputs that the budget needs. The sign-off
constraints are unchanged, and so is every SRAM path's sign-off slack
except the padded ones.

.. list-table:: ``make sram-margin``, worst of each kind over the four modes (ps)
   :header-rows: 1

   * - path
     - run 13, sign-off's derate
     - run 13, budget
     - run 16, budget
   * - survivor bank read into the tracers, setup
     - +197.8
     - +110.6
     - +134.3
   * - survivor bank write, hold
     - +28.6
     - +3.6
     - +7.7
   * - frame buffer read, setup
     - +325.1
     - +237.9
     - +160.1
   * - frame buffer write, hold
     - +26.0
     - +1.0
     - +23.6
   * - alternative store read, setup
     - +149.6
     - +62.4
     - +175.5
   * - alternative store write, hold
     - +23.6
     - -1.4
     - +26.5
   * - BIST collar, hold (bist mode)
     - +41.5
     - +16.5
     - +37.6
   * - BIST compare, setup
     - +185.7
     - +98.5
     - +107.8

Run 16 is run 15 with the budget in the route stage's repair: sign-off's
``slack`` and ``electrical`` passed with setup +39.5 ps at SS and hold
+13.1 ps at FF, and ``make sram-margin`` found no miss at the budget in
any mode. In shift, capture and BIST the read groups that ``test_mode``
or the held ``offline`` flag blocks have no path, and the summary says
so.

Not checked
===========

The SRAM views are typical only, so all these figures are estimates. Hold
at SS and TT and setup at TT were not run at the budget. The analysis
runs in OpenROAD, since the layout tool read 47 of the 1,594 SRAM input
hold figures 2 to 13.9 ps below sign-off (``tools/sram_timing_log.rst``).
