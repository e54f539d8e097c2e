source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set netlist [env_value NETLIST]
set out [env_value OUT]
set_thread_count [env_value THREADS]

read_kit
read_verilog $netlist
link_design $design_top
set block [ord::get_db_block]

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline is frozen. Its width is a multiple of 1.728 um, the least
# common multiple of the site width and every vertical track pitch, so that
# abutted copies share one placement and routing grid.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} { set site $found }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $floorplan_margin
lassign $floorplan_die die_width die_height
set rows [expr {int(floor(($die_height - 2.0 * $margin) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width + 1e-6))}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $sites * $site_width}]
set core_ury [expr {$margin + $rows * $row_height}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_area [expr {$core_width * $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

puts [format "FLOORPLAN cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um (%d rows)" \
  $die_width $die_height $core_width $core_height $rows]
puts [format "FLOORPLAN utilization %.2f %% (target %.1f %%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $floorplan_utilization}]]

# MACRO SLOTS
# Instances of a master are taken in name order, so bank k lands in the
# k-th slot of its master.
#   slot master            rank orientation
set row_slots {
  W0   fakeram7_256x256  0    S
  W1   fakeram7_256x256  1    FS
  A0   fakeram_256x128   0    S
  A1   fakeram_256x128   1    FS
  W2   fakeram7_256x256  2    S
  W3   fakeram7_256x256  3    FS
}
set aux_slots {
  X0   fakeram_256x64    0    FN
  X1   fakeram_256x64    1    N
}
set macro_row {W0 channel W1 A0 channel A1 W2 channel W3}
set channel_names {lanes_0_15 activation lanes_16_31}
set odb_orient {N R0 S R180 FN MY FS MX}

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set slot_inst [dict create]
set slot_orient [dict create]
foreach {slot master rank orient} [concat $row_slots $aux_slots] {
  set names [macros_of $master]
  if {$rank >= [llength $names]} {
    error "slot $slot needs $master number [expr {$rank + 1}], the netlist has [llength $names]"
  }
  dict set slot_inst $slot [lindex $names $rank]
  dict set slot_orient $slot $orient
}
set placed_count [dict size $slot_inst]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != $placed_count} {
  error "the netlist has $macro_count macros, the floorplan places $placed_count"
}

# MACRO ROW
set row_macro_width 0.0
foreach {slot master rank orient} $row_slots {
  set inst [$block findInst [dict get $slot_inst $slot]]
  set row_macro_width [expr {$row_macro_width + [microns [[$inst getMaster] getWidth]]}]
}
# A channel with a width of its own keeps it, and the others share the
# rest of the core's width in the planned ratio.
set fixed_width [tcl::mathop::+ {*}$floorplan_channel_fixed]
set plan_channels 0.0
foreach width $floorplan_channels fixed $floorplan_channel_fixed {
  if {$fixed == 0} { set plan_channels [expr {$plan_channels + $width}] }
}
set scale [expr {($core_width - $row_macro_width - $fixed_width) / $plan_channels}]
set channel_widths {}
foreach width $floorplan_channels fixed $floorplan_channel_fixed {
  lappend channel_widths [expr {$fixed == 0 ? $width * $scale : $fixed}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set x $core_llx
set channel_index 0
set channel_table {}
foreach item $macro_row {
  if {$item eq "channel"} {
    set width [lindex $channel_widths $channel_index]
    set name [lindex $channel_names $channel_index]
    lappend channel_table [list $name [snap $x 0.001] [snap [expr {$x + $width}] 0.001]]
    puts [format "FLOORPLAN channel %-12s x %.3f to %.3f, %.3f um" $name $x [expr {$x + $width}] $width]
    set x [expr {$x + $width}]
    incr channel_index
    continue
  }
  set inst [$block findInst [dict get $slot_inst $item]]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$item eq "W3"} {
    set x [expr {$core_urx - $width}]
  }
  set location_x [snap $x 0.001]
  set location_y [snap [expr {$core_ury - $height}] 0.001]
  place_macro -macro_name [$inst getName] -location [list $location_x $location_y] \
    -orientation [dict get $odb_orient [dict get $slot_orient $item]] -exact
  set x [expr {$x + $width}]
}

set macro_row_bottom $core_ury
foreach {slot master rank orient} $row_slots {
  set box [[$block findInst [dict get $slot_inst $slot]] getBBox]
  set macro_row_bottom [expr {min($macro_row_bottom, [microns [$box yMin]])}]
}

# TRACKS
# M4 is laid through the centres of the macros' signal pins, which are
# three M4 pitches apart, so its offset is taken from a pin of W0.
proc track_pitch {layer direction} {
  global floorplan_tracks
  foreach {name x_pitch y_pitch x_offset y_offset} $floorplan_tracks {
    if {$name eq $layer} { return [expr {$direction eq "x" ? $x_pitch : $y_pitch}] }
  }
  error "no tracks for $layer"
}

proc track_offset {layer direction} {
  global floorplan_tracks m4_offset
  foreach {name x_pitch y_pitch x_offset y_offset} $floorplan_tracks {
    if {$name eq $layer} {
      if {$direction eq "y" && $layer eq "M4"} { return $m4_offset }
      return [expr {$direction eq "x" ? $x_offset : $y_offset}]
    }
  }
  error "no tracks for $layer"
}

proc on_track {value layer direction} {
  set pitch [track_pitch $layer $direction]
  set offset [track_offset $layer $direction]
  return [snap [expr {$offset + round(($value - $offset) / $pitch) * $pitch}] 0.001]
}

proc pin_height {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2 - [[[$iterm getInst] getBBox] yMin]}]]
}

set m4_pitch [track_pitch M4 y]
set anchor [$block findInst [dict get $slot_inst W0]]
set m4_offset [snap [expr {fmod([microns [[$anchor getBBox] yMin]] + [pin_height [$anchor getName] rd_out\[0\]], \
  $m4_pitch)}] 0.001]
foreach {layer x_pitch y_pitch x_offset y_offset} $floorplan_tracks {
  if {$layer eq "M4"} { set y_offset $m4_offset }
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
foreach offset $floorplan_m2_offsets {
  make_tracks M2 -x_pitch [track_pitch M1 x] -y_pitch $floorplan_m2_period -x_offset [track_offset M1 x] -y_offset $offset
}

# AUX MACROS
# Placed on the south edge, then lifted by less than one M4 pitch so that
# their pins also land on the M4 tracks; the first placement gives the
# orientation from which the pin height is read.
foreach {slot master rank orient} $aux_slots share $floorplan_aux_x {
  set name [dict get $slot_inst $slot]
  set location_x [snap [expr {$core_llx + $share * $core_width}] $site_width]
  place_macro -macro_name $name -location [list $location_x $core_lly] \
    -orientation [dict get $odb_orient $orient] -exact
  set lift [expr {fmod($m4_offset - $core_lly - [pin_height $name rd_out\[0\]], $m4_pitch)}]
  if {$lift < 0} { set lift [expr {$lift + $m4_pitch}] }
  [$block findInst $name] setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $location_x [snap [expr {$core_lly + $lift}] 0.001]] \
    -orientation [dict get $odb_orient $orient] -exact
}

# MACRO PIN SIDES
# The LEF pins are checked where they landed: a row macro's signal pins must
# face its channel with clock, address and control at the south end, and an
# aux macro's control pins must point to the middle of the south band.
set control_pins {clk ce_in we_in addr_in*}
foreach {slot master rank orient} [concat $row_slots $aux_slots] {
  set inst [$block findInst [dict get $slot_inst $slot]]
  set box [$inst getBBox]
  set west 0
  set east 0
  set control_y {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set pin_box [$iterm getBBox]
    set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {abs($centre_x - [$box xMin]) < abs($centre_x - [$box xMax])} {
      incr west
    } else {
      incr east
    }
    foreach pattern $control_pins {
      if {[string match $pattern [$mterm getName]]} {
        lappend control_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      }
    }
  }
  set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$west > 0 && $east == 0 ? "west" : ($east > 0 && $west == 0 ? "east" : "both")}]
  set control_end [expr {[tcl::mathfunc::max {*}$control_y] < $centre_y ? "south" : \
    ([tcl::mathfunc::min {*}$control_y] > $centre_y ? "north" : "middle")}]
  puts [format "FLOORPLAN %-3s %-40s %-4s pins %-4s control %s" \
    $slot [$inst getName] [dict get $slot_orient $slot] $side $control_end]

  set index [lsearch -exact $macro_row $slot]
  if {$index >= 0} {
    set facing [expr {$side eq "east" ? $index + 1 : $index - 1}]
    if {$side eq "both" || [lindex $macro_row $facing] ne "channel" || $control_end ne "south"} {
      error "macro $slot does not face its channel with its control pins south"
    }
  } elseif {$control_end ne "north"} {
    error "aux macro $slot has its control pins away from the band's middle"
  }
}

