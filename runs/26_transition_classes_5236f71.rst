=======================================================================
Run 26: transition classes, the lite_clk capture and the solver budget
=======================================================================

Run 22 counted every transition fault that launch on capture can't reach
as UB, which takes it out of the test coverage denominator as if the test
constants blocked it. It also left 56,095 transition faults ND when the
solver's budget of 16,384 calls ran out. This run splits that UB, adds a
capture on ``lite_clk`` for the faults that only ``lite_clk`` flops
observe, and sets the solver budget from a sample of the ND faults. The
netlist is release 1.1's ``9_final.v`` (layout 5236f71).

Every run here used 3 threads where run 22 used 8, so the stuck-at set
differs a little (2,683 patterns against 2,690). Run A kept run 22's
budget (16,384 transition calls) and drew the ND sample. Run B is the
generator's new default:

.. code-block:: text

   run A: make atpg ATPG_THREADS=3 ATPG_OPTIONS="--sample-undetected 200 --transition-calls 16384 --lite-calls 4096"
   run B: make atpg ATPG_THREADS=3 ATPG_OPTIONS="--sample-undetected 200"

Run A was made with the defaults of that time, which are the options
shown.

Classes
=======

A transition fault now takes UB only when its stuck-at fault is UB, which
is the stuck-at rule, and only then leaves the denominator. A fault that
the solver proves untestable by every capture procedure that could see it
is AU, and AU stays in the denominator with ND. Its cause goes into a new
last column of ``faults.tsv``, ``cause``, which is ``-`` for every other
fault. Run B's AU faults by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - meaning
     - faults
     - collapsed
   * - ``lite_only``
     - only ``lite_clk`` flops observe it, and the lite capture can't
       test it either
     - 1,666
     - 1,427
   * - ``outputs_only``
     - only outputs observe it
     - 493
     - 243
   * - ``no_launch``
     - the launch frame can't make the transition
     - 23,287
     - 20,816
   * - ``no_capture``
     - no launched transition reaches a capturing flop
     - 39,731
     - 35,564

Of the 65,177 AU faults, 37,166 sit on an SE or SI pin. With ``scan_en``
held at 0 through the launch and the capture, an SE pin can't change and
an SI pin is never selected. Only a launch on the last shift, with
``scan_en`` switching at speed, would test them, and ``scan_en`` is timed
at 10 ns. We have not traced the other 28,011.

On the new basis release 1.1's transition test coverage is 75.54%, not
78.60%. Of its 22,124 UB faults, 6,527 keep UB and 15,597 become AU. We
computed this from release 1.1's own ``faults.tsv``, by the stuck-at class
of each UB fault. The report now prints the figure on both bases.

The lite_clk capture
====================

A lite transition pattern launches as a transition pattern does, then
captures with ``lite_clk`` alone 1.882 ns after the launch while
``core_clk`` stays low. The capture mode's constraints time paths from
``core_clk`` to ``lite_clk`` flops at 0.941 ns and paths between
``lite_clk`` flops at 1.882 ns, so this capture asks nothing of the
timing that static timing has not checked.

The generator gives this capture the faults that the core capture leaves
and that reach a ``lite_clk`` flop, 3,265 collapsed faults in run B. The
stuck-at loads detect 370 of them and random loads none. The solver
brings the total to 1,694 collapsed faults (2,445 in all), in 426
patterns after compaction, and proves 1,427 more of those that only
``lite_clk`` flops see untestable (AU, ``lite_only``). The patterns come
after the core transition patterns as kind ``lite_transition``, with the
capture record ``capture core+lite,lite``. In the STIL file they call the
procedure ``capture_lite_transition``, which runs in the waveform table
``capture_lite`` (3.764 ns, both ``lite_clk`` pulses).

ND faults and the budget
========================

``--sample-undetected N`` draws N collapsed ND transition faults with the
seed once the classes are set, and gives each to the solver again with no
call budget. The conflict limit starts at the transition limit and rises
tenfold up to ``--sample-conflicts`` (200,000). A fault is detected when a
capture procedure finds a test, which the simulator must confirm. It is
AU when every procedure that can see it is proven untestable, and
redundant when no test exists even with the flop states of both frames
free, both clocks capturing and the outputs measured. Any other fault is
undecided. Run A's sample:

