--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -57,7 +57,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h4244_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4244_0003;
 
   // Word addresses, haddr[11:2]
   localparam logic [9:0] ADDR_ID           = 10'h000;
@@ -362,6 +362,7 @@
   logic        dpd_en;
   logic [3:0]  env_shift;
   logic        irq_en;
+  logic        done_irq_off;
   logic [9:0]  cap_start;
   logic [7:0]  obs_offset;
   logic [15:0] gobs_i;
@@ -375,6 +376,7 @@
       dpd_en     <= TX_CFG_RESET.dpd_en;
       env_shift  <= TX_CFG_RESET.env_shift;
       irq_en     <= 1'b0;
+      done_irq_off <= 1'b0;
       cap_start  <= TX_CFG_RESET.cap_start;
       obs_offset <= ORX_CFG_RESET.obs_offset;
       gobs_i     <= ORX_CFG_RESET.gobs_i;
@@ -388,6 +390,7 @@
           dpd_en    <= hwdata[0];
           env_shift <= hwdata[7:4];
           irq_en    <= hwdata[8];
+          done_irq_off <= hwdata[9];
         end
         ADDR_CAP_START: begin
           cap_start <= hwdata[9:0];
@@ -552,7 +555,7 @@
     end
   end
 
-  assign irq = irq_en & (done | aborted | timeout);
+  assign irq = irq_en & ((done & ~done_irq_off) | aborted | timeout);
 
   // ==========================================================================
   // Window handshake
@@ -590,7 +593,7 @@
   always_comb begin
     case (dp_word)
       ADDR_ID:         reg_rdata = ID_VALUE;
-      ADDR_CTRL:       reg_rdata = {23'b0, irq_en, env_shift, 3'b0, dpd_en};
+      ADDR_CTRL:       reg_rdata = {22'b0, done_irq_off, irq_en, env_shift, 3'b0, dpd_en};
       ADDR_STATUS:     reg_rdata = {19'b0, timeout, lag, applying, tables_valid, active_bank,
                                     orx_ready, tx_ready, aborted, done, busy};
       ADDR_CAP_START:  reg_rdata = {22'b0, cap_start};
