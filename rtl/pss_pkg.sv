package pss_pkg;

  // partition sizing
  localparam int LANES = 4;
  localparam int HYP_PER_LANE = 8;
  localparam int HYPOTHESES = LANES * HYP_PER_LANE;
  localparam int LANE_CHAINS = 3;
  localparam int TOP_CHAINS = 16;

  // lane port timing in clk cycles
  localparam int LANE_LATENCY = 5;
  localparam int BIST_LATENCY = 3;

  // pixel and window
  localparam int PIX_BITS = 10;
  localparam int WIN_TAPS = 32;
  localparam int WIN_BITS = WIN_TAPS * PIX_BITS;
  localparam int COUNT_BITS = 6;
  localparam int MAX_ROW_WIDTH = 1280;
  localparam int COLUMN_BITS = 11;
  localparam int ROW_BITS = 11;
  localparam int BASE_BITS = 8;
  localparam int BASE_MAX = 224;
  localparam int CELL_COLUMNS = MAX_ROW_WIDTH / 8;
  localparam int CELL_COLUMN_BITS = 8;
  localparam int CELL_ROW_BITS = 8;

  // hypothesis arithmetic
  localparam int COEF_BITS = 16;
  localparam int OFFSET_BITS = 32;
  localparam int OFFSET_POINT = 18;
  localparam int INDEX_BITS = 5;
  localparam int FRACTION_BITS = 4;
  localparam int SUM_BITS = 16;

  // result word
  localparam int RESULT_BITS = 64;
  localparam int CURV_BITS = 17;
  localparam int POS_BITS = 9;

  // memories
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_DATA_BITS = 64;
  localparam int SRAM_SLOTS = SRAM_DATA_BITS / SUM_BITS;
  localparam int EXTRA_WORD_BASE = 160;
  localparam int SRAMS = 1 + 2 * LANES;

  // ring field offsets
  localparam int RING_BIST_DONE = 0;
  localparam int RING_BIST_BUSY = 1;
  localparam int RING_BIST_FAIL = 2;
  localparam int RING_OVERFLOW = 11;
  localparam int RING_UPD_PENDING = 12;
  localparam int RING_BIST_START = 13;
  localparam int RING_OVF_CLR = 14;
  localparam int RING_LANE_EN = 15;
  localparam int RING_ROW_WIDTH = 19;
  localparam int RING_B0 = 30;
  localparam int RING_BR = 38;
  localparam int RING_HYP = 50;
  localparam int RING_HYP_STRIDE = 48;
  localparam int RING_D0 = 0;
  localparam int RING_DR = 16;
  localparam int RING_DC = 32;
  localparam int STATUS_BITS = 13;
  localparam int CONFIG_LOW = 14;

  // ring field widths
  localparam int ROW_WIDTH_BITS = 11;
  localparam int B0_BITS = 8;
  localparam int BR_BITS = 12;

  localparam int CHAIN_BITS = RING_HYP + RING_HYP_STRIDE * HYPOTHESES;

endpackage
