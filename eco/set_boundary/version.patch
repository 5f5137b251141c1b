--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -321,7 +321,7 @@
       6'h19: csr_rdata[15:0] = skipped_frames_q;
       6'h1A: csr_rdata[15:0] = broken_sets_q;
       6'h1B: csr_rdata = fire_latency;
-      6'h3F: csr_rdata = {16'hACA5, 8'(TAPS), 8'h02};
+      6'h3F: csr_rdata = {16'hACA5, 8'(TAPS), 8'h03};
       default: ;
     endcase
   end
