set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]

# CELLS VIEW
# The M8 and M9 mesh covers the whole core, so supply nets and names are left
# out and the cells, macros, pins and blockages show.
if {$view eq "cells"} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
  exit
}

# DENSITY VIEW
# The display controls, the heat map and the labels need the GUI, so this view
# runs under openroad -gui with an offscreen display.
foreach layer {M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach shapes {Routing {Special Routing}} {
  gui::set_display_controls "Shape Types/$shapes/Segments" visible false
  gui::set_display_controls "Shape Types/$shapes/Vias" visible false
}
gui::set_display_controls {Instances/Physical/Fill cell} visible false
gui::set_display_controls {Misc/Instances/Names} visible false

# Fill is left out of the density by default, taps are not. An opaque map
# hides the cell outlines, which are noise at this scale.
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement Alpha 255
gui::set_display_controls {Heat Maps/Placement Density} visible true

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO PAIRS
# Each pair is named at its centre: lane f or the row index (row).
array set pair {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set key [expr {[regexp {g_family\\?\[(\d)} $name -> family] ? "lane $family" : "row"}]
  set box [$inst getBBox]
  lappend pair($key) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach key [array names pair] {
  set x {}
  set y {}
  foreach {x0 y0 x1 y1} $pair($key) {
    lappend x $x0 $x1
    lappend y $y0 $y1
  }
  set xc [expr {([tcl::mathfunc::min {*}$x] + [tcl::mathfunc::max {*}$x]) / 2.0 / $units}]
  set yc [expr {([tcl::mathfunc::min {*}$y] + [tcl::mathfunc::max {*}$y]) / 2.0 / $units}]
  gui::add_label $xc $yc $key center white 8
}

# ECO CELLS
# In the ECO views each spare cluster gets a marker at its tie cell, and each
# family's covered-delete cells a label. The metal view also marks every spare
# in use from the spare list, with a label for each group of them.
if {$view in {eco metal}} {
  array set patch {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[string match spare_*_tie $name]} {
      gui::add_label $x $y "●" center cyan 6
    } elseif {[regexp {^eco_delete_(\d)_} $name -> family]} {
      lappend patch($family) $x $y
    }
  }
  foreach family [array names patch] {
    lassign $patch($family) x y
    gui::add_label $x $y "✚ eco $family" {left center} red 8
  }
}

if {$view eq "metal"} {
  array set group {}
  set handle [open $::env(PICTURE_SPARES)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] kind name master x y state function
    if {$state ne "used"} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    gui::add_label $x $y "◆" center magenta 9
    set key [expr {[regexp {^family (\d)} $function -> family] ? "metal $family" : [lindex $function 0]}]
    lappend group($key) $x $y
  }
  close $handle
  foreach key [array names group] {
    lassign $group($key) x y
    gui::add_label [expr {$x + 2}] $y $key {left center} magenta 8
  }
}

# PINS
# A pin is far below one pixel, so each gets a marker coloured by its bus and
# each bus a name at the centre of its pins.
array set bus {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  set x [expr {[$box xCenter] / double($units)}]
  set y [expr {[$box yCenter] / double($units)}]
  switch -regexp -matchvar match -- $name {
    {^cin_tdata\[(\d+)\]} { set key "cin [expr {[lindex $match 1] / 128}]"; set color green }
    {^cin_tkeep\[(\d+)\]} { set key "cin [expr {[lindex $match 1] / 16}]"; set color green }
    {^cin_} { set key ""; set color green }
    {^rin_} { set key rin; set color cyan }
    {^(fam\d)_} { set key [lindex $match 1]; set color yellow }
    {^clk_core$} { set key ""; set color red }
    default { set key "clocks, resets, ring, TAP, scan"; set color magenta }
  }
  gui::add_label $x $y "■" center $color 7
  if {$key ne ""} {
    lappend bus($key) $x $y
  }
}
set die [$block getDieArea]
set east [expr {[$die xMax] / double($units)}]
foreach key [array names bus] {
  set x 0.0
  set y 0.0
  set count 0
  foreach {xp yp} $bus($key) {
    set x [expr {$x + $xp}]
    set y [expr {$y + $yp}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  if {$x < 5} {
    gui::add_label 3 $y $key {left center} white 8
  } elseif {$x > $east - 5} {
    gui::add_label [expr {$east - 3}] $y $key {right center} black 8
  } else {
    gui::add_label $x 4 $key {bottom center} black 8
  }
}

set margin 2
save_image -width $width -area [list -$margin -$margin \
  [expr {$east + $margin}] [expr {[$die yMax] / double($units) + $margin}]] \
  $::env(PICTURE)
exit
