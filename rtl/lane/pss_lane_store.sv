module pss_lane_store
  import pss_pkg::CELL_COLUMN_BITS,
         pss_pkg::SUM_BITS,
         pss_pkg::SRAM_ADDR_BITS,
         pss_pkg::SRAM_DATA_BITS,
         pss_pkg::SRAM_SLOTS,
         pss_pkg::EXTRA_WORD_BASE;
#(
  parameter int HYP_PER_LANE = pss_pkg::HYP_PER_LANE
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // pipeline tags, stage 1 and the low cell bits serve the extra words only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  valid1,
  input  logic [2:0]                            position1,
  input  logic [CELL_COLUMN_BITS-1:0]           cell1,
  input  logic [2:0]                            phase1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  valid2,
  input  logic [2:0]                            position2,
  input  logic [CELL_COLUMN_BITS-1:0]           cell2,
  input  logic [2:0]                            phase2,
  input  logic                                  valid4,
  input  logic [2:0]                            position4,
  input  logic [CELL_COLUMN_BITS-1:0]           cell4,
  input  logic [2:0]                            phase4,

  // cell sums
  input  logic [SUM_BITS*HYP_PER_LANE-1:0]      totals,
  output logic [SUM_BITS*HYP_PER_LANE-1:0]      stored,
  output logic                                  use_stored,

  // sram functional ports
  input  logic [1:0]                            bist_active,
  output logic [1:0]                            sram_men,
  output logic [1:0]                            sram_wen,
  output logic [1:0]                            sram_ren,
  output logic [1:0][SRAM_ADDR_BITS-1:0]        sram_addr,
  output logic [1:0][SRAM_DATA_BITS-1:0]        sram_din,
  output logic [1:0][SRAM_DATA_BITS-1:0]        sram_bm,
  input  logic [1:0][SRAM_DATA_BITS-1:0]        sram_dout
);

  // per segment of cell column n: extra read with column 8n+5 in stage 1, main read with it
  // in stage 2, main write with column 8n+7 in stage 4, extra write one cycle later. Pixels
  // move one stage per cycle and the next segment's column 8n+13 is six pixels later, so no
  // two accesses fall in one cycle.
  logic                        write_main;
  logic                        write_main5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELL_COLUMN_BITS-1:0] cell5;
  logic                        extract;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_main = valid4 && (position4 == 3'd7) && (phase4 != 3'd7);
  assign extract = valid4 && (position4 == 3'd5) && (phase4 != 3'd0);
  assign use_stored = (phase4 != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_main5 <= 1'b0;
    end else begin
      write_main5 <= write_main;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell5 <= '0;
    end else if (write_main) begin
      cell5 <= cell4;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_sram
    localparam int FIRST = SRAM_SLOTS * j;
    localparam bit HAS_EXTRA = (HYP_PER_LANE > 2 * SRAM_SLOTS + j);

    logic read_main;
    logic read_extra;
    logic write_extra;
    logic access;
    logic [SRAM_ADDR_BITS-1:0] address;
    logic [SRAM_DATA_BITS-1:0] word;

    assign read_main = valid2 && (position2 == 3'd5) && (phase2 != 3'd0);
    assign read_extra = HAS_EXTRA && valid1 && (position1 == 3'd5) && (phase1 != 3'd0);
    assign write_extra = HAS_EXTRA && write_main5;
    assign access = (read_main || read_extra || write_main || write_extra) && !bist_active[j];

    logic [SRAM_ADDR_BITS-1:0] extra_read_address;
    logic [SRAM_ADDR_BITS-1:0] extra_write_address;

    assign extra_read_address = SRAM_ADDR_BITS'(EXTRA_WORD_BASE) + SRAM_ADDR_BITS'(cell1 >> 2);
    assign extra_write_address = SRAM_ADDR_BITS'(EXTRA_WORD_BASE) + SRAM_ADDR_BITS'(cell5 >> 2);
    assign address = read_extra ? extra_read_address : read_main ? cell2 : write_main ? cell4 : extra_write_address;

    // command registers drive the macro pins directly
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_men[j] <= 1'b0;
        sram_wen[j] <= 1'b0;
        sram_ren[j] <= 1'b0;
      end else begin
        sram_men[j] <= access;
        sram_wen[j] <= access && (write_main || write_extra);
        sram_ren[j] <= access && (read_main || read_extra);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_addr[j] <= '0;
      end else if (access) begin
        sram_addr[j] <= address;
      end
    end

    // main slots, unused slots of a short lane write zero
    for (genvar s = 0; s < SRAM_SLOTS; s++) begin : g_slot
      if (FIRST + s < HYP_PER_LANE) begin : g_used
        assign stored[SUM_BITS*(FIRST+s)+:SUM_BITS] = sram_dout[j][SUM_BITS*s+:SUM_BITS];
        assign word[SUM_BITS*s+:SUM_BITS] = totals[SUM_BITS*(FIRST+s)+:SUM_BITS];
      end else begin : g_unused
        assign word[SUM_BITS*s+:SUM_BITS] = '0;
      end
    end

    if (HAS_EXTRA) begin : g_extra
      localparam int HYP = 2 * SRAM_SLOTS + j;

      logic [SUM_BITS-1:0]   extra_total;
      logic [SUM_BITS-1:0]   extra_stored;
      logic [SRAM_SLOTS-1:0] slot_mask;

      always_ff @(posedge clk) begin
        if (write_main) begin
          extra_total <= totals[SUM_BITS*HYP+:SUM_BITS];
        end
      end

      always_ff @(posedge clk) begin
        if (extract) begin
          extra_stored <= sram_dout[j][SUM_BITS*cell4[1:0]+:SUM_BITS];
        end
      end

      assign stored[SUM_BITS*HYP+:SUM_BITS] = extra_stored;

      always_ff @(posedge clk) begin
        if (write_main) begin
          sram_din[j] <= word;
        end else if (write_extra) begin
          sram_din[j] <= {SRAM_SLOTS{extra_total}};
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_mask <= '1;
        end else if (write_main) begin
          slot_mask <= '1;
        end else if (write_extra) begin
          slot_mask <= SRAM_SLOTS'(1) << cell5[1:0];
        end
      end

      for (genvar s = 0; s < SRAM_SLOTS; s++) begin : g_mask
        assign sram_bm[j][SUM_BITS*s+:SUM_BITS] = {SUM_BITS{slot_mask[s]}};
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_main) begin
          sram_din[j] <= word;
        end
      end

      assign sram_bm[j] = '1;
    end
  end

endmodule
