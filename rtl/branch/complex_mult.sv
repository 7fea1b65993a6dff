// ---------------------------------------------------------------------------
// complex_mult.sv : sample times gain, stages 11 to 13
// ---------------------------------------------------------------------------
module complex_mult
  import bayamo_pkg::*;
(
  input  logic              clk,
  input  logic [31:0]       x,
  input  logic [COEF_W-1:0] g_i,
  input  logic [COEF_W-1:0] g_q,
  output logic [31:0]       y
);

  localparam int PW = COEF_W + 17;

  // ==========================================================================
  // Stage 11: partial products
  // ==========================================================================

  // Each sample part is split into a signed high byte and an unsigned low byte
  logic signed [7:0] x_i_hi;
  logic signed [8:0] x_i_lo;
  logic signed [7:0] x_q_hi;
  logic signed [8:0] x_q_lo;

  assign x_i_hi = $signed(x[15:8]);
  assign x_i_lo = $signed({1'b0, x[7:0]});
  assign x_q_hi = $signed(x[31:24]);
  assign x_q_lo = $signed({1'b0, x[23:16]});

  logic signed [COEF_W+7:0] xi_gi_hi;
  logic signed [COEF_W+8:0] xi_gi_lo;
  logic signed [COEF_W+7:0] xq_gq_hi;
  logic signed [COEF_W+8:0] xq_gq_lo;
  logic signed [COEF_W+7:0] xi_gq_hi;
  logic signed [COEF_W+8:0] xi_gq_lo;
  logic signed [COEF_W+7:0] xq_gi_hi;
  logic signed [COEF_W+8:0] xq_gi_lo;

  always_ff @(posedge clk) begin
    xi_gi_hi <= x_i_hi * $signed(g_i);
    xi_gi_lo <= x_i_lo * $signed(g_i);
    xq_gq_hi <= x_q_hi * $signed(g_q);
    xq_gq_lo <= x_q_lo * $signed(g_q);
    xi_gq_hi <= x_i_hi * $signed(g_q);
    xi_gq_lo <= x_i_lo * $signed(g_q);
    xq_gi_hi <= x_q_hi * $signed(g_i);
    xq_gi_lo <= x_q_lo * $signed(g_i);
  end

  // ==========================================================================
  // Stage 12: carry-save sums
  // ==========================================================================

  // The x_Q g_Q terms are subtracted as ~v + 1, and both ones join the
  // rounding constant of round_(COEF_W-2). The constant and the high parts
  // enter first and the low parts meet in the last row, so that no bit of a
  // registered carry vector is constant.
  localparam logic [PW-1:0] HALF       = PW'(1) << (COEF_W - 3);
  localparam logic [PW-1:0] HALF_PLUS2 = HALF + PW'(2);

  logic [PW-1:0] real_terms [5];
  logic [PW-1:0] imag_terms [5];

  assign real_terms[0] = PW'(xi_gi_hi) << 8;
  assign real_terms[1] = ~(PW'(xq_gq_hi) << 8);
  assign real_terms[2] = HALF_PLUS2;
  assign real_terms[3] = PW'(xi_gi_lo);
  assign real_terms[4] = ~PW'(xq_gq_lo);

  assign imag_terms[0] = PW'(xi_gq_hi) << 8;
  assign imag_terms[1] = PW'(xq_gi_hi) << 8;
  assign imag_terms[2] = HALF;
  assign imag_terms[3] = PW'(xi_gq_lo);
  assign imag_terms[4] = PW'(xq_gi_lo);

  // Five operands to two in three levels, for each part
  logic [PW-1:0] real_sum   [3];
  logic [PW-1:1] real_carry [3];
  logic [PW-1:0] imag_sum   [3];
  logic [PW-1:1] imag_carry [3];

  carry_save_adder #(.W(PW)) u_real_csa_1 (
    .a     (real_terms[0]),
    .b     (real_terms[1]),
    .c     (real_terms[2]),
    .sum   (real_sum[0]),
    .carry (real_carry[0])
  );

  carry_save_adder #(.W(PW)) u_real_csa_2 (
    .a     (real_sum[0]),
    .b     ({real_carry[0], 1'b0}),
    .c     (real_terms[3]),
    .sum   (real_sum[1]),
    .carry (real_carry[1])
  );

  carry_save_adder #(.W(PW)) u_real_csa_3 (
    .a     (real_sum[1]),
    .b     ({real_carry[1], 1'b0}),
    .c     (real_terms[4]),
    .sum   (real_sum[2]),
    .carry (real_carry[2])
  );

  carry_save_adder #(.W(PW)) u_imag_csa_1 (
    .a     (imag_terms[0]),
    .b     (imag_terms[1]),
    .c     (imag_terms[2]),
    .sum   (imag_sum[0]),
    .carry (imag_carry[0])
  );

  carry_save_adder #(.W(PW)) u_imag_csa_2 (
    .a     (imag_sum[0]),
    .b     ({imag_carry[0], 1'b0}),
    .c     (imag_terms[3]),
    .sum   (imag_sum[1]),
    .carry (imag_carry[1])
  );

  carry_save_adder #(.W(PW)) u_imag_csa_3 (
    .a     (imag_sum[1]),
    .b     ({imag_carry[1], 1'b0}),
    .c     (imag_terms[4]),
    .sum   (imag_sum[2]),
    .carry (imag_carry[2])
  );

  logic [PW-1:0] real_sum_s12;
  logic [PW-1:1] real_carry_s12;
  logic [PW-1:0] imag_sum_s12;
  logic [PW-1:1] imag_carry_s12;

  always_ff @(posedge clk) begin
    real_sum_s12   <= real_sum[2];
    real_carry_s12 <= real_carry[2];
    imag_sum_s12   <= imag_sum[2];
    imag_carry_s12 <= imag_carry[2];
  end

  // ==========================================================================
  // Stage 13: rounding and saturation to 16 bits
  // ==========================================================================

  logic [18:0] real_rounded;
  logic [18:0] imag_rounded;
  logic [15:0] y_i;
  logic [15:0] y_q;

  assign real_rounded = 19'((real_sum_s12 + {real_carry_s12, 1'b0}) >> (COEF_W - 2));
  assign imag_rounded = 19'((imag_sum_s12 + {imag_carry_s12, 1'b0}) >> (COEF_W - 2));

  always_comb begin
    if (real_rounded[18:15] == 4'b0000 || real_rounded[18:15] == 4'b1111) begin
      y_i = real_rounded[15:0];
    end else begin
      y_i = {real_rounded[18], {15{~real_rounded[18]}}};
    end
  end

  always_comb begin
    if (imag_rounded[18:15] == 4'b0000 || imag_rounded[18:15] == 4'b1111) begin
      y_q = imag_rounded[15:0];
    end else begin
      y_q = {imag_rounded[18], {15{~imag_rounded[18]}}};
    end
  end

  always_ff @(posedge clk) begin
    y <= {y_q, y_i};
  end

endmodule
