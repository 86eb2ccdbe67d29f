=========================
Limpkin-FEC specification
=========================

Limpkin-FEC decodes one CCSDS telemetry channel. Soft symbol pairs arrive
on a 64-bit AXI4-Stream, a 64-state Viterbi decoder with trace-forward
survivor management turns them into bits, and an RS(255,223) decoder at
interleave depth 4 checks and corrects each codeword. A codeword that the
first decode cannot correct is tried again with the least reliable Viterbi
decisions flipped (list-Viterbi retry). Checked transfer frames leave on a
second 64-bit AXI4-Stream, and an AXI4-Lite port sets modes and reads
counters.

The block is one flat level, ``limpkin_fec``, in ASAP7 at 1.0625 GHz
(0.941 ns). It holds ten SRAM macros, full scan in 16 chains, and a
March C- memory BIST that is run through an IEEE 1149.1 TAP. What is seen
at the ports and registers is specified in the interface document; this
document is the design behind it.

.. contents::
   :local:
   :depth: 1

Code and frame
==============

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - convolutional code
     - rate 1/2, K = 7, G1 = 171, G2 = 133 (octal), G2 symbol inverted
       (CCSDS TM Synchronization and Channel Coding, section 3)
   * - frame
     - attached sync marker 0x1ACFFC1D (32 bits), then a 1020-byte
       codeblock, 8,192 bits in all
   * - interleave
     - codeblock byte k is symbol k div 4 of codeword k mod 4; bytes 0 to
       891 are the transfer frame, 892 to 1019 the check symbols
   * - Reed-Solomon
     - GF(256), field polynomial x^8 + x^7 + x^2 + x + 1, generator roots
       alpha^(11 j) for j = 112 to 143, t = 16
   * - symbol basis
     - dual basis of (1, beta, ..., beta^7), beta = alpha^117 (same
       standard, section 4); mode bit DUAL_BASIS, default on
   * - pseudo-randomizer
     - h(x) = x^8 + x^7 + x^5 + x^3 + 1, all ones at the first codeblock
       bit; mode bit DERAND, default on

The convolutional code runs continuously across frames. The input is
frame-aligned, so a frame is 8,192 trellis steps and 128 blocks of 64
steps, and frame and block boundaries coincide.

Conventions
-----------

