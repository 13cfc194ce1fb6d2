set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/power_settings.tcl
source $scripts/libraries.tcl

read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DENSE BANDS
# The macros with the lanes' head and select logic east of them, and the clock
# trunk up the middle, draw the most current. M5 and M7 get a second set of
# straps over both bands, halfway between the straps of the first.
set band_left $core_right
set band_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    set band_left [expr {min($band_left, [um [$box xMin]] - $macro_halo)}]
    set band_right [expr {max($band_right, [um [$box xMax]] + $compare_band)}]
  }
}
set channel_right $band_left

# The ingest channel west of the macros holds the input slots and their clock
# buffers, and the macros cut its rails off from the east: the band reaches the
# core's west edge
if {$west_channel_band} {
  set band_left $core_left
}
set trunk_left [expr {($core_left + $core_right - $trunk_band) / 2.0}]
set bands [list $band_left [expr {min($band_right, $trunk_left)}] $trunk_left [expr {$trunk_left + $trunk_band}]]
puts [format "power: dense bands from %.2f to %.2f um and from %.2f to %.2f um" {*}$bands]

proc band_straps {layer width pitch} {
  foreach {left right} $::bands {
    set first [expr {ceil(($left - $::core_left) / $pitch) * $pitch + 3 * $pitch / 8.0}]
    set sets [expr {int(($right - $left) / $pitch) + 1}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $first -number_of_straps $sets
  }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 8.0}]
band_straps M5 $m5_width $m5_pitch
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 8.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 8.0}]
band_straps M7 $m7_width $m7_pitch

# EDGE STRAPS
# The rows of the ingest channel end at the pins to the west and at the macros'
# halo to the east. There the grid's nearest VSS M5 straps stand 3.4 um and
# 3.9 um from the row ends and its VSS M7 straps 6.8 um and 4.5 um, while the
# port buffers, the ingest slots' registers and their hold buffers draw the most
# current of the block. VSS gets an M5 and an M7 strap at both ends of the
# channel's rows. VDD's straps already stand within 1.4 um of them.
set channel_offset [expr {$channel_right - $core_left - $channel_inset}]
foreach {layer width west} [list M5 $m5_width $edge_m5_inset M7 $m7_width $edge_m7_inset] {
  foreach offset [list $west $channel_offset] {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $m7_pitch -offset $offset -number_of_straps 1 -nets VSS
  }
}

set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_spacing
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 bars under the whole macro. Each macro takes
# about as much current as 500 um2 of logic, so its own M5 straps are laid at
# a fifth of the core pitch.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# BUMP LANDINGS
# Bumps alternate VDD and VSS on a checkerboard. Under each landing the other
# rail's M9 straps and their vias are cut out and replaced by pieces of the
# landing's own rail, so that a landing ties to its own rail only.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set bumps {}
# A bump whose centre lies over the core feeds the block, even where its landing
# crosses the die edge. Its landing is then cut at the core's edge, and keeps at
# least half of its 16 um on each side.
for {set x $bump_first} {$x < $core_right} {set x [expr {$x + $bump_pitch}]} {
  for {set y $bump_first} {$y < $core_top} {set y [expr {$y + $bump_pitch}]} {
    set column [expr {round(($x - $bump_first) / $bump_pitch)}]
    set row [expr {round(($y - $bump_first) / $bump_pitch)}]
    lappend bumps [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y
  }
}

proc stripes {net layer} {
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}

proc mesh_via {net} {
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        if {[$via getBottomLayer] eq $::m8 && [$via getTopLayer] eq $::m9} {
          return $via
        }
      }
    }
  }
  error "no M8 to M9 via on $net"
}

set feeds {}
foreach {net x y} $bumps {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set left [expr {max($x - $landing_size / 2, $core_left)}]
  set right [expr {min($x + $landing_size / 2, $core_right)}]
  set bottom [expr {max($y - $landing_size / 2, $core_bottom)}]
  set top [expr {min($y + $landing_size / 2, $core_top)}]
  set cut_bottom [dbu [expr {$bottom - $landing_gap}]]
  set cut_top [dbu [expr {$top + $landing_gap}]]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set other_swire [lindex [[$block findNet $other] getSWires] 0]

  foreach box [$other_swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    set via [$box getBlockVia]
    if {[$via getTopLayer] ne $m9} {
      continue
    }
    # A via just outside the cut still reaches into the gap with its M9 cover
    lassign [$box getViaXY] via_x via_y
    if {$via_x > [dbu $left] && $via_x < [dbu $right] && [$box yMax] > $cut_bottom && [$box yMin] < $cut_top} {
      odb::dbSBox_destroy $box
    }
  }

  set tracks {}
  foreach stripe [concat [stripes $other $m9] [stripes $net $m9]] {
    set stripe_net [[[$stripe getSWire] getNet] getName]
    if {[$stripe xMin] < [dbu $left] || [$stripe xMax] > [dbu $right]} {
      continue
    }
    if {[$stripe yMax] <= $cut_bottom || [$stripe yMin] >= $cut_top} {
      continue
    }
    lappend tracks [$stripe xMin] [$stripe xMax]
    if {$stripe_net eq $net} {
      continue
    }
    set owner [$stripe getSWire]
    set stripe_left [$stripe xMin]
    set stripe_right [$stripe xMax]
    set stripe_bottom [$stripe yMin]
    set stripe_top [$stripe yMax]
    odb::dbSBox_destroy $stripe
    if {$stripe_bottom < $cut_bottom} {
      odb::dbSBox_create $owner $m9 $stripe_left $stripe_bottom $stripe_right $cut_bottom STRIPE
    }
    if {$stripe_top > $cut_top} {
      odb::dbSBox_create $owner $m9 $stripe_left $cut_top $stripe_right $stripe_top STRIPE
    }
  }

  set via [mesh_via $net]
  set rails [stripes $net $m8]
  set pieces {}
  foreach {piece_left piece_right} [lsort -unique -integer -stride 2 $tracks] {
    odb::dbSBox_create $swire $m9 $piece_left [dbu $bottom] $piece_right [dbu $top] STRIPE
    lappend pieces [list $piece_left [dbu $bottom] $piece_right [dbu $top]]
    set piece_x [expr {($piece_left + $piece_right) / 2}]
    foreach rail $rails {
      set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {$rail_y > [dbu $bottom] && $rail_y < [dbu $top] && [$rail xMin] < $piece_left && [$rail xMax] > $piece_right} {
        odb::dbSBox_create $swire $via $piece_x $rail_y STRIPE
      }
    }
    lappend feeds [list $net M9 [um $piece_x] $y]
  }

  # Each landing is a pin of its rail
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  foreach piece $pieces {
    odb::dbBox_create $pin $m9 {*}$piece
  }
  $pin setPlacementStatus FIRM
  puts [format "power: %s bump at (%.1f, %.1f) um, %d straps under its landing" $net $x $y [llength $pieces]]
}

# FEED POINTS
set file [open $build/bumps.txt w]
foreach feed $feeds {
  puts $file [join $feed " "]
}
close $file
set file [open $build/bumps.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach feed $feeds {
    lassign $feed feed_net layer x y
    if {$feed_net eq $net} {
      lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "power: [llength $points] feed points on $net"
}
close $file
puts "power: feed points written to $build/bumps.txt and, for the sign-off configuration, $build/bumps.toml"

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 2_power
