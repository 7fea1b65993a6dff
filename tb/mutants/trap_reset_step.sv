// ---------------------------------------------------------------------------
// trap_reset_step.sv : trap_estimator with its stage-4 and stage-5 feed
// ---------------------------------------------------------------------------
module trap_reset_step #(
  parameter bit STRETCH = 1'b1
) (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        started,
  input  logic [17:0] e18,
  input  logic [17:0] alpha_c,
  input  logic [17:0] alpha_e,
  output logic [15:0] trap
);

  // reset_sync holds the top's synchronous reset for at least two cycles,
  // so any request is stretched by one cycle. STRETCH = 0 lets a reset last
  // one cycle, which the top never gives.
  logic request_held;
  logic tx_srst;

  always_ff @(posedge clk) begin
    request_held <= reset_request;
  end

  assign tx_srst = reset_request | (STRETCH & request_held);

  // Stage 4 register of tx_front, reset with the top
  logic [17:0] s4_e18;

  always_ff @(posedge clk) begin
    if (tx_srst) begin
      s4_e18 <= '0;
    end else begin
      s4_e18 <= e18;
    end
  end

  // dpd_branch registers its reset and keeps stage 5 without one
  logic        srst;
  logic [17:0] s5_e18;

  always_ff @(posedge clk) begin
    srst   <= tx_srst;
    s5_e18 <= s4_e18;
  end

  trap_estimator u_trap (
    .clk     (clk),
    .srst    (srst),
    .started (started),
    .peak    (s5_e18[17:2]),
    .alpha_c (alpha_c),
    .alpha_e (alpha_e),
    .trap    (trap)
  );

endmodule

module trap_reset_unstretched (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        started,
  input  logic [17:0] e18,
  input  logic [17:0] alpha_c,
  input  logic [17:0] alpha_e,
  output logic [15:0] trap
);

  trap_reset_step #(
    .STRETCH (1'b0)
  ) u_step (
    .clk           (clk),
    .reset_request (reset_request),
    .started       (started),
    .e18           (e18),
    .alpha_c       (alpha_c),
    .alpha_e       (alpha_e),
    .trap          (trap)
  );

endmodule
