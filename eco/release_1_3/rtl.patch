diff -ru a/rtl/pid_bridge_core.sv b/rtl/pid_bridge_core.sv
--- a/rtl/pid_bridge_core.sv
+++ b/rtl/pid_bridge_core.sv
@@ -24,7 +24,8 @@
   input  logic             idle,
   input  logic             mbist_busy,
   input  logic             enable,
-  input  logic             ensemble_error_set
+  input  logic             ensemble_error_set,
+  input  logic             result_stall
 );
 
   typedef enum logic [2:0] {
@@ -52,6 +53,7 @@
   logic [31:0] rdata_q;
   logic        error_q;
   logic        ensemble_error_q;
+  logic        result_stall_q;
 
   logic        region_slice;
   logic        region_broadcast;
@@ -103,7 +105,7 @@
           error_q <= 1'b0;
           state_q <= STATE_RESPOND;
           if (core_status_q) begin
-            rdata_q <= {28'b0, enable, mbist_busy, ensemble_error_q, idle};
+            rdata_q <= {27'b0, result_stall_q, enable, mbist_busy, ensemble_error_q, idle};
           end else if (target == 4'b0000 || (restricted && !idle)) begin
             error_q <= 1'b1;
           end else begin
@@ -181,6 +183,21 @@
       end
     end
   end
+
+  // hold a result stall until a one is written
+  // The stall is counted only while enabled, so the skids' reset state and MBIST never set it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_stall_q <= 1'b0;
+    end else begin
+      if (state_q == STATE_DECODE && core_status_q && write_q && cfg_wdata_q[4]) begin
+        result_stall_q <= 1'b0;
+      end
+      if (enable && result_stall) begin
+        result_stall_q <= 1'b1;
+      end
+    end
+  end
 
   assign acknowledge = acknowledge_q;
   assign response_rdata = rdata_q;
diff -ru a/rtl/pid_idcode_fields.sv b/rtl/pid_idcode_fields.sv
--- a/rtl/pid_idcode_fields.sv
+++ b/rtl/pid_idcode_fields.sv
@@ -7,7 +7,7 @@
 
   // Synthesis keeps this module and gives each bit its own tie cell, which layout pairs with a tie
   // cell of the other value. A new value is then a metal edit, so change these only with the layout.
-  assign version = 4'h1;
+  assign version = 4'h2;
   assign manufacturer = 11'h000;
 
 endmodule
diff -ru a/rtl/pid_top.sv b/rtl/pid_top.sv
--- a/rtl/pid_top.sv
+++ b/rtl/pid_top.sv
@@ -69,6 +69,7 @@
   // slice results
   logic [3:0]       res_valid;
   logic [3:0]       res_ready;
+  logic             result_stall;
   logic [3:0][31:0] res_power;
   logic [3:0][7:0]  res_velocity;
   logic [3:0][3:0]  res_cutoff;
@@ -667,9 +668,13 @@
     .idle               (idle),
     .mbist_busy         (mbist_busy),
     .enable             (core_enable),
-    .ensemble_error_set (ensemble_error)
+    .ensemble_error_set (ensemble_error),
+    .result_stall       (result_stall)
   );
 
+  // some skid buffer holds its slice
+  assign result_stall = !(&res_ready);
+
   assign unused_top = &{1'b0, s_apb_paddr[1:0], scan_in[9:8], march_busy};
 
 endmodule
