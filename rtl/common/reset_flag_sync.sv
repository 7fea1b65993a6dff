// ---------------------------------------------------------------------------
// reset_flag_sync.sv : foreign reset seen as a level
// ---------------------------------------------------------------------------
module reset_flag_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  // Low while rst_n is low and for two edges after, however short the pulse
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

  assign q = stage2;

endmodule
