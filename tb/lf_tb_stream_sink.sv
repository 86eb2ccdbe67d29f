`timescale 1ns/1ps
// Frame sink for m_axis, checking every beat against the expected output
module lf_tb_stream_sink #(
  parameter int BEATS = 1024,
  parameter int FRAMES = 64
) (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready
);

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int HOLD   = 2;

  logic [67:0] beats [0:BEATS-1];
  logic [63:0] checked [0:BEATS-1];  // tdata bits compared; load sets them all
  int          length = 0;
  int          index = 0;
  int          frame_first = 0;
  int          frames_started = 0;
  int          frames_done = 0;
  longint      frame_start [0:FRAMES-1];
  realtime     frame_start_time [0:FRAMES-1];
  longint      frame_end [0:FRAMES-1];
  longint      last_take = 0;
  realtime     last_frame_time = 0;

  bit          enable = 0;
  int          ready_mode = ALWAYS;
  int          ready_percent = 100;
  int          pause_chance = 0;
  int          pause_limit = 0;
  int          pause_left = 0;
  bit          ready_pulse = 0;
  int          stop_at = -1;
  bit [31:0]   random_state = 32'h0BAD_5EED;

  // BIST abort: the waiting beat may still leave, then one closing beat
  bit          close_expected = 0;
  bit          closed = 0;
  int          close_data_beats = 0;
  longint      close_cycle = 0;

  int          errors = 0;
  int          reported = 0;

  initial tready = 1'b0;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h7F4A_7C15 ^ (value * 32'd2654435761);
    if (random_state == 0)
      random_state = 1;
  endtask

  // Load a case's beats, or add them after those already loaded
  task automatic load(input string path, input bit append = 0);
    int first;

    first = append ? length : 0;
    for (int position = first; position < BEATS; position++) begin
      beats[position]   = '0;
      checked[position] = '1;
    end
    $readmemh(path, beats, first);
    length = -1;
    for (int position = first; position < BEATS && length < 0; position++)
      if (beats[position][67:64] == 4'hf)
        length = position;
    if (length <= first) begin
      $display("BENCH FAIL %s has no beats or no end marker", path);
      errors++;
      length = first;
    end
  endtask

  task automatic restart();
    index          = 0;
    frame_first    = 0;
    frames_started = 0;
    frames_done    = 0;
    close_expected = 0;
    closed         = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (reported < 20)
      $display("BENCH FAIL m_axis at core cycle %0d: %s", cycle, message);
    reported++;
  endtask

  function automatic bit done();
    return index >= length;
  endfunction

  // Beat check, then the ready pattern
  always @(posedge core_clk) begin
    logic [67:0] got;

    if (tvalid && tready) begin
      got = {2'b00, tuser, tlast, tdata};
      last_take = cycle;
      if (closed) begin
        fail($sformatf("beat %0h_%016h after the closing beat of an aborted frame", got[67:64], tdata));
      end else if (close_expected && tlast && tuser) begin
        if (tdata !== 64'd0)
          fail($sformatf("closing beat carries tdata %016h, expected zero", tdata));
        closed      = 1;
        close_cycle = cycle;
      end else if (index >= length) begin
        fail($sformatf("beat %0h_%016h beyond the %0d expected", got[67:64], tdata, length));
      end else begin
        if (index == frame_first) begin
          if (frames_started < FRAMES) begin
            frame_start[frames_started]      = cycle;
            frame_start_time[frames_started] = $realtime;
          end
          frames_started++;
        end
        if ((got & {4'hF, checked[index]}) !== (beats[index] & {4'hF, checked[index]}))
          fail($sformatf("frame %0d beat %0d (line %0d): expected %0h_%016h got %0h_%016h",
                         frames_started - 1, index - frame_first, index,
                         beats[index][67:64], beats[index][63:0], got[67:64], tdata));
        if (close_expected) begin
          close_data_beats++;
          if (tlast && !tuser)
            fail($sformatf("frame %0d sent whole after the BIST start", frames_started - 1));
        end
        if (beats[index][64]) begin
          last_frame_time = $realtime;
          if (frames_done < FRAMES)
            frame_end[frames_done] = cycle;
          frames_done++;
          frame_first = index + 1;
        end
        index++;
      end
    end

    // Ready for the next cycle; stop_at holds the beat of that index back
    if (!enable || index == stop_at) begin
      tready <= 1'b0;
    end else begin
      case (ready_mode)
        ALWAYS: tready <= 1'b1;
        HOLD:   tready <= ready_pulse;
        default: begin
          if (pause_left > 0) begin
            pause_left--;
            tready <= 1'b0;
          end else if (pause_chance > 0 && next_random() % 1000 < pause_chance) begin
            pause_left = 1 + int'(next_random() % pause_limit);
            tready <= 1'b0;
          end else begin
            tready <= (next_random() % 100) < ready_percent;
          end
        end
      endcase
    end
  end

endmodule
