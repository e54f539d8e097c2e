source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set in_db [env_value IN_DB]
set out [env_value OUT]
set sdc_func [env_value SDC_FUNC]
set sdc_shift [env_value SDC_SHIFT]
set build_dir [env_value BUILD_DIR]
set_thread_count [env_value THREADS]
file mkdir $build_dir
set report_stem [file join $build_dir [file rootname [file tail $out]]]

read_kit
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]

# NETLIST HELPERS
proc is_register {master_name} {
  foreach pattern {DFF* SDF* ASYNC_DFF* DHL* DLL*} {
    if {[string match $pattern $master_name]} { return 1 }
  }
  return 0
}

proc is_repeater {master_name} {
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern $master_name]} { return 1 }
  }
  return 0
}

proc report_text {path} {
  set handle [open $path]
  set text [string trim [read $handle]]
  close $handle
  return $text
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walks from an input pin back through buffers and inverters, and for
# clocks through clock gates, to the driving port or cell output.
proc source_of {iterm through_gates} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "pin $driver"
    }
  }
  return ""
}

# CLOCK DOMAINS
set domain [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_register $master_name]} { continue }
  set clock_pin [$inst findITerm CLK]
  set root [expr {$clock_pin eq "NULL" ? "" : [source_of $clock_pin 1]}]
  dict set domain [$inst getName] [expr {[lindex $root 0] eq "port" ? [lindex $root 1] : "unknown"}]
}

# SYNCHRONIZERS
# A first stage takes its data straight from a register of the other
# domain; its second stage takes the first stage's output. Both stay out of
# the chains, so no chain starts or ends on them.
set synchronizer [dict create]
foreach name [dict keys $domain] {
  foreach pattern $scan_sync_patterns {
    if {[string match $pattern $name]} { dict set synchronizer $name name }
  }
}
foreach name [dict keys $domain] {
  set data_pin [[$block findInst $name] findITerm D]
  if {$data_pin eq "NULL"} { continue }
  set source [source_of $data_pin 0]
  if {[lindex $source 0] ne "pin"} { continue }
  set source_name [[[lindex $source 1] getInst] getName]
  if {[dict exists $domain $source_name] && [dict get $domain $source_name] ne [dict get $domain $name]} {
    dict set synchronizer $name first
  }
}
foreach name [dict keys $domain] {
  set data_pin [[$block findInst $name] findITerm D]
  if {$data_pin eq "NULL"} { continue }
  set source [source_of $data_pin 0]
  if {[lindex $source 0] ne "pin"} { continue }
  set source_name [[[lindex $source 1] getInst] getName]
  if {[dict exists $synchronizer $source_name] && [dict get $synchronizer $source_name] eq "first"} {
    dict set synchronizer $name second
  }
}

# SCAN FLOP SWAP
# The scan flop has extra pins, so each flop is rebuilt as a new instance
# on the same nets. This runs before the constraints are read, so that no
# constraint holds a pin of a removed instance.
set swapped {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![is_register $master_name]} { continue }
  set target ""
  foreach {plain scan} $scan_swap {
    if {[regexp "^${plain}_(ASAP7_75t_.*)\$" $master_name -> suffix]} { set target ${scan}_$suffix }
  }
  if {$target eq "" || [dict exists $synchronizer $name]} {
    dict incr kept $master_name
    continue
  }
  set clock_domain [dict get $domain $name]
  if {$clock_domain ni {clk ctrl_clk}} {
    error "register $name is clocked from $clock_domain"
  }
  set new_master [$db findMaster $target]
  if {$new_master eq "NULL"} { error "no master $target" }
  set new [odb::dbInst_create $block $new_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  $new rename $name
  lappend swapped $name
}
global_connect
puts "PLACE swapped [llength $swapped] flops to scan flops"
dict for {master_name count} $kept {
  puts "PLACE kept $count $master_name out of scan"
}
dict for {name stage} $synchronizer {
  puts "PLACE synchronizer $stage $name ([dict get $domain $name])"
}

# CONSTRAINTS
# Any warning while the constraints are read fails the run, since it
# usually means that a name matched nothing.
proc read_constraints {path log_path args} {
  log_begin $log_path
  read_sdc {*}$args $path
  log_end
  set problems {}
  foreach line [split [report_text $log_path] \n] {
    if {[regexp {Warning|Error|WARNING|ERROR} $line] && ![regexp {STA-3451} $line]} {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    puts [join $problems \n]
    error "constraints in $path do not read cleanly"
  }
}
read_constraints $sdc_func $report_stem.sdc_func.log

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $place_wire_rc_clock_layer

set barred {}
foreach pattern $place_dont_use {
  foreach cell [get_lib_cells -quiet $pattern] {
    set cell_name [get_name $cell]
    set free 0
    foreach except $place_dont_use_except {
      if {[string match $except $cell_name]} { set free 1 }
    }
    if {!$free} { lappend barred $cell }
  }
}
set_dont_use $barred

# PORT REGISTERS
# The registers right behind the west pins and right before the east pins
# are kept in a band at their edge, beside the pin window, so that the
# pass-through hop and the port budgets do not depend on where the placer
# puts the input stage.
proc loads_through_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[loads_through_repeaters $output] }
    } elseif {[is_register $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

proc port_band {side pattern} {
  global place_port_band
  set block [ord::get_db_block]
  set registers {}
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} { continue }
    set box [$bterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    if {$side eq "west"} {
      lappend registers {*}[loads_through_repeaters [$bterm getNet]]
    } else {
      set driver [net_driver [$bterm getNet]]
      while {$driver ne "" && [is_repeater [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "" : [net_driver $input]}]
      }
      if {$driver ne "" && [is_register [[[$driver getInst] getMaster] getName]]} {
        lappend registers [$driver getInst]
      }
    }
  }
  set core [$block getCoreArea]
  lassign $place_port_band depth reach
  set x1 [expr {$side eq "west" ? [$core xMin] : [$core xMax] - [dbu $depth]}]
  set x2 [expr {$side eq "west" ? [$core xMin] + [dbu $depth] : [$core xMax]}]
  set region [odb::dbRegion_create $block ${side}_port_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 [expr {max([$core yMin], $low - [dbu $reach])}] $x2 [expr {$high + [dbu $reach]}]
  foreach inst [lsort -unique $registers] { $region addInst $inst }
  puts "PLACE [llength [lsort -unique $registers]] $side port registers in a band of $depth um"
}
port_band west west_*
port_band east east_*

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
puts "PLACE after global placement"
report_worst_slack -max

# SCAN ORDER
# Registers go into chains by location: the block is cut into vertical
# stripes of equal count, and each chain runs up the west half of its
# stripe and down the east half, so that it starts and ends on the south
# side where the scan pins are.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {items upward} {
  global scan_row_band
  set band [dbu $scan_row_band]
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {int([lindex $item 1] / $band)}] $item
  }
  set order {}
  set index 0
  foreach key [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set direction [expr {$index % 2 == 0 ? "-increasing" : "-decreasing"}]
    set order [concat $order [lsort -real $direction -index 0 [dict get $bands $key]]]
    incr index
  }
  return $order
}

proc stripe_chains {items count} {
  set sorted [lsort -real -index 0 $items]
  set total [llength $sorted]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1]
    set down [serpentine [lrange $stripe $half end] 0]
    set chain {}
    foreach item [concat $up $down] { lappend chain [lindex $item 2] }
    lappend chains $chain
  }
  return $chains
}

set by_domain [dict create clk {} ctrl_clk {}]
foreach name $swapped {
  set inst [$block findInst $name]
  dict lappend by_domain [dict get $domain $name] [concat [centre_of $inst] [list $inst]]
}
set chains [stripe_chains [dict get $by_domain clk] [expr {$scan_chains - 1}]]
set chains [linsert $chains $scan_ctrl_chain {*}[stripe_chains [dict get $by_domain ctrl_clk] 1]]

