`timescale 1ps / 1ps

module pss_lane_tb;

  parameter int HYP_PER_LANE = 10;

  localparam int MAX_HYPS = 10;
  localparam int SUM_BITS = 16;
  localparam int COEF_BITS = 16;
  localparam int WIN_TAPS = 32;
  localparam int PIX_BITS = 10;
  localparam int LANE_LATENCY = 5;
  localparam int HEADER_LEAD = 3;
  localparam int HEADER_SPACING = 16;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_CELLS = 1 << 12;
  localparam int MAX_SETS = 8;
  localparam int MAX_FAILS = 20;
  localparam int ROW_PIXELS = 2048;
  localparam longint CLK_FIRST_PS = 10000;
  localparam longint PERIOD_PS = 7142;
  localparam longint DRIVE_DELAY_PS = 1000;
  localparam longint SAMPLE_LEAD_PS = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = '0;
  logic [2:0] scan_out;
  logic hdr_valid = 1'b0;
  logic [10:0] hdr_row = '0;
  logic [7:0] hdr_base = '0;
  logic [COEF_BITS*HYP_PER_LANE-1:0] coef_d0 = '0;
  logic [COEF_BITS*HYP_PER_LANE-1:0] coef_dr = '0;
  logic [COEF_BITS*HYP_PER_LANE-1:0] coef_dc = '0;
  logic win_valid = 1'b0;
  logic win_sol = 1'b0;
  logic [PIX_BITS-1:0] win_left = '0;
  logic [WIN_TAPS*PIX_BITS-1:0] win_pix = '0;
  logic [5:0] win_count = '0;
  logic sum_valid;
  logic [SUM_BITS*HYP_PER_LANE-1:0] sum_data;
  logic sum_clamp;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_clear = 1'b0;
  logic [1:0] bist_fail;

  pss_lane #(.HYP_PER_LANE(HYP_PER_LANE)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_valid(hdr_valid),
    .hdr_row(hdr_row),
    .hdr_base(hdr_base),
    .coef_d0(coef_d0),
    .coef_dr(coef_dr),
    .coef_dc(coef_dc),
    .win_valid(win_valid),
    .win_sol(win_sol),
    .win_left(win_left),
    .win_pix(win_pix),
    .win_count(win_count),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .sum_clamp(sum_clamp),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // case files
  string case_dir = "tests/cases/lane_h10";
  logic [63:0] stim [MAX_CYCLES];
  logic [223:0] expected [MAX_CELLS];
  logic [COEF_BITS*MAX_HYPS-1:0] coefs [3*MAX_SETS];
  logic [31:0] meta [4];
  int due_cell [MAX_CYCLES];
  int run_length;
  int cell_count;
  int set_count;

  int fail_count = 0;

  task automatic fail(string message);
    fail_count++;
    if (fail_count <= MAX_FAILS)
      $display("BENCH FAIL %s", message);
  endtask

  function automatic string cell_name(int index);
    logic [31:0] tag = expected[index][191:160];
    return $sformatf("frame %s cell (%0d, %0d)", tag[24] ? "B" : "A", tag[23:16], tag[15:8]);
  endfunction

  // time base
  function automatic longint clk_edge_ps(longint k);
    return CLK_FIRST_PS + k * PERIOD_PS;
  endfunction

  task automatic wait_until(longint t_ps);
    longint now = longint'($time);
    if (t_ps > now)
      #(t_ps - now);
  endtask

  // loading
  task automatic load_case();
    int last_header = -HEADER_SPACING;
    int last_sol = -1;
    int open_header = -1;

    void'($value$plusargs("cases=%s", case_dir));
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stim[i] = '1;
      due_cell[i] = -1;
    end
    for (int i = 0; i < MAX_CELLS; i++)
      expected[i] = '1;
    for (int i = 0; i < 3 * MAX_SETS; i++)
      coefs[i] = '1;
    for (int i = 0; i < 4; i++)
      meta[i] = '1;

    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/expect.hex"}, expected);
    $readmemh({case_dir, "/coef.hex"}, coefs);

    run_length = meta[0];
    cell_count = meta[2];
    set_count = 0;
    while (set_count < MAX_SETS && coefs[3 * set_count + 2] != '1)
      set_count++;
    if (meta[1] != HYP_PER_LANE)
      fail($sformatf("case error: %s is for %0d hypotheses, the lane has %0d", case_dir, meta[1], HYP_PER_LANE));
    if (meta[3] != LANE_LATENCY)
      fail($sformatf("case error: %s expects a lane latency of %0d", case_dir, meta[3]));
    if (run_length == 0 || run_length >= MAX_CYCLES || stim[run_length - 1] == '1 || stim[run_length] != '1)
      fail($sformatf("case error: stim.hex does not hold the %0d cycles of meta.hex", run_length));
    if (cell_count == 0 || cell_count >= MAX_CELLS || expected[cell_count - 1] == '1 || expected[cell_count] != '1)
      fail($sformatf("case error: expect.hex does not hold the %0d cells of meta.hex", cell_count));
    if (set_count == 0)
      fail("case error: coef.hex holds no coefficient set");

    for (int i = 0; i < cell_count; i++) begin
      int due = expected[i][223:192];
      if (due <= 0 || due >= run_length)
        fail($sformatf("case error: %s due at cycle %0d outside the run", cell_name(i), due));
      else if (due_cell[due] >= 0)
        fail($sformatf("case error: %s and %s due at the same cycle %0d",
                       cell_name(due_cell[due]), cell_name(i), due));
      else
        due_cell[due] = i;
    end

    // the port rules of the row header
    for (int k = 0; k < run_length; k++) begin
      logic [63:0] word = stim[k];
      if (int'(word[62]) >= set_count)
        fail($sformatf("case error: cycle %0d names coefficient set %0d", k, word[62]));
      if (word[22]) begin
        if (k < last_header + HEADER_SPACING)
          fail($sformatf("case error: header at cycle %0d follows the one at %0d", k, last_header));
        if (k <= last_sol)
          fail($sformatf("case error: header at cycle %0d does not follow the row start at %0d", k, last_sol));
        if (open_header >= 0)
          fail($sformatf("case error: headers at cycles %0d and %0d for one row", open_header, k));
        last_header = k;
        open_header = k;
      end
      if (word[21] && word[20]) begin
        if (open_header < 0 || k < open_header + HEADER_LEAD)
          fail($sformatf("case error: row start at cycle %0d without a header %0d cycles before", k, HEADER_LEAD));
        last_sol = k;
        open_header = -1;
      end
    end

    $display("BENCH case %s: %0d cycles, %0d cells, %0d coefficient sets, %0d hypotheses",
             case_dir, run_length, cell_count, set_count, HYP_PER_LANE);
  endtask

  // clock
  task automatic run_clk();
    for (longint k = 0; ; k++) begin
      wait_until(clk_edge_ps(k) - PERIOD_PS / 2);
      clk = 1'b0;
      wait_until(clk_edge_ps(k));
      clk = 1'b1;
    end
  endtask

  // stimulus, applied after the edge before the one that samples it
  logic [PIX_BITS-1:0] row_right [ROW_PIXELS];

  function automatic logic [PIX_BITS-1:0] junk(int k, int tap);
    logic [31:0] x = k * 32'h9e3779b1 + tap * 32'h85ebca6b + 32'h2545f491;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    return x[PIX_BITS-1:0];
  endfunction

  task automatic apply_stim(int k);
    logic [63:0] word = stim[k];
    int column = int'(word[52:42]);
    int base = int'(word[60:53]);
    int coef_set = int'(word[62]);

    rst_n = word[61];
    hdr_valid = word[22];
    hdr_row = word[33:23];
    hdr_base = word[41:34];
    coef_d0 = coefs[3 * coef_set][COEF_BITS*HYP_PER_LANE-1:0];
    coef_dr = coefs[3 * coef_set + 1][COEF_BITS*HYP_PER_LANE-1:0];
    coef_dc = coefs[3 * coef_set + 2][COEF_BITS*HYP_PER_LANE-1:0];
    win_valid = word[21];
    win_sol = word[20];
    win_left = word[19:10];

    // window of an accepted pixel from the right pixels of its row, junk between pixels
    if (word[21]) begin
      row_right[column] = word[9:0];
      for (int tap = 0; tap < WIN_TAPS; tap++) begin
        int x = column - base - tap;
        win_pix[PIX_BITS*tap +: PIX_BITS] = row_right[x < 0 ? 0 : x];
      end
      win_count = 6'(column - base + 1 < 0 ? 0 : column - base + 1 > WIN_TAPS ? WIN_TAPS : column - base + 1);
    end else begin
      for (int tap = 0; tap < WIN_TAPS; tap++)
        win_pix[PIX_BITS*tap +: PIX_BITS] = junk(k, tap);
      win_count = 6'(junk(k, WIN_TAPS));
    end
  endtask

  // outputs of cycle k, read just ahead of edge k
  bit reset_seen = 1'b0;
  int received = 0;
  int clamps = 0;

  task automatic check_outputs(int k);
    int due = due_cell[k];

    // from a random start the reset acts at the latest on the first edge that samples it low
    if (!reset_seen) begin
      reset_seen = !rst_n;
      return;
    end

    if ($isunknown(bist_fail))
      fail($sformatf("cycle %0d: bist_fail unknown", k));
    else if (bist_fail != 2'b00)
      fail($sformatf("cycle %0d: bist_fail %b with BIST idle", k, bist_fail));

    if ($isunknown(sum_data) || $isunknown(sum_clamp))
      fail($sformatf("cycle %0d: sum_data %h, sum_clamp %b unknown", k, sum_data, sum_clamp));

    if ($isunknown(sum_valid)) begin
      fail($sformatf("cycle %0d: sum_valid unknown", k));
    end else if (sum_valid) begin
      if (due < 0) begin
        fail($sformatf("cycle %0d: sum_valid with no cell due", k));
      end else begin
        logic [SUM_BITS*HYP_PER_LANE-1:0] sums = expected[due][SUM_BITS*HYP_PER_LANE-1:0];
        logic clamp = expected[due][160];
        received++;
        clamps += int'(sum_clamp);
        if (sum_data !== sums) begin
          string differ = "";
          for (int h = 0; h < HYP_PER_LANE; h++)
            if (sum_data[SUM_BITS*h +: SUM_BITS] !== sums[SUM_BITS*h +: SUM_BITS])
              differ = {differ, $sformatf(", S[%0d] %0d expected %0d", h, sum_data[SUM_BITS*h +: SUM_BITS],
                                          sums[SUM_BITS*h +: SUM_BITS])};
          fail($sformatf("cycle %0d: %s sum mismatch%s", k, cell_name(due), differ));
        end
        if (sum_clamp !== clamp)
          fail($sformatf("cycle %0d: %s sum_clamp %b expected %b", k, cell_name(due), sum_clamp, clamp));
      end
    end else if (due >= 0) begin
      fail($sformatf("cycle %0d: %s due, sum_valid low", k, cell_name(due)));
    end
  endtask

  task automatic finish_run();
    if (received != cell_count)
      fail($sformatf("%0d of %0d cells arrived at their cycle", received, cell_count));
    $display("BENCH %0d cells received, %0d expected, %0d with CLAMP", received, cell_count, clamps);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", fail_count);
    $finish;
  endtask

  // watchdog
  bit loaded = 1'b0;

  initial begin
    wait (loaded);
    wait_until(clk_edge_ps(longint'(run_length) + 1000));
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  // main
  initial begin
    load_case();
    loaded = 1'b1;
    if (fail_count > 0) begin
      $display("BENCH FAIL %0d errors", fail_count);
      $finish;
    end
    fork
      run_clk();
    join_none

    for (int k = 0; k < run_length; k++) begin
      wait_until(clk_edge_ps(longint'(k) - 1) + DRIVE_DELAY_PS);
      apply_stim(k);
      wait_until(clk_edge_ps(longint'(k)) - SAMPLE_LEAD_PS);
      check_outputs(k);
    end
    wait_until(clk_edge_ps(longint'(run_length) - 1) + DRIVE_DELAY_PS);
    finish_run();
  end

endmodule
