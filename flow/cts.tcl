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

read_kit_lef
read_corner_liberty {ss SS ff FF}
read_db $in_db
set block [ord::get_db_block]

set ::clock_tree_built 0
read_sdc $sdc_func
set_estimate_rc
bar_dont_use

# CLOCK SINKS
# Every load of the clock port must be a register, a clock gate or an SRAM,
# so that a buffer left from an earlier stage cannot hide part of the tree.
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_net [[$block findBTerm clk] getNet]
set registers {}
set gates {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [list $iterm tap]
  } elseif {[is_gate $inst] && $pin_name eq "CLK"} {
    lappend gates $inst
  } elseif {$pin_name eq "CLK" && ![$iterm isOutputSignal]} {
    lappend registers $iterm
  } else {
    error "clk reaches [$inst getName]/$pin_name, which is no register, gate or SRAM"
  }
}

# A gate that clocks one SRAM alone is taken off the tap and hung on the
# register tree beside its SRAM, one level above the SRAM's buffer, so that
# the SRAM keeps the latency of the registers around it.
set sram_gates {}
set register_gates {}
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    lappend sram_gates [list $gate [lindex $loads 0]]
    [$gate findITerm CLK] disconnect
  } else {
    lappend register_gates $gate
  }
}
set gates $register_gates

# Other gated SRAMs hang on their own gate's tree.
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins [list $iterm $gate]
    }
  }
}
puts "CTS clk reaches [llength $registers] registers, [llength $gates] gates, [llength $sram_pins] SRAMs\
  and [llength $sram_gates] gates of one SRAM each"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. They are taken off here and hung
# on the register tree once it stands.
foreach item $sram_pins {
  [lindex $item 0] disconnect
}

# TAPS
set core [$block getCoreArea]
set row_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend row_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set row_macros [lsort -integer -index 0 $row_macros]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_macros {lindex $box 2}]]
set channels {}
foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] {
  if {[lindex $right 0] - [lindex $left 1] >= [dbu $floorplan_min_gap]} {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
  }
}
if {[llength $channels] != 3} {
  error "the macro row has [llength $channels] channels, the clock plan has three"
}

# Lane and activation taps sit just below the mouths of their channels, and
# the band taps halfway between the core edge and the outer lane channel.
set tap_drop 1.62                          ;# tap below the macro row
set band_middle [expr {([$core yMin] + $row_bottom) / 2}]
set mouth_y [expr {$row_bottom - [dbu $tap_drop]}]
lassign [lindex $channels 0] lanes_low_left lanes_low_right
lassign [lindex $channels 2] lanes_high_left lanes_high_right
set taps [dict create]
dict set taps west_band [list [expr {([$core xMin] + $lanes_low_left) / 2}] $band_middle]
foreach name {lanes_0_15 activation lanes_16_31} channel $channels {
  dict set taps $name [list [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] $mouth_y]
}
dict set taps east_band [list [expr {($lanes_high_right + [$core xMax]) / 2}] $band_middle]

