// ---------------------------------------------------------------------------
// tx_front.sv : input stage, envelope unit and bank control
// ---------------------------------------------------------------------------
module tx_front (
  input  logic        clk,
  input  logic        srst,
  input  logic        ready,
  input  logic        s_tvalid,
  input  logic [31:0] s_tdata,
  input  logic        cfg_dpd_en,
  input  logic [3:0]  cfg_env_shift,
  input  logic        sw_req_async,
  input  logic        sw_bank_async,
  output logic        sw_ack,
  output logic        active_bank,
  output logic        tables_valid,
  output logic        s4_valid,
  output logic [31:0] s4_x,
  output logic [17:0] s4_e18,
  output logic        s4_bank,
  output logic        s4_use
);

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic        accept;
  logic        v1;
  logic [31:0] x1;

  assign accept = s_tvalid & ready;

  always_ff @(posedge clk) begin
    if (srst) begin
      v1 <= 1'b0;
      x1 <= '0;
    end else begin
      v1 <= accept;
      x1 <= accept ? s_tdata : '0;
    end
  end

  // ==========================================================================
  // Stages 2 and 3: squared envelope
  // ==========================================================================

  // Each square is split on the high and low byte of one factor. The four
  // partial products are registered at the stage boundary and summed in
  // stage 3.
  logic signed [15:0] i1;
  logic signed [15:0] q1;

  assign i1 = x1[15:0];
  assign q1 = x1[31:16];

  logic               v2;
  logic [31:0]        x2;
  logic signed [23:0] pp_i_high;
  logic signed [23:0] pp_i_low;
  logic signed [23:0] pp_q_high;
  logic signed [23:0] pp_q_low;

  always_ff @(posedge clk) begin
    if (srst) begin
      v2        <= 1'b0;
      x2        <= '0;
      pp_i_high <= '0;
      pp_i_low  <= '0;
      pp_q_high <= '0;
      pp_q_low  <= '0;
    end else begin
      v2        <= v1;
      x2        <= x1;
      pp_i_high <= i1 * $signed(i1[15:8]);
      pp_i_low  <= i1 * $signed({1'b0, i1[7:0]});
      pp_q_high <= q1 * $signed(q1[15:8]);
      pp_q_low  <= q1 * $signed({1'b0, q1[7:0]});
    end
  end

  // The sum lies in 0 to 2^31, so the 33-bit sum of the sign-extended terms
  // is exact
  logic [32:0] e_sum;

  assign e_sum = {pp_i_high[23], pp_i_high, 8'b0}
               + {{9{pp_i_low[23]}}, pp_i_low}
               + {pp_q_high[23], pp_q_high, 8'b0}
               + {{9{pp_q_low[23]}}, pp_q_low};

  logic        v3;
  logic [31:0] x3;
  logic [32:0] e3;

  always_ff @(posedge clk) begin
    if (srst) begin
      v3 <= 1'b0;
      x3 <= '0;
      e3 <= '0;
    end else begin
      v3 <= v2;
      x3 <= x2;
      e3 <= e_sum;
    end
  end

  // ==========================================================================
  // Stage 4: scaled envelope
  // ==========================================================================

  logic [32:0] e_shifted;
  logic [17:0] e18;

  assign e_shifted = e3 >> cfg_env_shift;
  assign e18       = (|e_shifted[32:18]) ? '1 : e_shifted[17:0];

  // ==========================================================================
  // Group phase
  // ==========================================================================

  logic       started;
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (srst) begin
      started <= 1'b0;
      phase   <= 2'd0;
    end else if (!started) begin
      if (v3) begin
        started <= 1'b1;
        phase   <= 2'd0;
      end
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ==========================================================================
  // Bank switch
  // ==========================================================================

  logic sw_req;
  logic switch_now;

  sync_2ff u_sync_sw_req (
    .clk (clk),
    .d   (sw_req_async),
    .q   (sw_req)
  );

  // sw_bank_async is held by the engine while its request is high
  assign switch_now = sw_req & ~sw_ack & ready & (~started | (phase == 2'd3));

  always_ff @(posedge clk) begin
    if (srst) begin
      active_bank  <= 1'b0;
      tables_valid <= 1'b0;
      sw_ack       <= 1'b0;
    end else if (switch_now) begin
      active_bank  <= sw_bank_async;
      tables_valid <= 1'b1;
      sw_ack       <= 1'b1;
    end else if (!sw_req && sw_ack) begin
      sw_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 4 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (srst) begin
      s4_valid <= 1'b0;
      s4_x     <= '0;
      s4_e18   <= '0;
      s4_bank  <= 1'b0;
      s4_use   <= 1'b0;
    end else begin
      s4_valid <= v3;
      s4_x     <= x3;
      s4_e18   <= e18;
      s4_bank  <= switch_now ? sw_bank_async : active_bank;
      s4_use   <= cfg_dpd_en & (switch_now | tables_valid);
    end
  end

endmodule
