=================================================
Runs 17 to 19: the ECO stage and the hold margins
=================================================

Up to run 13, hold was repaired on estimates only: to 15 ps after the
clock tree and again to 15 ps on global routes, with 2,204 hold buffers
in the routed netlist, because routed extraction had read the
``s_axis_tdata`` input paths 3 to 5 ps worse than the global-route
estimate (runs 8 and 11). The margin stood in for a repair on extracted
wires that the flow did not have.

The ECO stage
=============

``flow/eco.tcl`` runs between routing and finish on ``8_route.odb``. It
extracts the routed wires with the platform's rules, reads them at SS and
FF, and repairs setup to 2 ps and then hold to 10 ps (the SRAMs at the
specification's budget, ``flow/sram_budget.tcl``). Unchanged cells are
locked around the legalization, the wires of every net whose pins were
added, resized or moved are removed and rerouted incrementally, fillers
and supplies are put back, and the wires are extracted again for the
report. The stage stops when detailed routing leaves a violation or when
a worst slack falls and ends below its margin. When every corner meets
both margins it writes the database unchanged. ``make eco-bad`` plants
two hand edits through ``ECO_EDIT_TCL`` (a worst setup path made RVT and
fixed, and a VSS strip over a rerouted pin), and the stage stopped on
both::

   slack after the ECO is worse than before: setup at SS from 41.4 to -405.4 ps
   detailed routing after the ECO left 4 violations

The router's hold repair pads a band of ends above the margin, not only
those that miss it (``tools/hold_repair_log.rst``): on run 13's routed
layout, one end under 12 ps drew 1,211 buffers. Every hold repair of the
flow therefore pads only missed ends.

Margins
=======

On run 13's layout (flow commit 30e4d9a, grid and placement of run 13)
the ECO was tried with the margin on global routes at -0.5 ps, where the
router finds nothing to repair:

.. list-table:: Hold repair on run 13's layout
   :header-rows: 1

   * - margins after the tree / on global routes / in the ECO (ps)
     - hold buffers (tree, routes, ECO)
     - sign-off setup at SS / hold at FF (ps)
   * - 15 / 15 / none (run 13)
     - 1,583 + 620 + 0 = 2,203
     - +51.7 / +11.9
   * - 15 / -0.5 / 7
     - 1,583 + 20 + 0 = 1,603
     - +52.8 / +6.5
   * - 15 / -0.5 / 10
     - 1,603, and one cell resized
     - +52.8 / +9.9
   * - 5 / 5 / 6, route padding as stock
     - 567 + 1,375 + 0 = 1,942
     - +55.9 / +6.0

On the layout of runs 15 and 16 (new grid, read select boxes, SRAM budget
in repair):

.. list-table:: Hold repair on the final grid and placement
   :header-rows: 1

   * - run
     - margins after the tree / on routes / in the ECO (ps), padding
     - hold buffers in the netlist
     - cell area with macros
     - ECO
     - sign-off setup at SS / hold at FF (ps)
   * - 16
     - 15 / 15 / none, stock
     - not counted
     - 18,524 um2
     - none
     - +39.5 / +13.1
   * - 17
     - 15 / -0.5 / 10, stock on routes
     - 2,506
     - 18,430 um2
     - one cell resized, 2 nets rerouted
     - +37.6 / +8.7
   * - 18
     - 15 / -0.5 / 10, missed ends only
     - 2,269
     - 18,414 um2
     - 101 hold buffers, 198 nets rerouted
     - not run
   * - 19
     - 5 / -0.5 / 10, missed ends only
     - 1,639
     - 18,361 um2
     - 565 hold buffers, 28 resized, 1,181 nets rerouted
     - +39.6 / +7.1

In run 17 the SRAM budget put a few SRAM inputs below -0.5 ps on global
routes, and the stock repair padded 529 ends for them. With missed ends
only, the tree stage still added 1,620 buffers at 15 ps (run 18), all on
estimates. At 5 ps it added 468, and the ECO added the 565 that the
extracted wires asked for. Run 19's ECO log::

   ECO: 1181 nets to reroute, 594 cells new, resized or moved
   ECO detailed route: 0 violations
   ECO summary: setup_buffers 0 hold_buffers 565 resized_cells 28 ... FF_hold_before_ps -1.8 FF_hold_after_ps 10.0

Sign-off read run 19's hold 2.9 ps below the ECO's 10.0 ps, and run 13's
1.6 ps below. With sign-off's own parasitics read into the layout tool's
timer, run 19 gave +38.1 ps setup and +8.6 ps hold, within 1.5 ps of
sign-off, so the difference is in the extraction: the layout tool's
extraction reads setup 7 ps worse and hold 1.4 to 2.9 ps better than
sign-off's. Setting the via resistances before its extraction changed
nothing. The ECO's 10 ps margin therefore leaves about 7 ps at sign-off.

Not done
========

The ECO extracts with the layout tool. Reading a SPEF from OpenROAD's
extraction, which ``make handoff`` already writes and which matches
sign-off, would take the extraction difference out of the margin; it was
not tried. The ECO checks worst slack in the flow's merged mode only, not
in each of sign-off's four modes.
