// ---------------------------------------------------------------------------
// gain_sum.sv : one gain component, stages 8 to 10
// ---------------------------------------------------------------------------
module gain_sum
  import bayamo_pkg::*;
(
  input  logic              clk,
  input  logic [11:0]       frac,
  input  logic [15:0]       trap,
  input  logic [15:0]       therm,
  input  logic [COEF_W-1:0] gain,
  input  logic [DW-1:0]     slope,
  input  logic [COEF_W-1:0] trap_sens,
  input  logic [DW-1:0]     therm_sens,
  input  logic              bypass,
  input  logic [COEF_W-1:0] unity,
  output logic [COEF_W-1:0] g
);

  localparam int SW = COEF_W + 18;

  // ==========================================================================
  // Stage 8: partial products
  // ==========================================================================

  // Each product is split on its unsigned operand into high and low parts
  logic signed [DW+6:0]     slope_hi;
  logic signed [DW+6:0]     slope_lo;
  logic signed [COEF_W+8:0] trap_hi;
  logic signed [COEF_W+8:0] trap_lo;
  logic signed [DW+8:0]     therm_hi;
  logic signed [DW+8:0]     therm_lo;
  logic [COEF_W-1:0]        gain_s8;

  always_ff @(posedge clk) begin
    slope_hi <= $signed({1'b0, frac[11:6]}) * $signed(slope);
    slope_lo <= $signed({1'b0, frac[5:0]}) * $signed(slope);
    trap_hi  <= $signed({1'b0, trap[15:8]}) * $signed(trap_sens);
    trap_lo  <= $signed({1'b0, trap[7:0]}) * $signed(trap_sens);
    therm_hi <= $signed({1'b0, therm[15:8]}) * $signed(therm_sens);
    therm_lo <= $signed({1'b0, therm[7:0]}) * $signed(therm_sens);
    gain_s8  <= gain;
  end

  // ==========================================================================
  // Stage 9: carry-save reduction
  // ==========================================================================

  // G << 16 has empty low bits, which carry the rounding half of round_16
  logic [SW-1:0] gain_term;
  logic [SW-1:0] slope_hi_term;
  logic [SW-1:0] slope_lo_term;
  logic [SW-1:0] trap_hi_term;
  logic [SW-1:0] trap_lo_term;
  logic [SW-1:0] therm_hi_term;
  logic [SW-1:0] therm_lo_term;

  assign gain_term     = {{2{gain_s8[COEF_W-1]}}, gain_s8, 16'h8000};
  assign slope_hi_term = SW'(slope_hi) << 10;
  assign slope_lo_term = SW'(slope_lo) << 4;
  assign trap_hi_term  = SW'(trap_hi) << 8;
  assign trap_lo_term  = SW'(trap_lo);
  assign therm_hi_term = SW'(therm_hi) << 8;
  assign therm_lo_term = SW'(therm_lo);

  // Seven operands to two in four levels
  logic [SW-1:0] sum_1a;
  logic [SW-1:1] carry_1a;
  logic [SW-1:0] sum_1b;
  logic [SW-1:1] carry_1b;
  logic [SW-1:0] sum_2;
  logic [SW-1:1] carry_2;
  logic [SW-1:0] sum_3;
  logic [SW-1:1] carry_3;
  logic [SW-1:0] sum_4;
  logic [SW-1:1] carry_4;

  carry_save_adder #(.W(SW)) u_csa_1a (
    .a     (gain_term),
    .b     (slope_hi_term),
    .c     (slope_lo_term),
    .sum   (sum_1a),
    .carry (carry_1a)
  );

  carry_save_adder #(.W(SW)) u_csa_1b (
    .a     (trap_hi_term),
    .b     (trap_lo_term),
    .c     (therm_hi_term),
    .sum   (sum_1b),
    .carry (carry_1b)
  );

  carry_save_adder #(.W(SW)) u_csa_2 (
    .a     (sum_1a),
    .b     ({carry_1a, 1'b0}),
    .c     (sum_1b),
    .sum   (sum_2),
    .carry (carry_2)
  );

  carry_save_adder #(.W(SW)) u_csa_3 (
    .a     (sum_2),
    .b     ({carry_2, 1'b0}),
    .c     ({carry_1b, 1'b0}),
    .sum   (sum_3),
    .carry (carry_3)
  );

  carry_save_adder #(.W(SW)) u_csa_4 (
    .a     (sum_3),
    .b     ({carry_3, 1'b0}),
    .c     (therm_lo_term),
    .sum   (sum_4),
    .carry (carry_4)
  );

  logic [SW-1:0] sum_s9;
  logic [SW-1:1] carry_s9;

  always_ff @(posedge clk) begin
    sum_s9   <= sum_4;
    carry_s9 <= carry_4;
  end

  // ==========================================================================
  // Stage 10: gain sum, rounding and saturation
  // ==========================================================================

  // s never wraps in SW bits, so the sum of the two vectors is exact
  logic [COEF_W+1:0] rounded;
  logic [COEF_W-1:0] clamped;

  assign rounded = (COEF_W+2)'((sum_s9 + {carry_s9, 1'b0}) >> 16);

  always_comb begin
    if (rounded[COEF_W+1:COEF_W-1] == 3'b000 || rounded[COEF_W+1:COEF_W-1] == 3'b111) begin
      clamped = rounded[COEF_W-1:0];
    end else begin
      clamped = {rounded[COEF_W+1], {(COEF_W-1){~rounded[COEF_W+1]}}};
    end
  end

  always_ff @(posedge clk) begin
    g <= bypass ? unity : clamped;
  end

endmodule
