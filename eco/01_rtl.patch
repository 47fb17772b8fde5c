--- a/rtl/tpf_ahb_regs.v
+++ b/rtl/tpf_ahb_regs.v
@@ -162,7 +162,7 @@
 
   always @(posedge hclk) begin
     if (!rst_n) begin
-      ctrl_q <= 3'b111;
+      ctrl_q <= 3'b110;
       mask_lo_q <= 32'hFFFFFFFF;
       mask_hi_q <= 32'hFFFFFFFF;
       budget_q <= 4'd4;
