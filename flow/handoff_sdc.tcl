source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] backend.tcl]

set in_db [env_value IN_DB]
set sdc [env_value SDC]
set mode [env_value MODE]
set spef_stem [env_value SPEF_STEM]
set corner [env_value CORNER]
set out [env_value OUT]
set_thread_count [env_value THREADS]

set scene [string tolower $corner]
if {$scene ni {ss tt ff}} { error "CORNER is $corner, not SS, TT or FF" }
read_kit_lef
read_corner_liberty [list $scene $corner]
read_db $in_db

# CONSTRAINTS
# The parasitics go in ahead of the constraints, as in sign-off, so that the
# port budgets pick their reference register on the extracted tree. The
# loads that the constraints set then need the SPEF read once more.
read_spef -corner $scene $spef_stem.$scene.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $scene $spef_stem.$scene.spef

# Early and late arrival of a clock's rising edge at a register's clock pin.
proc rise_arrival {clock pin} {
  set text [with_output_to_variable report [list report_arrival -digits 4 $pin]]
  if {[info exists report]} { set text $report }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# PORT BUDGETS
# An input's budget becomes a plain delay: the register's late arrival is
# added to its -max and the early one to its -min. An output keeps its
# reference register by name, because the timer credits the clock path that
# the register shares with the launching one, which no fixed number can do
# (up to 39 ps at SS on south_valid).
set budget_clocks [dict create]
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set words [set ::$name]
    if {[llength $words] == 2} { error "$name has no reference pin, so the clock tree was not seen" }
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
        || [lindex $words 2] ne "-reference_pin"} {
      error "$name is $words, not a budget on $clock"
    }
    set pin [lindex $words 3]
    lassign [rise_arrival $clock $pin] early late
    set reference [get_full_name $pin]
    dict set budget_clocks $name [dict create clock $clock pin $reference early $early late $late]
    puts [format "HANDOFF %s %s: %s, %.3f early, %.3f late" $corner $clock $reference $early $late]
  }
}
if {[dict size $budget_clocks] == 0} { error "$sdc sets no port budget" }

proc resolved_delay {line budget_clocks} {
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command name rest]} {
    error "unparsed budget line: $line"
  }
  if {![dict exists $budget_clocks $name]} { error "$name is no port budget: $line" }
  if {![regexp {^(.*?)-(max|min)\s+([-0-9.]+)(\s.*)$} $rest -> before side value after]} {
    error "budget line without -max or -min: $line"
  }
  set budget [dict get $budget_clocks $name]
  set clock [dict get $budget clock]
  if {$command eq "set_output_delay"} {
    return "$indent$command -clock $clock -reference_pin \[get_pins {[dict get $budget pin]}\] $rest"
  }
  set arrival [dict get $budget [expr {$side eq "max" ? "late" : "early"}]]
  return "$indent$command -clock $clock $before-$side [format %.4f [expr {$value + $arrival}]]$after"
}

# COMPUTE PERIOD
# The project's constraints take the grade's period from the environment,
# which a chip session does not set, so the file gets the value resolved here,
# and the comment lines that speak of the variable go.
if {[string match *CLK_PERIOD_PS* $text]} {
  if {![info exists ::clk_period]} { error "$sdc sets no clk_period" }
  if {![regsub {\nif\s*\{\[info exists ::env\(CLK_PERIOD_PS\)\]\}\s*\{\s*\n\s*set clk_period \$::env\(CLK_PERIOD_PS\)\s*\n\s*\}} $text {} text]} {
    error "$sdc takes the compute period in a form not known here"
  }
  if {[regexp -all -line {^\s*set\s+clk_period\s} $text] != 1} { error "$sdc sets clk_period other than once" }
  regsub -line {^(\s*set\s+clk_period\s+)\S+\s*$} $text "\\1$::clk_period" text
  set kept {}
  set dropping 0
  foreach line [split $text \n] {
    if {![string match "#*" [string trimleft $line]]} {
      set dropping 0
    } elseif {[string match *CLK_PERIOD_PS* $line]} {
      set dropping 1
    }
    if {!$dropping} { lappend kept $line }
  }
  set text [join $kept \n]
}
if {[string match {*::env(*} $text] || [string match *CLK_PERIOD_PS* $text]} {
  error "$sdc reads the environment in a form not known here"
}

# STAND-ALONE CONSTRAINTS
# The routed block always has its tree, so the clocks are propagated
# outright, and the helper's lines give way to the numbers.
regsub {if\s*\{[^\n]*clock_tree_built[^\n]*\}\s*\{\s*\n\s*(set_propagated_clock[^\n]*)\n\s*\}} $text {\1} text
if {[string match *clock_tree_built* $text]} { error "$sdc tests clock_tree_built in a form not known here" }
set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s} $line]} {
    if {![string match */sdc.tcl* $line]} { error "$sdc sources another file: $line" }
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue
  if {[string match {*at_mean_arrival*} $line] || [string match {*mean_clock_arrival*} $line]} {
    error "unresolved helper call: $line"
  }
  if {[string match "*\{\*\}\$*" $line]} {
    set line [resolved_delay $line $budget_clocks]
  }
  lappend lines $line
}

set handle [open $out w]
puts $handle "# Written by flow/handoff_sdc.tcl from [file tail $sdc] on [file tail $in_db], $mode mode at $corner."
puts $handle "# Port budgets count from a register chosen on this layout's clock tree at this corner."
puts $handle "# Input delays include its arrival, and output delays name it:"
dict for {name budget} $budget_clocks {
  puts $handle [format "#   %s from %s, arrival %.3f early and %.3f late (ps)" \
    [dict get $budget clock] [dict get $budget pin] [dict get $budget early] [dict get $budget late]]
}
puts $handle ""
puts -nonewline $handle [string trimleft [join $lines \n] \n]
close $handle
puts "HANDOFF $mode $corner constraints $out"
