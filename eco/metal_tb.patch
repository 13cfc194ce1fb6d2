--- build/cgm_eco/src/cgm_tb.sv
+++ build/cgm_eco/src/cgm_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [7:0] REG_STATUS    = 8'h02;
   localparam logic [7:0] REG_SNAPSHOT  = 8'h03;
   localparam logic [7:0] REG_CTIME     = 8'h04;
+  localparam logic [7:0] REG_REVISION  = 8'h07;
   localparam logic [7:0] REG_TTL       = 8'h08;
   localparam logic [7:0] REG_ROWS      = 8'h20;
   localparam logic [7:0] REG_CELLS_IN  = 8'h22;
@@ -29,6 +30,7 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
   localparam logic [31:0] IDCODE         = 32'h1C6A_0001;
+  localparam logic [15:0] REVISION       = 16'h0103;
 
   // CLOCKS AND RESETS
   real  core_period_ns;
@@ -141,6 +143,7 @@
   int    mask_checks;      // masked-set comparisons, rows and families compared, and those that differ
   int    mask_rows;
   int    mask_failures;
+  int    mask_limited;     // rows and families compared at and above a non-zero threshold
 
   function automatic void fail(string text);
     errors++;
@@ -151,8 +154,8 @@
 
   task automatic finish_run();
     mask_check();
-    $display("masked sets: %0d rows and families with delete markers compared in %0d checks, %0d differ", mask_rows,
-             mask_checks, mask_failures);
+    $display("masked sets: %0d rows and families with delete markers compared in %0d checks, %0d with a threshold,",
+             mask_rows, mask_checks, mask_limited, " %0d differ", mask_failures);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -368,13 +371,21 @@
   // pairs that release 1.1's would: those of the row delete and of every delete marker of the job's input, since
   // duplicates and redundant row-delete markers mask nothing more. The sets are taken from the port beats alone,
   // not from the reference model, and compared as sets of pairs. Timestamps start at 1, because 0 means none.
+  // Release 1.3 also drops a marker below its family's non-zero TTL threshold, which masks only expired puts, so
+  // the sets are compared at and above the threshold, and no kept marker may lie below it.
   class cgm_mask;
     logic [47:0] family_ts;
     logic [47:0] column_ts [logic [31:0]];
     bit          cell_at [logic [79:0]];    // {column, timestamp}
+    logic [47:0] limit;                     // the family's threshold in the job, 0 for none
+    logic [47:0] lowest;                    // lowest timestamp of any marker added
+    bit          any;
 
