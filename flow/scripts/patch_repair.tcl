# Hold ends under the margin at either corner, each with its worst slack
proc hold_ends_under {margin} {
  set ends {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count $::eco_hold_ends_most -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

# The hold repair of the released ECO stage: a buffer ahead of each end under
# the margin, at its cell, round after round. Returns the new buffers.
proc repair_hold_ends {margin} {
  set added {}
  for {set round 1} {1} {incr round} {
    set ends [hold_ends_under $margin]
    if {[dict size $ends] == 0} {
      return $added
    }
    if {[dict size $ends] >= $::eco_hold_ends_most} {
      error "patch: [dict size $ends] or more ends miss hold by the margin, more than this repair takes"
    }
    if {$round > $::eco_hold_rounds} {
      error "patch: after $::eco_hold_rounds rounds, still under the hold margin: $ends"
    }
    dict for {name slack} $ends {
      set pin [get_pins $name]
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name patch_hold -net_name patch_hold]
      puts [format "patch: hold round %d, %.1f ps at %s, buffer %s" $round $slack $name [get_full_name $buffer]]
      lappend added [get_full_name $buffer]
    }
  }
}

# New cells whose output misses setup by the margin take the larger size that
# gives the most slack. Returns the cells that changed size.
proc repair_patch_setup {names margin} {
  set resized {}
  foreach name $names {
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_max]
    if {$slack >= $margin || ![dict exists $::patch_upsize $master]} {
      continue
    }
    set best $master
    set best_slack $slack
    foreach larger [dict get $::patch_upsize $master] {
      replace_cell [get_cells $name] $larger
      set trial [get_property $output slack_max]
      if {$trial > $best_slack} {
        set best $larger
        set best_slack $trial
      }
    }
    replace_cell [get_cells $name] $best
    puts [format "patch: setup %.1f ps at %s/Y, %s to %s, %.1f ps" $slack $name $master $best $best_slack]
    if {$best ne $master} {
      lappend resized $name
    }
  }
  return $resized
}
