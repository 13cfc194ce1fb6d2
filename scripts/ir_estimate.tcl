set flow_scripts [file join [file dirname [info script]] .. flow scripts]
set library_corners {tt TT}
source $flow_scripts/common.tcl
source $flow_scripts/floorplan_settings.tcl
source $flow_scripts/libraries.tcl

read_db $build/3_place.odb
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# The kit's setRC leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER AT 1.25 TIMES THE PLAN
# The cells' power follows the tool's own estimate at half activity and is
# scaled to the planned total, so that its spread over the die stays. The
# macros' Liberty energies are placeholders and are replaced outright.
set supply 0.70
set scale 1.25
set planned_cell_mw [expr {[info exists ::env(IR_CELL_MW)] ? $::env(IR_CELL_MW) : 75.0}]
set cell_watts [expr {$scale * $planned_cell_mw * 1e-3}]
set macro_watts [expr {$scale * 1.8e-3}]
set_power_activity -global -activity 0.5
estimate_parasitics -placement

set corner [sta::cmd_corner]
set cell_power {}
set cell_total 0.0
set macro_count 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
    incr macro_count
    continue
  }
  set watts [lindex [sta::instance_power $cell $corner] 3]
  dict incr cell_power [$inst getName] 0
  dict set cell_power [$inst getName] [expr {[dict get $cell_power [$inst getName]] + $watts}]
  set cell_total [expr {$cell_total + $watts}]
}

# The clock gates drive thousands of flops before the tree is built, so the
# power of each high-fanout net is moved from its driver to its loads, where
# the tree's buffers will stand.
set spread_fanout 64
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $cell_power [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= $spread_fanout} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [dict exists $cell_power [[$load getInst] getName]]} {
        lappend loads [[$load getInst] getName]
      }
    }
    set share [expr {[dict get $cell_power [$inst getName]] / ([llength $loads] + 1)}]
    dict set cell_power [$inst getName] $share
    foreach load $loads {
      dict set cell_power $load [expr {[dict get $cell_power $load] + $share}]
    }
  }
}

set factor [expr {$cell_watts / $cell_total}]
dict for {name watts} $cell_power {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $factor}]
}
puts [format "ir: cells %.1f mW (estimate %.1f mW scaled by %.3f), %d macros at %.2f mW, total %.1f mW" \
  [expr {$cell_watts * 1e3}] [expr {$cell_total * 1e3}] $factor $macro_count [expr {$macro_watts * 1e3}] \
  [expr {($cell_watts + $macro_count * $macro_watts) * 1e3}]]

# SOURCES AT THE BUMPS
set reports $build/ir
file mkdir $reports
set feeds [open $build/bumps.txt]
set sources {}
foreach line [split [string trim [read $feeds]] \n] {
  lassign $line net layer x y
  dict lappend sources $net [format "%.3f, %.3f, 0.4, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
}
close $feeds

foreach net {VDD VSS} {
  set file [open $reports/$net.vsrc w]
  puts $file [join [dict get $sources $net] \n]
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/$net.voltage.csv \
    -error_file $reports/$net.errors.txt
}

# WORST DROP PER RAIL
foreach net {VDD VSS} {
  set file [open $reports/$net.voltage.csv]
  set worst 0.0
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts [format "ir: %s worst static drop %.2f mV, %.2f%% of %.2f V at 1.25 times the planned power (limit 3%%)" \
    $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
}
