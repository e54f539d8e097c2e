source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] backend.tcl]

set in_db [env_value IN_DB]
set out [env_value OUT]
set sdc_func [env_value SDC_FUNC]
set sdc_shift [env_value SDC_SHIFT]
set build_dir [env_value BUILD_DIR]
set phase [env_value RECOVER_PHASE]
set_thread_count [env_value THREADS]
file mkdir $build_dir
set report_stem [file join $build_dir [file rootname [file tail $out]]]
set swap_file [file rootname $out].swaps

# Each phase judges one corner with both modes loaded, as sign-off does:
# setup at the slow corner while cells are swapped, hold at the fast one
# after the touched nets are routed again.
set corner [dict get {swap ss route ss hold ff check ss check_hold ff} $phase]
read_kit_lef
read_corner_liberty [list $corner [string toupper $corner]]
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]

# The constraints take the register nearest the mean clock arrival as the
# reference of the port budgets, and that pick moves with the parasitics, so
# the wires are extracted ahead of the constraints, as sign-off does, and
# again after the port loads.
set spef [extract_routed $report_stem.routed]
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
add_mode_scenes shift
set_estimate_rc
bar_dont_use
read_routed_parasitics $spef

# CLOCK NETWORK
# Buffers and gates from each clock port down to the registers keep their
# cells, since the insertion delay at the slow corner is close to its limit.
proc clock_network {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port {clk ctrl_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $cells [$inst getName]]} { continue }
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $cells
}

# Worst slack over the signal pins of a cell, in ps, setup or hold.
proc cell_slack {inst check} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set slack [get_property [sta::db_to_sta_pin $iterm] [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Worst slew at the outputs of a cell, in ps.
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Worst slew on the nets that a cell drives, at its outputs and at every
# load, in ps.
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      set slew [get_property [sta::db_to_sta_pin $load] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Changed cells whose nets carry a slew above the ceiling.
proc slew_ceiling_cells {changed} {
  global recover_slew_ceiling
  set block [ord::get_db_block]
  set cells {}
  foreach name [dict keys $changed] {
    if {[load_slew [$block findInst $name]] > $recover_slew_ceiling} { lappend cells $name }
  }
  return $cells
}

# Cells on the nets of pins over their slew limit, drivers and loads, and
# the drivers one stage up.
proc slew_cells {} {
  set block [ord::get_db_block]
  set text [with_output_to_variable report {report_check_types -max_slew -violators}]
  if {[info exists report]} { set text $report }
  set cells [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the slew report" }
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
      # The driver's own input slew comes from the cells one stage up.
      if {![$iterm isOutputSignal]} { continue }
      foreach input [[$iterm getInst] getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL"} { continue }
        foreach upstream [$input_net getITerms] {
          if {[$upstream isOutputSignal]} { dict set cells [[$upstream getInst] getName] 1 }
        }
      }
    }
  }
  return [dict keys $cells]
}

# Drivers of the nets with a pin over its slew limit.
proc slew_drivers {} {
  set block [ord::get_db_block]
  set text [with_output_to_variable report {report_check_types -max_slew -violators}]
  if {[info exists report]} { set text $report }
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the slew report" }
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] 1 }
    }
  }
  return [dict keys $drivers]
}

# The next larger cell of the same family and flavour, or NULL. A register
# keeps its size, since its clock pin hangs on the clock tree.
proc stronger_master {inst} {
  set db [ord::get_db]
  set current [$inst getMaster]
  if {[$current isSequential]} { return NULL }
  set current_name [$current getName]
  set area [expr {[$current getWidth] * [$current getHeight]}]
  set best NULL
  set best_area 0
  foreach cell [sta::find_equiv_cells [get_lib_cells */$current_name]] {
    set cell_name [get_name $cell]
    if {[get_property $cell dont_use]} { continue }
    if {[flavour_of $cell_name] ne [flavour_of $current_name] || [family_of $cell_name] ne [family_of $current_name]} { continue }
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} { continue }
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    if {$cell_area > $area && ($best eq "NULL" || $cell_area < $best_area)} {
      set best $master
      set best_area $cell_area
    }
  }
  return $best
}

proc flavour_of {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
  return $flavour
}

