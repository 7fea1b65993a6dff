// ---------------------------------------------------------------------------
// thermal_tracker.sv : dissipation windows and thermal state loop
// ---------------------------------------------------------------------------
module thermal_tracker (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        started,
  input  logic [17:0] e18,
  input  logic [7:0]  c1,
  input  logic [7:0]  c2,
  input  logic [17:0] eth,
  input  logic [3:0]  depth,
  input  logic [15:0] beta,
  output logic [15:0] therm
);

  // ==========================================================================
  // Window timing, stage 5
  // ==========================================================================

  // Window length 2^D cycles, D clamped to 6..14
  logic [3:0]  depth_clamped;
  logic [3:0]  mean_shift;
  logic [13:0] window_mask;

  always_comb begin
    if (depth < 4'd6) begin
      depth_clamped = 4'd6;
    end else if (depth > 4'd14) begin
      depth_clamped = 4'd14;
    end else begin
      depth_clamped = depth;
    end
  end

  // A window keeps the D with which it started, for its end and its mean
  logic [3:0]  window_depth;
  logic [13:0] count;
  logic        window_first;
  logic        window_last;

  assign window_mask = 14'((15'd1 << window_depth) - 15'd1);
  assign window_last = started && (&(count | ~window_mask));

  always_ff @(posedge clk) begin
    if (srst) begin
      count        <= 14'd0;
      window_first <= 1'b1;
    end else begin
      count        <= (started && !window_last) ? count + 14'd1 : 14'd0;
      window_first <= !started || window_last;
    end
  end

  always_ff @(posedge clk) begin
    if (srst || !started || window_last) begin
      window_depth <= depth_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (window_last) begin
      mean_shift <= window_depth - 4'd6;
    end
  end

  // ==========================================================================
  // Dissipation estimate, for a sample at stage 5 in cycle c
  // ==========================================================================

  // Edge c + 1: four partial products, c1 and c2 split into nibbles
  logic [17:0] excess;
  logic [21:0] heat_c1_hi;
  logic [21:0] heat_c1_lo;
  logic [21:0] heat_c2_hi;
  logic [21:0] heat_c2_lo;

  assign excess = (e18 > eth) ? e18 - eth : 18'd0;

  always_ff @(posedge clk) begin
    heat_c1_hi <= c1[7:4] * e18;
    heat_c1_lo <= c1[3:0] * e18;
    heat_c2_hi <= c2[7:4] * excess;
    heat_c2_lo <= c2[3:0] * excess;
  end

  // Edge c + 2: d = usat_16(sum >> 10)
  logic [26:0] heat_total;
  logic [16:0] heat_scaled;
  logic [15:0] heat;

  assign heat_total  = (27'(heat_c1_hi) << 4) + 27'(heat_c1_lo) + (27'(heat_c2_hi) << 4) + 27'(heat_c2_lo);
  assign heat_scaled = 17'(heat_total >> 10);

  always_ff @(posedge clk) begin
    heat <= heat_scaled[16] ? 16'hFFFF : heat_scaled[15:0];
  end

  // ==========================================================================
  // Window sum and state update, for a window ending at stage 5 in cycle c
  // ==========================================================================

  logic [1:0] first_pipe;
  logic [4:0] last_pipe;

  always_ff @(posedge clk) begin
    if (srst) begin
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      first_pipe <= {first_pipe[0], window_first};
      last_pipe  <= {last_pipe[3:0], window_last};
    end
  end

  // Edge c + 3: window sum complete
  logic [29:0] window_sum;

  always_ff @(posedge clk) begin
    if (first_pipe[1]) begin
      window_sum <= 30'(heat);
    end else begin
      window_sum <= window_sum + 30'(heat);
    end
  end

  // Edge c + 4: mean - Theta. A window of 2^D samples of at most 0xFFFF
  // has a mean of 16 bits.
  logic [15:0]        mean;
  logic signed [16:0] diff;
  logic [31:0]        accum;

  assign mean = 16'(window_sum[29:6] >> mean_shift);

  // ==== Decimated bank clocks ====
  // The difference, the products and the state are read only at the end
  // of a window, so their clocks run in those cycles alone. The gates are
  // their only load enables.
  logic diff_clk;
  logic product_clk;
  logic accum_clk;

  clock_gate u_cg_diff (
    .clk     (clk),
    .en      (last_pipe[2]),
    .test_en (scan_en),
    .gclk    (diff_clk)
  );

  clock_gate u_cg_product (
    .clk     (clk),
    .en      (last_pipe[3]),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_cg_accum (
    .clk     (clk),
    .en      (srst | last_pipe[4]),
    .test_en (scan_en),
    .gclk    (accum_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff <= $signed({1'b0, mean}) - $signed({1'b0, accum[31:16]});
  end

  // Edge c + 5: b * (mean - Theta), left as two partial products
  logic signed [25:0] product_hi;
  logic signed [25:0] product_lo;

  always_ff @(posedge product_clk) begin
    product_hi <= $signed({1'b0, beta[15:8]}) * diff;
    product_lo <= $signed({1'b0, beta[7:0]}) * diff;
  end

  // Edge c + 6: Theta_acc. Theta_acc + b * (mean - Theta) stays within 0 to
  // 2^32 - 1, so the sum is taken modulo 2^32 without saturation.
  logic [31:0] accum_sum;
  logic [31:1] accum_carry;

  carry_save_adder #(.W(32)) u_csa (
    .a     (accum),
    .b     (32'(product_hi) << 8),
    .c     (32'(product_lo)),
    .sum   (accum_sum),
    .carry (accum_carry)
  );

  always_ff @(posedge accum_clk) begin
    if (srst) begin
      accum <= 32'd0;
    end else begin
      accum <= accum_sum + {accum_carry, 1'b0};
    end
  end

  assign therm = accum[31:16];

endmodule
