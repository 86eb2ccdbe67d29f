=====================================================
Run 15: power at the peak window, and two grid fixes
=====================================================

Up to run 13 sign-off measured power over the whole workload run: the
first frame's fill, three steady frame periods, the flush, the last
frame's retry (which has no deadline) and 1,000 idle cycles. The
specification now defines the peak window (Floorplan, Peak power): from
the first beat of output frame 0 to the first beat of output frame 3,
three frame periods in which every unit is busy and frames 1 to 3 are
retried to their deadlines. The workload run prints it and checks it from
the ports, and sign-off takes power and static drop over it alone.

The bench's workload run (bench commit b835c6a) prints::

   FIGURE peak_from_ns 15648.360
   FIGURE peak_to_ns 38774.376
   peak window: 24576 cycles from output frame 0 to output frame 3
   peak window: 3072 input beats, 0 off the 8-cycle spacing
   RETRY_DEADLINE 1 after the first beat of output frame 0, 4 after that of output frame 3

and ``make bench-workload-bad`` sees its checks refuse an input at 9 and at
32 cycles a beat.

Where run 13 lost its drop
==========================

We read run 13's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` and drew
them with ``scripts/drop_map.py`` (``runs/drop_VDD_run13.png`` and
``runs/drop_VSS_run13.png``). Two places stood out.

On VDD, the 86 worst pins all lie on one rail, y = 51.03 um, the first row
above survivor banks 1 and 2, at 15.3 mV against under 11 mV one row
higher. The routed DEF has no via from that rail to M5 between x = 50 and
118 um. The grid cuts its M5 straps at the macros' halo, and the straps
begin at y = 51.012, so a via on the rail at 51.03 finds no enclosure and
is left out. The rail was fed only from the channels at either end, 68 um
apart. Every other VDD rail gets its via every 4.32 um.

On VSS, the worst area is the 10 um column of cells between frame buffers
1 and 2. M7 carried VDD at x = 237.66 um there and no VSS strap between
x = 230.16 and 245.16, so the column's VSS current went sideways on M6 to
the straps over the two frame buffers.

Summing I x R over the segments of the current tables, with the layers'
sheet and via resistances, puts most of the loss near both worst points in
the vias from M6 to M7 and from M5 to M6 and in M6 itself. M8 and M9 hold
little of it. These sums treat a via array as one cut, so they rank the
layers and are not a drop figure.

Fixes
=====

* The macro halos' north and south sides now stop 0.1 um short of the
  2 um row keep-out (``grid_reach`` in ``flow/settings.tcl``). The rows
  and the keep-out do not move, and the straps now reach the first rail,
  which gets its via at y = 51.03 um.
* The M7 straps of each rail are 7.5 um apart instead of 15, alternating
  every 3.75 um, so every channel has an M7 strap of each rail and the
  vias from M6 to M8 double. They take 15% of the M7 tracks, which carry
  the least signal wire (26 mm of 476 mm in run 13).

Both are layout settings. Neither changes the die, the macro row or the
M8 and M9 mesh.

.. list-table:: Power and static drop (sign-off's power and ir checks)
   :header-rows: 1

   * - run
     - grid
     - window
     - power
     - VDD
     - VSS
   * - 13
     - M7 every 15 um, 2 um halo
     - whole run
     - 70.5 mW
     - 2.19% (15.3 mV)
     - 2.14% (15.0 mV)
   * - trial A
     - M7 every 7.5 um
     - whole run
     - 70.9 mW
     - 1.12%
     - 1.73%
   * - trial B
     - M7 every 7.5 um, halo 0.1 um short
     - peak
     - 76.8 mW
     - 1.20% (8.4 mV)
     - 1.74% (12.2 mV)
   * - 15
     - as B, with run 14's read select boxes
     - peak
     - 76.1 mW
     - 1.14%
     - 1.74% (12.2 mV)

Trial A was measured with a scratch copy of the limits that left out the
window, since its bench did not yet print one. The peak window draws about
8% more than the whole run (76.8 mW against 70.9 mW on trial A's grid):
the macros' Liberty power and the 1.5 mW each that the specification adds
are most of the total (46.5 mW) and change little with activity, while
the cells' switching rises from 10.6 to 13.5 mW.

Run 15 is the layout of runs 14 and trial B together, with ``make layout``
at 8 threads and ``signoff run --only slack,electrical,clocks,power,ir``:
all five passed, setup +38.8 ps at SS, hold +13.2 ps at FF, clock skew
17.5 ps. The worst VSS point is still at frame buffer 1's own supply pins
(10.9 mV), where the macro's power enters through its M4 pins and the
M5 straps of its grid.

Not checked
===========

The macro power rests on the kit's fakeram Liberty and the specification's
1.5 mW a macro, so both drops are estimates. Current density is not
judged, since the technology LEF gives no limit.
