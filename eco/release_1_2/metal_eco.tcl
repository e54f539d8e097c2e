source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set in_db [env_value IN_DB]
set out [env_value OUT]
set nets_file [env_value ECO_NETS]
set build_dir [env_value BUILD_DIR]
file mkdir $build_dir
set stem [file rootname $out]

read_kit_lef
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]
source $nets_file

# MASK FLOOR
# MASK_FLOOR (0x0016) made from spare cells alone. No cell is added, moved
# or removed: spare inputs leave their tie nets for functional nets, spare
# outputs get new nets, and the inputs of the mask register and the read
# data register move to the new logic. Only the nets whose pins change are
# routed again, in a later step.

# NETLIST HELPERS
# Database names keep the escaped brackets, so registers are looked up by
# their names without the backslashes.
set registers [dict create]
foreach inst [$block getInsts] {
  dict set registers [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "no register $name" }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Changed nets, by name, for the routing step.
set changed [dict create]

proc touch {net} {
  dict set ::changed [$net getName] 1
}

# SPARES
# The nearest spare of a cell type to a point, taken once.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set used [dict create]

proc take_spare {cell point} {
  set best ""
  foreach inst $::spares {
    if {[dict exists $::used [$inst getName]]} { continue }
    set match 0
    foreach type $cell {
      if {[string match ${type}_* [[$inst getMaster] getName]]} { set match 1 }
    }
    if {!$match} { continue }
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no spare $cell left" }
  dict set ::used [$best getName] $cell
  $best setDoNotTouch 0
  return $best
}

# A spare cell with its inputs on the given nets (pin net pin net ..) and its
# output on a new net, which is returned.
proc spare_gate {cell point name args} {
  set inst [take_spare $cell $point]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  set output [expr {[string match DFF* $cell] ? "QN" : "Y"}]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $output] connect $net
  touch $net
  regsub {_ASAP7.*} [[$inst getMaster] getName] {} type
  puts [format "METAL %-10s %-34s %s" $type [$inst getName] $name]
  return $net
}

# A signal from the net finder, in the polarity asked for, on the candidate
# nearest a point. The finder proves each candidate against the RTL.
proc tapped {signal polarity point} {
  set key eco_net($signal)
  if {![info exists ::$key]} { error "the net finder gave no net for $signal" }
  set best ""
  foreach {name sense} [set ::$key] {
    if {$sense ne $polarity} { continue }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name of $signal is not in the database" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { continue }
    set gap [distance [centre $driver] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no $polarity net for $signal" }
  return $best
}

# Moves the input pins of registers from their nets to new ones.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ANCHORS
set floor_bits 8
set mask_registers {}
set read_registers {}
for {set bit 0} {$bit < $floor_bits} {incr bit} {
  lappend mask_registers [register u_mask_applier.bin_mask\[$bit\]]
  lappend read_registers [register u_csr.rdata_q\[$bit\]]
}
set address_registers {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend address_registers [register u_csr.access_addr\[$bit\]]
}
set at_mask [mean_centre $mask_registers]
set at_access [mean_centre $address_registers]
set at_read [mean_centre $read_registers]

# ADDRESS DECODE
# The address register holds QN only, so a bit that must be 1 reads 0 on its
# QN net. 0x0016 has bits 1, 2 and 4 set. The decode uses registers alone,
# so it is ready early in the cycle, and the access state (exec) comes in
# last, one gate before each use, since it is late on its own paths.
proc address_qn {bit} {
  return [pin_net [register u_csr.access_addr\[$bit\]] QN]
}
set high_a [spare_gate AND4x1 $at_access eco_floor_addr_high_a \
  A [address_qn 13] B [address_qn 12] C [address_qn 11] D [address_qn 10]]
set high_b [spare_gate AND4x1 $at_access eco_floor_addr_high_b \
  A [address_qn 9] B [address_qn 8] C [address_qn 7] D [address_qn 6]]
set low_zero [spare_gate AND4x1 $at_access eco_floor_addr_low_zero \
  A [address_qn 5] B [address_qn 3] C [address_qn 0] D [address_qn 0]]
set low_one [spare_gate NOR3x1 $at_access eco_floor_addr_low_one \
  A [address_qn 4] B [address_qn 2] C [address_qn 1]]
set address [spare_gate AND4x1 $at_access eco_floor_address \
  A $high_a B $high_b C $low_zero D $low_one]

# WRITE AND REFUSAL
# A write is refused while the engine is busy or takes a frame in the same
# cycle, as for FEAT_SHIFT.
set write_qn [pin_net [register u_csr.access_we] QN]
set write [spare_gate INVx1 $at_access eco_floor_we A $write_qn]
set write_address [spare_gate AND2x2 $at_access eco_floor_write_address A $address B $write]
set not_busy [tapped u_csr.busy inverted $at_access]
set not_accept [tapped u_csr.frame_accept inverted $at_access]
set free [spare_gate AND2x2 $at_access eco_floor_free A $not_busy B $not_accept]
set write_free [spare_gate AND2x2 $at_access eco_floor_write_free A $write_address B $free]
set exec_write [tapped u_csr.exec same $at_access]
set write_floor [spare_gate AND2x2 $at_access eco_floor_write A $write_free B $exec_write]
set write_floor_n [spare_gate NAND2x1 $at_access eco_floor_write_n A $write_free B $exec_write]

# The refusal reaches ERR_BUSY and the error interrupt through loads of
# its inverted net whose logic feeds those registers alone. Only these move
# behind an AND with the floor's own refusal, so the write, read and
# staging enables keep their timing; at 0x0016 they select nothing else.
proc cone_registers {net} {
  set found [dict create]
  set seen [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF|ASYNC_DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
          dict set found [regsub {\[[0-9]+\]$} [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] {}] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

set busy_or_accept [spare_gate INVx1 $at_access eco_floor_engaged A $free]
set write_access [spare_gate AND2x2 $at_access eco_floor_write_access A $write_address B $exec_write]
set not_refused_floor [spare_gate NAND2x1 $at_access eco_floor_not_refused A $write_access B $busy_or_accept]
set counted {u_csr.err_busy u_csr.irq_status}
set index 0
foreach {name sense} $eco_net(u_csr.refused) {
  if {$sense ne "inverted"} { error "refusal net $name is not inverted: the merge needs an OR" }
  set net [$block findNet $name]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
    }
    set fed {}
    foreach output $outputs { lappend fed {*}[cone_registers $output] }
    set fed [lsort -unique $fed]
    if {[llength $fed] == 0} { continue }
    set others 0
    foreach name_fed $fed {
      if {$name_fed ni $counted} { incr others }
    }
    if {$others == 0} { lappend moved $iterm }
    puts "METAL refusal load [$inst getName]/[[$iterm getMTerm] getName] feeds [join $fed {, }]"
  }
  if {[llength $moved] == 0} { continue }
  set merged [spare_gate AND2x2 $at_access eco_floor_refused_$index A $net B $not_refused_floor]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $merged
  }
  touch $net
  puts "METAL refusal net $name: [llength $moved] loads behind the merge"
  incr index
}
if {$index == 0} { error "no load of the refusal feeds ERR_BUSY or the interrupt alone" }

# LONG NETS
# The write data, the write enables and the floor's read-back cross about
# 100 um between the register port and the mask applier, so each gets a
# buffer at its driving end.
set write_to_mask [spare_gate BUFx2 $at_access eco_floor_write_far A $write_floor]
set write_n_to_mask [spare_gate BUFx2 $at_access eco_floor_write_n_far A $write_floor_n]
set data_to_mask {}
for {set bit 0} {$bit < $floor_bits} {incr bit} {
  set data_register [register u_csr.access_wdata\[$bit\]]
  lappend data_to_mask [spare_gate BUFx2 [centre $data_register] eco_floor_wdata_qn_$bit A [pin_net $data_register QN]]
}

# FLOOR REGISTER
# Synchronous reset with the compute domain. The write select gives the
# inverse of the next value, which the NOR clears in reset.
set reset_n [tapped u_csr.rst_n inverted $at_mask]
set floor_qn {}
set floor_flops {}
for {set bit 0} {$bit < $floor_bits} {incr bit} {
  set flop [take_spare DFFHQNx1 $at_mask]
  lappend floor_flops $flop
  set qn [odb::dbNet_create $block eco_floor_qn_$bit]
  [$flop findITerm QN] connect $qn
  touch $qn
  puts [format "METAL %-10s %-34s %s" DFFHQNx1 [$flop getName] eco_floor_qn_$bit]
  lappend floor_qn $qn
  set next_n [spare_gate AO22x1 [centre $flop] eco_floor_next_n_$bit \
    A1 $write_to_mask A2 [lindex $data_to_mask $bit] B1 $write_n_to_mask B2 $qn]
  set next [spare_gate NOR2x1 [centre $flop] eco_floor_next_$bit A $next_n B $reset_n]
  set d [$flop findITerm D]
  touch [$d getNet]
  [$d getNet] setDoNotTouch 0
  $d disconnect
  $d connect $next
}

# COMPARE AND SELECT
# The mask is at least the floor when mask + ~floor + 1 carries out of
# bit 7. Bit 0's carry in is 1, so its carry is an OR.
set floor_pos {}
for {set bit 0} {$bit < $floor_bits} {incr bit} {
  lappend floor_pos [spare_gate INVx1 [centre [lindex $floor_flops $bit]] eco_floor_$bit A [lindex $floor_qn $bit]]
}
set masks {}
foreach flop $mask_registers {
  lappend masks [pin_net $flop D]
}
set carry [spare_gate OR2x2 $at_mask eco_floor_carry_1 A [lindex $masks 0] B [lindex $floor_qn 0]]
for {set bit 1} {$bit < $floor_bits} {incr bit} {
  set carry [spare_gate MAJx2 $at_mask eco_floor_carry_[expr {$bit + 1}] \
    A [lindex $masks $bit] B [lindex $floor_qn $bit] C $carry]
}
set below [spare_gate INVx1 $at_mask eco_floor_below A $carry]
for {set bit 0} {$bit < $floor_bits} {incr bit} {
  set flop [lindex $mask_registers $bit]
  set chosen [spare_gate AO22x1 [centre $flop] eco_floor_mask_$bit \
    A1 $carry A2 [lindex $masks $bit] B1 $below B2 [lindex $floor_pos $bit]]
  move_pin $flop D $chosen
}

# READ-BACK
# The floor joins the read data where the register map's value is formed,
# ahead of the access state and reset gating, so that a read of 0x0016
# returns it as any other register: value[i] | (address & floor[i]), which
# is value[i] alone at every other address. Where the value is an inverter
# of its inverted form, a NAND2 of that form and the floor term takes the
# inverter's place, and the inverter stays with its input tied and its
# output open. Elsewhere an AO21 follows the value.
set value_drivers {}
for {set bit 0} {$bit < $floor_bits} {incr bit} {
  foreach {name sense} $eco_net(u_csr.register_value\[$bit\]) {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} { lappend value_drivers [$iterm getInst] }
    }
  }
}
set address_far [spare_gate BUFx2 [mean_centre $value_drivers] eco_floor_address_far A $address]

