source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] backend.tcl]

set in_db [env_value IN_DB]
set out [env_value OUT]
set sdc [env_value SDC]
set mode [env_value MODE]
set spef_stem [env_value SPEF_STEM]
set corner [env_value CORNER]
set build_dir [env_value BUILD_DIR]
set_thread_count [env_value THREADS]
file mkdir $build_dir

# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output.
set scene [string tolower $corner]
if {$scene ni {ss tt ff}} { error "CORNER is $corner, not SS, TT or FF" }
if {$mode ni {func shift}} { error "MODE is $mode, not func or shift" }
set view_name [expr {$mode eq "func" ? $scene : "${mode}_$scene"}]
read_kit_lef
read_corner_liberty [list $scene $corner]
read_db $in_db

# CONSTRAINTS
# The driving cell on the inputs would be counted into every arc of the
# model, clock port included, so the views are written from a copy of the
# mode's constraints without it.
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set view_sdc [file join $build_dir views_$view_name.sdc]
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
puts "VIEWS $dropped set_driving_cell lines left out of $view_sdc"

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef -corner $scene $spef_stem.$scene.spef

# TIMING MODEL
write_timing_model -corner $scene -library_name ${design_top}_$view_name -cell_name $design_top $out
puts "VIEWS timing model $out"
report_clock_latency -clock clk
report_checks -path_delay min_max -format end -group_path_count 1

# ABSTRACT
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "VIEWS abstract $::env(LEF)"
}
