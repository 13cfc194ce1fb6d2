set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/route_settings.tcl
source $scripts/finish_settings.tcl
source $scripts/eco_settings.tcl
source $scripts/libraries.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc extracted_timing {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir $::build/spef
  write_spef $::build/spef/$name.spef
  read_spef $::build/spef/$name.spef
  return [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
}

# Each net by its pins and their places, to find the nets that the repair touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getMaster]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# TIMING BEFORE
lassign [extracted_timing 7_eco_before] setup_worst setup_total hold_worst hold_total
puts [format "eco: before, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps, total negative %.1f ps at ff" \
  $setup_worst $setup_total $hold_worst $hold_total]

if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin} {
  puts "eco: nothing to repair"
} else {
  # REPAIR ON EXTRACTED WIRES
  # Fill is taken out so that new cells find room, and comes back after routing.
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  global_connect
  detailed_placement

  # A net whose pins changed or moved loses its wires and is routed again
  set after [net_pins]
  set rerouted 0
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

  # FILL AGAIN
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  lassign [extracted_timing 7_eco_after] setup_worst setup_total hold_worst hold_total
  puts [format "eco: after, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps, total negative %.1f ps at ff" \
    $setup_worst $setup_total $hold_worst $hold_total]
}

# Repair may have taken a port's buffer away
check_port_buffers $clock_ports

write_stage 7_eco
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/7_eco.v
