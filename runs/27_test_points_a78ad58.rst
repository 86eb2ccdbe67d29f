=====================================================
Run 27: SRAM test points, re-implemented and graded
=====================================================

Run 22 left 23,804 stuck-at faults that only the SRAMs' inputs or the BIST
comparators would show, and stuck-at test coverage at 93.97%. This run adds
test points to the ten collars (`SRAM test points` in the specification),
builds the block again from synthesis to GDS with release 1.0's floorplan,
constraints and closure stages, signs it off in all four modes, and grades
the final netlist with the generator of runs 24 to 26 and two changes made
here. The RTL is commit a78ad58, and the layout's settings are those of
commit a16d8a1.

Design change
=============

Each collar now reads back, while ``test_mode`` is high and ``bist_select``
low, the macro's write data after the BIST mux, rotated by its own number
of bits, and folds the macro's address, chip enable and write enable into
an ``input_parity`` scan flop. The comparator reads the collar's output, so
every BIST read passes the functional read leg. A first version fed the
comparator through its own 2:1 mux per bit. The review of the change (rows
T2 to T10 of the review table) showed that this left the read leg tested
by nothing and that banks on one write bus returned equal bypass data, so
the version built here selects the leg by ``bist_select`` and rotates the
bypass instead. It is also 1,504 muxes smaller.

The outline was sized from the synthesized area until now, so the added
logic grew the core of a first layout to 253.746 um, past the die limit.
The core width is now the one frozen at RTL freeze, 251.586 um, and the
floorplan check holds it.

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 1.0 (RTL 5236f71)
     - first version
     - this run
   * - cells
     - 48,830
     - 52,273
     - 50,613
   * - registers
     - 9,438
     - 9,448
     - 9,448
   * - Liberty area, um2
     - 16,849.5
     - 17,143.4
     - 16,958.7

``make eq-release`` proved the final netlist with ``test_mode`` and
``scan_en`` at 0 equal to release 1.0's RTL, taken from commit 5236f71
(EQUIVALENT, 26 s). The checker compared the 110 outputs and the 1,604
macro pins after the resets, with registers free rather than paired. It
dropped the 3,612 tap cells of the candidate. The ten parity flops and
their XOR trees reach no compared point, so no output can depend on them.
On the first layout, with ``test_mode`` left free, the checker named 31
differing points and gave no verdict of equality, which ``make
eq-release-bad`` requires.

Layout
======

The first layout kept the ECO's hold margin of 10 ps. Sign-off then read
+2.5 ps of hold at FF on ``s_axis_tdata[58]`` where the ECO had seen
+10.1 ps. Sign-off times these inputs from a reference pin that it picks at
the clock tree's mean arrival, here a flop behind the trellis clock gate
(0.135 ns) while the capturing flop sits at 0.153 ns. The ECO's margin is
now 16 ps (1,595 hold buffers against 778), and sign-off keeps 7.8 ps.

.. code-block:: text

   ECO after: SS setup_wns_ps 22.8 setup_tns_ps 0.0 hold_wns_ps 37.9 hold_tns_ps 0.0
   ECO after: FF setup_wns_ps 253.0 setup_tns_ps 0.0 hold_wns_ps 15.9 hold_tns_ps 0.0
   SIGNOFF PASS limpkin_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The sign-off run wrote ``runs/signoff.csv`` (``--record``). Its main
figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
     - why it moved
   * - setup at SS (func, capture, BIST)
     - +39.6 ps
     - +31.2 ps
     - the same ACS recursion (``metric`` to ``metric``), placed anew
       around the added logic
   * - setup in shift at SS
     - +265.3 ps
     - +253.2 ps
     - placement
   * - hold at FF
     - +7.1 ps
     - +7.8 ps
     - ECO margin 16 ps
   * - hold at SS
     - +28.5 ps (shift)
     - +33.5 ps
     - ECO margin 16 ps
   * - power at the peak window
     - 76.0 mW
     - 76.97 mW
     - the parity flops and XOR trees toggle with the addresses, and the
       hold buffers
   * - static drop, VDD and VSS
     - 1.14%, 1.74%
     - 1.13% (7.9 mV), 1.75% (12.3 mV)
     - the same grid; the worst points are still at alternative store 1
       and frame buffer 2
   * - die
     - 33,304 um2
     - 33,304 um2
     - frozen outline
   * - synthesized and placed cells
     - 48,820 and 53,591
     - 50,603 and 56,922
     - test points and 817 more hold buffers
   * - utilization, routed
     - 58.0%
     - 58.7%
     -
   * - SLVT share
     - 4.4%
     - 4.5% of 56,922
     - ``make check-vt``
   * - DRC, LVS, router
     - 0
     - 0
     -

The added load on the macros' address nets shows in the timing reports.
At placement (``make place``, capture mode, worst +41.2 ps) no parity flop
is among the 40 worst ``core_clk`` endpoints, which reach +56.2 ps. After
routing, the worst parity path, from the frame store's ``store_fill_pointer`` into
``u_alt_store1.input_parity``, meets with +24.8 ps at the ECO's extraction
(the fourth worst ``core_clk`` endpoint there) and +43.4 ps at sign-off in
func and capture. In the bist mode the worst parity path has +167 ps.

