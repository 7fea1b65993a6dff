// ---------------------------------------------------------------------------
// occ_gate_tb.sv : clock controllers on the routed top netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module occ_gate_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam int TX   = 0;
  localparam int ORX  = 1;
  localparam int HCLK = 2;
  localparam int SCAN = 3;

  string clock_name [4] = '{"tx_clk", "orx_clk", "hclk", "scan_clk"};

  realtime period [4];
  realtime last_rise [4];
  realtime last_fall [4];
  int      source_rises [4] = '{0, 0, 0, 0};

  logic tx_clk   = 1'b0;
  logic orx_clk  = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  // Source edges are stamped before they are driven, so that an output
  // edge in the same time step finds its cause already recorded
  initial begin
    real period_ns;
    int  period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.90422;
    end
    period_ps    = int'(period_ns * 1000.0);
    period[TX]   = period_ps * 1ps;
    period[ORX]  = 2 * period_ps * 1ps;
    period[HCLK] = 2.5ns;
    period[SCAN] = 10ns;
    for (int c = 0; c < 4; c++) begin
      last_rise[c] = -1.0;
      last_fall[c] = -1.0;
    end

    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      last_rise[TX] = $realtime;
      source_rises[TX]++;
      if (source_rises[TX] % 2 == 1) begin
        last_rise[ORX] = $realtime;
        source_rises[ORX]++;
      end else begin
        last_fall[ORX] = $realtime;
      end
      tx_clk  = 1'b1;
      orx_clk = ~orx_clk;
      #((period_ps / 2) * 1ps);
      last_fall[TX] = $realtime;
      tx_clk = 1'b0;
    end
  end

  // hclk and scan_clk edges fall on odd and on 2 mod 4 picoseconds, never
  // on a tx_clk edge, so that every zero-delay output edge has one cause
  initial begin
    #301ps;
    forever begin
      last_rise[HCLK] = $realtime;
      source_rises[HCLK]++;
      hclk = 1'b1;
      #1250ps;
      last_fall[HCLK] = $realtime;
      hclk = 1'b0;
      #1250ps;
    end
  end

  task automatic scan_pulses(int count);
    @(posedge tx_clk);
    #102ps;
    for (int n = 0; n < count; n++) begin
      last_rise[SCAN] = $realtime;
      source_rises[SCAN]++;
      scan_clk = 1'b1;
      #5ns;
      last_fall[SCAN] = $realtime;
      scan_clk = 1'b0;
      #5ns;
    end
  endtask

  task automatic wait_edge(int clock);
    case (clock)
      TX:      @(posedge tx_clk);
      ORX:     @(posedge orx_clk);
      default: @(posedge hclk);
    endcase
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [1:0] occ_en    = 2'b00;

  // Resets stay asserted, so that the datapath sits still around the
  // controllers
  bayamo_dpd dut (
    .tx_clk             (tx_clk),
    .tx_rst_n           (1'b0),
    .s_axis_tx_tvalid   (1'b0),
    .s_axis_tx_tdata    (32'd0),
    .m_axis_main_tvalid (),
    .m_axis_main_tdata  (),
    .m_axis_peak_tvalid (),
    .m_axis_peak_tdata  (),
    .orx_clk            (orx_clk),
    .orx_rst_n          (1'b0),
    .s_axis_orx_tvalid  (1'b0),
    .s_axis_orx_tdata   (64'd0),
    .hclk               (hclk),
    .hresetn            (1'b0),
    .hsel               (1'b0),
    .haddr              (16'd0),
    .htrans             (2'd0),
    .hwrite             (1'b0),
    .hsize              (3'd0),
    .hwdata             (32'd0),
    .hready             (1'b1),
    .hrdata             (),
    .hreadyout          (),
    .hresp              (),
    .irq                (),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .test_occ_en        (occ_en),
    .scan_in            (16'd0),
    .scan_out           ()
  );

  // Controller outputs, the AND-OR mux at each root
  wire tx_out   = dut.\u_occ_tx.u_mux.u_mux .Y;
  wire orx_out  = dut.\u_occ_orx.u_mux.u_mux .Y;
  wire hclk_out = dut.\u_hclk_root.u_mux.u_mux .Y;

  // ==========================================================================
  // Delays
  // ==========================================================================

  string sdf_file;
  string sdf_range;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      if (!$value$plusargs("sdf_range=%s", sdf_range)) begin
        sdf_range = "MAXIMUM";
      end
      $sdf_annotate(sdf_file, dut, , , sdf_range);
      $display("delays from %s, %s values", sdf_file, sdf_range);
    end
  end

  // ==========================================================================
  // Phase monitor
  // ==========================================================================

  string   out_name [3] = '{"u_occ_tx", "u_occ_orx", "u_hclk_root"};
  bit      watching = 1'b0;
  int      short_phases = 0;
  int      errors = 0;

  // Port-to-output delay of each path, [output][own clock or scan_clk][level],
  // taken from the first edges while calibrating
  realtime path_delay [3][2][2];
  bit      path_known [3][2][2];
  bit      calibrating [2] = '{1'b0, 1'b0};
  realtime tolerance = 2ps;

  realtime edge_time [3];
  int      edge_source [3] = '{-1, -1, -1};
  logic    last_level [3] = '{1'bx, 1'bx, 1'bx};

  // Output rises since the window opened, each with the count of port
  // rises at its cause. A window keeps the port counts at its ends, so that
  // a port edge in the same time step as either end falls on one side for
  // the port and the output alike.
  typedef struct {
    realtime  seen;
    bit [1:0] paths;
    int       own_index;
    int       scan_index;
  } rise_entry;

  rise_entry rise_log [3][$];
  int        count_open [4];
  int        count_close [4];
  int        rises [3] = '{0, 0, 0};
  int        scan_rises [3] = '{0, 0, 0};
  realtime   rise_gap [3];

  // Narrowest phase in percent of its clock period, by output and level
  real     least_share [3][2];
  string   least_where [3][2];
  int      phases [3] = '{0, 0, 0};
  string   step_name = "start";

  initial begin
    for (int o = 0; o < 3; o++) begin
      least_share[o][0] = 1.0e9;
      least_share[o][1] = 1.0e9;
    end
  end

  function automatic realtime source_edge(int clock, logic level);
    return level ? last_rise[clock] : last_fall[clock];
  endfunction

  // Paths whose port edge explains an output edge, bit 0 for the own
  // clock and bit 1 for scan_clk. An hclk edge can fall exactly one delay
  // difference ahead of a scan_clk edge, so both bits may be set.
  function automatic bit [1:0] edge_paths(int out, logic level);
    realtime now;
    realtime seen;
    bit [1:0] paths;

    now = $realtime;
    paths = 2'b00;
    for (int path = 1; path >= 0; path--) begin
      int clock;
      clock = path ? SCAN : out;
      seen = source_edge(clock, level);
      if (seen < 0.0) begin
        continue;
      end
      if (path_known[out][path][level]) begin
        if (now - seen - path_delay[out][path][level] <= tolerance &&
            path_delay[out][path][level] - (now - seen) <= tolerance) begin
          paths[path] = 1'b1;
        end
      end else if (calibrating[path] && now - seen < 0.5 * period[out]) begin
        path_delay[out][path][level] = now - seen;
        path_known[out][path][level] = 1'b1;
        paths[path] = 1'b1;
      end
    end
    return paths;
  endfunction

  function automatic void note_edge(int out, logic level);
    realtime now;
    realtime width;
    real     share;
    bit [1:0] paths;
    int      cause;
    int      carried;

    now = $realtime;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (watching) begin
        errors++;
        if (errors <= 8) begin
          $display("ERROR %s: unknown level at %0.3f ns (%s)", out_name[out], now, step_name);
        end
      end
      last_level[out] = level;
      edge_source[out] = -1;
      return;
    end
    paths = edge_paths(out, level);
    cause = paths[0] ? out : paths[1] ? SCAN : -1;

    if (watching && cause < 0) begin
      errors++;
      if (errors <= 8) begin
        $display("ERROR %s: %s edge at %0.3f ns with no clock edge behind it (%s)",
                 out_name[out], level ? "rising" : "falling", now, step_name);
      end
    end

    if (watching && (last_level[out] === 1'b0 || last_level[out] === 1'b1)) begin
      // A phase carries the clock whose edge began it
      carried = edge_source[out];
      if (carried < 0) begin
        carried = out;
      end
      width = now - edge_time[out];
      share = 100.0 * width / period[carried];
      phases[out]++;
      if (share < least_share[out][!level]) begin
        least_share[out][!level] = share;
        least_where[out][!level] = $sformatf("%s, ends at %0.3f ns (%s)", clock_name[carried], now, step_name);
      end
      if (width < 0.45 * period[carried]) begin
        short_phases++;
        if (short_phases <= 8) begin
          $display("ERROR %s: %s phase of %0.3f ns at %0.3f ns, %0.1f%% of %s (%s)",
                   out_name[out], level ? "low" : "high", width, now, share,
                   clock_name[carried], step_name);
        end
      end
    end

    if (watching && level) begin
      rise_log[out].push_back('{now, paths, source_rises[out], source_rises[SCAN]});
    end

    edge_time[out]   = now;
    edge_source[out] = cause;
    last_level[out]  = level;
  endfunction

  always @(tx_out) note_edge(TX, tx_out);
  always @(orx_out) note_edge(ORX, orx_out);
  always @(hclk_out) note_edge(HCLK, hclk_out);

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void expect_count(string what, int got, int want);
    if (got != want) begin
      errors++;
      if (errors <= 8) begin
        $display("ERROR %s: %0d, expected %0d at %0.3f ns (%s)", what, got, want, $realtime, step_name);
      end
    end
  endfunction

  task automatic close_check(string name);
    if (errors == 0 && short_phases == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors, %0d short phases)", name, errors, short_phases);
    end
    errors = 0;
    short_phases = 0;
  endtask

  function automatic void report_phases();
    for (int o = 0; o < 3; o++) begin
      $display("PHASE %s: narrowest high %0.2f%%, low %0.2f%% of %0d phases", out_name[o],
               least_share[o][1], least_share[o][0], phases[o]);
      $display("PHASE %s: narrowest high phase carries %s", out_name[o], least_where[o][1]);
      $display("PHASE %s: narrowest low phase carries %s", out_name[o], least_where[o][0]);
    end
  endfunction

  // ==========================================================================
  // Mode-change steps in the order of the specification
  // ==========================================================================

  // Output rises count when their port rise lies in the window. The
  // window is read once every path has had time to deliver.
  function automatic void open_window();
    for (int o = 0; o < 3; o++) begin
      rise_log[o].delete();
    end
    count_open = source_rises;
  endfunction

  task automatic close_window();
    realtime last;

    count_close = source_rises;
    #1ns;
    for (int o = 0; o < 3; o++) begin
      rises[o] = 0;
      scan_rises[o] = 0;
      last = -1.0;
      for (int n = 0; n < rise_log[o].size(); n++) begin
        rise_entry entry;
        bit        own_in;
        bit        scan_in;

        entry = rise_log[o][n];
        own_in = entry.paths[0] && entry.own_index > count_open[o] && entry.own_index <= count_close[o];
        scan_in = entry.paths[1] && entry.scan_index > count_open[SCAN] &&
                  entry.scan_index <= count_close[SCAN];
        if (own_in || scan_in || entry.paths == 2'b00) begin
          rises[o]++;
          rise_gap[o] = entry.seen - last;
          last = entry.seen;
        end
        if (scan_in) begin
          scan_rises[o]++;
        end
      end
    end
  endtask

  task automatic random_wait(realtime span);
    #($urandom_range(1000 * int'(span / 1ns)) * 1ps);
  endtask

  // Four hclk cycles and a little more
  task automatic settle();
    #12ns;
  endtask

  function automatic int capture_pulses();
    string fault;
    if ($value$plusargs("fault=%s", fault) && fault == "count") begin
      return 3;
    end
    return 2;
  endfunction

  task automatic expect_quiet(string what);
    open_window();
    #5ns;
    close_window();
    for (int o = 0; o < 3; o++) begin
      expect_count($sformatf("%s rises %s", out_name[o], what), rises[o], 0);
    end
  endtask

  task automatic shift(int shift_cycles, logic [1:0] enable);
    occ_en  = enable;
    scan_en = 1'b1;
    settle();

    open_window();
    scan_pulses(shift_cycles);
    close_window();
    for (int o = 0; o < 3; o++) begin
      expect_count($sformatf("%s shift rises", out_name[o]), rises[o], shift_cycles);
      expect_count($sformatf("%s shift scan_clk rises", out_name[o]), scan_rises[o], shift_cycles);
    end
  endtask

  // Two pulses one period apart from each enabled controller
  task automatic capture(logic [1:0] enable, int orx_cycles);
    open_window();
    scan_en = 1'b0;
    repeat (orx_cycles) @(posedge orx_clk);
    close_window();
    for (int o = 0; o < 2; o++) begin
      expect_count($sformatf("%s capture pulses (enable %b)", out_name[o], enable),
                   rises[o], enable[o] ? capture_pulses() : 0);
      if (enable[o] && rises[o] == 2) begin
        if (rise_gap[o] < period[o] - 1ps || rise_gap[o] > period[o] + 1ps) begin
          errors++;
          $display("ERROR %s: capture pulses %0.3f ns apart, expected %0.3f ns (%s)",
                   out_name[o], rise_gap[o], period[o], step_name);
        end
      end
    end
    expect_count("u_hclk_root capture rises without scan_clk", rises[HCLK], 0);
  endtask

  task automatic capture_scan_clk();
    open_window();
    scan_pulses(3);
    close_window();
    expect_count("u_hclk_root capture scan_clk rises", scan_rises[HCLK], 3);
    expect_count("u_occ_tx rises on scan_clk in capture", rises[TX], 0);
    expect_count("u_occ_orx rises on scan_clk in capture", rises[ORX], 0);
  endtask

  task automatic check_func(int hclk_cycles);
    open_window();
    repeat (hclk_cycles) @(posedge hclk);
    #1ps;
    close_window();
    for (int o = 0; o < 3; o++) begin
      expect_count($sformatf("%s func rises", out_name[o]), rises[o], count_close[o] - count_open[o]);
    end
  endtask

  task automatic shift_and_capture(int shift_cycles, logic [1:0] enable);
    random_wait(5ns);
    shift(shift_cycles, enable);
    random_wait(5ns);
    capture(enable, 40);
    capture_scan_clk();
  endtask

  task automatic enter_test();
    random_wait(5ns);
    test_mode = 1'b1;
    settle();
    random_wait(1ns);
  endtask

  task automatic leave_test();
    random_wait(5ns);
    test_mode = 1'b0;
    settle();
    random_wait(1ns);
  endtask

  // ==========================================================================
  // Path delays
  // ==========================================================================

  // The first edges of each path give its delay, func mode for the own
  // clock and shift for scan_clk
  task automatic calibrate();
    step_name = "calibration";
    calibrating[0] = 1'b1;
    check_func(8);
    calibrating[0] = 1'b0;
    test_mode = 1'b1;
    settle();
    calibrating[1] = 1'b1;
    shift(2, 2'b11);
    calibrating[1] = 1'b0;
    capture(2'b11, 18);
    test_mode = 1'b0;
    settle();
    check_func(8);
    for (int o = 0; o < 3; o++) begin
      $display("DELAY %s: from %s rise %0.3f ns, fall %0.3f ns; from scan_clk rise %0.3f ns, fall %0.3f ns",
               out_name[o], clock_name[o], path_delay[o][0][1], path_delay[o][0][0],
               path_delay[o][1][1], path_delay[o][1][0]);
      for (int p = 0; p < 2; p++) begin
        if (!path_known[o][p][0] || !path_known[o][p][1]) begin
          errors++;
          $display("ERROR %s: no delay measured from %s", out_name[o], p ? "scan_clk" : clock_name[o]);
        end
      end
    end
    close_check("path delays measured in func and shift");
  endtask

  // ==========================================================================
  // Pulse checks
  // ==========================================================================

  task automatic run_pulses();
    int    rounds;
    string fault;

    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 60;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end

    calibrate();

    step_name = "func";
    check_func(20);
    close_check("func mode carries the fast clocks");

    step_name = "captures";
    enter_test();
    expect_quiet("in test_mode before shift");
    for (int e = 0; e < 4; e++) begin
      shift_and_capture(4, e[1:0]);
    end
    leave_test();
    check_func(20);
    close_check("two full-rate pulses per capture, none when disabled, scan_clk in shift");

    for (int round = 0; round < rounds; round++) begin
      step_name = $sformatf("round %0d", round);
      enter_test();
      for (int c = 0; c < 1 + round % 3; c++) begin
        if (fault == "order" && c == 0) begin
          // scan_en falls while scan_clk is high and the mux follows it
          occ_en  = 2'b11;
          scan_en = 1'b1;
          settle();
          fork
            scan_pulses(4);
            begin
              #($urandom_range(8000, 32000) * 1ps);
              wait (scan_clk);
              #1ns;
              scan_en = 1'b0;
            end
          join
          repeat (40) @(posedge orx_clk);
        end else begin
          shift_and_capture($urandom_range(1, 3), 2'($urandom_range(0, 3)));
        end
      end
      leave_test();
      check_func(8);
    end
    close_check($sformatf("no phase under 45%% over %0d random mode sequences", rounds));
  endtask

  // ==========================================================================
  // Sweep of the test_mode edge
  // ==========================================================================

  // Pulses that still pass after the entry edge, and clock cycles held
  // back after the exit edge, by output. Their spread shows that the edge
  // crossed the synchronizers' sampling point.
  int entry_least [3];
  int entry_most [3];
  int exit_least [3];
  int exit_most [3];

  function automatic void clear_spread();
    for (int o = 0; o < 3; o++) begin
      entry_least[o] = 1000;
      entry_most[o] = -1;
      exit_least[o] = 1000;
      exit_most[o] = -1;
    end
  endfunction

  function automatic string spread(int least [3], int most [3]);
    string text;
    text = "";
    for (int o = 0; o < 3; o++) begin
      text = {text, $sformatf("  %s %0d to %0d", out_name[o], least[o], most[o])};
    end
    return text;
  endfunction

  // The edge comes at the same offset after a rising edge of the swept
  // clock on entry and on exit, and every other change keeps the order
  task automatic sweep_step(int clock, realtime offset, logic [1:0] enable, bit broken);

    // Entry
    wait_edge(clock);
    #offset;
    open_window();
    test_mode = 1'b1;
    settle();
    close_window();
    for (int o = 0; o < 3; o++) begin
      entry_least[o] = rises[o] < entry_least[o] ? rises[o] : entry_least[o];
      entry_most[o] = rises[o] > entry_most[o] ? rises[o] : entry_most[o];
    end
    expect_quiet("in test_mode before shift");

    shift(1, enable);
    capture(enable, 18);

    // Exit
    if (broken) begin
      // test_mode falls in shift, with scan_clk running
      occ_en  = 2'b11;
      scan_en = 1'b1;
      settle();
      fork
        scan_pulses(3);
        begin
          wait_edge(clock);
          #offset;
          #10ns;
          test_mode = 1'b0;
        end
      join
      scan_en = 1'b0;
      settle();
    end else begin
      wait_edge(clock);
      #offset;
      open_window();
      test_mode = 1'b0;
      settle();
      close_window();
      for (int o = 0; o < 3; o++) begin
        int held;
        held = count_close[o] - count_open[o] - rises[o];
        exit_least[o] = held < exit_least[o] ? held : exit_least[o];
        exit_most[o] = held > exit_most[o] ? held : exit_most[o];
      end
    end
    check_func(3);
  endtask

  task automatic run_sweep();
    int      step_ps;
    int      steps;
    string   fault;

    if (!$value$plusargs("step_ps=%d", step_ps)) begin
      step_ps = 5;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end

    calibrate();

    for (int clock = 0; clock < 3; clock++) begin
      clear_spread();
      steps = int'($ceil(period[clock] / (step_ps * 1ps)));
      for (int s = 0; s < steps; s++) begin
        step_name = $sformatf("%s step %0d, +%0d ps", clock_name[clock], s, s * step_ps);
        sweep_step(clock, s * step_ps * 1ps, 2'(s % 4), fault == "order" && s % 2 == 1);
      end
      close_check($sformatf("test_mode edge over one %s period, %0d steps of %0d ps",
                            clock_name[clock], steps, step_ps));
      $display("SWEEP %s, %0d steps: pulses after entry%s", clock_name[clock], steps,
               spread(entry_least, entry_most));
      $display("SWEEP %s, %0d steps: cycles held after exit%s", clock_name[clock], steps,
               spread(exit_least, exit_most));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int    seed;
    string test;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "pulses";
    end

    #50ns;
    watching = 1'b1;
    if (test == "sweep") begin
      run_sweep();
    end else begin
      run_pulses();
    end
    report_phases();

    $display("occ_gate_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL occ_gate_tb watchdog");
    $display("occ_gate_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
