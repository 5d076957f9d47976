diff --git a/scripts/xcheck.sv b/scripts/xcheck.sv
index f3372e7..9009979 100644
--- a/scripts/xcheck.sv
+++ b/scripts/xcheck.sv
@@ -7,6 +7,7 @@ module xcheck_tb;
     localparam logic [7:0] ADDR_SIZE = 8'h01;
     localparam logic [7:0] ADDR_COMMIT = 8'h20;
     localparam logic [7:0] ADDR_STATUS = 8'h21;
+    localparam logic [7:0] ADDR_FSAD = 8'h22;
 
     // 128 x 64: four tiles a row, two tile rows, five strips a row
     localparam logic [31:0] SIZE_128X64 = (32'd4 << 5) | (32'd4 << 20);
@@ -96,6 +97,7 @@ module xcheck_tb;
     bit checking = 1'b0;
     int samples = 0;
     int unknown = 0;
+    int fsad_wrong = 0;
     int unknown_by_output [string];
     bit failed;
 
@@ -195,6 +197,17 @@ module xcheck_tb;
         end
     endtask
 
+    // FSAD is known from its reset on, and reads 0 until a frame is reported
+    task automatic read_fsad(input bit after_reset);
+        reg_access(1'b0, ADDR_FSAD, 32'd0);
+        if ($isunknown(reg_rdata)) begin
+            note_unknown("reg_rdata (FSAD)", "cfg_clk");
+        end else if (after_reset && reg_rdata !== 32'd0) begin
+            $error("xcheck: FSAD reads 0x%08h after reset, expected 0", reg_rdata);
+            fsad_wrong++;
+        end
+    endtask
+
     task automatic clk_cycles(input int count);
         repeat (count) @(posedge clk);
     endtask
@@ -212,6 +225,7 @@ module xcheck_tb;
         cfg_rst_n = 1'b1;
 
         // settings, commit, then both streams
+        read_fsad(1'b1);
         reg_access(1'b1, ADDR_SIZE, SIZE_128X64);
         reg_access(1'b1, ADDR_COMMIT, 32'd1);
         streams_on = 1'b1;
@@ -233,14 +247,16 @@ module xcheck_tb;
         #2.2;
         cfg_rst_n = 1'b1;
         reg_access(1'b0, ADDR_STATUS, 32'd0);
+        read_fsad(1'b1);
         clk_cycles(AFTER_CFG_RESET);
+        read_fsad(1'b0);
 
         $display("xcheck: %0d ISP beats and %0d reference beats taken, %0d output beats sent", isp_taken, ref_taken, out_sent);
         $display("xcheck: %0d samples of the control outputs, %0d unknown", samples, unknown);
         foreach (unknown_by_output[name]) $display("xcheck: %s unknown in %0d samples", name, unknown_by_output[name]);
         if (isp_taken == 0 || ref_taken == 0 || out_sent == 0) $error("xcheck: a stream moved no traffic");
         if (unknown != 0) $error("xcheck: control outputs unknown after reset");
-        failed = unknown != 0 || isp_taken == 0 || ref_taken == 0 || out_sent == 0;
+        failed = unknown != 0 || fsad_wrong != 0 || isp_taken == 0 || ref_taken == 0 || out_sent == 0;
         $display("xcheck: %0d passed, %0d failed", !failed, failed);
         $finish;
     end
