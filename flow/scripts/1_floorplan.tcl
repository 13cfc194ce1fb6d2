set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
if {[info exists ::env(FLOORPLAN_OVERRIDE)]} {
  source $::env(FLOORPLAN_OVERRIDE)
}
source $scripts/libraries.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design cgm
read_flow_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CANDIDATES
# Only flops clocked by the core and ring clocks take scan. The TAP and the
# reset synchronizers keep their plain flops.
set scan_swaps {}
foreach cell [all_registers -clock $scan_clocks -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [[$inst getMaster] getName]"
    }
    lappend scan_swaps $inst $scan_master
  }
}

# MEASURED AREA
# Flops count at the area of the scan flops that replace them below.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
  }
}
foreach {inst scan_master} $scan_swaps {
  set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area [$inst getMaster]]}]
}

# OUTLINE
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

puts "outline: [expr {[llength $scan_swaps] / 2}] flops to take scan"
puts [format "outline: %d cells, cell area %.1f um2, macro area %.1f um2" $cell_count $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "outline: starting utilization %.1f%%, at most %.1f%%" \
  [expr {100.0 * $utilization}] [expr {100.0 * $max_utilization}]]

# The outline is frozen, so a netlist that outgrows it stops here and not in placement
if {$utilization > $max_utilization} {
  error [format "outline: %.1f um2 of cells and macros fill %.1f%% of the frozen core, over %.1f%%" \
    [expr {$cell_area + $macro_area}] [expr {100.0 * $utilization}] [expr {100.0 * $max_utilization}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# M2 carries seven tracks a row, the outer two offset to clear the rails.
foreach layer {M1 M3} {
  make_tracks $layer -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# MACRO LOOKUP
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  # Names from the netlist keep the escaped brackets of the generate blocks
  if {[regexp {g_family\\?\[([0-3])\\?\]\.g_sram\\?\[([01])\\?\]} $name -> lane half]} {
    dict set macros lane$lane $half $inst
  } elseif {[regexp {g_row_sram\\?\[([01])\\?\]} $name -> half]} {
    dict set macros row $half $inst
  } else {
    error "macro $name belongs to no queue store"
  }
}
foreach pair {lane0 lane1 row lane2 lane3} {
  foreach half {0 1} {
    if {![dict exists $macros $pair $half]} {
      error "queue store $pair has no macro for half $half"
    }
  }
}
set macro [$db findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Half 0 (macro A) keeps its pins on the west edge and half 1 (macro B)
# turns them east. A pair turned north-south keeps that split.
# B stands a site or so east of A. Abutted, its pins lie 16 nm off an M5 track,
# the router lands a via there, and the via's M4 patch reaches into the macro's
# own supply bars, 24 nm inside the pins.
set pair_split [expr {$pair_split_sites * $site_width}]
proc place_pair {pair x y flipped} {
  global macros macro_width site_width row_height core_left core_bottom pair_split
  set x [snap $x $core_left $site_width]
  set y [snap $y $core_bottom $row_height]
  set orients [expr {$flipped ? {MX R180} : {R0 MY}}]
  foreach half {0 1} orient $orients {
    set inst [dict get $macros $pair $half]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $half * ($macro_width + $pair_split)}] $y] -orientation $orient
  }
}

# MACRO COLUMN
# The pairs are spread evenly over the core height, each centred in its own
# share, so that every lane's band lines up with its macros. They stand at least
# one halo apart.
set column_left [expr {$core_left + $ingest_channel}]
set column_right [expr {$column_left + 2 * $macro_width + $pair_split}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set column_layout column
set column_pairs {lane0 lane1 row lane2 lane3}
set flips {0 0 0 0 0}
if {$core_height < 5 * $macro_height + 4 * $macro_halo} {
  # The core is too short for five pairs. The row-index pair moves east of the
  # column onto the centre line, and lane 1 is flipped so that the read data of
  # both lanes beside it faces away from it.
  set column_layout split
  set column_pairs {lane0 lane1 lane2 lane3}
  set flips {0 1 0 0}
  place_pair row [expr {$column_right + $row_pair_gap}] [expr {$centre_y - $macro_height / 2.0}] 0
}
set count [llength $column_pairs]
set pair_gap [expr {max($macro_halo, ($core_height - $count * $macro_height) / $count)}]
set column_top [expr {$centre_y + ($count * $macro_height + ($count - 1) * $pair_gap) / 2.0}]
set index 0
foreach pair $column_pairs flipped $flips {
  place_pair $pair $column_left [expr {$column_top - ($index + 1) * $macro_height - $index * $pair_gap}] $flipped
  incr index
}
puts [format "floorplan: macro layout %s, %.2f um between pairs" $column_layout $pair_gap]

# MACRO CHECK
set boxes {}
foreach pair [dict keys $macros] {
  foreach half {0 1} {
    set inst [dict get $macros $pair $half]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set llx [expr {double([$box xMin]) / $dbu}]
    set lly [expr {double([$box yMin]) / $dbu}]
    set urx [expr {double([$box xMax]) / $dbu}]
    set ury [expr {double([$box yMax]) / $dbu}]
    set orient [$inst getOrient]
    puts [format "floorplan: %-5s half %d %-45s %8.3f %8.3f %s" $pair $half [$inst getName] $llx $lly $orient]
    if {$orient ni {R0 MY MX R180}} {
      error "macro [$inst getName] is turned to $orient, which leaves its pins off a vertical edge"
    }
    if {$llx < $core_left || $lly < $core_bottom || $urx > $core_right || $ury > $core_top} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
      lassign $other name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        error "macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] $llx $lly $urx $ury]
  }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
set edges [list $core_top]
foreach pair $column_pairs {
  set box [[dict get $macros $pair 0] getBBox]
  lappend edges [expr {double([$box yMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}
lappend edges $core_bottom
foreach {upper lower} $edges {
  set gap [expr {$upper - $lower}]
  if {$gap > $macro_halo && $gap < $narrow_channel} {
    create_blockage -soft -region [list [expr {$column_left - $macro_halo}] $lower [expr {$column_right + $macro_halo}] $upper]
    puts [format "floorplan: soft blockage over the %.2f um channel at y %.2f" $gap $lower]
  }
}

# PIN GROUPS
proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pair_span {pair} {
  global macros dbu
  set box [[dict get $macros $pair 0] getBBox]
  return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc pin_group {edge from to pins} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
}

# WEST: CELL SLOTS, CELL CONTROL AND ROW INDEX
foreach family {0 1 2 3} {
  set slot [concat [bus_bits cin_tdata [expr {128 * $family}] [expr {128 * $family + 127}]] \
                   [bus_bits cin_tkeep [expr {16 * $family}] [expr {16 * $family + 15}]]]
  pin_group left {*}[pair_span lane$family] $slot
}
set cell_control [concat cin_tvalid cin_tready [bus_bits cin_tdest 0 2] \
  [bus_bits cin_credit_valid 0 3] [bus_bits cin_credit_run 0 11]]
set row_pins [concat rin_tvalid rin_tready rin_tlast [bus_bits rin_tdest 0 2] \
  [bus_bits rin_tdata 0 127] rin_credit_valid [bus_bits rin_credit_run 0 2]]
lassign [pair_span lane1] lane1_bottom lane1_top
lassign [pair_span row] row_bottom row_top
pin_group left [expr {$lane1_bottom - 3.0}] [expr {$lane1_bottom + 3.0}] $cell_control
if {$column_layout eq "column"} {
  pin_group left $row_bottom [expr {$row_top - 3.0}] $row_pins
} else {
  pin_group left [expr {$centre_y - 16.0}] [expr {$lane1_bottom - 3.0}] $row_pins
}

# EAST: FAMILY OUTPUTS, FAMILY 0 NORTHMOST
set quarter [expr {$die_height / 4.0}]
foreach family {0 1 2 3} {
  set pins [concat fam${family}_tvalid fam${family}_tready fam${family}_tlast \
    [bus_bits fam${family}_tdata 0 127] [bus_bits fam${family}_tkeep 0 15] [bus_bits fam${family}_tuser 0 47]]
  set top [expr {$die_height - $family * $quarter}]
  pin_group right [expr {$top - $quarter + $pin_corner_keepout}] [expr {$top - $pin_corner_keepout}] $pins
}

# SOUTH: CLOCK AT THE CENTRE, RING WEST, TAP EAST
set centre_x [expr {$die_width / 2.0}]
set clock_x [snap $centre_x 0.012 0.048]
place_pin -pin_name clk_core -layer [lindex $pin_layers_vertical 0] -location [list $clock_x 0] -force_to_die_boundary
proc south_group {from to pins} {
  global die_width
  pin_group bottom [expr {$from * $die_width}] [expr {$to * $die_width}] $pins
}
south_group 0.05 0.30 [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 15] \
  ring_out_valid [bus_bits ring_out_data 0 15]]
south_group 0.31 0.46 [bus_bits scan_in 0 15]
south_group 0.46 0.49 [list rst_core_n test_mode]
south_group 0.51 0.54 [list scan_en]
south_group 0.54 0.69 [bus_bits scan_out 0 15]
south_group 0.72 0.92 [list tck trst_n tms tdi tdo]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_keepout -write_pin_placement $build/pin_order.tcl

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# SCAN FLOPS
# The scan flop has two more pins, so it replaces the flop as a new instance of
# the same name. SI loops back to QN until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {inst scan_master} $scan_swaps {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
}
puts "floorplan: [expr {[llength $scan_swaps] / 2}] flops swapped for scan flops"

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

write_stage 1_floorplan
