module pss_lane_bist_collar
  import pss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // bist controller
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [SRAM_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_clear,
  output logic                      bist_fail,

  // sram bist port
  output logic                      sram_bist_en,
  output logic                      sram_bist_men,
  output logic                      sram_bist_wen,
  output logic                      sram_bist_ren,
  output logic [SRAM_ADDR_BITS-1:0] sram_bist_addr,
  output logic [SRAM_DATA_BITS-1:0] sram_bist_din,
  input  logic [SRAM_DATA_BITS-1:0] sram_dout
);

  // input stage, straight to the macro pins
  logic background;
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= '0;
      background <= 1'b0;
      clear <= 1'b0;
    end else begin
      sram_bist_en <= bist_en;
      sram_bist_men <= bist_men;
      sram_bist_wen <= bist_wen;
      sram_bist_ren <= bist_ren;
      sram_bist_addr <= bist_addr;
      background <= bist_data;
      clear <= bist_clear;
    end
  end

  assign sram_bist_din = {SRAM_DATA_BITS{background}};

  // read compare, the macro output register holds the data two cycles after the command
  logic read_issued;
  logic check;
  logic read_background;
  logic expected;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      check <= 1'b0;
      read_background <= 1'b0;
      expected <= 1'b0;
    end else begin
      read_issued <= sram_bist_en && sram_bist_men && sram_bist_ren;
      check <= read_issued;
      read_background <= background;
      expected <= read_background;
    end
  end

  assign mismatch = check && (sram_dout != {SRAM_DATA_BITS{expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
