set flow_scripts [file join [file dirname [info script]] .. flow scripts]
set corner $::env(HANDOFF_CORNER)
set library_corners [list $corner [string toupper $corner]]
source $flow_scripts/common.tcl
set_thread_count 4
source $flow_scripts/libraries.tcl
set out $::env(HANDOFF_DIR)

read_db $::env(FINAL_ODB)
source $platform/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/cgm_$corner.spef
read_spef $out/cgm_$corner.spef

# The port delays follow the tree's mean arrival, so the constraints come after the wires
set ::clock_tree_built 1
read_flow_sdc $::env(HANDOFF_SDC)

# TIMING VIEW
write_timing_model -corner $corner -library_name cgm_$corner $out/cgm_$corner.lib
puts [format "handoff: %s view, setup worst %.1f ps, hold worst %.1f ps without the inputs' driving cell" $corner \
  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/cgm.lef
}
