// ---------------------------------------------------------------------------
// trap_estimator.sv : group peak and trap state loop
// ---------------------------------------------------------------------------
module trap_estimator (
  input  logic        clk,
  input  logic        srst,
  input  logic        started,
  input  logic [15:0] peak,
  input  logic [17:0] alpha_c,
  input  logic [17:0] alpha_e,
  output logic [15:0] trap
);

  // ==========================================================================
  // Group phase, stage 5
  // ==========================================================================

  // started rises with the first valid sample, which takes phase 0
  logic [1:0] phase;
  logic       group_last;

  always_ff @(posedge clk) begin
    if (srst) begin
      phase <= 2'd0;
    end else if (started) begin
      phase <= phase + 2'd1;
    end
  end

  assign group_last = started && phase == 2'd3;

  // ==========================================================================
  // Update loop, for a group whose last sample is at stage 5 in cycle c
  // ==========================================================================

  logic [33:0] accum;
  logic [15:0] group_peak;
  logic        peak_done;
  logic        diff_done;
  logic        rate_done;
  logic        product_done;

  always_ff @(posedge clk) begin
    if (srst) begin
      peak_done    <= 1'b0;
      diff_done    <= 1'b0;
      rate_done    <= 1'b0;
      product_done <= 1'b0;
    end else begin
      peak_done    <= group_last;
      diff_done    <= peak_done;
      rate_done    <= diff_done;
      product_done <= rate_done;
    end
  end

  // Edge c + 1: running peak, complete for the group
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      group_peak <= peak;
    end else if (peak > group_peak) begin
      group_peak <= peak;
    end
  end

  // Edge c + 2: difference and capture flag
  logic signed [16:0] diff;
  logic               capture;

  always_ff @(posedge clk) begin
    if (peak_done) begin
      diff    <= $signed({1'b0, group_peak}) - $signed({1'b0, trap});
      capture <= group_peak > trap;
    end
  end

  // Edge c + 3: rate
  logic [17:0] rate;

  always_ff @(posedge clk) begin
    if (diff_done) begin
      rate <= capture ? alpha_c : alpha_e;
    end
  end

  // Edge c + 4: a * d, left as two partial products
  logic signed [26:0] product_hi;
  logic signed [26:0] product_lo;

  always_ff @(posedge clk) begin
    product_hi <= $signed({1'b0, rate[17:9]}) * diff;
    product_lo <= $signed({1'b0, rate[8:0]}) * diff;
  end

  // Edge c + 5: accumulator. A + a * d stays within 0 to 2^34 - 1, so the
  // sum is taken modulo 2^34 without saturation.
  logic [33:0] accum_sum;
  logic [33:1] accum_carry;

  carry_save_adder #(.W(34)) u_csa (
    .a     (accum),
    .b     (34'(product_hi) << 9),
    .c     (34'(product_lo)),
    .sum   (accum_sum),
    .carry (accum_carry)
  );

  always_ff @(posedge clk) begin
    if (srst) begin
      accum <= 34'd0;
    end else if (product_done) begin
      accum <= accum_sum + {accum_carry, 1'b0};
    end
  end

  assign trap = accum[33:18];

endmodule
