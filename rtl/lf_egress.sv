// Egress of decoded frames on m_axis: 112 beats, the transfer frame from
// words 0 to 222 of the frame buffer and the status bytes from word 255.
// The output register and the few flops that finish a frame cut short by a
// BIST start are kept out of the datapath reset, so a waiting beat stays
// until taken and an open frame is closed by one beat with tlast and tuser.
// A frame still open while the drain is idle was cut short, and the next frame
// waits until the closing beat has been loaded, however long after BIST.
module lf_egress (
  input  logic        clock,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        offline,

  // Frame store
  input  logic        drain_available,
  output logic        drain_start,
  output logic        drain_finished,
  output logic        drain_ce,
  output logic [7:0]  drain_address,
  input  logic [31:0] drain_read_data,
  input  logic [1:0]  frames_held,

  // Stream output
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  // Counter events
  output logic        event_frame_out,
  output logic [2:0]  event_cw_failed,
  output logic        event_frame_abandoned
);

  localparam logic [6:0] LAST_BEAT   = 7'd111;
  localparam logic [7:0] LAST_WORD   = 8'd222;
  localparam logic [7:0] STATUS_WORD = 8'd255;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ_LOW,
    DRAIN_READ_HIGH,
    DRAIN_CAPTURE_LOW,
    DRAIN_CAPTURE_HIGH,
    DRAIN_WAIT_BEAT,
    DRAIN_WAIT_TAKEN
  } drain_phase_t;

  drain_phase_t drain_phase;
  logic [6:0]   beat;
  logic [63:0]  beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         load_beat;
  logic         load_close;
  logic         taken;
  logic         frame_taken;
  logic         frame_open;
  logic         offline_seen;
  logic [1:0]   abandon_pending;
  logic [2:0]   failed_codewords;

  // Buffer reads, two words a beat
  assign drain_start = !reset && drain_phase == DRAIN_IDLE && drain_available && !frame_open;

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_phase <= DRAIN_IDLE;
      drain_ce    <= 1'b0;
      beat_valid  <= 1'b0;
    end else begin
      drain_ce <= 1'b0;
      if (load_beat) begin
        beat_valid <= 1'b0;
      end
      case (drain_phase)
        DRAIN_IDLE: begin
          if (drain_start) begin
            beat        <= '0;
            drain_phase <= DRAIN_READ_LOW;
          end
        end
        DRAIN_READ_LOW: begin
          drain_ce      <= 1'b1;
          drain_address <= (beat == LAST_BEAT) ? LAST_WORD : {beat, 1'b0};
          drain_phase   <= DRAIN_READ_HIGH;
        end
        DRAIN_READ_HIGH: begin
          drain_ce      <= 1'b1;
          drain_address <= (beat == LAST_BEAT) ? STATUS_WORD : {beat, 1'b1};
          drain_phase   <= DRAIN_CAPTURE_LOW;
        end
        DRAIN_CAPTURE_LOW: begin
          beat_data[31:0] <= drain_read_data;
          drain_phase     <= DRAIN_CAPTURE_HIGH;
        end
        DRAIN_CAPTURE_HIGH: begin
          beat_data[63:32] <= drain_read_data;
          beat_valid       <= 1'b1;
          beat_last        <= (beat == LAST_BEAT);
          drain_phase      <= DRAIN_WAIT_BEAT;
        end
        DRAIN_WAIT_BEAT: begin
          if (load_beat) begin
            beat        <= beat + 7'd1;
            drain_phase <= beat_last ? DRAIN_WAIT_TAKEN : DRAIN_READ_LOW;
          end
        end
        DRAIN_WAIT_TAKEN: begin
          if (frame_taken) begin
            drain_phase <= DRAIN_IDLE;
          end
        end
        default: drain_phase <= DRAIN_IDLE;
      endcase
    end
  end

  // Output register, outside the datapath reset
  assign taken       = m_axis_tvalid && m_axis_tready;
  assign frame_taken = taken && m_axis_tlast && !m_axis_tuser;
  assign load_beat   = !reset && beat_valid && (!m_axis_tvalid || m_axis_tready);
  assign load_close  = frame_open && drain_phase == DRAIN_IDLE && (!m_axis_tvalid || m_axis_tready);

  // A last beat left over from before a BIST start belongs to no buffer
  assign drain_finished = frame_taken && drain_phase == DRAIN_WAIT_TAKEN;

  always_ff @(posedge clock) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
      frame_open    <= 1'b0;
    end else if (load_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= beat_data;
      m_axis_tlast  <= beat_last;
      m_axis_tuser  <= 1'b0;
      frame_open    <= !beat_last;
    end else if (load_close) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b1;
      m_axis_tuser  <= 1'b1;
      frame_open    <= 1'b0;
    end else if (taken) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Frames lost to a BIST start: complete frames not yet sent, except one
  // whose last beat is already waiting
  always_ff @(posedge clock) begin
    if (port_reset) begin
      offline_seen    <= 1'b0;
      abandon_pending <= '0;
    end else begin
      offline_seen <= offline;
      if (offline && !offline_seen) begin
        abandon_pending <= frames_held
                           - 2'(m_axis_tvalid && m_axis_tlast && !m_axis_tuser);
      end else if (abandon_pending != 2'd0) begin
        abandon_pending <= abandon_pending - 2'd1;
      end
    end
  end

  // Counter events
  always_comb begin
    failed_codewords = '0;
    for (int c = 0; c < 4; c++) begin
      failed_codewords = failed_codewords + 3'(m_axis_tdata[32 + 8 * c + 7]);
    end
  end

  always_ff @(posedge clock) begin
    if (port_reset) begin
      event_frame_out       <= 1'b0;
      event_cw_failed       <= '0;
      event_frame_abandoned <= 1'b0;
    end else begin
      event_frame_out       <= frame_taken;
      event_cw_failed       <= frame_taken ? failed_codewords : 3'd0;
      event_frame_abandoned <= (abandon_pending != 2'd0);
    end
  end

endmodule
