===============================================
Run 24: transition claims held to the simulator
===============================================

Run 22's cross-check put stuck-at faults into the routed netlist and held
the fault list's claims to what the simulator showed, but the 431,488
transition faults, which make up the transition coverage, were graded by
the generator alone. This run extends ``make check-atpg-grader`` to them,
gives it a bad input that a grader without the launch frame must fail,
and spreads the pattern runs with SDF delays over the whole set. The
netlist, chain file and patterns are release 1.1's (run 22's files,
6,732 patterns), and no design, constraint or layout file changed.

How a slow pin goes in
======================

A transition pattern loads the chains, launches on a pulse of
``core_clk`` and ``lite_clk`` together and captures on a second
``core_clk`` edge 0.941 ns later. The pattern bench now drives a signal,
``at_speed``, that rises with the launch edge of a pattern whose capture
record has two pulses and falls with ``scan_en`` at the end of the
capture cycle. In the netlist copy each drawn transition fault gets the
stuck-at check's selector on a pin of its own, with a latch in front that
follows the pin while ``at_speed`` is low. While it is high, a
slow-to-rise pin that was a known 0 before the launch stays 0, and a
slow-to-fall pin that was a known 1 stays 1. At every other time the pin
passes its value, so shift and the stuck-at patterns see the good
machine.

A transition fault runs from the first at-speed pattern (2691) to the
pattern that its claim names, or, when it is not claimed as detected,
through every at-speed pattern. The rules are the stuck-at check's: no
mismatch before the first pattern, a known mismatch in it, and none at
all for a fault that is not detected. The fault list gives no first
possible pattern for transition faults, so an unknown value is never
allowed there.

Results
=======

``make check-atpg-grader GRADER_DETECTED=0 GRADER_UNDETECTED=0
GRADER_JOBS=3 GRADER_CPUS=12-14`` drew 150 transition faults with seed 1:
100 that the fault list calls detected and 50 from the other classes, as
evenly as their sizes allow. Every claim held:

.. code-block:: text

   transition faults on patterns 2691..6731 (4041 at speed)
   model       class  drawn  agree  disagree  no_verdict
   transition  DT       100    100         0           0
   transition  UT         8      8         0           0
   transition  UB         7      7         0           0
   transition  UR         7      7         0           0
   transition  TAP        7      7         0           0
   transition  MACRO      7      7         0           0
   transition  ND         7      7         0           0
   transition  AB         7      7         0           0
   baseline without a fault, patterns 0..6731: no mismatch in 0..6731
   agreements 150, disagreements 0, without a verdict 0
   152 runs applied 240182 patterns of their windows' 240182 in 8422 s, 2812 s wall on 3 jobs
   GRADER PASS 150 faults, every claim confirmed by simulation

Each detected fault showed its first mismatch in exactly the pattern
that the fault list names, and none in the at-speed patterns before it.
Their first patterns run from 2691 to 6145 (median 2729), because most
transition faults are first detected by the reused stuck-at loads at the
head of the transition set, and their runs took 13 s on average. Each of
the 50 others ran all 4,041 at-speed patterns in 107 s to 180 s.

The whole check took 46 min 53 s with ``GRADER_JOBS=3`` pinned to three
cores, while other work loaded the machine (a load average of about 11 on
15 cores). The run without a fault took 321 s here against 178 s on a
quieter machine in the first trial. The stuck-at draw was set to 0 for
this run to save time, because run 22 confirmed it and the selector for
stuck-at faults is unchanged. The default draw of
``make check-atpg-grader`` is 300 stuck-at and 150 transition faults,
and each draw has a random sequence of its own, so this transition draw
is the same as in the default run.

The bad input
=============

The generator's new option ``--plant-skip-launch`` grades transition
faults without the launch condition, as stuck-at faults in the capture
frame. Its patterns and expected values are the same kind as before, and
only its transition claims go wrong. ``make check-atpg-grader-bad`` runs
the generator's short settings with it and a cross-check of 20 detected
transition faults, which must fail with transition disagreements alone
and a passing run without a fault. On the routed netlist, on three
threads, it claimed 280,561 detected transition faults where the same
settings without the bug claim 204,284, and the cross-check failed as it
must:

