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

  function automatic int clamp_depth(int value);
    if (value < 6) begin
      return 6;
    end
    return (value > 14) ? 14 : value;
  endfunction

  function automatic int window_log2();
    return clamp_depth(int'(depth));
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  // e18 of each cycle from the first one with started high, and its D if
  // depths is not empty
  int unsigned samples[$];
  int unsigned depths[$];

  task automatic restart();
    @(negedge clk);
    srst    = 1'b1;
    started = 1'b0;
    e18     = '0;
    if (depths.size() > 0) begin
      depth = 4'(depths[0]);
    end
    repeat (2) @(negedge clk);
    srst = 1'b0;
  endtask

  task automatic drive(input int n, input int lead);
    bit active = n >= lead;

    if (!active) begin
      e18 = 18'(next_random());
    end else if (n - lead < samples.size()) begin
      e18 = 18'(samples[n - lead]);
      if (depths.size() > 0) begin
        depth = 4'(depths[n - lead]);
      end
    end else begin
      e18 = '0;
    end
    started = active;
  endtask

  task automatic play(input string what);
    localparam int LEAD = 7;
    localparam int TAIL = 8;

    longint accum = 0;
    longint total = 0;
    int     position = 0;
    int     shift = 0;
    int     length = 0;
    longint due_cycle[$];
    longint due_state[$];
    longint shown = 0;
    int     windows = 0;
    int     moved = 0;
    int     errors = 0;
    int     prior = 0;
    string  detail = "";
    bit     ok;

    restart();

    for (int n = 0; n < LEAD + samples.size() + TAIL; n++) begin
      bit active = n >= LEAD;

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

      // Samples before the start must not count. A window keeps the D that
      // the shadow holds at the edge before its first sample: the D of the
      // cycle before it
      prior = clamp_depth(int'(depth));
      drive(n, LEAD);

      if (active) begin
        if (position == 0) begin
          shift  = prior;
          length = 1 << shift;
        end
        total = ((position == 0) ? 0 : total) + dissipation(e18);
        if (position == length - 1) begin
          accum += longint'(beta) * ((total >> shift) - (accum >> 16));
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

  // Windows as depths gives them, each drawing e18 from the range of its
  // parity; a window takes the D of the sample before its first one (of the
  // first sample for the first window, since restart sets it ahead)
  task automatic fill_windows(input int unsigned low [2], input int unsigned high [2]);
    int position = 0;
    int length = 0;
    int window = -1;

    samples.delete();
    foreach (depths[k]) begin
      if (position == 0) begin
        length = 1 << clamp_depth(int'(depths[(k > 0) ? k - 1 : 0]));
        window++;
      end
      samples.push_back(pick(low[window % 2], high[window % 2]));
      position = (position + 1) % length;
    end
  endtask

  // D for samples from start onwards
  task automatic set_depth(input int start, input int unsigned value, input int count);
    while (depths.size() < count) begin
      depths.push_back(value);
    end
    for (int k = start; k < count; k++) begin
      depths[k] = value;
    end
  endtask

  // Theta must stay at or below the largest d and end at the given value
  task automatic play_bounded(input string what, input longint settled);
    localparam int LEAD = 7;
    localparam int TAIL = 8;

    longint highest = 0;
    int     over = 0;
    string  detail = "";
    bit     ok;

    foreach (samples[k]) begin
      if (dissipation(samples[k]) > highest) begin
        highest = dissipation(samples[k]);
      end
    end

    restart();

    for (int n = 0; n < LEAD + samples.size() + TAIL; n++) begin
      if (therm > highest) begin
        if (over == 0) begin
          detail = $sformatf("Theta %0d above d %0d at cycle %0d after the first sample",
                             therm, highest, n - LEAD);
        end
        over++;
      end
      drive(n, LEAD);
      @(negedge clk);
    end

    if (over > 0) begin
      detail = $sformatf("%s, %0d cycles above, Theta %0d at the end", detail, over, therm);
    end else if (therm != settled) begin
      detail = $sformatf("Theta %0d at the end, expected %0d", therm, settled);
    end
    ok = over == 0 && therm == settled;
    check(ok, what, detail);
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

    // D changed inside a window
    c1    = 8'd255;
    c2    = 8'd0;
    eth   = 18'h00000;
    beta  = 16'h8000;

    // e18 0x08000 gives d 8,160. The D 14 window runs from sample 2,048 to
    // 18,431, and D is lowered 8,000 samples into it.
    for (int lowered = 6; lowered <= 9; lowered++) begin
      int total;

      total = 18432 + 8 * (1 << lowered);
      depths.delete();
      set_depth(0, 6, total);
      set_depth(2000, 14, total);
      set_depth(2048 + 8000, lowered, total);
      samples.delete();
      repeat (total) samples.push_back(18'h08000);
      play_bounded($sformatf("D 14 lowered to %0d inside a window, Theta at most d 8,160", lowered),
                   8160);
    end

    // Raised at sample 1,000 of D 6 windows and lowered 7,000 samples into
    // the D 14 window that starts at 1,024
    depths.delete();
    set_depth(0, 6, 17408 + 6 * 128);
    set_depth(1000, 14, 17408 + 6 * 128);
    set_depth(1024 + 7000, 7, 17408 + 6 * 128);
    fill_windows('{18'h20000, 0}, '{18'h3FFFF, 18'h1FFFF});
    play("D raised and lowered inside windows, a new D from the next window");

    // D changed at windows' first and last samples. D 7 from sample 128, the
    // first of a D 6 window, which keeps D 6; the window from 192 takes D 7.
    // D 8 from sample 319, the last of that D 7 window, which ends there;
    // the window from 320 takes D 8. D 6 from sample 575, the last of the
    // D 8 window; D 9 from sample 640, the first of a D 6 window.
    depths.delete();
    set_depth(0, 6, 1408);
    set_depth(128, 7, 1408);
    set_depth(319, 8, 1408);
    set_depth(575, 6, 1408);
    set_depth(640, 9, 1408);
    fill_windows('{18'h20000, 0}, '{18'h3FFFF, 18'h1FFFF});
    play("D changed at windows' first and last samples, a new D from the next window");
    depths.delete();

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
