// Clock gate cell for simulation

// Map the LVT clock gate onto the kit's RVT model, which has the same function
`timescale 1ns/10ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );
endmodule
