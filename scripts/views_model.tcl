source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] view_timing.tcl]

set view_lib [env_value VIEW_LIB]
set scene [string tolower [env_value CORNER]]
set mode [env_value MODE]
set out_dir [env_value OUT_DIR]
if {$scene ni {ss tt ff}} { error "CORNER is $::env(CORNER), not SS, TT or FF" }
if {$mode ni {func shift}} { error "MODE is $mode, not func or shift" }
set view_name [expr {$mode eq "func" ? $scene : "${mode}_$scene"}]
set block_records [file join $out_dir $view_name.block.txt]
foreach path [list $view_lib $block_records] {
  if {![file readable $path]} { error "cannot read $path" }
}

# TOP
read_liberty $view_lib
set cell [lindex [get_lib_cells */$design_top] 0]
if {$cell eq ""} { error "$view_lib has no cell $design_top" }
set library [get_name [get_property $cell library]]
set ports [view_ports $library $design_top]
set netlist [file join $out_dir $view_name.view_top.v]
write_view_top $netlist view_top $design_top $ports {{u_block "" {}}} {}
read_verilog $netlist
link_design view_top

# PORT ENVIRONMENT
# The clocks, loads and input delays of the block's session, without derates
# or uncertainty. The clocks are propagated, so they reach the view's pins
# at once and its arcs hold the latency inside.
proc top_port {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} { error "the view has no port $name" }
  return $port
}

set handle [open $block_records]
set lines [split [string trim [read $handle]] \n]
close $handle
set clocks {}
set clock_ports {}
set input_clocks [dict create]
foreach line $lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    clock {
      lassign $fields - name source period
      create_clock -name $name -period $period [top_port $source]
      lappend clocks $name
      lappend clock_ports $source
    }
    load {
      lassign $fields - name pin_load wire_load
      set_load -pin_load $pin_load [top_port $name]
      set_load -wire_load $wire_load [top_port $name]
    }
    delay - added {
      lassign $fields kind name clock
      set_input_delay 0 -clock $clock -add_delay [top_port $name]
      dict lappend input_clocks $name $clock
    }
  }
}
if {[llength $clocks] == 0} { error "$block_records names no clock" }
set_propagated_clock [all_clocks]

set records {}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} { lappend data_inputs $name }
}

# INPUT CHECKS
lappend records {*}[input_checks $clocks $data_inputs]

# DELAYS
# Every input launches on a clock of its own, as in the block's session.
dict for {name launch} $input_clocks {
  foreach clock $launch {
    unset_input_delay -clock $clock [get_ports $name]
  }
}
set through_period [tcl::mathfunc::max {*}[lmap clock $clocks {get_property [get_clocks $clock] period}]]
create_clock -name view_through -period $through_period
foreach name [dict keys $input_clocks] {
  set_input_delay 0 -clock view_through [get_ports $name]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach time [pin_times report_arrival $port] {
    lassign $time clock edge transition min_max value
    if {$clock eq "unclocked"} continue
    set kind [expr {$clock eq "view_through" ? "through" : "output"}]
    lappend records [list $kind $name $clock $edge $transition $min_max $value]
  }
}
foreach latency [clock_latencies $clocks -include_internal_latency] {
  lassign $latency clock edge min max
  lappend records [list latency - $clock $edge - min $min]
  lappend records [list latency - $clock $edge - max $max]
}

set out [file join $out_dir $view_name.view.txt]
set handle [open $out w]
puts $handle [join [lmap record $records {join $record " "}] \n]
close $handle
puts "VIEWS $view_name view timing, [llength $records] records in $out"
