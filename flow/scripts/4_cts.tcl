set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/cts_settings.tcl
source $scripts/libraries.tcl

read_db $build/3_place.odb
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK TAPS
# The trunk rises from the clock pin through the middle of the core. Each root
# gate moves onto it at the height of its band's macro pair, so that the gated
# branches start close to the root and spread east and west from there.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set trunk_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]

proc band_centre {band} {
  set pattern [expr {$band eq "row" ? {g_row_sram*u_macro} : "g_family?[string index $band end]?.g_sram*u_macro"}]
  set low {}
  set high {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend low [[$inst getBBox] yMin]
      lappend high [[$inst getBBox] yMax]
    }
  }
  if {[llength $low] == 0} {
    error "band $band has no macros"
  }
  return [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]
}

foreach gate $root_gates band $root_gate_bands {
  set insts [get_cells $gate]
  if {[llength $insts] != 1} {
    error "root gate $gate matches [llength $insts] cells"
  }
  set inst [sta::sta_to_db_inst [lindex $insts 0]]
  set y [band_centre $band]
  $inst setLocation $trunk_x $y
  $inst setPlacementStatus PLACED
  puts [format "cts: root gate %-32s at (%.2f, %.2f) um" $gate [expr {double($trunk_x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement

# CLOCK TREE
# The skew bound keeps the tree from spending skew on timing. The macros' clock
# pins are sinks of the same tree as the flops of their lane.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]

# TREE BUFFER SPREAD
# The trees of the ingest slots stand among the port buffers, the slots'
# registers and their hold buffers, the densest current of the virus. Padding
# keeps the neighbours of every tree buffer at a distance when it is legalized.
# Moving the buffers out of that strip was tried and dropped: they gathered
# again at the edge of the strip, and their registers' clock came up to 35 ps
# late.
set tree_buffers [get_cells clkbuf_*]
set_placement_padding -instances $tree_buffers -left $cts_buffer_padding -right $cts_buffer_padding
puts [format "cts: %d tree buffers, %d sites of padding on each side" [llength $tree_buffers] $cts_buffer_padding]

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which the SDC takes from the
# tree once it is built, so the constraints are read again.
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty

# PORT BUFFERS HELD
# Setup repair once took the buffers of ring_rst_n and trst_n away while it
# rebuffered, so the buffers and inverters at the ports are held through repair.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend port_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $port_cells

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
unset_dont_touch $port_cells
check_port_buffers $clock_ports
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts [format "cts: setup worst %.1f ps at ss, hold worst %.1f ps at ff, %.1f ps at ss" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff] [worst_slack -min -corner ss]]

write_stage 4_cts
