=====================
Limpkin-FEC interface
=====================

This is what is seen at the ports and registers of ``limpkin_fec``. A
testbench written from this page and the code definitions in the
specification should be able to check every output.

Ports
=====

Every signal port is on the north edge. Every port is registered at the
boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``lite_clk``
     - in
     - 1
     -
     - register clock, 531.25 MHz, divided from ``core_clk`` outside the
       block with rising edges aligned
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - core_clk
     - eight trellis steps, one byte each, step 0 in bits 7:0
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - AXI4-Stream; ``tlast`` on beat 1023 of each frame
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - AXI4-Stream
   * - ``m_axis_tdata``
     - out
     - 64
     - core_clk
     - eight output bytes, the first in bits 7:0
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1
     - core_clk
     - AXI4-Stream; ``tlast`` on beat 111 of a frame; ``tuser`` marks an
       aborted frame's closing beat
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - AXI4-Stream
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - lite_clk
     - AXI4-Lite byte address
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - lite_clk
     - AXI4-Lite
   * - ``s_axil_wdata``
     - in
     - 32
     - lite_clk
     - AXI4-Lite
   * - ``s_axil_wstrb``
     - in
     - 4
     - lite_clk
     - AXI4-Lite byte strobes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - lite_clk
     - AXI4-Lite
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - lite_clk
     - always OKAY (0)
   * - ``s_axil_rdata``
     - out
     - 32
     - lite_clk
     - AXI4-Lite
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 50 MHz at most, asynchronous
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; bypasses reset synchronizers and,
       while BIST is not running, the SRAM read data. A BIST run reads
       the macros with ``test_mode`` at either value. Changes only while
       ``core_rst_n`` and ``lite_rst_n`` are low, or with the clocks
       stopped ahead of a scan load
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 16
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - core_clk
     - scan chain outputs

Symbol input
============

A beat carries eight trellis steps, step 0 in bits 7:0. Each byte holds
the G1 symbol in bits 2:0 and the G2 symbol in bits 5:3, in 3-bit offset
binary (0 is a confident 0, 7 a confident 1); bits 7:6 are ignored. A
frame is 1,024 beats, and its last carries ``s_axis_tlast``. At full rate
the block takes a beat every 8 cycles.

Framing:

* ``tlast`` on an earlier beat ends the frame there. The rest of the frame
  is filled with neutral steps (G1 symbol 3, G2 symbol 4), during which
  ``s_axis_tready`` is low, and the next beat starts a new frame.
* No ``tlast`` on beat 1023 ends the frame after beat 1023. Later beats are
  discarded up to and including the next one with ``tlast``, and the beat
  after that starts a new frame. A FLUSH also ends the discard, so the
  first beat taken after the flush starts a frame. Either way the trellis
  starts that frame from equal path metrics, so the discarded beats do not
  affect it.
* A FLUSH in mid-frame ends the frame after the last beat taken, and the
  rest is filled as after an early ``tlast``.

Each case sets FRAME_ERROR in that frame's four status bytes, and the
frame counts in FRAMES_IN and FRAMING_ERRORS. Only that frame is damaged.

Frame output
============

A frame is 112 beats: the 892 transfer-frame bytes (codeblock bytes 0 to
891, as corrected), then the four status bytes for codewords 0 to 3.
Byte 8m + i of the frame is in bits 8i + 7 to 8i of beat m. ``tlast`` is
on beat 111. ``tuser`` is 0 on every beat of a normal frame. Frames leave
in input order; a frame is never dropped at the output once it has started.

The status byte of a codeword:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 7
     - FAIL
     - the codeword is uncorrectable; its bytes are as decoded
   * - 6
     - RESCUED
     - a retry check corrected it
   * - 5
     - FRAME_ERROR
     - the sync marker differed in any bit, or the frame's length at the
       input was wrong
   * - 4:0
     - BYTES
     - bytes of the codeword written back (0 to 17)

A frame that is cut short by a BIST start while it is being sent ends with
one extra beat with ``tlast`` and ``tuser`` set and
``tdata`` zero, after the beat that was waiting has been taken. This holds
however long ``tready`` stays low, also past the end of BIST, and the next
frame starts only after the closing beat.

``m_axis`` obeys AXI4-Stream: once ``tvalid`` is high, the beat and
``tvalid`` hold until ``tready``, whatever happens inside the block, except
for ``core_rst_n``.

Registers
=========

