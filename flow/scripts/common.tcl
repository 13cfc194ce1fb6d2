set_thread_count 8
set build $::env(BUILD_DIR)

# Runs an SDC with the object queries wrapped, so that a pattern that finds
# nothing stops the stage instead of leaving a warning in the log.
proc read_flow_sdc {file} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query sdc_original_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [sdc_original_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename sdc_original_$query $query
  }
  if {$status} {
    error "constraints: $message"
  }
  foreach miss $::sdc_misses {
    puts "ERROR: constraint matches nothing: $miss"
  }
  if {[llength $::sdc_misses] > 0} {
    error "[llength $::sdc_misses] constraints in $file match nothing"
  }
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
