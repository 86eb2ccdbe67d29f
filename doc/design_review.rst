=============
Design review
=============

The plan was reviewed twice by readers who had only the requirements and
the plan, and who worked concrete cases through it. Each finding below
gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. A row whose test is not yet in place
says so in the last column, and the same item stands in ``tb/pending`` or
``signoff/pending``.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All four codewords fail and most of the 256 logged alternatives
       touch them, so trying each one is 64 to 256 decodes (16,000 to
       87,000 cycles), while the logger starts on the store that retry is
       still reading.
     - high
     - Retry stops at the deadline (the next frame complete), works in
       rising margin order, counts frames cut short, and releases its
       store. The trellis stalls if the logger needs a store that is not
       yet released.
     - Bench run ``test=workload``: every frame keeps an uncorrectable
       codeword and frames leave every 8,192 cycles (FIGURE
       frame_cycles); SVA in the frame store that no alternative store is
       read and written for two frames at once.
   * - R2
     - Solver (about 240 cycles at 8 multipliers) and a one-position
       Chien search (255 cycles) in series give about 12 checks a frame,
       and with overlap Chien sets the pace.
     - medium
     - Two locator buffers so that Chien overlaps the next solve, and
       Chien covers GF_MULTIPLIERS / 4 positions a cycle, so the solver
       sets the pace.
     - FIGURE retry_checks from ``test=workload`` against the goal of 24;
       the specification gives the counts for 4, 8 and 16 multipliers.
   * - R3
     - Two competitor traces of 32 reads fill the 64-cycle block, and
       with the hand-off from the decode tracer the last read lands on
       the edge where the next block writes that bank.
     - medium
     - Traces capped at 30 steps; the schedule is given cycle by cycle in
       the specification.
     - SVA in the survivor path that no bank is read and written in one
       cycle and that the competitor's reads end before the bank is
       overwritten, active in every bench run; ``test=unmerged`` drives
       unmerged traces.
   * - R4
     - ``trst_n`` held low with ``tck`` stopped leaves a synchronously
       reset TAP in a random state, and after release a synchronizer eats
       the first TMS bits, so an IDCODE read in the first cycles fails.
     - high
     - TAP controller, instruction register and control bits cleared
       asynchronously by ``trst_n``, not scanned; the core acts only on
       request changes seen after its own reset.
     - Bench run ``test=tap``: ``trst_n`` pulsed with ``tck`` stopped,
       then IDCODE from the first TCK cycle after release; four-state
       reset simulation of the RTL and netlist (``make check-reset``).
   * - R5
     - BIST started during traffic zeroes the frame buffers after their
       syndromes were taken, and egress sends zeros marked corrected.
     - high
     - A BIST start takes the datapath offline and restarts it as after a
       core reset.
     - Bench run ``test=bist_traffic``: no frame after the start is sent
       as good, and traffic resumes and checks clean.
   * - R6
     - A reset asserts just before an edge with a ready output high, the
       source counts a transfer that the reset drops, and an AXI4-Lite
       master waits for ever.
     - medium
     - Ready and valid outputs are closed by the reset synchronizer one
       cycle before the logic behind them is reset (see also S6).
     - Bench run ``test=resets``: each reset alone in mid-traffic with a
       handshake pending, and an access in the first cycle after release.
   * - R7
     - ``lite_clk`` divided outside the block runs at 20 ns when
       ``core_clk`` shifts at 10 ns, so lite flops in a mixed chain shift
       half as often and the flush fails.
     - medium
     - The integrator drives ``lite_clk`` from the shift clock in shift
       mode and supplies the aligned 2:1 pair in capture; the integration
       notes say so.
     - Scan shift simulation of the netlist with both clocks driven from
       one 10 ns shift clock through every chain (``make check-scan``),
       which refuses a ``lite_clk`` at half the shift rate; run on the
       routed netlist of run 13 (667 shifts, 16 chains).
   * - R8
     - The traceback loop across the row (SRAM, bypass, 64:1 select,
       120 um of wire, 5:1 bank select, setup) leaves about 95 ps, and
       about 8 ps if the real SRAM is 1.5 times slower at SS.
     - medium
     - Changed after the second round (see S4): the bank data is
       registered after the 5:1 select, so the loop holds only the 64:1
       select and the next-state mux. SRAM paths are planned at 1.5 times
       their typical delay.
     - Placed timing report of the tracer loop at SS, recorded in the
       runs.
   * - R9
     - Costs of 1 to 4 are not proportional to the quantizer's
       log-likelihoods (1, 3, 5, 7), so a path with one confident error
       can beat one with five weak ones.
     - low
     - Kept: the 7-bit metric bound needs the small costs. The model
       measures the loss and the specification states it.
     - ``model/coding_loss.py`` at the workload's noise level.
   * - R10
     - In block 0 of a frame most least reliable points fall where their
       flips touch only the sync marker or the previous frame.
     - low
     - Points below step 38 of the frame are not eligible. Since a trace
       reads at most 30 columns, no trace then reaches the previous frame,
       and the mask needs no clipping.
     - Bench run ``test=marker`` with an error burst in the sync marker,
       and the model's logged entries for that case.

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Codeword 0 has 17 wrong bytes. Check A repairs one and succeeds
       while check B, started from the uncorrected syndromes, is still in
       the solver. B succeeds later, finds the same 17 differences, and
       its write-back restores the errors in the corrected buffer.
     - high
     - When a check succeeds, every other check of that codeword in the
       solver or Chien search is discarded, and a codeword is written
       back at most once.
     - Bench run ``test=rescue``; SVA in the retry controller that a
       codeword is written back at most once.
   * - S2
     - After BIST or a core reset in mid-frame the demodulator continues
       with beat 500, which the block takes as beat 0, so every later
       frame is cut or the block and frame boundaries drift apart.
     - high
     - An early ``tlast`` ends the frame and fills it with neutral steps;
       a missing ``tlast`` discards beats through the next ``tlast``. Only
       the damaged frame is marked and lost.
     - Bench runs ``test=framing`` and ``test=resets``.
   * - S3
     - BIST starts while beat 51 of a frame waits on ``m_axis``. The
       datapath reset drops ``tvalid`` before the beat is taken, and the
       receiver joins the 50 beats already sent to the next frame.
     - medium
     - The output register is kept out of the BIST reset. The waiting
       beat holds until taken, and the frame is closed by one beat with
       ``tlast`` and ``tuser`` set.
     - Bench run ``test=bist_traffic`` with ``m_axis_tready`` held low at
       the BIST start; AXI4-Stream assertions in the bench.
   * - S4
     - Competitor traces must change bank channel in mid-trace for three
       of the five bank rotations, which the per-channel tracers and the
       20 ps wire budget exclude.
     - medium
     - The tracers are built once, in the middle of the bank row, and
       read each bank through a registered 5:1 select, so no trace
       changes channel. Review of this change: the SRAM path becomes
       330 (1.5 x 218) + 45 collar + about 60 select + 40 wire + 30 setup
       = 505 ps against about 870, and each trace costs two more cycles
       of latency, which the 62 read slots of the block schedule absorb.
     - Placed timing of the bank read path and the tracer loop at SS;
       the schedule assertions of R3.
   * - S5
     - The link uses the conventional basis. ``lite_rst_n`` returns the
       basis bit to dual while a frame packed in the conventional basis
       is in the RS decoder, which then applies dual-basis error values
       and reports the codeword good.
     - high
     - The mode bits are sampled at step 0 of each frame and travel with
       it through packing, decoding and retry.
     - Bench run ``test=modes``: a CONTROL write and a ``lite_rst_n``
       while frames are in flight.
   * - S6
     - ``core_rst_n`` falls 300 ps before an edge. A reset gate pulls
       ``s_axis_tready`` low about 150 ps before that edge, inside the
       demodulator's 380 ps budget, which no timing check sees.
     - medium
     - Reset assertion is synchronized too. Ready and valid are cleared
       by flip-flops that meet the port budgets, and the logic behind
       them is reset one cycle later.
     - Port timing in every mode at sign-off; bench run ``test=resets``.

