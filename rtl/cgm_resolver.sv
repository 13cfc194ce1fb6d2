// Applies row, family, column and cell deletes, TTL and version limits to one family.
module cgm_resolver
  import cgm_pkg::*;
#(
  parameter int FAMILY = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              busy,

  // JOB CONFIGURATION
  input  logic              major,
  input  logic [TS_W-1:0]   threshold,
  input  logic [15:0]       max_versions,

  // FROM THE LANE OUTPUT REGISTER
  input  logic              sel_valid,
  input  logic [DESC_W-1:0] sel_desc,
  input  logic              sel_first,
  input  logic              sel_last,
  input  logic              sel_marker,
  input  logic              sel_redundant,
  input  logic [KEY_W-1:0]  sel_key,
  input  logic [TS_W-1:0]   sel_rowdel,

  // TO THE OUTPUT FIFO
  output logic              res_valid,
  output logic [DESC_W-1:0] res_data,
  output logic              res_keep,
  output logic              res_last,
  output logic [KEY_W-1:0]  res_key,
  output logic              drop_credit,
  output logic              count_emit
);

  // Byte-wise compare, so that synthesis builds a shallow tree rather than a ripple chain
  function automatic logic ts_below(input logic [TS_W-1:0] a, input logic [TS_W-1:0] b);
    logic [TS_W/8-1:0] byte_below;
    logic [TS_W/8-1:0] byte_equal;
    logic              below;
    for (int i = 0; i < TS_W / 8; i++) begin
      byte_below[i] = a[i*8 +: 8] < b[i*8 +: 8];
      byte_equal[i] = a[i*8 +: 8] == b[i*8 +: 8];
    end
    below = 1'b0;
    for (int i = 0; i < TS_W / 8; i++) begin
      below = byte_below[i] || (byte_equal[i] && below);
    end
    return below;
  endfunction

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // STAGE 1 REGISTERS
  logic              s1_valid;
  logic [DESC_W-1:0] s1_desc;          // also the previous entry in stage 1
  logic [KEY_W-1:0]  s1_key;
  logic              s1_first;
  logic              s1_last;
  logic              s1_new_column;
  logic              s1_put_live;      // put that survived duplicate, row delete and TTL
  logic              s1_family_load;
  logic              s1_column_load;
  logic              s1_cell_load;
  logic              s1_keep_delete;
  logic              s1_ts_nonzero;
  logic              previous_valid;

  logic [TS_W-1:0]   s1_ts;

  assign s1_ts = s1_desc[TS_LO +: TS_W];

  // STAGE 1: COMPARES WITHOUT STATE
  logic [TS_W-1:0]  sel_ts;
  logic [1:0]       sel_type;
  logic             same_column;
  logic             same_cell;
  logic             duplicate;
  logic             new_column;
  logic             row_deleted;
  logic             expired;
  logic             live;
  logic             is_put;

  assign sel_ts   = sel_desc[TS_LO +: TS_W];
  assign sel_type = sel_desc[TYPE_LO +: TYPE_W];

  // A marker is always the first entry of its row, so it never has a previous cell.
  assign same_column = sel_desc[COL_LO +: COL_W] == s1_desc[COL_LO +: COL_W];
  assign same_cell   = same_column && sel_ts == s1_ts && sel_type == s1_desc[TYPE_LO +: TYPE_W];
  assign duplicate   = !sel_first && previous_valid && same_cell;
  assign new_column  = sel_first || !previous_valid || !same_column;

  assign row_deleted = (sel_rowdel != '0) && !ts_below(sel_rowdel, sel_ts);
  assign expired     = (threshold != '0) && ts_below(sel_ts, threshold);

  assign live   = !duplicate && !(sel_marker && sel_redundant);
  assign is_put = sel_type == TYPE_PUT;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      s1_valid       <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      s1_valid <= sel_valid;
      if (sel_valid) begin
        previous_valid <= !sel_marker;
      end
    end
  end

  logic s1_clk;

  cgm_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (sel_valid || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // Only the merge-order fields are held over idle cycles, for the duplicate and column compares. The rest is
  // read only while s1_valid is set.
  always_ff @(posedge s1_clk) begin
    if (sel_valid) begin
      s1_desc[DESC_W-1:TYPE_LO] <= sel_desc[DESC_W-1:TYPE_LO];
    end
    s1_desc[HANDLE_W-1:0] <= sel_desc[HANDLE_W-1:0];
    s1_key                <= sel_key;
    s1_first              <= sel_first;
    s1_last               <= sel_last;
    s1_new_column         <= new_column;
    s1_put_live           <= live && is_put && !row_deleted && !expired;
    s1_family_load        <= live && sel_type == TYPE_DEL_FAM;
    s1_column_load        <= live && sel_type == TYPE_DEL_COL;
    s1_cell_load          <= live && sel_type == TYPE_DEL_CELL;
    // A delete marker below its family's TTL threshold masks only expired puts, so a minor compaction drops it
    // (release 1.3); a marker at the threshold is kept.
    s1_keep_delete        <= live && !is_put && !major && !expired;
    s1_ts_nonzero         <= sel_ts != '0;
  end

  // STAGE 2: ROW STATE LOOP
  logic [TS_W-1:0] family_ts;
  logic            family_set;
  logic [TS_W-1:0] column_ts;
  logic            column_set;
  logic [TS_W-1:0] cell_ts;
  logic            cell_set;
  logic [15:0]     versions;

  logic            family_cover;
  logic            column_cover;
  logic            cell_cover;
  logic            version_full;
  logic            put_kept;

  assign family_cover = !s1_first && family_set && !ts_below(family_ts, s1_ts);
  assign column_cover = !s1_new_column && column_set && !ts_below(column_ts, s1_ts);
  assign cell_cover   = !s1_new_column && cell_set && (s1_ts == cell_ts);
  // The count stops at the limit, so equality is enough and keeps a magnitude compare out of the loop.
  assign version_full = !s1_new_column && (max_versions != '0) && (versions == max_versions);

  assign put_kept = s1_put_live && !family_cover && !column_cover && !cell_cover && !version_full;

  // A delete marker that the row's state already covers is dropped in a minor compaction, as a put that it
  // covers would be. The state loads below still take it, so later entries see the same state.
  logic delete_covered;

  assign delete_covered = (s1_family_load && family_cover)
                       || (s1_column_load && (family_cover || column_cover))
                       || (s1_cell_load && (family_cover || column_cover || cell_cover));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      family_set <= 1'b0;
      column_set <= 1'b0;
      cell_set   <= 1'b0;
      versions   <= '0;
    end else if (s1_valid) begin
      if (s1_family_load && !family_cover) begin
        family_set <= s1_ts_nonzero;
      end else if (s1_first) begin
        family_set <= 1'b0;
      end

      if (s1_column_load && !column_cover) begin
        column_set <= s1_ts_nonzero;
      end else if (s1_new_column) begin
        column_set <= 1'b0;
      end

      if (s1_cell_load) begin
        cell_set <= s1_ts_nonzero;
      end else if (s1_new_column) begin
        cell_set <= 1'b0;
      end

      if (s1_new_column) begin
        versions <= 16'(put_kept);
      end else if (put_kept) begin
        versions <= versions + 16'd1;
      end
    end
  end

  // Delete timestamps
  logic family_clk;
  logic column_clk;
  logic cell_clk;

  cgm_clock_gate u_family_gate (
    .clk         (clk),
    .enable      ((s1_valid && s1_family_load) || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (family_clk)
  );

  cgm_clock_gate u_column_gate (
    .clk         (clk),
    .enable      ((s1_valid && s1_column_load) || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  cgm_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      ((s1_valid && s1_cell_load) || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge family_clk) begin
    if (s1_valid && s1_family_load && !family_cover) begin
      family_ts <= s1_ts;
    end
  end

  always_ff @(posedge column_clk) begin
    if (s1_valid && s1_column_load && !column_cover) begin
      column_ts <= s1_ts;
    end
  end

  always_ff @(posedge cell_clk) begin
    if (s1_valid && s1_cell_load) begin
      cell_ts <= s1_ts;
    end
  end

  // STAGE 2 REGISTERS
  logic              s2_valid;
  logic [DESC_W-1:0] s2_desc;
  logic [KEY_W-1:0]  s2_key;
  logic              s2_first;
  logic              s2_last;
  logic              s2_kept;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  cgm_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // Stage 2 and the result registers are read only while their valid is set, so they need no hold and load on
  // every edge that reaches them.
  always_ff @(posedge s2_clk) begin
    s2_desc  <= s1_desc;
    s2_key   <= s1_key;
    s2_first <= s1_first;
    s2_last  <= s1_last;
    s2_kept  <= put_kept || (s1_keep_delete && !delete_covered);
  end

  // STAGE 3: BEAT DECISION
  logic row_sent;
  logic sent_before;
  logic beat;

  // A dropped last entry still closes the row when an earlier beat of the row went out.
  assign sent_before = !s2_first && row_sent;
  assign beat        = s2_kept || (s2_last && sent_before);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      row_sent    <= 1'b0;
      res_valid   <= 1'b0;
      drop_credit <= 1'b0;
      count_emit  <= 1'b0;
    end else begin
      if (s2_valid) begin
        row_sent <= sent_before || s2_kept;
      end
      res_valid   <= s2_valid && beat;
      drop_credit <= s2_valid && !beat;
      count_emit  <= s2_valid && s2_kept;
    end
  end

  logic res_clk;

  cgm_clock_gate u_res_gate (
    .clk         (clk),
    .enable      ((s2_valid && beat) || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data <= s2_kept ? s2_desc : '0;
    res_keep <= s2_kept;
    res_last <= s2_last;
    res_key  <= s2_key;
  end

  assign busy = s1_valid || s2_valid || res_valid || drop_credit || count_emit;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_local_n && sel_valid && sel_marker) begin
      marker_first : assert (sel_first && sel_desc[TYPE_LO +: TYPE_W] == TYPE_DEL_FAM)
        else $error("family %0d: marker is not the first entry of its row", FAMILY);
    end
  end

endmodule
