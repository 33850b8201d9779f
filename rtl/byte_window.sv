// Byte window

module byte_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pack_valid,
  input  logic         pack_page_last,
  input  logic [255:0] pack_byte,
  input  logic [31:0]  pack_keep,
  input  logic [31:0]  pack_end,
  input  logic [5:0]   pack_count,

  output logic         xs_valid,
  input  logic         xs_ready,
  output logic [255:0] xs_data,
  output logic [31:0]  xs_keep,
  output logic [31:0]  xs_end,
  output logic         xs_page_end,

  output logic [4:0]   xs_free
);

  localparam int BYTES = 32;
  localparam int BEAT = 10 * BYTES + 1;

  // A group issued at edge R-1 reaches the output at edge R+8, and the code
  // fetch sees the free count loaded there one edge later. Up to ten groups
  // are then in flight, eleven beats when the newest one ends a page, and
  // the output register holds one more beat while it is taken. Twelve
  // entries, the output register and eleven queued beats, let a group issue
  // every cycle while xs_ready stays high.
  localparam int ENTRIES = 12;
  localparam int DEPTH = ENTRIES - 1;

  // Advance the fill level
  logic [4:0]       fill;
  logic [BYTES-1:0] fill_select;
  logic [5:0]       fill_sum;
  logic [4:0]       fill_next;

  assign fill_sum = 6'(fill) + pack_count;
  assign fill_next = pack_page_last ? 5'd0 : fill_sum[4:0];

  // The rotator is steered by a one-hot copy of the fill level, loaded from
  // the same adder, because the binary level alone would fan out to every
  // mux select of the 320-bit rotator.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      fill_select <= BYTES'(1);
    end else if (pack_valid) begin
      fill <= fill_next;
      fill_select <= BYTES'(1) << fill_next;
    end
  end

  // Rotate the group to the fill level
  logic [255:0]     rotated_byte;
  logic [31:0]      rotated_keep;
  logic [31:0]      rotated_end;
  logic [BYTES-1:0] held_lanes;

  always_comb begin
    rotated_byte = '0;
    rotated_keep = '0;
    rotated_end = '0;
    for (int q = 0; q < BYTES; q++) begin
      for (int f = 0; f < BYTES; f++) begin
        logic [4:0] source;
        source = 5'(q - f);
        rotated_byte[8*q +: 8] = rotated_byte[8*q +: 8] | ({8{fill_select[f]}} & pack_byte[8*source +: 8]);
        rotated_keep[q] = rotated_keep[q] || (fill_select[f] && pack_keep[source]);
        rotated_end[q] = rotated_end[q] || (fill_select[f] && pack_end[source]);
      end
      held_lanes[q] = 5'(q) < fill;
    end
  end

  // Register the rotated group
  logic             window_valid;
  logic             window_enable;
  logic             window_clk;
  logic [255:0]     window_byte;
  logic [31:0]      window_keep;
  logic [31:0]      window_end;
  logic [BYTES-1:0] window_held;
  logic             window_full;
  logic             window_wrap;
  logic             window_last;

  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else
      window_valid <= pack_valid;
  end

  assign window_enable = pack_valid || rst;

  clock_gate window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_byte <= rotated_byte;
    window_keep <= rotated_keep;
    window_end <= rotated_end;
    window_held <= held_lanes;
    window_full <= fill_sum[5];
    window_wrap <= fill_sum[4:0] != 5'd0;
    window_last <= pack_page_last;
  end

  // Merge the held lanes with the new group
  logic [BEAT-2:0] held_beat;
  logic [BEAT-2:0] group_beat;
  logic [BEAT-2:0] merged_beat;
  logic [BEAT-2:0] wrapped_beat;
  logic [BEAT-2:0] lane_held;

  always_comb begin
    for (int q = 0; q < BYTES; q++) begin
      group_beat[8*q +: 8] = window_byte[8*q +: 8];
      group_beat[256+q] = window_keep[q];
      group_beat[288+q] = window_end[q];
      lane_held[8*q +: 8] = {8{window_held[q]}};
      lane_held[256+q] = window_held[q];
      lane_held[288+q] = window_held[q];
    end
  end

  assign merged_beat = (held_beat & lane_held) | (group_beat & ~lane_held);
  assign wrapped_beat = group_beat & lane_held;

  // Keep the partial beat
  logic accumulate_enable;
  logic accumulate_clk;

  assign accumulate_enable = window_valid || rst;

  clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    held_beat <= window_full ? wrapped_beat : merged_beat;
  end

  // Flush a page's remainder in the empty cycle after it
  logic beat_double;
  logic flush_pending;

  assign beat_double = window_valid && window_last && window_full && window_wrap;

  always_ff @(posedge clk) begin
    if (rst)
      flush_pending <= 1'b0;
    else
      flush_pending <= beat_double;
  end

  // Form the outgoing beat
  logic            group_beat_valid;
  logic            beat_valid;
  logic [BEAT-1:0] beat;

  assign group_beat_valid = window_valid && (window_full || window_last);
  assign beat_valid = flush_pending || group_beat_valid;
  assign beat = flush_pending ? {1'b1, held_beat} : {window_last && !beat_double, merged_beat};

  // Queue beats behind the output register
  logic            output_free;
  logic            queue_empty;
  logic            queue_push;
  logic            queue_pop;
  logic [3:0]      queue_head;
  logic [3:0]      queue_tail;
  logic [3:0]      queue_count;
  logic [BEAT-1:0] queue_word [DEPTH];

  assign output_free = !xs_valid || xs_ready;
  assign queue_empty = queue_count == 4'd0;
  assign queue_push = beat_valid && !(output_free && queue_empty);
  assign queue_pop = output_free && !queue_empty;

  for (genvar k = 0; k < DEPTH; k++) begin : queue_slot
    logic            entry_enable;
    logic            entry_clk;
    logic [BEAT-1:0] entry;

    // Write the tail entry whether or not it is pushed, so the ready input
    // never reaches a clock gate. The tail is free, so an unpushed write is lost.
    assign entry_enable = (beat_valid && (queue_tail == 4'(k))) || rst;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign queue_word[k] = entry;
  end

  // Step the queue pointers
  logic [3:0] head_step;
  logic [3:0] tail_step;
  logic [3:0] count_taken;
  logic [3:0] count_kept;

  assign head_step = (queue_head == 4'(DEPTH - 1)) ? 4'd0 : queue_head + 4'd1;
  assign tail_step = (queue_tail == 4'(DEPTH - 1)) ? 4'd0 : queue_tail + 4'd1;
  assign count_taken = queue_empty ? 4'd0 : queue_count - 4'd1 + 4'(beat_valid);
  assign count_kept = queue_count + 4'(beat_valid);

  // xs_ready only selects between precomputed values here, which keeps the
  // input's path as short as a load enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop)
        queue_head <= head_step;
      if (queue_push)
        queue_tail <= tail_step;
      queue_count <= output_free ? count_taken : count_kept;
    end
  end

  // Load the output register
  logic [BEAT-1:0] output_next;

  assign output_next = queue_empty ? beat : queue_word[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      xs_valid <= 1'b0;
      xs_data <= '0;
      xs_keep <= '0;
      xs_end <= '0;
      xs_page_end <= 1'b0;
    end else if (output_free) begin
      xs_valid <= beat_valid || !queue_empty;
      {xs_page_end, xs_end, xs_keep, xs_data} <= output_next;
    end
  end

  // Count free entries
  logic [4:0] reserved;
  logic [4:0] free_kept;

  assign reserved = 5'(group_beat_valid) + 5'(beat_double);
  assign free_kept = xs_free - reserved;

  always_ff @(posedge clk) begin
    if (rst)
      xs_free <= 5'(ENTRIES);
    else
      xs_free <= (xs_valid && xs_ready) ? free_kept + 5'd1 : free_kept;
  end

endmodule
