diff -ru a/rtl/clock_ctrl.sv b/rtl/clock_ctrl.sv
--- a/rtl/clock_ctrl.sv
+++ b/rtl/clock_ctrl.sv
@@ -2,9 +2,9 @@
 // clock. A port is released when every port named in its mask has arrived
 // with the same mask, which is a flat AND of registered flags, and the release
 // opens the named ports' gates in the same cycle. A port stops on STOP, after
-// its END, or on a sync error; a waiting port's gate closes once the port
-// reports that nothing in it can change. A stop reaches the port one cycle
-// after its cause.
+// its END, on a sync error, or while a port named in its fail-stop mask has
+// FAIL set; a waiting port's gate closes once the port reports that nothing
+// in it can change. A stop reaches the port one cycle after its cause.
 //
 // An arrival flag is set in the last cycle of the port's last pre-sync
 // period, while that vector's strobe may still be due at the pins, so that a
@@ -25,6 +25,8 @@
     input  logic [PORTS-1:0]      finish,
     input  logic [PORTS-1:0]      quiet,
     input  logic [PORTS-1:0]      host_port_busy,
+    input  logic [PORTS-1:0][3:0] fail_stop_mask,
+    input  logic [PORTS-1:0]      fail_flags,
 
     input  logic [PORTS-1:0][7:0] bank_request,
     input  logic [7:0]            host_bank_request,
@@ -51,6 +53,8 @@
     logic [PORTS-1:0]      deadlock_q;
     logic [PORTS-1:0]      stop_q;
     logic [PORTS-1:0]      stop_cause;
+    logic [PORTS-1:0]      fail_hit;
+    logic [PORTS-1:0]      fail_stop_q;
 
     logic [PORTS-1:0]      agree;
     logic [PORTS-1:0][3:0] mask_next;
@@ -143,10 +147,27 @@
         end
     end
 