# Cells of one family differ only in drive, as BUFx2 and BUFx4f do. The
# delay cells HB1 to HB4 are families of their own, since a smaller one
# would give up the hold delay it was put in for.
proc family_of {master} {
  regexp {^(.*?)x[p0-9]} $master -> family
  return $family
}

proc with_flavour {master flavour} {
  return [regsub {_(SL|L|R)$} $master _$flavour]
}

proc is_slvt {master} {
  return [string match *_ASAP7_75t_SL $master]
}

# SLVT REFUSALS
# The reason each cell left at SLVT stays there, with its figures. Each
# phase reads the record of the phase before and writes its own beside its
# database, and the check reports it.
set refusals [dict create]

proc refuse {inst reason {detail ""}} {
  if {[is_slvt [[$inst getMaster] getName]]} {
    dict set ::refusals [$inst getName] [list $reason $detail]
  }
}

# A cell goes back to an earlier master, and its reason is kept where that
# takes it back to SLVT.
proc put_back {inst master reason detail} {
  set before [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {![is_slvt $before]} { refuse $inst $reason $detail }
}

proc path_detail {path} {
  return [format "path to %s at %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

proc write_refusals {path} {
  set handle [open $path w]
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_slvt $master] || [regexp {^(DECAP|FILLER)} $master]} { continue }
    if {![dict exists $::refusals [$inst getName]]} {
      incr missing
      continue
    }
    lassign [dict get $::refusals [$inst getName]] reason detail
    puts $handle [join [list [$inst getName] $reason $detail] \t]
  }
  close $handle
  if {$missing > 0} { puts "RECOVER $missing SLVT cells without a reason" }
}

proc read_refusals {path} {
  set refusals [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} { continue }
    lassign [split $line \t] name reason detail
    if {[dict exists $refusals $name]} { error "$name is listed twice in $path" }
    dict set refusals $name [list $reason $detail]
  }
  close $handle
  return $refusals
}

proc write_swaps {path swaps} {
  set handle [open $path w]
  foreach {name from to} $swaps {
    puts $handle "$name $from $to"
  }
  close $handle
}

# Names keep their escaped brackets, as the database spells them, so the
# line is split on spaces and never read as a Tcl list.
proc read_swaps {path} {
  set swaps {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} { continue }
    lappend swaps {*}[split [regsub -all { +} [string trim $line] " "] " "]
  }
  close $handle
  return $swaps
}

proc standard_leakage {} {
  set total 0.0
  set scene [lindex [sta::scenes] 0]
  foreach inst [get_cells *] {
    if {[string match fakeram* [get_property $inst ref_name]]} { continue }
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  return [expr {$total * 1e6}]
}

# Leakage of one cell at the loaded corner, in nW.
proc cell_leakage {inst} {
  set scene [lindex [sta::scenes] 0]
  return [expr {[lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2] * 1e9}]
}

# Endpoints of a check below a slack, as pins.
proc failing_paths {check floor} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  return [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000 -endpoint_path_count 1]
}

# The database cell of a path point, or NULL at a port.
proc point_cell {point} {
  set cell [get_cells -quiet -of_objects [get_property $point pin]]
  if {$cell eq ""} { return NULL }
  return [sta::sta_to_db_inst $cell]
}

