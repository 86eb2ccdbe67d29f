==========================================
Run 25: TAP patterns for the final netlist
==========================================

Run 22 left 1,380 stuck-at faults in class TAP, because the scan patterns
hold ``trst_n`` at 0 and the TAP's 52 flops are not on a chain. We keep it
that way. ``trst_n`` clears the controller, the instruction register and
the BIST request asynchronously, and the TAP has to keep working while the
chains shift, so a scanned TAP would need a second reset path and a shift
mode of its own. Instead the TAP is tested with its own IEEE 1149.1
sequences at the ports, and the generator grades them with a sequential
fault simulation of the netlist (``atpg/tap_test.cpp``). The sequences and
their timing are described in ``doc/plan.rst`` under TAP patterns.

``make atpg ATPG_THREADS=2`` ran on release 1.1's ``9_final.v`` with seed 1
and the run 22 settings otherwise. It took 1,559 s, of which the TAP
sequences took 3 s. A second run with the committed generator, on a less
loaded machine, wrote the same pattern file, fault list and report byte
for byte, run times aside, in 985 s.

Sequences
=========

.. code-block:: text

    0   316 cycles            trst_n reset, IDCODE, data and instruction registers held in Pause-xR
    1   254 cycles            Test-Logic-Reset by TMS and by trst_n, the remaining controller arcs
    2    66 cycles            instruction register capture and read-back, BYPASS
    3  1863 cycles, loaded  BIST status with every result set, BIST start set and cleared
    4   379 cycles, loaded  BIST status done with every result clear
    5   379 cycles, loaded  BIST status with the start acknowledge held
    6   548 cycles, loaded  BIST status running, results hidden
  7 patterns, 3805 TCK cycles and 4 chain loads: 99.58 us on the tester (76.10 us at TCK, 23.48 us of loads)
  52 unscanned flops and 265 nets reach tdo; 1150 collapsed stuck-at faults simulated

They are patterns 6857 to 6863, after the 6,857 scan patterns, and add
0.25% to the tester time of 40.4 ms. Every expected ``tdo`` bit is known.

Stuck-at coverage
=================

The run at 2 threads ended the scan patterns with the same stuck-at
classes as run 22 at 8 threads (2,710 stuck-at patterns here against
2,690). The TAP sequences then changed them as follows:

.. list-table::
   :header-rows: 1

   * - class
     - before the TAP sequences
     - after
   * - DT
     - 324,213
     - 325,719
   * - DC
     - 71,687
     - 71,687
   * - UT, UB
     - 30, 6,527
     - 30, 6,527
   * - UR
     - 23,820
     - 23,733
   * - TAP
     - 1,380
     - 13
   * - MACRO
     - 23,804
     - 23,804
   * - ND, AB
     - 207, 18
     - 155, 18
   * - test coverage
     - 93.97%
     - 94.31%
   * - fault coverage
     - 87.65%
     - 87.98%

The sequences detected 1,367 TAP faults, 52 ND faults and 87 UR faults.
The UR faults show a weakness of run 22's classifier. They sit on the
output pins and asynchronous pins of TAP flops (``data_shift``,
``instruction``, ``state``, the ``tdo`` flop's RESETN), whose effect
reaches ``tdo`` only through another TAP flop. The classifier's single
frame frees every TAP flop and observes none, so it found no test and
called them redundant. They now count as detected, and the undetectable
count falls by 87.

Left in class TAP
=================

.. code-block:: text

   left in class TAP                                           faults   collapsed
   no path to tdo                                                   1           1
   possibly detected: tdo unknown under the fault                   4           2
   reaches tdo, not detected by the sequences                       8           8

The fault with no path to ``tdo`` is
``u_bist.u_request_sync.sync_stage1$_DFF_P_/D`` stuck at 0, the BIST
request at the core's synchronizer. Only a ``core_clk`` capture and an
unload after a sequence would see it, and the patterns don't do that, since
one fault does not pay for a second procedure.

``_066746_/B`` stuck at 1 keeps the acknowledge from clearing the BIST
request. Seeing it needs the acknowledge to rise and fall again while the
TAP runs, and with the core clocks still the acknowledge holds its loaded
value.

``_057281_`` selects whether bits 31 to 1 of the data register hold. With
its output stuck at 1 they never load and keep their unknown power-up
value, so the simulation can only call the fault possibly detected. With
``B`` stuck at 0 those bits also load under a one-bit instruction, and
every later read of them starts with a 32-bit capture that overwrites
them, so that fault looks undetectable at ``tdo``. The other seven were not
traced one by one: ``_057287_``, ``_057293_`` and ``_057295_`` in the data
register's enable and status select, ``_057364_`` and ``_057366_`` at the
instruction register's inputs, ``_057371_`` in the controller and
``_057384_`` at the TDO select.

Transition faults in the TAP (1,380) are not graded by the sequences. A
TCK cycle is 20 ns, so a slow pin there is no delay fault at the tester's
rate.

Checks
======

``make check-patterns`` with ``+first=6857`` applied the TAP patterns to
``9_final.v`` in the simulator:

.. code-block:: text

   tap patterns: 7 applied, 3805 bits compared, 0 masked, 0 mismatches
   PATTERNS PASS 7 patterns, 3805 bits compared, 0 masked, no mismatch

The whole set, scan and TAP patterns, took 128 s at 2 threads:

.. code-block:: text

   chain patterns: 1 applied, 9386 bits compared, 6 masked, 0 mismatches
   stuck patterns: 2710 applied, 25767116 bits compared, 26664 masked, 0 mismatches
   transition patterns: 4146 applied, 38902510 bits compared, 36722 masked, 0 mismatches
   tap patterns: 7 applied, 3805 bits compared, 0 masked, 0 mismatches
   PATTERNS PASS 6864 patterns, 64682817 bits compared, 63392 masked, no mismatch

``make stil`` wrote the STIL file and read it back:

.. code-block:: text

   STIL PASS limpkin_fec.stil: 6864 patterns in 4052376 vectors, 64337552 scan_out, 341460 measure and 3805 tdo compares

The bad inputs were refused: a flipped expected ``tdo`` bit (``FIRST
MISMATCH pattern 6857``, ``MISMATCH pattern 6857 tap cycle 7 tdo``), a tap
record with ``tdi`` at 2 in the bench and in the STIL writer, and a STIL
file whose TAP procedure holds ``tck`` low (``FAIL pattern 6857 TCK
cycles: tck bit 0: STIL 0, pattern file P``).

The grader cross-check ran on a fault list cut down to the 1,506 faults
that the TAP patterns detect and the 13 left in class TAP, numbered anew
(``make check-atpg-grader`` with that list, 8 detected and 4 undetected
faults drawn, 2 jobs, 647 s). Each detected fault was put into the netlist
and showed its first mismatch in the TAP pattern that the list names:

.. code-block:: text

   class  drawn  agree  disagree  no_verdict
   DT         8      8         0           0
   TAP        4      4         0           0
   baseline without a fault, patterns 0..6863: no mismatch in 0..6863
   GRADER PASS 12 faults, every claim confirmed by simulation

Not run
=======

The cross-check runs a fault that is not detected only through the chain
and stuck-at patterns, so the four TAP faults above were not run through
the TAP patterns, and the full 300-fault cross-check was not run on this
set. The TAP patterns were not run with SDF delays (``make
checks-delays`` would apply the first four), nor in a clean clone.
