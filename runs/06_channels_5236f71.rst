==========================================================
Run 5: 16 multipliers, and the channels between the banks
==========================================================

With ``GF_MULTIPLIERS`` = 16 (RTL commit 5236f71) synthesis gave 48,830
cells, and the outline grew to 251.856 x 127.440 um with the same 12 um
channels. The flow at commit 1d7bbea met timing up to the global route,
but detailed routing took 26 minutes (1,568 s wall, 3,476 s of CPU, 3.4 GB
at most) and left one short:

.. code-block:: text

   violation type: Short
       srcs: net:_019099_ net:net706
       bbox = (115.9570, 27.3280) - (116.0510, 27.3600) on Layer M6

The final stage stopped at extraction, which refused the two faults of the
layout, as it should. The routing stage
itself had passed the layout on, so it now counts the violations that
detailed routing leaves and stops the run on any, and make deletes the
database of a stage that fails.

Diagnosis
=========

The short lies at the pin edge of survivor bank 2, which faces bank 3.
The router's estimate of the global routes named the crowded places, all
in the two channels between facing banks:

.. code-block:: text

   comment: 370 violations, 129 nets
   bbox = (41.0240, 27.4560) - (45.0960, 31.9270)
   comment: 159 violations, 25 nets
   bbox = (114.1280, 27.3720) - (118.5440, 31.7760)
   comment: 102 violations, 19 nets
   bbox = (127.6640, 27.3920) - (130.8480, 31.9090)

Each survivor bank has 521 signal pins on its pin edge, with ``rd_out``
and ``wd_in`` on every M4 track over two spans of 12.3 um. Two banks face
each other across one channel, so both columns of pins fan out into the
same 12 um, which also holds the bank's 5:1 read select (about 1,600
cells in each of these channels). The global route after repair asked
148% of what detailed routing fills near (112.9, 36.5) um.

Fix
===

The channels between facing macros are now 14 um wide. The row has room
for it: 191.3 um of macros, four 14 um channels and two 2 um gaps make
251.3 um of the 251.856 um core, and frame buffers 0 and 1, which turn
their backs to each other, stand 0.5 um apart. The floorplan script took
the new width from the settings, and the same netlist was placed and
routed again (run 6).

.. list-table:: Same netlist, 12 and 14 um channels
   :header-rows: 1

   * - figure
     - 12 um (run 5)
     - 14 um (run 6)
   * - share of the die over capacity, global route after repair
     - 15%
     - 12%
   * - tracks over 115% of capacity
     - 5,767
     - 2,516
   * - hold buffers added on global routes
     - 1,408
     - 1,246
   * - detailed routing time
     - 26 min
     - 62 s
   * - violations left
     - 1 short
     - 0
   * - worst setup slack at SS, merged mode
     - +27.3 ps (global routes)
     - +35.6 ps (extracted)

Most hold buffers pad scan inputs: of the 1,999 in run 5, 1,515 drive a
scan input directly, where neighbouring flops of a chain hang on
different leaves of the tree. They are spread over the die and do not
crowd the bank channels.

The floorplan section of the specification still gives 12 um channels,
the macro places of that width, and the outline of the 8-multiplier
netlist.
