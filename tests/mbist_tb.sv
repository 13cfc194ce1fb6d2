module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h1C6A_0001;
  localparam int          MACROS          = 10;
  localparam int          POLLS           = 100;

  `include "cgm_ports.svh"

  real core_period_ns = 1.111;
  real ring_period_ns = 10.0;
  real tck_period_ns  = 20.0;
  int  errors;

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(core_period_ns / 2) clk_core = ~clk_core;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(ring_period_ns / 2) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(tck_period_ns / 2) tck = ~tck;
  end

  // TAP ACCESS
  // tms and tdi change on the falling edge, and tdo is taken on the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_shift(input int bits, input logic [31:0] data_in, output logic [31:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b0, 1'b0, out);                     // Capture
    tap_step(1'b0, 1'b0, out);                     // Shift
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_step(1'b1, 1'b0, out);                     // Update
    tap_step(1'b0, 1'b0, out);                     // Run-Test/Idle
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    logic [31:0] data_out;
    tap_step(1'b1, 1'b0, out);                     // Select-DR
    tap_step(1'b1, 1'b0, out);                     // Select-IR
    tap_shift(4, 32'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int bits, input logic [31:0] data_in, output logic [31:0] data_out);
    logic out;
    tap_step(1'b1, 1'b0, out);                     // Select-DR
    tap_shift(bits, data_in, data_out);
  endtask

  task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $error("%s: read %h, expected %h", what, seen, wanted);
      errors++;
    end else begin
      $display("%s: %h", what, seen);
    end
  endtask

  initial begin
    logic [3:0]  captured;
    logic [31:0] data_out;
    logic        done;
    logic        fail;
    logic [MACROS-1:0] macro_fail;
    int          polls;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    $timeformat(-9, 1, " ns", 0);

    // RESET IN MBIST MODE
    idle_inputs();
    test_mode  = 1'b1;
    scan_en    = 1'b0;
    rst_core_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    #(10 * ring_period_ns + 0.3);
    rst_core_n = 1'b1;
    ring_rst_n = 1'b1;
    #(2 * tck_period_ns);
    trst_n = 1'b1;

    // Five edges with tms high reach Test-Logic-Reset, then Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);

    // IDCODE
    scan_dr(32, '0, data_out);
    expect_equal("IDCODE after reset", data_out, IDCODE);
    scan_ir(IR_IDCODE, captured);
    expect_equal("IR capture", 32'(captured), 32'(4'b0001));
    scan_dr(32, '0, data_out);
    expect_equal("IDCODE", data_out, IDCODE);

    // BYPASS
    scan_ir(IR_BYPASS, captured);
    scan_dr(2, 32'b01, data_out);
    expect_equal("BYPASS", data_out, 32'b10);

    // MBIST START
    scan_ir(IR_MBIST_CTRL, captured);
    scan_dr(1, 32'b1, data_out);
    expect_equal("MBIST_CTRL before start", data_out, 32'b0);

    // MBIST STATUS
    scan_ir(IR_MBIST_STATUS, captured);
    done = 1'b0;
    polls = 0;
    while (polls < POLLS && done !== 1'b1) begin
      scan_dr(12, '0, data_out);
      {macro_fail, fail, done} = data_out[11:0];
      polls++;
      if (done === 1'b0 && data_out[11:1] !== '0) begin
        $error("MBIST_STATUS %b shows fail bits before DONE", data_out[11:0]);
        errors++;
      end
    end
    $display("MBIST_STATUS at %0t, poll %0d: done %b, fail %b, macros %b (macro 9 first)", $realtime, polls,
             done, fail, macro_fail);
    if (done !== 1'b1) begin
      $error("MBIST not done after %0d polls", POLLS);
      errors++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_fail[macro] !== 1'b0) begin
        $error("macro %0d failed MBIST", macro);
        errors++;
      end
    end
    if (fail !== 1'b0) begin
      $error("MBIST FAIL is %b", fail);
      errors++;
    end

    // MBIST STOP
    scan_ir(IR_MBIST_CTRL, captured);
    scan_dr(1, 32'b0, data_out);
    expect_equal("MBIST_CTRL after the run", data_out, 32'b1);

    if (errors == 0) $display("MBIST PASS");
    else $display("MBIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
