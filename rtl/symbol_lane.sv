// Symbol lane

module symbol_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        table_write,
  input  logic [7:0]  table_code,
  input  logic [63:0] table_symbol,
  input  logic        length_write,
  input  logic [5:0]  length_addr,
  input  logic [27:0] length_word,

  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic [7:0]  slot_byte,
  input  logic        slot_end,

  output logic [63:0] lane_bytes,
  output logic [3:0]  lane_count,
  output logic        lane_data,
  output logic        lane_end
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] SYMBOL = 2'd1;
  localparam logic [1:0] LITERAL = 2'd2;

  // Look up the symbol and its length word
  // The slot register drives the addresses; a table load only runs while
  // the decode pipeline is empty, so it never displaces a lookup.
  logic [63:0] symbol_word;
  logic [27:0] length_entries;

  sram_256x64 symbol_table (
    .clk   (clk),
    .ce    (table_write || slot_valid),
    .we    (table_write),
    .addr  (table_write ? table_code : slot_byte),
    .wdata (table_symbol),
    .rdata (symbol_word)
  );

  sram_64x28 length_table (
    .clk   (clk),
    .ce    (length_write || slot_valid),
    .we    (length_write),
    .addr  (length_write ? length_addr : slot_byte[7:2]),
    .wdata (length_word),
    .rdata (length_entries)
  );

  // Hold the slot beside the read
  logic       read_valid;
  logic [1:0] read_kind;
  logic [7:0] read_byte;
  logic       read_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_kind <= NONE;
      read_byte <= '0;
      read_end <= 1'b0;
    end else begin
      read_valid <= slot_valid;
      read_kind <= slot_kind;
      read_byte <= slot_byte;
      read_end <= slot_end;
    end
  end

  // Gate the lane register on the slot valid
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = read_valid || rst;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Register the memory outputs
  // The length word is kept whole: selecting its entry here would put a
  // 4:1 mux behind the macro, so the select follows the register.
  logic [1:0]  lane_kind;
  logic [1:0]  lane_entry;
  logic [27:0] lane_lengths;

  always_ff @(posedge lane_clk) begin
    lane_bytes <= (read_kind == LITERAL) ? {56'd0, read_byte} : symbol_word;
    lane_lengths <= length_entries;
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      lane_kind <= NONE;
      lane_entry <= '0;
      lane_data <= 1'b0;
      lane_end <= 1'b0;
    end else begin
      lane_kind <= read_kind;
      lane_entry <= read_byte[1:0];
      lane_data <= (read_kind == SYMBOL) || (read_kind == LITERAL);
      lane_end <= read_end;
    end
  end

  // Count the window lanes the slot takes
  // A symbol's entry is a thermometer code of its length minus one.
  logic [6:0] symbol_entry;
  logic [3:0] symbol_length;

  assign symbol_entry = lane_lengths[7*lane_entry +: 7];

  always_comb begin
    symbol_length = 4'd1;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (symbol_entry[bit_index])
        symbol_length = 4'(bit_index + 2);
    end
  end

  always_comb begin
    case (lane_kind)
      NONE: lane_count = 4'd0;
      SYMBOL: lane_count = symbol_length;
      default: lane_count = 4'd1;
    endcase
  end

endmodule
