source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] backend.tcl]

set in_db [env_value IN_DB]
set out [env_value OUT]
set sdc_func [env_value SDC_FUNC]
set sdc_shift [env_value SDC_SHIFT]
set build_dir [env_value BUILD_DIR]
set_thread_count [env_value THREADS]
file mkdir $build_dir
set stem [file rootname $out]
set report_stem [file join $build_dir [file rootname [file tail $out]]]

read_kit_lef
read_corner_liberty {ss SS tt TT ff FF}
read_db $in_db
set block [ord::get_db_block]

# NET NAMES
# A parasitics file can not tell a net from a cell of the same name, and its
# reader leaves such nets without wires, so every stage names them apart.
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
set shared {}
foreach net [$block getNets] {
  if {[dict exists $cell_names [$net getName]]} { lappend shared [$net getName] }
}
if {[llength $shared] > 0} {
  error "[llength $shared] nets bear the name of a cell, among them [lrange $shared 0 4]"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
global_connect
write_stage $out

# NETLIST
# Taps, decaps and fillers have no function and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $stem.v
puts "FINISH netlist $stem.v without [llength [lsort -unique $physical]] physical masters"

# PARASITICS
# The kit's extraction rules hold one model, so every corner's file has the
# same wires. Each corner gets its own file all the same, so that a timing
# session reads one file per corner whatever the kit.
set spef [extract_routed $stem]
foreach scene {ss tt ff} {
  file copy -force $spef $stem.$scene.spef
}
file delete $spef

# FINAL TIMING
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
add_mode_scenes shift
read_routed_parasitics $stem.ss.spef
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "FINISH scene $scene"
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_stem.electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_stem.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded >> $report_stem.timing.rpt
report_clock_skew -clock clk
report_design_area
