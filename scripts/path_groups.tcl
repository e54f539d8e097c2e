source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set near_limit 30.0                        ;# ps, slack below this counts as near
set failures {}

proc fail {message} {
  global failures
  puts "PATHS FAIL $message"
  lappend failures $message
}

# Pins of the macros and of all other cells, apart.
proc split_by_macro {pins macro_names} {
  set on_macro {}
  set other {}
  foreach pin $pins {
    if {[dict exists $macro_names [get_full_name [get_property $pin instance]]]} {
      lappend on_macro $pin
    } else {
      lappend other $pin
    }
  }
  return [list $on_macro $other]
}

# Worst path end of every endpoint in the group, keyed by endpoint name.
proc group_ends {from to delay} {
  set options {}
  if {$from ne ""} { lappend options -from $from }
  if {$to ne ""} { lappend options -to $to }
  set worst [dict create]
  foreach end [find_timing_paths {*}$options -path_delay $delay \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [get_property [dict get $worst $name] slack]} {
      dict set worst $name $end
    }
  }
  return $worst
}

# Any error on the way counts as a failed check, never as a pass.
if {[catch {
  set in_db [env_value IN_DB]
  set sdc [env_value SDC]
  set corner [env_value CORNER]
  set mode [env_value MODE]
  set report [env_value REPORT]
  set rows [env_value ROWS]
  set endpoints [env_value ENDS]
  set spef [env_value SPEF_STEM].$corner.spef
  foreach path [list $in_db $sdc $spef] {
    if {![file readable $path]} { error "cannot read $path" }
  }
  set check [dict get {ss setup tt setup ff hold} $corner]
  set delay [dict get {setup max hold min} $check]
  set tag [string toupper $corner]

  read_kit_lef
  read_corner_liberty [list $corner $tag]
  read_db $in_db
  set block [ord::get_db_block]

  # The SDC takes the register nearest the mean clock arrival as the port
  # budgets' reference, and that pick moves with the parasitics. Read the
  # SPEF ahead of the SDC, as sign-off does, and again after its port loads.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  puts "PATHS $mode $tag $check, parasitics from $spef"

  # GROUPS
  # Names are taken from the timer on both sides, since the database escapes
  # the brackets of g_bank[1] and the timer does not.
  set macro_names [dict create]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    dict set macro_names [get_full_name $inst] 1
  }
  set layout_macros 0
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { incr layout_macros }
  }
  if {[dict size $macro_names] == 0 || [dict size $macro_names] != $layout_macros} {
    error "[dict size $macro_names] fakeram* macros in the timer, $layout_macros in the layout"
  }
  lassign [split_by_macro [all_registers -clock_pins] $macro_names] macro_clocks register_clocks
  lassign [split_by_macro [all_registers -data_pins] $macro_names] macro_data register_data
  puts "PATHS [dict size $macro_names] macros with [llength $macro_clocks] clock and [llength $macro_data] input pins,\
    [llength $register_clocks] register clock and [llength $register_data] register data pins"
  if {[llength $macro_clocks] != [dict size $macro_names]} {
    error "[llength $macro_clocks] macro clock pins for [dict size $macro_names] macros"
  }

  set groups [list \
    reg2reg  $register_clocks $register_data \
    in2reg   [all_inputs -no_clocks] $register_data \
    reg2out  $register_clocks [all_outputs] \
    sram_out $macro_clocks {} \
    sram_in  {} $macro_data \
    in2out   [all_inputs -no_clocks] [all_outputs] \
    all      {} {} \
    west_in   [get_ports west_*] $register_data \
    south_in  [get_ports south_ready] $register_data \
    reg_in    [get_ports {reg_req reg_we reg_addr* reg_wdata*}] $register_data \
    east_out  $register_clocks [get_ports east_*] \
    south_out $register_clocks [get_ports {south_valid south_last south_data*}] \
    reg_out   $register_clocks [get_ports {reg_ack reg_irq reg_rdata*}]]
  # Not every mode has a path straight from an input to an output.
  set may_be_empty {in2out}

  # PORT GROUPS
  # The interfaces' own worst paths, for the integration notes. Their
  # endpoints repeat those of in2reg and reg2out, so they stay out of the
  # endpoint listing that compares layouts.
  set port_groups {west_in south_in reg_in east_out south_out reg_out}

  set file [open $report w]
  puts $file "Worst $check paths of each group, mode $mode, corner $tag"
  close $file
  set table [open $rows w]
  set listing [open $endpoints w]

  foreach {group from to} $groups {
    if {$group ne "all" && ([llength $from] + [llength $to]) == 0} {
      fail "$group has no start or end pins"
      continue
    }
    set ends [group_ends $from $to $delay]
    set count [dict size $ends]
    if {$count == 0 && $group in $may_be_empty} {
      set file [open $report a]
      puts $file "\nGROUP $group: no path"
      close $file
      set line [format "%-6s %-6s %-6s %-10s %10s %8d %9d  %s" $mode $tag $check $group none 0 0 "no such path"]
      puts $table $line
      puts "PATHS $line"
      continue
    }
    if {$count == 0} {
      fail "$group has no timed endpoint at $tag"
      continue
    }
    set near 0
    set worst ""
    dict for {name end} $ends {
      set slack [get_property $end slack]
      if {$group ni $port_groups} {
        puts $listing [format "%s %.3f %s" $group $slack [string map {\\ {}} $name]]
      }
      if {$slack < $near_limit} { incr near }
      if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $end }
    }
    set slack [get_property $worst slack]
    set start [get_property $worst startpoint]
    set finish [get_property $worst endpoint]

    set size [file size $report]
    set file [open $report a]
    puts $file "\nGROUP $group: $count endpoints, $near below +$near_limit ps, worst [format %+.1f $slack] ps"
    close $file
    report_checks -from $start -to $finish -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $report
    set text [read [set file [open $report]]]
    close $file
    if {[string first "slack" [string range $text $size end]] < 0} {
      fail "no path report for $group"
    }

    set line [format "%-6s %-6s %-6s %-10s %+10.1f %8d %9d  %s" \
      $mode $tag $check $group $slack $near $count [get_full_name $finish]]
    puts $table $line
    puts "PATHS $line"
  }
  close $table
  close $listing
} message]} {
  fail "report could not run: $message"
}

if {[llength $failures] > 0} {
  puts "PATHS FAIL ([llength $failures])"
  exit 1
}
puts "PATHS PASS every group has a worst path at $mode $corner"
exit 0
