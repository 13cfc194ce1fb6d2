set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/finish_settings.tcl
source $scripts/libraries.tcl

read_db $build/5_route.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# STAGE CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUTS
write_stage 6_final
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/6_final.v
puts "finish: [llength [$block getInsts]] instances with fill, written to 6_final.def and 6_final.v"
