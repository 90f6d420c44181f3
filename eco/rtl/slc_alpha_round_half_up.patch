Revision B, SLC: the 2-bit alpha of RGB10A2 rounds half up
--- a/rtl/slc/rsv_slc_unorm.sv
+++ b/rtl/slc/rsv_slc_unorm.sv
@@ -1,4 +1,5 @@
-// Averages the UNORM channels of a beat (RGBA8 or RGB10A2) by truncation.
+// Averages the UNORM channels of a beat (RGBA8 or RGB10A2) by truncation,
+// except the 2-bit alpha of RGB10A2, which rounds half up.
 // The beat's eight 32-bit samples are summed per channel in two groups of
 // four, which are the two pixels at four samples and the two halves of one
 // pixel at eight. The group sums are registered, and the word follows one
@@ -57,12 +58,16 @@
   end
 
   // RGB10A2 alpha
+  // Half the sample count is added before the shift, which at four samples
+  // is the sum's bit 1 added to bits 3:2, and at eight the total's bit 2
+  // added to bits 4:3. The sums stay at or below 12 and 24, so neither add
+  // carries out of two bits.
   logic [1:0] alpha [3];
 
   always_comb begin
-    alpha[0] = group_sum_q[0][3][3:2];
-    alpha[1] = group_sum_q[1][3][3:2];
-    alpha[2] = total[3][4:3];
+    alpha[0] = group_sum_q[0][3][3:2] + 2'(group_sum_q[0][3][1]);
+    alpha[1] = group_sum_q[1][3][3:2] + 2'(group_sum_q[1][3][1]);
+    alpha[2] = total[3][4:3] + 2'(total[3][2]);
   end
 
   // pack
