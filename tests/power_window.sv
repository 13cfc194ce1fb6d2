// Activity window of the power runs, a second top beside the testbench.
module power_window;

  string test_name;
  int    settle_cycles;
  int    window_cycles;
  int    first_cells;
  real   from_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // The busy runs are measured where the bench measures their rate, the idle
    // run well clear of the reset release and before the bench's own end.
    case (test_name)
      "workload": begin settle_cycles = 300; window_cycles = 4000; end
      "virus":    begin settle_cycles = 40;  window_cycles = 4000; end
      "idle":     begin settle_cycles = 500; window_cycles = 2000; end
      default:    $fatal(1, "POWER WINDOW has no window for test %s", test_name);
    endcase

    wait (cgm_tb.rst_core_n === 1'b1);
    if (test_name != "idle") wait (cgm_tb.total_cell_beats != 0);
    repeat (settle_cycles) @(posedge cgm_tb.clk_core);
    from_ns = $realtime;
    first_cells = cgm_tb.total_cell_beats;
    $display("POWER WINDOW START %0d ps", $rtoi(from_ns * 1000.0 + 0.5));

    // The first run only finds the start, which the second run's activity dump is given
    if ($test$plusargs("power_probe")) $finish;

    repeat (window_cycles) @(posedge cgm_tb.clk_core);
    $display("POWER WINDOW %s from %0d to %0d ps, %0d cycles, %0d cells", test_name,
             $rtoi(from_ns * 1000.0 + 0.5), $rtoi($realtime * 1000.0 + 0.5), window_cycles,
             cgm_tb.total_cell_beats - first_cells);
    $finish;
  end

endmodule
