--- a/scripts/xcheck_tb.sv
+++ b/scripts/xcheck_tb.sv
@@ -123,6 +123,22 @@
       @(posedge hclk);
   endtask
 
+  // AHB-LITE WRITE
+  task ahb_write(input [11:0] address, input [31:0] data);
+    @(posedge hclk);
+    hsel <= 1'b1;
+    htrans <= 2'd2;
+    haddr <= address;
+    hwrite <= 1'b1;
+    @(posedge hclk);
+    hsel <= 1'b0;
+    htrans <= 2'd0;
+    hwrite <= 1'b0;
+    hwdata <= data;
+    while (hreadyout !== 1'b1)
+      @(posedge hclk);
+  endtask
+
   // SEQUENCE
   integer cycle;
   integer sent;
@@ -158,7 +174,10 @@
     ahb_read(12'h014);
     ahb_read(12'h100);
     ahb_read(12'h800);
-    repeat (20) @(posedge clk_core);
+
+    // CTRL resets with ENABLE 0, so training is started as firmware does
+    ahb_write(12'h004, 32'h7);
+    repeat (40) @(posedge clk_core);
 
     // Traffic: a loop of missing pages, three lines each, with the prefetch port stalling
     // every seventh cycle and some feedback
@@ -184,6 +203,10 @@
     $display("FIGURE xcheck_unknown_samples %0d", unknown);
     if (unknown > 0)
       $error("a control output of tpf_top was unknown");
+    else if (prefetches == 0) begin
+      $display("XCHECK no prefetch came, so the traffic did not reach the replay streams");
+      $error("no prefetch came");
+    end
     else
       $display("XCHECK PASS");
     $finish;
