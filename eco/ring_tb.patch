Release 1.4 bench: cases for the ring reset at its first edge, the first STATUS read after a ring reset, the held MBIST result, DONE with a START queued and a ring reset with a START queued or held; REVISION 0x0104. Applied after eco/cgm_tb.patch and eco/metal_tb.patch.
--- tb/cgm_tb.sv
+++ tb/cgm_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
   localparam logic [31:0] IDCODE         = 32'h1C6A_0001;
-  localparam logic [15:0] REVISION       = 16'h0103;
+  localparam logic [15:0] REVISION       = 16'h0104;
 
   // CLOCKS AND RESETS
   real  core_period_ns;
@@ -3305,6 +3305,13 @@
       // and a threshold set again in every family
       job = threshold_job(200, 4, 48'h9000, 0);
       run_job(job, 4000, 1, "expired markers after thresholds at 0");
+
+      // a START queued behind a running job
+      queued_start_done();
+
+      // a START dropped by a ring reset, queued or held in a core reset
+      dropped_start_sweep(1);
+      dropped_start_sweep(0);
     endtask
 
     task automatic ring_reset_alone();
@@ -3345,6 +3352,398 @@
       expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION after ring reset");
     endtask
 
+    // RING RESET EDGES
+    // Ring reset falling inside a frame, before the edge that would take its next word: a read header, or the data
+    // word of a CONTROL write (START 1, run 1) whose header was taken before the reset. Eight fall times across the
+    // ring_clk cycle and one to four edges in reset for each kind.
+    task automatic ring_reset_in_frame();
+      logic [15:0] status_before;
+      logic [15:0] status;
+      logic [15:0] value;
+
+      read_status(status_before);
+      for (int i = 0; i < 16; i++) begin
+        bit    write;
+        int    edges;
+        real   fall_ns;
+        string what;
+        write = i % 2;
+        edges = 1 + (i / 2) % 4;
+        fall_ns = 0.6 + 1.2 * (i / 2);
+        what = $sformatf("fall %0.1f ns after the edge, reset for %0d ring_clk cycles", fall_ns, edges);
+
+        @(posedge ring_clk);
+        ring_in_valid <= 1'b1;
+        if (write) begin
+          ring_in_data <= {1'b0, 4'd0, 1'b1, 2'b00, REG_CONTROL};
+          @(posedge ring_clk);
+          ring_in_data <= 16'h0201;
+        end
+        else begin
+          ring_in_data <= {1'b0, 4'd0, 1'b0, 2'b00, REG_REVISION};
+        end
+        #(fall_ns);
+        ring_rst_n = 1'b0;
+
+        // nothing leaves from the first edge in reset to the third edge after the release
+        for (int e = 1; e <= edges + 3; e++) begin
+          @(posedge ring_clk);
+          if (e == 1 && !write) begin
+            ring_in_data <= 16'h0;
+          end
+          else begin
+            ring_in_valid <= 1'b0;
+            ring_in_data <= 16'h0;
+          end
+          #1;
+          if (ring_out_valid !== 1'b0) begin
+            if (write) begin
+              fail($sformatf("ring reset in a CONTROL write: word %h left at ring_clk edge %0d from the fall (%s)",
+                             ring_out_data, e, what));
+            end
+            else begin
+              fail($sformatf("ring reset in a read frame: word %h left at ring_clk edge %0d from the fall (%s)",
+                             ring_out_data, e, what));
+            end
+          end
+          if (e == edges) begin
+            #2;
+            ring_rst_n = 1'b1;
+          end
+        end
+        ring_defaults();
+
+        // the dropped data word set no register and started no job
+        if (write) begin
+          ring_read(REG_CONTROL, value);
+          if (value !== 16'hFF00) begin
+            fail($sformatf("ring reset in a CONTROL write: CONTROL %h after the release, expected FF00 (%s)", value,
+                           what));
+          end
+          read_status(status);
+          if ((status & 16'h0007) !== (status_before & 16'h0007)) begin
+            fail($sformatf("ring reset in a CONTROL write: a job started, STATUS %h after the release, %h before (%s)",
+                           status, status_before, what));
+            core_reset(4);
+            read_status(status_before);
+          end
+        end
+      end
+    endtask
+
+    // STATUS read as the first handled frame after a ring reset, with DONE, ERROR and CAUSE[1] held by the core.
+    // The header comes at the fourth ring_clk edge after the release, then at the fifth, after one to four edges
+    // in reset.
+    task automatic status_after_ring_reset();
+      logic [15:0] status;
+      logic [15:0] out_header;
+      bit          out_valid;
+
+      // mixed TKEEP in slot 1 with no job running leaves DONE as the last job left it
+      push_cell_beat(1, {4{make_desc(5, 48'h55, TYPE_PUT, 46'h5)}}, 64'h0000_0000_0F0F_0000, 700, 1);
+      while (!cin_accept_time.exists(700)) @(posedge clk_core);
+      repeat (10) @(posedge clk_core);
+      wait_status(16'h01FF, 16'h002C, 10, "sticky status for the reads after a ring reset");
+
+      for (int i = 0; i < 8; i++) begin
+        int    edges;
+        int    arrival;
+        string what;
+        edges = 1 + i / 2;
+        arrival = 4 + i % 2;
+        what = $sformatf("header at edge %0d after the release, reset for %0d ring_clk cycles", arrival, edges);
+        @(posedge ring_clk);
+        #(1.5 + i);
+        ring_rst_n = 1'b0;
+        repeat (edges) @(posedge ring_clk);
+        #(2.5 + 0.8 * i);
+        ring_rst_n = 1'b1;
+        ring_defaults();
+
+        // ring_frame drives the header after the next edge, so it arrives at the one after
+        repeat (arrival - 2) @(posedge ring_clk);
+        ring_frame({1'b0, 4'd0, 1'b0, 2'b00, REG_STATUS}, 16'h0, out_header, status, out_valid);
+        if (!out_valid || out_header !== 16'h8002) begin
+          fail($sformatf("STATUS read after a ring reset: header left as %b %h (%s)", out_valid, out_header, what));
+        end
+        else if ((status & 16'h01FF) !== 16'h002C) begin
+          fail($sformatf("first STATUS read after a ring reset: %h, expected 002C (%s)", status, what));
+        end
+      end
+      core_reset(6);
+    endtask
+
+    // QUEUED STARTS
+    // STATUS read in back-to-back frames, one every two ring_clk cycles, until a read shows ACK or the frames run
+    // out. The held row-index entry goes to the sender at marker_ns after stream edge marker_edge.
+    task automatic status_stream(input int frames, input int marker_edge, input real marker_ns, input row_beat_t marker,
+                                 output logic [15:0] reads [$]);
+      int sent;
+      bit stop;
+      reads.delete();
+      sent = 0;
+      stop = 0;
+      @(posedge ring_clk);
+      for (int e = 0; ; e++) begin
+        // the outputs of the last edge: header of frame (e - 2) / 2, or data of frame (e - 3) / 2
+        if (e >= 2 && e % 2 == 0 && (e - 2) / 2 < sent) begin
+          if (ring_out_valid !== 1'b1 || ring_out_data !== 16'h8002) begin
+            fail($sformatf("back-to-back STATUS read %0d: header left as %b %h", (e - 2) / 2, ring_out_valid,
+                           ring_out_data));
+          end
+        end
+        if (e >= 3 && e % 2 == 1 && (e - 3) / 2 < sent) begin
+          reads.push_back(ring_out_data);
+          if (ring_out_data[0]) stop = 1;
+        end
+        if (reads.size() == sent && (stop || sent == frames)) break;
+
+        if (e % 2 == 0 && !stop && sent < frames) begin
+          ring_in_valid <= 1'b1;
+          ring_in_data <= {1'b0, 4'd0, 1'b0, 2'b00, REG_STATUS};
+          sent++;
+        end
+        else if (e % 2 == 1 && e / 2 < sent) begin
+          ring_in_valid <= 1'b1;
+          ring_in_data <= 16'h0;
+        end
+        else begin
+          ring_in_valid <= 1'b0;
+          ring_in_data <= 16'h0;
+        end
+        if (e == marker_edge) begin
+          #(marker_ns);
+          rin_pending[marker.run].push_back(marker);
+        end
+        @(posedge ring_clk);
+      end
+      ring_in_valid <= 1'b0;
+      ring_in_data <= 16'h0;
+    endtask
+
+    // Jobs of three one-cell rows on run 0, each started while the one before runs. The running job's last
+    // row-index entry is sent during the reads, at nine phases of ring_clk spread over both read slots, so that it
+    // ends at each of them. Every job's DONE must reach STATUS before the next job's ACK.
+    task automatic queued_start_done();
+      cgm_job      job;
+      cgm_job      next_job;
+      row_beat_t   held_row;
+      logic [15:0] reads [$];
+
+      job = balanced_job(3, 1, 0, 1, 48'hA000);
+      job.ctime = 48'h100;
+      configure(job);
+      expect_job(job);
+      feed(job);
+      held_row = rin_pending[0].pop_back();
+      start_job();
+      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
+      wait_status(STATUS_ACK, 16'h0, 20, "queued START: first job's ACK release");
+
+      for (int j = 0; j < 9; j++) begin
+        real   marker_ns;
+        bit    done_seen;
+        bit    ack_seen;
+        string what;
+        marker_ns = 0.3 + 1.15 * j;
+        what = $sformatf("last row sent %0.2f ns after read edge %0d", marker_ns, 2 + j % 2);
+
+        // the next job's configuration, and its START while the running job waits for its last row
+        next_job = balanced_job(3, 1, 0, 1, 48'hA100 + 48'h100 * j);
+        next_job.ctime = 48'h200 + 48'h100 * j;
+        configure(next_job);
+        ring_write(REG_CONTROL, ring_shadow[REG_CONTROL] | 16'h1);
+        status_stream(30, 2 + j % 2, marker_ns, held_row, reads);
+
+        if (reads[0][2:0] !== 3'b010) begin
+          fail($sformatf("queued START: STATUS %h at the first read, expected the running job busy (%s)", reads[0],
+                         what));
+        end
+        done_seen = 0;
+        ack_seen = 0;
+        foreach (reads[i]) begin
+          if (reads[i][0]) begin
+            ack_seen = 1;
+            break;
+          end
+          if (reads[i][2]) done_seen = 1;
+        end
+        if (!ack_seen) begin
+          fail($sformatf("queued START: the queued job's ACK did not show in %0d reads (%s)", reads.size(), what));
+        end
+        else if (!done_seen) begin
+          fail($sformatf("queued START: no STATUS read showed DONE before the queued job's ACK, %0d reads (%s)",
+                         reads.size(), what));
+        end
+
+        // the running job is done, so the next one's beats may go
+        expect_job(next_job);
+        feed(next_job);
+        held_row = rin_pending[0].pop_back();
+        write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
+        wait_status(STATUS_ACK, 16'h0, 20, {"queued START: ACK release, ", what});
+      end
+
+      rin_pending[0].push_back(held_row);
+      wait_outputs(2000, "queued START: last job");
+      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 20, "queued START: last job done");
+    endtask
+
+    // Major compaction of runs 0 and 1 with CTIME 0x1234 and TTL_0 0x34, so a threshold of 0x1200 in family 0. On
+    // the defaults (minor, every run, no threshold) the job would wait for runs 2 and up, and keep the delete marker
+    // and the expired put.
+    function automatic cgm_job configured_job();
+      cgm_job job;
+      cgm_row row;
+      job = new();
+      row = new(48'hB00, 0);
+      row.cells[0].push_back(make_desc(1, 48'h100, TYPE_PUT, 46'h11));
+      row.cells[0].push_back(make_desc(2, 48'h2000, TYPE_PUT, 46'h12));
+      row.cells[1].push_back(make_desc(3, 48'h3000, TYPE_DEL_COL, 46'h13));
+      row.cells[1].push_back(make_desc(3, 48'h2000, TYPE_PUT, 46'h14));
+      row.cells[1].push_back(make_desc(4, 48'h2000, TYPE_PUT, 46'h15));
+      job.add_row(0, row);
+      row = new(48'hB00, 0);
+      row.cells[2].push_back(make_desc(1, 48'h2000, TYPE_PUT, 46'h16));
+      row.cells[3].push_back(make_desc(1, 48'h2000, TYPE_PUT, 46'h17));
+      job.add_row(1, row);
+      job.major = 1;
+      job.ctime = 48'h1234;
+      job.ttl[0] = 48'h34;
+      return job;
+    endfunction
+
+    // Configuration and START in one CONTROL write, which START 0 allows
+    task automatic configure_and_start(cgm_job job);
+      write_changed(REG_CTIME, job.ctime[15:0]);
+      write_changed(REG_TTL, job.ttl[0][15:0]);
+      ring_write(REG_CONTROL, {job.run_enable, 6'b0, job.major, 1'b1});
+    endtask
+
+    // After a ring reset that dropped a START, either no job runs and STATUS shows idle_status, or the job runs with
+    // the configuration written for it
+    task automatic expect_configured_job(cgm_job job, input logic [15:0] idle_status, input string what,
+                                         output bit started);
+      logic [15:0] status;
+      int          errors_before;
+      int          waited;
+
+      read_status(status);
+      started = status[1];
+      if (!started) begin
+        if ((status & 16'h01FF) !== idle_status) begin
+          fail($sformatf("%s: STATUS %h with no job running, expected %h", what, status, idle_status));
+        end
+        return;
+      end
+
+      errors_before = errors;
+      expect_job(job);
+      feed(job);
+      waited = 0;
+      while (expected_left() != 0 && waited < 400) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      if (expected_left() != 0) begin
+        fail($sformatf("%s: a job started without its configuration, %0d of its beats never left", what,
+                       expected_left()));
+        core_reset(4);
+        return;
+      end
+      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 10, {what, ": job done"});
+      if (errors != errors_before) fail($sformatf("%s: the job's beats did not follow its configuration", what));
+    endtask
+
+    // Job B configured and started, and a ring reset falling 83 ns after a ring_clk edge for two edges. With queued
+    // set, job A on run 0 runs meanwhile and its end marker goes to the sender offset_ns after that edge. Otherwise
+    // the core is held in reset and released offset_ns after it.
+    task automatic dropped_start(input bit queued, input real offset_ns, output bit started);
+      cgm_job    first;
+      cgm_job    second;
+      row_beat_t marker;
+      string     what;
+
+      if (queued) begin
+        what = $sformatf("ring reset with START queued, end marker at %0.2f ns", offset_ns);
+        first = new();
+        first.run_enable = 8'h01;
+        expect_job(first);
+        feed(first);
+        marker = rin_pending[0].pop_back();
+        write_changed(REG_CONTROL, 16'h0101);
+        wait_status(STATUS_ACK, STATUS_ACK, 20, {what, ": first job's ACK"});
+        write_changed(REG_CONTROL, 16'h0100);
+        wait_status(STATUS_ACK, 16'h0, 20, {what, ": first job's ACK release"});
+      end
+      else begin
+        what = $sformatf("ring reset with START held in a core reset, release at %0.2f ns", offset_ns);
+        @(posedge clk_core);
+        #(core_period_ns * 0.4);
+        rst_core_n = 1'b0;
+        check_ready_high = 0;
+        repeat (2) @(posedge clk_core);
+        @(negedge clk_core);
+        flush_expected();
+      end
+
+      second = configured_job();
+      configure_and_start(second);
+      @(posedge ring_clk);
+      fork
+        begin
+          #83;
+          ring_rst_n = 1'b0;
+          #20;
+          ring_rst_n = 1'b1;
+        end
+        begin
+          #(offset_ns);
+          if (queued) begin
+            rin_pending[0].push_back(marker);
+          end
+          else begin
+            rst_core_n = 1'b1;
+            wait_core_ready();
+          end
+        end
+      join
+      ring_defaults();
+      repeat (40) @(posedge clk_core);
+      repeat (2) @(posedge ring_clk);
+      expect_configured_job(second, queued ? STATUS_DONE : 16'h0, what, started);
+    endtask
+
+    // The offset at which the dropped START stops starting a job is found by halving between 0 and 130 ns. The core
+    // would take START while the ring resets the configuration just before that offset, so the 6 ns before it are
+    // stepped through in half nanoseconds.
+    task automatic dropped_start_sweep(input bit queued);
+      string kind;
+      real   early;
+      real   late;
+      bit    started;
+      kind = "with START held in a core reset";
+      if (queued) kind = "with START queued";
+      early = 0.0;
+      late = 130.0;
+      dropped_start(queued, early, started);
+      if (!started) begin
+        $display("ring reset %s: no job started at offset 0, so there is no edge to step across", kind);
+        return;
+      end
+      dropped_start(queued, late, started);
+      if (started) fail($sformatf("ring reset %s: a job started after the reset had dropped START", kind));
+      while (late - early > 1.0) begin
+        real middle;
+        middle = (early + late) / 2;
+        dropped_start(queued, middle, started);
+        if (started) early = middle;
+        else late = middle;
+      end
+      $display("ring reset %s: the last job started at %0.2f ns", kind, early);
+      for (int i = 0; i < 14; i++) dropped_start(queued, late - 6.0 + 0.5 * i, started);
+    endtask
+
     // JOB ERRORS
     // An error inside a job leaves DONE low. Between jobs DONE stays as the last job left it.
     task automatic check_error_halt(input realtime error_time, input logic [3:0] cause, input bit done_before,
@@ -3556,6 +3955,7 @@
       ring_reset_alone();
       wait_outputs(6000, "job across a ring reset");
       wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 30, "job across a ring reset done");
+      status_after_ring_reset();
 
       // TAP reset alone mid-job, TDO low at once
       job = balanced_job(300, 2, 20, 4, 48'h4000);
@@ -3674,6 +4074,7 @@
       expect_register(REG_ID, 16'hFFFF, 16'h4347, "ID after a write");
       expect_register(REG_CONTROL, 16'hFF03, 16'hFF00, "CONTROL reset value");
       expect_register(REG_STATUS, 16'h01FF, 16'h0000, "STATUS after reset");
+      ring_reset_in_frame();
 
       // REVISION is read-only, and a write changes nothing
       expect_register(REG_REVISION, 16'hFFFF, REVISION, "REVISION");
@@ -3873,6 +4274,7 @@
       logic [3:0]  captured;
       logic [31:0] value;
       logic [11:0] status;
+      logic [11:0] result;
       int          polls;
       cgm_job      job;
 
@@ -3910,16 +4312,24 @@
       end while (!status[0] && polls < 20);
       if (status !== 12'h001) fail($sformatf("MBIST status %h, expected DONE with no fail", status));
       else $display("MBIST: all ten macros pass after about %0d cycles", polls * 1500);
+      result = status;
       tap_mbist_status(status);
-      if (status !== 12'h001) fail($sformatf("MBIST DONE not held while START is high: status %h", status));
+      if (status !== result) fail($sformatf("MBIST DONE not held while START is high: status %h", status));
+
+      // START shifted to 0 returns the engine to idle, and DONE and the fail bits hold until the next start
       tap_mbist_start(1'b0);
       repeat (50) @(posedge clk_core);
       tap_mbist_status(status);
-      if (status[0] !== 1'b0) fail($sformatf("MBIST DONE held after START fell: status %h", status));
+      if (status !== result) begin
+        fail($sformatf("MBIST result not held after START was shifted to 0: status %h, expected %h", status, result));
+      end
 
-      // test_mode lowered in the march stops it, and raised again with START still high it runs a whole march
+      // test_mode lowered in the march stops it, and raised again with START still high it runs a whole march. The
+      // capture right after the start comes about 220 cycles into a march of at least 768.
       tap_mbist_start(1'b1);
-      repeat (300) @(posedge clk_core);
+      tap_mbist_status(status);
+      if (status !== 12'h0) fail($sformatf("MBIST result not cleared at the next start: status %h", status));
+      repeat (100) @(posedge clk_core);
       test_mode = 1'b0;
       repeat (1500) @(posedge clk_core);
       tap_mbist_status(status);
@@ -3954,6 +4364,10 @@
       tap_mbist_start(1'b0);
       repeat (50) @(posedge clk_core);
 
+      // A start clears the last result, so DONE is low for the next case whatever a core reset does to it
+      tap_mbist_start(1'b1);
+      tap_mbist_start(1'b0);
+
       // Review case 3: trst_n with tck stopped clears a start left in the TAP. A march would overwrite the cells
       // queued for the next job, and the TAP clears its start at the first tck edge anyway, so the job's output
       // is what shows it.
