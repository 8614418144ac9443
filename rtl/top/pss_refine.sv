module pss_refine
  import pss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // minimum and its neighbours
  input  logic                        sel_valid,
  input  logic [INDEX_BITS-1:0]       sel_index,
  input  logic [SUM_BITS-1:0]         sel_min,
  input  logic [SUM_BITS-1:0]         sel_left,
  input  logic [SUM_BITS-1:0]         sel_right,
  input  logic                        sel_end,
  input  logic                        sel_clamp,

  // cell tags, read while the word is assembled
  output logic                        word_take,
  input  logic                        word_sof,
  input  logic [CELL_ROW_BITS-1:0]    word_row,
  input  logic [CELL_COLUMN_BITS-1:0] word_column,
  input  logic                        word_short,
  input  logic                        word_upd,

  // result word less its drop flag
  output logic                        result_valid,
  output logic [RESULT_BITS-2:0]      result_word
);

  localparam int WIDE = SUM_BITS + 7;
  localparam int CURVE = SUM_BITS + 3;

  // stage 1: numerator 16(Sm - Sp) + c2 and curvature c2
  logic signed [WIDE-1:0]  numerator;
  logic signed [CURVE-1:0] curvature;
  logic signed [WIDE-1:0]  left_wide;
  logic signed [WIDE-1:0]  right_wide;
  logic signed [WIDE-1:0]  min_wide;

  assign left_wide = $signed({7'd0, sel_left});
  assign right_wide = $signed({7'd0, sel_right});
  assign min_wide = $signed({7'd0, sel_min});

  logic                        valid1;
  logic signed [WIDE-1:0]      numerator1;
  logic signed [CURVE-1:0]     curvature1;
  logic [INDEX_BITS-1:0]       index1;
  logic [SUM_BITS-1:0]         min1;
  logic                        end1;
  logic                        clamp1;

  assign numerator = (left_wide <<< 4) + left_wide - (right_wide <<< 4) + right_wide - (min_wide <<< 1);
  assign curvature = CURVE'(left_wide + right_wide - (min_wide <<< 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      numerator1 <= numerator;
      curvature1 <= curvature;
      index1 <= sel_index;
      min1 <= sel_min;
      end1 <= sel_end;
      clamp1 <= sel_clamp;
    end
  end

  // stage 2: quotient bits 4 to 2 of (numerator + 16 c2) / (2 c2), which lies in 0 to 16
  logic signed [WIDE-1:0] c2;
  logic signed [WIDE-1:0] above16;
  logic signed [WIDE-1:0] above8_high;
  logic signed [WIDE-1:0] above8_low;
  logic signed [WIDE-1:0] shifted;
  logic                   bit4;
  logic                   bit3;
  logic                   bit2;
  logic signed [WIDE-1:0] remainder;

  assign c2 = WIDE'(curvature1);
  assign above16 = numerator1 - (c2 <<< 4);
  assign above8_high = numerator1 - (c2 <<< 3);
  assign above8_low = numerator1 + (c2 <<< 3);
  assign shifted = numerator1 + (c2 <<< 4);
  assign bit4 = !above16[WIDE-1];
  assign bit3 = !numerator1[WIDE-1];
  assign bit2 = bit3 ? !above8_high[WIDE-1] : !above8_low[WIDE-1];

  always_comb begin
    if (bit3) begin
      remainder = bit2 ? above8_high : numerator1;
    end else begin
      remainder = bit2 ? above8_low : shifted;
    end
  end

  logic                    valid2;
  logic signed [WIDE-1:0]  remainder2;
  logic signed [CURVE-1:0] curvature2;
  logic [2:0]              bits2;
  logic [INDEX_BITS-1:0]   index2;
  logic [SUM_BITS-1:0]     min2;
  logic                    end2;
  logic                    clamp2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      remainder2 <= remainder;
      curvature2 <= curvature1;
      bits2 <= {bit4, bit3, bit2};
      index2 <= index1;
      min2 <= min1;
      end2 <= end1;
      clamp2 <= clamp1;
    end
  end

  // stage 3: quotient bits 1 and 0, position and word
  logic signed [WIDE-1:0] c2_late;
  logic signed [WIDE-1:0] minus4;
  logic signed [WIDE-1:0] minus2;
  logic signed [WIDE-1:0] minus6;
  logic                   bit1;
  logic                   bit0;
  logic [POS_BITS-1:0]    position;
  logic [INDEX_BITS-1:0]  index_before;

  assign c2_late = WIDE'(curvature2);
  assign minus4 = remainder2 - (c2_late <<< 2);
  assign minus2 = remainder2 - (c2_late <<< 1);
  assign minus6 = minus4 - (c2_late <<< 1);
  assign bit1 = !minus4[WIDE-1];
  assign bit0 = bit1 ? !minus6[WIDE-1] : !minus2[WIDE-1];
  assign index_before = index2 - 1'b1;

  // frac = quotient - 8, so a quotient below 8 borrows from the index
  always_comb begin
    if (end2) begin
      position = {index2, 4'b0000};
    end else if (bits2[2]) begin
      position = {index2, 4'b1000};
    end else if (bits2[1]) begin
      position = {index2, 1'b0, bits2[0], bit1, bit0};
    end else begin
      position = {index_before, 1'b1, bits2[0], bit1, bit0};
    end
  end

  assign word_take = valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      result_word[62] <= word_sof;
      result_word[61:54] <= word_row;
      result_word[53:46] <= word_column;
      result_word[45:37] <= position;
      result_word[36:21] <= min2;
      result_word[20:4] <= end2 ? '0 : curvature2[CURV_BITS-1:0];
      result_word[3] <= word_short;
      result_word[2] <= word_upd;
      result_word[1] <= end2;
      result_word[0] <= clamp2;
    end
  end

endmodule
