source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set in_db [env_value IN_DB]
set out [env_value OUT]
set_thread_count [env_value THREADS]

read_kit_lef
read_db $in_db
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Macro supply pins are read from the LEF views (USE POWER or GROUND), so
# that a view with further supply pins is joined in full.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  lappend macros $inst
  set pattern "^[string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} [$inst getName]]\$"
  foreach mterm [$master getMTerms] {
    set pin_pattern "^[$mterm getName]\$"
    switch [$mterm getSigType] {
      POWER  { add_global_connection -net VDD -inst_pattern $pattern -pin_pattern $pin_pattern -power }
      GROUND { add_global_connection -net VSS -inst_pattern $pattern -pin_pattern $pin_pattern -ground }
    }
  }
}
global_connect

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $route_top_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
lassign $pdn_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $pdn_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $pdn_m7 width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# MACRO GRID
# M5 straps cross the macros' M4 supply bars and join the core's M6. The
# grid's halo stays inside the cut rows, so that the last rail under a
# macro still meets a core strap.
set grid_halo [expr {$floorplan_halo / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
lassign $pdn_macro_m5 width pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# GRID CHECKS
set failures 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "PDN check_power_grid $net_name failed: $message"
    incr failures
  }
}

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $route_top_layer] getRoutingLevel]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        puts "PDN $net_name has a shape on [$layer getName]"
        incr failures
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $route_top_layer} {
          puts "PDN pin of $net_name on [[$box getTechLayer] getName]"
          incr failures
        }
      }
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "PDN unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} { incr failures }

if {$failures > 0} {
  error "power grid checks failed ($failures)"
}
puts "PDN grid checks passed for [llength $macros] macros"

write_stage $out
