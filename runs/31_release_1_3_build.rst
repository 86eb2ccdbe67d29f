========================================
Run 31: first clean-clone build of 1.3
========================================

This run is the first attempt at release 1.3: commit 344eefc built in a
clean clone with an empty build folder, inside the project's workspace so
that the sign-off compares the lock, by ``make signoff THREADS=8``, with
``make atpg-repeat`` started beside it once the pattern file and STIL
were written. The RTL is commit 1f51283 and the layout's settings are
those of commit 560bef3, as in run 29. ``make signoff`` stopped after
2,831 s in the netlist checks, so release 1.3 is not made.

Layout and sign-off
===================

The layout repeated itself byte for byte. A development build of the same
commit in another folder gave the same ``final.gds`` (2a8df418...) and
``9_final.v`` (a7aff020...), and the sign-off's record check found every
figure of run 29's record unchanged:

.. code-block:: text

   SIGNOFF PASS limpkin_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   figures: setup_slack_ns=0.036021 hold_slack_ns=0.014088 power_mw=76.162 synth_cells=50998 die_area_um2=33304 excepted_endpoints=6910
   coverage: lines 98.867 % (1483 of 1500), branches 95.529 % (641 of 671)
   mutants: 28 of 30 caught (all), 15 of 20 caught (control)

``make eq-release`` proved the final netlist, with ``test_mode`` and
``scan_en`` at 0, equivalent to release 1.0's RTL.

Patterns on the new netlist
===========================

``make atpg`` (seed 1, 8 threads, 904 s) wrote 10,580 patterns, the BIST
pattern included, and ``make stil`` read the STIL back equal to the
pattern file:

.. code-block:: text

   stuck-at test coverage 97.50% without the BIST pattern, 99.51% with it
   DONE set 2592 core cycles after the start edge, BIST_STATUS 00000000000000000000000000000001
   STIL PASS limpkin_fec.stil: 10580 patterns in 6259317 vectors, 98737978 scan_out, 593712 measure and 3993 tdo compares

.. list-table:: Coverage, release 1.2 (run 27) and this run
   :header-rows: 1

   * - figure
     - release 1.2
     - this run
   * - stuck-at test coverage
     - 97.50%
     - 99.51%
   * - stuck-at fault coverage
     - 92.45%
     - 93.71%
   * - stuck-at faults in class MACRO
     - 10,935
     - 2,008 (376 possibly detected, 1,632 reaching ``tdo`` undetected)
   * - stuck-at faults in class TAP
     - 12
     - 15
   * - transition test coverage (AU counted)
     - 89.18%
     - 89.23%
   * - transition fault coverage
     - 74.97%
     - 74.50%
   * - patterns (chain, stuck-at, transition, lite, TAP, BIST)
     - 1, 4,543, 5,712, 28, 7, none
     - 1, 4,712, 5,828, 31, 7, 1
   * - tester time at 100 MHz shift
     - 60.7 ms and 0.10 ms of TAP cycles
     - 62.3 ms, 0.10 ms of TAP cycles and 4.25 us of BIST

The BIST pattern simulated every collapsed stuck-at fault of classes
MACRO, TAP, ND and AB (8,629 collapsed) and detected 8,974 MACRO and 2 TAP
faults. The stuck-at aim of 98% is met. The transition faults are not
graded by the BIST pattern, which is why the transition figure barely
moved.

Netlist checks
==============

``make checks`` on ``9_final.v`` passed the scan shift (16 chains), the
capture of 256 random patterns (2,375,863 flops compared), the reset in
four states on the netlist and the RTL (3,239 core cycles, IDCODE read
after ``trst_n`` and after a TMS reset), BIST clean and with a fault in
each macro kind, also with ``test_mode`` high, within 2,675 core cycles,
and the Vt mix (3.8% SLVT of 58,043). Its pattern bench then stopped:

.. code-block:: text

   FAIL lf_scan_pattern_tb: no result within 300 s
   FAILED: check-patterns

The bench shares the simulator's 300 s budget with the short checks. With
289 more patterns and the BIST pattern's 4,512 core cycles at the end of
the file, and ``make atpg-repeat`` running beside it, it did not finish.
The bench now has a budget of its own (1,800 s). The same bench was run
again on this build with that budget and passed in 822 s:

.. code-block:: text

   bist patterns: 1 applied, 188 bits compared, 0 masked, 0 mismatches
   PATTERNS PASS 10580 patterns, 99335683 bits compared, 723398 masked, no mismatch

``make atpg-repeat`` (977 s) found three of the four test views the same
byte for byte and the coverage report different:

.. code-block:: text

   FAIL 1 of 4 views differ between the two builds

The reports differed only in their run times. The generator now writes
those to its log, and the report holds nothing that depends on the
machine's load.

``make sram-margin`` was not reached by ``make signoff``. Run by itself
on this build, it stopped before timing:

.. code-block:: text

   FAIL func: 2057 drivers without parasitics, and only 1217 nets without a load

The 840 extra drivers are the spare logic cells' outputs, which have no
net, and which the timer still counts as drivers without parasitics. The
script now counts them with the nets that have no load. Run again with
that change (591 s), it found no miss in any mode at 1.5 times
typical. The worst hold there is +13.7 ps (frame buffer write data, as
in release 1.2's +13.0 ps), the worst setup +80.6 ps (a bank read into
its BIST compare flop).

Not run
=======

The netlist checks with SS and FF delays, the grader cross-check (with
its draws of 30 BIST-detected faults), the hand-off views with their
read-back and manifest, the test views, the IDCODE bit trial, the bad
inputs that need a routed layout and ``signoff run --release`` did not
run on this build. Release 1.3 needs ``make signoff`` again from a clean
clone of a commit with the three fixes.