# Cells on the failing paths go back. Where a path holds downsized cells,
# only those take their size back (their flavour stays), since a smaller
# RVT or LVT cell saves far less leakage than its change of flavour did.
# Other paths put their swapped cells back to the cells they had.
proc revert_on_paths {paths reason swapped_var {resized_var ""}} {
  upvar $swapped_var swapped
  if {$resized_var ne ""} {
    upvar $resized_var resized
  } else {
    set resized [dict create]
  }
  set db [ord::get_db]
  set reverted 0
  foreach path $paths {
    set insts {}
    set sized {}
    foreach point [get_property $path points] {
      set inst [point_cell $point]
      if {$inst eq "NULL"} { continue }
      lappend insts $inst
      if {[dict exists $resized [$inst getName]]} { lappend sized $inst }
    }
    if {[llength $sized] > 0} {
      foreach inst $sized {
        set name [$inst getName]
        if {![dict exists $resized $name]} { continue }
        set master [dict get $resized $name]
        $inst swapMaster [$db findMaster $master]
        dict unset resized $name
        if {[dict exists $swapped $name] && [dict get $swapped $name] eq $master} { dict unset swapped $name }
        incr reverted
      }
      continue
    }
    foreach inst $insts {
      set name [$inst getName]
      if {[dict exists $swapped $name]} {
        put_back $inst [dict get $swapped $name] $reason [path_detail $path]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  return $reverted
}

# Setup slack at an endpoint, in ps.
proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

# Swapped cells on a path below the guard band step back one flavour at a
# time, the cheapest step in leakage first (RVT to LVT before LVT to SLVT),
# until the endpoint is back above the guard band. A cell that reaches the
# cell it had leaves the swapped list.
proc relax_paths {paths swapped_var floor reason} {
  upvar $swapped_var swapped
  set db [ord::get_db]
  set steps_taken 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [endpoint_slack $pin]
    if {$slack >= $floor} { continue }
    set detail [format "path to %s at %.1f ps" [get_full_name $pin] $slack]
    set names {}
    foreach point [get_property $path points] {
      set inst [point_cell $point]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} { lappend names [$inst getName] }
    }
    set names [lsort -unique $names]
    set met 0
    foreach cost {1 2} {
      foreach name $names {
        if {![dict exists $swapped $name]} { continue }
        set inst [[ord::get_db_block] findInst $name]
        set current [[$inst getMaster] getName]
        set original [dict get $swapped $name]
        set target [expr {[flavour_of $current] eq "R" ? "L" : "SL"}]
        if {($target eq "L") != ($cost == 1)} { continue }
        set master_name [with_flavour $current $target]
        if {[flavour_of $original] eq "L" || [$db findMaster $master_name] eq "NULL"} { set master_name $original }
        put_back $inst $master_name $reason $detail
        if {$master_name eq $original} { dict unset swapped $name }
        incr steps_taken
        if {[endpoint_slack $pin] >= $floor} { set met 1; break }
      }
      if {$met} { break }
    }
  }
  return $steps_taken
}

# A path whose own cells are all back can still be slowed by swapped cells
# next to it: the loads on its nets and on the clock leaves of its two
# registers, since a flavour changes a pin's capacitance, and the drivers of
# its cells' other inputs, since the timer carries the worst input slew to
# a cell's output. Those cells take back the cell they had, until the
# endpoint is back above the guard band.
proc relax_loads {paths swapped_var floor reason} {
  upvar $swapped_var swapped
  set steps_taken 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [endpoint_slack $pin]
    if {$slack >= $floor} { continue }
    set detail [format "next to the path to %s at %.1f ps" [get_full_name $pin] $slack]

    # Drivers of the other inputs, then loads of the path's nets and leaves.
    set nets {}
    set neighbours {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      lappend nets {*}[get_nets -quiet -of_objects $point_pin]
      set cell [get_cells -quiet -of_objects $point_pin]
      if {$cell eq ""} { continue }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend neighbours {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      }
    }
    foreach end [list [get_property $path startpoint] $pin] {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell eq ""} { continue }
      lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/CLK]]
    }
    foreach net $nets {
      lappend neighbours {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }

    foreach neighbour $neighbours {
      set cell [get_cells -quiet -of_objects $neighbour]
      if {$cell eq ""} { continue }
      set name [get_full_name $cell]
      if {![dict exists $swapped $name]} { continue }
      put_back [[ord::get_db_block] findInst $name] [dict get $swapped $name] $reason $detail
      dict unset swapped $name
      incr steps_taken
      if {[endpoint_slack $pin] >= $floor} { break }
    }
  }
  return $steps_taken
}

# The guard bands hold at sign-off, whose timer reads up to the allowances
# below this one's, so the stage keeps its floors that much higher.
set setup_guard [expr {$recover_setup_guard + $recover_setup_allowance}]
set hold_guard [expr {$recover_hold_guard + $recover_hold_allowance}]

