// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stages;

  // Sample the pin through three plain flops
  // These flops have no reset of their own, because no ASAP7 scan flop has an
  // asynchronous one. A low pin fills the chain with zeros within three edges.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_pin};
  end

  // Bypass the chain in test mode so the tester controls reset directly
  assign rst = test_mode ? ~rst_n_pin : ~stages[2];

endmodule
