`timescale 1ns/1ps
// Symbol source for s_axis, playing one case's input beats
module lf_tb_stream_source #(
  parameter int BEATS = 10240
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  logic [67:0] beats [0:BEATS-1];
  int          length = 0;
  int          position = 0;
  int          taken = 0;
  int          frames_taken = 0;
  bit          enable = 0;
  int          pause_at = -1;
  int          spacing = 8;
  int          gap_limit = 0;
  int          held_cycles = 0;
  int          wait_run = 0;
  int          longest_wait = 0;
  longint      next_offer = 0;
  longint      first_take = 0;
  realtime     first_take_time = 0;
  longint      last_take = 0;
  longint      take_cycle [0:BEATS-1];
  bit [31:0]   random_state = 32'h1234_5678;
  int          errors = 0;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
  end

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h9E37_79B9 ^ value;
    if (random_state == 0)
      random_state = 1;
  endtask

  // Load a case's beats, or add them after those already loaded
  task automatic load(input string path, input bit append = 0);
    int first;

    first = append ? length : 0;
    for (int index = first; index < BEATS; index++)
      beats[index] = '0;
    $readmemh(path, beats, first);
    length = -1;
    for (int index = first; index < BEATS && length < 0; index++)
      if (beats[index][67:64] == 4'hf)
        length = index;
    if (length <= first) begin
      $display("BENCH FAIL %s has no beats or no end marker", path);
      errors++;
      length = first;
    end
  endtask

  // Start again from beat 0 of the case
  task automatic restart();
    position   = 0;
    taken      = 0;
    frames_taken = 0;
    next_offer = 0;
    enable     = 1;
  endtask

  function automatic bit done();
    return position >= length && !tvalid;
  endfunction

  // Offer and handshake
  always @(posedge core_clk) begin
    bit waiting;

    if (tvalid && tready) begin
      if (taken == 0) begin
        first_take      = cycle;
        first_take_time = $realtime;
      end
      if (taken < BEATS)
        take_cycle[taken] = cycle;
      taken++;
      if (tlast)
        frames_taken++;
      last_take = cycle;
      position++;
    end
    waiting = tvalid && !tready;
    if (waiting) begin
      held_cycles++;
      wait_run++;
      if (wait_run > longest_wait)
        longest_wait = wait_run;
    end else begin
      wait_run = 0;
    end

    if (!core_rst_n) begin
      tvalid <= 1'b0;
    end else if (!waiting) begin
      if (enable && position < length && position != pause_at && cycle >= next_offer) begin
        tvalid     <= 1'b1;
        tdata      <= beats[position][63:0];
        tlast      <= beats[position][64];
        next_offer = cycle + spacing + (gap_limit > 0 ? int'(next_random() % (gap_limit + 1)) : 0);
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