Closure round
=============

A reading of run 13's sign-off against the final limits raised four more
findings, before the last layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Sign-off's 70.5 mW was the average of the whole workload run, fill,
       flush, the last retry and idle cycles included, not the peak that
       the drop limit is stated at. At run 13's grid the drop was 2.19%
       against 2.4%, held by a row rail above banks 1 and 2 that had no
       via to M5 and by a column between frame buffers 1 and 2 with no
       VSS strap on M7.
     - high
     - The specification defines the peak window (three steady frame
       periods, every frame retried to its deadline), and the workload
       run prints it and checks it from the ports. The M7 straps of each
       rail are 7.5 um apart, and the macro halos stop 0.1 um short of
       the rows' keep-out so that the M5 straps reach the first rail.
     - Sign-off's power and ir checks over the window; bench
       ``test=workload`` and ``make bench-workload-bad``; runs 15 and 20.
   * - C2
     - The router reported 13% of the die over what detailed routing
       fills, up to 139% over bank 1, while the run table gave overflow
       0. The 5:1 read select stood in the bank channels, so about 400
       nets ran across each bank on M6, the only free horizontal layer
       there.
     - medium
     - The two figures measure different capacities (run 14 explains
       both). The select's combinational cells are placed in two boxes
       above the macro row, level with the channels of banks 0 and 1 and
       of banks 2 and 3.
     - Global route of runs 14 to 20 with no congestion warning; pictures
       ``doc/congestion_before.png`` and ``doc/congestion_after.png``.
   * - C3
     - Every SRAM path is timed on typical-only views with a 10% derate,
       while the plan budgets the SRAM at 1.5 times typical. At that
       budget run 13 missed hold by 1.4 ps into alternative store 0
       (``wd_in[36]``), and two more inputs kept under 5 ps.
     - medium
     - Repair in the layout times the SRAMs at the budget (delays and
       checks at 1.5 times typical, the early clock-to-output at
       typical). The sign-off constraints are unchanged.
     - ``make sram-margin`` on each final layout: run 16 and later have
       no miss at the budget.
   * - C4
     - Hold was repaired on global-route estimates with a 15 ps margin and
       some 1,000 buffers, because routed extraction had read the input
       paths up to 4.8 ps worse.
     - medium
     - An ECO stage on the routed database repairs setup and hold on
       extracted parasitics, reroutes only the touched nets and extracts
       again, and the margin on global routes comes down to what the
       routed figures justify.
     - ECO stage log and sign-off's slack of runs 17 to 20.

Test hand-off round
===================

