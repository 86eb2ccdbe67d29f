// 256 x 64 SRAM with BIST collar
module lf_sram_256x64 #(
  parameter int BYPASS_ROTATE = 0
) (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        bypass_select;
  logic [63:0] bypass_data;
  (* keep *)
  logic        input_parity;

  // BIST input mux
  assign macro_ce         = bist_select ? bist_ce : ce;
  assign macro_we         = bist_select ? bist_we : we;
  assign macro_address    = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? {64{bist_data}} : write_data;

  fakeram_256x64 u_macro (
    .clk     (clock),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Read data bypass for scan
  // In test_mode the wrapper reads back what the macro would be written with,
  // taken after the BIST mux and rotated by BYPASS_ROTATE bits, so that macros
  // on one write bus still differ at the read selects behind them. While the
  // BIST drives the collar the macro is read, so a BIST run compares the
  // macro's own data, through the functional read leg, in every mode.
  assign bypass_select = test_mode & ~bist_select;
  assign bypass_data   = 64'({macro_write_data, macro_write_data} >> BYPASS_ROTATE);
  assign read_data     = bypass_select ? bypass_data : macro_read_data;

  // Observe point on the macro inputs
  // Scan can't see what reaches the macro, so the address and controls are
  // folded into one scan flop. Nothing reads it but the chain.
  always_ff @(posedge clock) begin
    input_parity <= ^{macro_ce, macro_we, macro_address};
  end

  // Comparator
  always_ff @(posedge clock) begin
    bist_fail <= bist_compare & (read_data != {64{bist_expect}});
  end

endmodule
