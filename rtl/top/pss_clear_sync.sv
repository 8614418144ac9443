module pss_clear_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  // no asynchronous reset, so every change of q falls on a clk edge
  always_ff @(posedge clk) begin
    meta <= d;
    stable <= clear_n && meta;
  end

  assign q = stable;

endmodule
