=====================================================
Metal revision 2 on a new machine, in one go (run 36)
=====================================================

Run 36 built commit 4b77a45 (release 1.4's RTL, metal revision 2 on
release 1.3's layout) in a clean clone with an empty build folder, on a
machine that had none of the earlier runs' results, by ``make signoff
THREADS=8`` from start to end in one call. As in run 35, ``make
atpg-repeat THREADS=4`` ran beside it on the same build once the patterns
and the STIL were written, and ``signoff run signoff/limpkin_fec.toml
--release --out build/signoff_release -j 4`` ran on the same layout once
the first sign-off was done. Two things had changed since run 35: the
commit holds the lite master's merged read tasks in the bench (cb414b9),
so sign-off's bench, coverage and mutant checks ran that bench for the
first time; and the sign-off command's equiv row was to be tried again.

The sign-off command was version 1.6d, as in runs 34 and 35.

Steps and times
===============

The times come from the build's files (each step's first and last
output) and the run's log. From 19:25 to 20:07, ``signoff run --release``
ran beside the build, and from 19:49 to 20:11 ``make atpg-repeat``.

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - time
   * - release 1.3's sources from the history and its layout, GDS checked
       against run 33's SHA-256
     - 94 s
   * - the change list, finish, GDS merge, release 1.4's synthesis and
       the placed netlist with the same list
     - 27 s
   * - sign-off (``-j 8``)
     - 1,253 s
   * - eq-release and eq-revision
     - 72 s
   * - scan patterns and STIL
     - 20 min
   * - netlist checks without delays and with SS and FF delays
     - 32 min
   * - grader cross-check (335 faults, all confirmed; 4,283 s on 12 jobs)
     - 72 min
   * - SRAM margin
     - 9 min
   * - hand-off views, read-back (26 of 26 steps), second build (28 views
       the same), test views
     - 32 min
   * - IDCODE bit trial
     - 10 s
   * - bad inputs of the routed checks (all refused)
     - 18 min
   * - the whole of ``make signoff`` (exit 0)
     - 12,327 s
   * - ``make atpg-repeat THREADS=4`` beside it (4 test views the same)
     - 1,314 s
   * - ``signoff run --release -j 4`` beside it
     - 2,500 s

The whole run took 1,406 s longer than run 35's 10,921 s, most of it in
the grader cross-check (72 minutes against 59) and the bad inputs (18
against 11). The machine differs; its speed was not measured apart. The
CI dry run of the same commit took 385 s for ``make test`` against 313 s
in the last dry run on the earlier machine.

Every step passed: 10,617 patterns with no mismatch and a spread of each
kind with SS and FF delays; scan shift, capture, reset (IDCODE
0x24C46001 and CONFIG 0x210 by value) and BIST, clean and with a fault in
each macro kind, without and with SS and FF delays; SRAM margin with no
miss; the hand-off check's timing of every mode and corner within 5 ps of
sign-off's; and every bad input refused.

Sign-off
========

