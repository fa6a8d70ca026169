--- a/rtl/slice/cfe_sig_lanes.sv
+++ b/rtl/slice/cfe_sig_lanes.sv
@@ -296,7 +296,8 @@
     for (int j = 0; j < LANES; j++) begin
       logic [30:0] product;
       product = {10'b0, product_part[j][0]} + {5'b0, product_part[j][1], 5'b0} + {product_part[j][2], 10'b0};
-      if (product > 31'd16384) begin
+      // a seed also needs positive energy; a negative cell above four times noise grows
+      if (product > 31'd16384 && !product_energy[j][15]) begin
         class_code[j] <= 2'd3;
       end else if (product > 31'd8192) begin
         class_code[j] <= 2'd2;
