module cgm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cgm_pkg::*;
  import cgm_ref_model::*;

  // REGISTER MAP
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_SNAPSHOT  = 8'h03;
  localparam logic [7:0] REG_CTIME     = 8'h04;
  localparam logic [7:0] REG_TTL       = 8'h08;
  localparam logic [7:0] REG_ROWS      = 8'h20;
  localparam logic [7:0] REG_CELLS_IN  = 8'h22;
  localparam logic [7:0] REG_CELLS_OUT = 8'h24;

  localparam logic [15:0] STATUS_ACK      = 16'h0001;
  localparam logic [15:0] STATUS_BUSY     = 16'h0002;
  localparam logic [15:0] STATUS_DONE     = 16'h0004;
  localparam logic [15:0] STATUS_ERROR    = 16'h0008;
  localparam logic [15:0] STATUS_CAUSE    = 16'h00F0;
  localparam logic [15:0] STATUS_SNAP_ACK = 16'h0100;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE         = 32'h1C6A_0001;

  // CLOCKS AND RESETS
  real  core_period_ns;
  real  core_high_ns;
  real  core_low_ns;
  logic clk_core;
  logic ring_clk;
  logic tck;
  bit   tck_run;
  logic rst_core_n;
  logic ring_rst_n;
  logic trst_n;
  longint cycle;

  // DUT PORTS
  logic         cin_tvalid;
  logic         cin_tready;
  logic [511:0] cin_tdata;
  logic [63:0]  cin_tkeep;
  logic [2:0]   cin_tdest;
  logic [3:0]   cin_credit_valid;
  logic [11:0]  cin_credit_run;
  logic         rin_tvalid;
  logic         rin_tready;
  logic [127:0] rin_tdata;
  logic [2:0]   rin_tdest;
  logic         rin_tlast;
  logic         rin_credit_valid;
  logic [2:0]   rin_credit_run;
  logic [3:0]   fam_tvalid;
  logic [3:0]   fam_tready;
  logic [127:0] fam_tdata [4];
  logic [15:0]  fam_tkeep [4];
  logic [3:0]   fam_tlast;
  logic [47:0]  fam_tuser [4];
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cgm dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .cin_tvalid       (cin_tvalid),
    .cin_tready       (cin_tready),
    .cin_tdata        (cin_tdata),
    .cin_tkeep        (cin_tkeep),
    .cin_tdest        (cin_tdest),
    .cin_credit_valid (cin_credit_valid),
    .cin_credit_run   (cin_credit_run),
    .rin_tvalid       (rin_tvalid),
    .rin_tready       (rin_tready),
    .rin_tdata        (rin_tdata),
    .rin_tdest        (rin_tdest),
    .rin_tlast        (rin_tlast),
    .rin_credit_valid (rin_credit_valid),
    .rin_credit_run   (rin_credit_run),
    .fam0_tvalid      (fam_tvalid[0]),
    .fam0_tready      (fam_tready[0]),
    .fam0_tdata       (fam_tdata[0]),
    .fam0_tkeep       (fam_tkeep[0]),
    .fam0_tlast       (fam_tlast[0]),
    .fam0_tuser       (fam_tuser[0]),
    .fam1_tvalid      (fam_tvalid[1]),
    .fam1_tready      (fam_tready[1]),
    .fam1_tdata       (fam_tdata[1]),
    .fam1_tkeep       (fam_tkeep[1]),
    .fam1_tlast       (fam_tlast[1]),
    .fam1_tuser       (fam_tuser[1]),
    .fam2_tvalid      (fam_tvalid[2]),
    .fam2_tready      (fam_tready[2]),
    .fam2_tdata       (fam_tdata[2]),
    .fam2_tkeep       (fam_tkeep[2]),
    .fam2_tlast       (fam_tlast[2]),
    .fam2_tuser       (fam_tuser[2]),
    .fam3_tvalid      (fam_tvalid[3]),
    .fam3_tready      (fam_tready[3]),
    .fam3_tdata       (fam_tdata[3]),
    .fam3_tkeep       (fam_tkeep[3]),
    .fam3_tlast       (fam_tlast[3]),
    .fam3_tuser       (fam_tuser[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHECK BOOKKEEPING
  string test_name;
  int    errors;
  int    fanin;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d mismatches in %s", errors, test_name);
      $display("BENCH FAIL");
      $error("%0d mismatches in %s", errors, test_name);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same in every simulator and in gate-level runs.
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [47:0] random48();
    return next_random() >> 16;
  endfunction

  // CLOCK GENERATION
  initial begin
    clk_core = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1;
      #(core_high_ns) clk_core = 0;
    end
  end

  initial begin
    ring_clk = 0;
    forever #5 ring_clk = ~ring_clk;
  end

  // tck stops only while low
  initial begin
    tck = 0;
    forever begin
      #10;
      if (tck_run || tck) tck = ~tck;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // CELL SENDER
  cell_beat_t cin_pending [8][$];
  int         cin_credit [8][4];
  int         cin_gap_percent;
  cell_beat_t cin_current;
  realtime    cin_accept_time [int];
  realtime    cin_last_accept;
  int         cin_accepted;
  int         cin_cells_taken [8][4];
  int         cin_credits_back [8][4];

  function automatic bit cin_credit_ok(cell_beat_t beat);
    if (beat.force_send) return 1;
    for (int f = 0; f < FAMILIES; f++) begin
      if (beat.keep[16*f +: 16] != 0 && cin_credit[beat.run][f] <= 0) return 0;
    end
    return 1;
  endfunction

  function automatic void cin_reset();
    for (int r = 0; r < 8; r++) begin
      cin_pending[r].delete();
      for (int f = 0; f < FAMILIES; f++) begin
        cin_credit[r][f] = QUEUE_DEPTH;
        cin_cells_taken[r][f] = 0;
        cin_credits_back[r][f] = 0;
      end
    end
  endfunction

  always @(posedge clk_core) begin : cell_sender
    if (rst_core_n !== 1'b1) begin
      // The senders reset with the core: open rows are dropped and credits restart
      cin_tvalid <= 1'b0;
      cin_reset();
    end
    else begin
      int best;
      for (int f = 0; f < FAMILIES; f++) begin
        if (cin_credit_valid[f]) begin
          int run;
          run = cin_credit_run[3*f +: 3];
          cin_credit[run][f]++;
          cin_credits_back[run][f]++;
          if (cin_credit[run][f] > QUEUE_DEPTH) begin
            fail($sformatf("cell credit for run %0d family %0d returned with no cell outstanding", run, f));
            cin_credit[run][f] = QUEUE_DEPTH;
          end
        end
      end

      if (cin_tvalid && cin_tready) begin
        cin_accepted++;
        cin_last_accept = $realtime;
        for (int f = 0; f < FAMILIES; f++) begin
          if (cin_current.keep[16*f +: 16] == 16'hFFFF) cin_cells_taken[cin_current.run][f]++;
        end
        if (cin_current.tag != 0) cin_accept_time[cin_current.tag] = $realtime;
      end

      if (!cin_tvalid || cin_tready) begin
        best = -1;
        if (cin_gap_percent == 0 || random_below(100) >= cin_gap_percent) begin
          for (int r = 0; r < 8; r++) begin
            if (cin_pending[r].size() == 0) continue;
            if (!cin_credit_ok(cin_pending[r][0])) continue;
            if (best < 0 || cin_pending[r][0].seq < cin_pending[best][0].seq) best = r;
          end
        end
        if (best >= 0) begin
          cin_current = cin_pending[best].pop_front();
          for (int f = 0; f < FAMILIES; f++) begin
            if (cin_current.keep[16*f +: 16] != 0) cin_credit[best][f]--;
          end
          cin_tvalid <= 1'b1;
          cin_tdata <= cin_current.data;
          cin_tkeep <= cin_current.keep;
          cin_tdest <= cin_current.run[2:0];
        end
        else begin
          cin_tvalid <= 1'b0;
        end
      end
    end
  end

  // ROW-INDEX SENDER
  row_beat_t rin_pending [8][$];
  int        rin_credit [8];
  int        rin_gap_percent;
  row_beat_t rin_current;
  realtime   rin_last_accept;

  function automatic void rin_reset();
    for (int r = 0; r < 8; r++) begin
      rin_pending[r].delete();
      rin_credit[r] = QUEUE_DEPTH;
    end
  endfunction

  always @(posedge clk_core) begin : row_sender
    if (rst_core_n !== 1'b1) begin
      rin_tvalid <= 1'b0;
      rin_reset();
    end
    else begin
      int best;
      if (rin_credit_valid) begin
        rin_credit[rin_credit_run]++;
        if (rin_credit[rin_credit_run] > QUEUE_DEPTH) begin
          fail($sformatf("row-index credit for run %0d returned with no entry outstanding", rin_credit_run));
          rin_credit[rin_credit_run] = QUEUE_DEPTH;
        end
      end

      if (rin_tvalid && rin_tready) begin
        rin_last_accept = $realtime;
      end

      if (!rin_tvalid || rin_tready) begin
        best = -1;
        if (rin_gap_percent == 0 || random_below(100) >= rin_gap_percent) begin
          for (int r = 0; r < 8; r++) begin
            if (rin_pending[r].size() == 0) continue;
            if (rin_pending[r][0].uses_credit && !rin_pending[r][0].force_send && rin_credit[r] <= 0) continue;
            if (best < 0 || rin_pending[r][0].seq < rin_pending[best][0].seq) best = r;
          end
        end
        if (best >= 0) begin
          rin_current = rin_pending[best].pop_front();
          if (rin_current.uses_credit) rin_credit[best]--;
          rin_tvalid <= 1'b1;
          rin_tdata <= rin_current.data;
          rin_tdest <= rin_current.run[2:0];
          rin_tlast <= rin_current.last;
        end
        else begin
          rin_tvalid <= 1'b0;
        end
      end
    end
  end

  // FAMILY RECEIVERS
  out_beat_t expected_q [4][$];
  int        ready_percent [4];
  bit        stalled [4];
  out_beat_t held_beat [4];
  realtime   present_time [4];
  int        cell_beats_seen [4];
  int        beats_seen [4];
  int        total_cell_beats;
  realtime   last_beat_time;
  bit        row_open [4];
  logic [47:0] last_key_seen [4];
  bit        logging_on;
  logic [47:0] log_key [4][$];
  realtime   log_time [4][$];
  desc_t     probe_desc [4];
  bit        probe_armed [4];
  realtime   probe_time [4];
  realtime   quiet_from;       // no output beat may appear after this time

  function automatic void flush_expected();
    for (int f = 0; f < FAMILIES; f++) begin
      expected_q[f].delete();
      row_open[f] = 0;
    end
  endfunction

  always @(posedge clk_core) begin : receivers
    for (int f = 0; f < FAMILIES; f++) begin
      out_beat_t seen;
      bit        fresh;
      seen.data = fam_tdata[f];
      seen.keep = fam_tkeep[f] == 16'hFFFF;
      seen.last = fam_tlast[f];
      seen.key = fam_tuser[f];

      if (rst_core_n !== 1'b1) begin
        stalled[f] = 0;
      end
      else if ($isunknown(fam_tvalid[f])) begin
        fail($sformatf("fam%0d_tvalid unknown out of reset", f));
      end
      else begin
        fresh = fam_tvalid[f] && !stalled[f];
        if (stalled[f]) begin
          if (!fam_tvalid[f]) begin
            fail($sformatf("fam%0d_tvalid fell before the beat was taken", f));
          end
          else if (seen.data !== held_beat[f].data || fam_tkeep[f] !== (held_beat[f].keep ? 16'hFFFF : 16'h0000) ||
                   seen.last !== held_beat[f].last || seen.key !== held_beat[f].key) begin
            fail($sformatf("fam%0d beat changed while tready was low", f));
          end
        end
        if (fresh) begin
          present_time[f] = $realtime - core_period_ns;
          if (probe_armed[f] && seen.data === probe_desc[f]) begin
            probe_armed[f] = 0;
            probe_time[f] = present_time[f];
          end
        end

        if (fam_tvalid[f] && fam_tready[f]) begin
          out_beat_t want;
          if (fam_tkeep[f] !== 16'hFFFF && fam_tkeep[f] !== 16'h0000) begin
            fail($sformatf("fam%0d_tkeep %h is neither all ones nor all zeros", f, fam_tkeep[f]));
          end
          if ($realtime > quiet_from) begin
            fail($sformatf("fam%0d beat after the block should have halted: %s", f, beat_text(seen)));
          end
          if (expected_q[f].size() == 0) begin
            fail($sformatf("fam%0d unexpected beat: %s", f, beat_text(seen)));
          end
          else begin
            want = expected_q[f].pop_front();
            if (seen.data !== want.data || seen.keep !== want.keep || seen.last !== want.last ||
                seen.key !== want.key) begin
              fail($sformatf("fam%0d beat %0d: expected %s, seen %s", f, beats_seen[f], beat_text(want),
                             beat_text(seen)));
            end
          end
          beats_seen[f]++;
          if (seen.keep) begin
            cell_beats_seen[f]++;
            total_cell_beats++;
          end
          last_beat_time = $realtime;
          row_open[f] = !seen.last;
          last_key_seen[f] = seen.key;
          if (logging_on) begin
            log_key[f].push_back(seen.key);
            log_time[f].push_back($realtime);
          end
        end

        stalled[f] = fam_tvalid[f] && !fam_tready[f];
        held_beat[f] = seen;
      end

      if (ready_percent[f] >= 100) begin
        fam_tready[f] <= 1'b1;
      end
      else if (ready_percent[f] <= 0) begin
        fam_tready[f] <= 1'b0;
      end
      else begin
        fam_tready[f] <= random_below(100) < ready_percent[f];
      end
    end
  end

  // READ LOG
  typedef struct {
    longint      cycle;
    int          run;
    logic [3:0]  families;
  } write_event_t;

  typedef struct {
    longint       cycle;
    int           run;
    logic [127:0] data;
  } lane_event_t;

  bit           read_log_on;
  write_event_t write_log [$];
  lane_event_t  credit_log [4][$];
  lane_event_t  pop_log [4][$];

  function automatic void clear_read_log();
    write_log.delete();
    for (int f = 0; f < FAMILIES; f++) begin
      credit_log[f].delete();
      pop_log[f].delete();
    end
  endfunction

  always @(posedge clk_core) begin : read_logger
    if (read_log_on && rst_core_n === 1'b1) begin
      for (int f = 0; f < FAMILIES; f++) begin
        lane_event_t event_now;
        event_now.cycle = cycle;
        event_now.data = fam_tdata[f];
        if (cin_credit_valid[f] === 1'b1) begin
          event_now.run = cin_credit_run[3*f +: 3];
          credit_log[f].push_back(event_now);
        end
        if (fam_tvalid[f] === 1'b1 && fam_tready[f] === 1'b1) begin
          event_now.run = -1;
          pop_log[f].push_back(event_now);
        end
      end
      if (cin_tvalid === 1'b1 && cin_tready === 1'b1) begin
        write_event_t write_now;
        write_now.cycle = cycle;
        write_now.run = cin_tdest;
        for (int f = 0; f < FAMILIES; f++) write_now.families[f] = cin_tkeep[16*f +: 16] == 16'hFFFF;
        write_log.push_back(write_now);
      end
    end
  end

  // PORT MONITORS
  bit      check_ready_high;   // core is known to be out of reset
  bit      credits_banned;
  realtime credits_banned_from;
  int      history_beats [$];
  bit      history_on;
  realtime history_start;

  always @(negedge rst_core_n) begin
    check_ready_high = 0;
    if ($realtime > 1.0) begin
      #0.001;
      if (cin_tready !== 1'b0 || rin_tready !== 1'b0 || cin_credit_valid !== 4'h0 || rin_credit_valid !== 1'b0 ||
          fam_tvalid !== 4'h0) begin
        fail($sformatf("ports not low at once in core reset: tready %b%b credit %b%b tvalid %b", cin_tready,
                       rin_tready, cin_credit_valid, rin_credit_valid, fam_tvalid));
      end
    end
  end

  always @(posedge clk_core) begin : port_monitor
    if (rst_core_n === 1'b0 && cycle > 2) begin
      if (cin_tready !== 1'b0 || rin_tready !== 1'b0 || cin_credit_valid !== 4'h0 || rin_credit_valid !== 1'b0 ||
          fam_tvalid !== 4'h0) begin
        fail("ports not low at a clock edge in core reset");
      end
    end
    if (check_ready_high && (cin_tready !== 1'b1 || rin_tready !== 1'b1)) begin
      fail($sformatf("tready low out of reset: cin %b rin %b", cin_tready, rin_tready));
    end
    if (credits_banned && $realtime > credits_banned_from && (cin_credit_valid != 0 || rin_credit_valid)) begin
      fail($sformatf("credit returned after a job error: cells %b rows %b", cin_credit_valid, rin_credit_valid));
    end
    if (history_on) history_beats.push_back(total_cell_beats);
  end

  always @(posedge ring_clk) begin : ring_monitor
    if (ring_rst_n === 1'b1 && ring_out_valid === 1'b0 && ring_out_data !== 16'h0) begin
      fail($sformatf("ring word with valid low carries data %h", ring_out_data));
    end
  end

  // SHARED STATE
  logic [15:0] ring_shadow [32];

  int feed_seq;

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // BENCH PROCEDURES
  // The procedures sit in a class so that the compiled model keeps them as calls instead of inlining every use.
  class bench;

    // CONTROL RING ACCESS
    function automatic void ring_defaults();
      for (int a = 0; a < 32; a++) ring_shadow[a] = 16'h0;
      ring_shadow[REG_CONTROL] = 16'hFF00;
    endfunction

    task automatic ring_frame(input logic [15:0] header, input logic [15:0] data, output logic [15:0] out_header,
                              output logic [15:0] out_data, output bit out_valid, input bit strict = 1);
      bit valid_header;
      bit valid_data;
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= header;
      @(posedge ring_clk);
      ring_in_data <= data;
      if (strict && ring_out_valid !== 1'b0) fail("ring output valid before the frame");
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0;
      valid_header = ring_out_valid;
      out_header = ring_out_data;
      @(posedge ring_clk);
      valid_data = ring_out_valid;
      out_data = ring_out_data;
      out_valid = valid_header && valid_data;
      if (strict && valid_header !== valid_data) begin
        fail($sformatf("ring frame %h split at the output: valid %b then %b", header, valid_header, valid_data));
      end
    endtask

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               output logic [15:0] value);
      logic [15:0] header;
      logic [15:0] out_header;
      bit          out_valid;
      header = {1'b0, 4'd0, write, 2'b00, address};
      ring_frame(header, data, out_header, value, out_valid);
      if (!out_valid) begin
        fail($sformatf("ring frame for %h did not leave one ring cycle later", address));
      end
      else if (out_header !== (header | 16'h8000)) begin
        fail($sformatf("ring header %h left as %h, expected %h", header, out_header, header | 16'h8000));
      end
      if (write && value !== data) begin
        fail($sformatf("ring write data %h left as %h", data, value));
      end
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
      logic [15:0] value;
      ring_access(1'b1, address, data, value);
      if (address < 32) ring_shadow[address] = data;
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
      ring_access(1'b0, address, 16'h0, value);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] want,
                                   input string what);
      logic [15:0] value;
      ring_read(address, value);
      if ((value & mask) !== (want & mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, want, mask));
      end
    endtask

    task automatic read_status(output logic [15:0] value);
      ring_read(REG_STATUS, value);
    endtask

    task automatic wait_status(input logic [15:0] mask, input logic [15:0] want, input int limit, input string what);
      logic [15:0] value;
      for (int i = 0; i < limit; i++) begin
        read_status(value);
        if ((value & mask) === (want & mask)) return;
      end
      fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, value, want, mask));
    endtask

    task automatic write_changed(input logic [7:0] address, input logic [15:0] data);
      if (ring_shadow[address] !== data) ring_write(address, data);
    endtask

    task automatic read_counters(output logic [31:0] rows, output logic [31:0] cells_in [4],
                                 output logic [31:0] cells_out [4]);
      logic [15:0] low;
      logic [15:0] high;
      ring_write(REG_SNAPSHOT, 16'h1);
      wait_status(STATUS_SNAP_ACK, STATUS_SNAP_ACK, 20, "snapshot ack");
      ring_read(REG_ROWS, low);
      ring_read(REG_ROWS + 1, high);
      rows = {high, low};
      for (int f = 0; f < FAMILIES; f++) begin
        ring_read(REG_CELLS_IN + 4*f, low);
        ring_read(REG_CELLS_IN + 4*f + 1, high);
        cells_in[f] = {high, low};
        ring_read(REG_CELLS_OUT + 4*f, low);
        ring_read(REG_CELLS_OUT + 4*f + 1, high);
        cells_out[f] = {high, low};
      end
      ring_write(REG_SNAPSHOT, 16'h0);
      wait_status(STATUS_SNAP_ACK, 16'h0, 20, "snapshot release");
    endtask

    // JOB CONTROL
    task automatic configure(cgm_job job);
      for (int i = 0; i < 3; i++) write_changed(REG_CTIME + i, job.ctime[16*i +: 16]);
      for (int f = 0; f < FAMILIES; f++) begin
        for (int i = 0; i < 3; i++) write_changed(REG_TTL + 4*f + i, job.ttl[f][16*i +: 16]);
        write_changed(REG_TTL + 4*f + 3, job.max_versions[f]);
      end
      write_changed(REG_CONTROL, {job.run_enable, 6'b0, job.major, 1'b0});
    endtask

    function automatic void expect_job(cgm_job job);
      job.compute();
      for (int f = 0; f < FAMILIES; f++) begin
        for (int i = 0; i < job.expected[f].size(); i++) expected_q[f].push_back(job.expected[f][i]);
      end
    endfunction

    function automatic void feed(cgm_job job);
      cell_beat_t cells [$];
      row_beat_t  rows [$];
      job.make_beats(cells, rows, feed_seq);
      foreach (cells[i]) cin_pending[cells[i].run].push_back(cells[i]);
      foreach (rows[i]) rin_pending[rows[i].run].push_back(rows[i]);
    endfunction

    function automatic void feed_rows_only(cgm_job job);
      cell_beat_t cells [$];
      row_beat_t  rows [$];
      job.make_beats(cells, rows, feed_seq);
      foreach (rows[i]) rin_pending[rows[i].run].push_back(rows[i]);
    endfunction

    // Pushes one run's row cells for the families in the mask, packed side by side
    function automatic void push_row_cells(int run, cgm_row row, logic [3:0] families, int tag);
      int         longest;
      cell_beat_t beat;
      longest = 0;
      for (int f = 0; f < FAMILIES; f++) begin
        if (families[f] && row.count(f) > longest) longest = row.count(f);
      end
      for (int i = 0; i < longest; i++) begin
        beat.run = run;
        beat.data = '0;
        beat.keep = '0;
        beat.seq = feed_seq++;
        beat.tag = tag;
        beat.force_send = 0;
        for (int f = 0; f < FAMILIES; f++) begin
          if (families[f] && i < row.count(f)) begin
            beat.data[128*f +: 128] = row.cells[f][i];
            beat.keep[16*f +: 16] = 16'hFFFF;
          end
        end
        cin_pending[run].push_back(beat);
      end
    endfunction

    function automatic void push_cell_beat(int run, logic [511:0] data, logic [63:0] keep, int tag, bit force_send);
      cell_beat_t beat;
      beat.run = run;
      beat.data = data;
      beat.keep = keep;
      beat.seq = feed_seq++;
      beat.tag = tag;
      beat.force_send = force_send;
      cin_pending[run].push_back(beat);
    endfunction

    function automatic void push_row_beat(int run, logic [127:0] data, bit last, bit uses_credit, bit force_send);
      row_beat_t beat;
      beat.run = run;
      beat.data = data;
      beat.last = last;
      beat.seq = feed_seq++;
      beat.uses_credit = uses_credit;
      beat.force_send = force_send;
      rin_pending[run].push_back(beat);
    endfunction

    function automatic bit senders_idle();
      for (int r = 0; r < 8; r++) begin
        if (cin_pending[r].size() != 0 || rin_pending[r].size() != 0) return 0;
      end
      return !cin_tvalid && !rin_tvalid;
    endfunction

    function automatic int expected_left();
      int left;
      left = 0;
      for (int f = 0; f < FAMILIES; f++) left += expected_q[f].size();
      return left;
    endfunction

    task automatic start_job();
      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] | 16'h1);
      wait_status(STATUS_ACK, STATUS_ACK, 20, "job start ack");
    endtask

    task automatic wait_outputs(input int limit_cycles, input string what);
      int waited;
      waited = 0;
      while (expected_left() != 0 && waited < limit_cycles) begin
        @(posedge clk_core);
        waited++;
      end
      if (expected_left() != 0) begin
        for (int f = 0; f < FAMILIES; f++) begin
          if (expected_q[f].size() != 0) begin
            fail($sformatf("%s: fam%0d still expects %0d beats after %0d cycles, next %s", what, f,
                           expected_q[f].size(), limit_cycles, beat_text(expected_q[f][0])));
          end
        end
        flush_expected();
      end
    endtask

    task automatic check_counters(cgm_job job, input string what);
      logic [31:0] rows;
      logic [31:0] cells_in [4];
      logic [31:0] cells_out [4];
      read_counters(rows, cells_in, cells_out);
      if (rows !== job.rows_granted) fail($sformatf("%s: ROWS %0d, expected %0d", what, rows, job.rows_granted));
      for (int f = 0; f < FAMILIES; f++) begin
        if (cells_in[f] !== job.cells_in[f]) begin
          fail($sformatf("%s: CELLS_IN_%0d %0d, expected %0d", what, f, cells_in[f], job.cells_in[f]));
        end
        if (cells_out[f] !== job.cells_out[f]) begin
          fail($sformatf("%s: CELLS_OUT_%0d %0d, expected %0d", what, f, cells_out[f], job.cells_out[f]));
        end
      end
    endtask

    task automatic finish_job(cgm_job job, input int limit_cycles, input bit counters, input string what);
      wait_outputs(limit_cycles, what);
      wait_status(STATUS_DONE | STATUS_BUSY | STATUS_ACK, STATUS_DONE | STATUS_ACK, 30, {what, " done"});
      repeat (20) @(posedge clk_core);
      if (expected_left() != 0 || !senders_idle()) fail($sformatf("%s: traffic left after done", what));
      if (counters) check_counters(job, what);
      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
      wait_status(STATUS_ACK | STATUS_DONE, STATUS_DONE, 20, {what, " ack release"});
    endtask

    task automatic run_job(cgm_job job, input int limit_cycles, input bit counters, input string what);
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      finish_job(job, limit_cycles, counters, what);
    endtask

    // BARRIER AND RATE CHECKS
    function automatic void clear_log();
      for (int f = 0; f < FAMILIES; f++) begin
        log_key[f].delete();
        log_time[f].delete();
      end
    endfunction

    // With every cell kept and tready high, a row's first beat in any family leaves after every family's last beat
    // of the row before, because each lane's select-to-port delay is the same.
    function automatic void check_barrier(cgm_job job, string what);
      realtime first_time [logic [47:0]];
      realtime last_time [logic [47:0]];
      bit      have_previous;
      logic [47:0] previous;
      int      checked;
      for (int f = 0; f < FAMILIES; f++) begin
        for (int i = 0; i < log_key[f].size(); i++) begin
          logic [47:0] key;
          key = log_key[f][i];
          if (!first_time.exists(key) || log_time[f][i] < first_time[key]) first_time[key] = log_time[f][i];
          if (!last_time.exists(key) || log_time[f][i] > last_time[key]) last_time[key] = log_time[f][i];
        end
      end
      have_previous = 0;
      checked = 0;
      foreach (job.row_keys[i]) begin
        logic [47:0] key;
        key = job.row_keys[i];
        if (!first_time.exists(key)) continue;
        if (have_previous && first_time[key] <= last_time[previous]) begin
          fail($sformatf("%s: row %h left at %0.3f ns before row %h finished at %0.3f ns", what, key,
                         first_time[key], previous, last_time[previous]));
        end
        have_previous = 1;
        previous = key;
        checked++;
      end
      $display("%s: barrier order held over %0d rows", what, checked);
    endfunction

    // STIMULUS HELPERS
    // Distinct columns, so every put survives when no delete, TTL or version limit applies
    function automatic void add_puts(cgm_row rows [], int family, int counts [], logic [47:0] ts_low);
      desc_t cells [$];
      int    total;
      int    column;
      total = 0;
      foreach (counts[i]) total += counts[i];
      column = random_range(1, 4);
      for (int i = 0; i < total; i++) begin
        cells.push_back(make_desc(column, ts_low + (random48() & 48'h0000_FFFF_FFFF), TYPE_PUT, random48()));
        column += random_range(1, 3);
      end
      for (int i = total - 1; i > 0; i--) begin
        int    j;
        desc_t swap;
        j = random_below(i + 1);
        swap = cells[i];
        cells[i] = cells[j];
        cells[j] = swap;
      end
      foreach (rows[r]) begin
        for (int i = 0; i < counts[r]; i++) rows[r].cells[family].push_back(cells.pop_front());
      end
    endfunction

    function automatic desc_t random_cell(int columns, int ts_span);
      int          kind;
      logic [31:0] column;
      logic [1:0]  cell_type;
      kind = random_below(100);
      if (kind < 10) begin
        cell_type = TYPE_DEL_FAM;
        column = 0;
      end
      else begin
        column = random_range(1, columns);
        if (kind < 20) cell_type = TYPE_DEL_COL;
        else if (kind < 35) cell_type = TYPE_DEL_CELL;
        else cell_type = TYPE_PUT;
      end
      return make_desc(column, random_range(1, ts_span), cell_type, random48());
    endfunction

    // Rows with every family holding the same count from each run, all kept
    function automatic cgm_job balanced_job(int keys, int runs, int shared_percent, int most_cells, logic [47:0] key_base);
      cgm_job job;
      logic [47:0] key;
      job = new();
      key = key_base;
      for (int r = 0; r < runs; r++) job.run_enable[r] = 1'b1;
      for (int k = 0; k < keys; k++) begin
        int     members [$];
        cgm_row rows [];
        int     counts [];
        key += random_range(1, 3);
        members.push_back(random_below(runs));
        if (random_below(100) < shared_percent) begin
          int other;
          other = random_below(runs - 1);
          if (other >= members[0]) other++;
          members.push_back(other);
        end
        rows = new[members.size()];
        counts = new[members.size()];
        foreach (members[m]) begin
          rows[m] = new(key, 0);
          counts[m] = members.size() > 1 ? random_range(1, 2) : random_range(1, most_cells);
        end
        for (int f = 0; f < FAMILIES; f++) add_puts(rows, f, counts, 48'h0000_1000_0000);
        foreach (members[m]) job.add_row(members[m], rows[m]);
      end
      return job;
    endfunction

    function automatic int lane_cycles(cgm_job job);
      // rough length in select cycles, for sizing
      int total;
      total = 0;
      for (int r = 0; r < 8; r++) begin
        for (int i = 0; i < job.rows[r].size(); i++) total += job.rows[r][i].longest();
      end
      return total;
    endfunction

    // RESETS
    task automatic core_reset(input int hold_cycles);
      @(posedge clk_core);
      #(core_period_ns * 0.3);
      rst_core_n = 1'b0;
      check_ready_high = 0;
      repeat (2) @(posedge clk_core);
      @(negedge clk_core);
      flush_expected();
      repeat (hold_cycles) @(posedge clk_core);
      #(core_period_ns * 0.3);
      rst_core_n = 1'b1;
      wait_core_ready();
    endtask

    // Called just after rst_core_n rises: both readys must rise at the third or fourth clk_core edge
    task automatic wait_core_ready();
      int edges;
      edges = 0;
      while ((cin_tready !== 1'b1 || rin_tready !== 1'b1) && edges < 8) begin
        @(posedge clk_core);
        edges++;
        @(negedge clk_core);
      end
      if (cin_tready !== 1'b1 || rin_tready !== 1'b1) fail("tready did not rise within 8 cycles of the core reset release");
      else if (edges < 3 || edges > 4) fail($sformatf("tready rose at clk_core edge %0d after the reset release", edges));
      check_ready_high = 1;
    endtask

    // TEST ACCESS PORT
    // Drives TMS and TDI after the falling edge and samples TDO at the rising edge
    task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
      @(negedge tck);
      tms = mode;
      tdi = data_in;
      @(posedge tck);
      data_out = tdo;
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("TDO %b outside a shift state (%s)", tdo, tap_state.name()));
      end
      tap_state = tap_next(tap_state, mode);
    endtask

    task automatic tap_reset_by_tms();
      bit unused;
      for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
      tap_state = TAP_RESET;
      tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic tap_shift(input logic [31:0] value_in, input int length, output logic [31:0] value_out);
      bit out_bit;
      value_out = '0;
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, value_in[i], out_bit);
        value_out[i] = out_bit;
      end
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
    endtask

    task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
      bit          unused;
      logic [31:0] value_out;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_shift({28'h0, code}, 4, value_out);
      captured = value_out[3:0];
      if (captured !== 4'b0001) fail($sformatf("capture-IR shifted out %b, expected 0001", captured));
    endtask

    task automatic tap_dr(input logic [31:0] value_in, input int length, output logic [31:0] value_out);
      bit unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_shift(value_in, length, value_out);
    endtask

    task automatic tap_read_idcode(input string what);
      logic [31:0] value;
      tap_dr(32'h0, 32, value);
      if (value !== IDCODE) fail($sformatf("%s: IDCODE %h, expected %h", what, value, IDCODE));
    endtask

    task automatic tap_mbist_status(output logic [11:0] status);
      logic [3:0]  captured;
      logic [31:0] value;
      tap_ir(IR_MBIST_STATUS, captured);
      tap_dr(32'h0, 12, value);
      status = value[11:0];
    endtask

    task automatic tap_mbist_start(input bit start);
      logic [3:0]  captured;
      logic [31:0] value;
      tap_ir(IR_MBIST_CTRL, captured);
      tap_dr({31'h0, start}, 1, value);
    endtask

    // Scans split by the pause states, and captures that go straight to update, from Run-Test/Idle
    task automatic tap_paused_scans();
      bit          out_bit;
      logic [3:0]  ir_out;
      logic [31:0] value;

      // IDCODE into IR in two halves, through Pause-IR to Shift-IR and then to Update-IR
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, IR_IDCODE[0], out_bit);
      ir_out[0] = out_bit;
      tap_step(1'b1, IR_IDCODE[1], out_bit);
      ir_out[1] = out_bit;
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, IR_IDCODE[2], out_bit);
      ir_out[2] = out_bit;
      tap_step(1'b1, IR_IDCODE[3], out_bit);
      ir_out[3] = out_bit;
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      if (ir_out !== 4'b0001) fail($sformatf("paused capture-IR shifted out %b, expected 0001", ir_out));

      // IDCODE in two halves, the same way through Pause-DR
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 1'b0, out_bit);
        value[i] = out_bit;
        if (i == 15) begin
          tap_step(1'b0, 1'b0, out_bit);
          tap_step(1'b0, 1'b0, out_bit);
          tap_step(1'b1, 1'b0, out_bit);
          tap_step(1'b0, 1'b0, out_bit);
        end
      end
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      if (value !== IDCODE) fail($sformatf("IDCODE read through Pause-DR gave %h", value));

      // Capture-IR to Exit1-IR without a shift, then through Pause-IR to Update-IR, loads IDCODE over BYPASS
      tap_ir(IR_BYPASS, ir_out);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_read_idcode("after Capture-IR straight to Exit1-IR");

      // Capture-DR straight to Update-DR keeps the MBIST start as captured
      tap_mbist_start(1'b1);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_dr(32'h0, 1, value);
      if (value[0] !== 1'b1) fail("MBIST start lost by Capture-DR straight to Update-DR");
    endtask

    // WORKLOAD
    task automatic test_workload();
      cgm_job job;
      longint start_cycle;
      int     window;
      int     start_count;
      int     end_count;
      int     figure;
      job = balanced_job(2000, 6, 25, 4, 48'h100);
      for (int keys = 2100; lane_cycles(job) < 5000; keys += 100) begin
        job = balanced_job(keys, 6, 25, 4, 48'h100);
      end
      $display("workload: %0d rows, %0d select cycles", job.rows[0].size() + job.rows[1].size() + job.rows[2].size() +
               job.rows[3].size() + job.rows[4].size() + job.rows[5].size(), lane_cycles(job));
      configure(job);
      expect_job(job);
      clear_read_log();
      read_log_on = 1;
      feed(job);
      clear_log();
      logging_on = 1;
      start_cycle = cycle;
      start_job();

      while (total_cell_beats == 0) @(posedge clk_core);
      repeat (300) @(posedge clk_core);
      window = 4000;
      start_count = total_cell_beats;
      repeat (window) @(posedge clk_core);
      end_count = total_cell_beats;
      figure = (end_count - start_count) * 1000 / window;
      $display("FIGURE cells_per_kcycle %0d", figure);
      if (expected_left() == 0) fail("workload ran dry inside the measuring window");

      wait_outputs(20000, "workload");
      read_log_on = 0;
      finish_job(job, 20000, 1, "workload");
      logging_on = 0;
      check_barrier(job, "workload");
      check_read_choice(job, start_cycle, "workload");
    endtask

    // POWER VIRUS
    task automatic test_virus();
      cgm_job job;
      int     rows;
      int     runs;
      int     first_cycle;
      int     last_cycle;
      int     cells;
      realtime start_ns;
      realtime end_ns;
      rows = 7000;
      runs = 6;
      job = new();
      for (int i = 0; i < rows; i++) begin
        cgm_row row;
        bit     odd;
        odd = i[0];
        row = new({i[23:0], odd ? 24'h55_5555 : 24'hAA_AAAA}, 0);
        for (int f = 0; f < FAMILIES; f++) begin
          bit flip;
          flip = odd ^ f[0];
          row.cells[f].push_back(make_desc(flip ? 32'h5555_5555 : 32'h2AAA_AAAA,
                                           flip ? 48'h5555_5555_5555 : 48'hAAAA_AAAA_AAAA, TYPE_PUT,
                                           flip ? 46'h1555_5555_5555 : 46'h2AAA_AAAA_AAAA));
        end
        job.add_row(i % runs, row);
      end
      configure(job);
      expect_job(job);
      feed(job);
      history_beats.delete();
      history_on = 0;
      @(posedge clk_core);
      history_start = $realtime;
      history_on = 1;
      start_job();
      wait_outputs(30000, "virus");
      history_on = 0;

      // window: reads are steady from the first output, writes stop with the last accepted beat
      first_cycle = 0;
      while (first_cycle < history_beats.size() && history_beats[first_cycle] == history_beats[0]) first_cycle++;
      first_cycle += 40;
      last_cycle = $rtoi((cin_last_accept - history_start) / core_period_ns) - 10;
      if (last_cycle - first_cycle < 4000) begin
        fail($sformatf("virus window only %0d cycles", last_cycle - first_cycle));
        last_cycle = first_cycle + 1;
      end
      cells = history_beats[last_cycle] - history_beats[first_cycle];
      start_ns = history_start + first_cycle * core_period_ns;
      end_ns = history_start + last_cycle * core_period_ns;
      $display("FIGURE virus_cells_per_kcycle %0d", cells * 1000 / (last_cycle - first_cycle));
      $display("FIGURE virus_start_ns %0d", $rtoi(start_ns + 0.999));
      $display("FIGURE virus_end_ns %0d", $rtoi(end_ns));
      finish_job(job, 2000, 0, "virus");
    endtask

    // IDLE
    task automatic test_idle();
      for (int i = 0; i < 3000; i++) begin
        @(posedge clk_core);
        if (fam_tvalid !== 4'h0 || cin_credit_valid !== 4'h0 || rin_credit_valid !== 1'b0 || ring_out_valid !== 1'b0 ||
            tdo !== 1'b0) begin
          fail($sformatf("idle outputs not quiet: tvalid %b credits %b%b ring %b tdo %b", fam_tvalid,
                         cin_credit_valid, rin_credit_valid, ring_out_valid, tdo));
          break;
        end
      end
    endtask

    // LATENCY
    task automatic measure_latency(int tag, int family, desc_t desc, input string what, inout int worst);
      int      waited;
      int      latency;
      waited = 0;
      while (probe_armed[family] && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (probe_armed[family] || !cin_accept_time.exists(tag)) begin
        fail($sformatf("latency %s: cell never reached fam%0d", what, family));
        probe_armed[family] = 0;
        return;
      end
      latency = $rtoi((probe_time[family] - cin_accept_time[tag]) / core_period_ns + 0.5);
      $display("latency %s: fam%0d %0d cycles", what, family, latency);
      if (latency > worst) worst = latency;
      if (latency > 11) fail($sformatf("latency %s: %0d cycles on fam%0d, limit 11", what, latency, family));
    endtask

    task automatic test_latency();
      cgm_job job;
      cgm_row row_a;
      cgm_row row_b0;
      cgm_row row_b1;
      cgm_row row_c0;
      cgm_row row_c1;
      cgm_row row_d0;
      cgm_row row_d1;
      cgm_row row_e;
      cgm_row row_f1;
      int     worst;
      worst = 0;
      job = new();
      job.ctime = 48'd1000;
      job.ttl[0] = 48'd500;
      job.max_versions[1] = 16'd1;

      // single cell, other families of the run queued first
      row_a = new(48'h10, 0);
      for (int f = 0; f < FAMILIES; f++) row_a.cells[f].push_back(make_desc(3 + f, 48'd900, TYPE_PUT, 46'h100 + f));

      // shared row, the newer run's cell first in merge order
      row_b0 = new(48'h20, 0);
      row_b1 = new(48'h20, 0);
      row_b0.cells[2].push_back(make_desc(1, 48'd900, TYPE_PUT, 46'h200));
      for (int f = 0; f < FAMILIES; f++) begin
        row_b1.cells[f].push_back(make_desc(5, 48'd800, TYPE_PUT, 46'h210 + f));
        row_b1.cells[f].push_back(make_desc(6, 48'd800, TYPE_PUT, 46'h220 + f));
      end

      // kept cell, then twelve expired by TTL: end-of-row beat
      row_c0 = new(48'h30, 0);
      row_c1 = new(48'h30, 0);
      row_c0.cells[0].push_back(make_desc(1, 48'd900, TYPE_PUT, 46'h300));
      for (int i = 0; i < 12; i++) row_c1.cells[0].push_back(make_desc(1, 48'd400 - i, TYPE_PUT, 46'h310 + i));

      // kept cell, then twelve over the version limit: end-of-row beat
      row_d0 = new(48'h40, 0);
      row_d1 = new(48'h40, 0);
      row_d0.cells[1].push_back(make_desc(2, 48'd900, TYPE_PUT, 46'h400));
      for (int i = 0; i < 12; i++) row_d1.cells[1].push_back(make_desc(2, 48'd800 - i, TYPE_PUT, 46'h410 + i));

      // one beat with all four families
      row_e = new(48'h50, 0);
      for (int f = 0; f < FAMILIES; f++) row_e.cells[f].push_back(make_desc(7, 48'd950, TYPE_PUT, 46'h500 + f));

      // run 1 keeps rows in every case so the row merge can issue
      row_f1 = new(48'h60, 0);
      row_f1.cells[3].push_back(make_desc(9, 48'd950, TYPE_PUT, 46'h600));

      job.add_row(0, row_a);
      job.add_row(0, row_b0);
      job.add_row(1, row_b1);
      job.add_row(0, row_c0);
      job.add_row(1, row_c1);
      job.add_row(0, row_d0);
      job.add_row(1, row_d1);
      job.add_row(0, row_e);
      job.add_row(1, row_f1);

      configure(job);
      expect_job(job);
      feed_rows_only(job);
      start_job();
      repeat (60) @(posedge clk_core);

      push_row_cells(0, row_a, 4'b1110, 0);
      repeat (40) @(posedge clk_core);
      probe_desc[0] = row_a.cells[0][0];
      probe_armed[0] = 1;
      push_row_cells(0, row_a, 4'b0001, 1);
      measure_latency(1, 0, row_a.cells[0][0], "single cell", worst);
      repeat (30) @(posedge clk_core);

      push_row_cells(1, row_b1, 4'b1111, 0);
      repeat (40) @(posedge clk_core);
      probe_desc[2] = row_b0.cells[2][0];
      probe_armed[2] = 1;
      push_row_cells(0, row_b0, 4'b0100, 2);
      measure_latency(2, 2, row_b0.cells[2][0], "shared row", worst);
      repeat (30) @(posedge clk_core);

      push_row_cells(1, row_c1, 4'b0001, 0);
      repeat (40) @(posedge clk_core);
      probe_desc[0] = row_c0.cells[0][0];
      probe_armed[0] = 1;
      push_row_cells(0, row_c0, 4'b0001, 3);
      measure_latency(3, 0, row_c0.cells[0][0], "kept cell before TTL drops", worst);
      repeat (30) @(posedge clk_core);

      push_row_cells(1, row_d1, 4'b0010, 0);
      repeat (40) @(posedge clk_core);
      probe_desc[1] = row_d0.cells[1][0];
      probe_armed[1] = 1;
      push_row_cells(0, row_d0, 4'b0010, 4);
      measure_latency(4, 1, row_d0.cells[1][0], "kept cell before version drops", worst);
      repeat (30) @(posedge clk_core);

      for (int f = 0; f < FAMILIES; f++) begin
        probe_desc[f] = row_e.cells[f][0];
        probe_armed[f] = 1;
      end
      push_row_cells(0, row_e, 4'b1111, 5);
      for (int f = 0; f < FAMILIES; f++) measure_latency(5, f, row_e.cells[f][0], "full beat", worst);
      repeat (30) @(posedge clk_core);

      push_row_cells(1, row_f1, 4'b1111, 0);
      $display("FIGURE latency_cycles %0d", worst);
      finish_job(job, 2000, 1, "latency");
    endtask

    // ROW BARRIER
    task automatic test_barrier();
      cgm_job job;
      cgm_row row;
      cgm_row rows_pair [];
      int     counts [];
      logic [47:0] key;

      // unequal family lengths and a long row of 40 cells from one run
      job = new();
      key = 48'h1000;
      for (int k = 0; k < 60; k++) begin
        int members;
        key += 2;
        members = random_range(1, 2);
        rows_pair = new[members];
        counts = new[members];
        for (int m = 0; m < members; m++) rows_pair[m] = new(key, 0);
        for (int f = 0; f < FAMILIES; f++) begin
          for (int m = 0; m < members; m++) counts[m] = random_range(0, 5);
          if (k == 30) begin
            for (int m = 0; m < members; m++) counts[m] = 0;
            counts[0] = 40;
          end
          add_puts(rows_pair, f, counts, 48'h1000);
        end
        if (rows_pair[0].longest() == 0) rows_pair[0].cells[random_below(4)].push_back(make_desc(1, 48'h2000, TYPE_PUT, random48()));
        begin
          int first_run;
          first_run = (k == 30) ? 2 : random_below(4);
          job.add_row(first_run, rows_pair[0]);
          if (members > 1) job.add_row((first_run + 1 + random_below(3)) % 4, rows_pair[1]);
        end
      end
      for (int r = 0; r < 4; r++) job.run_enable[r] = 1'b1;
      clear_log();
      logging_on = 1;
      run_job(job, 6000, 1, "unequal rows");
      logging_on = 0;
      check_barrier(job, "unequal rows");

      // review case 2: 24 cells of family 0 in slot-0-only beats ahead of one family 1 cell
      job = new();
      row = new(48'h2000, 0);
      for (int i = 0; i < 24; i++) row.cells[0].push_back(make_desc(1 + i, 48'h3000, TYPE_PUT, random48()));
      row.cells[1].push_back(make_desc(1, 48'h3000, TYPE_PUT, random48()));
      job.add_row(0, row);
      row = new(48'h2001, 0);
      for (int f = 0; f < FAMILIES; f++) row.cells[f].push_back(make_desc(2, 48'h3000, TYPE_PUT, random48()));
      job.add_row(0, row);
      configure(job);
      expect_job(job);
      feed_rows_only(job);
      push_row_cells(0, job.rows[0][0], 4'b0001, 0);
      push_row_cells(0, job.rows[0][0], 4'b0010, 0);
      push_row_cells(0, job.rows[0][1], 4'b1111, 0);
      start_job();
      finish_job(job, 3000, 0, "long row with family 0 first");

      test_full_rate_short_rows();
      test_shared_rows_rate();
      test_full_rate_long_rows();
      test_head_fill_during_pops();
      test_queued_rows(8);
      test_late_cells(30);
      test_starved_rows();
      test_row_fifo_full();
    endtask

    // Single-run rows in rotation, each family with the same count: one cell per lane per cycle. Rows of one cell
    // need the whole row FIFO, and rows of one to four cells test the reports across row lengths.
    task automatic full_rate_rows(input int longest, input logic [47:0] key_base, input string figure_name);
      cgm_job job;
      int     start_count;
      int     figure;
      job = new();
      for (int k = 0; k < (longest == 1 ? 4500 : 2600); k++) begin
        cgm_row rows_one [];
        int     counts [];
        rows_one = new[1];
        counts = new[1];
        rows_one[0] = new(key_base + k, 0);
        counts[0] = 1 + (k * 7 + k / 5) % longest;
        for (int f = 0; f < FAMILIES; f++) add_puts(rows_one, f, counts, 48'h4000);
        job.add_row(k % 6, rows_one[0]);
      end
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      while (total_cell_beats == 0 || expected_left() == 0) @(posedge clk_core);
      repeat (200) @(posedge clk_core);
      start_count = total_cell_beats;
      repeat (4000) @(posedge clk_core);
      figure = (total_cell_beats - start_count) / 4;
      $display("FIGURE %0s_cells_per_kcycle %0d", figure_name, figure);
      if (expected_left() == 0) fail($sformatf("%s: the job ran dry inside the window", figure_name));
      if (figure < 3990) fail($sformatf("%s: %0d cells per 1000 cycles, expected 4000", figure_name, figure));
      finish_job(job, 3000, 1, figure_name);
    endtask

    task automatic test_full_rate_short_rows();
      full_rate_rows(1, 48'h1_8000, "one_cell_rows");
      full_rate_rows(4, 48'h2_8000, "short_rows");
    endtask

    // Rows shared by two or three runs, two cells each per family. Each row needs one row-index read per run and
    // every run's head refills behind its pops. The sender streams cells in row order at the pop rate, so its lead
    // over each lane grows only in cycles without a pop, and the lane stalls on runs whose next row lies beyond it.
    // The start-up window, while the lead builds, is a guard on the read choice at half a percent under full rate.
    // The steady window starts once the lead has stopped growing.
    task automatic test_shared_rows_rate();
      cgm_job job;
      longint start_cycle;
      longint first_beat_cycle;
      int     start_count;
      int     figure;
      job = new();
      for (int k = 0; k < 4000; k++) begin
        cgm_row rows [];
        int     counts [];
        int     first;
        rows = new[2 + random_below(2)];
        counts = new[rows.size()];
        first = random_below(6);
        foreach (rows[m]) begin
          rows[m] = new(48'h3_8000 + k, 0);
          counts[m] = 2;
        end
        for (int f = 0; f < FAMILIES; f++) add_puts(rows, f, counts, 48'h4000);
        foreach (rows[m]) job.add_row((first + m) % 6, rows[m]);
      end
      configure(job);
      expect_job(job);
      clear_read_log();
      read_log_on = 1;
      feed(job);
      start_cycle = cycle;
      start_job();
      while (total_cell_beats == 0 || expected_left() == 0) @(posedge clk_core);
      first_beat_cycle = cycle;

      // START-UP WINDOW
      repeat (200) @(posedge clk_core);
      start_count = total_cell_beats;
      repeat (4000) @(posedge clk_core);
      figure = (total_cell_beats - start_count) / 4;
      $display("FIGURE shared_rows_startup_cells_per_kcycle %0d", figure);
      if (expected_left() == 0) fail("shared rows: the job ran dry inside the start-up window");
      if (figure < 3980) fail($sformatf("shared rows start-up: %0d cells per 1000 cycles, bound 3980", figure));

      // STEADY WINDOW
      while (cycle < first_beat_cycle + 14000) @(posedge clk_core);
      start_count = total_cell_beats;
      repeat (4000) @(posedge clk_core);
      figure = (total_cell_beats - start_count) / 4;
      $display("FIGURE shared_rows_cells_per_kcycle %0d", figure);
      if (expected_left() == 0) fail("shared rows: the job ran dry inside the steady window");
      if (figure < 3990) fail($sformatf("shared rows: %0d cells per 1000 cycles, bound 3990", figure));

      wait_outputs(4000, "shared rows");
      read_log_on = 0;
      finish_job(job, 4000, 1, "shared rows");
      check_read_choice(job, start_cycle, "shared rows");
    endtask

    // Rows of one to six runs whose cells are all queued before the job starts, with the same counts in every
    // family. With every cell in its queue no head runs dry, so each lane selects one cell per cycle from its
    // first select to its last.
    task automatic test_queued_rows(input int jobs);
      for (int j = 0; j < jobs; j++) begin
        cgm_job      job;
        int          cells_left [6];
        int          rows_left [6];
        logic [47:0] key;
        int          worst;
        longint      start_cycle;
        job = new();
        for (int r = 0; r < 6; r++) begin
          cells_left[r] = QUEUE_DEPTH;
          rows_left[r] = QUEUE_DEPTH;
          job.run_enable[r] = 1'b1;
        end
        key = 48'h7_0000 + 48'h1000 * j;
        for (int k = 0; k < 40; k++) begin
          int     members [$];
          cgm_row rows [];
          int     counts [];
          int     wanted;
          key += random_range(1, 3);
          wanted = random_below(2) == 0 ? 1 : random_range(2, 6);
          for (int r = 0; r < 6; r++) begin
            if (cells_left[r] > 0 && rows_left[r] > 0) members.push_back(r);
          end
          if (members.size() == 0) break;
          while (members.size() > wanted) members.delete(random_below(members.size()));
          rows = new[members.size()];
          counts = new[members.size()];
          foreach (members[m]) begin
            rows[m] = new(key, 0);
            counts[m] = random_range(1, cells_left[members[m]] < 5 ? cells_left[members[m]] : 5);
            cells_left[members[m]] -= counts[m];
            rows_left[members[m]]--;
          end
          for (int f = 0; f < FAMILIES; f++) add_puts(rows, f, counts, 48'h4000);
          foreach (members[m]) job.add_row(members[m], rows[m]);
        end
        configure(job);
        expect_job(job);
        clear_read_log();
        read_log_on = 1;
        feed(job);
        while (!senders_idle()) @(posedge clk_core);
        repeat (20) @(posedge clk_core);
        clear_log();
        logging_on = 1;
        start_cycle = cycle;
        start_job();
        wait_outputs(2000, "queued rows");
        logging_on = 0;
        read_log_on = 0;
        check_read_choice(job, start_cycle, $sformatf("queued rows %0d", j));
        worst = 0;
        for (int f = 0; f < FAMILIES; f++) begin
          int span;
          int gaps;
          if (log_time[f].size() == 0) continue;
          span = $rtoi((log_time[f][log_time[f].size() - 1] - log_time[f][0]) / core_period_ns + 0.5) + 1;
          gaps = span - log_time[f].size();
          if (gaps > worst) worst = gaps;
          if (gaps != 0) begin
            fail($sformatf("queued rows %0d: fam%0d took %0d cycles for %0d beats", j, f, span, log_time[f].size()));
          end
        end
        $display("queued rows %0d: %0d rows, %0d beats in family 0, %0d empty cycles at most", j, job.rows_granted,
                 log_time[0].size(), worst);
        finish_job(job, 100, 0, "queued rows");
      end
    endtask

    // Long rows of runs 2, 4 and 5 are queued before the start, and cells of runs 0, 1 and 3 for later rows arrive
    // while those are selected. The late cells compete for the reads of the popping runs, which must still leave
    // their rows with no empty cycle.
    task automatic test_late_cells(input int jobs);
      int queued_runs [3] = '{2, 4, 5};
      int late_runs [3] = '{0, 1, 3};
      for (int j = 0; j < jobs; j++) begin
        cgm_job      job;
        cgm_row      late_rows [$];
        int          late_owner [$];
        logic [47:0] key;
        logic [47:0] last_queued_key;
        int          worst;
        longint      start_cycle;
        job = new();
        for (int r = 0; r < 6; r++) job.run_enable[r] = 1'b1;
        key = 48'h9_0000 + 48'h1000 * j;
        for (int k = 0; k < 6; k++) begin
          cgm_row rows_one [];
          int     counts [];
          rows_one = new[1];
          counts = new[1];
          key += 1;
          rows_one[0] = new(key, 0);
          counts[0] = random_range(5, 8);
          for (int f = 0; f < FAMILIES; f++) add_puts(rows_one, f, counts, 48'h4000);
          job.add_row(queued_runs[k % 3], rows_one[0]);
        end
        last_queued_key = key;
        for (int k = 0; k < 6; k++) begin
          cgm_row rows_one [];
          int     counts [];
          rows_one = new[1];
          counts = new[1];
          key += 1;
          rows_one[0] = new(key, 0);
          counts[0] = 2;
          for (int f = 0; f < FAMILIES; f++) add_puts(rows_one, f, counts, 48'h4000);
          job.add_row(late_runs[k % 3], rows_one[0]);
          late_rows.push_back(rows_one[0]);
          late_owner.push_back(late_runs[k % 3]);
        end
        configure(job);
        expect_job(job);
        clear_read_log();
        read_log_on = 1;
        feed_rows_only(job);
        foreach (queued_runs[i]) begin
          for (int k = 0; k < job.rows[queued_runs[i]].size(); k++) begin
            push_row_cells(queued_runs[i], job.rows[queued_runs[i]][k], 4'b1111, 0);
          end
        end
        while (!senders_idle()) @(posedge clk_core);
        repeat (20) @(posedge clk_core);
        clear_log();
        logging_on = 1;
        start_cycle = cycle;
        start_job();
        while (total_cell_beats == 0) @(posedge clk_core);
        repeat (random_below(30)) @(posedge clk_core);
        foreach (late_rows[i]) begin
          push_row_cells(late_owner[i], late_rows[i], 4'b1111, 0);
          repeat (random_range(2, 8)) @(posedge clk_core);
        end
        wait_outputs(2000, "late cells");
        logging_on = 0;
        read_log_on = 0;
        check_read_choice(job, start_cycle, $sformatf("late cells %0d", j));
        worst = 0;
        for (int f = 0; f < FAMILIES; f++) begin
          int      beats;
          realtime first_time;
          realtime last_time;
          int      span;
          beats = 0;
          for (int i = 0; i < log_key[f].size(); i++) begin
            if (log_key[f][i] > last_queued_key) continue;
            if (beats == 0) first_time = log_time[f][i];
            last_time = log_time[f][i];
            beats++;
          end
          if (beats == 0) continue;
          span = $rtoi((last_time - first_time) / core_period_ns + 0.5) + 1;
          if (span - beats > worst) worst = span - beats;
          if (span != beats) begin
            fail($sformatf("late cells %0d: fam%0d took %0d cycles for %0d queued beats", j, f, span, beats));
          end
        end
        $display("late cells %0d: %0d empty cycles at most", j, worst);
        finish_job(job, 100, 0, "late cells");
      end
    endtask

    // Rows shared by runs 0 to 3 from a sender that idles in most cycles, so heads run dry and the read choice
    // works on runs that wait for their cells
    task automatic test_starved_rows();
      cgm_job job;
      longint start_cycle;
      job = new();
      for (int k = 0; k < 150; k++) begin
        cgm_row rows [];
        int     counts [];
        rows = new[4];
        counts = new[4];
        foreach (rows[m]) begin
          rows[m] = new(48'hA_0000 + k, 0);
          counts[m] = random_range(1, 3);
        end
        for (int f = 0; f < FAMILIES; f++) add_puts(rows, f, counts, 48'h4000);
        foreach (rows[m]) job.add_row(m, rows[m]);
      end
      configure(job);
      expect_job(job);
      clear_read_log();
      read_log_on = 1;
      cin_gap_percent = 60;
      feed(job);
      start_cycle = cycle;
      start_job();
      wait_outputs(6000, "starved rows");
      read_log_on = 0;
      cin_gap_percent = 0;
      finish_job(job, 100, 0, "starved rows");
      check_read_choice(job, start_cycle, "starved rows");
    endtask

    // READ CHOICE AT THE PORTS
    // Every cell of these jobs is a kept put and tready stays high, so each family beat marks the pop of its run
    // five edges earlier. A read shows on the credit port two edges after its address, and a cell counts in its
    // queue two edges after the edge that takes it. The reports do not reach the ports, so each run's demand is
    // held between two bounds that hold whatever the report timing.
    localparam int POP_TO_PORT   = 5;
    localparam int READ_TO_PORT  = 2;
    localparam int WRITE_TO_READ = 2;
    localparam int REPORT_AHEAD  = 2;

    function automatic int clip_two(int count);
      return count < 2 ? count : 2;
    endfunction

    function automatic int rows_left(const ref int row_count [$][4][8], const ref int taken [int][8], int row,
                                     int family, int run);
      return row_count[row][family][run] - (taken.exists(row) ? taken[row][run] : 0);
    endfunction

    function automatic void check_read_choice(cgm_job job, longint start_cycle, string what);
      int     run_of [logic [127:0]];
      int     row_of [logic [47:0]];
      int     row_count [$][4][8];
      longint first_cycle;
      longint last_cycle;
      int     checked;

      foreach (job.row_keys[i]) begin
        row_of[job.row_keys[i]] = i;
        row_count.push_back('{default: 0});
      end
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < job.rows[r].size(); k++) begin
          if (!row_of.exists(job.rows[r][k].key)) continue;
          for (int f = 0; f < FAMILIES; f++) begin
            row_count[row_of[job.rows[r][k].key]][f][r] = job.rows[r][k].count(f);
            for (int i = 0; i < job.rows[r][k].count(f); i++) run_of[job.rows[r][k].cells[f][i]] = r;
          end
        end
      end

      first_cycle = cycle;
      last_cycle = 0;
      foreach (write_log[i]) if (write_log[i].cycle < first_cycle) first_cycle = write_log[i].cycle;
      for (int f = 0; f < FAMILIES; f++) begin
        for (int i = 0; i < pop_log[f].size(); i++) begin
          if (pop_log[f][i].cycle > last_cycle) last_cycle = pop_log[f][i].cycle;
        end
      end
      checked = 0;

      for (int f = 0; f < FAMILIES; f++) begin
        int     span;
        int     read_at [];
        int     pop_at [];
        int     write_at [][8];
        int     written [8];
        int     read_before [8];
        int     read_early [8];
        int     popped [8];
        int     taken [int][8];
        int     row_reach [];
        int     first_pop [];
        int     current_row;
        span = int'(last_cycle - first_cycle) + 8;
        read_at = new[span];
        pop_at = new[span];
        write_at = new[span];
        foreach (read_at[c]) begin
          read_at[c] = -1;
          pop_at[c] = -1;
          for (int r = 0; r < 8; r++) write_at[c][r] = 0;
        end
        foreach (write_log[i]) begin
          int c;
          c = int'(write_log[i].cycle - first_cycle) + WRITE_TO_READ;
          if (write_log[i].families[f] && c < span) write_at[c][write_log[i].run]++;
        end
        for (int i = 0; i < credit_log[f].size(); i++) begin
          int c;
          c = int'(credit_log[f][i].cycle - first_cycle) - READ_TO_PORT;
          if (c >= 0 && c < span) read_at[c] = credit_log[f][i].run;
        end
        for (int i = 0; i < pop_log[f].size(); i++) begin
          int c;
          c = int'(pop_log[f][i].cycle - first_cycle) - POP_TO_PORT;
          if (c < 0 || !run_of.exists(pop_log[f][i].data)) begin
            fail($sformatf("%s: fam%0d beat %h not traced to a run", what, f, pop_log[f][i].data));
            continue;
          end
          pop_at[c] = run_of[pop_log[f][i].data];
        end
        for (int r = 0; r < 8; r++) begin
          written[r] = 0;
          read_before[r] = 0;
          read_early[r] = 0;
          popped[r] = 0;
        end
        // first select of each row
        first_pop = new[row_count.size()];
        foreach (first_pop[k]) first_pop[k] = -1;
        begin
          int row_now;
          int used [int][8];
          row_now = 0;
          for (int c = 0; c < span; c++) begin
            if (pop_at[c] < 0) continue;
            while (row_now < row_count.size()) begin
              if (!used.exists(row_now)) used[row_now] = '{default: 0};
              if (row_count[row_now][f][pop_at[c]] - used[row_now][pop_at[c]] > 0) break;
              row_now++;
            end
            if (row_now >= row_count.size()) break;
            used[row_now][pop_at[c]]++;
            if (first_pop[row_now] < 0) first_pop[row_now] = c;
          end
        end
        current_row = -1;

        // The lane may have started the next row of this family, and its row FIFO holds at most ROW_FIFO rows
        // behind that one, so a run absent from these rows has nothing reserved, upcoming or pending.
        row_reach = new[row_count.size()];
        for (int k = 0; k < row_count.size(); k++) begin
          int next_busy;
          next_busy = row_count.size();
          for (int n = k + 1; n < row_count.size(); n++) begin
            bit busy;
            busy = 0;
            for (int r = 0; r < 8; r++) busy |= row_count[n][f][r] != 0;
            if (busy) begin
              next_busy = n;
              break;
            end
          end
          row_reach[k] = next_busy + ROW_FIFO + 1;
        end

        for (int c = 0; c < span; c++) begin
          int  queued [8];
          int  held [8];
          int  have [8];
          int  owed [8];
          int  demand_low [8];
          int  demand_high [8];
          bit  far [8];
          bit  room_any;
          bit  needy_any;
          bit  winner_may_read;
          int  read_run;
          int  pop_run;
          int  last_reportable;
          for (int r = 0; r < 8; r++) written[r] += write_at[c][r];
          if (c >= 2 && read_at[c - 2] >= 0) read_early[read_at[c - 2]]++;
          if (c >= 1 && pop_at[c - 1] >= 0) popped[pop_at[c - 1]]++;
          read_run = read_at[c];
          pop_run = pop_at[c];
          if (pop_run >= 0) begin
            int  k;
            bit  found;
            found = 0;
            for (k = (current_row < 0 ? 0 : current_row); k < row_count.size(); k++) begin
              int left;
              if (!taken.exists(k)) taken[k] = '{default: 0};
              left = row_count[k][f][pop_run] - taken[k][pop_run];
              if (left > 0) begin
                found = 1;
                break;
              end
            end
            if (!found) begin
              fail($sformatf("%s: fam%0d pop of run %0d in cycle %0d has no row", what, f, pop_run, c));
              break;
            end
            current_row = k;
          end

          // A row is reported only when at most two entries are left ahead of it, so no row past the last one
          // that meets this now can have been reported.
          last_reportable = current_row < 0 ? 0 : current_row;
          begin
            int ahead;
            ahead = 0;
            while (last_reportable + 1 < row_count.size()) begin
              for (int r = 0; r < 8; r++) ahead += rows_left(row_count, taken, last_reportable, f, r);
              if (ahead > 2) break;
              last_reportable++;
            end
          end

          room_any = 0;
          needy_any = 0;
          for (int r = 0; r < 8; r++) begin
            queued[r] = written[r] - read_before[r];
            held[r] = read_early[r] - popped[r];
            have[r] = held[r] + ((c >= 1 && read_at[c - 1] == r) ? 1 : 0);
            owed[r] = 0;
            far[r] = c + first_cycle < start_cycle;
            if (current_row >= 0) begin
              far[r] = 1;
              owed[r] = rows_left(row_count, taken, current_row, f, r);
              for (int k = current_row; k <= row_reach[current_row] && k < row_count.size(); k++) begin
                if (row_count[k][f][r] != 0) far[r] = 0;
              end
            end

            // demand bounds
            demand_low[r] = owed[r];
            if (current_row + 1 < row_count.size() && first_pop[current_row + 1] >= 0 &&
                c >= first_pop[current_row + 1] - REPORT_AHEAD) begin
              demand_low[r] += clip_two(row_count[current_row + 1][f][r]);
            end
            demand_high[r] = 0;
            for (int k = (current_row < 0 ? 0 : current_row); k <= last_reportable; k++) begin
              demand_high[r] += rows_left(row_count, taken, k, f, r);
            end
            if (last_reportable + 1 < row_count.size()) begin
              demand_high[r] += clip_two(row_count[last_reportable + 1][f][r]);
            end

            if (queued[r] < 0 || held[r] < 0 || held[r] > 2 || have[r] > 3) begin
              fail($sformatf("%s: fam%0d run %0d in cycle %0d: %0d queued, %0d in head and prefetch, %0d held in all",
                             what, f, r, c, queued[r], held[r], have[r]));
            end
            if (queued[r] > 0 && have[r] - (pop_run == r ? 1 : 0) < 2) room_any = 1;
            if (queued[r] > 0 && have[r] < 2 && demand_low[r] > have[r]) needy_any = 1;
          end

          if (pop_run >= 0 && held[pop_run] < 1) begin
            fail($sformatf("%s: fam%0d run %0d popped in cycle %0d with an empty head", what, f, pop_run, c));
          end
          if (read_run >= 0 && (queued[read_run] <= 0 || have[read_run] - (pop_run == read_run ? 1 : 0) >= 2)) begin
            fail($sformatf("%s: fam%0d read of run %0d in cycle %0d with %0d queued and %0d held", what, f, read_run,
                           c, queued[read_run], have[read_run]));
          end
          if (read_run < 0 && room_any) begin
            fail($sformatf("%s: fam%0d read nothing in cycle %0d while a run had room and queued cells", what, f, c));
          end
          winner_may_read = 0;
          if (pop_run >= 0 && queued[pop_run] > 0) begin
            if (have[pop_run] - 1 < clip_two(demand_low[pop_run] - 1) && read_run != pop_run) begin
              fail($sformatf("%s: fam%0d popped run %0d in cycle %0d needing %0d with %0d held, but read run %0d",
                             what, f, pop_run, c, demand_low[pop_run], have[pop_run], read_run));
            end
            winner_may_read = have[pop_run] - 1 < clip_two(demand_high[pop_run] - 1);
          end

          // A read that the popped winner cannot have claimed goes to the lowest run with room whose demand
          // exceeds its cells, when there is such a run.
          if (read_run >= 0 && (read_run != pop_run || !winner_may_read)) begin
            for (int r = 0; r < read_run; r++) begin
              if (queued[r] > 0 && have[r] < 2 && demand_low[r] > have[r]) begin
                fail($sformatf("%s: fam%0d read run %0d in cycle %0d ahead of run %0d, which needs %0d with %0d held",
                               what, f, read_run, c, r, demand_low[r], have[r]));
              end
            end
            if (needy_any && demand_high[read_run] <= have[read_run]) begin
              fail($sformatf("%s: fam%0d read run %0d in cycle %0d needing %0d at most with %0d held, before a needy run",
                             what, f, read_run, c, demand_high[read_run], have[read_run]));
            end
          end
          if (read_run >= 0 && far[read_run]) begin
            for (int r = 0; r < read_run; r++) begin
              if (far[r] && queued[r] > 0 && have[r] < 2) begin
                fail($sformatf("%s: fam%0d read run %0d in cycle %0d ahead of run %0d of the same class", what, f,
                               read_run, c, r));
              end
            end
          end

          if (read_run >= 0) read_before[read_run]++;
          if (pop_run >= 0) taken[current_row][pop_run]++;
          checked++;
        end
      end
      $display("%s: read choice checked over %0d lane cycles", what, checked);
    endfunction

    // one family held by tready low: its output FIFO, then every row FIFO, fill and the row release stops
    task automatic test_row_fifo_full();
      cgm_job job;
      job = new();
      for (int k = 0; k < 300; k++) begin
        cgm_row rows_one [];
        int     counts [];
        rows_one = new[1];
        counts = new[1];
        rows_one[0] = new(48'h6000 + k, 0);
        counts[0] = 1;
        for (int f = 0; f < FAMILIES; f++) add_puts(rows_one, f, counts, 48'h4000);
        job.add_row(k % 4, rows_one[0]);
      end
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      while (beats_seen[2] < 20) @(posedge clk_core);
      ready_percent[2] = 0;
      repeat (300) @(posedge clk_core);
      // fam2 holds eight selected rows behind its port, and the others may finish one row more
      for (int f = 0; f < FAMILIES; f++) begin
        if (f != 2 && last_key_seen[f] > last_key_seen[2] + OUT_DEPTH + 1) begin
          fail($sformatf("fam%0d ran %0d rows ahead of the held fam2", f, last_key_seen[f] - last_key_seen[2]));
        end
      end
      ready_percent[2] = 100;
      finish_job(job, 3000, 1, "row FIFOs full behind a held family");
    endtask

    // review case 5: rows of 20 cells per family from one run at full rate
    task automatic test_full_rate_long_rows();
      cgm_job  job;
      realtime first_time;
      realtime last_time;
      int      beats;
      int      cycles;
      int      rate;
      job = new();
      for (int k = 0; k < 24; k++) begin
        cgm_row rows_one [];
        int     counts [];
        rows_one = new[1];
        counts = new[1];
        rows_one[0] = new(48'h3000 + k, 0);
        counts[0] = 20;
        for (int f = 0; f < FAMILIES; f++) add_puts(rows_one, f, counts, 48'h4000);
        job.add_row(k % 4, rows_one[0]);
      end
      configure(job);
      expect_job(job);
      feed(job);
      repeat (100) @(posedge clk_core);
      clear_log();
      logging_on = 1;
      start_job();
      wait_outputs(5000, "long rows at full rate");
      logging_on = 0;

      // every lane's select-to-port delay is the same, so the port span is the select span
      beats = 0;
      first_time = 1.0e12;
      last_time = 0;
      for (int f = 0; f < FAMILIES; f++) begin
        beats += log_time[f].size();
        if (log_time[f].size() == 0) continue;
        if (log_time[f][0] < first_time) first_time = log_time[f][0];
        if (log_time[f][log_time[f].size() - 1] > last_time) last_time = log_time[f][log_time[f].size() - 1];
      end
      cycles = $rtoi((last_time - first_time) / core_period_ns + 0.5) + 1;
      rate = beats * 1000 / cycles;
      $display("long rows at full rate: %0d beats in %0d cycles", beats, cycles);
      $display("FIGURE long_row_cells_per_kcycle %0d", rate);
      if (beats != 4 * 24 * 20 || rate < 3990) begin
        fail($sformatf("rows of 20 cells: %0d beats in %0d cycles, %0d per 1000 against 3990", beats, cycles, rate));
      end
      check_barrier(job, "long rows at full rate");
      finish_job(job, 100, 1, "long rows at full rate");
    endtask

    // review case 1: an empty head fills from the macro while another run pops from its prefetch
    // In row A run 1 waits with its last cell while run 2 pops, so its prefetch already holds its cell of row B.
    // Run 0's cell of row B sorts after that one and is sent at a delay swept against run 2's cells, so that its
    // fill meets run 1's last pop of row A. Ordered against run 1's old head it would go first.
    task automatic test_head_fill_during_pops();
      cgm_job job;
      cgm_row trigger [$];
      cgm_row late [$];
      int     pairs;
      job = new();
      pairs = 32;
      for (int p = 0; p < pairs; p++) begin
        cgm_row lead_old;
        cgm_row lead_mid;
        cgm_row shared_old;
        cgm_row shared_new;
        lead_old = new(48'h4000 + 4*p, 0);
        lead_mid = new(48'h4000 + 4*p, 0);
        shared_old = new(48'h4000 + 4*p + 2, 0);
        shared_new = new(48'h4000 + 4*p + 2, 0);
        for (int f = 0; f < FAMILIES; f++) begin
          lead_old.cells[f].push_back(make_desc(40, 48'h5000, TYPE_PUT, random48()));
          lead_old.cells[f].push_back(make_desc(44, 48'h5000, TYPE_PUT, random48()));
          for (int i = 0; i < 3; i++) lead_mid.cells[f].push_back(make_desc(41 + i, 48'h5000, TYPE_PUT, random48()));
          shared_old.cells[f].push_back(make_desc(2, 48'h5000, TYPE_PUT, random48()));
          shared_new.cells[f].push_back(make_desc(3, 48'h5000, TYPE_PUT, random48()));
        end
        job.add_row(1, lead_old);
        job.add_row(2, lead_mid);
        job.add_row(1, shared_old);
        job.add_row(0, shared_new);
        trigger.push_back(lead_mid);
        late.push_back(shared_new);
      end
      configure(job);
      expect_job(job);
      feed_rows_only(job);
      for (int i = 0; i < job.rows[1].size(); i++) push_row_cells(1, job.rows[1][i], 4'b1111, 0);
      start_job();
      for (int p = 0; p < pairs; p++) begin
        int waited;
        if (p > 0) begin
          waited = 0;
          while (!cin_accept_time.exists(400 + p - 1) && waited < 2000) begin
            @(posedge clk_core);
            waited++;
          end
          repeat (16) @(posedge clk_core);
        end
        push_row_cells(2, trigger[p], 4'b1111, 500 + p);
        waited = 0;
        while (!cin_accept_time.exists(500 + p) && waited < 2000) begin
          @(posedge clk_core);
          waited++;
        end
        repeat (p % 8) @(posedge clk_core);
        push_row_cells(0, late[p], 4'b1111, 400 + p);
      end
      finish_job(job, 3000, 0, "head fill during pops");
    endtask

    // RESOLVER RULES
    function automatic cgm_row directed_row(logic [47:0] key, logic [47:0] rowdel);
      cgm_row row;
      row = new(key, rowdel);
      return row;
    endfunction

    function automatic void put(cgm_row row, int family, int column, int ts, int kind, int handle);
      row.cells[family].push_back(make_desc(column, ts, kind[1:0], handle));
    endfunction

    function automatic cgm_job resolve_job(bit major, logic [47:0] key_base);
      cgm_job job;
      cgm_row row;
      cgm_row row_other;
      cgm_row row_third;
      job = new();
      job.major = major;
      job.ctime = 48'd1000;
      job.ttl[2] = 48'd300;        // threshold 700
      job.ttl[3] = 48'd1000;       // equal to the compaction time: no expiry
      job.max_versions[0] = 16'd1;
      job.max_versions[1] = 16'd3;

      // deletes of every kind
      row = directed_row(key_base + 1, 0);
      put(row, 2, 0, 800, TYPE_DEL_FAM, 1);
      put(row, 2, 1, 900, TYPE_DEL_COL, 2);
      put(row, 2, 1, 950, TYPE_PUT, 3);
      put(row, 2, 1, 900, TYPE_PUT, 4);
      put(row, 2, 1, 880, TYPE_PUT, 5);
      put(row, 2, 2, 870, TYPE_DEL_CELL, 6);
      put(row, 2, 2, 870, TYPE_PUT, 7);
      put(row, 2, 2, 869, TYPE_PUT, 8);
      put(row, 2, 2, 871, TYPE_PUT, 9);
      put(row, 2, 3, 800, TYPE_PUT, 10);
      put(row, 2, 3, 801, TYPE_PUT, 11);
      put(row, 3, 1, 40, TYPE_DEL_CELL, 12);
      put(row, 3, 1, 40, TYPE_PUT, 13);
      put(row, 3, 1, 39, TYPE_PUT, 14);
      put(row, 3, 2, 40, TYPE_DEL_COL, 15);
      put(row, 3, 2, 41, TYPE_PUT, 16);
      put(row, 3, 2, 40, TYPE_PUT, 17);
      job.add_row(0, row);

      // duplicates across runs, versions 1 (family 0) and 3 (family 1)
      row = directed_row(key_base + 2, 0);
      row_other = directed_row(key_base + 2, 0);
      row_third = directed_row(key_base + 2, 0);
      put(row, 0, 1, 100, TYPE_PUT, 20);
      put(row_other, 0, 1, 100, TYPE_PUT, 21);
      put(row_third, 0, 1, 100, TYPE_PUT, 22);
      put(row_other, 0, 1, 90, TYPE_PUT, 23);
      put(row, 0, 2, 70, TYPE_DEL_COL, 24);
      put(row_other, 0, 2, 70, TYPE_DEL_COL, 25);
      put(row_third, 0, 2, 71, TYPE_PUT, 26);
      put(row, 1, 1, 100, TYPE_PUT, 30);
      put(row_other, 1, 1, 100, TYPE_PUT, 31);
      put(row, 1, 1, 99, TYPE_PUT, 32);
      put(row_other, 1, 1, 98, TYPE_PUT, 33);
      put(row_third, 1, 1, 98, TYPE_PUT, 34);
      put(row_third, 1, 1, 97, TYPE_PUT, 35);
      put(row, 1, 1, 96, TYPE_PUT, 36);
      put(row, 1, 4, 50, TYPE_DEL_CELL, 37);
      put(row_third, 1, 4, 50, TYPE_DEL_CELL, 38);
      put(row_other, 1, 4, 49, TYPE_PUT, 39);
      put(row, 3, 0, 60, TYPE_DEL_FAM, 40);
      put(row_other, 3, 0, 60, TYPE_DEL_FAM, 41);
      put(row_third, 3, 5, 61, TYPE_PUT, 42);
      put(row_third, 3, 5, 60, TYPE_PUT, 43);
      job.add_row(0, row);
      job.add_row(1, row_other);
      job.add_row(2, row_third);

      // row delete above, equal to and below a family's own delete family; family 3 empty
      row = directed_row(key_base + 3, 100);
      row_other = directed_row(key_base + 3, 0);
      put(row_other, 0, 0, 150, TYPE_DEL_FAM, 50);
      put(row_other, 0, 1, 151, TYPE_PUT, 51);
      put(row_other, 0, 2, 150, TYPE_PUT, 52);
      put(row_other, 1, 0, 100, TYPE_DEL_FAM, 53);
      put(row_other, 1, 1, 101, TYPE_PUT, 54);
      put(row_other, 1, 1, 100, TYPE_PUT, 55);
      put(row_other, 2, 0, 50, TYPE_DEL_FAM, 56);
      put(row_other, 2, 1, 720, TYPE_PUT, 57);
      put(row_other, 2, 1, 99, TYPE_PUT, 58);
      job.add_row(0, row);
      job.add_row(1, row_other);

      // a row holding only a row delete
      row = directed_row(key_base + 4, 500);
      job.add_row(2, row);

      // TTL: family 2 threshold 700, family 3 TTL equal to the compaction time
      row = directed_row(key_base + 5, 0);
      put(row, 2, 1, 800, TYPE_PUT, 60);
      put(row, 2, 2, 700, TYPE_PUT, 61);
      put(row, 2, 3, 699, TYPE_PUT, 62);
      put(row, 3, 1, 1, TYPE_PUT, 63);
      put(row, 0, 1, 1, TYPE_PUT, 64);
      job.add_row(1, row);

      // review case 6: delete cell at 10, puts at 10 and 9, versions 1
      row = directed_row(key_base + 6, 0);
      put(row, 0, 5, 10, TYPE_DEL_CELL, 70);
      put(row, 0, 5, 10, TYPE_PUT, 71);
      put(row, 0, 5, 9, TYPE_PUT, 72);
      put(row, 0, 5, 8, TYPE_PUT, 73);
      job.add_row(0, row);

      // row delete against puts, kept cell then dropped tail
      row = directed_row(key_base + 7, 300);
      row_other = directed_row(key_base + 7, 200);
      put(row, 0, 1, 301, TYPE_PUT, 80);
      put(row, 0, 1, 300, TYPE_PUT, 81);
      put(row_other, 0, 2, 299, TYPE_PUT, 82);
      put(row_other, 1, 1, 900, TYPE_PUT, 83);
      put(row_other, 1, 1, 250, TYPE_PUT, 84);
      put(row_other, 2, 1, 750, TYPE_PUT, 85);
      put(row_other, 2, 2, 600, TYPE_PUT, 86);
      put(row_other, 2, 3, 650, TYPE_PUT, 87);
      job.add_row(0, row);
      job.add_row(2, row_other);

      // every cell of a family dropped
      row = directed_row(key_base + 8, 0);
      put(row, 1, 0, 500, TYPE_DEL_FAM, 90);
      put(row, 1, 2, 400, TYPE_PUT, 91);
      put(row, 1, 3, 500, TYPE_PUT, 92);
      put(row, 2, 1, 10, TYPE_PUT, 93);
      put(row, 0, 3, 77, TYPE_PUT, 94);
      job.add_row(1, row);

      // marker with a family whose first cell is a delete column
      row = directed_row(key_base + 9, 40);
      put(row, 0, 1, 45, TYPE_DEL_COL, 95);
      put(row, 0, 1, 44, TYPE_PUT, 96);
      put(row, 0, 1, 46, TYPE_PUT, 97);
      job.add_row(2, row);
      return job;
    endfunction

    function automatic cgm_job random_job(int keys, int runs, logic [47:0] key_base, int columns, int ts_span,
                                          bit allow_long);
      cgm_job job;
      logic [47:0] key;
      job = new();
      job.major = random_below(2);
      job.ctime = random_range(ts_span / 2, ts_span + 10);
      for (int f = 0; f < FAMILIES; f++) begin
        int pick;
        pick = random_below(4);
        job.ttl[f] = pick == 0 ? random_range(1, ts_span + 20) : 0;
        pick = random_below(4);
        job.max_versions[f] = pick < 2 ? 0 : random_range(1, 3);
      end
      for (int r = 0; r < runs; r++) job.run_enable[r] = 1'b1;
      key = key_base;
      for (int k = 0; k < keys; k++) begin
        int members;
        bit chosen [8];
        key += random_range(1, 2);
        members = random_range(1, runs < 3 ? runs : 3);
        for (int r = 0; r < 8; r++) chosen[r] = 0;
        for (int m = 0; m < members; m++) chosen[random_below(runs)] = 1;
        for (int r = 0; r < runs; r++) begin
          cgm_row row;
          if (!chosen[r]) continue;
          row = new(key, random_below(100) < 15 ? random_range(1, ts_span) : 0);
          for (int f = 0; f < FAMILIES; f++) begin
            int count;
            count = random_below(100) < 25 ? 0 : random_range(1, 4);
            if (allow_long && random_below(200) == 0) count = random_range(17, 30);
            for (int i = 0; i < count; i++) row.cells[f].push_back(random_cell(columns, ts_span));
          end
          if (row.is_empty_entry()) row.cells[random_below(4)].push_back(random_cell(columns, ts_span));
          job.add_row(r, row);
        end
      end
      return job;
    endfunction

    // Copies of one cell in several runs, with wide columns and timestamps and a handle per run, so that only
    // the copy of the newest run may leave
    function automatic cgm_job duplicate_job(int keys, int runs, logic [47:0] key_base);
      cgm_job job;
      job = new();
      job.major = random_below(2);
      job.ctime = 48'hFFFF_FFFF_FFFF;
      for (int f = 0; f < FAMILIES; f++) job.max_versions[f] = random_range(0, 3);
      for (int r = 0; r < runs; r++) job.run_enable[r] = 1'b1;
      for (int k = 0; k < keys; k++) begin
        cgm_row rows [8];
        bit     member [8];
        for (int r = 0; r < runs; r++) begin
          rows[r] = new(key_base + k, 0);
          member[r] = 0;
        end
        for (int f = 0; f < FAMILIES; f++) begin
          int items;
          items = random_range(1, 5);
          for (int i = 0; i < items; i++) begin
            desc_t      item;
            logic [7:0] holders;
            item = random_cell(3, 40);
            if (type_of(item) != TYPE_DEL_FAM) begin
              item[COL_LO +: COL_W] = (next_random() >> 32) | 32'h1;
            end
            item[TS_LO +: TS_W] = random48() | 48'h1;
            holders = 8'(next_random()) & 8'((1 << runs) - 1);
            if (holders == 0) holders[random_below(runs)] = 1'b1;
            for (int r = 0; r < runs; r++) begin
              if (holders[r]) begin
                item[HANDLE_LO +: HANDLE_W] = 46'(next_random());
                rows[r].cells[f].push_back(item);
                member[r] = 1;
              end
            end
          end
        end
        // a row delete of random width in one run, so every bit of the row-index path shows in a marker
        if (random_below(100) < 30) begin
          int holder;
          holder = random_below(runs);
          rows[holder].rowdel = random48() | 48'h1;
          member[holder] = 1;
        end
        for (int r = 0; r < runs; r++) begin
          if (member[r]) job.add_row(r, rows[r]);
        end
      end
      return job;
    endfunction

    task automatic wait_accepted(input int tag, input int settle);
      int waited;
      waited = 0;
      while (!cin_accept_time.exists(tag) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (settle) @(posedge clk_core);
    endtask

    // Each row pairs two runs of six with one cell per family. The higher run's cell is sent first and sits in its
    // head before the lower run's cell fills an empty head. The timestamps are equal or differ in bit 9 only,
    // so the fill's equality compare alone decides which copy leaves first and which duplicate is dropped.
    task automatic late_equal_copies(logic [47:0] key_base);
      cgm_job job;
      cgm_row early [$];
      cgm_row late [$];
      int     early_run [$];
      int     late_run [$];
      job = new();
      job.ctime = 48'hFFFF_FFFF_FFFF;
      for (int variant = 0; variant < 3; variant++) begin
        for (int high = 1; high < 6; high++) begin
          for (int low = 0; low < high; low++) begin
            cgm_row high_row;
            cgm_row low_row;
            high_row = new(key_base + early.size(), 0);
            low_row = new(key_base + early.size(), 0);
            for (int f = 0; f < FAMILIES; f++) begin
              int          pattern;
              logic [31:0] column;
              logic [47:0] ts;
              pattern = (variant + f) % 3;
              column = (next_random() >> 32) | 32'h1;
              ts = random48() | 48'h1;
              if (pattern != 0) ts[9] = pattern == 1;
              high_row.cells[f].push_back(make_desc(column, ts, TYPE_PUT, 46'(next_random())));

              // equal copy, or older (pattern 1) or newer (pattern 2) by bit 9 alone
              if (pattern != 0) ts[9] = !ts[9];
              low_row.cells[f].push_back(make_desc(column, ts, TYPE_PUT, 46'(next_random())));
            end
            job.add_row(high, high_row);
            job.add_row(low, low_row);
            early.push_back(high_row);
            late.push_back(low_row);
            early_run.push_back(high);
            late_run.push_back(low);
          end
        end
      end
      configure(job);
      expect_job(job);
      feed_rows_only(job);
      start_job();
      for (int k = 0; k < early.size(); k++) begin
        push_row_cells(early_run[k], early[k], 4'b1111, 1000 + 2*k);
        wait_accepted(1000 + 2*k, 8);
        push_row_cells(late_run[k], late[k], 4'b1111, 1001 + 2*k);
        wait_accepted(1001 + 2*k, 16);
      end
      finish_job(job, 2000, 1, "equal keys filling a lower run's head");
    endtask

    task automatic test_resolve();
      cgm_job job;
      job = resolve_job(0, 48'h100);
      run_job(job, 3000, 1, "resolve minor");
      job = resolve_job(1, 48'h200);
      run_job(job, 3000, 1, "resolve major");
      job = random_job(60, 3, 48'h300, 3, 12, 0);
      job.major = 0;
      run_job(job, 5000, 1, "resolve random minor");
      job = random_job(60, 3, 48'h400, 3, 12, 0);
      job.major = 1;
      run_job(job, 5000, 1, "resolve random major");
      for (int j = 0; j < 3; j++) begin
        job = duplicate_job(80, 6, 48'h500 + 48'h100 * j);
        run_job(job, 6000, 1, $sformatf("duplicates across six runs %0d", j));
      end
      late_equal_copies(48'h900);
    endtask

    // FANIN PROBE
    // A cell for run n is a TDEST error only if n >= FANIN; the core is reset after each probe.
    task automatic probe_fanin();
      logic [15:0] status;
      int          candidate;
      bit          looking;
      fanin = 8;
      candidate = 7;
      looking = 1;
      while (looking && candidate >= 6) begin
        push_cell_beat(candidate, {384'h0, make_desc(1, 48'h10, TYPE_PUT, 46'h1)}, 64'h0000_0000_0000_FFFF, 0, 1);
        repeat (30) @(posedge clk_core);
        repeat (3) @(posedge ring_clk);
        read_status(status);
        core_reset(4);
        looking = status[3] && status[6];
        if (looking) fanin = candidate;
        candidate--;
      end
      $display("FANIN found to be %0d", fanin);
    endtask

    // JOBS AND HANDSHAKE
    task automatic test_jobs();
      cgm_job      job;
      cgm_job      next_job;
      logic [15:0] status;
      logic [7:0]  all_runs;

      probe_fanin();
      all_runs = 8'((1 << fanin) - 1);

      // a lone cell in an idle lane is read into its run's head and its credit comes back; the core reset drops them
      for (int r = 0; r < fanin; r++) begin
        for (int f = 0; f < FAMILIES; f++) begin
          logic [511:0] data;
          data = '0;
          data[128*f +: 128] = make_desc(1, 48'h10, TYPE_PUT, 46'h1);
          push_cell_beat(r, data, 64'hFFFF << (16*f), 0, 0);
          repeat (20) @(posedge clk_core);
          if (cin_credits_back[r][f] != 1) begin
            fail($sformatf("a lone cell of run %0d written to idle lane %0d returned no credit", r, f));
          end
        end
      end
      core_reset(4);

      // one run, with the four-phase handshake checked step by step
      job = balanced_job(40, 1, 0, 3, 48'h100);
      job.rows[3] = job.rows[0];
      job.rows[0].delete();
      job.run_enable = 8'h08;
      configure(job);
      expect_job(job);
      feed(job);
      read_status(status);
      if (status[2:0] !== 3'b000) fail($sformatf("STATUS %h before the first job, expected ACK, BUSY, DONE low", status));

      // before the start each queue is read into its head and prefetch only, two credits at most
      repeat (100) @(posedge clk_core);
      for (int r = 0; r < 8; r++) begin
        for (int f = 0; f < FAMILIES; f++) begin
          int want;
          want = cin_cells_taken[r][f] < 2 ? cin_cells_taken[r][f] : 2;
          if (cin_credits_back[r][f] != want) begin
            fail($sformatf("before the job start run %0d family %0d returned %0d credits for %0d cells, expected %0d",
                           r, f, cin_credits_back[r][f], cin_cells_taken[r][f], want));
          end
        end
      end
      start_job();
      read_status(status);
      if (status[0] !== 1'b1 || status[2] !== 1'b0) fail($sformatf("STATUS %h after start, expected ACK and no DONE", status));
      wait_outputs(3000, "one-run job");
      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_ACK | STATUS_DONE, 30, "one-run job done");
      repeat (3) begin
        read_status(status);
        if (status[2:0] !== 3'b101) fail($sformatf("STATUS %h while START is held after the job, expected 101", status));
      end
      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
      wait_status(STATUS_ACK | STATUS_DONE | STATUS_BUSY, STATUS_DONE, 20, "ack falls with START, DONE held");

      // five runs, one ending with an end marker alone, an ignored entry and an empty beat
      job = balanced_job(80, 5, 30, 3, 48'h1000);
      job.rows[4].delete();
      job.run_enable = 8'h1F;
      job.end_marker[1] = 1;
      if (job.rows[2].size() > 3) job.ignored_entry[2] = 2;
      configure(job);
      expect_job(job);
      feed(job);
      push_cell_beat(3, 512'h0, 64'h0, 0, 0);
      start_job();
      read_status(status);
      if (status[2] !== 1'b0) fail("DONE did not clear at the next job start");
      finish_job(job, 4000, 1, "five-run job");

      // every run of the block, with the default run-enable mask where it covers them
      job = balanced_job(120, fanin, 30, 3, 48'h2000);
      job.runs_present = fanin;
      job.run_enable = fanin == 8 ? 8'hFF : all_runs;
      job.rows[fanin - 1].delete();
      run_job(job, 5000, 1, $sformatf("%0d-run job", fanin));

      // job with RUN_ENABLE 0xFF on a smaller block: absent runs count as ended
      if (fanin < 8) begin
        job = balanced_job(30, fanin, 20, 2, 48'h2800);
        job.runs_present = fanin;
        job.run_enable = 8'hFF;
        run_job(job, 3000, 0, "mask wider than the block");
      end

      // writes while START is 1 are ignored, a START toggle waits for the running job
      job = balanced_job(500, 4, 20, 4, 48'h3000);
      job.ctime = 48'h0000_0100_0000;
      job.ttl[1] = 48'h0000_0000_1000;
      job.max_versions[2] = 16'd2;
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      repeat (100) @(posedge clk_core);
      ring_write(REG_CONTROL, 16'h5A03);
      ring_write(REG_CTIME, 16'h1234);
      ring_write(REG_TTL + 4, 16'h0);
      ring_write(REG_TTL + 11, 16'h7);
      ring_shadow[REG_CONTROL] = {job.run_enable, 6'b0, job.major, 1'b1};
      ring_shadow[REG_CTIME] = job.ctime[15:0];
      ring_shadow[REG_TTL + 4] = job.ttl[1][15:0];
      ring_shadow[REG_TTL + 11] = job.max_versions[2];
      expect_register(REG_CONTROL, 16'hFF03, ring_shadow[REG_CONTROL], "CONTROL written while START is 1");
      expect_register(REG_CTIME, 16'hFFFF, ring_shadow[REG_CTIME], "CTIME written while START is 1");
      expect_register(REG_TTL + 4, 16'hFFFF, ring_shadow[REG_TTL + 4], "TTL_1 written while START is 1");
      expect_register(REG_TTL + 11, 16'hFFFF, ring_shadow[REG_TTL + 11], "MAX_VERSIONS_2 written while START is 1");

      // START falls and rises mid-job with a new configuration in between
      next_job = balanced_job(40, 2, 0, 2, 48'h4000);
      next_job.major = 1;
      next_job.max_versions[0] = 16'd1;
      next_job.run_enable = 8'h03;
      ring_write(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
      configure(next_job);
      ring_write(REG_CONTROL, ring_shadow[REG_CONTROL] | 16'h1);
      if (expected_left() == 0) fail("START toggle test: the running job ended too early to test");
      wait_outputs(8000, "job with a START toggle");
      begin
        logic [31:0] rows;
        logic [31:0] cells_in [4];
        logic [31:0] cells_out [4];
        int          tries;
        tries = 0;
        do begin
          read_counters(rows, cells_in, cells_out);
          tries++;
        end while (rows != 0 && tries < 10);
        if (rows != 0) fail("the START written mid-job never started the next job after the running one ended");
      end
      expect_job(next_job);
      feed(next_job);
      finish_job(next_job, 3000, 1, "job started by the mid-job START");

      // ring reset alone mid-job: configuration back to defaults, the job runs on its copies
      job = balanced_job(1000, 3, 20, 4, 48'h5000);
      job.major = 1;
      job.ctime = 48'h0000_2000_0000;
      job.ttl[0] = 48'h0000_0100_0000;
      job.max_versions[3] = 16'd1;
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      repeat (200) @(posedge clk_core);
      ring_reset_alone();
      if (expected_left() == 0) fail("ring reset test: the job ended before the reset");
      wait_outputs(8000, "job across a ring reset");
      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 30, "job across a ring reset done");
    endtask

    task automatic ring_reset_alone();
      logic [15:0] out_header;
      logic [15:0] out_data;
      bit          out_valid;
      int          good;
      @(posedge ring_clk);
      #3;
      ring_rst_n = 1'b0;
      @(posedge ring_clk);
      #0.001;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid not low at the first edge of the ring reset");
      ring_frame({1'b0, 4'd0, 1'b1, 2'b00, REG_CTIME}, 16'h4321, out_header, out_data, out_valid, 0);
      if (out_valid && out_header[15]) fail("a frame was taken while the ring node was in reset");
      #2;
      ring_rst_n = 1'b1;
      ring_defaults();

      // The first frame's header arrives at the second ring_clk edge after the release and may be dropped. The
      // next one arrives at the sixth and must be answered.
      good = 0;
      for (int i = 0; i < 2 && !good; i++) begin
        ring_frame({1'b0, 4'd0, 1'b0, 2'b00, REG_ID}, 16'h0, out_header, out_data, out_valid, 0);
        if (out_valid) begin
          if (out_header !== 16'h8000 || out_data !== 16'h4347) begin
            fail($sformatf("ID read %0d after ring reset returned %h %h", i, out_header, out_data));
          end
          good = 1;
          if (i > 0) $display("ring reset: %0d frames dropped after the release", i);
        end
      end
      if (!good) fail("ring node did not answer a frame whose header came at the sixth edge after its reset");
      expect_register(REG_CONTROL, 16'hFF03, 16'hFF00, "CONTROL after ring reset");
      for (int i = 0; i < 3; i++) expect_register(REG_CTIME + i, 16'hFFFF, 16'h0, "CTIME after ring reset");
      for (int a = 8; a < 24; a++) expect_register(a, 16'hFFFF, 16'h0, "TTL or MAX_VERSIONS after ring reset");
      expect_register(REG_SNAPSHOT, 16'h0001, 16'h0, "SNAPSHOT after ring reset");
    endtask

    // JOB ERRORS
    // An error inside a job leaves DONE low. Between jobs DONE stays as the last job left it.
    task automatic check_error_halt(input realtime error_time, input logic [3:0] cause, input bit done_before,
                                    input string what);
      logic [15:0] status;
      credits_banned = 1;
      credits_banned_from = error_time + 10 * core_period_ns;
      quiet_from = error_time + 40 * core_period_ns;
      repeat (60) @(posedge clk_core);
      repeat (3) @(posedge ring_clk);
      read_status(status);
      if (status[3] !== 1'b1 || status[7:4] !== cause) begin
        fail($sformatf("%s: STATUS %h, expected ERROR with cause %b", what, status, cause));
      end
      if (status[2] !== done_before) begin
        fail($sformatf("%s: DONE %b after the error, expected %b", what, status[2], done_before));
      end
      if (status[1] !== 1'b0) fail($sformatf("%s: BUSY still set after the halt (STATUS %h)", what, status));

      // later beats are discarded unchecked: an overrun, mixed TKEEP and a bad TDEST add no cause and no credit
      cin_accept_time.delete(699);
      for (int i = 0; i < 20; i++) push_cell_beat(2, {4{make_desc(1 + i, 48'h60, TYPE_PUT, i)}}, '1, 600 + i, 1);
      push_cell_beat(3, {4{make_desc(9, 48'h60, TYPE_PUT, 9)}}, 64'hFFFF_FFFF_0FFF_FFFF, 620, 1);
      if (fanin < 8) push_cell_beat(fanin, {4{make_desc(9, 48'h60, TYPE_PUT, 9)}}, '1, 621, 1);
      for (int i = 0; i < 20; i++) push_row_beat(4, {48'h900 + i, 48'h0, 32'h0101_0101}, i == 19, 1'b1, 1'b1);
      push_cell_beat(5, {4{make_desc(9, 48'h60, TYPE_PUT, 9)}}, '1, 699, 1);
      while (!cin_accept_time.exists(699) || rin_pending[4].size() != 0) @(posedge clk_core);
      repeat (10) @(posedge clk_core);
      repeat (3) @(posedge ring_clk);
      read_status(status);
      if (status[3] !== 1'b1 || status[7:4] !== cause) begin
        fail($sformatf("%s: STATUS %h after discarded beats, expected cause %b alone", what, status, cause));
      end

      // no job start until a core reset
      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
      repeat (4) @(posedge ring_clk);
      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] | 16'h1);
      repeat (4) begin
        read_status(status);
        if (status[0] !== 1'b0) fail($sformatf("%s: a job start was taken after the error (STATUS %h)", what, status));
        if (status[3] !== 1'b1) fail($sformatf("%s: ERROR cleared without a core reset", what));
      end
      write_changed(REG_CONTROL, ring_shadow[REG_CONTROL] & ~16'h1);
      repeat (200) @(posedge clk_core);

      credits_banned = 0;
      quiet_from = 1.0e12;
      core_reset(6);
      repeat (4) @(posedge ring_clk);
      expect_register(REG_STATUS, 16'h00FF, 16'h0000, {what, ": STATUS after core reset"});
    endtask

    task automatic test_errors();
      cgm_job  job;
      realtime error_time;
      int      tag;

      probe_fanin();

      // mixed TKEEP in the middle of a job, whose remaining beats are then discarded
      job = balanced_job(300, 2, 20, 4, 48'h100);
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      while (total_cell_beats <= 40) @(posedge clk_core);
      begin
        cell_beat_t beat;
        beat.run = 1;
        beat.data = {4{make_desc(7, 48'h77, TYPE_PUT, 46'h7)}};
        beat.keep = 64'hFFFF_FFFF_00FF_FFFF;
        beat.seq = -1;
        beat.tag = 100;
        beat.force_send = 1;
        cin_pending[1].push_front(beat);
      end
      while (!cin_accept_time.exists(100)) @(posedge clk_core);
      error_time = cin_accept_time[100];
      push_row_beat(0, {48'hFFFF_0000_0000, 48'h0, 32'h0101_0101}, 1'b0, 1'b1, 1'b1);
      check_error_halt(error_time, 4'b0010, 1'b0, "mixed TKEEP");

      // the recovered block runs one-cell rows at full rate, so every row credit came back
      full_rate_rows(1, 48'h1_0000, "recovered_one_cell_rows");

      // write to a full cell queue between jobs
      for (int i = 0; i < 22; i++) begin
        push_cell_beat(1, {256'h0, make_desc(1 + i, 48'h50, TYPE_PUT, i), 128'h0}, 64'h0000_0000_FFFF_0000, 200 + i, 1);
      end
      while (!cin_accept_time.exists(221)) @(posedge clk_core);
      check_error_halt(cin_accept_time[221], 4'b0001, 1'b1, "full cell queue");

      // TDEST at or above FANIN
      if (fanin < 8) begin
        push_cell_beat(fanin, {384'h0, make_desc(1, 48'h50, TYPE_PUT, 1)}, 64'h0000_0000_0000_FFFF, 300, 1);
        while (!cin_accept_time.exists(300)) @(posedge clk_core);
        check_error_halt(cin_accept_time[300], 4'b0100, 1'b0, "cell TDEST at FANIN");
        push_row_beat(fanin, {48'h10, 48'h0, 32'h0000_0001}, 1'b0, 1'b1, 1'b1);
        repeat (10) @(posedge clk_core);
        check_error_halt($realtime, 4'b0100, 1'b0, "row-index TDEST at FANIN");
      end
      else begin
        $display("TDEST >= FANIN case skipped: the block has FANIN 8, so a 3-bit TDEST cannot reach it");
      end

      // row-index queue full
      for (int i = 0; i < 22; i++) push_row_beat(2, {48'h100 + i, 48'h0, 32'h0000_0001}, 1'b0, 1'b1, 1'b1);
      while (rin_pending[2].size() != 0 || rin_tvalid) @(posedge clk_core);
      repeat (2) @(posedge clk_core);
      check_error_halt(rin_last_accept, 4'b1000, 1'b0, "full row-index queue");

      // row-index beat after the run's last row
      push_row_beat(3, {48'h100, 48'h0, 32'h0000_0001}, 1'b1, 1'b1, 1'b0);
      push_row_beat(3, {48'h101, 48'h0, 32'h0000_0001}, 1'b0, 1'b1, 1'b0);
      while (rin_pending[3].size() != 0 || rin_tvalid) @(posedge clk_core);
      repeat (2) @(posedge clk_core);
      check_error_halt(rin_last_accept, 4'b1000, 1'b0, "row order");

      // full job after the last reset
      job = balanced_job(200, 6, 25, 3, 48'h300);
      run_job(job, 4000, 1, "job after the error cases");
    endtask

    // RESETS
    task automatic test_resets();
      cgm_job      job;
      cgm_job      next_job;
      int          waited;
      logic [15:0] status;

      // core reset alone with a full queue and an open output row
      job = new();
      for (int k = 0; k < 8; k++) begin
        cgm_row rows_one [];
        int     counts [];
        rows_one = new[1];
        counts = new[1];
        rows_one[0] = new(48'h100 + k, 0);
        counts[0] = 40;
        for (int f = 0; f < FAMILIES; f++) add_puts(rows_one, f, counts, 48'h1000);
        job.add_row(0, rows_one[0]);
      end
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      while (beats_seen[1] < 3) @(posedge clk_core);
      ready_percent[1] = 0;
      waited = 0;
      while (!(cin_credit[0][1] == 0 && row_open[1]) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!(cin_credit[0][1] == 0 && row_open[1])) fail("core reset test: no full queue and open row reached");

      // the ring keeps START, so a new job with the same configuration starts once the core is idle
      next_job = balanced_job(100, 1, 0, 4, 48'h2000);
      @(posedge clk_core);
      #(core_period_ns * 0.4);
      rst_core_n = 1'b0;
      check_ready_high = 0;
      repeat (2) @(posedge clk_core);
      @(negedge clk_core);
      flush_expected();
      ready_percent[1] = 100;
      repeat (6) @(posedge clk_core);
      @(negedge clk_core);
      expect_job(next_job);
      feed(next_job);
      #(core_period_ns * 0.2);
      rst_core_n = 1'b1;
      wait_core_ready();
      finish_job(next_job, 3000, 1, "job after a core reset alone");

      // the ring stays usable in a core reset: STATUS reads 0 and a snapshot waits for the reset's end
      @(posedge clk_core);
      #(core_period_ns * 0.4);
      rst_core_n = 1'b0;
      check_ready_high = 0;
      repeat (4) @(posedge ring_clk);
      expect_register(REG_STATUS, 16'h01FF, 16'h0000, "STATUS during a core reset");
      expect_register(REG_ID, 16'hFFFF, 16'h4347, "ID during a core reset");
      ring_write(REG_SNAPSHOT, 16'h1);
      repeat (6) begin
        read_status(status);
        if (status[8] !== 1'b0) fail($sformatf("SNAP_ACK rose during a core reset (STATUS %h)", status));
      end
      @(negedge clk_core);
      #(core_period_ns * 0.2);
      rst_core_n = 1'b1;
      wait_core_ready();
      wait_status(STATUS_SNAP_ACK, STATUS_SNAP_ACK, 20, "snapshot requested during a core reset");
      for (int a = REG_ROWS; a < REG_ROWS + 18; a++) expect_register(a, 16'hFFFF, 16'h0, "counter after a core reset");
      ring_write(REG_SNAPSHOT, 16'h0);
      wait_status(STATUS_SNAP_ACK, 16'h0, 20, "snapshot release");

      // ring reset alone mid-job
      job = balanced_job(300, 2, 20, 4, 48'h3000);
      job.major = 1;
      job.ctime = 48'h0000_2000_0000;
      job.ttl[2] = 48'h0000_0100_0000;
      job.max_versions[1] = 16'd1;
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      repeat (150) @(posedge clk_core);
      ring_reset_alone();
      wait_outputs(6000, "job across a ring reset");
      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_DONE, 30, "job across a ring reset done");

      // TAP reset alone mid-job, TDO low at once
      job = balanced_job(300, 2, 20, 4, 48'h4000);
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      tap_reset_by_tms();
      begin
        bit unused;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        @(negedge tck);
        tms = 1'b0;
        #2;
        if (tdo !== 1'b1) fail("IDCODE bit 0 not on TDO in Shift-DR");
        trst_n = 1'b0;
        #0.001;
        if (tdo !== 1'b0) fail("TDO did not fall at once with trst_n");
        tms = 1'b1;
        @(posedge tck);
        #0.001;
        if (tdo !== 1'b0) fail("TDO not low at the first tck edge of the TAP reset");
        @(posedge tck);
        @(negedge tck);
        #3;
        trst_n = 1'b1;
        tap_state = TAP_RESET;
        // two rising edges with TMS high cover the reset synchronizer
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_read_idcode("after a TAP reset alone");
      end
      finish_job(job, 6000, 1, "job across a TAP reset");
    endtask

    // CONTROL RING
    task automatic test_ring();
      logic [15:0] value;
      logic [15:0] out_header;
      logic [15:0] out_data;
      bit          out_valid;
      logic [7:0]  unmapped [8];
      cgm_job      job;

      expect_register(REG_ID, 16'hFFFF, 16'h4347, "ID");
      ring_write(REG_ID, 16'h0000);
      expect_register(REG_ID, 16'hFFFF, 16'h4347, "ID after a write");
      expect_register(REG_CONTROL, 16'hFF03, 16'hFF00, "CONTROL reset value");
      expect_register(REG_STATUS, 16'h01FF, 16'h0000, "STATUS after reset");

      // unmapped addresses
      unmapped = '{8'h07, 8'h18, 8'h1F, 8'h32, 8'h40, 8'h80, 8'hC3, 8'hFF};
      foreach (unmapped[i]) begin
        ring_write(unmapped[i], 16'hFFFF);
        expect_register(unmapped[i], 16'hFFFF, 16'h0, "unmapped address");
      end

      // every read-write register, two patterns
      for (int a = 4; a < 24; a++) begin
        if (a == 7) continue;
        ring_write(a, 16'hA5C3 ^ 16'(a * 16'h0101));
        ring_write(a, 16'h5A3C ^ 16'(a * 16'h0101));
      end
      for (int a = 4; a < 24; a++) begin
        if (a == 7) continue;
        expect_register(a, 16'hFFFF, 16'h5A3C ^ 16'(a * 16'h0101), "read-write register");
        ring_write(a, 16'hA5C3 ^ 16'(a * 16'h0101));
        expect_register(a, 16'hFFFF, 16'hA5C3 ^ 16'(a * 16'h0101), "read-write register");
        ring_write(a, 16'h0);
      end
      ring_write(REG_CONTROL, 16'h5A02);
      expect_register(REG_CONTROL, 16'hFF03, 16'h5A02, "CONTROL");
      ring_write(REG_CONTROL, 16'hA500);
      expect_register(REG_CONTROL, 16'hFF03, 16'hA500, "CONTROL");
      ring_write(REG_STATUS, 16'hFFFF);
      expect_register(REG_STATUS, 16'h01FF, 16'h0000, "STATUS after a write");
      for (int a = 8'h20; a < 8'h32; a++) begin
        ring_write(a, 16'hFFFF);
        expect_register(a, 16'hFFFF, 16'h0, "counter before any snapshot");
      end

      // frames for other nodes and answered frames pass
      for (int hop = 1; hop < 16; hop++) begin
        logic [15:0] header;
        header = {1'b0, 4'(hop), 1'b1, 2'b00, REG_CTIME};
        ring_frame(header, 16'hBEE0 + hop, out_header, out_data, out_valid);
        if (!out_valid || out_header !== {1'b0, 4'(hop - 1), 1'b1, 2'b00, REG_CTIME} || out_data !== 16'hBEE0 + hop) begin
          fail($sformatf("hop %0d frame left as %b %h %h", hop, out_valid, out_header, out_data));
        end
        header = {1'b0, 4'(hop), 1'b0, 2'b00, REG_ID};
        ring_frame(header, 16'h1230 + hop, out_header, out_data, out_valid);
        if (!out_valid || out_header !== {1'b0, 4'(hop - 1), 1'b0, 2'b00, REG_ID} || out_data !== 16'h1230 + hop) begin
          fail($sformatf("hop %0d read frame left as %b %h %h", hop, out_valid, out_header, out_data));
        end
      end
      for (int hop = 0; hop < 16; hop += 5) begin
        logic [15:0] header;
        header = {1'b1, 4'(hop), 1'b1, 2'b00, REG_CTIME};
        ring_frame(header, 16'hD00D, out_header, out_data, out_valid);
        if (!out_valid || out_header !== header || out_data !== 16'hD00D) begin
          fail($sformatf("answered frame left as %b %h %h", out_valid, out_header, out_data));
        end
      end
      expect_register(REG_CTIME, 16'hFFFF, 16'h0, "CTIME after passing frames");

      // words with valid low leave as zero; back-to-back frames
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'hFFFF;
      repeat (4) @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= {1'b0, 4'd0, 1'b0, 2'b00, REG_ID};
      @(posedge ring_clk);
      ring_in_data <= 16'hFFFF;
      @(posedge ring_clk);
      ring_in_data <= {1'b0, 4'd0, 1'b1, 2'b00, REG_CTIME + 8'd1};
      if (!ring_out_valid || ring_out_data !== 16'h8000) fail("back-to-back frame 1 header");
      @(posedge ring_clk);
      ring_in_data <= 16'h6789;
      if (!ring_out_valid || ring_out_data !== 16'h4347) fail("back-to-back frame 1 data");
      @(posedge ring_clk);
      ring_in_data <= {1'b0, 4'd2, 1'b0, 2'b00, REG_ID};
      if (!ring_out_valid || ring_out_data !== {1'b1, 4'd0, 1'b1, 2'b00, REG_CTIME + 8'd1}) fail("back-to-back frame 2 header");
      @(posedge ring_clk);
      ring_in_data <= 16'h0F0F;
      if (!ring_out_valid || ring_out_data !== 16'h6789) fail("back-to-back frame 2 data");
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0;
      if (!ring_out_valid || ring_out_data !== {1'b0, 4'd1, 1'b0, 2'b00, REG_ID}) fail("back-to-back frame 3 header");
      @(posedge ring_clk);
      if (!ring_out_valid || ring_out_data !== 16'h0F0F) fail("back-to-back frame 3 data");
      @(posedge ring_clk);
      if (ring_out_valid) fail("ring output valid after the last frame");
      ring_shadow[REG_CTIME + 1] = 16'h6789;
      expect_register(REG_CTIME + 1, 16'hFFFF, 16'h6789, "CTIME written by a back-to-back frame");
      ring_write(REG_CTIME + 1, 16'h0);

      // write lock while START is 1: a job with no runs ends at once
      ring_write(REG_CONTROL, 16'h0000);
      ring_write(REG_CTIME, 16'h1111);
      ring_write(REG_CONTROL, 16'h0001);
      wait_status(STATUS_ACK | STATUS_BUSY | STATUS_DONE, STATUS_ACK | STATUS_DONE, 20, "job with no runs");
      ring_write(REG_CTIME, 16'h2222);
      ring_write(REG_TTL + 2, 16'h3333);
      ring_write(REG_TTL + 15, 16'h4444);
      ring_write(REG_CONTROL, 16'hFF03);
      expect_register(REG_CONTROL, 16'hFF03, 16'h0001, "CONTROL written while START is 1");
      expect_register(REG_CTIME, 16'hFFFF, 16'h1111, "CTIME written while START is 1");
      expect_register(REG_TTL + 2, 16'hFFFF, 16'h0, "TTL_0 written while START is 1");
      expect_register(REG_TTL + 15, 16'hFFFF, 16'h0, "MAX_VERSIONS_3 written while START is 1");
      ring_write(REG_CONTROL, 16'hFF02);
      expect_register(REG_CONTROL, 16'hFF03, 16'h0000, "CONTROL clearing START while START is 1");
      wait_status(STATUS_ACK, 16'h0, 20, "ack release");
      ring_write(REG_CTIME, 16'h0);
      ring_write(REG_CONTROL, 16'hFF00);
      ring_defaults();

      // snapshot while the counters count
      job = balanced_job(2000, 4, 20, 4, 48'h100);
      configure(job);
      expect_job(job);
      feed(job);
      start_job();
      repeat (300) @(posedge clk_core);
      begin
        logic [31:0] rows [2];
        logic [31:0] cells_in [2][4];
        logic [31:0] cells_out [2][4];
        logic [15:0] low;
        logic [15:0] high;
        for (int s = 0; s < 2; s++) begin
          int seen_before [4];
          int seen_after [4];
          for (int f = 0; f < FAMILIES; f++) seen_before[f] = cell_beats_seen[f];
          ring_write(REG_SNAPSHOT, 16'h1);
          wait_status(STATUS_SNAP_ACK, STATUS_SNAP_ACK, 20, "snapshot ack");
          for (int f = 0; f < FAMILIES; f++) seen_after[f] = cell_beats_seen[f];
          expect_register(REG_SNAPSHOT, 16'h0001, 16'h0001, "SNAPSHOT request");
          ring_read(REG_ROWS, low);
          ring_read(REG_ROWS + 1, high);
          rows[s] = {high, low};
          for (int f = 0; f < FAMILIES; f++) begin
            ring_read(REG_CELLS_IN + 4*f, low);
            ring_read(REG_CELLS_IN + 4*f + 1, high);
            cells_in[s][f] = {high, low};
            ring_read(REG_CELLS_OUT + 4*f, low);
            ring_read(REG_CELLS_OUT + 4*f + 1, high);
            cells_out[s][f] = {high, low};
            if (cells_out[s][f] < seen_before[f] || cells_out[s][f] > seen_after[f]) begin
              fail($sformatf("snapshot %0d: CELLS_OUT_%0d %0d outside the beats seen around the request, %0d to %0d",
                             s, f, cells_out[s][f], seen_before[f], seen_after[f]));
            end
            if (cells_in[s][f] < cells_out[s][f] || cells_in[s][f] > cells_out[s][f] + 16) begin
              fail($sformatf("snapshot %0d: CELLS_IN_%0d %0d against CELLS_OUT %0d", s, f, cells_in[s][f],
                             cells_out[s][f]));
            end
            if (cells_in[s][f] == 0 || cells_in[s][f] >= job.cells_in[f]) begin
              fail($sformatf("snapshot %0d: CELLS_IN_%0d %0d not inside the job", s, f, cells_in[s][f]));
            end
          end
          // the shadow registers hold while counting goes on
          repeat (50) @(posedge clk_core);
          ring_read(REG_CELLS_IN, low);
          if (low !== cells_in[s][0][15:0]) fail("snapshot shadow changed while SNAP_ACK was held");
          ring_read(REG_ROWS, low);
          if (low !== rows[s][15:0]) fail("ROWS shadow changed while SNAP_ACK was held");
          if (rows[s] == 0 || rows[s] >= job.rows_granted) fail($sformatf("snapshot %0d: ROWS %0d", s, rows[s]));
          ring_write(REG_SNAPSHOT, 16'h0);
          wait_status(STATUS_SNAP_ACK, 16'h0, 20, "snapshot release");
          repeat (200) @(posedge clk_core);
        end
        for (int f = 0; f < FAMILIES; f++) begin
          if (cells_in[1][f] <= cells_in[0][f]) fail($sformatf("CELLS_IN_%0d did not advance between snapshots", f));
        end
        if (rows[1] <= rows[0]) fail("ROWS did not advance between snapshots");
        if (expected_left() == 0) fail("snapshot test: the job ended before the second snapshot");
      end
      finish_job(job, 6000, 1, "counters after the snapshot job");
    endtask

    // MBIST AND TAP
    task automatic test_mbist();
      logic [3:0]  captured;
      logic [31:0] value;
      logic [11:0] status;
      int          polls;
      cgm_job      job;

      tap_reset_by_tms();
      tap_read_idcode("after reset");

      // BYPASS and an unused code
      tap_ir(IR_BYPASS, captured);
      tap_dr(32'h0000_002D, 8, value);
      if (value[7:0] !== 8'h5A) fail($sformatf("BYPASS shifted out %h, expected 5A", value[7:0]));
      tap_ir(4'b0110, captured);
      tap_dr(32'h0000_0013, 6, value);
      if (value[5:0] !== 6'h26) fail($sformatf("unused instruction shifted out %h, expected 26 as BYPASS", value[5:0]));
      tap_ir(IR_IDCODE, captured);
      tap_read_idcode("IDCODE instruction");
      tap_paused_scans();

      // a start with test_mode low runs nothing
      test_mode = 1'b0;
      tap_mbist_start(1'b1);
      repeat (4000) @(posedge clk_core);
      tap_mbist_status(status);
      if (status !== 12'h0) fail($sformatf("MBIST ran with test_mode low: status %h", status));
      tap_mbist_start(1'b0);

      // all ten macros with test_mode high
      test_mode = 1'b1;
      repeat (10) @(posedge clk_core);
      tap_mbist_start(1'b1);
      polls = 0;
      do begin
        repeat (1500) @(posedge clk_core);
        tap_mbist_status(status);
        polls++;
      end while (!status[0] && polls < 20);
      if (status !== 12'h001) fail($sformatf("MBIST status %h, expected DONE with no fail", status));
      else $display("MBIST: all ten macros pass after about %0d cycles", polls * 1500);
      tap_mbist_status(status);
      if (status !== 12'h001) fail($sformatf("MBIST DONE not held while START is high: status %h", status));
      tap_mbist_start(1'b0);
      repeat (50) @(posedge clk_core);
      tap_mbist_status(status);
      if (status[0] !== 1'b0) fail($sformatf("MBIST DONE held after START fell: status %h", status));

      // test_mode lowered in the march stops it, and raised again with START still high it runs a whole march
      tap_mbist_start(1'b1);
      repeat (300) @(posedge clk_core);
      test_mode = 1'b0;
      repeat (1500) @(posedge clk_core);
      tap_mbist_status(status);
      if (status !== 12'h0) fail($sformatf("MBIST went on with test_mode lowered: status %h", status));
      test_mode = 1'b1;
      polls = 0;
      do begin
        repeat (1500) @(posedge clk_core);
        tap_mbist_status(status);
        polls++;
      end while (!status[0] && polls < 20);
      if (status !== 12'h001) fail($sformatf("MBIST after test_mode returned: status %h, expected DONE", status));
      tap_mbist_start(1'b0);
      repeat (50) @(posedge clk_core);

      // A core reset in the march aborts it, and the march starts again from its first element when the reset
      // ends. Six elements of 128 addresses take at least 768 cycles, so DONE is still low at the capture about
      // 640 cycles after the reset, while a march that went on would have ended.
      tap_mbist_start(1'b1);
      repeat (300) @(posedge clk_core);
      core_reset(6);
      repeat (420) @(posedge clk_core);
      tap_mbist_status(status);
      if (status[0] !== 1'b0) fail($sformatf("MBIST was not restarted by a core reset: status %h", status));
      polls = 0;
      do begin
        repeat (1500) @(posedge clk_core);
        tap_mbist_status(status);
        polls++;
      end while (!status[0] && polls < 20);
      if (status !== 12'h001) fail($sformatf("MBIST after a core reset: status %h, expected DONE", status));
      tap_mbist_start(1'b0);
      repeat (50) @(posedge clk_core);

      // Review case 3: trst_n with tck stopped clears a start left in the TAP. A march would overwrite the cells
      // queued for the next job, and the TAP clears its start at the first tck edge anyway, so the job's output
      // is what shows it.
      core_reset(6);
      job = balanced_job(6, 1, 0, 2, 48'h100);
      configure(job);
      expect_job(job);
      feed(job);
      while (!senders_idle()) @(posedge clk_core);
      repeat (20) @(posedge clk_core);
      test_mode = 1'b0;
      tap_mbist_start(1'b1);
      @(negedge tck);
      tck_run = 0;
      #30;
      trst_n = 1'b0;
      #50;
      trst_n = 1'b1;
      #20;
      test_mode = 1'b1;
      repeat (2000) @(posedge clk_core);
      test_mode = 1'b0;
      repeat (20) @(posedge clk_core);
      tck_run = 1;
      tap_state = TAP_RESET;
      begin
        bit unused;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      tap_read_idcode("after trst_n with tck stopped");
      tap_mbist_status(status);
      if (status[0] !== 1'b0) fail($sformatf("MBIST ran from a start left over a TAP reset: status %h", status));
      start_job();
      finish_job(job, 2000, 1, "job queued across a TAP reset in mbist mode");

      // functional use after a core reset
      core_reset(6);
      job = balanced_job(60, 3, 20, 3, 48'h100);
      run_job(job, 3000, 1, "job after MBIST");
    endtask

    // RANDOM JOBS
    task automatic test_random();
      cgm_job job;
      for (int j = 0; j < 4; j++) begin
        int runs;
        runs = random_range(2, 6);
        job = random_job(110, runs, 48'h1000 * (j + 1), 4, 40, j >= 2);
        if (random_below(2) == 0) begin
          int quiet_run;
          quiet_run = random_below(runs);
          job.rows[quiet_run].delete();
          job.run_enable[quiet_run] = 1'b1;
        end
        for (int f = 0; f < FAMILIES; f++) ready_percent[f] = random_range(40, 100);
        cin_gap_percent = random_range(0, 30);
        rin_gap_percent = random_range(0, 30);
        $display("random job %0d: %0d runs, major %0d, ready %0d/%0d/%0d/%0d, gaps %0d/%0d", j, runs, job.major,
                 ready_percent[0], ready_percent[1], ready_percent[2], ready_percent[3], cin_gap_percent,
                 rin_gap_percent);
        run_job(job, 12000, j == 0, $sformatf("random job %0d", j));
      end
      for (int f = 0; f < FAMILIES; f++) ready_percent[f] = 100;
      cin_gap_percent = 0;
      rin_gap_percent = 0;
    endtask

    task automatic run(input string name);
      case (name)
        "workload": test_workload();
        "virus":    test_virus();
        "idle":     test_idle();
        "latency":  test_latency();
        "barrier":  test_barrier();
        "resolve":  test_resolve();
        "jobs":     test_jobs();
        "errors":   test_errors();
        "resets":   test_resets();
        "ring":     test_ring();
        "mbist":    test_mbist();
        "random":   test_random();
        default:    ;
      endcase
    endtask
  endclass

  bench tests;

  // MAIN SEQUENCE
  initial begin
    real    watchdog_us;
    longint seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    errors = 0;
    fanin = 8;
    feed_seq = 1;
    tck_run = 1;
    cin_gap_percent = 0;
    rin_gap_percent = 0;
    cin_accepted = 0;
    cin_last_accept = 0;
    rin_last_accept = 0;
    total_cell_beats = 0;
    last_beat_time = 0;
    logging_on = 0;
    history_on = 0;
    read_log_on = 0;
    check_ready_high = 0;
    credits_banned = 0;
    credits_banned_from = 0;
    quiet_from = 1.0e12;
    for (int f = 0; f < FAMILIES; f++) begin
      ready_percent[f] = 100;
      stalled[f] = 0;
      cell_beats_seen[f] = 0;
      beats_seen[f] = 0;
      row_open[f] = 0;
      probe_armed[f] = 0;
      probe_desc[f] = '0;
      probe_time[f] = 0;
    end
    cin_reset();
    rin_reset();
    tests = new();
    tests.ring_defaults();
    tap_state = TAP_RESET;

    rst_core_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    cin_tvalid = 1'b0;
    cin_tdata = '0;
    cin_tkeep = '0;
    cin_tdest = '0;
    rin_tvalid = 1'b0;
    rin_tdata = '0;
    rin_tdest = '0;
    rin_tlast = 1'b0;
    fam_tready = 4'hF;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload": watchdog_us = 40;
      "virus":    watchdog_us = 30;
      "idle":     watchdog_us = 10;
      "latency":  watchdog_us = 20;
      "barrier":  watchdog_us = 100;
      "resolve":  watchdog_us = 40;
      "jobs":     watchdog_us = 80;
      "errors":   watchdog_us = 80;
      "resets":   watchdog_us = 60;
      "ring":     watchdog_us = 80;
      "mbist":    watchdog_us = 120;
      "random":   watchdog_us = 80;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    // release the resets in turn, away from the clock edges
    #53;
    trst_n = 1'b1;
    #20.3;
    ring_rst_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    tests.wait_core_ready();
    repeat (3) @(posedge ring_clk);

    tests.run(test_name);

    repeat (20) @(posedge clk_core);
    if (tests.expected_left() != 0) fail($sformatf("%0d expected beats never arrived", tests.expected_left()));
    finish_run();
  end

endmodule
