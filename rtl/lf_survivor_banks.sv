// Five survivor banks, one block of 64 steps each, with the write register
// and the registered 5:1 read selects of the two tracers. All accesses are
// taken on edges where the trellis advances. The macro's read data is only
// good until the next raw clock edge, so when the trellis stalls right after
// a read we park the selected data in a holding register on the raw clock;
// the gated select register takes the live data or the parked copy.
module lf_survivor_banks (
  input  logic              clock,
  input  logic              trellis_clock,
  input  logic              clear,
  input  logic              advance,
  input  logic              test_mode,
  input  logic [63:0]       decision,
  input  logic [63:0][2:0]  margin,
  input  logic              write_valid,
  input  logic [2:0]        write_bank,
  input  logic [5:0]        write_address,
  input  logic              decode_read,
  input  logic [2:0]        decode_bank,
  input  logic [5:0]        decode_address,
  output logic [255:0]      decode_data,
  input  logic              competitor_read,
  input  logic [2:0]        competitor_bank,
  input  logic [5:0]        competitor_address,
  output logic [63:0]       competitor_data,
  input  logic              bist_select,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_address,
  input  logic              bist_data,
  input  logic              bist_compare,
  input  logic              bist_expect,
  output logic [4:0]        bist_fail
);

  logic [255:0]        write_data;
  logic [4:0]          write_access;
  logic [4:0]          decode_access;
  logic [4:0]          competitor_access;
  logic [4:0]          bank_ce;
  logic [4:0][5:0]     bank_address;
  logic [4:0][255:0]   bank_data;
  logic [2:0]          decode_select;
  logic [2:0]          competitor_select;
  logic                decode_pending;
  logic                competitor_pending;
  logic [255:0]        decode_live;
  logic [63:0]         competitor_live;
  logic [255:0]        decode_parked;
  logic [63:0]         competitor_parked;

  // Write register
  always_ff @(posedge trellis_clock)
    write_data <= {margin, decision};

  // Bank controls
  always_comb begin
    for (int bank = 0; bank < 5; bank++) begin
      write_access[bank]      = advance & write_valid & (write_bank == 3'(bank));
      decode_access[bank]     = advance & decode_read & (decode_bank == 3'(bank));
      competitor_access[bank] = advance & competitor_read & (competitor_bank == 3'(bank));
      bank_ce[bank]           = write_access[bank] | decode_access[bank] | competitor_access[bank];
      if (write_access[bank])
        bank_address[bank] = write_address;
      else if (decode_access[bank])
        bank_address[bank] = decode_address;
      else
        bank_address[bank] = competitor_address;
    end
  end

  // Survivor banks
  lf_sram_64x256 #(.BYPASS_ROTATE(0)) u_survivor_bank0 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (bank_ce[0]),
    .we           (write_access[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_data[0]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  lf_sram_64x256 #(.BYPASS_ROTATE(1)) u_survivor_bank1 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (bank_ce[1]),
    .we           (write_access[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_data[1]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  lf_sram_64x256 #(.BYPASS_ROTATE(2)) u_survivor_bank2 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (bank_ce[2]),
    .we           (write_access[2]),
    .address      (bank_address[2]),
    .write_data   (write_data),
    .read_data    (bank_data[2]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  lf_sram_64x256 #(.BYPASS_ROTATE(3)) u_survivor_bank3 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (bank_ce[3]),
    .we           (write_access[3]),
    .address      (bank_address[3]),
    .write_data   (write_data),
    .read_data    (bank_data[3]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  lf_sram_64x256 #(.BYPASS_ROTATE(4)) u_survivor_bank4 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (bank_ce[4]),
    .we           (write_access[4]),
    .address      (bank_address[4]),
    .write_data   (write_data),
    .read_data    (bank_data[4]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[4])
  );

  // Registered 5:1 read selects
  always_ff @(posedge trellis_clock) begin
    decode_select     <= decode_bank;
    competitor_select <= competitor_bank;
  end

  assign decode_live     = bank_data[decode_select];
  assign competitor_live = bank_data[competitor_select][63:0];

  // Parking across a stall
  always_ff @(posedge clock) begin
    decode_pending     <= advance & decode_read;
    competitor_pending <= advance & competitor_read;
    if (decode_pending)
      decode_parked <= decode_live;
    if (competitor_pending)
      competitor_parked <= competitor_live;
  end

  always_ff @(posedge trellis_clock) begin
    decode_data     <= decode_pending ? decode_live : decode_parked;
    competitor_data <= competitor_pending ? competitor_live : competitor_parked;
  end

  // Schedule checks
  // No bank is read and written on one edge, and the two tracers never meet
  // in one bank.
  for (genvar bank = 0; bank < 5; bank++) begin : g_check
    assert property (@(posedge clock) disable iff (clear !== 1'b0)
      !(write_access[bank] && (decode_access[bank] || competitor_access[bank])))
      else $error("survivor bank %0d read and written on one edge", bank);
    assert property (@(posedge clock) disable iff (clear !== 1'b0)
      !(decode_access[bank] && competitor_access[bank]))
      else $error("survivor bank %0d read by both tracers on one edge", bank);
  end

  // Reads by block age, counted in banks behind the one being written: the
  // decode tracer reads ages 1 and 2, the competitor ages 3 and 4. Age 0
  // would mean a competitor read after its bank began to be overwritten.
  logic [2:0] decode_age;
  logic [2:0] competitor_age;

  assign decode_age     = (write_bank >= decode_bank) ? write_bank - decode_bank : write_bank + 3'd5 - decode_bank;
  assign competitor_age = (write_bank >= competitor_bank) ? write_bank - competitor_bank
                                                          : write_bank + 3'd5 - competitor_bank;

  assert property (@(posedge clock) disable iff (clear !== 1'b0 || !write_valid)
    (advance && decode_read) |-> (decode_age == 3'd1 || decode_age == 3'd2))
    else $error("decode read of bank %0d at age %0d", decode_bank, decode_age);
  assert property (@(posedge clock) disable iff (clear !== 1'b0 || !write_valid)
    (advance && competitor_read) |-> (competitor_age == 3'd3 || competitor_age == 3'd4))
    else $error("competitor read of bank %0d at age %0d", competitor_bank, competitor_age);

endmodule
