module pss_row_header
  import pss_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // active configuration
  input  logic [B0_BITS-1:0]   cfg_b0,
  input  logic [BR_BITS-1:0]   cfg_br,
  input  logic                 copy,

  // row start from ingress
  input  logic                 row_start,
  input  logic                 row_start_sof,
  input  logic [ROW_BITS-1:0]  row_start_index,
  input  logic [ROW_BITS-1:0]  row_index,

  // header to the lanes
  output logic                 hdr_valid,
  output logic [ROW_BITS-1:0]  hdr_row,
  output logic [BASE_BITS-1:0] hdr_base
);

  localparam int PRODUCT_BITS = BR_BITS + ROW_BITS + 1;
  localparam int WHOLE_BITS = PRODUCT_BITS - 9;
  localparam logic [BASE_BITS-1:0] BASE_LIMIT = BASE_BITS'(BASE_MAX);

  // the product for the next row is kept ready, refreshed after each copy and row start
  logic [1:0] refresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh <= 2'b11;
    end else begin
      refresh <= {refresh[0], copy || row_start};
    end
  end

  // multiplier operands
  logic signed [BR_BITS-1:0] slope;
  logic [B0_BITS-1:0]        base0;
  logic [ROW_BITS-1:0]       next_row;

  always_ff @(posedge clk) begin
    if (refresh[0]) begin
      slope <= $signed(cfg_br);
      base0 <= cfg_b0;
      next_row <= row_index + 1'b1;
    end
  end

  // product
  logic signed [PRODUCT_BITS-1:0] product;
  logic [B0_BITS-1:0]             base0_held;

  always_ff @(posedge clk) begin
    if (refresh[1]) begin
      product <= PRODUCT_BITS'(slope * $signed({1'b0, next_row}));
      base0_held <= base0;
    end
  end

  // base of the row, clamped to the window range, B0 * 2^10 leaves the fraction to the product
  logic signed [WHOLE_BITS-1:0] whole;
  logic [BASE_BITS-1:0]         base_row;
  logic [BASE_BITS-1:0]         base_first;

  assign whole = $signed({{(WHOLE_BITS-B0_BITS){1'b0}}, base0_held}) + WHOLE_BITS'(product >>> 10);
  assign base_first = (base0_held > BASE_LIMIT) ? BASE_LIMIT : base0_held;

  always_comb begin
    if (whole < 0) begin
      base_row = '0;
    end else if (whole > $signed(WHOLE_BITS'(BASE_MAX))) begin
      base_row = BASE_LIMIT;
    end else begin
      base_row = whole[BASE_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_row <= '0;
      hdr_base <= '0;
    end else begin
      hdr_valid <= row_start;
      if (row_start) begin
        hdr_row <= row_start_index;
        hdr_base <= row_start_sof ? base_first : base_row;
      end
    end
  end

endmodule
