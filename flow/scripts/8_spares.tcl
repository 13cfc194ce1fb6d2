set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/route_settings.tcl
source $scripts/finish_settings.tcl
source $scripts/eco_settings.tcl
source $scripts/spare_settings.tcl
source $scripts/libraries.tcl

read_db $build/7_eco.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir $::build/spef
  write_spef $::build/spef/$name.spef
  read_spef $::build/spef/$name.spef
}

proc worst_timing {} {
  set hold_worst [expr {min([worst_slack -min -corner ff], [worst_slack -min -corner ss])}]
  return [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] $hold_worst]
}

proc report_worst {label} {
  lassign [worst_timing] setup_worst setup_total hold_worst
  puts [format "spares: %s, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps at ss and ff" \
    $label $setup_worst $setup_total $hold_worst]
}

# Each net by its pins and their places, to find the nets that an edit touched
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

proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name of $master"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "spares: no net $name"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "spares: cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Only new cells move: every other cell is locked while the legalizer runs
proc legalize_new {new_names} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A net whose pins changed or moved loses its wires and is routed again
proc reroute_changed {before} {
  set after [net_pins]
  set changed {}
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

proc route_changed {before label} {
  set changed [reroute_changed $before]
  puts "spares: $label, [llength $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $::build/reports/8_spares_${label}_congestion.rpt
  detailed_route -output_drc $::build/reports/8_spares_${label}_drc.rpt -droute_end_iter $::route_iterations \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -verbose 1
  return $changed
}

# TIMING BEFORE
extract_wires 8_spares_before
set ::clock_tree_built 1
read_flow_sdc $::env(ECO_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty
report_worst before

remove_fillers
set before [net_pins]
global_route -start_incremental

# SPARE CELLS
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - $spare_macro_halo}] [expr {double([$box yMin]) / $dbu - $spare_macro_halo}] \
      [expr {double([$box xMax]) / $dbu + $spare_macro_halo}] [expr {double([$box yMax]) / $dbu + $spare_macro_halo}]]
  }
}
set spare_names {}
set spare_list {}
set clusters 0
for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y < $core_top} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_left + $spare_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_pitch}]} {
    set inside 0
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set cluster [format "%s_%02d_%02d" $spare_prefix [expr {int(($x - $core_left) / $spare_pitch)}] [expr {int(($y - $core_bottom) / $spare_pitch)}]]
    set tie [new_inst $spare_tie ${cluster}_tie $x $y]
    set tie_net [new_net ${cluster}_tie_lo]
    connect $tie L $tie_net
    lappend spare_names [$tie getName]
    dict for {kind master} $spare_kinds {
      set spare [new_inst $master ${cluster}_$kind $x $y]
      foreach mterm [[$spare getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          connect $spare [$mterm getName] $tie_net
        }
      }
      lappend spare_names [$spare getName]
      lappend spare_list [list $kind [$spare getName]]
    }
    incr clusters
  }
}
puts "spares: $clusters spare clusters, [llength $spare_list] spare cells and $clusters tie cells at a pitch of $spare_pitch um"

# PLACE AND ROUTE THE SPARES
global_connect
legalize_new $spare_names
set_dont_touch [concat $spare_names]
foreach name $spare_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}
set changed [route_changed $before first]

# HOLD REPAIR ON EXTRACTED WIRES
# The released hold repair with its margin at every end. The spares' own
# inputs are tied, so they add no setup path.
extract_wires 8_spares_routed
report_worst routed
source $scripts/patch_repair.tcl
set before [net_pins]
global_route -start_incremental
set repaired [repair_hold_ends $eco_hold_margin]
if {[llength $repaired] > 0} {
  legalize_new $repaired
  route_changed $before repair
} else {
  global_route -end_incremental
  puts "spares: no repair after routing"
}

# FILL AGAIN
filler_placement $fill_cells
global_connect
check_placement -verbose

# TIMING AFTER
extract_wires 8_spares_after
report_worst after
check_port_buffers $clock_ports

# SPARE LIST
file mkdir $build/spares
set handle [open $build/spares/spare_cells.csv w]
puts $handle "kind,name,master,x_um,y_um"
foreach entry $spare_list {
  lassign $entry kind name
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,%s,%.3f,%.3f" $kind $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
write_stage 8_spares
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/8_spares.v
