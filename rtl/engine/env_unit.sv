// ---------------------------------------------------------------------------
// env_unit.sv : squared envelope reduced to e18
// ---------------------------------------------------------------------------
module env_unit #(
  parameter int LOW = 0
) (
  input  logic           clk,
  input  logic [3:0]     shift,
  input  logic           square_en,
  input  logic           reduce_en,
  input  logic [31:0]    sample,
  output logic [17:LOW]  env
);

  localparam logic [31:0] LIMIT = 32'((1 << (18 - LOW)) - 1);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic        [31:0] square_i;
  logic        [31:0] square_q;
  logic        [31:0] energy;
  logic        [31:0] scaled;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // Squares
  always_ff @(posedge clk) begin
    if (square_en) begin
      square_i <= sample_i * sample_i;
      square_q <= sample_q * sample_q;
    end
  end

  // Shift and saturate, keeping bits 17 down to LOW of e18
  assign energy = square_i + square_q;
  assign scaled = (energy >> shift) >> LOW;

  always_ff @(posedge clk) begin
    if (reduce_en) begin
      env <= (scaled > LIMIT) ? LIMIT[17-LOW:0] : scaled[17-LOW:0];
    end
  end

endmodule
