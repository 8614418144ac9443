module pss_lane_hypothesis
  import pss_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // row header
  input  logic                    hdr_valid,
  input  logic [COEF_BITS-1:0]    coef_d0,
  input  logic [COEF_BITS-1:0]    coef_dr,
  input  logic [COEF_BITS-1:0]    coef_dc,
  input  logic                    header_stage1,
  input  logic                    header_stage2,
  input  logic                    header_first,
  input  logic [BASE_BITS-1:0]    header_base,

  // serial product of DR and the next row index
  input  logic                    serial_load,
  input  logic                    serial_step,
  input  logic                    serial_done,
  input  logic                    serial_bit,

  // window bus
  input  logic                    win_valid,
  input  logic                    win_sol,

  // captured pixel
  input  logic [WIN_BITS-1:0]     window1,
  input  logic [COUNT_BITS-1:0]   count1,
  input  logic                    valid2,
  input  logic                    valid3,
  input  logic [PIX_BITS-1:0]     left3,
  input  logic                    valid4,
  input  logic                    segment_first4,

  // cell sum
  input  logic                    use_stored,
  input  logic [SUM_BITS-1:0]     stored,
  output logic [SUM_BITS-1:0]     total,
  output logic                    segment_clamp
);

  localparam int PRODUCT_BITS = COEF_BITS + ROW_BITS;
  localparam int INDEX_WORD_BITS = 1 + INDEX_BITS + FRACTION_BITS;
  localparam int SEGMENT_BITS = 13;

  function automatic logic [INDEX_WORD_BITS-1:0] clamp_offset(input logic [OFFSET_BITS-1:0] offset);
    logic below;
    logic above;
    below = offset[OFFSET_BITS-1];
    above = !below && ((|offset[OFFSET_BITS-2:OFFSET_POINT+INDEX_BITS]) || ((&offset[OFFSET_POINT+INDEX_BITS-1:OFFSET_POINT]) && (|offset[OFFSET_POINT-1:0])));
    if (below) begin
      clamp_offset = {1'b1, {INDEX_BITS{1'b0}}, {FRACTION_BITS{1'b0}}};
    end else if (above) begin
      clamp_offset = {1'b1, {INDEX_BITS{1'b1}}, {FRACTION_BITS{1'b0}}};
    end else begin
      clamp_offset = {1'b0, offset[OFFSET_POINT+INDEX_BITS-1:OFFSET_POINT], offset[OFFSET_POINT-1:OFFSET_POINT-FRACTION_BITS]};
    end
  endfunction

  // own copy of the capture stage's valid and row start
  // Synthesis would merge identical flops inside one module, so the copy is kept here, where each
  // datapath has its own. sol1 is read only with valid1, so it takes win_sol in every cycle.
  logic valid1;
  logic sol1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      sol1 <= 1'b0;
    end else begin
      valid1 <= win_valid;
      sol1 <= win_sol;
    end
  end

  // coefficient snapshot
  logic [COEF_BITS-1:0] d0_held;
  logic [COEF_BITS-1:0] dc_next;

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      d0_held <= coef_d0;
      dc_next <= coef_dc;
    end
  end

  // serial product, DR times the next row index
  logic [COEF_BITS-1:0]    multiplicand;
  logic [COEF_BITS-1:0]    addend;
  logic [COEF_BITS:0]      step_sum;
  logic [PRODUCT_BITS-1:0] accumulator;
  logic [PRODUCT_BITS-1:0] product;

  assign addend = serial_bit ? multiplicand : '0;
  assign step_sum = {accumulator[PRODUCT_BITS-1], accumulator[PRODUCT_BITS-1:ROW_BITS]} + {addend[COEF_BITS-1], addend};

  always_ff @(posedge clk) begin
    if (serial_load) begin
      multiplicand <= coef_dr;
    end
  end

  always_ff @(posedge clk) begin
    if (serial_load) begin
      accumulator <= '0;
    end else if (serial_step) begin
      accumulator <= {step_sum, accumulator[ROW_BITS-1:1]};
    end
  end

  // serial_done is held off at a header, so the product stays put through the header stages
  always_ff @(posedge clk) begin
    if (serial_done) begin
      product <= accumulator;
    end
  end

  // row start value
  logic [OFFSET_BITS-1:0] row_term;
  logic [OFFSET_BITS-1:0] start_next;

  assign row_term = header_first ? '0 : {{(OFFSET_BITS-PRODUCT_BITS-4){product[PRODUCT_BITS-1]}}, product, 4'b0};

  always_ff @(posedge clk) begin
    if (header_stage1) begin
      start_next <= {{(OFFSET_BITS-COEF_BITS-12){d0_held[COEF_BITS-1]}}, d0_held, 12'b0} - {{(OFFSET_BITS-BASE_BITS-OFFSET_POINT){1'b0}}, header_base, {OFFSET_POINT{1'b0}}} + row_term;
    end
  end

  // index of the row's first pixel
  logic [INDEX_WORD_BITS-1:0] index_start;

  always_ff @(posedge clk) begin
    if (header_stage2) begin
      index_start <= clamp_offset(start_next);
    end
  end

  // offset of the next pixel
  logic [OFFSET_BITS-1:0]     offset_next;
  logic [INDEX_WORD_BITS-1:0] index_next;
  logic [COEF_BITS-1:0]       dc_row;
  logic [OFFSET_BITS-1:0]     offset_now;
  logic [COEF_BITS-1:0]       dc_now;
  logic [OFFSET_BITS-1:0]     offset_step;

  assign offset_now = sol1 ? start_next : offset_next;
  assign dc_now = sol1 ? dc_next : dc_row;
  assign offset_step = offset_now + {{(OFFSET_BITS-COEF_BITS){dc_now[COEF_BITS-1]}}, dc_now};

  always_ff @(posedge clk) begin
    if (valid1) begin
      offset_next <= offset_step;
      index_next <= clamp_offset(offset_step);
      dc_row <= dc_now;
    end
  end

  // window select, split by the index's low bit so that p0 and p1 share their selects
  localparam int PAIRS = WIN_TAPS / 2;

  logic [INDEX_WORD_BITS-1:0] index_now;
  logic [INDEX_BITS-1:0]      index;
  logic [FRACTION_BITS-1:0]   fraction;
  logic [PIX_BITS-1:0]        taps_even [PAIRS];
  logic [PIX_BITS-1:0]        taps_odd [PAIRS];
  logic [PIX_BITS-1:0]        taps_after [PAIRS];
  logic [PIX_BITS-1:0]        even;
  logic [PIX_BITS-1:0]        odd;
  logic [PIX_BITS-1:0]        after;
  logic                       left_of_row;

  assign index_now = sol1 ? index_start : index_next;
  assign index = index_now[FRACTION_BITS+INDEX_BITS-1:FRACTION_BITS];
  assign fraction = index_now[FRACTION_BITS-1:0];

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      taps_even[k] = window1[PIX_BITS*(2*k)+:PIX_BITS];
      taps_odd[k] = window1[PIX_BITS*(2*k+1)+:PIX_BITS];
      taps_after[k] = window1[PIX_BITS*((k < PAIRS - 1) ? 2*k+2 : 2*k+1)+:PIX_BITS];
    end
  end

  assign even = taps_even[index[INDEX_BITS-1:1]];
  assign odd = taps_odd[index[INDEX_BITS-1:1]];
  assign after = taps_after[index[INDEX_BITS-1:1]];
  assign left_of_row = ({1'b0, index} >= count1) || ((fraction != 0) && ({1'b0, index} + 1'b1 >= count1));

  logic [PIX_BITS-1:0]      pixel0;
  logic [PIX_BITS-1:0]      pixel1;
  logic [FRACTION_BITS-1:0] fraction2;
  logic                     clamp2;

  always_ff @(posedge clk) begin
    if (valid1) begin
      pixel0 <= index[0] ? odd : even;
      pixel1 <= index[0] ? after : odd;
      fraction2 <= fraction;
      clamp2 <= index_now[INDEX_WORD_BITS-1] | left_of_row;
    end
  end

  // interpolate as p0 + (p1 - p0) * f / 16, rounded
  logic signed [PIX_BITS:0]   step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PIX_BITS+5:0] weighted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PIX_BITS-1:0]        interpolated;
  logic                       clamp3;

  assign step = $signed({1'b0, pixel1}) - $signed({1'b0, pixel0});
  assign weighted = $signed({2'b0, pixel0, 4'b0}) + step * $signed({1'b0, fraction2}) + (PIX_BITS+6)'(8);

  always_ff @(posedge clk) begin
    if (valid2) begin
      interpolated <= weighted[PIX_BITS+3:4];
      clamp3 <= clamp2;
    end
  end

  // absolute difference
  logic [PIX_BITS:0]   difference;
  logic [PIX_BITS-1:0] absolute;
  logic                clamp4;

  assign difference = {1'b0, left3} - {1'b0, interpolated};

  always_ff @(posedge clk) begin
    if (valid3) begin
      absolute <= difference[PIX_BITS] ? PIX_BITS'(-difference) : difference[PIX_BITS-1:0];
      clamp4 <= clamp3;
    end
  end

  // segment partial sum
  logic [SEGMENT_BITS-1:0] partial;
  logic [SEGMENT_BITS-1:0] segment_sum;
  logic                    clamp_held;

  assign segment_sum = (segment_first4 ? SEGMENT_BITS'(0) : partial) + SEGMENT_BITS'(absolute);
  assign segment_clamp = (!segment_first4 && clamp_held) || clamp4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      clamp_held <= 1'b0;
    end else if (valid4) begin
      partial <= segment_sum;
      clamp_held <= segment_clamp;
    end
  end

  // cell sum with the stored rows
  assign total = (use_stored ? stored : SUM_BITS'(0)) + SUM_BITS'(segment_sum);

endmodule
