--- a/rtl/acq_sram_256x32.sv
+++ b/rtl/acq_sram_256x32.sv
@@ -22,7 +22,7 @@
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
     .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (1'b0),
+    .A_BIST_CLK  (clk),
     .A_BIST_EN   (1'b0),
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
--- a/rtl/acq_sram_256x48.sv
+++ b/rtl/acq_sram_256x48.sv
@@ -22,7 +22,7 @@
     .A_DLY       (1'b1),
     .A_DOUT      (read_data),
     .A_BM        ({48{1'b1}}),
-    .A_BIST_CLK  (1'b0),
+    .A_BIST_CLK  (clk),
     .A_BIST_EN   (1'b0),
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