.. code-block:: text

   ND sample: 200 of 49658 collapsed ND transition faults, drawn with seed 1, no call budget, 3 threads, 2.7 s

   verdict       faults     at 2000    at 20000   at 200000    mean s     max s
   detected           4           4           0           0      0.04      0.08
   AU                25          25           0           0      0.10      2.07
   redundant        171         169           2           0      0.02      2.06
   undecided          0           0           0           0      0.00      0.00

All but two were decided at 2,000 conflicts, and none needed more than
20,000. Of the 171 redundant faults, 156 are on SE or SI pins, which
``scan_en`` blocks because the redundancy check holds it at 0 like every
other test constant, and 15 on cell outputs (Y or QN). The ND faults
were left for want of calls rather than conflicts, and nearly all are
untestable under launch on capture.

So we removed the call budget (``--transition-calls`` and ``--lite-calls``
now default to -1, no limit) and kept the conflict limit at 2,000. A
higher limit would spend its time on the aborted calls, which took 1,619 s
of run B's 2,252 s of solver thread time. In the sample a higher limit
detected nothing and only decided two redundant faults. Run B made 64,188 core transition calls, and ND fell
from 49,658 collapsed faults to 0. 3,006 more collapsed faults were
detected, 45,919 more became AU, and 733 more were aborted.

Run time
========

The machine is shared, so run times at 3 threads vary. The stuck-at steps
do the same work in all three runs, and took 250 s at 8 threads (run 22),
510 s in run A and 346 s in run B.

.. code-block:: text

   step (cumulative, s)          run 22, 8 threads   run A, 3 threads   run B, 3 threads
   stuck-at classification             250.1              510.4              345.9
   transition SAT top-off              548.7             1332.5             1226.5
   transition compaction               552.8             1337.1             1230.8
   lite transition, all steps              -             1348.8             1240.6
   transition classification           555.9             1351.4             1250.5

Run B took 1,250 s. Its steps after the stuck-at classification took
905 s, almost all of it in the solver, which splits its calls across the
threads. Between run B and run 22, the stuck-at steps ran 1.4 times
faster at 8 threads (2.0 times between run A and run 22), where 2.67 would
be perfect scaling. Dividing run B's 905 s by 1.4 to 2.67 gives 340 to
660 s at 8 threads, and with the 250 s of stuck-at steps ``make atpg``
should take 10 to 15 minutes at 8 threads. That is inside the 25-minute
aim. We made no run at 8 threads to confirm it.

The generator as committed, run again with its defaults and no sample,
wrote run B's pattern file and fault list byte for byte, in 1,038 s at 3
threads.

.. code-block:: text

   make atpg ATPG_THREADS=3 ATPG_DIR=build/atpg_run2_repeat

Results
=======

.. list-table:: Transition faults, collapsed
   :header-rows: 1

   * - figure
     - run 22 (release 1.1)
     - run A
     - run B
   * - DT
     - 238,398
     - 240,083
     - 243,089
   * - UB
     - 5,944 (19,271 by the old rule)
     - 5,944
     - 5,944
   * - AU
     - 13,327 (in UB by the old rule)
     - 12,131
     - 58,050
   * - ND
     - 50,107
     - 49,658
     - 0
   * - AB
     - 1,159
     - 1,119
     - 1,852
   * - test coverage, all faults
     - 75.54%
     - 76.14%
     - 76.93%
   * - test coverage, AU counted as UB
     - 78.60%
     - 78.82%
     - 91.86%
   * - patterns (transition, lite transition)
     - 4,041, 0
     - 4,175, 422
     - 4,712, 426
   * - tester time, all patterns
     - 39.670 ms
     - 42.905 ms
     - 46.093 ms
   * - run time
     - 556 s (8 threads)
     - 1,351 s
     - 1,250 s

Run B's report, transition table:

