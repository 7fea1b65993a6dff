// ---------------------------------------------------------------------------
// ahb_regs.sv : AHB-Lite register block and hclk crossings
// ---------------------------------------------------------------------------
module ahb_regs
  import bayamo_pkg::*;
(
  input  logic        clk,
  input  logic        srst,
  input  logic        srst_next,

  // AHB-Lite subordinate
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

  // Shadow transfers
  output tx_cfg_t     tx_cfg,
  output orx_cfg_t    orx_cfg,
  output logic        sh_tx_req,
  input  logic        sh_tx_ack_async,
  input  logic        tx_loaded_async,
  output logic        sh_orx_req,
  input  logic        sh_orx_ack_async,
  input  logic        orx_loaded_async,
  input  logic        orx_alive,

  // Commands
  output logic        cmd_req,
  output logic [1:0]  cmd_code,
  input  logic        cmd_ack_async,
  input  logic        cmd_aborted_async,
  input  logic        cmd_timeout_async,
  input  logic        engine_idle_async,
  input  logic [3:0]  lag_async,

  // Master-copy window
  output logic        win_req,
  output logic [9:0]  win_addr,
  output logic        win_write,
  output logic [31:0] win_wdata,
  input  logic        win_ack_async,
  input  logic [31:0] win_rdata_async,

  // Bank state
  input  logic        active_bank_async,
  input  logic        tables_valid_async
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4244_0002;

  // Word addresses, haddr[11:2]
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_APPLY        = 10'h002;
  localparam logic [9:0] ADDR_COMMAND      = 10'h003;
  localparam logic [9:0] ADDR_STATUS       = 10'h004;
  localparam logic [9:0] ADDR_CAP_START    = 10'h005;
  localparam logic [9:0] ADDR_OBS_OFFSET   = 10'h006;
  localparam logic [9:0] ADDR_G_OBS        = 10'h007;
  localparam logic [9:0] ADDR_MU_SHIFT     = 10'h008;
  localparam logic [9:0] ADDR_MAIN_ALPHA_C = 10'h010;
  localparam logic [9:0] ADDR_MAIN_ALPHA_E = 10'h011;
  localparam logic [9:0] ADDR_MAIN_THERM   = 10'h012;
  localparam logic [9:0] ADDR_MAIN_ETH     = 10'h013;
  localparam logic [9:0] ADDR_MAIN_TCFG    = 10'h014;
  localparam logic [9:0] ADDR_PEAK_ALPHA_C = 10'h018;
  localparam logic [9:0] ADDR_PEAK_ALPHA_E = 10'h019;
  localparam logic [9:0] ADDR_PEAK_THERM   = 10'h01A;
  localparam logic [9:0] ADDR_PEAK_ETH     = 10'h01B;
  localparam logic [9:0] ADDR_PEAK_TCFG    = 10'h01C;

  // Branch registers, selected by the low three word-address bits
  function automatic branch_cfg_t branch_write(
    branch_cfg_t cfg,
    logic [2:0]  field,
    logic [31:0] data
  );
    branch_cfg_t result;
    result = cfg;
    case (field)
      3'd0: result.alpha_c = data[17:0];
      3'd1: result.alpha_e = data[17:0];
      3'd2: begin
        result.c1 = data[7:0];
        result.c2 = data[15:8];
      end
      3'd3: result.eth = data[17:0];
      3'd4: begin
        result.tdepth = data[3:0];
        result.beta   = data[31:16];
      end
      default: result = cfg;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] branch_read(
    branch_cfg_t cfg,
    logic [2:0]  field
  );
    logic [31:0] result;
    case (field)
      3'd0:    result = {14'b0, cfg.alpha_c};
      3'd1:    result = {14'b0, cfg.alpha_e};
      3'd2:    result = {16'b0, cfg.c2, cfg.c1};
      3'd3:    result = {14'b0, cfg.eth};
      3'd4:    result = {cfg.beta, 12'b0, cfg.tdepth};
      default: result = '0;
    endcase
    return result;
  endfunction

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic cmd_ack;
  logic engine_idle;
  logic win_ack;
  logic active_bank;
  logic tables_valid;

  sync_2ff u_sync_cmd_ack (
    .clk (clk),
    .d   (cmd_ack_async),
    .q   (cmd_ack)
  );

  sync_2ff u_sync_engine_idle (
    .clk (clk),
    .d   (engine_idle_async),
    .q   (engine_idle)
  );

  sync_2ff u_sync_win_ack (
    .clk (clk),
    .d   (win_ack_async),
    .q   (win_ack)
  );

  sync_2ff #(.W(2)) u_sync_bank (
    .clk (clk),
    .d   ({tables_valid_async, active_bank_async}),
    .q   ({tables_valid, active_bank})
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_REG,
    PHASE_ERROR1,
    PHASE_ERROR2,
    PHASE_WIN_CHECK,
    PHASE_WIN_WAIT,
    PHASE_WIN_DONE,
    PHASE_HOLD
  } phase_t;

  logic       take;
  logic [9:0] word;
  logic       reg_hit;
  logic       window_hit;
  logic       bad_access;

  assign take       = hsel & htrans[1] & hready;
  assign word       = haddr[11:2];
  assign window_hit = (haddr[15:12] == 4'h1);

  always_comb begin
    reg_hit = 1'b0;
    if (haddr[15:12] == 4'h0) begin
      case (word)
        ADDR_ID,
        ADDR_CTRL,
        ADDR_APPLY,
        ADDR_COMMAND,
        ADDR_STATUS,
        ADDR_CAP_START,
        ADDR_OBS_OFFSET,
        ADDR_G_OBS,
        ADDR_MU_SHIFT,
        ADDR_MAIN_ALPHA_C,
        ADDR_MAIN_ALPHA_E,
        ADDR_MAIN_THERM,
        ADDR_MAIN_ETH,
        ADDR_MAIN_TCFG,
        ADDR_PEAK_ALPHA_C,
        ADDR_PEAK_ALPHA_E,
        ADDR_PEAK_THERM,
        ADDR_PEAK_ETH,
        ADDR_PEAK_TCFG: reg_hit = 1'b1;
        default:        reg_hit = 1'b0;
      endcase
    end
  end

  assign bad_access = (hsize != 3'd2) | (haddr[1:0] != 2'b00) | ~(reg_hit | window_hit);

  // ==========================================================================
  // Status terms
  // ==========================================================================

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_WAIT_ACK,
    CMD_WAIT_LOW
  } cmd_state_t;

  cmd_state_t cmd_state;

  logic tx_loaded;
  logic orx_loaded;
  logic tx_pending;
  logic orx_pending;
  logic busy;
  logic applying;
  logic tx_ready;
  logic orx_ready;

  // A high acknowledge in the idle state is left over from a command that an
  // hclk reset cut short. It counts as busy so that a new command does not
  // take it for its own.
  assign busy      = (cmd_state != CMD_IDLE) | ~engine_idle | cmd_ack;
  assign applying  = tx_pending | orx_pending;
  assign tx_ready  = tx_loaded;
  assign orx_ready = orx_loaded & orx_alive;

  // ==========================================================================
  // Data phase
  // ==========================================================================

  phase_t     phase;
  phase_t     phase_next;
  logic [9:0] dp_word;
  logic       dp_write;
  logic       dp_bad;
  logic       dp_window;

  // Blocked from the first edge after hresetn falls to the end of the
  // synchronous reset. A data phase that the reset cuts is answered ERROR
  // at once. A transfer taken while blocked, or at the edge before, is held
  // (PHASE_HOLD) until two edges after its take show, through srst_next,
  // whether hresetn was high at that edge and has stayed high: if so it is
  // carried out after the reset, else answered ERROR at once. hresetn's
  // assertion reaches this block only through srst_next and srst, which
  // are flops on hclk.
  logic blocked;
  logic rst_seen_high;
  logic taken;
  logic taken2;
  logic taken3;
  logic hold_valid;
  logic hold_ok;
  logic hold_wait;
  logic hold_bad;
  logic cut;

  assign blocked       = srst | srst_next;
  assign rst_seen_high = ~srst_next;

  // rst_seen_high after an edge: hresetn high from two edges before it
  assign hold_ok   = rst_seen_high & (taken | taken2 | taken3 | hold_valid);
  assign hold_wait = ~hold_ok & (taken | taken2);
  assign hold_bad  = (phase == PHASE_HOLD) & ~hold_ok & ~hold_wait;

  // A data phase under way, not the one of a take at the last edge
  assign cut = blocked & ~taken
             & ((phase == PHASE_REG) | (phase == PHASE_WIN_CHECK)
              | (phase == PHASE_WIN_WAIT) | (phase == PHASE_WIN_DONE));

  always_ff @(posedge clk) begin
    taken      <= take;
    taken2     <= taken;
    taken3     <= taken2;
    hold_valid <= hold_ok;
  end

  logic       reg_write;
  logic       cmd_write;
  logic       cmd_reject;
  logic       cmd_accept;
  logic       win_reject;
  logic       win_launch;
  logic       win_finish;

  assign reg_write  = (phase == PHASE_REG) & dp_write & ~blocked;
  assign cmd_write  = reg_write & (dp_word == ADDR_COMMAND);
  assign cmd_reject = busy | applying | ~tx_ready | ~orx_ready
                    | ((hwdata[1:0] != CMD_ADAPT) & (hwdata[1:0] != CMD_PUBLISH));
  assign cmd_accept = cmd_write & ~cmd_reject;
  assign win_reject = busy | ~orx_ready;

  // A window request waits for the acknowledge of the previous one to fall
  assign win_launch = (((phase == PHASE_WIN_CHECK) & ~win_reject)
                    | ((phase == PHASE_WIN_WAIT) & orx_alive))
                    & ~win_req & ~win_ack & ~blocked;
  assign win_finish = (phase == PHASE_WIN_WAIT) & win_req & win_ack;

  // Response
  always_comb begin
    hreadyout = 1'b1;
    hresp     = 1'b0;
    case (phase)
      PHASE_REG: begin
        hreadyout = ~(cmd_write & cmd_reject);
        hresp     = cmd_write & cmd_reject;
      end
      PHASE_ERROR1: begin
        hreadyout = 1'b0;
        hresp     = 1'b1;
      end
      PHASE_ERROR2: begin
        hresp = 1'b1;
      end
      PHASE_WIN_CHECK: begin
        hreadyout = 1'b0;
        hresp     = win_reject;
      end
      PHASE_WIN_WAIT,
      PHASE_HOLD: begin
        hreadyout = 1'b0;
      end
      default: begin
        hreadyout = 1'b1;
        hresp     = 1'b0;
      end
    endcase

    // While blocked only an ERROR ends a data phase
    if (blocked) begin
      hreadyout = (phase == PHASE_ERROR2);
      hresp     = (phase == PHASE_ERROR1) | (phase == PHASE_ERROR2) | cut;
    end

    // First cycle of the ERROR for a held transfer that may not be carried out
    if (hold_bad) begin
      hreadyout = 1'b0;
      hresp     = 1'b1;
    end
  end

  // Next data phase. While blocked, hready high with no transfer taken
  // shows that another subordinate owns the data phase.
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_HOLD: begin
        if (hold_bad) begin
          phase_next = PHASE_ERROR2;
        end else if (hold_wait) begin
          phase_next = PHASE_HOLD;
        end else if (dp_bad) begin
          phase_next = PHASE_ERROR1;
        end else if (dp_window) begin
          phase_next = PHASE_WIN_CHECK;
        end else begin
          phase_next = PHASE_REG;
        end
      end
      PHASE_ERROR1: begin
        phase_next = PHASE_ERROR2;
      end
      PHASE_WIN_CHECK: begin
        phase_next = win_reject ? PHASE_ERROR2 : PHASE_WIN_WAIT;
      end
      PHASE_WIN_WAIT: begin
        if (!orx_alive) begin
          phase_next = PHASE_ERROR1;
        end else if (win_finish) begin
          phase_next = PHASE_WIN_DONE;
        end
      end
      default: begin
        if (cmd_write && cmd_reject) begin
          phase_next = PHASE_ERROR2;
        end else if (take) begin
          if (bad_access) begin
            phase_next = PHASE_ERROR1;
          end else if (window_hit) begin
            phase_next = PHASE_WIN_CHECK;
          end else begin
            phase_next = PHASE_REG;
          end
        end else begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase

    if (blocked) begin
      case (phase)
        PHASE_ERROR1: begin
          phase_next = PHASE_ERROR2;
        end
        PHASE_IDLE,
        PHASE_ERROR2: begin
          phase_next = take ? PHASE_HOLD : PHASE_IDLE;
        end
        PHASE_HOLD: begin
          phase_next = hold_bad ? PHASE_ERROR2 : PHASE_HOLD;
        end
        default: begin
          if (take || taken) begin
            phase_next = PHASE_HOLD;
          end else begin
            phase_next = hready ? PHASE_IDLE : PHASE_ERROR2;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      dp_word   <= word;
      dp_write  <= hwrite;
      dp_bad    <= bad_access;
      dp_window <= window_hit;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        dpd_en;
  logic [3:0]  env_shift;
  logic        irq_en;
  logic [9:0]  cap_start;
  logic [7:0]  obs_offset;
  logic [15:0] gobs_i;
  logic [15:0] gobs_q;
  logic [4:0]  mu_shift;
  branch_cfg_t main_cfg;
  branch_cfg_t peak_cfg;

  always_ff @(posedge clk) begin
    if (srst) begin
      dpd_en     <= TX_CFG_RESET.dpd_en;
      env_shift  <= TX_CFG_RESET.env_shift;
      irq_en     <= 1'b0;
      cap_start  <= TX_CFG_RESET.cap_start;
      obs_offset <= ORX_CFG_RESET.obs_offset;
      gobs_i     <= ORX_CFG_RESET.gobs_i;
      gobs_q     <= ORX_CFG_RESET.gobs_q;
      mu_shift   <= ORX_CFG_RESET.mu_shift;
      main_cfg   <= TX_CFG_RESET.main;
      peak_cfg   <= TX_CFG_RESET.peak;
    end else if (reg_write) begin
      case (dp_word)
        ADDR_CTRL: begin
          dpd_en    <= hwdata[0];
          env_shift <= hwdata[7:4];
          irq_en    <= hwdata[8];
        end
        ADDR_CAP_START: begin
          cap_start <= hwdata[9:0];
        end
        ADDR_OBS_OFFSET: begin
          obs_offset <= hwdata[7:0];
        end
        ADDR_G_OBS: begin
          gobs_i <= hwdata[15:0];
          gobs_q <= hwdata[31:16];
        end
        ADDR_MU_SHIFT: begin
          mu_shift <= hwdata[4:0];
        end
        ADDR_MAIN_ALPHA_C,
        ADDR_MAIN_ALPHA_E,
        ADDR_MAIN_THERM,
        ADDR_MAIN_ETH,
        ADDR_MAIN_TCFG: begin
          main_cfg <= branch_write(main_cfg, dp_word[2:0], hwdata);
        end
        ADDR_PEAK_ALPHA_C,
        ADDR_PEAK_ALPHA_E,
        ADDR_PEAK_THERM,
        ADDR_PEAK_ETH,
        ADDR_PEAK_TCFG: begin
          peak_cfg <= branch_write(peak_cfg, dp_word[2:0], hwdata);
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Shadow transfers
  // ==========================================================================

  logic     apply_write;
  tx_cfg_t  tx_set;
  orx_cfg_t orx_set;

  assign apply_write = reg_write & (dp_word == ADDR_APPLY) & hwdata[0];

  assign tx_set = '{
    peak:      peak_cfg,
    main:      main_cfg,
    cap_start: cap_start,
    env_shift: env_shift,
    dpd_en:    dpd_en
  };

  assign orx_set = '{
    mu_shift:   mu_shift,
    gobs_q:     gobs_q,
    gobs_i:     gobs_i,
    obs_offset: obs_offset,
    env_shift:  env_shift
  };

  shadow_send #(
    .W ($bits(tx_cfg_t))
  ) u_send_tx (
    .clk          (clk),
    .srst         (srst),
    .apply        (apply_write),
    .enable       (~busy),
    .data         (tx_set),
    .ack_async    (sh_tx_ack_async),
    .loaded_async (tx_loaded_async),
    .req          (sh_tx_req),
    .q            (tx_cfg),
    .loaded       (tx_loaded),
    .pending      (tx_pending)
  );

  shadow_send #(
    .W ($bits(orx_cfg_t))
  ) u_send_orx (
    .clk          (clk),
    .srst         (srst),
    .apply        (apply_write),
    .enable       (~busy),
    .data         (orx_set),
    .ack_async    (sh_orx_ack_async),
    .loaded_async (orx_loaded_async),
    .req          (sh_orx_req),
    .q            (orx_cfg),
    .loaded       (orx_loaded),
    .pending      (orx_pending)
  );

  // ==========================================================================
  // Command handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (srst) begin
      cmd_state <= CMD_IDLE;
      cmd_req   <= 1'b0;
      cmd_code  <= 2'd0;
    end else begin
      case (cmd_state)
        CMD_IDLE: begin
          if (cmd_accept) begin
            cmd_state <= CMD_WAIT_ACK;
            cmd_req   <= 1'b1;
            cmd_code  <= hwdata[1:0];
          end
        end
        CMD_WAIT_ACK: begin
          if (cmd_ack || !orx_alive) begin
            cmd_state <= CMD_WAIT_LOW;
            cmd_req   <= 1'b0;
          end
        end
        default: begin
          if (!cmd_ack) begin
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // STATUS
  // ==========================================================================

  logic       done;
  logic       aborted;
  logic       timeout;
  logic [3:0] lag;
  logic       completion;
  logic       done_set;
  logic       aborted_set;
  logic       timeout_set;
  logic       status_write;

  // cmd_aborted_async, cmd_timeout_async and lag_async are held while the
  // acknowledge is high
  assign completion   = (cmd_state == CMD_WAIT_ACK) & cmd_ack;
  assign done_set     = completion & ~cmd_aborted_async & ~cmd_timeout_async;
  assign aborted_set  = (completion & cmd_aborted_async)
                      | ((cmd_state == CMD_WAIT_ACK) & ~cmd_ack & ~orx_alive);
  assign timeout_set  = completion & cmd_timeout_async;
  assign status_write = reg_write & (dp_word == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (srst) begin
      done    <= 1'b0;
      aborted <= 1'b0;
      timeout <= 1'b0;
      lag     <= 4'd0;
    end else begin
      done    <= done_set | (done & ~(status_write & hwdata[1]));
      aborted <= aborted_set | (aborted & ~(status_write & hwdata[2]));
      timeout <= timeout_set | (timeout & ~(status_write & hwdata[12]));
      if (completion) begin
        lag <= lag_async;
      end
    end
  end

  assign irq = irq_en & (done | aborted | timeout);

  // ==========================================================================
  // Window handshake
  // ==========================================================================

  logic [31:0] win_rdata;

  always_ff @(posedge clk) begin
    if (srst) begin
      win_req <= 1'b0;
    end else if (win_launch) begin
      win_req <= 1'b1;
    end else if (win_req && (win_ack || !orx_alive)) begin
      win_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_launch) begin
      win_addr  <= dp_word;
      win_write <= dp_write;
      win_wdata <= hwdata;
    end
    if (win_finish) begin
      win_rdata <= win_rdata_async;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] reg_rdata;

  always_comb begin
    case (dp_word)
      ADDR_ID:         reg_rdata = ID_VALUE;
      ADDR_CTRL:       reg_rdata = {23'b0, irq_en, env_shift, 3'b0, dpd_en};
      ADDR_STATUS:     reg_rdata = {19'b0, timeout, lag, applying, tables_valid, active_bank,
                                    orx_ready, tx_ready, aborted, done, busy};
      ADDR_CAP_START:  reg_rdata = {22'b0, cap_start};
      ADDR_OBS_OFFSET: reg_rdata = {24'b0, obs_offset};
      ADDR_G_OBS:      reg_rdata = {gobs_q, gobs_i};
      ADDR_MU_SHIFT:   reg_rdata = {27'b0, mu_shift};
      ADDR_MAIN_ALPHA_C,
      ADDR_MAIN_ALPHA_E,
      ADDR_MAIN_THERM,
      ADDR_MAIN_ETH,
      ADDR_MAIN_TCFG:  reg_rdata = branch_read(main_cfg, dp_word[2:0]);
      ADDR_PEAK_ALPHA_C,
      ADDR_PEAK_ALPHA_E,
      ADDR_PEAK_THERM,
      ADDR_PEAK_ETH,
      ADDR_PEAK_TCFG:  reg_rdata = branch_read(peak_cfg, dp_word[2:0]);
      default:         reg_rdata = '0;
    endcase
  end

  always_comb begin
    hrdata = '0;
    if (phase == PHASE_REG && !dp_write) begin
      hrdata = reg_rdata;
    end else if (phase == PHASE_WIN_DONE && !dp_write) begin
      hrdata = win_rdata;
    end
  end

endmodule
