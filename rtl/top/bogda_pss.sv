module bogda_pss
  import pss_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pixel input, west edge
  input  logic                     pix_valid,
  input  logic                     pix_sof,
  input  logic                     pix_sol,
  input  logic [PIX_BITS-1:0]      pix_left,
  input  logic [PIX_BITS-1:0]      pix_right,

  // result output, east edge
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [RESULT_BITS-1:0]   res_data,

  // register ring
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_en,
  input  logic                     ring_upd,
  input  logic                     ring_in,
  output logic                     ring_out,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]    scan_out
);

  localparam int LANE_COEF_BITS = COEF_BITS * HYP_PER_LANE;
  localparam int LANE_SUM_BITS = SUM_BITS * HYP_PER_LANE;

  // clocks and resets
  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             ring_sync_rst_n;
  logic [LANES-1:0] lane_clk;

  // configuration and status
  logic                            copy;
  logic                            bist_start;
  logic                            overflow_clear;
  logic [LANES-1:0]                cfg_lane_en;
  logic [ROW_WIDTH_BITS-1:0]       cfg_row_width;
  logic [B0_BITS-1:0]              cfg_b0;
  logic [BR_BITS-1:0]              cfg_br;
  logic [HYPOTHESES*COEF_BITS-1:0] cfg_d0;
  logic [HYPOTHESES*COEF_BITS-1:0] cfg_dr;
  logic [HYPOTHESES*COEF_BITS-1:0] cfg_dc;
  logic                            overflow;
  logic                            bist_busy;
  logic                            bist_done;
  logic [SRAMS-1:0]                bist_status;

  // ingress
  logic                        row_start;
  logic                        row_start_sof;
  logic [ROW_BITS-1:0]         row_start_index;
  logic [ROW_BITS-1:0]         row_index;
  logic                        acc_valid;
  logic                        acc_bypass;
  logic [COLUMN_BITS-1:0]      acc_column;
  logic [SRAM_ADDR_BITS-1:0]   acc_read_addr;
  logic [PIX_BITS-1:0]         acc_left;
  logic [PIX_BITS-1:0]         acc_right;
  logic [LANES-1:0]            acc_lane_en;
  logic                        cell_valid;
  logic                        cell_sof;
  logic [CELL_ROW_BITS-1:0]    cell_row;
  logic [CELL_COLUMN_BITS-1:0] cell_column;
  logic                        cell_short;
  logic                        cell_upd;
  logic [LANES-1:0]            cell_lane_en;

  // row header
  logic                 hdr_valid;
  logic [ROW_BITS-1:0]  hdr_row;
  logic [BASE_BITS-1:0] hdr_base;

  // window bus
  logic                  win_valid;
  logic                  win_sol;
  logic [PIX_BITS-1:0]   win_left;
  logic [WIN_BITS-1:0]   win_pix;
  logic [COUNT_BITS-1:0] win_count;
  logic [LANES-1:0]      win_lane_en;

  logic [LANES-1:0]      lane_win_valid;
  logic [LANES-1:0]      lane_win_sol;
  logic [PIX_BITS-1:0]   lane_win_left [LANES];
  logic [WIN_BITS-1:0]   lane_win_pix [LANES];
  logic [COUNT_BITS-1:0] lane_win_count [LANES];

  // lane sums
  logic [LANES-1:0]                 sum_valid;
  logic [LANES*LANE_SUM_BITS-1:0]   sum_data;
  logic [LANES-1:0]                 sum_clamp;

  // bist
  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [SRAM_ADDR_BITS-1:0] bist_addr;
  logic                      bist_data;
  logic                      bist_clear;
  logic [2*LANES-1:0]        lane_bist_fail;
  logic                      delay_bist_fail;
  logic                      delay_bist_en;
  logic                      delay_bist_write_men;
  logic                      delay_bist_read_men;
  logic [SRAM_ADDR_BITS-1:0] delay_bist_addr;
  logic [15:0]               delay_bist_data;
  logic [15:0]               delay_dout;

  // cell tags
  logic                        sums_valid;
  logic [LANES-1:0]            sums_lane_en;
  logic                        word_take;
  logic                        word_sof;
  logic [CELL_ROW_BITS-1:0]    word_row;
  logic [CELL_COLUMN_BITS-1:0] word_column;
  logic                        word_short;
  logic                        word_upd;

  // select and refine
  logic                   sel_valid;
  logic [INDEX_BITS-1:0]  sel_index;
  logic [SUM_BITS-1:0]    sel_min;
  logic [SUM_BITS-1:0]    sel_left;
  logic [SUM_BITS-1:0]    sel_right;
  logic                   sel_end;
  logic                   sel_clamp;
  logic                   result_valid;
  logic [RESULT_BITS-2:0] result_word;

  pss_clock_control u_clock_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .acc_valid       (acc_valid),
    .acc_lane_en     (acc_lane_en),
    .bist_busy       (bist_busy),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .ring_sync_rst_n (ring_sync_rst_n),
    .lane_clk        (lane_clk)
  );

  pss_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_en        (ring_en),
    .ring_upd       (ring_upd),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_done      (bist_done),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_status),
    .overflow       (overflow),
    .copy           (copy),
    .bist_start     (bist_start),
    .overflow_clear (overflow_clear),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_row_width  (cfg_row_width),
    .cfg_b0         (cfg_b0),
    .cfg_br         (cfg_br),
    .cfg_d0         (cfg_d0),
    .cfg_dr         (cfg_dr),
    .cfg_dc         (cfg_dc)
  );

  pss_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_sol         (pix_sol),
    .pix_left        (pix_left),
    .pix_right       (pix_right),
    .cfg_lane_en     (cfg_lane_en),
    .cfg_row_width   (cfg_row_width),
    .copy            (copy),
    .bist_busy       (bist_busy),
    .hdr_base        (hdr_base),
    .row_start       (row_start),
    .row_start_sof   (row_start_sof),
    .row_start_index (row_start_index),
    .row_index       (row_index),
    .acc_valid       (acc_valid),
    .acc_bypass      (acc_bypass),
    .acc_column      (acc_column),
    .acc_read_addr   (acc_read_addr),
    .acc_left        (acc_left),
    .acc_right       (acc_right),
    .acc_lane_en     (acc_lane_en),
    .cell_valid      (cell_valid),
    .cell_sof        (cell_sof),
    .cell_row        (cell_row),
    .cell_column     (cell_column),
    .cell_short      (cell_short),
    .cell_upd        (cell_upd),
    .cell_lane_en    (cell_lane_en)
  );

  pss_row_header u_row_header (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_b0          (cfg_b0),
    .cfg_br          (cfg_br),
    .copy            (copy),
    .row_start       (row_start),
    .row_start_sof   (row_start_sof),
    .row_start_index (row_start_index),
    .row_index       (row_index),
    .hdr_valid       (hdr_valid),
    .hdr_row         (hdr_row),
    .hdr_base        (hdr_base)
  );

  pss_window u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .acc_valid      (acc_valid),
    .acc_bypass     (acc_bypass),
    .acc_column     (acc_column),
    .acc_read_addr  (acc_read_addr),
    .acc_left       (acc_left),
    .acc_right      (acc_right),
    .acc_lane_en    (acc_lane_en),
    .hdr_base       (hdr_base),
    .bist_en        (delay_bist_en),
    .bist_write_men (delay_bist_write_men),
    .bist_read_men  (delay_bist_read_men),
    .bist_addr      (delay_bist_addr),
    .bist_data      (delay_bist_data),
    .sram_dout      (delay_dout),
    .win_valid      (win_valid),
    .win_sol        (win_sol),
    .win_left       (win_left),
    .win_pix        (win_pix),
    .win_count      (win_count),
    .win_lane_en    (win_lane_en)
  );

  // window drivers in the band above each lane
  pss_window_driver u_drive0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_enable (win_lane_en[0]),
    .win_valid   (win_valid),
    .win_sol     (win_sol),
    .win_left    (win_left),
    .win_pix     (win_pix),
    .win_count   (win_count),
    .lane_valid  (lane_win_valid[0]),
    .lane_sol    (lane_win_sol[0]),
    .lane_left   (lane_win_left[0]),
    .lane_pix    (lane_win_pix[0]),
    .lane_count  (lane_win_count[0])
  );

  pss_window_driver u_drive1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_enable (win_lane_en[1]),
    .win_valid   (win_valid),
    .win_sol     (win_sol),
    .win_left    (win_left),
    .win_pix     (win_pix),
    .win_count   (win_count),
    .lane_valid  (lane_win_valid[1]),
    .lane_sol    (lane_win_sol[1]),
    .lane_left   (lane_win_left[1]),
    .lane_pix    (lane_win_pix[1]),
    .lane_count  (lane_win_count[1])
  );

  pss_window_driver u_drive2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_enable (win_lane_en[2]),
    .win_valid   (win_valid),
    .win_sol     (win_sol),
    .win_left    (win_left),
    .win_pix     (win_pix),
    .win_count   (win_count),
    .lane_valid  (lane_win_valid[2]),
    .lane_sol    (lane_win_sol[2]),
    .lane_left   (lane_win_left[2]),
    .lane_pix    (lane_win_pix[2]),
    .lane_count  (lane_win_count[2])
  );

  pss_window_driver u_drive3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_enable (win_lane_en[3]),
    .win_valid   (win_valid),
    .win_sol     (win_sol),
    .win_left    (win_left),
    .win_pix     (win_pix),
    .win_count   (win_count),
    .lane_valid  (lane_win_valid[3]),
    .lane_sol    (lane_win_sol[3]),
    .lane_left   (lane_win_left[3]),
    .lane_pix    (lane_win_pix[3]),
    .lane_count  (lane_win_count[3])
  );

  // lanes, chains 3k to 3k+2 through lane k
  pss_lane u_lane0 (
    .clk        (lane_clk[0]),
    .rst_n      (lane_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_CHAINS*0+:LANE_CHAINS]),
    .scan_out   (scan_out[LANE_CHAINS*0+:LANE_CHAINS]),
    .hdr_valid  (hdr_valid),
    .hdr_row    (hdr_row),
    .hdr_base   (hdr_base),
    .coef_d0    (cfg_d0[LANE_COEF_BITS*0+:LANE_COEF_BITS]),
    .coef_dr    (cfg_dr[LANE_COEF_BITS*0+:LANE_COEF_BITS]),
    .coef_dc    (cfg_dc[LANE_COEF_BITS*0+:LANE_COEF_BITS]),
    .win_valid  (lane_win_valid[0]),
    .win_sol    (lane_win_sol[0]),
    .win_left   (lane_win_left[0]),
    .win_pix    (lane_win_pix[0]),
    .win_count  (lane_win_count[0]),
    .sum_valid  (sum_valid[0]),
    .sum_data   (sum_data[LANE_SUM_BITS*0+:LANE_SUM_BITS]),
    .sum_clamp  (sum_clamp[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[2*0+:2])
  );

  pss_lane u_lane1 (
    .clk        (lane_clk[1]),
    .rst_n      (lane_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_CHAINS*1+:LANE_CHAINS]),
    .scan_out   (scan_out[LANE_CHAINS*1+:LANE_CHAINS]),
    .hdr_valid  (hdr_valid),
    .hdr_row    (hdr_row),
    .hdr_base   (hdr_base),
    .coef_d0    (cfg_d0[LANE_COEF_BITS*1+:LANE_COEF_BITS]),
    .coef_dr    (cfg_dr[LANE_COEF_BITS*1+:LANE_COEF_BITS]),
    .coef_dc    (cfg_dc[LANE_COEF_BITS*1+:LANE_COEF_BITS]),
    .win_valid  (lane_win_valid[1]),
    .win_sol    (lane_win_sol[1]),
    .win_left   (lane_win_left[1]),
    .win_pix    (lane_win_pix[1]),
    .win_count  (lane_win_count[1]),
    .sum_valid  (sum_valid[1]),
    .sum_data   (sum_data[LANE_SUM_BITS*1+:LANE_SUM_BITS]),
    .sum_clamp  (sum_clamp[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[2*1+:2])
  );

  pss_lane u_lane2 (
    .clk        (lane_clk[2]),
    .rst_n      (lane_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_CHAINS*2+:LANE_CHAINS]),
    .scan_out   (scan_out[LANE_CHAINS*2+:LANE_CHAINS]),
    .hdr_valid  (hdr_valid),
    .hdr_row    (hdr_row),
    .hdr_base   (hdr_base),
    .coef_d0    (cfg_d0[LANE_COEF_BITS*2+:LANE_COEF_BITS]),
    .coef_dr    (cfg_dr[LANE_COEF_BITS*2+:LANE_COEF_BITS]),
    .coef_dc    (cfg_dc[LANE_COEF_BITS*2+:LANE_COEF_BITS]),
    .win_valid  (lane_win_valid[2]),
    .win_sol    (lane_win_sol[2]),
    .win_left   (lane_win_left[2]),
    .win_pix    (lane_win_pix[2]),
    .win_count  (lane_win_count[2]),
    .sum_valid  (sum_valid[2]),
    .sum_data   (sum_data[LANE_SUM_BITS*2+:LANE_SUM_BITS]),
    .sum_clamp  (sum_clamp[2]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[2*2+:2])
  );

  pss_lane u_lane3 (
    .clk        (lane_clk[3]),
    .rst_n      (lane_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_CHAINS*3+:LANE_CHAINS]),
    .scan_out   (scan_out[LANE_CHAINS*3+:LANE_CHAINS]),
    .hdr_valid  (hdr_valid),
    .hdr_row    (hdr_row),
    .hdr_base   (hdr_base),
    .coef_d0    (cfg_d0[LANE_COEF_BITS*3+:LANE_COEF_BITS]),
    .coef_dr    (cfg_dr[LANE_COEF_BITS*3+:LANE_COEF_BITS]),
    .coef_dc    (cfg_dc[LANE_COEF_BITS*3+:LANE_COEF_BITS]),
    .win_valid  (lane_win_valid[3]),
    .win_sol    (lane_win_sol[3]),
    .win_left   (lane_win_left[3]),
    .win_pix    (lane_win_pix[3]),
    .win_count  (lane_win_count[3]),
    .sum_valid  (sum_valid[3]),
    .sum_data   (sum_data[LANE_SUM_BITS*3+:LANE_SUM_BITS]),
    .sum_clamp  (sum_clamp[3]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[2*3+:2])
  );

  // ring_clk chains, stitched after synthesis
  assign scan_out[TOP_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // cell tags ride beside the lanes
  pss_cell_tags u_cell_tags (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cell_valid   (cell_valid),
    .cell_sof     (cell_sof),
    .cell_row     (cell_row),
    .cell_column  (cell_column),
    .cell_short   (cell_short),
    .cell_upd     (cell_upd),
    .cell_lane_en (cell_lane_en),
    .sums_valid   (sums_valid),
    .sums_lane_en (sums_lane_en),
    .word_take    (word_take),
    .word_sof     (word_sof),
    .word_row     (word_row),
    .word_column  (word_column),
    .word_short   (word_short),
    .word_upd     (word_upd)
  );

  // every enabled lane returns its sums in the cycle the tags expect
  lanes_aligned: assert property (@(posedge clk) disable iff (!core_rst_n)
    (sum_valid & sums_lane_en) == (sums_valid ? sums_lane_en : '0));

  pss_select u_select (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sums_valid   (sums_valid),
    .sums_lane_en (sums_lane_en),
    .sums         (sum_data),
    .sums_clamp   (sum_clamp),
    .sel_valid    (sel_valid),
    .sel_index    (sel_index),
    .sel_min      (sel_min),
    .sel_left     (sel_left),
    .sel_right    (sel_right),
    .sel_end      (sel_end),
    .sel_clamp    (sel_clamp)
  );

  pss_refine u_refine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sel_valid    (sel_valid),
    .sel_index    (sel_index),
    .sel_min      (sel_min),
    .sel_left     (sel_left),
    .sel_right    (sel_right),
    .sel_end      (sel_end),
    .sel_clamp    (sel_clamp),
    .word_take    (word_take),
    .word_sof     (word_sof),
    .word_row     (word_row),
    .word_column  (word_column),
    .word_short   (word_short),
    .word_upd     (word_upd),
    .result_valid (result_valid),
    .result_word  (result_word)
  );

  pss_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .overflow_clear (overflow_clear),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .overflow       (overflow)
  );

  // memory test
  pss_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_status),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .collar_fail ({lane_bist_fail, delay_bist_fail})
  );

  pss_delay_collar u_delay_collar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_clear          (bist_clear),
    .bist_fail           (delay_bist_fail),
    .sram_bist_en        (delay_bist_en),
    .sram_bist_write_men (delay_bist_write_men),
    .sram_bist_read_men  (delay_bist_read_men),
    .sram_bist_addr      (delay_bist_addr),
    .sram_bist_data      (delay_bist_data),
    .sram_dout           (delay_dout)
  );

endmodule
