// Viterbi half of the datapath: ingress, branch metrics, the ACS array with
// trace-forward, five survivor banks, the decode and competitor tracers, the
// byte packer with syndromes, and the alternative logger. Everything after
// the ingress runs on one gated clock, one trellis step an edge, so the
// block schedule is counted in trellis steps and a stall freezes it whole.
// Pulses toward the frame store are shown only on edges where the trellis
// advances, so each is seen once however long the stall.
module lf_trellis (
  input  logic            core_clk,
  input  logic            reset,
  input  logic            port_reset,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  output logic            s_axis_tready,
  input  logic [1:0]      frame_modes,
  input  logic            flush_request,
  output logic            flush_busy,
  input  logic            fb_ready,
  output logic            fb_write,
  output logic [7:0]      fb_address,
  output logic [31:0]     fb_write_data,
  output logic            fb_done,
  output logic            fb_drop,
  output logic [1023:0]   fb_syndromes,
  output logic            fb_frame_error,
  output logic [1:0]      fb_modes,
  input  logic            alt_ready,
  output logic            alt_write,
  output logic [7:0]      alt_address,
  output logic [63:0]     alt_write_data,
  output logic            alt_done,
  output logic            alt_drop,
  output logic            event_frame_in,
  output logic            event_framing_error,
  output logic            event_marker_error,
  output logic            event_trace_dropped,
  output logic            event_frame_abandoned,
  input  logic            bist_select,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_address,
  input  logic            bist_data,
  input  logic            bist_compare,
  input  logic            bist_expect,
  output logic [4:0]      bist_fail
);

  // Clocking
  logic                  trellis_clock;
  logic                  trellis_enable;
  logic                  trellis_clear;
  logic                  advance;
  logic                  stall;
  logic                  abandon;

  // Steps
  logic [3:0][3:0][3:0]  step_branch;
  logic [3:0][3:0][4:0]  step_branch_difference;
  logic                  step_dummy;
  logic [1:0]            step_modes;
  logic                  step_frame_error;
  logic                  step_clear_metrics;
  logic                  metric_clear;

  // Schedule
  logic                  first_step;
  logic [5:0]            next_slot;
  logic [2:0]            next_bank;
  logic [5:0]            slot;
  logic [2:0]            write_bank;
  logic                  write_valid;
  logic                  decode_real;
  logic [6:0]            decode_block;
  logic [10:0]           competitor_tag;
  logic                  logger_real;
  logic [6:0]            logger_block;

  // ACS and survivors
  logic [63:0]           decision;
  logic [63:0][2:0]      margin;
  logic [5:0]            start_state;
  logic                  decode_read;
  logic [2:0]            decode_bank;
  logic [5:0]            decode_address;
  logic [255:0]          decode_data;
  logic                  competitor_read;
  logic [2:0]            competitor_bank;
  logic [5:0]            competitor_address;
  logic [63:0]           competitor_data;

  // Points and traces
  logic [68:0]           survivor_bits;
  logic [68:0]           previous_bits;
  logic [1:0]            point_found;
  logic [1:0][5:0]       point_column;
  logic [1:0][2:0]       point_margin;
  logic [1:0][5:0]       point_competitor;
  logic [1:0]            result_found;
  logic [1:0]            result_merged;
  logic [1:0][29:0]      result_mask;
  logic [1:0][5:0]       result_column;
  logic [1:0][2:0]       result_margin;

  // Outputs before the advance qualifier
  logic                  need_buffer;
  logic                  need_store;
  logic                  packer_write;
  logic                  packer_done;
  logic                  packer_marker_error;
  logic                  logger_write;
  logic                  logger_done;
  logic                  tracer_dropped;
  logic                  syndrome_valid;
  logic [7:0]            syndrome_byte;
  logic                  syndrome_first;
  logic                  syndrome_dual_basis;
  logic                  syndrome_capture;

  // Ingress
  lf_ingress u_ingress (
    .clock                  (core_clk),
    .reset                  (reset),
    .port_reset             (port_reset),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tready          (s_axis_tready),
    .frame_modes            (frame_modes),
    .flush_request          (flush_request),
    .flush_busy             (flush_busy),
    .stall                  (stall),
    .frame_logged           (alt_done),
    .trellis_enable         (trellis_enable),
    .trellis_clear          (trellis_clear),
    .step_branch            (step_branch),
    .step_branch_difference (step_branch_difference),
    .step_dummy             (step_dummy),
    .step_modes             (step_modes),
    .step_frame_error       (step_frame_error),
    .step_clear_metrics     (step_clear_metrics),
    .event_frame_in         (event_frame_in),
    .event_framing_error    (event_framing_error),
    .event_frame_abandoned  (event_frame_abandoned),
    .abandon                (abandon)
  );

  // Trellis clock gate
  lf_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (trellis_enable),
    .test_enable (scan_en),
    .gated_clock (trellis_clock)
  );

  assign advance = trellis_enable & ~trellis_clear;
  assign stall   = (need_buffer & ~fb_ready) | (need_store & ~alt_ready);

  // Block schedule
  lf_block_sequencer u_sequencer (
    .clock            (trellis_clock),
    .clear            (trellis_clear),
    .step_dummy       (step_dummy),
    .step_modes       (step_modes),
    .step_frame_error (step_frame_error),
    .first_step       (first_step),
    .next_slot        (next_slot),
    .next_bank        (next_bank),
    .slot             (slot),
    .write_bank       (write_bank),
    .write_valid      (write_valid),
    .decode_real      (decode_real),
    .decode_block     (decode_block),
    .competitor_tag   (competitor_tag),
    .logger_real      (logger_real),
    .logger_block     (logger_block)
  );

  // Add-compare-select
  // The metric clear selects zero for the registers as a restart does, so
  // the recursion itself gains no logic.
  assign metric_clear = trellis_clear | step_clear_metrics;

  lf_acs_array u_acs (
    .clock             (trellis_clock),
    .clear             (metric_clear),
    .branch            (step_branch),
    .branch_difference (step_branch_difference),
    .decision          (decision),
    .margin            (margin)
  );

  lf_trace_forward u_trace_forward (
    .clock       (trellis_clock),
    .clear       (trellis_clear),
    .first_step  (first_step),
    .decision    (decision),
    .start_state (start_state)
  );

  // Survivor banks
  lf_survivor_banks u_survivor (
    .clock              (core_clk),
    .trellis_clock      (trellis_clock),
    .clear              (trellis_clear),
    .advance            (advance),
    .test_mode          (test_mode),
    .decision           (decision),
    .margin             (margin),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (slot),
    .decode_read        (decode_read),
    .decode_bank        (decode_bank),
    .decode_address     (decode_address),
    .decode_data        (decode_data),
    .competitor_read    (competitor_read),
    .competitor_bank    (competitor_bank),
    .competitor_address (competitor_address),
    .competitor_data    (competitor_data),
    .bist_select        (bist_select),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_fail          (bist_fail)
  );

  // Tracers
  lf_decode_tracer u_decode (
    .clock            (trellis_clock),
    .clear            (trellis_clear),
    .first_step       (first_step),
    .slot             (slot),
    .next_slot        (next_slot),
    .next_bank        (next_bank),
    .start_state      (start_state),
    .block_real       (decode_real),
    .block_index      (decode_block),
    .column_data      (decode_data),
    .read             (decode_read),
    .read_bank        (decode_bank),
    .read_address     (decode_address),
    .survivor_bits    (survivor_bits),
    .previous_bits    (previous_bits),
    .point_found      (point_found),
    .point_column     (point_column),
    .point_margin     (point_margin),
    .point_competitor (point_competitor)
  );

  lf_competitor_tracer u_competitor (
    .clock               (trellis_clock),
    .clear               (trellis_clear),
    .first_step          (first_step),
    .next_slot           (next_slot),
    .next_bank           (next_bank),
    .point_found         (point_found),
    .point_column        (point_column),
    .point_margin        (point_margin),
    .point_competitor    (point_competitor),
    .survivor_bits       (survivor_bits),
    .previous_bits       (previous_bits),
    .column_data         (competitor_data),
    .read                (competitor_read),
    .read_bank           (competitor_bank),
    .read_address        (competitor_address),
    .result_found        (result_found),
    .result_merged       (result_merged),
    .result_mask         (result_mask),
    .result_column       (result_column),
    .result_margin       (result_margin),
    .event_trace_dropped (tracer_dropped)
  );

  // Byte packing and syndromes
  lf_byte_packer u_packer (
    .clock               (trellis_clock),
    .clear               (trellis_clear),
    .first_step          (first_step),
    .next_slot           (next_slot),
    .block_tag           (competitor_tag),
    .block_bits          (survivor_bits[68:5]),
    .need_buffer         (need_buffer),
    .fb_write            (packer_write),
    .fb_address          (fb_address),
    .fb_write_data       (fb_write_data),
    .fb_done             (packer_done),
    .fb_frame_error      (fb_frame_error),
    .fb_modes            (fb_modes),
    .syndrome_valid      (syndrome_valid),
    .syndrome_byte       (syndrome_byte),
    .syndrome_first      (syndrome_first),
    .syndrome_dual_basis (syndrome_dual_basis),
    .syndrome_capture    (syndrome_capture),
    .event_marker_error  (packer_marker_error)
  );

  lf_syndrome u_syndrome (
    .clock       (trellis_clock),
    .byte_valid  (syndrome_valid),
    .byte_value  (syndrome_byte),
    .first_round (syndrome_first),
    .dual_basis  (syndrome_dual_basis),
    .capture     (syndrome_capture),
    .syndromes   (fb_syndromes)
  );

  // Alternative entries
  lf_alt_logger u_logger (
    .clock          (trellis_clock),
    .clear          (trellis_clear),
    .first_step     (first_step),
    .next_slot      (next_slot),
    .block_real     (logger_real),
    .block_index    (logger_block),
    .result_found   (result_found),
    .result_merged  (result_merged),
    .result_mask    (result_mask),
    .result_column  (result_column),
    .result_margin  (result_margin),
    .need_store     (need_store),
    .alt_write      (logger_write),
    .alt_address    (alt_address),
    .alt_write_data (alt_write_data),
    .alt_done       (logger_done)
  );

  // Pulses on advancing edges only
  // A drop wins over the end of a fill in the same cycle, so a frame is
  // either counted here or complete in the frame store, never both.
  assign fb_write            = packer_write & advance;
  assign fb_done             = packer_done & advance & ~abandon;
  assign alt_write           = logger_write & advance;
  assign alt_done            = logger_done & advance & ~abandon;
  assign event_marker_error  = packer_marker_error & advance;
  assign event_trace_dropped = tracer_dropped & advance;

  // A datapath reset drops the partly filled buffer and store
  assign fb_drop  = abandon;
  assign alt_drop = abandon;

  // Hand-over checks
  assert property (@(posedge core_clk) disable iff (reset !== 1'b0) fb_write |-> fb_ready)
    else $error("frame buffer written while none is assigned");
  assert property (@(posedge core_clk) disable iff (reset !== 1'b0) alt_write |-> alt_ready)
    else $error("alternative store written while none is assigned");

endmodule
