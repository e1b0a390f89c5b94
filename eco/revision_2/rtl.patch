--- a/rtl/nle_config.sv
+++ b/rtl/nle_config.sv
@@ -66,7 +66,9 @@
     .access_read_data   (access_read_data)
   );
 
-  nle_revision u_revision (
+  nle_revision #(
+    .REVISION (8'h02)
+  ) u_revision (
     .revision (revision)
   );
 
--- a/rtl/nle_slice_output.sv
+++ b/rtl/nle_slice_output.sv
@@ -27,6 +27,7 @@
 
   localparam logic signed [DIFFERENCE_W-1:0] SAMPLE_MAX = DIFFERENCE_W'(2**(SAMPLE_W-1) - 1);
   localparam logic signed [DIFFERENCE_W-1:0] SAMPLE_MIN = DIFFERENCE_W'(-(2**(SAMPLE_W-1)));
+  localparam logic signed [SAMPLE_W-1:0]     OUTPUT_MIN = SAMPLE_W'(-(2**(SAMPLE_W-1) - 1));
   localparam logic signed [SAMPLE_W:0]       ERROR_MAX  = (SAMPLE_W+1)'(2**(ERROR_W-1) - 1);
   localparam logic signed [SAMPLE_W:0]       ERROR_MIN  = (SAMPLE_W+1)'(-(2**(ERROR_W-1)));
 
@@ -99,6 +100,7 @@
     logic signed [SAMPLE_W-1:0]     sample_part;
     logic signed [DIFFERENCE_W-1:0] difference;
     logic signed [SAMPLE_W-1:0]     corrected;
+    logic signed [SAMPLE_W-1:0]     clipped;
     logic signed [SAMPLE_W:0]       deviation;
     logic signed [ERROR_W-1:0]      error;
 
@@ -129,8 +131,12 @@
       end
     end
 
+    // The second-pass decoder takes no -128, so the sample that leaves is
+    // clipped to -127. The error keeps the sample before the clip.
+    assign clipped = corrected == SAMPLE_MIN[SAMPLE_W-1:0] ? OUTPUT_MIN : corrected;
+
     always_ff @(posedge clk) begin
-      eq_data[component*SAMPLE_W +: SAMPLE_W] <= corrected;
+      eq_data[component*SAMPLE_W +: SAMPLE_W] <= clipped;
       err_data[component*ERROR_W +: ERROR_W]  <= error;
     end
   end