if {$phase eq "swap"} {
  lassign [worst_slacks] setup hold
  set leakage_before [standard_leakage]
  puts [format "RECOVER before: worst setup slack %.1f ps at SS, standard-cell leakage %.1f uW" $setup $leakage_before]

  # CANDIDATES
  set clock_cells [clock_network]
  set candidates {}

  # The logic in front of the registers of the units that a change in the
  # metal layers is most likely to touch keeps the flavours of the timing
  # ECO, and with them its slack (about 120 ps there, against 15 ps after
  # the recovery), for the spare cells to spend.
  set frontier {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} { continue }
    foreach prefix $recover_headroom_units {
      if {[string first $prefix [$inst getName]] == 0} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI SE}} { lappend frontier [$iterm getNet] }
        }
      }
    }
  }
  set headroom_pins [llength $frontier]
  set headroom_cells [dict create]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC_DFF|ICG|fakeram)} $master_name]} { continue }
        dict set headroom_cells [$driver getName] 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  puts "RECOVER [dict size $headroom_cells] cells kept for headroom in front of $headroom_pins register pins"
  # Spare cells keep their masters (RVT, tied), the flops among them too,
  # which carry no dont_touch.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master_name]} { continue }
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $master_name]} {
      refuse $inst "tie cell"
      continue
    }
    if {[string match spare_* $name]} {
      refuse $inst "spare cell"
      continue
    }
    if {[dict exists $clock_cells $name]} {
      refuse $inst "clock network"
      continue
    }
    if {[$inst isDoNotTouch]} {
      refuse $inst "dont_touch"
      continue
    }
    if {[dict exists $headroom_cells $name]} {
      refuse $inst "headroom for metal-only changes"
      continue
    }
    lappend candidates [list $name [cell_slack $inst setup] [flavour_of $master_name]]
  }
  puts "RECOVER [llength $candidates] candidate cells, [dict size $clock_cells] clock cells kept"

  # THRESHOLD VOLTAGE
  # SLVT cells first, since each leaks about eight times an LVT one, and
  # within a flavour the cells with the most slack first. A cell takes the
  # highest flavour whose paths keep the guard band.
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  set swapped [dict create]
  set order {}
  foreach flavour {SL L} {
    foreach item [lsort -real -decreasing -index 1 [lsearch -all -inline -index 2 $candidates $flavour]] {
      lappend order $item
    }
  }
  set tried 0
  foreach item $order {
    lassign $item name slack flavour
    set inst [$block findInst $name]
    if {$slack < $setup_guard} {
      refuse $inst "not tried, setup under the floor" [format "%.1f ps at its pins" $slack]
      continue
    }
    set original [[$inst getMaster] getName]
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    set reason "no slower flavour"
    set details {}
    foreach target $targets {
      set master [$db findMaster [with_flavour $original $target]]
      if {$master eq "NULL"} { continue }
      incr tried
      set slew_before [load_slew $inst]
      $inst swapMaster $master
      set cell_setup [cell_slack $inst setup]
      if {$cell_setup < $setup_guard} {
        set reason "swap undone, setup under the floor"
        lappend details [format "%sVT %.1f ps at its pins" $target $cell_setup]
      } elseif {[sta::max_slew_violation_count] > $slew_misses} {
        set reason "swap undone, new slew miss"
        lappend details "${target}VT"
      } elseif {[set slew [load_slew $inst]] > max($recover_slew_ceiling, $slew_before)} {
        set reason "swap undone, slew ceiling"
        lappend details [format "%sVT %.0f ps on its nets" $target $slew]
      } else {
        dict set swapped $name $original
        break
      }
      $inst swapMaster [$db findMaster $original]
    }
    if {![dict exists $swapped $name]} { refuse $inst $reason [join $details "; "] }
  }
  puts [format "RECOVER threshold voltage: %d of %d tried swaps kept, standard-cell leakage %.1f uW" \
    [dict size $swapped] $tried [standard_leakage]]

  # A swap also changes the load on its driver's other branches, which the
  # cell's own pins do not show, so whole paths are checked, round after
  # round until every path keeps the guard band or no step back is left.
  for {set round 0} {$round < 50} {incr round} {
    set paths [failing_paths setup $setup_guard]
    if {[llength $paths] == 0} { break }
    set steps [relax_paths $paths swapped $setup_guard "stepped back, setup path under the floor"]
    if {$steps == 0} {
      set steps [relax_loads $paths swapped $setup_guard "put back, load on a setup path under the floor"]
      puts "RECOVER flavour round $round: [llength $paths] endpoints below the guard band, $steps loads put back"
      if {$steps == 0} { break }
      continue
    }
    puts "RECOVER flavour round $round: [llength $paths] endpoints below the guard band, $steps steps back"
  }

  # DOWNSIZING
  # Smaller cells of the same function and flavour, smallest first, for the
  # cells with the most slack left, where the smaller cell saves a share of
  # leakage worth its risk: a smaller load also speeds up its driver's other
  # branches, which shortens their hold paths. Their pins move, and the wires that the
  # timer sees until they are routed again no longer reach them, so a
  # smaller cell must leave an allowance above the guard band.
  sta::make_equiv_cells [get_libs *]
  set dont_use [dict create]
  foreach cell [get_lib_cells *] {
    if {[get_property $cell dont_use]} { dict set dont_use [get_name $cell] 1 }
  }
  set resized [dict create]
  set remaining {}
  foreach item $candidates {
    lassign $item name
    set slack [cell_slack [$block findInst $name] setup]
    if {$slack >= $setup_guard + $recover_resize_headroom} { lappend remaining [list $name $slack] }
  }
  foreach item [lsort -real -decreasing -index 1 $remaining] {
    lassign $item name
    set inst [$block findInst $name]
    set current [$inst getMaster]
    # A register keeps its size: its clock pin hangs on the clock tree,
    # whose wires and loads stay as the tree builder left them.
    if {[$current isSequential]} { continue }
    set current_name [$current getName]
    set flavour [flavour_of $current_name]
    set area [expr {[$current getWidth] * [$current getHeight]}]
    set smaller {}
    set family [family_of $current_name]
    foreach cell [sta::find_equiv_cells [get_lib_cells */$current_name]] {
      set cell_name [get_name $cell]
      if {[dict exists $dont_use $cell_name] || [flavour_of $cell_name] ne $flavour} { continue }
      if {[family_of $cell_name] ne $family} { continue }
      set master [$db findMaster $cell_name]
      if {$master eq "NULL"} { continue }
      set cell_area [expr {[$master getWidth] * [$master getHeight]}]
      if {$cell_area < $area} { lappend smaller [list $master $cell_area] }
    }
    set leakage [cell_leakage $inst]
    foreach choice [lsort -integer -index 1 $smaller] {
      $inst swapMaster [lindex $choice 0]
      if {$leakage - [cell_leakage $inst] >= $recover_resize_saving \
          && [cell_slack $inst setup] >= $setup_guard + $recover_resize_allowance \
          && [output_slew $inst] <= $recover_resize_slew && [load_slew $inst] <= $recover_slew_ceiling \
          && [sta::max_slew_violation_count] <= $slew_misses \
          && [sta::max_capacitance_violation_count] <= $cap_misses} {
        if {![dict exists $swapped $name]} { dict set swapped $name $current_name }
        dict set resized $name $current_name
        break
      }
      $inst swapMaster $current
    }
  }
  puts "RECOVER downsizing: [dict size $resized] cells"

  # CHECK
  # Whole paths once more: downsized cells go back first.
  for {set round 0} {$round < 8} {incr round} {
    set paths [failing_paths setup $setup_guard]
    if {[llength $paths] == 0} { break }
    set reverted [revert_on_paths $paths "put back, setup path under the floor after downsizing" swapped resized]
    # A path with no downsized cell left steps back in flavour instead.
    if {$reverted == 0} {
      set steps [relax_paths $paths swapped $setup_guard "stepped back, setup path under the floor after downsizing"]
      if {$steps == 0} {
        set steps [relax_loads $paths swapped $setup_guard "put back, load on a setup path under the floor after downsizing"]
      }
      puts "RECOVER size round $round: [llength $paths] endpoints below the guard band, $steps flavour steps back"
      if {$steps == 0} { break }
      continue
    }
    puts "RECOVER size round $round: [llength $paths] endpoints below the guard band, $reverted cells put back"
  }
  lassign [worst_slacks] setup hold
  set leakage_after [standard_leakage]
  puts [format "RECOVER after: worst setup slack %.1f ps at SS, standard-cell leakage %.1f uW (%.1f%% less)" \
    $setup $leakage_after [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
  if {$setup < $setup_guard} {
    report_checks -path_delay max -group_path_count 2 -fields {cap slew fanout} -digits 1
    error [format "worst setup slack %.1f ps below the guard band of %.1f ps" $setup $setup_guard]
  }

  set list {}
  dict for {name from} $swapped {
    set to [[[$block findInst $name] getMaster] getName]
    if {$to ne $from} { lappend list $name $from $to }
  }
  write_swaps $swap_file $list
  puts "RECOVER [expr {[llength $list] / 3}] cells changed, listed in $swap_file"
  write_refusals [file rootname $out].slvt
  write_db $out
  exit
}

if {$phase eq "route"} {
  # Cells whose footprint changed are legalized with every other cell held
  # in place, and only the nets on their pins are routed again. A change of
  # flavour keeps the footprint and the pins, so its wires stay. Until the
  # new wires exist, the old ones no longer reach the moved pins, so every
  # change is judged again once routed: a changed cell on a path below the
  # guard band or on a net over the slew limit first goes back to its old
  # size, which is routed once more, and then to its old flavour.
  set swaps [read_swaps [file rootname $in_db].swaps]
  set refusals [read_refusals [file rootname $in_db].slvt]
  set original [dict create]
  set resized [dict create]
  foreach {name from to} $swaps {
    dict set original $name $from
    if {[[$db findMaster $from] getWidth] != [[$db findMaster $to] getWidth]} {
      dict set resized $name [with_flavour $from [flavour_of $to]]
    }
  }
  puts "RECOVER [dict size $resized] cells with a new footprint"

  set moved [dict keys $resized]
  set routed_once 0
  for {set round 0} {$round < 8} {incr round} {
    if {[llength $moved] > 0 || !$routed_once} {
      remove_fillers
      global_route -start_incremental
      set locked {}
      set free [dict create]
      foreach name $moved { dict set free $name 1 }
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set touched [dict create]
      foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
          dict set touched [$net getName] $net
        }
      }
      dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      global_route -end_incremental
      fill_rows
      detailed_route -output_drc $report_stem.drc.rpt -verbose 1
      set violations [detailed_route_num_drvs]
      set routed_once 1
      puts "RECOVER round $round: [dict size $touched] nets routed again, $violations violations"
    }
    refresh_routed_timing $report_stem.round$round
    lassign [worst_slacks] setup hold
    set slew_misses [sta::max_slew_violation_count]
    puts [format "RECOVER round %d: worst setup slack %.1f ps, %d slew misses" $round $setup $slew_misses]

    # A path below the guard band with a resized cell on it takes those
    # sizes back and is routed again. On the other paths the changed
    # flavours step back until the path meets the guard band.
    set suspects [dict create]
    set relax {}
    foreach path [failing_paths setup $setup_guard] {
      set sized {}
      foreach point [get_property $path points] {
        set inst [point_cell $point]
        if {$inst ne "NULL" && [dict exists $resized [$inst getName]]} { lappend sized [$inst getName] }
      }
      # A resized cell beside the path, on a net that the path drives, was
      # moved by legalization and its net routed again, so the path can lose
      # slack with no changed cell of its own.
      if {[llength $sized] == 0} {
        foreach point [get_property $path points] {
          set inst [point_cell $point]
          if {$inst eq "NULL"} { continue }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} { continue }
            foreach load [$net getITerms] {
              set name [[$load getInst] getName]
              if {[dict exists $resized $name] && $name ni $sized} { lappend sized $name }
            }
          }
        }
      }
      if {[llength $sized] > 0} {
        foreach name $sized {
          dict set suspects $name [list "put back after routing, setup path under the floor" [path_detail $path]]
        }
      } else {
        lappend relax $path
      }
    }
    foreach name [slew_cells] {
      dict set suspects $name [list "put back after routing, slew limit missed" "on a net of the cell"]
    }
    set ceiling [slew_ceiling_cells $original]
    puts "RECOVER round $round: [llength $ceiling] changed cells drive a slew above [format %.0f $recover_slew_ceiling] ps"
    foreach name $ceiling {
      set slew [load_slew [$block findInst $name]]
      dict set suspects $name [list "put back after routing, slew ceiling" [format "%.0f ps on its nets" $slew]]
    }
    set moved {}
    set reverted 0
    foreach name [dict keys $suspects] {
      if {[dict exists $resized $name]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $resized $name]]
        dict unset resized $name
        lappend moved $name
      } elseif {[dict exists $original $name]} {
        put_back [$block findInst $name] [dict get $original $name] {*}[dict get $suspects $name]
        dict unset original $name
        incr reverted
      }
    }
    # Flavours step back only on wires that are all routed.
    if {[llength $moved] == 0 && [llength $relax] > 0} {
      set kept_footprint [dict create]
      dict for {name from} $original {
        if {![dict exists $resized $name]} { dict set kept_footprint $name $from }
      }
      incr reverted [relax_paths $relax kept_footprint $setup_guard "stepped back after routing, setup path under the floor"]
      dict for {name from} $original {
        if {![dict exists $resized $name] && ![dict exists $kept_footprint $name]} { dict unset original $name }
      }
    }
    puts "RECOVER round $round: [llength $moved] cells back to their old size, $reverted flavour steps back"

    # A slew miss that no changed cell explains, on a wire that stood at
    # the limit before the recovery, gets the next stronger driver of its
    # family and flavour, legalized and routed like a resized cell.
    if {[llength $moved] == 0 && $reverted == 0 && [sta::max_slew_violation_count] > 0} {
      sta::make_equiv_cells [get_libs *]
      foreach name [slew_drivers] {
        set stronger [stronger_master [$block findInst $name]]
        if {$stronger eq "NULL"} { continue }
        [$block findInst $name] swapMaster $stronger
        lappend moved $name
      }
      puts "RECOVER round $round: [llength $moved] drivers of slew misses made stronger"
    }
    if {[llength $moved] == 0 && $reverted == 0} { break }
  }

  puts "RECOVER routed: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  set failures {}
  if {$violations > 0} { lappend failures "$violations routing violations (see $report_stem.drc.rpt)" }
  if {[llength $moved] > 0 || $reverted > 0} { lappend failures "cells still changed after the last round" }
  if {[catch {check_placement -verbose -report_file_name $report_stem.placement.rpt} message]} {
    lappend failures "check_placement: $message"
  }
  if {$setup < $setup_guard} { lappend failures [format "setup slack %.1f ps below the guard band" $setup] }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    lappend failures "slew or capacitance limits missed"
  }
  if {[llength $failures] > 0} {
    write_db $report_stem.failed.odb
    foreach failure $failures { puts "RECOVER FAIL $failure" }
    error "recovery routing checks failed ([llength $failures])"
  }
  set kept {}
  foreach {name from to} $swaps {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $from} { lappend kept $name $from $now }
  }
  write_swaps $swap_file $kept
  write_refusals [file rootname $out].slvt
  write_db $out
  exit
}

