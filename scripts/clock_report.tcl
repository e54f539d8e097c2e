source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set insertion_limit 350.0                  ;# ps at every corner
set skew_limit 80.0
set corners {ss SS tt TT ff FF}
set failures {}

proc fail {message} {
  global failures
  puts "CLOCK FAIL $message"
  lappend failures $message
}

# Any error on the way counts as a failed check, never as a pass.
if {[catch {
  set in_db [env_value IN_DB]
  set sdc_func [env_value SDC_FUNC]
  foreach path [list $in_db $sdc_func] {
    if {![file readable $path]} { error "cannot read $path" }
  }

  read_kit_lef
  read_corner_liberty $corners
  read_db $in_db
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $sdc_func

  # Extracted parasitics of each corner where given, else estimates from
  # the placement.
  if {[info exists ::env(SPEF_STEM)] && $::env(SPEF_STEM) ne ""} {
    foreach scene [dict keys $corners] {
      set spef $::env(SPEF_STEM).$scene.spef
      if {![file readable $spef]} { error "cannot read $spef" }
      read_spef -corner $scene $spef
    }
    puts "CLOCK parasitics from $::env(SPEF_STEM).*.spef"
  } else {
    set_estimate_rc
    estimate_parasitics -placement
    puts "CLOCK parasitics estimated from the placement"
  }

  # SINKS
  set sinks [get_pins [all_registers -clock [get_clocks clk] -clock_pins]]
  set sram_count 0
  set sram_sinks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr sram_count }
  }
  foreach pin $sinks {
    if {[get_property [get_property $pin instance] ref_name] in $macro_masters} { incr sram_sinks }
  }
  puts "CLOCK clk reaches [llength $sinks] register and macro clock pins, $sram_sinks of $sram_count SRAMs"
  if {$sram_sinks != $sram_count} {
    fail "[expr {$sram_count - $sram_sinks}] SRAMs are not clocked by clk"
  }
  if {[llength $sinks] == 0} { error "clk reaches no register" }

  # Port registers: those that take data from the west and south inputs or
  # give data to the east and south outputs.
  set port_registers {}
  foreach pin [get_pins -quiet [get_fanout -from [get_ports {west_* south_*}] -endpoints_only]] {
    lappend port_registers [get_full_name [get_property $pin instance]]
  }
  foreach pin [get_pins -quiet [get_fanin -to [get_ports {east_* south_*}] -startpoints_only]] {
    lappend port_registers [get_full_name [get_property $pin instance]]
  }
  # A clock gate's enable can be an endpoint of an input path, and a gate
  # has no place in the port window.
  set port_registers [lsearch -all -inline -not -regexp [lsort -unique $port_registers] {^$|\.u_cell(_copy[0-9]+)?$}]
  if {[llength $port_registers] == 0} { error "no register on the clk ports" }

  # LATENCIES
  # A pin's latency is the arrival of the rising clock edge, early and late
  # with the constraints' derates. Insertion is the latest late arrival, and
  # skew is taken over the mid values, as the port budgets are.
  foreach scene [dict keys $corners] {
    set late_max -1e9
    set late_pin ""
    set mid_min 1e9
    set mid_max -1e9
    set mid_sum 0.0
    set mids [dict create]
    foreach pin $sinks {
      set text [with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]]
      if {[info exists report]} { set text $report }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] at $scene"
      }
      if {$late <= 0.0} {
        fail "[get_full_name $pin] has no clock latency at $scene, so no tree is built"
        break
      }
      set mid [expr {($early + $late) / 2.0}]
      dict set mids [get_full_name [get_property $pin instance]] $mid
      set mid_sum [expr {$mid_sum + $mid}]
      set mid_min [expr {min($mid_min, $mid)}]
      set mid_max [expr {max($mid_max, $mid)}]
      if {$late > $late_max} {
        set late_max $late
        set late_pin [get_full_name $pin]
      }
    }
    if {[dict size $mids] != [llength $sinks]} { continue }
    set mean [expr {$mid_sum / [llength $sinks]}]
    set skew [expr {$mid_max - $mid_min}]
    puts [format "CLOCK %s insertion %.1f ps at %s" $scene $late_max $late_pin]
    puts [format "CLOCK %s latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $scene $mid_min $mid_max $mean $skew]

    set port_early 1e9
    set port_late -1e9
    foreach name $port_registers {
      if {![dict exists $mids $name]} { error "port register $name is no sink of clk" }
      set offset [expr {[dict get $mids $name] - $mean}]
      set port_early [expr {min($port_early, $offset)}]
      set port_late [expr {max($port_late, $offset)}]
    }
    puts [format "CLOCK %s %d west, east and south port registers %+.1f to %+.1f ps from the mean" \
      $scene [llength $port_registers] $port_early $port_late]

    if {$late_max > $insertion_limit} {
      fail [format "insertion %.1f ps at %s over %.0f ps" $late_max $scene $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "skew %.1f ps at %s over %.0f ps" $skew $scene $skew_limit]
    }
  }
} message]} {
  fail "check could not run: $message"
}

if {[llength $failures] > 0} {
  puts "CLOCK FAIL ([llength $failures])"
  exit 1
}
puts [format "CLOCK PASS insertion and skew within %.0f and %.0f ps at every corner" $insertion_limit $skew_limit]
exit 0
