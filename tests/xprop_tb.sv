module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONTROLS = 17;

  `include "cgm_ports.svh"

  real core_period_ns = 1.111;
  real ring_period_ns = 10.0;
  real tck_period_ns  = 20.0;
  bit  checking;
  int  samples;
  int  unknown_samples;
  bit  [CONTROLS-1:0] reported;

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

  // CONTROL OUTPUTS
  function automatic logic [CONTROLS-1:0] controls();
    return {tdo, ring_out_valid,
            fam3_tlast, fam2_tlast, fam1_tlast, fam0_tlast,
            fam3_tvalid, fam2_tvalid, fam1_tvalid, fam0_tvalid,
            rin_credit_valid, cin_credit_valid, rin_tready, cin_tready};
  endfunction

  function automatic string control_name(int index);
    string names [CONTROLS] = '{"cin_tready", "rin_tready",
                                "cin_credit_valid[0]", "cin_credit_valid[1]",
                                "cin_credit_valid[2]", "cin_credit_valid[3]", "rin_credit_valid",
                                "fam0_tvalid", "fam1_tvalid", "fam2_tvalid", "fam3_tvalid",
                                "fam0_tlast", "fam1_tlast", "fam2_tlast", "fam3_tlast",
                                "ring_out_valid", "tdo"};
    return names[index];
  endfunction

  task automatic check(string clock);
    logic [CONTROLS-1:0] value = controls();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(value[index])) begin
        unknown_samples++;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $error("%s is %b at %0t (%s falling edge)", control_name(index), value[index], $time, clock);
        end
      end
    end
  endtask

  always @(negedge clk_core) if (checking) check("clk_core");
  always @(negedge ring_clk) if (checking) check("ring_clk");
  always @(negedge tck)      if (checking) check("tck");

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $timeformat(-9, 1, " ns", 0);

    // RESET FROM AN UNKNOWN STATE
    // No flop, latch or clock-gate enable is initialized, so every gate starts with an unknown enable
    idle_inputs();
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    rst_core_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;

    #0.5;
    $display("%0d of %0d control outputs unknown at %0t, before the first clock edge",
             $countbits(controls(), 1'bx, 1'bz), CONTROLS, $realtime);

    // Four ring cycles cover the slowest synchronizer and the local reset stages
    #(4 * ring_period_ns - 0.2);
    checking = 1'b1;
    #(16 * ring_period_ns);

    // RELEASE
    // Each reset is released between the edges of its clock, and tms stays high as the TAP needs
    rst_core_n = 1'b1;
    #(3.7);
    ring_rst_n = 1'b1;
    #(5.1);
    trst_n = 1'b1;

    // IDLE AFTER RESET
    #(400 * core_period_ns);

    if (unknown_samples == 0) begin
      $display("%0d samples of %0d control outputs known up to %0t", samples, CONTROLS, $realtime);
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown samples on %0d outputs", unknown_samples, $countones(reported));
    end
    $finish;
  end

endmodule
