==========================================
Run 22: scan patterns for the final netlist
==========================================

Release 1.0's production test stopped at a capture check against a second
netlist, with no fault coverage known. This run adds our own pattern
generator (``atpg/``) and grades every stuck-at and transition fault of
the routed netlist. The layout is release 1.0's: this build's
``final.gds`` has the SHA-256 of release 1.0's GDS view (57a1d854...), and
the design, constraints and layout are unchanged.

``make atpg`` ran on ``9_final.v`` with seed 1 and 8 threads, a conflict
limit of 20,000 for stuck-at faults and 2,000 for transition faults, and a
budget of 16,384 solver calls for the transition top-off. It took 556 s.

Model
=====

The generator reads the cell functions from the kit's SS Liberty and
models capture as the capture mode's constraints set it: ``test_mode`` 1,
``scan_en`` 0, ``trst_n`` 0 and ``tck`` still. Every SRAM output is
unknown and every SRAM input unobserved. Simulation and the SAT encoding
use the same three-valued logic on the same decomposition of each cell
function, so a test that the solver finds is detected in simulation; the
generator stops if one is not. A detection needs a known good value and a
known, different faulty value at a scanned flop or, in a stuck-at pattern,
at an output.

Faults were collapsed by equivalence: a net with one reading pin, and an
input value that fixes a single-output cell's output (for transition
faults, buffers and inverters only). No fault site was left out but the
clock pins in the transition list; 0 pins are unconnected.

Coverage
========

Stuck-at faults, by class (all faults and collapsed):

.. code-block:: text

   class   meaning                                             faults   collapsed
   DT      detected by a capture pattern                       324213      235173
   DC      detected by the chain test                           71687       66990
   UT      undetectable: tied                                      30          21
   UB      undetectable: blocked by the test constants           6527        5920
   UR      undetectable: redundant                              23820       23795
   TAP     in the unscanned TAP                                  1380         876
   MACRO   not observed through an SRAM macro                   23804       12289
   ND      not detected                                           207         148
   AB      aborted                                                 18          18
   all                                                         451686      345230
   test coverage  93.97%
   fault coverage 87.65%

Transition faults, launch on capture, clock pins left out:

.. code-block:: text

   class   meaning                                             faults   collapsed
   DT      detected by a capture pattern                       302984      238398
   UT      undetectable: tied                                      60          42
   UB      undetectable: blocked by the test constants          22124       19271
   UR      undetectable: redundant                              23812       23793
   TAP     in the unscanned TAP                                  1380         997
   MACRO   not observed through an SRAM macro                   23804       16919
   ND      not detected                                         56095       50107
   AB      aborted                                               1229        1159
   all                                                         431488      350686
   test coverage  78.60%
   fault coverage 70.22%

Of the UR faults, 20,448 sit on one of two pins that synthesis tied to the
same net (``A2`` and ``A3`` of AO32 and OA332 cells, mostly), where no
value of the net lets the fault change the cell's output. The rest were
proven redundant by an unsatisfiable SAT instance with every test
constant, TAP flop and SRAM pin free.

Of the DC faults, 10,540 hold a scan enable low at a flop. They are
counted as detected by the chain test because such a flop loads its
functional input while the chain shifts; the generator does not simulate
the shift to show it, and the cross-check below draws from them as from the
rest.

Neither aim is met
==================

Stuck-at test coverage is 93.97% against an aim of 98%, and transition
test coverage 78.60% against 85%. No design change is made in this
release. What stops them:

.. list-table::
   :header-rows: 1

   * - class
     - stuck-at faults
     - cause
     - change for a later release
     - stuck-at test coverage with it
   * - MACRO
     - 23,804
     - logic seen only at the SRAMs' address, enable and write pins, and
       the BIST comparators, which read the macro output behind the
       read-data bypass
     - an observe point on each macro's address and control pins, and the
       comparators fed through the bypass in ``test_mode``
     - 99.62%
   * - TAP
     - 1,380
     - the TAP's flops are not scanned and sit in reset
     - the TAP's flops on a chain
     - 94.30%

The MACRO faults lie in the BIST collars and the address logic, which the
memory BIST exercises (the BIST runs with a planted fault in each macro
kind, ``make checks``), but no scan pattern observes them.

For transition faults MACRO stops 6.2 points (84.77% with them). The
other gap is 50,107 collapsed faults (56,095 in all, 13.0%) that the
solver did not reach within its budget of 16,384 calls, which took 292 s
of the run. The last thousand calls detected about 600 faults, so more
calls would gain little for their time. The UB faults are those that
launch on capture can't test: their only observers are ``lite_clk`` flops,
which have no second edge in the capture window, or outputs, which the
transition patterns don't measure, or the solver proved no launch from a
loaded state reaches them. A launch-on-shift pattern, with ``scan_en``
switching at speed, would reach more of them, but ``scan_en`` is timed at
10 ns.

Patterns and test time
======================

.. code-block:: text

   chain test           1 patterns, 588 cycles, 0.006 ms at 100 MHz shift, 0.012 ms by the protocol
   stuck-at          2690 patterns, 1581720 cycles, 15.817 ms at 100 MHz shift, 15.855 ms by the protocol
   transition        4041 patterns, 2376108 cycles, 23.761 ms at 100 MHz shift, 23.815 ms by the protocol
   all               6732 patterns, 3958416 cycles, 39.584 ms at 100 MHz shift, 39.670 ms by the protocol

