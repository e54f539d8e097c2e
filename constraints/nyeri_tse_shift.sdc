# CLOCKS
# The tester drives both clocks from one timing set, so they are timed as
# synchronous here. A capture pulse clocks one domain only, which makes the
# paths between them pessimistic but never wrong.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode bypasses the reset synchronizers. The scan enable stays free, so
# shift, slow capture and the enable's own paths are all timed here.
set_case_analysis 1 [get_ports test_mode]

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

# compute domain
# rst_n passes the bypassed synchronizers and is timed like any input.
set clk_inputs [get_ports {rst_n west_* south_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {east_* south_valid south_last south_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# control domain
set ctrl_inputs [get_ports {ctrl_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set ctrl_outputs [get_ports {reg_rdata[*] reg_ack reg_irq scan_out[7]}]
set_input_delay {*}$ctrl_outside -max 4000 $ctrl_inputs
set_input_delay {*}$ctrl_outside -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_outside -max 4000 $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0 $ctrl_outputs

# scan enable, timed to the registers of each domain
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ctrl_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ctrl_outside -min 0 -add_delay [get_ports scan_en]
