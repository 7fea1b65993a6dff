// ---------------------------------------------------------------------------
// adapt_engine.sv : adaptation engine and master copies control, orx_clk
// ---------------------------------------------------------------------------
module adapt_engine
  import bayamo_pkg::*;
(
  input  logic        clk,
  input  logic        srst,
  input  logic        ready,
  input  orx_cfg_t    cfg,
  input  logic        tx_alive,

  // Observation stream
  input  logic        s_tvalid,
  input  logic [63:0] s_tdata,

  // Command handshake with hclk
  input  logic        cmd_req_async,
  input  logic [1:0]  cmd_code_async,
  output logic        cmd_ack,
  output logic        cmd_aborted,
  output logic        cmd_timeout,
  output logic        engine_idle,
  output logic [3:0]  lag,

  // Master-copy window
  input  logic        win_req_async,
  input  logic [9:0]  win_addr_async,
  input  logic        win_write_async,
  input  logic [31:0] win_wdata_async,
  output logic        win_ack,
  output logic [31:0] win_rdata,

  // Transmit capture
  output logic        cap_req,
  input  logic        cap_started_async,
  input  logic        cap_done_async,
  input  logic [15:0] theta_main_async,
  input  logic [15:0] theta_peak_async,
  output logic        cr_en,
  output logic [6:0]  cr_addr,
  input  logic [63:0] cr_data_lo,
  input  logic [63:0] cr_data_hi,

  // Observation memory
  output logic        om_ce,
  output logic        om_we,
  output logic [6:0]  om_addr,
  output logic [63:0] om_wdata,
  input  logic [63:0] om_rdata,

  // Master copies
  output logic        mm_ce_main,
  output logic        mm_we_main,
  output logic [7:0]  mm_addr_main,
  output logic [63:0] mm_wdata_main,
  input  logic [63:0] mm_rdata_main,
  output logic        mm_ce_peak,
  output logic        mm_we_peak,
  output logic [7:0]  mm_addr_peak,
  output logic [63:0] mm_wdata_peak,
  input  logic [63:0] mm_rdata_peak,

  // Bank switch
  output logic        sw_req,
  output logic        sw_bank,
  input  logic        sw_ack_async,
  input  logic        active_bank_async,
  input  logic        tables_valid_async,  // not needed by the engine

  // Table write port to both branches
  output logic        tw_en,
  output logic [6:0]  tw_addr,
  output logic [63:0] tw_gain_main,
  output logic [63:0] tw_sens_main,
  output logic [63:0] tw_gain_peak,
  output logic [63:0] tw_sens_peak
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic cmd_req;
  logic cap_started;
  logic cap_done;
  logic sw_ack;
  logic active_bank;

  sync_2ff u_sync_cmd (
    .clk (clk),
    .d   (cmd_req_async),
    .q   (cmd_req)
  );

  sync_2ff u_sync_started (
    .clk (clk),
    .d   (cap_started_async),
    .q   (cap_started)
  );

  sync_2ff u_sync_done (
    .clk (clk),
    .d   (cap_done_async),
    .q   (cap_done)
  );

  sync_2ff u_sync_sw_ack (
    .clk (clk),
    .d   (sw_ack_async),
    .q   (sw_ack)
  );

  sync_2ff u_sync_bank (
    .clk (clk),
    .d   (active_bank_async),
    .q   (active_bank)
  );

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    ARM,
    CAPTURE,
    ALIGN,
    SEARCH,
    UPDATE,
    PUBLISH,
    SWITCH,
    RELEASE,
    ANSWER
  } state_t;

  state_t state;

  logic        cmd_taken;
  logic        cmd_new;
  logic        take;
  logic        running;
  logic        abort;
  logic        started_last;
  logic        capture_start;
  logic        capture_clear;
  logic        align_clear;
  logic        align_search;
  logic        publish_start;
  logic        bank;
  logic [15:0] theta_main;
  logic [15:0] theta_peak;

  logic        win_busy;
  logic        fetch_busy;
  logic        align_busy;
  logic        align_done;
  logic        update_busy;
  logic        publish_done;
  logic        obs_done;
  logic        obs_timeout;
  logic        abort_pending;

  // A request already high when the reset ends is not a new one
  assign cmd_new = cmd_req && !cmd_taken;
  assign take    = state == IDLE && cmd_new && !win_busy;
  assign running = state != IDLE && state != ANSWER;

  // Any tx_clk reset during a command, however short, ends it. In the
  // update the samples already launched finish their bins first, so that
  // no bin of a master copy is left half written.
  assign abort = running && (!tx_alive || abort_pending)
              && !(state == UPDATE && (fetch_busy || update_busy));

  assign capture_start = state == CAPTURE && cap_started && !started_last;

  // Step counters for alignment and update
  logic [7:0] step;
  logic [3:0] pace;
  logic       launched;

  always_ff @(posedge clk) begin
    if (srst) begin
      state         <= IDLE;
      cmd_taken     <= 1'b1;
      cmd_ack       <= 1'b0;
      cmd_aborted   <= 1'b0;
      cmd_timeout   <= 1'b0;
      abort_pending <= 1'b0;
      engine_idle   <= 1'b1;
      cap_req       <= 1'b0;
      sw_req        <= 1'b0;
      sw_bank       <= 1'b0;
      started_last  <= 1'b1;
      capture_clear <= 1'b0;
      align_clear   <= 1'b0;
      align_search  <= 1'b0;
      publish_start <= 1'b0;
    end else begin
      started_last  <= cap_started;
      capture_clear <= 1'b0;
      align_clear   <= 1'b0;
      align_search  <= 1'b0;
      publish_start <= 1'b0;
      if (!cmd_req) begin
        cmd_taken <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            cmd_taken <= 1'b1;
            if (!ready) begin
              cmd_ack     <= 1'b1;
              cmd_aborted <= 1'b1;
              state       <= ANSWER;
            end else if (cmd_code_async == CMD_ADAPT) begin
              capture_clear <= 1'b1;
              state         <= ARM;
            end else if (cmd_code_async == CMD_PUBLISH) begin
              publish_start <= 1'b1;
              bank          <= !active_bank;
              state         <= PUBLISH;
            end else begin
              cmd_ack <= 1'b1;
              state   <= ANSWER;
            end
          end
        end

        // The previous capture's flags must be low before a new request
        ARM: begin
          if (!cap_started && !cap_done) begin
            cap_req <= 1'b1;
            state   <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (obs_timeout) begin
            cap_req     <= 1'b0;
            cmd_ack     <= 1'b1;
            cmd_timeout <= 1'b1;
            state       <= ANSWER;
          end else if (cap_done && obs_done) begin
            theta_main  <= theta_main_async;
            theta_peak  <= theta_peak_async;
            cap_req     <= 1'b0;
            align_clear <= 1'b1;
            step        <= '0;
            launched      <= 1'b0;
            state       <= ALIGN;
          end
        end

        ALIGN: begin
          if (!launched) begin
            step <= step + 8'd1;
            if (step == 8'd254) begin
              launched <= 1'b1;
            end
          end else if (!fetch_busy && !align_busy) begin
            align_search <= 1'b1;
            state        <= SEARCH;
          end
        end

        SEARCH: begin
          if (align_done) begin
            step   <= '0;
            pace   <= '0;
            launched <= 1'b0;
            state  <= UPDATE;
          end
        end

        UPDATE: begin
          if (!launched) begin
            pace <= (pace == 4'd8) ? 4'd0 : pace + 4'd1;
            if (pace == 4'd0) begin
              step <= step + 8'd1;
              if (step == 8'd239) begin
                launched <= 1'b1;
              end
            end
          end else if (!fetch_busy && !update_busy) begin
            publish_start <= 1'b1;
            bank          <= !active_bank;
            state         <= PUBLISH;
          end
        end

        PUBLISH: begin
          if (publish_done) begin
            sw_bank <= bank;
            sw_req  <= 1'b1;
            state   <= SWITCH;
          end
        end

        SWITCH: begin
          if (sw_ack) begin
            sw_req <= 1'b0;
            state  <= RELEASE;
          end
        end

        RELEASE: begin
          if (!sw_ack) begin
            cmd_ack <= 1'b1;
            state   <= ANSWER;
          end
        end

        ANSWER: begin
          if (!cmd_req) begin
            cmd_ack     <= 1'b0;
            cmd_aborted <= 1'b0;
            cmd_timeout <= 1'b0;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Kept once seen, so a reset that ends during the wait still aborts
      abort_pending <= state == UPDATE && (!tx_alive || abort_pending) && !abort;

      // A start pulse set in this cycle must not fire after the answer
      if (abort) begin
        cap_req       <= 1'b0;
        sw_req        <= 1'b0;
        align_search  <= 1'b0;
        publish_start <= 1'b0;
        cmd_ack       <= 1'b1;
        cmd_aborted   <= 1'b1;
        cmd_timeout   <= 1'b0;
        state         <= ANSWER;
      end

      engine_idle <= (state == IDLE && !take) || (state == ANSWER && !cmd_req);
    end
  end

  // ==========================================================================
  // Observation capture
  // ==========================================================================

  logic        capture_ce;
  logic [6:0]  capture_addr;

  obs_capture u_obs_capture (
    .clk      (clk),
    .srst     (srst),
    .ready    (ready),
    .clear    (capture_clear || abort),
    .start    (capture_start),
    .offset   (cfg.obs_offset),
    .s_tvalid (s_tvalid),
    .s_tdata  (s_tdata),
    .om_ce    (capture_ce),
    .om_addr  (capture_addr),
    .om_wdata (om_wdata),
    .done     (obs_done),
    .timeout  (obs_timeout)
  );

  // ==========================================================================
  // Sample fetch
  // ==========================================================================

  logic        launch;
  logic [7:0]  x_index;
  logic [7:0]  o_index;
  logic        fetch_ce;
  logic [6:0]  fetch_addr;
  logic        fetch_valid;
  logic        fetch_tag;
  logic [31:0] fetch_x;
  logic [15:0] fetch_trap_main;
  logic [15:0] fetch_trap_peak;
  logic [31:0] fetch_z;
  logic [17:0] fetch_x_e18;

  // Alignment reads z fifteen samples ahead of x. Every lag of x[n] then
  // finds its z in the history when x[n] arrives.
  always_comb begin
    launch   = 1'b0;
    x_index = step;
    o_index = step + 8'(lag);
    if (state == ALIGN) begin
      launch   = !launched;
      x_index = step - 8'd15;
      o_index = step;
    end else if (state == UPDATE) begin
      launch = !launched && pace == 4'd0 && tx_alive && !abort_pending;
    end
  end

  sample_fetch u_sample_fetch (
    .clk        (clk),
    .srst       (srst),
    .abort      (abort),
    .env_shift  (cfg.env_shift),
    .gain_i     (cfg.gobs_i),
    .gain_q     (cfg.gobs_q),
    .launch      (launch),
    .x_index    (x_index),
    .o_index    (o_index),
    .launch_tag  (step >= 8'd15),
    .cr_en      (cr_en),
    .cr_addr    (cr_addr),
    .cr_data_lo (cr_data_lo),
    .cr_data_hi (cr_data_hi),
    .om_ce      (fetch_ce),
    .om_addr    (fetch_addr),
    .om_rdata   (om_rdata),
    .busy       (fetch_busy),
    .out_valid  (fetch_valid),
    .out_tag    (fetch_tag),
    .x          (fetch_x),
    .trap_main  (fetch_trap_main),
    .trap_peak  (fetch_trap_peak),
    .z          (fetch_z),
    .x_e18      (fetch_x_e18)
  );

  // The capture writes and the fetch reads never overlap
  assign om_ce   = capture_ce || fetch_ce;
  assign om_we   = capture_ce;
  assign om_addr = capture_ce ? capture_addr : fetch_addr;

  // ==========================================================================
  // Alignment
  // ==========================================================================

  align_unit u_align (
    .clk       (clk),
    .srst      (srst),
    .env_shift (cfg.env_shift),
    .clear     (align_clear || abort),
    .in_valid  (fetch_valid && state == ALIGN),
    .in_count  (fetch_tag),
    .z         (fetch_z),
    .x_env     (fetch_x_e18[17:10]),
    .search    (align_search),
    .busy      (align_busy),
    .done      (align_done),
    .lag       (lag)
  );

  // ==========================================================================
  // Update
  // ==========================================================================

  logic        update_ce;
  logic        update_we;
  logic [7:0]  update_addr;
  logic [63:0] update_wdata_main;
  logic [63:0] update_wdata_peak;

  update_unit u_update (
    .clk           (clk),
    .srst          (srst),
    .abort         (abort),
    .mu_shift      (cfg.mu_shift),
    .theta_main    (theta_main),
    .theta_peak    (theta_peak),
    .in_valid      (fetch_valid && state == UPDATE),
    .x             (fetch_x),
    .z             (fetch_z),
    .x_e18         (fetch_x_e18),
    .trap_main     (fetch_trap_main),
    .trap_peak     (fetch_trap_peak),
    .busy          (update_busy),
    .mm_ce         (update_ce),
    .mm_we         (update_we),
    .mm_addr       (update_addr),
    .mm_wdata_main (update_wdata_main),
    .mm_wdata_peak (update_wdata_peak),
    .mm_rdata_main (mm_rdata_main),
    .mm_rdata_peak (mm_rdata_peak)
  );

  // ==========================================================================
  // Publish
  // ==========================================================================

  logic       publish_ce;
  logic [7:0] publish_addr;

  publish_unit u_publish (
    .clk           (clk),
    .srst          (srst),
    .abort         (abort),
    .start         (publish_start),
    .bank          (bank),
    .done          (publish_done),
    .mm_ce         (publish_ce),
    .mm_addr       (publish_addr),
    .mm_rdata_main (mm_rdata_main),
    .mm_rdata_peak (mm_rdata_peak),
    .tw_en         (tw_en),
    .tw_addr       (tw_addr),
    .tw_gain_main  (tw_gain_main),
    .tw_sens_main  (tw_sens_main),
    .tw_gain_peak  (tw_gain_peak),
    .tw_sens_peak  (tw_sens_peak)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic        window_ce_main;
  logic        window_ce_peak;
  logic        window_we;
  logic [7:0]  window_addr;
  logic [63:0] window_wdata;

  window_port u_window (
    .clk             (clk),
    .srst            (srst),
    .allow           (state == IDLE && ready && !cmd_new),
    .win_req_async   (win_req_async),
    .win_addr_async  (win_addr_async),
    .win_write_async (win_write_async),
    .win_wdata_async (win_wdata_async),
    .win_ack         (win_ack),
    .win_rdata       (win_rdata),
    .busy            (win_busy),
    .mm_ce_main      (window_ce_main),
    .mm_ce_peak      (window_ce_peak),
    .mm_we           (window_we),
    .mm_addr         (window_addr),
    .mm_wdata        (window_wdata),
    .mm_rdata_main   (mm_rdata_main),
    .mm_rdata_peak   (mm_rdata_peak)
  );

  // ==========================================================================
  // Master copy ports
  // ==========================================================================

  // Update, publish and window never run in the same cycle
  assign mm_ce_main = update_ce || publish_ce || window_ce_main;
  assign mm_ce_peak = update_ce || publish_ce || window_ce_peak;

  always_comb begin
    mm_we_main    = update_we;
    mm_addr_main  = update_addr;
    mm_wdata_main = update_wdata_main;
    mm_we_peak    = update_we;
    mm_addr_peak  = update_addr;
    mm_wdata_peak = update_wdata_peak;
    if (publish_ce) begin
      mm_we_main   = 1'b0;
      mm_addr_main = publish_addr;
      mm_we_peak   = 1'b0;
      mm_addr_peak = publish_addr;
    end
    if (window_ce_main || window_ce_peak) begin
      mm_we_main    = window_we;
      mm_addr_main  = window_addr;
      mm_wdata_main = window_wdata;
      mm_we_peak    = window_we;
      mm_addr_peak  = window_addr;
      mm_wdata_peak = window_wdata;
    end
  end

endmodule
