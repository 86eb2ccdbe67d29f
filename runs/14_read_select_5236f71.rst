=====================================================
Run 14: the survivor read select above the macro row
=====================================================

Run 13 routed clean, but after the repair on global routes the router
warned that 13% of the die asked for more than detailed routing can fill,
up to 139% near (51.3, 11.4) um, while ``runs.csv`` gave an overflow of 0.
Run 14 places the survivor banks' 5:1 read select in two boxes just above
the macro row and leaves everything else as in run 13. The log lines
quoted below by their figures are kept in ``tools/global_route_log.rst``.

Two measures of congestion
==========================

The overflow in ``runs.csv`` is the global router's own count: after its
rerouting passes, no gcell edge on M2 to M7 carries more routes than its
capacity, which is the edge's track count less blockages and less any
layer adjustment. The flow sets no adjustment, so overflow is counted
against every track. The warning instead compares the demand in each
window of 4 x 4 gcells (2.3 um square) with the share of the tracks that
detailed routing fills in practice, on the same layers, so an area can be
"139%" with no edge over capacity. The layer adjustments enter only the
first measure. With 0.8 on M2 to M7 the route overflowed by 350,332 tracks
against the cut capacity, and the warning still read 141%, not five times
the demand. With 0.3 the router spread its wires to fit the smaller
capacity and the tightest area fell from 121% to 110%. An adjustment
therefore moves the warning only through where the router puts the wires.
Over the banks M2 to M4 are blocked by the macros, so the router fills M6
there to its last track and reports no overflow, while the warning counts
the same gcells as over what detailed routing fills.

Cause
=====

We replayed the route stage's global route on run 13's ``7_cts.odb``
(same guide as the flow, byte for byte) and read the route guides against
the routed DEF. The worst window, (51.3, 11.4) to (53.6, 13.7) um, lies on
survivor bank 1 just inside its pin edge, level with its ``rd_out`` pins.
It holds 39 nets, 33 of them on M6:

* 22 ``rd_out`` nets of banks 0, 1 and 2 (``_010030_`` is
  ``u_survivor_bank1`` ``rd_out[111]``, with loads in the channel of banks
  0 and 1 and at x = 119.4 um, in the channel of banks 2 and 3)
* 17 nets between select cells in those two channels, such as
  ``_042031_`` from an AO32 at (126.1, 11.3) to an AO221 at (46.7, 11.1),
  and the repair buffers on such nets

The select of each bit is an AND-OR chain (AO21, AO221, AO32) spread over
both channels. Of the cells that take bank data, about 130 for bank 0 and
160 for bank 1 stand in the channel of banks 2 and 3, 95 for bank 2 stand
in the channel of banks 0 and 1, and about 250 for bank 4 stand in the
channel of banks 2 and 3. Both ends of these nets lie low in the macro
row, so the shortest route runs straight across the banks on M6. Counted
across the middle of bank 1 (x = 66 um, below the row top), 575 nets
cross, 519 of them on M6:

.. list-table:: Nets across bank 1 within the macro row, run 13
   :header-rows: 1

   * - nets
     - count
   * - bank read data (``rd_out``) of banks 0, 1 and 2
     - 248
   * - select chain and its buffers
     - 146
   * - bank write data (``wd_in``)
     - 178
   * - other bank pins
     - 3

M6 over bank 1 carried 186 of 205 tracks level with the ``rd_out`` pins
(y = 2 to 15 um) and 185 of 205 level with the ``wd_in`` pins. The
suspected cause is confirmed: the registered 5:1 select, placed in the
bank channels, puts about 400 nets across each bank. The write data to
the five banks is the next largest load.

Cure
====

Bank order cannot help, because every bit of the select and of the write
data takes all five banks alike. A lower density does not reach the macro
area, where the wires are. What can change is where the select cells
stand. With one end of a net above the row, a route of the same length
can take its horizontal run above the row, where M2, M4 and M6 are all
free.

Placement now finds the select's data path by connectivity: the
combinational cells in the fan-out of the banks' ``rd_out`` that are also
in the fan-in of the ``decode_*`` and ``competitor_*`` registers of
``u_survivor`` (1,472 cells, 183 um2). The BIST compare cells of each bank
are not among them. These cells are put in an inclusive region of two
boxes, 42 um wide and 10.8 um tall, just above the halo of the macro row
and centred on the channels of banks 0 and 1 and of banks 2 and 3. Other
cells may share the boxes.

Three forms were judged at global route, each on a fresh placement:

