# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_top nyeri_tse
set cell_flavours {L R SL}
set lib_flavours {LVT RVT SLVT}
set lib_corner SS
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# FLOORPLAN
set floorplan_utilization 0.53
set floorplan_aspect 1.5                   ;# die width over height
set floorplan_die {260.928 173.952}        ;# frozen at RTL freeze
set floorplan_margin 1.08                  ;# core to die, four rows
set floorplan_channels {31.5 16.5 31.5}    ;# lanes 0-15, activation, lanes 16-31
set floorplan_channel_fixed {0 0 0}        ;# um a channel keeps, 0 to share the rest
set floorplan_halo 1.0
set floorplan_min_gap 14.0                 ;# narrower gaps are blocked
set floorplan_mouth_depth 5.4
set floorplan_mouth_density 50
set floorplan_aux_x {0.18 0.74}            ;# aux 0 and aux 1, share of core width
set floorplan_tap_distance 15

# Each layer gets x pitch, y pitch, x offset, y offset. M2 follows the
# cell's seven-track pattern, and M4 is moved onto the macro pin pitch.
set floorplan_tracks {
  M1 0.036 0.036 0.009 0.009
  M3 0.036 0.036 0.009 0.009
  M4 0.036 0.048 0.009 0.012
  M5 0.048 0.048 0.012 0.012
  M6 0.048 0.064 0.012 0.016
  M7 0.064 0.064 0.016 0.016
}
set floorplan_m2_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set floorplan_m2_period 0.270

# PINS
set pins_edge_layer M4                     ;# west and east
set pins_side_layer M5                     ;# south and north
set pins_west_pitch 8                      ;# tracks between west pins
set pins_south_pitch 6
set pins_north_pitch 3
set pins_clock_x 2.0                       ;# from the west die edge
set pins_scan_x 0.40                       ;# share of die width, group centre
set pins_south_stream_x 0.62

# POWER GRID
set pdn_rail_width 0.018
set pdn_m5 {0.12 5.4 0.30}                 ;# width, pitch, offset
set pdn_m6 {0.288 5.4 0.513}
set pdn_m7 {0.544 10.8 2.0}
set pdn_macro_m5 {0.12 2.7 0.60}
set pdn_m6_m7_cut_pitch 0.078              ;# V6 cuts 46 nm apart, rule asks 45

# ROUTING
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_top_layer M7

# EXTRACTION
# The kit's via resistances (its RC script gives them in kilohms)
set extract_via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# PLACEMENT
set place_density 0.60
set place_port_band {12.0 12.0}            ;# depth from the edge, reach beyond the pins
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
set place_dont_use_except {HB*}
set place_wire_rc_clock_layer M5
set place_port_buffer BUFx4_ASAP7_75t_L

# SPARE CELLS
# One kit for every cluster, and the clusters of each unit by the name
# prefixes of its registers, both derived in the specification. Spares keep out of the west-to-east bus, the band of the
# west and east pins widened by the margin.
set spare_kit {
  DFFHQNx1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 1
  MAJx2_ASAP7_75t_R 1
  AND4x1_ASAP7_75t_R 1
  NOR3x1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_ties 2                           ;# tie cells a cluster
set spare_clusters {
  cond_array  {u_cond_array.}              9
  sequencer   {u_sequencer. u_stream_in.}  8
  mac0        {{g_group\[0\].}}            3
  mac1        {{g_group\[1\].}}            3
  mac2        {{g_group\[2\].}}            3
  mac3        {{g_group\[3\].}}            3
  embed       {u_embed.}                   3
  registers   {u_csr. u_regport.}          10
  gate_unit   {u_gate_unit.}               2
  mask        {u_mask_applier.}            8
}
set spare_bus_margin 3.0                   ;# um beyond the pin window
set spare_skip {u_csr.staging}              ;# registers that place no cluster
set spare_blockage_margin 3.0              ;# um between a cluster and a blockage
set spare_pitch {2.16 0.27}                ;# kit grid before legalization

# LEAKAGE RECOVERY
# Guard bands in ps, derived in the specification (Leakage recovery).
set recover_setup_guard 10.0               ;# kept at sign-off
set recover_hold_guard 5.0                 ;# kept at sign-off
set recover_setup_allowance 1.0            ;# the flow's timing against sign-off's, same parasitics
set recover_hold_allowance 1.0
set eco_setup_headroom 4.0                 ;# the timing ECO's setup target above the recovery's floor
set recover_resize_headroom 20.0           ;# setup slack a cell needs before it is downsized
set recover_resize_allowance 20.0          ;# kept above the guard band until routed again
set recover_resize_saving 2.0              ;# least leakage saved by a smaller cell, nW at SS
set recover_resize_slew 200.0              ;# most slew at a smaller cell's output, of 320 allowed

# PICTURE
set picture_resolution 0.25                ;# um per pixel

# SCAN
set scan_chains 8
set scan_ctrl_chain 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_sync_patterns {*_sync.* *_sync/*}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_enable_fanout 24
set scan_row_band 2.16                     ;# serpentine band height
set recover_headroom_units {u_csr. u_regport.} ;# their logic keeps the timing ECO's flavours
set recover_slew_ceiling 288.0             ;# most slew on a changed cell's nets, 10% below 320

# SPEED GRADE
# A faster grade's own settings, by stage, in the file that make names
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
