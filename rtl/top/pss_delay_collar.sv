module pss_delay_collar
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

  // delay line bist port
  output logic                      sram_bist_en,
  output logic                      sram_bist_write_men,
  output logic                      sram_bist_read_men,
  output logic [SRAM_ADDR_BITS-1:0] sram_bist_addr,
  output logic [15:0]               sram_bist_data,
  input  logic [15:0]               sram_dout
);

  // input stage, straight to the macro pins
  logic background;
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      sram_bist_write_men <= 1'b0;
      sram_bist_read_men <= 1'b0;
      sram_bist_addr <= '0;
      background <= 1'b0;
      clear <= 1'b0;
    end else begin
      sram_bist_en <= bist_en;
      sram_bist_write_men <= bist_men && bist_wen;
      sram_bist_read_men <= bist_men && bist_ren;
      sram_bist_addr <= bist_addr;
      background <= bist_data;
      clear <= bist_clear;
    end
  end

  assign sram_bist_data = {16{background}};

  // read compare, the wrapper's output register holds the data two cycles after the command
  logic read_issued;
  logic check;
  logic read_background;
  logic expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      check <= 1'b0;
      read_background <= 1'b0;
      expected <= 1'b0;
    end else begin
      read_issued <= sram_bist_en && sram_bist_read_men;
      check <= read_issued;
      read_background <= background;
      expected <= read_background;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear) begin
      bist_fail <= 1'b0;
    end else if (check && (sram_dout != {16{expected}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
