source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# Power of one corner from the loads and activity of a sign-off power run,
# which itself judges the slow corner alone, on the flow's database and SPEF
# of the same layout.
if {[catch {
  set run [env_value POWER_RUN]
  set db [env_value DB]
  set corner [env_value CORNER]
  set spef [env_value SPEF]
  set out [env_value OUT]
  foreach file [list $db $run/power/ports.sdc $run/activity/activity.tcl $spef] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  read_kit_lef
  read_corner_liberty [list $corner [string toupper $corner]]
  read_db $db
  set scene [lindex [sta::scenes] 0]
  read_spef $spef
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $run/power/ports.sdc

  # ACTIVITY
  # Only the values of the annotation are read, in transitions per second
  # and share of time high, since its last lines call commands of another
  # timer. The session's time unit is the nanosecond.
  namespace eval ::so {}
  set handle [open $run/activity/activity.tcl]
  set values 0
  while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
      incr values
    }
  }
  close $handle
  set annotated 0
  foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {![info exists ::so::activity($name)]} { continue }
      lassign $::so::activity($name) density duty
      set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  if {$annotated != $values} { error "$annotated of $values activity values found a pin or port" }

  set table [open $out w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set count 0
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
    incr count
  }
  close $table
  puts "POWER $count instances at [string toupper $corner] written to $out"
} message]} {
  puts "POWER FAIL $message"
  exit 1
}
exit 0