proc nearest_tap {point} {
  global taps
  set best ""
  dict for {name tap} $taps {
    set distance [expr {abs([lindex $point 0] - [lindex $tap 0]) + abs([lindex $point 1] - [lindex $tap 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set tap_registers [dict create]
set tap_gates [dict create]
foreach name [dict keys $taps] {
  dict set tap_registers $name {}
  dict set tap_gates $name {}
}
foreach iterm $registers {
  dict lappend tap_registers [nearest_tap [centre_of $iterm]] $iterm
}

# GATE COPIES
# The lane groups' registers are not fenced into their channels, and a
# group's gate can clock registers at three taps. Its tree then spans the
# die, and its far leaves set the insertion delay. A gate whose registers
# lie nearer another tap than its own gets a copy there for each tap that
# takes at least gate_copy_least of them. The copy has the gate's master,
# enable and test enable, so every register keeps the same gated clock.
set gate_copy_least 16
set gate_copies {}
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} { lappend loads $iterm }
  }
  return $loads
}

foreach gate $gates {
  set by_tap [dict create]
  foreach iterm [gate_loads $gate] {
    dict lappend by_tap [nearest_tap [centre_of $iterm]] $iterm
  }
  set counts [lmap name [dict keys $by_tap] {list $name [llength [dict get $by_tap $name]]}]
  set order [lmap item [lsort -integer -decreasing -index 1 $counts] {lindex $item 0}]
  foreach name [lrange $order 1 end] {
    set loads [dict get $by_tap $name]
    if {[llength $loads] < $gate_copy_least} { continue }
    # A copy is named after its gate, so that constraints and the sign-off
    # configuration can name a gate with its copies.
    set copy_name [$gate getName]_copy[expr {[llength $gate_copies] + 1}]
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${copy_name}_out]
    [$copy findITerm GCLK] connect $net
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend gate_copies $copy
    puts [format "CTS gate %s copied for %d registers at tap %s" [$gate getName] [llength $loads] $name]
  }
}
set gates [concat $gates $gate_copies]
puts "CTS [llength $gate_copies] gate copies"

# A gate belongs to the tap nearest the centre of its registers.
set gate_centres [dict create]
foreach gate $gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} { continue }
    lassign [centre_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { error "gate [$gate getName] drives nothing" }
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set gate_centres $gate $centre
  dict lappend tap_gates [nearest_tap $centre] $gate
}
set sram_pins [lmap item $sram_pins {
  lassign $item iterm parent
  list $iterm [expr {$parent eq "tap" ? [nearest_tap [centre_of $iterm]] : $parent}]
}]
dict for {name tap} $taps {
  puts [format "CTS tap %-12s at %.1f %.1f um: %d registers, %d gates" $name \
    [microns [lindex $tap 0]] [microns [lindex $tap 1]] \
    [llength [dict get $tap_registers $name]] [llength [dict get $tap_gates $name]]]
}

# TRUNK AND BRANCHES
# The trunk runs from the clock pin north to the middle of the band and
# east to the hub at the core's centre. At the hub, five branches of equal
# length start side by side and reach the taps. A branch shorter than the
# longest takes a detour sideways at the hub, so that every branch has the
# same wire and the same repeaters.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_spacing 90.0                     ;# longest unbuffered trunk wire
set branch_spacing 120.0

proc add_clock_buffer {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $point x y
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Point at arc length s along a rectilinear path given by its corners.
proc along {corners s} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$s <= $length || $to eq [lindex $corners end]} {
      set share [expr {$length > 0 ? min(1.0, $s / double($length)) : 0.0}]
      return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    }
    set s [expr {$s - $length}]
  }
}

proc path_length {corners} {
  set total 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

# Buffers at the given shares of a path, each driving the next; the first
# input joins the given net, and the net of the last output is returned.
# No net takes the name of a cell, since a parasitics file could not tell
# the two apart.
proc buffer_chain {name cell corners shares input_net} {
  set length [path_length $corners]
  set net $input_net
  set chain {}
  set index 0
  foreach share $shares {
    set inst [add_clock_buffer $cell ${name}_$index [along $corners [expr {$share * $length}]]]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_${index}_out]
    [$inst findITerm Y] connect $net
    lappend chain $inst
    incr index
  }
  return [list $net $chain]
}

proc even_shares {count with_end} {
  set shares {}
  for {set k 0} {$k < $count + $with_end} {incr k} { lappend shares [expr {$k / double($count)}] }
  return $shares
}

set pin_point [centre_of [lindex [[$block findBTerm clk] getBPins] 0]]
set entry [list [lindex $pin_point 0] [expr {[$core yMin] + [dbu 1.0]}]]
set hub [list [expr {([$core xMin] + [$core xMax]) / 2}] $band_middle]
set trunk_corners [list $entry [list [lindex $entry 0] $band_middle] $hub]
set trunk_count [expr {int(ceil([microns [path_length $trunk_corners]] / $trunk_spacing))}]

# The first buffer stands at the pin, so the port drives almost no wire.
lassign [buffer_chain clock_trunk $trunk_cell $trunk_corners [even_shares $trunk_count 0] $clock_net] hub_net trunk
$hub_net rename clock_hub

