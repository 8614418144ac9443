module pss_clock_control
  import pss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_mode,

  // lane activity
  input  logic             acc_valid,
  input  logic [LANES-1:0] acc_lane_en,
  input  logic             bist_busy,

  // synchronized resets
  output logic             core_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             ring_sync_rst_n,

  // lane root clocks
  output logic [LANES-1:0] lane_clk
);

  // the lane pipeline and its sram accesses drain within this many cycles of the last pixel
  localparam int HOLD_CYCLES = 32;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  pss_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pss_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                 load;
    logic [HOLD_BITS-1:0] hold;
    logic                 enable;

    pss_reset_sync u_lane_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n[k])
    );

    assign load = acc_valid && acc_lane_en[k];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        hold <= '0;
      end else if (load) begin
        hold <= HOLD_BITS'(HOLD_CYCLES);
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end
    end

    // the gate opens in the cycle the row's header and first pixel leave the middle
    assign enable = load || (hold != '0) || bist_busy;

    pss_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (lane_clk[k])
    );
  end

endmodule