.. code-block:: text

   baseline without a fault, patterns 0..850: no mismatch in 0..850
   agreements 3, disagreements 17, without a verdict 0
   DISAGREE fault 468723 _054344_ Y stf class DT first_pattern 414: no mismatch in 414..414
   DISAGREE fault 452790 _052085_ Y str class DT first_pattern 418: no mismatch in 414..418
   GRADER FAIL 17 disagreements (0 stuck-at, 17 transition)

None of the 17 showed a mismatch up to the pattern that its claim names,
as expected of a claim that rests on a capture with no transition at the
pin. The planted ``AO32x1`` bug of
run 22 still fails as before (``GRADER FAIL the run without a fault did
not pass, 22 disagreements (22 stuck-at, 0 transition)``). Both bad
inputs together took 1 min 50 s, the two generator runs included.

The test's short cross-check now draws 6 detected and 4 other transition
faults beside its 30 stuck-at faults. On the routed netlist, with the
generator's short settings on three threads (882 patterns), all 40 claims
held, and ``make test-grader`` with both bad inputs took 3 min 27 s on
three jobs, the generator runs included.

Pattern runs with delays
========================

``make checks-delays`` applied the first four patterns of each kind. It
now runs ``make check-patterns-spread`` at SS and FF, which finds the
kinds and their ranges in the pattern file and applies at least
``PATTERN_SPREAD`` (16) patterns of each, evenly spaced from the kind's
first pattern to its last, one job for each corner and kind and
``PATTERN_JOBS`` (3) at once. A kind that the file gains, such as
``lite_transition`` or ``tap``, becomes a job without a change here. For
the reference file the jobs are:

.. list-table::
   :header-rows: 1

   * - kind
     - patterns
     - stride
     - applied
   * - chain
     - 0
     - 1
     - 1
   * - stuck
     - 1 to 2690
     - 168
     - 17
   * - transition
     - 2691 to 6731
     - 252
     - 17

Without delays, on the routed netlist and the reference patterns
(``make check-patterns-spread``, ``PATTERN_CORNERS=none``), the three
jobs passed in 4 s together:

.. code-block:: text

   none.chain.0.0.1: PATTERNS PASS 1 patterns, 9386 bits compared, 6 masked, no mismatch
   none.stuck.1.2690.168: PATTERNS PASS 17 patterns, 161647 bits compared, 159 masked, no mismatch
   none.transition.2691.6731.252: PATTERNS PASS 17 patterns, 159502 bits compared, 162 masked, no mismatch

With the pattern file whose first stuck pattern has a flipped unload bit
(``make check-patterns-bad``), the stuck job failed and with it the
spread:

.. code-block:: text

   none.stuck.1.2690.168: PATTERNS FAIL 1 mismatch in 161647 bits compared, the first in pattern 1

The SDF comes from the routed database, which this build does not have,
so the runs with delays were not made here. They are run by::

   make sdf checks-delays

and ``make check-patterns-spread PATTERN_CORNERS="SS FF"`` runs the
pattern jobs alone once ``make sdf`` has written the two SDF files. At
run 22's rate of about 15 s a pattern with delays, each stuck-at or
transition job should take about 5 minutes, and the six jobs about 10
minutes at three at once. Each job runs the simulator on one thread
(``PATTERN_JOB_THREADS``) and may take ``PATTERN_JOB_TIMEOUT_S`` (1,800 s).

Not checked
===========

* Launches from an unknown value. The generator counts a transition only
  when the pin's value before the launch is known, and writes no first
  possible pattern for transition faults, so the latch acts only on a
  known old value. A pin behind an SRAM output may really switch, and the
  check does not look at that case. In one trial the selector also made
  the pin unknown through the window when its old value was unknown
  (``==`` for ``===``), and the same 150 faults all agreed again, the 50
  undetected ones on one at-speed pattern in ten (12 min 22 s on three
  jobs). So no unknown value reached a compared bit there, but this is
  not a general result.
* ``lite_transition`` patterns and the class AU, which other branches
  are adding. The cross-check takes any pattern whose capture record has
  two pulses (``core+lite,lite`` included) as at speed and reads the
  fault list by its header, so a ``cause`` column and class AU are read,
  but neither was in a file here. The bench must also raise ``at_speed``
  for the new kind (its ``launches`` table) and keep the window open
  through the ``lite_clk`` capture edge.
* The stuck-at part of the cross-check, run 22's 300 faults, was not run
  again.
