module pss_lane_capture
  import pss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // window bus
  input  logic                  win_valid,
  input  logic                  win_sol,
  input  logic [PIX_BITS-1:0]   win_left,
  input  logic [WIN_BITS-1:0]   win_pix,
  input  logic [COUNT_BITS-1:0] win_count,

  // captured pixel
  output logic                  valid1,
  output logic                  sol1,
  output logic [PIX_BITS-1:0]   left1,
  output logic [WIN_BITS-1:0]   window1,
  output logic [COUNT_BITS-1:0] count1
);

  // one gate for the whole bank, placed with the capture registers at the north edge
  logic capture_clk;

  pss_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (win_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= win_valid;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sol1 <= 1'b0;
    end else begin
      sol1 <= win_sol;
    end
  end

  always_ff @(posedge capture_clk) begin
    left1 <= win_left;
    window1 <= win_pix;
    count1 <= win_count;
  end

endmodule