Netlist checks on ``9_final.v``: 16 chains of 587 to 588 flops shifted
clean at 10 ns, and four-state reset was clean (1,484 core cycles). BIST
through the TAP passed and found the planted fault in each macro kind
within 2,675 core cycles, and so did three runs with ``test_mode`` high
(clean, survivor bank 3 at address 45, frame buffer 2 at address 255),
without delays and with SS and FF SDF, every timing check active and none
failed.

Generator changes
=================

The lite_clk transition procedure of run 26 launched on both clocks and
captured on ``lite_clk`` 1.882 ns later. A ``core_clk`` flop launched at 0
then had two core periods to reach a ``lite_clk`` flop, which it has not
in function. The procedure now launches on ``lite_clk`` alone (record
``capture lite,lite``, STIL waveform ``0`` for ``core_clk``).

Run 26 put 37,166 transition faults on scan enable and scan input pins into
AU. Their sites are held by ``scan_en`` at 0, or seen only through scan
inputs that it deselects, so they are blocked by the test constants as
stuck-at UB faults are. The generator now classes a transition fault as UB
when its site is constant under the test constants in both frames
(``test_constant``) or it reaches scanned flops only through SI pins
(``scan_path``), and says which in the cause column.

Patterns on the final netlist
=============================

``make atpg`` on ``9_final.v`` with seed 1 and 8 threads took 911 s. Its
classes:

.. code-block:: text

   Stuck-at faults
   class   meaning                                             faults   collapsed
   DT      detected by a capture pattern                       357902      254728
   DC      detected by the chain test                           75584       67095
   UT      undetectable: tied                                      30          21
   UB      undetectable: blocked by the test constants            103          94
   UR      undetectable: redundant                              24141       24106
   TAP     in the unscanned TAP                                    12          10
   MACRO   not observed through an SRAM macro                   10935        8497
   ND      not detected                                           144         115
   AB      aborted                                                 17          17
   all                                                         468868      354683
   test coverage  97.50%
   fault coverage 92.45%
   test coverage if class MACRO were detected: 99.96%

   Transition faults (launch on capture), clock pins left out
   DT      detected by a capture pattern                       336190      262241
   UT      undetectable: tied                                      60          42
   UB      undetectable: blocked by the test constants          47178       38892
   UR      undetectable: redundant                              24222       24193
   AU      untestable by the capture procedures                 26938       21863
   TAP     in the unscanned TAP                                  1367         986
   MACRO   not observed through an SRAM macro                   10935        8503
   ND      not detected                                             0           0
   AB      aborted                                               1546        1424
   all                                                         448436      358144
   of AU: lite_only 3146, outputs_only 484, no_launch 1237, no_capture 22071
   of UB: test_constant 21467, scan_path 25608
   test coverage  89.18%
   fault coverage 74.97%

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (release 1.1)
     - this run
     - aim
   * - stuck-at test coverage
     - 93.97%
     - 97.50%
     - 98%, missed
   * - transition test coverage, AU and ND in the denominator
     - 84.97% (restated; 78.60% as reported)
     - 89.18%
     - 85%, met
   * - stuck-at MACRO, TAP
     - 23,804, 1,380
     - 10,935, 12
     -
   * - patterns
     - 6,732
     - 10,291 (1 chain, 4,543 stuck-at, 5,712 transition, 28 lite
       transition, 7 TAP)
     -
   * - tester time at 100 MHz shift
     - 39.6 ms
     - 60.7 ms, and 0.10 ms of TAP cycles
     -

Run 22's transition figure is restated by
``scripts/restate_transition_classes.py`` from its own fault list and the
classes that a short generator run on release 1.1's netlist gives the
faults held by the test constants: 84.97%, with 14,214 faults AU and
51,026 UB.

The stuck-at aim is missed by 0.5 points, and MACRO is what is left. Of its
10,935 faults, 5,713 sit on the A1 and A2 pins of the collar muxes (the
macro output and the leg's select) and most others on the buffers and
inverters of the macro output nets. This is the functional read leg: scan
sees it only through an unknown macro output, and the BIST's reads test
it. Reaching 98% needs patterns that write a word and read it back through
the macro before the capture, which the generator's model of a macro
(outputs unknown) can't make, or the BIST's detections graded by fault
simulation and credited. Neither was done here.

Every pattern ran through the bench without delays: 10,291 patterns,
96,621,279 bits compared, no mismatch (279 s). The STIL file was read back
bit for bit against the pattern file. With SS and with FF SDF, ``make
check-patterns-spread`` ran ten jobs side by side (four at once, 698 s):
the chain test, 17 stuck-at patterns, 16 transition patterns spread over
their sets, and all 28 lite transition and 7 TAP patterns, with no
mismatch and no timing check failed.

What was not run
================

The runs with SDF apply a spread of each kind, not every pattern. The
grader cross-check of this netlist is recorded with the release. The 10,604 stuck-at faults that hold a scan enable low at a flop
are counted as detected by the chain test without a simulation of the
shift. Transition faults in the TAP are not graded by its sequences.
