# CLOCKS
# The 1.2 GHz grade sets CLK_PERIOD_PS to 833. The reset and crossing bounds
# below follow the compute period.
set clk_period 943
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctrl_clk -period 5000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The SoC holds scan enable and test mode low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {south_valid south_last south_data[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so the macros get twice the cell derate,
# and their setup and hold times grow by the same 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# west spectrum input
set_input_delay {*}$clk_outside -max 380 [get_ports west_*]
set_input_delay {*}$clk_outside -min 0 [get_ports west_*]

# east spectrum output
set_output_delay {*}$clk_outside -max 380 [get_ports east_*]
set_output_delay {*}$clk_outside -min 0 [get_ports east_*]

# south result stream
set_input_delay {*}$clk_outside -max 520 [get_ports south_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports south_ready]
set_output_delay {*}$clk_outside -max 520 [get_ports {south_valid south_last south_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {south_valid south_last south_data[*]}]

# register port
set_input_delay {*}$ctrl_outside -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$ctrl_outside -max 2250 [get_ports {reg_rdata[*] reg_ack reg_irq}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {reg_rdata[*] reg_ack reg_irq}]

# SCAN PORTS
# The chains shift only in test mode. Their inputs are held like the scan
# enable, since with SE low the chain heads have no check to time them against.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain outputs are gated by scan_en in layout, so they are constant here
# and need no delay.

# RESETS
# rst_n and ctrl_rst_n are asynchronous. With test mode low they reach the
# clear pins of the reset synchronizers, and through the first stages' clear
# arcs the direct-reset logic (south_valid, reg_ack, reg_irq and the south
# handshake). The bound covers the clear pins, and the integrator times the
# clear arcs as asynchronous. The test-mode bypass is timed in shift mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}] -to [all_registers -async_pins]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# CLOCK CROSSINGS
# clk and ctrl_clk are asynchronous, and every crossing passes a synchronizer
# or a bus qualified by one. Setup is bounded by one compute period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
# Same bound in the other direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
