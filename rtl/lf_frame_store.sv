// Frame buffers and alternative stores of the Reed-Solomon path. Frame n
// uses frame buffer n mod 3 and alternative store n mod 2; each buffer goes
// from filling to decoding and retry to draining and back, and each store
// from filling to retry and back. A frame is complete when both its buffer
// and its store are full. Every macro port is driven by the unit that owns
// the macro, and the read data go back through the owner's select.
module lf_frame_store (
  input  logic               clock,
  input  logic               reset,
  input  logic               test_mode,

  // Fill from the trellis
  output logic               fb_ready,
  input  logic               fb_write,
  input  logic [7:0]         fb_address,
  input  logic [31:0]        fb_write_data,
  input  logic               fb_done,
  input  logic               fb_drop,
  output logic               alt_ready,
  input  logic               alt_write,
  input  logic [7:0]         alt_address,
  input  logic [63:0]        alt_write_data,
  input  logic               alt_done,
  input  logic               alt_drop,

  // Decoding
  output logic               frame_available,
  input  logic               frame_accept,
  input  logic               frame_finished,
  output logic               next_frame_complete,
  input  logic               decode_ce,
  input  logic               decode_we,
  input  logic [7:0]         decode_address,
  input  logic [31:0]        decode_write_data,
  output logic [31:0]        decode_read_data,

  // Retry
  input  logic               retry_read,
  input  logic [7:0]         retry_address,
  output logic [63:0]        retry_read_data,
  input  logic               alt_release,

  // Egress
  output logic               drain_available,
  input  logic               drain_start,
  input  logic               drain_finished,
  input  logic               drain_ce,
  input  logic [7:0]         drain_address,
  output logic [31:0]        drain_read_data,
  output logic [1:0]         frames_held,

  // Memory BIST
  input  logic               bist_select,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_address,
  input  logic               bist_data,
  input  logic               bist_compare,
  input  logic               bist_expect,
  output logic [4:0]         bist_fail
);

  typedef enum logic [2:0] {
    BUFFER_EMPTY,
    BUFFER_FULL,
    BUFFER_DECODE,
    BUFFER_DONE,
    BUFFER_DRAIN
  } buffer_state_t;

  typedef enum logic [1:0] {
    STORE_EMPTY,
    STORE_FULL,
    STORE_RETRY
  } store_state_t;

  buffer_state_t [2:0] buffer_state;
  store_state_t  [1:0] store_state;
  logic [1:0]          fill_pointer;
  logic [1:0]          decode_pointer;
  logic [1:0]          drain_pointer;
  logic                store_fill_pointer;
  logic                store_retry_pointer;

  logic [2:0]          owner_fill;
  logic [2:0]          owner_decode;
  logic [2:0]          owner_drain;
  logic [1:0]          store_owner_fill;
  logic [1:0]          store_owner_retry;

  logic [2:0]          buffer_ce;
  logic [2:0]          buffer_we;
  logic [2:0][7:0]     buffer_address;
  logic [2:0][31:0]    buffer_write_data;
  logic [2:0][31:0]    buffer_read_data;
  logic [1:0]          store_ce;
  logic [1:0]          store_we;
  logic [1:0][7:0]     store_address;
  logic [1:0][63:0]    store_read_data;

  logic [1:0]          full_buffers;
  logic [1:0]          full_stores;
  logic [1:0]          busy_buffers;

  function automatic logic [1:0] next_buffer(logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Buffer ownership
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_state        <= {BUFFER_EMPTY, BUFFER_EMPTY, BUFFER_EMPTY};
      store_state         <= {STORE_EMPTY, STORE_EMPTY};
      fill_pointer        <= 2'd0;
      decode_pointer      <= 2'd0;
      drain_pointer       <= 2'd0;
      store_fill_pointer  <= 1'b0;
      store_retry_pointer <= 1'b0;
    end else begin
      if (fb_done && fb_ready) begin
        buffer_state[fill_pointer] <= BUFFER_FULL;
        fill_pointer               <= next_buffer(fill_pointer);
      end
      if (frame_accept) begin
        buffer_state[decode_pointer]     <= BUFFER_DECODE;
        store_state[store_retry_pointer] <= STORE_RETRY;
      end
      if (frame_finished) begin
        buffer_state[decode_pointer] <= BUFFER_DONE;
        decode_pointer               <= next_buffer(decode_pointer);
      end
      if (drain_start) begin
        buffer_state[drain_pointer] <= BUFFER_DRAIN;
      end
      if (drain_finished) begin
        buffer_state[drain_pointer] <= BUFFER_EMPTY;
        drain_pointer               <= next_buffer(drain_pointer);
      end

      if (alt_done && alt_ready) begin
        store_state[store_fill_pointer] <= STORE_FULL;
        store_fill_pointer              <= !store_fill_pointer;
      end
      if (alt_release) begin
        store_state[store_retry_pointer] <= STORE_EMPTY;
        store_retry_pointer              <= !store_retry_pointer;
      end
    end
  end

  assign fb_ready  = (buffer_state[fill_pointer] == BUFFER_EMPTY);
  assign alt_ready = (store_state[store_fill_pointer] == STORE_EMPTY);

  assign frame_available = (buffer_state[decode_pointer] == BUFFER_FULL)
                           && (store_state[store_retry_pointer] == STORE_FULL);
  assign next_frame_complete = (buffer_state[next_buffer(decode_pointer)] == BUFFER_FULL)
                               && (store_state[!store_retry_pointer] == STORE_FULL);
  assign drain_available = (buffer_state[drain_pointer] == BUFFER_DONE);

  // Complete frames not yet sent, for the count of frames lost to a BIST start
  always_comb begin
    full_buffers = '0;
    busy_buffers = '0;
    full_stores  = '0;
    for (int b = 0; b < 3; b++) begin
      if (buffer_state[b] == BUFFER_FULL) begin
        full_buffers = full_buffers + 2'd1;
      end
      if (buffer_state[b] == BUFFER_DECODE || buffer_state[b] == BUFFER_DONE
          || buffer_state[b] == BUFFER_DRAIN) begin
        busy_buffers = busy_buffers + 2'd1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (store_state[s] == STORE_FULL) begin
        full_stores = full_stores + 2'd1;
      end
    end
    frames_held = busy_buffers + ((full_buffers < full_stores) ? full_buffers : full_stores);
  end

  // Port owners, one hot, registered with the states
  always_ff @(posedge clock) begin
    if (reset) begin
      owner_fill        <= 3'b001;
      owner_decode      <= 3'b001;
      owner_drain       <= 3'b001;
      store_owner_fill  <= 2'b01;
      store_owner_retry <= 2'b01;
    end else begin
      owner_fill        <= '0;
      owner_decode      <= '0;
      owner_drain       <= '0;
      store_owner_fill  <= '0;
      store_owner_retry <= '0;
      owner_fill[(fb_done && fb_ready) ? next_buffer(fill_pointer) : fill_pointer] <= 1'b1;
      owner_decode[(frame_finished) ? next_buffer(decode_pointer) : decode_pointer] <= 1'b1;
      owner_drain[(drain_finished) ? next_buffer(drain_pointer) : drain_pointer] <= 1'b1;
      store_owner_fill[(alt_done && alt_ready) ? !store_fill_pointer : store_fill_pointer] <= 1'b1;
      store_owner_retry[alt_release ? !store_retry_pointer : store_retry_pointer] <= 1'b1;
    end
  end

  // Frame buffer ports
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffer_ce[b] = (owner_fill[b] && fb_write && fb_ready)
                     || (owner_decode[b] && decode_ce)
                     || (owner_drain[b] && drain_ce);
      buffer_we[b] = (owner_fill[b] && fb_write && fb_ready) || (owner_decode[b] && decode_we);
      buffer_address[b] = ({8{owner_fill[b] && fb_write}} & fb_address)
                          | ({8{owner_decode[b] && decode_ce}} & decode_address)
                          | ({8{owner_drain[b] && drain_ce}} & drain_address);
      buffer_write_data[b] = (owner_decode[b] && decode_we) ? decode_write_data : fb_write_data;
    end
  end

  always_comb begin
    decode_read_data = '0;
    drain_read_data  = '0;
    for (int b = 0; b < 3; b++) begin
      decode_read_data = decode_read_data | ({32{owner_decode[b]}} & buffer_read_data[b]);
      drain_read_data  = drain_read_data | ({32{owner_drain[b]}} & buffer_read_data[b]);
    end
  end

  // Alternative store ports
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      store_ce[s] = (store_owner_fill[s] && alt_write && alt_ready)
                    || (store_owner_retry[s] && retry_read);
      store_we[s] = store_owner_fill[s] && alt_write && alt_ready;
      store_address[s] = ({8{store_owner_fill[s] && alt_write}} & alt_address)
                         | ({8{store_owner_retry[s] && retry_read}} & retry_address);
    end
  end

  always_comb begin
    retry_read_data = '0;
    for (int s = 0; s < 2; s++) begin
      retry_read_data = retry_read_data | ({64{store_owner_retry[s]}} & store_read_data[s]);
    end
  end

  // Macros
  lf_sram_256x32 #(.BYPASS_ROTATE(0)) u_frame_buffer0 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (buffer_ce[0]),
    .we           (buffer_we[0]),
    .address      (buffer_address[0]),
    .write_data   (buffer_write_data[0]),
    .read_data    (buffer_read_data[0]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  lf_sram_256x32 #(.BYPASS_ROTATE(1)) u_frame_buffer1 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (buffer_ce[1]),
    .we           (buffer_we[1]),
    .address      (buffer_address[1]),
    .write_data   (buffer_write_data[1]),
    .read_data    (buffer_read_data[1]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  lf_sram_256x32 #(.BYPASS_ROTATE(2)) u_frame_buffer2 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (buffer_ce[2]),
    .we           (buffer_we[2]),
    .address      (buffer_address[2]),
    .write_data   (buffer_write_data[2]),
    .read_data    (buffer_read_data[2]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[4])
  );

  lf_sram_256x64 #(.BYPASS_ROTATE(0)) u_alt_store0 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (store_ce[0]),
    .we           (store_we[0]),
    .address      (store_address[0]),
    .write_data   (alt_write_data),
    .read_data    (store_read_data[0]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  lf_sram_256x64 #(.BYPASS_ROTATE(1)) u_alt_store1 (
    .clock        (clock),
    .test_mode    (test_mode),
    .ce           (store_ce[1]),
    .we           (store_we[1]),
    .address      (store_address[1]),
    .write_data   (alt_write_data),
    .read_data    (store_read_data[1]),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  // No store is read for one frame and written for another at once
  for (genvar s = 0; s < 2; s++) begin : g_store_check
    assert property (@(posedge clock) disable iff (reset !== 1'b0)
                     !(store_owner_fill[s] && store_owner_retry[s] && alt_write && retry_read));
    assert property (@(posedge clock) disable iff (reset !== 1'b0)
                     store_owner_retry[s] && retry_read |-> store_state[s] == STORE_RETRY);
  end

  // The trellis writes only into a buffer and a store assigned to it
  assert property (@(posedge clock) disable iff (reset !== 1'b0) fb_write |-> fb_ready);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) alt_write |-> alt_ready);

  // A drop never comes with the end of a fill
  assert property (@(posedge clock) disable iff (reset !== 1'b0) !(fb_drop && fb_done));
  assert property (@(posedge clock) disable iff (reset !== 1'b0) !(alt_drop && alt_done));

  // The trellis counts a frame until its last entry, so its buffer is full by then
  assert property (@(posedge clock) disable iff (reset !== 1'b0) alt_done |-> full_buffers > full_stores);

  // A frame is accepted before the next one is filled, so its syndromes are current
  assert property (@(posedge clock) disable iff (reset !== 1'b0)
                   frame_accept |-> full_buffers == 2'd1);

endmodule
