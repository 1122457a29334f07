--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -171,6 +171,7 @@
   logic       decode_commit;
   logic       decode_sram_read;
   logic       decode_staging;
+  logic       staging_valid;
   logic [31:0] decode_read_data;
   logic       executing;
   logic       command_write;
@@ -249,7 +250,11 @@
       if (!descriptor_write_allowed) begin
         decode_error = 1'b1;
       end else if (descriptor_high) begin
-        decode_commit = 1'b1;
+        if (staging_valid) begin
+          decode_commit = 1'b1;
+        end else begin
+          decode_error = 1'b1;
+        end
       end else begin
         decode_staging = executing;
       end
@@ -383,6 +388,17 @@
     end
   end
 
+  // On the free clk, because the layout change takes a spare flop of the core tree
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      staging_valid <= 1'b0;
+    end else if (decode_staging) begin
+      staging_valid <= 1'b1;
+    end else if (sram_write_enable) begin
+      staging_valid <= 1'b0;
+    end
+  end
+
   // ACCESS SEQUENCE
   always_ff @(posedge gated_clk) begin
     if (reset) begin