Bits of a frame are numbered 0 to 8,191 in transmission order. Bit i is
decoded at trellis step i of the frame. Bits 0 to 31 are the sync marker
(bit 0 is the marker's most significant bit) and bit 32 + 8k + b is bit b
of codeblock byte k, with b = 0 the most significant bit of the byte.

The encoder register holds the input bit u(t) and the six before it. The
state after step t is the six newest bits,
``s(t) = {u(t), u(t-1), ..., u(t-5)}``, with u(t) as bit 5. So the next
state is ``{u, s[5:1]}``, the two predecessors of state s are
``p0 = {s[4:0], 0}`` and ``p1 = {s[4:0], 1}``, and the bit decoded at a
step is bit 5 of the state after it. In a 7-bit register
``r = {u, p}`` (u as bit 6), the encoder sends
``c1 = parity(r & 7'b1111001)`` and ``c2 = parity(r & 7'b1011011)``, and
transmits c1 then the inverse of c2.

Symbols and branch metrics
--------------------------

Each trellis step takes one input byte: the G1 symbol in bits 2:0 and the
G2 symbol in bits 5:3, both 3-bit offset binary (0 is a confident 0, 7 a
confident 1). Bits 7:6 are ignored. The G2 symbol is inverted first
(7 - symbol), so the trellis works with the plain c2.

A symbol y costs nothing against an expected bit that it agrees with
(y >= 4 for a 1, y <= 3 for a 0). Against a bit that it disagrees with,
it costs its magnitude plus one: ``y - 3`` for an expected 0 and
``4 - y`` for an expected 1, so 1 to 4. The branch metric is the sum of
the two costs, 0 to 8, and four are formed a step, one for each pair
(c1, c2).

The costs 1 to 4 are not proportional to the log-likelihood ratios of a
uniform quantizer (1, 3, 5, 7), which would need 8-bit metrics. The coding
loss of this choice, measured by the reference model, is given under
`Coding loss`_.

Add-compare-select
------------------

Path metrics are costs, 7 bits wide and compared modulo 128. For each
state s, ``cand0 = M[p0] + bm(p0 -> s)`` and ``cand1 = M[p1] + bm(p1 ->
s)``, both modulo 128. With ``diff`` the 7-bit difference
``cand0 - cand1`` read as a signed number, the decision bit is 1 when
diff > 0 (the path from p1 costs strictly less) and 0 otherwise, ties
included. The new metric is the chosen candidate. The margin is
``min(|diff|, 7)``, 3 bits. All metrics are zero after reset and after a
trellis restart. They are also cleared after the last step of a frame that
had no ``tlast`` on beat 1023, because the beats that the ingress discards
after it leave the encoder state at the start of the next frame unknown.
The first step of that frame then decides on its branch metrics alone.

Metric bound: a branch metric is at most 8, so the spread of the
surviving metrics is at most 8 x (K - 1) = 48, and two candidates for
one state differ by at most 48 + 8 = 56. This is under 64, so the
modulo-128 comparison is always right.

Survivor word
-------------

Each step writes one 256-bit word: bits 63:0 hold the 64 decision bits
(bit s for state s), and bits 64 + 3s + 2 to 64 + 3s hold the margin of
state s. Block b of the stream (blocks counted from the last trellis
restart) goes to survivor bank b mod 5, at address equal to the step
within the block (0 to 63).

Trace-forward
-------------

Each state s has a 6-bit tail register. At step 0 of a block the ACS
loads ``tail[s]`` with the chosen predecessor of s, and at steps 1 to 63
it loads ``tail[s]`` with the tail of the chosen predecessor. After step
63 of block b, ``tail[0]`` is the state of the survivor at the end of
block b - 1. We do not check that all 64 tails agree: 64 steps are over
nine constraint lengths.

Decode tracer
-------------

While block n is written, the decode tracer traces block n - 2 from the
state that the trace-forward unit gave at the end of block n - 1. It
reads the columns 63 down to 0, one a cycle. At column k, with s the
state after step k, it emits bit s[5], records s and the margin of s,
and moves to ``{s[4:0], d_k[s]}``.

The survivor data is registered after the bank's 5:1 read select and
before the 64:1 select by state, so the loop from the state register
through the select back to it holds no SRAM delay (see `Timing budget`_).

Least reliable points
---------------------

The decode tracer keeps the two steps of the block with the lowest margin
on the survivor path. A point is eligible when its step within the frame,
k, is 38 or more: the first bit that a competitor can change is bit
k - 6, so a point below 38 could only change the sync marker or the
previous frame. The first point is the eligible step with the lowest
margin, ties going to the higher step. The second is the lowest of the
rest by the same rule. A block with fewer than two eligible steps logs
fewer points.

Competitor tracer
-----------------

For a point at step k with survivor state s, the losing predecessor
``q = {s[4:0], ~d_k[s]}`` is the competitor's state after step k - 1.
From there the competitor tracer walks back, one column a cycle: at step
j it compares the competitor state with the survivor's state after step
j, and stops when they are equal (merged). Otherwise it reads column j
and moves to ``{c[4:0], d_j[c]}``. It reads at most 30 columns (steps
k - 1 down to k - 30); a trace that has not merged by then is dropped and
counted. The comparison after the 30th read, at step k - 31, still counts
as a merge. Since points start at step 38 and a trace reads at most 30
columns, no trace reaches the previous frame, and the mask needs no
clipping at the frame start.

The difference mask has 30 bits: bit i is 1 when the competitor's bit at
step k - 1 - i differs from the decoded bit, so the mask is exactly what a
check flips. The survivor that the walk compares with is the decoded bits
of the block and of the block before it, which the decode tracer keeps.
The state after column 0 therefore takes its five low bits from the block
before's decoded bits, and not from the block's own trace.

Steps k - 1 to k - 5 are bits of the point's own state, which the
competitor shares. They differ from the decoded bits only for a point in
the first five steps of a block whose trace disagrees with the block
before's at the boundary. Such a point logs no entry and counts no dropped
trace, since its flips could reach two bytes of one codeword. Every other
point's mask bits 0 to 4 are zero, so a valid entry flips only steps
k - 6 to k - 30.

Alternative entries
-------------------

Each point gives one 64-bit entry in the frame's alternative store, at
address 2 x (block in frame) + (0 for the first point, 1 for the second):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - k, the point's step within the frame
   * - 15:13
     - margin
   * - 45:16
     - difference mask (bit 16 + i for step k - 1 - i)
   * - 46
     - valid: a point was found and its trace merged
   * - 47
     - dropped: a point was found and its trace did not merge
   * - 63:48
     - zero

An address that gets no point, or whose point logs no entry, is written
with all zeros, so every frame writes all 256 entries. A dropped entry
keeps k, the margin and the mask bits of the 30 steps that were read.

Block schedule
--------------

Blocks rotate through the five banks. While block n is written into bank
n mod 5, bank (n - 1) mod 5 holds the last complete block, the decode
tracer reads block n - 2, and the competitor tracer reads blocks n - 3 and
n - 4 for the points of block n - 3. No bank is read and written in one
cycle.

Everything after the ingress runs on the gated trellis clock, so the
schedule is counted in slots, one trellis step each, and a stall stops it
as a whole. Slot j of block period n is the edge that writes step j of
block n into its bank. All bank accesses are taken on these edges. A read's
data passes the 5:1 bank select into a register on the next slot, and the
tracer's state loop uses it on the slot after that.

.. list-table::
   :header-rows: 1

   * - slot
     - bank n mod 5
     - decode tracer
     - competitor tracer
     - packer and logger
   * - 0
     - write step 0
     - read block n - 2, column 61
     - points of block n - 3 ready
     - byte 0 of block n - 3; entry 0 of block n - 4
   * - 1 to 30
     - write step j
     - read block n - 2, column 61 - j
     - first trace: read column k1 - j (of block n - 4 below column 0)
     - bytes 1 to 7, words at slots 3 and 7; entry 1 at slot 1
   * - 31
     - write step 31
     - read block n - 2, column 30
     - no read
     -
   * - 32 to 61
     - write step j
     - read block n - 2, column 61 - j
     - second trace: read column k2 + 31 - j (of block n - 4 below
       column 0); first trace's walk ends at slot 32
     - fb_done at slot 9 after block 127
   * - 62, 63
     - write steps 62, 63
     - read block n - 1, columns 63 and 62; start state from tail[0] at
       slot 63
     - no read; second trace's walk ends at slot 63
     -

Each trace reads at most 30 columns, so its window holds all of them and
its walk needs no more; a trace that merges early leaves the rest of its
reads unused. The points of block n - 3 are final at slot 63 of period
n - 1, when the decode tracer emits column 0, and the competitor's results
are written as entries in slots 0 and 1 of the next period.

In period n the decode tracer reads only blocks n - 2 and n - 1, and the
competitor only blocks n - 3 and n - 4, so bank n mod 5 is never read while
it is written. The competitor's last read of bank (n - 4) mod 5 is at slot
61, and that bank is next written from slot 0 of period n + 1. The survivor
banks assert both rules: no bank has a read and a write on one edge, and
the competitor reads only banks three or four blocks behind the one being
written.

The macro's read data is only good until the next clock edge. When the
trellis stalls right after a read, the selected data is parked in a
register on the ungated clock, and the select register takes it on the
next slot.

Byte packing and syndromes
==========================

The byte packer takes the 64 bits of each decoded block (the tracer emits
them from step 63 down, so the packer reverses them), removes the
pseudo-random sequence from bits 32 to 8,191 when DERAND is set, and packs
the codeblock into bytes, most significant bit first. Byte k is written to
byte lane k mod 4 (bits 8 (k mod 4) + 7 to 8 (k mod 4)) of frame-buffer
word k div 4, so a word holds one byte of each codeword. Word 255 of a
frame buffer holds nothing. The sync marker is compared with 0x1ACFFC1D;
any bit that differs marks the frame.

Syndromes are formed as bytes arrive, in the conventional basis. With
DUAL_BASIS set, a byte is converted from the dual basis first. For
codeword c with symbols r_0 (first sent) to r_254,
``S_j = sum over i of r_i x (alpha^(11 (112 + j)))^(254 - i)``,
j = 0 to 31, by Horner's rule.

The mode bits DERAND and DUAL_BASIS are sampled when step 0 of a frame
enters the trellis and travel with that frame through packing, RS
decoding and retry. A change of the register, or a register-domain reset,
takes effect from the next frame.

Reed-Solomon decoder
====================

The decoder takes the four syndrome sets of a frame. A codeword whose
syndromes are all zero passes with no correction. Otherwise the solver
runs inversionless Berlekamp-Massey over the 32 syndromes, folded onto
``GF_MULTIPLIERS`` general GF(256) multipliers (16 in this block, range 4
to 16),
and gives the error locator Lambda and evaluator Omega. The Chien search
tests ``GF_MULTIPLIERS / 4`` positions a cycle, and Forney's formula gives
each error value. A decode succeeds when Lambda has degree 16 or less and
exactly that many roots among the 255 positions. Error values are in the
conventional basis, and are converted to the dual basis before they are
applied when DUAL_BASIS is set.

Corrections are applied by read-modify-write of the frame-buffer words.
Two locator buffers let one decode's Chien search and Forney step run
while the next decode's solver works, so the solver sets the pace.

Retry
=====

When the first decodes of a frame are done, the retry controller works on
the codewords that failed, while RETRY is set. It takes the valid entries
of the frame's alternative store that touch a failed codeword in rising
margin order (those of margin 0 in address order, then margin 1, and so on
to 7). An entry touches codeword c when its difference mask, mapped to
frame bits, flips a bit of a codeblock byte of c. For each failed codeword
that an entry touches, one check is made: the syndromes of the codeword
are updated with the entry's flips (converted to the conventional basis
when DUAL_BASIS is set) and the codeword is decoded again. A check that
succeeds rescues the codeword: the bytes that differ from the stored ones
(flipped by the entry, corrected by the decoder, or both) are written
back, and only those. Every other check of that codeword is then
discarded, wherever it is: in syndrome update, updated and waiting for the
solver, in the solver (which stops and is free at once), or held for the
Chien search. A check of a codeword that is already rescued is never
written back, so a codeword is written back at most once. When an entry
touches several failed codewords, their checks are issued in codeword
order.

Retry stops when every codeword has passed or been rescued, when the store
is exhausted, or at the deadline: the moment the next frame is complete in
its frame buffer and alternative store. A frame stopped at the deadline
with checks left to make is counted. The alternative store is released at
once. A write-back that has started is finished first, and the frame
buffer goes to egress after it, so a rescue just before the deadline
holds the hand-over for up to 70 cycles (17 bytes: 2 cycles to merge the
flip with the corrections, then a read, a modify, a write and a step for
each byte).

From the moment the decoder takes a frame, a first pass over the store
counts the entries that touch each codeword and marks, for each margin and
each group of 32 addresses, the codewords that the group's entries of that
margin touch (256 marks). It reads all 256 entries and ends 261 cycles
after the frame is taken. The first decodes may end sooner (209 cycles at
16 multipliers when one codeword has nonzero syndromes), so retry starts
on the cycle after the later of the two. The scan then reads only groups
marked for a codeword that is still open. At the end of a group it seeks
the next such group, one margin a cycle, so the seek takes at most 8
cycles. The first entry is found within 45 cycles of the start: a seek
(8), a group (32 reads) and 5 cycles of read pipeline. From the moment an
entry's last check starts its syndrome update, the next entry that needs a
check is found within 76 cycles: the rest of its group (31 reads), the
seek (8) and the next group (32 reads), with the read pipeline. The marks
are taken at each seek, so a rescue during the search can leave the group
just sought with nothing to check. One more seek and group then make it
116 cycles. Rescues come at least Ts apart (below), so one search meets at
most one.

Checks per frame
----------------

