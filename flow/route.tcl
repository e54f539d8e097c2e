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
set report_stem [file join $build_dir [file rootname [file tail $out]]]

read_kit_lef
read_corner_liberty {ss SS ff FF}
read_db $in_db
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
add_mode_scenes shift
set_estimate_rc
bar_dont_use

# CHANNELS
# The regions whose use is reported: the three channels of the macro row,
# their south mouths, and the south band beneath the row.
set core [$block getCoreArea]
set row_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend row_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set row_macros [lsort -integer -index 0 $row_macros]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_macros {lindex $box 2}]]
set regions {}
set mouth [dbu $floorplan_mouth_depth]
set names {lanes_0_15 activation lanes_16_31}
foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] {
  if {[lindex $right 0] - [lindex $left 1] >= [dbu $floorplan_min_gap]} {
    set names [lassign $names name]
    set x1 [lindex $left 1]
    set x2 [lindex $right 0]
    lappend regions [list $name $x1 [expr {$row_bottom + $mouth}] $x2 [$core yMax]]
    lappend regions [list ${name}_mouth $x1 [expr {$row_bottom - $mouth}] $x2 [expr {$row_bottom + $mouth}]]
  }
}
if {[llength $regions] != 6} { error "the macro row has [expr {[llength $regions] / 2}] channels, not three" }
lappend regions [list south_band [$core xMin] [$core yMin] [$core xMax] [expr {$row_bottom - $mouth}]]

set tech [[ord::get_db] getTech]
set layer_names {}
set lowest [[$tech findLayer [lindex [split $route_signal_layers -] 0]] getRoutingLevel]
set highest [[$tech findLayer $route_top_layer] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
  lappend layer_names [[$tech findRoutingLayer $level] getName]
}

proc overlap_length {low_a high_a low_b high_b} {
  return [expr {max(0, min($high_a, $high_b) - max($low_a, $low_b))}]
}

# Guides cover each gcell that a net crosses on a layer, so their length in
# the layer's direction over the region's track length is the share of
# tracks in use. Pin access inflates M2 and M3 somewhat.
proc channel_use {path} {
  global block regions layer_names tech
  set used [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set name [$layer getName]
      if {$name ni $layer_names} { continue }
      set box [$guide getBox]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      foreach region $regions {
        lassign $region region_name x1 y1 x2 y2
        set across_x [overlap_length [$box xMin] [$box xMax] $x1 $x2]
        set across_y [overlap_length [$box yMin] [$box yMax] $y1 $y2]
        if {$across_x == 0 || $across_y == 0} { continue }
        dict incr used "$region_name $name" [expr {$horizontal ? $across_x : $across_y}]
      }
    }
  }
  set handle [open $path w]
  puts $handle [format "%-18s %s" region [join [lmap name $layer_names {format %6s $name}] " "]]
  foreach region $regions {
    lassign $region region_name x1 y1 x2 y2
    set row [format "%-18s" $region_name]
    foreach name $layer_names {
      set layer [$tech findLayer $name]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set tracks [expr {($horizontal ? $y2 - $y1 : $x2 - $x1) / double([$layer getPitch])}]
      set capacity [expr {$tracks * ($horizontal ? $x2 - $x1 : $y2 - $y1)}]
      set length [expr {[dict exists $used "$region_name $name"] ? [dict get $used "$region_name $name"] : 0}]
      append row [format " %5.1f%%" [expr {100.0 * $length / $capacity}]]
    }
    puts $handle $row
  }
  close $handle
  set handle [open $path]
  puts [read $handle]
  close $handle
}

# Overflow of the congestion report, summed by region.
proc channel_overflow {report path} {
  global regions
  set overflow [dict create]
  set edges [dict create]
  set handle [open $report]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> amount]} { set pending $amount }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      set x [dbu [expr {($x1 + $x2) / 2}]]
      set y [dbu [expr {($y1 + $y2) / 2}]]
      set where elsewhere
      foreach region $regions {
        lassign $region name rx1 ry1 rx2 ry2
        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} { set where $name }
      }
      dict incr overflow $where $pending
      dict incr edges $where
      incr count
    }
  }
  close $handle
  set handle [open $path w]
  foreach name [dict keys $edges] {
    puts $handle [format "%-18s %6d gcells over, %6d tracks short" $name [dict get $edges $name] [dict get $overflow $name]]
  }
  close $handle
  return $count
}

# GLOBAL ROUTE
# The router writes the congestion report only where some gcell edge is
# over its capacity, so any report at all counts as overflow.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
file delete -force $report_stem.congestion.rpt
set routed [expr {![catch {global_route -congestion_report_file $report_stem.congestion.rpt} message]}]
if {[file exists $report_stem.congestion.rpt] && [file size $report_stem.congestion.rpt] > 0} {
  set over [channel_overflow $report_stem.congestion.rpt $report_stem.overflow.rpt]
  puts "ROUTE overflow on $over gcell edges, by region:"
  set handle [open $report_stem.overflow.rpt]
  puts [read $handle]
  close $handle
  set routed 0
  set message "overflow on $over gcell edges"
}
if {!$routed} {
  write_db $report_stem.failed.odb
  error "global routing failed: $message"
}
puts "ROUTE global route without overflow"
channel_use $report_stem.channels.rpt

estimate_parasitics -global_routing
timing_figures ROUTE "global route"

# REPAIR ON GLOBAL ROUTES
set hold_margin 10
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_figures ROUTE "global route after repair"

# The reroute around the hold buffers can detour a path that the setup
# repair had just met, so setup is repaired once more on the new routes.
if {[lindex [worst_slacks] 0] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  timing_figures ROUTE "global route after a second setup repair"
}

# Detailed routing takes most of the run, so it starts only from a global
# route that timing nearly meets.
set setup_floor -20.0                      ;# ps at the slow corner
set hold_floor -5.0
lassign [worst_slacks] setup hold
puts [format "ROUTE worst setup slack %.1f ps, worst hold slack %.1f ps on global routes" $setup $hold]
write_db [file rootname $out].grt.odb

# An outline trial stops here, with the figures of the global route.
if {[info exists ::env(ROUTE_UNTIL)] && $::env(ROUTE_UNTIL) eq "global"} {
  write_stage $out
  exit
}
if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "timing on global routes (setup %.1f, hold %.1f ps) is too far from met for detailed routing" $setup $hold]
}

# FILL
# The rows are filled before detailed routing, so that the router sees the
# fill cells' metal.
fill_rows

# DETAILED ROUTE
set route_time_limit 7200
detailed_route -output_drc $report_stem.drc.rpt -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "ROUTE detailed route left $violations violations"

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find
# nothing, and a finding stops the flow.
set antennas [check_antennas -report_file $report_stem.antenna.rpt]
puts "ROUTE $antennas antenna violations"


set failures {}
if {$violations > 0} { lappend failures "$violations routing violations (see $report_stem.drc.rpt)" }
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
if {[catch {check_placement -verbose -report_file_name $report_stem.placement.rpt} message]} {
  lappend failures "check_placement: $message"
}
if {[llength $failures] > 0} {
  write_stage $report_stem.failed.odb
  foreach failure $failures { puts "ROUTE FAIL $failure" }
  error "routing checks failed ([llength $failures])"
}
puts "ROUTE checks passed"

write_stage $out
