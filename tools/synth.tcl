set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set libdir $::env(PLATFORM_DIR)/lib/NLDM
set lefdir $::env(PLATFORM_DIR)/lef
file mkdir $out

# LIBRARIES
# The first file sets the units (ps, fF), so LVT comes first and the macros last.
# RVT stays out of synthesis: with it here, synthesis built three quarters of
# the cells in RVT and placement missed by 72 ps, against 1 ps with LVT and
# SLVT alone (runs P02 and P03). The router's sizing brings RVT in later.
foreach vt {LVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $libdir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $libdir/$macro.lib
}

read_lef -tech $lefdir/asap7_tech_1x_201209.lef
read_lef -library [list $lefdir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lefdir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lefdir/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $lefdir/fakeram7_256x256.lef $lefdir/fakeram_256x128.lef $lefdir/fakeram_256x64.lef]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
# Weak cells stay out as in the platform. Only the rising-edge flops with QN
# (DFFHQN) are left, because each has a scan twin (SDFH) for the swap after the
# floorplan. The asynchronous-clear flop stays for the reset synchronizers.
# Clock gates are not inferred, but the instantiated ones stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
# The SoC may hold or pulse either reset at any time, so synthesis must not
# rest on the reset sequence (-block). Without it the direct reset term of
# the register port's acknowledge was dropped, and the equivalence check
# found a stale acknowledge after a second short ctrl_rst_n pulse.
set_design_rules -same_polarity -block
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
# Paths between registers are lengthened by 8% in the layout estimate, which
# leaves room for the wires of a die wider than the estimate assumes.
set_layout_estimate -figures {derate 0.08}
synthesize -stages $out/stages -removed $out/removed.txt

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/checks.txt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
