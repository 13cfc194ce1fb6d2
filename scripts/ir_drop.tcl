source [file join [file dirname [info script]] power.tcl]

# The kit's setRC leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER FOR THE GRID
# Every cell takes its own power from the run times the scale. The macros take
# the specified figure of the grade times the scale, since their Liberty energies are placeholders.
set supply 0.70
set scale $::env(IR_SCALE)
set macro_each [expr {$scale * $::env(MACRO_MW) * 1e-3}]
dict for {name watts} $cell_power {
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
}
foreach name $macros {
  set_pdnsim_inst_power -inst $name -power $macro_each
}
set grid_watts [expr {$scale * $cell_watts + [llength $macros] * $macro_each}]
puts [format "ir: cells %.2f mW, %d macros at %.2f mW, total %.2f mW (%.2f times the %s power)" \
  [expr {$scale * $cell_watts * 1e3}] [llength $macros] [expr {$macro_each * 1e3}] [expr {$grid_watts * 1e3}] $scale $run]

# OUTLINE FOR THE MAPS
set dbu [$block getDbUnitsPerMicron]
set file [open $out/outline.txt w]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $dbu}}]]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  puts $file [format "macro %.3f %.3f %.3f %.3f %s" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}] $name]
}
puts $file [format "power %.4f" [expr {$grid_watts * 1e3}]]
close $file

# SOURCES AT THE BUMPS
# Each landing feeds its rail through the M9 straps under it, one source a strap
set feeds [open $::env(IR_BUMPS)]
set sources {}
foreach line [split [string trim [read $feeds]] \n] {
  if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS} || [lindex $line 1] ne "M9"} {
    close $feeds
    error "ir: unparsed bump line: $line"
  }
  lassign $line net layer x y
  dict lappend sources $net [format "%.3f, %.3f, 0.4, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
}
close $feeds

# STATIC DROP PER RAIL
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "ir: no $net bumps in $::env(IR_BUMPS)"
  }
  set file [open $out/$net.vsrc w]
  puts $file [join [dict get $sources $net] \n]
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  file delete -force $out/$net.voltage.csv $out/$net.errors.txt
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
