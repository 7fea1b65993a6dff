// ---------------------------------------------------------------------------
// bayamo_dpd.sv : trap and thermal compensator, top level
// ---------------------------------------------------------------------------
module bayamo_dpd
  import bayamo_pkg::*;
(
  // Sample input
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        s_axis_tx_tvalid,
  input  logic [31:0] s_axis_tx_tdata,

  // Branch outputs
  output logic        m_axis_main_tvalid,
  output logic [31:0] m_axis_main_tdata,
  output logic        m_axis_peak_tvalid,
  output logic [31:0] m_axis_peak_tdata,

  // Observation
  input  logic        orx_clk,
  input  logic        orx_rst_n,
  input  logic        s_axis_orx_tvalid,
  input  logic [63:0] s_axis_orx_tdata,

  // AHB-Lite subordinate
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  test_occ_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic tx_clk_root;
  logic orx_clk_root;
  logic hclk_root;

  occ u_occ_tx (
    .fast_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (test_occ_en[0]),
    .clk_out   (tx_clk_root)
  );

  occ u_occ_orx (
    .fast_clk  (orx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (test_occ_en[1]),
    .clk_out   (orx_clk_root)
  );

  hclk_root u_hclk_root (
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic tx_srst;
  logic orx_srst;
  logic h_srst;

  logic h_srst_next;

  reset_sync u_rst_tx (
    .clk       (tx_clk_root),
    .rst_n     (tx_rst_n),
    .srst      (tx_srst),
    .srst_next ()
  );

  reset_sync u_rst_orx (
    .clk       (orx_clk_root),
    .rst_n     (orx_rst_n),
    .srst      (orx_srst),
    .srst_next ()
  );

  reset_sync u_rst_h (
    .clk       (hclk_root),
    .rst_n     (hresetn),
    .srst      (h_srst),
    .srst_next (h_srst_next)
  );

  // Foreign resets seen by the engine and the register block
  logic tx_alive_orx;
  logic orx_alive_h;

  reset_flag_sync u_tx_alive_orx (
    .clk   (orx_clk_root),
    .rst_n (tx_rst_n),
    .q     (tx_alive_orx)
  );

  reset_flag_sync u_orx_alive_h (
    .clk   (hclk_root),
    .rst_n (orx_rst_n),
    .q     (orx_alive_h)
  );

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  tx_cfg_t  h_tx_cfg;
  orx_cfg_t h_orx_cfg;
  tx_cfg_t  tx_cfg;
  orx_cfg_t orx_cfg;

  logic sh_tx_req;
  logic sh_tx_ack;
  logic tx_loaded;
  logic sh_orx_req;
  logic sh_orx_ack;
  logic orx_loaded;

  shadow_rx #(
    .W          ($bits(tx_cfg_t)),
    .RESET_DATA (TX_CFG_RESET)
  ) u_shadow_tx (
    .clk        (tx_clk_root),
    .srst       (tx_srst),
    .req_async  (sh_tx_req),
    .data_async (h_tx_cfg),
    .ack        (sh_tx_ack),
    .loaded     (tx_loaded),
    .q          (tx_cfg)
  );

  shadow_rx #(
    .W          ($bits(orx_cfg_t)),
    .RESET_DATA (ORX_CFG_RESET)
  ) u_shadow_orx (
    .clk        (orx_clk_root),
    .srst       (orx_srst),
    .req_async  (sh_orx_req),
    .data_async (h_orx_cfg),
    .ack        (sh_orx_ack),
    .loaded     (orx_loaded),
    .q          (orx_cfg)
  );

  // ==========================================================================
  // Transmit front end
  // ==========================================================================

  logic        s4_valid;
  logic [31:0] s4_x;
  logic [17:0] s4_e18;
  logic        s4_bank;
  logic        s4_use;
  logic        active_bank;
  logic        tables_valid;
  logic        sw_req;
  logic        sw_bank;
  logic        sw_ack;

  tx_front u_tx_front (
    .clk           (tx_clk_root),
    .srst          (tx_srst),
    .ready         (tx_loaded),
    .s_tvalid      (s_axis_tx_tvalid),
    .s_tdata       (s_axis_tx_tdata),
    .cfg_dpd_en    (tx_cfg.dpd_en),
    .cfg_env_shift (tx_cfg.env_shift),
    .sw_req_async  (sw_req),
    .sw_bank_async (sw_bank),
    .sw_ack        (sw_ack),
    .active_bank   (active_bank),
    .tables_valid  (tables_valid),
    .s4_valid      (s4_valid),
    .s4_x          (s4_x),
    .s4_e18        (s4_e18),
    .s4_bank       (s4_bank),
    .s4_use        (s4_use)
  );

  // ==========================================================================
  // Branches
  // ==========================================================================

  logic [15:0] trap_main;
  logic [15:0] trap_peak;
  logic [15:0] therm_main;
  logic [15:0] therm_peak;

  logic        tw_en;
  logic [6:0]  tw_addr;
  logic [63:0] tw_gain_main;
  logic [63:0] tw_sens_main;
  logic [63:0] tw_gain_peak;
  logic [63:0] tw_sens_peak;

  logic [3:0]  branch_scan_main;
  logic [3:0]  branch_scan_peak;

  dpd_branch u_branch_main (
    .tx_clk        (tx_clk_root),
    .tx_srst       (tx_srst),
    .orx_clk       (orx_clk_root),
    .orx_srst      (orx_srst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (branch_scan_main),
    .in_valid      (s4_valid),
    .in_x          (s4_x),
    .in_e18        (s4_e18),
    .in_bank       (s4_bank),
    .in_use        (s4_use),
    .cfg_alpha_c   (tx_cfg.main.alpha_c),
    .cfg_alpha_e   (tx_cfg.main.alpha_e),
    .cfg_c1        (tx_cfg.main.c1),
    .cfg_c2        (tx_cfg.main.c2),
    .cfg_eth       (tx_cfg.main.eth),
    .cfg_tdepth    (tx_cfg.main.tdepth),
    .cfg_beta      (tx_cfg.main.beta),
    .tw_en         (tw_en),
    .tw_addr       (tw_addr),
    .tw_gain       (tw_gain_main),
    .tw_sens       (tw_sens_main),
    .out_valid     (m_axis_main_tvalid),
    .out_data      (m_axis_main_tdata),
    .trap_state    (trap_main),
    .therm_state   (therm_main)
  );

  dpd_branch u_branch_peak (
    .tx_clk        (tx_clk_root),
    .tx_srst       (tx_srst),
    .orx_clk       (orx_clk_root),
    .orx_srst      (orx_srst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (branch_scan_peak),
    .in_valid      (s4_valid),
    .in_x          (s4_x),
    .in_e18        (s4_e18),
    .in_bank       (s4_bank),
    .in_use        (s4_use),
    .cfg_alpha_c   (tx_cfg.peak.alpha_c),
    .cfg_alpha_e   (tx_cfg.peak.alpha_e),
    .cfg_c1        (tx_cfg.peak.c1),
    .cfg_c2        (tx_cfg.peak.c2),
    .cfg_eth       (tx_cfg.peak.eth),
    .cfg_tdepth    (tx_cfg.peak.tdepth),
    .cfg_beta      (tx_cfg.peak.beta),
    .tw_en         (tw_en),
    .tw_addr       (tw_addr),
    .tw_gain       (tw_gain_peak),
    .tw_sens       (tw_sens_peak),
    .out_valid     (m_axis_peak_tvalid),
    .out_data      (m_axis_peak_tdata),
    .trap_state    (trap_peak),
    .therm_state   (therm_peak)
  );

  // ==========================================================================
  // Transmit capture
  // ==========================================================================

  logic        cap_req;
  logic        cap_started;
  logic        cap_done;
  logic [15:0] theta_main_snap;
  logic [15:0] theta_peak_snap;

  logic        cw_en_lo;
  logic        cw_en_hi;
  logic [6:0]  cw_addr;
  logic [63:0] cw_data;

  tx_capture u_tx_capture (
    .clk             (tx_clk_root),
    .srst            (tx_srst),
    .ready           (tx_loaded),
    .cfg_cap_start   (tx_cfg.cap_start),
    .cap_req_async   (cap_req),
    .cap_started     (cap_started),
    .cap_done        (cap_done),
    .s4_x            (s4_x),
    .trap_main       (trap_main),
    .trap_peak       (trap_peak),
    .therm_main      (therm_main),
    .therm_peak      (therm_peak),
    .theta_main_snap (theta_main_snap),
    .theta_peak_snap (theta_peak_snap),
    .cw_en_lo        (cw_en_lo),
    .cw_en_hi        (cw_en_hi),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data)
  );

  logic        cr_en;
  logic [6:0]  cr_addr;
  logic [63:0] cr_data_lo;
  logic [63:0] cr_data_hi;

  regfile_128x64_wrap #(
    .GATE_WCLK (1'b1),
    .GATE_RCLK (1'b1)
  ) u_mem_txcap_lo (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wclk      (tx_clk_root),
    .we        (cw_en_lo),
    .waddr     (cw_addr),
    .wdata     (cw_data),
    .rclk      (orx_clk_root),
    .re        (cr_en),
    .raddr     (cr_addr),
    .rdata     (cr_data_lo)
  );

  regfile_128x64_wrap #(
    .GATE_WCLK (1'b1),
    .GATE_RCLK (1'b1)
  ) u_mem_txcap_hi (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wclk      (tx_clk_root),
    .we        (cw_en_hi),
    .waddr     (cw_addr),
    .wdata     (cw_data),
    .rclk      (orx_clk_root),
    .re        (cr_en),
    .raddr     (cr_addr),
    .rdata     (cr_data_hi)
  );

  // ==========================================================================
  // Adaptation engine
  // ==========================================================================

  logic        cmd_req;
  logic [1:0]  cmd_code;
  logic        cmd_ack;
  logic        cmd_aborted;
  logic        cmd_timeout;
  logic        engine_idle;
  logic [3:0]  eng_lag;

  logic        win_req;
  logic [9:0]  win_addr;
  logic        win_write;
  logic [31:0] win_wdata;
  logic        win_ack;
  logic [31:0] win_rdata;

  logic        mm_ce_main;
  logic        mm_we_main;
  logic [7:0]  mm_addr_main;
  logic [63:0] mm_wdata_main;
  logic [63:0] mm_rdata_main;
  logic        mm_ce_peak;
  logic        mm_we_peak;
  logic [7:0]  mm_addr_peak;
  logic [63:0] mm_wdata_peak;
  logic [63:0] mm_rdata_peak;

  logic        om_ce;
  logic        om_we;
  logic [6:0]  om_addr;
  logic [63:0] om_wdata;
  logic [63:0] om_rdata;

  adapt_engine u_engine (
    .clk               (orx_clk_root),
    .srst              (orx_srst),
    .ready             (orx_loaded),
    .cfg               (orx_cfg),
    .tx_alive          (tx_alive_orx),
    .s_tvalid          (s_axis_orx_tvalid),
    .s_tdata           (s_axis_orx_tdata),
    .cmd_req_async     (cmd_req),
    .cmd_code_async    (cmd_code),
    .cmd_ack           (cmd_ack),
    .cmd_aborted       (cmd_aborted),
    .cmd_timeout       (cmd_timeout),
    .engine_idle       (engine_idle),
    .lag               (eng_lag),
    .win_req_async     (win_req),
    .win_addr_async    (win_addr),
    .win_write_async   (win_write),
    .win_wdata_async   (win_wdata),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .cap_req           (cap_req),
    .cap_started_async (cap_started),
    .cap_done_async    (cap_done),
    .theta_main_async  (theta_main_snap),
    .theta_peak_async  (theta_peak_snap),
    .cr_en             (cr_en),
    .cr_addr           (cr_addr),
    .cr_data_lo        (cr_data_lo),
    .cr_data_hi        (cr_data_hi),
    .om_ce             (om_ce),
    .om_we             (om_we),
    .om_addr           (om_addr),
    .om_wdata          (om_wdata),
    .om_rdata          (om_rdata),
    .mm_ce_main        (mm_ce_main),
    .mm_we_main        (mm_we_main),
    .mm_addr_main      (mm_addr_main),
    .mm_wdata_main     (mm_wdata_main),
    .mm_rdata_main     (mm_rdata_main),
    .mm_ce_peak        (mm_ce_peak),
    .mm_we_peak        (mm_we_peak),
    .mm_addr_peak      (mm_addr_peak),
    .mm_wdata_peak     (mm_wdata_peak),
    .mm_rdata_peak     (mm_rdata_peak),
    .sw_req            (sw_req),
    .sw_bank           (sw_bank),
    .sw_ack_async      (sw_ack),
    .active_bank_async (active_bank),
    .tables_valid_async(tables_valid),
    .tw_en             (tw_en),
    .tw_addr           (tw_addr),
    .tw_gain_main      (tw_gain_main),
    .tw_sens_main      (tw_sens_main),
    .tw_gain_peak      (tw_gain_peak),
    .tw_sens_peak      (tw_sens_peak)
  );

  sram_256x64_wrap u_mem_master_main (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (orx_clk_root),
    .ce        (mm_ce_main),
    .we        (mm_we_main),
    .addr      (mm_addr_main),
    .wdata     (mm_wdata_main),
    .rdata     (mm_rdata_main)
  );

  sram_256x64_wrap u_mem_master_peak (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (orx_clk_root),
    .ce        (mm_ce_peak),
    .we        (mm_we_peak),
    .addr      (mm_addr_peak),
    .wdata     (mm_wdata_peak),
    .rdata     (mm_rdata_peak)
  );

  sram_128x64_wrap u_mem_obs (
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk       (orx_clk_root),
    .ce        (om_ce),
    .we        (om_we),
    .addr      (om_addr),
    .wdata     (om_wdata),
    .rdata     (om_rdata)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  ahb_regs u_regs (
    .clk                (hclk_root),
    .srst               (h_srst),
    .srst_next          (h_srst_next),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .tx_cfg             (h_tx_cfg),
    .orx_cfg            (h_orx_cfg),
    .sh_tx_req          (sh_tx_req),
    .sh_tx_ack_async    (sh_tx_ack),
    .tx_loaded_async    (tx_loaded),
    .sh_orx_req         (sh_orx_req),
    .sh_orx_ack_async   (sh_orx_ack),
    .orx_loaded_async   (orx_loaded),
    .orx_alive          (orx_alive_h),
    .cmd_req            (cmd_req),
    .cmd_code           (cmd_code),
    .cmd_ack_async      (cmd_ack),
    .cmd_aborted_async  (cmd_aborted),
    .cmd_timeout_async  (cmd_timeout),
    .engine_idle_async  (engine_idle),
    .lag_async          (eng_lag),
    .win_req            (win_req),
    .win_addr           (win_addr),
    .win_write          (win_write),
    .win_wdata          (win_wdata),
    .win_ack_async      (win_ack),
    .win_rdata_async    (win_rdata),
    .active_bank_async  (active_bank),
    .tables_valid_async (tables_valid)
  );

  // Chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
