// ---------------------------------------------------------------------------
// update_unit.sv : gradient steps into the master copies
// ---------------------------------------------------------------------------
module update_unit (
  input  logic        clk,
  input  logic        srst,
  input  logic        abort,
  input  logic [4:0]  mu_shift,
  input  logic [15:0] theta_main,
  input  logic [15:0] theta_peak,

  // Aligned sample, one every nine cycles
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] z,
  input  logic [17:0] x_e18,
  input  logic [15:0] trap_main,
  input  logic [15:0] trap_peak,
  output logic        busy,

  // Master copies, both branches at one address
  output logic        mm_ce,
  output logic        mm_we,
  output logic [7:0]  mm_addr,
  output logic [63:0] mm_wdata_main,
  output logic [63:0] mm_wdata_peak,
  input  logic [63:0] mm_rdata_main,
  input  logic [63:0] mm_rdata_peak
);

  // The stage of a sample is its bit in live, counted in cycles from the
  // request to sample_fetch. Samples are nine cycles apart, so a register
  // written once per sample holds for nine cycles. The inputs hold from
  // stage 5 to stage 13 and are read in place up to stage 12.
  logic [18:6] live;

  always_ff @(posedge clk) begin
    if (srst || abort) begin
      live <= '0;
    end else begin
      live <= {live[17:6], in_valid};
    end
  end

  assign busy = in_valid || |live;

  // Error, stage 5
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;

  assign x_i = x[15:0];
  assign x_q = x[31:16];
  assign z_i = z[15:0];
  assign z_q = z[31:16];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error_i <= 17'(x_i) - 17'(z_i);
      error_q <= 17'(x_q) - 17'(z_q);
    end
  end

  // v = err * conj(x), stages 6 to 8
  logic signed [15:0] v_operand_b;
  logic signed [16:0] v_operand_i;
  logic signed [16:0] v_operand_q;
  logic signed [32:0] v_product_i;
  logic signed [32:0] v_product_q;
  logic signed [33:0] v_i;
  logic signed [33:0] v_q;

  assign v_operand_b = live[6] ? x_i : x_q;
  assign v_operand_i = live[6] ? error_i : error_q;
  assign v_operand_q = live[6] ? error_q : error_i;

  mul_split #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .SPLIT   (8)
  ) u_mul_v_i (
    .clk     (clk),
    .en      (live[6] || live[7]),
    .a       (v_operand_i),
    .b       (v_operand_b),
    .product (v_product_i)
  );

  mul_split #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .SPLIT   (8)
  ) u_mul_v_q (
    .clk     (clk),
    .en      (live[6] || live[7]),
    .a       (v_operand_q),
    .b       (v_operand_b),
    .product (v_product_q)
  );

  always_ff @(posedge clk) begin
    if (live[7]) begin
      v_i <= 34'(v_product_i);
      v_q <= 34'(v_product_q);
    end else if (live[8]) begin
      v_i <= v_i + 34'(v_product_i);
      v_q <= v_q - 34'(v_product_q);
    end
  end

  // u = sat_32(v >> MU_SHIFT), stage 9
  function automatic logic [31:0] shift_sat(input logic signed [33:0] value, input logic [4:0] shift);
    logic signed [33:0] shifted;
    shifted = value >>> shift;
    return (shifted > 34'sh0_7fff_ffff) ? 32'h7fff_ffff : (shifted < -34'sh0_8000_0000) ? 32'h8000_0000 : shifted[31:0];
  endfunction

  logic [31:0] u_i;
  logic [31:0] u_q;
  logic [5:0]  bin;

  always_ff @(posedge clk) begin
    if (live[9]) begin
      u_i <= shift_sat(v_i, mu_shift);
      u_q <= shift_sat(v_q, mu_shift);
      bin <= x_e18[17:12];
    end
  end

  // Scaled steps, stages 10 to 15. The fraction enters as f << 4 so that
  // every product is taken >> 16.
  logic [15:0]        coefficient;
  logic signed [31:0] scaled_i;
  logic signed [31:0] scaled_q;

  always_comb begin
    if (live[10]) begin
      coefficient = {x_e18[11:0], 4'b0000};
    end else if (live[11]) begin
      coefficient = trap_main;
    end else if (live[12]) begin
      coefficient = trap_peak;
    end else if (live[13]) begin
      coefficient = theta_main;
    end else begin
      coefficient = theta_peak;
    end
  end

  mul_split #(
    .A_WIDTH   (17),
    .B_WIDTH   (32),
    .SPLIT     (16),
    .DROP      (16),
    .OUT_WIDTH (32)
  ) u_mul_c_i (
    .clk     (clk),
    .en      (|live[14:10]),
    .a       ({1'b0, coefficient}),
    .b       (u_i),
    .product (scaled_i)
  );

  mul_split #(
    .A_WIDTH   (17),
    .B_WIDTH   (32),
    .SPLIT     (16),
    .DROP      (16),
    .OUT_WIDTH (32)
  ) u_mul_c_q (
    .clk     (clk),
    .en      (|live[14:10]),
    .a       ({1'b0, coefficient}),
    .b       (u_q),
    .product (scaled_q)
  );

  logic [63:0] step_slope;
  logic [63:0] step_trap_main;
  logic [63:0] step_trap_peak;
  logic [63:0] step_theta_main;
  logic [63:0] step_theta_peak;

  always_ff @(posedge clk) begin
    if (live[11]) begin
      step_slope <= {scaled_q, scaled_i};
    end
    if (live[12]) begin
      step_trap_main <= {scaled_q, scaled_i};
    end
    if (live[13]) begin
      step_trap_peak <= {scaled_q, scaled_i};
    end
    if (live[14]) begin
      step_theta_main <= {scaled_q, scaled_i};
    end
    if (live[15]) begin
      step_theta_peak <= {scaled_q, scaled_i};
    end
  end

  // Table access: reads in cycles 11 to 14, writes in 15 to 18
  logic [1:0] kind;

  always_comb begin
    if (live[10] || live[14]) begin
      kind = 2'd0;
    end else if (live[11] || live[15]) begin
      kind = 2'd1;
    end else if (live[12] || live[16]) begin
      kind = 2'd2;
    end else begin
      kind = 2'd3;
    end
  end

  logic [63:0] read_main;
  logic [63:0] read_peak;
  logic [63:0] sum_main;
  logic [63:0] sum_peak;
  logic [63:0] step_main;
  logic [63:0] step_peak;

  always_ff @(posedge clk) begin
    if (srst || abort) begin
      mm_ce <= 1'b0;
      mm_we <= 1'b0;
    end else begin
      mm_ce <= |live[17:10];
      mm_we <= |live[17:14];
    end
  end

  always_ff @(posedge clk) begin
    if (|live[17:10]) begin
      mm_addr <= {bin, kind};
    end
    if (|live[15:12]) begin
      read_main <= mm_rdata_main;
      read_peak <= mm_rdata_peak;
    end
  end

  always_comb begin
    if (live[13]) begin
      step_main = {u_q, u_i};
      step_peak = {u_q, u_i};
    end else if (live[14]) begin
      step_main = step_slope;
      step_peak = step_slope;
    end else if (live[15]) begin
      step_main = step_trap_main;
      step_peak = step_trap_peak;
    end else begin
      step_main = step_theta_main;
      step_peak = step_theta_peak;
    end
  end

  function automatic logic [31:0] add_sat(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    return (sum[32] == sum[31]) ? sum[31:0] : {sum[32], {31{~sum[32]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (|live[16:13]) begin
      sum_main <= {add_sat(read_main[63:32], step_main[63:32]), add_sat(read_main[31:0], step_main[31:0])};
      sum_peak <= {add_sat(read_peak[63:32], step_peak[63:32]), add_sat(read_peak[31:0], step_peak[31:0])};
    end
    if (|live[17:14]) begin
      mm_wdata_main <= sum_main;
      mm_wdata_peak <= sum_peak;
    end
  end

endmodule
