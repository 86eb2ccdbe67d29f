`timescale 1ns/1ps
// AXI4-Lite master for the register port
module lf_tb_lite_master (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  longint      cycle,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Responses may be held back to leave a handshake pending, or taken only after
  // response_wait cycles of valid
  bit     hold_b = 0;
  bit     hold_r = 0;
  int     response_wait = 0;

  // A master outside the port's reset keeps offering a read that the port has not taken
  bit     outside_reset = 0;

  int     writes_open = 0;
  int     reads_open = 0;
  longint write_taken = -1;
  longint read_taken = -1;
  longint address_taken = -1;
  longint data_taken = -1;
  realtime read_taken_time = 0;
  int     errors = 0;
  int     reported = 0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (reported < 20)
      $display("BENCH FAIL s_axil at lite cycle %0d: %s", cycle, message);
    reported++;
  endtask

  // Inputs change a little after the edge, never on it
  realtime drive_delay = 0.2;

  // Drop everything that the reset takes away
  task automatic clear();
    #(drive_delay);
    awvalid     = 1'b0;
    wvalid      = 1'b0;
    bready      = 1'b0;
    arvalid     = 1'b0;
    rready      = 1'b0;
    writes_open = 0;
    reads_open  = 0;
  endtask

  // A write offered from the next edge; dropped is set when a reset ends it
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output bit dropped);
    bit     address_done;
    bit     data_done;
    longint edge_cycle;
    int     waited;

    dropped      = 0;
    address_done = 0;
    data_done    = 0;
    @(posedge lite_clk);
    #(drive_delay);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    bready  = !hold_b && response_wait == 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      edge_cycle = cycle;
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (!address_done && awready)
        address_done = 1;
      if (!data_done && wready)
        data_done = 1;
      #(drive_delay);
      awvalid = !address_done;
      wvalid  = !data_done;
      // Address and data are free once taken, so a slave that still reads them shows up
      if (address_done)
        awaddr = ~address;
      if (data_done)
        wdata = ~data;
    end
    write_taken = edge_cycle;
    writes_open++;
    waited = 0;
    forever begin
      bready = !hold_b && waited >= response_wait;
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (cycle == write_taken + 1 && !bvalid)
        fail($sformatf("no response in the cycle after the write to 0x%03h was taken", address));
      if (bvalid && bready)
        break;
      if (bvalid)
        waited++;
      #(drive_delay);
    end
    #(drive_delay);
    bready = 1'b0;
    writes_open--;
    if (bresp !== 2'b00)
      fail($sformatf("write to 0x%03h answered with bresp %b", address, bresp));
  endtask

  // Read address offered from the next edge until it is taken
  task automatic offer_read(input logic [11:0] address, output bit dropped);
    dropped = 0;
    @(posedge lite_clk);
    #(drive_delay);
    araddr  = address;
    arvalid = 1'b1;
    rready  = !hold_r && response_wait == 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n && !outside_reset) begin
        clear();
        dropped = 1;
        return;
      end
      if (arready)
        break;
    end
  endtask

  // The rest of a read whose address was taken at edge read_taken, with arvalid already low
  task automatic finish_read(input logic [11:0] address, output logic [31:0] data, output bit dropped);
    int waited;

    dropped = 0;
    data    = '0;
    araddr  = ~address;
    reads_open++;
    waited  = 0;
    forever begin
      rready = !hold_r && waited >= response_wait;
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (cycle == read_taken + 1 && !rvalid)
        fail($sformatf("no response in the cycle after the read of 0x%03h was taken", address));
      if (rvalid && rready)
        break;
      if (rvalid)
        waited++;
      #(drive_delay);
    end
    data = rdata;
    if (rresp !== 2'b00)
      fail($sformatf("read of 0x%03h answered with rresp %b", address, rresp));
    #(drive_delay);
    rready = 1'b0;
    reads_open--;
  endtask

  // A read offered from the next edge
  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit dropped);
    data = '0;
    offer_read(address, dropped);
    if (dropped)
      return;
    read_taken      = cycle;
    read_taken_time = $realtime;
    #(drive_delay);
    arvalid = 1'b0;
    finish_read(address, data, dropped);
  endtask

  // Two reads back to back: the second address is offered in the cycle after the first is taken,
  // while its response is still to come. The port holds one read at a time, so the second must
  // be taken on the edge after the first response.
  task automatic read_behind(input logic [11:0] first_address, input logic [11:0] second_address,
                             output logic [31:0] first_data, output logic [31:0] second_data,
                             output bit dropped);
    longint first_taken;
    longint first_response;
    bit     second_taken;
    int     waited;

    first_data  = '0;
    second_data = '0;
    offer_read(first_address, dropped);
    if (dropped)
      return;
    first_taken = cycle;
    reads_open++;
    #(drive_delay);
    araddr = second_address;

    // First response, with the second address waiting
    second_taken = 0;
    waited       = 0;
    forever begin
      rready = !hold_r && waited >= response_wait;
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (cycle == first_taken + 1 && !rvalid)
        fail($sformatf("no response in the cycle after the read of 0x%03h was taken", first_address));
      if (arready && !second_taken) begin
        second_taken    = 1;
        read_taken      = cycle;
        read_taken_time = $realtime;
        fail($sformatf("read of 0x%03h taken while the response to 0x%03h was outstanding",
                       second_address, first_address));
      end
      if (rvalid && rready)
        break;
      if (rvalid)
        waited++;
      #(drive_delay);
      if (second_taken)
        arvalid = 1'b0;
    end
    first_response = cycle;
    first_data     = rdata;
    if (rresp !== 2'b00)
      fail($sformatf("read of 0x%03h answered with rresp %b", first_address, rresp));
    #(drive_delay);
    rready = 1'b0;
    if (second_taken)
      arvalid = 1'b0;
    reads_open--;

    // Second address
    while (!second_taken) begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (arready) begin
        second_taken    = 1;
        read_taken      = cycle;
        read_taken_time = $realtime;
        if (cycle != first_response + 1)
          fail($sformatf("read of 0x%03h taken %0d edges after the response to 0x%03h, expected 1",
                         second_address, cycle - first_response, first_address));
      end else if (cycle - first_response > 16) begin
        fail($sformatf("read of 0x%03h not taken within 16 edges of the response to 0x%03h",
                       second_address, first_address));
        clear();
        dropped = 1;
        return;
      end
      #(drive_delay);
      if (second_taken)
        arvalid = 1'b0;
    end

    // Second response
    finish_read(second_address, second_data, dropped);
  endtask

  function automatic string apart_order(input int data_lead);
    if (data_lead == 0)
      return "AW and W together";
    if (data_lead == 1)
      return "W one cycle ahead of AW";
    if (data_lead == -1)
      return "AW one cycle ahead of W";
    if (data_lead > 0)
      return $sformatf("W %0d cycles ahead of AW", data_lead);
    return $sformatf("AW %0d cycles ahead of W", -data_lead);
  endfunction

  // A write whose address and data are offered apart: data_lead cycles of W ahead of AW, or AW
  // ahead when negative. Each valid holds until its own transfer, and the response must come in
  // the cycle after the later one.
  task automatic write_apart(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int data_lead, output bit dropped);
    string  order;
    bit     address_done;
    bit     data_done;
    int     address_from;
    int     data_from;
    int     edges;
    longint edge_cycle;
    int     waited;

    order = apart_order(data_lead);
    dropped       = 0;
    address_done  = 0;
    data_done     = 0;
    address_from  = data_lead > 0 ? data_lead : 0;
    data_from     = data_lead < 0 ? -data_lead : 0;
    address_taken = -1;
    data_taken    = -1;
    edges         = 0;
    @(posedge lite_clk);
    #(drive_delay);
    awaddr = ~address;
    wdata  = ~data;
    wstrb  = ~strobe;
    bready = 1'b1;
    while (!(address_done && data_done)) begin
      if (!address_done && edges >= address_from) begin
        awaddr  = address;
        awvalid = 1'b1;
      end
      if (!data_done && edges >= data_from) begin
        wdata  = data;
        wstrb  = strobe;
        wvalid = 1'b1;
      end
      @(posedge lite_clk);
      edge_cycle = cycle;
      edges++;
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (bvalid)
        fail($sformatf("bvalid to the write to 0x%03h with %s before both were taken", address, order));
      if (awvalid && awready) begin
        address_done  = 1;
        address_taken = edge_cycle;
      end
      if (wvalid && wready) begin
        data_done  = 1;
        data_taken = edge_cycle;
      end
      if (edges > 64 && !(address_done && data_done)) begin
        fail($sformatf("write to 0x%03h with %s: %s not taken in 64 cycles", address, order,
                       address_done ? "W" : data_done ? "AW" : "AW and W"));
        clear();
        dropped = 1;
        return;
      end
      #(drive_delay);
      if (address_done) begin
        awvalid = 1'b0;
        awaddr  = ~address;
      end
      if (data_done) begin
        wvalid = 1'b0;
        wdata  = ~data;
        wstrb  = ~strobe;
      end
    end
    write_taken = edge_cycle;
    writes_open++;

    // Response in the next cycle; given up after 64
    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        clear();
        dropped = 1;
        return;
      end
      if (bvalid)
        break;
      if (waited == 0)
        fail($sformatf("no response in the cycle after the write to 0x%03h with %s (AW taken at lite cycle %0d, W at %0d)",
                       address, order, address_taken, data_taken));
      waited++;
      if (waited >= 64) begin
        fail($sformatf("write to 0x%03h with %s: no response in 64 cycles", address, order));
        clear();
        dropped = 1;
        return;
      end
    end
    #(drive_delay);
    bready = 1'b0;
    writes_open--;
    if (bresp !== 2'b00)
      fail($sformatf("write to 0x%03h answered with bresp %b", address, bresp));
  endtask

  // Responses only for open requests, checked between edges
  always @(negedge lite_clk) begin
    if (lite_rst_n) begin
      if (bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write outstanding");
      if (rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read outstanding");
    end
  end

endmodule
