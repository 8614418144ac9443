`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_HALF = 3.571;
  localparam real RING_HALF = 25.0;
  localparam int CHAIN_BITS = 1586;
  localparam int STATUS_BITS = 13;
  localparam int ROW_WIDTH = 16;
  localparam int ROWS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic [9:0]  pix_left = '0;
  logic [9:0]  pix_right = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_en = 1'b0;
  logic        ring_upd = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bogda_pss dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ring image: all lanes on, a 16-pixel row, window base 0, hypothesis h at a disparity of h pixels
  logic [CHAIN_BITS-1:0] image;
  initial begin
    image = '0;
    image[18:15] = 4'hf;
    image[29:19] = ROW_WIDTH;
    for (int h = 0; h < 32; h++) begin
      image[50 + 48 * h +: 16] = 16'(h * 64);
    end
  end

  // checks from the point where both resets have been low for their minimum length
  logic checking = 1'b0;
  logic ring_checked = 1'b1;
  int   unknown [4] = '{0, 0, 0, 0};
  int   words = 0;
  string names [4] = '{"res_valid", "res_data", "ring_out", "scan_out"};

  task automatic sample(input int index, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("fourstate: %s is %h at %t", names[index], value, $realtime);
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample(0, 64'(res_valid));
      if (res_valid === 1'b1) begin
        words++;
        sample(1, res_data);
      end
      if (ring_checked) begin
        sample(2, 64'(ring_out));
      end
      sample(3, 64'(scan_out));
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic shift_chain(input logic [CHAIN_BITS-1:0] bits);
    ring_en = 1'b1;
    for (int i = 0; i < CHAIN_BITS; i++) begin
      ring_in = bits[i];
      ring_cycles(1);
    end
    ring_en = 1'b0;
    ring_in = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets together, longer than their minimums of 4 clk and 2 ring_clk cycles
    ring_cycles(3);
    checking = 1'b1;
    ring_cycles(1);
    ring_rst_n = 1'b1;
    clk_cycles(2);
    rst_n = 1'b1;
    ring_cycles(10);

    // first load: the configuration bits have no reset, so ring_out is unknown once they reach it
    ring_checked = 1'b0;
    shift_chain(image);
    ring_cycles(STATUS_BITS);
    ring_checked = 1'b1;

    // update
    ring_upd = 1'b1;
    ring_cycles(12);
    ring_upd = 1'b0;
    ring_cycles(4);

    // one cell row of pixels, rows 32 cycles apart
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < ROW_WIDTH; column++) begin
        pix_valid = 1'b1;
        pix_sof = row == 0 && column == 0;
        pix_sol = column == 0;
        pix_left = 10'($urandom);
        pix_right = 10'($urandom);
        clk_cycles(1);
      end
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      pix_sol = 1'b0;
      clk_cycles(16);
    end
    clk_cycles(100);

    // read-back of the written chain
    shift_chain(image);
    ring_cycles(10);

    if (unknown[0] + unknown[1] + unknown[2] + unknown[3] > 0) begin
      $display("fourstate: FAIL, unknown samples: res_valid %0d, res_data %0d, ring_out %0d, scan_out %0d",
               unknown[0], unknown[1], unknown[2], unknown[3]);
    end else if (words == 0) begin
      $display("fourstate: FAIL, res_valid never rose, so res_data went unchecked");
    end else begin
      $display("fourstate: PASS, control outputs known after reset, res_data known in %0d result cycles", words);
    end
    $finish;
  end

endmodule
