`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // read faults from the bench
  initial pss_bench_pkg::fault_model = 1'b1;

  wire       read_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       read_enable = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  wire [7:0] read_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  reg        corrupt = 1'b0;
  reg        stuck = 1'b0;

  always @(posedge read_clock) begin
    if (read_enable) begin
      corrupt <= pss_bench_pkg::sram_fault && read_address == pss_bench_pkg::FAULT_ADDRESS;
      stuck <= pss_bench_pkg::sram_stuck && read_address == pss_bench_pkg::FAULT_ADDRESS;
    end
  end

  assign A_DOUT = (core_dout ^ (corrupt ? pss_bench_pkg::FAULT_BITS : 64'd0)) &
                  ~(stuck ? pss_bench_pkg::FAULT_BITS : 64'd0);

  // while the bench marks every lane idle, no clock edge and no enable
  reg clocked = 1'b0;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if (pss_bench_pkg::sram_idle) begin
      pss_bench_pkg::sram_error($sformatf("%m clocked while every lane is idle"));
    end
    clocked <= pss_bench_pkg::reset_released;
  end

  // enables count from the first clock edge after reset, because from a random start a lane
  // whose reset synchronizer powers up low sees no reset edge and keeps its power-up commands
  always @(posedge pss_bench_pkg::sram_idle or posedge A_MEN or posedge A_BIST_MEN or posedge A_BIST_EN) begin
    if (clocked && pss_bench_pkg::sram_idle && (A_MEN || A_BIST_MEN || A_BIST_EN)) begin
      pss_bench_pkg::sram_error($sformatf("%m enabled while every lane is idle (MEN %b, BIST_MEN %b, BIST_EN %b)",
                                          A_MEN, A_BIST_MEN, A_BIST_EN));
    end
  end

endmodule
