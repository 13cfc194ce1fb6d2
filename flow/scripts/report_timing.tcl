set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/libraries.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb

# Behind the tree the clocks are propagated and port delays follow it
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_flow_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
if {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $build/spef
  write_spef $build/spef/${stage}_$mode.spef
  read_spef $build/spef/${stage}_$mode.spef
}

# LOOP ENDPOINTS
# The lane's select loop runs from its head, order and owed registers back to
# themselves and to the read address of its macros; the row merge's loop
# likewise over its own registers and the row-index macros.
set macro_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
    lappend macro_cells $cell
  }
}
proc unit_cells {pattern} {
  set found {}
  foreach cell [concat [all_registers -cells] $::macro_cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set lane_cells [concat [unit_cells {*u_lane.*}] [unit_cells {g_family*u_macro}]]
set row_cells [concat [unit_cells {*u_row_merge.*}] [unit_cells {g_row_sram*u_macro}]]

proc loop_slack {cells} {
  set paths [find_timing_paths -from $cells -to $cells -path_delay max -corner ss]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

file mkdir $build/reports
set report $build/reports/${stage}_$mode.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
set file [open $report a]
puts $file "\nLANE SELECT LOOP"
close $file
report_checks -path_delay max -corner ss -from $lane_cells -to $lane_cells -fields {slew capacitance fanout} -digits 1 >> $report
set file [open $report a]
puts $file "\nROW MERGE LOOP"
close $file
report_checks -path_delay max -corner ss -from $row_cells -to $row_cells -fields {slew capacitance fanout} -digits 1 >> $report

set worst [worst_slack -max -corner ss]
puts [format "timing: %s %s at ss: worst slack %.1f ps, total negative %.1f ps, lane loop %s ps, row merge loop %s ps" \
  $stage $mode $worst [total_negative_slack -max -corner ss] [loop_slack $lane_cells] [loop_slack $row_cells]]

# HOLD
if {$::clock_tree_built} {
  set file [open $report a]
  puts $file "\nHOLD AT FF"
  close $file
  report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
  puts [format "timing: %s %s hold: worst slack %.1f ps at ff, %.1f ps at ss, total negative %.1f ps at ff" \
    $stage $mode [worst_slack -min -corner ff] [worst_slack -min -corner ss] [total_negative_slack -min -corner ff]]
}
