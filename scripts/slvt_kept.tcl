source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# The SLVT cells a routed layout keeps, at SS: those of the clock network
# (buffers, inverters and gates from the clock ports down to the registers)
# and the logic cells, counted by the setup slack of the worst path through
# them and by the unit of that path's endpoint.
if {[catch {
  set in_db [env_value IN_DB]
  set spef [env_value SPEF]
  set sdc_func [env_value SDC_FUNC]
  set sdc_shift [env_value SDC_SHIFT]
  foreach path [list $in_db $spef $sdc_func $sdc_shift] {
    if {![file readable $path]} { error "cannot read $path" }
  }

  read_kit_lef
  read_corner_liberty {ss SS}
  read_db $in_db
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
  add_mode_scenes shift
  read_spef $spef
  set block [ord::get_db_block]
  set scene [lindex [sta::scenes] 0]

  set clock_cells [dict create]
  set front [lmap port {clk ctrl_clk} {$block findNet $port}]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} { continue }
        if {[dict exists $clock_cells [$inst getName]]} { continue }
        dict set clock_cells [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  if {[dict size $clock_cells] == 0} { error "no clock network found" }

  set clock_count 0
  set clock_leakage 0.0
  set logic_count 0
  set logic_leakage 0.0
  set bands [dict create]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} { continue }
    set leakage [expr {[lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2] * 1e6}]
    if {[dict exists $clock_cells [$inst getName]]} {
      incr clock_count
      set clock_leakage [expr {$clock_leakage + $leakage}]
      continue
    }
    incr logic_count
    set logic_leakage [expr {$logic_leakage + $leakage}]
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set path [lindex [find_timing_paths -through [sta::db_to_sta_pin $iterm] -path_delay max] 0]
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      dict incr bands "no path"
      continue
    }
    set slack [get_property $worst slack]
    dict incr bands [expr {$slack < 15 ? "under 15 ps" : $slack < 20 ? "15 to 20 ps" : $slack < 30 ? "20 to 30 ps" : "30 ps or more"}]
    set end [get_full_name [get_property $worst endpoint]]
    if {[string match {g_group\[*} $end]} {
      set unit MAC_groups
    } elseif {![regexp {^(u_[a-z_]+)\.} $end -> unit]} {
      set unit $end
    }
    dict incr units $unit
  }
  puts [format "SLVT clock network %d cells, %.1f uW at SS" $clock_count $clock_leakage]
  puts [format "SLVT logic %d cells, %.1f uW at SS" $logic_count $logic_leakage]
  dict for {band count} $bands { puts "SLVT logic on paths with $band of setup: $count" }
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts "SLVT logic with its worst endpoint in $unit: $count"
  }
} message]} {
  puts "SLVT FAIL $message"
  exit 1
}
exit 0