.. code-block:: text

   class   meaning                                             faults   collapsed
   DT      detected by a capture pattern                       308577      243089
   DC      detected by the chain test                               0           0
   UT      undetectable: tied                                      60          42
   UB      undetectable: blocked by the test constants           6527        5944
   UR      undetectable: redundant                              23812       23793
   AU      untestable by the capture procedures                 65177       58050
   TAP     in the unscanned TAP                                  1380         997
   MACRO   not observed through an SRAM macro                   23804       16919
   ND      not detected                                             0           0
   AB      aborted                                               2151        1852
   all                                                         431488      350686
   test coverage  76.93%
   test coverage with AU counted as UB, as before AU was split off: 91.86%
   fault coverage 71.51%

The stuck-at classes are the same in runs A and B, and the counts are run
22's although the pattern set differs with the thread count:

.. code-block:: text

   class   meaning                                             faults   collapsed
   DT      detected by a capture pattern                       324213      235173
   DC      detected by the chain test                           71687       66990
   UT      undetectable: tied                                      30          21
   UB      undetectable: blocked by the test constants           6527        5920
   UR      undetectable: redundant                              23820       23795
   AU      untestable by the capture procedures                     0           0
   TAP     in the unscanned TAP                                  1380         876
   MACRO   not observed through an SRAM macro                   23804       12289
   ND      not detected                                           207         148
   AB      aborted                                                 18          18
   all                                                         451686      345230
   test coverage  93.97%

The transition aim of 85% is further off on the new basis. MACRO faults
(23,804) and the scan path's AU faults are what stop it, and both need a
design or procedure change (run 22).

Patterns on the netlist
=======================

``make check-patterns`` applied run B's 7,822 patterns serially through
the 16 chains of ``9_final.v`` in the simulator (150 s at 3 threads). The
bench gives a lite transition pattern's second ``lite_clk`` pulse 1.882 ns
after the first, and its capture cycle two ``lite_clk`` periods:

.. code-block:: text

   chain patterns: 1 applied, 9386 bits compared, 6 masked, 0 mismatches
   stuck patterns: 2683 applied, 25510509 bits compared, 26285 masked, 0 mismatches
   transition patterns: 4712 applied, 44213335 bits compared, 41769 masked, 0 mismatches
   lite_transition patterns: 426 applied, 3996852 bits compared, 4140 masked, 0 mismatches
   PATTERNS PASS 7822 patterns, 73730082 bits compared, 72200 masked, no mismatch

Run A's 7,281 patterns passed the same way (3,959,384 bits of 422 lite
transition patterns). ``make stil`` wrote the STIL file and read it back
bit for bit:

.. code-block:: text

   STIL PASS limpkin_fec.stil: 7822 patterns in 4615566 vectors, 73392024 scan_out and 338058 measure compares

Each new bad input was refused where it was changed:

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - refusal
   * - an unload bit of the first lite transition pattern flipped
     - ``make check-patterns-bad``
     - ``FIRST MISMATCH pattern 7396``, at the flipped bit
   * - the first lite transition pattern given ``capture core+lite,core``
     - ``make check-patterns-bad``
     - ``capture core+lite,core in a lite_transition pattern``
   * - the same pattern file
     - the STIL writer in ``make stil``
     - the same line
   * - the second ``lite_clk`` rise of ``capture_lite`` moved from
       1.882 ns to 1.5 ns
     - the STIL read-back in ``make stil``
     - ``WaveformTable capture_lite: waveform T of lite_clk is ...``

Not run
=======

No run was made at 8 threads, so the run time there is an estimate. The
runs with SDF delays (``make checks-delays``) and the full grader
cross-check were not run on the new pattern set. The short cross-check
(``make test-grader``, 30 faults) passed on the short generator run and
refused its planted bug. The cross-check still draws only stuck-at
faults. ``make test-atpg test-patterns`` passed on ``9_final.v`` (19 lite
transition patterns in the short run), not on the placed netlist that CI
gives it. The bad input that
flips a lite pattern's unload bit flips the middle compared bit of chain
0, which belongs to a ``core_clk`` flop. The full bench run is what shows
that the ``lite_clk`` flops capture as the generator expects. The 1,852
collapsed AB faults were not sampled, so we don't know what a higher
conflict limit would gain on them.
