// Scan shift testbench

`timescale 1ns/10ps

module fsst_engine_scan_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 64;
  localparam int SNAPSHOTS = 16;
  localparam real QUARTER_NS = 2.5;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [127:0] ing_data = '0;
  logic [1:0]   ing_kind = '0;
  logic         ing_last = 1'b0;
  logic         mf_valid;
  logic         mf_ready = 1'b0;
  logic [63:0]  mf_data;
  logic [6:0]   mf_count;
  logic         mf_page_end;
  logic         xs_valid;
  logic         xs_ready = 1'b0;
  logic [255:0] xs_data;
  logic [31:0]  xs_keep;
  logic [31:0]  xs_end;
  logic         xs_page_end;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  fsst_engine dut (.*);

  int                    length [CHAINS];
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int                    longest;
  int                    pattern_length;
  int                    cycles;
  int                    seed;
  int                    first_seed;
  int                    failures;
  int                    stage_failures [CHAINS];
  int                    reported;

  // Take one sample and drive the next bit
  task automatic step(input int chain, input int cycle);
    observed[chain][cycle] = scan_out[chain];
    scan_in[chain] = pattern[chain][cycle];
  endtask

  // Test the pattern at one delay and polarity
  function automatic bit found_at(input int chain, input int delay, input bit inverted);
    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      if (observed[chain][bit_index + delay] !== (pattern[chain][bit_index] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare one flop with the bit it should hold
  // The stage at position p, counted from zero at scan_in, holds the bit
  // driven p + 1 edges ago, inverted p + 1 times.
  task automatic check_stage(input int cycle, input int chain, input int position,
                             input logic value, input string name);
    logic expected;
    if (cycle - 1 - position < 0) begin
      return;
    end
    expected = pattern[chain][cycle - 1 - position] ^ ((position + 1) % 2);
    if (value !== expected) begin
      stage_failures[chain]++;
      reported++;
      if (reported <= 10) begin
        $display("scan-sim: chain %0d stage %0d (%s) holds %b after %0d edges, %b expected",
                 chain, position, name, value, cycle, expected);
      end
    end
  endtask

  // Check every listed stage
  task automatic check_stages(input int cycle);
`include "chain_stages.svh"
  endtask

  initial begin
    // Read the listed chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int listed;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), listed) || listed < 1) begin
        $fatal(1, "scan-sim: no length given for chain %0d", chain);
      end
      length[chain] = listed;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;

    // Size the pattern beyond the longest chain
    // The margin lets a chain up to MARGIN stages longer than listed still be
    // found and reported with its real length.
    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan-sim: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
    end

    // Draw a different pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // Shift both clocks at 100 MHz
    // clk_reg runs a quarter period behind clk_core, so a clk_reg stage fed
    // from a clk_core stage would take the new value and show up as a lost
    // stage.
    $display("scan-sim: shifting %0d bits through chains of up to %0d stages, %0d cycles, seed %0d",
             pattern_length, longest, cycles, first_seed);
    $fflush();
    reported = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1'b0;
      if (cycle >= longest && cycle < longest + SNAPSHOTS) begin
        check_stages(cycle);
      end
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        step(chain, cycle);
      end
      #(QUARTER_NS);
      clk_reg = 1'b0;
      step(CORE_CHAINS, cycle);
      #(QUARTER_NS);
      clk_core = 1'b1;
      #(QUARTER_NS);
      clk_reg = 1'b1;
      #(QUARTER_NS);
      if ((cycle + 1) % 500 == 0) begin
        $display("scan-sim: %0d of %0d cycles, %0d ns", cycle + 1, cycles, $time);
        $fflush();
      end
    end

    // Find each chain's delay and polarity
    // Every stage inverts, so an odd chain returns the pattern inverted.
    failures = 0;
    $display("scan-sim: chain  listed  measured  inverted  expected  stage errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      bit inverted;
      bit expected;
      string verdict;
      measured = -1;
      inverted = 1'b0;
      expected = length[chain] % 2;
      for (int delay = 0; delay + pattern_length <= cycles && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          if (found_at(chain, delay, polarity[0])) begin
            measured = delay;
            inverted = polarity[0];
          end
        end
      end
      verdict = "ok";
      if (measured != length[chain] || inverted != expected || stage_failures[chain] != 0) begin
        verdict = "FAIL";
        failures++;
      end
      if (measured < 0) begin
        $display("scan-sim: %5d  %6d  %8s  %8s  %8s  %12d  %s, pattern not seen at scan_out[%0d]",
                 chain, length[chain], "none", "-", expected ? "yes" : "no",
                 stage_failures[chain], verdict, chain);
      end else begin
        $display("scan-sim: %5d  %6d  %8d  %8s  %8s  %12d  %s", chain, length[chain], measured,
                 inverted ? "yes" : "no", expected ? "yes" : "no", stage_failures[chain], verdict);
      end
    end

    if (failures == 0) begin
      $display("scan-sim: PASS, all %0d chains", CHAINS);
    end else begin
      $display("scan-sim: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan chain mismatch");
    end
    $finish;
  end

endmodule
