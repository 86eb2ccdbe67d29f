`timescale 1ns/1ps
// Scan capture on a netlist, compared flop by flop with a reference netlist
module lf_scan_capture_tb;

  localparam int      CHAINS = 16;
  localparam int      MAX_FLOPS = 1024;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.941;
  localparam int      REPORT_LIMIT = 40;

  // Clocks and controls
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional inputs, drawn again for each pattern
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;

  // TAP held in reset, since its flops are not scanned
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  // Outputs of the netlist under test
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        tdo;

  // Outputs of the reference, of which only scan_out is read
  logic [15:0] reference_scan_out;
  logic [67:0] reference_stream_out;
  logic [40:0] reference_lite_out;
  logic        reference_tdo;

  limpkin_fec dut (.*);

  // The reference is the placed netlist, which the equivalence check proves
  // equal to the RTL with scan_en at 0, renamed so that both load. We use it
  // rather than the RTL because its flops carry the chain file's names and
  // take the state through their own chains, where the RTL would need a
  // deposit into each of some 9,400 register bits under synthesized names.
  // Note that the proof starts from reset, and a random state need not be
  // reachable, so on such a state the reference gives what the placed logic
  // does rather than what the RTL would.
  limpkin_fec_reference reference (
    .*,
    .s_axis_tready  (reference_stream_out[0]),
    .m_axis_tdata   (reference_stream_out[64:1]),
    .m_axis_tvalid  (reference_stream_out[65]),
    .m_axis_tlast   (reference_stream_out[66]),
    .m_axis_tuser   (reference_stream_out[67]),
    .s_axil_awready (reference_lite_out[0]),
    .s_axil_wready  (reference_lite_out[1]),
    .s_axil_bresp   (reference_lite_out[3:2]),
    .s_axil_bvalid  (reference_lite_out[4]),
    .s_axil_arready (reference_lite_out[5]),
    .s_axil_rdata   (reference_lite_out[37:6]),
    .s_axil_rresp   (reference_lite_out[39:38]),
    .s_axil_rvalid  (reference_lite_out[40]),
    .tdo            (reference_tdo),
    .scan_out       (reference_scan_out)
  );

  // Chains, from the scan_in end
  string flop_name [CHAINS][$];
  int    flop_position [CHAINS][$];
  int    longest = 0;

  // Scan_in bits of each shift, and scan_out of both netlists
  logic next_state [CHAINS][MAX_FLOPS];
  logic loaded_state [CHAINS][MAX_FLOPS];
  logic expected [CHAINS][MAX_FLOPS];
  logic observed [CHAINS][MAX_FLOPS];

  // Totals, and mismatches by chain * MAX_FLOPS + flop index
  int patterns = 256;
  int compared_total = 0;
  int skipped_total = 0;
  int changed_total = 0;
  int mismatch_total = 0;
  int unknown_count [int];
  int mismatch_count [int];
  string first_mismatch [int];

  // Seeded xorshift, so that a run repeats whatever the simulator's own generator does
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Macro contents, a function of macro and address alone
  function automatic logic [255:0] macro_word(int macro, int address);
    logic [63:0] value;
    logic [255:0] word;

    value = 64'hd1b5_4a32_d192_ed03 * longint'(macro * 1024 + address + 1);
    for (int part = 0; part < 4; part++) begin
      value ^= value >> 31;
      value *= 64'h94d0_49bb_1331_11eb;
      word[part * 64 +: 64] = value;
    end
    return word;
  endfunction

  // Same contents in both netlists. The read register is set too, because the
  // BIST comparators read it in the first capture.
  `define LF_FILL_MACRO(top, macro, index) \
    for (int address = 0; address < $size(top.macro .u_array.memory); address++) \
      top.macro .u_array.memory[address] = macro_word(index, address); \
    top.macro .u_array.rd_out = macro_word(index, -1);

  `define LF_FILL_MACROS(top) \
    `LF_FILL_MACRO(top, \u_trellis.u_survivor.u_survivor_bank0.u_macro , 0) \
    `LF_FILL_MACRO(top, \u_trellis.u_survivor.u_survivor_bank1.u_macro , 1) \
    `LF_FILL_MACRO(top, \u_trellis.u_survivor.u_survivor_bank2.u_macro , 2) \
    `LF_FILL_MACRO(top, \u_trellis.u_survivor.u_survivor_bank3.u_macro , 3) \
    `LF_FILL_MACRO(top, \u_trellis.u_survivor.u_survivor_bank4.u_macro , 4) \
    `LF_FILL_MACRO(top, \u_rs.u_frame_store.u_alt_store0.u_macro , 5) \
    `LF_FILL_MACRO(top, \u_rs.u_frame_store.u_alt_store1.u_macro , 6) \
    `LF_FILL_MACRO(top, \u_rs.u_frame_store.u_frame_buffer0.u_macro , 7) \
    `LF_FILL_MACRO(top, \u_rs.u_frame_store.u_frame_buffer1.u_macro , 8) \
    `LF_FILL_MACRO(top, \u_rs.u_frame_store.u_frame_buffer2.u_macro , 9)

  task automatic fill_macros();
    `LF_FILL_MACROS(dut)
    `LF_FILL_MACROS(reference)
  endtask

  task automatic read_chain_file();
    string path;
    string line;
    string name;
    string kind;
    string clock_name;
    int    file;
    int    fields;
    int    chain;
    int    position;
    real   x;
    real   y;

    if (!$value$plusargs("chain_file=%s", path))
      $fatal(1, "CAPTURE FAIL no +chain_file=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "CAPTURE FAIL cannot open %s", path);
    if ($fgets(line, file) == 0 || line.substr(0, 13) != "chain\tposition")
      $fatal(1, "CAPTURE FAIL %s: no header line", path);
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %d %s %s %s %f %f", chain, position, name, kind, clock_name, x, y);
      if (fields != 7 || chain < 0 || chain >= CHAINS || !(kind inside {"flop", "lockup"}))
        $fatal(1, "CAPTURE FAIL %s: unreadable line %s", path, line);
      if (kind == "flop") begin
        flop_name[chain].push_back(name);
        flop_position[chain].push_back(position);
      end
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (flop_name[chain].size() == 0 || flop_name[chain].size() > MAX_FLOPS)
        $fatal(1, "CAPTURE FAIL %s: chain %0d has %0d flops", path, chain, flop_name[chain].size());
      if (flop_name[chain].size() > longest)
        longest = flop_name[chain].size();
    end
  endtask

  task automatic drive_inputs();
    s_axis_tdata = random_word();
    {s_axis_tvalid, s_axis_tlast, m_axis_tready, s_axil_awvalid, s_axil_wvalid, s_axil_bready,
     s_axil_arvalid, s_axil_rready, s_axil_wstrb, s_axil_awaddr, s_axil_araddr} = random_word();
    s_axil_wdata = random_word();
  endtask

  task automatic draw_state();
    logic [63:0] bits;

    for (int shift = 0; shift < longest; shift++) begin
      bits = random_word();
      for (int chain = 0; chain < CHAINS; chain++)
        next_state[chain][shift] = bits[chain];
    end
  endtask

  // Shift, both netlists on the same clocks
  // Inputs change and outputs are read a quarter period after the falling
  // edge, once the lockup latches, open while the clock is low, have settled.
  task automatic shift_chains();
    for (int shift = 0; shift < longest; shift++) begin
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected[chain][shift] = reference_scan_out[chain];
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = next_state[chain][shift];
      end
      #(SHIFT_PERIOD / 4);
      core_clk = 1'b1;
      lite_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      lite_clk = 1'b0;
    end
  endtask

  // Capture, one rising edge of core_clk and lite_clk together, each high
  // for half its own period. +skip_capture leaves the edge out, as a capture
  // clock that never reaches the flops would.
  bit skip_capture = 0;

  task automatic capture();
    #(SHIFT_PERIOD / 4);
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 4);
    core_clk = !skip_capture;
    lite_clk = !skip_capture;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
    #(CORE_PERIOD / 2);
    lite_clk = 1'b0;
    #(SHIFT_PERIOD / 4);
    scan_en = 1'b1;
  endtask

  // Compare
  // Every flop drives the chain from QN, so after k shifts scan_out shows
  // flop length - 1 - k, inverted when k is even. A flop that the capture
  // left alone comes out as the bit shifted in length - k shifts before the
  // end, inverted when the chain's length is odd.
  task automatic compare_response(int pattern);
    int length;
    int index;
    int key;
    int compared = 0;
    int skipped = 0;
    int changed = 0;
    int mismatches = 0;
    logic unchanged;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = flop_name[chain].size();
      for (int shift = 0; shift < length; shift++) begin
        index = length - 1 - shift;
        unchanged = loaded_state[chain][longest - length + shift] ^ length[0];
        key = chain * MAX_FLOPS + index;
        if ($isunknown(expected[chain][shift])) begin
          skipped++;
          unknown_count[key] = unknown_count.exists(key) ? unknown_count[key] + 1 : 1;
          continue;
        end
        compared++;
        if (expected[chain][shift] !== unchanged)
          changed++;
        if (observed[chain][shift] === expected[chain][shift])
          continue;
        mismatches++;
        if (!mismatch_count.exists(key)) begin
          mismatch_count[key] = 0;
          first_mismatch[key] = $sformatf(", first in pattern %0d (flop %b, reference %b)", pattern,
                                          observed[chain][shift] ^ !shift[0], expected[chain][shift] ^ !shift[0]);
        end
        mismatch_count[key]++;
      end
    end
    $display("pattern %2d: %0d flops compared, %0d X skipped, %0d changed by the capture, %0d mismatches",
             pattern, compared, skipped, changed, mismatches);
    compared_total += compared;
    skipped_total += skipped;
    changed_total += changed;
    mismatch_total += mismatches;
  endtask

  function automatic string flop_text(int key);
    int chain = key / MAX_FLOPS;
    int index = key % MAX_FLOPS;

    return $sformatf("chain %0d position %0d flop %s", chain, flop_position[chain][index], flop_name[chain][index]);
  endfunction

  // One line a flop, up to the limit, in chain order
  task automatic report_flops(string label, string verb, int counts [int], string details [int]);
    int reported = 0;

    foreach (counts[key]) begin
      if (reported == REPORT_LIMIT)
        break;
      $display("%s %s: %s in %0d of %0d patterns%s", label, flop_text(key), verb, counts[key], patterns,
               details.exists(key) ? details[key] : "");
      reported++;
    end
    if (counts.num() > reported)
      $display("%s %0d more flops", label, counts.num() - reported);
  endtask

  initial begin
    int    seed = 1;
    int    flops = 0;
    string no_details [int];

    read_chain_file();
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    skip_capture = $test$plusargs("skip_capture");
    if (patterns < 1)
      $fatal(1, "CAPTURE FAIL +patterns=%0d", patterns);
    random_state ^= longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    for (int chain = 0; chain < CHAINS; chain++)
      flops += flop_name[chain].size();
    $display("%0d chains, %0d flops, %0d patterns from seed %0d", CHAINS, flops, patterns, seed);

    // Each round shifts out the last pattern's response while the next state
    // goes in. The macros are filled once the first state is in, because
    // their addresses and enables are unknown while X shifts through.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      drive_inputs();
      draw_state();
      shift_chains();
      if (pattern > 0)
        compare_response(pattern - 1);
      if (pattern == patterns)
        break;
      loaded_state = next_state;
      if (pattern == 0)
        fill_macros();
      capture();
    end

    $display("flops compared: up to %0d a pattern, %0d in all; X skipped: %0d; changed by the capture: %0d; mismatches: %0d",
             flops, compared_total, skipped_total, changed_total, mismatch_total);
    report_flops("X skipped at", "unknown", unknown_count, no_details);
    if (mismatch_total > 0) begin
      report_flops("CAPTURE FAIL", "differs", mismatch_count, first_mismatch);
      $error("CAPTURE FAIL %0d mismatches, %0d flop%s differ", mismatch_total, mismatch_count.num(),
             mismatch_count.num() == 1 ? "" : "s");
    end else if (compared_total == 0) begin
      $error("CAPTURE FAIL no flop compared");
    end else if (changed_total == 0) begin
      $error("CAPTURE FAIL the capture changed no flop of the reference");
    end else begin
      $display("CAPTURE PASS %0d patterns, %0d flops compared, %0d X skipped, no mismatch",
               patterns, compared_total, skipped_total);
    end
    $finish;
  end

endmodule
