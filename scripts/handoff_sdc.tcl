set flow_scripts [file join [file dirname [info script]] .. flow scripts]
source $flow_scripts/common.tcl
set_thread_count 4
source $flow_scripts/libraries.tcl
set view $::env(HANDOFF_MODE)
set written $::env(HANDOFF_DIR)/cgm_$view.sdc
set figures $::env(HANDOFF_WORK)/cgm_$view.slack

read_db $::env(FINAL_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

proc slacks {} {
  list [format %.1f [worst_slack -max -corner ss]] [format %.1f [worst_slack -min -corner ff]] \
    [llength [all_clocks]] [llength [all_inputs]]
}

if {![info exists ::env(HANDOFF_READBACK)]} {
  # WRITE
  # The mode's own constraints are read with the tree built, so the written file
  # holds the port delays resolved against this layout's clock arrival
  read_flow_sdc flow/sdc/cgm_$view.sdc
  write_sdc -digits 4 $written
  set file [open $figures w]
  puts $file [slacks]
  close $file
  puts "handoff: $view constraints written, setup, hold, clocks, inputs [slacks]"
} else {
  # READ BACK
  # The written file must read without a miss and time the layout as the source did
  read_flow_sdc $written
  set file [open $figures]
  set expected [string trim [read $file]]
  close $file
  set found [slacks]
  foreach name {setup hold clocks inputs} want $expected got $found {
    if {abs($want - $got) > 0.15} {
      error "handoff: $written gives $name $got, the source $want"
    }
  }
  puts "handoff: $view constraints read back, setup, hold, clocks, inputs $found"
}
