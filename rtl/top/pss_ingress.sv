module pss_ingress
  import pss_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // pixel port
  input  logic                        pix_valid,
  input  logic                        pix_sof,
  input  logic                        pix_sol,
  input  logic [PIX_BITS-1:0]         pix_left,
  input  logic [PIX_BITS-1:0]         pix_right,

  // active configuration and control
  input  logic [LANES-1:0]            cfg_lane_en,
  input  logic [ROW_WIDTH_BITS-1:0]   cfg_row_width,
  input  logic                        copy,
  input  logic                        bist_busy,
  input  logic [BASE_BITS-1:0]        hdr_base,

  // row start, decided in this cycle
  output logic                        row_start,
  output logic                        row_start_sof,
  output logic [ROW_BITS-1:0]         row_start_index,
  output logic [ROW_BITS-1:0]         row_index,

  // accepted pixel
  output logic                        acc_valid,
  output logic                        acc_bypass,
  output logic [COLUMN_BITS-1:0]      acc_column,
  output logic [SRAM_ADDR_BITS-1:0]   acc_read_addr,
  output logic [PIX_BITS-1:0]         acc_left,
  output logic [PIX_BITS-1:0]         acc_right,
  output logic [LANES-1:0]            acc_lane_en,

  // last pixel of a cell
  output logic                        cell_valid,
  output logic                        cell_sof,
  output logic [CELL_ROW_BITS-1:0]    cell_row,
  output logic [CELL_COLUMN_BITS-1:0] cell_column,
  output logic                        cell_short,
  output logic                        cell_upd,
  output logic [LANES-1:0]            cell_lane_en
);

  localparam logic [ROW_BITS-1:0] LAST_ROW = '1;
  localparam logic [COLUMN_BITS-1:0] WIDTH_LIMIT = COLUMN_BITS'(MAX_ROW_WIDTH);

  // port registers at the west edge
  logic                port_valid;
  logic                port_sof;
  logic                port_sol;
  logic [PIX_BITS-1:0] port_left;
  logic [PIX_BITS-1:0] port_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      port_sof <= pix_sof;
      port_sol <= pix_sol;
      port_left <= pix_left;
      port_right <= pix_right;
    end
  end

  // flight to the middle
  logic                flight_valid;
  logic                flight_sof;
  logic                flight_sol;
  logic [PIX_BITS-1:0] flight_left;
  logic [PIX_BITS-1:0] flight_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      flight_sof <= port_sof;
      flight_sol <= port_sol;
      flight_left <= port_left;
      flight_right <= port_right;
    end
  end

  // The frame state below is decided for the pixel in the flight register, two edges after the port register
  // accepted it, so the copy strobe enters UPD through the same two registers: UPD counts a copy that lands no
  // later than the edge that accepts the cell's last pixel.
  logic copy_port;
  logic copy_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_port <= 1'b0;
      copy_flight <= 1'b0;
    end else begin
      copy_port <= copy;
      copy_flight <= copy_port;
    end
  end

  // frame state
  logic                   frame_open;
  logic                   row_over;
  logic [ROW_BITS-1:0]    row;
  logic [COLUMN_BITS-1:0] count;
  logic [COLUMN_BITS-1:0] width;
  logic [LANES-1:0]       lane_en;
  logic                   short_rows;
  logic                   frame_upd;

  logic                   frame_open_next;
  logic                   row_over_next;
  logic [ROW_BITS-1:0]    row_next;
  logic [COLUMN_BITS-1:0] count_next;
  logic [COLUMN_BITS-1:0] width_next;
  logic [LANES-1:0]       lane_en_next;
  logic                   short_next;
  logic                   upd_next;
  logic                   accept;
  logic                   new_row;
  logic [COLUMN_BITS-1:0] column;
  logic [COLUMN_BITS-1:0] width_config;

  assign width_config = (cfg_row_width > WIDTH_LIMIT) ? WIDTH_LIMIT : cfg_row_width;

  always_comb begin
    frame_open_next = frame_open;
    row_over_next = row_over;
    row_next = row;
    count_next = count;
    width_next = width;
    lane_en_next = lane_en;
    short_next = short_rows;
    upd_next = frame_upd | copy_flight;
    accept = 1'b0;
    new_row = 1'b0;
    column = count;

    if (bist_busy) begin
      frame_open_next = 1'b0;
    end else if (flight_valid && flight_sof) begin
      frame_open_next = 1'b1;
      row_over_next = 1'b0;
      row_next = '0;
      width_next = width_config;
      lane_en_next = cfg_lane_en;
      short_next = 1'b0;
      upd_next = copy_flight;
      new_row = 1'b1;
      column = '0;
      accept = (width_config != '0);
      count_next = COLUMN_BITS'(accept);
    end else if (flight_valid && flight_sol && frame_open && !row_over) begin
      if (row == LAST_ROW) begin
        row_over_next = 1'b1;
      end else begin
        row_next = row + 1'b1;
        short_next = (row_next[2:0] != 3'd0) && (short_rows || (count < width));
        new_row = 1'b1;
        column = '0;
        accept = (width != '0);
        count_next = COLUMN_BITS'(accept);
      end
    end else if (flight_valid && frame_open && !row_over && (count < width)) begin
      accept = 1'b1;
      count_next = count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      row_over <= 1'b0;
      row <= '0;
      count <= '0;
      width <= '0;
      lane_en <= '0;
      short_rows <= 1'b0;
      frame_upd <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      row_over <= row_over_next;
      row <= row_next;
      count <= count_next;
      width <= width_next;
      lane_en <= lane_en_next;
      short_rows <= short_next;
      frame_upd <= upd_next;
    end
  end

  assign row_start = accept && new_row;
  assign row_start_sof = flight_sof;
  assign row_start_index = row_next;
  assign row_index = row;

  // accepted pixel, registered beside the delay line
  logic                          window_load;
  logic                          cell_end;
  logic signed [COLUMN_BITS:0]   relative;

  assign window_load = accept && (lane_en_next != '0);
  assign cell_end = window_load && (column[2:0] == 3'd7) && (row_next[2:0] == 3'd7);
  assign relative = $signed({1'b0, column}) - $signed({{(COLUMN_BITS-BASE_BITS+1){1'b0}}, hdr_base});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      acc_valid <= window_load;
      cell_valid <= cell_end;
    end
  end

  // column 0 and base 0 take the pixel being written, so the read port never meets the write
  always_ff @(posedge clk) begin
    if (window_load) begin
      acc_bypass <= (column == '0) || (hdr_base == '0);
      acc_column <= column;
      acc_read_addr <= relative[COLUMN_BITS] ? '0 : relative[SRAM_ADDR_BITS-1:0];
      acc_left <= flight_left;
      acc_right <= flight_right;
      acc_lane_en <= lane_en_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_end) begin
      cell_sof <= (row_next[ROW_BITS-1:3] == '0) && (column[COLUMN_BITS-1:3] == '0);
      cell_row <= row_next[ROW_BITS-1:3];
      cell_column <= column[COLUMN_BITS-1:3];
      cell_short <= short_next;
      cell_upd <= upd_next;
      cell_lane_en <= lane_en_next;
    end
  end

endmodule
