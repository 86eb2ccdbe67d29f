// List-Viterbi retry of the codewords that the first decodes could not
// correct. While the first decodes run, a first pass over the alternative
// store counts the valid entries that touch each codeword and marks, for
// each margin and group of 32 addresses, the codewords they touch. The scan
// then reads entries in rising margin order, only in groups marked for an
// open codeword, and expands each into one check per open codeword, whose
// syndromes are updated for the entry's flips. Retry ends when no open
// codeword has entries left and no check is in flight, or at the deadline.
module lf_retry (
  input  logic                  clock,
  input  logic                  reset,

  // Decoder
  input  logic                  frame_start,
  input  logic                  retry_armed,
  input  logic                  dual_basis,
  input  logic [3:0][31:0][7:0] base_syndromes,
  input  logic                  first_done,
  input  logic [3:0]            open_codewords,
  input  logic                  retry_inflight,
  input  logic                  cancel_valid,
  input  logic [1:0]            cancel_codeword,
  output logic                  check_valid,
  output logic [31:0][7:0]      check_syndromes,
  output logic [1:0]            check_codeword,
  output logic [15:0]           check_flip,
  input  logic                  check_taken,
  output logic                  retry_abort,
  output logic                  retry_finished,

  // Frame store
  input  logic                  deadline,
  output logic                  alt_read,
  output logic [7:0]            alt_address,
  input  logic [63:0]           alt_read_data,
  output logic                  alt_release,

  output logic                  event_retry_deadline
);

  typedef enum logic [1:0] {
    RETRY_IDLE,
    RETRY_PRESCAN,
    RETRY_WAIT_FIRST,
    RETRY_SCAN
  } retry_phase_t;

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_PREPARE,
    UPDATE_SEED,
    UPDATE_RUN,
    UPDATE_READY
  } update_phase_t;

  typedef struct packed {
    logic       valid;
    logic       prescan;
    logic [2:0] margin;
    logic [7:0] address;
  } read_tag_t;

  retry_phase_t  phase;
  update_phase_t update_phase;

  // Scan pointer and read pipeline
  logic [2:0]  scan_margin;
  logic [7:0]  scan_address;
  logic [2:0]  scan_group;
  logic        scan_end;
  logic        seeking;
  logic        issue;
  logic        rewind;
  read_tag_t   tag_issue;
  read_tag_t   tag_read;
  read_tag_t   tag_entry;
  read_tag_t   tag_decoded;
  logic [12:0] entry_step;
  logic [2:0]  entry_margin;
  logic [17:0] entry_flags;
  logic [9:0]  entry_top_byte;
  logic [31:0] entry_window;
  logic        pipeline_empty;

  // Entry decode
  logic                  has_bytes;
  logic [9:0]            top_byte;
  logic [3:0][7:0]       window_bytes;
  logic [3:0][15:0]      entry_flips;
  logic [3:0]            entry_touch;
  logic [3:0][15:0]      decoded_flips;
  logic [3:0]            decoded_touch;
  logic                  decoded_valid;
  logic [2:0]            decoded_margin;

  // Counts and group marks from the first pass
  logic [7:0][7:0][3:0] touched;
  logic [7:0]      live_groups;
  logic [7:0]      ahead_groups;
  logic [2:0]      ahead_group;
  logic            ahead_found;
  logic [3:0][8:0] remaining;
  logic [3:0]      open_now;
  logic            nothing_left;
  logic            first_seen;
  logic            released;

  // Decision
  logic            relevant;
  logic            needs_check;
  logic            consume;
  logic            expansion_free;
  logic [3:0]      expansion_pending;
  logic [3:0][15:0] expansion_flips;
  logic [3:0]      expansion_candidates;
  logic [1:0]      expansion_codeword;
  logic            expansion_start;
  logic            work_idle;
  logic            finish;

  // Syndrome update
  logic [31:0][7:0] stage;
  logic [1:0]       stage_codeword;
  logic [15:0]      stage_flip;
  logic [4:0]       update_step;
  logic [7:0]       locator;
  logic [7:0]       locator_first;
  logic [7:0]       error_value;
  logic [7:0]       term;
  logic [7:0]       rom_locator;
  logic [7:0]       rom_locator_first;
  logic [7:0]       flip_conventional;
  logic [7:0]       multiplier_a;
  logic [7:0]       multiplier_b;
  logic [7:0]       multiplier_product;
  logic             stage_drop;

  always_comb begin
    open_now = open_codewords;
    if (cancel_valid) begin
      open_now[cancel_codeword] = 1'b0;
    end
  end

  always_comb begin
    nothing_left = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (open_codewords[c] && remaining[c] != '0) begin
        nothing_left = 1'b0;
      end
    end
  end

  // Seek: the first group of the scan's margin, from scan_group on, that
  // holds an entry of that margin touching an open codeword
  assign scan_group = scan_address[7:5];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      live_groups[g] = (touched[scan_margin][g] & open_codewords) != 4'd0;
    end
    ahead_groups = live_groups & (8'hFF << scan_group);
    ahead_group  = '0;
    ahead_found  = 1'b0;
    for (int g = 7; g >= 0; g--) begin
      if (ahead_groups[g]) begin
        ahead_group = 3'(g);
        ahead_found = 1'b1;
      end
    end
  end

  // Read issue
  always_comb begin
    issue = 1'b0;
    if (phase == RETRY_PRESCAN) begin
      issue = !scan_end;
    end else if (phase == RETRY_SCAN) begin
      issue = !scan_end && !seeking && expansion_free && !rewind && !finish;
    end
  end

  assign pipeline_empty = !tag_issue.valid && !tag_read.valid && !tag_entry.valid
                          && !tag_decoded.valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      alt_read    <= 1'b0;
      tag_issue   <= '0;
      tag_read    <= '0;
      tag_entry   <= '0;
      tag_decoded <= '0;
    end else if (rewind || finish || frame_start) begin
      alt_read    <= 1'b0;
      tag_issue   <= '0;
      tag_read    <= '0;
      tag_entry   <= '0;
      tag_decoded <= '0;
    end else begin
      alt_read    <= issue;
      tag_issue   <= '{valid: issue, prescan: phase == RETRY_PRESCAN, margin: scan_margin,
                       address: scan_address};
      tag_read    <= tag_issue;
      tag_entry   <= tag_read;
      tag_decoded <= tag_entry;
    end
  end

  always_ff @(posedge clock) begin
    alt_address <= scan_address;
    entry_step   <= alt_read_data[12:0];
    entry_margin <= alt_read_data[15:13];
    entry_flags  <= alt_read_data[63:46];
    // Byte of the codeblock that holds step k - 6, the newest that a competitor can change
    entry_top_byte <= 10'((alt_read_data[12:0] - 13'd38) >> 3);
    // Mask bits 29:5 aligned to the bytes; (k - 38) mod 8 is (k + 2) mod 8
    entry_window <= 32'({7'h00, alt_read_data[45:21]}) << 3'(3'd5 - alt_read_data[2:0]);
  end

  // Entry decode: the difference mask against the codeblock bytes
  // Steps k - 30 to k - 6 lie in four consecutive bytes, one of each
  // codeword, so an entry flips at most one byte of a codeword.
  assign has_bytes = entry_step >= 13'd38;
  assign top_byte  = entry_top_byte;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      window_bytes[n] = entry_window[8 * n +: 8];
    end
    for (int c = 0; c < 4; c++) begin
      logic [1:0] lead;
      lead           = top_byte[1:0] - 2'(c);
      entry_flips[c] = {8'((top_byte - 10'(lead)) >> 2), window_bytes[lead]};
      entry_touch[c] = entry_flags[0] && has_bytes && top_byte >= 10'(lead)
                       && window_bytes[lead] != 8'h00;
    end
  end

  always_ff @(posedge clock) begin
    decoded_flips  <= entry_flips;
    decoded_touch  <= entry_touch;
    decoded_valid  <= entry_flags[0];
    decoded_margin <= entry_margin;
  end

  // Decision on the decoded entry
  assign expansion_free = (expansion_pending == 4'd0);
  assign relevant       = tag_decoded.valid && !tag_decoded.prescan && decoded_valid
                          && decoded_margin == tag_decoded.margin && decoded_touch != 4'd0;
  assign needs_check    = relevant && (decoded_touch & open_now) != 4'd0;
  assign consume        = relevant && (!needs_check || expansion_free);
  assign rewind         = needs_check && !expansion_free;

  // Retry sequencing
  assign work_idle = expansion_free && update_phase == UPDATE_IDLE && !retry_inflight;
  assign finish    = (phase == RETRY_SCAN) && ((nothing_left && work_idle) || deadline);

  always_ff @(posedge clock) begin
    if (reset) begin
      phase                <= RETRY_IDLE;
      retry_abort          <= 1'b0;
      retry_finished       <= 1'b0;
      alt_release          <= 1'b0;
      event_retry_deadline <= 1'b0;
      first_seen           <= 1'b0;
      released             <= 1'b0;
      scan_end             <= 1'b1;
      seeking              <= 1'b0;
    end else begin
      retry_abort          <= 1'b0;
      retry_finished       <= 1'b0;
      alt_release          <= 1'b0;
      event_retry_deadline <= 1'b0;
      if (first_done) begin
        first_seen <= 1'b1;
      end

      if (frame_start) begin
        first_seen   <= 1'b0;
        scan_margin  <= '0;
        scan_address <= '0;
        seeking      <= 1'b0;
        if (retry_armed) begin
          phase    <= RETRY_PRESCAN;
          scan_end <= 1'b0;
          released <= 1'b0;
        end else begin
          // Nothing to retry: the store is free at once
          phase       <= RETRY_WAIT_FIRST;
          scan_end    <= 1'b1;
          released    <= 1'b1;
          alt_release <= 1'b1;
        end
      end else begin
        case (phase)
          RETRY_PRESCAN: begin
            if (issue) begin
              scan_address <= scan_address + 8'd1;
              scan_end     <= (scan_address == 8'd255);
            end
            if (scan_end && pipeline_empty) begin
              phase <= RETRY_WAIT_FIRST;
            end
          end

          RETRY_WAIT_FIRST: begin
            if (first_seen || first_done) begin
              if (nothing_left) begin
                phase          <= RETRY_IDLE;
                retry_finished <= 1'b1;
                alt_release    <= !released;
              end else begin
                phase        <= RETRY_SCAN;
                scan_margin  <= '0;
                scan_address <= '0;
                scan_end     <= 1'b0;
                seeking      <= 1'b1;
              end
            end
          end

          RETRY_SCAN: begin
            if (finish) begin
              phase          <= RETRY_IDLE;
              retry_finished <= 1'b1;
              alt_release    <= 1'b1;
              if (!(nothing_left && work_idle)) begin
                retry_abort          <= 1'b1;
                event_retry_deadline <= 1'b1;
              end
            end else if (rewind) begin
              scan_margin  <= tag_decoded.margin;
              scan_address <= tag_decoded.address;
              scan_end     <= 1'b0;
              seeking      <= 1'b0;
            end else if (seeking) begin
              // One margin a cycle, so a seek takes at most eight cycles
              if (ahead_found) begin
                scan_address <= {ahead_group, 5'd0};
                seeking      <= 1'b0;
              end else if (scan_margin != 3'd7) begin
                scan_margin  <= scan_margin + 3'd1;
                scan_address <= '0;
              end else begin
                scan_end <= 1'b1;
                seeking  <= 1'b0;
              end
            end else if (issue) begin
              if (scan_address[4:0] != 5'd31) begin
                scan_address <= scan_address + 8'd1;
              end else if (scan_address != 8'd255) begin
                scan_address <= scan_address + 8'd1;
                seeking      <= 1'b1;
              end else if (scan_margin != 3'd7) begin
                scan_margin  <= scan_margin + 3'd1;
                scan_address <= '0;
                seeking      <= 1'b1;
              end else begin
                scan_end <= 1'b1;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Entry counts and group marks
  always_ff @(posedge clock) begin
    if (reset || frame_start) begin
      touched   <= '0;
      remaining <= '0;
    end else if (tag_decoded.valid && tag_decoded.prescan) begin
      touched[decoded_margin][tag_decoded.address[7:5]] <= touched[decoded_margin][tag_decoded.address[7:5]]
                                                           | decoded_touch;
      for (int c = 0; c < 4; c++) begin
        remaining[c] <= remaining[c] + 9'(decoded_valid && decoded_touch[c]);
      end
    end else if (consume && !finish) begin
      for (int c = 0; c < 4; c++) begin
        remaining[c] <= remaining[c] - 9'(decoded_touch[c]);
      end
    end
  end

  // Expansion into one check per open codeword, in codeword order
  assign expansion_candidates = expansion_pending & open_now;

  always_comb begin
    expansion_codeword = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (expansion_candidates[c]) begin
        expansion_codeword = 2'(c);
      end
    end
  end

  assign expansion_start = (expansion_candidates != 4'd0) && update_phase == UPDATE_IDLE
                           && !finish;

  always_ff @(posedge clock) begin
    if (reset || frame_start || finish) begin
      expansion_pending <= '0;
    end else if (consume && needs_check) begin
      expansion_pending <= decoded_touch & open_now;
      expansion_flips   <= decoded_flips;
    end else begin
      expansion_pending <= expansion_candidates
                           & ~({3'b000, expansion_start} << expansion_codeword);
    end
  end

  // Syndrome update for the entry's flips of one codeword

  lf_gf_power_rom #(.FACTOR(11)) u_locator_rom (
    .index (stage_flip[15:8]),
    .power (rom_locator)
  );

  lf_gf_power_rom #(.FACTOR(11 * 112)) u_locator_first_rom (
    .index (stage_flip[15:8]),
    .power (rom_locator_first)
  );

  lf_gf_basis #(.TO_DUAL(1'b0)) u_to_conventional (
    .value     (stage_flip[7:0]),
    .converted (flip_conventional)
  );

  assign multiplier_a = (update_phase == UPDATE_SEED) ? error_value : term;
  assign multiplier_b = (update_phase == UPDATE_SEED) ? locator_first : locator;

  lf_gf_mult u_mult (
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (multiplier_product)
  );

  assign stage_drop = finish || (cancel_valid && cancel_codeword == stage_codeword)
                      || (update_phase == UPDATE_READY && !open_codewords[stage_codeword]);

  always_ff @(posedge clock) begin
    if (reset || frame_start) begin
      update_phase <= UPDATE_IDLE;
    end else if (expansion_start) begin
      update_phase <= UPDATE_PREPARE;
    end else if (stage_drop) begin
      update_phase <= UPDATE_IDLE;
    end else begin
      case (update_phase)
        UPDATE_PREPARE: update_phase <= UPDATE_SEED;
        UPDATE_SEED:    update_phase <= UPDATE_RUN;
        UPDATE_RUN: begin
          if (update_step == 5'd31) begin
            update_phase <= UPDATE_READY;
          end
        end
        UPDATE_READY: begin
          if (check_taken) begin
            update_phase <= UPDATE_IDLE;
          end
        end
        default: update_phase <= UPDATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (expansion_start) begin
      stage          <= base_syndromes[expansion_codeword];
      stage_codeword <= expansion_codeword;
      stage_flip     <= expansion_flips[expansion_codeword];
    end else begin
      case (update_phase)
        UPDATE_PREPARE: begin
          locator       <= rom_locator;
          locator_first <= rom_locator_first;
          error_value   <= dual_basis ? flip_conventional : stage_flip[7:0];
        end
        UPDATE_SEED: begin
          term        <= multiplier_product;
          update_step <= '0;
        end
        UPDATE_RUN: begin
          // S_j takes e Y^(112 + j) as the ring turns once
          stage[31] <= stage[0] ^ term;
          for (int j = 0; j < 31; j++) begin
            stage[j] <= stage[j + 1];
          end
          term        <= multiplier_product;
          update_step <= update_step + 5'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // A check taken as retry finishes is stopped by the abort a cycle later
  assign check_valid     = (update_phase == UPDATE_READY) && open_now[stage_codeword];
  assign check_syndromes = stage;
  assign check_codeword  = stage_codeword;
  assign check_flip      = stage_flip;

  // Entries are well formed
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
                   tag_entry.valid |-> entry_flags[17:2] == '0 && !(entry_flags[0] && entry_flags[1]));

  // The entry decode leaves out mask bits 4:0, which a valid entry never sets
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
                   tag_read.valid && alt_read_data[46] |-> alt_read_data[20:16] == '0);

  // The scan reads only the store of the frame in retry
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
                   alt_read |-> !released || phase == RETRY_PRESCAN);

  // A finished scan has consumed every entry of an open codeword
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
                   phase == RETRY_SCAN && scan_end && pipeline_empty && expansion_free
                   |-> nothing_left);

endmodule
