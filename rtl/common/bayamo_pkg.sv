// ---------------------------------------------------------------------------
// bayamo_pkg.sv : widths and configuration records
// ---------------------------------------------------------------------------
package bayamo_pkg;

  // Coefficient width, set from the trial synthesis (12 to 18)
  localparam int COEF_W = 16;
  localparam int DW     = (COEF_W < 32 - COEF_W) ? COEF_W : 32 - COEF_W;

  // Branch configuration, one record per branch
  typedef struct packed {
    logic [15:0] beta;
    logic [3:0]  tdepth;
    logic [17:0] eth;
    logic [7:0]  c2;
    logic [7:0]  c1;
    logic [17:0] alpha_e;
    logic [17:0] alpha_c;
  } branch_cfg_t;

  // tx_clk shadow set
  typedef struct packed {
    branch_cfg_t peak;
    branch_cfg_t main;
    logic [9:0]  cap_start;
    logic [3:0]  env_shift;
    logic        dpd_en;
  } tx_cfg_t;

  // orx_clk shadow set
  typedef struct packed {
    logic [4:0]  mu_shift;
    logic [15:0] gobs_q;
    logic [15:0] gobs_i;
    logic [7:0]  obs_offset;
    logic [3:0]  env_shift;
  } orx_cfg_t;

  // Register reset values
  localparam branch_cfg_t BRANCH_CFG_RESET = '{
    beta:    16'h1000,
    tdepth:  4'd10,
    eth:     18'd0,
    c2:      8'd0,
    c1:      8'd16,
    alpha_e: 18'h00400,
    alpha_c: 18'h04000
  };

  localparam tx_cfg_t TX_CFG_RESET = '{
    peak:      BRANCH_CFG_RESET,
    main:      BRANCH_CFG_RESET,
    cap_start: 10'd0,
    env_shift: 4'd13,
    dpd_en:    1'b0
  };

  localparam orx_cfg_t ORX_CFG_RESET = '{
    mu_shift:   5'd20,
    gobs_q:     16'h0000,
    gobs_i:     16'h4000,
    obs_offset: 8'd0,
    env_shift:  4'd13
  };

  // Command codes
  localparam logic [1:0] CMD_ADAPT   = 2'd1;
  localparam logic [1:0] CMD_PUBLISH = 2'd2;

endpackage