AXI4-Lite, 32-bit data, 12-bit byte address; addresses are word
aligned. The slave takes the address and the data of a write on their own
handshakes, together or one after the other in either order, and answers
in the cycle after it has both. Until then the ready of the half already
taken stays low. It takes a read when ``arvalid`` is high and answers the
next cycle. One write and one read may be in progress at once. Reads of
unused addresses return 0, and writes to them are ignored; every response
is OKAY. A CONTROL write with ``wstrb[0]`` low is ignored, and a COMMAND
write acts whatever its strobes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4C464543
     - identity
   * - 0x004
     - CONFIG
     - RO
     - 0x210
     - bits 4:0 GF_MULTIPLIERS (the build's multiplier count, 16 in this
       block) and bits 11:8 REVISION (2), other bits 0
   * - 0x008
     - CONTROL
     - RW
     - 0x7
     - bit 0 DERAND, bit 1 DUAL_BASIS, bit 2 RETRY. Bits 31:3 read 0 and
       ignore writes
   * - 0x00C
     - COMMAND
     - WO
     -
     - bit 0 FLUSH, bit 1 CLEAR (writing 1 starts it; reads 0)
   * - 0x010
     - STATUS
     - RO
     -
     - bit 0 FLUSH_BUSY, bit 1 OFFLINE (BIST holds the datapath), bit 2
       CORE_RESET (the core domain is in reset)
   * - 0x040 + 4 n
     - COUNTER n
     - RO
     - 0
     - 32-bit counters below, wrapping

.. list-table::
   :header-rows: 1

   * - n
     - counter
     - counts
   * - 0
     - FRAMES_IN
     - frames that ended at the input (normal or with a framing error)
   * - 1
     - FRAMES_OUT
     - frames whose last beat was taken on ``m_axis``, aborted ones aside
   * - 2
     - FRAMING_ERRORS
     - frames with an early or missing ``tlast``, or ended by a FLUSH
       in mid-frame
   * - 3
     - MARKER_ERRORS
     - frames whose decoded sync marker differed
   * - 4
     - CW_CORRECTED
     - codewords corrected by the first decode with at least one byte
       changed
   * - 5
     - CW_RESCUED
     - codewords rescued by retry
   * - 6
     - CW_FAILED
     - codewords sent with FAIL
   * - 7
     - BYTES_CORRECTED
     - bytes written back, over all codewords
   * - 8
     - RETRY_CHECKS
     - retry checks completed
   * - 9
     - RETRY_DEADLINE
     - frames whose retry was stopped by the deadline with checks left
   * - 10
     - TRACES_DROPPED
     - competitor traces that did not merge within 30 steps
   * - 11
     - FRAMES_ABANDONED
     - frames lost to a BIST start

REVISION is the metal revision. It holds the same four bits as the IDCODE
version (`TAP`_) and is read from the same tie cells, so the two always
agree. CONFIG depends on neither reset, and writes to it are ignored.

The counters are in the core domain and are read directly: a read
samples the counter at the ``lite_clk`` edge that ends the read's
address phase, so a count that increments on that edge shows in the next
read. FRAMES_IN and FRAMING_ERRORS count on the second core edge after
the handshake of the beat that ends the frame (beat 1023 when ``tlast``
is missing), and FRAMES_OUT on the second core edge after the handshake
of the frame's last beat. A read taken on the third core edge after that
handshake or later shows the count. A frame that a FLUSH ends in
mid-frame counts before FLUSH_BUSY clears.

CLEAR zeroes all counters on the second core edge after the COMMAND
write is taken. A read taken on the ``lite_clk`` edge after the one that
took the write still returns the old counts, and any later read the
cleared ones.
Events that would have counted on the clearing edge or on the core edge
after it are lost.

DERAND and DUAL_BASIS are sampled when step 0 of a frame enters the
trellis, and that frame keeps them through decoding, so a write while
frames are in flight acts from the next frame that starts. At the ports,
a CONTROL write taken before the handshake of a frame's first beat (for
example, one whose response was taken before that beat was offered) sets
the frame's DERAND and DUAL_BASIS, and a write taken at or after the
handshake of its third beat does not. For a write taken in between,
either can happen, because step 0 may wait in the ingress behind the
previous frame's last beat.

RETRY is sampled when a complete frame enters RS decoding, which is
after its last input beat and before its first output beat. A write
whose response was taken before the frame's last beat was offered sets
RETRY for that frame, and a write taken after the frame's first output
beat is offered does not. A write in between may or may not apply to
it.

A COMMAND write is a pulse into the core domain. FLUSH and CLEAR written
together are both carried out. A FLUSH while a flush is busy is ignored.