A reading of release 1.0's production test against what a tester program
needs raised one more finding, after the final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The capture check draws 256 random patterns and takes its expected
       values from the placed netlist, so no pattern set has expected
       responses from a model of the good machine, and no fault coverage
       is known. A tester program has nothing to load.
     - high
     - Our own generator grades every stuck-at and transition fault of
       the routed netlist, tops off random patterns with SAT, compacts
       them, and writes the patterns with their expected responses and
       masks, and STIL from them. The design, constraints and layout are
       unchanged. The coverage aims are not reached, and the run record
       names the classes that stop them and the design change each needs.
     - ``make atpg``, ``make check-patterns`` with and without delays,
       ``make check-atpg-grader`` and their bad inputs; runs 22 and 24.

Test point round
================

Run 22's record named the design change that its coverage needs, and the
change to the collars, the transition classes and procedures, and the TAP
test was reviewed in the same way before layout: readers given only the
requirements and the plan worked the cases through it. T2 and T3 come
from run 22, T4 to T10 from that reading. Case F4 of the reading (the last
BIST read with ``test_mode`` high) was not a fault, since the controller
keeps ``bist_select`` high until its last compare has been checked, and
the run ``test_mode_frame`` shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T2
     - Scan holds every SRAM output unknown and observes no SRAM input, so
       23,804 stuck-at faults on the macros' address, enable and write
       pins and in the BIST comparators are seen by no pattern (class
       MACRO, run 22), and stuck-at test coverage stops at 93.97%.
     - high
     - Each collar folds the macro's address, chip enable and write enable
       after the BIST mux into a scan flop by XOR, takes the bypass after
       the BIST mux, and lets the comparator read the bypass in scan.
       Function is unchanged.
     - ``make atpg`` (run 27: MACRO 10,935, stuck-at test coverage
       97.50%); ``make eq-release`` (the final netlist with ``test_mode``
       and ``scan_en`` at 0 against release 1.0's RTL);
       ``make check-floorplan`` counts the parity flops.
   * - T3
     - A BIST run started while ``test_mode`` is high would compare the
       bypass, which returns the BIST's own write data, so a bad macro
       passes.
     - high
     - The bypass is taken only while ``bist_select`` is low. Whenever the
       BIST drives a collar, the comparator reads the macro, in every
       mode.
     - ``make check-bist``: runs ``test_mode_clean``,
       ``test_mode_survivor`` and ``test_mode_frame`` on the final
       netlist, with and without delays (run 27).
   * - T4
     - The five survivor banks share one write bus, so their bypasses
       return the same word, and a select fault in the 5:1 read select
       behind them (a wrong or second bank enabled) changes no value. The
       same holds for the two alternative stores.
     - medium
     - Each wrapper rotates its bypass by its own number of bits
       (``BYPASS_ROTATE``), which costs no cell.
     - ``make atpg``: the read selects' faults in the class table.
   * - T5
     - The collar mux's macro leg is selected only when ``test_mode`` is
       low, and the comparator read the macro directly, so a stuck pin on
       that leg was seen by neither scan nor BIST, and its faults counted
       as blocked by the test constants (UB), outside the coverage
       denominator.
     - medium
     - The collar mux selects the macro whenever the BIST drives the
       collar, and the comparator reads the collar's output, so every
       BIST read passes the functional leg. The leg's faults are class
       MACRO in scan. This also saves a 2:1 mux per data bit (1,504) that
       a separate comparator input would have needed.
     - ``make check-bist``; ``make atpg`` (class table).
   * - T6
     - The parity flops have no reader until the chains are stitched, so
       synthesis would remove them with their XOR trees, and nothing
       would notice.
     - medium
     - The flops carry a keep attribute, and the floorplan check counts
       ten of them on the chains.
     - ``make check-floorplan`` and its bad layout.
   * - T7
     - Transition class UB mixed faults held by the test constants with
       faults that only the launch-on-capture procedure cannot reach, and
       left both out of the denominator, which flatters the coverage.
     - medium
     - A new class AU takes the second kind, with its cause, and stays in
       the denominator. Run 22's figure is restated on that basis.
     - ``make atpg`` (class table); run 27 restates release 1.1's
       transition coverage on this basis (84.97%).
   * - T8
     - A ``lite_clk`` procedure that launches on both clocks and captures
       on ``lite_clk`` 1.882 ns later tests ``core_clk`` to ``lite_clk``
       paths at twice their functional time, and counts them detected.
     - low
     - The procedure launches on ``lite_clk`` alone, with ``core_clk``
       still, so each path it measures gets its functional time.
     - ``make atpg``, ``make check-patterns`` with and without delays.
   * - T9
     - No transition claim of the fault list was ever held to a
       simulation.
     - medium
     - The grader cross-check injects drawn transition faults as pins
       that keep their old value through the at-speed cycle, and holds
       every claim to the simulator's result.
     - ``make check-atpg-grader`` and its bad input (a generator that
       skips the launch frame); runs 24 and 28 (150 transition claims
       each, all confirmed).
   * - T10
     - The integration notes asked for the aligned 2:1 clock pair in
       capture, which cannot give a ``lite_clk`` pulse pair with
       ``core_clk`` still if the pulses are gated before the divider.
     - low
     - The integration notes require ``core_clk`` and ``lite_clk``
       pulses to be gated separately after the divider, and give both
       procedures' waveforms.
     - ``doc/integration.rst``; the pattern bench drives the waveforms.

Spare and IDCODE round
======================

Release 1.3 adds spare cells, the IDCODE cells and a BIST pattern graded
by fault simulation. Before layout, a reader given only the specification
and a description of the change worked concrete cases through it. Cases
that held include the clock tree (a flop clocked from a tie net is no
sink), timing repair and legalization (dont_touch and fixed cells are
passed by), scan stitching (done before the spares exist), the fault
classes of tied inputs and open outputs, and an IDCODE read right after a
TMS reset and after ``trst_n`` with ``tck`` stopped.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The open cell of each IDCODE pair is swept as dead logic by
       synthesis or by the flow's removal of unloaded tie cells, and a
       tie-fanout repair puts a lone tie cell next to the load. Changing
       the bit then needs a new cell in the base layers, and function,
       equivalence and the TAP bench still pass.
     - high
     - Synthesis keeps all 30 cells dont_touch and fails on any other
       count. The scan swap stage, which removes unloaded tie cells,
       passes the pairs by. The layout fixes the pairs abutted by the TAP
       and marks cells and bit nets dont_touch. The flow runs no
       tie-fanout repair.
     - ``make check-floorplan`` (15 pairs abutted, fixed, one cell
       driving each bit) and its bad input (a pair pulled apart); the same
       script on run 29's routed DEF found all 15 pairs whole. No trial
       change of a bit was routed.
   * - S2
     - Other nets may run over the open cell's pin, so moving a bit's
       connection can move their wires too.
     - low
     - None in this release. Those wires are in the routing layers as
       well, so the change stays in metal. The specification names the
       layers that a change rewrites.
     - Not covered by a run. The metal ECO that sets the manufacturer
       field will show which wires move.
   * - S3
     - A grid of 20 um leaves the bank channels, where the collars and
       tracers sit, 40 um or more from any group.
     - medium
     - A grid point on a macro takes the nearest free span within half a
       pitch, so the channels get groups. The floorplan check holds every
       cell within 30 um (Manhattan) of a group's centre.
     - ``make check-floorplan``: run 29, farthest cell 25.6 um.
   * - S4
     - One x1 RVT spare put into a path costs about 50 to 70 ps at SS,
       mostly for its drive, so a spare fix can't go into a path with the
       block's tightest slack (+31 ps).
     - medium
     - Each group also has a ``BUFx4``. The specification states the
       slack that a spare stage needs and that the ACS recursion can't
       take one. Faster or SLVT spares were not added, since the groups
       are kept to small RVT cells.
     - The specification (`Spare cells` in the plan); no ECO with spares
       was routed.
   * - S5
     - A spare flop put into use is unscanned, and its output is unknown
       in capture.
     - medium
     - None in this release. The spares stay off the chains, and a fix
       that uses a spare flop must add it to the generator's X sources or
       stitch it into a chain in metal.
     - Not covered.
   * - S6
     - The spare flops' clock pins are on a tie net, which a check for
       unclocked registers could report.
     - low
     - None needed: sign-off's ``constrained`` check passed with the
       spares in place, and the floorplan check counts only flops on
       ``core_clk`` and ``lite_clk``.
     - ``signoff run --early`` on run 29's placement; run 29's sign-off.
   * - S7
     - A BIST pattern placed between scan patterns starts from whatever the
       last capture left and resets the core, so the last scan pattern's
       response is lost before it is unloaded, and the next load sees
       macro contents that depend on the order of the set.
     - medium
     - The BIST pattern is the last of the file, after the final unload,
       and starts with a TAP reset and a core reset of its own. Its
       expected ``tdo`` depends on nothing that the scan patterns left.
     - ``make check-patterns`` (the serial bench runs the whole file in
       order) and the pattern bench's bad input with one ``tdo`` bit
       flipped in the BIST pattern.
   * - S8
     - With ``tck`` free against ``core_clk``, the start request and the
       done flag cross their synchronizers on an edge that depends on the
       phase, so the good machine's ``tdo`` differs by a cycle between
       simulators and a fault could be credited on a race.
     - medium
     - The pattern fixes ``tck`` at one cycle in 24 ``core_clk`` cycles,
       with each ``tck`` edge half a ``core_clk`` period from the next
       rising edge. A fault is credited only where a ``tdo`` bit is known
       in both runs and differs.
     - The generator's fault-free run, which must read DONE alone (run
       31); the pattern bench without delays and with SS and FF delays.
   * - S9
     - A macro model that returns the last word on a cycle without an
       access, or starts at 0, makes more faults look detected than the
       kit's memory would show.
     - medium
     - The generator's macros follow the bench's SRAM models: every word
       starts unknown, the output is unknown after a cycle without an
       access, a read returns the word before a same-cycle write, and an
       unknown address or write enable makes the array unknown. A faulty
       X against a known bit counts as possibly detected only.
     - The specification (BIST pattern in the plan); the grader
       cross-check drew 30 BIST-detected faults and 5 left in class
       MACRO and simulated each in the netlist bench with the same
       models, every claim confirmed (runs 32 and 33).
   * - S10
     - Equivalence with release 1.0's RTL holds ``test_mode`` at 0, so it
       never sees release 1.2's test logic, and the integration notes still
       told the integrator to change the IDCODE constant in the RTL.
     - low
     - ``make eq`` proves the placed netlist equal to the current RTL with
       ``test_mode`` free, and ``make eq-release`` keeps release 1.0's RTL
       as a second reference for function. The integration notes give the
       metal change and the ``VALUE`` to set with it.
     - ``make eq`` and ``make eq-release`` on run 29 (both equivalent).
       From release 1.4 on, ``make eq-release`` takes the current RTL and
       ``make eq-revision`` release 1.3's (run 34).

