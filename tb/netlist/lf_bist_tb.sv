`timescale 1ns/1ps
// Memory BIST through the TAP, clean or with a stuck bit in one macro
module lf_bist_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime SETTLE_TIME = 5.0;
  localparam int      RESET_CYCLES = 16;

  // BIST_STATUS fields
  localparam int DONE = 0;
  localparam int FAIL = 1;
  localparam int RUNNING = 2;
  localparam int FLAGS = 3;
  localparam int FIRST_INDEX = 13;
  localparam int FIRST_ADDRESS = 17;

  // Macros in BIST_STATUS order
  localparam int MACROS = 10;

  // Clocks: lite_clk is core_clk divided by two, rising edges aligned
  logic   core_clk = 1'b0;
  logic   lite_clk = 1'b0;
  longint core_cycle = 0;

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

  // Ports, with the register and stream ports idle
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
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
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

  lf_tb_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("BIST FAIL %s", message);
  endtask

  function automatic string fields(logic [31:0] status);
    return $sformatf("DONE %b FAIL %b RUNNING %b flags %b first macro %0d address %0d", status[DONE],
                     status[FAIL], status[RUNNING], status[FLAGS +: 10], status[FIRST_INDEX +: 4],
                     status[FIRST_ADDRESS +: 8]);
  endfunction

  // One Capture-DR of BIST_STATUS from Run-Test/Idle or Update-DR, ending in
  // Update-DR; only DONE is shifted out, five tck cycles a poll
  task automatic poll_done(output logic done, output longint capture_cycle);
    tap.step(1'b1);
    tap.step(1'b0);
    fork
      @(posedge tck) capture_cycle = core_cycle;
      tap.step(1'b0);
    join
    tap.clock(1'b1, 1'b0, done);
    tap.step(1'b1);
  endtask

  // Compares one field of BIST_STATUS with its expected value
  task automatic check_field(input string name, input int value, input int expected_value);
    if (value != expected_value)
      fail($sformatf("%s %0d read, %0d expected", name, value, expected_value));
  endtask

  // Run settings
  string fault_macro = "";
  int    fault_index = -1;
  int    fault_address = 0;
  int    fault_bit = 0;
  int    fault_value = 0;
  int    cycle_limit = 20000;
  bit    expect_pass = 0;

  initial begin
    logic [31:0] status;
    logic [31:0] expected;
    logic [3:0]  captured;
    logic        done;
    longint      start_cycle;
    longint      capture_cycle;
    longint      last_busy_cycle;

    // Stuck bit
    // The macro's index in BIST_STATUS comes from the run's +expect_index,
    // not from the instance name, so that a wrong index shows as a failure.
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    expect_pass = $test$plusargs("expect_pass");

    // BIST with test_mode high must still compare the macros, not the bypass
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
      $display("test_mode held high");
    end
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      if (!$value$plusargs("fault_address=%d", fault_address) || !$value$plusargs("fault_bit=%d", fault_bit)
          || !$value$plusargs("fault_value=%d", fault_value))
        $fatal(1, "BIST FAIL a fault needs +fault_macro=INSTANCE, +fault_address, +fault_bit and +fault_value");
      if (!expect_pass && (!$value$plusargs("expect_index=%d", fault_index) || fault_index < 0
                           || fault_index >= MACROS))
        $fatal(1, "BIST FAIL a fault run needs +expect_index=0..%0d, the macro's place in BIST_STATUS", MACROS - 1);
      lf_sram_fault_pkg::fault_path    = fault_macro;
      lf_sram_fault_pkg::fault_address = fault_address;
      lf_sram_fault_pkg::fault_bit     = fault_bit;
      lf_sram_fault_pkg::fault_value   = fault_value[0];
      $display("stuck bit: %s address %0d bit %0d stuck at %0d", fault_macro, fault_address, fault_bit, fault_value);
    end

    // An expected pass can be forced, to see the check refuse a faulty macro
    expected = 32'h1;
    if (fault_index >= 0 && !expect_pass) begin
      expected[FAIL] = 1'b1;
      expected[FLAGS + fault_index] = 1'b1;
      expected[FIRST_INDEX +: 4] = 4'(fault_index);
      expected[FIRST_ADDRESS +: 8] = 8'(fault_address);
    end

    // Resets: TAP with tck stopped, then the register and core domains
    #(CORE_PERIOD / 4);
    tap.reset(30.0);
    tap.step(1'b0);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    lite_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);

    tap.read_register(tap.BIST_STATUS, 32, status);
    if (status !== 32'h0)
      fail($sformatf("BIST_STATUS 0x%08h before any start, expected 0", status));

    // Start, from the Update-DR edge
    tap.shift_ir(tap.BIST_START, captured);
    if (captured !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", captured));
    tap.shift_dr_to_exit(1, 32'h1, status);
    fork
      @(posedge tck) start_cycle = core_cycle;
      tap.update_from_exit();
    join
    tap.read_register(tap.BIST_STATUS, 32, status);
    if (status !== 32'h4)
      fail($sformatf("BIST_STATUS 0x%08h while BIST runs, expected RUNNING alone (0x4)", status));

    // Poll DONE
    last_busy_cycle = core_cycle - start_cycle;
    forever begin
      poll_done(done, capture_cycle);
      if (done === 1'b1)
        break;
      if (done !== 1'b0)
        fail("DONE unknown on tdo");
      last_busy_cycle = capture_cycle - start_cycle;
      if (capture_cycle - start_cycle > cycle_limit) begin
        fail($sformatf("not done within %0d core cycles", cycle_limit));
        $finish;
      end
    end
    tap.step(1'b0);
    $display("BIST done between %0d and %0d core cycles after the start (DONE polled through the TAP)",
             last_busy_cycle, capture_cycle - start_cycle);
    if (capture_cycle - start_cycle > cycle_limit)
      fail($sformatf("done after %0d core cycles, over the limit of %0d", capture_cycle - start_cycle,
                     cycle_limit));

    // Result
    tap.read_register(tap.BIST_STATUS, 32, status);
    $display("BIST_STATUS 0x%08h: %s", status, fields(status));
    if ($isunknown(status)) begin
      fail($sformatf("BIST_STATUS %b has unknown bits", status));
    end else if (status !== expected) begin
      fail($sformatf("BIST_STATUS 0x%08h, expected 0x%08h: %s", status, expected, fields(expected)));
      check_field("DONE", status[DONE], expected[DONE]);
      check_field("FAIL", status[FAIL], expected[FAIL]);
      check_field("RUNNING", status[RUNNING], expected[RUNNING]);
      check_field("fail flags", status[FLAGS +: 10], expected[FLAGS +: 10]);
      check_field("first failing macro", status[FIRST_INDEX +: 4], expected[FIRST_INDEX +: 4]);
      check_field("first failing address", status[FIRST_ADDRESS +: 8], expected[FIRST_ADDRESS +: 8]);
      check_field("bits 31:25", status[31:25], expected[31:25]);
    end

    // One line a run, for the summary of the check
    $display("BIST RUN %s%s: done within %0d core cycles, BIST_STATUS 0x%08h, FAIL %b, macro %0d, address %0d",
             fault_macro == "" ? "clean" : $sformatf("%s address %0d bit %0d stuck at %0d", fault_macro,
                                                      fault_address, fault_bit, fault_value),
             test_mode ? " with test_mode high" : "", capture_cycle - start_cycle, status, status[FAIL], status[FIRST_INDEX +: 4],
             status[FIRST_ADDRESS +: 8]);

    errors += tap.errors;
    if (errors == 0)
      $display("BIST PASS %s, done within %0d core cycles", expected[FAIL] ? "fault found" : "clean",
               capture_cycle - start_cycle);
    $finish;
  end

endmodule
