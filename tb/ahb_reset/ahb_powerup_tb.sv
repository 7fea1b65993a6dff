// ---------------------------------------------------------------------------
// ahb_powerup_tb.sv : register block after power-up and hclk resets
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_powerup_tb;

  // ==========================================================================
  // Ports and designs
  // ==========================================================================

  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        orx_clk = 1'b0;
  logic        orx_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;

  // Unit 0 is dut and unit 1 is twin. Both see the same bus, and their
  // hresetn differs only at the second fall of a held-transfer case.
  logic        hresetn [2];
  logic        hready [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic [31:0] hrdata [2];

  bayamo_dpd dut (
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .s_axis_tx_tvalid   (1'b0),
    .s_axis_tx_tdata    (32'h0),
    .m_axis_main_tvalid (),
    .m_axis_main_tdata  (),
    .m_axis_peak_tvalid (),
    .m_axis_peak_tdata  (),
    .orx_clk            (orx_clk),
    .orx_rst_n          (orx_rst_n),
    .s_axis_orx_tvalid  (1'b0),
    .s_axis_orx_tdata   (64'h0),
    .hclk               (hclk),
    .hresetn            (hresetn[0]),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (3'd2),
    .hwdata             (hwdata),
    .hready             (hready[0]),
    .hrdata             (hrdata[0]),
    .hreadyout          (hreadyout[0]),
    .hresp              (hresp[0]),
    .irq                (),
    .scan_clk           (scan_clk),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .test_occ_en        (2'b00),
    .scan_in            (16'h0),
    .scan_out           ()
  );

  bayamo_dpd twin (
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .s_axis_tx_tvalid   (1'b0),
    .s_axis_tx_tdata    (32'h0),
    .m_axis_main_tvalid (),
    .m_axis_main_tdata  (),
    .m_axis_peak_tvalid (),
    .m_axis_peak_tdata  (),
    .orx_clk            (orx_clk),
    .orx_rst_n          (orx_rst_n),
    .s_axis_orx_tvalid  (1'b0),
    .s_axis_orx_tdata   (64'h0),
    .hclk               (hclk),
    .hresetn            (hresetn[1]),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (3'd2),
    .hwdata             (hwdata),
    .hready             (hready[1]),
    .hrdata             (hrdata[1]),
    .hreadyout          (hreadyout[1]),
    .hresp              (hresp[1]),
    .irq                (),
    .scan_clk           (scan_clk),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .test_occ_en        (2'b00),
    .scan_in            (16'h0),
    .scan_out           ()
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_STATUS     = 16'h0010;
  localparam logic [15:0] REG_OBS_OFFSET = 16'h0018;

  localparam logic [31:0] ID_VALUE     = 32'h4244_0002;
  localparam logic [31:0] STATUS_MASK  = 32'h0000_0019;
  localparam logic [31:0] STATUS_READY = 32'h0000_0018;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ==========================================================================
  // Clocks and time
  // ==========================================================================

  // hclk edges lie on odd picoseconds, so no tx_clk edge meets one
  localparam longint TX_HALF_PS    = 452;
  localparam longint HCLK_FIRST_PS = 301;
  localparam longint HCLK_PS       = 2500;
  localparam longint HALF_PS       = HCLK_PS / 2;
  localparam longint SAMPLE_PS     = 10;

  initial begin
    forever begin
      #(TX_HALF_PS * 1ps);
      tx_clk  = 1'b1;
      orx_clk = ~orx_clk;
      #(TX_HALF_PS * 1ps);
      tx_clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_FIRST_PS * 1ps);
    forever begin
      hclk = 1'b1;
      #(HALF_PS * 1ps);
      hclk = 1'b0;
      #(HALF_PS * 1ps);
    end
  end

  initial begin
    #102ps;
    forever begin
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
      #5ns;
    end
  end

  function automatic longint now_ps();
    return longint'($rtoi($realtime * 1000.0 + 0.5));
  endfunction

  // Rising hclk edge n lies at edge_ps(n)
  function automatic longint edge_ps(int n);
    return HCLK_FIRST_PS + longint'(n) * HCLK_PS;
  endfunction

  function automatic int edge_after(longint when);
    if (when < HCLK_FIRST_PS) begin
      return 0;
    end
    return int'((when - HCLK_FIRST_PS) / HCLK_PS) + 1;
  endfunction

  task automatic wait_until_ps(longint when);
    longint now;

    now = now_ps();
    if (when > now) begin
      #((when - now) * 1ps);
    end
  endtask

  // Waits for the next sample point and gives the edge that follows it
  task automatic to_sample(output int n);
    n = edge_after(now_ps() + SAMPLE_PS);
    wait_until_ps(edge_ps(n) - SAMPLE_PS);
  endtask

  task automatic set_reset(logic level);
    hresetn[0] = level;
    hresetn[1] = level;
  endtask

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // The other subordinate answers OKAY with no wait state. With single_bus
  // set, hready is the unit's own hreadyout.
  bit   single_bus = 1'b1;
  logic owner [2] = '{1'b0, 1'b0};

  for (genvar u = 0; u < 2; u++) begin : g_bus
    assign hready[u] = (single_bus || owner[u]) ? hreadyout[u] : 1'b1;

    always @(posedge hclk) begin
      if (hready[u] === 1'b1) begin
        owner[u] <= hsel;
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam int CHECK_A_ERROR    = 0;
  localparam int CHECK_A_READY    = 1;
  localparam int CHECK_A_READ     = 2;
  localparam int CHECK_B_CUT      = 3;
  localparam int CHECK_B_ERROR    = 4;
  localparam int CHECK_B_READY    = 5;
  localparam int CHECK_B_READ     = 6;
  localparam int CHECK_HOLD_OWN   = 7;
  localparam int CHECK_HOLD_TWO   = 8;
  localparam int CHECK_CUT_OWN    = 9;
  localparam int CHECK_CUT_TWO    = 10;
  localparam int CHECK_EDGE_OWN   = 11;
  localparam int CHECK_EDGE_TWO   = 12;
  localparam int CHECK_LOW_OWN    = 13;
  localparam int CHECK_LOW_TWO    = 14;
  localparam int CHECK_AGAIN_OWN  = 15;
  localparam int CHECK_AGAIN_TWO  = 16;
  localparam int CHECK_LATE_OWN   = 17;
  localparam int CHECK_LATE_TWO   = 18;
  localparam int CHECK_ERROR_FORM = 19;
  localparam int CHECK_KNOWN      = 20;
  localparam int CHECKS           = 21;
  localparam int EXAMPLES         = 3;

  string check_names [CHECKS] = '{
    "case A, no ERROR after the release",
    "case A, hreadyout low at edges 1 to 4 and high with OKAY at edge 5",
    "case A, ID read taken at edge 5 and answered at edge 6",
    "case B, cut window transfer answered while hresetn is low",
    "case B, no ERROR after the release",
    "case B, hreadyout low at edges 1 to 4 and high with OKAY at edge 5",
    "case B, ID read taken at edge 5 and answered at edge 6",
    "fall in the release cycle of a held transfer, own hreadyout",
    "fall in the release cycle of a held transfer, two subordinates",
    "cut window access, ERROR at edges 2 and 3 after the fall, own hreadyout",
    "cut window access, ERROR at edges 2 and 3 after the fall, two subordinates",
    "register access taken at the edge before the fall, OKAY at edge 1, own hreadyout",
    "register access taken at the edge before the fall, OKAY at edge 1, two subordinates",
    "taken with hresetn low, ERROR at edges 3 and 4 after the take, own hreadyout",
    "taken with hresetn low, ERROR at edges 3 and 4 after the take, two subordinates",
    "hresetn falling again after the take, ERROR at edges 3 and 4 after it, own hreadyout",
    "hresetn falling again after the take, ERROR at edges 3 and 4 after it, two subordinates",
    "held transfer carried out at edge 5, OKAY at edge 6, own hreadyout",
    "held transfer carried out at edge 5, OKAY at edge 6, two subordinates",
    "ERROR in two cycles",
    "hreadyout and hresp known after the first edge"
  };

  string check_units [CHECKS] = '{
    "resets", "resets", "resets", "resets", "resets", "resets", "resets",
    "fall pairs", "fall pairs", "cuts", "cuts", "cuts", "cuts", "transfers", "transfers",
    "transfers", "transfers", "transfers", "transfers", "responses", "samples"
  };

  int    check_runs [CHECKS];
  int    check_fails [CHECKS];
  string check_examples [CHECKS][EXAMPLES];

  function automatic void record(int check, bit ok, string detail);
    check_runs[check]++;
    if (!ok) begin
      if (check_fails[check] < EXAMPLES) begin
        check_examples[check][check_fails[check]] = detail;
      end
      check_fails[check]++;
    end
  endfunction

  // ==========================================================================
  // Trace and monitors
  // ==========================================================================

  // One sample of dut per rising edge, taken SAMPLE_PS before it
  typedef struct packed {
    logic        reset_n;
    logic        ready;
    logic        readyout;
    logic        resp;
    logic [2:0]  phase;
    logic [31:0] rdata;
  } sample_t;

  localparam int TRACE = 1024;

  sample_t trace [TRACE];
  bit      judged = 1'b0;

  function automatic sample_t sample_at(int n);
    return trace[n % TRACE];
  endfunction

  // Edges first to last as edge:hresetn hreadyout hresp/phase, numbered
  // from base
  function automatic string trail(int first, int last, int base);
    string text;
    sample_t s;

    text = "";
    for (int n = first; n <= last; n++) begin
      s = sample_at(n);
      text = {text, $sformatf(" %0d:%b %b%b/%0d", n - base + 1, s.reset_n, s.readyout, s.resp, s.phase)};
    end
    return text;
  endfunction

  // A deposited power-up state shows at the next sample as it is, so that
  // sample is not judged for the form of an ERROR
  logic error_first [2] = '{1'b0, 1'b0};
  bit   deposited = 1'b0;

  function automatic void judge_sample(int u);
    logic ready;
    logic resp;

    ready = hreadyout[u];
    resp  = hresp[u];
    record(CHECK_KNOWN, !$isunknown(ready) && !$isunknown(resp),
           $sformatf("%s: hreadyout %b hresp %b at %0d ps", u ? "twin" : "dut", ready, resp, now_ps()));

    if (!deposited && error_first[u]) begin
      record(CHECK_ERROR_FORM, ready === 1'b1 && resp === 1'b1,
             $sformatf("%s: second cycle of an ERROR has hreadyout %b hresp %b at %0d ps",
                       u ? "twin" : "dut", ready, resp, now_ps()));
    end else if (!deposited && ready === 1'b1 && resp === 1'b1) begin
      record(CHECK_ERROR_FORM, 1'b0,
             $sformatf("%s: second cycle of an ERROR without a first at %0d ps", u ? "twin" : "dut",
                       now_ps()));
    end
    error_first[u] = ready === 1'b0 && resp === 1'b1;
  endfunction

  initial begin
    #((HCLK_FIRST_PS - SAMPLE_PS) * 1ps);
    for (int n = 0; ; n++) begin
      trace[n % TRACE] = '{reset_n:  hresetn[0],
                           ready:    hready[0],
                           readyout: hreadyout[0],
                           resp:     hresp[0],
                           phase:    3'(dut.u_regs.phase),
                           rdata:    hrdata[0]};
      if (judged) begin
        judge_sample(0);
        judge_sample(1);
      end
      deposited = 1'b0;
      #(HCLK_PS * 1ps);
    end
  end

  // X or Z between the samples as well
  for (genvar u = 0; u < 2; u++) begin : g_known
    always @(hreadyout[u] or hresp[u]) begin
      if (judged && ($isunknown(hreadyout[u]) || $isunknown(hresp[u]))) begin
        record(CHECK_KNOWN, 1'b0, $sformatf("%s: hreadyout %b hresp %b at %0d ps",
                                            u ? "twin" : "dut", hreadyout[u], hresp[u], now_ps()));
      end
    end
  end

  // ==========================================================================
  // Manager
  // ==========================================================================

  // Outputs change at the falling edge and hready is read at the sample
  // point. While manager_shares_reset is set the manager is reset with
  // dut: at the fall it drops its transfer and drives IDLE.
  typedef struct {
    int          take_edge;
    int          end_edge;
    bit          ended;
    bit          error;
    logic [31:0] rdata;
  } result_t;

  bit      manager_shares_reset = 1'b1;
  bit      manager_cut = 1'b0;
  result_t bus;

  task automatic idle_bus();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  always @(negedge hresetn[0]) begin
    if (manager_shares_reset) begin
      idle_bus();
      hwdata      = '0;
      manager_cut = 1'b1;
    end
  end

  task automatic transfer(bit write, logic [15:0] addr, logic [31:0] wdata, int limit);
    int n;

    bus = '{take_edge: -1, end_edge: -1, ended: 1'b0, error: 1'b0, rdata: 'x};
    manager_cut = 1'b0;

    // Address phase
    @(negedge hclk);
    if (manager_shares_reset && hresetn[0] !== 1'b1) begin
      return;
    end
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = write;
    do begin
      to_sample(n);
      limit--;
    end while (hready[0] !== 1'b1 && !manager_cut && limit > 0);
    if (manager_cut || hready[0] !== 1'b1) begin
      idle_bus();
      return;
    end
    bus.take_edge = n;

    // Data phase
    @(negedge hclk);
    if (manager_cut) begin
      return;
    end
    idle_bus();
    hwdata = write ? wdata : '0;
    do begin
      to_sample(n);
      limit--;
    end while (hready[0] !== 1'b1 && !manager_cut && limit > 0);
    if (manager_cut || hready[0] !== 1'b1) begin
      return;
    end
    bus.ended    = 1'b1;
    bus.end_edge = n;
    bus.error    = hresp[0];
    bus.rdata    = hrdata[0];
  endtask

  // STATUS until TX_READY and ORX_READY are set and BUSY is clear
  task automatic wait_ready(output bit ready);
    ready = 1'b0;
    for (int poll = 0; poll < 60 && !ready; poll++) begin
      transfer(1'b0, REG_STATUS, '0, 20);
      ready = bus.ended && !bus.error && (bus.rdata & STATUS_MASK) === STATUS_READY;
    end
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // ==========================================================================
  // Cases A and B
  // ==========================================================================

  // Non-reset state of u_regs besides phase, deposited at power-up
  typedef struct {
    bit taken;
    bit taken2;
    bit hold_valid;
    bit dp_write;
    bit dp_bad;
    bit dp_window;
  } powerup_t;

  localparam int STATES = 4;

  powerup_t powerup_states [STATES] = '{
    '{taken: 0, taken2: 0, hold_valid: 0, dp_write: 0, dp_bad: 0, dp_window: 0},
    '{taken: 1, taken2: 1, hold_valid: 1, dp_write: 1, dp_bad: 0, dp_window: 0},
    '{taken: 1, taken2: 0, hold_valid: 0, dp_write: 0, dp_bad: 1, dp_window: 0},
    '{taken: 0, taken2: 1, hold_valid: 1, dp_write: 0, dp_bad: 0, dp_window: 1}
  };

  task automatic deposit(int phase, powerup_t state);
    void'($cast(dut.u_regs.phase, phase));
    dut.u_regs.taken      = state.taken;
    dut.u_regs.taken2     = state.taken2;
    dut.u_regs.hold_valid = state.hold_valid;
    dut.u_regs.dp_write   = state.dp_write;
    dut.u_regs.dp_bad     = state.dp_bad;
    dut.u_regs.dp_window  = state.dp_window;

    void'($cast(twin.u_regs.phase, phase));
    twin.u_regs.taken      = state.taken;
    twin.u_regs.taken2     = state.taken2;
    twin.u_regs.hold_valid = state.hold_valid;
    twin.u_regs.dp_write   = state.dp_write;
    twin.u_regs.dp_bad     = state.dp_bad;
    twin.u_regs.dp_window  = state.dp_window;
    deposited = 1'b1;
  endtask

  // Edges counted from the release are judged up to this one
  localparam int LAST_EDGE = 16;

  // Edge 1, the first that samples hresetn high, is edge index first_high.
  // The ID read is presented at the first falling edge after the release.
  task automatic read_after_release(int first_high, int check_error, int check_ready, int check_read,
                                    string label);
    bit    ok;
    int    bad;
    string steps;

    transfer(1'b0, REG_ID, '0, LAST_EDGE + 2);
    wait_until_ps(edge_ps(first_high + LAST_EDGE - 1));
    steps = trail(first_high, first_high + 7, first_high);

    bad = 0;
    for (int k = 1; k <= LAST_EDGE && bad == 0; k++) begin
      if (sample_at(first_high + k - 1).resp !== 1'b0) begin
        bad = k;
      end
    end
    record(check_error, bad == 0, $sformatf("%s: hresp %b at edge %0d;%s", label,
                                            sample_at(first_high + bad - 1).resp, bad, steps));

    ok = sample_at(first_high + 4).readyout === 1'b1 && sample_at(first_high + 4).resp === 1'b0;
    for (int k = 1; k <= 4; k++) begin
      ok &= sample_at(first_high + k - 1).readyout === 1'b0;
    end
    record(check_ready, ok, {label, ":", steps});

    ok = bus.ended && bus.take_edge == first_high + 4 && bus.end_edge == first_high + 5 && !bus.error &&
         bus.rdata === ID_VALUE;
    record(check_read, ok,
           bus.ended ? $sformatf("%s: taken at edge %0d, answered %s %08h at edge %0d", label,
                                 bus.take_edge - first_high + 1, bus.error ? "ERROR" : "OKAY", bus.rdata,
                                 bus.end_edge - first_high + 1)
                     : $sformatf("%s: not answered by edge %0d", label, LAST_EDGE + 2));
  endtask

  // hresetn falls fall_ps after the edge before the first that samples it
  // low, and rises rise_ps after the last edge that samples it low. Power-up
  // starts from the fall at 1 ps.
  task automatic run_case_a(int phase, int state, int cycles, longint fall_ps, longint rise_ps,
                            bit power_up);
    int    first_low;
    int    first_high;
    string label;

    label = $sformatf("phase %0d, state %0d, %0d cycles, fall +%0d ps, rise +%0d ps%s", phase, state,
                      cycles, fall_ps, rise_ps, power_up ? ", power-up" : "");

    if (power_up) begin
      first_low = 0;
    end else begin
      @(negedge hclk);
      first_low = edge_after(now_ps()) + 1;
      wait_until_ps(edge_ps(first_low - 1) + fall_ps);
      set_reset(1'b0);
    end

    // Power-up state
    wait_until_ps(edge_ps(first_low) + 5);
    deposit(phase, powerup_states[state]);
    judged = 1'b1;

    first_high = first_low + cycles;
    wait_until_ps(edge_ps(first_high - 1) + rise_ps);
    set_reset(1'b1);
    read_after_release(first_high, CHECK_A_ERROR, CHECK_A_READY, CHECK_A_READ, label);
  endtask

  // The window transfer is taken at edge take. hresetn falls fall_ps after
  // edge take + edge_offset and rises rise_ps after the last of cycles
  // edges that sample it low.
  task automatic run_case_b(bit write, logic [15:0] addr, int cycles, int edge_offset,
                            longint fall_ps, longint rise_ps);
    bit      ready;
    bit      ok;
    bit      over;
    int      take;
    int      first_low;
    int      first_high;
    int      answer;
    bit      under_way;
    string   label;
    string   problem;
    sample_t s;

    label = $sformatf("window %s 0x%04h, fall %0d edges +%0d ps after the take, %0d cycles, rise +%0d ps",
                      write ? "write" : "read", addr, edge_offset, fall_ps, cycles, rise_ps);

    wait_ready(ready);
    if (!ready) begin
      record(CHECK_B_CUT, 1'b0, {label, ": block not ready for a window access"});
      return;
    end

    // Window transfer, cut by the fall
    bus.take_edge = -1;
    over          = 1'b0;
    fork
      begin
        transfer(write, addr, {addr, ~addr}, 40);
        over = 1'b1;
      end
    join_none
    wait (bus.take_edge >= 0 || over);
    if (bus.take_edge < 0) begin
      record(CHECK_B_CUT, 1'b0, {label, ": window transfer not taken"});
      return;
    end
    take      = bus.take_edge;
    first_low = take + edge_offset + 1;
    wait_until_ps(edge_ps(first_low - 1) + fall_ps);
    under_way = !bus.ended;
    set_reset(1'b0);
    wait fork;

    first_high = first_low + cycles;
    wait_until_ps(edge_ps(first_high - 1) + rise_ps);
    set_reset(1'b1);
    read_after_release(first_high, CHECK_B_ERROR, CHECK_B_READY, CHECK_B_READ, label);

    // Answer, and every ERROR cycle, at edges that sample hresetn low
    answer  = -1;
    problem = "";
    for (int n = take + 1; n < first_high + LAST_EDGE; n++) begin
      s = sample_at(n);
      if (answer < 0 && s.readyout === 1'b1) begin
        answer = n;
      end
      if (s.resp !== 1'b0 && s.reset_n !== 1'b0 && problem == "") begin
        problem = $sformatf("hresp %b at edge %0d with hresetn high", s.resp, n - first_high + 1);
      end
    end
    if (!under_way) begin
      problem = "data phase ended before the fall";
    end else if (answer < 0 || answer >= first_high) begin
      problem = {problem == "" ? "" : {problem, ", "}, "data phase not ended while hresetn low"};
    end
    ok = problem == "";
    record(CHECK_B_CUT, ok, $sformatf("%s: %s; taken at edge %0d, fall before edge %0d;%s", label, problem,
                                      take - first_high + 1, first_low - first_high + 1,
                                      trail(take + 1, first_high + 7, first_high)));
  endtask

  // ==========================================================================
  // Held transfer released at a fall
  // ==========================================================================

  // u_regs state loaded at an edge, under names that release 1.6 and
  // later share
  localparam int FIELDS = 32;

  typedef logic [127:0] regs_t [FIELDS];

  string field_names [FIELDS] = '{
    "phase", "hold_valid", "taken", "taken2", "dp_word", "dp_write", "dp_bad", "dp_window",
    "dpd_en", "env_shift", "irq_en", "cap_start", "obs_offset", "gobs_i", "gobs_q", "mu_shift",
    "main_cfg", "peak_cfg", "cmd_state", "cmd_req", "cmd_code", "done", "aborted", "timeout",
    "lag", "win_req", "win_addr", "win_write", "win_wdata", "win_rdata", "tx_cfg", "orx_cfg"
  };

  `define REGS_OF(unit) '{ \
    128'(unit.u_regs.phase), 128'(unit.u_regs.hold_valid), 128'(unit.u_regs.taken), \
    128'(unit.u_regs.taken2), 128'(unit.u_regs.dp_word), 128'(unit.u_regs.dp_write), \
    128'(unit.u_regs.dp_bad), 128'(unit.u_regs.dp_window), 128'(unit.u_regs.dpd_en), \
    128'(unit.u_regs.env_shift), 128'(unit.u_regs.irq_en), 128'(unit.u_regs.cap_start), \
    128'(unit.u_regs.obs_offset), 128'(unit.u_regs.gobs_i), 128'(unit.u_regs.gobs_q), \
    128'(unit.u_regs.mu_shift), 128'(unit.u_regs.main_cfg), 128'(unit.u_regs.peak_cfg), \
    128'(unit.u_regs.cmd_state), 128'(unit.u_regs.cmd_req), 128'(unit.u_regs.cmd_code), \
    128'(unit.u_regs.done), 128'(unit.u_regs.aborted), 128'(unit.u_regs.timeout), \
    128'(unit.u_regs.lag), 128'(unit.u_regs.win_req), 128'(unit.u_regs.win_addr), \
    128'(unit.u_regs.win_write), 128'(unit.u_regs.win_wdata), 128'(unit.u_regs.win_rdata), \
    128'(unit.u_regs.tx_cfg), 128'(unit.u_regs.orx_cfg) }

  function automatic string differences();
    regs_t first;
    regs_t second;
    string text;

    first  = `REGS_OF(dut);
    second = `REGS_OF(twin);
    text   = "";
    for (int f = 0; f < FIELDS; f++) begin
      if (first[f] !== second[f]) begin
        text = {text, $sformatf(" %s %0h/%0h", field_names[f], first[f], second[f])};
      end
    end
    return text;
  endfunction

  `undef REGS_OF

  typedef enum int {
    HOLD_READ_ID,
    HOLD_WRITE_OBS_OFFSET,
    HOLD_READ_WINDOW
  } hold_op_t;

  localparam logic [15:0] HOLD_WINDOW = 16'h1A64;

  // Both units leave a long reset together, so that they start each case
  // in the same state
  task automatic common_reset();
    @(negedge hclk);
    set_reset(1'b0);
    hclk_cycles(6);
    set_reset(1'b1);
    hclk_cycles(12);
  endtask

  // Own hreadyout: a pulse of pulse_width ps starts pulse_start ps after
  // the falling edge that presents the transfer. Two subordinates: hresetn
  // is low for low_edges edges and rises rise_ps after the last, the
  // transfer presented at the falling edge before that rise. Either way
  // edge take is the first that samples hresetn high and takes it, and dut
  // sees the second fall before_ps ahead of edge take + 4, twin 5 ps after.
  task automatic run_hold(bit single, hold_op_t op, longint pulse_start, longint pulse_width,
                          int low_edges, longint rise_ps, longint before_ps);
    bit          ready;
    bit          write;
    int          check;
    int          take;
    logic [15:0] addr;
    string       label;
    string       at_edge4;
    string       at_edge5;

    check = single ? CHECK_HOLD_OWN : CHECK_HOLD_TWO;
    write = op == HOLD_WRITE_OBS_OFFSET;
    addr  = op == HOLD_READ_ID ? REG_ID : op == HOLD_WRITE_OBS_OFFSET ? REG_OBS_OFFSET : HOLD_WINDOW;
    if (single) begin
      label = $sformatf("%s 0x%04h, pulse +%0d ps for %0d ps", write ? "write" : "read", addr,
                        pulse_start, pulse_width);
    end else begin
      label = $sformatf("%s 0x%04h, %0d edges low, rise +%0d ps", write ? "write" : "read", addr,
                        low_edges, rise_ps);
    end
    label = $sformatf("%s, fall %0d ps before edge 5", label, before_ps);

    // Common start, with the window registers loaded alike
    single_bus = 1'b1;
    common_reset();
    wait_ready(ready);
    if (ready) begin
      transfer(1'b0, HOLD_WINDOW, '0, 40);
    end
    if (!ready || !bus.ended || bus.error) begin
      record(check, 1'b0, {label, ": window read before the case failed"});
      return;
    end
    single_bus = single;
    @(negedge hclk);

    // First reset and the transfer
    if (single) begin
      take   = edge_after(now_ps());
      hsel   = 1'b1;
      haddr  = addr;
      htrans = NONSEQ;
      hwrite = write;
      wait_until_ps(edge_ps(take - 1) + HALF_PS + pulse_start);
      set_reset(1'b0);
      wait_until_ps(edge_ps(take - 1) + HALF_PS + pulse_start + pulse_width);
      set_reset(1'b1);
    end else begin
      take = edge_after(now_ps()) + low_edges + 1;
      wait_until_ps(edge_ps(take - low_edges - 1) + 600);
      set_reset(1'b0);
      wait_until_ps(edge_ps(take - 1) + HALF_PS);
      hsel   = 1'b1;
      haddr  = addr;
      htrans = NONSEQ;
      hwrite = write;
      wait_until_ps(edge_ps(take - 1) + rise_ps);
      set_reset(1'b1);
    end

    wait_until_ps(edge_ps(take) + HALF_PS);
    idle_bus();
    hwdata = write ? 32'h0000_005A : '0;

    // State at edges 4 and 5 from the release
    wait_until_ps(edge_ps(take + 3) + 1);
    at_edge4 = differences();
    wait_until_ps(edge_ps(take + 4) - before_ps);
    hresetn[0] = 1'b0;
    wait_until_ps(edge_ps(take + 4) + 1);
    at_edge5 = differences();
    wait_until_ps(edge_ps(take + 4) + 5);
    hresetn[1] = 1'b0;

    if (sample_at(take).ready !== 1'b1) begin
      record(check, 1'b0, {label, ": transfer not taken at the first edge with hresetn high"});
    end else if (at_edge4 != "") begin
      record(check, 1'b0, {label, ": units differ before the fall, dut/twin", at_edge4});
    end else begin
      record(check, at_edge5 == "", {label, ": dut/twin", at_edge5});
    end

    hclk_cycles(6);
    hwdata = '0;
    set_reset(1'b1);
  endtask

  // ==========================================================================
  // Answers in and after a reset
  // ==========================================================================

  localparam logic [31:0] OBS_OFFSET_RESET = 32'h0000_0000;

  function automatic string expected_name(byte code);
    case (code)
      "0":     return "hreadyout and hresp low";
      "E":     return "first ERROR cycle";
      "e":     return "second ERROR cycle";
      "K":     return "OKAY";
      default: return "hresp low";
    endcase
  endfunction

  // One letter per edge from edge first: 0 for hreadyout and hresp low, E
  // and e for the two ERROR cycles, K for OKAY, n for hresp low. Edges in
  // the text are numbered from base.
  function automatic string mismatch(int first, string expected, int base);
    sample_t s;
    bit      ok;

    for (int k = 0; k < expected.len(); k++) begin
      s = sample_at(first + k);
      case (expected[k])
        "0":     ok = s.readyout === 1'b0 && s.resp === 1'b0;
        "E":     ok = s.readyout === 1'b0 && s.resp === 1'b1;
        "e":     ok = s.readyout === 1'b1 && s.resp === 1'b1;
        "K":     ok = s.readyout === 1'b1 && s.resp === 1'b0;
        default: ok = s.resp === 1'b0;
      endcase
      if (!ok) begin
        return $sformatf("edge %0d has hreadyout %b hresp %b, not %s", first + k - base + 1, s.readyout,
                         s.resp, expected_name(expected[k]));
      end
    end
    return "";
  endfunction

  function automatic string waits(int count);
    string text;

    text = "";
    repeat (count) begin
      text = {text, "0"};
    end
    return text;
  endfunction

  task automatic present(bit write, logic [15:0] addr);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = write;
  endtask

  // hresetn falls fall_ps after edge first_low - 1 and rises rise_ps after
  // edge first_low + low_edges - 1. With low_edges 0 the pulse lies inside
  // the period before edge first_low, so rise_ps must exceed fall_ps.
  task automatic pulse_reset(int first_low, longint fall_ps, int low_edges, longint rise_ps);
    wait_until_ps(edge_ps(first_low - 1) + fall_ps);
    set_reset(1'b0);
    wait_until_ps(edge_ps(first_low + low_edges - 1) + rise_ps);
    set_reset(1'b1);
  endtask

  function automatic string pulse_label(longint fall_ps, int low_edges, longint rise_ps);
    if (low_edges == 0) begin
      return $sformatf("pulse +%0d to +%0d ps", fall_ps, rise_ps);
    end
    return $sformatf("fall +%0d ps, %0d edge%s low, rise +%0d ps", fall_ps, low_edges,
                     low_edges == 1 ? "" : "s", rise_ps);
  endfunction

  // A window access, or a register access with edge_offset 0, is taken at
  // edge take and hresetn falls fall_ps after edge take + edge_offset. The
  // manager keeps the transfer through the reset. With next set, an ID read
  // is presented in the second ERROR cycle and taken while hresetn is low.
  // Edges are counted from the fall, edge 1 being the first after it.
  task automatic run_cut(bit single, bit write, logic [15:0] addr, int edge_offset, longint fall_ps,
                         int low_edges, longint rise_ps, bit next);
    bit    ready;
    bit    over;
    int    check;
    int    take;
    int    first_low;
    int    first_high;
    string label;
    string problem;

    if (addr[15:12] == 4'h1) begin
      check = single ? CHECK_CUT_OWN : CHECK_CUT_TWO;
    end else begin
      check = single ? CHECK_EDGE_OWN : CHECK_EDGE_TWO;
    end
    label = $sformatf("%s 0x%04h taken at edge %0d, %s", write ? "write" : "read", addr, -edge_offset,
                      pulse_label(fall_ps, low_edges, rise_ps));

    single_bus = single;
    wait_ready(ready);
    if (!ready) begin
      record(check, 1'b0, {label, ": block not ready"});
      return;
    end

    // Transfer, then the reset
    bus.take_edge = -1;
    over          = 1'b0;
    fork
      begin
        transfer(write, addr, {addr, ~addr}, 40);
        over = 1'b1;
      end
    join_none
    wait (bus.take_edge >= 0 || over);
    if (bus.take_edge < 0) begin
      record(check, 1'b0, {label, ": transfer not taken"});
      wait fork;
      return;
    end
    take       = bus.take_edge;
    first_low  = take + edge_offset + 1;
    first_high = first_low + low_edges;

    fork
      pulse_reset(first_low, fall_ps, low_edges, rise_ps);
      if (next) begin
        wait_until_ps(edge_ps(first_low + 1) + HALF_PS);
        present(1'b0, REG_ID);
        wait_until_ps(edge_ps(first_low + 2) + HALF_PS);
        idle_bus();
      end
    join
    wait fork;
    wait_until_ps(edge_ps(first_high + 6) + HALF_PS);

    // Edges counted from the fall. A register access ends at the first
    // edge after it, before the block sees the fall, and the reset then
    // clears what it wrote.
    if (addr[15:12] == 4'h1) begin
      problem = mismatch(take + 1, {waits(first_low - take), "Ee0"}, first_low);
    end else begin
      problem = mismatch(first_low, "K00", first_low);
      if (problem == "" && (!bus.ended || bus.error || bus.end_edge != first_low)) begin
        problem = "not ended OKAY at edge 1";
      end
      if (problem == "" && !write && bus.rdata !== ID_VALUE) begin
        problem = $sformatf("read data %08h at edge 1", bus.rdata);
      end
      if (problem == "" && write) begin
        transfer(1'b0, REG_OBS_OFFSET, '0, 20);
        if (!bus.ended || bus.error || bus.rdata !== OBS_OFFSET_RESET) begin
          problem = $sformatf("OBS_OFFSET reads %08h after the reset, not %08h", bus.rdata,
                              OBS_OFFSET_RESET);
        end
      end
    end
    record(check, problem == "", $sformatf("%s: %s;%s", label, problem,
                                           trail(take, first_low + 3, first_low)));

    // Edges counted from the take of the read
    if (next) begin
      problem = mismatch(first_low + 3, "00Een", first_low + 3);
      if (sample_at(first_low + 2).ready !== 1'b1) begin
        problem = "not taken";
      end
      record(CHECK_LOW_OWN, problem == "",
             $sformatf("ID read in the second ERROR cycle of a cut, %s: %s;%s", label, problem,
                       trail(first_low + 2, first_low + 7, first_low + 3)));
    end
    hclk_cycles(2);
  endtask

  // hresetn is low at edges first_low to first_low + low_edges - 1, or, for
  // low_edges 0, for a pulse inside the period before first_low. An ID read
  // or an OBS_OFFSET write is taken at edge first_low + take_offset. With
  // again_edge 0 or 1, hresetn falls again again_ps after edge take +
  // again_edge, for three edges. A transfer taken with hresetn low, or
  // followed by the second fall, must be answered ERROR and not carried
  // out. Any other is carried out from edge 5 after the release.
  task automatic run_take(bit single, bit write, int low_edges, longint fall_ps, longint rise_ps,
                          int take_offset, int again_edge, longint again_ps, logic [7:0] value);
    bit          refused;
    int          check;
    int          first_low;
    int          first_high;
    int          take;
    int          last;
    logic [15:0] addr;
    logic [31:0] kept;
    string       label;
    string       problem;
    string       steps;
    sample_t     s;

    refused = take_offset < low_edges || again_edge >= 0;
    if (again_edge >= 0) begin
      check = single ? CHECK_AGAIN_OWN : CHECK_AGAIN_TWO;
    end else if (refused) begin
      check = single ? CHECK_LOW_OWN : CHECK_LOW_TWO;
    end else begin
      check = single ? CHECK_LATE_OWN : CHECK_LATE_TWO;
    end
    addr  = write ? REG_OBS_OFFSET : REG_ID;
    label = $sformatf("%s, %s, taken at edge %0d after the fall", write ? "OBS_OFFSET write" : "ID read",
                      pulse_label(fall_ps, low_edges, rise_ps), take_offset + 1);
    if (again_edge >= 0) begin
      label = $sformatf("%s, falling again +%0d ps after edge %0d from the take", label, again_ps,
                        again_edge);
    end

    single_bus = single;
    @(negedge hclk);
    first_low  = edge_after(now_ps()) + 1;
    first_high = first_low + low_edges;
    take       = first_low + take_offset;
    last       = take + 5 > first_high + 6 ? take + 5 : first_high + 6;
    if (again_edge >= 0 && take + again_edge + 10 > last) begin
      last = take + again_edge + 10;
    end

    // Reset pulses and the transfer
    fork
      begin
        pulse_reset(first_low, fall_ps, low_edges, rise_ps);
        if (again_edge >= 0) begin
          pulse_reset(take + again_edge + 1, again_ps, 3, again_ps);
        end
      end
      begin
        wait_until_ps(edge_ps(take - 1) + HALF_PS);
        present(write, addr);
        wait_until_ps(edge_ps(take) + HALF_PS);
        idle_bus();
        hwdata = write ? {24'h0, value} : '0;
        wait_until_ps(edge_ps(last) + HALF_PS);
        hwdata = '0;
      end
    join

    // ERROR counted from the take, OKAY from the release
    if (refused) begin
      problem = mismatch(take + 1, "00Een", take + 1);
      steps   = trail(take, take + 5, take + 1);
    end else begin
      problem = mismatch(take + 1, {waits(first_high + 4 - take), "Kn"}, first_high);
      steps   = trail(take, first_high + 6, first_high);
      s       = sample_at(first_high + 5);
      if (problem == "" && !write && s.rdata !== ID_VALUE) begin
        problem = $sformatf("read data %08h at edge 6", s.rdata);
      end
    end
    if (sample_at(take).ready !== 1'b1) begin
      problem = "not taken";
    end

    // OBS_OFFSET holds the write only if it was carried out
    if (problem == "" && write) begin
      kept = refused ? OBS_OFFSET_RESET : {24'h0, value};
      transfer(1'b0, REG_OBS_OFFSET, '0, 20);
      if (!bus.ended || bus.error || bus.rdata !== kept) begin
        problem = $sformatf("OBS_OFFSET reads %08h after the reset, not %08h", bus.rdata, kept);
      end
    end
    record(check, problem == "", $sformatf("%s: %s;%s", label, problem, steps));
    hclk_cycles(2);
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  longint reset_offsets [4] = '{25, 900, 1700, 2475};

  task automatic sweep_case_a();
    for (int phase = 0; phase < 8; phase++) begin
      for (int state = 0; state < STATES; state++) begin
        for (int cycles = 6; cycles <= 11; cycles++) begin
          foreach (reset_offsets[f]) begin
            foreach (reset_offsets[r]) begin
              run_case_a(phase, state, cycles, reset_offsets[f], reset_offsets[r], 1'b0);
            end
          end
        end
      end
    end
  endtask

  // A window access takes nine or ten edges, so a fall at most seven
  // edges after the take always cuts it
  logic [15:0] window_addresses [3] = '{16'h1000, 16'h1A64, 16'h1FFC};
  int          window_offsets [5] = '{0, 1, 3, 5, 7};

  task automatic sweep_case_b();
    int count;

    count = 0;
    for (int write = 0; write < 2; write++) begin
      for (int cycles = 3; cycles <= 10; cycles++) begin
        foreach (window_offsets[e]) begin
          foreach (reset_offsets[f]) begin
            foreach (reset_offsets[r]) begin
              run_case_b(write, window_addresses[count % 3], cycles, window_offsets[e],
                         reset_offsets[f], reset_offsets[r]);
              count++;
            end
          end
        end
      end
    end
  endtask

  longint pulse_starts [4] = '{50, 300, 700, 1000};
  longint pulse_widths [4] = '{100, 700, 500, 200};
  longint hold_rises [2] = '{1400, 2300};
  longint hold_befores [3] = '{5, 700, 2000};

  task automatic sweep_hold();
    manager_shares_reset = 1'b0;
    for (int op = HOLD_READ_ID; op <= HOLD_READ_WINDOW; op++) begin
      foreach (hold_befores[b]) begin
        foreach (pulse_starts[p]) begin
          run_hold(1'b1, hold_op_t'(op), pulse_starts[p], pulse_widths[p], 0, 0, hold_befores[b]);
        end
        for (int low_edges = 2; low_edges <= 5; low_edges += 3) begin
          foreach (hold_rises[r]) begin
            run_hold(1'b0, hold_op_t'(op), 0, 0, low_edges, hold_rises[r], hold_befores[b]);
          end
        end
      end
    end
    single_bus = 1'b1;
    manager_shares_reset = 1'b1;
  endtask

  // Pulses inside one period, as offsets from the edge before
  longint pulse_falls [5] = '{25, 600, 1240, 1300, 2000};
  longint pulse_rises [5] = '{125, 1200, 1260, 2300, 2475};
  int     low_lengths [5] = '{0, 1, 2, 3, 6};
  int     low_takes [4] = '{0, 1, 2, 5};
  longint again_offsets [2] = '{25, 2475};

  task automatic sweep_answers();
    int     count;
    int     low;
    longint rise;

    manager_shares_reset = 1'b0;
    count = 0;

    // Cut data phases
    for (int single = 1; single >= 0; single--) begin
      for (int write = 0; write < 2; write++) begin
        foreach (reset_offsets[f]) begin
          foreach (low_lengths[l]) begin
            low  = low_lengths[l];
            rise = low == 0 ? (reset_offsets[f] + HCLK_PS) / 2 : reset_offsets[count % 4];
            foreach (window_offsets[e]) begin
              run_cut(single, write, window_addresses[count % 3], window_offsets[e], reset_offsets[f], low,
                      rise, single && low >= 3);
              count++;
            end
            run_cut(single, write, write ? REG_OBS_OFFSET : REG_ID, 0, reset_offsets[f], low, rise, 1'b0);
          end
        end
      end
    end

    // Short pulse, then carried out or refused after a second fall
    for (int single = 1; single >= 0; single--) begin
      for (int write = 0; write < 2; write++) begin
        foreach (pulse_falls[p]) begin
          run_take(single, write, 0, pulse_falls[p], pulse_rises[p], 0, -1, 0, 8'(8'h80 | count));
          count++;
          for (int again = 0; again < 2; again++) begin
            foreach (again_offsets[a]) begin
              run_take(single, write, 0, pulse_falls[p], pulse_rises[p], 0, again, again_offsets[a],
                       8'(8'h80 | count));
              count++;
            end
          end
        end
      end
    end

    // Taken at edges that sample hresetn low, and with own hreadyout at
    // the first edge after the fall
    for (int single = 1; single >= 0; single--) begin
      for (int write = 0; write < 2; write++) begin
        for (int l = 1; l < 5; l++) begin
          foreach (reset_offsets[f]) begin
            foreach (low_takes[t]) begin
              if (low_takes[t] < low_lengths[l] && (!single || low_takes[t] == 0)) begin
                run_take(single, write, low_lengths[l], reset_offsets[f], reset_offsets[count % 4],
                         low_takes[t], -1, 0, 8'(8'h80 | count));
                count++;
              end
            end
          end
        end
      end
    end

    // Taken at edges 1 to 4 that sample hresetn high, two subordinates
    for (int write = 0; write < 2; write++) begin
      for (int high_edge = 1; high_edge <= 4; high_edge++) begin
        foreach (pulse_falls[p]) begin
          run_take(1'b0, write, 0, pulse_falls[p], pulse_rises[p], high_edge - 1, -1, 0,
                   8'(8'h80 | count));
          count++;
        end
        for (int l = 1; l < 5; l++) begin
          foreach (reset_offsets[r]) begin
            run_take(1'b0, write, low_lengths[l], reset_offsets[count % 4], reset_offsets[r],
                     low_lengths[l] + high_edge - 1, -1, 0, 8'(8'h80 | count));
            count++;
          end
        end
      end
    end

    single_bus = 1'b1;
    manager_shares_reset = 1'b1;
  endtask

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  initial begin
    int passed;
    int failed;

    // Power-up: every reset low, the register block from PHASE_HOLD
    #1ps;
    set_reset(1'b0);
    fork
      begin
        #3ns;
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        @(negedge orx_clk);
        orx_rst_n = 1'b1;
      end
    join_none
    run_case_a(7, 1, 8, 0, 900, 1'b1);

    sweep_case_a();
    sweep_case_b();
    sweep_hold();
    sweep_answers();
    hclk_cycles(4);

    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (check_runs[check] == 0) begin
        $display("FAIL %s: nothing judged", check_names[check]);
        failed++;
      end else if (check_fails[check] > 0) begin
        $display("FAIL %s: %0d of %0d %s wrong", check_names[check], check_fails[check],
                 check_runs[check], check_units[check]);
        for (int k = 0; k < EXAMPLES && k < check_fails[check]; k++) begin
          $display("    %s", check_examples[check][k]);
        end
        failed++;
      end else begin
        $display("PASS %s: %0d %s", check_names[check], check_runs[check], check_units[check]);
        passed++;
      end
    end
    $display("bench time %0d ns", now_ps() / 1000);
    $display("ahb_powerup_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog: the run did not end");
    $display("ahb_powerup_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule
