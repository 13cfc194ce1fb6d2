set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/libraries.tcl

read_db $build/2_power.odb
read_flow_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# SCAN CHAINS
# Flops are stitched by domain along a serpentine over horizontal strips, and
# each domain's order is cut into chains of equal length.
set domains {}
foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}

set strip [expr {round($scan_strip_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {($y - $::core_bottom) / $::strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [expr {$row * 10000000 + $along + 5000000}]
}

set chain_index 0
set chain_lengths {}
foreach {clock chains} $scan_chains {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lappend keyed [list [serpentine_key $inst] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }

  set total [llength $ordered]
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$part * $total / $chains}]
    set last [expr {($part + 1) * $total / $chains - 1}]
    set chain [lrange $ordered $first $last]

    # A synchronizer's first stage may be metastable, so it never ends a chain: the
    # last flop that is not one moves to the end, past any first stages beside it
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [regexp $sync_first_stage [[lindex $chain $end] getName]]} {
      incr end -1
    }
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]

    # SCAN IN
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # SCAN OUT
    # The netlist drives scan_out from a constant; that driver is removed and a
    # buffer beside the last flop drives the port instead.
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
          if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set source [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $source
            odb::dbNet_destroy $net
          }
        }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan: chain %2d on %-8s %5d flops, from %s to %s" $chain_index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    lappend chain_lengths [llength $chain]
    incr chain_index
  }
}
puts "scan: $chain_index chains, [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"

# SUPPLIES OF NEW CELLS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PLACEMENT REPAIR
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
global_connect

# PORT BUFFERS
# Every signal port meets only a buffer or an inverter: an input's loads and an
# output's driver. Where synthesis and repair leave a port on logic gates, it
# gets a buffer here, beside its pin for an input (taking all of the net's
# loads) and after its driver for an output. Clock ports are left to the tree.
set added 0
foreach bterm [port_nets_without_buffer $clock_ports] {
  set net [$bterm getNet]
  set name [$bterm getName]
  set args [list -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend args -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  insert_buffer {*}$args
  incr added
}
puts "ports: $added port buffers added"
check_port_buffers $clock_ports
global_connect

# DETAILED PLACEMENT
detailed_placement
improve_placement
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

estimate_parasitics -placement
file mkdir $build/reports
check_unconstrained_endpoints $build/reports/3_place_unconstrained.rpt

report_design_area
report_worst_slack -max
report_tns

write_stage 3_place

# Taps have no logic view, so the netlist for the equivalence check leaves them out
write_verilog -remove_cells [list $tap_master] $build/3_place.v
