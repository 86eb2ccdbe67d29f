=============================================================
Run 30: constraint views timed as sign-off times them, spares
=============================================================

Release 1.2's ``make handoff-check`` failed on one figure: the shift
mode's SDC view read the hold at SS as 41.4 ps where sign-off reads 33.5
ps. This run finds the cause, writes one constraint view for each mode and
corner, makes the check run every step and compare every mode and corner
that sign-off times, and adds a spare cell table to the hand-off. It ran
on a copy of release 1.2's build (layout of run 27, sign-off of run 28).
No design, constraint or layout file changed, and the layout was not
rebuilt.

Cause
=====

Two things differed between the check and sign-off, and the first made
the whole 7.8 ps.

The kit's clock gate passes its rising edge only ``when : "(ENA) + (!ENA
* SE)"``. Both clock gates of the block (``u_trellis.u_clock_gate`` and
``u_rs.u_decoder.u_solver_clock_gate``) have ``scan_en`` on ``SE``, and in
shift mode the constraints hold it at 1, so OpenSTA passes no edge through
them and every register behind them goes untimed. Sign-off reads copies of
the kit's sequential libraries without that condition (ten lines in each
file, kept in its run folder under ``liberty/``). Its worst shift hold at
SS ends behind the trellis gate, and the check, on the kit's libraries,
never timed it:

.. code-block:: text

   sign-off, shift SS:          scan_in[9] -> u_trellis.u_syndrome.accumulator[662]$_DFFE_PP_/SI  33.54 ps
   check, kit's clock gates:    u_rs.u_decoder.frame_phase[2]$_DFFE_PP_/QN
                                -> u_rs.u_frame_store.decode_pointer[1]$_DFFE_PP_/SI              41.36 ps
   check, gates as sign-off's:  scan_in[9] -> u_trellis.u_syndrome.accumulator[662]$_DFFE_PP_/SI  33.54 ps

The port budgets' reference pin differed too. The view was written by the
layout tool, in which sign-off's helper takes its branch for tools
without OpenSTA's own commands, and it picked another register than
sign-off in every mode. It was also written at SS alone, while sign-off
picks again at each corner:

.. list-table:: Reference pins for ``core_clk`` (all four modes alike)
   :header-rows: 1

   * - session
     - SS
     - TT
     - FF
   * - sign-off
     - ``u_rs.u_decoder.syndrome_copy[315]``
     - ``u_rs.u_decoder.u_chien.lane_denominator[19]``
     - ``u_trellis.u_ingress.step_branch[26]``
   * - release 1.2's view (layout tool, SS only)
     - ``u_trellis.u_trace_forward.tail[167]``
     - as SS
     - as SS
   * - this run's views (OpenROAD, gates as sign-off's)
     - as sign-off
     - as sign-off
     - as sign-off

``lite_clk`` and ``tck`` differed alike (release 1.2's view took
``u_tap.data_shift[3]`` for ``tck``, sign-off
``u_tap.u_status_sync.sync_stage1[1]``). For shift at SS we tried four
sessions, each reading the DEF or database, the SPEF and then the
constraints. The layout tool picked ``tail[167]`` with either library,
OpenROAD picked ``u_trellis.u_ingress.frames_open[0]`` with the kit's
clock gates, and OpenROAD with the gates as sign-off's picked
``syndrome_copy[315]``. The other suspects were ruled out: the hand-off
SPEF equals sign-off's own extraction but for its date line, both read
the SPEF before the constraints, and both take their derates and loads
from the same SDC before the reference is picked.

On this layout the reference pin moves the hold by little. With the
gates as sign-off's, release 1.2's shift view gives 32.3 ps at SS (-1.2
ps) and the FF view read at SS 34.9 ps (+1.4 ps).

Fix
===

* Each constraint view is written in OpenROAD from the routed DEF, with
  one corner's libraries and the gates as sign-off's, the SPEF first and
  the constraints then, into ``limpkin_fec_MODE_CORNER.sdc`` (12 views in
  place of 4). The copies of the sequential libraries are made by make in
  the build folder.