A FLUSH lowers ``s_axis_tready`` on the second core edge after the write
is taken. A beat taken up to and including that edge belongs to the
stream being ended, and a beat still offered then waits and is taken
after the flush as the first beat of the next stream. A source therefore
keeps the two streams apart by writing FLUSH only once its last beat has
been taken, and offering the next stream only once the write response
has been taken. ``s_axis_tready`` rises again on the core edge at which
FLUSH_BUSY clears.

TAP
===

IEEE 1149.1 controller with a 4-bit instruction register, which captures
0b0101 and holds IDCODE after a reset.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x24C46001: version 2, part 0x4C46, manufacturer field 0
       (assigned at integration), bit 0 set. Bits 31:28 (version) and
       11:1 (manufacturer) can be changed in metal alone, bits 27:12 and
       bit 0 only in the base layers. The version also reads as REVISION
       in CONFIG
   * - 0b1000
     - BIST_START
     - 1 bit; Update-DR with 1 starts BIST
   * - 0b1001
     - BIST_STATUS
     - 32 bits, captured in Capture-DR (below)
   * - 0b1111
     - BYPASS
     - 1 bit, captures 0
   * - others
     - BYPASS
     - 1 bit

BIST_STATUS:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - DONE: a BIST run has finished since the last start
   * - 1
     - FAIL: some macro failed
   * - 2
     - RUNNING
   * - 12:3
     - per-macro fail flags: bits 3 to 7 survivor banks 0 to 4, bits 8
       and 9 alternative stores 0 and 1, bits 10 to 12 frame buffers 0 to
       2
   * - 16:13
     - index of the first failing macro, 0 to 9 in the order above (the
       lowest index when several fail in one cycle)
   * - 24:17
     - first failing address of that macro
   * - 31:25
     - zero

Until DONE, the other fields read zero. Reading BIST_STATUS while BIST
runs gives RUNNING and no result. ``core_rst_n`` clears DONE, so the
register then reads zero. A read whose Capture-DR meets a core reset gives
either DONE with the last run's results or zero.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n``
     - clears the datapath, the counters, DONE of BIST_STATUS and all
       frames in flight, and stops a BIST run; ``s_axis_tready`` and ``m_axis_tvalid`` are low
       from the third core edge after assertion until the fourth edge
       after release. Registers keep their values.
   * - ``lite_rst_n``
     - returns CONTROL to its reset value and drops any register access
       in progress; the ``s_axil`` ready and valid outputs are low from
       the third ``lite_clk`` edge after assertion until the fourth edge
       after release. Decoding goes on. Frames already started keep
       DERAND and DUAL_BASIS, and a frame takes the RETRY value that
       CONTROL holds when it enters RS decoding.
   * - ``trst_n``
     - clears the TAP controller (Test-Logic-Reset) and instruction
       register at once, with ``tck`` stopped or running; a BIST run in
       progress goes on.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter read in the cycle it increments
     - the read returns the value before the increment
   * - write and read of CONTROL in one cycle
     - the read returns the old value
   * - CONTROL written while frames are in flight
     - frames started before the write keep DERAND and DUAL_BASIS. RETRY
       is the value when the frame enters RS decoding
   * - register access during a core reset
     - taken and answered; counters read 0, STATUS shows CORE_RESET,
       COMMAND is dropped. CONFIG reads 0x210, since REVISION and
       GF_MULTIPLIERS are constants
   * - register access in the first cycle after ``core_rst_n`` alone
     - taken on the next ``lite_clk`` edge, since the register port is
       not in reset. CONFIG reads 0x210
   * - register access while ``lite_rst_n`` is low
     - an access offered while the ready outputs are low is not taken.
       If it is still offered when they rise, it is taken on the next
       edge, and a CONFIG read then returns 0x210
   * - register access in the first cycle after ``lite_rst_n``
     - the ready outputs rise on the fourth edge after release; an
       access offered earlier waits
   * - read offered while the response to another read is outstanding
       (CONFIG right behind a counter or CONTROL read)
     - ``arready`` stays low until that response is taken, and the
       second read is taken on the next edge. Each read returns its own
       register, so CONFIG reads 0x210 whatever was read before it
   * - BIST started during traffic
     - ``s_axis_tready`` falls, frames not yet sent are abandoned and
       counted, an output frame in progress is closed as above, and input
       resumes after BIST as after a core reset
   * - BIST start while BIST runs
     - ignored
   * - BIST start during a core reset, or a core reset while BIST runs
     - no run, or the run stops. BIST_STATUS reads zero, and the next
       BIST_START runs as usual
   * - FLUSH and a BIST start together, or a FLUSH while BIST runs
     - BIST wins. A FLUSH whose write is taken from the BIST start up to
       and including the edge on which OFFLINE falls is dropped
