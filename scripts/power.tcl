set flow_scripts [file join [file dirname [info script]] .. flow scripts]
set library_corners {tt TT}
source $flow_scripts/common.tcl
set_thread_count 4
source $flow_scripts/floorplan_settings.tcl
source $flow_scripts/libraries.tcl
set run $::env(POWER_RUN)
set out $::env(POWER_DIR)
file mkdir $out

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc $::env(POWER_SDC)
source $platform/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ACTIVITY
# The simulator writes the toggles of the block's nets, and the timer matches
# pins only, so each net's figures go onto the pin that drives it. Ports and
# macro pins come from read_saif itself.
set activity $::env(POWER_ACTIVITY)
read_saif -scope cgm_tb/dut $activity
set period [get_property [get_clocks clk_core] period]
set file [open $activity]
set depth 0
set scope {}
set duration 0
set saif_nets 0
set unknown_nets 0
set missing {}
set read_nets {}
while {[gets $file line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend scope $name
    continue
  }
  if {$line eq "(NET"} {
    lappend scope NET
    continue
  }
  if {$line eq ")"} {
    set scope [lrange $scope 0 end-1]
    continue
  }
  if {$scope ne {cgm_tb dut NET}} {
    continue
  }
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
    close $file
    error "power: unparsed line in $activity: $line"
  }
  incr saif_nets
  if {$unknown == $duration} {
    incr unknown_nets
  }
  regsub -all {\\(.)} $name {\1} name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set_power_activity -pins [sta::db_to_sta_pin $driver] -clock clk_core \
      -activity [expr {double($toggles) * $period / $duration}] -duty [expr {double($high) / $duration}]
    dict set read_nets $name 1
  } elseif {[llength [$net getBTerms]] > 0} {
    dict set read_nets $name 1
  }
}
close $file
if {$duration == 0} {
  error "power: no DURATION in $activity"
}

# Every signal and clock net of the block counts, so a net that the file lacks counts against it
set block_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    incr block_nets
  }
}
set coverage [expr {100.0 * [dict size $read_nets] / $block_nets}]
puts [format "power: %s activity over %.1f ns, %d of %d nets read (%.2f%%), %d nets unknown all through, %d names not found" \
  $run [expr {$duration / 1000.0}] [dict size $read_nets] $block_nets $coverage $unknown_nets [llength $missing]]
foreach name [lrange $missing 0 9] {
  puts "power: not in the layout: $name"
}
if {$coverage < 95.0} {
  error [format "power: activity read for %.2f%% of the nets, under 95%%" $coverage]
}

# STANDARD-CELL POWER
# The macros' Liberty energies are placeholders, so their power stays out
set corner [sta::cmd_corner]
set cell_watts 0.0
set macro_watts 0.0
set cell_power {}
set macros {}
foreach cell [get_cells *] {
  set watts [lindex [sta::instance_power $cell $corner] 3]
  if {[get_property $cell ref_name] eq $macro_master} {
    lappend macros [get_full_name $cell]
    set macro_watts [expr {$macro_watts + $watts}]
    continue
  }
  if {$watts > 0.0} {
    set cell_watts [expr {$cell_watts + $watts}]
    dict set cell_power [get_full_name $cell] $watts
  }
}
report_power -digits 4 > $out/$run.power.rpt
report_power -highest_power_instances 25 -digits 4 >> $out/$run.power.rpt

# GROUP TOTALS
# The table's Macro row holds the placeholder energies, so the report ends with
# the standard cells by group and the macros at the specified figure beside it
set macro_specified [expr {$::env(MACRO_MW) * 1e-3}]
set groups [sta::design_power $corner]   ;# four figures each for the design, sequential, combinational, clock, macro, pad
set sequential [lindex $groups 7]
set combinational [lindex $groups 11]
set clock [lindex $groups 15]
set file [open $out/$run.power.rpt a]
puts $file [format "\nStandard cells %.4f mW: sequential %.4f, combinational %.4f, clock %.4f mW" \
  [expr {$cell_watts * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}]]
puts $file [format "Macros %.4f mW for %d at the specified %.1f mW each, %.4f mW by their Liberty (placeholder, not counted)" \
  [expr {[llength $macros] * $macro_specified * 1e3}] [llength $macros] [expr {$macro_specified * 1e3}] [expr {$macro_watts * 1e3}]]
puts $file [format "Activity on %d of %d nets (%.2f%%)" [dict size $read_nets] $block_nets $coverage]
close $file
puts [format "power: %s standard cells %.3f mW at tt, macros %.3f mW by their Liberty (left out)" $run \
  [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}]]

set result [open $out/$run.txt w]
puts $result [format "standard_cell_mw %.4f" [expr {$cell_watts * 1e3}]]
puts $result [format "net_coverage_pct %.2f" $coverage]
puts $result [format "duration_ns %.1f" [expr {$duration / 1000.0}]]
puts $result [format "unknown_nets %d" $unknown_nets]
close $result
