// Column-group compaction merger: eight sorted runs in, four resolved family streams out.
module cgm #(
  parameter int FANIN = 6
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // CELL INPUT
  input  logic         cin_tvalid,
  output logic         cin_tready,
  input  logic [511:0] cin_tdata,
  input  logic [63:0]  cin_tkeep,
  input  logic [2:0]   cin_tdest,
  output logic [3:0]   cin_credit_valid,
  output logic [11:0]  cin_credit_run,

  // ROW-INDEX INPUT
  input  logic         rin_tvalid,
  output logic         rin_tready,
  input  logic [127:0] rin_tdata,
  input  logic [2:0]   rin_tdest,
  input  logic         rin_tlast,
  output logic         rin_credit_valid,
  output logic [2:0]   rin_credit_run,

  // FAMILY OUTPUTS
  output logic         fam0_tvalid,
  input  logic         fam0_tready,
  output logic [127:0] fam0_tdata,
  output logic [15:0]  fam0_tkeep,
  output logic         fam0_tlast,
  output logic [47:0]  fam0_tuser,
  output logic         fam1_tvalid,
  input  logic         fam1_tready,
  output logic [127:0] fam1_tdata,
  output logic [15:0]  fam1_tkeep,
  output logic         fam1_tlast,
  output logic [47:0]  fam1_tuser,
  output logic         fam2_tvalid,
  input  logic         fam2_tready,
  output logic [127:0] fam2_tdata,
  output logic [15:0]  fam2_tkeep,
  output logic         fam2_tlast,
  output logic [47:0]  fam2_tuser,
  output logic         fam3_tvalid,
  input  logic         fam3_tready,
  output logic [127:0] fam3_tdata,
  output logic [15:0]  fam3_tkeep,
  output logic         fam3_tlast,
  output logic [47:0]  fam3_tuser,

  // CONTROL RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // TEST ACCESS PORT
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // SCAN
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import cgm_pkg::*;

  localparam int COUNTS_W = FANIN * COUNT_W;

  // RESETS
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic tap_rst_n;

  cgm_reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  cgm_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  cgm_reset_sync u_tap_rst (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .rst_out_n (tap_rst_n)
  );

  // Scan chains are stitched in the layout; the RTL drives the outputs low
  assign scan_out = '0;

  // INTERNAL NETS
  logic                  mbist_active;

  logic                  ingest_busy;
  logic                  cin_tready_q;
  logic                  rin_tready_q;
  logic [3:0]            cin_credit_valid_q;
  logic                  rin_credit_valid_q;
  logic [3:0]            cell_valid;
  logic [RUN_W-1:0]      cell_run;
  logic [DESC_W-1:0]     cell_data [FAMILIES];
  logic                  row_wr_valid;
  logic [RUN_W-1:0]      row_wr_run;
  logic [ROW_W-1:0]      row_wr_data;
  logic                  row_wr_last;
  logic                  err_tkeep;
  logic                  err_tdest;

  logic [3:0]            lane_credit_valid;
  logic [RUN_W-1:0]      lane_credit_run [FAMILIES];
  logic [3:0]            lane_err_full;
  logic [3:0]            lane_busy;
  logic [3:0]            lane_idle;
  logic [3:0]            lane_report;
  logic [3:0]            lane_row_credit;
  logic [3:0]            lane_count_select;

  logic [3:0]            sel_valid;
  logic [DESC_W-1:0]     sel_desc [FAMILIES];
  logic [3:0]            sel_first;
  logic [3:0]            sel_last;
  logic [3:0]            sel_marker;
  logic [3:0]            sel_redundant;
  logic [KEY_W-1:0]      sel_key [FAMILIES];
  logic [TS_W-1:0]       sel_rowdel [FAMILIES];

  logic [3:0]            res_valid;
  logic [DESC_W-1:0]     res_data [FAMILIES];
  logic [3:0]            res_keep;
  logic [3:0]            res_last;
  logic [KEY_W-1:0]      res_key [FAMILIES];
  logic [3:0]            res_drop_credit;
  logic [3:0]            res_busy;
  logic [3:0]            res_count_emit;

  logic [3:0]            out_pop_credit;
  logic [3:0]            out_busy;
  logic [3:0]            fam_tvalid_q;
  logic [DESC_W-1:0]     fam_tdata [FAMILIES];
  logic [15:0]           fam_tkeep [FAMILIES];
  logic [3:0]            fam_tlast;
  logic [KEY_W-1:0]      fam_tuser [FAMILIES];
  logic [3:0]            fam_tready;

  logic                  rm_credit_valid;
  logic [RUN_W-1:0]      rm_credit_run;
  logic                  rm_err_full;
  logic                  rm_err_order;
  logic                  rm_busy;
  logic                  rm_all_ended;
  logic                  row_valid;
  logic                  row_ready;
  logic [KEY_W-1:0]      row_key;
  logic [TS_W-1:0]       row_rowdel;
  logic [FANIN*FAMILIES*COUNT_W-1:0] row_counts;

  logic                  job_start;
  logic                  job_done;
  logic                  job_flush;
  logic                  job_error;
  logic                  job_major;
  logic [FANIN-1:0]      job_run_enable;
  logic [TS_W-1:0]       job_threshold [FAMILIES];
  logic [15:0]           job_max_versions [FAMILIES];

  logic                  bcast_valid;
  logic [COUNTS_W-1:0]   bcast_counts [FAMILIES];
  logic                  bcast_marker;
  logic                  grant;
  logic [KEY_W-1:0]      grant_key;
  logic [TS_W-1:0]       grant_rowdel;

  logic                  cfg_start;
  logic                  cfg_major;
  logic [7:0]            cfg_run_enable;
  logic [TS_W-1:0]       cfg_ctime;
  logic [TS_W-1:0]       cfg_ttl [FAMILIES];
  logic [15:0]           cfg_max_versions [FAMILIES];
  logic                  cfg_snapshot;
  logic                  core_start_ack;
  logic                  core_busy;
  logic                  core_done;
  logic                  core_error;
  logic [3:0]            core_error_cause;
  logic                  core_snapshot_ack;
  logic                  ring_done_seen;
  logic [31:0]           snap_rows;
  logic [31:0]           snap_cells_in [FAMILIES];
  logic [31:0]           snap_cells_out [FAMILIES];

  logic                  tap_mbist_start;
  logic                  mbist_done;
  logic [MACROS-1:0]     mbist_fail;
  logic                  mbist_ren;
  logic [ADDR_W-1:0]     mbist_raddr;
  logic                  mbist_wen;
  logic [ADDR_W-1:0]     mbist_waddr;
  logic                  mbist_wdata;
  logic                  mbist_compare;
  logic                  mbist_expect;
  logic                  mbist_clear;
  logic [MACROS-1:0]     macro_fail;

  logic [3:0]            sram_ren;
  logic [ADDR_W-1:0]     sram_raddr [FAMILIES];
  logic [2*64-1:0]       sram_rdata [FAMILIES];
  logic [3:0]            sram_wen;
  logic [ADDR_W-1:0]     sram_waddr [FAMILIES];
  logic [2*64-1:0]       sram_wdata [FAMILIES];
  logic                  rsram_ren;
  logic [ADDR_W-1:0]     rsram_raddr;
  logic [2*64-1:0]       rsram_rdata;
  logic                  rsram_wen;
  logic [ADDR_W-1:0]     rsram_waddr;
  logic [2*64-1:0]       rsram_wdata;

  // ROOT CLOCK GATES
  // Each gate opens for its unit's own work, for any transfer about to reach it, during reset and during MBIST.
  // The units copy the reset into local flops behind these gates, so the gates stay open for one more cycle
  // after the reset ends, or the copies would hold the reset until the next transfer and drop it.
  logic core_rst_tail_n;
  logic core_reset_window;

  always_ff @(posedge clk_core) begin
    core_rst_tail_n <= core_rst_n;
  end

  assign core_reset_window = !core_rst_n || !core_rst_tail_n;

  logic       clk_ingest;
  logic       clk_row_merge;
  logic [3:0] clk_lane;
  logic       ingest_clock_enable;
  logic       row_merge_clock_enable;
  logic [3:0] lane_clock_enable;

  assign ingest_clock_enable = ingest_busy | cin_tvalid | rin_tvalid | (|lane_credit_valid) | rm_credit_valid | core_reset_window;
  assign row_merge_clock_enable = rm_busy | row_wr_valid | job_start | job_done | job_flush | core_reset_window | mbist_active;

  cgm_clock_gate u_ingest_gate (
    .clk         (clk_core),
    .enable      (ingest_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ingest)
  );

  cgm_clock_gate u_row_merge_gate (
    .clk         (clk_core),
    .enable      (row_merge_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_row_merge)
  );

  for (genvar f = 0; f < FAMILIES; f++) begin : g_lane_gate
    assign lane_clock_enable[f] = lane_busy[f] | res_busy[f] | out_busy[f] | cell_valid[f] | bcast_valid | grant |
                                  job_start | job_flush | core_reset_window | mbist_active;

    cgm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (lane_clock_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[f])
    );
  end

  // INGEST
  cgm_ingest #(
    .FANIN (FANIN)
  ) u_ingest (
    .clk               (clk_ingest),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_error         (job_error),
    .busy              (ingest_busy),
    .cin_tvalid        (cin_tvalid),
    .cin_tready_q      (cin_tready_q),
    .cin_tdata         (cin_tdata),
    .cin_tkeep         (cin_tkeep),
    .cin_tdest         (cin_tdest),
    .rin_tvalid        (rin_tvalid),
    .rin_tready_q      (rin_tready_q),
    .rin_tdata         (rin_tdata),
    .rin_tdest         (rin_tdest),
    .rin_tlast         (rin_tlast),
    .lane_credit_valid (lane_credit_valid),
    .lane_credit_run   (lane_credit_run),
    .row_credit_valid  (rm_credit_valid),
    .row_credit_run    (rm_credit_run),
    .cin_credit_valid_q(cin_credit_valid_q),
    .cin_credit_run_q  (cin_credit_run),
    .rin_credit_valid_q(rin_credit_valid_q),
    .rin_credit_run_q  (rin_credit_run),
    .cell_valid        (cell_valid),
    .cell_run          (cell_run),
    .cell_data         (cell_data),
    .row_wr_valid      (row_wr_valid),
    .row_wr_run        (row_wr_run),
    .row_wr_data       (row_wr_data),
    .row_wr_last       (row_wr_last),
    .err_tkeep         (err_tkeep),
    .err_tdest         (err_tdest)
  );

  // Handshake and credit outputs fall with the reset pin, ahead of the synchronized release
  assign cin_tready       = cin_tready_q & core_rst_n;
  assign rin_tready       = rin_tready_q & core_rst_n;
  assign cin_credit_valid = cin_credit_valid_q & {4{core_rst_n}};
  assign rin_credit_valid = rin_credit_valid_q & core_rst_n;

  // ROW MERGE
  cgm_row_merge #(
    .FANIN (FANIN)
  ) u_row_merge (
    .clk          (clk_row_merge),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (job_flush),
    .busy         (rm_busy),
    .wr_valid     (row_wr_valid),
    .wr_run       (row_wr_run),
    .wr_data      (row_wr_data),
    .wr_last      (row_wr_last),
    .credit_valid (rm_credit_valid),
    .credit_run   (rm_credit_run),
    .err_full     (rm_err_full),
    .err_order    (rm_err_order),
    .sram_ren     (rsram_ren),
    .sram_raddr   (rsram_raddr),
    .sram_rdata   (rsram_rdata),
    .sram_wen     (rsram_wen),
    .sram_waddr   (rsram_waddr),
    .sram_wdata   (rsram_wdata),
    .job_start    (job_start),
    .job_done     (job_done),
    .run_enable   (job_run_enable),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_key      (row_key),
    .row_rowdel   (row_rowdel),
    .row_counts   (row_counts),
    .all_ended    (rm_all_ended)
  );

  // ROW SEQUENCER AND JOB CONTROL
  cgm_row_seq #(
    .FANIN (FANIN)
  ) u_row_seq (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_start         (cfg_start),
    .cfg_major         (cfg_major),
    .cfg_run_enable    (cfg_run_enable),
    .cfg_ctime         (cfg_ctime),
    .cfg_ttl           (cfg_ttl),
    .cfg_max_versions  (cfg_max_versions),
    .cfg_snapshot      (cfg_snapshot),
    .ring_done_seen    (ring_done_seen),
    .start_ack         (core_start_ack),
    .status_busy       (core_busy),
    .status_done       (core_done),
    .status_error      (core_error),
    .status_cause      (core_error_cause),
    .snapshot_ack      (core_snapshot_ack),
    .snap_rows         (snap_rows),
    .snap_cells_in     (snap_cells_in),
    .snap_cells_out    (snap_cells_out),
    .job_start         (job_start),
    .job_done          (job_done),
    .job_flush         (job_flush),
    .job_error         (job_error),
    .job_major         (job_major),
    .job_run_enable    (job_run_enable),
    .job_threshold     (job_threshold),
    .job_max_versions  (job_max_versions),
    .err_tkeep         (err_tkeep),
    .err_tdest         (err_tdest),
    .err_lane_full     (lane_err_full),
    .err_row_full      (rm_err_full),
    .err_row_order     (rm_err_order),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_key           (row_key),
    .row_rowdel        (row_rowdel),
    .row_counts        (row_counts),
    .all_ended         (rm_all_ended),
    .bcast_valid       (bcast_valid),
    .bcast_counts      (bcast_counts),
    .bcast_marker      (bcast_marker),
    .lane_row_credit   (lane_row_credit),
    .lane_report       (lane_report),
    .grant             (grant),
    .grant_key         (grant_key),
    .grant_rowdel      (grant_rowdel),
    .lane_idle         (lane_idle),
    .res_busy          (res_busy),
    .out_busy          (out_busy),
    .count_select      (lane_count_select),
    .count_emit        (res_count_emit)
  );

  // FAMILY LANES
  assign fam_tready = {fam3_tready, fam2_tready, fam1_tready, fam0_tready};

  for (genvar f = 0; f < FAMILIES; f++) begin : g_family
    cgm_lane #(
      .FANIN  (FANIN),
      .FAMILY (f)
    ) u_lane (
      .clk            (clk_lane[f]),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .flush          (job_flush),
      .busy           (lane_busy[f]),
      .idle           (lane_idle[f]),
      .wr_valid       (cell_valid[f]),
      .wr_run         (cell_run),
      .wr_data        (cell_data[f]),
      .credit_valid   (lane_credit_valid[f]),
      .credit_run     (lane_credit_run[f]),
      .err_full       (lane_err_full[f]),
      .sram_ren       (sram_ren[f]),
      .sram_raddr     (sram_raddr[f]),
      .sram_rdata     (sram_rdata[f]),
      .sram_wen       (sram_wen[f]),
      .sram_waddr     (sram_waddr[f]),
      .sram_wdata     (sram_wdata[f]),
      .bcast_valid    (bcast_valid),
      .bcast_counts   (bcast_counts[f]),
      .bcast_marker   (bcast_marker),
      .row_credit     (lane_row_credit[f]),
      .report         (lane_report[f]),
      .grant          (grant),
      .grant_key      (grant_key),
      .grant_rowdel   (grant_rowdel),
      .sel_valid      (sel_valid[f]),
      .sel_desc       (sel_desc[f]),
      .sel_first      (sel_first[f]),
      .sel_last       (sel_last[f]),
      .sel_marker     (sel_marker[f]),
      .sel_redundant  (sel_redundant[f]),
      .sel_key        (sel_key[f]),
      .sel_rowdel     (sel_rowdel[f]),
      .drop_credit    (res_drop_credit[f]),
      .pop_credit     (out_pop_credit[f]),
      .count_select   (lane_count_select[f])
    );

    cgm_resolver #(
      .FAMILY (f)
    ) u_resolver (
      .clk            (clk_lane[f]),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .busy           (res_busy[f]),
      .major          (job_major),
      .threshold      (job_threshold[f]),
      .max_versions   (job_max_versions[f]),
      .sel_valid      (sel_valid[f]),
      .sel_desc       (sel_desc[f]),
      .sel_first      (sel_first[f]),
      .sel_last       (sel_last[f]),
      .sel_marker     (sel_marker[f]),
      .sel_redundant  (sel_redundant[f]),
      .sel_key        (sel_key[f]),
      .sel_rowdel     (sel_rowdel[f]),
      .res_valid      (res_valid[f]),
      .res_data       (res_data[f]),
      .res_keep       (res_keep[f]),
      .res_last       (res_last[f]),
      .res_key        (res_key[f]),
      .drop_credit    (res_drop_credit[f]),
      .count_emit     (res_count_emit[f])
    );

    cgm_out u_out (
      .clk            (clk_lane[f]),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .busy           (out_busy[f]),
      .res_valid      (res_valid[f]),
      .res_data       (res_data[f]),
      .res_keep       (res_keep[f]),
      .res_last       (res_last[f]),
      .res_key        (res_key[f]),
      .pop_credit     (out_pop_credit[f]),
      .tvalid_q       (fam_tvalid_q[f]),
      .tready         (fam_tready[f]),
      .tdata          (fam_tdata[f]),
      .tkeep          (fam_tkeep[f]),
      .tlast          (fam_tlast[f]),
      .tuser          (fam_tuser[f])
    );

    // Queue store: low half of each entry in macro A, high half in macro B
    for (genvar half = 0; half < 2; half++) begin : g_sram
      cgm_sram_2p u_sram (
        .clk           (clk_lane[f]),
        .rst_n         (core_rst_n),
        .ren           (sram_ren[f]),
        .raddr         (sram_raddr[f]),
        .rdata         (sram_rdata[f][half*64 +: 64]),
        .wen           (sram_wen[f]),
        .waddr         (sram_waddr[f]),
        .wdata         (sram_wdata[f][half*64 +: 64]),
        .mbist_active  (mbist_active),
        .mbist_ren     (mbist_ren),
        .mbist_raddr   (mbist_raddr),
        .mbist_wen     (mbist_wen),
        .mbist_waddr   (mbist_waddr),
        .mbist_wdata   (mbist_wdata),
        .mbist_compare (mbist_compare),
        .mbist_expect  (mbist_expect),
        .mbist_clear   (mbist_clear),
        .mbist_fail    (macro_fail[2*f+half])
      );
    end
  end

  // Row-index queue store, macros 8 and 9
  for (genvar half = 0; half < 2; half++) begin : g_row_sram
    cgm_sram_2p u_sram (
      .clk           (clk_row_merge),
      .rst_n         (core_rst_n),
      .ren           (rsram_ren),
      .raddr         (rsram_raddr),
      .rdata         (rsram_rdata[half*64 +: 64]),
      .wen           (rsram_wen),
      .waddr         (rsram_waddr),
      .wdata         (rsram_wdata[half*64 +: 64]),
      .mbist_active  (mbist_active),
      .mbist_ren     (mbist_ren),
      .mbist_raddr   (mbist_raddr),
      .mbist_wen     (mbist_wen),
      .mbist_waddr   (mbist_waddr),
      .mbist_wdata   (mbist_wdata),
      .mbist_compare (mbist_compare),
      .mbist_expect  (mbist_expect),
      .mbist_clear   (mbist_clear),
      .mbist_fail    (macro_fail[8+half])
    );
  end

  // PORT MAPPING
  assign fam0_tvalid = fam_tvalid_q[0] & core_rst_n;
  assign fam0_tdata  = fam_tdata[0];
  assign fam0_tkeep  = fam_tkeep[0];
  assign fam0_tlast  = fam_tlast[0];
  assign fam0_tuser  = fam_tuser[0];
  assign fam1_tvalid = fam_tvalid_q[1] & core_rst_n;
  assign fam1_tdata  = fam_tdata[1];
  assign fam1_tkeep  = fam_tkeep[1];
  assign fam1_tlast  = fam_tlast[1];
  assign fam1_tuser  = fam_tuser[1];
  assign fam2_tvalid = fam_tvalid_q[2] & core_rst_n;
  assign fam2_tdata  = fam_tdata[2];
  assign fam2_tkeep  = fam_tkeep[2];
  assign fam2_tlast  = fam_tlast[2];
  assign fam2_tuser  = fam_tuser[2];
  assign fam3_tvalid = fam_tvalid_q[3] & core_rst_n;
  assign fam3_tdata  = fam_tdata[3];
  assign fam3_tkeep  = fam_tkeep[3];
  assign fam3_tlast  = fam_tlast[3];
  assign fam3_tuser  = fam_tuser[3];

  // CONTROL RING
  cgm_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_sync_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cfg_start          (cfg_start),
    .cfg_major          (cfg_major),
    .cfg_run_enable     (cfg_run_enable),
    .cfg_ctime          (cfg_ctime),
    .cfg_ttl            (cfg_ttl),
    .cfg_max_versions   (cfg_max_versions),
    .cfg_snapshot       (cfg_snapshot),
    .core_start_ack     (core_start_ack),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_error         (core_error),
    .core_error_cause   (core_error_cause),
    .core_snapshot_ack  (core_snapshot_ack),
    .done_seen          (ring_done_seen),
    .snap_rows          (snap_rows),
    .snap_cells_in      (snap_cells_in),
    .snap_cells_out     (snap_cells_out)
  );

  // TEST ACCESS PORT AND MBIST
  cgm_tap u_tap (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (tap_mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  cgm_mbist u_mbist (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start_async    (tap_mbist_start),
    .active         (mbist_active),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .macro_fail     (macro_fail),
    .mem_ren        (mbist_ren),
    .mem_raddr      (mbist_raddr),
    .mem_wen        (mbist_wen),
    .mem_waddr      (mbist_waddr),
    .mem_wdata      (mbist_wdata),
    .mem_compare    (mbist_compare),
    .mem_expect     (mbist_expect),
    .mem_clear      (mbist_clear)
  );

endmodule
