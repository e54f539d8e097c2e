# Liberty of several corners in one timing session. Each corner is a pair
# of a scene name and the library's corner tag, as in {ss SS ff FF}.
proc read_corner_liberty {corners} {
  global platform_dir lib_flavours macro_masters corner_liberty

  define_corners {*}[dict keys $corners]
  set corner_liberty [dict create]
  dict for {scene tag} $corners {
    set files {}
    foreach flavour $lib_flavours {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        # Only the oldest release of a group is read, the one that the
        # platform lists, so that no cell is read twice.
        lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
      }
    }
    # The SRAM views are typical only and serve every corner.
    foreach master $macro_masters {
      lappend files $platform_dir/lib/NLDM/$master.lib
    }
    foreach file $files {
      read_liberty -corner $scene $file
    }
    dict set corner_liberty $scene $files
  }
}

# A second mode gets a scene for each corner, named CORNER_MODE, so that
# repairs and reports see both modes.
proc add_mode_scenes {mode} {
  global corner_liberty

  dict for {scene files} $corner_liberty {
    define_scene ${scene}_$mode -mode $mode -liberty $files
  }
}

proc bar_dont_use {} {
  global place_dont_use place_dont_use_except

  set barred {}
  foreach pattern $place_dont_use {
    foreach cell [get_lib_cells -quiet $pattern] {
      set free 0
      foreach except $place_dont_use_except {
        if {[string match $except [get_name $cell]]} { set free 1 }
      }
      if {!$free} { lappend barred $cell }
    }
  }
  set_dont_use $barred
}

proc set_estimate_rc {} {
  global platform_dir place_wire_rc_clock_layer

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $place_wire_rc_clock_layer
}

# Each gap in the rows takes fill cells of its neighbours' threshold
# voltage, decaps first since they are wide.
proc fill_rows {} {
  global cell_flavours

  set fillers {}
  foreach flavour $cell_flavours {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
}

# Early and late arrival of the rising edge of clk at a pin, in ps.
proc clock_arrival {pin scene} {
  set text [with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]]
  if {[info exists report]} { set text $report }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] at $scene"
  }
  return [list $early $late]
}

# Worst path of each group in every scene, and the totals.
proc timing_figures {prefix label} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts "$prefix $label, scene $scene"
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
  }
  report_tns
  report_tns -min
}

# Worst setup and worst hold slack over all scenes, in ps.
proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ROUTED PARASITICS
# Timing on routed wires takes the parasitics of the sign-off extraction:
# the layout goes out as DEF, the extractor of the open build reads it in a
# process of its own with flow/extract.tcl, and every scene reads the file.
set flow_dir [file dirname [file normalize [info script]]]

proc extract_routed {stem} {
  global flow_dir

  write_def $stem.extract.def
  file delete -force $stem.spef
  exec env IN_DEF=$stem.extract.def OUT=$stem.spef {*}[env_value EXTRACTOR] -log $stem.extract.log \
    [file join $flow_dir extract.tcl] >& /dev/null
  if {![file readable $stem.spef]} { error "the extraction wrote no $stem.spef (see $stem.extract.log)" }
  file delete -force $stem.extract.def
  read_routed_parasitics $stem.spef
  return $stem.spef
}

proc read_routed_parasitics {spef} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $spef
  }
}

# The port budgets' clock reference is picked when the constraints are
# read, on the parasitics of that moment. After the wires change, a session
# extracts them and reads its constraints again, as sign-off would; the
# reference picked on the old wires read input paths 2.6 ps kinder in R07.
proc refresh_routed_timing {stem} {
  global sdc_func sdc_shift

  set spef [extract_routed $stem]
  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
  read_routed_parasitics $spef
}
