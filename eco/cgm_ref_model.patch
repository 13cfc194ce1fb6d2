--- tb/cgm_ref_model.sv
+++ tb/cgm_ref_model.sv
@@ -219,6 +219,7 @@
       for (int i = 0; i < items.size(); i++) begin
         bit    keep;
         bit    last;
+        bit    covered;
         desc_t current;
         current = items[i];
         last = (i == items.size() - 1);
@@ -242,18 +243,25 @@
             dcell_ts = '0;
             versions = 0;
           end
+          // A delete marker that the state before it already covers is dropped in a minor compaction, as a put
+          // that it covers would be, and still updates the state (release 1.2). The row delete counts only
+          // through the marker that set df_ts, so a delete family equal to a redundant marker is kept.
+          covered = df_ts != 0 && ts_of(current) <= df_ts;
           case (type_of(current))
             TYPE_DEL_FAM: begin
               if (ts_of(current) > df_ts) df_ts = ts_of(current);
-              keep = !major;
+              keep = !major && !covered;
             end
             TYPE_DEL_COL: begin
+              if (dc_ts != 0 && ts_of(current) <= dc_ts) covered = 1;
               if (ts_of(current) > dc_ts) dc_ts = ts_of(current);
-              keep = !major;
+              keep = !major && !covered;
             end
             TYPE_DEL_CELL: begin
+              if (dc_ts != 0 && ts_of(current) <= dc_ts) covered = 1;
+              if (dcell_ts != 0 && ts_of(current) == dcell_ts) covered = 1;
               dcell_ts = ts_of(current);
-              keep = !major;
+              keep = !major && !covered;
             end
             default: begin
               keep = 1;
