module pss_egress
  import pss_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // result word less its drop flag, from the middle
  input  logic                   result_valid,
  input  logic [RESULT_BITS-2:0] result_word,
  input  logic                   overflow_clear,

  // result port
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data,

  // sticky status
  output logic                   overflow
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // flight to the east edge
  logic                   flight_valid;
  logic [RESULT_BITS-2:0] flight_word;
  logic                   flight_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_clear <= 1'b0;
    end else begin
      flight_valid <= result_valid;
      flight_clear <= overflow_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      flight_word <= result_word;
    end
  end

  // fifo, a pop on a full fifo frees its place for the word arriving in the same cycle
  logic [RESULT_BITS-1:0]  entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    drop_pending;
  logic                    pop;
  logic                    full;
  logic                    push;
  logic                    drop;

  assign pop = res_valid && res_ready;
  assign full = (fill == (POINTER_BITS+1)'(DEPTH));
  assign push = flight_valid && (!full || pop);
  assign drop = flight_valid && full && !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      drop_pending <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
      if (drop) begin
        drop_pending <= 1'b1;
      end else if (push) begin
        drop_pending <= 1'b0;
      end
      if (drop) begin
        overflow <= 1'b1;
      end else if (flight_clear) begin
        overflow <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && (write_pointer == POINTER_BITS'(i))) begin
        entry[i] <= {flight_word[RESULT_BITS-2:3], drop_pending, flight_word[2:0]};
      end
    end
  end

  assign res_valid = (fill != '0);
  assign res_data = entry[read_pointer];

endmodule
