module pss_lane_result
  import pss_pkg::CELL_COLUMNS,
         pss_pkg::CELL_COLUMN_BITS,
         pss_pkg::SUM_BITS;
#(
  parameter int HYP_PER_LANE = pss_pkg::HYP_PER_LANE
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // stage 4
  input  logic                             valid4,
  input  logic                             sol4,
  input  logic [2:0]                       position4,
  input  logic [CELL_COLUMN_BITS-1:0]      cell4,
  input  logic [2:0]                       phase4,
  input  logic [SUM_BITS*HYP_PER_LANE-1:0] totals,
  input  logic [HYP_PER_LANE-1:0]          segment_clamps,

  // lane outputs
  output logic                             sum_valid,
  output logic [SUM_BITS*HYP_PER_LANE-1:0] sum_data,
  output logic                             sum_clamp
);

  logic segment_end;
  logic send;
  logic segment_clamp;

  assign segment_end = valid4 && (position4 == 3'd7);
  assign send = segment_end && (phase4 == 3'd7);
  assign segment_clamp = |segment_clamps;

  // cell clamp flags of rows 8m to 8m+6, cleared when row 8m reaches stage 4 so that a
  // cell column that a short row skipped starts clean
  logic [CELL_COLUMNS-1:0] cell_clamp;
  logic                    clear_flags;
  logic                    mark_flag;

  assign clear_flags = valid4 && sol4 && (phase4 == 3'd0);
  assign mark_flag = segment_end && !send && segment_clamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_clamp <= '0;
    end else if (clear_flags || mark_flag) begin
      for (int n = 0; n < CELL_COLUMNS; n++) begin
        cell_clamp[n] <= !clear_flags && (cell_clamp[n] || (cell4 == CELL_COLUMN_BITS'(n)));
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= send;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_data <= '0;
      sum_clamp <= 1'b0;
    end else if (send) begin
      sum_data <= totals;
      sum_clamp <= segment_clamp || cell_clamp[cell4];
    end
  end

endmodule
