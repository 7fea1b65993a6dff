// ---------------------------------------------------------------------------
// reset_flag_sync.sv : foreign reset seen as a level
// ---------------------------------------------------------------------------
module reset_flag_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  // Cleared at once by rst_n, so that a pulse of any length is caught
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A plain flop, so that assertion reaches the logic at an edge of clk,
  // as release does
  logic stage3;

  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign q = stage3;

endmodule
