// ---------------------------------------------------------------------------
// tx_capture.sv : transmit capture writer
// ---------------------------------------------------------------------------
module tx_capture (
  input  logic        clk,
  input  logic        srst,
  input  logic        ready,
  input  logic [9:0]  cfg_cap_start,
  input  logic        cap_req_async,
  output logic        cap_started,
  output logic        cap_done,
  input  logic [31:0] s4_x,
  input  logic [15:0] trap_main,
  input  logic [15:0] trap_peak,
  input  logic [15:0] therm_main,
  input  logic [15:0] therm_peak,
  output logic [15:0] theta_main_snap,
  output logic [15:0] theta_peak_snap,
  output logic        cw_en_lo,
  output logic        cw_en_hi,
  output logic [6:0]  cw_addr,
  output logic [63:0] cw_data
);

  // ==========================================================================
  // Sample counter
  // ==========================================================================

  logic [9:0] scount;

  always_ff @(posedge clk) begin
    if (srst) begin
      scount <= '0;
    end else begin
      scount <= scount + 10'd1;
    end
  end

  // ==========================================================================
  // Start and word sequencing
  // ==========================================================================

  logic cap_req;

  sync_2ff u_sync_cap_req (
    .clk (clk),
    .d   (cap_req_async),
    .q   (cap_req)
  );

  // The sample presented in the match cycle reaches stage 7 seven cycles
  // later, so the match is delayed by a 7-bit shift register
  logic       armed;
  logic       match;
  logic [6:0] lead;
  logic       collect;
  logic       take;
  logic [7:0] index;

  assign armed = cap_req & ~cap_started & ~cap_done & ready;
  assign match = armed & ~(|lead) & (scount == cfg_cap_start);
  assign take  = lead[6] | collect;

  always_ff @(posedge clk) begin
    if (srst || !cap_req) begin
      lead        <= '0;
      collect     <= 1'b0;
      index       <= '0;
      cap_started <= 1'b0;
      cap_done    <= 1'b0;
      cw_en_lo    <= 1'b0;
      cw_en_hi    <= 1'b0;
    end else begin
      lead     <= {lead[5:0], match};
      cw_en_lo <= take & ~index[7];
      cw_en_hi <= take & index[7];

      if (take) begin
        index <= index + 8'd1;
      end

      if (lead[6]) begin
        collect     <= 1'b1;
        cap_started <= 1'b1;
      end else if (collect && index == 8'd255) begin
        collect <= 1'b0;
      end

      // Word 255 is written at this edge
      if (cw_en_hi && cw_addr == 7'd127) begin
        cap_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sample delay and capture words
  // ==========================================================================

  logic [31:0] x5;
  logic [31:0] x6;
  logic [31:0] x7;

  always_ff @(posedge clk) begin
    x5 <= s4_x;
    x6 <= x5;
    x7 <= x6;

    if (take) begin
      cw_data <= {trap_peak, trap_main, x7};
      cw_addr <= index[6:0];
    end

    if (lead[6]) begin
      theta_main_snap <= therm_main;
      theta_peak_snap <= therm_peak;
    end
  end

endmodule
