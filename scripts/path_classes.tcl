source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# CLASSES
# Name, start cells, end cells, as regular expressions on the timer's flat
# names. An empty pattern leaves that side free; "port" takes the ports
# matched by the other word.
set classes {
  sram_read        {u_weight_mem\.g_bank.*u_macro}          {u_weight_mem\..*row_q.*}
  act_aux_read     {u_(act|aux)_mem\..*u_macro}             {}
  slice_weight     {u_weight_mem\..*row_q.*}                {.*u_lane\.weight_q.*}
  broadcast        {u_sequencer\..*}                        {.*(group_act|u_lane\.act_q).*}
  lane_multiply    {.*u_lane\.(weight_q|act_q).*}           {.*u_lane\.product_q.*}
  accumulate       {.*u_lane\.product_q.*}                  {g_group.*}
  conditioning     {u_cond_array\..*}                       {u_cond_array\..*}
  gate             {u_gate_unit\..*}                        {u_gate_unit\..*}
  mask             {u_mask_applier\..*}                     {u_mask_applier\..*}
  sequencer        {u_sequencer\..*}                        {u_sequencer\..*}
  embed            {u_embed\..*}                            {u_embed\..*}
  sram_inputs      {}                                       {.*u_macro}
  clock_gates      {}                                       {.*u_cell.*}
  pass_through     {}                                       {u_stream_out\..*}
  west_in          {port:west_.*}                           {}
  east_out         {}                                       {port:east_.*}
  south_in         {port:south_ready}                       {}
  south_out        {}                                       {port:south_.*}
}

proc class_objects {pattern} {
  if {$pattern eq ""} { return {} }
  if {[string match port:* $pattern]} {
    return [get_ports -regexp [string range $pattern 5 end]]
  }
  return [get_cells -regexp $pattern]
}

# Levels of logic, the largest fanout and the share of wire delay on a path.
proc path_shape {path} {
  set levels 0
  set fanout 0
  set wire 0.0
  set total 0.0
  set last_arrival ""
  foreach pin [get_property $path points] {
    set arrival [get_property $pin arrival]
    if {$last_arrival ne ""} {
      set step [expr {$arrival - $last_arrival}]
      set total [expr {$total + $step}]
      if {[get_property [get_property $pin pin] direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        incr levels
      }
    }
    set last_arrival $arrival
  }
  return [list $levels [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]]
}

if {[catch {
  set in_db [env_value IN_DB]
  set sdc [env_value SDC_FUNC]
  set report [env_value REPORT]
  set spef_stem [expr {[info exists ::env(SPEF_STEM)] ? $::env(SPEF_STEM) : ""}]

  read_kit_lef
  read_corner_liberty {ss SS}
  read_db $in_db
  set ::clock_tree_built [expr {[llength [get_cells -quiet -regexp {.*clkbuf.*|.*u_cell_copy.*}]] > 0}]
  if {$spef_stem ne ""} {
    read_spef $spef_stem.ss.spef
    set source "parasitics from $spef_stem.ss.spef"
  } else {
    set_estimate_rc
    estimate_parasitics -placement
    set source "wires estimated from placement"
  }
  read_sdc $sdc
  if {$spef_stem ne ""} { read_spef $spef_stem.ss.spef }
  puts "CLASSES setup at SS, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, $source"

  file delete -force $report
  foreach {name from to} $classes {
    set options {}
    set starts [class_objects $from]
    set ends [class_objects $to]
    if {$from ne "" && ![llength $starts]} { error "class $name: no start matches $from" }
    if {$to ne "" && ![llength $ends]} { error "class $name: no end matches $to" }
    if {[llength $starts]} { lappend options -from $starts }
    if {[llength $ends]} { lappend options -to $ends }
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts [format "CLASS %-14s no constrained path" $name]
      continue
    }
    set path [lindex $paths 0]
    lassign [path_shape $path] levels wire_share
    puts [format "CLASS %-14s %8.1f ps  %2d levels  wire %4.1f %%  %s -> %s" $name \
      [get_property $path slack] $levels $wire_share \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    sta::redirect_file_append_begin $report
    puts "CLASS $name"
    report_checks {*}$options -path_delay max -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
  }
} message]} {
  puts "CLASSES FAIL $message"
  exit 1
}
