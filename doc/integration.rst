=================
Integration notes
=================

Limpkin-FEC is placed as one hard block per channel. Every signal pin is
on its north edge, and the die edge and a neighbouring block close the
other three sides, so nothing may be routed to the block from the south,
east or west. This page lists what the SoC must provide and what it gets.
The ports and registers are specified in the interface document, and the
hand-off views are built by ``make handoff`` (README, hand-off views).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - mission mode
     - scan shift
     - scan capture
     - BIST
   * - ``core_clk``
     - 1.0625 GHz (0.941 ns)
     - 100 MHz shift clock
     - 1.0625 GHz, at speed
     - 1.0625 GHz
   * - ``lite_clk``
     - 531.25 MHz, ``core_clk`` divided by two, rising edges aligned
     - the same 100 MHz shift clock as ``core_clk``
     - ``core_clk`` divided by two, aligned; two pulses 1.882 ns apart
       with ``core_clk`` low in a lite transition pattern
     - as mission mode
   * - ``tck``
     - up to 50 MHz, asynchronous to both
     - as mission mode
     - as mission mode
     - 50 MHz, runs the BIST sequence

The two functional clocks are timed together inside the block as one
synchronous pair. The block's constraints take both with their rising
edges aligned at the pins, and the only allowance for a difference between
them is the clock uncertainty of the specification (28 ps for setup and 8
ps for hold), which also covers jitter. The SoC must therefore deliver
``lite_clk`` from a divider on the ``core_clk`` tree and balance the two
to the pins. Inside the block the tree adds about 225 ps of insertion
delay (sign-off of the final layout gives the figure per corner in the
Liberty views). ``tck`` needs no relation to the other two.

In shift mode ``lite_clk`` must be the same clock as ``core_clk``. A chain
passes from one domain to the other through a lockup latch, and a
``lite_clk`` divided from a 100 MHz shift clock would shift the register
flops half as often as the rest of the chain.

Resets
======

Each clock has its own active-low reset (``core_rst_n``, ``lite_rst_n``,
``trst_n``). Assertion and release of ``core_rst_n`` and ``lite_rst_n``
are synchronized inside the block, so both may be driven asynchronously,
but the domain's clock must run for at least four cycles for a reset to
take effect and for the ports to open again. The ready and valid outputs
close on the third edge after assertion and open on the fourth after
release, one cycle after the logic behind them. An AXI4-Lite master that
is not reset together with ``lite_rst_n`` must not have a transfer in
progress when that reset asserts, since the slave drops it.

``trst_n`` clears the TAP at once, with ``tck`` stopped or running, and
should be held low in mission mode unless the TAP is in use. A BIST run
already in progress continues. With ``test_mode`` high the reset
synchronizers are bypassed and the tester drives the resets directly.

A suitable power-on order is: clocks running, all three resets low for at
least eight ``core_clk`` cycles, then ``core_rst_n`` and ``lite_rst_n``
released in either order, and ``trst_n`` released when the TAP is needed.

Scan
====

``test_mode`` and ``scan_en`` are static test controls from the SoC's test
controller, both low in mission mode. BIST runs with ``scan_en`` low and
``test_mode`` at either value. When ``test_mode`` falls, the resets pass
from the raw inputs to their synchronizers, which scan leaves in any
state, so ``test_mode`` must change only while ``core_rst_n`` and
``lite_rst_n`` are low, or with the clocks stopped ahead of a scan load.
The block holds 16 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, of 586 or 587 flops.
Every chain runs through its ``core_clk`` flops first and then through its
``lite_clk`` flops, with one lockup latch at the crossing where the chain
has both. The scan flops have only an inverted output, so the data
arriving at ``scan_out[i]`` is inverted an odd or even number of times
along the chain. The chain definitions of the hand-off give the ordered
cells, the lockup latches, the clock of each segment and the inversion
along the chain.

.. list-table:: Scan protocol
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - ``core_clk`` and ``lite_clk`` from one 100 MHz clock, 587 cycles
       to load or unload every chain
   * - capture
     - 1
     - 0
     - one pulse of ``core_clk`` at 0.941 ns and one of ``lite_clk`` at
       1.882 ns, rising edges together
   * - unload
     - 1
     - 1
     - as shift, overlapped with the next load

``scan_en`` must settle before the first shift edge and after the last,
with the margin given by the shift-mode timing views (the scan_en buffer
tree takes under 1 ns at SS). During capture the resets are held high,
the TAP is held in reset, and the inputs may take any value. The SRAM
outputs are not defined after a cycle without an access, so the ten BIST
fail flags can capture an unknown value; a pattern generator must mask
them.

