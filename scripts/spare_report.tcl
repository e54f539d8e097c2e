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
  set block [ord::get_db_block]
  set scene [lindex [sta::scenes] 0]

  # SPARES BY UNIT AND TYPE
  # A spare is in use once its output drives a net. Its cluster name gives
  # the unit, as spare_UNIT_INDEX_CELL.
  set units {}
  set masters {}
  foreach table {count in_use clusters power used_total} { set $table [dict create] }
  set total 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([0-9]+)_(tie[0-9]+|[a-z0-9]+_[0-9]+)$} $name -> unit cluster]} {
      if {[string match spare_* $name]} { error "spare $name does not follow the naming" }
      continue
    }
    set master [[$inst getMaster] getName]
    regsub {_ASAP7.*} $master {} cell
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* $cell]} { set used 1 }
    }
    set leakage [expr {[lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2] * 1e9}]
    foreach key [list "unit $unit" "cell $cell"] {
      dict incr count $key
      dict incr in_use $key $used
      dict set clusters $key [lsort -unique [concat [expr {[dict exists $clusters $key] ? [dict get $clusters $key] : {}}] $cluster]]
      dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + $leakage}]
    }
    if {"unit $unit" ni $units} { lappend units "unit $unit" }
    if {"cell $cell" ni $masters} { lappend masters "cell $cell" }
    incr total
    dict incr used_total $used 1
  }
  if {$total == 0} { error "no spare cells in $in_db" }

  set leakage_total 0.0
  foreach key [concat $units [lsort $masters]] {
    set where [expr {[lindex $key 0] eq "unit" ? [format "%2d clusters" [llength [dict get $clusters $key]]] : ""}]
    puts [format "SPARES %s %-4s %-12s %5d cells %4d in use %9.1f nW %s" $tag [lindex $key 0] \
      [lindex $key 1] [dict get $count $key] [dict get $in_use $key] [dict get $power $key] $where]
    if {[lindex $key 0] eq "unit"} { set leakage_total [expr {$leakage_total + [dict get $power $key]}] }
  }
  set in_use_total [expr {[dict exists $used_total 1] ? [dict get $used_total 1] : 0}]
  puts [format "SPARES %s %d cells, %d in use, %d free, leakage %.2f uW" $tag $total $in_use_total \
    [expr {$total - $in_use_total}] [expr {$leakage_total / 1000.0}]]
} message]} {
  puts "SPARES FAIL $message"
  exit 1
}
exit 0
