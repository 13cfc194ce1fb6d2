module row_merge_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cgm_pkg::*;

  localparam int FANIN       = 6;
  localparam int COUNTS_W    = FANIN * FAMILIES * COUNT_W;
  localparam int WAIT_CYCLES = 40;               // write to offered row takes about five
  localparam int IDLE_CYCLES = 12;
  localparam int WATCHDOG    = 2000;

  real period_ns = 1.0;
  int  errors;

  logic                clk;
  logic                rst_n;
  logic                scan_en;
  logic                flush;
  logic                busy;
  logic                wr_valid;
  logic [RUN_W-1:0]    wr_run;
  logic [ROW_W-1:0]    wr_data;
  logic                wr_last;
  logic                credit_valid;
  logic [RUN_W-1:0]    credit_run;
  logic                err_full;
  logic                err_order;
  logic                sram_ren;
  logic [ADDR_W-1:0]   sram_raddr;
  logic [2*64-1:0]     sram_rdata;
  logic                sram_wen;
  logic [ADDR_W-1:0]   sram_waddr;
  logic [2*64-1:0]     sram_wdata;
  logic                job_start;
  logic                job_done;
  logic [FANIN-1:0]    run_enable;
  logic                row_valid;
  logic                row_ready;
  logic [KEY_W-1:0]    row_key;
  logic [TS_W-1:0]     row_rowdel;
  logic [COUNTS_W-1:0] row_counts;
  logic                all_ended;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $fatal(1, "ROWMERGE FAIL: no verdict after %0d cycles", WATCHDOG);
  end

  // DESIGN
  cgm_row_merge #(
    .FANIN (FANIN)
  ) dut (.*);

  for (genvar half = 0; half < 2; half++) begin : g_row_sram
    cgm_sram_2p u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .ren           (sram_ren),
      .raddr         (sram_raddr),
      .rdata         (sram_rdata[half*64 +: 64]),
      .wen           (sram_wen),
      .waddr         (sram_waddr),
      .wdata         (sram_wdata[half*64 +: 64]),
      .mbist_active  (1'b0),
      .mbist_ren     (1'b0),
      .mbist_raddr   ('0),
      .mbist_wen     (1'b0),
      .mbist_waddr   ('0),
      .mbist_wdata   (1'b0),
      .mbist_compare (1'b0),
      .mbist_expect  (1'b0),
      .mbist_clear   (1'b0),
      .mbist_fail    ()
    );
  end

  // STEPS
  // Inputs change and outputs are sampled on the falling edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  function automatic logic [ROW_W-1:0] row_entry(input logic [KEY_W-1:0] key);
    row_entry                           = '0;
    row_entry[KEY_LO +: KEY_W]          = key;
    row_entry[ROWDEL_LO +: TS_W]        = TS_W'(1);
    row_entry[COUNTS_LO +: COUNT_W]     = COUNT_W'(1);
  endfunction

  task automatic start_job();
    job_start  = 1'b1;
    run_enable = FANIN'(1);
    step();
    job_start = 1'b0;
  endtask

  task automatic write_rows(input logic [KEY_W-1:0] first_key, input int rows);
    for (int index = 0; index < rows; index++) begin
      wr_valid = 1'b1;
      wr_run   = '0;
      wr_data  = row_entry(first_key + KEY_W'(index));
      step();
    end
    wr_valid = 1'b0;
  endtask

  // Row ready stays low throughout, so an offered row must hold
  task automatic expect_row(input string phase, input logic [KEY_W-1:0] key);
    int cycles;
    cycles = 0;
    while (row_valid !== 1'b1 && cycles < WAIT_CYCLES) begin
      step();
      cycles++;
    end
    if (row_valid !== 1'b1) begin
      fail($sformatf("no row offered %s within %0d cycles", phase, WAIT_CYCLES));
    end else if (row_key !== key) begin
      fail($sformatf("row offered %s has key %h, expected %h", phase, row_key, key));
    end else begin
      step(3);
      if (row_valid !== 1'b1 || row_key !== key) begin
        fail($sformatf("row offered %s not held while row_ready is low", phase));
      end else begin
        $display("row %h offered %s at %0t and held", key, phase, $realtime);
      end
    end
  endtask

  task automatic expect_no_row(input string phase, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (row_valid !== 1'b0) begin
        fail($sformatf("row_valid is %b %s with no entry written, key %h", row_valid, phase, row_key));
        return;
      end
      step();
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    scan_en    = 1'b0;
    flush      = 1'b0;
    wr_valid   = 1'b0;
    wr_run     = '0;
    wr_data    = '0;
    wr_last    = 1'b0;
    job_start  = 1'b0;
    job_done   = 1'b0;
    run_enable = '0;
    row_ready  = 1'b0;
    rst_n      = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(2);

    // FLUSH WITH A ROW HELD
    start_job();
    write_rows(KEY_W'('h10), 2);
    expect_row("before the flush", KEY_W'('h10));
    flush = 1'b1;
    step();
    flush = 1'b0;
    if (row_valid !== 1'b0) fail($sformatf("row_valid is %b after the flush edge", row_valid));
    start_job();
    expect_no_row("after the flush", IDLE_CYCLES);
    write_rows(KEY_W'('h30), 1);
    expect_row("after the flush", KEY_W'('h30));

    // RESET WITH A ROW HELD
    // The local reset is registered from rst_n, so out_valid clears at the second edge
    rst_n = 1'b0;
    step(2);
    if (row_valid !== 1'b0) fail($sformatf("row_valid is %b after the local reset edge", row_valid));
    expect_no_row("in reset", 2);
    rst_n = 1'b1;
    step(2);
    start_job();
    expect_no_row("after the reset", IDLE_CYCLES);
    write_rows(KEY_W'('h50), 1);
    expect_row("after the reset", KEY_W'('h50));

    if (errors == 0) $display("ROWMERGE PASS");
    else $display("ROWMERGE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
