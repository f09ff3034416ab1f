diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -26,7 +26,8 @@
     input  logic         status_bad_capture,
     input  logic         status_early_stop,
     input  logic         status_core_reset,
-    input  logic [4:0]   status_count
+    input  logic [4:0]   status_count,
+    input  logic         status_branch
 );
 
     // READY AFTER RESET
@@ -101,6 +102,7 @@
             read_value[2] = status_bad_capture;
             read_value[3] = status_early_stop;
             read_value[4] = status_core_reset;
+            read_value[5] = status_branch;
             read_value[12:8] = status_count;
         end
         if (is_terms) begin
diff -ru a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -14,6 +14,7 @@
     output logic         status_early_stop,
     output logic         status_core_reset,
     output logic [4:0]   status_count,
+    output logic         status_branch,
 
     // Core side
     input  logic         clk,
@@ -27,7 +28,8 @@
     input  logic         core_irq,
     input  logic         core_bad_capture,
     input  logic         core_early_stop,
-    input  logic [4:0]   core_count
+    input  logic [4:0]   core_count,
+    input  logic         core_branch
 );
 
     // REQUESTS, APB SIDE
@@ -177,14 +179,16 @@
     assign status_busy = busy_written || busy_sync || start_pending;
 
     // RESULT COPY
-    // COUNT and EARLY_STOP are static in the core while its busy is low.
+    // COUNT, EARLY_STOP and the branch are static in the core while its busy is low.
     always_ff @(posedge pclk) begin
         if (prst || start_write || core_reset_sync) begin
             status_count <= '0;
             status_early_stop <= 1'b0;
+            status_branch <= 1'b0;
         end else if (busy_fall) begin
             status_count <= core_count;
             status_early_stop <= core_early_stop;
+            status_branch <= core_branch;
         end
     end
 
diff -ru a/rtl/dpd_adapter.sv b/rtl/dpd_adapter.sv
--- a/rtl/dpd_adapter.sv
+++ b/rtl/dpd_adapter.sv
@@ -88,6 +88,8 @@
     logic         core_bad_capture;
     logic         core_early_stop;
     logic [4:0]   core_count;
+    logic         status_branch;
+    logic         branch;
 
     apb_regs u_apb (
         .pclk               (pclk),
@@ -110,7 +112,8 @@
         .status_bad_capture (status_bad_capture),
         .status_early_stop  (status_early_stop),
         .status_core_reset  (status_core_reset),
-        .status_count       (status_count)
+        .status_count       (status_count),
+        .status_branch      (status_branch)
     );
 
     cfg_sync u_cfg (
@@ -127,6 +130,7 @@
         .status_early_stop  (status_early_stop),
         .status_core_reset  (status_core_reset),
         .status_count       (status_count),
+        .status_branch      (status_branch),
         .clk                (clk),
         .rst                (rst),
         .start_pulse        (start_pulse),
@@ -138,7 +142,8 @@
         .core_irq           (core_irq),
         .core_bad_capture   (core_bad_capture),
         .core_early_stop    (core_early_stop),
-        .core_count         (core_count)
+        .core_count         (core_count),
+        .core_branch        (branch)
     );
 
     // CAPTURE AND CONVERSION
@@ -367,7 +372,6 @@
     logic        backsub_r_we;
     logic [7:0]  backsub_r_addr;
     logic [63:0] backsub_r_wdata;
-    logic        branch;
     logic        last_accepted;
 
     sequencer #(
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -233,6 +233,7 @@
             r_own_we        <= 1'b0;
             core_early_stop <= 1'b0;
             core_count      <= '0;
+            branch          <= 1'b0;
         end else begin
             issue_start   <= 1'b0;
             select_clear  <= 1'b0;
