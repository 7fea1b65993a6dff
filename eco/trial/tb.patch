diff --git a/design.json b/design.json
index aa9c125..ff8cb2d 100644
--- a/design.json
+++ b/design.json
@@ -100,7 +100,8 @@
       "+test=occ",
       "+test=timeout",
       "+test=abort_point",
-      "+test=scale"
+      "+test=scale",
+      "+test=done_irq_off"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bayamo_tb.sv b/tb/bayamo_tb.sv
index 942e4a5..bd2c7f4 100644
--- a/tb/bayamo_tb.sv
+++ b/tb/bayamo_tb.sv
@@ -94,9 +94,12 @@ module bayamo_tb;
   localparam logic [15:0] REG_OBS_OFFSET   = 16'h0018;
   localparam logic [15:0] REG_PEAK_TCFG    = 16'h0070;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4244_0002;
+  localparam logic [31:0] ID_VALUE   = 32'h4244_0003;
   localparam logic [31:0] CTRL_RESET = 32'h0000_00D0;
 
+  localparam logic [31:0] CTRL_IRQ_EN       = 32'h0000_0100;
+  localparam logic [31:0] CTRL_DONE_IRQ_OFF = 32'h0000_0200;
+
   localparam int ST_BUSY         = 0;
   localparam int ST_DONE         = 1;
   localparam int ST_ABORTED      = 2;
@@ -131,7 +134,7 @@ module bayamo_tb;
   };
 
   logic [31:0] cfg_mask [CFG_REGS] = '{
-    32'h0000_01F1, 32'h0000_03FF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_001F,
+    32'h0000_03F1, 32'h0000_03FF, 32'h0000_00FF, 32'hFFFF_FFFF, 32'h0000_001F,
     32'h0003_FFFF, 32'h0003_FFFF, 32'h0000_FFFF, 32'h0003_FFFF, 32'hFFFF_000F,
     32'h0003_FFFF, 32'h0003_FFFF, 32'h0000_FFFF, 32'h0003_FFFF, 32'hFFFF_000F
   };
@@ -859,10 +862,11 @@ module bayamo_tb;
     // irq is judged only when DONE, ABORTED and TIMEOUT held over two reads,
     // because a completion may land between the read and the irq sample.
     irq_now  = status_irq;
-    irq_want = ctrl_written[8] && (status[ST_DONE] || status[ST_ABORTED] || status[ST_TIMEOUT]);
+    irq_want = ctrl_written[8] && ((status[ST_DONE] && !ctrl_written[9]) || status[ST_ABORTED] || status[ST_TIMEOUT]);
     if (status_before_known && (status_before & ST_FLAGS) == (status & ST_FLAGS)) begin
       if (irq_now !== irq_want) begin
-        fail($sformatf("irq %b with IRQ_EN %b and STATUS %08h", irq_now, ctrl_written[8], status));
+        fail($sformatf("irq %b with IRQ_EN %b, DONE_IRQ_OFF %b and STATUS %08h",
+                       irq_now, ctrl_written[8], ctrl_written[9], status));
       end
     end
     status_before = status;
@@ -3077,6 +3081,117 @@ module bayamo_tb;
     finish_run();
   endtask
 
