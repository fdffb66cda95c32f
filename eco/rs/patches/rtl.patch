diff -ru a/rtl/aoa_jacobi.sv b/rtl/aoa_jacobi.sv
--- a/rtl/aoa_jacobi.sv	2026-12-25 09:58:33.677042691 +0000
+++ b/rtl/aoa_jacobi.sv	2026-12-25 09:58:34.034794818 +0000
@@ -239,8 +239,18 @@
 
   assign sel_index = (asq_sel_slot > 4'd8) ? 4'd8 : asq_sel_slot;
 
+  // A step in flight when the reset comes must not reach the angle unit or the diagonal after it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sel_valid_q <= 1'b0;
+      cmp_valid_q <= 1'b0;
+    end else begin
+      sel_valid_q <= asq_sel;
+      cmp_valid_q <= sel_valid_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    sel_valid_q <= asq_sel;
     sel_pass2_q <= asq_sel_pass2;
     sel_slot_q  <= asq_sel_slot;
     sel_top_q   <= dtop[sel_index];
@@ -253,7 +263,6 @@
     logic signed [24:0] d_down;
     d_up          = 25'(sel_bot_q) - 25'(sel_top_q);
     d_down        = 25'(sel_top_q) - 25'(sel_bot_q);
-    cmp_valid_q  <= sel_valid_q;
     cmp_pass2_q  <= sel_pass2_q;
     cmp_slot_q   <= sel_slot_q;
     cmp_sign_q   <= !d_up[24];
