package cgm_ref_model;

  import cgm_pkg::*;

  typedef logic [DESC_W-1:0] desc_t;

  // PORT BEATS
  typedef struct {
    logic [DESC_W-1:0] data;
    bit                keep;
    bit                last;
    logic [KEY_W-1:0]  key;
  } out_beat_t;

  typedef struct {
    int           run;
    logic [511:0] data;
    logic [63:0]  keep;
    int           seq;
    int           tag;
    bit           force_send;   // sent without a credit
  } cell_beat_t;

  typedef struct {
    int           run;
    logic [127:0] data;
    bit           last;
    int           seq;
    bit           uses_credit;
    bit           force_send;
  } row_beat_t;

  // DESCRIPTOR FIELDS
  function automatic desc_t make_desc(logic [31:0] column, logic [47:0] ts, logic [1:0] kind, logic [45:0] handle);
    return {column, ts, kind, handle};
  endfunction

  function automatic logic [31:0] column_of(desc_t desc);
    return desc[COL_LO +: COL_W];
  endfunction

  function automatic logic [47:0] ts_of(desc_t desc);
    return desc[TS_LO +: TS_W];
  endfunction

  function automatic logic [1:0] type_of(desc_t desc);
    return desc[TYPE_LO +: TYPE_W];
  endfunction

  function automatic desc_t marker_desc(logic [47:0] rowdel);
    return make_desc(32'h0, rowdel, TYPE_DEL_FAM, 46'h0);
  endfunction

  function automatic bit comes_before(desc_t a, int run_a, desc_t b, int run_b);
    logic [ORDER_W-1:0] key_a;
    logic [ORDER_W-1:0] key_b;
    key_a = order_key(a);
    key_b = order_key(b);
    if (key_a != key_b) begin
      return key_a < key_b;
    end
    return run_a < run_b;
  endfunction

  function automatic string beat_text(out_beat_t beat);
    if (!beat.keep) begin
      return $sformatf("end-of-row key %h last %0b data %h", beat.key, beat.last, beat.data);
    end
    return $sformatf("cell col %0h ts %h type %0d handle %h last %0b key %h", column_of(beat.data), ts_of(beat.data),
                     type_of(beat.data), beat.data[45:0], beat.last, beat.key);
  endfunction

  // ONE RUN'S ROW
  class cgm_row;
    logic [KEY_W-1:0] key;
    logic [TS_W-1:0]  rowdel;
    desc_t            cells [FAMILIES][$];

    function new(logic [KEY_W-1:0] key = '0, logic [TS_W-1:0] rowdel = '0);
      this.key = key;
      this.rowdel = rowdel;
    endfunction

    function int count(int family);
      return cells[family].size();
    endfunction

    function int longest();
      int most;
      most = 0;
      for (int f = 0; f < FAMILIES; f++) begin
        if (cells[f].size() > most) most = cells[f].size();
      end
      return most;
    endfunction

    function bit is_empty_entry();
      return longest() == 0 && rowdel == 0;
    endfunction

    function logic [ROW_W-1:0] entry();
      logic [ROW_W-1:0] value;
      value = '0;
      for (int f = 0; f < FAMILIES; f++) begin
        value[COUNTS_LO + 8*f +: 8] = cells[f].size();
      end
      value[ROWDEL_LO +: TS_W] = rowdel;
      value[KEY_LO +: KEY_W] = key;
      return value;
    endfunction

    // Puts cells of one family in merge order; the sender rule needs it
    function void sort_family(int family);
      desc_t sorted [$];
      for (int i = 0; i < cells[family].size(); i++) begin
        int at;
        at = sorted.size();
        for (int j = 0; j < sorted.size(); j++) begin
          if (comes_before(cells[family][i], 0, sorted[j], 0)) begin
            at = j;
            break;
          end
        end
        sorted.insert(at, cells[family][i]);
      end
      cells[family] = sorted;
    endfunction
  endclass

  // ONE JOB AND ITS EXPECTED RESULT
  class cgm_job;
    bit               major;
    logic [7:0]       run_enable;
    logic [TS_W-1:0]  ctime;
    logic [TS_W-1:0]  ttl [FAMILIES];
    logic [15:0]      max_versions [FAMILIES];
    cgm_row           rows [8][$];
    bit               end_marker [8];     // close with a separate end-marker beat
    int               ignored_entry [8];  // row position ahead of which an ignored entry goes, -1 none
    int               runs_present;       // runs of the block, FANIN

    out_beat_t        expected [FAMILIES][$];
    logic [KEY_W-1:0] row_keys [$];
    int               rows_granted;
    int               cells_in [FAMILIES];
    int               cells_out [FAMILIES];
    int               beats_out [FAMILIES];

    function new();
      major = 0;
      run_enable = 8'h00;
      runs_present = 8;
      ctime = '0;
      for (int f = 0; f < FAMILIES; f++) begin
        ttl[f] = '0;
        max_versions[f] = '0;
      end
      for (int r = 0; r < 8; r++) begin
        end_marker[r] = 0;
        ignored_entry[r] = -1;
      end
    endfunction

    function void add_row(int run, cgm_row row);
      for (int f = 0; f < FAMILIES; f++) begin
        row.sort_family(f);
      end
      rows[run].push_back(row);
      run_enable[run] = 1'b1;
    endfunction

    function logic [TS_W-1:0] threshold(int family);
      if (ttl[family] != 0 && ttl[family] <= ctime) begin
        return ctime - ttl[family];
      end
      return '0;
    endfunction

    // RESOLVER
    function void resolve(int family, logic [KEY_W-1:0] key, logic [TS_W-1:0] rowdel, desc_t cells [$]);
      desc_t            items [$];
      bit               is_marker [$];
      logic [TS_W-1:0]  limit;
      logic [TS_W-1:0]  df_ts;
      logic [TS_W-1:0]  dc_ts;
      logic [TS_W-1:0]  dcell_ts;
      int               versions;
      bit               column_valid;
      logic [31:0]      column;
      bit               previous_valid;
      desc_t            previous;
      bit               sent;
      out_beat_t        beat;

      if (!major && rowdel != 0) begin
        bit redundant;
        redundant = cells.size() > 0 && type_of(cells[0]) == TYPE_DEL_FAM && ts_of(cells[0]) >= rowdel;
        if (!redundant) begin
          items.push_back(marker_desc(rowdel));
          is_marker.push_back(1'b1);
        end
      end
      foreach (cells[i]) begin
        items.push_back(cells[i]);
        is_marker.push_back(1'b0);
      end

      limit = threshold(family);
      df_ts = '0;
      dc_ts = '0;
      dcell_ts = '0;
      versions = 0;
      column_valid = 0;
      column = '0;
      previous_valid = 0;
      previous = '0;
      sent = 0;

      for (int i = 0; i < items.size(); i++) begin
        bit    keep;
        bit    last;
        desc_t current;
        current = items[i];
        last = (i == items.size() - 1);
        keep = 0;

        if (is_marker[i]) begin
          keep = 1;
          df_ts = rowdel;
        end
        else if (previous_valid && column_of(current) == column_of(previous) && ts_of(current) == ts_of(previous) &&
                 type_of(current) == type_of(previous)) begin
          keep = 0;
        end
        else begin
          previous = current;
          previous_valid = 1;
          if (!column_valid || column_of(current) != column) begin
            column_valid = 1;
            column = column_of(current);
            dc_ts = '0;
            dcell_ts = '0;
            versions = 0;
          end
          case (type_of(current))
            TYPE_DEL_FAM: begin
              if (ts_of(current) > df_ts) df_ts = ts_of(current);
              keep = !major;
            end
            TYPE_DEL_COL: begin
              if (ts_of(current) > dc_ts) dc_ts = ts_of(current);
              keep = !major;
            end
            TYPE_DEL_CELL: begin
              dcell_ts = ts_of(current);
              keep = !major;
            end
            default: begin
              keep = 1;
              if (rowdel != 0 && ts_of(current) <= rowdel) keep = 0;
              if (df_ts != 0 && ts_of(current) <= df_ts) keep = 0;
              if (dc_ts != 0 && ts_of(current) <= dc_ts) keep = 0;
              if (dcell_ts != 0 && ts_of(current) == dcell_ts) keep = 0;
              if (limit != 0 && ts_of(current) < limit) keep = 0;
              if (max_versions[family] != 0 && versions >= max_versions[family]) keep = 0;
              if (keep) versions++;
            end
          endcase
        end

        if (keep) begin
          beat.data = current;
          beat.keep = 1;
          beat.last = last;
          beat.key = key;
          expected[family].push_back(beat);
          cells_out[family]++;
          beats_out[family]++;
          sent = 1;
        end
        else if (last && sent) begin
          beat.data = '0;
          beat.keep = 0;
          beat.last = 1;
          beat.key = key;
          expected[family].push_back(beat);
          beats_out[family]++;
        end
      end
    endfunction

    // ROW MERGE AND EXPECTED STREAMS
    function void compute();
      bit    key_seen [logic [KEY_W-1:0]];
      int    position [8];
      logic [KEY_W-1:0] key;

      for (int f = 0; f < FAMILIES; f++) begin
        expected[f].delete();
        cells_in[f] = 0;
        cells_out[f] = 0;
        beats_out[f] = 0;
      end
      row_keys.delete();
      rows_granted = 0;

      for (int r = 0; r < 8; r++) begin
        position[r] = 0;
        if (!run_enable[r] || r >= runs_present) continue;
        for (int i = 0; i < rows[r].size(); i++) begin
          if (i > 0 && rows[r][i].key <= rows[r][i-1].key) begin
            $display("MODEL: run %0d row keys not ascending at row %0d", r, i);
          end
          if (!rows[r][i].is_empty_entry()) key_seen[rows[r][i].key] = 1;
        end
      end

      if (key_seen.first(key)) begin
        do begin
          logic [TS_W-1:0] rowdel;
          bit              member [8];
          rowdel = '0;
          for (int r = 0; r < 8; r++) begin
            member[r] = 0;
            if (!run_enable[r] || r >= runs_present) continue;
            while (position[r] < rows[r].size() && rows[r][position[r]].is_empty_entry()) position[r]++;
            if (position[r] < rows[r].size() && rows[r][position[r]].key == key) begin
              member[r] = 1;
              if (rows[r][position[r]].rowdel > rowdel) rowdel = rows[r][position[r]].rowdel;
            end
          end

          for (int f = 0; f < FAMILIES; f++) begin
            desc_t merged [$];
            int    merged_run [$];
            for (int r = 0; r < 8; r++) begin
              if (!member[r]) continue;
              for (int i = 0; i < rows[r][position[r]].cells[f].size(); i++) begin
                desc_t current;
                int    at;
                current = rows[r][position[r]].cells[f][i];
                at = merged.size();
                for (int j = 0; j < merged.size(); j++) begin
                  if (comes_before(current, r, merged[j], merged_run[j])) begin
                    at = j;
                    break;
                  end
                end
                merged.insert(at, current);
                merged_run.insert(at, r);
              end
            end
            cells_in[f] += merged.size();
            resolve(f, key, rowdel, merged);
          end

          for (int r = 0; r < 8; r++) begin
            if (member[r]) position[r]++;
          end
          row_keys.push_back(key);
          rows_granted++;
        end while (key_seen.next(key));
      end
    endfunction

    // SENDER STREAMS IN GLOBAL ROW ORDER
    // Beats of one run's row pack the families side by side, so a row with k cells per family needs k beats.
    function void make_beats(ref cell_beat_t cell_beats [$], ref row_beat_t row_beats [$], ref int seq);
      int               position [8];
      bit               key_seen [logic [KEY_W-1:0]];
      logic [KEY_W-1:0] key;
      row_beat_t        row_beat;
      cell_beat_t       cell_beat;

      for (int r = 0; r < 8; r++) begin
        position[r] = 0;
        if (!run_enable[r] || r >= runs_present) continue;
        for (int i = 0; i < rows[r].size(); i++) key_seen[rows[r][i].key] = 1;
        if (rows[r].size() == 0) begin
          row_beat.run = r;
          row_beat.data = {48'h0000_5a5a_0000 ^ (48'(r) << 40), 80'h0};
          row_beat.last = 1;
          row_beat.seq = seq++;
          row_beat.uses_credit = 0;
          row_beat.force_send = 0;
          row_beats.push_back(row_beat);
        end
      end

      if (key_seen.first(key)) begin
        do begin
          for (int r = 0; r < 8; r++) begin
            cgm_row row;
            bit     final_row;
            if (!run_enable[r] || r >= runs_present) continue;
            if (position[r] >= rows[r].size() || rows[r][position[r]].key != key) continue;
            row = rows[r][position[r]];
            final_row = (position[r] == rows[r].size() - 1);

            if (ignored_entry[r] == position[r]) begin
              row_beat.run = r;
              row_beat.data = {key ^ 48'h800, 80'h0};
              row_beat.last = 0;
              row_beat.seq = seq++;
              row_beat.uses_credit = 0;
          row_beat.force_send = 0;
              row_beats.push_back(row_beat);
            end

            row_beat.run = r;
            row_beat.data = row.entry();
            row_beat.last = final_row && !end_marker[r];
            row_beat.seq = seq++;
            row_beat.uses_credit = !(row.is_empty_entry());
            row_beat.force_send = 0;
            row_beats.push_back(row_beat);

            for (int i = 0; i < row.longest(); i++) begin
              cell_beat.run = r;
              cell_beat.data = '0;
              cell_beat.keep = '0;
              cell_beat.seq = seq++;
              cell_beat.tag = 0;
              cell_beat.force_send = 0;
              for (int f = 0; f < FAMILIES; f++) begin
                if (i < row.count(f)) begin
                  cell_beat.data[128*f +: 128] = row.cells[f][i];
                  cell_beat.keep[16*f +: 16] = 16'hFFFF;
                end
              end
              cell_beats.push_back(cell_beat);
            end

            if (final_row && end_marker[r]) begin
              row_beat.run = r;
              row_beat.data = {~key, 80'h0};
              row_beat.last = 1;
              row_beat.seq = seq++;
              row_beat.uses_credit = 0;
          row_beat.force_send = 0;
              row_beats.push_back(row_beat);
            end
            position[r]++;
          end
        end while (key_seen.next(key));
      end
    endfunction
  endclass

endpackage