# HALOS
set halo [dbu $floorplan_halo]
foreach slot [dict keys $slot_inst] {
  [$block findInst [dict get $slot_inst $slot]] setHalo $halo $halo $halo $halo
}

# NARROW GAPS
# Any gap under the limit between two macros, or between a macro and the
# core edge, gets a hard blockage, because rows there would get no tap.
set boxes {}
foreach slot [dict keys $slot_inst] {
  set box [[$block findInst [dict get $slot_inst $slot]] getBBox]
  lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 0}]
}
set gaps {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set east $core_urx
  set north $core_ury
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$other eq $box} { continue }
    if {[overlap $y1 $y2 $oy1 $oy2] && $ox1 >= $x2} { set east [expr {min($east, $ox1)}] }
    if {[overlap $x1 $x2 $ox1 $ox2] && $oy1 >= $y2} { set north [expr {min($north, $oy1)}] }
  }
  set west $core_llx
  set south $core_lly
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$other eq $box} { continue }
    if {[overlap $y1 $y2 $oy1 $oy2] && $ox2 <= $x1} { set west [expr {max($west, $ox2)}] }
    if {[overlap $x1 $x2 $ox1 $ox2] && $oy2 <= $y1} { set south [expr {max($south, $oy2)}] }
  }
  if {$east - $x2 > 0.0005 && $east - $x2 < $floorplan_min_gap} { lappend gaps [list $x2 $y1 $east $y2] }
  if {$x1 - $west > 0.0005 && $x1 - $west < $floorplan_min_gap} { lappend gaps [list $west $y1 $x1 $y2] }
  if {$north - $y2 > 0.0005 && $north - $y2 < $floorplan_min_gap} { lappend gaps [list $x1 $y2 $x2 $north] }
  if {$y1 - $south > 0.0005 && $y1 - $south < $floorplan_min_gap} { lappend gaps [list $x1 $south $x2 $y1] }
}
foreach gap [lsort -unique $gaps] {
  create_blockage -region $gap
  puts [format "FLOORPLAN hard blockage %.3f %.3f %.3f %.3f" {*}$gap]
}