The solver sets the pace of decoding. With M = ``GF_MULTIPLIERS``, an
iteration of Berlekamp-Massey forms the discrepancy M terms a cycle and
then updates Lambda and B M / 2 coefficients a cycle, top group first. In
iteration r Lambda has at most min(r, 16) + 1 coefficients, so the
iteration takes ceil((min(r, 16) + 1) / M) + ceil((min(r + 1, 16) + 1) /
(M / 2)) cycles. Omega coefficient i then takes ceil((i + 1) / M) cycles on
the same lanes, and one cycle loads the syndromes. The Chien search takes
ceil(255 / (M / 4)) cycles from the second locator buffer, beside the next
solve.

A frame has 8,192 cycles from the moment it is complete, which is the
previous frame's deadline, to its own deadline. The decoder takes it at
most 8 cycles later, once the previous frame's status bytes are written.
When every codeword fails, the four first decodes end within
4 Ts + Tc + 11 cycles, where Ts is the solve and Tc the search, and the
first pass has ended by then. Retry starts on the next cycle, the first
check's entry is found within 45 cycles and its syndrome update takes 36.
After that a check enters the solver every Ts cycles and completes Tc + 5
cycles after its solve. The solver does not wait for the scan while no
check is discarded. The search for the next entry starts when the check
before it starts its update, at least 36 cycles before the solver takes
that check, so the next check is ready in time whenever the search takes
no more than Ts cycles, and it takes at most 116. With no rescue and no
write-back, at least N0 = floor((8192 - 4 Ts - 2 Tc - 106) / Ts) checks
complete before the deadline, whatever the store holds, as long as it has
entries left for them.

Three things take cycles from this:

* A rescue discards the check in the solver when that check is of the same
  codeword. This costs the solve so far (Tc + 5 cycles) and the wait for
  the next check, which may need a search (116) and its update (41 with
  the hand-over to the solver), so at most Tc + 162 cycles. At most three
  rescues leave a codeword open.
* A rescue just before the previous frame's deadline holds the hand-over
  for up to 70 cycles.
* When the last first decode corrects 16 bytes, their write-back (65
  cycles) comes before retry starts. Only three codewords have then
  failed, so at most two rescues follow.

A rescue's own write-back does not slow the solver, since Tc + 75 is no
more than Ts. The worst case is three rescues and a held hand-over, and
at least N1 = floor((8192 - 4 Ts - 2 Tc - 176 - 3 (Tc + 162)) / Ts) checks
complete. No valid entry flips two bytes of one codeword, since it flips
only steps k - 30 to k - 6, which lie within 24 bits, and bits in two
bytes of one codeword are at least 25 bits apart.

.. list-table::
   :header-rows: 1

   * - GF_MULTIPLIERS
     - solve, cycles
     - Chien search, cycles
     - checks per frame, no rescue (N0)
     - checks per frame, worst case (N1)
   * - 4
     - 385
     - 255
     - 15
     - 12
   * - 8
     - 221
     - 128
     - 31
     - 27
   * - 16
     - 139
     - 64
     - 53
     - 47

The goal of 24 checks a frame is met at 8 and 16 multipliers, also in the
worst case, and missed at 4. In simulation of the whole block at full
input rate, with three codewords of every frame beyond repair and the low
margins only on entries of the fourth, which passed, every frame with a
deadline made 53 or 54 checks at 16 multipliers and 15 or 16 at 4. In the
workload run at 16 multipliers, a frame with one rescue before its
deadline made 52, as did a frame whose last first decode wrote back its
corrections.

The rules for retry leave some points open, and the implementation reads
them as follows.

A decode succeeds when the length of the Berlekamp-Massey register, which
is the degree of a locator that corrects, is 16 or less and the search
finds that many roots. The solver keeps 17 coefficients of Lambda. Once
the length passes 16 the codeword has failed, and a locator whose degree
falls below its length is never taken as a correction.

The syndromes of a frame are copied when it is accepted for decoding,
since the byte packer's set is replaced at the next frame's last word.
RETRY is sampled at the same moment.

A check completes when its Chien search ends. Checks still in syndrome
update, in the solver or in the search at the deadline are dropped and
not counted, as are those discarded after a rescue. A frame counts toward
RETRY_DEADLINE when such a check was in flight or a failed codeword still
had entries that touch it. The counts of the first pass tell this without
reading the rest of the store, and end retry as soon as no failed codeword
has entries left.

CW_CORRECTED, CW_RESCUED and BYTES_CORRECTED count when a write-back
ends, and CW_FAILED and FRAMES_OUT when the frame's last beat is taken. A
frame lost to a BIST start after its decoding therefore keeps its
corrections in the counters. The byte count of a status byte includes
corrected check symbols, which are written back but not sent.

Of the frames lost to a BIST start, the Reed-Solomon path counts those
that are complete in its buffers and whose last beat has not been taken,
the frame cut short at the output included. A frame whose last beat is
already waiting in the output register is sent and not counted. The
trellis counts the frames that are not yet complete, from the first beat
taken at the input, including one taken in the last cycle before
``s_axis_tready`` falls. A frame passes from the trellis's count to
the Reed-Solomon path's on the edge that logs its last entry. The trellis
drops an end of fill (``fb_done`` or ``alt_done``) that falls in that same
cycle, so the frame stays in its count and no frame is missed or counted
twice.

Status bytes
------------

Each output frame ends with four status bytes, one for each codeword in
codeword order:

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 7
     - FAIL: the codeword is uncorrectable
   * - 6
     - RESCUED: a retry check corrected it
   * - 5
     - FRAME_ERROR: the sync marker differed, or the frame's length at the
       input was wrong
   * - 4:0
     - number of bytes of this codeword that were written back (0 to 17)

Frame buffers and stalls
========================

Three frame buffers rotate: one fills from the byte packer, one is in RS
decoding and retry, one drains to ``m_axis``. The two alternative stores
alternate, one filling from the logger and one read by retry. A frame is
complete when its last byte is in its frame buffer and its last entry in
its alternative store, about four blocks after its last step entered the
trellis.

The trellis advances one step in a cycle under one clock-gated enable. It
stops, and ``s_axis_tready`` falls, when the next step has nowhere to go:
the packer needs a frame buffer and none is free because ``m_axis`` is
held off, or the logger needs an alternative store that retry has not
released.

Flush
=====

Decoding lags the input by about four blocks, so a frame completes only
when steps of the next frame arrive. A flush command ends a stream: the
ingress stops taking beats, ends a partly received frame as an early
``tlast`` would, feeds 320 steps (five blocks) of neutral
symbols (3 for G1 and 4 for G2, each costing 0 or 1), waits until the last
real frame is complete, and restarts the trellis: metrics, trace-forward,
bank rotation and frame count are cleared as after a core reset, while the
frame buffers in decoding and egress carry on. The dummy frame is not
output, and its steps log no points and count no dropped traces. A flush
with no frame in progress still restarts the trellis.

Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.941 ns (10 ns in shift)
     - datapath, counters, BIST
   * - ``lite_clk``
     - 1.882 ns (10 ns in shift)
     - AXI4-Lite slave and its registers; divided from ``core_clk`` outside
       the block, rising edges aligned, timed with it
   * - ``tck``
     - 20 ns
     - TAP, asynchronous to both

Resets
------

``core_rst_n`` and ``lite_rst_n`` are synchronized in assertion and
release by their own synchronizers. The synchronized reset closes the
domain's ready and valid port outputs, whose flip-flops meet the port
budgets, on the third edge after assertion, and the logic behind them is
reset one edge later. On release the logic leaves reset one cycle before
the ports open, on the fourth edge.
So no port can accept a transfer while the logic behind it is in reset,
and a reset that asserts between edges never reaches a port inside the
budget window. In ``test_mode`` the synchronizers are bypassed, so the
tester controls reset directly.

``trst_n`` clears the TAP controller, its instruction register and its
control bits asynchronously, with no synchronizer, because TCK may be
stopped during reset. These flops are not scanned.

