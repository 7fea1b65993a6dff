// ---------------------------------------------------------------------------
// obs_scale.sv : observation sample scaled by G_OBS
// ---------------------------------------------------------------------------
module obs_scale (
  input  logic        clk,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        product_en,
  input  logic        sum_en,
  input  logic [31:0] sample,
  output logic [31:0] z
);

  logic signed [15:0] obs_i;
  logic signed [15:0] obs_q;
  logic signed [15:0] scale_i;
  logic signed [15:0] scale_q;

  assign obs_i   = sample[15:0];
  assign obs_q   = sample[31:16];
  assign scale_i = gain_i;
  assign scale_q = gain_q;

  // Complex product
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  always_ff @(posedge clk) begin
    if (product_en) begin
      product_ii <= scale_i * obs_i;
      product_qq <= scale_q * obs_q;
      product_iq <= scale_i * obs_q;
      product_qi <= scale_q * obs_i;
    end
  end

  // round_14, then sat_16
  function automatic logic [15:0] round_sat(input logic signed [32:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((value + 33'sd8192) >>> 14);
    return (rounded > 19'sd32767) ? 16'h7fff : (rounded < -19'sd32768) ? 16'h8000 : rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (sum_en) begin
      z[15:0]  <= round_sat(33'(product_ii) - 33'(product_qq));
      z[31:16] <= round_sat(33'(product_iq) + 33'(product_qi));
    end
  end

endmodule
