source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set_thread_count [env_value THREADS]
read_kit_lef

# Violations of a router report. With held set, those between the held wires
# and blockages alone are left out unless they touch a changed net.
proc count_violations {report held changed} {
  set names [dict create]
  foreach name $changed { dict set names "net:$name" 1 }
  set handle [open $report]
  set total 0
  set counted 0
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} { incr total }
    if {![string match "srcs:*" $line]} { continue }
    set touching 0
    set blockage 0
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[dict exists $names $word]} { set touching 1 }
      if {[string match obstruction:* $word]} { set blockage 1 }
    }
    if {!$held || $touching || !$blockage} { incr counted }
  }
  close $handle
  return [list $counted $total]
}

# FINAL CHECK
# With CHECK_DEF the script only checks a spliced DEF, where every net is
# regular again and the blockages of the held session are gone.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set check_def $::env(CHECK_DEF)
  read_def $check_def
  set report [file rootname $check_def].drc.rpt
  file delete -force $report
  drt::check_drc -output_file $report
  if {![file exists $report]} { error "the checker wrote no report for $check_def" }
  lassign [count_violations $report 0 {}] violations total
  if {$violations > 0} { error "$violations violations in $check_def (see $report)" }
  puts "METAL $check_def has no violations"
  if {[info exists ::env(OUT_DB)] && $::env(OUT_DB) ne ""} { write_db $::env(OUT_DB) }
  exit
}

set held_def [env_value HELD_DEF]
set out_def [env_value OUT_DEF]
set changed_file [env_value CHANGED_NETS]
set route_layers M2-M4
if {[info exists ::env(ROUTE_LAYERS)] && $::env(ROUTE_LAYERS) ne ""} { set route_layers $::env(ROUTE_LAYERS) }
set report_stem [file rootname $out_def]

read_def $held_def
set block [ord::get_db_block]

# CHANGED NETS
# Every other net must be special by now, or the router would take it up too.
set handle [open $changed_file]
set changed {}
foreach line [split [read $handle] "\n"] {
  set name [lindex [regexp -inline {\S+} $line] 0]
  if {$name ne "" && ![string match #* $name]} { lappend changed $name }
}
close $handle
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in $held_def" }
  if {[$net isSpecial]} { error "changed net $name is special in $held_def" }
  if {[$net getWire] ne "NULL"} { error "changed net $name still has wiring in $held_def" }
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr regular }
}
if {$regular != [llength $changed]} {
  error "$regular regular nets in $held_def, but [llength $changed] changed nets"
}
puts "METAL routing [llength $changed] changed nets on $route_layers"

# ROUTE
lassign [split $route_layers -] bottom_layer top_layer
set_routing_layers -signal $route_layers -clock $route_layers
global_route -allow_congestion -congestion_report_file $report_stem.congestion.rpt
detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
write_def $out_def

# The final count also holds violations between the held wires and the
# spacing blockages laid over them, which exist only in this session, so they
# are left out here. The spliced DEF is checked in full.
lassign [count_violations $report_stem.drc.rpt 1 $changed] violations total
puts "METAL $violations violations counted, [expr {$total - $violations}] between held wires and blockages left out"
if {$violations > 0} {
  error "$violations routing violations on $route_layers (see $report_stem.drc.rpt)"
}
puts "METAL routed, written $out_def"
