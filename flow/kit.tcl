proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc read_kit_lef {} {
  global platform_dir cell_flavours macro_masters

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc read_kit_liberty {} {
  global platform_dir lib_flavours lib_corner macro_masters

  # Cell libraries go first, so that their picosecond unit is the session's.
  foreach flavour $lib_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${lib_corner}_nldm_*.lib*]] {
        read_liberty $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

proc read_kit {} {
  read_kit_lef
  read_kit_liberty
}

proc write_stage {path} {
  write_db $path
  write_def [file rootname $path].def
  puts "STAGE written [file normalize $path] and [file rootname $path].def"
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