The start of BIST goes from ``tck`` to ``core_clk`` as a request level
through a two-flop synchronizer, with an acknowledge back through another,
and the TAP drops the request once the acknowledge arrives. We use a level
rather than a toggle because ``trst_n`` clears the request bit, and a
cleared toggle would look like a new start. The acknowledge is the
synchronized request one core cycle later. It has no reset, so it follows
the request also while the core is in reset, and the TAP always sees it. A
run starts on the core edge where the synchronized request is high and the
acknowledge still low, unless the core is in reset. A start whose request
reaches the core during a core reset is therefore acknowledged and
dropped, and a core reset stops a run that has started. In both cases the
TAP drops its request as usual, BIST_STATUS reads zero, and the next start
runs.

The BIST results go to the TAP without a synchronizer. They change only at
a start and during the run that follows, while the done flag is low, and a
core reset clears the done flag but not the results. The TAP captures them
only while its synchronized done flag is set and neither its request nor
the synchronized acknowledge is. A run starts, if at all, on the core edge
that first sees the request, two or three core cycles after it rises, and
on that edge the acknowledge rises and the done flag falls. The synchronized
acknowledge falls only after the synchronized done flag has seen that
edge, so a capture with DONE set always takes the final results of the
run that set it. When a core reset meets a read, the synchronized done
flag lags the reset by up to two ``tck`` edges, and the read gives DONE
with that run's results, or zero. ``trst_n`` may clear the request before
the acknowledge arrives, but it also selects IDCODE, and BIST_STATUS can
only be captured after an instruction scan, at least nine ``tck`` edges
after the request was raised, by which time the synchronized done flag
has seen the start.

Memory BIST
-----------

The BIST controller runs March C- on all ten macros at once, through a
collar in each SRAM wrapper (an input mux, a read-data bypass in
``test_mode``, and a comparator):
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with
words of all zeros and all ones. That is 10 N operations, one a cycle, so
2,560 cycles for the 256-word macros, which set the length.

A BIST start takes the datapath offline: ``s_axis_tready`` falls, frames
in flight are abandoned and counted, and the datapath is held in reset
until BIST is done, then restarts as after a core reset. The output
register of ``m_axis`` is kept out of this reset: a beat that is waiting
stays until it is taken, and a frame already started is ended by one
extra beat with ``m_axis_tlast`` and ``m_axis_tuser`` set. The egress
takes a frame that is still open while its drain is idle as cut short,
so the closing beat follows the waiting beat even when that is taken
after BIST has ended, and the next frame waits for it.

Scan
----

Every flip-flop of the core and register domains is scanned, in 16
chains balanced to within one flop and ordered by placement, with a
lockup latch wherever a chain passes between ``core_clk`` and
``lite_clk``. Clock gates take ``scan_en`` on their test enable. In shift
mode the integrator drives ``lite_clk`` from the same shift clock as
``core_clk``, and in capture it supplies the aligned 2:1 pair.

SRAM test points
----------------

Scan holds every SRAM output unknown, so logic that reaches only a macro
would go untested. Each collar therefore has three test points, none of
which changes what the block does in function:

* The read-data bypass takes the macro's write data after the BIST mux,
  and the wrapper reads it back while ``test_mode`` is high and the BIST
  controller is not driving the collar (``bist_select`` low). Scan then
  sees the BIST mux and its select as well as the write data. Macros that
  share a write bus would return the same word, which hides a fault in
  the read select behind them, so each wrapper rotates its bypass by its
  own number of bits (``BYPASS_ROTATE``: 0 to 4 for the survivor banks, 0
  to 2 for the frame buffers, 0 and 1 for the alternative stores).
* The macro's address, chip enable and write enable, after the BIST mux,
  are folded by an XOR tree into one scan flop on ``core_clk``
  (``input_parity``), which nothing but the chain reads. We use one flop
  per collar, ten in all: a fault on a net that the BIST drives into every
  collar flips each collar's parity once, where a single shared flop would
  see ten flips and miss it. Synthesis keeps these flops by attribute, and
  the floorplan check counts them on the chains.
* The comparator reads the wrapper's read data. While the BIST drives the
  collar that is the macro's output through the functional read leg, so a
  BIST run compares the macro's own data whether ``test_mode`` is high or
  low, and also tests that leg. With ``bist_select`` low in scan it is the
  bypass, so scan tests the comparator.

The functional read leg itself (the macro output into the collar mux) is
seen by scan only through a macro, so its faults stay in class MACRO, and
the BIST's reads cover them. The traceback loop keeps its logic: the
collar mux is still one 2:1 mux between the macro output and the bypass,
whose select gained an AND with ``bist_select`` and is constant in
function. In the capture mode the bypass path (survivor write register,
BIST mux, collar mux, registered 5:1 bank select) and the XOR tree into
each parity flop are timed at 0.941 ns. The parity flops toggle in function
with the addresses, and no output depends on them. The BIST keeps
``bist_select`` high until its last compare has been checked, so the last
read of a run also compares the macro.

Scan patterns
-------------

The production patterns come from our own generator (``atpg/``), which
reads the routed netlist, the kit's Liberty and the chain file. Its model of
the block in capture is the one the capture mode's constraints assume:
``test_mode`` at 1, ``scan_en`` at 0, the TAP held in reset by ``trst_n``
with ``tck`` still, and every SRAM output unknown. The collars' test points
(`SRAM test points`_) carry the logic around each macro to scanned flops.

The fault list has a stuck-at-0 and a stuck-at-1 fault on every connected
pin of every standard cell, and a slow-to-rise and a slow-to-fall fault on
every pin outside the clock tree. Every fault gets one class:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
   * - DT
     - detected by a capture pattern (a known and different value at a
       scanned flop or, in a stuck-at pattern, at an output), or by a TAP
       sequence or the BIST pattern at ``tdo``
   * - DC
     - detected by the chain test: a stuck link or clock stops a chain,
       or a scan enable held low makes a flop load its functional input
       while shifting
   * - UT, UB, UR
     - undetectable: tied by the tie cells, blocked by the test constants,
       or redundant (no test exists with every constant and macro free, or
       no path leads from the site to an output or a scanned flop, as on a
       spare cell)
   * - AU
     - transition faults only: untestable under the launch-on-capture
       procedures, with the cause recorded (table below)
   * - TAP
     - in the TAP, and not detected by its sequences
   * - MACRO
     - testable only if the macros' inputs were observed or their outputs
       known
   * - ND, AB
     - not detected, or given up at the solver's conflict limit

Test coverage is detected over all faults less UT, UB and UR, so AU, TAP,
MACRO, ND and AB count against it, and fault coverage is detected over
all.

A transition fault takes its stuck-at fault's class when that is UT, UB,
UR, TAP or MACRO. It is also UB when the test constants hold its site in
both frames (the ``scan_en`` tree, the scan enable pins and logic behind
``test_mode``), or when it is seen only through scan inputs, which
``scan_en`` at 0 deselects. That is the stuck-at rule: the fault is
blocked by the constants, and with them free it would be tested. What
remains untestable is AU, with one of these causes:

.. list-table::
   :header-rows: 1

   * - cause
     - meaning
   * - ``lite_only``
     - seen only at ``lite_clk`` flops, and the ``lite_clk`` procedure
       proven unable to test it
   * - ``outputs_only``
     - seen only at outputs, which transition patterns don't measure
   * - ``no_launch``
     - the launch frame can't make the transition (solver proof)
   * - ``no_capture``
     - launched, but proven never to reach a capturing flop

A stuck-at pattern loads the chains, forces the inputs, measures the
outputs and pulses ``core_clk`` and ``lite_clk`` once together. Transition
patterns launch on a first pulse and capture on a second, in one of two
procedures:

.. list-table::
   :header-rows: 1

   * - procedure
     - capture edge
     - observed at
     - timed by the capture mode as
   * - ``core_clk``
     - ``core_clk``, 0.941 ns after a launch on both clocks
     - ``core_clk`` flops
     - every path into a ``core_clk`` flop at 0.941 ns
   * - ``lite_clk``
     - ``lite_clk``, 1.882 ns after a launch on ``lite_clk`` alone, with
       ``core_clk`` still throughout
     - ``lite_clk`` flops
     - ``lite_clk`` to ``lite_clk`` at 1.882 ns