+  // ==========================================================================
+  // Run done_irq_off
+  // ==========================================================================
+
+  bit irq_quiet = 1'b0;
+
+  always @(irq) begin
+    if (irq_quiet && irq !== 1'b0) begin
+      fail($sformatf("irq %b with DONE_IRQ_OFF set and no other flag", irq));
+    end
+  end
+
+  task automatic expect_irq(logic want, string what);
+    hclk_cycles(2);
+    if (irq !== want) begin
+      fail($sformatf("irq %b %s, expected %b", irq, what, want));
+    end
+  endtask
+
+  task automatic end_command(logic [31:0] flag, string what);
+    logic [31:0] status;
+
+    poll_status(1 << ST_BUSY, 0, 40000, what, status);
+    if ((status & ST_FLAGS) != flag) begin
+      fail($sformatf("%s ended with STATUS %08h, expected flags %08h", what, status, flag));
+    end
+  endtask
+
+  task automatic run_done_irq_off();
+    logic [31:0] ctrl_on;
+    logic [31:0] ctrl_off;
+
+    synthetic_start(1'b0);
+    ctrl_off = CTRL_RESET | CTRL_IRQ_EN;
+    ctrl_on  = ctrl_off | CTRL_DONE_IRQ_OFF;
+
+    // Bit clear, irq as in release 1.1
+    start_command(CMD_PUBLISH);
+    end_command(1 << ST_DONE, "publish with IRQ_EN clear");
+    expect_irq(1'b0, "with DONE set and IRQ_EN clear");
+    reg_write(REG_CTRL, ctrl_off);
+    expect_irq(1'b1, "after IRQ_EN was set with DONE set");
+    reg_write(REG_STATUS, 1 << ST_DONE);
+    expect_irq(1'b0, "after DONE was cleared");
+    start_command(CMD_PUBLISH);
+    end_command(1 << ST_DONE, "publish with IRQ_EN set");
+    expect_irq(1'b1, "with DONE and IRQ_EN set");
+    reg_write(REG_STATUS, 1 << ST_DONE);
+    expect_irq(1'b0, "after DONE was cleared");
+
+    // Write and read back
+    expect_register(REG_CTRL, ctrl_off);
+    reg_write(REG_CTRL, ctrl_on);
+    expect_register(REG_CTRL, ctrl_on);
+
+    // DONE without irq, publish and adapt
+    irq_quiet = 1'b1;
+    start_command(CMD_PUBLISH);
+    end_command(1 << ST_DONE, "publish with DONE_IRQ_OFF set");
+    hclk_cycles(20);
+    reg_write(REG_STATUS, 1 << ST_DONE);
+    obs_random = 1'b1;
+    start_command(CMD_ADAPT);
+    end_command(1 << ST_DONE, "adapt with DONE_IRQ_OFF set");
+    obs_random = 1'b0;
+    hclk_cycles(20);
+    irq_quiet = 1'b0;
+
+    // Bit cleared and set again while DONE holds
+    reg_write(REG_CTRL, ctrl_off);
+    expect_irq(1'b1, "after DONE_IRQ_OFF was cleared with DONE set");
+    expect_register(REG_CTRL, ctrl_off);
+    reg_write(REG_CTRL, ctrl_on);
+    expect_irq(1'b0, "after DONE_IRQ_OFF was set again with DONE set");
+    reg_write(REG_STATUS, 1 << ST_DONE);
+
+    // ABORTED by a tx_clk reset during a publish. The stream is stopped
+    // over the reset instead of using tx_reset, because at this phase the
+    // shadow reload makes the block ready three cycles after the counter
+    // start, inside the window in which tx_reset expects samples dropped.
+    start_command(CMD_PUBLISH);
+    hclk_cycles(30);
+    expect_status_bits(1 << ST_BUSY, 1 << ST_BUSY, "publish before the tx_clk reset");
+    judge_tx = 1'b0;
+    tx_accepting = 1'b0;
+    source = SOURCE_IDLE;
+    @(negedge tx_clk);
+    tx_rst_n = 1'b0;
+    tx_cycles(5);
+    release_tx_reset();
+    judge_after_tx_reset();
+    end_command(1 << ST_ABORTED, "publish under a tx_clk reset");
+    expect_irq(1'b1, "with ABORTED, IRQ_EN and DONE_IRQ_OFF set");
+    reg_write(REG_STATUS, 1 << ST_ABORTED);
+    expect_irq(1'b0, "after ABORTED was cleared");
+    wait_idle_ready();
+    tx_accepting = 1'b1;
+    source = SOURCE_RANDOM;
+
+    // TIMEOUT of an adapt without a beat
+    start_command(CMD_ADAPT);
+    end_command(1 << ST_TIMEOUT, "adapt without observation");
+    expect_irq(1'b1, "with TIMEOUT, IRQ_EN and DONE_IRQ_OFF set");
+    reg_write(REG_STATUS, 1 << ST_TIMEOUT);
+    expect_irq(1'b0, "after TIMEOUT was cleared");
+
+    tx_cycles(100);
+    finish_run();
+  endtask
+
+
   // ==========================================================================
   // Run occ: window access behind a held acknowledge
   // ==========================================================================
@@ -3429,7 +3544,7 @@ module bayamo_tb;
     end
     case (test_name)
       "workload", "trap", "thermal", "gainsum", "ahb", "reset_tx", "reset_orx", "reset_h", "occ",
-      "timeout", "abort_point", "scale": ;
+      "timeout", "abort_point", "scale", "done_irq_off": ;
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
   end
@@ -3484,6 +3599,13 @@ module bayamo_tb;
     end
   end
 
+  initial begin
+    #1ns;
+    if (test_name == "done_irq_off") begin
+      run_done_irq_off();
+    end
+  end
+
   initial begin
     #2ms;
     abort_run("watchdog: run did not finish within 2 ms of simulated time");