Scan patterns
=============

Our pattern generator works on the routed netlist and writes the patterns
as a plain vector file, ``limpkin_fec.pat``. ``make stil`` turns it into
STIL (IEEE 1450-1999), ``limpkin_fec.stil``, which is what the tester
takes. ``make check-patterns`` applies every pattern to the netlist in the
simulator and compares every bit that the file does not mask.

.. list-table:: Pattern files
   :header-rows: 1

   * - file
     - contents
   * - ``limpkin_fec.pat``
     - the chains, ports, test constants and periods, then each pattern's
       scan load, forced inputs, measured outputs, capture clocks and
       expected scan unload
   * - ``limpkin_fec.stil``
     - the same patterns with the chains' flops in shift order, written
       from the vector file and the chain table of the hand-off
   * - ``faults.tsv``
     - every stuck-at and transition fault with its class, the first
       pattern that detects it and, for class AU, the cause

Each pattern is one of six kinds, and the file holds them in this order.
A chain pattern only shifts data through, so it tests the chains
themselves. A stuck-at pattern measures the outputs and captures once. A
transition pattern launches on one edge and captures on the next
``core_clk`` edge at speed, and its outputs are not measured. A lite
transition pattern launches on ``lite_clk`` alone and captures on the
next ``lite_clk`` edge, for faults that only ``lite_clk`` flops observe.
A TAP pattern tests the TAP, whose flops are not scanned, with IEEE
1149.1 cycles at its ports. The BIST pattern, the last in the file, runs
the memory BIST through the TAP in mission mode and reads BIST_STATUS at
``tdo``. It tests the SRAM collars' read path, which scan can't see
because the collars return their bypass data while ``test_mode`` is high.

.. list-table:: Pattern kinds
   :header-rows: 1

   * - kind
     - capture clocks
     - compared
   * - chain
     - none
     - scan unload
   * - stuck-at
     - one pulse of ``core_clk`` and ``lite_clk`` together
     - outputs before the capture, scan unload
   * - transition
     - ``core_clk`` and ``lite_clk`` together, then ``core_clk`` alone
       0.941 ns later
     - scan unload
   * - lite transition
     - ``lite_clk`` alone, then ``lite_clk`` again 1.882 ns later, with
       ``core_clk`` still
     - scan unload
   * - TAP
     - none; ``tck`` pulses once a TAP cycle
     - ``tdo`` in each TAP cycle
   * - BIST
     - ``core_clk`` and ``lite_clk`` as in mission mode throughout,
       ``tck`` once every 24 ``core_clk`` cycles
     - ``tdo`` in each TAP cycle

The test starts with ``test_mode`` at 1, ``trst_n`` and ``tck`` at 0,
``scan_en`` at 1, both clocks low and every listed input and ``scan_in``
at 0. Each pattern is a load of 587 shift cycles, which also unloads the
previous pattern, followed by its capture. A chain pattern has no capture.
After the last pattern, 587 more shift cycles with ``scan_in`` at 0 unload
it. During the shift the inputs keep the values of the last capture.

A TAP pattern may start with a load, which sets the BIST result registers
that the TAP reads, and then runs its TAP cycles with both clocks low,
``scan_en`` and ``test_mode`` at 1 and every listed input other than
``tms`` and ``tdi`` at 0. One more TAP cycle returns ``trst_n`` and
``tck`` to 0. It has no unload of its own, so a response still to unload
waits for the next load.

The BIST pattern runs with ``test_mode`` and ``scan_en`` at 0, the SRAM
macros in use, and every listed input other than ``tms``, ``tdi`` and the
resets at 0. It shifts out any response still to unload first, because the
functional clocks overwrite the chains. Its TAP cycles last 24 ``core_clk``
cycles each, and ``lite_clk`` runs at half the rate of ``core_clk`` with
the rising edges together. The first six TAP cycles hold ``core_rst_n`` and
``lite_rst_n`` low, the first four ``trst_n`` too. Then BIST_START is
loaded, a 1 goes through Update-DR, and the TAP waits in Run-Test/Idle for
117 cycles (2,808 ``core_clk`` cycles), which also lets the start handshake
finish. Last, BIST_STATUS is loaded and its 32 bits are shifted out, of
which the generator expects DONE alone. The generator takes every flop,
latch and memory word as unknown at the start, so the pattern expects
nothing from the patterns before it. One more shift cycle then returns
``test_mode`` and ``scan_en`` to 1.

