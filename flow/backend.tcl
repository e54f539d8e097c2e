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
