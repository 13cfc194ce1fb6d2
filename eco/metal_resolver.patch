--- build/cgm_eco/src/cgm_resolver.sv
+++ build/cgm_eco/src/cgm_resolver.sv
@@ -139,7 +139,9 @@
     s1_family_load        <= live && sel_type == TYPE_DEL_FAM;
     s1_column_load        <= live && sel_type == TYPE_DEL_COL;
     s1_cell_load          <= live && sel_type == TYPE_DEL_CELL;
-    s1_keep_delete        <= live && !is_put && !major;
+    // A delete marker below its family's TTL threshold masks only expired puts, so a minor compaction drops it
+    // (release 1.3); a marker at the threshold is kept.
+    s1_keep_delete        <= live && !is_put && !major && !expired;
     s1_ts_nonzero         <= sel_ts != '0;
   end
 