.. list-table:: Cycles (times from the start of the cycle)
   :header-rows: 1

   * - cycle
     - period
     - events
   * - shift
     - 10 ns
     - both clocks fall at 0. ``scan_out`` is compared with the previous
       pattern's unload and ``scan_in`` takes the next load bit at 2.5 ns.
       Both clocks rise at 5 ns.
   * - force
     - 10 ns
     - the clocks stay low. ``scan_en`` falls, the inputs are forced and
       ``scan_in`` goes to 0 at 2.5 ns. A stuck-at pattern's outputs are
       compared at 7.5 ns.
   * - capture
     - 1.882 ns
     - both clocks rise at 0. ``core_clk`` falls at 0.4705 ns and
       ``lite_clk`` at 0.941 ns. In a transition pattern ``core_clk``
       rises again at 0.941 ns and falls at 1.4115 ns.
   * - lite capture
     - 3.764 ns
     - ``core_clk`` stays low throughout. ``lite_clk`` rises at 0, falls
       at 0.941 ns, rises again at 1.882 ns and falls at 2.823 ns.
   * - scan enable
     - 10 ns
     - ``scan_en`` rises at 2.5 ns, before the next load.
   * - TAP
     - 20 ns
     - ``trst_n``, ``tms`` and ``tdi`` change at 0, ``tdo`` is compared at
       8 ns, ``tck`` rises at 10 ns and falls at 15 ns.
   * - BIST
     - 0.941 ns, one ``core_clk`` cycle
     - ``core_clk`` rises at 0 and falls at 0.4705 ns. ``lite_clk`` rises
       at 0 in every other cycle and falls at 0 in the cycles between.
       Every other input, ``tck`` included, changes at 0.4705 ns. Of the 24
       cycles of a TAP cycle, ``trst_n``, ``tms``, ``tdi`` and the resets
       change in cycle 0, ``tdo`` is compared at 0.2352 ns in cycle 12,
       ``tck`` rises in cycle 12 and falls in cycle 18. The TCK period is
       22.584 ns (44.3 MHz).

The lite capture asks no more of the timing than the capture mode's
constraints already check, and no less: paths between ``lite_clk`` flops
are timed at 1.882 ns, and the lite capture follows its launch by 1.882 ns.
No ``core_clk`` flop launches in it, so no path from ``core_clk`` is given
more than its functional time.

The capture clocks are therefore not always the aligned 2:1 pair of
mission mode. The lite capture needs two ``lite_clk`` pulses with
``core_clk`` held low, so the tester or the SoC's test clock controller
must gate the ``core_clk`` and ``lite_clk`` pulses separately, after the
divider. A divider that takes its input from a gated ``core_clk`` cannot
give this waveform.

In the STIL file the procedures ``capture_stuck``, ``capture_transition``
and ``capture_lite_transition`` apply the capture of each kind. The first
two use the waveform table ``capture`` and the third ``capture_lite``,
whose ``lite_clk`` waveform ``T`` holds both pulses and whose
``core_clk`` waveform ``0`` holds that clock low. The procedure ``bist``
applies the BIST pattern in the waveform table ``bist``, one vector a
``core_clk`` cycle, between two shift cycles that hold the clocks low while
``test_mode`` and ``scan_en`` settle. It takes the levels of ``lite_clk``,
``tck``, ``trst_n``, ``tms``, ``tdi``, ``core_rst_n`` and ``lite_rst_n``
and the expected ``tdo`` as parameters, one character a vector.

In the pattern file the BIST pattern is a block of these records, one a
line:

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``pattern N bist``
     - the pattern's number, after the TAP patterns
   * - ``tck_ratio R``
     - ``core_clk`` cycles in a TAP cycle, a multiple of 4 (24)
   * - ``cycles K``
     - the number of TAP cycles that follow
   * - ``cycle T M D R E``
     - ``trst_n``, ``tms``, ``tdi`` and the level of both ``core_rst_n``
       and ``lite_rst_n`` (0 or 1), and the expected ``tdo`` (0, 1 or X)
       of one TAP cycle
   * - ``end``
     - end of the pattern

``scan_out`` is compared a quarter period after the falling edge because a
lockup latch is open while its clock is low, and the data behind it must
settle first. An ``X`` in the file is never compared. The generator writes
one where the SRAM outputs or the unscanned TAP make a value unknown, and
in the last bit of each unload of the 586-flop chains.

