module pss_select
  import pss_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // cell sums from the lanes
  input  logic                           sums_valid,
  input  logic [LANES-1:0]               sums_lane_en,
  input  logic [LANES*HYP_PER_LANE*SUM_BITS-1:0] sums,
  input  logic [LANES-1:0]               sums_clamp,

  // minimum and its neighbours
  output logic                           sel_valid,
  output logic [INDEX_BITS-1:0]          sel_index,
  output logic [SUM_BITS-1:0]            sel_min,
  output logic [SUM_BITS-1:0]            sel_left,
  output logic [SUM_BITS-1:0]            sel_right,
  output logic                           sel_end,
  output logic                           sel_clamp
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // a disabled hypothesis carries a key above every enabled one
  typedef struct packed {
    logic [SUM_BITS:0]     key;
    logic [INDEX_BITS-1:0] index;
    logic [SUM_BITS-1:0]   left;
    logic [SUM_BITS-1:0]   right;
    logic                  left_ok;
    logic                  right_ok;
  } node_t;

  // ties keep the lower index
  function automatic node_t pick(input node_t low, input node_t high);
    if (high.key < low.key) begin
      return high;
    end
    return low;
  endfunction

  // leaves
  node_t leaf [LEAVES];

  for (genvar h = 0; h < LEAVES; h++) begin : g_leaf
    if (h < HYPOTHESES) begin : g_real
      assign leaf[h].key = {!sums_lane_en[h / HYP_PER_LANE], sums[SUM_BITS*h+:SUM_BITS]};
      assign leaf[h].index = INDEX_BITS'(h);
      if (h > 0) begin : g_left
        assign leaf[h].left = sums[SUM_BITS*(h-1)+:SUM_BITS];
        assign leaf[h].left_ok = sums_lane_en[(h-1) / HYP_PER_LANE];
      end else begin : g_first
        assign leaf[h].left = '0;
        assign leaf[h].left_ok = 1'b0;
      end
      if (h < HYPOTHESES - 1) begin : g_right
        assign leaf[h].right = sums[SUM_BITS*(h+1)+:SUM_BITS];
        assign leaf[h].right_ok = sums_lane_en[(h+1) / HYP_PER_LANE];
      end else begin : g_last
        assign leaf[h].right = '0;
        assign leaf[h].right_ok = 1'b0;
      end
    end else begin : g_pad
      assign leaf[h] = '{key: '1, index: INDEX_BITS'(h), left: '0, right: '0, left_ok: 1'b0, right_ok: 1'b0};
    end
  end

  // stage 1: pairs, beside the sum flight
  node_t level1 [LEAVES/2];
  logic  valid1;
  logic  clamp1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= sums_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      clamp1 <= |(sums_clamp & sums_lane_en);
    end
  end

  for (genvar i = 0; i < LEAVES/2; i++) begin : g_level1
    always_ff @(posedge clk) begin
      if (sums_valid) begin
        level1[i] <= pick(leaf[2*i], leaf[2*i+1]);
      end
    end
  end

  // stage 2: two levels
  node_t level2 [LEAVES/4];
  node_t level3 [LEAVES/8];
  logic  valid3;
  logic  clamp3;

  for (genvar i = 0; i < LEAVES/4; i++) begin : g_level2
    assign level2[i] = pick(level1[2*i], level1[2*i+1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      clamp3 <= clamp1;
    end
  end

  for (genvar i = 0; i < LEAVES/8; i++) begin : g_level3
    always_ff @(posedge clk) begin
      if (valid1) begin
        level3[i] <= pick(level2[2*i], level2[2*i+1]);
      end
    end
  end

  // stage 3: the last two levels and the end rule
  node_t level4 [2];
  node_t best;

  assign level4[0] = pick(level3[0], level3[1]);
  assign level4[1] = pick(level3[2], level3[3]);
  assign best = pick(level4[0], level4[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      sel_index <= best.index;
      sel_min <= best.key[SUM_BITS-1:0];
      sel_left <= best.left;
      sel_right <= best.right;
      sel_end <= !(best.left_ok && best.right_ok);
      sel_clamp <= clamp3;
    end
  end

endmodule
