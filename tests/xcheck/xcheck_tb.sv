// Reset check of the control outputs

`timescale 1ps/1ps

module fsst_engine_xcheck_tb;

  localparam int CORE_HALF_PERIOD_PS = 417;
  localparam int REG_HALF_PERIOD_PS = 2500;
  localparam int RESET_PS = 80000;
  localparam int RELEASE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  int unknowns = 0;

  always #(CORE_HALF_PERIOD_PS) clk_core = ~clk_core;
  always #(REG_HALF_PERIOD_PS) clk_reg = ~clk_reg;

  fsst_engine dut (.*);

  // Count samples with an unknown control output
  task automatic check_outputs(input string when);
    logic [13:0] controls;
    controls = {ing_ready, mf_valid, xs_valid, reg_ack, mf_page_end, xs_page_end, mf_count};
    if ($isunknown(controls)) begin
      unknowns++;
    end

    // Print the first few samples only
    if ($isunknown(controls) && unknowns <= 10) begin
      $display("xcheck: unknown control output %s at %0t ps: ing_ready=%b mf_valid=%b xs_valid=%b reg_ack=%b mf_page_end=%b xs_page_end=%b mf_count=%b",
               when, $time, ing_ready, mf_valid, xs_valid, reg_ack, mf_page_end, xs_page_end, mf_count);
    end
  endtask

  initial begin
    $display("xcheck: holding rst_core_n and rst_reg_n low for %0d ps", RESET_PS);
    #(RESET_PS);
    check_outputs("at the end of reset");

    // Release both resets and keep every other input at 0
    $display("xcheck: releasing both resets, checking %0d core cycles", RELEASE_CYCLES);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (RELEASE_CYCLES) begin
      @(negedge clk_core);
      check_outputs("after reset");
    end

    if (unknowns == 0) begin
      $display("xcheck: PASS");
      $finish;
    end
    $display("xcheck: FAIL, %0d samples with an unknown control output", unknowns);
    $fatal(1, "unknown control outputs");
  end

endmodule