Each procedure gives a path the time it has in function, which the
capture mode's static timing checks, so a good die passes it and a slow
path fails it. The ``lite_clk`` procedure launches on ``lite_clk`` alone
because a ``core_clk`` launch 1.882 ns ahead of a ``lite_clk`` capture
would test ``core_clk`` to ``lite_clk`` paths at twice their functional
time. The pattern set starts with a chain test that shifts 0011 through
every chain, and ends with the TAP sequences and the BIST pattern.

TAP patterns
------------

The TAP's 52 flops stay off the chains. ``trst_n`` clears the controller,
the instruction register and the BIST request asynchronously, and the TAP
has to work while the chains shift, so a scanned TAP would need a second
reset path and a way to shift without losing its own state. We test it
instead with IEEE 1149.1 sequences at its ports, and grade them with a
sequential fault simulation in the generator (``atpg/tap_test.cpp``).

The TAP patterns come after every scan pattern. Each one runs on its own:
``trst_n`` is low and ``tck`` still before it, as in the scan patterns, so
the controller starts in Test-Logic-Reset and the flops without a reset
start unknown. During a TAP pattern ``core_clk`` and ``lite_clk`` stay low,
``scan_en`` and ``test_mode`` stay at 1 as between two loads, and every
other input is 0. A pattern may first load the chains, to give the BIST
controller's result registers a known state for the TAP to read. Without a
load the core's state is taken as unknown. Each TCK cycle of 20 ns runs as
follows:

.. list-table::
   :header-rows: 1

   * - time in the cycle
     - event
   * - 0 ns
     - ``trst_n``, ``tms`` and ``tdi`` take the cycle's values
   * - 8 ns
     - ``tdo`` strobed, as set by the previous cycle's falling edge
   * - 10 ns
     - ``tck`` rises
   * - 15 ns
     - ``tck`` falls

The sequences cover the reset by ``trst_n`` (also in the middle of
Shift-IR and Shift-DR) and by five cycles of ``tms`` high, every arc of
the controller, the instruction register's capture value 0b0101 and its
read-back, IDCODE, BYPASS and the one-bit registers of the other codes,
every bit of the 32-bit register shifted, held in Pause-DR and read back
at 0 and at 1, and each capture of IDCODE and BIST_STATUS landing once on
a register of ones and once on zeros. Four patterns load the result
registers so that each BIST_STATUS bit is read at 0 and at 1:

.. list-table::
   :header-rows: 1

   * - load
     - status read
   * - DONE, FAIL and every result bit set
     - 0x01FFFFFB
   * - DONE set, every result bit clear
     - 0x00000001
   * - DONE, RUNNING, the start acknowledge and every result bit set
     - 0x00000004 (the acknowledge hides the results)
   * - RUNNING and every result bit set, DONE clear
     - 0x00000004

The first of them also sets the BIST start request through BIST_START
and clears it with ``trst_n``, and passes every other instruction through
Update-DR, and BIST_START through the states next to Update-DR, with a 1
in bit 0, none of which may start BIST. The request is seen at ``tdo``
because it hides the results while it is set.

The expected ``tdo`` comes from the generator's three-valued simulation of
the netlist, with the flops' asynchronous clear and preset and each edge
of ``tck`` as the flop's cell takes it. The same simulation runs the
stuck-at faults of class TAP and every other undetected fault that can
reach ``tdo``, 64 faults at a time. A known ``tdo`` that differs from a
known expected bit detects a fault, which then counts as DT with its TAP
pattern. The request enters the core through a ``core_clk`` synchronizer,
and what only that flop would show is not observed: a capture and unload
after the sequence could see it, but the patterns don't do that. Transition
faults in the TAP are not graded, since a slow pin is no delay fault at a
20 ns TCK.

In the pattern file a TAP pattern has the kind ``tap``, and the header
gives ``tck_period_ns 20``. Its records, one a line:

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``pattern N tap``
     - the pattern's number, after every scan pattern
   * - ``load C BITS``
     - optional, one for each chain as in a scan pattern. A response still
       to unload from an earlier pattern is shifted out here, or at the
       next load.
   * - ``cycles K``
     - the number of TCK cycles that follow
   * - ``cycle T M D E``
     - ``trst_n``, ``tms`` and ``tdi`` (0 or 1) and the expected ``tdo``
       (0, 1 or X) of one cycle
   * - ``end``
     - end of the pattern

The STIL file gives these cycles their own WaveformTable ``tap`` with the
timing above, and a procedure ``tap`` that shifts the four columns of a
pattern as parameters, one vector a cycle, then returns ``trst_n`` and
``tck`` to 0 for one more cycle.

BIST pattern
------------

Scan can't see the collars' read leg. In capture ``test_mode`` is high, so
each collar returns its bypass data, and the macro outputs and the macro
input of each read mux sit behind an output that the generator takes as
unknown. Those faults are class MACRO, about 2.3% of the stuck-at faults.
The memory BIST reads every word of every macro through exactly that leg
at 0 and at 1, so we run it as one more pattern at the end of the set and
grade it like the TAP sequences, with a sequential fault simulation in the
generator (``atpg/bist_test.cpp``).

We chose the BIST pattern over RAM-sequential scan patterns because the
block already has the sequence and its result register, and the
generator already had a sequential simulator for the TAP patterns. A
RAM-sequential pattern would write a word through the collar and read it
back before the capture edge. That needs a capture procedure of three or
more ``core_clk`` pulses with ``test_mode`` low on the collar, a macro
model with a write and a read in the generator's single-frame ATPG, and a
justification of the address, data and enables through the collar from
scan flops, and each pattern would test one word of each macro. The BIST pattern costs one long pattern (4,512 core cycles) and
reads every word at 0 and at 1, but tests only what changes the
pass/fail flags and the first failing address.

The pattern runs in mission mode, with ``test_mode`` and ``scan_en`` at 0
and both functional clocks running as in function. It resets the TAP and
the core, starts BIST through BIST_START, waits in Run-Test/Idle and
shifts BIST_STATUS out at ``tdo``. ``tck`` runs at one cycle in 24
``core_clk`` cycles, and each of its edges falls half a ``core_clk``
period away from the next rising edge of ``core_clk``, so the start
request and the done flag cross their synchronizers on a known edge and
the expected ``tdo`` does not depend on how a race resolves. The
Integration notes (Scan patterns) give the waveform and the records of the
pattern file.

The simulation covers everything that can reach ``tdo`` over any number of
cycles: 58,412 nets, 9,332 flops and all ten macros of the routed netlist.
It is event driven. Each step first moves the clocks, takes every edge at
a flop or macro with the data as they stood, and only then applies the
new states, the macro outputs and the other inputs. Flops, lockup latches
and clock gates follow their cells, asynchronous clear and preset
included. The macros are memories that behave as the simulation models in
``tb/sram/``: a read returns the word before a write to it, the output is
unknown after a cycle without an access, and an access with an unknown
address or write enable makes the whole array unknown. Every flop, latch
and word starts unknown, so a word never written reads unknown. Where a
fault leaves it open whether a clock pin saw an edge, the flop keeps only
the bits that both outcomes agree on.

The generator runs the fault-free pattern first and refuses it unless
BIST_STATUS reads DONE alone. It then simulates, 64 to a word on the
generator's threads, every collapsed stuck-at fault of class MACRO, TAP,
ND or AB that can reach ``tdo``. A fault counts as detected only where a
``tdo`` bit is known in both runs and differs. A faulty X against a known
bit is only possibly detected, and ``faults.tsv`` gives the BIST pattern
as its first possible pattern. A detected fault becomes DT with the BIST
pattern as its first. Transition faults are not graded by this pattern.
``--bist-limit N`` simulates only the first N faults, those on the nets
that the macro outputs feed first, and the short run of the tests uses
256.

On release 1.2's routed netlist (four threads, 85 s for the pattern) the
fault-free run read DONE 2,592 core cycles after the start edge, the same
count as the RTL, and the pattern took stuck-at test coverage from 97.50%
to 99.49%:

.. list-table::
   :header-rows: 1

   * - class before
     - simulated (collapsed)
     - detected (collapsed)
   * - MACRO
     - 10,935 (8,497)
     - 8,862 (6,574)
   * - TAP
     - 12 (10)
     - 2 (2)
   * - ND
     - 140 (113)
     - 0
   * - AB
     - 19 (19)
     - 0

