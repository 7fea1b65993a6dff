// ---------------------------------------------------------------------------
// engine_tb.sv : unit checks of the adaptation engine's command status
// ---------------------------------------------------------------------------
// The checks follow the specification, sections 5.3 (an orx_clk reset
// clears the engine at once), 7.3 (exactly one status for each command)
// and 8.2 (an adapt command whose observation stops ends TIMEOUT). An
// adapt command runs without observation beats until it times out; an
// orx_clk reset comes while its answer is still held; a command that the
// engine then takes while it is not ready must end ABORTED alone.
`timescale 1ns/1ps

module engine_tb
  import bayamo_pkg::*;
;

  logic clk = 1'b0;
  always #0.904 clk = ~clk;

  logic        srst = 1'b1;
  logic        ready = 1'b1;
  logic        cmd_req = 1'b0;
  logic [1:0]  cmd_code = 2'd0;
  logic        cap_started = 1'b0;
  logic        cmd_ack;
  logic        cmd_aborted;
  logic        cmd_timeout;
  logic        engine_idle;
  logic        cap_req;
  logic        sw_req;

  adapt_engine dut (
    .clk                (clk),
    .srst               (srst),
    .ready              (ready),
    .cfg                (ORX_CFG_RESET),
    .tx_alive           (1'b1),
    .s_tvalid           (1'b0),
    .s_tdata            (64'd0),
    .cmd_req_async      (cmd_req),
    .cmd_code_async     (cmd_code),
    .cmd_ack            (cmd_ack),
    .cmd_aborted        (cmd_aborted),
    .cmd_timeout        (cmd_timeout),
    .engine_idle        (engine_idle),
    .lag                (),
    .win_req_async      (1'b0),
    .win_addr_async     (10'd0),
    .win_write_async    (1'b0),
    .win_wdata_async    (32'd0),
    .win_ack            (),
    .win_rdata          (),
    .cap_req            (cap_req),
    .cap_started_async  (cap_started),
    .cap_done_async     (1'b0),
    .theta_main_async   (16'd0),
    .theta_peak_async   (16'd0),
    .cr_en              (),
    .cr_addr            (),
    .cr_data_lo         (64'd0),
    .cr_data_hi         (64'd0),
    .om_ce              (),
    .om_we              (),
    .om_addr            (),
    .om_wdata           (),
    .om_rdata           (64'd0),
    .mm_ce_main         (),
    .mm_we_main         (),
    .mm_addr_main       (),
    .mm_wdata_main      (),
    .mm_rdata_main      (64'd0),
    .mm_ce_peak         (),
    .mm_we_peak         (),
    .mm_addr_peak       (),
    .mm_wdata_peak      (),
    .mm_rdata_peak      (64'd0),
    .sw_req             (sw_req),
    .sw_bank            (),
    .sw_ack_async       (1'b0),
    .active_bank_async  (1'b0),
    .tables_valid_async (1'b0),
    .tw_en              (),
    .tw_addr            (),
    .tw_gain_main       (),
    .tw_sens_main       (),
    .tw_gain_peak       (),
    .tw_sens_peak       ()
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("PASS engine_tb %s", what);
      passed++;
    end else begin
      $display("FAIL engine_tb %s (ack %0b, aborted %0b, timeout %0b)",
               what, cmd_ack, cmd_aborted, cmd_timeout);
      failed++;
    end
  endtask

  // Waits up to LIMIT edges for the engine's answer; 0 if none came
  task automatic wait_ack(input int limit, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(posedge clk);
      seen = cmd_ack;
    end
  endtask

  // The transmit capture's answer to the engine's request: started, and
  // never done, so the observation capture waits for beats that never come
  always @(posedge clk) begin
    cap_started <= cap_req;
  end

  initial begin
    bit seen;

    repeat (4) @(posedge clk);
    srst <= 1'b0;
    repeat (8) @(posedge clk);
    check(engine_idle && !cmd_ack && !cmd_aborted && !cmd_timeout, "idle after reset");

    // An adapt command without observation: TIMEOUT alone (section 8.2)
    cmd_code <= CMD_ADAPT;
    cmd_req  <= 1'b1;
    wait_ack(3000, seen);
    check(seen && cmd_timeout && !cmd_aborted, "adapt without observation ends TIMEOUT");

    // An orx_clk reset while the answer is held clears the engine at once
    // (section 5.3): no status is left standing
    repeat (3) @(posedge clk);
    srst <= 1'b1;
    repeat (3) @(posedge clk);
    srst <= 1'b0;
    @(posedge clk);
    check(!cmd_ack && !cmd_aborted && !cmd_timeout, "orx_clk reset clears the command status");

    // The held request is not a new command; once it drops, a command
    // taken while the engine is not ready ends ABORTED alone (section 7.3)
    cmd_req <= 1'b0;
    repeat (8) @(posedge clk);
    ready    <= 1'b0;
    cmd_code <= CMD_PUBLISH;
    cmd_req  <= 1'b1;
    wait_ack(100, seen);
    check(seen && cmd_aborted && !cmd_timeout, "command after the reset ends ABORTED alone");
    cmd_req <= 1'b0;
    repeat (8) @(posedge clk);
    check(!cmd_ack && !cmd_aborted && !cmd_timeout, "status cleared once the request drops");

    $display("engine_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL engine_tb time-out of the bench");
    $display("engine_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