# CHECK
# The result at SS once more, in a session of its own whose constraints
# pick their reference register on the final wires, as the path report and
# sign-off do. A session that changed wires after its constraints were read
# can read a reference picked on the old ones.
if {$phase eq "check_hold"} {
  lassign [worst_slacks] setup hold
  puts [format "RECOVER check: worst hold slack %.1f ps at FF" $hold]
  set check_floor [expr {$hold_guard - 0.5}]
  if {$hold < $check_floor} {
    error [format "hold slack %.1f ps against a floor of %.1f ps" $hold $check_floor]
  }
  exit
}
if {$phase eq "check"} {
  # SLVT REPORT
  # Every SLVT cell of the result, one a line, with its reason: the hold
  # phase's record, or the lists of the cells that the repair sessions after
  # it added or changed, read back from the last one. A cell without a
  # reason fails the stage.
  set repaired [dict create]
  set stage [file rootname $in_db]
  while {![file exists $stage.slvt]} {
    if {![file exists $stage.changes]} { error "neither $stage.slvt nor $stage.changes exists" }
    set handle [open $stage.changes]
    set repair_input ""
    set session [file tail $stage]
    foreach line [split [read $handle] \n] {
      lassign [split [regsub -all { +} [string trim $line] " "] " "] kind name from to
      if {$kind eq "input"} { set repair_input $name }
      if {[dict exists $repaired $name]} { continue }
      if {$kind eq "added"} { dict set repaired $name [list "added by the timing repair" "in $session"] }
      if {$kind eq "changed" && ![is_slvt $from]} {
        dict set repaired $name [list "changed to SLVT by the timing repair" "from $from in $session"]
      }
    }
    close $handle
    if {$repair_input eq ""} { error "$stage.changes names no input database" }
    set stage [file rootname $repair_input]
  }
  set recorded [read_refusals $stage.slvt]

  set counts [dict create]
  set rows {}
  set logic 0
  set unaccounted 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_slvt $master]} { continue }
    set name [$inst getName]
    if {[regexp {^(DECAP|FILLER)} $master]} {
      set entry [list "fill cell" ""]
    } elseif {[dict exists $recorded $name]} {
      set entry [dict get $recorded $name]
    } elseif {[dict exists $repaired $name]} {
      set entry [dict get $repaired $name]
    } else {
      set entry [list "UNACCOUNTED" ""]
      incr unaccounted
    }
    if {[lindex $entry 0] ne "fill cell"} { incr logic }
    dict incr counts [lindex $entry 0]
    lappend rows [list $name $master {*}$entry]
  }
  set report [file rootname $in_db].slvt.rpt
  set handle [open $report w]
  puts $handle "SLVT cells of [file tail $in_db]: $logic with a function and [expr {[llength $rows] - $logic}] fill cells"
  puts $handle ""
  puts $handle [format "%-56s %6s" reason cells]
  foreach {reason count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $handle [format "%-56s %6d" $reason $count]
  }
  puts $handle [format "%-56s %6d" all [llength $rows]]
  puts $handle ""
  puts $handle [format "%-64s %-24s %s" cell master reason]
  foreach row [lsort -index 2 [lsort -index 0 $rows]] {
    lassign $row name master reason detail
    puts $handle [format "%-64s %-24s %s" $name $master [expr {$detail eq "" ? $reason : "$reason, $detail"}]]
  }
  close $handle
  puts "RECOVER SLVT: $logic cells with a function and [expr {[llength $rows] - $logic}] fill cells, reasons in $report"

  lassign [worst_slacks] setup hold
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "RECOVER check: worst setup slack %.1f ps at SS, %d slew and %d capacitance misses" $setup $slews $caps]
  # A fresh session reads up to a few tenths of a picosecond apart from the
  # route session, which judged against the floor.
  set check_floor [expr {$setup_guard - 0.5}]
  set failures {}
  if {$setup < $check_floor || $slews > 0 || $caps > 0} {
    lappend failures [format "setup slack %.1f ps against a floor of %.1f ps, %d slew and %d capacitance misses" \
      $setup $check_floor $slews $caps]
  }
  if {$unaccounted > 0} {
    lappend failures "$unaccounted SLVT cells without a reason (UNACCOUNTED in $report)"
  }
  if {[llength $failures] > 0} {
    foreach failure $failures { puts "RECOVER FAIL $failure" }
    error [join $failures "; "]
  }
  exit
}

