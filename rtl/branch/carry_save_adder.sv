// ---------------------------------------------------------------------------
// carry_save_adder.sv : three-to-two compressor row
// ---------------------------------------------------------------------------
module carry_save_adder #(
  parameter int W = 8
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  output logic [W-1:0] sum,
  output logic [W-1:1] carry
);

  // Carry bit i has weight 2^i. The carry out of the top bit is dropped, so
  // every user works modulo 2^W.
  assign sum   = a ^ b ^ c;
  assign carry = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);

endmodule
