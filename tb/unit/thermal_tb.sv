// ---------------------------------------------------------------------------
// thermal_tb.sv : unit checks of the thermal tracker
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module thermal_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        srst = 1'b1;
  logic        started = 1'b0;
  logic [17:0] e18 = '0;
  logic [7:0]  c1 = '0;
  logic [7:0]  c2 = '0;
  logic [17:0] eth = '0;
  logic [3:0]  depth = '0;
  logic [15:0] beta = '0;
  logic [15:0] therm;

  thermal_tracker dut (
    .clk     (clk),
    .srst    (srst),
    .scan_en (1'b0),
    .started (started),
    .e18     (e18),
    .c1      (c1),
    .c2      (c2),
    .eth     (eth),
    .depth   (depth),
    .beta    (beta),
    .therm   (therm)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what, input string detail);
    if (ok) begin
      $display("PASS thermal_tb %s", what);
      passed++;
    end else begin
      $display("FAIL thermal_tb %s (%s)", what, detail);
      failed++;
    end
  endtask

  int unsigned random_state = 32'h7E57_0036;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // ==========================================================================
  // Expected values
  // ==========================================================================

  function automatic longint dissipation(longint sample);
    longint knee;
    longint value;

    knee  = (sample > longint'(eth)) ? sample - longint'(eth) : 0;
    value = (longint'(c1) * sample + longint'(c2) * knee) >> 10;
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int window_log2();
    if (depth < 6) begin
      return 6;
    end
    return (depth > 14) ? 14 : int'(depth);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  // e18 of each cycle from the first one with started high
  int unsigned samples[$];

  task automatic play(input string what);
    localparam int LEAD = 7;
    localparam int TAIL = 8;

    longint accum = 0;
    longint total = 0;
    int     position = 0;
    int     length = 1 << window_log2();
    longint due_cycle[$];
    longint due_state[$];
    longint shown = 0;
    int     windows = 0;
    int     moved = 0;
    int     errors = 0;
    string  detail = "";
    bit     ok;

    @(negedge clk);
    srst    = 1'b1;
    started = 1'b0;
    e18     = '0;
    repeat (2) @(negedge clk);
    srst = 1'b0;

    for (int n = 0; n < LEAD + samples.size() + TAIL; n++) begin
      bit          active = n >= LEAD;
      int unsigned sample;

      while (due_cycle.size() > 0 && due_cycle[0] <= n) begin
        moved += (due_state[0] != shown);
        shown = due_state[0];
        void'(due_cycle.pop_front());
        void'(due_state.pop_front());
      end
      if (therm !== 16'(shown)) begin
        if (errors == 0) begin
          detail = $sformatf("cycle %0d after the first sample: Theta %0d, expected %0d",
                             n - LEAD, therm, shown);
        end
        errors++;
      end

      // Samples before the start must not count
      if (!active) begin
        sample = next_random() & 18'h3FFFF;
      end else if (n - LEAD < samples.size()) begin
        sample = samples[n - LEAD];
      end else begin
        sample = 0;
      end
      started = active;
      e18     = 18'(sample);

      if (active) begin
        total = ((position == 0) ? 0 : total) + dissipation(sample);
        if (position == length - 1) begin
          accum += longint'(beta) * ((total >> window_log2()) - (accum >> 16));
          due_cycle.push_back(n + 6);
          due_state.push_back(accum >> 16);
          windows++;
        end
        position = (position + 1) % length;
      end

      @(negedge clk);
    end

    if (errors > 0) begin
      detail = $sformatf("%0d cycles differ, first at %s", errors, detail);
    end else if (windows == 0 || moved != windows) begin
      detail = $sformatf("only %0d of %0d updates move Theta", moved, windows);
    end
    ok = errors == 0 && windows > 0 && moved == windows;
    check(ok, ok ? $sformatf("%s (%0d windows)", what, windows) : what, detail);
  endtask

  // Even and odd windows draw e18 from their own ranges, so every update moves Theta
  task automatic fill(input int windows, input int unsigned low [2], input int unsigned high [2]);
    samples.delete();
    for (int w = 0; w < windows; w++) begin
      for (int k = 0; k < (1 << window_log2()); k++) begin
        samples.push_back(pick(low[w % 2], high[w % 2]));
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    // E_TH with bit 10 set
    c1    = 8'd40;
    c2    = 8'd200;
    eth   = 18'h12C00;
    depth = 4'd8;
    beta  = 16'hC000;
    fill(8, '{eth - 2000, eth - 8000}, '{eth + 8000, eth + 1000});
    for (int k = 0; k < samples.size(); k += 16) begin
      samples[k]     = eth;
      samples[k + 1] = eth + 1;
    end
    play("E_TH 0x12C00 with d above and below the knee");

    c1    = 8'd0;
    c2    = 8'd255;
    eth   = 18'h00400;
    depth = 4'd6;
    beta  = 16'hFFFF;
    fill(8, '{0, 0}, '{18'h1400, 18'h0800});
    play("E_TH 0x00400 with d above and below the knee");

    // Window length
    c1    = 8'd255;
    c2    = 8'd0;
    eth   = 18'h00000;
    depth = 4'd14;
    beta  = 16'h8000;
    fill(3, '{18'h20000, 0}, '{18'h3FFFF, 18'h1FFFF});
    play("D 14 gives windows of 16,384 cycles");

    depth = 4'd15;
    fill(2, '{18'h20000, 0}, '{18'h3FFFF, 18'h1FFFF});
    play("D 15 clamped to 14");

    depth = 4'd0;
    fill(6, '{18'h20000, 0}, '{18'h3FFFF, 18'h1FFFF});
    play("D 0 clamped to 6");

    // usat_16 of d
    c1    = 8'd255;
    c2    = 8'd255;
    depth = 4'd6;
    beta  = 16'h8000;
    fill(4, '{18'h30000, 18'h30000}, '{18'h3FFFF, 18'h3FFFF});
    play("d saturated at 0xFFFF");

    // One edge of srst after the last run, which left Theta near 0xF000
    begin
      int errors;
      int previous;

      errors = 0;
      previous = therm;
      @(negedge clk);
      srst = 1'b1;
      @(negedge clk);
      srst    = 1'b0;
      started = 1'b0;
      errors += (therm !== 16'd0);
      repeat (100) begin
        e18 = 18'(next_random());
        @(negedge clk);
        errors += (therm !== 16'd0);
      end
      check(previous != 0 && errors == 0, "one edge of srst clears Theta, which holds while started is low",
            $sformatf("Theta %0d before the reset, %0d cycles nonzero after it", previous, errors));
    end

    $display("thermal_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL thermal_tb time-out of the bench");
    $display("thermal_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
