include = ["signoff/nyeri_tse_1200.limits.toml", "signoff/block.toml"]
design = "build/1200/design.json"

[files]
synth = "build/1200/syn/nyeri_tse.v"
def = "build/1200/pnr/6_final.def"
gds = "build/1200/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nyeri_tse_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/nyeri_tse_shift.sdc"]

# DIRECT CONTROL RESET
# The crossings check finds the direct control reset's paths into the
# register port on this configuration's netlist only, although each
# configuration's port takes the direct reset alike.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["ctrl_rst_n"]
to = ["u_regport.ack_q", "u_regport.irq_q", "u_regport.state", "u_regport.cross_req", "u_regport.noresp", "u_regport.down_count",
      "u_regport.rdata_q", "u_regport.cross_we", "u_regport.cross_addr", "u_regport.cross_wdata"]
reason = "the control domain's direct reset drops reg_ack and reg_irq with ctrl_clk stopped, and from the first ctrl_clk edge after the fall it holds the port's access sequence idle and stops the capture of the held request; each of these registers takes its reset or its own next value at the edge that the fall meets, the delayed synchronous reset clears them two cycles later, and the release is synchronous to ctrl_clk"

# FAULTS
# Each own check against a fault planted in the built files or the RTL. The
# commands judge the files in place and rebuild nothing.
[[fault]]
name = "weight_macro_unflipped"
build = "python3 tests/faults/flip_weight_macro.py build/1200"
command = "make check-floorplan GRADE=1200 THREADS=4"
says = "is S, plan FS"
needs = ["build/1200/pnr/2_1_floorplan.def", "build/1200/pnr/3_place.def"]

[[fault]]
name = "clock_leaf_detour"
build = "python3 tests/faults/detour_clock_net.py build/1200"
command = "make check-clock GRADE=1200 THREADS=4"
says = "CLOCK FAIL skew"
needs = ["build/1200/pnr/6_final.odb", "build/1200/pnr/6_final.ss.spef", "build/1200/pnr/6_final.tt.spef", "build/1200/pnr/6_final.ff.spef"]

[[fault]]
name = "every_cell_slvt"
build = "python3 tests/faults/all_slvt.py build/1200"
command = "make check-vt GRADE=1200 THREADS=4"
says = "VT FAIL SLVT share 100.0 %"
needs = ["build/1200/pnr/6_final.def"]

[[fault]]
name = "acknowledge_out_of_reset"
patch = "tests/faults/ack_no_reset.patch"
command = "make check-xcheck GRADE=1200 THREADS=4"
says = "XCHECK FAIL after reset"

[[fault]]
name = "port_early_refusal"
patch = "tests/faults/port_early_refusal.patch"
command = "make check-port GRADE=1200 THREADS=4"
says = "write performed and refused with noresp"

[[fault]]
name = "south_clock_gate_slot"
patch = "tests/faults/south_clock_gate_slot.patch"
command = "make check-south GRADE=1200 THREADS=4"
says = "sent with none due"

[[fault]]
name = "scan_input_from_other_chain"
build = "python3 tests/faults/cross_scan_chains.py build/1200"
command = "make check-scan GRADE=1200 THREADS=4"
says = "output follows scan_in[5]"
needs = ["build/1200/pnr/6_final.v"]

[[fault]]
name = "view_arc_late"
build = "python3 tests/faults/shift_view_arc.py build/1200"
command = "make check-views GRADE=1200 THREADS=4"
says = "VIEWS MISMATCH tt output east_valid"
needs = ["build/1200/pnr/6_final.odb", "build/1200/pnr/6_final.ss.spef", "build/1200/pnr/6_final.tt.spef", "build/1200/pnr/6_final.ff.spef"]

[[fault]]
name = "east_pin_off_track"
build = "python3 tests/faults/offset_east_pin.py build/1200"
command = "make check-abutment GRADE=1200 THREADS=4"
says = "east_data[5] to west_data[5]: y spans differ"

[[fault]]
name = "west_pins_swapped"
build = "python3 tests/faults/swap_west_pins.py build/1200"
command = "make check-pins GRADE=1200 THREADS=4"
says = "PINS FAIL"
needs = ["build/1200/pnr/6_final.def"]

