set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/route_settings.tcl
source $scripts/finish_settings.tcl
source $scripts/eco_settings.tcl
source $scripts/patch_settings.tcl
source $scripts/metal_settings.tcl
source $scripts/libraries.tcl

read_db $build/8_patch.odb
source $platform/setRC.tcl
set_routing_layers -signal $metal_signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(METAL_NETS)

proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir $::build/spef
  write_spef $::build/spef/$name.spef
  read_spef $::build/spef/$name.spef
}

proc report_worst {label} {
  set hold_ff [worst_slack -min -corner ff]
  set hold_ss [worst_slack -min -corner ss]
  puts [format "metal: %s, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps at ff, %.1f ps at ss" \
    $label [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] $hold_ff $hold_ss]
}

# Each net by its pins, to find the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The centre of the cells on a list of nets
proc nets_centre {names} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name $names {
    foreach iterm [[find_net $name] getITerms] {
      lassign [inst_point [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# SPARE CELLS
# A spare is free while every input sits on its cluster's tie net and its
# output drives nothing
set spares {}
foreach inst [$block getInsts] {
  if {![regexp $metal_spare_pattern [$inst getName] -> kind] || $kind eq "tie"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match *_tie_lo [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  dict set spares [$inst getName] [list $kind $free {}]
}
set spare_total [dict size $spares]
if {$spare_total == 0} {
  error "metal: the database holds no spare cells"
}
puts "metal: $spare_total spare cells in the start database"

proc pick_spare {kind point} {
  lassign $point x y
  set best {}
  set best_distance {}
  dict for {name entry} $::spares {
    lassign $entry spare_kind free
    if {$spare_kind ne $kind || !$free} {
      continue
    }
    lassign [inst_point [$::block findInst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free $kind spare left"
  }
  return $best
}

# Takes a spare: the named inputs leave the tie net for their signals, the
# others stay tied, and the output drives a new net
proc use_spare {kind point function connections} {
  set name [pick_spare $kind $point]
  set inst [$::block findInst $name]

  # Release 1.2 made the spares and their tie nets dont_touch; the flag is
  # lifted for the edit and set again after it
  $inst setDoNotTouch 0
  set ties {}
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: $name has no pin $pin"
    }
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    lappend ties $tie
    $iterm disconnect
    $iterm connect [find_net $net_name]
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  set net [odb::dbNet_create $::block ${::metal_prefix}_$name]
  if {$net eq "NULL"} {
    error "metal: cannot create the output net of $name"
  }
  $output connect $net
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  $inst setDoNotTouch 1
  dict set ::spares $name [list $kind 0 $function]
  lassign [inst_point $inst] spare_x spare_y
  puts [format "metal: %s takes %s at (%.2f, %.2f) um, %.1f um from its target, inputs %s" $function $name $spare_x $spare_y \
    [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}] $connections]
  return [$net getName]
}

proc move_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# A net whose pins changed loses its wires and is routed again
proc route_changed {before label} {
  set changed {}
  dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  puts "metal: $label, [llength $changed] nets to route: [lsort $changed]"
  global_route -end_incremental -congestion_report_file $::build/reports/9_metal_${label}_congestion.rpt
  lassign [split $::metal_detail_layers -] bottom top
  detailed_route -output_drc $::build/reports/9_metal_${label}_drc.rpt -droute_end_iter $::route_iterations \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  return $changed
}

# TIMING BEFORE
extract_wires 9_metal_before
set ::clock_tree_built 1
read_flow_sdc $::env(ECO_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty
report_worst before

set before [net_pins]
global_route -start_incremental

# EXPIRED DELETE MARKERS
# Each keep-delete register's D input takes old && !expired: a NAND2 and an
# inverter where the compare's net is !expired, an inverter on the old input
# and a NOR2 where it is expired
set used {}
dict for {family entry} $metal_expiry {
  set register [dict get $entry keep_register]
  set old_d [dict get $entry keep_d]
  set expiry [dict get $entry expired]
  set point [nets_centre [list $old_d $expiry]]
  if {[dict get $entry expired_inverted]} {
    set keep_n [use_spare nand2 $point "family $family keep-delete NAND" [list A $old_d B $expiry]]
    set keep [use_spare inv $point "family $family keep-delete inverter" [list A $keep_n]]
  } else {
    set old_n [use_spare inv $point "family $family keep-delete input inverter" [list A $old_d]]
    set keep [use_spare nor2 $point "family $family keep-delete NOR" [list A $old_n B $expiry]]
  }
  move_pin $register D $keep
  puts "metal: family $family, $register/D from $old_d to $keep"
}

# REVISION REGISTER
# Read data bits 0, 1 and 8 of address 0x07 (0x0103) are ORed into the ring's
# output register inputs. The decode takes the inverted address bits from the
# address registers and the partial decodes and read strobe found in the ring.
set address_n [dict get $metal_ring address_n]
set outputs [dict get $metal_ring outputs]
set ring_nets [list [dict get $metal_ring read_strobe] [dict get $metal_ring low_two]]
foreach bit {0 1 2 3 4 5 6 7} {
  lappend ring_nets [dict get $address_n $bit]
}
set point [nets_centre $ring_nets]
set low_three [use_spare nor2 $point "revision address bits 0 to 2 set" \
  [list A [dict get $metal_ring low_two] B [dict get $address_n 2]]]
set three_four [use_spare nand2 $point "revision address bit 3 or 4" \
  [list A [dict get $address_n 3] B [dict get $address_n 4]]]
set five_up [use_spare nand2 $point "revision address bits 5 to 7" \
  [list A [dict get $address_n 5] B [dict get $metal_ring top_two_clear]]]
set high_clear [use_spare nor2 $point "revision address bits 3 to 7 clear" [list A $three_four B $five_up]]
set address_n7 [use_spare nand2 $point "revision address 0x07 decode" [list A $low_three B $high_clear]]
set strobe_n [use_spare inv $point "revision read strobe inverter" [list A [dict get $metal_ring read_strobe]]]
set revision [use_spare nor2 $point "revision read of 0x07" [list A $address_n7 B $strobe_n]]
dict for {bit entry} $outputs {
  set register [dict get $entry register]
  set old_d [dict get $entry d]
  set bit_point [nets_centre [list $old_d $revision]]
  set data [use_spare ao22 $bit_point "revision read data bit $bit" [list A1 $old_d A2 $old_d B1 $revision B2 $revision]]
  move_pin $register D $data
  puts "metal: ring, $register/D from $old_d to $data"
}

set used_names {}
dict for {name entry} $spares {
  if {[lindex $entry 2] ne ""} {
    lappend used_names $name
  }
}
puts "metal: [llength $used_names] spare cells in use"
set changed [route_changed $before first]

# REPAIR ON EXTRACTED WIRES
# Only metal: a hold end under the margin takes the nearest free spare buffer
# ahead of its pin, round after round
extract_wires 9_metal_routed
report_worst routed
proc hold_ends_under {margin} {
  set ends {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count $::metal_hold_ends_most -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

set repaired {}
for {set round 1} {1} {incr round} {
  set ends [hold_ends_under $metal_hold_margin]
  if {[dict size $ends] == 0} {
    break
  }
  if {[dict size $ends] >= $metal_hold_ends_most || $round > $metal_hold_rounds} {
    error "metal: hold under the margin at [dict size $ends] ends after [expr {$round - 1}] rounds: $ends"
  }
  set before [net_pins]
  global_route -start_incremental
  dict for {end slack} $ends {
    set slash [string last / $end]
    set inst_name [string range $end 0 [expr {$slash - 1}]]
    set pin [string range $end [expr {$slash + 1}] end]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [[$iterm getNet] getName]
    set delayed [use_spare buf [inst_point [$block findInst $inst_name]] "hold buffer ahead of $end" [list A $net]]
    move_pin $inst_name $pin $delayed
    lappend repaired $end
    puts [format "metal: hold round %d, %.1f ps at %s" $round $slack $end]
  }
  route_changed $before hold_$round
  extract_wires 9_metal_hold_$round
  report_worst "hold round $round"
}
if {[llength $repaired] == 0} {
  puts "metal: no hold end under $metal_hold_margin ps after routing"
}

# TIMING AFTER
extract_wires 9_metal_after
report_worst after
check_port_buffers $clock_ports
set spare_pins {}
dict for {name entry} $spares {
  if {[lindex $entry 2] ne ""} {
    lappend spare_pins $name/Y
  }
}
set path [lindex [find_timing_paths -through [get_pins $spare_pins] -path_delay max -corner ss -group_path_count 1] 0]
puts [format "metal: worst setup through the used spares %.1f ps at ss, to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
set path [lindex [find_timing_paths -through [get_pins $spare_pins] -path_delay min -corner ff -group_path_count 1] 0]
puts [format "metal: worst hold through the used spares %.1f ps at ff, to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]

# SPARE LIST
file mkdir $build/metal
set handle [open $build/metal/spare_cells.csv w]
puts $handle "kind,name,master,x_um,y_um,state,function"
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] kind free function
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,%s,%.3f,%.3f,%s,%s" $kind $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {$function eq "" ? "free" : "used"}] $function]
}
close $handle

# Free spares of each kind within reach of each unit's registers
set handle [open $build/metal/spare_units.csv w]
set kinds [lsort -unique [lmap entry [dict values $spares] {lindex $entry 0}]]
puts $handle "unit,[join $kinds ,]"
foreach {unit pattern} $metal_units {
  set left {}
  foreach inst [$block getInsts] {
    # The database keeps the netlist's escapes in hierarchical names
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    } else {
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  if {$left eq ""} {
    error "metal: no cell matches unit $unit ($pattern)"
  }
  set reach [expr {round($metal_unit_reach * $dbu)}]
  set counts [dict create]
  foreach kind $kinds {
    dict set counts $kind 0
  }
  dict for {name entry} $spares {
    lassign $entry kind free function
    lassign [[$block findInst $name] getLocation] x y
    if {$function eq "" && $x >= $left - $reach && $x <= $right + $reach && $y >= $bottom - $reach && $y <= $top + $reach} {
      dict incr counts $kind
    }
  }
  puts $handle "$unit,[join [dict values $counts] ,]"
}
close $handle
puts "metal: [llength $spare_pins] spares used, [expr {$spare_total - [llength $spare_pins]}] free"

write_stage 9_metal
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/9_metal.v
