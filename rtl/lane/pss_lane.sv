module pss_lane
  import pss_pkg::LANE_CHAINS,
         pss_pkg::PIX_BITS,
         pss_pkg::WIN_BITS,
         pss_pkg::COUNT_BITS,
         pss_pkg::ROW_BITS,
         pss_pkg::BASE_BITS,
         pss_pkg::CELL_COLUMN_BITS,
         pss_pkg::COEF_BITS,
         pss_pkg::SUM_BITS,
         pss_pkg::SRAM_ADDR_BITS,
         pss_pkg::SRAM_DATA_BITS;
#(
  parameter int HYP_PER_LANE = pss_pkg::HYP_PER_LANE
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               scan_en,
  input  logic [LANE_CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]             scan_out,

  // row header
  input  logic                               hdr_valid,
  input  logic [ROW_BITS-1:0]                hdr_row,
  input  logic [BASE_BITS-1:0]               hdr_base,
  input  logic [COEF_BITS*HYP_PER_LANE-1:0]  coef_d0,
  input  logic [COEF_BITS*HYP_PER_LANE-1:0]  coef_dr,
  input  logic [COEF_BITS*HYP_PER_LANE-1:0]  coef_dc,

  // window bus
  input  logic                               win_valid,
  input  logic                               win_sol,
  input  logic [PIX_BITS-1:0]                win_left,
  input  logic [WIN_BITS-1:0]                win_pix,
  input  logic [COUNT_BITS-1:0]              win_count,

  // cell sums
  output logic                               sum_valid,
  output logic [SUM_BITS*HYP_PER_LANE-1:0]   sum_data,
  output logic                               sum_clamp,

  // bist
  input  logic                               bist_en,
  input  logic                               bist_men,
  input  logic                               bist_wen,
  input  logic                               bist_ren,
  input  logic [SRAM_ADDR_BITS-1:0]          bist_addr,
  input  logic                               bist_data,
  input  logic                               bist_clear,
  output logic [1:0]                         bist_fail
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // window capture
  logic                  valid1;
  logic                  sol1;
  logic [PIX_BITS-1:0]   left1;
  logic [WIN_BITS-1:0]   window1;
  logic [COUNT_BITS-1:0] count1;

  pss_lane_capture u_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .win_valid (win_valid),
    .win_sol   (win_sol),
    .win_left  (win_left),
    .win_pix   (win_pix),
    .win_count (win_count),
    .valid1    (valid1),
    .sol1      (sol1),
    .left1     (left1),
    .window1   (window1),
    .count1    (count1)
  );

  // header and pipeline control
  logic                        header_stage1;
  logic                        header_stage2;
  logic                        header_first;
  logic [BASE_BITS-1:0]        header_base;
  logic                        serial_load;
  logic                        serial_step;
  logic                        serial_done;
  logic                        serial_bit;
  logic [2:0]                  position1;
  logic [CELL_COLUMN_BITS-1:0] cell1;
  logic [2:0]                  phase1;
  logic                        valid2;
  logic [2:0]                  position2;
  logic [CELL_COLUMN_BITS-1:0] cell2;
  logic [2:0]                  phase2;
  logic                        valid3;
  logic [PIX_BITS-1:0]         left3;
  logic                        valid4;
  logic                        sol4;
  logic [2:0]                  position4;
  logic [CELL_COLUMN_BITS-1:0] cell4;
  logic [2:0]                  phase4;

  pss_lane_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_row       (hdr_row),
    .hdr_base      (hdr_base),
    .header_stage1 (header_stage1),
    .header_stage2 (header_stage2),
    .header_first  (header_first),
    .header_base   (header_base),
    .serial_load   (serial_load),
    .serial_step   (serial_step),
    .serial_done   (serial_done),
    .serial_bit    (serial_bit),
    .valid1        (valid1),
    .sol1          (sol1),
    .left1         (left1),
    .position1     (position1),
    .cell1         (cell1),
    .phase1        (phase1),
    .valid2        (valid2),
    .position2     (position2),
    .cell2         (cell2),
    .phase2        (phase2),
    .valid3        (valid3),
    .left3         (left3),
    .valid4        (valid4),
    .sol4          (sol4),
    .position4     (position4),
    .cell4         (cell4),
    .phase4        (phase4)
  );

  // hypothesis datapaths
  logic [SUM_BITS*HYP_PER_LANE-1:0] totals;
  logic [SUM_BITS*HYP_PER_LANE-1:0] stored;
  logic [HYP_PER_LANE-1:0]          segment_clamps;
  logic                             use_stored;
  logic                             segment_first4;

  assign segment_first4 = (position4 == 3'd0);

  for (genvar h = 0; h < HYP_PER_LANE; h++) begin : g_hyp
    pss_lane_hypothesis u_hypothesis (
      .clk            (clk),
      .rst_n          (rst_n),
      .hdr_valid      (hdr_valid),
      .coef_d0        (coef_d0[COEF_BITS*h+:COEF_BITS]),
      .coef_dr        (coef_dr[COEF_BITS*h+:COEF_BITS]),
      .coef_dc        (coef_dc[COEF_BITS*h+:COEF_BITS]),
      .header_stage1  (header_stage1),
      .header_stage2  (header_stage2),
      .header_first   (header_first),
      .header_base    (header_base),
      .serial_load    (serial_load),
      .serial_step    (serial_step),
      .serial_done    (serial_done),
      .serial_bit     (serial_bit),
      .win_valid      (win_valid),
      .win_sol        (win_sol),
      .window1        (window1),
      .count1         (count1),
      .valid2         (valid2),
      .valid3         (valid3),
      .left3          (left3),
      .valid4         (valid4),
      .segment_first4 (segment_first4),
      .use_stored     (use_stored),
      .stored         (stored[SUM_BITS*h+:SUM_BITS]),
      .total          (totals[SUM_BITS*h+:SUM_BITS]),
      .segment_clamp  (segment_clamps[h])
    );
  end

  // cell sums to the top
  pss_lane_result #(
    .HYP_PER_LANE (HYP_PER_LANE)
  ) u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid4         (valid4),
    .sol4           (sol4),
    .position4      (position4),
    .cell4          (cell4),
    .phase4         (phase4),
    .totals         (totals),
    .segment_clamps (segment_clamps),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_clamp      (sum_clamp)
  );

  // sad store
  logic [1:0]                     bist_active;
  logic [1:0]                     sram_men;
  logic [1:0]                     sram_wen;
  logic [1:0]                     sram_ren;
  logic [1:0][SRAM_ADDR_BITS-1:0] sram_addr;
  logic [1:0][SRAM_DATA_BITS-1:0] sram_din;
  logic [1:0][SRAM_DATA_BITS-1:0] sram_bm;
  logic [1:0][SRAM_DATA_BITS-1:0] sram_dout;

  pss_lane_store #(
    .HYP_PER_LANE (HYP_PER_LANE)
  ) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid1      (valid1),
    .position1   (position1),
    .cell1       (cell1),
    .phase1      (phase1),
    .valid2      (valid2),
    .position2   (position2),
    .cell2       (cell2),
    .phase2      (phase2),
    .valid4      (valid4),
    .position4   (position4),
    .cell4       (cell4),
    .phase4      (phase4),
    .totals      (totals),
    .stored      (stored),
    .use_stored  (use_stored),
    .bist_active (bist_active),
    .sram_men    (sram_men),
    .sram_wen    (sram_wen),
    .sram_ren    (sram_ren),
    .sram_addr   (sram_addr),
    .sram_din    (sram_din),
    .sram_bm     (sram_bm),
    .sram_dout   (sram_dout)
  );

  // srams and bist collars
  for (genvar j = 0; j < 2; j++) begin : g_sram
    logic                      sram_bist_men;
    logic                      sram_bist_wen;
    logic                      sram_bist_ren;
    logic [SRAM_ADDR_BITS-1:0] sram_bist_addr;
    logic [SRAM_DATA_BITS-1:0] sram_bist_din;

    pss_lane_bist_collar u_collar (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[j]),
      .sram_bist_en   (bist_active[j]),
      .sram_bist_men  (sram_bist_men),
      .sram_bist_wen  (sram_bist_wen),
      .sram_bist_ren  (sram_bist_ren),
      .sram_bist_addr (sram_bist_addr),
      .sram_bist_din  (sram_bist_din),
      .sram_dout      (sram_dout[j])
    );

    pss_sram_sp256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (sram_men[j]),
      .wen       (sram_wen[j]),
      .ren       (sram_ren[j]),
      .addr      (sram_addr[j]),
      .din       (sram_din[j]),
      .bm        (sram_bm[j]),
      .bist_en   (bist_active[j]),
      .bist_men  (sram_bist_men),
      .bist_wen  (sram_bist_wen),
      .bist_ren  (sram_bist_ren),
      .bist_addr (sram_bist_addr),
      .bist_din  (sram_bist_din),
      .dout      (sram_dout[j])
    );
  end

endmodule
