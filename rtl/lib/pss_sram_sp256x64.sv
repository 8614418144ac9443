module pss_sram_sp256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,

  // bist port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,

  // registered read data
  output logic [63:0] dout
);

  logic [63:0] macro_dout;
  logic        read_issued;
  logic        read_next;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  assign read_next = bist_en ? (bist_men & bist_ren) : (men & ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_next;
    end
  end

  // output register with no logic in front, the macro's clock-to-output is most of the period
  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout <= macro_dout;
    end
  end

endmodule
