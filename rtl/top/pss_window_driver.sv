module pss_window_driver
  import pss_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lane_enable,

  // window bus from the middle
  input  logic                  win_valid,
  input  logic                  win_sol,
  input  logic [PIX_BITS-1:0]   win_left,
  input  logic [WIN_BITS-1:0]   win_pix,
  input  logic [COUNT_BITS-1:0] win_count,

  // to the lane below
  output logic                  lane_valid,
  output logic                  lane_sol,
  output logic [PIX_BITS-1:0]   lane_left,
  output logic [WIN_BITS-1:0]   lane_pix,
  output logic [COUNT_BITS-1:0] lane_count
);

  logic load;

  assign load = win_valid && lane_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_sol <= win_sol;
      lane_left <= win_left;
      lane_pix <= win_pix;
      lane_count <= win_count;
    end
  end

endmodule
