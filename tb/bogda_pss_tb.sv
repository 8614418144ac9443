`timescale 1ps / 1ps

// read by the lane SRAM model (tb/sram_1p_256x64_model.sv)
package pss_bench_pkg;

  // march faults: bit 37 of word 0x5a reads inverted, or reads 0 (stuck at 0)
  localparam logic [7:0] FAULT_ADDRESS = 8'h5a;
  localparam logic [63:0] FAULT_BITS = 64'd1 << 37;

  // set by the lane SRAM model, the kit's model has no fault to place
  bit fault_model = 1'b0;
  bit reset_released = 1'b0;
  bit sram_idle = 1'b0;
  bit sram_fault = 1'b0;
  bit sram_stuck = 1'b0;
  int sram_errors = 0;

  function automatic void sram_error(string message);
    sram_errors++;
    if (sram_errors <= 20)
      $display("BENCH FAIL t=%0t ps %s", $time, message);
  endfunction

endpackage

module bogda_pss_tb;

  localparam int CHAIN_BITS = 1586;
  localparam int IMAGE_BITS = 1600;
  localparam int STATUS_BITS = 13;
  localparam int LATENCY_LIMIT = 24;
  localparam int MAX_CYCLES = 1 << 21;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_IMAGES = 256;
  localparam int MAX_RING_EDGES = 1 << 19;
  localparam int MAX_FAILS = 20;
  localparam longint CLK_FIRST_PS = 10000;
  localparam longint RING_FIRST_PS = 5000;
  localparam longint RING_PERIOD_PS = 50000;
  localparam longint SAMPLE_LEAD_PS = 200;
  localparam longint RING_SAMPLE_LEAD_PS = 1000;

  localparam int ACTION_LOAD = 1;
  localparam int ACTION_UPDATE = 2;
  localparam int ACTION_READ = 3;
  localparam int ACTION_RING_RESET = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_sol = 1'b0;
  logic [9:0] pix_left = '0;
  logic [9:0] pix_right = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_en = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bogda_pss dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .pix_left(pix_left),
    .pix_right(pix_right),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_en(ring_en),
    .ring_upd(ring_upd),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name;
  string case_dir;
  logic [31:0] stim [MAX_CYCLES];
  logic [191:0] expected [MAX_WORDS];
  logic [79:0] ring_events [MAX_EVENTS];
  logic [IMAGE_BITS-1:0] images [MAX_IMAGES];
  logic [31:0] meta [8];
  int run_length;
  int stim_count;
  int expect_count;
  int event_count;
  int image_count;
  int enabled_hyps;
  int stream_first;
  int stream_last;
  bit print_figures;
  bit drops_allowed;

  real period_ns = 7.142;
  longint period_ps;

  int fail_count = 0;
  bit setup_done = 1'b0;
  bit verbose = 1'b0;

  task automatic fail(string message);
    fail_count++;
    $display("BENCH FAIL t=%0t ps %s", $time, message);
    if (fail_count <= MAX_FAILS)
      $error("%s", message);
  endtask

  // time base
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  task automatic wait_until(longint t_ps);
    longint now = now_ps();
    if (t_ps > now)
      #(t_ps - now);
  endtask

  function automatic longint clk_edge_ps(longint k);
    return CLK_FIRST_PS + k * period_ps;
  endfunction

  function automatic longint ring_rise_ps(longint j);
    return RING_FIRST_PS + j * RING_PERIOD_PS;
  endfunction

  function automatic longint ring_fall_ps(longint j);
    return RING_FIRST_PS + RING_PERIOD_PS / 2 + j * RING_PERIOD_PS;
  endfunction

  function automatic longint first_rise_after(longint t_ps);
    if (t_ps < RING_FIRST_PS)
      return 0;
    return (t_ps - RING_FIRST_PS) / RING_PERIOD_PS + 1;
  endfunction

  function automatic longint first_fall_after(longint t_ps);
    if (t_ps < ring_fall_ps(0))
      return 0;
    return (t_ps - ring_fall_ps(0)) / RING_PERIOD_PS + 1;
  endfunction

  // loading
  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    period_ps = longint'(period_ns * 1000.0);
    case_dir = {"tests/cases/", test_name, "/"};

    for (int i = 0; i < MAX_CYCLES; i++)
      stim[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      expected[i] = '1;
    for (int i = 0; i < MAX_EVENTS; i++)
      ring_events[i] = '1;
    for (int i = 0; i < MAX_IMAGES; i++)
      images[i] = '1;
    for (int i = 0; i < 8; i++)
      meta[i] = '1;

    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "stim.hex"}, stim);
    $readmemh({case_dir, "expect.hex"}, expected);
    $readmemh({case_dir, "ring.hex"}, ring_events);
    $readmemh({case_dir, "config.hex"}, images);

    stim_count = 0;
    while (stim_count < MAX_CYCLES && stim[stim_count] != '1)
      stim_count++;
    expect_count = 0;
    while (expect_count < MAX_WORDS && expected[expect_count][191:160] != '1)
      expect_count++;
    event_count = 0;
    while (event_count < MAX_EVENTS && ring_events[event_count] != '1)
      event_count++;
    image_count = 0;
    while (image_count < MAX_IMAGES && images[image_count] != '1)
      image_count++;

    for (int i = 0; i < 5; i++)
      if (meta[i] == '1)
        fail($sformatf("meta.hex word %0d missing", i));
    run_length = meta[0];
    enabled_hyps = meta[1];
    stream_first = meta[2];
    stream_last = meta[3];
    print_figures = meta[4][0];
    drops_allowed = meta[4][1];
    if (stim_count != run_length || run_length == 0)
      fail($sformatf("stim.hex holds %0d cycles, meta.hex says %0d", stim_count, run_length));
    for (int i = 0; i < event_count; i++) begin
      int action = ring_events[i][47:40];
      int image = ring_events[i][39:32];
      if (action < ACTION_LOAD || action > ACTION_RING_RESET)
        fail($sformatf("ring event %0d has unknown action %0d", i, action));
      if ((action == ACTION_LOAD || action == ACTION_READ) && image >= image_count)
        fail($sformatf("ring event %0d names missing image %0d", i, image));
      if (i > 0 && ring_events[i][79:48] < ring_events[i-1][79:48])
        fail($sformatf("ring event %0d is out of time order", i));
    end
    $display("BENCH case %s: %0d cycles, %0d words, %0d ring events, %0d images, period %0d ps",
             test_name, run_length, expect_count, event_count, image_count, period_ps);
  endtask

  // clocks
  task automatic run_clk();
    for (longint k = 0; ; k++) begin
      wait_until(clk_edge_ps(k) - period_ps / 2);
      clk = 1'b0;
      wait_until(clk_edge_ps(k));
      clk = 1'b1;
    end
  endtask

  task automatic run_ring_clk();
    for (longint j = 0; ; j++) begin
      wait_until(ring_rise_ps(j));
      ring_clk = 1'b1;
      wait_until(ring_fall_ps(j));
      ring_clk = 1'b0;
    end
  endtask

  // ring host, one process per signal
  bit shift_done = 1'b0;
  bit update_done = 1'b0;
  bit ring_reset_done = 1'b0;
  logic ring_out_log [MAX_RING_EDGES];

  task automatic check_read(longint j0, int event_index, logic [15:0] status_value,
                            logic [15:0] status_mask, logic [CHAIN_BITS-1:0] chain_before,
                            logic [CHAIN_BITS-1:0] known_before);
    logic [CHAIN_BITS-1:0] read_image;
    logic [15:0] expected_status = status_value;
    for (int i = 0; i < CHAIN_BITS; i++)
      read_image[i] = ring_out_log[(j0 + 1 + i) % MAX_RING_EDGES];

    // with the kit's SRAM model every lane SRAM passes its march
    if (!pss_bench_pkg::fault_model)
      expected_status[10:3] = '0;

    if ((read_image[STATUS_BITS-1:0] & status_mask[STATUS_BITS-1:0]) !=
        (expected_status[STATUS_BITS-1:0] & status_mask[STATUS_BITS-1:0]))
      fail($sformatf("ring event %0d READ status %04h, expected %04h under mask %04h",
                     event_index, read_image[STATUS_BITS-1:0],
                     expected_status[STATUS_BITS-1:0], status_mask[STATUS_BITS-1:0]));
    for (int i = STATUS_BITS; i < CHAIN_BITS; i++)
      if (known_before[i] && read_image[i] !== chain_before[i]) begin
        fail($sformatf("ring event %0d READ chain bit %0d is %b, loaded %b",
                       event_index, i, read_image[i], chain_before[i]));
        break;
      end
  endtask

  task automatic run_shifts();
    longint free_edge = 0;
    for (int e = 0; e < event_count; e++) begin
      int action = ring_events[e][47:40];
      int image = ring_events[e][39:32];
      longint j0;
      logic [IMAGE_BITS-1:0] bits;
      logic [CHAIN_BITS-1:0] chain_before;
      logic [CHAIN_BITS-1:0] known_before;
      if (action != ACTION_LOAD && action != ACTION_READ)
        continue;
      j0 = first_rise_after(clk_edge_ps(ring_events[e][79:48]));

      // the status is captured at the first edge, so a read needs ring_en low there
      if (j0 < free_edge + (action == ACTION_READ ? 1 : 0)) begin
        fail($sformatf("case error: ring event %0d starts before the last shift ended", e));
        j0 = free_edge + 1;
      end

      bits = images[image];

      // chain as it stands after the capture edge
      wait_until(ring_fall_ps(j0));
      chain_before = shadow;
      known_before = shadow_known;
      for (int i = 0; i < CHAIN_BITS; i++) begin
        wait_until(ring_fall_ps(j0 + i));
        ring_en = 1'b1;
        ring_in = bits[i];
      end
      wait_until(ring_fall_ps(j0 + CHAIN_BITS));
      ring_en = 1'b0;
      ring_in = 1'b0;
      free_edge = j0 + CHAIN_BITS;

      if (action == ACTION_READ) begin
        wait_until(ring_rise_ps(j0 + CHAIN_BITS));
        check_read(j0, e, ring_events[e][31:16], ring_events[e][15:0], chain_before, known_before);
      end
    end
    shift_done = 1'b1;
  endtask

  task automatic run_updates();
    longint free_edge = 0;
    for (int e = 0; e < event_count; e++) begin
      longint j0;
      int pulse;
      if (ring_events[e][47:40] != ACTION_UPDATE)
        continue;
      j0 = first_rise_after(clk_edge_ps(ring_events[e][79:48]));
      pulse = ring_events[e][39:32];
      if (pulse == 0) begin
        fail($sformatf("case error: ring event %0d UPDATE has no pulse length", e));
        pulse = 2;
      end
      if (j0 < free_edge) begin
        fail($sformatf("case error: ring event %0d UPDATE overlaps the previous one", e));
        j0 = free_edge;
      end
      wait_until(ring_fall_ps(j0));
      ring_upd = 1'b1;
      wait_until(ring_fall_ps(j0 + pulse));
      ring_upd = 1'b0;
      free_edge = j0 + pulse + 1;
    end
    update_done = 1'b1;
  endtask

  task automatic run_ring_resets();
    longint free_edge = 0;
    for (int e = 0; e < event_count; e++) begin
      longint m0;
      longint fall;
      int length;
      if (ring_events[e][47:40] != ACTION_RING_RESET)
        continue;

      // early resets fall 1 ns after a clk edge, so that they can meet any cycle of a handshake
      if (ring_events[e][16])
        fall = clk_edge_ps(ring_events[e][79:48]) + 1000;
      else
        fall = ring_fall_ps(first_fall_after(clk_edge_ps(ring_events[e][79:48])));
      m0 = first_fall_after(fall - 1);
      length = ring_events[e][39:32];
      if (m0 < free_edge) begin
        fail($sformatf("case error: ring event %0d RING_RESET overlaps the previous one", e));
        m0 = free_edge;
        fall = ring_fall_ps(m0);
      end
      wait_until(fall);
      ring_rst_n = 1'b0;
      wait_until(ring_fall_ps(m0 + length));
      ring_rst_n = 1'b1;
      free_edge = m0 + length + 1;
    end
    ring_reset_done = 1'b1;
  endtask

  // chain shadow, ring_out and host rule
  logic [CHAIN_BITS-1:0] shadow;
  logic [CHAIN_BITS-1:0] shadow_known = '0;
  bit rst_rose = 1'b0;

  always @(posedge rst_n) begin
    rst_rose = 1'b1;
    pss_bench_pkg::reset_released = 1'b1;
  end

  task automatic run_ring_monitor();
    int edges_since_release = 2;
    bit upd_previous = 1'b0;
    bit hold = 1'b0;
    int hold_left = 0;
    for (longint j = 0; ; j++) begin
      bit ignored;
      bit upd_now;
      bit rose;
      wait_until(ring_rise_ps(j) - RING_SAMPLE_LEAD_PS);
      ring_out_log[j % MAX_RING_EDGES] = ring_out;
      rose = rst_rose;
      rst_rose = 1'b0;

      if (!ring_rst_n)
        shadow_known[STATUS_BITS-1:0] = '0;
      if ($isunknown(ring_out) && ring_rst_n && edges_since_release >= 2)
        fail($sformatf("ring_out unknown before ring edge %0d", j));
      else if (shadow_known[0] && ring_out !== shadow[0])
        fail($sformatf("ring_out %b before ring edge %0d, chain bit 0 should be %b",
                       ring_out, j, shadow[0]));

      if (!ring_rst_n) begin
        ignored = 1'b1;
        edges_since_release = 0;
      end else if (edges_since_release < 2) begin
        ignored = 1'b1;
        edges_since_release++;
      end else begin
        ignored = 1'b0;
      end

      // chain shadow
      if (!ignored && ring_en) begin
        shadow = {ring_in, shadow[CHAIN_BITS-1:1]};
        shadow_known = {1'b1, shadow_known[CHAIN_BITS-1:1]};
      end else begin
        shadow_known[STATUS_BITS-1:0] = '0;
      end

      // host rule after an update request
      upd_now = !ignored && ring_upd;
      if (upd_now && !upd_previous) begin
        hold = 1'b1;
        hold_left = 4;
      end
      upd_previous = upd_now;
      if (hold) begin
        if (ring_en)
          fail($sformatf("case error: ring_en high at ring edge %0d inside an update window", j));
        if (!rst_n)
          hold_left = 4;
        else if (rose && hold_left < 3)
          hold_left = 3;
        hold_left--;
        if (hold_left == 0)
          hold = 1'b0;
      end
    end
  endtask

  // result checking
  int next_expect = 0;
  int received = 0;
  int received_in_stream = 0;
  int max_latency = -1;
  bit reset_seen = 1'b0;

  function automatic bit word_matches(logic [63:0] word, int index);
    logic [63:0] mask = expected[index][127:64];
    return (word & mask) == (expected[index][63:0] & mask);
  endfunction

  function automatic bit ready_held(int from_cycle, int to_cycle);
    for (int c = from_cycle; c <= to_cycle; c++)
      if (!stim[c][23])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit word_due(logic [63:0] word, int index, int k);
    return expected[index][159:128] <= k && word_matches(word, index);
  endfunction

  task automatic take_word(logic [63:0] word, int k);
    int j = next_expect;
    bit skipped_required = 1'b0;
    bit skipped_optional = 1'b0;
    bit found = 1'b0;
    while (j < expect_count) begin
      if (word_due(word, j, k)) begin
        found = 1'b1;
        break;
      end
      if (!expected[j][160]) begin
        if (!drops_allowed)
          break;
        skipped_required = 1'b1;
      end else begin
        skipped_optional = 1'b1;
      end
      j++;
    end
    received++;
    if (verbose)
      $display("BENCH word %0d at cycle %0d: %016h, expect line %0d", received - 1, k, word, j);

    // realign after a mismatch, so that one fault is reported once
    if (!found) begin
      int later = j;
      while (later < expect_count && !word_due(word, later, k))
        later++;
      if (j >= expect_count) begin
        fail($sformatf("word %0d at cycle %0d is %016h, none expected", received - 1, k, word));
      end else if (later < expect_count) begin
        fail($sformatf("word %0d at cycle %0d is %016h, expect lines %0d to %0d never arrived (first %016h under mask %016h)",
                       received - 1, k, word, j, later - 1, expected[j][63:0], expected[j][127:64]));
        next_expect = later + 1;
      end else begin
        fail($sformatf("word %0d at cycle %0d is %016h, expected %016h under mask %016h (expect line %0d, last pixel at cycle %0d)",
                       received - 1, k, word, expected[j][63:0], expected[j][127:64], j,
                       expected[j][159:128]));
        if (expected[j][159:128] <= k)
          next_expect = j + 1;
      end
      return;
    end

    // drop flag
    if (drops_allowed) begin
      if (skipped_required && !word[3])
        fail($sformatf("word %0d at cycle %0d follows missing words but has DROP 0", received - 1, k));
      if (!skipped_required && !skipped_optional && word[3])
        fail($sformatf("word %0d at cycle %0d has DROP 1 with nothing missing", received - 1, k));
    end
    next_expect = j + 1;

    // latency
    begin
      int last_pixel = expected[j][159:128];
      if (!expected[j][161] && ready_held(last_pixel, k)) begin
        if (k - last_pixel > max_latency)
          max_latency = k - last_pixel;
        if (k - last_pixel > LATENCY_LIMIT)
          fail($sformatf("word %0d at cycle %0d took %0d cycles from its last pixel",
                         received - 1, k, k - last_pixel));
      end
      if (last_pixel >= stream_first && last_pixel <= stream_last)
        received_in_stream++;
    end
  endtask

  // output sampled just ahead of each clk edge
  logic held_valid = 1'b0;
  logic [63:0] held_data;

  task automatic check_outputs(int k);
    logic ready = stim[k][23];

    // from a random start the reset acts at the latest on the first clk edge that samples it low
    if (!reset_seen) begin
      reset_seen = !rst_n;
      return;
    end

    if ($isunknown(res_valid))
      fail($sformatf("res_valid unknown at cycle %0d", k));
    if (!rst_n && res_valid !== 1'b0)
      fail($sformatf("res_valid high at cycle %0d while rst_n is low", k));
    if (rst_n && held_valid) begin
      if (res_valid !== 1'b1)
        fail($sformatf("res_valid fell at cycle %0d while stalled", k));
      else if (res_data !== held_data)
        fail($sformatf("res_data changed at cycle %0d while stalled: %016h, was %016h",
                       k, res_data, held_data));
    end
    if (rst_n && res_valid === 1'b1 && $isunknown(res_data))
      fail($sformatf("res_data unknown at cycle %0d", k));

    if (rst_n && res_valid === 1'b1 && ready)
      take_word(res_data, k);

    held_valid = rst_n && res_valid === 1'b1 && !ready;
    held_data = res_data;
  endtask

  task automatic apply_stim(int k);
    logic [31:0] word = stim[k];
    pix_right = word[9:0];
    pix_left = word[19:10];
    pix_sol = word[20];
    pix_sof = word[21];
    pix_valid = word[22];
    res_ready = word[23];
    rst_n = word[24];
    pss_bench_pkg::sram_idle = word[25];
    pss_bench_pkg::sram_fault = word[26];
    pss_bench_pkg::sram_stuck = word[27];
  endtask

  task automatic finish_run();
    int missing = 0;
    for (int j = next_expect; j < expect_count; j++)
      if (!expected[j][160]) begin
        if (missing < 5)
          fail($sformatf("expected word %0d never arrived: %016h under mask %016h, last pixel at cycle %0d",
                         j, expected[j][63:0], expected[j][127:64], expected[j][159:128]));
        missing++;
      end
    if (missing > 5)
      fail($sformatf("%0d expected words never arrived", missing));
    if (rst_n && res_valid === 1'b1)
      fail($sformatf("a word %016h is still offered at the end of the run", res_data));
    if (!(shift_done && update_done && ring_reset_done))
      fail("case error: ring events run past the end of the run");
    if (pss_bench_pkg::sram_errors > 0)
      fail($sformatf("%0d lane SRAM events while every lane is idle", pss_bench_pkg::sram_errors));

    $display("BENCH %0d words received, %0d expected, max latency %0d cycles",
             received, expect_count, max_latency);
    if (print_figures) begin
      real rate;
      rate = real'(received_in_stream) * 64.0 * real'(enabled_hyps) /
             real'(stream_last - stream_first + 1);
      $display("FIGURE hyp_per_cycle %0.2f", rate);
      $display("FIGURE max_latency_cycles %0d", max_latency);
      $display("FIGURE cycles %0d", run_length);
    end
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", fail_count);
    $finish;
  endtask

  // watchdog
  initial begin
    wait (setup_done);
    wait_until(clk_edge_ps(run_length) + 100 * RING_PERIOD_PS);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // main
  initial begin
    load_case();
    setup_done = 1'b1;
    fork
      run_clk();
      run_ring_clk();
      run_ring_monitor();
      run_shifts();
      run_updates();
      run_ring_resets();
    join_none

    for (int k = 0; k < run_length; k++) begin
      wait_until(clk_edge_ps(k - 1) + 1000);
      apply_stim(k);
      wait_until(clk_edge_ps(k) - SAMPLE_LEAD_PS);
      check_outputs(k);
    end
    wait_until(clk_edge_ps(run_length - 1) + 1000);
    finish_run();
  end

endmodule
