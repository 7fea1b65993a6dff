// ---------------------------------------------------------------------------
// mul_c_step.sv : mul_split with the parameters of u_mul_c_i
// ---------------------------------------------------------------------------
module mul_c_step (
  input  logic               clk,
  input  logic               en,
  input  logic signed [16:0] a,
  input  logic signed [31:0] b,
  output logic signed [31:0] product
);

  mul_split #(
    .A_WIDTH   (17),
    .B_WIDTH   (32),
    .SPLIT     (16),
    .DROP      (16),
    .OUT_WIDTH (32)
  ) u_mul (
    .clk     (clk),
    .en      (en),
    .a       (a),
    .b       (b),
    .product (product)
  );

endmodule
