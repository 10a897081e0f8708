--- a/rtl/hdc_solver.sv
+++ b/rtl/hdc_solver.sv
@@ -375,7 +375,9 @@
   // --------------------------------------------------------------------------
 
   logic [FW-1:0] regs [REGS];
-  logic [FW-1:0] accumulator;
+  logic [FW-2:0] accumulator;
+  logic          accumulator_sign;
+  logic [FW-1:0] accumulator_word;
   logic [FW-1:0] read_p;
   logic [FW-1:0] read_q;
   logic [4:0]    read_p_addr;
@@ -444,7 +446,7 @@
   always_ff @(posedge clk) begin
     case (stage_p_source[ST_F3])
       SRC_TERM: operand_p <= term_float;
-      SRC_ACC:  operand_p <= accumulator;
+      SRC_ACC:  operand_p <= accumulator_word;
       default:  operand_p <= read_p;
     endcase
     operand_q <= (stage_q_source[ST_F3] == SRC_ONE) ? FLOAT_ONE : read_q;
@@ -516,8 +518,8 @@
     end
   end
 
-  assign larger   = product_larger ? product : accumulator;
-  assign smaller  = product_larger ? accumulator : product;
+  assign larger   = product_larger ? product : accumulator_word;
+  assign smaller  = product_larger ? accumulator_word : product;
   assign distance = 11'($signed(larger[41:32]) - $signed(smaller[41:32]));
   assign aligned  = (augend_zero || addend_zero || distance >= 11'd35) ? 35'd0 : ({smaller[31:0], 3'b000} >> distance);
 
@@ -558,10 +560,23 @@
 
   always_ff @(posedge clk) begin
     if (stage_valid[ST_A3]) begin
-      accumulator <= result;
+      accumulator <= result[FW-2:0];
     end
   end
 
+  // The first operation of a solve adds a zero addend with this sign. It is
+  // reset so that a gate-level simulation from an unknown start does not
+  // take the whole sum as unknown.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      accumulator_sign <= 1'b0;
+    end else if (stage_valid[ST_A3]) begin
+      accumulator_sign <= result[FW-1];
+    end
+  end
+
+  assign accumulator_word = {accumulator_sign, accumulator};
+
   // --------------------------------------------------------------------------
   // Reciprocal divider
   // --------------------------------------------------------------------------
--- a/tb/taimen_hdc_tb.sv
+++ b/tb/taimen_hdc_tb.sv
@@ -1240,17 +1240,37 @@
     static task automatic power_up();
       logic [31:0] id;
       bit          ok;
+      bit          min_resets = $test$plusargs("min_resets");
 
-      // All resets together, the register domain released first to read ORDER
+      // All resets together, the register domain released first to read ORDER.
+      // With +min_resets each is released at its minimum length instead.
       #1;
+      if (min_resets) begin
+        // Asserted clear of every clock edge, so that each reset spans
+        // exactly two rising edges of its own clock
+        @(posedge smp_clk);
+        @(negedge reg_clk);
+        #2.5;
+      end
       drive_smp_rst_n = 1'b0;
       drive_cal_rst_n = 1'b0;
       drive_reg_rst_n = 1'b0;
       model_reset();
-      wait_reg(4);
-      reset_acted = 1'b1;
-      wait_reg(1);
-      drive_reg_rst_n = 1'b1;
+      if (min_resets) begin
+        fork
+          #(2.0 * smp_period) drive_smp_rst_n = 1'b1;
+          #(2.0 * CAL_PERIOD) drive_cal_rst_n = 1'b1;
+          #(2.0 * REG_PERIOD) drive_reg_rst_n = 1'b1;
+        join
+        reset_acted = 1'b1;
+        note($sformatf("resets held for their minimum length (smp_rst_n %0.1f ns, cal_rst_n %0.1f ns, reg_rst_n %0.1f ns), first reapply not timed",
+                       2.0 * smp_period, 2.0 * CAL_PERIOD, 2.0 * REG_PERIOD));
+      end else begin
+        wait_reg(4);
+        reset_acted = 1'b1;
+        wait_reg(1);
+        drive_reg_rst_n = 1'b1;
+      end
 
       reg_read(ADDR_ID, id, ok);
       if (!ok || id[31:16] != 16'h4844 || id[15:8] != 8'h01 || id[7:4] != 4'h0
@@ -1266,11 +1286,13 @@
       add_set(identity_set());
       current_set = 0;
       monitor_on  = 1'b1;
-      @(negedge cal_clk);
-      drive_cal_rst_n = 1'b1;
-      @(negedge smp_grid);
-      drive_smp_rst_n = 1'b1;
-      note_smp_restart(REAPPLY_LIMIT, 0);
+      if (!min_resets) begin
+        @(negedge cal_clk);
+        drive_cal_rst_n = 1'b1;
+        @(negedge smp_grid);
+        drive_smp_rst_n = 1'b1;
+        note_smp_restart(REAPPLY_LIMIT, 0);
+      end
       wait_smp(REAPPLY_LIMIT + 4);
     endtask
 
@@ -2915,6 +2937,44 @@
       bench::fail("cor_valid high while the sample domain is in reset");
   end
 
+  // No unknown or floating control output once the domain's reset has been
+  // released, sampled on the falling reg_clk edge as in the RTL four-state
+  // check. A two-state simulator never sees an unknown value here.
+  bit smp_released;
+  bit cal_released;
+  bit reg_released;
+  bit controls_unknown;
+
+  initial begin
+    wait (smp_rst_n === 1'b0);
+    wait (smp_rst_n === 1'b1);
+    smp_released = 1'b1;
+  end
+
+  initial begin
+    wait (cal_rst_n === 1'b0);
+    wait (cal_rst_n === 1'b1);
+    cal_released = 1'b1;
+  end
+
+  initial begin
+    wait (reg_rst_n === 1'b0);
+    wait (reg_rst_n === 1'b1);
+    reg_released = 1'b1;
+  end
+
+  always @(negedge reg_clk) begin
+    logic [7:0] controls;
+    controls = {smp_released ? cor_valid : 1'b0, cal_released ? cal_stop_ack : 1'b0,
+                reg_released ? {reg_irq, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
+                                s_axi_rvalid} : 6'b0};
+    if ($isunknown(controls) && !controls_unknown)
+      bench::fail($sformatf("unknown control output after reset (cor_valid %b cal_stop_ack %b reg_irq %b aw w ar b r %b)",
+                            cor_valid, cal_stop_ack, reg_irq,
+                            {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
+    controls_unknown = $isunknown(controls);
+  end
+
   // In capture mode every output is a register on a scan_clk root
   always @(posedge scan_clk) scan_rise_time = $realtime;
 