.. list-table:: Trials at global route (replay on 4 threads)
   :header-rows: 1

   * - form
     - placed setup
     - first route, tightest area
     - warning after repair
   * - run 13
     - +58.5 ps
     - 121%, 10.9% of the die
     - 139%, 13%
   * - one box over the whole row, 10.8 um
     - +34.2 ps
     - 120%, 6.6%
     - 132%, 7%
   * - one box over the whole row, 21.6 um
     - +37.1 ps
     - 119%, 5.6%
     - none
   * - boxes over all three bank channels, 10.8 um
     - +47.8 ps
     - not routed
     - not routed
   * - boxes over the two channels between banks (kept)
     - +50.5 ps
     - 119%, 5.6%
     - none

A box over the whole row took the rows of the ACS array, which stands
above banks 0 to 2, and the ACS recursion lost 24 ps. Boxes over the
channels leave those rows alone. The box over the channel of bank 4 and
frame buffer 0 took rows from the RS decoder and retry logic, and the
clock tree stage then refused its ``scan_en`` tree (the check reached
none of the 9,388 enable pins, which was not traced further), so bank 4's
select is served from the box at banks 2 and 3.

Results
=======

Run 14 is flow commit 69fda32 on RTL 5236f71, taken through ``make
layout THREADS=4`` and sign-off's slack, electrical, placement and routing
checks (``SIGNOFF PARTIAL``, 4 passed). A second ``make layout`` after a
change of form in the placement script gave the same routed DEF, byte for
byte. ``make check-floorplan`` and ``make check-floorplan-bad`` passed on
it.

.. list-table:: Run 13 against run 14
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - warning after the repair on global routes
     - 13% over, worst 139% at (51.3, 11.4) um
     - none printed
   * - first global route, tightest area and share over 100%
     - 121% at (131.1, 9.1) um, 10.9%
     - 119% at (50.2, 8.0) um, 5.6%
   * - routability check after repair, tightest area, share, tracks over 115%
     - 120% at (131.1, 13.7) um, 11%, 273
     - 120% at (114.0, 38.8) um, 6%, 121
   * - global route overflow
     - 0
     - 0
   * - nets across bank 1 within the row (on M6), and across bank 3
     - 575 (519), 510
     - 446 (435), 307
   * - detailed routing, wall time, violations
     - 36 s on 8 threads, 0
     - 9 s on 4 threads, 0
   * - wire length
     - 475,796 um
     - 500,460 um
   * - placed setup and hold, func (ideal clocks)
     - +58.5 ps, -8.5 ps
     - +50.5 ps, -9.1 ps
   * - setup at SS on global routes, after repair
     - +34.3 ps
     - +22.3 ps
   * - routed setup at SS and hold at FF, sign-off
     - +51.7 ps, +11.9 ps
     - +29.7 ps, +7.1 ps
   * - utilization after layout, sign-off
     - 58.2%
     - 58.4%
   * - placed cells, sign-off
     - 54,456
     - 54,896

The pictures show the first global route of each run: each gcell is
coloured by the share of its horizontal tracks (M2, M4, M6) in use, with
tracks blocked by the macros counted as used, so the macro row starts at
about two thirds. Red is 95% or more, amber 85% or more. Run 13 has 7,346
gcells at 95% or more and run 14 has 5,396. The table is written by the
router running ``scripts/congestion_grid.tcl`` on ``7_cts.odb``, and the
picture by ``scripts/congestion_map.py``.

.. figure:: ../doc/congestion_before.png

   Run 13, first global route.

.. figure:: ../doc/congestion_after.png

   Run 14, first global route.

Open points
===========

* Routed setup fell from +51.7 to +29.7 ps and hold from +11.9 to
  +7.1 ps. The worst setup path is still the ACS recursion
  (``u_acs.metric``), which is not in the boxes, so the loss comes from
  the placement as a whole moving. It was not traced further.
* Wire length grew by 5%, most of it on M3 and M5, where the read data
  now climbs the channels and the banks.
* M6 over the banks is still nearly full. The 256 write data nets, each
  reaching all five banks, now make up half of the nets across bank 1.
* The pictures are drawn from the first global route, before the repair.
  The share that the router's warning gives is not reproduced by them.
* The three-channel form was not routed, since its clock tree stage
  failed. Its placed slack was 0.7 ps outside the 10 ps allowed.
* Not run: the whole sign-off, the netlist checks, equivalence of the new
  placement, and a second placement seed to see how much of the slack
  change is noise.