proc tie_net {point} {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match spare_*_low [$net getName]]} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set gap [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return $best
}

for {set bit 0} {$bit < $floor_bits} {incr bit} {
  set flop [lindex $floor_flops $bit]
  set far [spare_gate BUFx2 [centre $flop] eco_floor_far_$bit A [lindex $floor_pos $bit]]
  set value ""
  set inverse ""
  foreach {name sense} $eco_net(u_csr.register_value\[$bit\]) {
    if {$sense eq "same" && $value eq ""} { set value [$block findNet $name] }
    if {$sense eq "inverted" && $inverse eq ""} { set inverse [$block findNet $name] }
  }
  if {$value eq ""} { error "no net carries read value bit $bit" }
  set driver ""
  foreach iterm [$value getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set point [centre $driver]
  if {$inverse ne "" && [string match INV* [[$driver getMaster] getName]] \
      && [[$driver findITerm A] getNet] eq $inverse} {
    set term_n [spare_gate NAND2x1 $point eco_floor_read_$bit A $address_far B $far]
    set gate [take_spare NAND2x1 $point]
    foreach {pin net} [list A $inverse B $term_n] {
      set iterm [$gate findITerm $pin]
      touch [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
    [$driver findITerm Y] disconnect
    [$gate findITerm Y] connect $value
    set tie [tie_net $point]
    $tie setDoNotTouch 0
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tie
    touch $tie
    touch $value
    puts [format "METAL %-10s %-34s %s in place of %s" NAND2x1 [$gate getName] [$value getName] [$driver getName]]
  } else {
    set loads {}
    foreach iterm [$value getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set merged [spare_gate AO21x1 $point eco_floor_value_$bit A1 $address_far A2 $far B $value]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $merged
    }
    touch $value
  }
}

# RESULT
# The changed nets lose their wires, and the routing step routes them with
# every other wire held.
set handle [open $stem.changed w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $handle $name
}
close $handle
set counts [dict create]
dict for {name cell} $used { dict incr counts $cell }
dict for {cell count} $counts { puts "METAL uses $count $cell" }
puts "METAL [dict size $used] spare cells used, [dict size $changed] nets changed"
write_db $out
write_def $stem.def