# CHANNEL MOUTHS
# The south mouth of every channel, and the north mouth where the register
# port pins enter, are kept half empty for the wires that turn there.
set half_depth [expr {$floorplan_mouth_depth / 2.0}]
foreach channel $channel_table {
  lassign $channel name left right
  set mouth [list $left [expr {$macro_row_bottom - $half_depth}] $right [expr {$macro_row_bottom + $half_depth}]]
  create_blockage -region $mouth -max_density $floorplan_mouth_density
  puts [format "FLOORPLAN partial blockage %s south %.3f %.3f %.3f %.3f" $name {*}$mouth]
  if {$name eq "activation"} {
    set mouth [list $left [expr {$core_ury - $floorplan_mouth_depth}] $right $core_ury]
    create_blockage -region $mouth -max_density $floorplan_mouth_density
    puts [format "FLOORPLAN partial blockage %s north %.3f %.3f %.3f %.3f" $name {*}$mouth]
  }
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $floorplan_tap_distance \
  -halo_width_x $floorplan_halo -halo_width_y $floorplan_halo

# PIN ORDER
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# West and east edges, from south to north. Each east pin takes the y track
# of the west pin of the same name, so neighbours abut.
set edge_order [concat {valid last} [bits data 0 31]]

# South edge, from west to east, in three groups.
set clock_order {clk rst_n}
set scan_order {test_mode scan_en}
for {set i 0} {$i < 8} {incr i} {
  lappend scan_order "scan_in\[$i\]" "scan_out\[$i\]"
}
set stream_order [concat {south_ready south_valid south_last} [bits south_data 0 31]]

# North edge, from west to east, centred on the activation channel.
set north_order [concat [bits reg_wdata 0 31] [bits reg_addr 0 13] \
  {reg_we reg_req ctrl_rst_n ctrl_clk reg_ack reg_irq} [bits reg_rdata 0 31]]

# PIN PLACEMENT
proc place_row {names layer side start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pin $name is not a port of the design"
    }
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set west_step [expr {$pins_west_pitch * [track_pitch $pins_edge_layer y]}]
set band_middle [expr {($core_lly + $macro_row_bottom) / 2.0}]
set west_start [on_track [expr {$band_middle - $west_step * ([llength $edge_order] - 1) / 2.0}] $pins_edge_layer y]
set west_names {}
set east_names {}
foreach name $edge_order {
  lappend west_names west_$name
  lappend east_names east_$name
}
place_row $west_names $pins_edge_layer west $west_start $west_step
place_row $east_names $pins_edge_layer east $west_start $west_step

set south_step [expr {$pins_south_pitch * [track_pitch $pins_side_layer x]}]
place_row $clock_order $pins_side_layer south [on_track $pins_clock_x $pins_side_layer x] $south_step
set scan_start [expr {$pins_scan_x * $die_width - $south_step * ([llength $scan_order] - 1) / 2.0}]
place_row $scan_order $pins_side_layer south [on_track $scan_start $pins_side_layer x] $south_step
set stream_start [expr {$pins_south_stream_x * $die_width - $south_step * ([llength $stream_order] - 1) / 2.0}]
place_row $stream_order $pins_side_layer south [on_track $stream_start $pins_side_layer x] $south_step

set north_step [expr {$pins_north_pitch * [track_pitch $pins_side_layer x]}]
foreach channel $channel_table {
  lassign $channel name left right
  if {$name eq "activation"} { set north_centre [expr {($left + $right) / 2.0}] }
}
set north_start [expr {$north_centre - $north_step * ([llength $north_order] - 1) / 2.0}]
place_row $north_order $pins_side_layer north [on_track $north_start $pins_side_layer x] $north_step

# PIN CHECKS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
foreach west $west_names east $east_names {
  set west_box [[$block findBTerm $west] getBBox]
  set east_box [[$block findBTerm $east] getBBox]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
    error "$west and $east are not on the same track"
  }
}
puts [format "FLOORPLAN west and east pins y %.3f to %.3f um" \
  [microns [[[$block findBTerm [lindex $west_names 0]] getBBox] yMin]] \
  [microns [[[$block findBTerm [lindex $west_names end]] getBBox] yMax]]]

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
$block setMinRoutingLayer [[$tech findLayer [lindex [split $route_signal_layers -] 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $route_top_layer] getRoutingLevel]
$block setMinLayerForClock [[$tech findLayer [lindex [split $route_clock_layers -] 0]] getRoutingLevel]
$block setMaxLayerForClock [[$tech findLayer [lindex [split $route_clock_layers -] 1]] getRoutingLevel]

report_design_area
write_stage $out
