// ---------------------------------------------------------------------------
// dpd_branch.sv : one predistortion branch, stages 5 to 14
// ---------------------------------------------------------------------------
module dpd_branch
  import bayamo_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_srst,
  input  logic        orx_clk,
  input  logic        orx_srst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic [31:0] in_x,
  input  logic [17:0] in_e18,
  input  logic        in_bank,
  input  logic        in_use,
  input  logic [17:0] cfg_alpha_c,
  input  logic [17:0] cfg_alpha_e,
  input  logic [7:0]  cfg_c1,
  input  logic [7:0]  cfg_c2,
  input  logic [17:0] cfg_eth,
  input  logic [3:0]  cfg_tdepth,
  input  logic [15:0] cfg_beta,
  input  logic        tw_en,
  input  logic [6:0]  tw_addr,
  input  logic [63:0] tw_gain,
  input  logic [63:0] tw_sens,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [15:0] trap_state,
  output logic [15:0] therm_state
);

  localparam int FIELDS_W = 2 * COEF_W + 2 * DW;

  // ==========================================================================
  // Resets and configuration
  // ==========================================================================

  // Both resets are registered at the boundary, so the branch leaves reset
  // one edge after the top
  logic srst;
  logic orx_srst_q;

  always_ff @(posedge tx_clk) begin
    srst <= tx_srst;
  end

  always_ff @(posedge orx_clk) begin
    orx_srst_q <= orx_srst;
  end

  logic [17:0] alpha_c;
  logic [17:0] alpha_e;
  logic [7:0]  c1;
  logic [7:0]  c2;
  logic [17:0] eth;
  logic [3:0]  depth;
  logic [15:0] beta;

  always_ff @(posedge tx_clk) begin
    alpha_c <= cfg_alpha_c;
    alpha_e <= cfg_alpha_e;
    c1      <= cfg_c1;
    c2      <= cfg_c2;
    eth     <= cfg_eth;
    depth   <= cfg_tdepth;
    beta    <= cfg_beta;
  end

  // ==========================================================================
  // Stage 5: boundary register
  // ==========================================================================

  logic        s5_valid;
  logic [31:0] s5_x;
  logic [17:0] s5_e18;
  logic        s5_bank;
  logic        s5_use;
  logic        started;

  always_ff @(posedge tx_clk) begin
    if (srst) begin
      s5_valid <= 1'b0;
      started  <= 1'b0;
    end else begin
      s5_valid <= in_valid;
      started  <= started || in_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    s5_x    <= in_x;
    s5_e18  <= in_e18;
    s5_bank <= in_bank;
    s5_use  <= in_use;
  end

  // ==========================================================================
  // Stage 6: table read
  // ==========================================================================

  logic        table_we;
  logic [6:0]  table_waddr;
  logic [63:0] table_gain_wdata;
  logic [63:0] table_sens_wdata;
  logic        table_re;
  logic [6:0]  table_raddr;
  logic [63:0] gain_rdata;
  logic [63:0] sens_rdata;

  // Only samples that use the tables read them
  assign table_re    = s5_valid && s5_use;
  assign table_raddr = {s5_bank, s5_e18[17:12]};

  regfile_128x64_wrap u_mem_gain (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wclk      (orx_clk),
    .we        (table_we),
    .waddr     (table_waddr),
    .wdata     (table_gain_wdata),
    .rclk      (tx_clk),
    .re        (table_re),
    .raddr     (table_raddr),
    .rdata     (gain_rdata)
  );

  regfile_128x64_wrap u_mem_sens (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wclk      (orx_clk),
    .we        (table_we),
    .waddr     (table_waddr),
    .wdata     (table_sens_wdata),
    .rclk      (tx_clk),
    .re        (table_re),
    .raddr     (table_raddr),
    .rdata     (sens_rdata)
  );

  logic        s6_valid;
  logic [31:0] s6_x;
  logic [11:0] s6_frac;
  logic        s6_use;

  always_ff @(posedge tx_clk) begin
    if (srst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    s6_x    <= s5_x;
    s6_frac <= s5_e18[11:0];
    s6_use  <= s5_use;
  end

  // ==========================================================================
  // Stage 7: read data register
  // ==========================================================================

  logic                s7_valid;
  logic [31:0]         s7_x;
  logic [11:0]         s7_frac;
  logic                s7_use;
  logic [FIELDS_W-1:0] s7_gain_word;
  logic [FIELDS_W-1:0] s7_sens_word;

  always_ff @(posedge tx_clk) begin
    if (srst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    s7_x         <= s6_x;
    s7_frac      <= s6_frac;
    s7_use       <= s6_use;
    s7_gain_word <= gain_rdata[FIELDS_W-1:0];
    s7_sens_word <= sens_rdata[FIELDS_W-1:0];
  end

  // Word fields from bit 0: two COEF_W fields, then two DW fields
  localparam int LO_0 = 0;
  localparam int LO_1 = COEF_W;
  localparam int LO_2 = 2 * COEF_W;
  localparam int LO_3 = 2 * COEF_W + DW;

  logic [COEF_W-1:0] gain_i;
  logic [COEF_W-1:0] gain_q;
  logic [DW-1:0]     slope_i;
  logic [DW-1:0]     slope_q;
  logic [COEF_W-1:0] trap_sens_i;
  logic [COEF_W-1:0] trap_sens_q;
  logic [DW-1:0]     therm_sens_i;
  logic [DW-1:0]     therm_sens_q;

  assign gain_i       = s7_gain_word[LO_0 +: COEF_W];
  assign gain_q       = s7_gain_word[LO_1 +: COEF_W];
  assign slope_i      = s7_gain_word[LO_2 +: DW];
  assign slope_q      = s7_gain_word[LO_3 +: DW];
  assign trap_sens_i  = s7_sens_word[LO_0 +: COEF_W];
  assign trap_sens_q  = s7_sens_word[LO_1 +: COEF_W];
  assign therm_sens_i = s7_sens_word[LO_2 +: DW];
  assign therm_sens_q = s7_sens_word[LO_3 +: DW];

  // ==========================================================================
  // Stages 8 to 10: gain
  // ==========================================================================

  logic        s8_valid;
  logic        s9_valid;
  logic        s10_valid;
  logic        s8_use;
  logic        s9_use;
  logic [31:0] s8_x;
  logic [31:0] s9_x;
  logic [31:0] s10_x;

  always_ff @(posedge tx_clk) begin
    if (srst) begin
      s8_valid  <= 1'b0;
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
    end else begin
      s8_valid  <= s7_valid;
      s9_valid  <= s8_valid;
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    s8_use <= s7_use;
    s9_use <= s8_use;
    s8_x   <= s7_x;
    s9_x   <= s8_x;
    s10_x  <= s9_x;
  end

  // g = 1.0 exactly when the table-use flag is clear
  localparam logic [COEF_W-1:0] UNITY = COEF_W'(1) << (COEF_W - 2);

  logic [15:0]       trap;
  logic [15:0]       therm;
  logic [COEF_W-1:0] s10_g_i;
  logic [COEF_W-1:0] s10_g_q;

  gain_sum u_gain_i (
    .clk        (tx_clk),
    .frac       (s7_frac),
    .trap       (trap),
    .therm      (therm),
    .gain       (gain_i),
    .slope      (slope_i),
    .trap_sens  (trap_sens_i),
    .therm_sens (therm_sens_i),
    .bypass     (!s9_use),
    .unity      (UNITY),
    .g          (s10_g_i)
  );

  gain_sum u_gain_q (
    .clk        (tx_clk),
    .frac       (s7_frac),
    .trap       (trap),
    .therm      (therm),
    .gain       (gain_q),
    .slope      (slope_q),
    .trap_sens  (trap_sens_q),
    .therm_sens (therm_sens_q),
    .bypass     (!s9_use),
    .unity      ('0),
    .g          (s10_g_q)
  );

  // ==========================================================================
  // Stages 11 to 13: complex product
  // ==========================================================================

  logic        s11_valid;
  logic        s12_valid;
  logic        s13_valid;
  logic [31:0] s13_y;

  always_ff @(posedge tx_clk) begin
    if (srst) begin
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
    end else begin
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
    end
  end

  complex_mult u_complex_mult (
    .clk (tx_clk),
    .x   (s10_x),
    .g_i (s10_g_i),
    .g_q (s10_g_q),
    .y   (s13_y)
  );

  // ==========================================================================
  // Stage 14: output register
  // ==========================================================================

  // Data is forced to zero with valid, so that the data registers that keep
  // no reset never show through after a reset
  always_ff @(posedge tx_clk) begin
    if (srst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= s13_valid;
      out_data  <= s13_valid ? s13_y : '0;
    end
  end

  // ==========================================================================
  // Trap and thermal state
  // ==========================================================================

  trap_estimator u_trap (
    .clk     (tx_clk),
    .srst    (srst),
    .started (started),
    .peak    (s5_e18[17:2]),
    .alpha_c (alpha_c),
    .alpha_e (alpha_e),
    .trap    (trap)
  );

  thermal_tracker u_therm (
    .clk     (tx_clk),
    .srst    (srst),
    .scan_en (scan_en),
    .started (started),
    .e18     (s5_e18),
    .c1      (c1),
    .c2      (c2),
    .eth     (eth),
    .depth   (depth),
    .beta    (beta),
    .therm   (therm)
  );

  assign trap_state  = trap;
  assign therm_state = therm;

  // ==========================================================================
  // Table write port, orx_clk
  // ==========================================================================

  table_write_port u_write_port (
    .clk       (orx_clk),
    .srst      (orx_srst_q),
    .scan_en   (scan_en),
    .en        (tw_en),
    .addr      (tw_addr),
    .gain      (tw_gain),
    .sens      (tw_sens),
    .we        (table_we),
    .waddr     (table_waddr),
    .gain_word (table_gain_wdata),
    .sens_word (table_sens_wdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chain segments are stitched into the netlist after placement
  logic scan_unused;

  assign scan_unused = &{1'b0, scan_en, scan_in};
  assign scan_out    = '0;

endmodule
