set settings [dict merge {fanin "" threads 6} $argv]
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# LIBRARIES
read_liberty [dict get $settings libs]

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come only from the layout
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n ring_rst_n trst_n}

# DESIGN
set read_options [list -top [dict get $settings top]]
if {[dict get $settings fanin] ne ""} {
  lappend read_options -parameter FANIN=[dict get $settings fanin]
}
read_rtl {*}$read_options {*}[dict get $settings files]
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# SYNTHESIS
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/cgm_synth.results
report_cell_usage > $out/cgm_synth.cells
report_design_area > $out/cgm_synth.area
report_estimate > $out/cgm_synth.estimate
foreach clock {clk_core ring_clk tck} {
  report_checks -from [all_registers -clock $clock] -to [all_registers -clock $clock -data_pins] > $out/cgm_synth.$clock.path
}
report_checks -from [all_inputs] > $out/cgm_synth.inputs.path
report_checks -to [all_outputs] > $out/cgm_synth.outputs.path
report_checks -path_count 20 -format end > $out/cgm_synth.paths

write_netlist $out/cgm_synth.v