The bench runs the whole pattern set on the netlist without delays. With
the SDF of the routed layout (``make checks-delays``), every shift cycle
toggles the whole datapath, and a pattern takes the simulator about 15 s,
so those runs apply a spread of each kind instead: at least
``PATTERN_SPREAD`` patterns (16 by default), evenly spaced from the kind's
first pattern to its last. Each corner and kind is a job of its own, and
``PATTERN_JOBS`` of them (3 by default) run at once. The bench's plusargs
``+first=N +last=M`` apply a range of patterns, which is valid because
every scan pattern loads the whole state, a TAP pattern without a load
expects nothing that depends on the core, the BIST pattern starts from an
unknown state, and ``+stride=S`` applies one pattern in S of that range.
The bench forces the macro outputs to X for every pattern but the BIST
pattern, which runs the macros' models.

The bench also drives ``at_speed``, which no port of the block reads. It
rises with the launch edge of a transition pattern and falls with
``scan_en`` at the end of the capture cycle. The grader cross-check holds
its slow pins through that window.

Memory BIST
===========

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
The block has no boundary register, since none of its pins leaves the
chip, so it is placed on the SoC's TAP chain behind the SoC's own boundary
scan, or selected through a TAP linking module.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - implemented
   * - 0b0001
     - IDCODE (32 bits)
     - yes
   * - 0b1111
     - BYPASS
     - yes, and every unused code selects the bypass register
   * - 0b1000
     - BIST_START (1 bit)
     - yes
   * - 0b1001
     - BIST_STATUS (32 bits)
     - yes
   * - EXTEST, SAMPLE, PRELOAD
     - not implemented
     - there is no boundary register to load or sample
   * - INTEST, RUNBIST, CLAMP, HIGHZ
     - not implemented
     - the block drives no pad, and BIST is started by BIST_START

The IDCODE reads 0x24C46001 (version 2, part 0x4C46). Its manufacturer
field is 0 and must be set at integration, and the version field counts
metal revisions. Both are set in metal alone. Bit i of the manufacturer
field (IDCODE bit i + 1) comes from the pair ``u_tap.g_manufacturer[i]``
and bit i of the version (IDCODE bit 28 + i) from ``u_tap.g_version[i]``.
Each pair is a ``TIEHIx1`` (``u_bit.u_high``) and a ``TIELOx1``
(``u_bit.u_low``) side by side near the TAP, and the bit's net leaves
from one of them while the other's output is open. To set a bit to 1, the
integrator moves that net from the ``L`` pin of ``u_low`` to the ``H`` pin
of ``u_high`` in the block's routed database, routes it again, and sets
the bit in ``ID_VERSION`` or ``ID_MANUFACTURER`` of ``rtl/lf_tap.sv`` so
that equivalence still holds. A bit goes back to 0 the other way. For
example, a manufacturer field of 0x2A5 moves the nets of pairs 0, 2, 5, 7
and 9. The change reroutes the bit's whole net, which can reach M7 with
V1 to V6 where the net is long, and can move a neighbouring wire on the
same layers. On metal revision 2 of release 1.3's layout (run 35) the nets of seven of the 15 bits
(version bits 0 to 2, manufacturer bits 2, 7, 8 and 9) reach M7, and
moving version bit 0 also moves the wire of manufacturer bit 7's net.
Every base layer stays as it is (``make id-bit-trials`` changes each bit
alone on a copy of the layout, and the mask change list of a metal
revision names every layer that differs).

The BIST sequence through the TAP is:

1. Load instruction BIST_START (0b1000) and shift a 1 through Update-DR.
   The datapath goes offline, frames in flight are abandoned and counted,
   and March C- runs on all ten macros at once.
2. Wait. The run takes 2,560 core cycles for the 256-word macros, plus
   the request and acknowledge synchronizers, which is about 2.5 us at
   1.0625 GHz. On the routed netlist DONE was set within 2,675 core
   cycles of the start.
3. Load instruction BIST_STATUS (0b1001) and shift out 32 bits. DONE (bit
   0) set and FAIL (bit 1) clear means every macro passed. With FAIL set,
   bits 12:3 give the failing macros, bits 16:13 the first failing macro
   and bits 24:17 its first failing address.

The datapath then restarts as after a core reset. The field layout is in
the interface document.

Timing views
============

The constraints come as one SDC file for each mode and corner,
``limpkin_fec_MODE_CORNER.sdc`` (modes func, shift, capture and bist,
corners SS, TT and FF). The stream, register, TAP and scan budgets count
from the clock arrival at one register near the mean of the block's tree.
That register is picked again at each corner, and at release 1.2's layout
it differs between SS, TT and FF, so each file names its own corner's
register in ``-reference_pin``. The files are plain SDC and need no script
of ours. Read with the netlist, the SPEF of its corner and that corner's
libraries alone, with the clock gates as below, each gives sign-off's
worst setup and hold slack (``make handoff-check``, run 30).

