--- tb/cgm_tb.sv
+++ tb/cgm_tb.sv
@@ -138,6 +138,9 @@
   string test_name;
   int    errors;
   int    fanin;
+  int    mask_checks;      // masked-set comparisons, rows and families compared, and those that differ
+  int    mask_rows;
+  int    mask_failures;
 
   function automatic void fail(string text);
     errors++;
@@ -147,6 +150,9 @@
   endfunction
 
   task automatic finish_run();
+    mask_check();
+    $display("masked sets: %0d rows and families with delete markers compared in %0d checks, %0d differ", mask_rows,
+             mask_checks, mask_failures);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -355,6 +361,148 @@
     end
   end
 
+  // MASKED SETS
+  // A kept delete marker masks (column, timestamp) pairs: a delete family every column at or below its timestamp,
+  // a delete column its own column at or below, a delete cell its column at its timestamp alone. Release 1.2 drops
+  // the markers that a row's state already covers, so the kept markers of each row and family must still mask the
+  // pairs that release 1.1's would: those of the row delete and of every delete marker of the job's input, since
+  // duplicates and redundant row-delete markers mask nothing more. The sets are taken from the port beats alone,
+  // not from the reference model, and compared as sets of pairs. Timestamps start at 1, because 0 means none.
+  class cgm_mask;
+    logic [47:0] family_ts;
+    logic [47:0] column_ts [logic [31:0]];
+    bit          cell_at [logic [79:0]];    // {column, timestamp}
+
+    function new();
+      family_ts = '0;
+    endfunction
+
+    function void add(desc_t desc);
+      logic [31:0] column;
+      logic [47:0] ts;
+      column = column_of(desc);
+      ts = ts_of(desc);
+      case (type_of(desc))
+        TYPE_DEL_FAM:  if (ts > family_ts) family_ts = ts;
+        TYPE_DEL_COL:  if (!column_ts.exists(column) || ts > column_ts[column]) column_ts[column] = ts;
+        TYPE_DEL_CELL: cell_at[{column, ts}] = 1'b1;
+        default:       ;
+      endcase
+    endfunction
+
+    // One text for each set: the family's bound, then each column that masks more than it, as the end of its
+    // unbroken run of timestamps from 1 and each masked timestamp past a gap
+    function string text();
+      bit          columns [logic [31:0]];
+      logic [31:0] column;
+      logic [79:0] key;
+      string       result;
+      foreach (column_ts[c]) columns[c] = 1'b1;
+      foreach (cell_at[k]) columns[k[79:48]] = 1'b1;
+      result = $sformatf("all columns to %0d", family_ts);
+      if (columns.first(column)) begin
+        do begin
+          logic [47:0] bound;
+          string       above;
+          bound = family_ts;
+          if (column_ts.exists(column) && column_ts[column] > bound) bound = column_ts[column];
+          above = "";
+          if (cell_at.first(key)) begin
+            do begin
+              if (key[79:48] == column && key[47:0] > bound) begin
+                if (above == "" && key[47:0] == bound + 48'd1) bound = key[47:0];
+                else above = {above, $sformatf(" %0d", key[47:0])};
+              end
+            end while (cell_at.next(key));
+          end
+          if (bound != family_ts || above != "") begin
+            result = {result, $sformatf(", column %0h", column)};
+            if (bound != 0) result = {result, $sformatf(" to %0d", bound)};
+            if (above != "") result = {result, bound != 0 ? " and at" : " at", above};
+          end
+        end while (columns.next(column));
+      end
+      return result;
+    endfunction
+  endclass
+
+  cgm_mask mask_want [logic [49:0]];     // {family, row key}: release 1.1's masked set from the job's input
+  cgm_mask mask_seen [logic [49:0]];     // from the kept delete markers at the ports
+  bit      mask_ready;                   // the job's beats were waited for, so the sets are compared once it ends
+  string   mask_what;
+
+  function automatic void mask_discard();
+    mask_want.delete();
+    mask_seen.delete();
+    mask_ready = 0;
+  endfunction
+
+  function automatic void mask_note_beat(int family, out_beat_t beat);
+    logic [49:0] at;
+    if (!beat.keep || type_of(beat.data) == TYPE_PUT) return;
+    at = {2'(family), beat.key};
+    if (!mask_seen.exists(at)) mask_seen[at] = new();
+    mask_seen[at].add(beat.data);
+  endfunction
+
+  // Every run's rows as the row merge takes them: rows of one key merge, and their row deletes give the marker.
+  // A major compaction keeps no marker.
+  function automatic void mask_expect_job(cgm_job job);
+    if (job.major) return;
+    for (int r = 0; r < 8; r++) begin
+      if (!job.run_enable[r] || r >= job.runs_present) continue;
+      for (int i = 0; i < job.rows[r].size(); i++) begin
+        cgm_row row;
+        row = job.rows[r][i];
+        if (row.is_empty_entry()) continue;
+        for (int f = 0; f < FAMILIES; f++) begin
+          logic [49:0] at;
+          at = {2'(f), row.key};
+          if (row.rowdel != 0) begin
+            if (!mask_want.exists(at)) mask_want[at] = new();
+            mask_want[at].add(marker_desc(row.rowdel));
+          end
+          for (int k = 0; k < row.count(f); k++) begin
+            if (type_of(row.cells[f][k]) == TYPE_PUT) continue;
+            if (!mask_want.exists(at)) mask_want[at] = new();
+            mask_want[at].add(row.cells[f][k]);
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Compares every row and family with a masked pair on either side, then starts afresh for the next job. It runs
+  // when the job is known to have ended (DONE, the next job's expectation, a core reset or the end of the run) and
+  // not when the expected beats are in, because a wrong design may still be sending.
+  function automatic void mask_check();
+    logic [49:0] at;
+    if (!mask_ready) return;
+    foreach (mask_seen[a]) begin
+      if (!mask_want.exists(a)) mask_want[a] = new();
+    end
+    mask_checks++;
+    if (mask_want.first(at)) begin
+      do begin
+        string want_text;
+        string seen_text;
+        if (!mask_seen.exists(at)) mask_seen[at] = new();
+        want_text = mask_want[at].text();
+        seen_text = mask_seen[at].text();
+        mask_rows++;
+        if (seen_text != want_text) begin
+          errors++;
+          mask_failures++;
+          if (mask_failures <= 20) begin
+            $display("MASKED SET %0.3f ns: %s: fam%0d row %h: the kept delete markers mask %s; release 1.1's mask %s",
+                     $realtime, mask_what, at[49:48], at[47:0], seen_text, want_text);
+          end
+        end
+      end while (mask_want.next(at));
+    end
+    mask_discard();
+  endfunction
+
   // FAMILY RECEIVERS
   out_beat_t expected_q [4][$];
   int        ready_percent [4];
@@ -380,6 +528,8 @@
       expected_q[f].delete();
       row_open[f] = 0;
     end
+    mask_check();
+    mask_discard();
   endfunction
 
   always @(posedge clk_core) begin : receivers
@@ -435,6 +585,7 @@
                              beat_text(seen)));
             end
           end
+          mask_note_beat(f, seen);
           beats_seen[f]++;
           if (seen.keep) begin
             cell_beats_seen[f]++;
@@ -713,6 +864,8 @@
 
     function automatic void expect_job(cgm_job job);
       job.compute();
+      mask_check();
+      mask_expect_job(job);
       for (int f = 0; f < FAMILIES; f++) begin
         for (int i = 0; i < job.expected[f].size(); i++) expected_q[f].push_back(job.expected[f][i]);
       end
@@ -806,6 +959,8 @@
         @(posedge clk_core);
         waited++;
       end
+      mask_ready = 1;
+      mask_what = what;
       if (expected_left() != 0) begin
         for (int f = 0; f < FAMILIES; f++) begin
           if (expected_q[f].size() != 0) begin
@@ -837,6 +992,7 @@
       wait_outputs(limit_cycles, what);
       wait_status(STATUS_DONE | STATUS_BUSY | STATUS_ACK, STATUS_DONE | STATUS_ACK, 30, {what, " done"});
       repeat (20) @(posedge clk_core);
+      mask_check();
       if (expected_left() != 0 || !senders_idle()) fail($sformatf("%s: traffic left after done", what));
       if (counters) check_counters(job, what);
       write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
@@ -2322,6 +2478,165 @@
       return job;
     endfunction
 
+    // COVERED DELETE MARKERS
+    // In a minor compaction a delete marker at or below df_ts is dropped, a delete column also at or below its
+    // column's dc_ts, and a delete cell also at dc_ts or below or at dcell_ts; the row delete counts only through
+    // its marker. The same rows run in a major compaction, where every marker goes.
+    function automatic cgm_job covered_job(bit major, logic [47:0] key_base);
+      cgm_job job;
+      cgm_row row;
+      cgm_row row_other;
+      cgm_row row_third;
+      job = new();
+      job.major = major;
+
+      // a second delete family, and a delete column and delete cells under the newer one; the last entry of
+      // family 1 is a covered delete column after a sent beat
+      row = directed_row(key_base + 1, 0);
+      put(row, 0, 0, 500, TYPE_DEL_FAM, 'h100);
+      put(row, 0, 0, 400, TYPE_DEL_FAM, 'h101);
+      put(row, 0, 1, 450, TYPE_DEL_COL, 'h102);
+      put(row, 0, 1, 300, TYPE_DEL_CELL, 'h103);
+      put(row, 0, 2, 500, TYPE_DEL_COL, 'h104);
+      put(row, 0, 3, 600, TYPE_DEL_COL, 'h105);
+      put(row, 0, 4, 500, TYPE_DEL_CELL, 'h106);
+      put(row, 0, 5, 501, TYPE_DEL_CELL, 'h107);
+      put(row, 0, 5, 502, TYPE_PUT, 'h108);
+      put(row, 0, 5, 501, TYPE_PUT, 'h109);
+      put(row, 0, 6, 501, TYPE_PUT, 'h10a);
+      put(row, 0, 6, 500, TYPE_PUT, 'h10b);
+      put(row, 1, 0, 200, TYPE_DEL_FAM, 'h110);
+      put(row, 1, 0, 100, TYPE_DEL_FAM, 'h111);
+      put(row, 1, 1, 150, TYPE_DEL_COL, 'h112);
+      put(row, 1, 1, 250, TYPE_DEL_COL, 'h113);
+      put(row, 1, 1, 260, TYPE_DEL_CELL, 'h114);
+      put(row, 1, 1, 270, TYPE_PUT, 'h115);
+      put(row, 3, 0, 50, TYPE_DEL_FAM, 'h116);
+      job.add_row(0, row);
+
+      // delete cells under their own column's delete column and not under another column's, duplicates across
+      // runs, and a second and third delete family from other runs
+      row = directed_row(key_base + 2, 0);
+      row_other = directed_row(key_base + 2, 0);
+      row_third = directed_row(key_base + 2, 0);
+      put(row, 0, 1, 300, TYPE_DEL_COL, 'h120);
+      put(row, 0, 1, 250, TYPE_DEL_CELL, 'h121);
+      put(row, 0, 1, 300, TYPE_DEL_CELL, 'h122);
+      put(row, 0, 2, 250, TYPE_DEL_CELL, 'h123);
+      put(row, 0, 2, 200, TYPE_DEL_COL, 'h124);
+      put(row, 0, 2, 150, TYPE_DEL_CELL, 'h125);
+      put(row, 0, 3, 400, TYPE_DEL_CELL, 'h126);
+      put(row, 0, 3, 400, TYPE_PUT, 'h127);
+      put(row, 0, 3, 399, TYPE_PUT, 'h128);
+      put(row_other, 0, 2, 250, TYPE_DEL_CELL, 'h129);
+      put(row_other, 0, 1, 250, TYPE_DEL_COL, 'h12a);
+      put(row, 1, 0, 300, TYPE_DEL_FAM, 'h130);
+      put(row_other, 1, 0, 350, TYPE_DEL_FAM, 'h131);
+      put(row_other, 1, 0, 300, TYPE_DEL_FAM, 'h132);
+      put(row_third, 1, 0, 320, TYPE_DEL_FAM, 'h133);
+      put(row_third, 1, 1, 351, TYPE_PUT, 'h134);
+      put(row_other, 1, 1, 349, TYPE_PUT, 'h135);
+      put(row_third, 2, 1, 90, TYPE_DEL_COL, 'h136);
+      put(row_third, 2, 1, 95, TYPE_DEL_CELL, 'h137);
+      put(row_third, 2, 2, 90, TYPE_DEL_CELL, 'h138);
+      put(row_other, 2, 2, 80, TYPE_DEL_COL, 'h139);
+      put(row, 2, 2, 80, TYPE_DEL_CELL, 'h13a);
+      job.add_row(0, row);
+      job.add_row(1, row_other);
+      job.add_row(2, row_third);
+
+      // review finding E-01: a row delete of 100 (run 0; 80 in run 1) over a delete family above it (family 0),
+      // equal to it (family 1, whose marker is redundant and whose delete family must stay) and below it (family 2,
+      // covered by the marker); family 3 holds the marker alone
+      row = directed_row(key_base + 3, 100);
+      row_other = directed_row(key_base + 3, 80);
+      put(row_other, 0, 0, 150, TYPE_DEL_FAM, 'h140);
+      put(row_other, 0, 1, 120, TYPE_DEL_COL, 'h141);
+      put(row_other, 0, 1, 151, TYPE_PUT, 'h142);
+      put(row_other, 0, 2, 140, TYPE_PUT, 'h143);
+      put(row_other, 0, 3, 150, TYPE_DEL_CELL, 'h144);
+      put(row_other, 1, 0, 100, TYPE_DEL_FAM, 'h150);
+      put(row_other, 1, 1, 100, TYPE_DEL_COL, 'h151);
+      put(row_other, 1, 2, 100, TYPE_DEL_CELL, 'h152);
+      put(row_other, 1, 1, 101, TYPE_PUT, 'h153);
+      put(row_other, 1, 1, 100, TYPE_PUT, 'h154);
+      put(row, 1, 3, 101, TYPE_DEL_CELL, 'h155);
+      put(row_other, 2, 0, 50, TYPE_DEL_FAM, 'h160);
+      put(row_other, 2, 1, 100, TYPE_DEL_COL, 'h161);
+      put(row_other, 2, 2, 101, TYPE_DEL_COL, 'h162);
+      put(row_other, 2, 3, 100, TYPE_DEL_CELL, 'h163);
+      put(row_other, 2, 1, 101, TYPE_PUT, 'h164);
+      put(row, 2, 0, 99, TYPE_DEL_FAM, 'h165);
+      job.add_row(0, row);
+      job.add_row(1, row_other);
+
+      // a covered marker as the row's last entry after a sent beat: the end-of-row beat without a cell
+      row = directed_row(key_base + 4, 0);
+      put(row, 0, 0, 40, TYPE_DEL_FAM, 'h170);
+      put(row, 0, 1, 50, TYPE_PUT, 'h171);
+      put(row, 0, 2, 30, TYPE_DEL_COL, 'h172);
+      put(row, 1, 1, 60, TYPE_DEL_COL, 'h173);
+      put(row, 1, 2, 70, TYPE_PUT, 'h174);
+      put(row, 1, 2, 65, TYPE_DEL_COL, 'h175);
+      put(row, 1, 2, 65, TYPE_DEL_CELL, 'h176);
+      put(row, 2, 0, 80, TYPE_DEL_FAM, 'h177);
+      put(row, 2, 0, 70, TYPE_DEL_FAM, 'h178);
+      put(row, 3, 1, 90, TYPE_DEL_CELL, 'h179);
+      put(row, 3, 2, 95, TYPE_DEL_COL, 'h17a);
+      put(row, 3, 2, 90, TYPE_DEL_CELL, 'h17b);
+      job.add_row(1, row);
+
+      // the next row starts with markers that the last row's state would cover
+      row = directed_row(key_base + 5, 0);
+      put(row, 0, 2, 25, TYPE_DEL_COL, 'h180);
+      put(row, 0, 2, 25, TYPE_DEL_CELL, 'h181);
+      put(row, 0, 3, 30, TYPE_DEL_CELL, 'h182);
+      put(row, 1, 2, 65, TYPE_DEL_CELL, 'h183);
+      put(row, 1, 2, 65, TYPE_PUT, 'h184);
+      put(row, 1, 2, 64, TYPE_PUT, 'h185);
+      put(row, 2, 0, 70, TYPE_DEL_FAM, 'h186);
+      put(row, 2, 0, 60, TYPE_DEL_FAM, 'h187);
+      put(row, 3, 2, 90, TYPE_DEL_CELL, 'h188);
+      put(row, 3, 3, 90, TYPE_DEL_COL, 'h189);
+      job.add_row(2, row);
+
+      // and after a row delete of 10: redundant in family 0, covering in families 1 and 2, alone in family 3
+      row = directed_row(key_base + 6, 10);
+      put(row, 0, 0, 70, TYPE_DEL_FAM, 'h190);
+      put(row, 1, 2, 60, TYPE_DEL_COL, 'h191);
+      put(row, 1, 3, 10, TYPE_DEL_CELL, 'h192);
+      put(row, 2, 1, 5, TYPE_DEL_COL, 'h193);
+      job.add_row(0, row);
+
+      // twelve covered markers in a row, each dropped with its credit back; a kept put or an end-of-row beat last
+      row = directed_row(key_base + 7, 0);
+      put(row, 0, 0, 1000, TYPE_DEL_FAM, 'h1a0);
+      put(row, 1, 0, 1000, TYPE_DEL_FAM, 'h1b0);
+      put(row, 2, 1, 900, TYPE_DEL_COL, 'h1c0);
+      for (int i = 0; i < 12; i++) begin
+        put(row, 0, 1 + i, 500 + i, TYPE_DEL_COL, 'h1a1 + i);
+        put(row, 1, 1 + i, 1000, TYPE_DEL_CELL, 'h1b1 + i);
+        put(row, 2, 1, 800 - i, TYPE_DEL_CELL, 'h1c1 + i);
+      end
+      put(row, 0, 13, 1001, TYPE_PUT, 'h1ad);
+      put(row, 2, 2, 1, TYPE_PUT, 'h1cd);
+      job.add_row(1, row);
+
+      // a delete family, delete column or delete cell of the reserved timestamp 0 in every family leaves its state
+      // at none, so that it covers neither the put of timestamp 0 after it nor a later delete
+      for (int k = 0; k < 3; k++) begin
+        row = directed_row(key_base + 8 + k, 0);
+        for (int f = 0; f < FAMILIES; f++) begin
+          put(row, f, k == 0 ? 0 : 1, 0, k == 0 ? TYPE_DEL_FAM : k == 1 ? TYPE_DEL_COL : TYPE_DEL_CELL,
+              'h1e0 + 4*k + f);
+          put(row, f, 1, 0, TYPE_PUT, 'h1f0 + 4*k + f);
+          put(row, f, 2, 0, k == 0 ? TYPE_DEL_CELL : TYPE_PUT, 'h200 + 4*k + f);
+        end
+        job.add_row(k, row);
+      end
+      return job;
+    endfunction
+
     function automatic cgm_job random_job(int keys, int runs, logic [47:0] key_base, int columns, int ts_span,
                                           bit allow_long);
       cgm_job job;
@@ -2484,6 +2799,10 @@
       run_job(job, 3000, 1, "resolve minor");
       job = resolve_job(1, 48'h200);
       run_job(job, 3000, 1, "resolve major");
+      job = covered_job(0, 48'hA00);
+      run_job(job, 3000, 1, "covered markers minor");
+      job = covered_job(1, 48'hB00);
+      run_job(job, 3000, 1, "covered markers major");
       job = random_job(60, 3, 48'h300, 3, 12, 0);
       job.major = 0;
       run_job(job, 5000, 1, "resolve random minor");
@@ -2958,6 +3277,72 @@
         tap_read_idcode("after a TAP reset alone");
       end
       finish_job(job, 6000, 1, "job across a TAP reset");
+
+      // Core reset with a row held in the row merge. START is cleared first, as software must, so no job
+      // starts at the release, and the reset must leave no row to grant and every counter at 0. The wait is
+      // on the row-index sender running out of credits, so the reset finds a held row at any clock period.
+      begin
+        cgm_job      held_job;
+        cgm_job      after_job;
+        logic [31:0] rows;
+        logic [31:0] cells_in [4];
+        logic [31:0] cells_out [4];
+        int          beats_before;
+        int          waited;
+
+        held_job = balanced_job(48, 1, 0, 1, 48'h5000);
+        for (int f = 0; f < FAMILIES; f++) ready_percent[f] = 0;
+        beats_before = total_cell_beats;
+        configure(held_job);
+        expect_job(held_job);
+        feed(held_job);
+        start_job();
+        waited = 0;
+        while (!(rin_credit[0] == 0 && rin_pending[0].size() != 0) && waited < 2000) begin
+          @(posedge clk_core);
+          waited++;
+        end
+        if (!(rin_credit[0] == 0 && rin_pending[0].size() != 0)) begin
+          fail("held-row reset test: the row-index queue never filled behind the held rows");
+        end
+        repeat (50) @(posedge clk_core);
+        if (total_cell_beats != beats_before) fail("held-row reset test: a beat left with every tready low");
+
+        // software clears START, then resets the core
+        write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
+        wait_status(STATUS_ACK, 16'h0, 20, "held-row reset test: ACK release before the core reset");
+        @(posedge clk_core);
+        #(core_period_ns * 0.4);
+        rst_core_n = 1'b0;
+        check_ready_high = 0;
+        repeat (2) @(posedge clk_core);
+        @(negedge clk_core);
+        flush_expected();
+        for (int f = 0; f < FAMILIES; f++) ready_percent[f] = 100;
+        repeat (6) @(posedge clk_core);
+        @(negedge clk_core);
+        #(core_period_ns * 0.2);
+        rst_core_n = 1'b1;
+        wait_core_ready();
+
+        // nothing from before the reset may reach the sequencer: no row granted, every counter still 0
+        repeat (40) @(posedge clk_core);
+        read_counters(rows, cells_in, cells_out);
+        if (rows !== 32'd0) begin
+          fail($sformatf("held-row reset test: ROWS %0d after a core reset with no job started, expected 0", rows));
+        end
+        for (int f = 0; f < FAMILIES; f++) begin
+          if (cells_in[f] !== 32'd0 || cells_out[f] !== 32'd0) begin
+            fail($sformatf("held-row reset test: CELLS_IN_%0d %0d, CELLS_OUT_%0d %0d after the core reset, expected 0",
+                           f, cells_in[f], f, cells_out[f]));
+          end
+        end
+        expect_register(REG_STATUS, 16'h00FF, 16'h0000, "held-row reset test: STATUS after the core reset");
+
+        // and the next job runs from 16 credits with exact counters
+        after_job = balanced_job(60, 2, 20, 3, 48'h6000);
+        run_job(after_job, 3000, 1, "job after a core reset with a row waiting in the row merge");
+      end
     endtask
 
     // CONTROL RING
@@ -3331,6 +3716,10 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
     errors = 0;
+    mask_checks = 0;
+    mask_rows = 0;
+    mask_failures = 0;
+    mask_ready = 0;
     fanin = 8;
     feed_seq = 1;
     tck_run = 1;
