module pss_lane_control
  import pss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // row header
  input  logic                        hdr_valid,
  input  logic [ROW_BITS-1:0]         hdr_row,
  input  logic [BASE_BITS-1:0]        hdr_base,
  output logic                        header_stage1,
  output logic                        header_stage2,
  output logic                        header_first,
  output logic [BASE_BITS-1:0]        header_base,

  // serial product of DR and the next row index
  output logic                        serial_load,
  output logic                        serial_step,
  output logic                        serial_done,
  output logic                        serial_bit,

  // captured pixel
  input  logic                        valid1,
  input  logic                        sol1,
  input  logic [PIX_BITS-1:0]         left1,

  // pipeline tags
  output logic [2:0]                  position1,
  output logic [CELL_COLUMN_BITS-1:0] cell1,
  output logic [2:0]                  phase1,
  output logic                        valid2,
  output logic [2:0]                  position2,
  output logic [CELL_COLUMN_BITS-1:0] cell2,
  output logic [2:0]                  phase2,
  output logic                        valid3,
  output logic [PIX_BITS-1:0]         left3,
  output logic                        valid4,
  output logic                        sol4,
  output logic [2:0]                  position4,
  output logic [CELL_COLUMN_BITS-1:0] cell4,
  output logic [2:0]                  phase4
);

  // header stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_stage1 <= 1'b0;
      header_stage2 <= 1'b0;
    end else begin
      header_stage1 <= hdr_valid;
      header_stage2 <= header_stage1;
    end
  end

  logic [ROW_BITS-1:0] header_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_row <= '0;
      header_base <= '0;
    end else if (hdr_valid) begin
      header_row <= hdr_row;
      header_base <= hdr_base;
    end
  end

  assign header_first = (header_row == '0);

  // serial run: load, one step per row index bit, two idle cycles, done
  // The idle cycles make the DR of the product that a row takes at least 12 cycles older
  // than the row's first pixel at the pixel port. Runs repeat for as long as the lane's clock
  // runs, so that a DR copied during a pause within a row still reaches the next row. The
  // top's root clock gate stops that clock 32 cycles after the last pixel.
  localparam int SERIAL_LAST = ROW_BITS + 3;
  localparam int SERIAL_COUNT_BITS = $clog2(SERIAL_LAST + 1);

  logic [SERIAL_COUNT_BITS-1:0] serial_count;
  logic                         serial_end;

  assign serial_end = (serial_count == SERIAL_COUNT_BITS'(SERIAL_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_count <= '0;
    end else if (hdr_valid || serial_end) begin
      serial_count <= '0;
    end else begin
      serial_count <= serial_count + 1'b1;
    end
  end

  assign serial_load = (serial_count == '0);
  assign serial_step = (serial_count != '0) && (serial_count <= SERIAL_COUNT_BITS'(ROW_BITS));
  assign serial_done = serial_end && !hdr_valid;

  // row index bits, lowest first
  logic [ROW_BITS-1:0] serial_row;

  always_ff @(posedge clk) begin
    if (serial_load) begin
      serial_row <= header_row + 1'b1;
    end else if (serial_step) begin
      serial_row <= serial_row >> 1;
    end
  end

  assign serial_bit = serial_row[0];

  // column and row phase of the captured pixel
  logic [COLUMN_BITS-1:0] column_next;
  logic [2:0]             phase_row;
  logic [COLUMN_BITS-1:0] column1;

  assign column1 = sol1 ? COLUMN_BITS'(0) : column_next;
  assign position1 = column1[2:0];
  assign cell1 = column1[COLUMN_BITS-1:3];
  assign phase1 = sol1 ? header_row[2:0] : phase_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_next <= '0;
      phase_row <= '0;
    end else if (valid1) begin
      column_next <= column1 + 1'b1;
      phase_row <= phase1;
    end
  end

  // stage 2
  logic                sol2;
  logic [PIX_BITS-1:0] left2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol2 <= 1'b0;
      position2 <= '0;
      cell2 <= '0;
      phase2 <= '0;
      left2 <= '0;
    end else if (valid1) begin
      sol2 <= sol1;
      position2 <= position1;
      cell2 <= cell1;
      phase2 <= phase1;
      left2 <= left1;
    end
  end

  // stage 3
  logic                        sol3;
  logic [2:0]                  position3;
  logic [CELL_COLUMN_BITS-1:0] cell3;
  logic [2:0]                  phase3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol3 <= 1'b0;
      position3 <= '0;
      cell3 <= '0;
      phase3 <= '0;
      left3 <= '0;
    end else if (valid2) begin
      sol3 <= sol2;
      position3 <= position2;
      cell3 <= cell2;
      phase3 <= phase2;
      left3 <= left2;
    end
  end

  // stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol4 <= 1'b0;
      position4 <= '0;
      cell4 <= '0;
      phase4 <= '0;
    end else if (valid3) begin
      sol4 <= sol3;
      position4 <= position3;
      cell4 <= cell3;
      phase4 <= phase3;
    end
  end

endmodule