Of the 2,073 faults left in class MACRO, 435 are possibly detected and
1,638 reach ``tdo`` but are not detected. Nearly all of the latter hold
the macro leg of a collar's read mux open: a stuck-at 1 on that leg's
select input, or on the buffers of the select. Only the bypass, with
``test_mode`` high and BIST idle, closes that leg, and there the macro
output is unknown to the scan patterns, so neither kind of pattern can
test them.

Timing budget
=============


ACS recursion and tracer loops
------------------------------

The ACS recursion is one cycle: the metric register, the butterfly wiring,
the candidate adds, the modulo compare and the select back into the
register, about 450 ps of logic. The compare is formed from the metric
difference and a branch-metric difference that is registered with the
step, so it does not wait for the candidate adds. The branch registers are
kept in four copies, one for each quarter of the array, and the margin
leaves the loop into the survivor write register.

The decode tracer's loop is the state register, the 64:1 select of the
decision bit and the next-state mux. The bank data reach it through the
registered 5:1 select, so no macro delay is in the loop. The competitor
tracer's loop has the same form, and its slot decodes and survivor-state
lookups are registered a slot ahead.

Trial synthesis of the trellis alone at the slow corner, with ideal clocks
and wire loads from fan-out before any buffering, gave these slacks. At
standard effort the synthesis shares one adder behind the select, which
puts an add after the compare; at high effort for speed it keeps the two
candidate adds in front of the select.

.. list-table::
   :header-rows: 1

   * - path
     - standard effort, ps
     - high effort for speed, ps
   * - ACS recursion
     - -56
     - +352
   * - trace-forward tails
     - +117
     - +354
   * - decode tracer loop
     - +293
     - +411
   * - competitor tracer loop
     - +165
     - +430
   * - cells, registers
     - 22,908, 4,885
     - 25,205, 4,885

Reed-Solomon path
-----------------

No cycle of the Reed-Solomon path holds two general GF(256)
multiplications in a row. A multiplication is followed at most by an XOR
tree, a basis conversion or a select.

.. list-table::
   :header-rows: 1

   * - stage
     - logic between registers
   * - solver discrepancy
     - operand select, multiply, XOR of M products and the accumulator
   * - solver update
     - operand select, two multiplies, XOR
   * - Chien lane
     - constant multiply, XOR of 17 terms, zero test
   * - Forney
     - inverse table in one stage, multiply and dual-basis conversion in
       the next
   * - syndrome update
     - power tables from a registered symbol index in one stage, multiply
       and XOR into the syndrome ring in the next
   * - correction write
     - frame-buffer read data, owner select, XOR into the byte lane
   * - retry scan
     - step offset and mask alignment as the entry is captured, flip
       patterns in the next stage
   * - retry seek
     - one margin's 32 group marks, masked by the open codewords, and a
       find-first of 8 into the scan address

Macro read data are registered by the unit that reads them, and macro
write data always come from a register, so the test-mode bypass of a
wrapper closes no loop.

Trial synthesis of the Reed-Solomon path alone at the slow corner, with
its inputs and outputs given 250 ps of the period, gave the figures
below (after the single-flip simplification of the retry scan). Slack
before buffering is timed with ideal wires and unbuffered fan-out; the
estimate after buffering counts wires, the clock tree and the buffers
that layout adds.

.. list-table::
   :header-rows: 1

   * - GF_MULTIPLIERS
     - cells
     - registers
     - worst slack before buffering, ps
     - slack estimate after buffering, ps
   * - 4
     - 17,610
     - 3,769
     - +3
     - +1
   * - 8
     - 19,531
     - 3,836
     - -26
     - +4
   * - 16
     - 23,587
     - 3,970
     - -50
     - +3

Before buffering the worst paths start at the reset input and, at 16
multipliers, at the solver's start strobe, which drives about 300 loads.
Both are fan-out that placement buffers.

Number of multipliers
---------------------

The multiplier count is the main lever on area. Synthesis of the whole
block gave 43,645 cells at 4 multipliers, 45,531 at 8 and 49,530 at 16
(before the single-flip simplification, which removes 780, 715 and 935
cells). The block uses 16, which brings the count nearest the planned
50,000 instances and gives at least 53 checks per frame without rescues,
and 47 in the worst case, against the goal of 24.

Repair margins
--------------

The layout repairs timing three times: after the clock tree and on global
routes, both on estimated wires, and in an ECO stage on the routed
database with extracted parasitics, which reroutes only the nets that it
touched. Setup is repaired to 10 ps on estimates and to 2 ps in the ECO.
Hold is repaired to 5 ps after the tree, only where it fails on global
routes, and to 16 ps in the ECO. Sign-off times the ``s_axis_tdata``
inputs from a reference pin of its own choice in the clock tree, and it
has read their hold up to 7.6 ps below the ECO's figure. In run 27's
first layout, repaired to 10 ps, ``s_axis_tdata[58]`` kept +2.5 ps at
sign-off where the ECO had seen +10.1 ps. At 16 ps sign-off kept +7.8 ps
on these inputs. On register paths the layout tool's extraction reads
hold 1.4 to 2.9 ps above sign-off's. Each hold repair pads only the ends
that miss its margin.

The SRAM views are typical only, and sign-off derates them by 10%. The
repair on global routes and in the ECO times them at the budget of 1.5
times typical instead (clock-to-output, setup and hold), with the early
clock-to-output at typical, which is the harder case for hold. So every
SRAM path meets the budget in the final layout, and ``make sram-margin``
shows it in each mode.

Floorplan
=========

The block is a rectangle twice as wide as it is tall. Every signal pin is
on the north edge, the ten macros stand along the south and east edges, and
a power mesh on M8 and M9 lies under the package bumps. The floorplan
scripts find the macros and ports by query in the synthesized netlist, so
a new synthesis gets its outline by the same rules until the outline is
frozen with the RTL.

.. figure:: layout_placed.png

   The placed layout, drawn from its DEF by ``make image``. The macros
   are green, the cells grey, and the pins stand on the north edge.

Outline
-------

The core was sized at RTL freeze to hold the synthesized cells and the
macros, by their LEF outlines, at 54% utilization. For a total area A, the
core is sqrt(2A / 0.54) wide and half as tall. The width is rounded to the
nearest site (0.054 um) and the height to the nearest pair of rows
(0.54 um). That width, 251.586 um, is now fixed in the layout settings,
so the SRAM test points added after the freeze (`SRAM test points`_) fill
the same outline a little further. The core sits 2.16 um inside the die on every side, and 2.16 um
is a whole number of M4 tracks, so the macros on the south edge of the
core have their M4 pins on track.

.. list-table:: Outline at RTL freeze (RTL commit 5236f71, run 13)
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 48,830
   * - standard cells, by their LEF outlines (6,611 um2 by Liberty area)
     - 6,855 um2
   * - macros
     - 10,238 um2
   * - core
     - 251.586 x 125.820 um (31,655 um2), 2.00:1
   * - die
     - 255.906 x 130.140 um (33,304 um2)
   * - utilization at the floorplan (synthesized cells and macros)
     - 54.0%
   * - utilization after layout, with scan flops, the clock tree, taps and
       buffers
     - 58.0% (run 20), 58.7% with the SRAM test points (run 27)

The south row holds 191.3 um of macros and four channels of 14 um, which
is 247.3 um of the 251.586 um core. The 4.3 um left over is shared by the
three places where two macros stand back to back (banks 1 and 2, banks 3
and 4, frame buffers 0 and 1): 1.404 um each, in whole sites, and 1.448 um
at frame buffer 1, which is placed from the east edge.

The channels were first 12 um, but the bank channels then asked 148% of
the routing capacity near the banks' pin edges and detailed routing left a
short (runs/ has the record). Up to run 8 the height was rounded up to a
multiple of 8 rows, which made the core 1.6 um taller than 2:1 and held
the synthesized design at 53.3%.

Macros
------

Every fakeram has its pins on M4 along its west edge. A macro is
therefore placed R0 (pins to the west) or MY (pins to the east), never
turned, and two macros face each other across one channel, which holds
the write drivers, BIST collars and read registers of both. The macros
are fixed, and rows are cut 2 um around each one, so no cell stands in
that halo.

