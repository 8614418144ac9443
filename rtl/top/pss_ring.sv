module pss_ring
  import pss_pkg::*;
(
  // ring side
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic                               ring_en,
  input  logic                               ring_upd,
  input  logic                               ring_in,
  output logic                               ring_out,

  // core side
  input  logic                               clk,
  input  logic                               rst_n,

  // status from the core
  input  logic                               bist_done,
  input  logic                               bist_busy,
  input  logic [SRAMS-1:0]                   bist_fail,
  input  logic                               overflow,

  // update strobes
  output logic                               copy,
  output logic                               bist_start,
  output logic                               overflow_clear,

  // active configuration
  output logic [LANES-1:0]                   cfg_lane_en,
  output logic [ROW_WIDTH_BITS-1:0]          cfg_row_width,
  output logic [B0_BITS-1:0]                 cfg_b0,
  output logic [BR_BITS-1:0]                 cfg_br,
  output logic [HYPOTHESES*COEF_BITS-1:0]    cfg_d0,
  output logic [HYPOTHESES*COEF_BITS-1:0]    cfg_dr,
  output logic [HYPOTHESES*COEF_BITS-1:0]    cfg_dc
);

  localparam int ACTIVE_LOW = RING_LANE_EN;
  localparam int ACTIVE_BITS = CHAIN_BITS - ACTIVE_LOW;

  // status synchronizers
  logic [STATUS_BITS-1:0] status;
  logic                   done_sync;
  logic                   busy_sync;
  logic [SRAMS-1:0]       fail_sync;
  logic                   overflow_sync;
  logic                   update_pending;

  pss_sync u_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  pss_sync u_busy_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  for (genvar i = 0; i < SRAMS; i++) begin : g_fail_sync
    pss_sync u_fail_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (bist_fail[i]),
      .q     (fail_sync[i])
    );
  end

  pss_sync u_overflow_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

  assign status[RING_BIST_DONE] = done_sync;
  assign status[RING_BIST_BUSY] = busy_sync;
  assign status[RING_BIST_FAIL+:SRAMS] = fail_sync;
  assign status[RING_OVERFLOW] = overflow_sync;
  assign status[RING_UPD_PENDING] = update_pending;

  // chain, status bits load on every edge with ring_en low
  logic [STATUS_BITS-1:0]            chain_status;
  logic [CHAIN_BITS-1:STATUS_BITS]   chain_config;
  logic [CHAIN_BITS-1:0]             chain;
  logic                              shift;

  assign chain = {chain_config, chain_status};
  assign shift = ring_en && ring_rst_n;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      chain_status <= '0;
    end else if (ring_en) begin
      chain_status <= chain[STATUS_BITS:1];
    end else begin
      chain_status <= status;
    end
  end

  // configuration bits have no reset
  always_ff @(posedge ring_clk) begin
    if (shift) begin
      chain_config <= {ring_in, chain[CHAIN_BITS-1:STATUS_BITS+1]};
    end
  end

  assign ring_out = chain[0];

  // update request, held while a handshake is in progress
  logic upd_previous;
  logic request;
  logic pending;
  logic req;
  logic ack_sync;

  assign request = ring_upd && !upd_previous;
  assign update_pending = pending || req || ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      upd_previous <= 1'b0;
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      upd_previous <= ring_upd;
      if (!req && !ack_sync && (pending || request)) begin
        req <= 1'b1;
        pending <= 1'b0;
      end else begin
        if (request) begin
          pending <= 1'b1;
        end
        if (req && ack_sync) begin
          req <= 1'b0;
        end
      end
    end
  end

  // The ring reset reaches the clk side only through its own synchronizer, as a synchronous clear that takes
  // req_sync and ack on one edge. The copy strobe then changes only on clk edges, so a copy that meets a ring
  // reset loads every active bit and both strobes or none of them, and the clear never pulses it.
  logic ring_clear_n;
  logic req_sync;
  logic ack;

  pss_sync u_ring_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_clear_n)
  );

  pss_clear_sync u_req_sync (
    .clk     (clk),
    .clear_n (ring_clear_n),
    .d       (req),
    .q       (req_sync)
  );

  // ack holds through a core reset, so a request copied before the reset is not copied again
  always_ff @(posedge clk) begin
    if (!ring_clear_n) begin
      ack <= 1'b0;
    end else if (rst_n) begin
      ack <= req_sync;
    end
  end

  pss_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // copy of the stationary chain
  logic [ACTIVE_BITS-1:0] active;

  assign copy = rst_n && req_sync && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (copy) begin
      active <= chain[CHAIN_BITS-1:ACTIVE_LOW];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      overflow_clear <= 1'b0;
    end else begin
      bist_start <= copy && chain[RING_BIST_START];
      overflow_clear <= copy && chain[RING_OVF_CLR];
    end
  end

  assign cfg_lane_en = active[RING_LANE_EN-ACTIVE_LOW+:LANES];
  assign cfg_row_width = active[RING_ROW_WIDTH-ACTIVE_LOW+:ROW_WIDTH_BITS];
  assign cfg_b0 = active[RING_B0-ACTIVE_LOW+:B0_BITS];
  assign cfg_br = active[RING_BR-ACTIVE_LOW+:BR_BITS];

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hyp
    assign cfg_d0[COEF_BITS*h+:COEF_BITS] = active[RING_HYP+RING_HYP_STRIDE*h+RING_D0-ACTIVE_LOW+:COEF_BITS];
    assign cfg_dr[COEF_BITS*h+:COEF_BITS] = active[RING_HYP+RING_HYP_STRIDE*h+RING_DR-ACTIVE_LOW+:COEF_BITS];
    assign cfg_dc[COEF_BITS*h+:COEF_BITS] = active[RING_HYP+RING_HYP_STRIDE*h+RING_DC-ACTIVE_LOW+:COEF_BITS];
  end

endmodule
