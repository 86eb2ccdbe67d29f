// March C- memory BIST controller
//
// A start request from the TAP takes the datapath offline and runs up(w0),
// up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) over addresses 0
// to 255 on all ten SRAM collars at once, one operation a cycle. The collars
// flag a mismatch two cycles after the read is issued, and we keep per-macro
// fail flags and the first failing macro and address until the next start.
// A core reset clears done but not the results, so a TAP read that meets the
// reset captures either the results with done or done at 0.
// The port hold rises one cycle before the datapath goes offline and falls one
// cycle after it is released, in the same order as the resets of a core reset.
module lf_bist (
  input  logic       clock,
  input  logic       reset,

  input  logic       start_request,
  output logic       start_acknowledge,

  output logic       port_hold,
  output logic       offline,

  output logic       bist_select,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  input  logic [9:0] bist_fail,

  output logic       done,
  output logic       running,
  output logic       failed,
  output logic [9:0] fail_flags,
  output logic [3:0] first_index,
  output logic [7:0] first_address
);

  logic       request_sync;
  logic       start;
  logic       sequencing;
  logic       finished;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_access;
  logic       descending;
  logic       paired;
  logic       last_address;
  logic       access_write;
  logic       access_value;
  logic       check;
  logic [7:0] check_address;
  logic [7:0] compare_address;
  logic       any_fail;
  logic [3:0] lowest_fail;

  // Start request
  // The acknowledge has no reset and follows the request through a core
  // reset, so a request that arrives in reset is acknowledged without a run
  // and the TAP is never left waiting.
  lf_sync u_request_sync (
    .clock    (clock),
    .reset    (1'b0),
    .data_in  (start_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clock) begin
    start_acknowledge <= request_sync;
  end

  assign start = request_sync & ~start_acknowledge & ~running & ~reset;

  // Run control
  always_ff @(posedge clock) begin
    if (reset) begin
      running    <= 1'b0;
      done       <= 1'b0;
      port_hold  <= 1'b0;
      offline    <= 1'b0;
      sequencing <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      done       <= 1'b0;
      port_hold  <= 1'b1;
    end else if (running && !offline) begin
      offline    <= 1'b1;
      sequencing <= 1'b1;
    end else if (sequencing) begin
      sequencing <= ~(element == 3'd5 && last_address);
    end else if (finished) begin
      running    <= 1'b0;
      done       <= 1'b1;
      offline    <= 1'b0;
    end else begin
      port_hold  <= offline;
    end
  end

  assign bist_select = offline;
  assign finished    = running & offline & ~sequencing & ~bist_ce & ~bist_compare & ~check;

  // March sequence
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign paired       = (element != 3'd0) & (element != 3'd5);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);

  always_ff @(posedge clock) begin
    if (!sequencing) begin
      element       <= 3'd0;
      address       <= 8'h00;
      second_access <= 1'b0;
    end else if (paired && !second_access) begin
      second_access <= 1'b1;
    end else begin
      second_access <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
      end else begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Operation of this step and the value it writes or expects
  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  assign access_write = (element == 3'd0) | second_access;
  assign access_value = (element == 3'd2) | (element == 3'd4) ? ~second_access : second_access;

  // Collar inputs and compare pipeline
  // A read issued in one cycle is compared in the next, while its data is at
  // the macro output, and its mismatch flag is checked in the one after.
  always_ff @(posedge clock) begin
    if (reset) begin
      bist_ce      <= 1'b0;
      bist_compare <= 1'b0;
      check        <= 1'b0;
    end else begin
      bist_ce      <= sequencing;
      bist_compare <= bist_ce & ~bist_we;
      check        <= bist_compare;
    end
  end

  always_ff @(posedge clock) begin
    bist_we         <= access_write;
    bist_address    <= address;
    bist_data       <= access_value;
    bist_expect     <= bist_data;
    compare_address <= bist_address;
    check_address   <= compare_address;
  end

  // Result capture
  // No core reset here, since the TAP reads these without a synchronizer. They
  // change only at a start and during its run, while done is low.
  assign any_fail = check & (|bist_fail);

  always_comb begin
    lowest_fail = 4'd0;
    for (int index = 9; index >= 0; index--) begin
      if (bist_fail[index])
        lowest_fail = 4'(index);
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      failed        <= 1'b0;
      fail_flags    <= 10'd0;
      first_index   <= 4'd0;
      first_address <= 8'h00;
    end else if (any_fail) begin
      failed     <= 1'b1;
      fail_flags <= fail_flags | bist_fail;
      if (!failed) begin
        first_index   <= lowest_fail;
        first_address <= check_address;
      end
    end
  end

endmodule
