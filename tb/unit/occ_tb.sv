// ---------------------------------------------------------------------------
// occ_tb.sv : unit checks of the clock controllers and hclk root
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module occ_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam int TX   = 0;
  localparam int ORX  = 1;
  localparam int HCLK = 2;
  localparam int SCAN = 3;

  realtime period [4];
  realtime last_rise [4];
  realtime last_fall [4];

  logic tx_clk   = 1'b0;
  logic orx_clk  = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  int unsigned tx_edges = 0;

  // The source edges are stamped before they are driven, so that an output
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
      if (tx_edges % 2 == 0) begin
        last_rise[ORX] = $realtime;
      end else begin
        last_fall[ORX] = $realtime;
      end
      tx_clk  = 1'b1;
      orx_clk = ~orx_clk;
      tx_edges++;
      #((period_ps / 2) * 1ps);
      last_fall[TX] = $realtime;
      tx_clk = 1'b0;
    end
  end

  // hclk and scan_clk edges fall on odd and on 2 mod 4 picoseconds, never
  // on a tx_clk edge, so that every output edge has one cause
  initial begin
    #301ps;
    forever begin
      last_rise[HCLK] = $realtime;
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
      scan_clk = 1'b1;
      #5ns;
      last_fall[SCAN] = $realtime;
      scan_clk = 1'b0;
      #5ns;
    end
  endtask

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [1:0] occ_en    = 2'b00;
  logic       tx_out;
  logic       orx_out;
  logic       hclk_out;

  occ u_occ_tx (
    .fast_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_en[0]),
    .clk_out   (tx_out)
  );

  occ u_occ_orx (
    .fast_clk  (orx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_en[1]),
    .clk_out   (orx_out)
  );

  hclk_root u_hclk_root (
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_out)
  );

  // ==========================================================================
  // Phase monitor
  // ==========================================================================

  string   out_name [3] = '{"u_occ_tx", "u_occ_orx", "u_hclk_root"};
  bit      watching = 1'b0;
  bit      expect_short = 1'b0;
  int      short_phases = 0;
  int      unexpected_short = 0;
  int      rises [3] = '{0, 0, 0};
  int      scan_rises [3] = '{0, 0, 0};
  realtime edge_time [3];
  int      edge_source [3];
  realtime rise_time [3];
  realtime rise_gap [3];

  // Cause of an output edge, -1 for none
  function automatic int edge_cause(int out, logic level);
    realtime now;

    now = $realtime;
    if (level ? last_rise[out] == now : last_fall[out] == now) begin
      return out;
    end
    if (level ? last_rise[SCAN] == now : last_fall[SCAN] == now) begin
      return SCAN;
    end
    return -1;
  endfunction

  function automatic void note_edge(int out, logic level);
    realtime now;
    realtime width;
    realtime least;
    int      cause;
    int      carried;

    now   = $realtime;
    cause = edge_cause(out, level);

    if (watching && level !== 1'bx) begin
      // A phase carries the clock whose edge began it
      carried = edge_source[out];
      if (carried < 0) begin
        carried = cause;
      end
      if (carried < 0) begin
        carried = out;
      end
      width = now - edge_time[out];
      least = 0.45 * period[carried];
      if (width < least) begin
        short_phases++;
        if (!expect_short) begin
          unexpected_short++;
          $display("FAIL %s: %s phase of %0.3f ns at %0.3f ns, least %0.3f ns",
                   out_name[out], level ? "low" : "high", width, now, least);
        end
      end
      if (level) begin
        rises[out]++;
        if (cause == SCAN) begin
          scan_rises[out]++;
        end
        rise_gap[out] = now - rise_time[out];
        rise_time[out] = now;
      end
    end

    edge_time[out]   = now;
    edge_source[out] = cause;
  endfunction

  always @(tx_out) note_edge(TX, tx_out);
  always @(orx_out) note_edge(ORX, orx_out);
  always @(hclk_out) note_edge(HCLK, hclk_out);

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int errors = 0;

  function automatic void expect_count(string what, int got, int want);
    if (got != want) begin
      errors++;
      if (errors <= 8) begin
        $display("FAIL %s: %0d, expected %0d at %0.3f ns", what, got, want, $realtime);
      end
    end
  endfunction

  task automatic close_check(string name);
    if (errors == 0 && unexpected_short == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors, %0d short phases)", name, errors, unexpected_short);
    end
    errors = 0;
    unexpected_short = 0;
  endtask

  // ==========================================================================
  // Mode-change steps in the order of the specification
  // ==========================================================================

  function automatic void clear_counts();
    for (int o = 0; o < 3; o++) begin
      rises[o] = 0;
      scan_rises[o] = 0;
    end
  endfunction

  task automatic random_wait(realtime span);
    #($urandom_range(1000 * int'(span / 1ns)) * 1ps);
  endtask

  // Four hclk cycles, plus a random fraction of a tx_clk period
  task automatic settle();
    #10ns;
    random_wait(1ns);
  endtask

  task automatic enter_test();
    random_wait(5ns);
    test_mode = 1'b1;
    settle();
  endtask

  task automatic leave_test();
    random_wait(5ns);
    test_mode = 1'b0;
    settle();
  endtask

  // Pulse position. The scan_en timing check of the layout assumes that the
  // pulses come 11 and 12 periods after the edge that takes the scan_en
  // fall, so never before 11 periods after the fall and never after 13.
  realtime fall_time;
  int      position_checks = 0;
  int      position_errors = 0;

  function automatic void pulse_position(int out, realtime first, realtime last);
    position_checks++;
    if (first < fall_time + 11 * period[out] - 1ps || last > fall_time + 13 * period[out] + 1ps) begin
      position_errors++;
      if (position_errors <= 8) begin
        $display("FAIL %s: capture pulses %0.3f and %0.3f ns after the scan_en fall, expected from %0.3f to %0.3f ns",
                 out_name[out], first - fall_time, last - fall_time, 11 * period[out], 13 * period[out]);
      end
    end
  endfunction

  // One shift of a few scan_clk cycles, then one capture
  task automatic shift_and_capture(int shift_cycles, logic [1:0] enable);
    random_wait(5ns);
    occ_en  = enable;
    scan_en = 1'b1;
    settle();

    clear_counts();
    scan_pulses(shift_cycles);
    for (int o = 0; o < 3; o++) begin
      expect_count($sformatf("%s shift rises", out_name[o]), rises[o], shift_cycles);
      expect_count($sformatf("%s shift scan_clk rises", out_name[o]), scan_rises[o], shift_cycles);
    end

    random_wait(5ns);
    clear_counts();
    scan_en = 1'b0;
    fall_time = $realtime;
    repeat (40) @(posedge orx_clk);
    for (int o = 0; o < 2; o++) begin
      expect_count($sformatf("%s capture pulses (enable %b)", out_name[o], enable),
                   rises[o], enable[o] ? 2 : 0);
      if (enable[o] && rises[o] == 2) begin
        pulse_position(o, rise_time[o] - rise_gap[o], rise_time[o]);
      end
      if (enable[o] && rises[o] == 2) begin
        if (rise_gap[o] < period[o] - 1ps || rise_gap[o] > period[o] + 1ps) begin
          errors++;
          $display("FAIL %s: capture pulses %0.3f ns apart, expected %0.3f ns",
                   out_name[o], rise_gap[o], period[o]);
        end
      end
    end
    expect_count("u_hclk_root capture rises without scan_clk", rises[HCLK], 0);

    // scan_clk in capture
    clear_counts();
    scan_pulses(3);
    expect_count("u_hclk_root capture scan_clk rises", scan_rises[HCLK], 3);
    expect_count("u_occ_tx rises on scan_clk in capture", rises[TX], 0);
    expect_count("u_occ_orx rises on scan_clk in capture", rises[ORX], 0);
  endtask

  task automatic check_func();
    int tx_before;

    clear_counts();
    tx_before = tx_edges;
    repeat (20) @(posedge hclk);
    #1ps;
    expect_count("u_occ_tx func rises", rises[TX], tx_edges - tx_before);
    if (rises[ORX] < (tx_edges - tx_before) / 2 - 1 || rises[ORX] > (tx_edges - tx_before + 1) / 2 + 1) begin
      errors++;
      $display("FAIL u_occ_orx func rises %0d over %0d tx_clk cycles", rises[ORX], tx_edges - tx_before);
    end
    expect_count("u_hclk_root func rises", rises[HCLK], 20);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #50ns;
    watching = 1'b1;
    check_func();
    close_check("func mode carries the fast clocks");

    // Capture pulses for each enable
    enter_test();
    for (int e = 0; e < 4; e++) begin
      shift_and_capture(4, e[1:0]);
    end
    leave_test();
    check_func();
    close_check("two full-rate pulses per capture, none when disabled, scan_clk in shift");

    // Many mode changes at random phases
    for (int round = 0; round < 60; round++) begin
      enter_test();
      for (int c = 0; c < 1 + round % 3; c++) begin
        shift_and_capture($urandom_range(0, 3), 2'($urandom_range(0, 3)));
      end
      leave_test();
      check_func();
    end
    close_check("no phase under 45% over 60 random mode sequences");

    if (position_checks > 0 && position_errors == 0) begin
      passed++;
      $display("PASS capture pulses 11 to 13 periods after the scan_en fall (%0d captures)", position_checks);
    end else begin
      failed++;
      $display("FAIL capture pulses 11 to 13 periods after the scan_en fall (%0d errors in %0d captures)",
               position_errors, position_checks);
    end

    // Broken order, scan_en moving while scan_clk runs
    expect_short = 1'b1;
    short_phases = 0;
    enter_test();
    fork
      scan_pulses(200);
      begin
        for (int n = 0; n < 40; n++) begin
          random_wait(23ns);
          scan_en = ~scan_en;
        end
      end
    join
    scan_en = 1'b0;
    settle();
    leave_test();
    expect_short = 1'b0;
    if (short_phases == 0) begin
      errors++;
      $display("FAIL out-of-order mode changes gave no short phase");
    end else begin
      $display("out-of-order mode changes gave %0d short phases, as expected", short_phases);
    end
    close_check("short phase detected when the order is broken (expected failure)");

    // Legal operation again
    #50ns;
    check_func();
    close_check("func mode after the broken order");

    $display("occ_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL occ_tb watchdog");
    $finish;
  end

endmodule
