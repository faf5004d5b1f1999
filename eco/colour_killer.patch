--- a/rtl/scr_lane_output.sv
+++ b/rtl/scr_lane_output.sv
@@ -30,9 +30,13 @@
     end
   end
 
+  // Clear C on a video beat without burst lock
+  logic kill;
+  assign kill = ~in_data[31] & ~in_data[24];
+
   // Beat
   always_ff @(posedge clk) begin
-    m_tdata <= in_data;
+    m_tdata <= {in_data[31:22], in_data[21:11] & {11{~kill}}, in_data[10:0]};
   end
 
 endmodule
