// Competitor tracer: for each least reliable point of block n - 3 it walks
// the losing path back from the point, one column a cycle, until it meets
// the survivor or has read 30 columns, and records where the losing path
// differs from the decoded bits. The two traces have fixed windows in the
// block period (reads in slots 1 to 30 and 32 to 61), so both finish before
// the older of their two banks is overwritten.
module lf_competitor_tracer (
  input  logic                  clock,
  input  logic                  clear,
  input  logic                  first_step,
  input  logic [5:0]            next_slot,
  input  logic [2:0]            next_bank,
  input  logic [1:0]            point_found,
  input  logic [1:0][5:0]       point_column,
  input  logic [1:0][2:0]       point_margin,
  input  logic [1:0][5:0]       point_competitor,
  input  logic [68:0]           survivor_bits,
  input  logic [68:0]           previous_bits,
  input  logic [63:0]           column_data,
  output logic                  read,
  output logic [2:0]            read_bank,
  output logic [5:0]            read_address,
  output logic [1:0]            result_found,
  output logic [1:0]            result_merged,
  output logic [1:0][29:0]      result_mask,
  output logic [1:0][5:0]       result_column,
  output logic [1:0][2:0]       result_margin,
  output logic                  event_trace_dropped
);

  localparam int FIRST_READ  = 1;
  localparam int SECOND_READ = 32;

  logic [2:0]  block_bank;
  logic [2:0]  previous_bank;

  // Read side
  logic        read_slot;
  logic        read_trace;
  logic [5:0]  read_index;
  logic [6:0]  read_step;

  // Survivor state lookup
  logic        lookup_slot;
  logic        lookup_trace;
  logic [5:0]  lookup_index;
  logic        lookup_next;
  logic [6:0]  lookup_step_next;
  logic [5:0][6:0] lookup_step;
  logic [68:0] decoded_bits;
  logic [5:0][68:0] lookup_bits;
  logic [5:0]  lookup_state;
  logic [5:0]  survivor_state;
  logic [5:0]  survivor_ahead;

  // Walk
  logic        walk_trace_next;
  logic [5:0]  walk_index_next;
  logic        walk_trace;
  logic        walk_load;
  logic        walk_step;
  logic        walk_final;
  logic [4:0]  bit_index;
  logic [5:0]  competitor;
  logic [5:0]  competitor_next;
  logic        done;
  logic        merged;
  logic [29:0] mask;
  logic        meets;
  logic        merged_final;
  logic [29:0] mask_final;
  logic        kept;

  function automatic logic [2:0] bank_behind(input logic [2:0] bank, input logic [2:0] distance);
    logic [3:0] value;
    value = {1'b0, bank} + 4'd5 - {1'b0, distance};
    if (value >= 4'd5)
      value = value - 4'd5;
    return value[2:0];
  endfunction

  // Banks of the point's block and the block before it
  always_ff @(posedge clock) begin
    if (clear) begin
      block_bank    <= '0;
      previous_bank <= '0;
    end else if (first_step) begin
      block_bank    <= bank_behind(next_bank, 3'd3);
      previous_bank <= bank_behind(next_bank, 3'd4);
    end
  end

  // Read addresses: read i of a trace is column k - 1 - i
  assign read_trace = (next_slot >= 6'(SECOND_READ));
  assign read_index = read_trace ? next_slot - 6'(SECOND_READ) : next_slot - 6'(FIRST_READ);
  assign read_slot  = (next_slot >= 6'(FIRST_READ)) & (read_index < 6'd30);
  assign read_step  = {1'b0, point_column[read_trace]} - 7'd1 - {1'b0, read_index};

  always_ff @(posedge clock) begin
    if (clear) begin
      read         <= 1'b0;
      read_bank    <= '0;
      read_address <= '0;
    end else begin
      read         <= read_slot & point_found[read_trace];
      read_bank    <= read_step[6] ? previous_bank : block_bank;
      read_address <= read_step[5:0];
    end
  end

  // Survivor states, looked up two slots ahead of the walk
  // At walk step i the registers hold the survivor's states after steps
  // k - 1 - i and k - 2 - i. The lookup step is decoded a slot early.
  assign lookup_trace     = (next_slot >= 6'(SECOND_READ));
  assign lookup_index     = lookup_trace ? next_slot - 6'(SECOND_READ) : next_slot - 6'(FIRST_READ);
  assign lookup_slot      = (next_slot >= 6'(FIRST_READ)) & (lookup_index <= 6'd30);
  assign lookup_step_next = {1'b0, point_column[lookup_trace]} - 7'd1 - {1'b0, lookup_index};

  // One copy of the step for each state bit, to spread the select's load
  always_ff @(posedge clock) begin
    if (clear) begin
      lookup_next <= 1'b0;
      lookup_step <= '0;
    end else begin
      lookup_next <= lookup_slot;
      lookup_step <= {6{lookup_step_next}};
    end
  end

  // The survivor is the decoded bits, so the low bits of the state after
  // column 0 come from the block before and not from this block's trace.
  assign decoded_bits = {survivor_bits[68:5], previous_bits[68:64]};

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      lookup_bits[index]  = lookup_step[index][6] ? previous_bits : decoded_bits;
      lookup_state[index] = lookup_bits[index][{1'b0, lookup_step[index][5:0]} + 7'(index)];
    end
  end

  always_ff @(posedge clock) begin
    if (lookup_next) begin
      survivor_ahead <= lookup_state;
      survivor_state <= survivor_ahead;
    end
  end

  // Walk schedule, decoded a slot early
  // Load the start state one slot after the first lookup, then one step a
  // slot; step 29 is the last and also checks the state after k - 31.
  assign walk_trace_next = (next_slot > 6'(SECOND_READ));
  assign walk_index_next = walk_trace_next ? next_slot - 6'(SECOND_READ) : next_slot - 6'(FIRST_READ);

  always_ff @(posedge clock) begin
    if (clear) begin
      walk_trace <= 1'b0;
      walk_load  <= 1'b0;
      walk_step  <= 1'b0;
      walk_final <= 1'b0;
      bit_index  <= '0;
    end else begin
      walk_trace <= walk_trace_next;
      walk_load  <= (next_slot >= 6'(FIRST_READ + 1)) & (walk_index_next == 6'd1);
      walk_step  <= (next_slot >= 6'(FIRST_READ + 2)) & (walk_index_next >= 6'd2) & (walk_index_next <= 6'd31);
      walk_final <= (next_slot >= 6'(FIRST_READ + 2)) & (walk_index_next == 6'd31);
      bit_index  <= 5'(walk_index_next - 6'd2);
    end
  end

  // Walk
  assign competitor_next = {competitor[4:0], column_data[competitor]};
  assign meets           = (competitor == survivor_state);

  always_ff @(posedge clock) begin
    if (walk_load) begin
      competitor <= point_competitor[walk_trace];
      done       <= 1'b0;
      merged     <= 1'b0;
      mask       <= '0;
    end else if (walk_step && !done) begin
      if (meets) begin
        done   <= 1'b1;
        merged <= 1'b1;
      end else begin
        mask[bit_index] <= competitor[5] ^ survivor_state[5];
        competitor      <= competitor_next;
      end
    end
  end

  // Results
  always_comb begin
    mask_final   = mask;
    merged_final = merged;
    if (!done) begin
      if (meets) begin
        merged_final = 1'b1;
      end else begin
        mask_final[29] = competitor[5] ^ survivor_state[5];
        merged_final   = (competitor_next == survivor_ahead);
      end
    end
  end

  // Steps k - 1 to k - 5 are the point's own state bits, which differ from
  // the decoded bits only where this block's trace and the one before
  // disagree at their boundary. Such a point is not logged, since its flips
  // could reach two bytes of one codeword.
  assign kept = point_found[walk_trace] & (mask[4:0] == 5'd0);

  always_ff @(posedge clock) begin
    if (clear) begin
      result_found        <= '0;
      event_trace_dropped <= 1'b0;
    end else begin
      event_trace_dropped <= walk_final & kept & ~merged_final;
      if (walk_final)
        result_found[walk_trace] <= kept;
    end
  end

  always_ff @(posedge clock) begin
    if (walk_final) begin
      result_merged[walk_trace] <= merged_final;
      result_mask[walk_trace]   <= mask_final;
      result_column[walk_trace] <= point_column[walk_trace];
      result_margin[walk_trace] <= point_margin[walk_trace];
    end
  end

endmodule