# HOLD
# A slower cell only adds hold slack on its own paths, but a smaller one
# lightens its driver, which then reaches its other loads sooner. Swapped
# cells on a path below the hold guard band go back to the cells they had;
# a change of flavour needs no new wires.
set swaps [read_swaps [file rootname $in_db].swaps]
set refusals [read_refusals [file rootname $in_db].slvt]
set swapped [dict create]
foreach {name from to} $swaps {
  if {[[$db findMaster $from] getWidth] == [[$db findMaster $to] getWidth]} {
    dict set swapped $name $from
  }
}
for {set round 0} {$round < 5} {incr round} {
  set paths [failing_paths hold $hold_guard]
  if {[llength $paths] == 0} { break }
  set reverted [revert_on_paths $paths "put back, hold path under the floor at FF" swapped]
  puts "RECOVER round $round: [llength $paths] endpoints below the hold guard band, $reverted cells put back"
}
lassign [worst_slacks] setup hold
puts [format "RECOVER worst hold slack %.1f ps at FF" $hold]
# A path with no swapped cell on it can still lose hold: a smaller or
# swapped load speeds up its driver's other branches, and the clock
# reference of the port budgets moves with the registers' loads. The timing
# ECO that follows repairs what is left below the floor.
if {$hold < $hold_guard} {
  puts [format "RECOVER hold below the floor of %.1f ps, left to the repair" $hold_guard]
}
set kept {}
foreach {name from to} $swaps {
  if {[[[$block findInst $name] getMaster] getName] eq $to} { lappend kept $name $from $to }
}
write_swaps $swap_file $kept
puts "RECOVER [expr {[llength $kept] / 3}] changed cells kept"
write_refusals [file rootname $out].slvt
write_stage $out
