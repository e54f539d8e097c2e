# OUTLINE
# The compact derivative's outline, derived in the specification (Compact
# derivative). A trial gives another die width in OUTLINE_WIDTH, and the
# height follows from the aspect ratio.
set floorplan_die {229.824 153.216}
if {[info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne ""} {
  set floorplan_die [list $::env(OUTLINE_WIDTH) [format %.3f [expr {$::env(OUTLINE_WIDTH) / $floorplan_aspect}]]]
}

# Starting utilization follows from the outline, 68% at run C09's.
set floorplan_utilization 0.68

# Abutted copies share one grid only at a multiple of 1.728 um.
set outline_grid 1.728
set grid_steps [expr {[lindex $floorplan_die 0] / $outline_grid}]
if {abs($grid_steps - round($grid_steps)) > 1e-6} {
  error "die width [lindex $floorplan_die 0] um is not a multiple of $outline_grid um"
}

# CHANNELS
# The activation channel keeps its planned width, and the lane channels
# give up what the narrower core takes.
set floorplan_channel_fixed {0 16.5 0}
