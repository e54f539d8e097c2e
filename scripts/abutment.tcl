source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] view_timing.tcl]

set failures {}

proc fail {message} {
  global failures
  puts "ABUTMENT FAIL $message"
  lappend failures $message
}

# Any error on the way counts as a failed check, never as a pass.
if {[catch {
  set view_lef [env_value VIEW_LEF]
  set view_stem [env_value VIEW_STEM]
  set sdc_func [env_value SDC_FUNC]
  set out_dir [env_value OUT_DIR]
  set scenes {ss SS ff FF}
  foreach path [list $view_lef $sdc_func {*}[lmap scene [dict keys $scenes] {string cat $view_stem _ $scene .lib}]] {
    if {![file readable $path]} { error "cannot read $path" }
  }
  file mkdir $out_dir

  # ABSTRACT AND VIEWS
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $view_lef
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL" || $master eq ""} { error "$view_lef has no macro $design_top" }
  define_corners {*}[dict keys $scenes]
  foreach scene [dict keys $scenes] {
    read_liberty -corner $scene ${view_stem}_$scene.lib
  }

  # TOP
  # Two blocks in a row, the east stream of the west block feeding the west
  # stream of the east block, with one clock of each kind for both.
  set east_pins {}
  set joins_west [dict create]
  set joins_east [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[string match east_* $name]} { lappend east_pins $name }
  }
  set east_pins [lsort -dictionary $east_pins]
  if {[llength $east_pins] == 0} { error "$design_top has no east pins in $view_lef" }
  set library [get_name [get_property [lindex [get_lib_cells */$design_top] 0] library]]
  set ports [view_ports $library $design_top]
  dict for {port shape} $ports {
    if {[string match east_* $port]} {
      set hop hop_[string range $port 5 end]
      dict set joins_west $port $hop
      dict set joins_east west_[string range $port 5 end] $hop
    }
  }
  dict for {port hop} $joins_east {
    if {![dict exists $ports $port]} { error "$design_top has $hop out of the east edge but no $port" }
  }
  set netlist [file join $out_dir abutment_top.v]
  write_view_top $netlist abutment_top $design_top $ports \
    [list [list u_west west_block_ $joins_west] [list u_east east_block_ $joins_east]] {clk ctrl_clk}
  read_verilog $netlist
  link_design abutment_top

  # PLACEMENT
  set block [ord::get_db_block]
  set width [$master getWidth]
  set west_block [$block findInst u_west]
  set east_block [$block findInst u_east]
  foreach {inst x} [list $west_block 0 $east_block $width] {
    $inst setOrient R0
    $inst setLocation $x 0
    $inst setPlacementStatus FIRM
  }
  puts [format "ABUTMENT u_west at 0, u_east at %.3f um, both R0" [microns $width]]

  # PIN GEOMETRY
  # Every east pin of the west block must lie on exactly the layer and y
  # span of its west partner on the east block and meet it at the shared edge.
  set edge_x [[$west_block getBBox] xMax]
  if {$edge_x != [[$east_block getBBox] xMin]} { fail "the blocks do not meet at one edge" }
  set geometry_rows {}
  foreach east_pin $east_pins {
    set west_pin west_[string range $east_pin 5 end]
    set shapes {}
    foreach {inst pin} [list $west_block $east_pin $east_block $west_pin] {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || $mterm eq ""} {
        lappend shapes {}
        continue
      }
      lassign [$inst getLocation] x y
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
      lappend shapes $boxes
    }
    lassign $shapes east_boxes west_boxes
    set status ok
    if {[llength $west_boxes] == 0} {
      set status "no $west_pin"
    } elseif {[llength $east_boxes] != 1 || [llength $west_boxes] != 1} {
      set status "[llength $east_boxes] and [llength $west_boxes] shapes"
    } else {
      lassign [lindex $east_boxes 0] east_layer east_x0 east_y0 east_x1 east_y1
      lassign [lindex $west_boxes 0] west_layer west_x0 west_y0 west_x1 west_y1
      if {$east_layer ne $west_layer} {
        set status "layers $east_layer and $west_layer"
      } elseif {$east_y0 != $west_y0 || $east_y1 != $west_y1} {
        set status [format "y spans differ by %.3f um" [microns [expr {$west_y0 - $east_y0}]]]
      } elseif {$east_x1 != $edge_x || $west_x0 != $edge_x} {
        set status "not at the shared edge"
      }
    }
    if {$status ne "ok"} { fail "$east_pin to $west_pin: $status" }
    set span [expr {[llength $east_boxes] ? [lindex $east_boxes 0] : {- 0 0 0 0}}]
    lappend geometry_rows [list $east_pin $west_pin [lindex $span 0] \
      [format %.3f [microns [lindex $span 2]]] [format %.3f [microns [lindex $span 4]]] $status]
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[string match west_* $name] && "east_[string range $name 5 end]" ni $east_pins} {
      fail "$name has no east partner"
    }
  }
  puts ""
  puts [format "%-15s %-15s %-5s %9s %9s  %s" "east pin" "west pin" layer "y low um" "y high um" result]
  foreach row $geometry_rows {
    puts [format "%-15s %-15s %-5s %9s %9s  %s" {*}$row]
  }
  puts ""

  # CLOCKS
  # Period, uncertainty and derates as the block's own constraints give
  # them. The top clock has no tree, so it is propagated over the bare net:
  # both clk pins see the edge at once, and the views' arcs carry each
  # block's latency. The views store delays without derates, so the derates
  # set here give the block's late and early clock-to-output.
  set handle [open $sdc_func]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  # The compute period is the one variable that these lines may use.
  if {![regexp -line {^\s*set clk_period ([0-9.]+)\s*$} $text -> clk_period]} {
    error "no compute period in $sdc_func"
  }
  if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
  }
  set taken {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_timing_derate)\s} $line -> command]
        && ![regexp {\$(?!clk_period\M)} $line]} {
      puts "ABUTMENT from $sdc_func: [subst -nocommands -nobackslashes [string trim $line]]"
      eval $line
      lappend taken $command
    }
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate} {
    if {$command ni $taken} { error "no $command in $sdc_func" }
  }
  set_propagated_clock [all_clocks]

  # HOP TIMING
  set hop_pins [get_pins [lmap pin $east_pins {string cat u_east/west_ [string range $pin 5 end]}]]
  set timing_rows {}
  foreach {scene check} {ss max ss min ff max ff min} {
    set paths [find_timing_paths -to $hop_pins -path_delay $check -scene $scene \
      -group_path_count [llength $east_pins] -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    if {[llength $paths] != [llength $east_pins]} {
      fail "[llength $paths] of [llength $east_pins] hop bits timed for $name at $scene"
    }
    if {$worst eq ""} continue
    lassign $worst slack pin
    if {$slack < 0} { fail [format "hop %s slack %.2f ps at %s, %s" $name $slack $scene $pin] }
    lappend timing_rows [list $scene $name [llength $paths] [format %.2f $slack] $pin]
  }
  puts ""
  puts [format "%-6s %-6s %5s %10s  %s" corner check bits "slack ps" "worst at"]
  foreach row $timing_rows {
    puts [format "%-6s %-6s %5s %10s  %s" {*}$row]
  }
  puts ""
} message]} {
  fail "check could not run: $message"
}

if {[llength $failures] > 0} {
  puts "ABUTMENT FAIL ([llength $failures])"
  exit 1
}
puts [format "ABUTMENT PASS %d pins meet their partners, hop setup and hold met at SS and FF" [llength $east_pins]]
exit 0
