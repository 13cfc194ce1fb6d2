set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/libraries.tcl

set stage $::env(STAGE)
set mode_sdc $::env(MODE_SDC)
set label $::env(CLASS_LABEL)
read_db $build/$stage.odb

# Behind the tree the clocks are propagated and port delays follow it
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_flow_sdc $mode_sdc
source $platform/setRC.tcl
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $build/spef
  write_spef $build/spef/${stage}_classes_$label.spef
  read_spef $build/spef/${stage}_classes_$label.spef
}

# CLASSES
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
  if {[llength $found] == 0} {
    error "path classes: no register or macro matches $pattern"
  }
  return $found
}
set lane_cells [concat [unit_cells {*u_lane.*}] [unit_cells {g_family*u_macro}]]
set row_cells [concat [unit_cells {*u_row_merge.*}] [unit_cells {g_row_sram*u_macro}]]
set threshold_cells [unit_cells {u_row_seq.threshold_q*}]
set resolver_cells [unit_cells {*u_resolver.*}]
set tready_ports [get_ports {fam0_tready fam1_tready fam2_tready fam3_tready}]
set clock_ports [get_ports {clk_core ring_clk tck}]
set other_inputs {}
foreach port [all_inputs] {
  if {$port ni $tready_ports && $port ni $clock_ports} {
    lappend other_inputs $port
  }
}

# Each class: name and the -from/-to arguments of its paths
set classes [list \
  lane_loop      [list -from $lane_cells -to $lane_cells] \
  row_merge_loop [list -from $row_cells -to $row_cells] \
  threshold      [list -to $threshold_cells] \
  resolver       [list -to $resolver_cells] \
  macro_read     [list -from $macro_cells] \
  input_ports    [list -from $other_inputs] \
  output_ports   [list -to [all_outputs]] \
  fam_tready     [list -from $tready_ports] \
  all            {}]

# The ECO's covered-delete cells, where the database has them
set patch_outputs [get_pins -quiet eco_delete_*/Y]
if {[llength $patch_outputs] > 0} {
  lappend classes patch_cells [list -through $patch_outputs]
}

# The spare cells in use, where the metal ECO has connected them: a spare
# whose output drives a load
set spare_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    lappend spare_outputs [get_pins [$inst getName]/Y]
  }
}
if {[llength $spare_outputs] > 0} {
  lappend classes used_spares [list -through $spare_outputs]
}

# REPORT
file mkdir $build/reports
set report $build/reports/${stage}_classes_$label.rpt
set file [open $report w]
close $file
foreach {name arguments} $classes {
  set paths [find_timing_paths {*}$arguments -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "path classes: no path in class $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "classes: %s %s %-15s %7.1f ps  %s -> %s" $stage $label $name $slack $start $end]
  set file [open $report a]
  puts $file "\n[string toupper $name]"
  close $file
  report_checks {*}$arguments -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1 >> $report
}
