module pss_cell_tags
  import pss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // last pixel of a cell, from ingress
  input  logic                        cell_valid,
  input  logic                        cell_sof,
  input  logic [CELL_ROW_BITS-1:0]    cell_row,
  input  logic [CELL_COLUMN_BITS-1:0] cell_column,
  input  logic                        cell_short,
  input  logic                        cell_upd,
  input  logic [LANES-1:0]            cell_lane_en,

  // the cell's sums leave the lanes
  output logic                        sums_valid,
  output logic [LANES-1:0]            sums_lane_en,

  // the cell's word is assembled
  input  logic                        word_take,
  output logic                        word_sof,
  output logic [CELL_ROW_BITS-1:0]    word_row,
  output logic [CELL_COLUMN_BITS-1:0] word_column,
  output logic                        word_short,
  output logic                        word_upd
);

  // window stages and the lane, from the ingress register to the lane outputs
  localparam int DEPTH = 4 + LANE_LATENCY;

  localparam int TAG_BITS = 1 + CELL_ROW_BITS + CELL_COLUMN_BITS + 1 + 1 + LANES;

  logic [DEPTH-1:0] live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[DEPTH-2:0], cell_valid};
    end
  end

  assign sums_valid = live[DEPTH-1];

  // cells end at least 8 cycles apart and a tag lives for at most 16, so two slots serve
  logic [TAG_BITS-1:0] slot [2];
  logic                write_slot;
  logic                sums_slot;
  logic                word_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      sums_slot <= 1'b0;
      word_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ cell_valid;
      sums_slot <= sums_slot ^ sums_valid;
      word_slot <= word_slot ^ word_take;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (cell_valid && (write_slot == i[0])) begin
        slot[i] <= {cell_sof, cell_row, cell_column, cell_short, cell_upd, cell_lane_en};
      end
    end
  end

  assign sums_lane_en = slot[sums_slot][LANES-1:0];
  assign {word_sof, word_row, word_column, word_short, word_upd} = slot[word_slot][TAG_BITS-1:LANES];

endmodule