[[fault]]
name = "stale_sdc_budget"
build = "python3 tests/faults/stale_sdc_budget.py build/1200"
command = "make check-sdc GRADE=1200 THREADS=4"
says = "SDC FAIL"
needs = ["build/1200/pnr/6_final.odb", "build/1200/pnr/6_final.ss.spef", "build/1200/pnr/6_final.tt.spef", "build/1200/pnr/6_final.ff.spef"]

[[fault]]
name = "period_from_environment"
build = "python3 tests/faults/period_from_environment.py build/1200"
command = "make check-sdc GRADE=1200 THREADS=4"
says = "SDC FAIL"
needs = ["build/1200/pnr/6_final.odb", "build/1200/pnr/6_final.ss.spef", "build/1200/pnr/6_final.tt.spef", "build/1200/pnr/6_final.ff.spef"]

# POWER FEED POINTS (written by scripts/power_sources.py)
[power.sources]
VDD = [["M7", 8.480, 10.0], ["M7", 8.480, 30.0], ["M7", 8.480, 50.0], ["M7", 8.480, 70.0], ["M7", 8.480, 90.0], ["M7", 8.480, 110.0], ["M7", 8.480, 130.0], ["M7", 8.480, 150.0], ["M7", 8.480, 170.0], ["M7", 19.280, 10.0], ["M7", 19.280, 30.0], ["M7", 19.280, 50.0], ["M7", 19.280, 70.0], ["M7", 19.280, 90.0], ["M7", 19.280, 110.0], ["M7", 19.280, 130.0], ["M7", 19.280, 150.0], ["M7", 19.280, 170.0], ["M7", 30.080, 10.0], ["M7", 30.080, 30.0], ["M7", 30.080, 50.0], ["M7", 30.080, 70.0], ["M7", 30.080, 90.0], ["M7", 30.080, 110.0], ["M7", 30.080, 130.0], ["M7", 30.080, 150.0], ["M7", 30.080, 170.0], ["M7", 40.880, 10.0], ["M7", 40.880, 30.0], ["M7", 40.880, 50.0], ["M7", 40.880, 70.0], ["M7", 40.880, 90.0], ["M7", 40.880, 110.0], ["M7", 40.880, 130.0], ["M7", 40.880, 150.0], ["M7", 40.880, 170.0], ["M7", 51.680, 10.0], ["M7", 51.680, 30.0], ["M7", 51.680, 50.0], ["M7", 51.680, 70.0], ["M7", 51.680, 90.0], ["M7", 51.680, 110.0], ["M7", 51.680, 130.0], ["M7", 51.680, 150.0], ["M7", 51.680, 170.0], ["M7", 62.480, 10.0], ["M7", 62.480, 30.0], ["M7", 62.480, 50.0], ["M7", 62.480, 70.0], ["M7", 62.480, 90.0], ["M7", 62.480, 110.0], ["M7", 62.480, 130.0], ["M7", 62.480, 150.0], ["M7", 62.480, 170.0], ["M7", 73.280, 10.0], ["M7", 73.280, 30.0], ["M7", 73.280, 50.0], ["M7", 73.280, 70.0], ["M7", 73.280, 90.0], ["M7", 73.280, 110.0], ["M7", 73.280, 130.0], ["M7", 73.280, 150.0], ["M7", 73.280, 170.0], ["M7", 84.080, 10.0], ["M7", 84.080, 30.0], ["M7", 84.080, 50.0], ["M7", 84.080, 70.0], ["M7", 84.080, 90.0], ["M7", 84.080, 110.0], ["M7", 84.080, 130.0], ["M7", 84.080, 150.0], ["M7", 84.080, 170.0], ["M7", 94.880, 10.0], ["M7", 94.880, 30.0], ["M7", 94.880, 50.0], ["M7", 94.880, 70.0], ["M7", 94.880, 90.0], ["M7", 94.880, 110.0], ["M7", 94.880, 130.0], ["M7", 94.880, 150.0], ["M7", 94.880, 170.0], ["M7", 105.680, 10.0], ["M7", 105.680, 30.0], ["M7", 105.680, 50.0], ["M7", 105.680, 70.0], ["M7", 105.680, 90.0], ["M7", 105.680, 110.0], ["M7", 105.680, 130.0], ["M7", 105.680, 150.0], ["M7", 105.680, 170.0], ["M7", 116.480, 10.0], ["M7", 116.480, 30.0], ["M7", 116.480, 50.0], ["M7", 116.480, 70.0], ["M7", 116.480, 90.0], ["M7", 116.480, 110.0], ["M7", 116.480, 130.0], ["M7", 116.480, 150.0], ["M7", 116.480, 170.0], ["M7", 127.280, 10.0], ["M7", 127.280, 30.0], ["M7", 127.280, 50.0], ["M7", 127.280, 70.0], ["M7", 127.280, 90.0], ["M7", 127.280, 110.0], ["M7", 127.280, 130.0], ["M7", 127.280, 150.0], ["M7", 127.280, 170.0], ["M7", 138.080, 10.0], ["M7", 138.080, 30.0], ["M7", 138.080, 50.0], ["M7", 138.080, 70.0], ["M7", 138.080, 90.0], ["M7", 138.080, 110.0], ["M7", 138.080, 130.0], ["M7", 138.080, 150.0], ["M7", 138.080, 170.0], ["M7", 148.880, 10.0], ["M7", 148.880, 30.0], ["M7", 148.880, 50.0], ["M7", 148.880, 70.0], ["M7", 148.880, 90.0], ["M7", 148.880, 110.0], ["M7", 148.880, 130.0], ["M7", 148.880, 150.0], ["M7", 148.880, 170.0], ["M7", 159.680, 10.0], ["M7", 159.680, 30.0], ["M7", 159.680, 50.0], ["M7", 159.680, 70.0], ["M7", 159.680, 90.0], ["M7", 159.680, 110.0], ["M7", 159.680, 130.0], ["M7", 159.680, 150.0], ["M7", 159.680, 170.0], ["M7", 170.480, 10.0], ["M7", 170.480, 30.0], ["M7", 170.480, 50.0], ["M7", 170.480, 70.0], ["M7", 170.480, 90.0], ["M7", 170.480, 110.0], ["M7", 170.480, 130.0], ["M7", 170.480, 150.0], ["M7", 170.480, 170.0], ["M7", 181.280, 10.0], ["M7", 181.280, 30.0], ["M7", 181.280, 50.0], ["M7", 181.280, 70.0], ["M7", 181.280, 90.0], ["M7", 181.280, 110.0], ["M7", 181.280, 130.0], ["M7", 181.280, 150.0], ["M7", 181.280, 170.0], ["M7", 192.080, 10.0], ["M7", 192.080, 30.0], ["M7", 192.080, 50.0], ["M7", 192.080, 70.0], ["M7", 192.080, 90.0], ["M7", 192.080, 110.0], ["M7", 192.080, 130.0], ["M7", 192.080, 150.0], ["M7", 192.080, 170.0], ["M7", 202.880, 10.0], ["M7", 202.880, 30.0], ["M7", 202.880, 50.0], ["M7", 202.880, 70.0], ["M7", 202.880, 90.0], ["M7", 202.880, 110.0], ["M7", 202.880, 130.0], ["M7", 202.880, 150.0], ["M7", 202.880, 170.0], ["M7", 213.680, 10.0], ["M7", 213.680, 30.0], ["M7", 213.680, 50.0], ["M7", 213.680, 70.0], ["M7", 213.680, 90.0], ["M7", 213.680, 110.0], ["M7", 213.680, 130.0], ["M7", 213.680, 150.0], ["M7", 213.680, 170.0], ["M7", 224.480, 10.0], ["M7", 224.480, 30.0], ["M7", 224.480, 50.0], ["M7", 224.480, 70.0], ["M7", 224.480, 90.0], ["M7", 224.480, 110.0], ["M7", 224.480, 130.0], ["M7", 224.480, 150.0], ["M7", 224.480, 170.0], ["M7", 235.280, 10.0], ["M7", 235.280, 30.0], ["M7", 235.280, 50.0], ["M7", 235.280, 70.0], ["M7", 235.280, 90.0], ["M7", 235.280, 110.0], ["M7", 235.280, 130.0], ["M7", 235.280, 150.0], ["M7", 235.280, 170.0], ["M7", 246.080, 10.0], ["M7", 246.080, 30.0], ["M7", 246.080, 50.0], ["M7", 246.080, 70.0], ["M7", 246.080, 90.0], ["M7", 246.080, 110.0], ["M7", 246.080, 130.0], ["M7", 246.080, 150.0], ["M7", 246.080, 170.0], ["M7", 256.880, 10.0], ["M7", 256.880, 30.0], ["M7", 256.880, 50.0], ["M7", 256.880, 70.0], ["M7", 256.880, 90.0], ["M7", 256.880, 110.0], ["M7", 256.880, 130.0], ["M7", 256.880, 150.0], ["M7", 256.880, 170.0]]
VSS = [["M7", 3.080, 20.0], ["M7", 3.080, 40.0], ["M7", 3.080, 60.0], ["M7", 3.080, 80.0], ["M7", 3.080, 100.0], ["M7", 3.080, 120.0], ["M7", 3.080, 140.0], ["M7", 3.080, 160.0], ["M7", 13.880, 20.0], ["M7", 13.880, 40.0], ["M7", 13.880, 60.0], ["M7", 13.880, 80.0], ["M7", 13.880, 100.0], ["M7", 13.880, 120.0], ["M7", 13.880, 140.0], ["M7", 13.880, 160.0], ["M7", 24.680, 20.0], ["M7", 24.680, 40.0], ["M7", 24.680, 60.0], ["M7", 24.680, 80.0], ["M7", 24.680, 100.0], ["M7", 24.680, 120.0], ["M7", 24.680, 140.0], ["M7", 24.680, 160.0], ["M7", 35.480, 20.0], ["M7", 35.480, 40.0], ["M7", 35.480, 60.0], ["M7", 35.480, 80.0], ["M7", 35.480, 100.0], ["M7", 35.480, 120.0], ["M7", 35.480, 140.0], ["M7", 35.480, 160.0], ["M7", 46.280, 20.0], ["M7", 46.280, 40.0], ["M7", 46.280, 60.0], ["M7", 46.280, 80.0], ["M7", 46.280, 100.0], ["M7", 46.280, 120.0], ["M7", 46.280, 140.0], ["M7", 46.280, 160.0], ["M7", 57.080, 20.0], ["M7", 57.080, 40.0], ["M7", 57.080, 60.0], ["M7", 57.080, 80.0], ["M7", 57.080, 100.0], ["M7", 57.080, 120.0], ["M7", 57.080, 140.0], ["M7", 57.080, 160.0], ["M7", 67.880, 20.0], ["M7", 67.880, 40.0], ["M7", 67.880, 60.0], ["M7", 67.880, 80.0], ["M7", 67.880, 100.0], ["M7", 67.880, 120.0], ["M7", 67.880, 140.0], ["M7", 67.880, 160.0], ["M7", 78.680, 20.0], ["M7", 78.680, 40.0], ["M7", 78.680, 60.0], ["M7", 78.680, 80.0], ["M7", 78.680, 100.0], ["M7", 78.680, 120.0], ["M7", 78.680, 140.0], ["M7", 78.680, 160.0], ["M7", 89.480, 20.0], ["M7", 89.480, 40.0], ["M7", 89.480, 60.0], ["M7", 89.480, 80.0], ["M7", 89.480, 100.0], ["M7", 89.480, 120.0], ["M7", 89.480, 140.0], ["M7", 89.480, 160.0], ["M7", 100.280, 20.0], ["M7", 100.280, 40.0], ["M7", 100.280, 60.0], ["M7", 100.280, 80.0], ["M7", 100.280, 100.0], ["M7", 100.280, 120.0], ["M7", 100.280, 140.0], ["M7", 100.280, 160.0], ["M7", 111.080, 20.0], ["M7", 111.080, 40.0], ["M7", 111.080, 60.0], ["M7", 111.080, 80.0], ["M7", 111.080, 100.0], ["M7", 111.080, 120.0], ["M7", 111.080, 140.0], ["M7", 111.080, 160.0], ["M7", 121.880, 20.0], ["M7", 121.880, 40.0], ["M7", 121.880, 60.0], ["M7", 121.880, 80.0], ["M7", 121.880, 100.0], ["M7", 121.880, 120.0], ["M7", 121.880, 140.0], ["M7", 121.880, 160.0], ["M7", 132.680, 20.0], ["M7", 132.680, 40.0], ["M7", 132.680, 60.0], ["M7", 132.680, 80.0], ["M7", 132.680, 100.0], ["M7", 132.680, 120.0], ["M7", 132.680, 140.0], ["M7", 132.680, 160.0], ["M7", 143.480, 20.0], ["M7", 143.480, 40.0], ["M7", 143.480, 60.0], ["M7", 143.480, 80.0], ["M7", 143.480, 100.0], ["M7", 143.480, 120.0], ["M7", 143.480, 140.0], ["M7", 143.480, 160.0], ["M7", 154.280, 20.0], ["M7", 154.280, 40.0], ["M7", 154.280, 60.0], ["M7", 154.280, 80.0], ["M7", 154.280, 100.0], ["M7", 154.280, 120.0], ["M7", 154.280, 140.0], ["M7", 154.280, 160.0], ["M7", 165.080, 20.0], ["M7", 165.080, 40.0], ["M7", 165.080, 60.0], ["M7", 165.080, 80.0], ["M7", 165.080, 100.0], ["M7", 165.080, 120.0], ["M7", 165.080, 140.0], ["M7", 165.080, 160.0], ["M7", 175.880, 20.0], ["M7", 175.880, 40.0], ["M7", 175.880, 60.0], ["M7", 175.880, 80.0], ["M7", 175.880, 100.0], ["M7", 175.880, 120.0], ["M7", 175.880, 140.0], ["M7", 175.880, 160.0], ["M7", 186.680, 20.0], ["M7", 186.680, 40.0], ["M7", 186.680, 60.0], ["M7", 186.680, 80.0], ["M7", 186.680, 100.0], ["M7", 186.680, 120.0], ["M7", 186.680, 140.0], ["M7", 186.680, 160.0], ["M7", 197.480, 20.0], ["M7", 197.480, 40.0], ["M7", 197.480, 60.0], ["M7", 197.480, 80.0], ["M7", 197.480, 100.0], ["M7", 197.480, 120.0], ["M7", 197.480, 140.0], ["M7", 197.480, 160.0], ["M7", 208.280, 20.0], ["M7", 208.280, 40.0], ["M7", 208.280, 60.0], ["M7", 208.280, 80.0], ["M7", 208.280, 100.0], ["M7", 208.280, 120.0], ["M7", 208.280, 140.0], ["M7", 208.280, 160.0], ["M7", 219.080, 20.0], ["M7", 219.080, 40.0], ["M7", 219.080, 60.0], ["M7", 219.080, 80.0], ["M7", 219.080, 100.0], ["M7", 219.080, 120.0], ["M7", 219.080, 140.0], ["M7", 219.080, 160.0], ["M7", 229.880, 20.0], ["M7", 229.880, 40.0], ["M7", 229.880, 60.0], ["M7", 229.880, 80.0], ["M7", 229.880, 100.0], ["M7", 229.880, 120.0], ["M7", 229.880, 140.0], ["M7", 229.880, 160.0], ["M7", 240.680, 20.0], ["M7", 240.680, 40.0], ["M7", 240.680, 60.0], ["M7", 240.680, 80.0], ["M7", 240.680, 100.0], ["M7", 240.680, 120.0], ["M7", 240.680, 140.0], ["M7", 240.680, 160.0], ["M7", 251.480, 20.0], ["M7", 251.480, 40.0], ["M7", 251.480, 60.0], ["M7", 251.480, 80.0], ["M7", 251.480, 100.0], ["M7", 251.480, 120.0], ["M7", 251.480, 140.0], ["M7", 251.480, 160.0]]
# END OF POWER FEED POINTS
