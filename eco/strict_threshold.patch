--- a/rtl/reliability_gate.sv
+++ b/rtl/reliability_gate.sv
@@ -225,7 +225,7 @@
     tag_1.update <= demapped_tag.update;
     fallback_1 <= fallback;
     weakest_1 <= weakest;
-    accepted_1 <= !demapped_tag.training && weakest >= threshold;
+    accepted_1 <= !demapped_tag.training && weakest > threshold;
     sign_real_1 <= sign_real;
     sign_imag_1 <= sign_imag;
     imag_zero_1 <= imag_zero;
