source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set in_db [env_value IN_DB]
set sdc [env_value SDC]
set spef_stem [env_value SPEF_STEM]
set scene [string tolower [env_value CORNER]]
set out [env_value OUT]
if {$scene ni {ss tt ff}} { error "CORNER is $::env(CORNER), not SS, TT or FF" }
set corner [string toupper $scene]
foreach path [list $in_db $sdc $spef_stem.$scene.spef] {
  if {![file readable $path]} { error "cannot read $path" }
}

read_kit_lef
read_corner_liberty [list $scene $corner]
read_db $in_db

# Same order as the hand-off writer and sign-off: parasitics, constraints,
# and the parasitics again for the loads that the constraints set.
read_spef -corner $scene $spef_stem.$scene.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner $scene $spef_stem.$scene.spef

# Endpoint lines of report_checks -format end as {kind group endpoint slack}.
proc end_slacks {kind args} {
  set text [with_output_to_variable report [list report_checks -format end -digits 3 {*}$args]]
  if {[info exists report]} { set text $report }
  set records {}
  set group ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "No paths found." || [string match Required* $line] || [string match Endpoint* $line] || [string match ---* $line]} continue
    if {[regexp {^(min|max)_delay/(setup|hold) group (.+)$} $line -> - - name]} {
      set group [string map {" " _} $name]
      continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> endpoint required actual slack]} {
      error "unparsed line from report_checks $args: $line"
    }
    if {$group eq "" || ![string is double -strict $slack]} { error "unparsed slack in: $line" }
    lappend records [list $kind $group $endpoint $slack]
  }
  return $records
}

# WORST SLACK
lassign [worst_slacks] setup hold
set records [list [list worst setup - [format %.3f $setup]] [list worst hold - [format %.3f $hold]]]

# EVERY ENDPOINT
set count 1000000
lappend records {*}[end_slacks setup -path_delay max -group_path_count $count -endpoint_path_count 1]
lappend records {*}[end_slacks hold -path_delay min -group_path_count $count -endpoint_path_count 1]

# EVERY INPUT
# An input's budget shows at its own worst path even where that path is not
# the worst one to its endpoint.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach record [end_slacks from_setup -from $port -path_delay max] {
    lassign $record kind group endpoint slack
    lappend records [list $kind $group $name $slack]
  }
  foreach record [end_slacks from_hold -from $port -path_delay min] {
    lassign $record kind group endpoint slack
    lappend records [list $kind $group $name $slack]
  }
}

set handle [open $out w]
puts $handle [join [lmap record $records {join $record " "}] \n]
close $handle
puts "SDC $corner [file tail $sdc]: [llength $records] slacks in $out, worst setup [format %.3f $setup], hold [format %.3f $hold]"
