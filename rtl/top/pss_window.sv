module pss_window
  import pss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // accepted pixel
  input  logic                      acc_valid,
  input  logic                      acc_bypass,
  input  logic [COLUMN_BITS-1:0]    acc_column,
  input  logic [SRAM_ADDR_BITS-1:0] acc_read_addr,
  input  logic [PIX_BITS-1:0]       acc_left,
  input  logic [PIX_BITS-1:0]       acc_right,
  input  logic [LANES-1:0]          acc_lane_en,
  input  logic [BASE_BITS-1:0]      hdr_base,

  // delay line bist port
  input  logic                      bist_en,
  input  logic                      bist_write_men,
  input  logic                      bist_read_men,
  input  logic [SRAM_ADDR_BITS-1:0] bist_addr,
  input  logic [15:0]               bist_data,
  output logic [15:0]               sram_dout,

  // window bus root
  output logic                      win_valid,
  output logic                      win_sol,
  output logic [PIX_BITS-1:0]       win_left,
  output logic [WIN_BITS-1:0]       win_pix,
  output logic [COUNT_BITS-1:0]     win_count,
  output logic [LANES-1:0]          win_lane_en
);

  // right pixel delay line
  pss_sram_dp256x16 u_delay_line (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_men      (acc_valid),
    .write_addr     (acc_column[SRAM_ADDR_BITS-1:0]),
    .write_data     ({{(16-PIX_BITS){1'b0}}, acc_right}),
    .read_men       (acc_valid && !acc_bypass),
    .read_addr      (acc_read_addr),
    .bist_en        (bist_en),
    .bist_write_men (bist_write_men),
    .bist_read_men  (bist_read_men),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .dout           (sram_dout)
  );

  // fill rule and genuine entries, the row's base is loaded with its first pixel
  logic signed [COLUMN_BITS:0] relative;
  logic                        fill;
  logic [COUNT_BITS-1:0]       genuine;

  assign relative = $signed({1'b0, acc_column}) - $signed({{(COLUMN_BITS-BASE_BITS+1){1'b0}}, hdr_base});
  assign fill = (relative <= 0);

  always_comb begin
    if (relative < 0) begin
      genuine = '0;
    end else if (relative >= $signed((COLUMN_BITS+1)'(WIN_TAPS - 1))) begin
      genuine = COUNT_BITS'(WIN_TAPS);
    end else begin
      genuine = COUNT_BITS'(relative + 1);
    end
  end

  // read issued
  logic                  read_valid;
  logic                  read_bypass;
  logic                  read_fill;
  logic                  read_sol;
  logic [PIX_BITS-1:0]   read_right;
  logic [PIX_BITS-1:0]   read_left;
  logic [COUNT_BITS-1:0] read_count;
  logic [LANES-1:0]      read_lane_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      read_bypass <= acc_bypass;
      read_fill <= fill;
      read_sol <= (acc_column == '0);
      read_right <= acc_right;
      read_left <= acc_left;
      read_count <= genuine;
      read_lane_en <= acc_lane_en;
    end
  end

  // data captured in the wrapper
  logic                  data_valid;
  logic                  data_bypass;
  logic                  data_fill;
  logic                  data_sol;
  logic [PIX_BITS-1:0]   data_right;
  logic [PIX_BITS-1:0]   data_left;
  logic [COUNT_BITS-1:0] data_count;
  logic [LANES-1:0]      data_lane_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_bypass <= read_bypass;
      data_fill <= read_fill;
      data_sol <= read_sol;
      data_right <= read_right;
      data_left <= read_left;
      data_count <= read_count;
      data_lane_en <= read_lane_en;
    end
  end

  // window shift, entries left of column 0 all take the row's first pixel
  logic [PIX_BITS-1:0] newest;

  assign newest = data_bypass ? data_right : sram_dout[PIX_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      win_pix[PIX_BITS-1:0] <= newest;
      win_sol <= data_sol;
      win_left <= data_left;
      win_count <= data_count;
      win_lane_en <= data_lane_en;
    end
  end

  for (genvar k = 1; k < WIN_TAPS; k++) begin : g_tap
    always_ff @(posedge clk) begin
      if (data_valid) begin
        win_pix[PIX_BITS*k+:PIX_BITS] <= data_fill ? newest : win_pix[PIX_BITS*(k-1)+:PIX_BITS];
      end
    end
  end

endmodule
