`timescale 1ns/1ps
// Four-state power-up and reset of limpkin_fec, RTL or netlist
module lf_reset_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime SETTLE_TIME = 5.0;
  localparam int      RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h4C46_4543;
  localparam logic [31:0] IDCODE_VALUE = 32'h24C4_6001;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0210;

  // Clocks: lite_clk is core_clk divided by two, rising edges aligned
  logic   core_clk = 1'b0;
  logic   lite_clk = 1'b0;
  longint core_cycle = 0;
  longint lite_cycle = 0;

  // The first edge waits until scan_en and test_mode have settled through
  // their buffer trees (about 0.85 ns at SS), so that no flop takes it on X.
  initial begin
    #(SETTLE_TIME);
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      lite_clk = !lite_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge lite_clk)
    lite_cycle <= lite_cycle + 1;

  // Ports
  logic        core_rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b1;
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

  limpkin_fec dut (.*);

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

  // Phases
  // A domain's ready and valid outputs are closed from the third edge after
  // its reset asserts to the fourth edge after release, and every control
  // output is known from then on. tdo is known from the TAP reset on.
  bit core_closed = 0;
  bit lite_closed = 0;
  bit core_known = 0;
  bit lite_known = 0;
  bit tap_known = 0;
  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 20)
      $error("RESET FAIL at %0.3f ns: %s", $realtime, message);
    reported++;
  endtask

  // Samples of each control output, and how many were unknown
  int samples [string];
  int unknown_samples [string];

  function automatic void check_known(string name, logic [1:0] value);
    samples[name]++;
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name))
        $display("%s unknown at %0.3f ns", name, $realtime);
      unknown_samples[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_closed && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("core ports not closed in reset: s_axis_tready %b m_axis_tvalid %b",
                     s_axis_tready, m_axis_tvalid));
    if (core_known) begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("m_axis_tuser", m_axis_tuser);
    end
    if (tap_known)
      check_known("tdo", tdo);
  end

  always @(negedge lite_clk) begin
    if (lite_closed && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
      fail($sformatf("s_axil ports not closed in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    if (lite_known) begin
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_bresp", s_axil_bresp);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("s_axil_rresp", s_axil_rresp);
    end
  end

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic lite_edges(input int count);
    repeat (count) @(posedge lite_clk);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] config_data;
    bit          dropped;
    int          unknown_data;

    // Power-up with both domain resets low and the TAP reset with tck stopped
    fork
      begin
        core_edges(3);
        core_closed = 1;
      end
      begin
        lite_edges(3);
        lite_closed = 1;
      end
      begin
        #(CORE_PERIOD / 4);
        tap.reset(30.0);
        tap_known = 1;
        tap.step(1'b0);
      end
    join
    core_edges(RESET_CYCLES);

    // Release, each on its own clock, between edges
    fork
      begin
        @(negedge lite_clk);
        lite_rst_n = 1'b1;
        lite_edges(3);
        @(negedge lite_clk);
        lite_closed = 0;
        lite_known = 1;
      end
      begin
        core_edges(5);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_edges(3);
        @(negedge core_clk);
        core_closed = 0;
        core_known = 1;
      end
    join
    core_edges(IDLE_CYCLES);

    // Register and TAP traffic
    lite.write(12'h008, 32'h7, 4'hF, dropped);
    if (dropped)
      fail("CONTROL write dropped");
    lite.read(12'h000, data, dropped);
    if (dropped || data !== ID_VALUE)
      fail($sformatf("ID read 0x%08h", data));
    lite.read(12'h004, config_data, dropped);
    if (dropped || config_data !== CONFIG_VALUE)
      fail($sformatf("CONFIG read 0x%08h", config_data));
    tap.read_register(tap.IDCODE, 32, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08h", data));

    // Both fields come from the same tie cells, so they agree after any metal revision
    if (config_data[11:8] !== data[31:28])
      fail($sformatf("CONFIG REVISION %0d differs from the IDCODE version %0d", config_data[11:8], data[31:28]));

    // IDCODE as the instruction that a reset leaves, by trst_n and by TMS
    tap.reset(30.0);
    tap.step(1'b0);
    tap.shift_dr(32, 32'd0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08h right after trst_n", data));
    for (int count = 0; count < 5; count++)
      tap.step(1'b1);
    tap.step(1'b0);
    tap.shift_dr(32, 32'd0, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE read 0x%08h right after a TMS reset", data));
    core_edges(IDLE_CYCLES);

    // Data outputs are reported, not judged
    unknown_data = 0;
    for (int index = 0; index < 64; index++)
      unknown_data += $isunknown(m_axis_tdata[index]);
    $display("m_axis_tdata: %0d of 64 bits unknown after reset (data, not judged)", unknown_data);

    foreach (samples[name]) begin
      if (!unknown_samples.exists(name))
        $display("%s known in all %0d samples after reset", name, samples[name]);
    end
    foreach (unknown_samples[name])
      fail($sformatf("%s unknown in %0d of %0d samples after reset", name, unknown_samples[name], samples[name]));
    errors += lite.errors + tap.errors;
    if (errors == 0)
      $display("RESET PASS control outputs known from reset on, %0d core cycles", core_cycle);
    else
      $error("RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule
