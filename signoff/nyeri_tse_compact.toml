include = ["signoff/nyeri_tse_compact.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/compact/syn/nyeri_tse.v"
def = "build/compact/pnr/6_final.def"
gds = "build/compact/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nyeri_tse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nyeri_tse_shift.sdc"]

# FAULTS
# Each own check against a fault planted in the built files or the RTL. The
# commands judge the files in place and rebuild nothing.
[[fault]]
name = "weight_macro_unflipped"
build = "python3 tests/faults/flip_weight_macro.py build/compact"
command = "make check-floorplan GRADE=compact THREADS=4"
says = "is S, plan FS"
needs = ["build/compact/pnr/2_1_floorplan.def", "build/compact/pnr/3_place.def"]

[[fault]]
name = "clock_leaf_detour"
build = "python3 tests/faults/detour_clock_net.py build/compact"
command = "make check-clock GRADE=compact THREADS=4"
says = "CLOCK FAIL skew"
needs = ["build/compact/pnr/6_final.odb", "build/compact/pnr/6_final.ss.spef", "build/compact/pnr/6_final.tt.spef", "build/compact/pnr/6_final.ff.spef"]

[[fault]]
name = "every_cell_slvt"
build = "python3 tests/faults/all_slvt.py build/compact"
command = "make check-vt GRADE=compact THREADS=4"
says = "VT FAIL SLVT share 100.0 %"
needs = ["build/compact/pnr/6_final.def"]

[[fault]]
name = "acknowledge_out_of_reset"
patch = "tests/faults/ack_no_reset.patch"
command = "make check-xcheck GRADE=compact THREADS=4"
says = "XCHECK FAIL after reset"

[[fault]]
name = "port_early_refusal"
patch = "tests/faults/port_early_refusal.patch"
command = "make check-port GRADE=compact THREADS=4"
says = "write performed and refused with noresp"

[[fault]]
name = "south_clock_gate_slot"
patch = "tests/faults/south_clock_gate_slot.patch"
command = "make check-south GRADE=compact THREADS=4"
says = "sent with none due"

[[fault]]
name = "scan_input_from_other_chain"
build = "python3 tests/faults/cross_scan_chains.py build/compact"
command = "make check-scan GRADE=compact THREADS=4"
says = "output follows scan_in[5]"
needs = ["build/compact/pnr/6_final.v"]

[[fault]]
name = "view_arc_late"
build = "python3 tests/faults/shift_view_arc.py build/compact"
command = "make check-views GRADE=compact THREADS=4"
says = "VIEWS MISMATCH tt output east_valid"
needs = ["build/compact/pnr/6_final.odb", "build/compact/pnr/6_final.ss.spef", "build/compact/pnr/6_final.tt.spef", "build/compact/pnr/6_final.ff.spef"]

[[fault]]
name = "east_pin_off_track"
build = "python3 tests/faults/offset_east_pin.py build/compact"
command = "make check-abutment GRADE=compact THREADS=4"
says = "east_data[5] to west_data[5]: y spans differ"

[[fault]]
name = "west_pins_swapped"
build = "python3 tests/faults/swap_west_pins.py build/compact"
command = "make check-pins GRADE=compact THREADS=4"
says = "PINS FAIL"
needs = ["build/compact/pnr/6_final.def"]

[[fault]]
name = "stale_sdc_budget"
build = "python3 tests/faults/stale_sdc_budget.py build/compact"
command = "make check-sdc GRADE=compact THREADS=4"
says = "SDC FAIL"
needs = ["build/compact/pnr/6_final.odb", "build/compact/pnr/6_final.ss.spef", "build/compact/pnr/6_final.tt.spef", "build/compact/pnr/6_final.ff.spef"]