* The check reads the same library copies, compares setup and hold for
  all four modes at SS, TT and FF, and runs every step (each model in
  OpenROAD and in OpenSTA, the scan DEF, the spare table, the 12 slack
  runs) before it fails on any.
* The Liberty models were already written one corner a session, without
  ``set_driving_cell``: the FF model's clock-to-output at
  ``m_axis_tvalid`` is 206.8 ps against 376.0 ps at SS, and a func FF
  model written with the drivers in the session came out byte for byte
  the same as without. They are unchanged, and so are their hashes.
* ``limpkin_fec_spares.tsv`` lists every ``spare_*`` instance with its
  cell, origin, orientation and pin nets, written by the layout tool from
  ``9_final.odb``. The check reads it back on that database.

Results
=======

``make handoff``, ``make handoff-check``, ``make handoff-check-bad`` and
``make handoff-manifest`` ran with 3 threads on release 1.2's database.
The 14 views that existed before kept release 1.2's sizes and SHA-256
(run 28). The first repeat differed in 8 of the 27 views, the constraints
at TT and FF, where ``write_sdc`` had listed the three SRAMs' derates in
another order. The view session now sorts those lines, and the repeat
after that built all 27 again byte for byte (17 min for the 12
constraint views and the whole repeat).

.. list-table:: Worst slack of the views against sign-off (ps)
   :header-rows: 1

   * - mode and corner
     - setup, here and sign-off
     - hold, here and sign-off
     - release 1.2's check, setup and hold
   * - func SS, capture SS, bist SS
     - 31.2, 31.2
     - 33.5, 33.5
     - func 31.2 and 32.3; the others not compared
   * - func TT, capture TT
     - 238.3, 238.3
     - 17.7, 17.7
     - func 236.9 and 17.0
   * - bist TT
     - 261.1, 261.1
     - 17.7, 17.7
     - not compared
   * - func FF, capture FF
     - 296.6, 296.6
     - 7.8, 7.8
     - func 295.5 and 7.6
   * - bist FF
     - 317.0, 317.0
     - 7.8, 7.8
     - not compared
   * - shift SS
     - 253.2, 253.2
     - 33.5, 33.5
     - 253.2 and 41.4 (failed)
   * - shift TT
     - 472.6, 472.6
     - 17.7, 17.7
     - not run after the failure
   * - shift FF
     - 590.7, 590.7
     - 7.8, 7.8
     - not run after the failure

Every difference is under 0.05 ps, and the check ended with
``handoff-check: all 26 steps passed`` in 4 min 37 s. The spare step on
release 1.2's database gave ``PASS the table lists no spare cell and the
database holds no spare_* instance``.

``make handoff-check-bad`` refused every bad input in 50 s, among them the
new ones:

.. code-block:: text

   FAIL capture FF hold: 15.8 ps here, 7.8 ps at sign-off, +8.0 ps, over 5 ps
   PASS 10 spare cells (6 gates, 4 tie cells) as listed, FIRM and dont_touch, gate inputs on tie nets and outputs open; the database holds no other spare_* instance
   FAIL spare_00_01_nand2 is at 130.032 62.640 R0 in the database, at 130.248 62.640 R0 in the table
   FAIL spare_00_01_nand2 (NAND2x1_ASAP7_75t_R) is in the database but not in the table
   FAIL the table lists no spare cell while the database holds 10

``make handoff-check`` on the folder of bad views that this leaves
(``HANDOFF=build/limpkin_fec/handoff_bad``) ran all 26 steps in 4 min 35 s
and failed at the end on the four bad ones, with the other 22 steps
passing:

.. code-block:: text

   FAILED: model_openroad_func_SS handoff-scan-def slack_func_SS slack_capture_FF

The spare cases run on a copy of the final database with two groups of
spare cells added (``tests/cases/spares/add_spares.tcl``). By hand, on
that copy, a spare set PLACED, two without dont_touch, an output joined to
``tdo`` and an input moved to ``scan_in[0]`` each gave its own FAIL line.

Not run
=======

The sign-off itself was not run again, since no file that it reads
changed. ``make test`` and the other targets of ``make signoff`` were not
run. The spare table has not met a layout with spares of its own, which
the next layout will have (about 650).