.. list-table:: Macro placement, west to east (run 13; core origin at 2.16, 2.16 um)
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - faces
   * - survivor bank 0
     - MY
     - 2.160, 2.160
     - bank 1
   * - survivor bank 1
     - R0
     - 49.410, 2.160
     - bank 0
   * - survivor bank 2
     - MY
     - 84.064, 2.160
     - bank 3
   * - survivor bank 3
     - R0
     - 131.314, 2.160
     - bank 2
   * - survivor bank 4
     - MY
     - 165.968, 2.160
     - frame buffer 0
   * - frame buffer 0
     - R0
     - 213.218, 2.160
     - bank 4
   * - frame buffer 1
     - MY
     - 223.026, 2.160
     - frame buffer 2
   * - frame buffer 2
     - R0
     - 245.386, 2.160
     - frame buffer 1
   * - alternative store 0
     - MY
     - 206.306, 49.584
     - alternative store 1
   * - alternative store 1
     - R0
     - 237.026, 49.584
     - alternative store 0

The placement follows the data flow from west to east. The survivor banks
carry the widest traffic in the block, a 256-bit word written every cycle
by the ACS array and a column read every cycle by the decode tracer, so
they stand in the south row under the ACS array in the west half, which
is close to the ingress under the ``s_axis`` pins. The frame buffers
continue the row at the east end, where the byte packer fills them and the
RS decoder and egress read them. Bank 4 faces frame buffer 0, and frame
buffers 1 and 2 face each other with buffer 2 flush with the east edge.
The alternative stores, written by the logger and read by the retry
controller, stand above frame buffers 1 and 2 as a facing pair, with
store 1 flush with the east edge. Store 0 is the only macro off the core
edge, since it faces store 1. The rows to its west are long enough for
taps.

Every other macro is flush with the core edge, because short rows beside a
macro get no taps. The channels are 14 um wide, which leaves 10 um of rows
between the halos.

In the placement of run 3, the registers of the ACS array and trace-forward unit
lie at about x = 73 to 99 um, just above banks 0 to 2, the ingress at
x = 79 um under the ``s_axis`` pins, and the egress at x = 221 um under
the ``m_axis`` pins.

The combinational cells of the 5:1 read select, between the banks'
``rd_out`` pins and the tracers' data registers (about 1,470 cells), are
placed in two boxes of 42 x 10.8 um just above the macro row, level with
the channels of banks 0 and 1 and of banks 2 and 3. Left to the placer
they stood in the bank channels, so that some 400 nets crossed each bank
on M6, the only free horizontal layer over a macro, and the router asked
up to 139% of what detailed routing fills there (run 14). From the boxes
the same nets run above the row on M2, M4 and M6.

Pins
----

The pins are on M5, on the north edge, in slots 0.192 um (four M5
tracks) apart. The scan pins take their slots first, and every other pin
takes the free slot nearest to its even share of its group's span.

.. list-table:: North-edge pin order, west to east (run 13)
   :header-rows: 1

   * - group
     - ports, in order
     - span (um)
   * - stream input
     - ``s_axis_tdata[0]`` to ``[63]``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tready``
     - 5.1 to 125.0
   * - core clock
     - ``core_clk``, ``core_rst_n``
     - 127.5 to 128.4
   * - registers
     - ``lite_clk``, ``lite_rst_n``, ``s_axil_awaddr[0]`` to ``[11]``,
       ``awvalid``, ``awready``, ``wdata[0]`` to ``[31]``,
       ``wstrb[0]`` to ``[3]``, ``wvalid``, ``wready``, ``bresp[0]`` and
       ``[1]``, ``bvalid``, ``bready``, ``araddr[0]`` to ``[11]``,
       ``arvalid``, ``arready``, ``rdata[0]`` to ``[31]``, ``rresp[0]``
       and ``[1]``, ``rvalid``, ``rready``
     - 130.3 to 201.6
   * - TAP and test controls
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,
       ``scan_en``
     - 202.1 to 206.2
   * - stream output
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tdata[0]`` to ``[63]``
     - 206.7 to 251.5
   * - scan
     - ``scan_in[i]`` and ``scan_out[i]`` side by side, above the middle of
       the stripe that chain i covers
     - 44.9 (chain 0) to 235.0 (chain 15)

The die's middle is at x = 128.0 um, so ``core_clk`` enters where the
core clock tree can be rooted, at the middle of the north edge.

The chains are stitched after global placement. The scan flops are cut
into 16 stripes by x, 586 or 587 flops each, and each chain runs south
along the west half of its stripe and back north along the east half,
first through its ``core_clk`` flops and then through its ``lite_clk``
flops, so that a chain needs one lockup latch at most. The scan pins are
then moved to the free slots over the middle of their stripes.

Spare cells
-----------

A late fix after the base layers are committed can only be made in metal,
from cells that are already in the layout. We place groups of spare cells
on a 20 um grid over the whole standard-cell area. A grid point that falls
on a macro or its halo takes the nearest free span within 10 um of it, so
the bank channels and the channel between the alternative stores get
groups too. Each group has 16 RVT cells of small drive, chosen from the
kinds that the netlist uses most:

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - use
   * - ``INVx1`` (2), ``BUFx2``, ``BUFx4``
     - inverters and buffers, ``BUFx4`` for a longer wire
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``XOR2x2``
     - simple gates
   * - ``AO21x1``, ``OA21x2``, ``AO32x1``
     - AND-OR and OR-AND
   * - ``AO22x1``
     - a 2:1 mux with one of the inverters (ASAP7 has no mux cell)
   * - ``DFFHQNx1``, ``DFFASRHQNx1``
     - flops without and with an asynchronous reset
   * - ``TIELOx1``, ``TIEHIx1``
     - the group's ties

The cells are named ``spare_COLUMN_LINE_KIND`` and the hand-off table
``limpkin_fec_spares.tsv`` lists each with its cell and location, so an
ECO script finds them by query. Each choice below keeps a spare as it was
placed:

* The groups are created after global placement and scan stitching, at
  their grid points, and set fixed before detailed placement, so the
  legalizer moves other cells around them and never moves a spare.
* Every input is tied within its group: the set and reset of
  ``DFFASRHQNx1`` to ``TIEHIx1``, every other input to ``TIELOx1``. A
  floating input would draw crossover current, and a tie cell keeps the
  gate off the supply rails, which ESD rules ask for.
* Outputs stay open, so no spare is on a timing path or a fault's
  observation path.
* The spare flops' clock pins are on the low tie, so the clock tree never
  counts them as sinks and no clock buffer is spent on them.
* Cells and tie nets are marked dont_touch, so no later repair sizes,
  buffers, clones or removes them.
* The flops are plain flops off the chains, because the chains are
  stitched before the spares exist and a spare has nothing to test. A fix
  that puts one into use adds an unscanned flop (review finding S5).

.. list-table:: Spare cells (run 29)
   :header-rows: 1

   * - item
     - value
   * - groups
     - 60 (18 of the 78 grid points have no free span within reach)
   * - spare cells
     - 960, of which 840 logic cells and 120 ties
   * - share of the logic cells
     - 1.54% of 54,379 placed logic cells (taps and spares left out)
   * - farthest cell from a group's centre
     - 25.6 um, Manhattan
   * - utilization at placement, cells and macros
     - 58.3% with spares, 57.9% without (113 um2 of spares)

The pitch sets the wire of a fix: a spare gate at 25 um, Manhattan, adds
about 4 to 5 fF of M2 to M4 wire to its driver and its own output. Read
from the SS Liberty tables, one spare stage put into a path costs about
50 ps at 10 um and 70 ps at 20 um, and most of that is the x1 drive, not
the wire, so a shorter pitch would buy little. A fix of a few gates
therefore fits a path with about 70 ps of slack or more for each added
stage. That holds for most of the block, but not for the ACS recursion,
whose slack is about 30 ps at SS: a fix there needs new base layers.

IDCODE cells
------------

