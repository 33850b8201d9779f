// FSST predicate engine testbench

`timescale 1ns/1ps

module fsst_engine_tb;

  // Lane count of the built configuration
  localparam int LANES = 3;

  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_PAGES = 8192;
  localparam int MAX_COMMITS = 1024;
  localparam int MAX_FAILURES = 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PATTERN0 = 12'h010;
  localparam logic [11:0] ADDR_PATTERN_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h024;
  localparam logic [11:0] ADDR_PAGES = 12'h030;
  localparam logic [11:0] ADDR_STRINGS = 12'h034;
  localparam logic [11:0] ADDR_MATCHES = 12'h038;
  localparam logic [31:0] ID_VALUE = {24'h465354, 8'(LANES)};

  localparam int ERR_END = 32'h10;
  localparam int ERR_FORMAT = 32'h20;
  localparam int ERR_CONFIG = 32'h40;

  localparam int ITEM_TABLE = 0;
  localparam int ITEM_BEATS = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [127:0] ing_data = '0;
  logic [1:0] ing_kind = '0;
  logic ing_last = 1'b0;
  logic mf_valid;
  logic mf_ready = 1'b0;
  logic [63:0] mf_data;
  logic [6:0] mf_count;
  logic mf_page_end;
  logic xs_valid;
  logic xs_ready = 1'b0;
  logic [255:0] xs_data;
  logic [31:0] xs_keep;
  logic [31:0] xs_end;
  logic xs_page_end;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  fsst_engine dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_kind(ing_kind),
    .ing_last(ing_last),
    .mf_valid(mf_valid),
    .mf_ready(mf_ready),
    .mf_data(mf_data),
    .mf_count(mf_count),
    .mf_page_end(mf_page_end),
    .xs_valid(xs_valid),
    .xs_ready(xs_ready),
    .xs_data(xs_data),
    .xs_keep(xs_keep),
    .xs_end(xs_end),
    .xs_page_end(xs_page_end),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_period = 0.8696;
  real reg_period = 5.0;
  real watchdog_us = 150.0;
  int failures = 0;
  bit finished = 1'b0;

  // Case data
  logic [319:0] case_mem [0:CASE_WORDS-1];
  int item_count = 0;
  int set_count = 0;
  int set_base = 0;
  int item_base = 0;
  int probe_item = 0;

  // Core-side bench state
  longint core_edge = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit core_pin_was_low = 1'b1;
  bit core_flushed = 1'b0;

  int dma_beats[$];
  int dma_items[$];
  bit dma_busy = 1'b0;
  int dma_gap_percent = 0;
  int core_table = -1;
  longint beats_taken = 0;

  int mf_ready_mode = READY_ALWAYS;
  int xs_ready_mode = READY_ALWAYS;
  int mf_ready_percent = 50;
  int xs_ready_percent = 50;
  bit mf_held = 1'b0;
  bit xs_held = 1'b0;
  logic [63:0] mf_last_data = '0;
  logic [6:0] mf_last_count = '0;
  logic mf_last_page_end = 1'b0;
  logic [319:0] xs_last_word = '0;
  logic xs_last_page_end = 1'b0;
  longint mf_beats = 0;
  longint xs_beats = 0;
  longint stalls = 0;
  bit stall_taint = 1'b0;
  bit config_known = 1'b0;

  // Page records
  int page_tail = 0;
  int mf_head = 0;
  int xs_head = 0;
  int flush_base = 0;
  int pg_item [0:MAX_PAGES-1];
  longint pg_accept [0:MAX_PAGES-1];
  longint pg_read [0:MAX_PAGES-1];
  bit pg_read_known [0:MAX_PAGES-1];
  bit pg_timed [0:MAX_PAGES-1];
  int pg_flag_next [0:MAX_PAGES-1];
  int pg_xs_next [0:MAX_PAGES-1];
  longint pg_last_load [0:MAX_PAGES-1];
  real pg_accept_time [0:MAX_PAGES-1];
  real pg_start_time [0:MAX_PAGES-1];
  longint pg_candidates [0:MAX_PAGES-1];
  int pg_floor [0:MAX_PAGES-1];
  bit pg_mf_done [0:MAX_PAGES-1];
  int pg_set_used [0:MAX_PAGES-1];
  int pages_done = 0;
  longint flags_checked = 0;
  longint flags_timed = 0;
  int latency_max = 0;

  // Pattern sets and register-side state
  int commit_set [0:MAX_COMMITS-1];
  int commit_generation [0:MAX_COMMITS-1];
  real commit_time [0:MAX_COMMITS-1];
  int commit_count = 0;
  int floor_position = 0;
  bit reg_has_commit = 1'b0;
  int generation = 0;
  logic [31:0] shadow [0:4];
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_reset_seen = 1'b0;
  bit reg_access_next = 1'b0;
  bit reg_access_write = 1'b0;
  bit reg_ack_seen = 1'b0;
  bit reg_strict = 1'b0;
  bit reg_busy = 1'b0;
  real reg_sample_time = 0.0;

  // Variables shared with forked processes
  int pages_base = 0;
  logic [31:0] early_read = '0;
  real core_start = 0.0;
  real reg_start = 0.0;
  real core_width = 80.0;
  bit reg_early_access = 1'b0;
  int restart_table = -1;
  int restart_page = -1;

  // Expected counters and sticky errors
  longint events_pages = 0;
  longint events_strings = 0;
  longint events_matches = 0;
  bit events_exact = 1'b1;
  int errors_expected = 0;
  bit errors_exact = 1'b1;

  // Reporting

  function automatic void fail(string message);
    failures++;
    $display("ERROR %0t ns, core edge %0d: %s", $time / 1000.0, core_edge, message);
    if (failures >= MAX_FAILURES && !finished) begin
      finished = 1'b1;
      $display("%s: stopped after %0d failures", test_name, failures);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d pages, %0d flags (%0d timed), %0d mf beats, %0d xs beats, %0d ingest beats, %0d stall cycles",
             test_name, pages_done, flags_checked, flags_timed, mf_beats, xs_beats, beats_taken, stalls);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Case file fields

  function automatic int field(int address, int low, int width);
    logic [319:0] word;
    word = case_mem[address] >> low;
    return int'(word[31:0] & ((32'd1 << width) - 1));
  endfunction

  function automatic int item_kind(int item);
    return field(item_base + item, 0, 4);
  endfunction

  function automatic int item_beat_start(int item);
    return field(item_base + item, 8, 20);
  endfunction

  function automatic int item_beat_count(int item);
    return field(item_base + item, 28, 12);
  endfunction

  function automatic int item_string_start(int item);
    return field(item_base + item, 40, 20);
  endfunction

  function automatic int item_string_count(int item);
    return field(item_base + item, 60, 12);
  endfunction

  function automatic int item_xs_start(int item);
    return field(item_base + item, 72, 20);
  endfunction

  function automatic int item_xs_count(int item);
    return field(item_base + item, 92, 12);
  endfunction

  function automatic int item_groups(int item);
    return field(item_base + item, 104, 12);
  endfunction

  function automatic int item_code_units(int item);
    return field(item_base + item, 132, 16);
  endfunction

  function automatic int item_table(int item);
    int table_item;
    table_item = field(item_base + item, 148, 8);
    return table_item == 255 ? -1 : table_item;
  endfunction

  function automatic int item_errors(int item);
    return field(item_base + item, 156, 8);
  endfunction

  function automatic int item_tag(int item);
    return field(item_base + item, 164, 8);
  endfunction

  function automatic int string_group(int item, int index);
    return field(item_string_start(item) + index, 0, 12);
  endfunction

  function automatic bit string_flag(int item, int index, int set_index);
    logic [319:0] word;
    word = case_mem[item_string_start(item) + index];
    return word[16 + set_index];
  endfunction

  function automatic logic [31:0] set_word(int set_index, int register);
    logic [319:0] word;
    word = case_mem[set_base + set_index] >> (32 * register);
    return word[31:0];
  endfunction

  // Clocks

  initial begin
    #(1.3 + 0.37 * (seed % 7));
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (rst_core_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n) begin
      reg_high_edges++;
      reg_low_edges = 0;
    end else begin
      reg_low_edges++;
      reg_high_edges = 0;
    end
  end

  // Core reset bookkeeping

  function automatic void core_reset_taken();
    // Drop every page in flight; the DMA restarts the column
    mf_head = page_tail;
    xs_head = page_tail;
    flush_base = page_tail;
    mf_held = 1'b0;
    xs_held = 1'b0;
    stall_taint = 1'b0;
    config_known = 1'b0;
    core_table = -1;
    floor_position = reg_has_commit ? commit_count - 1 : commit_count;
    events_exact = 1'b0;
    errors_exact = 1'b0;
  endfunction

  function automatic void dma_abort();
    dma_beats.delete();
    dma_items.delete();
    dma_busy = 1'b0;
    ing_valid = 1'b0;
  endfunction

  // Page records

  function automatic void push_page(int item, longint accept_edge);
    int p;
    if (page_tail >= MAX_PAGES) begin
      fail("page record space exhausted");
      return;
    end
    p = page_tail;
    page_tail++;
    pg_item[p] = item;
    pg_accept[p] = accept_edge;
    pg_accept_time[p] = $realtime + core_period / 2.0;
    pg_start_time[p] = -1.0;
    pg_read[p] = 0;
    pg_read_known[p] = 1'b0;
    pg_timed[p] = config_known && !stall_taint;
    pg_flag_next[p] = 0;
    pg_xs_next[p] = 0;
    pg_last_load[p] = 0;
    pg_candidates[p] = 0;
    pg_floor[p] = floor_position;
    pg_mf_done[p] = 1'b0;
    if (item_table(item) != core_table && item_code_units(item) != 0)
      fail($sformatf("bench sequence: item %0d sent after table %0d, needs table %0d", item, core_table,
                     item_table(item)));
    errors_expected |= item_errors(item);
  endfunction

  function automatic void resolve_read_edge(int p);
    longint earliest;
    int q;
    earliest = pg_accept[p] + 10;
    q = p - 1;
    if (p == flush_base) begin
      pg_read[p] = earliest;
    end else if (pg_read_known[q]) begin
      pg_read[p] = earliest;
      if (pg_read[q] + item_groups(pg_item[q]) + 1 > earliest)
        pg_read[p] = pg_read[q] + item_groups(pg_item[q]) + 1;
    end else if (pg_mf_done[q] && earliest >= pg_last_load[q] - 7) begin
      // The previous page's last read was at least 9 edges before its last flag
      pg_read[p] = earliest;
    end else begin
      pg_timed[p] = 1'b0;
      return;
    end
    pg_read_known[p] = 1'b1;
  endfunction

  function automatic void note_stall();
    stalls++;
    if (!stall_taint) begin
      for (int p = mf_head; p < page_tail; p++)
        pg_timed[p] = 1'b0;
    end
    stall_taint = 1'b1;
  endfunction

  function automatic void check_drained();
    if (mf_head == page_tail && xs_head == page_tail)
      stall_taint = 1'b0;
  endfunction

  // Match flag checks

  function automatic void check_flag(int p, int index, bit flag, longint load_edge);
    int item;
    longint mask;
    longint kept;
    int group;
    int latency;
    item = pg_item[p];

    // Narrow the page's possible pattern sets
    if (index == 0) begin
      longint upper;
      upper = commit_count - 1;
      pg_floor[p] = floor_position;
      if (upper < floor_position) begin
        fail($sformatf("item %0d decoded before any pattern set was committed", item));
        pg_candidates[p] = 0;
      end else begin
        mask = 0;
        for (longint position = floor_position; position <= upper && position < floor_position + 64; position++)
          mask |= longint'(1) << (position - floor_position);
        pg_candidates[p] = mask;
      end
      if (pg_timed[p])
        resolve_read_edge(p);
      if (pg_read_known[p])
        pg_start_time[p] = $realtime - core_period * (real'(load_edge - pg_read[p]) + 0.5);
    end
    mask = pg_candidates[p];
    kept = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (mask[bit_index] && string_flag(item, index, commit_set[pg_floor[p] + bit_index]) == flag)
        kept |= longint'(1) << bit_index;
    end
    if (mask != 0 && kept == 0) begin
      fail($sformatf("item %0d string %0d: flag %0d, model gives %0d under set %0d (commit %0d of %0d)",
                     item, index, flag, string_flag(item, index, commit_set[pg_floor[p]]), commit_set[pg_floor[p]],
                     pg_floor[p], commit_count));
      kept = mask;
    end
    pg_candidates[p] = kept;
    flags_checked++;
    events_strings++;
    if (flag)
      events_matches++;

    // Check the load edge against the group timing
    if (pg_timed[p] && pg_read_known[p]) begin
      group = string_group(item, index);
      latency = int'(load_edge - (pg_read[p] + group));
      flags_timed++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != 9)
        fail($sformatf("item %0d string %0d (group %0d): flag loaded at edge %0d, expected R + g + 9 = %0d (R = %0d, A = %0d)",
                       item, index, group, load_edge, pg_read[p] + group + 9, pg_read[p], pg_accept[p]));
    end
  endfunction

  function automatic void check_mf_beat(longint load_edge);
    int p;
    int item;
    int strings;
    int count;
    p = mf_head;
    if (p >= page_tail) begin
      fail($sformatf("flag beat with no page outstanding: count %0d data %h", mf_count, mf_data));
      return;
    end
    item = pg_item[p];
    strings = item_string_count(item);
    count = mf_count;
    mf_beats++;
    if (count < 1 || count > 64) begin
      fail($sformatf("item %0d: mf_count %0d", item, count));
      return;
    end
    if (count < 64 && (mf_data >> count) != 0)
      fail($sformatf("item %0d: mf_data %h has flags above mf_count %0d", item, mf_data, count));
    if (pg_flag_next[p] + count > strings) begin
      fail($sformatf("item %0d: beat of %0d flags at string %0d runs past the page's %0d strings",
                     item, count, pg_flag_next[p], strings));
      count = strings - pg_flag_next[p];
    end
    for (int k = 0; k < count; k++)
      check_flag(p, pg_flag_next[p] + k, mf_data[k], load_edge);
    pg_flag_next[p] += count;
    if (mf_page_end != (pg_flag_next[p] == strings))
      fail($sformatf("item %0d: mf_page_end %0d after string %0d of %0d", item, mf_page_end,
                     pg_flag_next[p], strings));
    if (pg_flag_next[p] >= strings) begin
      int lowest;
      lowest = 0;
      while (lowest < 63 && !pg_candidates[p][lowest])
        lowest++;
      if (pg_candidates[p] != 0 && pg_floor[p] + lowest > floor_position)
        floor_position = pg_floor[p] + lowest;
      pg_set_used[p] = commit_set[pg_floor[p] + lowest];
      pg_last_load[p] = load_edge;
      pg_mf_done[p] = 1'b1;
      if (!config_known && p >= flush_base)
        config_known = 1'b1;
      events_pages++;
      pages_done++;
      mf_head++;
    end
  endfunction

  // Expanded string checks

  function automatic void check_xs_beat();
    int p;
    int item;
    int beat;
    logic [319:0] seen;
    logic [319:0] wanted;
    bit last;
    p = xs_head;
    seen = {xs_end, xs_keep, xs_data};
    if (p >= page_tail) begin
      fail($sformatf("xs beat with no page outstanding: keep %h end %h", xs_keep, xs_end));
      return;
    end
    item = pg_item[p];
    beat = pg_xs_next[p];
    wanted = case_mem[item_xs_start(item) + beat];
    last = beat == item_xs_count(item) - 1;
    xs_beats++;
    if (seen != wanted || xs_page_end != last) begin
      fail($sformatf("item %0d xs beat %0d of %0d: page_end %0d keep %h end %h data %h; model: page_end %0d keep %h end %h data %h",
                     item, beat, item_xs_count(item), xs_page_end, xs_keep, xs_end, xs_data,
                     last, wanted[287:256], wanted[319:288], wanted[255:0]));
    end
    pg_xs_next[p]++;
    if (pg_xs_next[p] >= item_xs_count(item))
      xs_head++;
  endfunction

  // Core clock step: observe outputs, then drive inputs for the next edge

  function automatic bit ready_value(int mode, int percent);
    if (mode == READY_ALWAYS)
      return 1'b1;
    if (mode == READY_LOW)
      return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  function automatic void take_beat(int address, int item);
    logic [319:0] word;
    word = case_mem[address];
    beats_taken++;
    if (item_kind(item) == ITEM_TABLE && address == item_beat_start(item) + item_beat_count(item) - 1)
      core_table = item;
    if (item_kind(item) == ITEM_BEATS && address == item_beat_start(item) + item_beat_count(item) - 1)
      errors_expected |= item_errors(item);
    if (word[131])
      push_page(item, core_edge + 1);
  endfunction

  function automatic void core_step();
    bit quiet;
    logic [319:0] word;

    // Check quiet ports while the core is in reset
    if (!rst_core_n && core_low_edges >= 5)
      core_reset_seen = 1'b1;
    quiet = (!rst_core_n && core_low_edges >= 5) || (rst_core_n && core_high_edges <= 2 && core_reset_seen);
    if (quiet && (ing_ready || mf_valid || xs_valid))
      fail($sformatf("core port active in reset: ing_ready %0d mf_valid %0d xs_valid %0d (edges low %0d, high %0d)",
                     ing_ready, mf_valid, xs_valid, core_low_edges, core_high_edges));
    if (!rst_core_n && core_pin_was_low == 1'b0) begin
      core_pin_was_low = 1'b1;
      core_flushed = 1'b0;
      dma_abort();
    end
    if (rst_core_n)
      core_pin_was_low = 1'b0;
    if (!rst_core_n && core_low_edges >= 5 && !core_flushed) begin
      core_flushed = 1'b1;
      core_reset_taken();
    end
    if (!core_reset_seen)
      return;

    // Observe the flag stream
    if (mf_held) begin
      if (!mf_valid || mf_data != mf_last_data || mf_count != mf_last_count || mf_page_end != mf_last_page_end)
        fail($sformatf("flag beat changed before it was taken: valid %0d count %0d -> %0d data %h -> %h",
                       mf_valid, mf_last_count, mf_count, mf_last_data, mf_data));
    end else if (mf_valid && rst_core_n) begin
      check_mf_beat(core_edge);
    end
    mf_last_data = mf_data;
    mf_last_count = mf_count;
    mf_last_page_end = mf_page_end;

    // Observe the expanded string stream
    if (xs_held) begin
      if (!xs_valid || {xs_end, xs_keep, xs_data} != xs_last_word || xs_page_end != xs_last_page_end)
        fail("xs beat changed before it was taken");
    end else if (xs_valid && rst_core_n) begin
      check_xs_beat();
    end
    xs_last_word = {xs_end, xs_keep, xs_data};
    xs_last_page_end = xs_page_end;

    // Drive the ready inputs
    mf_ready = ready_value(mf_ready_mode, mf_ready_percent);
    xs_ready = ready_value(xs_ready_mode, xs_ready_percent);
    mf_held = mf_valid && !mf_ready && rst_core_n;
    xs_held = xs_valid && !xs_ready && rst_core_n;
    if (mf_held || xs_held)
      note_stall();

    // Offer the next ingest beat without looking at ing_ready
    if (!dma_busy && dma_beats.size() > 0 && (dma_gap_percent == 0 || $urandom_range(99) >= dma_gap_percent)) begin
      word = case_mem[dma_beats[0]];
      ing_data = word[127:0];
      ing_last = word[128];
      ing_kind = word[130:129];
      dma_busy = 1'b1;
    end
    ing_valid = dma_busy;
    if (dma_busy && ing_ready && rst_core_n) begin
      take_beat(dma_beats[0], dma_items[0]);
      void'(dma_beats.pop_front());
      void'(dma_items.pop_front());
      dma_busy = 1'b0;
    end
    check_drained();
  endfunction

  always @(negedge clk_core)
    if (!finished)
      core_step();

  // Register port monitor

  always @(negedge clk_reg) begin
    bit quiet;
    if (!finished) begin
      if (!rst_reg_n && reg_low_edges >= 5)
        reg_reset_seen = 1'b1;
      quiet = (!rst_reg_n && reg_low_edges >= 5) || (rst_reg_n && reg_high_edges <= 2 && reg_reset_seen);
      if (reg_reset_seen) begin
        if (quiet && reg_ack)
          fail("reg_ack high in reset");
        if (reg_ack && reg_ack_seen)
          fail("reg_ack high for more than one cycle");
        if (reg_ack && !reg_access_next && !quiet)
          fail("reg_ack without an access");
        if (reg_ack && reg_access_write && reg_rdata != 0)
          fail($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
        if (!reg_ack && reg_access_next && reg_strict)
          fail($sformatf("no reg_ack in the cycle after an access to %h", reg_addr));
      end
      reg_ack_seen = reg_ack;
      reg_access_next = reg_req && !reg_ack && rst_reg_n;
      reg_access_write = reg_we;
      reg_strict = rst_reg_n && reg_high_edges >= 5;
    end
  end

  // Register accesses

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    while (reg_busy)
      @(negedge clk_reg);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 40);
    if (!reg_ack)
      fail($sformatf("no reg_ack for an access to %h", address));
    read_data = reg_rdata;
    reg_sample_time = $realtime - reg_period / 2.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address[11:2] >= ADDR_PATTERN0[11:2] && address[11:2] <= ADDR_PATTERN_CONFIG[11:2])
      shadow[address[11:2] - ADDR_PATTERN0[11:2]] = data;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, wanted));
  endtask

  // Pattern sets

  // Write the registers of a set that differ from the shadow set
  task automatic write_set(int set_index);
    for (int register = 0; register < 5; register++)
      if (shadow[register] != set_word(set_index, register))
        reg_write(ADDR_PATTERN0 + 4 * register, set_word(set_index, register));
  endtask

  function automatic bit shadow_valid();
    return shadow[4][4:0] >= 1 && shadow[4][4:0] <= 16 && shadow[4][9:8] != 3;
  endfunction

  // Commit the shadow set as set_index; an invalid set only raises ERR_CONFIG
  task automatic commit(int set_index);
    reg_write(ADDR_COMMIT, 32'h1);
    if (!shadow_valid()) begin
      errors_expected |= ERR_CONFIG;
      return;
    end
    generation = generation == 255 ? 1 : generation + 1;
    commit_set[commit_count] = set_index;
    commit_generation[commit_count] = generation;
    commit_time[commit_count] = reg_sample_time;
    commit_count++;
    reg_has_commit = 1'b1;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Program a set right after a reset and wait until the core holds it
  task automatic program_first_set(int set_index);
    logic [31:0] status;
    int polls;
    for (int register = 0; register < 5; register++)
      reg_write(ADDR_PATTERN0 + 4 * register, set_word(set_index, register));
    commit(set_index);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[1] && polls < 400);
    if (!status[1])
      fail("STATUS never showed APPLIED after the first commit");
    floor_position = commit_count - 1;
    config_known = 1'b1;
  endtask

  // Send probe pages until the core reports the committed generation
  task automatic confirm_applied();
    logic [31:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      send_item(probe_item);
      wait_idle(20000);
      #200;
      read_status(status);
      if (status[31:24] == generation && !status[0]) begin
        floor_position = commit_count - 1;
        return;
      end
    end
    fail($sformatf("committed generation %0d never applied (STATUS %h)", generation, status));
  endtask

  // Poll STATUS while no page runs, so the last commit can't have reached a page
  task automatic check_pending_held(int polls, logic [7:0] applied_generation, string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      if (!status[0] || status[23:16] != 8'(generation) || status[31:24] != applied_generation)
        fail($sformatf("%s: STATUS %h with no page since the commit of generation %0d, applied generation %0d",
                       what, status, generation, applied_generation));
    end
  endtask

  task automatic apply_set(int set_index);
    logic [31:0] status;
    #200;
    read_status(status);
    write_set(set_index);
    // Skip the generation that the core already reports, so that it can't be taken for the new one
    if ((generation == 255 ? 1 : generation + 1) == status[31:24])
      commit(set_index);
    commit(set_index);
    confirm_applied();
  endtask

  // Traffic

  task automatic send_item(int item);
    for (int k = 0; k < item_beat_count(item); k++) begin
      dma_beats.push_back(item_beat_start(item) + k);
      dma_items.push_back(item);
    end
  endtask

  task automatic send_tag(int tag);
    for (int item = 0; item < item_count; item++)
      if (item_tag(item) == tag)
        send_item(item);
  endtask

  function automatic int first_item(int tag);
    for (int item = 0; item < item_count; item++)
      if (item_tag(item) == tag)
        return item;
    return -1;
  endfunction

  function automatic bit engine_idle();
    return dma_beats.size() == 0 && !dma_busy && mf_head == page_tail && xs_head == page_tail;
  endfunction

  task automatic wait_idle(int cycles);
    int waited;
    waited = 0;
    while (!engine_idle() && waited < cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (!engine_idle())
      fail($sformatf("engine not idle after %0d cycles: %0d beats to send, %0d flag pages and %0d xs pages outstanding",
                     cycles, dma_beats.size(), page_tail - mf_head, page_tail - xs_head));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic set_ready(int mode, int percent);
    mf_ready_mode = mode;
    xs_ready_mode = mode;
    mf_ready_percent = percent;
    xs_ready_percent = percent;
  endtask

  // Status and counters

  task automatic clear_counters_and_errors();
    #300;
    reg_write(ADDR_CONTROL, 32'h3);
    events_pages = 0;
    events_strings = 0;
    events_matches = 0;
    events_exact = 1'b1;
    errors_expected = 0;
    errors_exact = 1'b1;
  endtask

  task automatic check_counters(string what);
    #300;
    if (!events_exact) begin
      $display("%s: counters not compared, a reset lost events", what);
      return;
    end
    reg_expect(ADDR_PAGES, events_pages, {what, ", PAGES"});
    reg_expect(ADDR_STRINGS, events_strings, {what, ", STRINGS"});
    reg_expect(ADDR_MATCHES, events_matches, {what, ", MATCHES"});
    $display("%s: counters match, %0d pages, %0d strings, %0d matches", what, events_pages, events_strings,
             events_matches);
  endtask

  task automatic check_status(string what);
    logic [31:0] status;
    logic [31:0] wanted;
    #300;
    read_status(status);
    wanted = {8'(commit_generation[floor_position]), 8'(generation), 8'h0, 1'b0, 3'(errors_expected >> 4),
              2'b0, 1'b1, 1'b0};
    if (!reg_has_commit)
      wanted[23:16] = 0;
    if (!errors_exact)
      wanted[6:4] = status[6:4];
    if (status !== wanted)
      fail($sformatf("%s: STATUS %h, expected %h", what, status, wanted));
  endtask

  task automatic check_errors(int wanted, string what);
    logic [31:0] status;
    #300;
    read_status(status);
    if (status[6:4] != 3'(wanted >> 4))
      fail($sformatf("%s: STATUS errors %b, expected %b", what, status[6:4], 3'(wanted >> 4)));
  endtask

  task automatic clear_errors();
    reg_write(ADDR_CONTROL, 32'h2);
    errors_expected = 0;
  endtask

  // Resets

  task automatic reset_both_start();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #100;
    rst_reg_n = 1'b1;
    #(0.37 * (seed % 5));
    rst_core_n = 1'b1;
    reg_reset_state();
    wait_core(8);
    events_exact = 1'b1;
    errors_exact = 1'b1;
  endtask

  task automatic reg_reset_state();
    reg_has_commit = 1'b0;
    generation = 0;
    for (int register = 0; register < 5; register++)
      shadow[register] = 0;
    errors_expected = 0;
    events_pages = 0;
    events_strings = 0;
    events_matches = 0;
    events_exact = 1'b0;
  endtask

  // Pulse the core reset; restart items are offered while it is still low
  task automatic core_reset_pulse(real width, int restart_table, int restart_page);
    rst_core_n = 1'b0;
    #(width - 2.0);
    if (restart_table >= 0)
      send_item(restart_table);
    if (restart_page >= 0)
      send_item(restart_page);
    #2.0;
    rst_core_n = 1'b1;
  endtask

  // Pulse the register reset; a read of ID is offered while it is still low
  task automatic reg_reset_pulse(real width, bit access_after);
    rst_reg_n = 1'b0;
    #(width - 6.0);
    reg_reset_state();
    if (access_after) begin
      fork
        reg_read(ADDR_ID, early_read);
      join_none
    end
    #6.0;
    rst_reg_n = 1'b1;
    if (access_after) begin
      #1;
      wait (!reg_busy);
      if (early_read !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after the register reset gave %h", early_read));
      if (reg_high_edges > 5)
        fail($sformatf("access offered in the first cycle after the register reset acknowledged %0d edges after the pin rose",
                       reg_high_edges));
    end
    #1;
  endtask

  task automatic start_run(int first_set);
    reset_both_start();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    program_first_set(first_set);
    reg_expect(ADDR_STATUS, 32'h0001_0003, "STATUS after the first commit");
  endtask

  // Runs

  task automatic run_workload();
    longint first_read;
    longint last_load;
    longint code_units;
    int first_page;
    int last_page;
    real rate;
    start_run(0);
    $display("workload: table and %0d escape-free pages, both streams ready", item_count - 2);
    send_tag(1);
    first_page = page_tail;
    send_tag(2);
    wait_idle(40000);
    last_page = page_tail - 1;
    code_units = 0;
    for (int p = first_page + 0; p <= last_page; p++)
      code_units += item_code_units(pg_item[p]);
    first_read = pg_read[first_page];
    last_load = pg_last_load[last_page];
    for (int p = first_page + 1; p <= last_page; p++)
      if (pg_read_known[p] && pg_accept[p] + 10 > pg_read[p - 1] + item_groups(pg_item[p - 1]) + 1)
        $display("workload: ingest late for item %0d by %0d cycles", pg_item[p],
                 pg_accept[p] + 10 - (pg_read[p - 1] + item_groups(pg_item[p - 1]) + 1));
    if (!pg_read_known[first_page] || last_page < first_page) begin
      fail("workload: throughput not measured, the first page has no known read edge");
    end else begin
      rate = real'(code_units) / real'(last_load - first_read);
      $display("workload: %0d code bytes from read edge %0d to flag edge %0d", code_units, first_read, last_load);
      $display("FIGURE codes_per_cycle %0.3f", rate);
    end
    $display("FIGURE flag_latency_max_cycles %0d", latency_max);
    check_counters("workload");
    check_status("workload");
  endtask

  task automatic run_escapes();
    start_run(0);
    dma_gap_percent = 20;
    $display("escapes: pages with escapes inside strings and on word, group and read boundaries");
    send_tag(1);
    send_tag(2);
    wait_idle(30000);
    apply_set(1);
    $display("escapes: equality on strings that end with an escape");
    send_tag(3);
    wait_idle(10000);
    check_counters("escapes");
    check_status("escapes");
  endtask

  task automatic run_empties();
    int first;
    longint cycles;
    start_run(0);
    send_tag(1);
    wait_idle(2000);

    // Hold the flags back while the next page is taken
    $display("empties: one code and 20 trailing empty strings under backpressure");
    mf_ready_mode = READY_LOW;
    send_tag(2);
    wait_core(1500);
    mf_ready_mode = READY_ALWAYS;
    wait_idle(10000);

    $display("empties: runs of empty strings, pages of empty strings only");
    send_tag(3);
    wait_idle(20000);

    $display("empties: a page with a fifth of its strings empty");
    first = page_tail;
    send_tag(4);
    wait_idle(10000);
    if (pg_read_known[first]) begin
      cycles = pg_last_load[first] - 9 - pg_read[first] + 2;
      $display("codes per cycle on a page with 20%% empty strings: %0.3f (%0d code bytes in %0d cycles)",
               real'(item_code_units(pg_item[first])) / real'(cycles), item_code_units(pg_item[first]), cycles);
    end else begin
      fail("empties: page with empty strings was not timed");
    end
    check_counters("empties");
    check_status("empties");
  endtask

  task automatic run_modes();
    start_run(0);
    send_tag(1);
    for (int set_index = 0; set_index < set_count; set_index++) begin
      if (set_index > 0)
        apply_set(set_index);
      $display("modes: set %0d, mode %0d, length %0d", set_index, set_word(set_index, 4) >> 8,
               set_word(set_index, 4) & 31);
      send_tag(10 + set_index);
      wait_idle(10000);
    end
    check_counters("modes");
    check_status("modes");
  endtask

  task automatic run_stalls();
    start_run(0);
    send_tag(1);
    wait_idle(2000);

    $display("stalls: random ready on both streams");
    set_ready(READY_RANDOM, 55);
    dma_gap_percent = 10;
    send_tag(2);
    wait_idle(60000);

    $display("stalls: long stretches of mf_ready and xs_ready low in mid-page");
    set_ready(READY_ALWAYS, 100);
    dma_gap_percent = 0;
    send_tag(2);
    wait_core(1400);
    mf_ready_mode = READY_LOW;
    wait_core(500);
    mf_ready_mode = READY_ALWAYS;
    wait_core(300);
    xs_ready_mode = READY_LOW;
    wait_core(500);
    xs_ready_mode = READY_ALWAYS;
    wait_core(300);
    set_ready(READY_LOW, 0);
    wait_core(400);
    set_ready(READY_RANDOM, 10);
    wait_core(600);
    set_ready(READY_RANDOM, 90);
    wait_core(600);
    set_ready(READY_ALWAYS, 100);
    wait_idle(40000);

    // Hold the flags of several short pages in the output buffer
    $display("stalls: flags of short pages held back across page ends");
    mf_ready_mode = READY_LOW;
    for (int round = 0; round < 3; round++) begin
      send_item(probe_item);
      send_item(first_item(2) + 4);
      send_item(probe_item);
    end
    wait_core(900);
    mf_ready_mode = READY_ALWAYS;
    wait_idle(10000);

    $display("stalls: both streams ready after the stalls");
    send_tag(2);
    wait_idle(20000);
    check_counters("stalls");
    check_status("stalls");
  endtask

  task automatic run_reload();
    start_run(0);
    $display("reload: six tables, two of them ended by a page beat, each page half reused");
    for (int pass = 0; pass < 2; pass++) begin
      dma_gap_percent = pass * 15;
      send_tag(1);
      send_tag(2);
      send_tag(3);
      send_tag(4);
      send_tag(5);
      send_tag(6);
      send_tag(7);
      send_tag(8);
      for (int tag = 9; tag <= 14; tag++)
        send_tag(tag);
      if (pass == 1) begin
        send_tag(1);
        send_tag(2);
      end
      wait_idle(40000);
    end
    check_counters("reload");
    check_status("reload");
  endtask

  // Commit timing checks

  task automatic wait_until(real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic int lowest_candidate(int p);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (pg_candidates[p][bit_index])
        return pg_floor[p] + bit_index;
    return -1;
  endfunction

  function automatic bit candidate_generation(int p, logic [7:0] wanted);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (pg_candidates[p][bit_index] && 8'(commit_generation[pg_floor[p] + bit_index]) == wanted)
        return 1'b1;
    return 1'b0;
  endfunction

  // Commit five sets while page A decodes and page B waits behind it
  // The last commit lands lead ns before B is due to start, so that B can
  // start between two deliveries of the same set.
  task automatic commit_burst(int round, int page_a, int page_b, int burst_set, int last_set, real last_gap,
                              real lead, real shift, output bit applied_last);
    real offsets [5] = '{0.0, 50.0, 90.0, 115.0, 115.0 + last_gap};
    real read_times [64];
    logic [31:0] read_values [64];
    logic [31:0] status;
    logic [7:0] last_generation;
    int read_count;
    int first_page;
    int b_record;
    int used;
    real b_due;
    real first_commit;
    real b_start;
    string problem;
    applied_last = 1'b0;
    write_set(burst_set);
    first_page = page_tail;
    send_item(page_a);
    send_item(page_b);
    wait (page_tail > first_page);
    b_record = first_page + 1;
    b_due = pg_accept_time[first_page] + core_period * (10 + item_groups(page_a) + 1);
    first_commit = b_due - lead - offsets[4] - 4.0 * shift;

    // Write the last set in the gap before its commit
    for (int k = 0; k < 5; k++) begin
      if (k == 4)
        write_set(last_set);
      wait_until(first_commit + offsets[k] + shift * k);
      commit(k == 4 ? last_set : burst_set);
    end
    last_generation = 8'(generation);

    // Read STATUS back to back until B has run for 260 ns
    read_count = 0;
    while (read_count < 64) begin
      read_status(status);
      read_times[read_count] = reg_sample_time;
      read_values[read_count] = status;
      read_count++;
      if (page_tail > b_record && pg_start_time[b_record] >= 0.0 && $realtime > pg_start_time[b_record] + 260.0)
        break;
    end
    wait_idle(5000);
    if (page_tail <= b_record || pg_start_time[b_record] < 0.0) begin
      fail($sformatf("commit burst %0d: no start time for page B", round));
      return;
    end
    b_start = pg_start_time[b_record];
    if (read_times[read_count - 1] < b_start + 150.0) begin
      fail($sformatf("commit burst %0d: STATUS polled only until %0.3f ns, page B started at %0.3f ns", round,
                     read_times[read_count - 1], b_start));
      return;
    end

    // Tell from B's flags whether it applied the last set
    used = lowest_candidate(b_record);
    if (used < 0)
      return;
    applied_last = used == commit_count - 1;
    if (!applied_last && pg_candidates[b_record][commit_count - 1 - pg_floor[b_record]])
      fail($sformatf("commit burst %0d: page B's flags do not tell set %0d from set %0d", round, last_set,
                     commit_set[used]));

    problem = "";
    for (int k = 0; k < read_count && problem == ""; k++) begin
      status = read_values[k];
      if (read_times[k] < b_start)
        continue;
      if (status[0] && status[31:24] == status[23:16])
        problem = "PENDING set with the committed generation reported applied";
      else if (read_times[k] >= b_start + 150.0 && applied_last &&
               (status[0] || status[31:24] != last_generation || status[23:16] != last_generation))
        problem = $sformatf("page B applied generation %0d, PENDING not clear 150 ns after its start",
                            last_generation);
      else if (read_times[k] >= b_start + 150.0 && !applied_last &&
               (!status[0] || status[23:16] != last_generation || !candidate_generation(b_record, status[31:24])))
        problem = $sformatf("page B applied set %0d before generation %0d arrived", commit_set[used], last_generation);
      if (problem != "")
        fail($sformatf("commit burst %0d: STATUS %h read at %0.3f ns, %0.1f ns after page B started at %0.3f ns (commits from %0.3f to %0.3f ns): %s",
                       round, status, read_times[k], read_times[k] - b_start, b_start,
                       commit_time[commit_count - 5], commit_time[commit_count - 1], problem));
    end
  endtask

  // Commit seven times into a page and read the applied generation after it
  task automatic commits_into_page(int trial, int first_set, int second_set, int page_one, int page_two);
    logic [31:0] status;
    int second_position;
    int record;
    int used;
    real start;
    real first_commit;

    // Apply the first set, then commit the second 150 ns before its page
    write_set(first_set);
    commit(first_set);
    #150;
    send_item(page_one);
    wait_idle(5000);
    write_set(second_set);
    commit(second_set);
    second_position = commit_count - 1;
    #150;
    record = page_tail;
    send_item(page_two);
    wait (page_tail > record);
    start = pg_accept_time[record] + core_period * 10;

    // Commit from 20 to 40 ns after the page starts, 50 ns apart
    first_commit = start + 20.0 + 0.1 * $urandom_range(120);
    for (int k = 0; k < 7; k++) begin
      wait_until(first_commit + 50.0 * k);
      commit(second_set);
    end
    wait_until(start + 400.0);
    read_status(status);
    wait_idle(5000);

    used = lowest_candidate(record);
    if (used >= 0 && used != second_position)
      fail($sformatf("commit trial %0d: page P2 (start %0.3f ns) applied set %0d of commit %0d, expected set %0d of commit %0d",
                     trial, pg_start_time[record], commit_set[used], used, second_set, second_position));
    if (status[31:24] != 8'(commit_generation[second_position]) || status[23:16] != 8'(generation) || !status[0])
      fail($sformatf("commit trial %0d: STATUS %h read at %0.3f ns, %0.1f ns after page P2 started (commits %0.3f to %0.3f ns), expected applied generation %0d, committed %0d, PENDING set",
                     trial, status, reg_sample_time, reg_sample_time - pg_start_time[record],
                     commit_time[second_position + 1], commit_time[commit_count - 1],
                     commit_generation[second_position], generation));
  endtask

  // Commit every 10 to 50 ns while pages decode back to back
  // Take a set committed 150 ns before a page starts as delivered, because
  // one configuration transfer is a four-phase handshake of about 50 ns.
  task automatic commits_while_pages_run(int pages);
    real read_times [8];
    logic [31:0] read_values [8];
    int first_page;
    int first_position;
    int next_read;
    int newest;
    int oldest;
    bit found;
    real next_commit;
    real start;
    real next_start;
    logic [31:0] status;
    first_page = page_tail;
    first_position = commit_count;
    for (int page = 0; page < pages; page++)
      send_item(first_item(2) + 4 + page);

    // Read STATUS 150 ns after each page starts, commit between the reads
    next_read = 0;
    next_commit = $realtime + 10.0;
    while (next_read < pages) begin
      if (page_tail > first_page + next_read && pg_start_time[first_page + next_read] >= 0.0 &&
          $realtime >= pg_start_time[first_page + next_read] + 150.0) begin
        read_status(status);
        read_times[next_read] = reg_sample_time;
        read_values[next_read] = status;
        next_read++;
      end else if ($realtime >= next_commit) begin
        commit(commit_set[commit_count - 1]);
        next_commit = $realtime + 2.5 + 0.1 * $urandom_range(365);
      end else begin
        #1;
      end
      if (engine_idle() && next_read < pages && pg_start_time[first_page + next_read] < 0.0) begin
        fail($sformatf("commit stream: no start time for page %0d", next_read));
        return;
      end
    end
    wait_idle(5000);

    // Check each read against the commits before its page
    for (int page = 0; page < pages; page++) begin
      start = pg_start_time[first_page + page];
      next_start = page + 1 < pages ? pg_start_time[first_page + page + 1] : 1.0e9;
      newest = first_position - 1;
      oldest = first_position - 1;
      for (int position = first_position; position < commit_count; position++) begin
        if (commit_time[position] < start)
          newest = position;
        if (commit_time[position] <= start - 150.0)
          oldest = position;
      end
      if (read_times[page] >= next_start) begin
        fail($sformatf("commit stream: STATUS read at %0.3f ns, after page %0d started at %0.3f ns", read_times[page],
                       page + 1, next_start));
        continue;
      end
      found = 1'b0;
      for (int position = oldest; position <= newest; position++)
        if (8'(commit_generation[position]) == read_values[page][31:24])
          found = 1'b1;
      if (!found)
        fail($sformatf("commit stream: STATUS %h read at %0.3f ns, %0.1f ns after page %0d started, expected an applied generation from %0d to %0d",
                       read_values[page], read_times[page], read_times[page] - start, page,
                       commit_generation[oldest], commit_generation[newest]));
    end
    $display("commit: %0d commits over %0d pages, applied generations %0d to %0d read 150 ns into each page",
             commit_count - first_position, pages, read_values[0][31:24], read_values[pages - 1][31:24]);
  endtask

  task automatic run_commit();
    string used;
    int first_page;
    start_run(0);
    send_tag(1);
    wait_idle(2000);
    $display("commit: new sets committed while pages run");
    pages_base = pages_done;
    first_page = page_tail;
    fork
      begin
        wait (pages_done >= pages_base + 1);
        write_set(1);
        wait (pages_done >= pages_base + 2);
        #(real'($urandom_range(400)));
        commit(1);
        wait (pages_done >= pages_base + 6);
        #(real'($urandom_range(300)));
        write_set(2);
        commit(2);
        write_set(3);
        commit(3);
      end
    join_none
    send_tag(2);
    wait_idle(40000);
    wait (reg_busy == 1'b0);
    used = "";
    for (int p = first_page; p < page_tail; p++)
      used = {used, $sformatf(" %0d", pg_set_used[p])};
    $display("commit: sets used by the pages, in order:%s", used);
    #400;
    if (commit_set[floor_position] != 3)
      $display("commit: last page used set %0d; confirming set 3", commit_set[floor_position]);
    confirm_applied();
    $display("commit: pages after the set was applied");
    send_item(first_item(2));
    wait_idle(5000);

    // Poll STATUS while new sets meet running pages
    // No register reset and fewer than 255 commits precede this, so a
    // generation that the core reports can only be that of the committed set.
    $display("commit: STATUS polled while new sets reach running pages");
    for (int round = 0; round < 6; round++) begin
      logic [31:0] status;
      int contradictions;
      logic [31:0] first_seen;
      for (int page = 0; page < 3; page++)
        send_item(first_item(2) + 3 * (round % 3) + page);
      wait_core(100 + $urandom_range(300));
      write_set(round % 4);
      commit(round % 4);
      contradictions = 0;
      for (int poll = 0; poll < 30; poll++) begin
        read_status(status);
        if (status[0] && status[31:24] == status[23:16]) begin
          if (contradictions == 0)
            first_seen = status;
          contradictions++;
        end
      end
      if (contradictions != 0)
        fail($sformatf("commit: PENDING set while STATUS reports the committed generation %0d applied, in %0d of 30 reads (first STATUS %h)",
                       first_seen[23:16], contradictions, first_seen));
      wait_idle(40000);
    end
    confirm_applied();

    // Step the burst through the clk_reg cycle and the transfer timing
    // The last gap runs from 20 to 55 ns and each commit moves by a fraction
    // of a clk_reg period, so the last commit meets the start of a
    // configuration send in several rounds.
    $display("commit: bursts of five commits that end as a waiting page starts");
    begin
      int applied_count;
      bit applied_last;
      applied_count = 0;
      for (int round = 0; round < 64; round++) begin
        real lead;
        real shift;
        lead = 15.0 + 55.0 * (0.381966 * round - $floor(0.381966 * round));
        shift = reg_period * (0.618034 * round - $floor(0.618034 * round));
        commit_burst(round, first_item(2) + (round % 3 == 0 ? 2 : round % 3 == 1 ? 7 : 8), first_item(2) + round % 12,
                     0, round % 2 == 0 ? 1 : 3, 20.0 + 5.0 * (round % 8), lead, shift, applied_last);
        if (applied_last)
          applied_count++;
      end
      $display("commit: page B applied the burst's last set in %0d of 64 bursts", applied_count);
    end
    confirm_applied();

    // Commit into a page that has just taken its set
    $display("commit: seven commits from 20 ns into a page, applied generation read 400 ns into it");
    for (int trial = 0; trial < 8; trial++)
      commits_into_page(trial, trial % 2 == 0 ? 1 : 3, trial % 2 == 0 ? 3 : 1, first_item(2) + trial % 4,
                        first_item(2) + 4 + trial % 8);
    commits_while_pages_run(6);
    confirm_applied();

    // Wrap the generation back to the one that the core reports
    $display("commit: 255 commits with no page between them");
    begin
      logic [31:0] status;
      #200;
      read_status(status);
      write_set(1);
      for (int round = 0; round < 255; round++)
        commit(1);
      $display("commit: generation %0d after the wrap, core reports %0d", generation, status[31:24]);
      if (generation != status[31:24])
        fail($sformatf("commit: generation %0d after 255 commits, expected %0d", generation, status[31:24]));
      check_pending_held(12, status[31:24], "commit after the wrap");
    end
    confirm_applied();
    send_item(first_item(2) + 1);
    wait_idle(5000);
    check_counters("commit");
    check_status("commit");
  endtask

  // Final phase after resets: counters and errors are exact again
  task automatic final_phase(string what, int set_index);
    int table_item;
    table_item = first_item(1);
    wait_idle(20000);
    clear_counters_and_errors();
    if (core_table != table_item)
      send_item(table_item);
    apply_set(set_index);
    send_tag(2);
    wait_idle(20000);
    check_counters(what);
    check_status(what);
  endtask

  task automatic align_core(real phase);
    @(posedge clk_core);
    #(core_period * phase);
  endtask

  task automatic run_reset_core();
    int table_item;
    int page_item;
    table_item = first_item(1);
    page_item = first_item(2);
    start_run(0);
    send_tag(1);
    wait_idle(2000);

    $display("reset_core: reset in mid-traffic");
    set_ready(READY_RANDOM, 70);
    send_tag(2);
    send_tag(3);
    wait_core(300 + $urandom_range(200));
    align_core(0.1 * $urandom_range(9));
    core_reset_pulse(80.0, table_item, page_item);
    set_ready(READY_ALWAYS, 100);
    wait_idle(10000);

    // Each segment type: table, offsets, codes
    $display("reset_core: reset inside a table, an offsets and a codes segment");
    for (int segment = 0; segment < 3; segment++) begin
      if (segment == 0) begin
        send_tag(1);
      end else begin
        send_item(first_item(3) + segment - 1);
      end
      wait_core(40 + 10 * segment);
      core_reset_pulse(80.0, table_item, page_item);
      wait_idle(10000);
    end

    // Drain the pipeline behind a stalled flag stream, then reset in mid-string
    $display("reset_core: reset with the pipeline drained in mid-string");
    send_tag(3);
    wait_core(150);
    mf_ready_mode = READY_LOW;
    wait_core(400);
    core_reset_pulse(80.0, table_item, page_item);
    mf_ready_mode = READY_ALWAYS;
    wait_idle(10000);

    // Reset with groups in every stage of the code fetch, restart offered in the first cycle after
    $display("reset_core: reset in mid-page at successive cycles, column restarted at once");
    for (int step = 0; step < 8; step++) begin
      int pages_before;
      pages_before = page_tail;
      send_item(page_item);
      wait (page_tail > pages_before);
      wait_core(24 + step);
      align_core(0.1 * $urandom_range(9));
      core_reset_pulse(80.0, table_item, page_item);
      wait_idle(10000);
    end

    // Reset in each cycle of a configuration transfer
    $display("reset_core: reset in each cycle of a configuration transfer");
    for (int step = 0; step < 80; step++) begin
      write_set(1 + step % 2);
      commit(1 + step % 2);
      #(1.25 * step + 0.1 * $urandom_range(9));
      core_reset_pulse(80.0, first_item(4), first_item(5));
      wait_idle(10000);
    end

    // Reset from a random state, longer than the minimum
    $display("reset_core: resets of random length at random times");
    send_item(table_item);
    for (int round = 0; round < 8; round++) begin
      set_ready(READY_RANDOM, 60);
      send_tag(2);
      wait_core($urandom_range(600));
      core_reset_pulse(80.0 + $urandom_range(40), table_item, page_item);
      set_ready(READY_ALWAYS, 100);
      wait_idle(10000);
    end
    final_phase("reset_core", 0);
  endtask

  task automatic run_reset_reg();
    int table_item;
    table_item = first_item(1);
    start_run(0);
    send_tag(1);
    wait_idle(2000);

    // Traffic goes on through a register reset
    $display("reset_reg: reset in mid-traffic, access in the first cycle after it");
    send_tag(2);
    send_tag(3);
    wait_core(400);
    reg_reset_pulse(80.0, 1'b1);
    reg_expect(ADDR_PATTERN0, 0, "PATTERN0 after register reset");
    reg_expect(ADDR_PATTERN_CONFIG, 0, "PATTERN_CONFIG after register reset");
    wait_idle(20000);
    #300;
    begin
      logic [31:0] status;
      read_status(status);
      if (status[23:16] != 0 || status[0] || status[6:4] != 0 || !status[1])
        fail($sformatf("STATUS %h after a register reset with the core holding a set", status));
    end

    // Reset in each cycle of a configuration transfer
    $display("reset_reg: reset in each cycle of a configuration transfer");
    for (int step = 0; step < 80; step++) begin
      write_set(1 + step % 2);
      commit(1 + step % 2);
      #(1.25 * step + 0.1 * $urandom_range(9));
      reg_reset_pulse(80.0, step % 3 == 0);
      send_item(first_item(2));
      wait_idle(10000);
    end

    // Reset while a second commit waits for the first one's transfer
    // Sets 1 and 3 differ only in PATTERN_CONFIG, so the second commit is
    // at most one register write behind the first.
    $display("reset_reg: reset while a second commit waits for the crossing, then a page with no commit");
    for (int step = 0; step < 32; step++) begin
      logic [31:0] status;
      int first_set;
      int second_set;
      int first_position;
      int record;
      first_set = step % 2 == 0 ? 1 : 3;
      second_set = step % 4 < 2 ? first_set : 4 - first_set;
      write_set(first_set);
      commit(first_set);
      write_set(second_set);
      commit(second_set);
      first_position = commit_count - 2;
      #(1.25 * step + 0.1 * $urandom_range(9));
      reg_reset_pulse(80.0, step % 3 == 0);

      // Check the page and the applied generation against the two commits
      floor_position = first_position;
      record = page_tail;
      send_item(first_item(2) + step % 3);
      wait_idle(10000);
      #300;
      read_status(status);
      if (page_tail <= record || !candidate_generation(record, status[31:24]))
        fail($sformatf("reset_reg: STATUS %h after a reset %0.2f ns behind two commits, expected applied generation %0d or %0d matching the page's flags",
                       status, 1.25 * step, commit_generation[first_position], commit_generation[first_position + 1]));
    end

    // Drain the pipeline behind a stalled flag stream, then reset in mid-string
    $display("reset_reg: reset with the pipeline drained in mid-string");
    send_tag(3);
    wait_core(150);
    mf_ready_mode = READY_LOW;
    wait_core(400);
    reg_reset_pulse(80.0, 1'b1);
    mf_ready_mode = READY_ALWAYS;
    wait_idle(10000);

    // Commit the generation that the core still reports, at each phase of the status transfers
    $display("reset_reg: commits that repeat the core's generation after a register reset");
    for (int step = 0; step < 12; step++) begin
      logic [31:0] status;
      reg_reset_pulse(80.0, 1'b0);
      #(200.0 + 4.1 * step);
      read_status(status);
      write_set(step % 2);
      commit(step % 2);
      if (step > 0 && status[31:24] != 8'(generation))
        fail($sformatf("reset_reg: core reports generation %0d before the commit of %0d", status[31:24], generation));
      check_pending_held(12, status[31:24], "reset_reg, repeated generation");
      confirm_applied();
      send_item(first_item(2) + step % 3);
      wait_idle(10000);
    end

    // Reset during status transfers with traffic running
    $display("reset_reg: resets at random times during traffic");
    for (int round = 0; round < 12; round++) begin
      set_ready(READY_RANDOM, 70);
      send_tag(2);
      wait_core($urandom_range(500));
      reg_reset_pulse(80.0 + $urandom_range(30), 1'b0);
      set_ready(READY_ALWAYS, 100);
      wait_idle(10000);
    end
    final_phase("reset_reg", 0);
  endtask

  task automatic run_reset_both();
    int table_item;
    int page_item;
    table_item = first_item(1);
    page_item = first_item(2);
    start_run(0);
    send_tag(1);
    wait_idle(2000);

    $display("reset_both: both resets from random states");
    for (int round = 0; round < 16; round++) begin
      set_ready(READY_RANDOM, 60);
      send_tag(2);
      if (round % 2 == 1) begin
        write_set(round % 3);
        commit(round % 3);
      end
      wait_core($urandom_range(500));
      core_start = 0.1 * $urandom_range(400);
      reg_start = 0.1 * $urandom_range(400);
      core_width = 80.0 + (round % 2) * $urandom_range(20);
      reg_early_access = round % 2 == 0;
      fork
        begin
          #(core_start);
          core_reset_pulse(core_width, -1, -1);
        end
        begin
          #(reg_start);
          reg_reset_pulse(80.0, reg_early_access);
        end
      join
      floor_position = commit_count;
      set_ready(READY_ALWAYS, 100);

      // The core holds no set after both resets, so the column restarts after a commit
      send_item(table_item);
      send_item(page_item);
      write_set(round % 3);
      commit(round % 3);
      wait_idle(20000);
    end

    $display("reset_both: both resets with the pipeline drained in mid-string");
    send_item(table_item);
    send_tag(3);
    wait_core(150);
    mf_ready_mode = READY_LOW;
    wait_core(400);
    restart_table = table_item;
    restart_page = page_item;
    fork
      core_reset_pulse(80.0, restart_table, restart_page);
      reg_reset_pulse(80.0, 1'b0);
    join
    mf_ready_mode = READY_ALWAYS;
    floor_position = commit_count;
    write_set(1);
    commit(1);
    wait_idle(20000);

    // The restarted page must wait for the first commit after the resets
    $display("reset_both: both resets together at the minimum length, commit after the restart");
    send_item(table_item);
    send_tag(2);
    wait_core(200);
    restart_table = first_item(4);
    restart_page = first_item(5);
    fork
      core_reset_pulse(80.0, restart_table, restart_page);
      reg_reset_pulse(80.0, 1'b1);
    join
    floor_position = commit_count;
    wait_core(500);
    write_set(0);
    commit(0);
    wait_idle(20000);
    final_phase("reset_both", 0);
  endtask

  task automatic run_bad_input();
    logic [31:0] data;
    logic [31:0] data_next;
    logic [11:0] unmapped [7] = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'hFFC};
    reset_both_start();

    // Register map
    $display("bad_input: register map");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1 and 0 set");
    for (int register = 0; register < 4; register++)
      reg_write(ADDR_PATTERN0 + 4 * register, 32'h0101_0101 * (register + 3) ^ 32'h8040_2010);
    reg_write(ADDR_PATTERN_CONFIG, 32'h0000_020F);
    for (int register = 0; register < 4; register++)
      reg_expect(ADDR_PATTERN0 + 4 * register, 32'h0101_0101 * (register + 3) ^ 32'h8040_2010, "PATTERN read back");
    reg_expect(ADDR_PATTERN_CONFIG, 32'h0000_020F, "PATTERN_CONFIG read back");
    reg_write(ADDR_PATTERN0 | 12'h2, 32'h1234_5678);
    reg_expect(ADDR_PATTERN0 | 12'h1, 32'h1234_5678, "PATTERN0 through address bits 1 and 0");
    reg_expect(ADDR_CONTROL, 0, "CONTROL");
    reg_expect(ADDR_COMMIT, 0, "COMMIT");
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 0, "address outside the map");
    end
    reg_expect(ADDR_PATTERN0 + 4, 32'h0101_0101 * 4 ^ 32'h8040_2010, "PATTERN1 after writes outside the map");
    reg_expect(ADDR_STATUS, 0, "STATUS after writes outside the map");

    // Two reads back to back, with reg_req held through the acknowledge
    @(negedge clk_reg);
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    do @(negedge clk_reg); while (!reg_ack);
    data = reg_rdata;
    reg_addr = ADDR_PATTERN_CONFIG;
    @(negedge clk_reg);
    if (reg_ack)
      fail("reg_ack high in the cycle after an acknowledge with reg_req held");
    do @(negedge clk_reg); while (!reg_ack);
    data_next = reg_rdata;
    reg_req = 1'b0;
    reg_busy = 1'b0;
    if (data !== ID_VALUE || data_next !== 32'h0000_020F)
      fail($sformatf("back-to-back reads gave %h and %h", data, data_next));

    program_first_set(0);
    send_tag(1);
    send_tag(2);
    wait_idle(5000);
    check_errors(0, "good page");
    check_counters("bad_input, good page");

    // Invalid commits
    $display("bad_input: commits with a bad length or mode");
    for (int set_index = 1; set_index < 4; set_index++) begin
      write_set(set_index);
      commit(set_index);
      check_errors(ERR_CONFIG, "invalid commit");
      reg_expect(ADDR_STATUS, {8'(generation), 8'(generation), 8'h0, 8'h42}, "STATUS after an invalid commit");
      clear_errors();
      check_errors(0, "after clearing ERR_CONFIG");
    end
    send_tag(2);
    wait_idle(5000);

    // Bad end offsets, then a good page
    $display("bad_input: bad end offsets");
    send_tag(3);
    wait_idle(5000);
    check_errors(ERR_END, "bad ends");
    send_tag(2);
    wait_idle(5000);
    check_errors(ERR_END, "ERR_END after a good page");
    clear_errors();
    check_errors(0, "after clearing ERR_END");

    // Send bad, empty and boundary ends at each place of the last word of four ends
    $display("bad_input: ends at each place of a page's last four-end word");
    send_tag(10);
    wait_idle(10000);
    check_errors(ERR_END, "ends in the last word");
    send_tag(2);
    wait_idle(5000);
    clear_errors();
    check_errors(0, "after clearing ERR_END");

    // Beats that are dropped
    for (int tag = 4; tag <= 8; tag++) begin
      $display("bad_input: dropped beats, case %0d", tag - 3);
      send_tag(tag);
      wait_idle(5000);
      check_errors(ERR_FORMAT, "dropped beat");
      send_tag(2);
      wait_idle(5000);
      check_errors(ERR_FORMAT, "ERR_FORMAT after a good page");
      clear_errors();
      check_errors(0, "after clearing ERR_FORMAT");
    end

    // Send 131 offsets beats for 1024 strings, each page with a good page right behind
    for (int tag = 13; tag <= 16; tag++) begin
      case (tag)
        13: $display("bad_input: 1024 strings, three offsets beats past the limit behind the 128th");
        14: $display("bad_input: 1024 strings, three offsets beats past the limit between codes beats");
        15: $display("bad_input: 1024 strings, 129th offsets beat paired with the 128th, a codes beat behind");
        default: $display("bad_input: 1024 strings, three offsets beats past the limit after the codes segment");
      endcase
      send_tag(tag);
      send_tag(2);
      wait_idle(10000);
      check_errors(ERR_FORMAT, "offsets beats past the limit");
      clear_errors();
      check_errors(0, "after clearing ERR_FORMAT");
    end

    // Drop beats right behind two offsets beats while a full codes segment is open
    for (int tag = 11; tag <= 12; tag++) begin
      if (tag == 11)
        $display("bad_input: full page, 257th codes beat behind two offsets beats");
      else
        $display("bad_input: full page, beat of kind 3 behind two offsets beats, then a 257th codes beat");
      send_tag(tag);
      wait_idle(10000);
      check_errors(ERR_FORMAT, "beat dropped behind offsets");
      send_tag(2);
      wait_idle(5000);
    end

    // Keep the sticky errors through writes other than CONTROL bit 1
    $display("bad_input: sticky errors through other writes");
    #300;
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_write(ADDR_PATTERN0 + 12, 32'hFFFF_FFFF);
    reg_expect(ADDR_PATTERN0 + 12, 32'hFFFF_FFFF, "PATTERN3");
    check_errors(ERR_FORMAT, "after writes that must not clear errors");
    events_pages = 0;
    events_strings = 0;
    events_matches = 0;
    clear_errors();
    check_errors(0, "after clearing ERR_FORMAT");
    send_tag(9);
    wait_idle(5000);
    check_counters("bad_input");
    reg_write(ADDR_CONTROL, 32'h1);
    events_pages = 0;
    events_strings = 0;
    events_matches = 0;
    check_counters("bad_input, after clearing");
    check_status("bad_input");
  endtask

  // Main

  initial begin
    string path;
    string file_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    for (int register = 0; register < 5; register++)
      shadow[register] = 0;
    for (int position = 0; position < MAX_COMMITS; position++) begin
      commit_set[position] = 0;
      commit_generation[position] = 0;
    end

    case (test_name)
      "reset_core", "reset_reg", "reset_both": file_name = "resets";
      default: file_name = test_name;
    endcase
    path = {"tests/cases/", file_name, ".hex"};
    for (int address = 0; address < 16; address++)
      case_mem[address] = '0;
    $readmemh(path, case_mem);
    item_count = field(0, 0, 32);
    set_count = field(1, 0, 32);
    set_base = field(2, 0, 32);
    item_base = field(3, 0, 32);
    probe_item = field(8, 0, 32);
    $display("%s: %0d items and %0d pattern sets from %s, clk_core period %0.4f ns, seed %0d", test_name,
             item_count, set_count, path, core_period, seed);
    if (item_count == 0 || field(7, 0, 32) != LANES) begin
      $display("%s: no usable case file", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    case (test_name)
      "workload": run_workload();
      "escapes": run_escapes();
      "empties": run_empties();
      "modes": run_modes();
      "stalls": run_stalls();
      "reload": run_reload();
      "commit": run_commit();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "bad_input": run_bad_input();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

endmodule
