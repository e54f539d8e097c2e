source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set in_def [env_value IN_DEF]
set out [env_value OUT]

read_kit_lef
read_def $in_def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and an extraction
# without it misses up to 17 ohm a via. The kit's values go on the cut
# layers in ohms, as the sign-off extraction has them.
foreach {layer ohms} $extract_via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out
puts "EXTRACT [file normalize $out] from [file normalize $in_def]"
