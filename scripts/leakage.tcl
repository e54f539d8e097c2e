source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

if {[catch {
  set in_db [env_value IN_DB]
  set corner [env_value CORNER]
  set tag [string toupper $corner]
  if {![file readable $in_db]} { error "cannot read $in_db" }

  read_kit_lef
  read_corner_liberty [list $corner $tag]
  read_db $in_db
  set scene [lindex [sta::scenes] 0]

  # LEAKAGE BY KIND
  # Leakage needs no activity, so no constraints or parasitics are read.
  set kinds {LVT RVT SLVT fill macro}
  foreach kind $kinds {
    dict set count $kind 0
    dict set leakage $kind 0.0
  }
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match fakeram* $master]} {
      set kind macro
    } elseif {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
      set kind fill
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
      set kind [dict get {L LVT R RVT SL SLVT} $suffix]
    } else {
      error "no threshold flavour for $master"
    }
    dict incr count $kind
    dict set leakage $kind [expr {[dict get $leakage $kind] + [lindex [sta::instance_power $inst $scene] 2]}]
  }

  set cells 0.0
  foreach kind {LVT RVT SLVT fill} {
    set cells [expr {$cells + [dict get $leakage $kind]}]
  }
  set total [expr {$cells + [dict get $leakage macro]}]
  if {$total <= 0.0} { error "no leakage at $tag" }
  foreach kind $kinds {
    puts [format "LEAKAGE %s %-5s %6d instances %9.2f uW %5.1f%%" $tag $kind [dict get $count $kind] \
      [expr {[dict get $leakage $kind] * 1e6}] [expr {100.0 * [dict get $leakage $kind] / $total}]]
  }
  puts [format "LEAKAGE %s standard cells %.2f uW, macros %.2f uW, total %.2f uW" $tag [expr {$cells * 1e6}] \
    [expr {[dict get $leakage macro] * 1e6}] [expr {$total * 1e6}]]
  report_power -scene $scene -digits 3
} message]} {
  puts "LEAKAGE FAIL $message"
  exit 1
}
exit 0
