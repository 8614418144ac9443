module pss_bist
  import pss_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,

  // status
  output logic                      busy,
  output logic                      done,
  output logic [SRAMS-1:0]          fail,

  // march port to every collar
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [SRAM_ADDR_BITS-1:0] bist_addr,
  output logic                      bist_data,
  output logic                      bist_clear,
  input  logic [SRAMS-1:0]          collar_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    SETTLE
  } state_t;

  // lanes hold their clocks 32 cycles after the last pixel to close their sram accesses
  localparam logic [5:0] DRAIN_CYCLES = 6'd40;
  localparam logic [5:0] GUARD_CYCLES = 6'd2;
  localparam logic [5:0] SETTLE_CYCLES = 6'd12;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                    state;
  logic [5:0]                timer;
  logic [2:0]                element;
  logic [SRAM_ADDR_BITS-1:0] address;
  logic                      second;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic two_ops;
  logic is_write;
  logic down;
  logic read_one;
  logic write_one;
  logic last_address;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign is_write = (element == 3'd0) || (two_ops && second);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign read_one = (element == 3'd2) || (element == 3'd4);
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign last_address = (address == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            timer <= DRAIN_CYCLES;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= '0;
            bist_clear <= 1'b1;
          end
        end
        DRAIN: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= ENTER;
            timer <= GUARD_CYCLES;
            bist_en <= 1'b1;
            bist_clear <= 1'b0;
          end
        end
        ENTER: begin
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end
        MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= is_write;
          bist_ren <= !is_write;
          bist_addr <= down ? ~address : address;
          bist_data <= is_write ? write_one : read_one;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            address <= address + 1'b1;
            if (last_address) begin
              element <= element + 1'b1;
              if (element == LAST_ELEMENT) begin
                state <= LEAVE;
                timer <= GUARD_CYCLES;
              end
            end
          end
        end
        LEAVE: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          timer <= timer - 1'b1;
          if (timer == '0) begin
            state <= SETTLE;
            timer <= SETTLE_CYCLES;
            bist_en <= 1'b0;
          end
        end
        SETTLE: begin
          timer <= timer - 1'b1;
          // the fail bits settle a cycle ahead of done, so a status read never sees done with old fails
          if (timer == 6'd1) begin
            fail <= collar_fail;
          end
          if (timer == '0) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
