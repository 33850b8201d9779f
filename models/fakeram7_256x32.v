// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] words [0:255];

  // Overwrite the word and return its old contents
  // A disabled cycle leaves the output unknown, as the macro's own model does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
