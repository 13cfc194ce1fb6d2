--- rtl/cgm_resolver.sv
+++ rtl/cgm_resolver.sv
@@ -166,6 +166,14 @@
 
   assign put_kept = s1_put_live && !family_cover && !column_cover && !cell_cover && !version_full;
 
+  // A delete marker that the row's state already covers is dropped in a minor compaction, as a put that it
+  // covers would be. The state loads below still take it, so later entries see the same state.
+  logic delete_covered;
+
+  assign delete_covered = (s1_family_load && family_cover)
+                       || (s1_column_load && (family_cover || column_cover))
+                       || (s1_cell_load && (family_cover || column_cover || cell_cover));
+
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       family_set <= 1'b0;
@@ -275,7 +283,7 @@
     s2_key   <= s1_key;
     s2_first <= s1_first;
     s2_last  <= s1_last;
-    s2_kept  <= put_kept || s1_keep_delete;
+    s2_kept  <= put_kept || (s1_keep_delete && !delete_covered);
   end
 
   // STAGE 3: BEAT DECISION
