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

# One corner a session, as sign-off judges them: with SS and FF loaded
# together the port budgets take their clock reference at the mean arrival
# of both corners, and an input hop at FF read 8.9 ps of hold where a session
# of FF alone read 5.8 ps. The Makefile runs the sessions in turn, each on
# the database that the one before it wrote.
set corners [env_value ECO_CORNERS]
if {[llength $corners] != 2} {
  error "ECO_CORNERS must name exactly one corner, as {ff FF}, not {$corners}"
}
set corner_tag [lindex $corners 1]

read_kit_lef
read_corner_liberty $corners
read_db $in_db
set block [ord::get_db_block]

# The wires are extracted ahead of the constraints, whose clock reference
# is picked on them, and read again after the port loads.
set spef [extract_routed $report_stem.routed]
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
add_mode_scenes shift
set_estimate_rc
bar_dont_use

# TIMING ON THE ROUTED WIRES
read_routed_parasitics $spef
timing_figures ECO "routed"
lassign [worst_slacks] setup hold
puts [format "ECO routed at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner_tag $setup $hold]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "ECO routed at $corner_tag: $slew_misses slew and $cap_misses capacitance misses"
# Setup and hold are repaired up to the floors that the leakage recovery
# keeps: its guard bands and the allowances for the flow's timing against
# sign-off. Setup gets headroom on top, since the repair judges its own
# changes on estimated wires, and the hold session behind it and the swaps
# around a path can take a few tenths of a ps from paths that the recovery
# has no cell on.
set setup_margin [expr {$recover_setup_guard + $recover_setup_allowance + $eco_setup_headroom}]
set hold_margin [expr {$recover_hold_guard + $recover_hold_allowance}]

# CELL CHANGES
# Cells added, removed or given another master, one a line after the input
# database, for the leakage recovery's SLVT report.
set changes_file [file rootname $out].changes

proc write_changes {path in_db before after} {
  set handle [open $path w]
  puts $handle "input $in_db"
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts $handle "added $name [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      puts $handle "changed $name [lindex [dict get $before $name] 0] [lindex $state 0]"
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { puts $handle "removed $name [lindex $state 0]" }
  }
  close $handle
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching input port and its
# logic, and the tree stage's repair can hang a gate on a port net beside
# the port's buffer (reg_addr[3] to [5] in R07). Such loads move behind
# the buffer, whose output carries the same value.
proc port_strays {} {
  set strays {}
  foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
    set net [$bterm getNet]
    set buffer ""
    set others {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$buffer eq "" && [regexp {^(BUF|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set buffer [$iterm getInst]
      } else {
        lappend others $iterm
      }
    }
    if {$buffer ne "" && [llength $others] > 0} { lappend strays [list $buffer $others] }
  }
  return $strays
}
set strays [port_strays]
puts "ECO [llength $strays] input ports with logic beside their buffer"

if {$setup >= $setup_margin && $hold >= $hold_margin && $slew_misses == 0 && $cap_misses == 0 && [llength $strays] == 0} {
  puts "ECO nothing to repair"
  write_changes $changes_file $in_db {} {}
  write_stage $out
  exit
}

# SNAPSHOT
# Cells and connections as routed, to find the nets whose wires the edits
# invalidate.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]

# SPARE CELLS
# The repair leaves every spare cell alone. The spare flops are held by
# dont_touch only for the repair, since the tree builder refuses it on a flop.
set spares_held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend spares_held $inst
  }
}

# REPAIR
# Routed cells stay where they are, so that only new and resized cells move
# when the rows are legalized again.
# Hold buffers in front of the weight memories came out over the slew limit
# on the routed wires, so the electrical repair runs first and hold is
# repaired again behind it.
global_route -start_incremental
foreach item $strays {
  lassign $item buffer others
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $out_net
  }
  puts "ECO [llength $others] loads moved behind [$buffer getName]"
}

repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
foreach inst $spares_held {
  $inst setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net that gained or lost a pin, or whose cells moved or changed, is
# routed again. The repair drops the wires of most such nets itself, and
# the rest lose theirs here.
set cells_after [cell_state]
set changed_nets 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $nets_before $name]} { continue }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {$pins ne [dict get $nets_before $name]}]
  foreach pin $pins {
    set inst_name [lindex $pin 0]
    if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
      set changed 1
    }
  }
  if {!$changed} { continue }
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
puts "ECO $changed_nets nets changed, $destroyed of them still had wires"
write_changes $changes_file $in_db $cells_before $cells_after

# ROUTE AGAIN
fill_rows
detailed_route -output_drc $report_stem.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO detailed route left $violations violations"

refresh_routed_timing $report_stem.after
timing_figures ECO "after the ECO"
lassign [worst_slacks] setup hold
puts [format "ECO after the ECO at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner_tag $setup $hold]
puts "ECO after the ECO at $corner_tag: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

set failures {}
if {$violations > 0} { lappend failures "$violations routing violations (see $report_stem.drc.rpt)" }
if {[catch {check_placement -verbose -report_file_name $report_stem.placement.rpt} message]} {
  lappend failures "check_placement: $message"
}
if {[llength $failures] > 0} {
  write_stage $report_stem.failed.odb
  foreach failure $failures { puts "ECO FAIL $failure" }
  error "ECO checks failed ([llength $failures])"
}
puts "ECO checks passed"

write_stage $out
