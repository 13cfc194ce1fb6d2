// Job control, row broadcast to the lanes, row grants, errors and counters.
module cgm_row_seq
  import cgm_pkg::*;
#(
  parameter int FANIN = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // CONFIGURATION FROM THE RING
  input  logic                              cfg_start,
  input  logic                              cfg_major,
  input  logic [7:0]                        cfg_run_enable,
  input  logic [TS_W-1:0]                   cfg_ctime,
  input  logic [TS_W-1:0]                   cfg_ttl [FAMILIES],
  input  logic [15:0]                       cfg_max_versions [FAMILIES],
  input  logic                              cfg_snapshot,
  input  logic                              ring_done_seen,

  // STATUS TO THE RING
  output logic                              start_ack,
  output logic                              status_busy,
  output logic                              status_done,
  output logic                              status_error,
  output logic [3:0]                        status_cause,
  output logic                              snapshot_ack,
  output logic [31:0]                       snap_rows,
  output logic [31:0]                       snap_cells_in [FAMILIES],
  output logic [31:0]                       snap_cells_out [FAMILIES],

  // JOB
  output logic                              job_start,
  output logic                              job_done,
  output logic                              job_flush,
  output logic                              job_error,
  output logic                              job_major,
  output logic [FANIN-1:0]                  job_run_enable,
  output logic [TS_W-1:0]                   job_threshold [FAMILIES],
  output logic [15:0]                       job_max_versions [FAMILIES],

  // ERROR EVENTS
  input  logic                              err_tkeep,
  input  logic                              err_tdest,
  input  logic [3:0]                        err_lane_full,
  input  logic                              err_row_full,
  input  logic                              err_row_order,

  // ROWS FROM THE ROW MERGE
  input  logic                              row_valid,
  output logic                              row_ready,
  input  logic [KEY_W-1:0]                  row_key,
  input  logic [TS_W-1:0]                   row_rowdel,
  input  logic [FANIN*FAMILIES*COUNT_W-1:0] row_counts,
  input  logic                              all_ended,

  // BROADCAST AND GRANT
  output logic                              bcast_valid,
  output logic [FANIN*COUNT_W-1:0]          bcast_counts [FAMILIES],
  output logic                              bcast_marker,
  input  logic [3:0]                        lane_row_credit,
  input  logic [3:0]                        lane_report,
  output logic                              grant,
  output logic [KEY_W-1:0]                  grant_key,
  output logic [TS_W-1:0]                   grant_rowdel,

  // DRAIN STATUS AND COUNT EVENTS
  input  logic [3:0]                        lane_idle,
  input  logic [3:0]                        res_busy,
  input  logic [3:0]                        out_busy,
  input  logic [3:0]                        count_select,
  input  logic [3:0]                        count_emit
);

  localparam int CREDIT_W  = 3;                  // counts 0 to ROW_FIFO
  localparam int SLOT_W    = 3;
  localparam int CONTEXT_W = KEY_W + TS_W;

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // REQUEST SYNCHRONIZERS
  logic start_request;
  logic snapshot_request;
  logic done_echo;

  cgm_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_local_n),
    .async_in (cfg_start),
    .sync_out (start_request)
  );

  cgm_sync u_snapshot_sync (
    .clk      (clk),
    .rst_n    (rst_local_n),
    .async_in (cfg_snapshot),
    .sync_out (snapshot_request)
  );

  cgm_sync u_done_sync (
    .clk      (clk),
    .rst_n    (rst_local_n),
    .async_in (ring_done_seen),
    .sync_out (done_echo)
  );

  // JOB STATE
  logic take;
  logic commit;
  logic [3:0] check_q;
  logic load_q;
  logic start_q;
  logic running_q;
  logic ack_q;
  logic busy_q;
  logic done_q;
  logic done_pulse_q;
  logic error_q;
  logic flush_q;
  logic [3:0] cause_q;
  logic finish;
  logic abort_drained;
  logic drained;
  logic rows_in_flight;

  // A queued START waits until the ring has seen DONE, so that STATUS shows the end of every job.
  assign take = start_request && !ack_q && !busy_q && !error_q && !(|check_q) && (!done_q || done_echo);

  // ERRORS
  logic [3:0] cause_event;
  logic       error_event;

  assign cause_event = {err_row_full || err_row_order, err_tdest, err_tkeep, |err_lane_full};
  assign error_event = |cause_event;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      error_q <= 1'b0;
      flush_q <= 1'b0;
      cause_q <= '0;
    end else begin
      error_q <= error_q || error_event;
      flush_q <= error_event && !error_q;
      cause_q <= cause_q | cause_event;
    end
  end

  // CONFIGURATION COPIES
  // The ring inputs are quasi-static and are sampled only in the cycle the synchronized request is taken.
  logic                copy_clock;
  logic                copy_major;
  logic [FANIN-1:0]    copy_run_enable;
  logic [TS_W-1:0]     copy_ctime;
  logic [TS_W-1:0]     copy_ttl [FAMILIES];
  logic [15:0]         copy_max_versions [FAMILIES];

  cgm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!rst_local_n) begin
      copy_major      <= 1'b0;
      copy_run_enable <= '0;
      copy_ctime      <= '0;
      for (int f = 0; f < FAMILIES; f++) begin
        copy_ttl[f]          <= '0;
        copy_max_versions[f] <= '0;
      end
    end else if (take) begin
      copy_major      <= cfg_major;
      copy_run_enable <= cfg_run_enable[FANIN-1:0];
      copy_ctime      <= cfg_ctime;
      for (int f = 0; f < FAMILIES; f++) begin
        copy_ttl[f]          <= cfg_ttl[f];
        copy_max_versions[f] <= cfg_max_versions[f];
      end
    end
  end

  // THRESHOLDS
  logic            threshold_clock;
  logic [TS_W:0]   threshold_diff [FAMILIES];
  logic [TS_W-1:0] threshold_next [FAMILIES];
  logic [TS_W-1:0] threshold_q [FAMILIES];

  always_comb begin
    for (int f = 0; f < FAMILIES; f++) begin
      threshold_diff[f] = {1'b0, copy_ctime} - {1'b0, copy_ttl[f]};
      threshold_next[f] = (copy_ttl[f] != '0 && !threshold_diff[f][TS_W]) ? threshold_diff[f][TS_W-1:0] : '0;
    end
  end

  cgm_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (load_q || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (!rst_local_n) begin
      for (int f = 0; f < FAMILIES; f++) begin
        threshold_q[f] <= '0;
      end
    end else if (load_q) begin
      for (int f = 0; f < FAMILIES; f++) begin
        threshold_q[f] <= threshold_next[f];
      end
    end
  end

  assign job_major        = copy_major;
  assign job_run_enable   = copy_run_enable;
  assign job_threshold    = threshold_q;
  assign job_max_versions = copy_max_versions;

  // START CHECK
  // A ring reset can drop START and reset the configuration at one ring_clk edge, which the synchronized START shows
  // only cycles later. The copy is therefore kept only if START is still high four cycles after it, when the
  // synchronizer shows a sample taken two cycles after the copy, more than the one-period crossing bound.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      check_q <= '0;
    end else begin
      check_q <= {check_q[2:0], take} & {4{start_request && !error_q}};
    end
  end

  assign commit = check_q[3] && start_request && !error_q;

  // START, END AND ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      load_q       <= 1'b0;
      start_q      <= 1'b0;
      running_q    <= 1'b0;
      ack_q        <= 1'b0;
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      done_pulse_q <= 1'b0;
    end else begin
      load_q       <= take;
      start_q      <= commit;
      done_pulse_q <= finish;

      if (!start_request) begin
        ack_q <= 1'b0;
      end else if (commit) begin
        ack_q <= 1'b1;
      end

      if (commit) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
      end else if (finish) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end else if (abort_drained) begin
        busy_q <= 1'b0;
      end

      if (start_q) begin
        running_q <= 1'b1;
      end else if (finish || abort_drained) begin
        running_q <= 1'b0;
      end
    end
  end

  assign drained       = (&lane_idle) && !(|res_busy) && !(|out_busy);
  assign finish        = running_q && !error_q && all_ended && !rows_in_flight && drained;
  assign abort_drained = busy_q && error_q && drained;

  assign start_ack    = ack_q;
  assign status_busy  = busy_q;
  assign status_done  = done_q;
  assign status_error = error_q;
  assign status_cause = cause_q;
  assign job_start    = start_q;
  assign job_done     = done_pulse_q;
  assign job_flush    = flush_q;
  assign job_error    = error_q;

  // LANE ROW CREDITS
  logic [CREDIT_W-1:0] lane_credit [FAMILIES];
  logic [CREDIT_W-1:0] lane_credit_next [FAMILIES];
  logic                credit_free;
  logic                ready_q;
  logic                accept;

  assign accept = row_valid && ready_q;

  always_comb begin
    credit_free = 1'b1;
    for (int f = 0; f < FAMILIES; f++) begin
      lane_credit_next[f] = lane_credit[f] - CREDIT_W'(accept) + CREDIT_W'(lane_row_credit[f]);
      credit_free         = credit_free && (lane_credit_next[f] != '0);
    end
  end

  // After an error the lanes are flushed and no row is issued again, so late credits are ignored.
  always_ff @(posedge clk) begin
    if (!rst_local_n || error_q || error_event) begin
      ready_q <= 1'b0;
      for (int f = 0; f < FAMILIES; f++) begin
        lane_credit[f] <= CREDIT_W'(ROW_FIFO);
      end
    end else begin
      ready_q <= credit_free;
      for (int f = 0; f < FAMILIES; f++) begin
        lane_credit[f] <= lane_credit_next[f];
      end
    end
  end

  assign row_ready = ready_q;

  // BROADCAST
  logic                     bcast_valid_q;
  logic                     bcast_clock;
  logic [FANIN*COUNT_W-1:0] bcast_counts_q [FAMILIES];
  logic                     bcast_marker_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush_q) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= accept;
    end
  end

  cgm_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (accept || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (bcast_clock)
  );

  // Counts regroup from run-major to family-major: lane f takes byte f of every run.
  always_ff @(posedge bcast_clock) begin
    if (!rst_local_n) begin
      bcast_marker_q <= 1'b0;
      for (int f = 0; f < FAMILIES; f++) begin
        bcast_counts_q[f] <= '0;
      end
    end else if (accept) begin
      bcast_marker_q <= !copy_major && (row_rowdel != '0);
      for (int f = 0; f < FAMILIES; f++) begin
        for (int r = 0; r < FANIN; r++) begin
          bcast_counts_q[f][r*COUNT_W +: COUNT_W] <= row_counts[(r*FAMILIES+f)*COUNT_W +: COUNT_W];
        end
      end
    end
  end

  assign bcast_valid  = bcast_valid_q;
  assign bcast_counts = bcast_counts_q;
  assign bcast_marker = bcast_marker_q;

  // ROW CONTEXT FIFO
  // Rows wait here from broadcast to grant. A row holds a lane credit until its start, which comes
  // after its grant, so ROW_FIFO entries never overflow.
  logic [SLOT_W-1:0]    context_write;
  logic [SLOT_W-1:0]    context_read;
  logic [CREDIT_W-1:0]  context_count;
  logic [CONTEXT_W-1:0] context_entry [ROW_FIFO];
  logic [CONTEXT_W-1:0] context_head;
  logic                 grant_now;

  for (genvar slot = 0; slot < ROW_FIFO; slot++) begin : g_context
    logic                 slot_load;
    logic                 slot_clock;
    logic [CONTEXT_W-1:0] slot_q;

    assign slot_load = accept && (context_write == SLOT_W'(slot));

    cgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_local_n) begin
        slot_q <= '0;
      end else if (slot_load) begin
        slot_q <= {row_key, row_rowdel};
      end
    end

    assign context_entry[slot] = slot_q;
  end

  always_comb begin
    context_head = '0;
    for (int slot = 0; slot < ROW_FIFO; slot++) begin
      context_head = context_head | ((context_read == SLOT_W'(slot)) ? context_entry[slot] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush_q) begin
      context_write <= '0;
      context_read  <= '0;
      context_count <= '0;
    end else begin
      if (accept) begin
        context_write <= (context_write == SLOT_W'(ROW_FIFO - 1)) ? '0 : context_write + 1'b1;
      end
      if (grant_now) begin
        context_read <= (context_read == SLOT_W'(ROW_FIFO - 1)) ? '0 : context_read + 1'b1;
      end
      context_count <= context_count + CREDIT_W'(accept) - CREDIT_W'(grant_now);
    end
  end

  // GRANTS
  // A report counts in the cycle it arrives, which saves one edge between the last report and the grant.
  logic [CREDIT_W-1:0] report_count [FAMILIES];
  logic [3:0]          report_held;
  logic                grant_q;
  logic                grant_clock;
  logic [KEY_W-1:0]    grant_key_q;
  logic [TS_W-1:0]     grant_rowdel_q;

  always_comb begin
    for (int f = 0; f < FAMILIES; f++) begin
      report_held[f] = (report_count[f] != '0) || lane_report[f];
    end
  end

  assign grant_now = (&report_held) && !error_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush_q) begin
      grant_q <= 1'b0;
      for (int f = 0; f < FAMILIES; f++) begin
        report_count[f] <= '0;
      end
    end else begin
      grant_q <= grant_now;
      for (int f = 0; f < FAMILIES; f++) begin
        report_count[f] <= report_count[f] + CREDIT_W'(lane_report[f]) - CREDIT_W'(grant_now);
      end
    end
  end

  cgm_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_now || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    if (!rst_local_n) begin
      grant_key_q    <= '0;
      grant_rowdel_q <= '0;
    end else if (grant_now) begin
      {grant_key_q, grant_rowdel_q} <= context_head;
    end
  end

  assign grant        = grant_q;
  assign grant_key    = grant_key_q;
  assign grant_rowdel = grant_rowdel_q;

  assign rows_in_flight = row_valid || bcast_valid_q || grant_q || (context_count != '0);

  // COUNTERS
  logic [2*FAMILIES:0] count_event;
  logic [31:0]         counter [2*FAMILIES+1];

  assign count_event = {count_emit, count_select, grant_q};

  for (genvar c = 0; c < 2 * FAMILIES + 1; c++) begin : g_counter
    logic        counter_clock;
    logic [31:0] counter_q;

    cgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[c] || commit || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_local_n || commit) begin
        counter_q <= '0;
      end else if (count_event[c]) begin
        counter_q <= counter_q + 1'b1;
      end
    end

    assign counter[c] = counter_q;
  end

  // SNAPSHOT
  logic        snapshot_take;
  logic        snapshot_ack_q;
  logic        snapshot_clock;
  logic [31:0] snapshot_q [2*FAMILIES+1];

  assign snapshot_take = snapshot_request && !snapshot_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n || !snapshot_request) begin
      snapshot_ack_q <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack_q <= 1'b1;
    end
  end

  cgm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!rst_local_n) begin
      for (int c = 0; c < 2 * FAMILIES + 1; c++) begin
        snapshot_q[c] <= '0;
      end
    end else if (snapshot_take) begin
      for (int c = 0; c < 2 * FAMILIES + 1; c++) begin
        snapshot_q[c] <= counter[c];
      end
    end
  end

  assign snapshot_ack = snapshot_ack_q;
  assign snap_rows    = snapshot_q[0];

  for (genvar f = 0; f < FAMILIES; f++) begin : g_snapshot_out
    assign snap_cells_in[f]  = snapshot_q[1 + f];
    assign snap_cells_out[f] = snapshot_q[1 + FAMILIES + f];
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_local_n && !error_q) begin
      assert (!(accept && context_count == CREDIT_W'(ROW_FIFO) && !grant_now))
        else $error("row context FIFO overflow");
      assert (!grant_now || context_count != '0)
        else $error("grant without a broadcast row");
      for (int f = 0; f < FAMILIES; f++) begin
        assert (!(lane_row_credit[f] && lane_credit[f] == CREDIT_W'(ROW_FIFO)))
          else $error("lane %0d returned a row credit it did not hold", f);
      end
    end
  end

endmodule
