// ---------------------------------------------------------------------------
// occ.sv : on-chip clock controller for one fast clock
// ---------------------------------------------------------------------------
module occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_en,
  output logic clk_out
);

  // Mode inputs on the free-running clock
  logic test_mode_sync;
  logic scan_en_sync;

  sync_2ff #(.W(2)) u_sync_mode (
    .clk (fast_clk),
    .d   ({scan_en, test_mode}),
    .q   ({scan_en_sync, test_mode_sync})
  );

  // Pulse window: opens 8 cycles after scan_en falls, for two cycles
  logic       scan_en_last;
  logic [3:0] count;
  logic       counting;
  logic       window;

  always_ff @(posedge fast_clk) begin
    if (!test_mode_sync) begin
      scan_en_last <= 1'b0;
      count        <= '0;
      counting     <= 1'b0;
      window       <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;

      if (scan_en_last && !scan_en_sync && occ_en) begin
        counting <= 1'b1;
        count    <= '0;
      end else if (counting) begin
        count <= count + 4'd1;
        if (count == 4'd7) begin
          window <= 1'b1;
        end
        if (count == 4'd9) begin
          window   <= 1'b0;
          counting <= 1'b0;
        end
      end
    end
  end

  // Gate and mux at the root of the tree
  logic gated_clk;

  clock_gate u_gate (
    .clk     (fast_clk),
    .en      (~test_mode_sync | window),
    .test_en (1'b0),
    .gclk    (gated_clk)
  );

  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .sel     (test_mode_sync & scan_en_sync),
    .clk_out (clk_out)
  );

endmodule
