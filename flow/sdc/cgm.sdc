# The layout flow reads this file without a mode. It then times the
# functional period with the tightest hold budgets of all modes.
if {![info exists mode]} {
  set mode flow
}
# The core clock's grade in MHz. Each mode's file names it, and the layout
# flow and synthesis take theirs from FLOW_GRADE.
if {![info exists grade]} {
  if {[info exists ::env(FLOW_GRADE)]} {
    set grade $::env(FLOW_GRADE)
  } else {
    set grade 900
  }
}
if {$grade ni {900 1000}} {
  error "grade $grade: the core clock is 900 or 1000 MHz"
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {cin_tready cin_credit_valid[*] cin_credit_run[*] rin_tready rin_credit_valid rin_credit_run[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# CLOCKS
# Scan shift runs the core clock at 100 MHz
if {$mode eq "shift"} {
  set core_period 10000
} elseif {$grade == 1000} {
  set core_period 1000
} else {
  set core_period 1111
}
set ring_period 10000
set tap_period 20000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built once the tree is in and then reads this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# CLK_CORE PORTS
if {$mode eq "shift"} {
  set west_input_min 0
  set west_input_max [expr {0.40 * $core_period}]
  set west_output_max [expr {0.50 * $core_period}]
  set east_input_min 0
  set east_input_max [expr {0.50 * $core_period}]
  set east_output_max [expr {0.50 * $core_period}]
} elseif {$grade == 1000} {
  set west_input_min 20
  set west_input_max 400
  set west_output_max 500
  set east_input_min 20
  set east_input_max 500
  set east_output_max 500
} else {
  set west_input_min 20
  set west_input_max 445
  set west_output_max 555
  set east_input_min 20
  set east_input_max 555
  set east_output_max 555
}
if {$mode eq "flow"} {
  # Inputs may change right at the clock edge in shift, so the flow repairs hold for that
  set west_input_min 0
  set east_input_min 0
}
set outside [at_mean_arrival clk_core]

# Cell and row-index inputs
set west_inputs [get_ports {cin_tvalid cin_tdata[*] cin_tkeep[*] cin_tdest[*] rin_tvalid rin_tdata[*] rin_tdest[*] rin_tlast}]
set west_outputs [get_ports {cin_tready cin_credit_valid[*] cin_credit_run[*] rin_tready rin_credit_valid rin_credit_run[*]}]
set_input_delay {*}$outside -min $west_input_min $west_inputs
set_input_delay {*}$outside -max $west_input_max $west_inputs
set_output_delay {*}$outside -min 0 $west_outputs
set_output_delay {*}$outside -max $west_output_max $west_outputs

# Family outputs
set east_inputs [get_ports {fam0_tready fam1_tready fam2_tready fam3_tready}]
set east_outputs [get_ports {fam*_tvalid fam*_tdata[*] fam*_tkeep[*] fam*_tlast fam*_tuser[*]}]
set_input_delay {*}$outside -min $east_input_min $east_inputs
set_input_delay {*}$outside -max $east_input_max $east_inputs
set_output_delay {*}$outside -min 0 $east_outputs
set_output_delay {*}$outside -max $east_output_max $east_outputs

# Scan and test mode
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $scan_outputs
if {$mode eq "flow"} {
  # The flow leaves scan_en free so that shift paths get hold repair. It switches only in shift, at 10 ns,
  # and every sign-off mode holds it constant, so its setup at the functional period is no real path.
  set_false_path -setup -from [get_ports scan_en]
}

# RING_CLK PORTS
set outside [at_mean_arrival ring_clk]

# Control ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -min 0 $ring_inputs
set_input_delay {*}$outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_output_delay {*}$outside -min 0 $ring_outputs
set_output_delay {*}$outside -max [expr {0.50 * $ring_period}] $ring_outputs

# The ring_clk registers form the scan chain on scan_in[15] and scan_out[15]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[15]}]

# TCK PORTS
set outside [at_mean_arrival tck]

# Test access port
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_input_delay {*}$outside -max [expr {0.50 * $tap_period}] [get_ports {tms tdi}]

# TDO leaves on the falling edge and is sampled on the next rising edge, half a period later
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -max [expr {0.50 * $tap_period}] [get_ports tdo]

# RESETS
# One functional period of the core clock
if {$grade == 1000} {
  set crossing_bound 1000
} else {
  set crossing_bound 1111
}
set reset_inputs [get_ports {rst_core_n ring_rst_n trst_n}]

# Each reset port reaches only the two flops of its own synchronizer (u_core_rst, u_ring_rst, u_tap_rst),
# which assert at once and release on the second edge of their clock, so only the delay to those flops is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Release is retimed by the synchronizer, so removal at the ports is not checked
set_false_path -hold -from $reset_inputs

# CROSSINGS
# The configuration changes only while START is 0, and a ring reset returns it to its defaults one edge after START falls.
# With these paths bounded to one core period, the copies settle before the synchronized START is taken, and a copy made
# as START falls is dropped, because the core commits a job only if START is still high four cycles later. The request
# bits and the ring's done pass two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# Unrelated clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Status bits pass two-flop synchronizers, and the counter snapshot is held until the synchronized acknowledge loads it
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# Unrelated clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# The MBIST start level passes a two-flop synchronizer into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# Unrelated clocks, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# MBIST done passes a two-flop synchronizer, and the fail bits are held before it rises
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# Unrelated clocks, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
