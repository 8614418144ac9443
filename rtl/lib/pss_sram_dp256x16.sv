module pss_sram_dp256x16 (
  input  logic        clk,
  input  logic        rst_n,

  // write port
  input  logic        write_men,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,

  // read port
  input  logic        read_men,
  input  logic [7:0]  read_addr,

  // bist port, writes on port a and reads on port b
  input  logic        bist_en,
  input  logic        bist_write_men,
  input  logic        bist_read_men,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_data,

  // registered read data
  output logic [15:0] dout
);

  logic [15:0] macro_dout;
  logic        read_issued;
  logic        read_next;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_men),
    .A_WEN       (write_men),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write_men),
    .A_BIST_WEN  (bist_write_men),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_men),
    .B_WEN       (1'b0),
    .B_REN       (read_men),
    .B_ADDR      (read_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({16{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_men),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

  assign read_next = bist_en ? bist_read_men : read_men;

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