set longest 0
dict for {name tap} $taps {
  set longest [expr {max($longest, abs([lindex $tap 0] - [lindex $hub 0]) + abs([lindex $tap 1] - [lindex $hub 1]))}]
}
set branch_count [expr {int(ceil([microns $longest] / $branch_spacing))}]
set tap_nets [dict create]
set branches {}
dict for {name tap} $taps {
  lassign $hub hub_x hub_y
  lassign $tap tap_x tap_y
  set detour [expr {($longest - abs($tap_x - $hub_x) - abs($tap_y - $hub_y)) / 2.0}]
  set away [expr {$tap_x > $hub_x ? -1 : 1}]
  set side_x [expr {$hub_x + $away * $detour}]
  set corners [list $hub [list $side_x $hub_y] [list $side_x $tap_y] $tap]
  lassign [buffer_chain clock_branch_$name $trunk_cell $corners [even_shares $branch_count 1] $hub_net] tap_net chain
  $tap_net rename clock_tap_$name
  dict set tap_nets $name $tap_net
  lappend branches {*}$chain
  puts [format "CTS branch %-12s %.1f um with a detour of %.1f um" $name [microns [path_length $corners]] [microns $detour]]
}
puts "CTS trunk of [llength $trunk] buffers, five branches of [expr {$branch_count + 1}]"

# SINKS ONTO THE TAPS
# Each tap drives its gates and one root buffer for its free registers, so
# that gated and free registers are one cell below the tap. The gates stand
# directly below the tap, side by side in the order of their registers.
set gate_drop 1.08
set free_nets [dict create]
set free_roots {}
foreach name [dict keys $taps] {
  set tap_net [dict get $tap_nets $name]
  lassign [dict get $taps $name] tap_x tap_y
  set free_root [add_clock_buffer $trunk_cell clock_free_$name [list $tap_x [expr {$tap_y + [dbu $gate_drop]}]]]
  [$free_root findITerm A] connect $tap_net
  set free_net [odb::dbNet_create $block clock_free_${name}_out]
  [$free_root findITerm Y] connect $free_net
  dict set free_nets $name $free_net
  lappend free_roots $free_root
  foreach iterm [dict get $tap_registers $name] {
    $iterm disconnect
    $iterm connect $free_net
  }

  set row_gates [lsort -command {apply {{a b} {
    global gate_centres
    expr {[lindex [dict get $gate_centres $a] 0] - [lindex [dict get $gate_centres $b] 0]}
  }}} [dict get $tap_gates $name]]
  set width [dbu 1.5]
  set index 0
  foreach gate $row_gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    set x [expr {$tap_x + ($index - ([llength $row_gates] - 1) / 2.0) * $width}]
    $gate setLocation [expr {int($x)}] [expr {int($tap_y - [dbu $gate_drop])}]
    incr index
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  error "clk still has [expr {[llength [$clock_net getITerms]] - 1}] loads besides the trunk"
}

# The designed cells keep their places from here on, and the trunk keeps
# its cells too.
detailed_placement
foreach inst [concat $trunk $branches $free_roots $gates] {
  $inst setPlacementStatus LOCKED
}
foreach inst [concat $trunk $branches $free_roots] {
  set_dont_touch [get_cells [$inst getName]]
}

# TREES BELOW THE TAPS
# The trunk, branches and free roots are kept as placed, and the tree
# builder balances the trees below them and below the gates. Their nets are
# held too, since with some constraints the builder put a buffer on the hub.
set designed_nets [concat [list $clock_net] [lmap inst [concat $trunk $branches] {[$inst findITerm Y] getNet}]]
foreach net $designed_nets {
  set_dont_touch [get_nets [$net getName]]
}
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew 30
clock_tree_synthesis -buf_list $tree_cells -max_skew $max_skew -apply_ndr none
report_cts -out_file $report_stem.cts.rpt
foreach net $designed_nets {
  unset_dont_touch [get_nets [$net getName]]
}

foreach net $designed_nets {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} { continue }
    if {$load ni $trunk && $load ni $branches && $load ni $free_roots && $load ni $gates} {
      error "the tree builder put [$load getName] on the designed net [$net getName]"
    }
  }
}