The kit's clock gate (``ICGx*``) passes its rising edge only under a
condition on ``ENA`` and ``SE``. Both clock gates of the block have
``scan_en`` on ``SE``, which is held at 1 in shift mode, and OpenSTA then
passes no edge through them. The registers behind them go untimed,
sign-off's worst shift hold among them (``scan_in[9]`` into a syndrome
accumulator, 33.5 ps at SS), and the shift hold at SS reads 41.4 ps. We
time the block as sign-off does, with copies of the kit's sequential
libraries that leave that condition out, and a top-level run should do the
same.

The Liberty models of the func and shift modes are written one corner a
session, since with several corners loaded the fast model would take the
slow corner's clock-to-output. They are written without the input drivers,
which the model writer would otherwise count into every arc, so the top
drives the pins with its own cells.

Spare cells
===========

``limpkin_fec_spares.tsv`` lists every spare cell of the layout, the gates
and the tie cells that hold their inputs, all named ``spare_*`` (for
example ``spare_03_02_nand2``). Each row gives the instance, its cell, the
origin in um, the orientation and the net on each signal pin. A spare is
placed FIRM with dont_touch set, and a gate's output is left open, so a
metal-only change can take it. ``make handoff-check`` holds the table to
the final database. Release 1.2's layout has no spare cells, and its
table holds the header alone.

Metal revisions
===============

A metal revision counts up the IDCODE version by moving the nets of the
pairs ``u_tap.g_version[i]`` whose bits change, as above, and sets
``ID_VERSION`` to match. The register port reads the same four nets as
REVISION, CONFIG bits 11:8, so pair i sets IDCODE bit 28 + i and CONFIG
bit 8 + i together, and a revision can't change one field without the
other. No other cell or net is touched. Release 1.4 is laid out with
version 2 (``ID_VERSION`` in the RTL): the net of pair 1 leaves from
``u_high``, and those of pairs 0, 2 and 3 from ``u_low``. The next two
metal revisions of its layout would read as follows, with the
manufacturer field still 0.

.. list-table::
   :header-rows: 1

   * - revision
     - IDCODE
     - CONFIG
     - nets moved from release 1.4
   * - 2 (release 1.4)
     - 0x24C46001
     - 0x210
     - none
   * - 3
     - 0x34C46001
     - 0x310
     - pair 0 to ``u_high``
   * - 4
     - 0x44C46001
     - 0x410
     - pair 1 to ``u_low`` and pair 2 to ``u_high``

The SoC's driver talks to the block over AXI4-Lite alone and can't reach
the TAP, so it tells revisions apart by REVISION. It reads CONFIG once
``lite_rst_n`` has been released and takes bits 11:8 as the revision
number, while bits 4:0 (GF_MULTIPLIERS) stay 16 in every revision. CONFIG
returns the same value at any time, during a core reset too. Every
release before 1.4 has no REVISION field and reads 0 there (release 1.3
reads CONFIG 0x10), so the driver takes 0 as a block older than release
1.4 and 2 or more as the revision itself.

Power
=====

The block is fed over its M9 mesh of 2 um straps at a 3 um pitch, VDD
and VSS alternating, which carries no signal. For sign-off, package bumps
are taken on a 50 um grid from the die's corner, VDD and VSS in a
checkerboard, each a 16 um pad that feeds the M9 straps of its own rail
beneath it (the sources of the sign-off configuration). Any 16 um pad on a
50 um grid covers at least two straps of each rail, so the SoC can move
the bump grid without a change to the mesh.

Peak power is drawn at full input rate with every frame retried to its
deadline. The sign-off's window of the workload run covers three such
frame periods, and the figures of the final layout, power at the peak
window and the static drop on each rail, are in the README's targets
table. The limit of 3% at 1.25 times peak power is the block's own,
measured with ideal bumps. The SoC's drop above the bumps comes on top of
it, so the package and the SoC grid must leave room for their share.

Pins
====

All 284 pins are on M5 on the north edge, in the order of the stream
fabric adapter, written by the floorplan script and given in the
specification (Floorplan, Pins). From west to east they are the stream
input, ``core_clk`` with ``core_rst_n`` at the middle of the edge, the
AXI4-Lite port with ``lite_clk`` and ``lite_rst_n``, the TAP and the test
controls, and the stream output. Each chain's ``scan_in`` and
``scan_out`` stand side by side above the part of the core that the chain
covers. The south edge borders the die edge and the west and east edges
border neighbouring channels, so no pin and no route may be placed there.
