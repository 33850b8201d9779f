// Page buffer

module page_buffer (
  input  logic         clk,

  input  logic         write,
  input  logic         write_half,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         read,
  input  logic         read_half,
  input  logic [7:0]   read_bank0_addr,
  input  logic [7:0]   read_bank1_addr,
  output logic [63:0]  read_bank0_data,
  output logic [63:0]  read_bank1_data
);

  logic [63:0] bank_data [2][2];

  // Place two interleaved banks in each half
  // Ownership keeps ingest and the code fetch on different halves, so a
  // write and a read never meet in one macro.
  for (genvar half = 0; half < 2; half++) begin : halves
    logic half_write;
    logic half_read;

    assign half_write = write && (write_half == 1'(half));
    assign half_read = read && (read_half == 1'(half));

    for (genvar bank = 0; bank < 2; bank++) begin : banks
      logic [7:0] read_addr;

      assign read_addr = (bank == 0) ? read_bank0_addr : read_bank1_addr;

      sram_256x64 memory (
        .clk   (clk),
        .ce    (half_write || half_read),
        .we    (half_write),
        .addr  (half_write ? write_addr : read_addr),
        .wdata (write_data[64*bank +: 64]),
        .rdata (bank_data[half][bank])
      );
    end
  end

  // Select the half that was read
  logic data_half;

  always_ff @(posedge clk) begin
    data_half <= read_half;
  end

  assign read_bank0_data = data_half ? bank_data[1][0] : bank_data[0][0];
  assign read_bank1_data = data_half ? bank_data[1][1] : bank_data[0][1];

endmodule
