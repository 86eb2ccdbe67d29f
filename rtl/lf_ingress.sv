// Symbol ingress: takes s_axis beats through an input register into a
// two-beat buffer and hands the trellis one step a cycle, with its branch
// metrics and frame tags, in a step register that the gated clock's
// registered enable consumes. It keeps
// the framing rules (an early tlast is filled with neutral steps, a missing
// tlast drops beats through the next tlast) and runs the flush: neutral
// dummy steps until the last real frame is complete, then a trellis restart.
module lf_ingress (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic [63:0]           s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,
  input  logic [1:0]            frame_modes,
  input  logic                  flush_request,
  output logic                  flush_busy,
  input  logic                  stall,
  input  logic                  frame_logged,
  output logic                  trellis_enable,
  output logic                  trellis_clear,
  output logic [3:0][3:0][3:0]  step_branch,
  output logic [3:0][3:0][4:0]  step_branch_difference,
  output logic                  step_dummy,
  output logic [1:0]            step_modes,
  output logic                  step_frame_error,
  output logic                  step_clear_metrics,
  output logic                  event_frame_in,
  output logic                  event_framing_error,
  output logic                  event_frame_abandoned,
  output logic                  abandon
);

  localparam logic [7:0] NEUTRAL_SYMBOLS = 8'h23;
  localparam int         FLUSH_STEPS     = 320;

  typedef enum logic [1:0] {FLUSH_IDLE, FLUSH_DRAIN, FLUSH_DUMMY, FLUSH_RESTART} flush_state_t;

  // Beat buffer
  logic [1:0][63:0] beat_data;
  logic [1:0]       beat_fill;
  logic [1:0]       beat_error;
  logic             beat_head;
  logic             beat_tail;
  logic [1:0]       beat_count;
  logic [1:0]       beat_count_next;
  logic             push;
  logic             pop;
  logic             pull;
  logic [63:0]      incoming_data;
  logic             incoming_fill;
  logic             incoming_error;
  logic             incoming_start;

  // Input framing
  logic             accept;
  logic [9:0]       beat_index;
  logic             discard;
  logic             fill_hold;
  logic             fill_hold_next;
  logic             beat_last;
  logic             tlast_early;
  logic             tlast_missing;
  logic             keep;
  logic             cut;

  // Step source
  flush_state_t     flush_state;
  flush_state_t     flush_state_next;
  logic [12:0]      step_in_frame;
  logic             fill;
  logic             frame_error;
  logic [1:0]       modes;
  logic [8:0]       dummy_count;
  logic [1:0]       frames_open;
  logic             source_fill;
  logic             source_dummy;
  logic             source_beat;
  logic             available;
  logic             consume;
  logic             load_step;
  logic             step_valid;
  logic             step_valid_next;
  logic             restart;
  logic [5:0]       symbols;
  logic             symbols_error;
  logic [1:0]       symbols_modes;
  logic [3:0][3:0]  branch;
  logic [3:0][4:0]  branch_difference;

  // Abandonment
  logic             port_reset_delayed;
  logic             abandon_second;
  logic [1:0]       frames_open_now;

  // Input framing
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign beat_last     = s_axis_tlast | (beat_index == 10'd1023);
  assign tlast_early   = s_axis_tlast & (beat_index != 10'd1023);
  assign tlast_missing = ~s_axis_tlast & (beat_index == 10'd1023);
  assign keep          = accept & ~discard;

  // A flush in mid-frame ends the frame there, as an early tlast would.
  assign cut = (flush_state == FLUSH_DRAIN) & ~push & (beat_count == 2'd0) & ~fill & (step_in_frame != 13'd0);

  always_ff @(posedge clock) begin
    if (reset || restart) begin
      beat_index <= '0;
      discard    <= 1'b0;
    end else if (cut) begin
      beat_index <= '0;
    end else if (accept) begin
      if (discard) begin
        discard <= ~s_axis_tlast;
      end else begin
        beat_index <= beat_last ? 10'd0 : beat_index + 10'd1;
        discard    <= tlast_missing;
      end
    end
  end

  // Input register
  // The port's valid fans out to the whole buffer, so we take every beat
  // into a register first and push it on the next cycle.
  always_ff @(posedge clock) begin
    if (reset || restart)
      push <= 1'b0;
    else
      push <= keep;
  end

  always_ff @(posedge clock) begin
    incoming_data  <= s_axis_tdata;
    incoming_fill  <= tlast_early;
    incoming_error <= tlast_early | tlast_missing;
    incoming_start <= (beat_index == 10'd0);
  end

  // Beat buffer
  assign pull            = load_step & source_beat;
  assign pop             = pull & (step_in_frame[2:0] == 3'd7);
  assign beat_count_next = beat_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_head  <= 1'b0;
      beat_tail  <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
      if (push)
        beat_tail <= ~beat_tail;
      if (pop)
        beat_head <= ~beat_head;
    end
  end

  // The head beat shifts down a byte for each step taken from it, so the
  // step's symbols are always in its low byte.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && beat_tail == 1'(entry))
        beat_data[entry] <= incoming_data;
      else if (pull && beat_head == 1'(entry))
        beat_data[entry] <= {8'h00, beat_data[entry][63:8]};
    end
    if (push) begin
      beat_fill[beat_tail]  <= incoming_fill;
      beat_error[beat_tail] <= incoming_error;
    end
  end

  // Step source
  assign source_fill  = fill;
  assign source_dummy = ~fill & (flush_state == FLUSH_DUMMY);
  assign source_beat  = ~fill & (flush_state != FLUSH_DUMMY) & (beat_count != 2'd0);
  assign available    = source_fill | source_dummy | source_beat;
  assign consume      = trellis_enable & ~trellis_clear;
  assign load_step    = available & (~step_valid | consume) & ~restart;

  assign symbols       = source_beat ? beat_data[beat_head][5:0] : NEUTRAL_SYMBOLS[5:0];
  assign symbols_error = ((step_in_frame != 13'd0) & frame_error) | source_fill
                       | (source_beat & beat_error[beat_head]);
  assign symbols_modes = (step_in_frame == 13'd0) ? frame_modes : modes;

  lf_branch_metric u_branch_metric (
    .symbols           (symbols),
    .branch            (branch),
    .branch_difference (branch_difference)
  );

  always_ff @(posedge clock) begin
    if (reset || restart) begin
      step_valid    <= 1'b0;
      step_in_frame <= '0;
      fill          <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      if (load_step) begin
        step_valid    <= 1'b1;
        step_in_frame <= step_in_frame + 13'd1;
        frame_error   <= symbols_error;
      end else if (consume) begin
        step_valid <= 1'b0;
      end
      if (cut)
        fill <= 1'b1;
      else if (pop && beat_fill[beat_head])
        fill <= 1'b1;
      else if (load_step && source_fill && step_in_frame == 13'd8191)
        fill <= 1'b0;
    end
  end

  // The branch registers are kept in four copies, one for each quarter of the
  // ACS array, to keep their fan-out off the ACS recursion. A frame that lost
  // its tlast clears the metrics after its last step, because the beats
  // discarded after it leave the encoder state at the next frame unknown.
  always_ff @(posedge clock) begin
    if (load_step) begin
      step_branch            <= {4{branch}};
      step_branch_difference <= {4{branch_difference}};
      step_dummy             <= source_dummy;
      step_modes             <= symbols_modes;
      step_frame_error       <= symbols_error;
      step_clear_metrics     <= source_beat & beat_error[beat_head] & (step_in_frame == 13'd8191);
      modes                  <= symbols_modes;
    end
  end

  // Frames in flight
  // Open until the last entry is logged, the edge on which the frame store
  // starts to count the frame as complete.
  always_ff @(posedge clock) begin
    if (reset)
      frames_open <= '0;
    else
      frames_open <= frames_open + {1'b0, push & incoming_start} - {1'b0, frame_logged};
  end

  // Flush
  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_IDLE:
        if (flush_request)
          flush_state_next = FLUSH_DRAIN;
      FLUSH_DRAIN:
        if (!push && beat_count == 2'd0 && !fill && step_in_frame == 13'd0)
          flush_state_next = FLUSH_DUMMY;
      FLUSH_DUMMY:
        if (dummy_count >= 9'(FLUSH_STEPS) && frames_open == 2'd0)
          flush_state_next = FLUSH_RESTART;
      FLUSH_RESTART:
        flush_state_next = FLUSH_IDLE;
      default:
        flush_state_next = FLUSH_IDLE;
    endcase
  end

  assign restart = (flush_state == FLUSH_RESTART);

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
      flush_busy  <= 1'b0;
      dummy_count <= '0;
    end else begin
      flush_state <= flush_state_next;
      flush_busy  <= (flush_state_next != FLUSH_IDLE) | restart;
      if (flush_state != FLUSH_DUMMY)
        dummy_count <= '0;
      else if (consume && step_dummy && dummy_count < 9'(FLUSH_STEPS))
        dummy_count <= dummy_count + 9'd1;
    end
  end

  // Ready
  // Closed by port_reset, a flush, a fill in progress, or a full buffer; the
  // beat in the input register counts as buffered.
  assign fill_hold_next = (fill_hold & ~(load_step & source_fill & (step_in_frame == 13'd8191)))
                        | (keep & tlast_early);

  always_ff @(posedge clock) begin
    if (reset || restart)
      fill_hold <= 1'b0;
    else
      fill_hold <= fill_hold_next;
  end

  always_ff @(posedge clock) begin
    if (reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ~port_reset & (flush_state_next == FLUSH_IDLE) & ~restart & ~fill_hold_next
                     & ((beat_count_next + {1'b0, keep}) <= 2'd1);
  end

  // Gated clock enable and trellis clear
  assign step_valid_next = load_step | (step_valid & ~consume);

  always_ff @(posedge clock) begin
    trellis_enable <= reset | restart | (step_valid_next & ~stall);
    trellis_clear  <= reset | restart;
  end

  // Counter events
  always_ff @(posedge clock) begin
    if (reset) begin
      event_frame_in      <= 1'b0;
      event_framing_error <= 1'b0;
    end else begin
      event_frame_in      <= (keep & beat_last) | cut;
      event_framing_error <= (keep & (tlast_early | tlast_missing)) | cut;
    end
  end

  // Frames lost to a datapath reset
  // port_reset leads reset by one cycle, so we count the trellis's frames in
  // that cycle and, for a second frame, in the next. Ready is still high in
  // that cycle, so a first beat taken then counts as well. The trellis drops
  // an end of fill in that cycle, so a frame it would complete stays ours.
  always_ff @(posedge clock)
    port_reset_delayed <= port_reset;

  assign abandon         = port_reset & ~port_reset_delayed;
  assign frames_open_now = frames_open + {1'b0, push & incoming_start} + {1'b0, keep & (beat_index == 10'd0)};

  always_ff @(posedge clock) begin
    if (reset)
      abandon_second <= 1'b0;
    else
      abandon_second <= abandon & (frames_open_now == 2'd2);
  end

  assign event_frame_abandoned = (abandon & (frames_open_now != 2'd0)) | abandon_second;

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) consume |-> step_valid)
    else $error("trellis advanced without a step");
  assert property (@(posedge clock) disable iff (reset !== 1'b0) push |-> (beat_count != 2'd2))
    else $error("beat buffer overflow");

endmodule
