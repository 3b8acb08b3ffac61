--- a/rtl/ddrs.sv
+++ b/rtl/ddrs.sv
@@ -211,9 +211,11 @@
     .out_q     (out_q)
   );
 
-  // output registers
+  // The stream valid drops at the first edge that samples rst_n low and
+  // stays low while the port register and the synthesis bank's reset still
+  // act, because out_valid can carry a stale sample for two more cycles.
   always_ff @(posedge clk) begin
-    m_axis_tvalid <= out_valid;
+    m_axis_tvalid <= out_valid & rst_n & rst_n_q & !synthesis_rst;
     m_axis_tdata <= {out_q, out_i};
   end
 
