--- build/cgm_eco/src/cgm_ref_model.sv
+++ build/cgm_eco/src/cgm_ref_model.sv
@@ -220,13 +220,17 @@
         bit    keep;
         bit    last;
         bit    covered;
+        bit    expired;
         desc_t current;
         current = items[i];
         last = (i == items.size() - 1);
         keep = 0;
 
+        // A delete marker below a non-zero threshold masks only expired puts, so a minor compaction drops it and
+        // still updates the state (release 1.3). The row-delete marker counts too; one at the threshold is kept.
+        expired = limit != 0 && ts_of(current) < limit;
         if (is_marker[i]) begin
-          keep = 1;
+          keep = !expired;
           df_ts = rowdel;
         end
         else if (previous_valid && column_of(current) == column_of(previous) && ts_of(current) == ts_of(previous) &&
@@ -250,18 +254,18 @@
           case (type_of(current))
             TYPE_DEL_FAM: begin
               if (ts_of(current) > df_ts) df_ts = ts_of(current);
-              keep = !major && !covered;
+              keep = !major && !covered && !expired;
             end
             TYPE_DEL_COL: begin
               if (dc_ts != 0 && ts_of(current) <= dc_ts) covered = 1;
               if (ts_of(current) > dc_ts) dc_ts = ts_of(current);
-              keep = !major && !covered;
+              keep = !major && !covered && !expired;
             end
             TYPE_DEL_CELL: begin
               if (dc_ts != 0 && ts_of(current) <= dc_ts) covered = 1;
               if (dcell_ts != 0 && ts_of(current) == dcell_ts) covered = 1;
               dcell_ts = ts_of(current);
-              keep = !major && !covered;
+              keep = !major && !covered && !expired;
             end
             default: begin
               keep = 1;
