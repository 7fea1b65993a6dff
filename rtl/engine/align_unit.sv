// ---------------------------------------------------------------------------
// align_unit.sv : envelope difference sums and lag search
// ---------------------------------------------------------------------------
module align_unit (
  input  logic        clk,
  input  logic        srst,
  input  logic [3:0]  env_shift,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_count,
  input  logic [31:0] z,
  input  logic [7:0]  x_env,
  input  logic        search,
  output logic        busy,
  output logic        done,
  output logic [3:0]  lag
);

  // Envelope of z, with the x envelope delayed to meet it
  logic       valid_6;
  logic       valid_7;
  logic       count_6;
  logic       count_7;
  logic [7:0] x_env_6;
  logic [7:0] x_env_7;
  logic [7:0] z_env;

  always_ff @(posedge clk) begin
    if (srst || clear) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_6 <= in_valid;
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_env_6 <= x_env;
      count_6 <= in_count;
    end
    if (valid_6) begin
      x_env_7 <= x_env_6;
      count_7 <= count_6;
    end
  end

  env_unit #(
    .LOW (10)
  ) u_env_z (
    .clk       (clk),
    .shift     (env_shift),
    .square_en (in_valid),
    .reduce_en (valid_6),
    .sample    (z),
    .env       (z_env)
  );

  assign busy = valid_6 || valid_7;

  // Sixteen sums. history[j] holds the z envelope of j + 1 steps ago, so
  // lag L compares x with history[14 - L], and lag 15 with the new value.
  logic [7:0]  history [15];
  logic [15:0] sums    [16];
  logic [7:0]  reference [16];

  always_comb begin
    for (int l = 0; l < 15; l++) begin
      reference[l] = history[14-l];
    end
    reference[15] = z_env;
  end

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Lag search, lowest lag on a tie
  logic        searching;
  logic [3:0]  index;
  logic [15:0] best;
  logic [3:0]  best_lag;

  always_ff @(posedge clk) begin
    if (srst || clear) begin
      for (int l = 0; l < 16; l++) begin
        sums[l] <= '0;
      end
      for (int j = 0; j < 15; j++) begin
        history[j] <= '0;
      end
    end else if (valid_7) begin
      for (int l = 0; l < 16; l++) begin
        if (count_7) begin
          sums[l] <= sums[l] + 16'(distance(x_env_7, reference[l]));
        end
      end
      history[0] <= z_env;
      for (int j = 1; j < 15; j++) begin
        history[j] <= history[j-1];
      end
    end else if (searching) begin
      for (int l = 0; l < 15; l++) begin
        sums[l] <= sums[l+1];
      end
      sums[15] <= sums[0];
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      searching <= 1'b0;
      done      <= 1'b0;
      lag       <= '0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        searching <= 1'b0;
      end else if (search) begin
        searching <= 1'b1;
        index     <= '0;
      end else if (searching) begin
        if (index == 4'd0 || sums[0] < best) begin
          best     <= sums[0];
          best_lag <= index;
        end
        index <= index + 4'd1;
        if (index == 4'd15) begin
          searching <= 1'b0;
          done      <= 1'b1;
          lag       <= (sums[0] < best) ? index : best_lag;
        end
      end
    end
  end

endmodule
