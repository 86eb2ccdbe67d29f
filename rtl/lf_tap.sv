// IEEE 1149.1 test access port with IDCODE and memory BIST instructions
//
// trst_n clears the controller, the instruction register and the BIST request
// at once, with tck running or stopped. A BIST start is a request level that
// the core acknowledges, each way through a two-flop synchronizer. We use this
// four-phase handshake rather than a toggle because trst_n clears the request,
// and a cleared toggle would look like a new start to the core. BIST_STATUS
// takes the held core results only while the synchronized DONE flag is set and
// no start handshake is in progress.
module lf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic        bist_failed,
  input  logic [9:0]  bist_fail_flags,
  input  logic [3:0]  bist_first_index,
  input  logic [7:0]  bist_first_address,

  output logic [3:0]  revision
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [3:0]  ID_VERSION      = 4'h2;
  localparam logic [15:0] ID_PART         = 16'h4C46;
  localparam logic [10:0] ID_MANUFACTURER = 11'h000;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        wide_register;
  logic        acknowledge_sync;
  logic        done_sync;
  logic        running_sync;
  logic        results_valid;
  logic [31:0] status_word;
  logic [3:0]  id_version;
  logic [10:0] id_manufacturer;
  logic [31:0] idcode;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // Status from the core domain
  lf_sync #(.WIDTH(3)) u_status_sync (
    .clock    (tck),
    .reset    (1'b0),
    .data_in  ({bist_acknowledge, bist_done, bist_running}),
    .data_out ({acknowledge_sync, done_sync, running_sync})
  );

  assign results_valid = done_sync & ~bist_request & ~acknowledge_sync;
  assign status_word   = results_valid
                       ? {7'd0, bist_first_address, bist_first_index, bist_fail_flags, 1'b0, bist_failed, 1'b1}
                       : {29'd0, running_sync, 2'b00};

  // IDCODE
  // The version and manufacturer fields come from tie cell pairs, so that a
  // metal revision or the integrator can set them without new base layers.
  for (genvar index = 0; index < 4; index++) begin : g_version
    lf_id_bit #(.VALUE(ID_VERSION[index])) u_bit (
      .value (id_version[index])
    );
  end

  for (genvar index = 0; index < 11; index++) begin : g_manufacturer
    lf_id_bit #(.VALUE(ID_MANUFACTURER[index])) u_bit (
      .value (id_manufacturer[index])
    );
  end

  assign idcode   = {id_version, ID_PART, id_manufacturer, 1'b1};
  assign revision = id_version;

  // Data registers
  // IDCODE and BIST_STATUS shift 32 bits, every other instruction one bit
  assign wide_register = (instruction == IR_IDCODE) | (instruction == IR_BIST_STATUS);

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (instruction == IR_IDCODE)
        data_shift <= idcode;
      else if (instruction == IR_BIST_STATUS)
        data_shift <= status_word;
      else
        data_shift[0] <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (wide_register)
        data_shift <= {tdi, data_shift[31:1]};
      else
        data_shift[0] <= tdi;
    end
  end

  // BIST start request
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_request <= 1'b0;
    else if (acknowledge_sync)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_BIST_START && data_shift[0])
      bist_request <= 1'b1;
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
