// AXI4-Lite register slave
//
// The address and data of a write are taken on their own handshakes, the
// first to arrive waits in a register for the other, and the write is
// answered in the cycle after both are in. A read is taken when its address
// is valid and answered in the next cycle. Every response is OKAY, and one
// write and one read may be in progress at once. Since lite_clk is divided from
// core_clk with aligned rising edges, CONTROL, STATUS and the counters cross
// between the domains without synchronizers. A COMMAND bit is held for one
// lite cycle and turned into a one-cycle core pulse by an edge detector.
module lf_regs #(
  parameter int GF_MULTIPLIERS = 8
) (
  input  logic              lite_clk,
  input  logic              lite_port_reset,
  input  logic              lite_reset,
  input  logic              core_clk,
  input  logic              core_port_reset,

  input  logic [11:0]       s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [11:0]       s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  output logic [2:0]        control,
  output logic              flush_request,
  output logic              clear_request,
  input  logic              bist_hold,
  input  logic              flush_busy,
  input  logic              offline,
  input  logic [3:0]        revision,
  input  logic [11:0][31:0] counter_values
);

  localparam logic [31:0] IDENTITY = 32'h4C46_4543;

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CONFIG  = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_COMMAND = 10'h003;
  localparam logic [9:0] WORD_STATUS  = 10'h004;
  localparam logic [9:0] WORD_COUNTER = 10'h010;

  logic        address_ready;
  logic        data_ready;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        write_take;
  logic [9:0]  write_word;
  logic        held_control;
  logic        held_command;
  logic [2:0]  held_data;
  logic        held_strobe;
  logic        write_control;
  logic        write_command;
  logic [2:0]  write_data;
  logic        write_strobe;
  logic        read_ready;
  logic        read_take;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [1:0]  command_level;
  logic [1:0]  command_seen;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];
  assign read_take  = s_axil_arvalid & read_ready;

  // Write handshakes
  // The readies stay registers rather than wait for both valids, since the
  // port's input and output budgets leave no time for a path from valid to ready.
  assign address_take = s_axil_awvalid & address_ready;
  assign data_take    = s_axil_wvalid & data_ready;
  assign write_take   = (address_take | address_held) & (data_take | data_held);

  always_ff @(posedge lite_clk) begin
    if (lite_port_reset) begin
      address_ready <= 1'b0;
      data_ready    <= 1'b0;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else if (write_take) begin
      address_ready <= 1'b0;
      data_ready    <= 1'b0;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bvalid) begin
      address_ready <= s_axil_bready;
      data_ready    <= s_axil_bready;
      s_axil_bvalid <= ~s_axil_bready;
    end else begin
      address_ready <= ~(address_held | address_take);
      data_ready    <= ~(data_held | data_take);
      address_held  <= address_held | address_take;
      data_held     <= data_held | data_take;
    end
  end

  assign s_axil_awready = address_ready;
  assign s_axil_wready  = data_ready;
  assign s_axil_bresp   = 2'b00;

  // Half of a write waiting for the other
  always_ff @(posedge lite_clk) begin
    if (address_take) begin
      held_control <= (write_word == WORD_CONTROL);
      held_command <= (write_word == WORD_COMMAND);
    end
    if (data_take) begin
      held_data   <= s_axil_wdata[2:0];
      held_strobe <= s_axil_wstrb[0];
    end
  end

  assign write_control = address_held ? held_control : (write_word == WORD_CONTROL);
  assign write_command = address_held ? held_command : (write_word == WORD_COMMAND);
  assign write_data    = data_held ? held_data : s_axil_wdata[2:0];
  assign write_strobe  = data_held ? held_strobe : s_axil_wstrb[0];

  // CONTROL and COMMAND
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      control       <= 3'b111;
      command_level <= 2'b00;
    end else begin
      command_level <= 2'b00;
      if (write_take && write_control && write_strobe)
        control <= write_data;
      if (write_take && write_command)
        command_level <= write_data[1:0];
    end
  end

  // Command pulses in the core domain
  // A flush in the cycle that a BIST start takes the datapath offline is
  // dropped, so BIST wins over a flush that arrives with it.
  always_ff @(posedge core_clk) begin
    command_seen  <= command_level;
    flush_request <= command_level[0] & ~command_seen[0] & ~core_port_reset & ~bist_hold;
    clear_request <= command_level[1] & ~command_seen[1] & ~core_port_reset;
  end

  // Read data select
  always_comb begin
    read_value = 32'd0;
    if (read_word == WORD_ID)
      read_value = IDENTITY;
    if (read_word == WORD_CONFIG)
      read_value = {20'd0, revision, 3'd0, 5'(GF_MULTIPLIERS)};
    if (read_word == WORD_CONTROL)
      read_value = {29'd0, control};
    if (read_word == WORD_STATUS)
      read_value = {29'd0, core_port_reset, offline, flush_busy};
    for (int index = 0; index < 12; index++) begin
      if (read_word == WORD_COUNTER + 10'(index) && !core_port_reset)
        read_value = counter_values[index];
    end
  end

  // Read handshake
  always_ff @(posedge lite_clk) begin
    if (lite_port_reset) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else if (read_take) begin
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rvalid) begin
      read_ready    <= s_axil_rready;
      s_axil_rvalid <= ~s_axil_rready;
    end else begin
      read_ready    <= 1'b1;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_take)
      s_axil_rdata <= read_value;
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;

endmodule
