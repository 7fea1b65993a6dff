// ---------------------------------------------------------------------------
// flag_sync_tb.sv : unit checks of the foreign reset flag
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module flag_sync_tb;

  localparam realtime PERIOD = 10.0;

  // Edges counted at the release, from the first one that samples rst_n high
  localparam int RELEASE_EDGES = 3;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic rst_n = 1'b1;
  logic q;

  reset_flag_sync dut (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (q)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what, input string detail);
    if (ok) begin
      $display("PASS flag_sync_tb %s", what);
      passed++;
    end else begin
      $display("FAIL flag_sync_tb %s (%s)", what, detail);
      failed++;
    end
  endtask

  // ==========================================================================
  // Pulse on rst_n
  // ==========================================================================

  realtime changes[$];
  always @(q) changes.push_back($realtime);

  // rst_n falls at offset after an edge and rises width later. q is read
  // a quarter period after every edge from the next one on.
  task automatic pulse(input realtime offset, input realtime width, input string what);
    int      count = int'($ceil((offset + width) / PERIOD)) + RELEASE_EDGES + 2;
    realtime start;
    realtime fall;
    realtime rise;
    realtime edge_time [$];
    logic    level [$];
    bit      high_before;
    int      early = 0;
    int      stray = 0;
    int      after_rise = 0;
    string   trace = "";
    string   expected = "";

    rst_n = 1'b1;
    repeat (RELEASE_EDGES + 3) @(posedge clk);
    high_before = q === 1'b1;
    start = $realtime;
    changes.delete();

    fork
      begin
        #(offset);
        fall  = $realtime;
        rst_n = 1'b0;
        #(width);
        rise  = $realtime;
        rst_n = 1'b1;
      end
      for (int k = 0; k < count; k++) begin
        @(posedge clk);
        edge_time.push_back($realtime);
        #(PERIOD / 4);
        level.push_back(q);
      end
    join

    // Fall: no change before the next edge, 0 from that edge
    foreach (changes[k]) begin
      early += changes[k] >= fall && changes[k] < edge_time[0];
    end
    check(high_before && early == 0 && level[0] === 1'b0,
          $sformatf("%s, q holds until the next edge and reads 0", what),
          $sformatf("q %b before the fall, %0d changes between the fall and the next edge, first %.3f ns after the fall, q %b after the edge",
                    high_before, early, (changes.size() > 0) ? changes[0] - fall : -1.0, level[0]));

    // Release: q low until the edge RELEASE_EDGES after the rise, then high
    foreach (edge_time[k]) begin
      after_rise += edge_time[k] > rise;
      trace    = {trace, $sformatf("%b", level[k])};
      expected = {expected, (after_rise >= RELEASE_EDGES) ? "1" : "0"};
    end
    foreach (changes[k]) begin
      bit on_edge = 1'b0;

      foreach (edge_time[e]) begin
        on_edge |= changes[k] > edge_time[e] - 0.001 && changes[k] < edge_time[e] + 0.001;
      end
      stray += changes[k] > rise && !on_edge;
    end
    check(trace == expected && stray == 0,
          $sformatf("%s, q rises at edge %0d of those that sample rst_n high", what, RELEASE_EDGES),
          $sformatf("q after the edges from the fall on %s, expected %s, %0d changes after the rise off an edge",
                    trace, expected, stray));
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    realtime fall_offsets [5] = '{0.5, 2.5, 5.0, 7.5, 9.5};
    realtime rise_offsets [5] = '{9.5, 0.5, 7.5, 2.5, 5.0};

    // Held over four edges
    foreach (fall_offsets[i]) begin
      pulse(fall_offsets[i], 4 * PERIOD + rise_offsets[i] - fall_offsets[i],
            $sformatf("rst_n falling %.1f ns and rising %.1f ns after an edge", fall_offsets[i], rise_offsets[i]));
    end

    // Shorter than a period, between two edges
    pulse(1.0, 0.05, "pulse of 50 ps between two edges");
    pulse(4.0, 1.0, "pulse of 1 ns between two edges");
    pulse(0.5, 9.0, "pulse of 9 ns between two edges");
    pulse(9.0, 0.5, "pulse of 0.5 ns ending 0.5 ns before an edge");

    $display("flag_sync_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL flag_sync_tb time-out of the bench");
    $display("flag_sync_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
