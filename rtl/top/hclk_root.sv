// ---------------------------------------------------------------------------
// hclk_root.sv : hclk gate and test clock mux
// ---------------------------------------------------------------------------
module hclk_root (
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Three stages on the free-running hclk
  logic stage2;
  logic stage3;

  sync_2ff u_sync_mode (
    .clk (hclk),
    .d   (test_mode),
    .q   (stage2)
  );

  always_ff @(posedge hclk) begin
    stage3 <= stage2;
  end

  // The gate opens only once stages 2 and 3 agree on functional mode, so
  // the mux has switched before the first pulse
  logic gated_clk;

  clock_gate u_gate (
    .clk     (hclk),
    .en      (~stage2 & ~stage3),
    .test_en (1'b0),
    .gclk    (gated_clk)
  );

  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .sel     (stage3),
    .clk_out (clk_out)
  );

endmodule
