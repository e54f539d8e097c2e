# Times at a pin from report_arrival or report_required, as a list of
# {clock edge transition min_max ps}. A line without a clock is unclocked.
proc pin_times {command pin} {
  set text [with_output_to_variable report [list $command -digits 3 $pin]]
  if {[info exists report]} { set text $report }
  set times {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(?:\((\S+) ([\^v])\))?\s*r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)\s*$} $line \
            -> clock edge rise_min rise_max fall_min fall_max]} {
      error "unparsed line from $command at [get_full_name $pin]: $line"
    }
    if {$clock eq ""} {
      set clock unclocked
      set edge -
    }
    foreach {transition min_max value} [list r min $rise_min r max $rise_max f min $fall_min f max $fall_max] {
      if {$value eq "---"} continue
      if {![string is double -strict $value]} {
        error "unparsed time $value from $command at [get_full_name $pin]"
      }
      lappend times [list $clock $edge $transition $min_max $value]
    }
  }
  return $times
}

# Earliest and latest latency of each clock edge, as report_clock_latency
# prints them, as a list of {clock edge min max}.
proc clock_latencies {clocks args} {
  set found {}
  foreach clock $clocks {
    set text [with_output_to_variable report [list report_clock_latency -clock $clock -digits 3 {*}$args]]
    if {[info exists report]} { set text $report }
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)} $line -> from to]} {
        set edge [expr {$from eq "rise" ? "^" : "v"}]
      } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+latency\s*$} $line -> min max] && $edge ne ""} {
        if {![string is double -strict $min] || ![string is double -strict $max]} {
          error "unparsed latency line for $clock: $line"
        }
        lappend found [list $clock $edge $min $max]
        set edge ""
      }
    }
  }
  if {[llength $found] != 2 * [llength $clocks]} {
    error "report_clock_latency gave [llength $found] edges for [llength $clocks] clocks"
  }
  return $found
}

# Ports of a view's cell, as a dict of name to {direction width}; a
# width of 0 stands for a single bit.
proc view_ports {library cell} {
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins $library/$cell/*] {
    set name [get_name $pin]
    set base $name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set width [expr {$index + 1}]
      if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
      }
    }
    dict set directions $base [get_property $pin direction]
  }
  set ports [dict create]
  dict for {name direction} $directions {
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set ports $name [list $direction $width]
  }
  if {[dict size $ports] == 0} { error "$library/$cell has no ports" }
  return $ports
}

# Verilog for a top around instances of a view's cell. Each instance is
# {name prefix joins}: joins maps a cell port to a wire of the top, and every
# other port goes to a top port named by the prefix and the cell port. The
# shared inputs go to one top port of their own name on every instance.
proc write_view_top {path top cell ports instances shared} {
  set declarations [dict create]
  set bodies {}
  foreach instance $instances {
    lassign $instance name prefix joins
    set connections {}
    dict for {port shape} $ports {
      lassign $shape direction width
      set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
      if {[dict exists $joins $port]} {
        set net [dict get $joins $port]
        dict set declarations $net "wire $range$net"
      } elseif {$port in $shared} {
        set net $port
        dict set declarations $net "$direction $range$net"
      } else {
        set net $prefix$port
        dict set declarations $net "$direction $range$net"
      }
      lappend connections ".$port\($net\)"
    }
    lappend bodies "  $cell $name ([join $connections {, }]);"
  }
  set top_ports {}
  dict for {net text} $declarations {
    if {![string match wire* $text]} { lappend top_ports $net }
  }
  set handle [open $path w]
  puts $handle "module $top ([join $top_ports {, }]);"
  foreach text [dict values $declarations] {
    puts $handle "  $text;"
  }
  puts $handle [join $bodies \n]
  puts $handle "endmodule"
  close $handle
}

# Setup and hold at every data input, with paths between the clocks and to
# the outputs cut, as the views leave them out.
proc input_checks {clocks data_inputs} {
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} { set_false_path -from [get_clocks $from] -to [get_clocks $to] }
    }
  }
  set_false_path -to [all_outputs]
  set records {}
  foreach name $data_inputs {
    foreach time [pin_times report_required [get_ports $name]] {
      lassign $time clock edge transition min_max value
      if {$clock eq "unclocked"} continue
      if {$min_max eq "max"} {
        set period [get_property [get_clocks $clock] period]
        lappend records [list setup $name $clock $edge $transition max [format %.3f [expr {$period - $value}]]]
      } else {
        lappend records [list hold $name $clock $edge $transition min $value]
      }
    }
  }
  return $records
}