+    // Fail stop. The hit takes one register stage on the ungated clock, so
+    // that a fail stops every named port three edges after FAIL sets, with no
+    // SPI access to open a gate.
+    always_comb begin
+        for (int p = 0; p < PORTS; p++) begin
+            fail_hit[p] = running_q[p] && ((fail_stop_mask[p] & fail_flags) != 4'd0);
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            fail_stop_q <= '0;
+        end else begin
+            fail_stop_q <= fail_hit;
+        end
+    end
+
     // Start and stop. The stop is registered, so that its wide fan-out into
     // the port starts at a flop, and it lasts exactly one cycle.
     assign port_start = start_request & ~running_q & {PORTS{!bist_active}};
-    assign stop_cause = running_q & (stop_request | finish | sync_error) & ~stop_q;
+    assign stop_cause = running_q & (stop_request | finish | sync_error | fail_stop_q) & ~stop_q;
     assign port_stop  = stop_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -28,7 +28,9 @@
     input  logic [11:0]           bist_result,
 
     output logic [PORTS-1:0][7:0] period_m1,
-    output logic [PORTS-1:0][7:0] start_pc
+    output logic [PORTS-1:0][7:0] start_pc,
+    output logic [PORTS-1:0][3:0] fail_stop_mask,
+    output logic [PORTS-1:0]      fail_flags
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5650_4701;
@@ -52,6 +54,7 @@
     logic                  bist_done_q;
     logic [PORTS-1:0][7:0] period_q;
     logic [PORTS-1:0][7:0] start_pc_q;
+    logic [PORTS-1:0][3:0] fail_stop_mask_q;
 
     assign control_write = write && (index == REG_CONTROL);
     assign status_write  = write && (index == REG_STATUS);
@@ -94,28 +97,32 @@
         end
     end
 
-    assign bist_busy = bist_busy_q;
+    assign bist_busy  = bist_busy_q;
+    assign fail_flags = fail_q;
 
     // PORT_CFG
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             for (int p = 0; p < PORTS; p++) begin
-                period_q[p]   <= 8'd1;
-                start_pc_q[p] <= 8'd0;
+                period_q[p]         <= 8'd1;
+                start_pc_q[p]       <= 8'd0;
+                fail_stop_mask_q[p] <= 4'd0;
             end
         end else if (write && index[2]) begin
-            period_q[index[1:0]]   <= wdata[7:0];
-            start_pc_q[index[1:0]] <= wdata[15:8];
+            period_q[index[1:0]]         <= wdata[7:0];
+            start_pc_q[index[1:0]]       <= wdata[15:8];
+            fail_stop_mask_q[index[1:0]] <= wdata[19:16];
         end
     end
 
-    assign period_m1 = period_q;
-    assign start_pc  = start_pc_q;
+    assign period_m1      = period_q;
+    assign start_pc       = start_pc_q;
+    assign fail_stop_mask = fail_stop_mask_q;
 
     // Read
     always_comb begin
         if (index[2]) begin
-            rdata = {16'd0, start_pc_q[index[1:0]], period_q[index[1:0]]};
+            rdata = {12'd0, fail_stop_mask_q[index[1:0]], start_pc_q[index[1:0]], period_q[index[1:0]]};
         end else begin
             case (index[1:0])
                 REG_ID[1:0]:          rdata = ID_VALUE;
diff -ru a/rtl/vpg_core.sv b/rtl/vpg_core.sv
--- a/rtl/vpg_core.sv
+++ b/rtl/vpg_core.sv
@@ -73,6 +73,8 @@
     logic [1:0]            group_enable;
     logic                  mbist_gate_enable;
     logic [PORTS-1:0][7:0] period_m1;
+    logic [PORTS-1:0][3:0] fail_stop_mask;
+    logic [PORTS-1:0]      fail_flags;
     logic [PORTS-1:0][7:0] start_pc;
 
     // BIST
@@ -222,25 +224,27 @@
 
     // Registers and run control
     reg_file u_reg_file (
-        .clk           (clk),
-        .rst_n         (core_rst_n),
-        .write         (reg_write),
-        .index         (host_addr[2:0]),
-        .wdata         (host_wdata),
-        .rdata         (reg_rdata),
-        .start_request (start_request),
-        .stop_request  (stop_request),
-        .bist_start    (bist_start),
-        .bist_busy     (bist_busy),
-        .running       (running),
-        .underrun      (underrun),
-        .sync_error    (sync_error),
-        .fail          (fail_synced),
-        .prog_error    (prog_error),
-        .bist_done     (mbist_done),
-        .bist_result   ({prog_bist_fail, bank_bist_fail}),
-        .period_m1     (period_m1),
-        .start_pc      (start_pc)
+        .clk            (clk),
+        .rst_n          (core_rst_n),
+        .write          (reg_write),
+        .index          (host_addr[2:0]),
+        .wdata          (host_wdata),
+        .rdata          (reg_rdata),
+        .start_request  (start_request),
+        .stop_request   (stop_request),
+        .bist_start     (bist_start),
+        .bist_busy      (bist_busy),
+        .running        (running),
+        .underrun       (underrun),
+        .sync_error     (sync_error),
+        .fail           (fail_synced),
+        .prog_error     (prog_error),
+        .bist_done      (mbist_done),
+        .bist_result    ({prog_bist_fail, bank_bist_fail}),
+        .period_m1      (period_m1),
+        .start_pc       (start_pc),
+        .fail_stop_mask (fail_stop_mask),
+        .fail_flags     (fail_flags)
     );
 
     clock_ctrl u_clock_ctrl (
@@ -254,6 +258,8 @@
         .finish            (finish),
         .quiet             (quiet),
         .host_port_busy    (host_port_busy),
+        .fail_stop_mask    (fail_stop_mask),
+        .fail_flags        (fail_flags),
         .bank_request      (bank_request),
         .host_bank_request (host_bank_request),
         .bank_busy         (bank_busy),