A pattern costs 588 shift cycles (the longest chain, 587, plus one). The
protocol's figure adds a force cycle, the capture and a scan enable cycle
to each pattern, and the last unload. The stuck-at set came from 117
random batches of 64 (1,945 patterns kept, the rest detecting nothing
new; the batches stop after three that detect fewer than 32 faults),
25,929 solver calls and reverse-order compaction of 4,205 patterns to
2,690. The transition set reuses the stuck-at loads first (1,817 of them
detect a transition fault), then random and solver patterns, compacted the
same way from 6,395 to 4,041.

Run times of ``make atpg`` (cumulative):

.. code-block:: text

   fault list                      3.2
   stuck-at random patterns        8.1
   stuck-at SAT top-off            108.9
   stuck-at compaction             110.6
   stuck-at classification         250.1
   transition random patterns      256.4
   transition SAT top-off          548.7
   transition compaction           552.8
   transition classification       555.9

Patterns on the netlist
=======================

``make check-patterns`` applied every pattern serially through the 16
chains of ``9_final.v`` in the simulator, with every SRAM output forced
unknown as the generator models it, and compared each scan-out bit and
measured output:

.. code-block:: text

   PATTERNS PASS 6732 patterns, 63502979 bits compared, 62905 masked, no mismatch

It took 127 s. The STIL file written from the same pattern file was read
back and compared bit for bit (``make stil``, 47 s):

.. code-block:: text

   STIL PASS limpkin_fec.stil: 6732 patterns in 3972466 vectors, 63164039 scan_out and 338940 measure compares

With the routed SDF at SS (late values) and again at FF (early values),
every timing check of the cells active, the bench applied the chain test
and the first four stuck-at and four transition patterns, as ``make
checks-delays`` runs them. Both corners gave:

.. code-block:: text

   chain patterns: 1 applied, 9386 bits compared, 6 masked, 0 mismatches
   stuck patterns: 4 applied, 38048 bits compared, 24 masked, 0 mismatches
   transition patterns: 4 applied, 37528 bits compared, 40 masked, 0 mismatches
   PATTERNS PASS 9 patterns, 84962 bits compared, 70 masked, no mismatch
   lf_scan_pattern_tb: SDF on 53595 cells and 10 macros, 864476 IOPATH, 172411 of 172411 INTERCONNECT, 398173 TIMINGCHECK entries
   lf_scan_pattern_tb: no timing check failed

The transition patterns there launch and capture 0.941 ns apart on the
routed delays.

A copy of the pattern file with one expected unload bit flipped, and one
with a measure bit flipped, each failed the bench at that bit
(``make check-patterns-bad``).

Cross-check of the grader
=========================

``make check-atpg-grader`` drew 300 stuck-at faults with seed 1: 200 that
the fault list calls detected (164 DT, 36 DC) and 100 from the other
classes, as evenly as their sizes allow. Each was put into a copy of
``9_final.v`` on a pin of its own, behind a selector that ``+fault=ID``
sets, and the pattern bench ran the patterns on it. A fault with a first
pattern must show no mismatch before it (or before its first possible
pattern, where the good value is known and the faulty one unknown), and a
known mismatch in it; any other fault no mismatch in the chain and stuck-at
patterns, or unknown values only from its first possible pattern on.

.. code-block:: text

   class  drawn  agree  disagree  no_verdict
   DT       164    164         0           0
   DC        36     36         0           0
   UT        15     15         0           0
   UB        14     14         0           0
   UR        14     14         0           0
   TAP       14     14         0           0
   MACRO     14     14         0           0
   ND        14     14         0           0
   AB        15     15         0           0
   baseline without a fault, patterns 0..6731: no mismatch in 0..6731
   agreements 300, disagreements 0, without a verdict 0
   302 runs applied 294423 patterns of their windows' 294423 in 12643 s, 1059 s wall on 12 jobs
   GRADER PASS 300 faults, every claim confirmed by simulation

The first full cross-check, on the generator's first pattern file (4,187
patterns), disagreed on two of 300 faults, and both were defects of the
grader:

* ``clkbuf_leaf_19_core_clk/Y`` stuck at 1 was graded ND, but that clock
  leaf drives only two lockup latches, which it then holds closed, and the
  chain test failed in simulation. The chain rule now counts a stuck
  clock that holds a lockup latch closed, as it already did for a latch's
  own clock pin.
* ``_082042_/A1`` stuck at 1 (an AO32 of the bank read select) was graded
  MACRO. With ``A1`` stuck, the cell passes bank 3's unknown read data to
  a flop whose good value is known, and the simulator showed X there. The
  fault list now gives each fault's first possible pattern, and the check
  holds the simulator to it.

The pattern bench at that time filled the macros with data. It now holds
every SRAM output unknown, as the generator does, so an expected bit that
rested on memory contents would show as a mismatch too.

With ``AO32x1_ASAP7_75t_R``'s function planted wrong in the generator
(``make check-atpg-grader-bad``, the generator's short settings on the
placed netlist, 30 faults drawn), the cross-check failed:

.. code-block:: text

   GRADER FAIL the run without a fault did not pass, 22 disagreements

Not run
=======

The runs with delays apply the first four patterns of each kind, not the
whole set: with the routed SDF a pattern takes the simulator about 15 s.
No third party's STIL reader has read the STIL file; only our own read-back
has. No stuck-at coverage is taken for the transition patterns, nor
transition coverage for faults on clock pins.
