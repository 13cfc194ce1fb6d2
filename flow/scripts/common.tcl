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

# The timer words a single endpoint differently from several ("There is 1
# unconstrained endpoint."), so both forms are read, and a report that names
# unconstrained endpoints in any other words stops the stage as well.
proc check_unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    puts $text
    error "$count unconstrained endpoint[expr {$count == 1 ? {} : {s}}] after placement"
  }
  if {[regexp -nocase {unconstrained} $text]} {
    puts $text
    error "unconstrained endpoint report not understood: $report"
  }
  puts "constraints: no unconstrained endpoint"
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# The MBIST muxes ahead of the macros are steered by test_mode, which the flow
# leaves free. Sign-off holds it constant in every mode, and that sensitizes
# arcs about 14 ps faster at FF into the macros, so the flow asks for a larger
# hold uncertainty at their clock pins. It replaces the clock's own there.
proc set_macro_hold_uncertainty {master uncertainty} {
  set clock_pins {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne $master} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {wclk rclk}} {
        lappend clock_pins $pin
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    error "no clock pins on $master"
  }
  set_clock_uncertainty -hold $uncertainty $clock_pins
}

# Ports of signal nets, clocks aside, that meet logic directly: an input whose
# net has a load that is not a buffer or inverter, or an output whose driver
# is not one
proc port_nets_without_buffer {clock_ports} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set cells 0
    set buffered 1
    foreach iterm [$net getITerms] {
      if {$input || [$iterm isOutputSignal]} {
        incr cells
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set buffered 0
        }
      }
    }
    if {!$buffered || $cells == 0} {
      lappend found $bterm
    }
  }
  return $found
}

# Every signal port but the clocks must meet only a buffer or an inverter
proc check_port_buffers {clock_ports} {
  set unbuffered {}
  foreach bterm [port_nets_without_buffer $clock_ports] {
    lappend unbuffered [$bterm getName]
  }
  puts "ports: [llength $unbuffered] signal ports without a buffer or inverter"
  if {[llength $unbuffered] > 0} {
    error "ports without a buffer: [lrange $unbuffered 0 19]"
  }
}
