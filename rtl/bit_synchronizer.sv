// Bit synchronizer

module bit_synchronizer (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [2:0] stages;

  // Shift the foreign level through three flops
  always_ff @(posedge clk) begin
    if (rst) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], d};
    end
  end

  assign q = stages[2];

endmodule
