`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int ALTERNATING = 64;
  localparam int PATTERN = 128;
  localparam int WALKING_ONE = 72;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic [9:0]  pix_left = '0;
  logic [9:0]  pix_right = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_en = 1'b0;
  logic        ring_upd = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bogda_pss dut (.*);

  // alternating bits, then a single one among zeros
  function automatic logic pattern(int cycle);
    if (cycle < ALTERNATING)
      return cycle[0];
    return cycle == WALKING_ONE;
  endfunction

  // each chain's length, with bit 31 set where the chain inverts
  logic [31:0] chains [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  string file;

  initial begin
    if (!$value$plusargs("chains=%s", file)) begin
      $display("scan_shift: FAIL, no +chains=FILE given");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      chains[i] = '1;
    $readmemh(file, chains);
    for (int i = 0; i < CHAINS; i++) begin
      if (chains[i] === '1 || chains[i][30:0] == 0) begin
        $display("scan_shift: FAIL, %s gives no length for chain %0d", file, i);
        $finish;
      end
      length[i] = int'(chains[i][30:0]);
      inverted[i] = chains[i][31];
      mismatches[i] = 0;
      if (length[i] > longest)
        longest = length[i];
    end

    // both clocks in phase at 50 ns, inputs changed while they are low, outputs sampled 5 ns ahead of the edge
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = cycle < PATTERN ? pattern(cycle) ^ inverted[i] : inverted[i];
      #20;
      for (int i = 0; i < CHAINS; i++)
        if (cycle >= length[i] && cycle < length[i] + PATTERN && scan_out[i] !== pattern(cycle - length[i])) begin
          if (mismatches[i] == 0)
            $display("scan_shift: chain %0d reads %b at cycle %0d, %0d cycles after bit %0d went in as %b",
                     i, scan_out[i], cycle, length[i], cycle - length[i], pattern(cycle - length[i]));
          mismatches[i]++;
        end
      #5 {clk, ring_clk} = 2'b11;
      #25 {clk, ring_clk} = 2'b00;
    end

    for (int i = 0; i < CHAINS; i++)
      if (mismatches[i] > 0 || length[i] <= 0)
        $display("scan_shift: MISS  chain %0d of %0d flops, %0d of %0d bits wrong", i, length[i], mismatches[i], PATTERN);
    if (mismatches.sum() > 0 || longest <= 0)
      $display("scan_shift: FAIL, %0d bits wrong over %0d chains", mismatches.sum(), CHAINS);
    else
      $display("scan_shift: PASS, %0d alternating bits and a walking one return through all %0d chains after exactly their lengths (%0d cycles longest)",
               ALTERNATING, CHAINS, longest);
    $finish;
  end

endmodule