# SCAN PORTS
# The RTL ties every scan output low, so the tie is cut loose and removed
# with whatever else drove only that port.
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} { lappend inputs $net }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs { odb::dbNet_destroy $net }
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getBTerms]] > 0} { continue }
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    } elseif {$driver ne "" && [llength [$net getITerms]] == 1} {
      remove_dangling [$driver getInst]
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN ENABLE TREE
# The flops' SE pins get a tree of their own, clustered by location, below
# one root buffer on scan_en. The clock gates keep the RTL's connection.
# Buffers and nets take different names, since a parasitics file can not
# tell a net from a cell of the same name.
proc bisect {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

set enable_loads {}
foreach chain $chains {
  foreach inst $chain {
    lappend enable_loads [concat [centre_of $inst] [list [$inst findITerm SE]]]
  }
}
set level 0
while {[llength $enable_loads] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach cluster [bisect $enable_loads $scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
    set buffer [add_buffer $scan_enable_buffer scan_enable_buffer_${level}_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $cluster { [lindex $item 2] connect $net }
    lappend next [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
    incr index
  }
  set enable_loads $next
  incr level
}
lassign [pin_centre scan_en] x y
set root [add_buffer $scan_enable_buffer scan_enable_buffer_root $x [expr {$y + [dbu $floorplan_margin]}]]
[$root findITerm A] connect [port_net scan_en]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm Y] connect $root_net
foreach item $enable_loads { [lindex $item 2] connect $root_net }
puts "PLACE scan enable tree of [expr {$level + 1}] levels"

# SCAN STITCH
set chain_report [open $report_stem.scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_chain_${index}_$position]
    }
    set previous [$output getNet]
    puts $chain_report "$index $position [dict get $domain [$inst getName]] [$inst getName]"
    incr position
  }

  # The output port is driven by an AND of the last flop and the shift
  # enable, so that it stays low in functional mode as the RTL ties it. It
  # gets its buffer with the other ports.
  set out_name "scan_out\[$index\]"
  set out_net [port_net $out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      remove_dangling $tie
    }
  }
  if {[llength [$out_net getITerms]] > 0 || [llength [$previous getBTerms]] > 0} {
    error "chain $index can not drive $out_name alone"
  }
  set out_port [$block findBTerm $out_name]
  $out_port disconnect
  odb::dbNet_destroy $out_net
  set last_box [[lindex $chain end] getBBox]
  set gate [add_buffer $scan_out_gate scan_out_gate_$index [$last_box xMin] [$last_box yMin]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $root_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm Y] connect $gated_net
  $out_port connect $gated_net
  puts [format "PLACE chain %d: %d flops on %s" $index [llength $chain] \
    [dict get $domain [[lindex $chain 0] getName]]]
  incr index
}
close $chain_report