Metal revision round
====================

Release 1.4 is metal revision 2 on release 1.3's routed layout. CONFIG
bits 11:8 become REVISION, read from the four IDCODE version tie nets
through five spare cells of groups ``spare_10_05`` and ``spare_11_05``,
and version bits 0 and 1 move to the other cell of their pairs, so that
IDCODE reads 0x24C46001 and CONFIG 0x210. This reading took the interface
document, the integration notes, the specification (Spare cells, IDCODE
cells), the constraints, the spare placement script, the sign-off
configuration, the pattern generator's sources, the RTL change and release
1.3's final netlist and DEF, and worked the cases below through the change
list ``eco/revision_2.tsv`` and ``flow/metal_eco.tcl``.

We applied the change list with that script to a copy of release 1.3's
routed database, extracted both layouts as the finish stage does, and
timed them with release 1.3's func constraints at SS and FF. We also ran
the netlist reset bench on the patched netlist and on release 1.3's. M3
and M10 are faults that the change list and the current spare read-back
already avoid, M9 was fixed after this reading, M8 is covered by
regenerating the patterns, and M11 is answered by a trial of every bit.
The other rows are cases that held. Every check named in the last column
ran in run 34 on the revision's layout and passed, but sign-off's equiv
check, which stays open as a tool row, and the trials that a row names
as not run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A CONFIG read offered while the response to a FRAMES_IN or CONTROL
       read is still pending. A read is taken when ``arvalid`` and
       ``read_ready`` are high, and ``read_ready`` stays low from the take
       until the response has been accepted, so two reads are taken at
       least two ``lite_clk`` edges apart. The change moves only B2 of the
       AO32 before each ``s_axil_rdata[11:8]`` flop (``_072995_``,
       ``_073003_``, ``_073011_``, ``_073018_``). A1 (no read taken), A2
       and A3 (the flop's own output) and B1 (read taken) stay as they
       were, so the pending word holds. Counter bits 11:8 now pass one
       more gate on their way from ``core_clk``, and that crossing is
       timed at 0.941 ns.
     - none
     - None needed. The counter paths into ``s_axil_rdata[11:8]`` keep
       224.5 to 259.7 ps of setup at SS after the change, against 291.8 to
       326.9 ps before.
     - Bench run ``test=registers`` (CONFIG right behind a FRAMES_IN read,
       a CONTROL read and a held CONTROL read) and sign-off's slack check
       at SS.
   * - M2
     - A CONFIG read during a core reset alone must be taken and return
       0x210, and one offered while ``lite_rst_n`` holds the ready outputs
       low must wait and then return 0x210. The three decode nets depend
       on the address alone (``net471`` on ``araddr[11:6]``, ``_012682_``
       on ``araddr[3:2]``, ``_012686_`` on ``araddr[5:4]``). At address
       0x004 the old read value of bits 11:8 is 0 whatever every other
       input and register holds, the core reset and the counters included.
       ``s_axil_rdata`` has no reset and loads only when a read is taken.
     - none
     - None needed. A three-valued simulation of the patched netlist with
       address 0x004 and every other input and register unknown gives
       0x210, and 0x4C464543 at address 0x000. The netlist reset bench
       passed on the patched netlist (CONFIG 0x210, IDCODE 0x24C46001) and
       refused release 1.3's with CONFIG read 0x00000010.
     - Bench run ``test=resets`` (CONFIG in a core reset, offered while
       ``lite_rst_n`` is low and in the first cycle after each reset) and
       the netlist reset check (``make check-reset-netlist``).
   * - M3
     - Bits 9 and 11 take the group's AO22, whose B1 and B2 term must pass
       the old read value. With B2 left on the group's low tie, as the
       rule that unused inputs stay on their tie would leave it, the gate
       gives only the CONFIG term, and bits 9 and 11 read 0 for every
       other register (a counter at 512 reads 0). ID has 0 in both bits,
       so the netlist reset bench still passed with this fault in (the
       change list without its two B2 rows).
     - high
     - The change list moves B2 of ``spare_10_05_ao22`` and
       ``spare_11_05_ao22`` to the group's high tie (``spare_10_05_high``,
       ``spare_11_05_high``), which also holds the second flop's set and
       reset. The decode AO32 keeps B1 and B2 on the low tie, which makes
       it a three-input AND.
     - Equivalence with release 1.4's RTL (``make eq`` on the placed
       netlist, ``make eq-release``, and sign-off's equiv and rtl checks).
       No bench or netlist check reads a register with bit 9 or 11 set.
   * - M4
     - Each read gate adds one x1 stage to every path into
       ``s_axil_rdata[11:8]``, the read value now travels 21 to 26 um of
       wire, and the three decode nets each gain a load. For setup at SS
       the AXI4-Lite inputs arrive 940 ps into the 1,882 ps period, and
       for hold at FF their ``-min`` is 0 and ``lite_clk`` has 8 ps of
       hold uncertainty.
     - none
     - None needed. With both layouts extracted alike, setup at SS into
       ``s_axil_rdata[11:8]`` is 224.5 ps at its worst (291.8 before),
       273.8 ps from ``araddr`` (356.0) and 337.8 ps through the decode
       nets (399.4). Hold at FF from ``araddr`` rises from 86.1 to 91.7 ps
       at its worst, and the flops' worst hold, which runs through the
       untouched enable, stays between 60.3 and 61.6 ps. The block's worst
       slacks (26.9 ps setup at SS and 15.7 ps hold at FF in this
       extraction) do not move. The stage cost 59 to 83 ps, close to the
       specification's estimate for one spare stage.
     - Sign-off's slack check at SS and FF on release 1.4's layout, and
       the hand-off slack read-back (``make handoff-check``).
   * - M5
     - The version tie cells stand at 201.2 to 202.5 um, 75.06 um, 4 um
       west of alternative store 0 (206.306 to 223.026 by 49.584 to 91.584
       um, halo 2 um), and the read gates at 210.6 and 230.6 um, 112.05
       um. Three of the four routed version nets cross the store on M5 or
       M6, and each is 47.6 to 66.2 um long. The store's obstruction
       covers M1 to M4 alone, the halo cuts rows and blocks no routing,
       and the DEF holds no routing blockage, only the read select region
       at x = 21 to 145 um.
     - none
     - None needed. On our copy the script routed the 22 touched nets with
       no violation and changed no cell, and the decode and read value
       nets stay between 10 and 21 um.
     - The metal ECO stage's router check, and sign-off's routing check
       and frozen check (base layers, placement, clock tree, pins) against
       release 1.3's DEF.
   * - M6
     - The nets of version bits 0 and 1 move to the other cell of their
       pairs, and all four bit nets gain a read gate. The pairs, their
       output nets, the spares and the group tie nets are dont_touch in
       release 1.3's database, which refuses to disconnect a pin of a
       dont_touch cell (seen on our copy before the flags were cleared),
       and a flag left cleared would let a later repair size or buffer the
       pair. The capture reads each bit net through a non-inverting pin
       (AO331 A3, AO32 A2 and A3, AO33 B3), so a moved net changes its
       IDCODE bit.
     - none
     - None needed. The metal ECO script clears the flags of each cell and
       net that it edits and sets them again, and on our copy the eight
       version cells and the five spares came out FIRM and dont_touch, as
       did the four bit nets, the two open nets and the four group tie
       nets. The script refuses a touched net with other than one driver,
       which is how a net joined to both cells of a pair would show. The
       netlist reset bench read IDCODE 0x24C46001 through the instruction,
       right after ``trst_n`` and right after a TMS reset.
     - The netlist reset check and ``make handoff-check``. In a metal
       revision build ``make check-floorplan`` reads release 1.3's placed
       DEF, so its pair check does not see release 1.4.
   * - M7
     - Some spare inputs stay on constants after the change: B1 and B2 of
       the decode AO32 on the low tie, B2 of both AO22s on the high tie,
       and A2 of every read gate on a version net, which is 0 for bits 8,
       10 and 11. The sign-off structure check looks for constant outputs,
       unread inputs, latches, loops and undriven or doubly driven nets,
       not for constant inputs. The pattern generator has no rule for
       ``spare_*`` cells. It grades every connected pin and leaves open
       pins out, and in release 1.3 all 8,400 spare faults are UT or UR
       and 840 open pins are left out, so none of them is in the
       denominator.
     - none
     - None needed. A tied pin is UT for its tied value. For the other
       value B1 and B2 of the AO32 are redundant, since they share a net,
       while B2 of an AO22 and A2 of every read gate are detected through
       a read. A1 of the three gates whose version bit is 0 is redundant,
       so the decode is observed through bit 9 alone, and a stuck-at 1 on
       the low tie of ``spare_10_05`` becomes detectable. The test
       coverage keeps its meaning. The new transition sites join class AU
       (lite_only) as the read select that they extend does in release 1.3
       (``_072994_``, ``_073010_``), at most 32 of 362,916 collapsed
       transition faults.
     - ``make atpg`` on release 1.4's final netlist (its class table, and
       835 open pins left out).
   * - M8
     - Release 1.3's pattern file expects IDCODE version 1. TAP pattern
       10572 is the first to detect each version tie cell fault in release
       1.3's fault list, so a good release 1.4 die fails that file at
       pattern 10572.
     - medium
     - The patterns, STIL and fault list are generated again from release
       1.4's final netlist, and the hand-off manifest gives their new
       hashes, so that no test file of release 1.3 goes out with release
       1.4.
     - ``make atpg``, ``make stil``, ``make check-patterns`` with and
       without delays and ``make check-atpg-grader`` on release 1.4's
       final netlist, all in ``make signoff``, and the hand-off manifest.
   * - M9
     - ``make eq-revision`` compares release 1.4's final netlist with
       release 1.3's RTL after cutting, in both, the value that a read
       loads into ``s_axil_rdata[11:8]`` (B2 of each AO32 in the netlist).
       The change alters only the CONFIG term of those bits, but the cut
       also takes bits 11:8 of ID, STATUS and every counter out of the
       comparison, and with them the five spare gates. The fault of M3
       passes it, although the build rules say that a pass shows nothing
       else differs.
     - low
     - Fixed: the CONFIG term alone is cut. In the netlist the A2 pins of
       the four read gates take ``cut_read_data``, and in the RTL copy
       release 1.3's CONFIG line takes the same input in bits 11:8, so the
       bits of every other register are compared with release 1.3 and the
       fault of M3 would fail the proof.
     - ``make eq-revision`` (equivalent) and ``make eq-revision-bad``. A
       bad netlist that leaves B2 of an AO22 on the low tie was not run.
   * - M10
     - Release 1.3's read-back of the spare table
       (``scripts/handoff_spares.tcl``) refuses every spare gate with an
       input off its group's tie nets or a connected output. Release 1.4's
       five gates would fail ``make handoff-check``, starting with
       ``spare_10_05_ao32/A1`` on ``net471``, not on a spare tie net.
     - medium
     - The spare table now has a use column (free, used or tie). The
       read-back holds a used gate to having a joined pin and a free
       one to its ties as before, and the table marks the five gates used.
     - ``make handoff-check`` and its bad input ``spares_used_free``.
   * - M11
     - The integration notes (Memory BIST) say that moving a bit's net
       rewrites M1 to M3 and their vias near the pair. Ten of release
       1.3's eleven manufacturer bit nets already run about 20 to 34 um
       south to their capture gates on M1 to M5, three of them up to M7,
       and release 1.4's version nets reach M6 or M7 on the way to the
       read gates. The metal ECO script drops and reroutes the whole wire
       of each net that it touches. A trial of revision 3 on our copy
       (pair 0 to ``u_high``) rewrote the bit net on M1 to M6 and V1 to V5
       and moved the wires of manufacturer bit 7's net on M3 to M5.
       ``make id-bit-trial`` moves version bit 1, whose net was about 1 um
       long in release 1.3.
     - low
     - The notes now say that a bit change reroutes the bit's whole net,
       up to M7 with V1 to V6, and may move a neighbouring wire. Every
       one of the 15 bits has now been changed alone on revision 2's
       layout (run 35): each routed with 0 violations and moved no cell.
       The nets of version bits 0 to 2 and manufacturer bits 2, 7, 8 and
       9 run on M1 to M7, the others on M1 to M3, M5 or M6. Only version
       bit 0 also moved a neighbouring net (manufacturer bit 7's), so a
       revision that changes version bit 0 should expect both nets on
       its mask change list.
     - ``make id-bit-trials``, run 35 (every bit alone); ``make
       id-bit-trial`` (version bit 1) in ``make signoff``

Verification round
==================

This round read release 1.4's RTL against the requirements, the interface
document, the specification and the AMBA AXI4 and AXI4-Stream rules, and
drove each case below at the ports. All seven were faults of the RTL. Each
mend changes base layers, so release 1.4 is laid out anew from the mended
RTL (run 37), and every bench run named below fails on the RTL of d41b1cc
and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - An AXI4-Lite write whose W transfer is taken one cycle before its AW
       transfer (or the other way round). Both readies were high when idle
       and a write was taken only with both valids in one cycle, so the
       first transfer was lost, CONTROL kept its value and ``bvalid``
       never rose.
     - high
     - The address and data are taken on their own handshakes. The half
       taken first waits in a register with its ready low, and the
       response follows in the cycle after the second.
     - Bench run ``test=registers``: CONTROL written with W one and three
       cycles ahead of AW, AW one and three cycles ahead of W, and both
       together, each payload changed after its own transfer.
   * - V2
     - A frame cut by BIST whose waiting beat is taken only after OFFLINE
       has fallen. The closing beat was loaded only while OFFLINE was
       high, so the cut frame ran on into the next stream's first frame
       under one ``tlast``.
     - high
     - A frame still open while the drain is idle gets its closing beat
       as soon as the output register is free, during BIST or after it,
       and no frame starts before that beat. A core reset clears the
       frame as before, with no closing beat.
     - Bench run ``test=bist_traffic``: ``tready`` held low until 200 and
       3,200 cycles after OFFLINE falls, with every packet's length
       checked through the run.
   * - V3
     - ``core_rst_n`` falling two ``tck`` periods before the Capture-DR of
       a BIST_STATUS read after a failing run. The core cleared DONE and
       the results on one edge, while the TAP still saw its synchronized
       DONE, so the read gave DONE and FAIL with every result field 0.
     - high
     - A core reset clears DONE alone. The results change only at a BIST
       start and in the run after it, while DONE is low, so the TAP's
       qualifier holds; the crossing entry's reason says so.
     - Bench run ``test=tap``: bit 0 of word 0x21 stuck at 1 in the three
       frame buffers, and ``core_rst_n`` falling at seven times from 18
       ns before to 42 ns after the read's first ``tck`` edge.
   * - V4
     - Full-rate frames whose codewords 0 to 2 fail beyond rescue while
       the store's only entries of margins 0 to 6 touch codeword 3, which
       passed. The scan made one pass of 256 cycles for each margin
       present, whatever codewords its entries touched, and the solver
       waited: 40 to 45 checks a frame at 16 multipliers against the
       specification's 53.
     - high
     - A first pass marks, for each margin and group of 32 addresses,
       the codewords that the group's entries touch. The scan seeks only
       groups marked for an open codeword, so a check is ready whenever
       the solver is free, and the specification's table is a bound for
       every store content.
     - Bench run ``test=retry_pace`` after ``test=rescue``: the least
       checks of a frame with a deadline against the table at the
       build's multiplier count, and the last frame's end against the
       solver's pace (``FIGURE retry_checks_min``).
   * - V5
     - Three frames from one encoder with four extra beats in the second.
       The trellis ran on from the discarded frame's beat 1023 into the
       third frame, whose marker then decoded wrong, with FRAME_ERROR in
       its status bytes.
     - medium
     - After a frame that ran past beat 1023 without ``tlast``, the
       trellis starts the next frame from equal path metrics. The
       reference model does the same.
     - Bench run ``test=framing``: the ``slip`` case, with the first and
       third frames checked byte for byte and MARKER_ERRORS 0.
   * - V6
     - Noise at 1.2 dB in two adjacent blocks, where the survivors traced
       in each block part at their boundary. A valid entry's mask set
       bits 4:0, which the retry does not apply, and the retry's
       assertion fired.
     - medium
     - The competitor's mask is taken against the decoded bits, and a
       point whose own state leaves them logs no entry, so every valid
       entry flips only steps k - 30 to k - 6 and at most one byte of
       each codeword.
     - Bench run ``test=retry_boundary`` after ``test=unmerged``: the
       ``boundary`` case, whose d41b1cc decode fires the assertion.
   * - V7
     - A BIST start whose port reset begins between a frame's last byte
       reaching its frame buffer and its last entry reaching its
       alternative store. Neither the ingress nor the frame store counted
       the frame, so FRAMES_ABANDONED missed it, and a start on either
       hand-over cycle fired the frame store's assertions.
     - medium
     - The ingress counts a frame until its last entry is logged, the
       edge on which the frame store takes it over, and the drop masks
       both hand-overs, for a BIST start and a core reset alike.
     - Bench run ``test=bist_traffic``: BIST starts at 120 to 200 cycles
       after a flushed frame's last beat, and core resets at both
       hand-overs.

Retry revision round
====================

The new scan changes the retry controller, so the revised specification
(Least reliable points, Competitor tracer, Retry, Checks per frame,
Resets, Memory BIST) was read again by a reader who had only the
requirements and the specification. Each finding was then held to the
RTL in simulation. None was a fault of the RTL, and each was a sentence
of the specification that was wrong or missing, now corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A check of codeword 0 in syndrome update, or updated and waiting
       for the solver, when an earlier check rescues codeword 0. The
       specification discarded only checks in the solver or the Chien
       search, so the later check could decode again, count a second
       rescue or write over the first.
     - medium
     - The RTL discards the codeword's checks at every stage and writes
       back no check of a codeword already rescued (a monitor on the
       rescues of the workload run). The specification now says so.
     - Bench runs ``test=workload`` and ``test=rescue`` compare
       CW_RESCUED and every output byte with the model. That their
       rescues meet checks in every stage was read from a scratch
       monitor, not from the bench.
   * - A2
     - A rescue two cycles before the deadline at 16 multipliers, with
       17 bytes to write back. The specification sent the frame buffer
       to egress at the deadline.
     - medium
     - The RTL finishes a write-back already started and then hands the
       buffer to egress, up to 70 cycles late (a scratch run with the
       deadline forced three cycles after a rescue). The specification
       says so and counts those cycles.
     - Not covered by a bench run; a case with a rescue within 70 cycles
       of a deadline is still to be written.
   * - A3
     - One codeword with nonzero syndromes: the first decodes end at
       209 cycles and the first pass over the store at 261. The
       specification did not say which retry waits for.
     - low
     - Retry starts on the cycle after the later of the two (seen in
       simulation at 263), and the specification says so.
     - Bench run ``test=retry_pace`` (its last frame has one failed
       codeword and checks the retry's end against the solver's pace).
   * - A4
     - A rescue during the search for the next entry, which leaves the
       group just sought with nothing to check. The search then takes 116
       cycles, not 76.
     - low
     - The search starts at least 36 cycles before the solver takes the
       check ahead of it, so 116 is within Ts at every multiplier count.
       The specification gives 116 and the condition.
     - Derivation only.
   * - A5
     - At 4 multipliers with every codeword failing, three rescues, each
       with its codeword's next check in the solver. If a discard did not
       free the solver, 15 solver slots would give 12 checks.
     - low
     - The RTL stops the solve at once (seen in simulation, 260 cycles
       into a 385-cycle solve). The specification now gives two bounds:
       N0 with no rescue (15, 31 and 53 at 4, 8 and 16 multipliers) and
       N1 in the worst case of three rescues and a held hand-over (12,
       27 and 47), since each rescue costs up to Tc + 162 cycles.
     - Bench run ``test=retry_pace`` (N0 at 16 multipliers). N1 is
       derived and was not driven in simulation, and at 16 multipliers it
       is one below the requirement's 48 (open, see the README).
   * - A6
     - A BIST start raised while ``core_rst_n`` is low, or a core reset
       that lands inside the start's handshake. The specification said
       that the core takes the request level at the end of its reset as
       its reference, which would leave the request high and the TAP
       hung.
     - medium
     - The acknowledge is the synchronized request itself, a level
       without reset, so the TAP always sees it and drops its request. A
       start that meets a core reset is acknowledged and does not run,
       and BIST_STATUS then reads 0 (a sweep of the reset over 16 ns
       around the request's edge, and with ``tck`` stopped). The
       specification and the interface say that such a start must be
       repeated.
     - Not covered by a bench run.
