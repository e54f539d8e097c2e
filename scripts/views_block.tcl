source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] view_timing.tcl]

set in_db [env_value IN_DB]
set sdc [env_value SDC]
set mode [env_value MODE]
set spef_stem [env_value SPEF_STEM]
set scene [string tolower [env_value CORNER]]
set out_dir [env_value OUT_DIR]
if {$scene ni {ss tt ff}} { error "CORNER is $::env(CORNER), not SS, TT or FF" }
if {$mode ni {func shift}} { error "MODE is $mode, not func or shift" }
set corner [string toupper $scene]
set view_name [expr {$mode eq "func" ? $scene : "${mode}_$scene"}]
foreach path [list $in_db $sdc $spef_stem.$scene.spef] {
  if {![file readable $path]} { error "cannot read $path" }
}
file mkdir $out_dir

read_kit_lef
read_corner_liberty [list $scene $corner]
read_db $in_db

# CONSTRAINTS
# The views are written without the driving cell on the inputs, so the block
# is timed here without it too, with the loads on the outputs kept.
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
foreach line [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] {
  lappend kept $line
  # The view's top gives its inputs plain delays at the clock edge, so the
  # port budgets count from the edge here too. Without a reference register
  # the delays can also be unset safely further down.
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend kept {proc at_mean_arrival {clock} { list -clock $clock }}
  }
}
set block_sdc [file join $out_dir $view_name.sdc]
set handle [open $block_sdc w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_sdc $block_sdc
read_spef -corner $scene $spef_stem.$scene.spef

set records {}
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
  lappend clocks $name
  lappend clock_ports [get_full_name [lindex $sources 0]]
  lappend records [list clock $name [get_full_name [lindex $sources 0]] [get_property $clock period]]
}

# PORT ENVIRONMENT
foreach port [all_outputs] {
  set name [get_full_name $port]
  lappend records [list port $name output]
  set pin_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  set wire_load [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]
  lappend records [list load $name $pin_load $wire_load]
}

# Inputs that the constraints give no clocked delay (the resets, and the scan
# inputs held constant) get one for every clock, so that their checks show,
# and later one on a virtual clock for their paths to the outputs.
set data_inputs {}
set unclocked_inputs {}
set launch_clocks [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  lappend data_inputs $name
  lappend records [list port $name input]
  set launch {}
  foreach time [pin_times report_arrival $port] {
    set clock [lindex $time 0]
    if {$clock ne "unclocked" && $clock ni $launch} { lappend launch $clock }
  }
  foreach clock $launch {
    lappend records [list delay $name $clock]
  }
  if {[llength $launch]} { dict set launch_clocks $name $launch }
  if {[llength $launch] == 0} { lappend unclocked_inputs $name }
}
foreach name $unclocked_inputs {
  foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    lappend records [list added $name $clock]
  }
}

# INPUT CHECKS
# The views hold setup and hold with the derates in and the uncertainty out.
# They leave out exceptions with -to or -through, so the resets' bound to the
# synchronizers is lifted here as well, and paths between the clocks and
# paths to the outputs are cut.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach name $unclocked_inputs {
  unset_path_exceptions -setup -from [get_ports $name]
}
lappend records {*}[input_checks $clocks $data_inputs]

# DELAYS
# Clock-to-output, paths through and clock latency are stored without
# derates, for the top to apply its own. The resets' false hold would hide
# their early paths, which the views hold too. Every input then launches on
# a clock of its own, so that clock-to-output counts registers only. In shift
# mode the scan enable and the bypassed resets reach outputs through logic,
# and would otherwise hide the registers' arcs.
foreach name $unclocked_inputs {
  foreach clock $clocks {
    unset_input_delay -clock $clock [get_ports $name]
  }
  unset_path_exceptions -from [get_ports $name]
}
dict for {name launch} $launch_clocks {
  foreach clock $launch {
    unset_input_delay -clock $clock [get_ports $name]
  }
}
unset_timing_derate
set through_period [tcl::mathfunc::max {*}[lmap clock $clocks {get_property [get_clocks $clock] period}]]
create_clock -name view_through -period $through_period
foreach name [concat $unclocked_inputs [dict keys $launch_clocks]] {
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
foreach latency [clock_latencies $clocks] {
  lassign $latency clock edge min max
  lappend records [list latency - $clock $edge - min $min]
  lappend records [list latency - $clock $edge - max $max]
}

set out [file join $out_dir $view_name.block.txt]
set handle [open $out w]
puts $handle [join [lmap record $records {join $record " "}] \n]
close $handle
puts "VIEWS $view_name block timing, [llength $records] records in $out"