# CHANNEL MOUTHS
# The legalizer and check_placement treat a partial blockage as a hard one,
# which would keep every cell out and flag the taps under it. The mouths
# have done their work in global placement, so they turn soft here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# SPARE CELLS
# Clusters of spare cells for changes in the metal layers alone. Each unit's
# registers are split along their longer spread into as many groups as the
# unit has clusters, and a kit goes to the median of each group. Every input
# is tied low and every output left open. The flops hang on the clock, so
# that the tree builder balances them with the registers around them, and
# stay out of scan. The other spares and the tie nets are held by
# dont_touch, which the tree builder refuses on a flop.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set core [$block getCoreArea]
set bus_low ""
set bus_high ""
foreach bterm [$block getBTerms] {
  if {![string match west_* [$bterm getName]] && ![string match east_* [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  set bus_low [expr {$bus_low eq "" ? [$box yMin] : min($bus_low, [$box yMin])}]
  set bus_high [expr {$bus_high eq "" ? [$box yMax] : max($bus_high, [$box yMax])}]
}
set bus_low [expr {$bus_low - [dbu $spare_bus_margin]}]
set bus_high [expr {$bus_high + [dbu $spare_bus_margin]}]

set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
set spare_report [open $report_stem.spares.rpt w]
puts $spare_report [format "%-12s %7s %9s %9s %6s" cluster registers x_um y_um cells]
foreach {unit patterns clusters} $spare_clusters {
  set points {}
  foreach inst [$block getInsts] {
    if {![is_register [[$inst getMaster] getName]]} { continue }
    set skipped 0
    foreach prefix $spare_skip {
      if {[string first $prefix [$inst getName]] == 0} { set skipped 1 }
    }
    if {$skipped} { continue }
    foreach prefix $patterns {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend points [centre_of $inst]
        break
      }
    }
  }
  if {[llength $points] < $clusters} {
    error "spare unit $unit: [llength $points] registers begin with $patterns"
  }

  set xs {}
  set ys {}
  foreach point $points { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $points]
  set x_spread [expr {[lindex $xs end-[expr {$count / 10}]] - [lindex $xs [expr {$count / 10}]]}]
  set y_spread [expr {[lindex $ys end-[expr {$count / 10}]] - [lindex $ys [expr {$count / 10}]]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]

  for {set k 0} {$k < $clusters} {incr k} {
    set group [lrange $sorted [expr {$k * $count / $clusters}] [expr {($k + 1) * $count / $clusters - 1}]]
    set group_xs {}
    set group_ys {}
    foreach point $group { lappend group_xs [lindex $point 0]; lappend group_ys [lindex $point 1] }
    set centre_x [median $group_xs]
    set centre_y [median $group_ys]

    # out of the bus band, to its nearer side
    if {$centre_y > $bus_low && $centre_y < $bus_high} {
      set centre_y [expr {$centre_y - $bus_low < $bus_high - $centre_y ? $bus_low - [dbu 1.5] : $bus_high + [dbu 1.5]}]
    }

    # south of any blockage that the kit would reach, the channel mouths
    # among them, which are soft by now
    set half_width [dbu [expr {3 * [lindex $spare_pitch 0]}]]
    set half_height [dbu [expr {3 * 4 * [lindex $spare_pitch 1]}]]
    set margin [dbu $spare_blockage_margin]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$centre_x + $half_width < [$box xMin] || $centre_x - $half_width > [$box xMax]} { continue }
      if {$centre_y + $half_height + $margin < [$box yMin] || $centre_y - $half_height - $margin > [$box yMax]} { continue }
      set centre_y [expr {[$box yMin] - $half_height - $margin}]
    }

    set name spare_${unit}_$k
    set cells {}
    for {set tie 0} {$tie < $spare_ties} {incr tie} {
      lappend cells [list $spare_tie ${name}_tie$tie]
    }
    foreach {master_name number} $spare_kit {
      regsub {_ASAP7.*} $master_name {} short
      for {set copy 0} {$copy < $number} {incr copy} {
        lappend cells [list $master_name ${name}_[string tolower $short]_$copy]
      }
    }

    lassign $spare_pitch pitch_x pitch_y
    set columns 5
    set tie_nets {}
    set index 0
    foreach cell $cells {
      lassign $cell master_name inst_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $inst_name]
      set x [expr {$centre_x + [dbu [expr {($index % $columns - $columns / 2) * $pitch_x}]]}]
      set y [expr {$centre_y + [dbu [expr {($index / $columns - 2) * $pitch_y * 4}]]}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      incr index
      incr spare_count

      if {$master_name eq $spare_tie} {
        set tie_net [odb::dbNet_create $block ${inst_name}_low]
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
        lappend tie_nets $tie_net
        continue
      }

      set input_index 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} { continue }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL"} { continue }
        $iterm connect [lindex $tie_nets [expr {($index + $input_index) % [llength $tie_nets]}]]
        incr input_index
      }
      if {![is_register $master_name]} { $inst setDoNotTouch 1 }
    }
    foreach tie_net $tie_nets { $tie_net setDoNotTouch 1 }
    puts $spare_report [format "%-12s %7d %9.1f %9.1f %6d" $name [llength $group] \
      [microns $centre_x] [microns $centre_y] [llength $cells]]
  }
}
close $spare_report
puts "PLACE $spare_count spare cells in [expr {[llength $spare_clusters] / 3}] units"

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin.
# buffer_ports leaves out clocks and the ports under case analysis, which
# are the test and scan inputs and the gated scan outputs, so those get
# theirs by insert_buffer. Repairs
# size or remove buffers put in by hand, so these are held by dont_touch.
proc has_port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { return 0 }
  set iterm [lindex [$net getITerms] 0]
  set master_name [[[$iterm getInst] getMaster] getName]
  if {![string match BUF* $master_name] && ![string match HB* $master_name]} { return 0 }
  return [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
}

buffer_ports -inputs -outputs -buffer_cell $place_port_buffer
set held 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] ne "SIGNAL" || [has_port_buffer $bterm]} { continue }
  set core [$block getCoreArea]
  lassign [pin_centre [$bterm getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $place_port_buffer \
    -buffer_name ${base}_buffer -net_name ${base}_buffered -location [list [microns $x] [microns $y]]]
  set_dont_touch $buffer
  incr held
}
puts "PLACE $held port buffers put in by hand and held"

