// Limpkin-FEC concatenated Viterbi and Reed-Solomon decoder
module limpkin_fec #(
  parameter int GF_MULTIPLIERS = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_port_reset;
  logic core_reset;
  logic lite_port_reset;
  logic lite_reset;

  // Register outputs
  logic [2:0]        control;
  logic              flush_request;
  logic              clear_request;
  logic [11:0][31:0] counter_values;

  // BIST
  logic       bist_request;
  logic       bist_acknowledge;
  logic       bist_port_hold;
  logic       offline;
  logic       bist_select;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic [4:0] trellis_bist_fail;
  logic [4:0] rs_bist_fail;
  logic       bist_done;
  logic       bist_running;
  logic       bist_failed;
  logic [9:0] bist_fail_flags;
  logic [3:0] bist_first_index;
  logic [7:0] bist_first_address;

  // Datapath resets
  logic datapath_port_reset;
  logic datapath_reset;

  // Frame buffer and alternative fill
  logic          fb_ready;
  logic          fb_write;
  logic [7:0]    fb_address;
  logic [31:0]   fb_write_data;
  logic          fb_done;
  logic          fb_drop;
  logic [1023:0] fb_syndromes;
  logic          fb_frame_error;
  logic [1:0]    fb_modes;
  logic          alt_ready;
  logic          alt_write;
  logic [7:0]    alt_address;
  logic [63:0]   alt_write_data;
  logic          alt_done;
  logic          alt_drop;
  logic          flush_busy;

  // Counter events
  logic       event_frame_in;
  logic       event_framing_error;
  logic       event_marker_error;
  logic       event_trace_dropped;
  logic       trellis_frame_abandoned;
  logic       event_frame_out;
  logic [2:0] event_cw_corrected;
  logic [2:0] event_cw_rescued;
  logic [2:0] event_cw_failed;
  logic [5:0] event_bytes_corrected;
  logic       event_retry_check;
  logic       event_retry_deadline;
  logic       rs_frame_abandoned;
  logic [3:0] revision;

  // Reset synchronizers
  lf_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_reset)
  );

  lf_reset_sync u_lite_reset (
    .clock       (lite_clk),
    .reset_n     (lite_rst_n),
    .test_mode   (test_mode),
    .port_reset  (lite_port_reset),
    .logic_reset (lite_reset)
  );

  // BIST holds the input port and resets the datapath in the same order as a core reset
  assign datapath_port_reset = core_port_reset | bist_port_hold;
  assign datapath_reset      = core_reset | offline;

  // Trellis
  lf_trellis u_trellis (
    .core_clk              (core_clk),
    .reset                 (datapath_reset),
    .port_reset            (datapath_port_reset),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tready         (s_axis_tready),
    .frame_modes           (control[1:0]),
    .flush_request         (flush_request),
    .flush_busy            (flush_busy),
    .fb_ready              (fb_ready),
    .fb_write              (fb_write),
    .fb_address            (fb_address),
    .fb_write_data         (fb_write_data),
    .fb_done               (fb_done),
    .fb_drop               (fb_drop),
    .fb_syndromes          (fb_syndromes),
    .fb_frame_error        (fb_frame_error),
    .fb_modes              (fb_modes),
    .alt_ready             (alt_ready),
    .alt_write             (alt_write),
    .alt_address           (alt_address),
    .alt_write_data        (alt_write_data),
    .alt_done              (alt_done),
    .alt_drop              (alt_drop),
    .event_frame_in        (event_frame_in),
    .event_framing_error   (event_framing_error),
    .event_marker_error    (event_marker_error),
    .event_trace_dropped   (event_trace_dropped),
    .event_frame_abandoned (trellis_frame_abandoned),
    .bist_select           (bist_select),
    .bist_ce               (bist_ce),
    .bist_we               (bist_we),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (trellis_bist_fail)
  );

  // Frame store, Reed-Solomon decoder, retry and egress
  lf_rs_path #(
    .GF_MULTIPLIERS (GF_MULTIPLIERS)
  ) u_rs (
    .core_clk              (core_clk),
    .reset                 (datapath_reset),
    .port_reset            (core_port_reset),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .offline               (offline),
    .fb_ready              (fb_ready),
    .fb_write              (fb_write),
    .fb_address            (fb_address),
    .fb_write_data         (fb_write_data),
    .fb_done               (fb_done),
    .fb_drop               (fb_drop),
    .fb_syndromes          (fb_syndromes),
    .fb_frame_error        (fb_frame_error),
    .fb_modes              (fb_modes),
    .alt_ready             (alt_ready),
    .alt_write             (alt_write),
    .alt_address           (alt_address),
    .alt_write_data        (alt_write_data),
    .alt_done              (alt_done),
    .alt_drop              (alt_drop),
    .retry_enable          (control[2]),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tready         (m_axis_tready),
    .event_frame_out       (event_frame_out),
    .event_cw_corrected    (event_cw_corrected),
    .event_cw_rescued      (event_cw_rescued),
    .event_cw_failed       (event_cw_failed),
    .event_bytes_corrected (event_bytes_corrected),
    .event_retry_check     (event_retry_check),
    .event_retry_deadline  (event_retry_deadline),
    .event_frame_abandoned (rs_frame_abandoned),
    .bist_select           (bist_select),
    .bist_ce               (bist_ce),
    .bist_we               (bist_we),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (rs_bist_fail)
  );

  // Registers
  lf_regs #(
    .GF_MULTIPLIERS (GF_MULTIPLIERS)
  ) u_regs (
    .lite_clk        (lite_clk),
    .lite_port_reset (lite_port_reset),
    .lite_reset      (lite_reset),
    .core_clk        (core_clk),
    .core_port_reset (core_port_reset),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .control         (control),
    .flush_request   (flush_request),
    .clear_request   (clear_request),
    .bist_hold       (bist_port_hold),
    .flush_busy      (flush_busy),
    .offline         (offline),
    .revision        (revision),
    .counter_values  (counter_values)
  );

  lf_counters u_counters (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .clear                 (clear_request),
    .event_frame_in        (event_frame_in),
    .event_frame_out       (event_frame_out),
    .event_framing_error   (event_framing_error),
    .event_marker_error    (event_marker_error),
    .event_cw_corrected    (event_cw_corrected),
    .event_cw_rescued      (event_cw_rescued),
    .event_cw_failed       (event_cw_failed),
    .event_bytes_corrected (event_bytes_corrected),
    .event_retry_check     (event_retry_check),
    .event_retry_deadline  (event_retry_deadline),
    .event_trace_dropped   (event_trace_dropped),
    .event_frame_abandoned ({rs_frame_abandoned, trellis_frame_abandoned}),
    .counter_values        (counter_values)
  );

  // Test access port and memory BIST
  lf_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .bist_done          (bist_done),
    .bist_running       (bist_running),
    .bist_failed        (bist_failed),
    .bist_fail_flags    (bist_fail_flags),
    .bist_first_index   (bist_first_index),
    .bist_first_address (bist_first_address),
    .revision           (revision)
  );

  lf_bist u_bist (
    .clock             (core_clk),
    .reset             (core_reset),
    .start_request     (bist_request),
    .start_acknowledge (bist_acknowledge),
    .port_hold         (bist_port_hold),
    .offline           (offline),
    .bist_select       (bist_select),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_fail         ({rs_bist_fail, trellis_bist_fail}),
    .done              (bist_done),
    .running           (bist_running),
    .failed            (bist_failed),
    .fail_flags        (bist_fail_flags),
    .first_index       (bist_first_index),
    .first_address     (bist_first_address)
  );

  // Scan chains are stitched in layout
  assign scan_out = 16'h0000;

endmodule
