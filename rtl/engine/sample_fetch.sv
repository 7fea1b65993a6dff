// ---------------------------------------------------------------------------
// sample_fetch.sv : capture reads, observation scaling and envelope
// ---------------------------------------------------------------------------
module sample_fetch (
  input  logic        clk,
  input  logic        srst,
  input  logic        abort,
  input  logic [3:0]  env_shift,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,

  // Step request
  input  logic        launch,
  input  logic [7:0]  x_index,
  input  logic [7:0]  o_index,
  input  logic        launch_tag,

  // Transmit capture read port
  output logic        cr_en,
  output logic [6:0]  cr_addr,
  input  logic [63:0] cr_data_lo,
  input  logic [63:0] cr_data_hi,

  // Observation memory read port
  output logic        om_ce,
  output logic [6:0]  om_addr,
  input  logic [63:0] om_rdata,

  // Step result, five cycles after the request
  output logic        busy,
  output logic        out_valid,
  output logic        out_tag,
  output logic [31:0] x,
  output logic [15:0] trap_main,
  output logic [15:0] trap_peak,
  output logic [31:0] z,
  output logic [17:0] x_e18
);

  logic [4:1] live;

  always_ff @(posedge clk) begin
    if (srst || abort) begin
      live      <= '0;
      out_valid <= 1'b0;
      cr_en     <= 1'b0;
      om_ce     <= 1'b0;
    end else begin
      live      <= {live[3:1], launch};
      out_valid <= live[4];
      cr_en     <= launch;
      om_ce     <= launch;
    end
  end

  assign busy = |live || out_valid;

  // Addresses and selects
  logic upper_1;
  logic upper_2;
  logic odd_1;
  logic odd_2;
  logic tag_1;
  logic tag_2;
  logic tag_3;
  logic tag_4;

  always_ff @(posedge clk) begin
    if (launch) begin
      cr_addr <= x_index[6:0];
      om_addr <= o_index[7:1];
      upper_1 <= x_index[7];
      odd_1   <= o_index[0];
      tag_1   <= launch_tag;
    end
    if (live[1]) begin
      upper_2 <= upper_1;
      odd_2   <= odd_1;
      tag_2   <= tag_1;
    end
  end

  // Read data
  logic [63:0] capture_word;
  logic [31:0] obs_sample;

  always_ff @(posedge clk) begin
    if (live[2]) begin
      capture_word <= upper_2 ? cr_data_hi : cr_data_lo;
      obs_sample   <= odd_2 ? om_rdata[63:32] : om_rdata[31:0];
      tag_3        <= tag_2;
    end
  end

  // Transmit word kept beside the arithmetic
  logic [63:0] capture_word_4;

  always_ff @(posedge clk) begin
    if (live[3]) begin
      capture_word_4 <= capture_word;
      tag_4          <= tag_3;
    end
    if (live[4]) begin
      x         <= capture_word_4[31:0];
      trap_main <= capture_word_4[47:32];
      trap_peak <= capture_word_4[63:48];
      out_tag   <= tag_4;
    end
  end

  obs_scale u_obs_scale (
    .clk        (clk),
    .gain_i     (gain_i),
    .gain_q     (gain_q),
    .product_en (live[3]),
    .sum_en     (live[4]),
    .sample     (obs_sample),
    .z          (z)
  );

  env_unit u_env_x (
    .clk       (clk),
    .shift     (env_shift),
    .square_en (live[3]),
    .reduce_en (live[4]),
    .sample    (capture_word[31:0]),
    .env       (x_e18)
  );

endmodule
