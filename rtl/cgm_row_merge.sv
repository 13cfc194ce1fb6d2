// Row-index queues and the eight-way row key merge across the runs.
module cgm_row_merge
  import cgm_pkg::*;
#(
  parameter int FANIN = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              flush,
  output logic                              busy,

  // QUEUE WRITE
  input  logic                              wr_valid,
  input  logic [RUN_W-1:0]                  wr_run,
  input  logic [ROW_W-1:0]                  wr_data,
  input  logic                              wr_last,
  output logic                              credit_valid,
  output logic [RUN_W-1:0]                  credit_run,
  output logic                              err_full,
  output logic                              err_order,

  // QUEUE STORE
  output logic                              sram_ren,
  output logic [ADDR_W-1:0]                 sram_raddr,
  input  logic [2*64-1:0]                   sram_rdata,
  output logic                              sram_wen,
  output logic [ADDR_W-1:0]                 sram_waddr,
  output logic [2*64-1:0]                   sram_wdata,

  // JOB
  input  logic                              job_start,
  input  logic                              job_done,
  input  logic [FANIN-1:0]                  run_enable,

  // ROW OUTPUT
  output logic                              row_valid,
  input  logic                              row_ready,
  output logic [KEY_W-1:0]                  row_key,
  output logic [TS_W-1:0]                   row_rowdel,
  output logic [FANIN*FAMILIES*COUNT_W-1:0] row_counts,
  output logic                              all_ended
);

  localparam int PTR_W    = ADDR_W - RUN_W;
  localparam int RCOUNT_W = FAMILIES * COUNT_W;

  function automatic logic [FANIN-1:0] lowest(input logic [FANIN-1:0] bits);
    logic below;
    below = 1'b0;
    for (int r = 0; r < FANIN; r++) begin
      lowest[r] = bits[r] & !below;
      below = below | bits[r];
    end
  endfunction

  function automatic logic [RUN_W-1:0] encode(input logic [FANIN-1:0] onehot);
    encode = '0;
    for (int r = 0; r < FANIN; r++) begin
      encode = encode | (onehot[r] ? RUN_W'(r) : '0);
    end
  endfunction

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // STATE
  logic                job_active;
  logic [FANIN-1:0]    enabled;
  logic [FANIN-1:0]    end_seen;
  logic [FANIN-1:0]    head_valid;
  logic [FANIN-1:0]    prefetch_valid;
  logic [ROW_W-1:0]    head [FANIN];
  logic [PTR_W-1:0]    write_ptr [FANIN];
  logic [PTR_W-1:0]    read_ptr [FANIN];
  logic [PTR_W:0]      queue_count [FANIN];
  logic                arrive_valid;          // read data on sram_rdata this cycle
  logic [RUN_W-1:0]    arrive_run;
  logic                out_valid;

  // WRITE CHECKS
  logic [FANIN-1:0] wr_select;
  logic [FANIN-1:0] queue_full;
  logic             wr_end_marker;
  logic             wr_after_last;
  logic             wr_queue_full;
  logic             wr_store;
  logic             wr_end;
  logic [PTR_W-1:0] wr_ptr;

  always_comb begin
    wr_ptr = '0;
    for (int r = 0; r < FANIN; r++) begin
      wr_select[r]  = wr_valid && (wr_run == RUN_W'(r));
      queue_full[r] = queue_count[r][PTR_W];
      wr_ptr        = wr_ptr | (wr_select[r] ? write_ptr[r] : '0);
    end
  end

  assign wr_end_marker = (wr_data[COUNTS_LO +: RCOUNT_W] == '0) && (wr_data[ROWDEL_LO +: TS_W] == '0);
  assign wr_after_last = |(wr_select & end_seen);
  assign wr_queue_full = |(wr_select & queue_full);

  assign err_order = wr_valid && wr_after_last;
  assign err_full  = wr_valid && !wr_after_last && !wr_end_marker && wr_queue_full;
  assign wr_store  = wr_valid && !wr_after_last && !wr_end_marker && !wr_queue_full && !flush;
  assign wr_end    = wr_valid && !wr_after_last && wr_last && (wr_end_marker || !wr_queue_full) && !flush;

  assign sram_wen   = wr_store;
  assign sram_waddr = {wr_run, wr_ptr};
  assign sram_wdata = wr_data;

  // RUN STATUS
  logic [FANIN-1:0] arrive;
  logic [FANIN-1:0] queue_nonempty;
  logic [FANIN-1:0] ended;
  logic [FANIN-1:0] candidate;
  logic [FANIN-1:0] hold_none;
  logic [FANIN-1:0] hold_one;
  logic [FANIN-1:0] hold_two;

  // A prefetch entry is only ever valid behind a valid head, and at most two of head, prefetch and
  // arriving data are valid, so the three holding levels below cover every case.
  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      arrive[r]         = arrive_valid && (arrive_run == RUN_W'(r));
      queue_nonempty[r] = queue_count[r] != '0;
      ended[r]          = !enabled[r] ||
                          (end_seen[r] && !queue_nonempty[r] && !head_valid[r] && !prefetch_valid[r] && !arrive[r]);
      candidate[r]      = enabled[r] && head_valid[r];
      hold_none[r]      = !head_valid[r] && !arrive[r];
      hold_two[r]       = (head_valid[r] && prefetch_valid[r]) || (head_valid[r] && arrive[r]);
      hold_one[r]       = !hold_none[r] && !hold_two[r];
    end
  end

  // PAIRWISE COMPARES
  logic [KEY_W-1:0] head_key [FANIN];
  logic [TS_W-1:0]  head_rowdel [FANIN];
  logic [FANIN-1:0] key_below [FANIN];        // [i][j]: key of head j is below key of head i
  logic [FANIN-1:0] rowdel_above [FANIN];     // [i][j]: row delete of head j is newer than that of head i

  for (genvar i = 0; i < FANIN; i++) begin : g_head_fields
    assign head_key[i]    = head[i][KEY_LO +: KEY_W];
    assign head_rowdel[i] = head[i][ROWDEL_LO +: TS_W];
  end

  for (genvar i = 0; i < FANIN; i++) begin : g_compare_row
    for (genvar j = 0; j < FANIN; j++) begin : g_compare_column
      if (i == j) begin : g_diagonal
        assign key_below[i][j]    = 1'b0;
        assign rowdel_above[i][j] = 1'b0;
      end else if (i < j) begin : g_pair
        logic key_less;
        logic key_equal;
        logic rowdel_less;
        logic rowdel_equal;

        assign key_less        = head_key[i] < head_key[j];
        assign key_equal       = head_key[i] == head_key[j];
        assign rowdel_less     = head_rowdel[i] < head_rowdel[j];
        assign rowdel_equal    = head_rowdel[i] == head_rowdel[j];
        assign key_below[i][j] = !key_less && !key_equal;
        assign key_below[j][i] = key_less;
        assign rowdel_above[i][j] = rowdel_less;
        assign rowdel_above[j][i] = !rowdel_less && !rowdel_equal;
      end
    end
  end

  // ISSUE AND POP
  logic [FANIN-1:0] mask;
  logic [FANIN-1:0] rowdel_pick;
  logic [FANIN-1:0] pop;
  logic             heads_ready;
  logic             issue;

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      mask[r] = candidate[r] && !(|(candidate & key_below[r]));
    end
    for (int r = 0; r < FANIN; r++) begin
      rowdel_pick[r] = mask[r] && !(|(mask & rowdel_above[r]));
    end
  end

  assign heads_ready = &(ended | head_valid);
  assign issue       = job_active && heads_ready && (|candidate) && (!out_valid || row_ready) && !flush;
  assign pop         = mask & {FANIN{issue}};

  // READ CHOICE
  // Runs are ranked by what they hold after this cycle's pop. A run left with nothing comes first,
  // because its empty head stops every issue.
  logic [FANIN-1:0] read_urgent;
  logic [FANIN-1:0] read_normal;
  logic [FANIN-1:0] read_pick;
  logic             read_valid;
  logic [RUN_W-1:0] read_run;
  logic [PTR_W-1:0] read_run_ptr;

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      read_urgent[r] = queue_nonempty[r] && (pop[r] ? hold_one[r] : hold_none[r]);
      read_normal[r] = queue_nonempty[r] && (pop[r] ? hold_two[r] : hold_one[r]);
    end
  end

  assign read_pick  = (|read_urgent) ? lowest(read_urgent) : lowest(read_normal);
  assign read_valid = (|(read_urgent | read_normal)) && !flush && rst_local_n;
  assign read_run   = encode(read_pick);

  always_comb begin
    read_run_ptr = '0;
    for (int r = 0; r < FANIN; r++) begin
      read_run_ptr = read_run_ptr | (read_pick[r] ? read_ptr[r] : '0);
    end
  end

  assign sram_ren   = read_valid;
  assign sram_raddr = {read_run, read_run_ptr};

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush) begin
      arrive_valid <= 1'b0;
      arrive_run   <= '0;
    end else begin
      arrive_valid <= read_valid;
      arrive_run   <= read_run;
    end
  end

  assign credit_valid = arrive_valid && !flush;
  assign credit_run   = arrive_run;

  // PER RUN QUEUE, HEAD AND PREFETCH
  for (genvar r = 0; r < FANIN; r++) begin : g_run
    logic             head_load;
    logic             prefetch_load;
    logic             head_clock;
    logic             prefetch_clock;
    logic [ROW_W-1:0] head_q;
    logic [ROW_W-1:0] prefetch_q;
    logic [PTR_W-1:0] write_ptr_q;
    logic [PTR_W-1:0] read_ptr_q;
    logic [PTR_W:0]   count_q;
    logic             written;
    logic             read;

    assign head_load     = pop[r] ? (prefetch_valid[r] || arrive[r]) : (arrive[r] && !head_valid[r]);
    assign prefetch_load = arrive[r] && head_valid[r] && (!pop[r] || prefetch_valid[r]);
    assign written       = wr_store && wr_select[r];
    assign read          = read_valid && read_pick[r];

    // Queue pointers
    always_ff @(posedge clk) begin
      if (!rst_local_n || flush) begin
        write_ptr_q <= '0;
        read_ptr_q  <= '0;
        count_q     <= '0;
      end else begin
        if (written) begin
          write_ptr_q <= write_ptr_q + 1'b1;
        end
        if (read) begin
          read_ptr_q <= read_ptr_q + 1'b1;
        end
        if (written && !read) begin
          count_q <= count_q + 1'b1;
        end else if (read && !written) begin
          count_q <= count_q - 1'b1;
        end
      end
    end

    // Valid bits and end of run
    always_ff @(posedge clk) begin
      if (!rst_local_n || flush) begin
        head_valid[r]     <= 1'b0;
        prefetch_valid[r] <= 1'b0;
        end_seen[r]       <= 1'b0;
      end else begin
        if (pop[r]) begin
          head_valid[r]     <= prefetch_valid[r] || arrive[r];
          prefetch_valid[r] <= prefetch_valid[r] && arrive[r];
        end else begin
          head_valid[r]     <= head_valid[r] || arrive[r];
          prefetch_valid[r] <= prefetch_valid[r] || (arrive[r] && head_valid[r]);
        end
        if (wr_end && wr_select[r]) begin
          end_seen[r] <= 1'b1;
        end else if (job_done) begin
          end_seen[r] <= 1'b0;
        end
      end
    end

    // Head and prefetch entries
    cgm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    cgm_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_load || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clock)
    );

    always_ff @(posedge head_clock) begin
      if (!rst_local_n) begin
        head_q <= '0;
      end else if (head_load) begin
        head_q <= prefetch_valid[r] ? prefetch_q : sram_rdata;
      end
    end

    always_ff @(posedge prefetch_clock) begin
      if (!rst_local_n) begin
        prefetch_q <= '0;
      end else if (prefetch_load) begin
        prefetch_q <= sram_rdata;
      end
    end

    assign head[r]        = head_q;
    assign write_ptr[r]   = write_ptr_q;
    assign read_ptr[r]    = read_ptr_q;
    assign queue_count[r] = count_q;

    // Holding checks
    always_ff @(posedge clk) begin
      if (rst_local_n && !flush) begin
        assert (!(head_valid[r] && prefetch_valid[r] && arrive[r]))
          else $error("row merge run %0d holds more than two entries", r);
        assert (head_valid[r] || !prefetch_valid[r])
          else $error("row merge run %0d has a prefetch entry without a head", r);
        assert (!(read && !written && count_q == '0))
          else $error("row merge run %0d read from an empty queue", r);
      end
    end
  end

  // JOB
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      job_active <= 1'b0;
      enabled    <= '0;
    end else begin
      if (flush || job_done) begin
        job_active <= 1'b0;
      end else if (job_start) begin
        job_active <= 1'b1;
      end
      if (job_start) begin
        enabled <= run_enable;
      end
    end
  end

  // OUTPUT ROW
  logic                              out_clock;
  logic [KEY_W-1:0]                  key_next;
  logic [TS_W-1:0]                   rowdel_next;
  logic [FANIN*FAMILIES*COUNT_W-1:0] counts_next;
  logic [KEY_W-1:0]                  key_q;
  logic [TS_W-1:0]                   rowdel_q;
  logic [FANIN*FAMILIES*COUNT_W-1:0] counts_q;

  // Plain OR selects are enough here because every masked head holds the same key and tied row deletes are equal.
  always_comb begin
    key_next    = '0;
    rowdel_next = '0;
    for (int r = 0; r < FANIN; r++) begin
      key_next                       = key_next | (mask[r] ? head_key[r] : '0);
      rowdel_next                    = rowdel_next | (rowdel_pick[r] ? head_rowdel[r] : '0);
      counts_next[r*RCOUNT_W +: RCOUNT_W] = mask[r] ? head[r][COUNTS_LO +: RCOUNT_W] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush) begin
      out_valid <= 1'b0;
    end else if (issue) begin
      out_valid <= 1'b1;
    end else if (row_ready) begin
      out_valid <= 1'b0;
    end
  end

  cgm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (issue || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_local_n) begin
      key_q    <= '0;
      rowdel_q <= '0;
      counts_q <= '0;
    end else if (issue) begin
      key_q    <= key_next;
      rowdel_q <= rowdel_next;
      counts_q <= counts_next;
    end
  end

  assign row_valid  = out_valid;
  assign row_key    = key_q;
  assign row_rowdel = rowdel_q;
  assign row_counts = counts_q;

  // STATUS
  assign all_ended = job_active && (&ended) && !out_valid;
  assign busy      = !rst_local_n || arrive_valid || out_valid || (|head_valid) || (|prefetch_valid) ||
                     (|queue_nonempty);

  // Interface checks
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (!wr_valid || (int'(wr_run) < FANIN))
        else $error("row merge write to run %0d outside the fan-in", wr_run);
      assert (!(job_start && job_done))
        else $error("row merge saw job start and job done together");
    end
  end

endmodule
