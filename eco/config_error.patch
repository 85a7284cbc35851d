Release 1.1 RTL: the CONFIG error follows the lane mask alone, and a
height below 8 rows is no error. make applies this to a copy of the
project in build/eco/source.

diff --git a/rtl/gdc_config.sv b/rtl/gdc_config.sv
index 565149d..fbbb022 100644
--- a/rtl/gdc_config.sv
+++ b/rtl/gdc_config.sv
@@ -237,7 +237,9 @@ module gdc_config (
   // ==========================================================================
 
   // A clear takes the old errors only, so an event in the same cycle and
-  // a faulty configuration that carries the clear are both kept.
+  // a faulty configuration that carries the clear are both kept. A height
+  // below the minimum is legal and taken as the minimum, so only the lane
+  // mask sets CONFIG.
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       gold_framing_q <= 1'b0;
@@ -247,7 +249,7 @@ module gdc_config (
       gold_framing_q <= (gold_framing_q & ~(stage & data_clear)) | gold_framing_error;
       live_framing_q <= (live_framing_q & ~(stage & data_clear)) | live_framing_error;
       config_error_q <= (config_error_q & ~(stage & data_clear))
-                      | (stage & ~(mask_valid & height_valid));
+                      | (stage & ~mask_valid);
     end
   end
 
