// Family lane: per-run queues and heads, the winner select loop and the row barrier for one family.
module cgm_lane
  import cgm_pkg::*;
#(
  parameter int FANIN  = 8,
  parameter int FAMILY = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     flush,
  output logic                     busy,
  output logic                     idle,

  // QUEUE WRITE
  input  logic                     wr_valid,
  input  logic [RUN_W-1:0]         wr_run,
  input  logic [DESC_W-1:0]        wr_data,
  output logic                     credit_valid,
  output logic [RUN_W-1:0]         credit_run,
  output logic                     err_full,

  // QUEUE STORE
  output logic                     sram_ren,
  output logic [ADDR_W-1:0]        sram_raddr,
  input  logic [2*64-1:0]          sram_rdata,
  output logic                     sram_wen,
  output logic [ADDR_W-1:0]        sram_waddr,
  output logic [2*64-1:0]          sram_wdata,

  // ROW BROADCAST AND BARRIER
  input  logic                     bcast_valid,
  input  logic [FANIN*COUNT_W-1:0] bcast_counts,
  input  logic                     bcast_marker,
  output logic                     row_credit,
  output logic                     report,
  input  logic                     grant,
  input  logic [KEY_W-1:0]         grant_key,
  input  logic [TS_W-1:0]          grant_rowdel,

  // SELECT OUTPUT
  output logic                     sel_valid,
  output logic [DESC_W-1:0]        sel_desc,
  output logic                     sel_first,
  output logic                     sel_last,
  output logic                     sel_marker,
  output logic                     sel_redundant,
  output logic [KEY_W-1:0]         sel_key,
  output logic [TS_W-1:0]          sel_rowdel,
  input  logic                     drop_credit,
  input  logic                     pop_credit,
  output logic                     count_select
);

  localparam int PTR_W     = 4;                          // queue entry pointer
  localparam int OCC_W     = 5;                          // queue occupancy, 0 to 16
  localparam int RESERVE_W = 11;                         // six rows of 255 cells
  localparam int SLOT_W    = 3;                          // row FIFO slot
  localparam int CREDIT_W  = 4;                          // output credits, 0 to 8
  localparam int PAIRS     = FANIN * (FANIN - 1) / 2;    // upper triangle of the matrix
  localparam int SUM_W     = 6;                          // sums of clipped counts

  // Upper-triangle position of the pair (i, j), i < j
  function automatic int pair_index(input int i, input int j);
    pair_index = i * (2 * FANIN - i - 1) / 2 + j - i - 1;
  endfunction

  // Cell count clipped to 3, enough for the report rule
  function automatic logic [1:0] clip_count(input logic [COUNT_W-1:0] count);
    clip_count = (count > COUNT_W'(3)) ? 2'd3 : count[1:0];
  endfunction

  // LOCAL RESET
  logic rst_local_n;
  logic clear;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  assign clear = !rst_local_n || flush;

  // STATE
  logic [DESC_W-1:0]    head [FANIN];
  logic [FANIN-1:0]     head_valid;
  logic [DESC_W-1:0]    prefetch [FANIN];
  logic [FANIN-1:0]     prefetch_valid;
  logic [FANIN-1:0]     arrive;                          // read data on sram_rdata, per run
  logic [PTR_W-1:0]     write_ptr [FANIN];
  logic [PTR_W-1:0]     read_ptr [FANIN];
  logic [OCC_W-1:0]     queue_count [FANIN];
  logic [RESERVE_W-1:0] reserved [FANIN];
  logic [COUNT_W-1:0]   owed [FANIN];
  logic [FANIN-1:0]     owed_nonzero;
  logic [FANIN-1:0]     owed_one;
  logic [PAIRS-1:0]     order;                           // head i ahead of head j, i < j
  logic                 marker_pending;
  logic                 first_pending;
  logic [CREDIT_W-1:0]  out_credits;

  logic [COUNT_W-1:0]   entry_count [ROW_FIFO][FANIN];
  logic [FANIN-1:0]     entry_nonzero [ROW_FIFO];
  logic [FANIN-1:0]     entry_one [ROW_FIFO];
  logic [ROW_FIFO-1:0]  entry_marker;
  logic [1:0]           entry_total [ROW_FIFO];          // cells plus marker, clipped to 3
  logic [ROW_FIFO-1:0]  entry_valid;
  logic [ROW_FIFO-1:0]  entry_reported;
  logic [SLOT_W-1:0]    row_write_slot;
  logic [SLOT_W-1:0]    row_report_slot;
  logic [ROW_FIFO-1:0]  row_start_select;              // one-hot oldest row

  logic                 credit_valid_q;
  logic [RUN_W-1:0]     credit_run_q;
  logic                 err_full_q;
  logic                 report_q;
  logic                 row_credit_q;
  logic                 sel_valid_q;

  // QUEUE WRITE
  logic [FANIN-1:0]     write_hit;
  logic                 write_full;
  logic [PTR_W-1:0]     write_slot;

  always_comb begin
    write_full = 1'b0;
    write_slot = '0;
    for (int r = 0; r < FANIN; r++) begin
      if (wr_run == RUN_W'(r)) begin
        write_full = queue_count[r] == OCC_W'(QUEUE_DEPTH);
        write_slot = write_ptr[r];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      write_hit[r] = wr_valid && !write_full && !clear && wr_run == RUN_W'(r);
    end
  end

  assign sram_wen   = |write_hit;
  assign sram_waddr = {wr_run, write_slot};
  assign sram_wdata = wr_data;

  // START OF ROW
  // A grant starts the oldest row of the FIFO in the same cycle. Its counts can only enter the select
  // while no row is open, so they are ORed into the open row's registered flags instead of muxed.
  logic [COUNT_W-1:0]   start_count [FANIN];
  logic [FANIN-1:0]     start_nonzero;
  logic [FANIN-1:0]     start_one;
  logic                 start_marker;
  logic                 start_reported;
  logic [FANIN-1:0]     eligible;
  logic [FANIN-1:0]     last_cell;
  logic                 marker_now;
  logic                 first_now;
  logic [TS_W-1:0]      rowdel_now;

  always_comb begin
    start_nonzero  = '0;
    start_one      = '0;
    start_marker   = 1'b0;
    start_reported = 1'b0;
    for (int r = 0; r < FANIN; r++) begin
      start_count[r] = '0;
    end
    for (int e = 0; e < ROW_FIFO; e++) begin
      start_nonzero  = start_nonzero | (entry_nonzero[e] & {FANIN{row_start_select[e]}});
      start_one      = start_one | (entry_one[e] & {FANIN{row_start_select[e]}});
      start_marker   = start_marker || (entry_marker[e] && row_start_select[e]);
      start_reported = start_reported || (entry_valid[e] && entry_reported[e] && row_start_select[e]);
      for (int r = 0; r < FANIN; r++) begin
        start_count[r] = start_count[r] | (entry_count[e][r] & {COUNT_W{row_start_select[e]}});
      end
    end
  end

  assign eligible   = owed_nonzero | (start_nonzero & {FANIN{grant}});
  assign last_cell  = owed_one | (start_one & {FANIN{grant}});
  assign marker_now = marker_pending || (grant && start_marker);
  assign first_now  = grant || first_pending;
  assign rowdel_now = grant ? grant_rowdel : sel_rowdel;

  // WINNER
  logic [FANIN-1:0] winner;
  logic             any_eligible;
  logic             single_eligible;
  logic             head_missing;
  logic             issue;
  logic             issue_marker;
  logic             pop;
  logic [FANIN-1:0] pop_run;

  logic [FANIN-1:0] winner_open;
  logic [FANIN-1:0] winner_start;

  always_comb begin
    for (int i = 0; i < FANIN; i++) begin
      winner_open[i]  = owed_nonzero[i];
      winner_start[i] = start_nonzero[i];
      for (int j = 0; j < FANIN; j++) begin
        if (j < i) begin
          winner_open[i]  = winner_open[i] && (!order[pair_index(j, i)] || !owed_nonzero[j]);
          winner_start[i] = winner_start[i] && (!order[pair_index(j, i)] || !start_nonzero[j]);
        end else if (j > i) begin
          winner_open[i]  = winner_open[i] && (order[pair_index(i, j)] || !owed_nonzero[j]);
          winner_start[i] = winner_start[i] && (order[pair_index(i, j)] || !start_nonzero[j]);
        end
      end
    end
  end

  assign winner = winner_open | (winner_start & {FANIN{grant}});

  assign any_eligible    = |eligible;
  assign single_eligible = any_eligible && ((eligible & (eligible - 1'b1)) == '0);
  assign head_missing    = |(eligible & ~head_valid);

  assign issue        = (marker_now || any_eligible) && !head_missing && out_credits != '0 && !flush;
  assign issue_marker = issue && marker_now;
  assign pop          = issue && !marker_now;
  assign pop_run      = winner & {FANIN{pop}};

  // WINNER HEAD AND PREFETCH
  logic [DESC_W-1:0]  winner_head;
  logic [DESC_W-1:0]  winner_prefetch;
  logic               winner_has_prefetch;
  logic               winner_has_arrival;

  always_comb begin
    winner_head     = '0;
    winner_prefetch = '0;
    for (int r = 0; r < FANIN; r++) begin
      winner_head     = winner_head | (head[r] & {DESC_W{winner[r]}});
      winner_prefetch = winner_prefetch | (prefetch[r] & {DESC_W{winner[r]}});
    end
  end

  assign winner_has_prefetch = |(winner & prefetch_valid);
  assign winner_has_arrival  = |(winner & arrive);

  // HEAD COMPARES
  // Arriving data is compared with every head, and the winner's prefetch with every head and with the
  // arriving data. The winner's new head is one of these two, so no compare waits for a new-head mux.
  logic [ORDER_W-1:0] arrival_key;
  logic [ORDER_W-1:0] prefetch_key;
  logic [FANIN-1:0]   arrival_less;
  logic [FANIN-1:0]   arrival_equal;
  logic [FANIN-1:0]   prefetch_less;
  logic [FANIN-1:0]   prefetch_equal;
  logic               arrival_prefetch_less;
  logic               arrival_prefetch_equal;

  assign arrival_key  = order_key(sram_rdata);
  assign prefetch_key = order_key(winner_prefetch);

  always_comb begin
    for (int j = 0; j < FANIN; j++) begin
      arrival_less[j]   = arrival_key < order_key(head[j]);
      arrival_equal[j]  = arrival_key == order_key(head[j]);
      prefetch_less[j]  = prefetch_key < order_key(head[j]);
      prefetch_equal[j] = prefetch_key == order_key(head[j]);
    end
  end

  assign arrival_prefetch_less  = arrival_key < prefetch_key;
  assign arrival_prefetch_equal = arrival_key == prefetch_key;

  // HEAD AND PREFETCH UPDATE
  logic [FANIN-1:0]  fill;
  logic [FANIN-1:0]  head_load;
  logic [DESC_W-1:0] head_next [FANIN];
  logic              pop_from_prefetch;
  logic              pop_from_arrival;

  assign fill              = arrive & ~head_valid;
  assign pop_from_prefetch = pop && winner_has_prefetch;
  assign pop_from_arrival  = pop && !winner_has_prefetch && winner_has_arrival;

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      head_load[r] = (pop_run[r] && (prefetch_valid[r] || arrive[r])) || fill[r];
      head_next[r] = (pop_run[r] && prefetch_valid[r]) ? prefetch[r] : sram_rdata;
    end
  end

  for (genvar r = 0; r < FANIN; r++) begin : g_run
    logic              head_clk;
    logic              prefetch_clk;
    logic [DESC_W-1:0] head_q;
    logic [DESC_W-1:0] prefetch_q;

    cgm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[r] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!rst_local_n) begin
        head_q <= '0;
      end else if (head_load[r]) begin
        head_q <= head_next[r];
      end
    end

    // Prefetch data loads on every arrival for the run because its valid bit decides whether it is kept
    cgm_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (arrive[r] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      if (!rst_local_n) begin
        prefetch_q <= '0;
      end else if (arrive[r]) begin
        prefetch_q <= sram_rdata;
      end
    end

    assign head[r]     = head_q;
    assign prefetch[r] = prefetch_q;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < FANIN; r++) begin
      if (clear) begin
        head_valid[r]     <= 1'b0;
        prefetch_valid[r] <= 1'b0;
      end else begin
        if (pop_run[r]) begin
          head_valid[r] <= prefetch_valid[r] || arrive[r];
        end else if (fill[r]) begin
          head_valid[r] <= 1'b1;
        end
        if (arrive[r]) begin
          prefetch_valid[r] <= head_valid[r] && (!pop_run[r] || prefetch_valid[r]);
        end else if (pop_run[r]) begin
          prefetch_valid[r] <= 1'b0;
        end
      end
    end
  end

  // PRECEDENCE MATRIX
  // A fill of an empty head and a pop of the winner can happen in the same cycle, so the pair of those
  // two runs takes the compare of the arriving data with the winner's prefetch.
  logic [PAIRS-1:0] order_next;

  always_comb begin
    order_next = order;
    for (int i = 0; i < FANIN; i++) begin
      for (int j = i + 1; j < FANIN; j++) begin
        if (fill[i]) begin
          if (pop_run[j] && prefetch_valid[j]) begin
            order_next[pair_index(i, j)] = arrival_prefetch_less || arrival_prefetch_equal;
          end else begin
            order_next[pair_index(i, j)] = arrival_less[j] || arrival_equal[j];
          end
        end else if (fill[j]) begin
          if (pop_run[i] && prefetch_valid[i]) begin
            order_next[pair_index(i, j)] = !arrival_prefetch_less;
          end else begin
            order_next[pair_index(i, j)] = !arrival_less[i];
          end
        end else if (pop_run[i] && pop_from_prefetch) begin
          order_next[pair_index(i, j)] = prefetch_less[j] || prefetch_equal[j];
        end else if (pop_run[i] && pop_from_arrival) begin
          order_next[pair_index(i, j)] = arrival_less[j] || arrival_equal[j];
        end else if (pop_run[j] && pop_from_prefetch) begin
          order_next[pair_index(i, j)] = !prefetch_less[i];
        end else if (pop_run[j] && pop_from_arrival) begin
          order_next[pair_index(i, j)] = !arrival_less[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // READ CHOICE
  // Per-run conditions come from registers only. The winner enters through its one-hot vector, and a
  // popped run holding two cells joins the other candidates only through the lower-index check.
  logic [1:0]       have [FANIN];
  logic [FANIN-1:0] queue_ready;
  logic [FANIN-1:0] winner_wants;
  logic [FANIN-1:0] room_now;
  logic [FANIN-1:0] room_after_pop;
  logic [FANIN-1:0] needy;
  logic [FANIN-1:0] upcoming;
  logic [FANIN-1:0] upcoming_two;                    // two or more cells in the next row to report
  logic [FANIN-1:0] reserved_high;
  logic [FANIN-1:0] demand_three;                    // reserved plus the next row's cells, at least 3
  logic [FANIN-1:0] demand_two;                      // the same, exactly 2
  logic [FANIN-1:0] needy_pick;
  logic [FANIN-1:0] spare_pick;
  logic [FANIN-1:0] below_spare;
  logic [FANIN-1:0] pending;
  logic [FANIN-1:0] soon_pick;
  logic [FANIN-1:0] later_pick;
  logic [FANIN-1:0] below_soon;
  logic [FANIN-1:0] below_later;
  logic             needy_found;
  logic             soon_found;
  logic             later_found;
  logic             read_winner;
  logic             read_popped_spare;
  logic             read_use_winner;
  logic [FANIN-1:0] read_other;
  logic [FANIN-1:0] read_run;
  logic [RUN_W-1:0] winner_index;
  logic [PTR_W-1:0] winner_slot;
  logic [RUN_W-1:0] other_index;
  logic [PTR_W-1:0] other_slot;
  logic             read_valid;
  logic [RUN_W-1:0] read_index;
  logic [PTR_W-1:0] read_slot;

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      have[r]           = 2'(head_valid[r]) + 2'(prefetch_valid[r]) + 2'(arrive[r]);
      queue_ready[r]    = queue_count[r] != '0;
      room_now[r]       = queue_ready[r] && have[r] < 2'd2;
      room_after_pop[r] = queue_ready[r] && have[r] == 2'd2;
      reserved_high[r]  = reserved[r] > RESERVE_W'(2);
      needy[r]          = reserved[r] > RESERVE_W'(have[r]) ||
                          (upcoming[r] && reserved[r] == RESERVE_W'(have[r])) ||
                          (upcoming_two[r] && have[r] < 2'd2);
      demand_three[r]   = reserved_high[r] ||
                          (upcoming[r] && reserved[r] == RESERVE_W'(2)) ||
                          (upcoming_two[r] && reserved[r] == RESERVE_W'(1));
      demand_two[r]     = upcoming_two[r] ? reserved[r] == RESERVE_W'(0) :
                          upcoming[r] ? reserved[r] == RESERVE_W'(1) : reserved[r] == RESERVE_W'(2);
      winner_wants[r]   = queue_ready[r] && ((demand_three[r] && !(prefetch_valid[r] && arrive[r])) ||
                                             (demand_two[r] && !prefetch_valid[r] && !arrive[r]));
    end
  end

  // Spare reads go first to runs that a later row in the FIFO needs, then to the others, lowest run first
  always_comb begin
    pending = '0;
    for (int e = 0; e < ROW_FIFO; e++) begin
      pending = pending | (entry_nonzero[e] & {FANIN{entry_valid[e] && !entry_reported[e]}});
    end
  end

  always_comb begin
    needy_pick   = '0;
    soon_pick    = '0;
    later_pick   = '0;
    below_soon   = '0;
    below_later  = '0;
    needy_found  = 1'b0;
    soon_found   = 1'b0;
    later_found  = 1'b0;
    for (int r = 0; r < FANIN; r++) begin
      below_soon[r]  = !soon_found;
      below_later[r] = !later_found;
      if (room_now[r] && needy[r] && !needy_found) begin
        needy_pick[r] = 1'b1;
        needy_found   = 1'b1;
      end
      if (room_now[r] && !needy[r] && pending[r] && !soon_found) begin
        soon_pick[r] = 1'b1;
        soon_found   = 1'b1;
      end
      if (room_now[r] && !needy[r] && !pending[r] && !later_found) begin
        later_pick[r] = 1'b1;
        later_found   = 1'b1;
      end
    end
  end

  always_comb begin
    spare_pick = soon_found ? soon_pick : later_pick;
    for (int r = 0; r < FANIN; r++) begin
      below_spare[r] = pending[r] ? below_soon[r] : (!soon_found && below_later[r]);
    end
  end

  assign read_winner       = pop && |(winner & winner_wants);
  assign read_popped_spare = pop && |(winner & room_after_pop & below_spare);
  assign read_use_winner   = !clear && (read_winner || (!needy_found && read_popped_spare));
  assign read_other        = (needy_found ? needy_pick : spare_pick) & {FANIN{!clear}};
  assign read_run          = read_use_winner ? winner : read_other;
  assign read_valid        = read_use_winner || |read_other;

  // The address is built for the winner and for the other choice apart, and the late winner decision
  // picks one of the two at the end.
  always_comb begin
    winner_index = '0;
    winner_slot  = '0;
    other_index  = '0;
    other_slot   = '0;
    for (int r = 0; r < FANIN; r++) begin
      winner_index = winner_index | (RUN_W'(r) & {RUN_W{winner[r]}});
      winner_slot  = winner_slot | (read_ptr[r] & {PTR_W{winner[r]}});
      other_index  = other_index | (RUN_W'(r) & {RUN_W{read_other[r]}});
      other_slot   = other_slot | (read_ptr[r] & {PTR_W{read_other[r]}});
    end
  end

  assign read_index = read_use_winner ? winner_index : other_index;
  assign read_slot  = read_use_winner ? winner_slot : other_slot;

  assign sram_ren   = read_valid;
  assign sram_raddr = {read_index, read_slot};

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    for (int r = 0; r < FANIN; r++) begin
      if (clear) begin
        write_ptr[r]   <= '0;
        read_ptr[r]    <= '0;
        queue_count[r] <= '0;
      end else begin
        if (write_hit[r]) begin
          write_ptr[r] <= write_ptr[r] + 1'b1;
        end
        if (read_run[r]) begin
          read_ptr[r] <= read_ptr[r] + 1'b1;
        end
        queue_count[r] <= queue_count[r] + OCC_W'(write_hit[r]) - OCC_W'(read_run[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      arrive <= '0;
    end else begin
      arrive <= read_run;
    end
  end

  // CREDITS AND ERRORS
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_valid_q <= 1'b0;
      credit_run_q   <= '0;
      err_full_q     <= 1'b0;
    end else begin
      credit_valid_q <= read_valid;
      credit_run_q   <= read_index;
      err_full_q     <= wr_valid && write_full;
    end
  end

  assign credit_valid = credit_valid_q;
  assign credit_run   = credit_run_q;
  assign err_full     = err_full_q;

  // ROW FIFO WRITE
  logic [1:0]         bcast_clipped [FANIN];
  logic [SUM_W-1:0]   bcast_sum;
  logic [1:0]         bcast_total;
  logic [FANIN-1:0]   bcast_nonzero;
  logic [FANIN-1:0]   bcast_one;

  always_comb begin
    bcast_sum = SUM_W'(bcast_marker);
    for (int r = 0; r < FANIN; r++) begin
      bcast_clipped[r] = clip_count(bcast_counts[r*COUNT_W +: COUNT_W]);
      bcast_nonzero[r] = bcast_counts[r*COUNT_W +: COUNT_W] != '0;
      bcast_one[r]     = bcast_counts[r*COUNT_W +: COUNT_W] == COUNT_W'(1);
      bcast_sum        = bcast_sum + SUM_W'(bcast_clipped[r]);
    end
    bcast_total = (bcast_sum > SUM_W'(3)) ? 2'd3 : bcast_sum[1:0];
  end

  for (genvar e = 0; e < ROW_FIFO; e++) begin : g_entry
    logic                     entry_clk;
    logic                     entry_load;
    logic [FANIN*COUNT_W-1:0] counts_q;
    logic [FANIN-1:0]         nonzero_q;
    logic [FANIN-1:0]         one_q;
    logic                     marker_q;
    logic [1:0]               total_q;

    assign entry_load = bcast_valid && !clear && row_write_slot == SLOT_W'(e);

    cgm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_local_n) begin
        counts_q  <= '0;
        nonzero_q <= '0;
        one_q     <= '0;
        marker_q  <= 1'b0;
        total_q   <= '0;
      end else if (entry_load) begin
        counts_q  <= bcast_counts;
        nonzero_q <= bcast_nonzero;
        one_q     <= bcast_one;
        marker_q  <= bcast_marker;
        total_q   <= bcast_total;
      end
    end

    for (genvar r = 0; r < FANIN; r++) begin : g_count
      assign entry_count[e][r] = counts_q[r*COUNT_W +: COUNT_W];
    end

    assign entry_nonzero[e] = nonzero_q;
    assign entry_one[e]     = one_q;
    assign entry_marker[e]  = marker_q;
    assign entry_total[e]   = total_q;
  end

  // REPORT RULE
  // The oldest unreported row is reported once everything ahead of it takes at most two selects that
  // cannot stall. The grant then reaches the lane no earlier than two cycles later, after those selects.
  // A row whose grant arrives in this cycle has started, so it may hold two entries.
  logic [COUNT_W-1:0]   report_count [FANIN];
  logic [FANIN-1:0]     report_nonzero;
  logic [FANIN-1:0]     report_one;
  logic                 report_open;
  logic                 reported_long;
  logic [SUM_W-1:0]     remaining;
  logic [FANIN-1:0]     cells_ready;
  logic                 can_report;

  always_comb begin
    report_open    = 1'b0;
    report_nonzero = '0;
    report_one     = '0;
    for (int r = 0; r < FANIN; r++) begin
      report_count[r] = '0;
    end
    for (int e = 0; e < ROW_FIFO; e++) begin
      if (row_report_slot == SLOT_W'(e)) begin
        report_open    = entry_valid[e] && !entry_reported[e];
        report_nonzero = entry_nonzero[e];
        report_one     = entry_one[e];
        for (int r = 0; r < FANIN; r++) begin
          report_count[r] = entry_count[e][r];
        end
      end
    end
  end

  always_comb begin
    reported_long = 1'b0;
    remaining     = SUM_W'(marker_pending);
    for (int e = 0; e < ROW_FIFO; e++) begin
      if (entry_valid[e] && entry_reported[e]) begin
        reported_long = reported_long || (entry_total[e] > 2'd1 && !(grant && row_start_select[e]));
        remaining     = remaining + SUM_W'(entry_total[e]);
      end
    end
    for (int r = 0; r < FANIN; r++) begin
      remaining = remaining + SUM_W'(clip_count(owed[r]));
    end
  end

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      cells_ready[r] = reserved[r] == '0 ||
                       (head_valid[r] && (reserved[r] == RESERVE_W'(1) ||
                                          (reserved[r] == RESERVE_W'(2) && (prefetch_valid[r] || arrive[r]))));
    end
  end

  // A run in the next row to report asks for its cells early, because the grant can follow the report by
  // two cycles and a read started after the report would fill the head one cycle too late. Up to two of
  // its cells count, since the new row may pop it in its first two cycles.
  assign upcoming     = report_nonzero & {FANIN{report_open}};
  assign upcoming_two = report_nonzero & ~report_one & {FANIN{report_open}};

  assign can_report = report_open && !reported_long && remaining <= SUM_W'(2) && (&cells_ready) &&
                      SUM_W'(out_credits) >= remaining && !clear;

  // ROW FIFO POINTERS
  logic start;

  assign start = grant && !clear;

  logic [ROW_FIFO-1:0] write_select;
  logic [ROW_FIFO-1:0] report_select;

  always_comb begin
    for (int e = 0; e < ROW_FIFO; e++) begin
      write_select[e]  = bcast_valid && row_write_slot == SLOT_W'(e);
      report_select[e] = can_report && row_report_slot == SLOT_W'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid      <= '0;
      entry_reported   <= '0;
      row_write_slot   <= '0;
      row_report_slot  <= '0;
      row_start_select <= ROW_FIFO'(1);
    end else begin
      entry_valid    <= (entry_valid | write_select) & ~(row_start_select & {ROW_FIFO{start}});
      entry_reported <= (entry_reported | report_select) & ~(row_start_select & {ROW_FIFO{start}});
      if (bcast_valid) begin
        row_write_slot <= (row_write_slot == SLOT_W'(ROW_FIFO - 1)) ? '0 : row_write_slot + 1'b1;
      end
      if (can_report) begin
        row_report_slot <= (row_report_slot == SLOT_W'(ROW_FIFO - 1)) ? '0 : row_report_slot + 1'b1;
      end
      if (start) begin
        row_start_select <= {row_start_select[ROW_FIFO-2:0], row_start_select[ROW_FIFO-1]};
      end
    end
  end

  // OWED AND RESERVED COUNTS
  // The nonzero and one flags of the owed counts are kept in registers so that the winner starts from flops.
  logic [COUNT_W-1:0] owed_base [FANIN];
  logic [FANIN-1:0]   base_nonzero;
  logic [FANIN-1:0]   base_one;
  logic [FANIN-1:0]   base_two;

  always_comb begin
    for (int r = 0; r < FANIN; r++) begin
      owed_base[r]    = grant ? start_count[r] : owed[r];
      base_nonzero[r] = owed_base[r] != '0;
      base_one[r]     = owed_base[r] == COUNT_W'(1);
      base_two[r]     = owed_base[r] == COUNT_W'(2);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < FANIN; r++) begin
      if (clear) begin
        owed[r]         <= '0;
        owed_nonzero[r] <= 1'b0;
        owed_one[r]     <= 1'b0;
        reserved[r]     <= '0;
      end else begin
        owed[r]         <= owed_base[r] - COUNT_W'(pop_run[r]);
        owed_nonzero[r] <= base_nonzero[r] && !(pop_run[r] && base_one[r]);
        owed_one[r]     <= pop_run[r] ? base_two[r] : base_one[r];
        reserved[r]     <= reserved[r] + RESERVE_W'(can_report ? report_count[r] : '0) - RESERVE_W'(pop_run[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      marker_pending <= 1'b0;
      first_pending  <= 1'b0;
    end else begin
      marker_pending <= marker_now && !issue_marker;
      if (grant) begin
        first_pending <= (start_marker || |start_nonzero) && !issue;
      end else begin
        first_pending <= first_pending && !issue;
      end
    end
  end

  // OUTPUT CREDITS
  // Flush leaves the count alone because issued entries still drain and return their credits.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_credits <= CREDIT_W'(OUT_DEPTH);
    end else begin
      out_credits <= out_credits - CREDIT_W'(issue) + CREDIT_W'(drop_credit) + CREDIT_W'(pop_credit);
    end
  end

  // BARRIER PULSES
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      report_q     <= 1'b0;
      row_credit_q <= 1'b0;
    end else begin
      report_q     <= can_report;
      row_credit_q <= start;
    end
  end

  assign report     = report_q;
  assign row_credit = row_credit_q;

  // OUTPUT REGISTER
  logic [DESC_W-1:0] marker_desc;
  logic [TS_W-1:0]   winner_ts;
  logic              marker_redundant;
  logic              last_now;
  logic              output_clk;
  logic              row_clk;

  assign marker_desc      = {COL_W'(0), rowdel_now, TYPE_DEL_FAM, HANDLE_W'(0)};
  assign winner_ts        = winner_head[TS_LO +: TS_W];
  assign marker_redundant = any_eligible && winner_head[TYPE_LO +: TYPE_W] == TYPE_DEL_FAM && winner_ts >= rowdel_now;
  assign last_now         = marker_now ? !any_eligible : (single_eligible && |(winner & last_cell));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      sel_valid_q <= 1'b0;
    end else begin
      sel_valid_q <= issue;
    end
  end

  cgm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (issue || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_local_n) begin
      sel_desc      <= '0;
      sel_first     <= 1'b0;
      sel_last      <= 1'b0;
      sel_marker    <= 1'b0;
      sel_redundant <= 1'b0;
    end else if (issue) begin
      sel_desc      <= issue_marker ? marker_desc : winner_head;
      sel_first     <= first_now;
      sel_last      <= last_now;
      sel_marker    <= issue_marker;
      sel_redundant <= issue_marker && marker_redundant;
    end
  end

  // Key and row delete hold the current row from its grant on, which covers every select of the row
  cgm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (grant || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_local_n) begin
      sel_key    <= '0;
      sel_rowdel <= '0;
    end else if (grant) begin
      sel_key    <= grant_key;
      sel_rowdel <= grant_rowdel;
    end
  end

  assign sel_valid    = sel_valid_q;
  assign count_select = sel_valid_q && !sel_marker;

  // STATUS
  logic row_active;

  assign row_active = marker_pending || |owed_nonzero;
  assign idle       = !(|entry_valid) && !row_active && !sel_valid_q;
  assign busy       = !idle || |queue_ready || |head_valid || |prefetch_valid || |arrive ||
                      credit_valid_q || err_full_q || report_q || row_credit_q;

  // CHECKS
  initial begin
    assert (FANIN >= 6 && FANIN <= 8 && FAMILY >= 0 && FAMILY < FAMILIES);
  end

  always_ff @(posedge clk) begin
    if (rst_local_n && !flush) begin
      assert (!(grant && row_active));
      assert (!(grant && !start_reported));
      assert (!(bcast_valid && entry_valid[row_write_slot]));
      assert ((read_run & ~queue_ready) == '0);
      assert ((fill & pop_run) == '0);
      assert ($countones(head_load) <= 2);
      assert ((arrive & head_valid & prefetch_valid & ~pop_run) == '0);
      assert ((fill & prefetch_valid) == '0);
      assert (out_credits <= CREDIT_W'(OUT_DEPTH));
    end
  end

endmodule
