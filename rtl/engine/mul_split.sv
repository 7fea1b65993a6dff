// ---------------------------------------------------------------------------
// mul_split.sv : two-stage signed multiplier with registered partials
// ---------------------------------------------------------------------------
module mul_split #(
  parameter int A_WIDTH   = 17,
  parameter int B_WIDTH   = 16,
  parameter int SPLIT     = 8,
  parameter int DROP      = 0,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH - DROP
) (
  input  logic                        clk,
  input  logic                        en,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  output logic signed [OUT_WIDTH-1:0] product
);

  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+SPLIT:0]      part_low;
  logic signed [FULL_WIDTH-SPLIT-1:0] part_high;

  // Low bits of b unsigned, high bits signed
  always_ff @(posedge clk) begin
    if (en) begin
      part_low  <= a * $signed({1'b0, b[SPLIT-1:0]});
      part_high <= a * $signed(b[B_WIDTH-1:SPLIT]);
    end
  end

  // The final add is timed in the stage that reads product
  assign product = OUT_WIDTH'(((FULL_WIDTH'(part_high) <<< SPLIT) + FULL_WIDTH'(part_low)) >>> DROP);

endmodule