Each bit of the IDCODE's version and manufacturer fields comes from an
``lf_id_bit`` wrapper: a ``TIEHIx1`` and a ``TIELOx1`` cell, with the bit's
net joined to one of them and the other's output open. Synthesis keeps
both cells, and the layout places the 15 pairs abutted, five a row, at the
centre of the TAP's flops, fixed and dont_touch. To change a bit, the net
is taken off one cell's output pin and put on its neighbour's. The pins
are on M1 inside the cells, and the router reaches them from M2 through
V1. ``make id-bit-trial`` makes such a change on a copy of the final
layout (version bit 1, from 0 to 1 on release 1.3 and from 1 to 0 on
release 1.4) and routes it again: on run 29's layout it changed no cell
and only the bit's net, on M1, V1, M2, V2 and M3. A route that had to
move another net's wire off the new pin would change that wire too, which
is still metal.

A metal revision made this way, revision 2 of release 1.3's layout, is
kept in ``eco/revision_2.tsv`` and ``flow/metal_eco.tcl``, which run at
commit d41b1cc: the flow there builds release 1.3's layout again from its
own sources, checks that its GDS is the one signed off, and applies the
list to a copy of its routed database. Each line moves one cell pin, and
the stage refuses a line whose pin is not on the old net it names, or
that moves the output of a cell that is neither a spare nor an IDCODE tie
cell. It then checks that no cell was added, moved, resized or removed,
destroys the wires of the nets that changed, and routes them again.
Release 1.4 carries that revision's RTL change (REVISION in CONFIG,
``ID_VERSION`` 2) with RTL repairs that change base layers, so it is laid
out anew from its own RTL.

Peak power
----------

Peak power is drawn when symbols arrive at full rate, one beat every 8
cycles so that the trellis advances every cycle, and every frame keeps a
codeword that retry cannot rescue, so that each frame's retry runs to its
deadline. In that steady state, during the period in which frame f
enters, the ACS array and the tracers work on frame f, the packer and the
logger fill its frame buffer and alternative store, the Reed-Solomon
decoder makes the first decodes and the retry checks of frame f - 1,
reading its alternative store and rewriting its frame buffer, and egress
drains frame f - 2. Every unit and all ten macros are therefore in use in
each frame period.

The peak window of the workload run (``test=workload``) starts with the
first beat of output frame 0 and ends with the first beat of output frame
3. That is three frame periods (24,576 cycles) in which frames 1, 2 and 3
are retried to their deadlines. It leaves out the fill before the first
frame is complete, the flush, the retry of the last frame, which has no
deadline, and the idle cycles at the end of the run. The run prints the
window as ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``, and sign-off
measures power and static drop over it. Within the window the testbench
checks that every input beat is taken 8 cycles after the one before, that
output frames 1, 2 and 3 start 8,192 cycles after the frame before, and
that RETRY_DEADLINE rises by three between the first beats of output
frames 0 and 3.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.27 (rows)
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 2.16
     - rails to M6; over each SRAM, its M4 supply pins to M6
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - core grid
   * - M7
     - vertical
     - 0.544
     - 7.5 (3.75 between rails)
     - M6 to M8
   * - M8
     - horizontal
     - 2.0
     - 3 (6 per rail)
     - mesh
   * - M9
     - vertical
     - 2.0
     - 3 (6 per rail)
     - mesh and block supply pins

VDD and VSS straps alternate, on M7 every 3.75 um and on M8 and M9 every
3 um. M9 may not be wider than 2 um in the DRC deck, so the top mesh is
made of many 2 um straps rather than a few wide ones. The package bumps
are 50 um apart, VDD and VSS in a checkerboard, and a 16 um pad anywhere
on that grid covers several M9 straps of each rail, so the bump grid can
be placed at integration without changing the mesh. For sign-off the
bumps are taken on a 50 um grid from the die's corner, five for each
rail, and each feeds the M9 straps of its own rail under its pad. The
vias from M6 to M7 are spread to a cut pitch of 0.078 um and those from M8
to M9 to 0.114 um, which the DRC deck needs and the generator's default
arrays break.

The IR-drop limit is 3% of the supply per rail at 1.25 times the peak
power. Static drop grows in proportion to current, so at the peak
workload itself the limit is 3% / 1.25 = 2.4%, which is 16.8 mV of the
0.70 V typical supply at which sign-off measures power. The macro power is
taken as 1.5 mW for each macro, accessed every cycle. With 1.6 um straps
every 15 um on M8 and M9 the drop read 4.3% on VDD and 5.3% on VSS,
since each bump's current crowded into one strap.

With M7 straps of each rail every 15 um (up to run 13), the drop read
2.19% on VDD and 2.14% on VSS at 70.5 mW over the whole workload run. Two
places held it. The first row above banks 1 and 2 had no via from its
VDD rail to M5, because the grid cut its M5 straps at the macros' halo,
0.02 um short of that rail, so the rail was fed from the channels 68 um
apart. The macro halos' north and south sides therefore stop 0.1 um
short of the rows' keep-out, and the straps now reach that rail. The
column of cells between frame buffers 1 and 2 is 10 um wide and had no
VSS strap on M7, so its current went sideways on M6 to the straps over
the macros. The M7 straps of each rail are now 7.5 um apart, which puts
one of each rail over every channel and doubles the vias from M6 to M8.
They take 15% of the M7 tracks, which carry little signal wire.

Over the peak window the final layout (run 27) draws 76.97 mW, and the
drop reads 1.13% (7.9 mV) on VDD and 1.75% (12.3 mV) on VSS, against
2.4%. The worst VSS point is at frame buffer 1's own supply pins, where
its current enters through the macro's M4 pins and the M5 straps of its
grid.

.. figure:: drop_VSS.png

   Static drop on VSS at the peak window (run 27), from white (none)
   through yellow to red at the 2.4% limit, with the macros outlined in
   blue. ``make drop-maps`` draws both rails; ``drop_VDD.png`` is VDD.

Coding loss
===========


The workload is taken as an Eb/N0 of 1.8 dB per decoded bit, with BPSK
symbols quantized at 0, +-0.5, +-1.0 and +-1.5 times their amplitude.
The reference model decoded 1,024 frames at each point with the specified
costs (1 to 4) and with costs proportional to the quantizer's
log-likelihoods (1, 3, 5, 7), before any retry (``python3
model/coding_loss.py``, seed 9).

.. list-table::
   :header-rows: 1

   * - Eb/N0, dB
     - metric
     - bit error rate
     - codewords lost
     - frames lost
   * - 1.7
     - specified
     - 1.71e-2
     - 4.98%
     - 11.5%
   * - 1.7
     - proportional
     - 1.41e-2
     - 1.61%
     - 4.1%
   * - 1.8
     - specified
     - 1.42e-2
     - 1.59%
     - 4.3%
   * - 1.8
     - proportional
     - 1.18e-2
     - 0.56%
     - 1.4%
   * - 1.9
     - specified
     - 1.15e-2
     - 0.27%
     - 0.8%
   * - 1.9
     - proportional
     - 9.57e-3
     - 0.05%
     - 0.2%

At equal bit error rate the specified metric loses about 0.09 dB, but at
the workload's level it loses about three times as many codewords on the
first decode. We keep it because the 7-bit metric bound above needs costs
of at most 4 a symbol.

RTL freeze
==========

The RTL is frozen at commit 5236f71 (``GF_MULTIPLIERS`` = 16). Synthesis
of that commit gives 48,830 cells with 6,855 um2 of standard cells by
their LEF outlines (6,611 um2 by Liberty area), and the ten macros take
10,238 um2. At 54% utilization the 2:1 outline is the
251.586 x 125.820 um core in a 255.906 x 130.140 um die (33,304 um2),
with the long side north (see `Outline`_). Later changes to the RTL need
a reason from a report, a review finding or a failing test.

The one change since is the SRAM test points of release 1.2, made because
run 22 left 23,804 stuck-at faults seen only at the macros. Synthesis then
gives 50,613 cells with 6,964 um2 of standard cells by their LEF outlines,
which fill the frozen core to 54.3% with the macros.

Release 1.3 adds the IDCODE cells (`IDCODE cells`_), 30 tie cells in
place of the field's constants. Synthesis then gives 51,008 cells, which
fill the frozen core to 54.4%. The spare cells are added in the layout
and are not part of the synthesized netlist.
