set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/route_settings.tcl
source $scripts/finish_settings.tcl
source $scripts/eco_settings.tcl
source $scripts/patch_settings.tcl
source $scripts/libraries.tcl

read_db $build/7_eco.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH_COVERS)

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
  puts [format "patch: %s, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps at ss and ff" \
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
    error "patch: cannot create $name of $master"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "patch: cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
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
  puts "patch: $label, [llength $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $::build/reports/8_patch_${label}_congestion.rpt
  detailed_route -output_drc $::build/reports/8_patch_${label}_drc.rpt -droute_end_iter $::route_iterations \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -verbose 1
  return $changed
}

# TIMING BEFORE
extract_wires 8_patch_before
set ::clock_tree_built 1
read_flow_sdc $::env(ECO_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty
report_worst before

# COVERED DELETES
# Each resolver's s2_kept takes the keep-delete register through the pins in
# keep_pins. Those pins now take keep && !covered, from the three cover nets
# that the state loop already computes and the registered type decode.
remove_fillers
set before [net_pins]
global_route -start_incremental
set patch_names {}
set patch_count 0
dict for {family covers} $eco_covers {
  set anchor [$block findInst [lindex [dict get $covers keep_pins] 0 0]]
  lassign [$anchor getLocation] anchor_x anchor_y
  set x [expr {double($anchor_x) / $dbu}]
  set y [expr {double($anchor_y) / $dbu}]
  set prefix ${patch_prefix}_$family

  # Inverted covers, an inverter where the cone holds only the true one
  foreach kind {family column cell} {
    set net [find_net [dict get $covers ${kind}_cover]]
    if {![dict get $covers ${kind}_inverted]} {
      set inverter [new_inst [dict get $patch_cells cover_n] ${prefix}_${kind}_cover_n $x $y]
      set inverted [new_net ${prefix}_${kind}_cover_n_out]
      connect $inverter A $net
      connect $inverter Y $inverted
      lappend patch_names [$inverter getName]
      set net $inverted
    }
    set uncovered($kind) $net
  }

  # Type decode from the registers, all inverted: no delete, no column or cell delete
  set type_any [new_inst [dict get $patch_cells type_any] ${prefix}_type_any $x $y]
  set type_any_n [new_net ${prefix}_type_any_out]
  connect $type_any A [find_net [dict get $covers s1_family_load_n]]
  connect $type_any B [find_net [dict get $covers s1_column_load_n]]
  connect $type_any C [find_net [dict get $covers s1_cell_load_n]]
  connect $type_any Y $type_any_n

  set type_wide [new_inst [dict get $patch_cells type_wide] ${prefix}_type_wide $x $y]
  set type_wide_n [new_net ${prefix}_type_wide_out]
  connect $type_wide A [find_net [dict get $covers s1_column_load_n]]
  connect $type_wide B [find_net [dict get $covers s1_cell_load_n]]
  connect $type_wide Y $type_wide_n

  # !covered = (!fc | !any) & (!cc | !(col | cell)) & (!cellc | !cell)
  set uncovered_gate [new_inst [dict get $patch_cells uncovered] ${prefix}_uncovered $x $y]
  set uncovered_net [new_net ${prefix}_uncovered_out]
  connect $uncovered_gate A1 $uncovered(family)
  connect $uncovered_gate A2 $type_any_n
  connect $uncovered_gate B1 $uncovered(column)
  connect $uncovered_gate B2 $type_wide_n
  connect $uncovered_gate C1 $uncovered(cell)
  connect $uncovered_gate C2 [find_net [dict get $covers s1_cell_load_n]]
  connect $uncovered_gate Y $uncovered_net

  set keep [new_inst [dict get $patch_cells keep] ${prefix}_keep $x $y]
  set keep_net [new_net ${prefix}_keep_out]
  connect $keep A [find_net [dict get $covers s1_keep_delete_n]]
  connect $keep Y $keep_net

  set kept_n [new_inst [dict get $patch_cells kept_n] ${prefix}_kept_n $x $y]
  set kept_n_net [new_net ${prefix}_kept_n_out]
  connect $kept_n A $keep_net
  connect $kept_n B $uncovered_net
  connect $kept_n Y $kept_n_net

  foreach pin [dict get $covers keep_pins] {
    lassign $pin name pin_name
    set iterm [[$block findInst $name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $kept_n_net
  }
  lappend patch_names [$type_any getName] [$type_wide getName] [$uncovered_gate getName] [$keep getName] [$kept_n getName]
  puts "patch: family $family, new term into [join [dict get $covers keep_pins] ,] near ([format %.2f $x], [format %.2f $y]) um"
}
puts "patch: [llength $patch_names] cells of the covered-delete term"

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
puts "patch: $clusters spare clusters, [llength $spare_list] spare cells and $clusters tie cells at a pitch of $spare_pitch um"

# PLACE AND ROUTE THE EDITS
global_connect
legalize_new [concat $patch_names $spare_names]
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

# REPAIR ON EXTRACTED WIRES
# The released hold repair with its margin at every end, then the new cells
# alone are resized where setup misses.
extract_wires 8_patch_routed
report_worst routed
source $scripts/patch_repair.tcl
set before [net_pins]
global_route -start_incremental
set repaired [repair_hold_ends $eco_hold_margin]
set resized [repair_patch_setup $patch_names $eco_setup_margin]
if {[llength $repaired] + [llength $resized] > 0} {
  legalize_new [concat $repaired $resized]
  route_changed $before repair
} else {
  global_route -end_incremental
  puts "patch: no repair after routing"
}

# FILL AGAIN
filler_placement $fill_cells
global_connect
check_placement -verbose

# TIMING AFTER
extract_wires 8_patch_after
report_worst after
check_port_buffers $clock_ports

# SPARE LIST
set handle [open $build/eco/spare_cells.csv w]
puts $handle "kind,name,master,x_um,y_um"
foreach entry $spare_list {
  lassign $entry kind name
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,%s,%.3f,%.3f" $kind $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
set handle [open $build/eco/patch_cells.txt w]
foreach name [concat $patch_names $repaired] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

write_stage 8_patch
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/8_patch.v
