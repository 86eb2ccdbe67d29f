`timescale 1ns/1ps
// Top-level bench of limpkin_fec; the run is chosen with +test=NAME
module limpkin_fec_tb;

  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CONFIG   = 12'h004;
  localparam logic [11:0] CONTROL  = 12'h008;
  localparam logic [11:0] COMMAND  = 12'h00C;
  localparam logic [11:0] STATUS   = 12'h010;
  localparam logic [11:0] COUNTERS = 12'h040;

  localparam logic [31:0] ID_VALUE      = 32'h4C46_4543;
  localparam logic [31:0] IDCODE_VALUE  = 32'h24C4_6001;
  localparam logic [31:0] CONFIG_VALUE  = 32'h0000_0210;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0007;

  localparam logic [31:0] FLUSH = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;

  localparam int FLUSH_BUSY = 0;
  localparam int OFFLINE    = 1;
  localparam int CORE_RESET = 2;

  localparam int FRAMES_IN        = 0;
  localparam int FRAMES_OUT       = 1;
  localparam int RETRY_CHECKS     = 8;
  localparam int RETRY_DEADLINE   = 9;
  localparam int FRAMES_ABANDONED = 11;

  localparam int FRAME_BEATS  = 1024;
  localparam int FRAME_CYCLES = 8192;
  localparam int BEAT_CYCLES  = 8;
  localparam int BIST_LENGTH  = 2560;

  // Peak power window, between the first beats of these output frames
  localparam int PEAK_FIRST_FRAME = 0;
  localparam int PEAK_LAST_FRAME  = 3;

  // Clocks, cycle counts and resets
  realtime period_ns = 0.941;
  realtime core_high;
  realtime core_low;
  logic    core_clk = 1'b0;
  logic    lite_clk = 1'b0;
  longint  core_cycle = 0;
  longint  lite_cycle = 0;
  logic    core_rst_n = 1'b1;
  logic    lite_rst_n = 1'b1;
  logic    rules_enable = 1'b0;

  // Ports
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Run settings
  string   test_name = "workload";
  string   cases_folder = "tests/cases";
  int      seed = 1;
  longint  watchdog_cycles = 200000;
  int      errors = 0;

  // Case contents
  logic [31:0] counter_expected [0:11];
  bit          counter_known [0:11];
  bit          counters_loaded = 0;
  logic [31:0] case_control = CONTROL_RESET;
  int          case_frames = 0;
  logic [31:0] counter_values [0:11];
  string       counter_names [0:11] = '{
    "FRAMES_IN", "FRAMES_OUT", "FRAMING_ERRORS", "MARKER_ERRORS", "CW_CORRECTED", "CW_RESCUED",
    "CW_FAILED", "BYTES_CORRECTED", "RETRY_CHECKS", "RETRY_DEADLINE", "TRACES_DROPPED",
    "FRAMES_ABANDONED"};

  // Register and TAP probes
  logic [11:0] unused_addresses [0:5] = '{12'h014, 12'h020, 12'h03C, 12'h070, 12'h100, 12'hFFC};
  logic [3:0]  bypass_codes [0:3] = '{4'b1111, 4'b0000, 4'b0010, 4'b1010};

  // Stuck bits for BIST: the alternative stores alone (64-bit words, 256 addresses), then the
  // survivor banks alone (256-bit words, 64 addresses)
  int          fault_addresses [0:1] = '{200, 37};
  int          fault_bits [0:1] = '{40, 100};
  bit          fault_values [0:1] = '{1'b1, 1'b0};
  logic [31:0] fault_status [0:1] = '{
    32'h1 | 32'h2 | (32'h3 << 8) | (32'd5 << 13) | (32'd200 << 17),
    32'h1 | 32'h2 | (32'h1F << 3) | (32'd0 << 13) | (32'd37 << 17)};

  // BIST window seen through STATUS.OFFLINE
  realtime offline_end = 0;

  limpkin_fec dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lf_tb_stream_source source (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (core_cycle),
    .tdata      (s_axis_tdata),
    .tvalid     (s_axis_tvalid),
    .tlast      (s_axis_tlast),
    .tready     (s_axis_tready)
  );

  lf_tb_stream_sink sink (
    .core_clk (core_clk),
    .cycle    (core_cycle),
    .tdata    (m_axis_tdata),
    .tvalid   (m_axis_tvalid),
    .tlast    (m_axis_tlast),
    .tuser    (m_axis_tuser),
    .tready   (m_axis_tready)
  );

  lf_tb_lite_master lite (
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n),
    .cycle      (lite_cycle),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  lf_tb_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  lf_tb_port_rules rules (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .enable         (rules_enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awready (s_axil_awready),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rready  (s_axil_rready)
  );

  // lite_clk is core_clk divided by two, rising edges aligned
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    core_high = $rtoi(period_ns * 500.0) / 1000.0;
    core_low  = period_ns - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      lite_clk = !lite_clk;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge lite_clk)
    lite_cycle <= lite_cycle + 1;

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish();
    end
  end

  function automatic logic [11:0] counter_address(input int number);
    return COUNTERS + 12'(4 * number);
  endfunction

  // Reporting
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at core cycle %0d: %s", test_name, core_cycle, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: expected 0x%08h got 0x%08h", what, expected, got));
  endtask

  task automatic finish();
    int total;

    total = errors + source.errors + sink.errors + lite.errors + tap.errors + rules.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Register access
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit dropped;

    lite.read(address, data, dropped);
    if (dropped)
      fail($sformatf("read of 0x%03h dropped", address));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    bit dropped;

    lite.write(address, data, strobe, dropped);
    if (dropped)
      fail($sformatf("write to 0x%03h dropped", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] data;

    register_read(address, data);
    if (mask == 32'hFFFF_FFFF && data !== expected)
      fail($sformatf("%s (0x%03h): expected 0x%08h got 0x%08h", name, address, expected, data));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) & 0x%08h: expected 0x%08h got 0x%08h",
                     name, address, mask, expected & mask, data & mask));
  endtask

  // CONFIG offered in the cycle after a read of address is taken, with that response still to come
  task automatic expect_config_behind(input logic [11:0] address, input logic [31:0] expected,
                                      input string name);
    logic [31:0] first;
    logic [31:0] second;
    bit          dropped;

    lite.read_behind(address, CONFIG, first, second, dropped);
    if (dropped) begin
      fail($sformatf("%s and CONFIG read back to back dropped", name));
      return;
    end
    expect_value({name, " ahead of CONFIG"}, first, expected);
    expect_value({"CONFIG read right behind ", name}, second, CONFIG_VALUE);
  endtask

  task automatic read_counters();
    for (int number = 0; number < 12; number++)
      register_read(counter_address(number), counter_values[number]);
  endtask

  task automatic check_counters(input string moment);
    if (!counters_loaded) begin
      fail("counters.hex was not loaded");
      return;
    end
    read_counters();
    for (int number = 0; number < 12; number++) begin
      if (counter_known[number] && counter_values[number] !== counter_expected[number])
        fail($sformatf("%s: COUNTER %0d %s expected %0d got %0d", moment, number,
                       counter_names[number], counter_expected[number], counter_values[number]));
    end
  endtask

  task automatic status_read(output logic [31:0] data);
    register_read(STATUS, data);
  endtask

  // Case files
  task automatic load_counters(input string path);
    int    handle;
    int    number;
    string line;
    string text;

    counters_loaded = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    number = 0;
    while (!$feof(handle) && number < 12) begin
      line = "";
      void'($fgets(line, handle));
      text = "";
      for (int position = 0; position < line.len(); position++)
        if (line[position] != " " && line[position] != "\n" && line[position] != "\r" && line[position] != "\t")
          text = {text, line.substr(position, position)};
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      counter_known[number] = 1;
      for (int position = 0; position < text.len(); position++)
        if (text[position] == "x" || text[position] == "X")
          counter_known[number] = 0;
      counter_expected[number] = '0;
      if (counter_known[number])
        void'($sscanf(text, "%h", counter_expected[number]));
      number++;
    end
    $fclose(handle);
    if (number != 12)
      fail($sformatf("%s holds %0d counters, expected 12", path, number));
    else
      counters_loaded = 1;
  endtask

  task automatic load_control(input string path);
    int          handle;
    logic [31:0] values [0:0];

    case_control = CONTROL_RESET;
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    $fclose(handle);
    values[0] = CONTROL_RESET;
    $readmemh(path, values);
    case_control = values[0];
  endtask

  task automatic load_case(input string name);
    string folder;

    folder = {cases_folder, "/", name};
    source.load({folder, "/input.hex"});
    sink.load({folder, "/expected.hex"});
    load_counters({folder, "/counters.hex"});
    load_control({folder, "/control.hex"});
    case_frames = 0;
    for (int index = 0; index < sink.length; index++)
      if (sink.beats[index][64])
        case_frames++;
    $display("case %s: %0d input beats, %0d output beats in %0d frames, CONTROL 0x%0h",
             name, source.length, sink.length, case_frames, case_control);
  endtask

  // Streams
  task automatic stream_start(input int spacing, input int gap_limit);
    @(negedge core_clk);
    source.spacing   = spacing;
    source.gap_limit = gap_limit;
    source.restart();
  endtask

  task automatic wait_input_done(input longint limit);
    longint start;

    start = core_cycle;
    while (!source.done()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("input stalled at beat %0d of %0d", source.position, source.length));
        return;
      end
    end
  endtask

  // FLUSH once the last input beat has been taken
  task automatic flush_after_input(input longint limit);
    wait_input_done(limit);
    register_write(COMMAND, FLUSH);
  endtask

  task automatic wait_output_done(input longint idle_limit);
    int     index;
    longint progress;

    index    = sink.index;
    progress = core_cycle;
    while (!sink.done()) begin
      @(posedge core_clk);
      if (sink.index != index) begin
        index    = sink.index;
        progress = core_cycle;
      end
      if (core_cycle - progress > idle_limit) begin
        fail($sformatf("output stopped at beat %0d of %0d (frame %0d)", sink.index, sink.length,
                       sink.frames_done));
        return;
      end
    end
  endtask

  // Returns once the first beat of an output frame has been taken
  task automatic wait_output_frame(input int frame);
    while (sink.frames_started <= frame)
      @(posedge core_clk);
  endtask

  // Retry after the flush is bounded only by the alternative store
  localparam longint OUTPUT_IDLE_LIMIT = 400000;

  task automatic play_case(input int spacing, input int gap_limit);
    if (case_control != CONTROL_RESET)
      register_write(CONTROL, case_control);
    sink.restart();
    stream_start(spacing, gap_limit);
    flush_after_input(longint'(source.length) * (spacing + gap_limit + 16) + 200000);
    wait_output_done(OUTPUT_IDLE_LIMIT);
    core_cycles(1000);
  endtask

  // Resets fall just after time 0, so that every simulator sees the edge
  task automatic reset_all();
    #(0.1);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    tap.trst_n = 1'b0;
    core_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    tap.reset(15.0);
    core_cycles(4);
    rules_enable = 1'b1;
    sink.enable  = 1;
  endtask

  // Runs
  task automatic run_case(input string name, input int spacing, input int gap_limit);
    load_case(name);
    watchdog_cycles = 120000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;
    play_case(spacing, gap_limit);
    check_counters("after the stream");
  endtask

  // Full rate: frames leave every 8,192 cycles while each keeps an uncorrectable codeword
  task automatic run_workload();
    logic [31:0] checks_snapshot;
    logic [31:0] deadline_first;
    logic [31:0] deadline_last;
    int          deadline_frames;
    int          steady_frames;
    int          spacing;
    longint      span;

    load_case("workload");
    watchdog_cycles = 120000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;
    if (case_frames < PEAK_LAST_FRAME + 3) begin
      fail($sformatf("the workload has %0d frames, at least %0d are needed", case_frames, PEAK_LAST_FRAME + 3));
      return;
    end

    // A driver identifies the block and its metal revision first
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE, "CONFIG");

    // A slower input is only for showing that the peak window's checks refuse it
    if ($value$plusargs("workload_spacing=%d", spacing) == 0)
      spacing = BEAT_CYCLES;

    // The last frame has no deadline, and the one before it waits for the flush to complete the
    // last frame, so frame_cycles uses the frames before those two. Retry checks are counted
    // over every frame that was stopped by a deadline.
    deadline_frames = case_frames - 1;
    steady_frames   = case_frames - 2;
    checks_snapshot = '0;
    deadline_first  = '0;
    deadline_last   = '0;
    fork
      play_case(spacing, 0);
      begin
        wait_output_frame(PEAK_FIRST_FRAME);
        register_read(counter_address(RETRY_DEADLINE), deadline_first);
        wait_output_frame(PEAK_LAST_FRAME);
        register_read(counter_address(RETRY_DEADLINE), deadline_last);
        wait_output_frame(deadline_frames - 1);
        register_read(counter_address(RETRY_CHECKS), checks_snapshot);
      end
    join
    check_counters("after the stream");

    span = sink.frame_end[steady_frames - 1] - sink.frame_end[0];
    $display("FIGURE frame_cycles %0.2f", real'(span) / (steady_frames - 1));
    $display("FIGURE retry_checks %0.2f", real'(checks_snapshot) / deadline_frames);
    for (int frame = 1; frame < case_frames; frame++)
      $display("output frame %0d left %0d cycles after the one before",
               frame, sink.frame_end[frame] - sink.frame_end[frame - 1]);
    $display("RETRY_CHECKS %0d when output frame %0d started, %0d at the end",
             checks_snapshot, deadline_frames - 1, counter_values[RETRY_CHECKS]);
    check_peak_window(deadline_first, deadline_last);
  endtask

  // Power is measured from the first beat of output frame 0 to that of output frame 3. In that
  // window the input must run at full rate and frames 1 to 3 must each be retried to its deadline.
  task automatic check_peak_window(input logic [31:0] deadline_first, input logic [31:0] deadline_last);
    longint window_from;
    longint window_to;
    longint gap;
    longint last_in_window;
    int     window_beats;
    int     misses;
    int     first_miss;

    if (sink.frames_started <= PEAK_LAST_FRAME) begin
      fail($sformatf("peak window: output frame %0d never started", PEAK_LAST_FRAME));
      return;
    end
    window_from = sink.frame_start[PEAK_FIRST_FRAME];
    window_to   = sink.frame_start[PEAK_LAST_FRAME];
    $display("FIGURE peak_from_ns %0.3f", sink.frame_start_time[PEAK_FIRST_FRAME]);
    $display("FIGURE peak_to_ns %0.3f", sink.frame_start_time[PEAK_LAST_FRAME]);
    $display("peak window: %0d cycles from output frame %0d to output frame %0d",
             window_to - window_from, PEAK_FIRST_FRAME, PEAK_LAST_FRAME);

    // Output frames one frame period apart
    for (int frame = PEAK_FIRST_FRAME + 1; frame <= PEAK_LAST_FRAME; frame++) begin
      gap = sink.frame_start[frame] - sink.frame_start[frame - 1];
      if (gap != FRAME_CYCLES)
        fail($sformatf("peak window: output frame %0d started %0d cycles after the one before, expected %0d",
                       frame, gap, FRAME_CYCLES));
    end

    // Every input beat in the window taken one beat period after the one before
    window_beats = 0;
    misses       = 0;
    first_miss   = -1;
    last_in_window  = window_from;
    for (int beat = 0; beat < source.taken; beat++) begin
      if (source.take_cycle[beat] < window_from || source.take_cycle[beat] > window_to)
        continue;
      window_beats++;
      last_in_window = source.take_cycle[beat];
      if (beat == 0 || source.take_cycle[beat] - source.take_cycle[beat - 1] != BEAT_CYCLES) begin
        if (misses == 0)
          first_miss = beat;
        misses++;
      end
    end
    if (window_beats == 0) begin
      fail("peak window: no input beat was taken in it");
    end else begin
      if (misses > 0)
        fail($sformatf("peak window: %0d of %0d input beats not taken %0d cycles after the one before, first beat %0d after %0d cycles",
                       misses, window_beats, BEAT_CYCLES, first_miss,
                       first_miss == 0 ? 0 : source.take_cycle[first_miss] - source.take_cycle[first_miss - 1]));
      if (window_to - last_in_window >= BEAT_CYCLES)
        fail($sformatf("peak window: input stopped %0d cycles before its end", window_to - last_in_window));
    end
    $display("peak window: %0d input beats, %0d off the %0d-cycle spacing", window_beats, misses, BEAT_CYCLES);

    // One deadline a frame
    $display("RETRY_DEADLINE %0d after the first beat of output frame %0d, %0d after that of output frame %0d",
             deadline_first, PEAK_FIRST_FRAME, deadline_last, PEAK_LAST_FRAME);
    if (deadline_last - deadline_first !== 32'(PEAK_LAST_FRAME - PEAK_FIRST_FRAME))
      fail($sformatf("peak window: RETRY_DEADLINE rose by %0d from output frame %0d to output frame %0d, expected %0d",
                     deadline_last - deadline_first, PEAK_FIRST_FRAME, PEAK_LAST_FRAME,
                     PEAK_LAST_FRAME - PEAK_FIRST_FRAME));
  endtask

  // Add a second case after the loaded one; counters add up where both are known
  task automatic append_case(input string name);
    logic [31:0] first_expected [0:11];
    bit          first_known [0:11];
    int          frames;

    first_expected = counter_expected;
    first_known    = counter_known;
    source.load({cases_folder, "/", name, "/input.hex"}, 1);
    sink.load({cases_folder, "/", name, "/expected.hex"}, 1);
    load_counters({cases_folder, "/", name, "/counters.hex"});
    for (int number = 0; number < 12; number++) begin
      counter_known[number]    = counter_known[number] && first_known[number];
      counter_expected[number] = counter_expected[number] + first_expected[number];
    end
    frames = 0;
    for (int index = 0; index < sink.length; index++)
      if (sink.beats[index][64])
        frames++;
    $display("case %s added: %0d input beats, %0d output beats in %0d frames in all",
             name, source.length, sink.length, frames);
    case_frames = frames;
  endtask

  // Random back-pressure and input gaps; one long hold fills the frame buffers and stops the input
  task automatic run_stalls();
    int first_beats;

    load_case("noisy");
    first_beats = source.length;
    append_case("noisy");
    watchdog_cycles = 300000 + longint'(case_frames) * 8192 * 4 + OUTPUT_IDLE_LIMIT;
    source.seed(seed);
    sink.seed(seed);
    sink.ready_mode    = sink.RANDOM;
    sink.ready_percent = 60;
    sink.pause_chance  = 3;
    sink.pause_limit   = 300;
    sink.restart();
    source.pause_at = first_beats;
    stream_start(4, 12);
    fork
      begin
        while (!(source.position == first_beats && !s_axis_tvalid))
          @(posedge core_clk);
        register_write(COMMAND, FLUSH);
        source.pause_at = -1;
        flush_after_input(longint'(source.length) * 24 + 200000);
        wait_output_done(OUTPUT_IDLE_LIMIT);
      end
      begin
        longint held_from;

        while (sink.frames_started < 1)
          @(posedge core_clk);
        sink.ready_mode = sink.HOLD;
        sink.ready_pulse = 0;
        held_from = core_cycle;
        while (source.wait_run < 2000 && core_cycle - held_from < 60000)
          @(posedge core_clk);
        if (source.wait_run < 2000)
          fail($sformatf("s_axis_tready did not stay low with m_axis held for %0d cycles",
                         core_cycle - held_from));
        else
          $display("input held off after m_axis was held for %0d cycles", core_cycle - held_from);
        sink.ready_mode = sink.RANDOM;
      end
    join
    core_cycles(1000);
    check_counters("after the streams");
  endtask

  task automatic run_flush();
    logic [31:0] data;
    bit          busy_seen;
    realtime     last_busy;

    load_case("clean");
    watchdog_cycles = 200000 + longint'(case_frames) * 8192 * 4 + 2 * OUTPUT_IDLE_LIMIT;

    // A flush with no frame in progress, and a second one while it is busy
    expect_register(STATUS, 32'h7, 32'h0, "STATUS when idle");
    register_write(COMMAND, FLUSH);
    busy_seen = 0;
    for (int poll = 0; poll < 2000; poll++) begin
      status_read(data);
      if (data[FLUSH_BUSY] && !busy_seen) begin
        busy_seen = 1;
        register_write(COMMAND, FLUSH);
      end
      if (busy_seen && !data[FLUSH_BUSY])
        break;
    end
    if (!busy_seen)
      fail("FLUSH_BUSY never seen after a FLUSH with no frame in progress");
    if (data[FLUSH_BUSY])
      fail("FLUSH_BUSY did not clear");
    for (int poll = 0; poll < 300; poll++) begin
      status_read(data);
      if (data[FLUSH_BUSY]) begin
        fail("a FLUSH written while a flush was busy was carried out");
        break;
      end
    end

    // First pass, ended by a flush
    play_case(8, 0);
    check_counters("after the first pass");

    // FLUSH and CLEAR together, with the next stream offered during the flush
    register_write(COMMAND, FLUSH | CLEAR);
    sink.restart();
    stream_start(8, 0);
    busy_seen = 0;
    last_busy = 0;
    for (int poll = 0; poll < 2000; poll++) begin
      status_read(data);
      if (data[FLUSH_BUSY]) begin
        busy_seen = 1;
        last_busy = lite.read_taken_time;
      end else if (busy_seen) begin
        break;
      end
    end
    if (!busy_seen)
      fail("FLUSH_BUSY never seen after FLUSH and CLEAR");
    if (source.taken > 0 && source.first_take_time <= last_busy)
      fail("s_axis took a beat while the flush was busy");
    flush_after_input(longint'(source.length) * 24 + 200000);
    wait_output_done(OUTPUT_IDLE_LIMIT);
    core_cycles(1000);
    check_counters("after the second pass, counters cleared before it");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] old_control;
    bit          aligned;

    load_case("clean");
    watchdog_cycles = 200000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;

    // Reset values
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE, "CONFIG");
    expect_register(CONTROL, 32'h7, CONTROL_RESET, "CONTROL after reset");
    expect_register(COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND");
    expect_register(STATUS, 32'h7, 32'h0, "STATUS after reset");
    for (int number = 0; number < 12; number++)
      expect_register(counter_address(number), 32'hFFFF_FFFF, 32'h0, counter_names[number]);
    foreach (unused_addresses[index])
      expect_register(unused_addresses[index], 32'hFFFF_FFFF, 32'h0, "unused address");

    // Writes to read-only and unused addresses are ignored
    register_write(ID, 32'h0);
    register_write(CONFIG, 32'h0);
    register_write(CONFIG, 32'hFFFF_FFFF);
    register_write(STATUS, 32'hFFFF_FFFF);
    register_write(counter_address(FRAMES_IN), 32'h1234_5678);
    foreach (unused_addresses[index])
      register_write(unused_addresses[index], 32'hFFFF_FFFF);
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE, "CONFIG after a write");
    expect_register(STATUS, 32'h7, 32'h0, "STATUS after a write");
    expect_register(counter_address(FRAMES_IN), 32'hFFFF_FFFF, 32'h0, "FRAMES_IN after a write");
    foreach (unused_addresses[index])
      expect_register(unused_addresses[index], 32'hFFFF_FFFF, 32'h0, "unused address after a write");

    // CONTROL honours wstrb
    register_write(CONTROL, 32'h0, 4'b0000);
    expect_register(CONTROL, 32'h7, 32'h7, "CONTROL after a write with no strobe");
    register_write(CONTROL, 32'h0, 4'b1110);
    expect_register(CONTROL, 32'h7, 32'h7, "CONTROL after a write to bytes 3:1");
    register_write(CONTROL, 32'h0, 4'b0001);
    expect_register(CONTROL, 32'h7, 32'h0, "CONTROL after a write to byte 0");
    register_write(CONTROL, 32'h5, 4'b0001);
    expect_register(CONTROL, 32'h7, 32'h5, "CONTROL after writing 5");

    // Write and read of CONTROL in one cycle: the read returns the old value
    fork
      register_write(CONTROL, 32'h2);
      register_read(CONTROL, old_control);
    join
    if (lite.write_taken != lite.read_taken)
      fail($sformatf("write taken at lite cycle %0d and read at %0d, offered together",
                     lite.write_taken, lite.read_taken));
    expect_value("CONTROL read in the cycle it is written", old_control & 32'h7, 32'h5);
    expect_register(CONTROL, 32'h7, 32'h2, "CONTROL read after the write");
    register_write(CONTROL, CONTROL_RESET);

    // COMMAND reads 0 after a write
    register_write(COMMAND, CLEAR);
    expect_register(COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND after CLEAR");

    // Stream, with FRAMES_OUT read in the cycle its first frame's last beat is taken
    sink.restart();
    sink.stop_at = sink.length > 0 ? 111 : -1;
    stream_start(8, 0);
    while (!(sink.index == 111 && m_axis_tvalid === 1'b1))
      @(posedge core_clk);
    register_read(counter_address(FRAMES_OUT), previous);
    sink.ready_mode = sink.HOLD;
    sink.ready_pulse = 0;
    sink.stop_at = -1;
    aligned = 0;
    for (int attempt = 0; attempt < 8 && !aligned; attempt++) begin
      fork
        register_read(counter_address(FRAMES_OUT), data);
        begin
          @(posedge lite_clk);
          @(negedge core_clk);
          if (s_axil_arready === 1'b1) begin
            sink.ready_pulse = 1;
            aligned = 1;
          end
          @(negedge core_clk);
          sink.ready_pulse = 0;
        end
      join
    end
    if (!aligned || sink.frames_done != 1 || sink.last_frame_time != lite.read_taken_time) begin
      fail("could not take the last beat of a frame in the cycle of a counter read");
    end else begin
      expect_value("FRAMES_OUT read in the cycle it increments", data, previous);
      expect_register(counter_address(FRAMES_OUT), 32'hFFFF_FFFF, previous + 1, "FRAMES_OUT read after");
    end
    sink.ready_mode = sink.ALWAYS;

    flush_after_input(longint'(source.length) * 24 + 200000);
    wait_output_done(OUTPUT_IDLE_LIMIT);
    core_cycles(1000);
    check_counters("after the stream");

    // CONFIG right behind a counter read and a CONTROL read
    register_write(CONTROL, 32'h5);
    expect_config_behind(counter_address(FRAMES_IN), counter_values[FRAMES_IN], "a FRAMES_IN read");
    expect_config_behind(CONTROL, 32'h5, "a CONTROL read");
    register_write(CONTROL, CONTROL_RESET);

    // Responses taken three cycles late
    lite.response_wait = 3;
    check_counters("with each read response held");
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID with the read response held");
    register_write(CONTROL, 32'h5);
    expect_register(CONTROL, 32'h7, 32'h5, "CONTROL written with the write response held");
    expect_config_behind(CONTROL, 32'h5, "a held CONTROL read");
    register_write(CONTROL, CONTROL_RESET);
    lite.response_wait = 0;

    // CLEAR zeroes every counter
    register_write(COMMAND, CLEAR);
    core_cycles(16);
    for (int number = 0; number < 12; number++)
      expect_register(counter_address(number), 32'hFFFF_FFFF, 32'h0,
                      {counter_names[number], " after CLEAR"});

    check_split_writes();
  endtask

  // Each reset alone in mid-traffic with a handshake pending
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] ignored;
    logic [31:0] idcode;
    longint      release_cycle;
    longint      release_lite;
    bit          read_dropped;
    bit          write_dropped;

    load_case("clean");
    watchdog_cycles = 300000 + longint'(case_frames) * 8192 * 3 + OUTPUT_IDLE_LIMIT;

    // Core reset while a beat waits on m_axis and one is offered on s_axis
    sink.restart();
    stream_start(8, 0);
    while (sink.index < 30)
      @(posedge core_clk);
    sink.ready_mode  = sink.HOLD;
    sink.ready_pulse = 0;
    register_write(CONTROL, 32'h0);
    do
      @(negedge core_clk);
    while (!(s_axis_tvalid && m_axis_tvalid));
    #(core_high / 2);
    core_rst_n = 1'b0;
    source.enable = 0;
    core_cycles(8);

    // Access during the core reset: taken, counters read 0, COMMAND dropped
    expect_register(STATUS, 32'(1) << CORE_RESET, 32'(1) << CORE_RESET, "STATUS.CORE_RESET in a core reset");
    expect_register(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE, "CONFIG in a core reset");
    for (int number = 0; number < 12; number++)
      expect_register(counter_address(number), 32'hFFFF_FFFF, 32'h0,
                      {counter_names[number], " in a core reset"});
    expect_register(CONTROL, 32'h7, 32'h0, "CONTROL kept through a core reset");
    register_write(COMMAND, FLUSH);
    register_write(CONTROL, CONTROL_RESET);
    sink.restart();
    sink.ready_mode = sink.ALWAYS;

    // A beat offered in the first cycle after release waits until the ports open on the fourth edge,
    // and a CONFIG read offered with it is taken on the next lite_clk edge, since the register port
    // stays open
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    release_lite  = lite_cycle;
    source.spacing   = 8;
    source.gap_limit = 0;
    source.restart();
    fork
      begin
        while (source.taken == 0 && core_cycle < release_cycle + 64)
          @(posedge core_clk);
      end
      begin
        register_read(CONFIG, data);
        expect_value("CONFIG read in the first cycle after core_rst_n rose", data, CONFIG_VALUE);
        if (lite.read_taken + 1 != release_lite + 2)
          fail($sformatf("CONFIG read offered in the first cycle after core_rst_n rose taken at lite edge %0d after release, expected 2",
                         lite.read_taken + 1 - release_lite));
      end
    join
    if (source.taken == 0)
      fail("no beat taken in 64 cycles after the core reset");
    else if (source.first_take + 1 != release_cycle + 5)
      fail($sformatf("beat offered in the first cycle after core_rst_n rose taken at edge %0d after release, expected 5",
                     source.first_take + 1 - release_cycle));
    for (int poll = 0; poll < 20; poll++)
      expect_register(STATUS, (32'(1) << FLUSH_BUSY) | (32'(1) << CORE_RESET), 32'h0,
                      "STATUS after the core reset with a dropped FLUSH");

    // Register reset in mid-frame, with a read and a write response pending
    while (source.position % FRAME_BEATS < 300)
      @(posedge core_clk);
    register_write(CONTROL, 32'h0);
    lite.hold_r = 1;
    lite.hold_b = 1;
    fork
      lite.read(CONTROL, ignored, read_dropped);
      lite.write(12'h020, 32'hFFFF_FFFF, 4'hF, write_dropped);
      begin
        while (!(s_axil_rvalid && s_axil_bvalid))
          @(posedge lite_clk);
        @(negedge lite_clk);
        #(core_high / 2);
        lite_rst_n = 1'b0;
      end
    join
    if (!read_dropped || !write_dropped)
      fail("a pending register access was not dropped by lite_rst_n");
    lite.hold_r = 0;
    lite.hold_b = 0;
    repeat (6) @(posedge lite_clk);
    @(negedge lite_clk);
    lite_rst_n = 1'b1;
    release_lite = lite_cycle;
    fork
      lite.read(CONTROL, data, read_dropped);
      lite.write(12'h020, 32'h0, 4'hF, write_dropped);
    join
    if (read_dropped || write_dropped)
      fail("an access after lite_rst_n was dropped");
    if (lite.read_taken + 1 != release_lite + 5 || lite.write_taken + 1 != release_lite + 5)
      fail($sformatf("read and write offered in the first cycle after lite_rst_n rose taken at edges %0d and %0d after release, expected 5",
                     lite.read_taken + 1 - release_lite, lite.write_taken + 1 - release_lite));
    expect_value("CONTROL after lite_rst_n", data & 32'h7, CONTROL_RESET);

    // TAP reset in mid-shift; tck pulses during the reset must not move the controller
    tap.step(1'b0);
    tap.shift_ir(tap.BIST_STATUS, ignored[3:0]);
    tap.step(1'b1);
    tap.step(1'b0);
    tap.step(1'b0);
    tap.shift(10, 32'h0, ignored);
    tap.trst_n = 1'b0;
    #(40.0);
    tap.step(1'b0);
    tap.step(1'b1);
    tap.step(1'b1);
    tap.step(1'b0);
    tap.step(1'b0);
    tap.shift(4, {28'd0, tap.BIST_START}, ignored);
    tap.step(1'b1);
    #(40.0);
    tap.trst_n = 1'b1;
    #(7.0);
    tap.step(1'b0);
    tap.shift_dr(32, 32'h0, idcode);
    expect_value("IDCODE from the first TCK cycle after trst_n in mid-shift", idcode, IDCODE_VALUE);

    flush_after_input(longint'(source.length) * 24 + 200000);
    wait_output_done(OUTPUT_IDLE_LIMIT);
    core_cycles(1000);
    check_counters("after the stream that followed the core reset");

    // A CLEAR taken on the first edge after lite_rst_n falls is still carried out, since the port
    // is open and the logic behind it is reset only from the fourth edge.
    fork
      lite.write(COMMAND, CLEAR, 4'hF, write_dropped);
      begin
        wait (s_axil_awvalid === 1'b1);
        @(negedge lite_clk);
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
          fail("the CLEAR before lite_rst_n was not offered to an open port");
        lite_rst_n = 1'b0;
      end
    join

    // A CONFIG read offered once the port has closed waits until it opens
    repeat (2) @(posedge lite_clk);
    lite.outside_reset = 1;
    fork
      lite.read(CONFIG, data, read_dropped);
      begin
        repeat (4) @(posedge lite_clk);
        @(negedge lite_clk);
        lite_rst_n = 1'b1;
        release_lite = lite_cycle;
      end
    join
    lite.outside_reset = 0;
    if (read_dropped)
      fail("a CONFIG read offered during lite_rst_n was dropped");
    else if (lite.read_taken + 1 != release_lite + 5)
      fail($sformatf("CONFIG read offered during lite_rst_n taken at edge %0d after release, expected 5",
                     lite.read_taken + 1 - release_lite));
    expect_value("CONFIG read offered during lite_rst_n", data, CONFIG_VALUE);
    repeat (6) @(posedge lite_clk);
    for (int number = 0; number < 12; number++)
      expect_register(counter_address(number), 32'hFFFF_FFFF, 32'h0,
                      {counter_names[number], " after a CLEAR taken as lite_rst_n fell"});

    // A CONFIG read offered in the first cycle after lite_rst_n rises
    @(negedge lite_clk);
    lite_rst_n = 1'b0;
    repeat (6) @(posedge lite_clk);
    @(negedge lite_clk);
    lite_rst_n = 1'b1;
    release_lite = lite_cycle;
    lite.read(CONFIG, data, read_dropped);
    if (read_dropped)
      fail("a CONFIG read after lite_rst_n was dropped");
    else if (lite.read_taken + 1 != release_lite + 5)
      fail($sformatf("CONFIG read offered in the first cycle after lite_rst_n rose taken at edge %0d after release, expected 5",
                     lite.read_taken + 1 - release_lite));
    expect_value("CONFIG read in the first cycle after lite_rst_n rose", data, CONFIG_VALUE);
  endtask

  // Poll STATUS until BIST has taken the datapath offline and released it
  task automatic wait_offline_window(input int limit);
    logic [31:0] data;
    bit          seen;
    logic        ready_sample;

    seen = 0;
    offline_end = 0;
    for (int poll = 0; poll < limit; poll++) begin
      status_read(data);
      if (data[OFFLINE]) begin
        if (seen && ready_sample !== 1'b0)
          fail("s_axis_tready high between two STATUS reads showing OFFLINE");
        seen = 1;
        ready_sample = s_axis_tready;
      end else if (seen) begin
        offline_end = lite.read_taken_time;
        return;
      end
    end
    if (!seen)
      fail("STATUS.OFFLINE never seen after a BIST start");
    else
      fail("STATUS.OFFLINE did not clear");
  endtask

  task automatic bist_start();
    logic [3:0]  captured;
    logic [31:0] ignored;

    tap.shift_ir(tap.BIST_START, captured);
    tap.shift_dr(1, 32'h1, ignored);
  endtask

  task automatic run_tap();
    logic [31:0] data;
    logic [31:0] config_data;
    logic [3:0]  captured;
    realtime     first_start;
    realtime     second_start;
    longint      bist_cycles;

    watchdog_cycles = 200000;

    // IDCODE from the first TCK cycle after trst_n, with tck stopped through the reset
    tap.reset(30.0);
    #(3.3);
    tap.step(1'b0);
    tap.shift_dr(32, 32'h0, data);
    expect_value("IDCODE from the first TCK cycle after trst_n", data, IDCODE_VALUE);

    // Instructions
    tap.read_register(tap.IDCODE, 32, data);
    expect_value("IDCODE instruction", data, IDCODE_VALUE);
    register_read(CONFIG, config_data);
    expect_value("CONFIG REVISION against the IDCODE version", 32'(config_data[11:8]), 32'(data[31:28]));
    foreach (bypass_codes[index]) begin
      tap.shift_ir(bypass_codes[index], captured);
      tap.shift_dr(9, 32'h0AD, data);
      expect_value($sformatf("BYPASS through code %b", bypass_codes[index]), data & 32'h1FF,
                   (32'h0AD << 1) & 32'h1FF);
    end
    tap.read_register(tap.BIST_STATUS, 32, data);
    expect_value("BIST_STATUS before any BIST", data, 32'h0);

    // BIST passing, a second start while it runs, and trst_n in the middle
    tap.shift_ir(tap.BIST_START, captured);
    tap.shift_dr_to_exit(1, 32'h1, data);
    fork
      wait_offline_window(3000);
      begin
        tap.update_from_exit();
        first_start = tap.update_time;
        tap.read_register(tap.BIST_STATUS, 32, data);
        expect_value("BIST_STATUS while BIST runs", data, 32'h4);
        second_start = $realtime;
        bist_start();
        tap.reset(30.0);
        tap.step(1'b0);
      end
    join
    bist_cycles = longint'((offline_end - first_start) / period_ns + 0.999);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles < BIST_LENGTH)
      fail($sformatf("BIST done %0d cycles after its start, under its %0d operations",
                     bist_cycles, BIST_LENGTH));
    if ((offline_end - second_start) / period_ns >= BIST_LENGTH)
      fail("a BIST start while BIST ran was not ignored");
    tap.read_register(tap.BIST_STATUS, 32, data);
    expect_value("BIST_STATUS after a passing BIST", data, 32'h1);
    tap.read_register(tap.BIST_STATUS, 32, data);
    expect_value("BIST_STATUS read again", data, 32'h1);

    // A core reset clears the results and starts nothing
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycles(10);
    tap.read_register(tap.BIST_STATUS, 32, data);
    expect_value("BIST_STATUS after a core reset", data, 32'h0);
    for (int poll = 0; poll < 200; poll++)
      expect_register(STATUS, 32'(1) << OFFLINE, 32'h0, "STATUS.OFFLINE after a core reset");

    // Stuck bits; the models match every instance under dut, so bit and address pick the macros
    foreach (fault_addresses[index]) begin
      lf_sram_fault_pkg::fault_path    = "dut";
      lf_sram_fault_pkg::fault_address = fault_addresses[index];
      lf_sram_fault_pkg::fault_bit     = fault_bits[index];
      lf_sram_fault_pkg::fault_value   = fault_values[index];
      fork
        wait_offline_window(3000);
        bist_start();
      join
      tap.read_register(tap.BIST_STATUS, 32, data);
      expect_value($sformatf("BIST_STATUS with bit %0d stuck at %0d at address %0d",
                             fault_bits[index], fault_values[index], fault_addresses[index]),
                   data, fault_status[index]);
      lf_sram_fault_pkg::fault_path = "";
    end

    check_status_meets_reset();
  endtask

  // BIST started during traffic with a beat waiting on m_axis
  task automatic run_bist_traffic();
    logic [31:0] data;
    logic [31:0] frames_in;
    logic [31:0] frames_out;
    logic [31:0] partial_frames;

    load_case("clean");
    watchdog_cycles = 300000 + longint'(case_frames) * 8192 * 3 + OUTPUT_IDLE_LIMIT;
    packet_check = 1;
    tap.step(1'b0);
    tap.shift_ir(tap.BIST_START, data[3:0]);
    tap.shift_dr_to_exit(1, 32'h1, data);

    sink.restart();
    stream_start(8, 0);
    while (!(sink.frames_started >= 1 && sink.index - sink.frame_first >= 40))
      @(posedge core_clk);
    sink.ready_mode  = sink.HOLD;
    sink.ready_pulse = 0;
    source.enable    = 0;
    while (s_axis_tvalid || m_axis_tvalid !== 1'b1)
      @(posedge core_clk);
    register_read(counter_address(FRAMES_IN), frames_in);
    register_read(counter_address(FRAMES_OUT), frames_out);
    partial_frames = source.position % FRAME_BEATS != 0;
    expect_value("FRAMES_OUT before the BIST start", frames_out, sink.frames_done);

    sink.close_expected   = 1;
    sink.close_data_beats = 0;
    fork
      wait_offline_window(3000);
      begin
        tap.update_from_exit();
        core_cycles(200);
        sink.ready_mode = sink.ALWAYS;
      end
    join
    if (!sink.closed)
      fail("the output frame in progress was not closed by a tlast and tuser beat");
    else if (sink.close_data_beats != 1)
      fail($sformatf("%0d beats left between the BIST start and the closing beat, expected the one waiting",
                     sink.close_data_beats));
    tap.read_register(tap.BIST_STATUS, 32, data);
    expect_value("BIST_STATUS after BIST in traffic", data, 32'h1);
    expect_register(counter_address(FRAMES_OUT), 32'hFFFF_FFFF, frames_out, "FRAMES_OUT after the aborted frame");
    // Every frame started at the input and not sent whole is lost, the one cut short included
    register_read(counter_address(FRAMES_ABANDONED), data);
    expect_value($sformatf("FRAMES_ABANDONED with %0d frames in, %0d in part and %0d out",
                           frames_in, partial_frames, frames_out),
                 data, frames_in + partial_frames - frames_out);

    run_handover();

    // Traffic resumes as after a core reset
    register_write(COMMAND, CLEAR);
    core_cycles(16);
    sink.restart();
    stream_start(8, 0);
    flush_after_input(longint'(source.length) * 24 + 200000);
    wait_output_done(OUTPUT_IDLE_LIMIT);
    core_cycles(1000);
    check_counters("after the stream that followed BIST");

    check_late_closes();
  endtask

  // CONTROL writes and lite_rst_n while frames are in flight act from the next frame
  task automatic run_modes();
    logic [31:0] data;
    logic [31:0] modes_control;
    int          modes_beats;

    load_case("modes");
    if (case_frames != 2) begin
      fail($sformatf("the modes case has %0d frames, the run is laid out for 2", case_frames));
      return;
    end
    modes_control = case_control;
    modes_beats   = source.length;
    append_case("clean");
    watchdog_cycles = 300000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;

    register_write(CONTROL, modes_control);
    sink.restart();
    source.pause_at = modes_beats;
    stream_start(8, 0);

    // Frame 0 is in RS decoding and retry while frame 1 enters
    while (source.position < FRAME_BEATS + 40)
      @(posedge core_clk);
    register_write(CONTROL, modes_control ^ 32'h3);
    expect_register(CONTROL, 32'h7, modes_control ^ 32'h3, "CONTROL written in flight");
    while (source.position < FRAME_BEATS + 400)
      @(posedge core_clk);
    register_write(CONTROL, modes_control);

    // lite_rst_n returns CONTROL to its reset value under frames 0 and 1
    while (source.position < FRAME_BEATS + 500)
      @(posedge core_clk);
    @(negedge lite_clk);
    lite_rst_n = 1'b0;
    repeat (4) @(posedge lite_clk);
    @(negedge lite_clk);
    lite_rst_n = 1'b1;
    register_read(CONTROL, data);
    expect_value("CONTROL after lite_rst_n", data & 32'h7, CONTROL_RESET);
    register_write(CONTROL, modes_control);

    // The reset modes again from the next stream, written while frame 1 is still in flight
    while (!(source.position == modes_beats && !s_axis_tvalid))
      @(posedge core_clk);
    register_write(COMMAND, FLUSH);
    register_write(CONTROL, CONTROL_RESET);
    source.pause_at = -1;
    flush_after_input(longint'(source.length) * 24 + 200000);
    wait_output_done(OUTPUT_IDLE_LIMIT);
    core_cycles(1000);
    check_counters("after the modes and clean streams");
  endtask

  // CONTROL writes whose AW and W transfers fall in different cycles, either way round
  task automatic check_split_writes();
    int          leads [0:4] = '{1, -1, 0, 3, -3};
    logic [31:0] values [0:4] = '{32'h0, 32'h5, 32'h2, 32'h3, 32'h6};
    logic [31:0] data;
    bit          dropped;
    string       what;

    foreach (leads[index]) begin
      lite.write_apart(CONTROL, values[index], 4'hF, leads[index], dropped);
      register_read(CONTROL, data);
      what = {"CONTROL after a write with ", lite.apart_order(leads[index])};
      if (dropped)
        what = {what, " that did not complete"};
      expect_value(what, data & 32'h7, values[index]);
    end
    register_write(CONTROL, CONTROL_RESET);
    expect_register(CONTROL, 32'h7, CONTROL_RESET, "CONTROL after a write behind the split writes");
  endtask

  // Every m_axis packet is a frame of 112 beats ending in tlast, or an aborted frame of at most
  // 112 ending in tlast and tuser
  bit packet_check = 0;
  int packet_beats = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || !packet_check) begin
      packet_beats <= 0;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (m_axis_tlast && !m_axis_tuser && packet_beats != 111)
        fail($sformatf("m_axis packet of %0d beats ended by tlast, expected 112", packet_beats + 1));
      if (m_axis_tlast && m_axis_tuser && packet_beats > 111)
        fail($sformatf("aborted m_axis packet of %0d beats", packet_beats + 1));
      if (!m_axis_tlast && packet_beats == 111)
        fail("m_axis packet runs past 112 beats without tlast");
      packet_beats <= m_axis_tlast ? 0 : packet_beats + 1;
    end
  end

  // Output frame cut by a BIST start after cut_beats beats, with tready held low until
  // late_cycles after BIST. The waiting beat must leave first, then the closing beat.
  task automatic check_late_close(input int frame, input int cut_beats, input int late_cycles);
    longint released;

    while (!(sink.frames_started > frame && sink.index - sink.frame_first >= cut_beats))
      @(posedge core_clk);
    sink.ready_mode  = sink.HOLD;
    sink.ready_pulse = 0;
    source.enable    = 0;
    while (s_axis_tvalid || m_axis_tvalid !== 1'b1)
      @(posedge core_clk);
    if (m_axis_tlast === 1'b1)
      fail("the beat held for the BIST start is the last of its frame");

    sink.close_expected   = 1;
    sink.close_data_beats = 0;
    fork
      wait_offline_window(3000);
      bist_start();
    join
    while (($realtime - offline_end) / period_ns < late_cycles)
      @(posedge core_clk);
    sink.ready_mode = sink.ALWAYS;
    released = core_cycle;
    while (!sink.closed && core_cycle - released < 20000)
      @(posedge core_clk);
    if (!sink.closed)
      fail($sformatf("frame cut %0d beats in, tready low until %0d cycles after BIST: no closing beat within 20,000 cycles",
                     sink.index - sink.frame_first, late_cycles));
    else if (sink.close_data_beats != 1)
      fail($sformatf("%0d beats left between the BIST start and the closing beat, expected the one waiting",
                     sink.close_data_beats));
  endtask

  // Cut frames held past the end of BIST, each followed by a stream whose frames are packets of
  // their own
  task automatic check_late_closes();
    sink.restart();
    stream_start(8, 0);
    check_late_close(0, 1, 200);

    sink.restart();
    stream_start(8, 0);
    check_late_close(1, 100, 3200);

    // One whole frame behind the second cut
    sink.restart();
    source.pause_at = FRAME_BEATS;
    stream_start(8, 0);
    while (!(source.position == FRAME_BEATS && !s_axis_tvalid))
      @(posedge core_clk);
    register_write(COMMAND, FLUSH);
    while (sink.frames_done < 1 && core_cycle - source.last_take < 40000)
      @(posedge core_clk);
    if (sink.frames_done < 1)
      fail("no whole frame after the frames held past BIST");
    source.pause_at = -1;
  endtask

  // A core reset that meets a BIST_STATUS read after a failing run, swept over several tck
  // periods around Capture-DR
  task automatic check_status_meets_reset();
    int          offsets [0:6] = '{-18, -8, 2, 12, 22, 32, 42};
    logic [31:0] expected;
    logic [31:0] data;
    logic [3:0]  captured;

    // Bit 0 of word 0x21 stuck at 1 in the three frame buffers
    expected = 32'h1 | 32'h2 | (32'h7 << 10) | (32'd7 << 13) | (32'h21 << 17);
    lf_sram_fault_pkg::fault_path    = "u_frame_buffer";
    lf_sram_fault_pkg::fault_address = 'h21;
    lf_sram_fault_pkg::fault_bit     = 0;
    lf_sram_fault_pkg::fault_value   = 1;
    foreach (offsets[index]) begin
      fork
        wait_offline_window(3000);
        bist_start();
      join
      if (index == 0) begin
        tap.read_register(tap.BIST_STATUS, 32, data);
        expect_value("BIST_STATUS with bit 0 stuck at 1 at word 0x21 of the frame buffers", data, expected);
      end

      // The IR scan takes ten tck cycles, so the data-register scan's first rising edge comes
      // one period after its last, and Capture-DR is left two periods after that
      fork
        begin
          tap.shift_ir(tap.BIST_STATUS, captured);
          tap.shift_dr(32, 32'h0, data);
        end
        begin
          repeat (10) @(posedge tap.tck);
          #(2.0 * tap.half_period + offsets[index]);
          core_rst_n = 1'b0;
          core_cycles(16);
          core_rst_n = 1'b1;
        end
      join
      $display("BIST_STATUS with core_rst_n falling %0d ns from the first tck edge of its scan: 0x%08h",
               offsets[index], data);
      if (data !== expected && data !== 32'h0)
        fail($sformatf("BIST_STATUS with core_rst_n falling %0d ns from the first tck edge of its scan: got 0x%08h, expected 0x%08h or 0",
                       offsets[index], data, expected));
      tap.read_register(tap.BIST_STATUS, 32, data);
      expect_value($sformatf("BIST_STATUS read after core_rst_n fell %0d ns from the first tck edge of a scan",
                             offsets[index]),
                   data, 32'h0);
    end
    lf_sram_fault_pkg::fault_path = "";
  endtask

  localparam int FRAME_OUTPUT_BEATS = 112;

  // Frames A, B and C from one encoder, with four beats of B repeated after its beat 490. B's
  // tail is discarded through its tlast, so only B may be damaged. We leave B's bytes open and
  // check FRAME_ERROR alone in its status bytes.
  task automatic run_slip();
    int first;

    register_write(COMMAND, CLEAR);
    core_cycles(16);
    load_case("slip");
    if (case_frames != 3) begin
      fail($sformatf("the slip case has %0d frames, the run is laid out for 3", case_frames));
      return;
    end
    watchdog_cycles = core_cycle + 120000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;
    first = FRAME_OUTPUT_BEATS;
    for (int index = first; index < first + FRAME_OUTPUT_BEATS - 1; index++)
      sink.checked[index] = '0;
    sink.checked[first + FRAME_OUTPUT_BEATS - 1] = {4{8'h20}} << 32;
    play_case(8, 0);
    check_counters("after the slipped frame and the one behind it");
  endtask

  task automatic run_framing();
    run_case("framing", 8, 0);
    run_slip();
  endtask

  // Core cycles from a flushed frame's last beat to the event. The datapath's port reset starts
  // 26 cycles after the Update-DR edge and 3 after core_rst_n falls, so 125 and 148 put its first
  // cycle on the hand-over of the frame's last byte to its frame buffer, and 182 and 205 on that
  // of its last entry to its alternative store. A change in the datapath's latency moves them.
  localparam realtime TCK_HANDOVER = 20.7;
  int bist_handover [0:4] = '{120, 125, 150, 182, 200};
  int reset_handover [0:1] = '{148, 205};

  // One frame at full rate and a FLUSH, then a BIST start or a core reset a given number of
  // core cycles after the frame's last beat. The frame must be sent or counted as abandoned,
  // and a core reset must clear it and the counters.
  task automatic handover_case(input int offset, input bit by_bist);
    logic [31:0] abandoned_before;
    logic [31:0] out_before;
    logic [31:0] abandoned;
    logic [31:0] frames_out;
    logic [31:0] ignored;
    logic [3:0]  captured;
    string       moment;

    moment = $sformatf("%s %0d cycles after the last beat of a flushed frame",
                       by_bist ? "BIST start's Update-DR" : "core_rst_n", offset);
    if (by_bist) begin
      tap.shift_ir(tap.BIST_START, captured);
      tap.shift_dr_to_exit(1, 32'h1, ignored);
    end
    register_read(counter_address(FRAMES_ABANDONED), abandoned_before);
    register_read(counter_address(FRAMES_OUT), out_before);
    sink.restart();
    sink.close_expected = 1;
    source.pause_at = FRAME_BEATS;

    // The FLUSH crosses from lite_clk, so the frame starts on a fixed phase of it
    @(posedge lite_clk);
    stream_start(8, 0);
    while (source.position < FRAME_BEATS)
      @(negedge core_clk);

    // Both land mid-cycle: the tck edge half a tck period after the call
    fork
      register_write(COMMAND, FLUSH);
      begin
        if (by_bist) begin
          #(offset * period_ns - tap.half_period);
          tap.update_from_exit();
        end else begin
          #(offset * period_ns);
          core_rst_n = 1'b0;
          core_cycles(10);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      end
    join
    if (by_bist)
      wait_offline_window(3000);
    core_cycles(16);

    register_read(counter_address(FRAMES_ABANDONED), abandoned);
    register_read(counter_address(FRAMES_OUT), frames_out);
    if (by_bist) begin
      if (abandoned - abandoned_before + frames_out - out_before != 32'd1 || sink.frames_done != frames_out - out_before)
        fail($sformatf("%s: FRAMES_ABANDONED rose by %0d and FRAMES_OUT by %0d with %0d frames sent, expected the frame sent or counted",
                       moment, abandoned - abandoned_before, frames_out - out_before, sink.frames_done));
    end else begin
      if (abandoned !== 32'd0 || frames_out !== 32'd0)
        fail($sformatf("%s: FRAMES_ABANDONED %0d and FRAMES_OUT %0d, expected both cleared",
                       moment, abandoned, frames_out));
      if (sink.index != 0 || sink.closed)
        fail($sformatf("%s: %0d beats left on m_axis from a frame that the reset cleared", moment, sink.index));
    end
    source.enable = 0;
  endtask

  task automatic run_handover();
    realtime tck_half;

    tck_half = tap.half_period;
    tap.half_period = TCK_HANDOVER / 2.0;
    watchdog_cycles = watchdog_cycles + 20000 * ($size(bist_handover) + $size(reset_handover));
    foreach (bist_handover[index])
      handover_case(bist_handover[index], 1);
    foreach (reset_handover[index])
      handover_case(reset_handover[index], 0);
    tap.half_period = tck_half;
    source.pause_at = -1;
    sink.restart();
  endtask

  // The specification's Checks per frame table by GF_MULTIPLIERS: solve and search cycles, and the
  // least checks of a frame stopped by its deadline, never under the requirement's 3 a multiplier
  int pace_multipliers [0:2] = '{4, 8, 16};
  int pace_solve [0:2]       = '{385, 221, 139};
  int pace_search [0:2]      = '{255, 128, 64};
  int pace_checks [0:2]      = '{15, 31, 53};

  // Cycles to find the first entry and to update its syndromes, after the first decodes
  localparam int PACE_FIRST_ENTRY  = 45;
  localparam int PACE_FIRST_UPDATE = 36;

  // Slack on the last frame's retry time, for the FLUSH crossing and the egress start
  localparam int PACE_SLACK = 128;

  function automatic int pace_row(input int multipliers);
    foreach (pace_multipliers[index])
      if (pace_multipliers[index] == multipliers)
        return index;
    return -1;
  endfunction

  // Core and register resets between two runs in one simulation. The source stops first, since
  // loading a longer case would otherwise let it go on offering beats from where it stopped.
  task automatic restart_block();
    source.enable = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    core_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    core_cycles(16);
  endtask

  // Retry at full rate with the store's only low margins near its end: in frames 0 to 2 they
  // touch only codeword 3, which passed, and in frames 3 and 4 (tlast on beat 900) they lie in
  // the fill. Every frame before the last is stopped by its deadline with checks left. The last
  // frame has no deadline and few checks, and its retry must end as soon as checks at the solver's
  // pace allow.
  task automatic run_retry_pace();
    logic [31:0] config_data;
    logic [31:0] checks_base;
    logic [31:0] deadline_base;
    logic [31:0] checks_at [0:15];
    logic [31:0] deadline_at [0:15];
    int          last_beat [0:15];
    int          frames_seen;
    int          row;
    int          multipliers;
    int          required;
    int          checks;
    int          least;
    longint      flush_cycle;
    longint      latency;
    longint      retry_cycles;
    longint      retry_allowed;

    load_case("pace");
    watchdog_cycles = core_cycle + 120000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;
    if (case_frames < 4 || case_frames > 16) begin
      fail($sformatf("the pace case has %0d frames, the run is laid out for 4 to 16", case_frames));
      return;
    end
    frames_seen = 0;
    for (int beat = 0; beat < source.length && frames_seen < 16; beat++)
      if (source.beats[beat][64])
        last_beat[frames_seen++] = beat;
    if (frames_seen != case_frames) begin
      fail($sformatf("the pace case has %0d input frames and %0d output frames", frames_seen, case_frames));
      return;
    end
    register_read(CONFIG, config_data);
    multipliers = config_data[4:0];
    row         = pace_row(multipliers);
    if (row < 0) begin
      fail($sformatf("no retry check figures for GF_MULTIPLIERS %0d", multipliers));
      return;
    end
    required = pace_checks[row] > 3 * multipliers ? pace_checks[row] : 3 * multipliers;
    register_read(counter_address(RETRY_CHECKS), checks_base);
    register_read(counter_address(RETRY_DEADLINE), deadline_base);

    sink.restart();
    stream_start(BEAT_CYCLES, 0);
    fork
      begin
        wait_input_done(longint'(source.length) * 24 + 200000);
        register_write(COMMAND, FLUSH);
        flush_cycle = core_cycle;
        wait_output_done(OUTPUT_IDLE_LIMIT);
        core_cycles(1000);
      end
      for (int frame = 0; frame < case_frames; frame++) begin
        wait_output_frame(frame);
        register_read(counter_address(RETRY_CHECKS), checks_at[frame]);
        register_read(counter_address(RETRY_DEADLINE), deadline_at[frame]);
      end
    join
    check_counters("after the stream");
    if (sink.frames_started < case_frames)
      return;

    // Frames with a deadline
    least = -1;
    for (int frame = 0; frame < case_frames - 1; frame++) begin
      checks = checks_at[frame] - (frame == 0 ? checks_base : checks_at[frame - 1]);
      $display("frame %0d: %0d retry checks before its deadline", frame, checks);
      if (least < 0 || checks < least)
        least = checks;
      if (checks < required)
        fail($sformatf("frame %0d made %0d retry checks before its deadline, the least at %0d multipliers is %0d",
                       frame, checks, multipliers, required));
      if (deadline_at[frame] - (frame == 0 ? deadline_base : deadline_at[frame - 1]) !== 32'd1)
        fail($sformatf("frame %0d was not counted in RETRY_DEADLINE, though its retry had checks left",
                       frame));
    end
    $display("FIGURE retry_checks_min %0d", least);

    // Frames 0 to 2 are whole, so the output of frames 0 and 1 starts at a fixed latency after
    // the last beat of frames 1 and 2. The last frame is complete that much after the FLUSH.
    latency = 0;
    for (int frame = 1; frame <= 2; frame++)
      if (sink.frame_start[frame - 1] - source.take_cycle[last_beat[frame]] > latency)
        latency = sink.frame_start[frame - 1] - source.take_cycle[last_beat[frame]];
    checks        = checks_at[case_frames - 1] - checks_at[case_frames - 2];
    retry_cycles  = sink.frame_start[case_frames - 1] - (flush_cycle + latency);
    retry_allowed = 4 * pace_solve[row] + 2 * pace_search[row] + PACE_FIRST_ENTRY + PACE_FIRST_UPDATE
                    + checks * pace_solve[row] + PACE_SLACK;
    $display("last frame: %0d retry checks in %0d cycles from its completion to its output, %0d allowed",
             checks, retry_cycles, retry_allowed);
    if (retry_cycles > retry_allowed)
      fail($sformatf("the last frame's retry of %0d checks took %0d cycles, at %0d multipliers at most %0d",
                     checks, retry_cycles, multipliers, retry_allowed));
  endtask

  // Survivor traces of blocks 18 and 19 that part at their boundary, under a point in the first
  // steps of block 19, whose competitor then leaves the decoded bits within five steps of it
  task automatic run_retry_boundary();
    load_case("boundary");
    watchdog_cycles = core_cycle + 120000 + longint'(case_frames) * 8192 * 2 + OUTPUT_IDLE_LIMIT;
    play_case(BEAT_CYCLES, 0);
    check_counters("after the stream");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "rescue":       run_case("rescue", 8, 0);
      "framing":      run_framing();
      "marker":       run_case("marker", 8, 0);
      "unmerged":     run_case("unmerged", 8, 0);
      "flush":        run_flush();
      "registers":    run_registers();
      "resets":       run_resets();
      "tap":          run_tap();
      "bist_traffic": run_bist_traffic();
      "modes":        run_modes();
      "retry_pace":     run_retry_pace();
      "retry_boundary": run_retry_boundary();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +then=NAME runs a second test after a core and register reset
  initial begin
    string then_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    reset_all();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      test_name = then_name;
      $display("run %s after a reset", test_name);
      restart_block();
      run_test(test_name);
    end
    finish();
  end

endmodule
