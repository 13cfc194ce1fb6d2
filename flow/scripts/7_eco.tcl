set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/route_settings.tcl
source $scripts/finish_settings.tcl
source $scripts/eco_settings.tcl
source $scripts/libraries.tcl

read_db $build/6_final.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir $::build/spef
  write_spef $::build/spef/$name.spef
  read_spef $::build/spef/$name.spef
}

proc worst_timing {} {
  # Hold is judged at both corners: the paths from the inputs are shortest
  # against the clock at the slow one
  set hold_worst [expr {min([worst_slack -min -corner ff], [worst_slack -min -corner ss])}]
  set hold_total [expr {min([total_negative_slack -min -corner ff], [total_negative_slack -min -corner ss])}]
  return [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] $hold_worst $hold_total]
}

# The port delays follow the tree's mean arrival, so the constraints come after the wires.
# They are the flow's constraints without the inputs' driving cell, as the hand-off views
# carry them: hold at an input is then judged with an ideal transition, the harder case.
extract_wires 7_eco_before
set ::clock_tree_built 1
read_flow_sdc $::env(ECO_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty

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

# Hold ends under the margin at either corner, each with its worst slack
proc hold_ends_under {margin} {
  set ends {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count $::eco_hold_ends_most -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# A hold end that misses the margin gets a buffer ahead of its pin, placed at
# its cell, one round after another until the estimate meets the margin. Only
# those ends change, and the rest of the block stays as it is; setup after
# routing is reported below. Many misses stop the stage, since they would need
# a repair of the whole block.
proc repair_hold_ends {margin} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set ends [hold_ends_under $margin]
    if {[dict size $ends] == 0} {
      return
    }
    if {[dict size $ends] >= $::eco_hold_ends_most} {
      error "eco: [dict size $ends] or more ends miss hold by the margin, more than this repair takes"
    }
    if {$round > $::eco_hold_rounds} {
      error "eco: after $::eco_hold_rounds rounds, still under the hold margin: $ends"
    }
    dict for {name slack} $ends {
      set pin [get_pins $name]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold]
      puts [format "eco: hold round %d, %.1f ps at %s, buffer %s" $round $slack $name [get_full_name $buffer]]
    }
  }
}

# TIMING BEFORE
lassign [worst_timing] setup_worst setup_total hold_worst hold_total
puts [format "eco: before, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps, total negative %.1f ps at ss and ff" \
  $setup_worst $setup_total $hold_worst $hold_total]

if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin} {
  puts "eco: nothing to repair"
} else {
  # REPAIR ON EXTRACTED WIRES
  # Fill is taken out so that new cells find room, and comes back after routing.
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  if {$setup_worst < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_hold_ends $eco_hold_margin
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

  extract_wires 7_eco_after
  lassign [worst_timing] setup_worst setup_total hold_worst hold_total
  puts [format "eco: after, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps, total negative %.1f ps at ss and ff" \
    $setup_worst $setup_total $hold_worst $hold_total]
}

# Repair may have taken a port's buffer away
check_port_buffers $clock_ports

write_stage 7_eco
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/7_eco.v