-    function new();
+    function new(logic [47:0] limit = '0);
       family_ts = '0;
+      this.limit = limit;
+      lowest = '0;
+      any = 0;
     endfunction
 
     function void add(desc_t desc);
@@ -382,6 +393,8 @@
       logic [47:0] ts;
       column = column_of(desc);
       ts = ts_of(desc);
+      if (type_of(desc) != TYPE_PUT && (!any || ts < lowest)) lowest = ts;
+      if (type_of(desc) != TYPE_PUT) any = 1;
       case (type_of(desc))
         TYPE_DEL_FAM:  if (ts > family_ts) family_ts = ts;
         TYPE_DEL_COL:  if (!column_ts.exists(column) || ts > column_ts[column]) column_ts[column] = ts;
@@ -390,21 +403,28 @@
       endcase
     endfunction
 
-    // One text for each set: the family's bound, then each column that masks more than it, as the end of its
-    // unbroken run of timestamps from 1 and each masked timestamp past a gap
-    function string text();
+    // One text for each set at and above a threshold: the family's bound, then each column that masks more than
+    // it, as the end of its unbroken run of timestamps from the threshold (1 without one) and each masked timestamp
+    // past a gap. A bound of the threshold less one masks nothing.
+    function string text(logic [47:0] from);
       bit          columns [logic [31:0]];
       logic [31:0] column;
       logic [79:0] key;
+      logic [47:0] floor;
+      logic [47:0] family_bound;
       string       result;
+      floor = from == 0 ? 48'd0 : from - 48'd1;
+      family_bound = family_ts > floor ? family_ts : floor;
       foreach (column_ts[c]) columns[c] = 1'b1;
       foreach (cell_at[k]) columns[k[79:48]] = 1'b1;
-      result = $sformatf("all columns to %0d", family_ts);
+      result = from == 0 ? "" : $sformatf("from %0d, ", from);
+      if (family_bound == floor && from != 0) result = {result, "no column"};
+      else result = {result, $sformatf("all columns to %0d", family_bound)};
       if (columns.first(column)) begin
         do begin
           logic [47:0] bound;
           string       above;
-          bound = family_ts;
+          bound = family_bound;
           if (column_ts.exists(column) && column_ts[column] > bound) bound = column_ts[column];
           above = "";
           if (cell_at.first(key)) begin
@@ -415,10 +435,10 @@
               end
             end while (cell_at.next(key));
           end
-          if (bound != family_ts || above != "") begin
+          if (bound != family_bound || above != "") begin
             result = {result, $sformatf(", column %0h", column)};
-            if (bound != 0) result = {result, $sformatf(" to %0d", bound)};
-            if (above != "") result = {result, bound != 0 ? " and at" : " at", above};
+            if (bound != floor) result = {result, $sformatf(" to %0d", bound)};
+            if (above != "") result = {result, bound != floor ? " and at" : " at", above};
           end
         end while (columns.next(column));
       end
@@ -426,7 +446,8 @@
     endfunction
   endclass
 
-  cgm_mask mask_want [logic [49:0]];     // {family, row key}: release 1.1's masked set from the job's input
+  cgm_mask mask_want [logic [49:0]];     // {family, row key}: release 1.1's masked set from the job's input, with
+                                         // the family's threshold in a minor compaction
   cgm_mask mask_seen [logic [49:0]];     // from the kept delete markers at the ports
   bit      mask_ready;                   // the job's beats were waited for, so the sets are compared once it ends
   string   mask_what;
@@ -446,7 +467,7 @@
   endfunction
 
   // Every run's rows as the row merge takes them: rows of one key merge, and their row deletes give the marker.
-  // A major compaction keeps no marker.
+  // A major compaction keeps no marker, so its rows are compared with no threshold and must show none.
   function automatic void mask_expect_job(cgm_job job);
     if (job.major) return;
     for (int r = 0; r < 8; r++) begin
@@ -459,12 +480,12 @@
           logic [49:0] at;
           at = {2'(f), row.key};
           if (row.rowdel != 0) begin
-            if (!mask_want.exists(at)) mask_want[at] = new();
+            if (!mask_want.exists(at)) mask_want[at] = new(job.threshold(f));
             mask_want[at].add(marker_desc(row.rowdel));
           end
           for (int k = 0; k < row.count(f); k++) begin
             if (type_of(row.cells[f][k]) == TYPE_PUT) continue;
-            if (!mask_want.exists(at)) mask_want[at] = new();
+            if (!mask_want.exists(at)) mask_want[at] = new(job.threshold(f));
             mask_want[at].add(row.cells[f][k]);
           end
         end
@@ -474,7 +495,8 @@
 
   // Compares every row and family with a masked pair on either side, then starts afresh for the next job. It runs
   // when the job is known to have ended (DONE, the next job's expectation, a core reset or the end of the run) and
-  // not when the expected beats are in, because a wrong design may still be sending.
+  // not when the expected beats are in, because a wrong design may still be sending. A row that only the ports
+  // show is compared with no threshold.
   function automatic void mask_check();
     logic [49:0] at;
     if (!mask_ready) return;
@@ -484,12 +506,15 @@
     mask_checks++;
     if (mask_want.first(at)) begin
       do begin
-        string want_text;
-        string seen_text;
+        string       want_text;
+        string       seen_text;
+        logic [47:0] limit;
         if (!mask_seen.exists(at)) mask_seen[at] = new();
-        want_text = mask_want[at].text();
-        seen_text = mask_seen[at].text();
+        limit = mask_want[at].limit;
+        want_text = mask_want[at].text(limit);
+        seen_text = mask_seen[at].text(limit);
         mask_rows++;
+        if (limit != 0) mask_limited++;
         if (seen_text != want_text) begin
           errors++;
           mask_failures++;
@@ -498,6 +523,14 @@
                      $realtime, mask_what, at[49:48], at[47:0], seen_text, want_text);
           end
         end
+        if (limit != 0 && mask_seen[at].any && mask_seen[at].lowest < limit) begin
+          errors++;
+          mask_failures++;
+          if (mask_failures <= 20) begin
+            $display("MASKED SET %0.3f ns: %s: fam%0d row %h: a kept delete marker at %0d is below the threshold %0d",
+                     $realtime, mask_what, at[49:48], at[47:0], mask_seen[at].lowest, limit);
+          end
+        end
       end while (mask_want.next(at));
     end
     mask_discard();
@@ -2637,6 +2670,245 @@
       return job;
     endfunction
 
+    // EXPIRED DELETE MARKERS
+    // In a minor compaction a delete marker below its family's non-zero threshold is dropped, the row-delete marker
+    // included, and still updates the state; a marker at the threshold is kept. Each family has a threshold of its
+    // own (700, 450, 900 and 140), so that each family's term shows. With thresholds off, the same rows run with
+    // TTL 0 in families 0 and 2 and a TTL above the compaction time in families 1 and 3, and nothing is dropped by
+    // this rule.
+    function automatic cgm_job expired_job(bit major, bit thresholds_on, logic [47:0] key_base);
+      cgm_job job;
+      cgm_row row;
+      cgm_row row_other;
+      int     pivot [FAMILIES];
+      job = new();
+      job.major = major;
+      job.ctime = 48'd1000;
+      pivot = '{700, 450, 900, 140};
+      if (thresholds_on) begin
+        for (int f = 0; f < FAMILIES; f++) job.ttl[f] = 48'(1000 - pivot[f]);
+      end
+      else begin
+        job.ttl[1] = 48'd1001;
+        job.ttl[3] = 48'hFFFF_FFFF_FFFF;
+      end
+
+      // every marker type below, at and above the threshold, in columns of their own, and puts at and below it
+      row = directed_row(key_base + 1, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 1, pivot[f] - 1, TYPE_DEL_COL, 'h100 + 16*f);
+        put(row, f, 2, pivot[f], TYPE_DEL_COL, 'h101 + 16*f);
+        put(row, f, 3, pivot[f] + 1, TYPE_DEL_COL, 'h102 + 16*f);
+        put(row, f, 4, pivot[f] - 1, TYPE_DEL_CELL, 'h103 + 16*f);
+        put(row, f, 5, pivot[f], TYPE_DEL_CELL, 'h104 + 16*f);
+        put(row, f, 6, pivot[f] + 1, TYPE_DEL_CELL, 'h105 + 16*f);
+        put(row, f, 7, pivot[f], TYPE_PUT, 'h106 + 16*f);
+        put(row, f, 8, pivot[f] - 1, TYPE_PUT, 'h107 + 16*f);
+      end
+      job.add_row(0, row);
+
+      // a delete family below the threshold, a delete column that it covers and that is expired as well, a kept
+      // put, and an expired delete cell as the row's last entry after a sent beat
+      row = directed_row(key_base + 2, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 0, pivot[f] - 1, TYPE_DEL_FAM, 'h200 + 16*f);
+        put(row, f, 1, pivot[f] - 1, TYPE_DEL_COL, 'h201 + 16*f);
+        put(row, f, 2, pivot[f] + 3, TYPE_PUT, 'h202 + 16*f);
+        put(row, f, 3, pivot[f] - 5, TYPE_DEL_CELL, 'h203 + 16*f);
+      end
+      job.add_row(1, row);
+
+      // a delete family at the threshold, a delete column at it that the family covers, a delete cell above it
+      // and the put that the delete cell masks as the last entry
+      row = directed_row(key_base + 3, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 0, pivot[f], TYPE_DEL_FAM, 'h300 + 16*f);
+        put(row, f, 1, pivot[f], TYPE_DEL_COL, 'h301 + 16*f);
+        put(row, f, 2, pivot[f] + 1, TYPE_DEL_CELL, 'h302 + 16*f);
+        put(row, f, 2, pivot[f] + 1, TYPE_PUT, 'h303 + 16*f);
+      end
+      job.add_row(0, row);
+
+      // a delete family above the threshold from run 0 and one below it from run 1, covered and expired; a delete
+      // column above the threshold and a delete cell that it covers
+      row = directed_row(key_base + 4, 0);
+      row_other = directed_row(key_base + 4, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 0, pivot[f] + 1, TYPE_DEL_FAM, 'h400 + 16*f);
+        put(row_other, f, 0, pivot[f] - 1, TYPE_DEL_FAM, 'h401 + 16*f);
+        put(row_other, f, 1, pivot[f] + 2, TYPE_DEL_COL, 'h402 + 16*f);
+        put(row, f, 1, pivot[f] + 2, TYPE_DEL_CELL, 'h403 + 16*f);
+        put(row, f, 1, pivot[f] + 3, TYPE_PUT, 'h404 + 16*f);
+      end
+      job.add_row(0, row);
+      job.add_row(1, row_other);
+
+      // a kept put, then an expired delete cell of the same column as the last entry
+      row = directed_row(key_base + 5, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 1, pivot[f] + 7, TYPE_PUT, 'h500 + 16*f);
+        put(row, f, 1, pivot[f] - 2, TYPE_DEL_CELL, 'h501 + 16*f);
+      end
+      job.add_row(2, row);
+
+      // only expired markers: the family sends nothing
+      row = directed_row(key_base + 6, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 1, pivot[f] - 1, TYPE_DEL_COL, 'h600 + 16*f);
+        put(row, f, 2, pivot[f] - 2, TYPE_DEL_CELL, 'h601 + 16*f);
+        if (f == 3) put(row, f, 0, pivot[f] - 100, TYPE_DEL_FAM, 'h602 + 16*f);
+      end
+      job.add_row(0, row);
+
+      // copies in two runs of an expired delete cell and of a delete column at the threshold
+      row = directed_row(key_base + 7, 0);
+      row_other = directed_row(key_base + 7, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 1, pivot[f] - 1, TYPE_DEL_CELL, 'h700 + 16*f);
+        put(row_other, f, 1, pivot[f] - 1, TYPE_DEL_CELL, 'h701 + 16*f);
+        put(row, f, 2, pivot[f], TYPE_DEL_COL, 'h702 + 16*f);
+        put(row_other, f, 2, pivot[f], TYPE_DEL_COL, 'h703 + 16*f);
+        put(row_other, f, 2, pivot[f] + 9, TYPE_PUT, 'h704 + 16*f);
+      end
+      job.add_row(1, row);
+      job.add_row(2, row_other);
+
+      // a delete cell above the threshold, a put between, and an expired delete cell of the same column last
+      row = directed_row(key_base + 8, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 1, pivot[f] + 4, TYPE_DEL_CELL, 'h800 + 16*f);
+        put(row, f, 1, pivot[f], TYPE_PUT, 'h801 + 16*f);
+        put(row, f, 1, pivot[f] - 1, TYPE_DEL_CELL, 'h802 + 16*f);
+      end
+      job.add_row(0, row);
+
+      // markers of the reserved timestamp 0 lie below every non-zero threshold
+      row = directed_row(key_base + 9, 0);
+      for (int f = 0; f < FAMILIES; f++) begin
+        put(row, f, 0, 0, TYPE_DEL_FAM, 'h900 + 16*f);
+        put(row, f, 1, 0, TYPE_DEL_COL, 'h901 + 16*f);
+        put(row, f, 2, 0, TYPE_DEL_CELL, 'h902 + 16*f);
+        put(row, f, 3, pivot[f], TYPE_PUT, 'h903 + 16*f);
+      end
+      job.add_row(1, row);
+
+      // row deletes against the four thresholds. 600: the marker is expired in families 0 and 2 and kept in 1
+      // and 3; family 0 also holds a delete family below the row delete (covered and expired) and a put above
+      // the row delete and below the threshold, family 2 nothing else
+      row = directed_row(key_base + 10, 600);
+      put(row, 0, 0, 550, TYPE_DEL_FAM, 'hA00);
+      put(row, 0, 1, 750, TYPE_PUT, 'hA01);
+      put(row, 0, 1, 650, TYPE_PUT, 'hA02);
+      put(row, 1, 0, 550, TYPE_DEL_FAM, 'hA10);
+      put(row, 1, 1, 650, TYPE_PUT, 'hA11);
+      put(row, 1, 1, 580, TYPE_PUT, 'hA12);
+      job.add_row(0, row);
+
+      // 700, at family 0's threshold: kept there with the covered delete column below it; redundant in families
+      // 1 to 3, beside a delete family above, above and equal to it
+      row = directed_row(key_base + 11, 100);
+      row_other = directed_row(key_base + 11, 700);
+      put(row_other, 0, 1, 699, TYPE_DEL_COL, 'hB00);
+      put(row_other, 0, 2, 701, TYPE_PUT, 'hB01);
+      put(row, 1, 0, 800, TYPE_DEL_FAM, 'hB10);
+      put(row, 2, 0, 950, TYPE_DEL_FAM, 'hB20);
+      put(row, 3, 0, 700, TYPE_DEL_FAM, 'hB30);
+      put(row, 3, 1, 701, TYPE_PUT, 'hB31);
+      job.add_row(1, row);
+      job.add_row(2, row_other);
+
+      // 899, one below family 2's threshold: a kept put, then a delete cell that the marker covers, last
+      row = directed_row(key_base + 12, 899);
+      put(row, 2, 1, 905, TYPE_PUT, 'hC20);
+      put(row, 2, 2, 899, TYPE_DEL_CELL, 'hC21);
+      put(row, 0, 1, 900, TYPE_PUT, 'hC00);
+      job.add_row(2, row);
+
+      // 139, one below family 3's threshold and redundant there by a delete family at it, which is expired too;
+      // redundant in families 0 and 1 by delete families below and above their thresholds
+      row = directed_row(key_base + 13, 139);
+      put(row, 3, 0, 139, TYPE_DEL_FAM, 'hD30);
+      put(row, 3, 1, 141, TYPE_PUT, 'hD31);
+      put(row, 0, 0, 139, TYPE_DEL_FAM, 'hD00);
+      put(row, 1, 0, 500, TYPE_DEL_FAM, 'hD10);
+      put(row, 1, 1, 400, TYPE_DEL_COL, 'hD11);
+      job.add_row(0, row);
+
+      // 900 and 450, at the thresholds of families 2 and 1, in rows of the marker alone
+      row = directed_row(key_base + 14, 900);
+      job.add_row(1, row);
+      row = directed_row(key_base + 15, 450);
+      put(row, 1, 1, 451, TYPE_PUT, 'hF10);
+      job.add_row(2, row);
+
+      // 140, at family 3's threshold, and 140 less one in the other run, which the newest row delete replaces
+      row = directed_row(key_base + 16, 140);
+      row_other = directed_row(key_base + 16, 139);
+      put(row_other, 3, 1, 140, TYPE_PUT, 'h1030);
+      put(row_other, 3, 2, 141, TYPE_PUT, 'h1031);
+      job.add_row(0, row);
+      job.add_row(1, row_other);
+      return job;
+    endfunction
+
+    // Rows of delete markers and puts near a non-zero threshold in every family. In a wide job the compaction
+    // time, the thresholds and the distances to them spread over every byte of the timestamp.
+    function automatic logic [47:0] near_limit(logic [47:0] limit, bit wide);
+      int          pick;
+      logic [47:0] step;
+      pick = random_below(wide ? 9 : 4);
+      if (pick < 3) step = 48'(pick);
+      else if (pick == 3) step = 48'(random_range(3, 40));
+      else step = 48'h1 << (8 * (pick - 3));
+      if (step >= limit || random_below(2) == 0) return limit + step;
+      return limit - step;
+    endfunction
+
+    function automatic cgm_job threshold_job(int keys, int runs, logic [47:0] key_base, bit wide);
+      cgm_job      job;
+      logic [47:0] key;
+      logic [47:0] limit [FAMILIES];
+      job = new();
+      job.major = 0;
+      job.ctime = wide ? (random48() | 48'h8000_0000_0000) : 48'd1000;
+      for (int f = 0; f < FAMILIES; f++) begin
+        job.ttl[f] = wide ? ((random48() >> 1) | 48'h1) : 48'(random_range(300, 990));
+        limit[f] = job.ctime - job.ttl[f];
+        job.max_versions[f] = random_below(3) == 0 ? 16'(random_range(1, 3)) : 16'd0;
+      end
+      for (int r = 0; r < runs; r++) job.run_enable[r] = 1'b1;
+      key = key_base;
+      for (int k = 0; k < keys; k++) begin
+        int members;
+        bit chosen [8];
+        key += random_range(1, 2);
+        members = random_range(1, runs < 3 ? runs : 3);
+        for (int r = 0; r < 8; r++) chosen[r] = 0;
+        for (int m = 0; m < members; m++) chosen[random_below(runs)] = 1;
+        for (int r = 0; r < runs; r++) begin
+          cgm_row row;
+          if (!chosen[r]) continue;
+          row = new(key, random_below(100) < 20 ? near_limit(limit[random_below(FAMILIES)], wide) : 48'd0);
+          for (int f = 0; f < FAMILIES; f++) begin
+            int count;
+            count = random_below(100) < 25 ? 0 : random_range(1, 4);
+            for (int i = 0; i < count; i++) begin
+              int          kind;
+              logic [1:0]  cell_type;
+              logic [31:0] column;
+              kind = random_below(100);
+              cell_type = kind < 15 ? TYPE_DEL_FAM : kind < 40 ? TYPE_DEL_COL : kind < 65 ? TYPE_DEL_CELL : TYPE_PUT;
+              column = cell_type == TYPE_DEL_FAM ? 32'd0 : 32'(random_range(1, 3));
+              row.cells[f].push_back(make_desc(column, near_limit(limit[f], wide), cell_type, random48()));
+            end
+          end
+          if (row.is_empty_entry()) row.cells[random_below(4)].push_back(make_desc(1, limit[0], TYPE_PUT, random48()));
+          job.add_row(r, row);
+        end
+      end
+      return job;
+    endfunction
+
     function automatic cgm_job random_job(int keys, int runs, logic [47:0] key_base, int columns, int ts_span,
                                           bit allow_long);
       cgm_job job;
@@ -2803,6 +3075,14 @@
       run_job(job, 3000, 1, "covered markers minor");
       job = covered_job(1, 48'hB00);
       run_job(job, 3000, 1, "covered markers major");
+      job = expired_job(0, 1, 48'hC00);
+      run_job(job, 3000, 1, "expired markers minor");
+      job = expired_job(1, 1, 48'hD00);
+      run_job(job, 3000, 1, "expired markers major");
+      job = expired_job(0, 0, 48'hE00);
+      run_job(job, 3000, 1, "markers with thresholds off minor");
+      job = expired_job(1, 0, 48'hF00);
+      run_job(job, 3000, 1, "markers with thresholds off major");
       job = random_job(60, 3, 48'h300, 3, 12, 0);
       job.major = 0;
       run_job(job, 5000, 1, "resolve random minor");
@@ -2992,6 +3272,39 @@
       if (expected_left() == 0) fail("ring reset test: the job ended before the reset");
       wait_outputs(8000, "job across a ring reset");
       wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 30, "job across a ring reset done");
+
+      // Expired markers with a non-zero threshold in every family, spread over every timestamp byte. The job keeps
+      // the thresholds of its start through TTL writes while START is 1 and through a ring reset, which sets every
+      // TTL to 0.
+      job = threshold_job(500, 3, 48'h7000, 1);
+      configure(job);
+      expect_job(job);
+      feed(job);
+      start_job();
+      repeat (100) @(posedge clk_core);
+      for (int f = 0; f < FAMILIES; f++) begin
+        ring_write(REG_TTL + 4*f + f % 3, 16'h0);
+        ring_shadow[REG_TTL + 4*f + f % 3] = job.ttl[f][16*(f % 3) +: 16];
+      end
+      expect_register(REG_TTL + 5, 16'hFFFF, ring_shadow[REG_TTL + 5], "TTL_1 written while START is 1");
+      ring_reset_alone();
+      if (expected_left() == 0) fail("expired markers across a ring reset: the job ended before the reset");
+      wait_outputs(8000, "expired markers across a ring reset");
+      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 30, "expired markers across a ring reset done");
+      check_counters(job, "expired markers across a ring reset");
+
+      // the next job takes its thresholds as configured: TTL 0 in families 0 and 2, and in families 1 and 3 a TTL
+      // just above and far above the compaction time, so that no marker expires
+      job = threshold_job(200, 4, 48'h8000, 0);
+      job.ttl[0] = 48'd0;
+      job.ttl[1] = job.ctime + 48'd1;
+      job.ttl[2] = 48'd0;
+      job.ttl[3] = 48'hFFFF_FFFF_FFFF;
+      run_job(job, 4000, 1, "markers with every threshold at 0");
+
+      // and a threshold set again in every family
+      job = threshold_job(200, 4, 48'h9000, 0);
+      run_job(job, 4000, 1, "expired markers after thresholds at 0");
     endtask
 
     task automatic ring_reset_alone();
@@ -3029,6 +3342,7 @@
       for (int i = 0; i < 3; i++) expect_register(REG_CTIME + i, 16'hFFFF, 16'h0, "CTIME after ring reset");
       for (int a = 8; a < 24; a++) expect_register(a, 16'hFFFF, 16'h0, "TTL or MAX_VERSIONS after ring reset");
       expect_register(REG_SNAPSHOT, 16'h0001, 16'h0, "SNAPSHOT after ring reset");
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION after ring reset");
     endtask
 
     // JOB ERRORS
@@ -3213,6 +3527,7 @@
       repeat (4) @(posedge ring_clk);
       expect_register(REG_STATUS, 16'h01FF, 16'h0000, "STATUS during a core reset");
       expect_register(REG_ID, 16'hFFFF, 16'h4347, "ID during a core reset");
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION during a core reset");
       ring_write(REG_SNAPSHOT, 16'h1);
       repeat (6) begin
         read_status(status);
@@ -3351,7 +3666,7 @@
       logic [15:0] out_header;
       logic [15:0] out_data;
       bit          out_valid;
-      logic [7:0]  unmapped [8];
+      logic [7:0]  unmapped [11];
       cgm_job      job;
 
       expect_register(REG_ID, 16'hFFFF, 16'h4347, "ID");
@@ -3360,12 +3675,24 @@
       expect_register(REG_CONTROL, 16'hFF03, 16'hFF00, "CONTROL reset value");
       expect_register(REG_STATUS, 16'h01FF, 16'h0000, "STATUS after reset");
 
-      // unmapped addresses
-      unmapped = '{8'h07, 8'h18, 8'h1F, 8'h32, 8'h40, 8'h80, 8'hC3, 8'hFF};
+      // REVISION is read-only, and a write changes nothing
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION");
+      ring_write(REG_REVISION, 16'hFFFF);
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION after a write of FFFF");
+      ring_write(REG_REVISION, 16'h0000);
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION after a write of 0");
+      ring_write(REG_REVISION, ~REVISION);
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION after a write of its complement");
+      expect_register(REG_CTIME + 2, 16'hFFFF, 16'h0, "CTIME word 2 beside REVISION");
+      expect_register(REG_TTL, 16'hFFFF, 16'h0, "TTL_0 beside REVISION");
+
+      // unmapped addresses, among them those that differ from REVISION's in the high address bits alone
+      unmapped = '{8'h18, 8'h1F, 8'h32, 8'h37, 8'h40, 8'h47, 8'h80, 8'h87, 8'hC3, 8'hC7, 8'hFF};
       foreach (unmapped[i]) begin
         ring_write(unmapped[i], 16'hFFFF);
         expect_register(unmapped[i], 16'hFFFF, 16'h0, "unmapped address");
       end
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION after writes to unmapped addresses");
 
       // every read-write register, two patterns
       for (int a = 4; a < 24; a++) begin
@@ -3405,6 +3732,15 @@
           fail($sformatf("hop %0d read frame left as %b %h %h", hop, out_valid, out_header, out_data));
         end
       end
+      for (int hop = 1; hop < 16; hop += 7) begin
+        logic [15:0] header;
+        header = {1'b0, 4'(hop), 1'b0, 2'b00, REG_REVISION};
+        ring_frame(header, 16'h7700 + hop, out_header, out_data, out_valid);
+        if (!out_valid || out_header !== {1'b0, 4'(hop - 1), 1'b0, 2'b00, REG_REVISION} ||
+            out_data !== 16'h7700 + hop) begin
+          fail($sformatf("hop %0d REVISION read frame left as %b %h %h", hop, out_valid, out_header, out_data));
+        end
+      end
       for (int hop = 0; hop < 16; hop += 5) begin
         logic [15:0] header;
         header = {1'b1, 4'(hop), 1'b1, 2'b00, REG_CTIME};
@@ -3475,6 +3811,7 @@
       feed(job);
       start_job();
       repeat (300) @(posedge clk_core);
+      expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION during a job");
       begin
         logic [31:0] rows [2];
         logic [31:0] cells_in [2][4];
@@ -3681,6 +4018,20 @@
                  rin_gap_percent);
         run_job(job, 12000, j == 0, $sformatf("random job %0d", j));
       end
+
+      // markers near a non-zero threshold in every family, in a minor compaction and in a major one
+      for (int j = 0; j < 3; j++) begin
+        int runs;
+        runs = random_range(2, 6);
+        job = threshold_job(110, runs, 48'h1000 * (j + 5), j == 1);
+        job.major = j == 2;
+        for (int f = 0; f < FAMILIES; f++) ready_percent[f] = random_range(40, 100);
+        cin_gap_percent = random_range(0, 30);
+        rin_gap_percent = random_range(0, 30);
+        $display("threshold job %0d: %0d runs, major %0d, thresholds %0d/%0d/%0d/%0d", j, runs, job.major,
+                 job.threshold(0), job.threshold(1), job.threshold(2), job.threshold(3));
+        run_job(job, 12000, 1, $sformatf("threshold job %0d", j));
+      end
       for (int f = 0; f < FAMILIES; f++) ready_percent[f] = 100;
       cin_gap_percent = 0;
       rin_gap_percent = 0;
@@ -3719,6 +4070,7 @@
     mask_checks = 0;
     mask_rows = 0;
     mask_failures = 0;
+    mask_limited = 0;
     mask_ready = 0;
     fanin = 8;
     feed_seq = 1;
