`timescale 1ns/1ps
// Scan patterns from the pattern generator's vector file, applied to a netlist and checked bit by bit
module lf_scan_pattern_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;
  localparam int REPORT_LIMIT_DEFAULT = 40;

  // Pattern kinds
  localparam int CHAIN = 0;
  localparam int STUCK = 1;
  localparam int TRANSITION = 2;
  localparam int LITE_TRANSITION = 3;
  localparam int TAP = 4;
  localparam int BIST = 5;
  localparam int KINDS = 6;
  localparam int MAX_TAP_CYCLES = 65536;
  localparam int MAX_TCK_RATIO = 256;
  string kind_names [KINDS] = '{"chain", "stuck", "transition", "lite_transition", "tap", "bist"};
  string capture_names [KINDS] = '{"none", "core+lite", "core+lite,core", "lite,lite", "", ""};
  bit    launches [KINDS] = '{0, 0, 1, 1, 0, 0};

  // Clocks and scan controls, driven by the protocol
  logic        core_clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // High from the launch edge of an at-speed pattern until scan_en returns.
  // Nothing in the netlist reads it; a fault-injection copy holds its
  // slow pins through it.
  logic        at_speed = 1'b0;

  // Inputs that the file drives or holds. An input that the file leaves out
  // keeps the value given here, which is the other netlist benches' idle value.
  logic        core_rst_n = 1'b1;
  logic        lite_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b1;

  // Outputs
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

  limpkin_fec dut (.*);

  // Port tables
  // The bench's ports are connected by name, so their widths are the
  // netlist's, and a file bit outside them is refused.
  localparam int INPUT_PORTS = 20;
  localparam int OUTPUT_PORTS = 15;
  string input_port_names [INPUT_PORTS] = '{
    "core_rst_n", "lite_rst_n", "s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "m_axis_tready",
    "s_axil_awaddr", "s_axil_awvalid", "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid", "s_axil_bready",
    "s_axil_araddr", "s_axil_arvalid", "s_axil_rready", "tck", "trst_n", "tms", "tdi", "test_mode"};
  string output_port_names [OUTPUT_PORTS] = '{
    "s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready",
    "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rdata", "s_axil_rresp",
    "s_axil_rvalid", "tdo", "scan_out"};

  function automatic int input_width(int port);
    case (port)
      0:  return $bits(core_rst_n);
      1:  return $bits(lite_rst_n);
      2:  return $bits(s_axis_tdata);
      3:  return $bits(s_axis_tvalid);
      4:  return $bits(s_axis_tlast);
      5:  return $bits(m_axis_tready);
      6:  return $bits(s_axil_awaddr);
      7:  return $bits(s_axil_awvalid);
      8:  return $bits(s_axil_wdata);
      9:  return $bits(s_axil_wstrb);
      10: return $bits(s_axil_wvalid);
      11: return $bits(s_axil_bready);
      12: return $bits(s_axil_araddr);
      13: return $bits(s_axil_arvalid);
      14: return $bits(s_axil_rready);
      15: return $bits(tck);
      16: return $bits(trst_n);
      17: return $bits(tms);
      18: return $bits(tdi);
      19: return $bits(test_mode);
      default: return 0;
    endcase
  endfunction

  task automatic set_input(int port, int index, logic value);
    case (port)
      0:  core_rst_n = value;
      1:  lite_rst_n = value;
      2:  s_axis_tdata[index] = value;
      3:  s_axis_tvalid = value;
      4:  s_axis_tlast = value;
      5:  m_axis_tready = value;
      6:  s_axil_awaddr[index] = value;
      7:  s_axil_awvalid = value;
      8:  s_axil_wdata[index] = value;
      9:  s_axil_wstrb[index] = value;
      10: s_axil_wvalid = value;
      11: s_axil_bready = value;
      12: s_axil_araddr[index] = value;
      13: s_axil_arvalid = value;
      14: s_axil_rready = value;
      15: tck = value;
      16: trst_n = value;
      17: tms = value;
      18: tdi = value;
      19: test_mode = value;
    endcase
  endtask

  function automatic logic get_input(int port, int index);
    case (port)
      0:  return core_rst_n;
      1:  return lite_rst_n;
      2:  return s_axis_tdata[index];
      3:  return s_axis_tvalid;
      4:  return s_axis_tlast;
      5:  return m_axis_tready;
      6:  return s_axil_awaddr[index];
      7:  return s_axil_awvalid;
      8:  return s_axil_wdata[index];
      9:  return s_axil_wstrb[index];
      10: return s_axil_wvalid;
      11: return s_axil_bready;
      12: return s_axil_araddr[index];
      13: return s_axil_arvalid;
      14: return s_axil_rready;
      15: return tck;
      16: return trst_n;
      17: return tms;
      18: return tdi;
      19: return test_mode;
      default: return 1'bx;
    endcase
  endfunction

  function automatic int output_width(int port);
    case (port)
      0:  return $bits(s_axis_tready);
      1:  return $bits(m_axis_tdata);
      2:  return $bits(m_axis_tvalid);
      3:  return $bits(m_axis_tlast);
      4:  return $bits(m_axis_tuser);
      5:  return $bits(s_axil_awready);
      6:  return $bits(s_axil_wready);
      7:  return $bits(s_axil_bresp);
      8:  return $bits(s_axil_bvalid);
      9:  return $bits(s_axil_arready);
      10: return $bits(s_axil_rdata);
      11: return $bits(s_axil_rresp);
      12: return $bits(s_axil_rvalid);
      13: return $bits(tdo);
      14: return $bits(scan_out);
      default: return 0;
    endcase
  endfunction

  function automatic logic get_output(int port, int index);
    case (port)
      0:  return s_axis_tready;
      1:  return m_axis_tdata[index];
      2:  return m_axis_tvalid;
      3:  return m_axis_tlast;
      4:  return m_axis_tuser;
      5:  return s_axil_awready;
      6:  return s_axil_wready;
      7:  return s_axil_bresp[index];
      8:  return s_axil_bvalid;
      9:  return s_axil_arready;
      10: return s_axil_rdata[index];
      11: return s_axil_rresp[index];
      12: return s_axil_rvalid;
      13: return tdo;
      14: return scan_out[index];
      default: return 1'bx;
    endcase
  endfunction

  // Bit names as the file writes them: "port[bit]" for a bus, "port" alone
  // for a one-bit port. Each maps to port * 256 + bit.
  int input_bit_codes [string];
  int output_bit_codes [string];

  function automatic string bit_name(string port_name, int width, int index);
    return width == 1 ? port_name : $sformatf("%s[%0d]", port_name, index);
  endfunction

  task automatic build_port_tables();
    for (int port = 0; port < INPUT_PORTS; port++)
      for (int index = 0; index < input_width(port); index++)
        input_bit_codes[bit_name(input_port_names[port], input_width(port), index)] = port * 256 + index;
    for (int port = 0; port < OUTPUT_PORTS; port++)
      for (int index = 0; index < output_width(port); index++)
        output_bit_codes[bit_name(output_port_names[port], output_width(port), index)] = port * 256 + index;
  endtask

  // Pattern file reader
  string pattern_path;
  int    pattern_file;
  int    line_number = 0;
  string line;
  string fields [$];

  function automatic void file_error(string message);
    $fatal(1, "PATTERNS FAIL %s line %0d: %s", pattern_path, line_number, message);
  endfunction

  // Next line that is not a comment, split at single spaces. A line with an
  // empty field (a double, leading or trailing space, or an empty line) is
  // refused, since the format has none.
  function automatic bit next_record();
    int start;

    forever begin
      line = "";
      if ($fgets(line, pattern_file) == 0)
        return 0;
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#")
        continue;
      break;
    end
    fields.delete();
    start = 0;
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " ") begin
        if (index == start)
          file_error($sformatf("empty field in '%s'", line));
        fields.push_back(line.substr(start, index - 1));
        start = index + 1;
      end
    end
    return 1;
  endfunction

  function automatic void expect_record(string keyword, int field_count);
    if (!next_record())
      file_error($sformatf("file ends where '%s' was expected", keyword));
    if (fields[0] != keyword)
      file_error($sformatf("'%s' where '%s' was expected", fields[0], keyword));
    if (fields.size() != field_count)
      file_error($sformatf("%0d fields in '%s', expected %0d", fields.size(), keyword, field_count));
  endfunction

  function automatic int to_int(string text);
    int value = 0;

    if (text.len() == 0 || text.len() > 9)
      file_error($sformatf("'%s' is not a count", text));
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] < "0" || text[index] > "9")
        file_error($sformatf("'%s' is not a count", text));
      value = value * 10 + (text[index] - "0");
    end
    return value;
  endfunction

  function automatic realtime to_time(string text);
    int      points = 0;
    realtime value;

    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ".")
        points++;
      else if (text[index] < "0" || text[index] > "9")
        file_error($sformatf("'%s' is not a time in ns", text));
    end
    if (text.len() == 0 || points > 1 || $sscanf(text, "%f", value) != 1 || value <= 0.0)
      file_error($sformatf("'%s' is not a time in ns", text));
    return value;
  endfunction

  // A bit string of the given length, of 0/1, or 0/1/X where masking is allowed
  function automatic string to_bits(string text, int length, bit maskable, string what);
    if (text.len() != length)
      file_error($sformatf("%s has %0d characters, expected %0d", what, text.len(), length));
    for (int index = 0; index < length; index++) begin
      if (!(text[index] inside {"0", "1"}) && !(maskable && text[index] == "X"))
        file_error($sformatf("%s: character %0d is '%s'", what, index, text.substr(index, index)));
    end
    return text;
  endfunction

  // Header
  int      shift_cycles;
  int      chain_flops [CHAINS];
  int      chain_scan_in [CHAINS];
  int      chain_scan_out [CHAINS];
  int      input_count;
  int      input_codes [$];
  string   input_names [$];
  int      output_count;
  int      output_codes [$];
  string   output_names [$];
  realtime shift_period;
  realtime core_period;
  realtime lite_period;
  realtime tck_period;
  int      pattern_count;

  function automatic int port_index(string name, string port);
    int index;

    if ($sscanf(name, {port, "[%d]"}, index) != 1 || index < 0 || index >= CHAINS
        || name != $sformatf("%s[%0d]", port, index))
      file_error($sformatf("'%s' is not a bit of %s[%0d:0]", name, port, CHAINS - 1));
    return index;
  endfunction

  task automatic read_header();
    bit used_scan_in [CHAINS];
    bit used_scan_out [CHAINS];
    bit driven [int];
    int code;
    int longest = 0;

    expect_record("format", 3);
    if (line != "format limpkin_fec_patterns 1")
      file_error($sformatf("unknown format '%s'", line));
    expect_record("design", 2);
    if (fields[1] != "limpkin_fec")
      file_error($sformatf("patterns for design %s", fields[1]));
    expect_record("shift_cycles", 2);
    shift_cycles = to_int(fields[1]);
    if (shift_cycles < 1 || shift_cycles > MAX_SHIFTS)
      file_error($sformatf("%0d shift cycles, at most %0d", shift_cycles, MAX_SHIFTS));
    expect_record("chains", 2);
    if (to_int(fields[1]) != CHAINS)
      file_error($sformatf("%s chains, the netlist has %0d", fields[1], CHAINS));

    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_record("chain", 5);
      if (to_int(fields[1]) != chain)
        file_error($sformatf("chain %s where chain %0d was expected", fields[1], chain));
      chain_scan_in[chain] = port_index(fields[2], "scan_in");
      chain_scan_out[chain] = port_index(fields[3], "scan_out");
      if (used_scan_in[chain_scan_in[chain]] || used_scan_out[chain_scan_out[chain]])
        file_error("a scan port serves two chains");
      used_scan_in[chain_scan_in[chain]] = 1;
      used_scan_out[chain_scan_out[chain]] = 1;
      chain_flops[chain] = to_int(fields[4]);
      if (chain_flops[chain] < 1 || chain_flops[chain] > shift_cycles)
        file_error($sformatf("chain %0d of %0d flops with %0d shift cycles", chain, chain_flops[chain],
                             shift_cycles));
      if (chain_flops[chain] > longest)
        longest = chain_flops[chain];
    end
    if (longest != shift_cycles)
      $display("note: %0d shift cycles for a longest chain of %0d flops", shift_cycles, longest);

    expect_record("inputs", 2);
    input_count = to_int(fields[1]);
    for (int index = 0; index < input_count; index++) begin
      expect_record("input", 3);
      if (to_int(fields[1]) != index)
        file_error($sformatf("input %s where input %0d was expected", fields[1], index));
      if (!input_bit_codes.exists(fields[2]))
        file_error($sformatf("input %s is not an input bit that the file may drive", fields[2]));
      code = input_bit_codes[fields[2]];
      if (driven.exists(code))
        file_error($sformatf("input %s listed twice", fields[2]));
      driven[code] = 1;
      input_codes.push_back(code);
      input_names.push_back(fields[2]);
    end

    expect_record("outputs", 2);
    output_count = to_int(fields[1]);
    for (int index = 0; index < output_count; index++) begin
      expect_record("output", 3);
      if (to_int(fields[1]) != index)
        file_error($sformatf("output %s where output %0d was expected", fields[1], index));
      if (!output_bit_codes.exists(fields[2]))
        file_error($sformatf("output %s is not an output bit of the netlist", fields[2]));
      output_codes.push_back(output_bit_codes[fields[2]]);
      output_names.push_back(fields[2]);
    end
    if (input_count + output_count == 0)
      file_error("no input and no output");

    // Constants, then the periods
    forever begin
      if (!next_record())
        file_error("file ends in the header");
      if (fields[0] != "constant")
        break;
      if (fields.size() != 3 || !(fields[2] inside {"0", "1"}))
        file_error($sformatf("unreadable constant '%s'", line));
      if (!input_bit_codes.exists(fields[1]))
        file_error($sformatf("constant %s is not an input bit that the file may drive", fields[1]));
      code = input_bit_codes[fields[1]];
      if (driven.exists(code))
        file_error($sformatf("%s is listed twice", fields[1]));
      driven[code] = 1;
      set_input(code / 256, code % 256, fields[2] == "1");
    end
    if (fields[0] != "shift_period_ns" || fields.size() != 2)
      file_error($sformatf("'%s' where 'shift_period_ns' was expected", line));
    shift_period = to_time(fields[1]);
    expect_record("core_period_ns", 2);
    core_period = to_time(fields[1]);
    expect_record("lite_period_ns", 2);
    lite_period = to_time(fields[1]);
    if (lite_period < 2.0 * core_period - 0.001 || lite_period > 2.0 * core_period + 0.001)
      file_error("lite_clk must run at half the core_clk rate in capture");
    expect_record("tck_period_ns", 2);
    tck_period = to_time(fields[1]);
    expect_record("patterns", 2);
    pattern_count = to_int(fields[1]);
    if (pattern_count < 1)
      file_error("no pattern");

    // Every listed input starts at 0
    foreach (input_codes[index])
      set_input(input_codes[index] / 256, input_codes[index] % 256, 1'b0);
    for (int port = 0; port < INPUT_PORTS; port++)
      for (int index = 0; index < input_width(port); index++) begin
        code = port * 256 + index;
        if (!driven.exists(code))
          $display("note: %s is not in the file and is held at %b",
                   bit_name(input_port_names[port], input_width(port), index), get_input(port, index));
      end
    $display("%s: %0d patterns, %0d shift cycles, %0d inputs, %0d outputs, shift %.3f ns, capture %.3f ns and %.3f ns, tck %.3f ns",
             pattern_path, pattern_count, shift_cycles, input_count, output_count, shift_period, core_period,
             lite_period, tck_period);
  endtask

  // One pattern block
  int    kind;
  string load_bits [CHAINS];
  string force_bits;
  string measure_bits;
  string unload_bits [CHAINS];
  bit    tap_load;
  string tap_trst_n;
  string tap_tms;
  string tap_tdi;
  string tap_tdo;
  string tap_reset_n;
  int    tck_ratio;

  function automatic byte tap_bit(string text, bit maskable, string what);
    if (text.len() != 1 || !(text[0] inside {"0", "1"} || (maskable && text[0] == "X")))
      file_error($sformatf("%s is '%s'", what, text));
    return text[0];
  endfunction

  // A TAP pattern: the optional chain load, then a record for each TCK cycle
  task automatic read_tap_pattern();
    int cycles;

    tap_load = 0;
    if (!next_record())
      file_error("file ends in a tap pattern");
    if (fields[0] == "load") begin
      tap_load = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain > 0)
          expect_record("load", 3);
        else if (fields.size() != 3)
          file_error($sformatf("%0d fields in 'load', expected 3", fields.size()));
        if (to_int(fields[1]) != chain)
          file_error($sformatf("load %s where load %0d was expected", fields[1], chain));
        load_bits[chain] = to_bits(fields[2], shift_cycles, 0, $sformatf("load %0d", chain));
      end
      if (!next_record())
        file_error("file ends in a tap pattern");
    end
    if (fields[0] != "cycles" || fields.size() != 2)
      file_error($sformatf("'%s' where 'cycles' was expected", line));
    cycles = to_int(fields[1]);
    if (cycles < 1 || cycles > MAX_TAP_CYCLES)
      file_error($sformatf("%0d TCK cycles, 1 to %0d allowed", cycles, MAX_TAP_CYCLES));
    tap_trst_n = "";
    tap_tms = "";
    tap_tdi = "";
    tap_tdo = "";
    for (int cycle = 0; cycle < cycles; cycle++) begin
      expect_record("cycle", 5);
      tap_trst_n = {tap_trst_n, string'(tap_bit(fields[1], 0, $sformatf("trst_n of cycle %0d", cycle)))};
      tap_tms = {tap_tms, string'(tap_bit(fields[2], 0, $sformatf("tms of cycle %0d", cycle)))};
      tap_tdi = {tap_tdi, string'(tap_bit(fields[3], 0, $sformatf("tdi of cycle %0d", cycle)))};
      tap_tdo = {tap_tdo, string'(tap_bit(fields[4], 1, $sformatf("tdo of cycle %0d", cycle)))};
    end
    expect_record("end", 1);
  endtask

  // The BIST pattern: the TCK ratio, then a record for each TCK cycle with
  // the resets beside the TAP inputs
  task automatic read_bist_pattern();
    int cycles;

    expect_record("tck_ratio", 2);
    tck_ratio = to_int(fields[1]);
    if (tck_ratio < 4 || tck_ratio > MAX_TCK_RATIO || tck_ratio % 4 != 0)
      file_error($sformatf("tck_ratio %0d, a multiple of 4 up to %0d", tck_ratio, MAX_TCK_RATIO));
    expect_record("cycles", 2);
    cycles = to_int(fields[1]);
    if (cycles < 1 || cycles > MAX_TAP_CYCLES)
      file_error($sformatf("%0d TCK cycles, 1 to %0d allowed", cycles, MAX_TAP_CYCLES));
    tap_trst_n = "";
    tap_tms = "";
    tap_tdi = "";
    tap_reset_n = "";
    tap_tdo = "";
    for (int cycle = 0; cycle < cycles; cycle++) begin
      expect_record("cycle", 6);
      tap_trst_n = {tap_trst_n, string'(tap_bit(fields[1], 0, $sformatf("trst_n of cycle %0d", cycle)))};
      tap_tms = {tap_tms, string'(tap_bit(fields[2], 0, $sformatf("tms of cycle %0d", cycle)))};
      tap_tdi = {tap_tdi, string'(tap_bit(fields[3], 0, $sformatf("tdi of cycle %0d", cycle)))};
      tap_reset_n = {tap_reset_n, string'(tap_bit(fields[4], 0, $sformatf("reset_n of cycle %0d", cycle)))};
      tap_tdo = {tap_tdo, string'(tap_bit(fields[5], 1, $sformatf("tdo of cycle %0d", cycle)))};
    end
    expect_record("end", 1);
  endtask

  task automatic read_pattern(int pattern);
    expect_record("pattern", 3);
    if (to_int(fields[1]) != pattern)
      file_error($sformatf("pattern %s where pattern %0d was expected", fields[1], pattern));
    kind = -1;
    for (int index = 0; index < KINDS; index++)
      if (fields[2] == kind_names[index])
        kind = index;
    if (kind < 0)
      file_error($sformatf("pattern kind '%s'", fields[2]));
    if (kind == TAP) begin
      read_tap_pattern();
      return;
    end
    if (kind == BIST) begin
      read_bist_pattern();
      return;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_record("load", 3);
      if (to_int(fields[1]) != chain)
        file_error($sformatf("load %s where load %0d was expected", fields[1], chain));
      load_bits[chain] = to_bits(fields[2], shift_cycles, 0, $sformatf("load %0d", chain));
    end
    if (kind != CHAIN) begin
      expect_record("force", 2);
      force_bits = to_bits(fields[1], input_count, 0, "force");
    end
    if (kind == STUCK) begin
      expect_record("measure", 2);
      measure_bits = to_bits(fields[1], output_count, 1, "measure");
    end
    expect_record("capture", 2);
    if (fields[1] != capture_names[kind])
      file_error($sformatf("capture %s in a %s pattern", fields[1], kind_names[kind]));
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_record("unload", 3);
      if (to_int(fields[1]) != chain)
        file_error($sformatf("unload %s where unload %0d was expected", fields[1], chain));
      unload_bits[chain] = to_bits(fields[2], shift_cycles, 1, $sformatf("unload %0d", chain));
    end
    expect_record("end", 1);
  endtask

  // Chain file, for naming the flop behind an unload bit
  string flop_names [CHAINS][$];
  bit    have_chain_file = 0;

  task automatic read_chain_file();
    string path;
    string text;
    string name;
    string flop_kind;
    string clock_name;
    int    file;
    int    chain;
    int    position;
    real   x;
    real   y;

    if (!$value$plusargs("chain_file=%s", path))
      return;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "PATTERNS FAIL cannot open %s", path);
    if ($fgets(text, file) == 0 || text.substr(0, 13) != "chain\tposition")
      $fatal(1, "PATTERNS FAIL %s: no header line", path);
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%d %d %s %s %s %f %f", chain, position, name, flop_kind, clock_name, x, y) != 7
          || chain < 0 || chain >= CHAINS || !(flop_kind inside {"flop", "lockup"}))
        $fatal(1, "PATTERNS FAIL %s: unreadable line %s", path, text);
      if (flop_kind == "flop")
        flop_names[chain].push_back(name);
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++)
      if (flop_names[chain].size() != chain_flops[chain])
        $fatal(1, "PATTERNS FAIL chain %0d has %0d flops in %s and %0d in the pattern file", chain,
               flop_names[chain].size(), path, chain_flops[chain]);
    have_chain_file = 1;
  endtask

  // Every flop drives the chain from QN, so before shift k scan_out shows
  // flop length - 1 - k.
  function automatic string unload_place(int chain, int shift);
    int index = chain_flops[chain] - 1 - shift;

    if (index < 0)
      return "beyond the chain";
    if (have_chain_file)
      return $sformatf("flop %s", flop_names[chain][index]);
    return $sformatf("flop %0d from scan_in", index);
  endfunction

  // Results by kind
  int    applied [KINDS];
  int    compared [KINDS];
  int    masked [KINDS];
  int    mismatches [KINDS];
  int    mismatch_total = 0;
  int    first_mismatch = -1;
  int    report_limit = REPORT_LIMIT_DEFAULT;
  int    stop_after = 0;
  bit    stopped = 0;
  int    responses = 0;

  // An unload bit is named by its chain and shift, a measure bit by its
  // output index (chain -1).
  function automatic void check_bit(int pattern, int pattern_kind, byte expected, logic observed, int chain,
                                    int index);
    string place;

    if (expected == "X") begin
      masked[pattern_kind]++;
      return;
    end
    compared[pattern_kind]++;
    if (observed === (expected == "1"))
      return;
    mismatches[pattern_kind]++;
    mismatch_total++;
    if (first_mismatch < 0)
      first_mismatch = pattern;
    if (mismatch_total <= report_limit) begin
      if (chain == -2)
        place = $sformatf("%s cycle %0d tdo", kind_names[pattern_kind], index);
      else if (chain < 0)
        place = $sformatf("measure output %0d %s", index, output_names[index]);
      else
        place = $sformatf("unload chain %0d bit %0d %s", chain, index, unload_place(chain, index));
      $display("MISMATCH pattern %0d %s: expected %s, observed %b", pattern, place, string'(expected), observed);
    end
    if (stop_after > 0 && mismatch_total >= stop_after)
      stopped = 1;
  endfunction

  function automatic string observed_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : value === 1'bz ? "Z" : "X";
  endfunction

  // Macro outputs held unknown
  // The pattern generator takes every SRAM output as unknown, so the bench
  // forces them to X for the whole run. An expected bit that wrongly rested
  // on memory contents then shows as a mismatch instead of matching by
  // chance, and a fault's effect through a macro is judged as the
  // generator judges it.
  task automatic unknown_macros(bit unknown = 1);
    if (!unknown) begin
      release dut.\u_trellis.u_survivor.u_survivor_bank0.u_macro .rd_out;
      release dut.\u_trellis.u_survivor.u_survivor_bank1.u_macro .rd_out;
      release dut.\u_trellis.u_survivor.u_survivor_bank2.u_macro .rd_out;
      release dut.\u_trellis.u_survivor.u_survivor_bank3.u_macro .rd_out;
      release dut.\u_trellis.u_survivor.u_survivor_bank4.u_macro .rd_out;
      release dut.\u_rs.u_frame_store.u_alt_store0.u_macro .rd_out;
      release dut.\u_rs.u_frame_store.u_alt_store1.u_macro .rd_out;
      release dut.\u_rs.u_frame_store.u_frame_buffer0.u_macro .rd_out;
      release dut.\u_rs.u_frame_store.u_frame_buffer1.u_macro .rd_out;
      release dut.\u_rs.u_frame_store.u_frame_buffer2.u_macro .rd_out;
      return;
    end
    force dut.\u_trellis.u_survivor.u_survivor_bank0.u_macro .rd_out = 'x;
    force dut.\u_trellis.u_survivor.u_survivor_bank1.u_macro .rd_out = 'x;
    force dut.\u_trellis.u_survivor.u_survivor_bank2.u_macro .rd_out = 'x;
    force dut.\u_trellis.u_survivor.u_survivor_bank3.u_macro .rd_out = 'x;
    force dut.\u_trellis.u_survivor.u_survivor_bank4.u_macro .rd_out = 'x;
    force dut.\u_rs.u_frame_store.u_alt_store0.u_macro .rd_out = 'x;
    force dut.\u_rs.u_frame_store.u_alt_store1.u_macro .rd_out = 'x;
    force dut.\u_rs.u_frame_store.u_frame_buffer0.u_macro .rd_out = 'x;
    force dut.\u_rs.u_frame_store.u_frame_buffer1.u_macro .rd_out = 'x;
    force dut.\u_rs.u_frame_store.u_frame_buffer2.u_macro .rd_out = 'x;
  endtask

  // Shift
  // Each cycle starts with the clocks falling. A quarter period later, once
  // the lockup latches, open while the clock is low, have settled, scan_out
  // is compared with the last pattern's unload and scan_in takes the next
  // load bit. The clocks rise at half the period.
  string unload_expected [CHAINS];
  string unload_observed [CHAINS];
  int    unload_pattern = -1;
  int    unload_kind;

  task automatic shift_chains(bit final_unload);
    logic observed;

    foreach (unload_observed[chain])
      unload_observed[chain] = "";
    for (int shift = 0; shift < shift_cycles; shift++) begin
      core_clk = 1'b0;
      lite_clk = 1'b0;
      #(shift_period / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload_pattern >= 0 && !stopped) begin
          observed = scan_out[chain_scan_out[chain]];
          check_bit(unload_pattern, unload_kind, unload_expected[chain][shift], observed, chain, shift);
          if (responses != 0)
            unload_observed[chain] = {unload_observed[chain], observed_text(observed)};
        end
        scan_in[chain_scan_in[chain]] = final_unload ? 1'b0 : load_bits[chain][shift] == "1";
      end
      #(shift_period / 4);
      core_clk = 1'b1;
      lite_clk = 1'b1;
      #(shift_period / 2);
    end
    if (responses != 0 && unload_pattern >= 0)
      for (int chain = 0; chain < CHAINS; chain++)
        $fdisplay(responses, "unload %0d %0d %s", unload_pattern, chain, unload_observed[chain]);
  endtask

  // Capture
  // The inputs are forced, and scan_in set to 0, a quarter shift period into
  // a cycle with the clocks low, and the outputs are compared three quarters
  // in. The capture cycle lasts one lite_clk period: both clocks rise at its
  // start, core_clk falls after half its period and lite_clk after half of
  // its own. A transition pattern gives core_clk a second pulse one core
  // period after the first, as lite_clk falls. A lite transition pattern
  // instead gives lite_clk a second pulse one lite period after the first,
  // with core_clk held low, and its capture cycle lasts two lite periods.
  // scan_en returns a quarter shift period into the next cycle.
  task automatic capture(int pattern);
    string measured;
    logic  observed;

    core_clk = 1'b0;
    lite_clk = 1'b0;
    #(shift_period / 4);
    scan_en = 1'b0;
    scan_in = '0;
    foreach (input_codes[index])
      set_input(input_codes[index] / 256, input_codes[index] % 256, force_bits[index] == "1");
    #(shift_period / 2);
    if (kind == STUCK) begin
      measured = "";
      for (int index = 0; index < output_count; index++) begin
        observed = get_output(output_codes[index] / 256, output_codes[index] % 256);
        if (!stopped)
          check_bit(pattern, STUCK, measure_bits[index], observed, -1, index);
        if (responses != 0)
          measured = {measured, observed_text(observed)};
      end
      if (responses != 0)
        $fdisplay(responses, "measure %0d %s", pattern, measured);
    end
    #(shift_period / 4);

    // The lite transition launches on lite_clk alone, so that no core_clk
    // path into a lite_clk flop gets two core periods
    at_speed = launches[kind];
    core_clk = kind != LITE_TRANSITION;
    lite_clk = 1'b1;
    #(core_period / 2);
    core_clk = 1'b0;
    #(core_period / 2);
    lite_clk = 1'b0;
    if (kind == TRANSITION) begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(lite_period - 1.5 * core_period);
    end else if (kind == LITE_TRANSITION) begin
      #(lite_period - core_period);
      lite_clk = 1'b1;
      #(lite_period / 2);
      lite_clk = 1'b0;
      #(lite_period / 2);
    end else begin
      #(lite_period - core_period);
    end

    #(shift_period / 4);
    at_speed = 1'b0;
    scan_en = 1'b1;
    #(shift_period * 3 / 4);
  endtask

  // TAP cycles
  // The core clocks stay low and scan_en high, as between two loads, and
  // every listed input is 0. In each cycle trst_n, tms and tdi change at its
  // start, tdo is strobed at 0.4 of the period, and tck rises at half the
  // period and falls at three quarters. tdo changed on the last cycle's
  // falling edge. trst_n and tck return to their constants at the end.
  task automatic apply_tap(int pattern);
    logic  observed;
    string strobed;
    logic  held_trst_n = trst_n;
    logic  held_tck = tck;

    core_clk = 1'b0;
    lite_clk = 1'b0;
    scan_in = '0;
    foreach (input_codes[index])
      set_input(input_codes[index] / 256, input_codes[index] % 256, 1'b0);
    strobed = "";
    for (int cycle = 0; cycle < tap_tdo.len(); cycle++) begin
      trst_n = tap_trst_n[cycle] == "1";
      tms = tap_tms[cycle] == "1";
      tdi = tap_tdi[cycle] == "1";
      #(tck_period * 0.4);
      observed = tdo;
      if (!stopped)
        check_bit(pattern, TAP, tap_tdo[cycle], observed, -2, cycle);
      if (responses != 0)
        strobed = {strobed, observed_text(observed)};
      #(tck_period * 0.1);
      tck = 1'b1;
      #(tck_period * 0.25);
      tck = 1'b0;
      #(tck_period * 0.25);
    end
    if (responses != 0)
      $fdisplay(responses, "tdo %0d %s", pattern, strobed);
    trst_n = held_trst_n;
    tck = held_tck;
    tms = 1'b0;
    tdi = 1'b0;
    #(tck_period);
  endtask

  // BIST
  // The macros run on their models, test_mode and scan_en are low and every
  // listed input is 0. A TCK cycle lasts tck_ratio core_clk cycles. Each
  // core_clk cycle starts with its rising edge, with lite_clk rising on
  // every other one, and ends with the falling edge at half the period. The
  // TCK cycle's inputs and both resets change with the falling edge of its
  // first core cycle, tdo is strobed a quarter period into the middle core
  // cycle, tck rises with that cycle's falling edge and falls with the
  // falling edge three quarters through. The generator starts from unknown
  // flops and memories, so the chains' contents do not matter; a response
  // still to unload is unloaded first.
  task automatic apply_bist(int pattern);
    logic   observed;
    string  strobed;
    longint core_cycle = 0;

    if (unload_pattern >= 0) begin
      shift_chains(1);
      unload_pattern = -1;
    end
    core_clk = 1'b0;
    lite_clk = 1'b0;
    scan_in = '0;
    foreach (input_codes[index])
      set_input(input_codes[index] / 256, input_codes[index] % 256, 1'b0);
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #(shift_period / 4);
    scan_en = 1'b0;
    test_mode = 1'b0;
    unknown_macros(0);
    #(shift_period * 3 / 4);

    strobed = "";
    for (int cycle = 0; cycle < tap_tdo.len() && !stopped; cycle++) begin
      for (int core = 0; core < tck_ratio; core++) begin
        core_clk = 1'b1;
        lite_clk = core_cycle % 2 == 0;
        core_cycle++;
        #(core_period / 4);
        if (core == tck_ratio / 2) begin
          observed = tdo;
          check_bit(pattern, BIST, tap_tdo[cycle], observed, -2, cycle);
          if (responses != 0)
            strobed = {strobed, observed_text(observed)};
        end
        #(core_period / 4);
        core_clk = 1'b0;
        if (core == 0) begin
          trst_n = tap_trst_n[cycle] == "1";
          tms = tap_tms[cycle] == "1";
          tdi = tap_tdi[cycle] == "1";
          core_rst_n = tap_reset_n[cycle] == "1";
          lite_rst_n = tap_reset_n[cycle] == "1";
        end else if (core == tck_ratio / 2) begin
          tck = 1'b1;
        end else if (core == tck_ratio * 3 / 4) begin
          tck = 1'b0;
        end
        #(core_period / 2);
      end
    end
    if (responses != 0)
      $fdisplay(responses, "tdo %0d %s", pattern, strobed);

    // Back to the scan state, with the macro outputs unknown again
    lite_clk = 1'b0;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    foreach (input_codes[index])
      set_input(input_codes[index] / 256, input_codes[index] % 256, 1'b0);
    #(shift_period / 4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    unknown_macros();
    #(shift_period * 3 / 4);
  endtask

  // Summary
  task automatic report();
    int total_compared = 0;
    int total_masked = 0;
    int total_applied = 0;

    for (int index = 0; index < KINDS; index++) begin
      $display("%s patterns: %0d applied, %0d bits compared, %0d masked, %0d mismatches", kind_names[index],
               applied[index], compared[index], masked[index], mismatches[index]);
      total_compared += compared[index];
      total_masked += masked[index];
      total_applied += applied[index];
    end
    if (mismatch_total > report_limit)
      $display("%0d more mismatches not listed", mismatch_total - report_limit);
    if (mismatch_total > 0) begin
      $display("FIRST MISMATCH pattern %0d", first_mismatch);
      $error("PATTERNS FAIL %0d mismatch%s in %0d bits compared%s, the first in pattern %0d", mismatch_total,
             mismatch_total == 1 ? "" : "es", total_compared, stopped ? " before the run was stopped" : "",
             first_mismatch);
    end else if (total_compared == 0) begin
      $error("PATTERNS FAIL no bit compared in %0d patterns", total_applied);
    end else begin
      $display("PATTERNS PASS %0d patterns, %0d bits compared, %0d masked, no mismatch", total_applied,
               total_compared, total_masked);
    end
  endtask

  initial begin
    int    first = 0;
    int    last = -1;
    int    sample = 0;
    int    stride = 1;
    string responses_path;

    build_port_tables();
    if (!$value$plusargs("patterns=%s", pattern_path))
      $fatal(1, "PATTERNS FAIL no +patterns=FILE");
    pattern_file = $fopen(pattern_path, "r");
    if (pattern_file == 0)
      $fatal(1, "PATTERNS FAIL cannot open %s", pattern_path);
    read_header();
    read_chain_file();

    void'($value$plusargs("first=%d", first));
    if (!$value$plusargs("last=%d", last))
      last = pattern_count - 1;
    void'($value$plusargs("sample=%d", sample));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("stop_after_mismatches=%d", stop_after));
    if (stride < 1)
      $fatal(1, "PATTERNS FAIL +stride=%0d, at least 1", stride);
    if (first < 0 || last >= pattern_count || first > last)
      $fatal(1, "PATTERNS FAIL +first=%0d +last=%0d outside the file's patterns 0 to %0d", first, last,
             pattern_count - 1);
    if ($value$plusargs("responses=%s", responses_path)) begin
      responses = $fopen(responses_path, "w");
      if (responses == 0)
        $fatal(1, "PATTERNS FAIL cannot write %s", responses_path);
    end
    if (first > 0 || last < pattern_count - 1)
      $display("patterns %0d to %0d applied", first, last);
    if (sample > 0)
      $display("the first %0d patterns of each kind applied", sample);
    if (stride > 1)
      $display("every %0d patterns from %0d applied", stride, first);

    // Setup cycle: constants, scan_en and the listed inputs at 0
    unknown_macros();
    #(shift_period);

    // Each load shifts out the last applied pattern's unload, and a last
    // unload follows. Patterns before the applied range, between strides or
    // past the sample are read and checked but not simulated.
    for (int pattern = 0; pattern <= last && !stopped; pattern++) begin
      read_pattern(pattern);
      if (pattern < first || (pattern - first) % stride != 0 || (sample > 0 && applied[kind] >= sample))
        continue;
      if (kind == TAP) begin
        // A TAP pattern leaves the chains as they are, so a response still
        // to unload waits for the next load
        if (tap_load) begin
          shift_chains(0);
          unload_pattern = -1;
        end
        apply_tap(pattern);
        applied[kind]++;
        continue;
      end
      if (kind == BIST) begin
        apply_bist(pattern);
        applied[kind]++;
        continue;
      end
      shift_chains(0);
      if (kind != CHAIN)
        capture(pattern);
      applied[kind]++;
      unload_expected = unload_bits;
      unload_pattern = pattern;
      unload_kind = kind;
    end
    if (unload_pattern >= 0 && !stopped)
      shift_chains(1);
    core_clk = 1'b0;
    lite_clk = 1'b0;
    #(shift_period);

    // Only comments may follow the last pattern. A run that ends early
    // leaves the rest of the file unread.
    if (stopped)
      $display("stopped after %0d mismatches", mismatch_total);
    else if (last < pattern_count - 1)
      $display("note: patterns after %0d not read", last);
    else if (next_record())
      file_error($sformatf("'%s' after the last pattern", line));
    $fclose(pattern_file);
    if (responses != 0)
      $fclose(responses);

    report();
    $finish;
  end

endmodule
