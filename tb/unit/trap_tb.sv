// ---------------------------------------------------------------------------
// trap_tb.sv : unit checks of the trap estimator
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module trap_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        srst = 1'b1;
  logic        started = 1'b0;
  logic [15:0] peak = '0;
  logic [17:0] alpha_c = '0;
  logic [17:0] alpha_e = '0;
  logic [15:0] trap;

  trap_estimator dut (
    .clk     (clk),
    .srst    (srst),
    .started (started),
    .peak    (peak),
    .alpha_c (alpha_c),
    .alpha_e (alpha_e),
    .trap    (trap)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what, input string detail);
    if (ok) begin
      $display("PASS trap_tb %s", what);
      passed++;
    end else begin
      $display("FAIL trap_tb %s (%s)", what, detail);
      failed++;
    end
  endtask

  int unsigned random_state = 32'h7E57_0035;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic string rate_text(input logic [17:0] rate);
    string digits;

    digits = $sformatf("%05h", rate);
    return {"0x", digits.toupper()};
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  // p of each cycle from the first one with started high
  int unsigned samples[$];

  task automatic play(input string what);
    localparam int LEAD = 5;
    localparam int TAIL = 8;

    longint accum = 0;
    longint running = 0;
    int     phase = 0;
    longint due_cycle[$];
    longint due_state[$];
    longint shown = 0;
    int     groups = 0;
    int     moved = 0;
    int     errors = 0;
    string  detail = "";
    bit     ok;

    @(negedge clk);
    srst    = 1'b1;
    started = 1'b0;
    peak    = '0;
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
      if (trap !== 16'(shown)) begin
        if (errors == 0) begin
          detail = $sformatf("cycle %0d after the first sample: T %0d, expected %0d",
                             n - LEAD, trap, shown);
        end
        errors++;
      end

      // Samples before the start must not count
      if (!active) begin
        sample = next_random() & 16'hFFFF;
      end else if (n - LEAD < samples.size()) begin
        sample = samples[n - LEAD];
      end else begin
        sample = 0;
      end
      started = active;
      peak    = 16'(sample);

      if (active) begin
        running = (phase == 0 || sample > running) ? sample : running;
        if (phase == 3) begin
          longint state = accum >> 18;
          longint rate = (running > state) ? alpha_c : alpha_e;

          accum += rate * (running - state);
          due_cycle.push_back(n + 5);
          due_state.push_back(accum >> 18);
          groups++;
        end
        phase = (phase + 1) % 4;
      end

      @(negedge clk);
    end

    if (errors > 0) begin
      detail = $sformatf("%0d cycles differ, first at %s", errors, detail);
    end else if (moved == 0) begin
      detail = $sformatf("no update of %0d moves T", groups);
    end
    ok = errors == 0 && moved > 0;
    check(ok, ok ? $sformatf("%s (%0d groups, %0d move T)", what, groups, moved) : what, detail);
  endtask

  task automatic fill(input int groups, input int unsigned low, input int unsigned high);
    repeat (4 * groups) begin
      samples.push_back(pick(low, high));
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    // Rates with bit 7 set, which forms part of the low partial product
    alpha_c = 18'h00080;
    alpha_e = 18'h00000;
    samples.delete();
    fill(400, 16'h8000, 16'hFFFF);
    play("ALPHA_C 0x00080, capture at rate bit 7 alone");

    alpha_c = 18'h3FFFF;
    alpha_e = 18'h00180;
    samples.delete();
    fill(2, 16'hFFFF, 16'hFFFF);
    fill(300, 16'h0000, 16'h2000);
    play("ALPHA_E 0x00180, emission after a full-scale capture");

    // Case gainsum's rates
    alpha_c = 18'h3FFFF;
    alpha_e = 18'h00010;
    samples.delete();
    for (int burst = 0; burst < 20; burst++) begin
      fill(pick(1, 8), 16'hFFFF, 16'hFFFF);
      fill(pick(1, 8), 16'h0000, 16'hFFFF);
    end
    play("ALPHA_C 0x3FFFF, capture within one group");

    // The largest sample at each position of its group
    alpha_c = 18'h3FFFF;
    alpha_e = 18'h3FFFF;
    samples.delete();
    for (int group = 0; group < 200; group++) begin
      int unsigned top;

      top = pick(16'h0100, 16'hFFFF);
      for (int position = 0; position < 4; position++) begin
        samples.push_back((position == group % 4) ? top : pick(0, top - 1));
      end
    end
    play("group peak is the largest of its four samples");

    // Random rates, four runs
    for (int run = 0; run < 4; run++) begin
      alpha_c = 18'(next_random());
      alpha_e = 18'(next_random());
      samples.delete();
      for (int burst = 0; burst < 25; burst++) begin
        int unsigned level;

        level = pick(0, 16'hFFFF);
        fill(pick(1, 20), level / 2, level);
      end
      play($sformatf("ALPHA_C %s and ALPHA_E %s, random peaks", rate_text(alpha_c), rate_text(alpha_e)));
    end

    // One edge of srst after the last run
    begin
      int errors;
      int previous;

      errors   = 0;
      previous = trap;
      @(negedge clk);
      srst = 1'b1;
      @(negedge clk);
      srst    = 1'b0;
      started = 1'b0;
      errors += (trap !== 16'd0);
      repeat (100) begin
        peak = 16'(next_random());
        @(negedge clk);
        errors += (trap !== 16'd0);
      end
      check(previous != 0 && errors == 0, "one edge of srst clears T, which holds while started is low",
            $sformatf("T %0d before the reset, %0d cycles nonzero after it", previous, errors));
    end

    $display("trap_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL trap_tb time-out of the bench");
    $display("trap_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