# SRAMS ONTO THE TREE
# Each SRAM clock pin gets a buffer of its own, driven from the net above
# the nearest leaf buffer of its tap or gate, so that it is clocked at the
# level of the registers around it. Its 25 fF pin would slow a shared leaf.
proc leaf_nets {net} {
  set leaves {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {![is_gate $inst]} {
      set has_sink 1
    }
  }
  if {$has_sink} { lappend leaves $net }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The leaf buffer of a tree nearest a point.
proc nearest_leaf {root_net point what} {
  set best ""
  foreach net [leaf_nets $root_net] {
    set driver [net_driver $net]
    if {$driver eq ""} { continue }
    lassign [centre_of [$driver getInst]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer for $what" }
  return [$best getInst]
}

set sram_buffers {}
foreach item $sram_pins {
  lassign $item iterm parent
  set root_net [expr {[dict exists $free_nets $parent] ? [dict get $free_nets $parent] : [[$parent findITerm GCLK] getNet]}]
  set pin_point [centre_of $iterm]
  set leaf [nearest_leaf $root_net $pin_point [[$iterm getInst] getName]]
  set parent_net [[$leaf findITerm A] getNet]
  set name clock_sram_[llength $sram_buffers]
  set buffer [add_clock_buffer [[$leaf getMaster] getName] $name $pin_point]
  [$buffer findITerm A] connect $parent_net
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers $buffer
  puts [format "CTS SRAM %s below %s, beside leaf %s" [[$iterm getInst] getName] [$parent_net getName] [$leaf getName]]
}

# The gate of one SRAM stands where the SRAM's buffer would, but is driven
# from one level higher, since the gate and the buffer behind it take about
# as long as a tree buffer and the buffer.
foreach item $sram_gates {
  lassign $item gate iterm
  set pin_point [centre_of $iterm]
  set root_net [dict get $free_nets [nearest_tap $pin_point]]
  set leaf [nearest_leaf $root_net $pin_point [[$iterm getInst] getName]]
  set parent_net [[$leaf findITerm A] getNet]
  set parent [net_driver $parent_net]
  if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]] && $parent_net ne $root_net} {
    set parent_net [[[$parent getInst] findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $parent_net
  set gate_master [$gate getMaster]
  $gate setLocation [expr {int([lindex $pin_point 0] - [$gate_master getWidth] - [dbu 2.0])}] \
    [expr {int([lindex $pin_point 1] - [$gate_master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  set name clock_sram_[llength $sram_buffers]
  set buffer [add_clock_buffer [[$leaf getMaster] getName] $name $pin_point]
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend sram_buffers $buffer
  puts [format "CTS SRAM %s behind gate %s on %s, beside leaf %s" [[$iterm getInst] getName] [$gate getName] \
    [$parent_net getName] [$leaf getName]]
}
detailed_placement

# BALANCING
# The tree builder balances the tree below each gate or free root on its
# own, and trees of a few registers come out much earlier than the lane
# groups. Buffers are added right below the early roots, one a round, to
# bring the mean arrival of every tree at the slow corner up to the latest
# one's. A buffer goes in only where it does not overshoot that target by
# more than half the tolerance, so the target never moves. Stronger cells
# add less delay and take the last steps.
set trim_cells {BUFx4f_ASAP7_75t_SL 15.0 BUFx6f_ASAP7_75t_SL 11.0 BUFx12f_ASAP7_75t_SL 8.0}
set trim_tolerance 10.0
set trim_rounds 12

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {![is_gate $inst]} {
      lappend sinks [sta::db_to_sta_pin $iterm]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin ss] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc root_net {root} {
  return [[$root findITerm [expr {[is_gate $root] ? "GCLK" : "Y"}]] getNet]
}

proc tree_means {roots} {
  estimate_parasitics -placement
  set means [dict create]
  foreach root $roots {
    set sinks [tree_sinks [root_net $root]]
    if {[llength $sinks] > 0} { dict set means $root [mean_arrival $sinks] }
  }
  return $means
}

foreach root $free_roots {
  unset_dont_touch [get_cells [$root getName]]
}
set roots [concat $free_roots $gates]
set means [tree_means $roots]
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps [dict create]
set trims [dict create]
for {set round 1} {$round <= $trim_rounds} {incr round} {
  puts [format "CTS round %d: tree means %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
  set added {}
  dict for {root mean} $means {
    if {$target - $mean <= $trim_tolerance} { continue }
    set chosen ""
    foreach {cell guess} $trim_cells {
      set step [expr {[dict exists $steps "$root $cell"] ? [dict get $steps "$root $cell"] : $guess}]
      if {$mean + $step <= $target + $trim_tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} { continue }
    set location [lmap value [$root getLocation] {microns $value}]
    insert_buffer -net [[root_net $root] getName] -buffer_cell $chosen \
      -buffer_name clock_trim -net_name clock_trim_out -location $location
    dict incr trims [$root getName]
    lappend added [list $root $chosen]
  }
  if {[llength $added] == 0} { break }
  set before $means
  set means [tree_means $roots]
  foreach item $added {
    lassign $item root cell
    dict set steps "$root $cell" [expr {max(1.0, [dict get $means $root] - [dict get $before $root])}]
  }
}
dict for {name count} $trims {
  puts "CTS $count trim buffers below $name"
}

# SRAM GATES ABOVE THE TRIMS
# The trims go in right below a root, so they also delay the SRAM gates on
# the root's net, and a gate with its buffer takes longer than the leaf
# buffer beside it: the SRAM would come after the registers of its tree. A
# gate below trims moves up past them, one at a time, while that brings the
# SRAM's arrival at SS nearer the mean arrival of its tree.
proc mid_arrival {pin} {
  lassign [clock_arrival $pin ss] early late
  return [expr {($early + $late) / 2.0}]
}

foreach item $sram_gates {
  lassign $item gate iterm
  set pin [sta::db_to_sta_pin $iterm]
  # Up through trims and tree buffers to the tree's root: the spare flops
  # can make the leaf nearest an SRAM one level deeper.
  set root [[net_driver [[$gate findITerm CLK] getNet]] getInst]
  while {![dict exists $means $root] && [string match BUF* [[$root getMaster] getName]]} {
    set root [[net_driver [[$root findITerm A] getNet]] getInst]
  }
  if {![dict exists $means $root]} { error "no tree mean for the root of [$gate getName]" }
  set mean [dict get $means $root]
  set moves 0
  while 1 {
    set above [[net_driver [[$gate findITerm CLK] getNet]] getInst]
    if {![string match clock_trim* [$above getName]]} { break }
    set before [expr {abs([mid_arrival $pin] - $mean)}]
    set below_net [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$above findITerm A] getNet]
    estimate_parasitics -placement
    if {abs([mid_arrival $pin] - $mean) >= $before} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $below_net
      estimate_parasitics -placement
      break
    }
    incr moves
  }
  puts [format "CTS SRAM gate %s up past %d trims: %.1f ps at SS against its tree's mean of %.1f ps" \
    [$gate getName] $moves [mid_arrival $pin] $mean]
}
foreach root $free_roots {
  set_dont_touch [get_cells [$root getName]]
}
detailed_placement

# TRUNK RULE
# The designed trunk and branches keep double spacing on the upper layers.
# Their width stays single, since the kit's width tables on M4 to M7 jump
# from the least width to five times it, and the router writes any width
# between as the least one.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $designed_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TIMING AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands. The shift mode is timed beside the
# functional one, so that hold along the chains is repaired too.
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
read_sdc -mode shift $sdc_shift
add_mode_scenes shift
estimate_parasitics -placement

timing_figures CTS "before repair"
report_clock_skew -clock clk

# REPAIR
# The margin keeps hold met through routing and extraction, above all at
# the SRAM inputs, whose 50 ps hold time the tree does not cover.
set hold_margin 10
repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
timing_figures CTS "after repair"
report_clock_skew -clock clk
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_stem.electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_stem.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded >> $report_stem.timing.rpt
report_design_area

# CHECKS
set failures {}
if {[catch {check_placement -verbose -report_file_name $report_stem.placement.rpt} message]} {
  lappend failures "check_placement: $message"
}
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
if {[llength $failures] > 0} {
  write_stage $report_stem.failed.odb
  foreach failure $failures { puts "CTS FAIL $failure" }
  error "clock tree checks failed ([llength $failures])"
}
puts "CTS checks passed"

write_stage $out