.. code-block:: text

   make signoff:
   PASS  bench        17 of 17 items passed, 492 s
   PASS  coverage     3 of 3 items passed, 492 s
   OPEN  equiv        5 of 6 items passed, 697 s
           error registers: 6 of 9449 registers' next states are undecided: u_rs.u_decoder.u_chien.lane_denominator[23],
           u_rs.u_decoder.u_chien.lane_numerator[15], u_rs.u_decoder.u_chien.lane_numerator[18],
           u_rs.u_decoder.u_chien.lane_numerator[27], u_rs.u_decoder.u_chien.lane_root[2] and 1 more
   PASS  mutants      2 of 2 items passed, 1068 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN limpkin_fec (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
   figures: synth_cells=50619 die_area_um2=33304 power_mw=76.162 period_ns=0.941 setup_slack_ns=0.036021
            hold_slack_ns=0.014088 timed_endpoints=81904 exceptions=15 excepted_endpoints=6916
   --release:
   ERROR equiv        5 of 6 items passed, 1429 s
   SIGNOFF FAIL limpkin_fec (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels

Every figure that sign-off records is the one of runs 34 and 35, and the
record check passed against run 34's record. The bench with the merged
read tasks gave the same bench figures (frame cycles 8,192, retry checks
52.6, BIST 2,591 cycles, the peak window from 15,660 to 38,786 ns), the
same line and branch coverage (98.9% and 95.5%), and the same mutant
survivors, 0 and 20 of the full draw and 90, 91, 92, 95 and 111 of the
control draw, the seven that ``runs/10_mutant_survivors.rst`` traces.

The equiv row tried again
=========================

Before the whole build, sign-off's equiv check ran alone on the build of
the working checkout (``--only equiv -j 8``, its own ``--out``), whose
GDS had run 35's SHA-256 (``b58cbf64…``): the same six registers stayed
undecided in 218 s, and the command line in the check's folder holds the
same sweep and conflict limit as in run 35 (``-C 50000`` for both the
sweep and the SAT step). The whole sign-off of run 36 then gave the same
six. The row in ``signoff/pending`` stays, with this run named.

Two endpoint figures traced
===========================

Both were run on the working checkout's build (GDS as run 35's) and
release 1.3's base build beside it.

Why ``spare_10_05_ao22/A1`` is not among the newly excepted pins. In
OpenSTA (``sta``), with the SS libraries, the final netlist and
``constraints/limpkin_fec.sdc`` read with ``SIGNOFF_MODE`` shift, each
spare pin's logic value and ``report_disabled_edges`` give:

.. code-block:: text

   spare_10_05_ao21/A2 net=_012760_ value=0
   spare_10_05_ao22/A2 net=_012761_ value=1
   spare_10_05_ao22/B2 net=spare_10_05_high value=1
   spare_11_05_ao21/A2 net=_012762_ value=0
   spare_11_05_ao22/A2 net=_012763_ value=0
   spare_10_05_ao21 A1 Y constant A2=0
   spare_10_05_ao22 A1 Y when: (A2*!B1)*!B2 constant positive_unate A2=1 B2=1
   spare_10_05_ao22 A1 Y when: (A2*B1)*!B2 constant positive_unate A2=1 B2=1
   spare_11_05_ao21 A1 Y constant A2=0
   spare_11_05_ao22 A1 Y constant A2=0 B2=1

At the three cells whose version bit is 0 every arc from ``A1`` is off,
so the decode's path ends at ``A1``, which makes it an endpoint under the
held-input bound. At ``spare_10_05_ao22`` the arc with ``B2`` high and
``B1`` low stays, so the path runs on through ``Y`` to the read data
register.

The 0.064 fF on ``_012674_``. The net's wiring in the two DEFs is the
same, line for line. In the layout flow's SPEF of each layout
(``9_final.spef``, read by a short script of ours that maps the name
table and sums the capacitance by neighbour) its total went from
4.86923 to 4.93597 fF, its ground capacitance from 2.99841 to 3.06596
fF, and its coupling changed by under 0.001 fF (to ``_012689_``). Of the
23 nets whose DEF wiring differs, ``_012682_`` and ``_012686_`` (the
CONFIG decode's address inputs) now run on M3 across the net's M4 wire,
where in release 1.3 their nearest wire was 2 um away on M2; no other
changed net comes nearer than 0.9 um. The extraction counts coupling
under its threshold to ground, so the crossings presumably make the
0.067 fF; they were not extracted apart.

Views
=====

The 28 hand-off views and the 4 test views that ``make signoff`` built
in this run (``build/limpkin_fec/handoff/MANIFEST.tsv`` and
``handoff_test/MANIFEST.tsv``) have the sizes and SHA-256 that run 35's
record lists, every one, and the second build of the hand-off views and
``make atpg-repeat`` gave each again byte for byte. They are not a
release, since sign-off did not pass.