# DETAILED PLACEMENT AND REPAIR
global_connect
estimate_parasitics -placement
repair_design
puts "PLACE after repair_design"
report_worst_slack -max
detailed_placement
improve_placement
global_connect
estimate_parasitics -placement

# TIMING REPORTS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_stem.timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_tns
report_wns
report_worst_slack -max
report_design_area

set flavour_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  incr cell_count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavour_count $flavour }
}
puts [format "PLACE cells %d: LVT %d, RVT %d, SLVT %d (%.1f %%)" $cell_count \
  [dict get $flavour_count L] [dict get $flavour_count R] [dict get $flavour_count SL] \
  [expr {100.0 * [dict get $flavour_count SL] / $cell_count}]]

# CHANNEL DENSITY
# Cell area over free row area in each channel between the macro row's
# macros, and in the south band below the row.
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [[$block getCoreArea] yMax]} {
    lappend row_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set row_boxes [lsort -integer -index 0 $row_boxes]
set regions {}
set row_bottom [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
foreach left [lrange $row_boxes 0 end-1] right [lrange $row_boxes 1 end] {
  if {[lindex $right 0] - [lindex $left 1] >= [dbu $floorplan_min_gap]} {
    lappend regions [list channel [lindex $left 1] $row_bottom [lindex $right 0] [[$block getCoreArea] yMax]]
  }
}
set core [$block getCoreArea]
lappend regions [list south_band [$core xMin] [$core yMin] [$core xMax] $row_bottom]
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$width > 0 && $height > 0} { set row_area [expr {$row_area + double($width) * $height}] }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    lassign [centre_of $inst] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts [format "PLACE density %-10s x %.1f to %.1f um: %.1f %%" $name [microns $x1] [microns $x2] \
    [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}

# CHECKS
set failures {}

if {[catch {check_placement -verbose -report_file_name $report_stem.placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

check_setup -verbose -unconstrained_endpoints > $report_stem.unconstrained.rpt
check_setup -verbose -no_clock > $report_stem.unclocked.rpt
foreach {kind file} [list "unconstrained endpoints" $report_stem.unconstrained.rpt \
    "unclocked registers" $report_stem.unclocked.rpt] {
  if {[report_text $file] ne ""} {
    puts [report_text $file]
    lappend failures "$kind in func mode"
  }
}

foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  if {![has_port_buffer $bterm]} {
    lappend failures "port [$bterm getName] has no buffer of its own"
  }
}

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x1 y1 x2 y2
    if {min($x2, [$box xMax]) > max($x1, [$box xMin]) && min($y2, [$box yMax]) > max($y1, [$box yMin])} {
      lappend failures "macros [$inst getName] and $other_name overlap"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { continue }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M4"} { continue }
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} { lappend failures "macro [$inst getName] has no via onto its $net_name pins" }
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# SHIFT MODE
# Reading the shift constraints as a mode of their own drops the functional
# ones (STA-3451), so this comes last. It times scan_en and the chains at
# the shift clock.
read_constraints $sdc_shift $report_stem.sdc_shift.log -mode shift
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $report_stem.shift_unconstrained.rpt
if {[report_text $report_stem.shift_unconstrained.rpt] ne ""} {
  puts [report_text $report_stem.shift_unconstrained.rpt]
  lappend failures "unconstrained endpoints in shift mode"
}
check_setup -verbose -no_clock > $report_stem.shift_unclocked.rpt
set unclocked [regexp -all -line {^  } [report_text $report_stem.shift_unclocked.rpt]]
puts "PLACE shift mode: $unclocked register clock pins without a clock"
report_checks -path_delay max -from [get_ports scan_en] -format full > $report_stem.shift_scan_en.rpt
report_checks -path_delay min_max -through [get_pins -hierarchical */SI] -group_path_count 3 \
  > $report_stem.shift_chains.rpt
puts "PLACE shift mode"
report_wns
report_tns
report_worst_slack -min

if {[llength $failures] > 0} {
  write_stage $report_stem.failed.odb
  foreach failure $failures { puts "PLACE FAIL $failure" }
  error "placement checks failed ([llength $failures])"
}
puts "PLACE checks passed"

write_stage $out
