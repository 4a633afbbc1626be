include = "signoff/obstacle_extractor.limits.toml"
design = "designs/obstacle_extractor.json"
patience = 4

[files]
synth = "build/obstacle_extractor/synth.v"
odb = "build/obstacle_extractor/final.odb"
gds = "build/obstacle_extractor/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "disparity_histogram"
lef = "build/disparity_histogram/disparity_histogram.lef"
gds = "build/disparity_histogram/final.gds"
lib = { slow = "build/disparity_histogram/disparity_histogram_slow.lib", fast = "build/disparity_histogram/disparity_histogram_fast.lib", typical = "build/disparity_histogram/disparity_histogram_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/obstacle_extractor/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/obstacle_extractor/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obstacle_extractor/shift.sdc"]

# Port budgets in the modes that the specification's limits leave open: the
# constraints keep every budget in every mode, so that no port is unconstrained
[[timing.port]]
name = "px*"
modes = ["capture", "shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "obs_*"
modes = ["capture", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["capture", "shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL only declares the ports"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_histogram_*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the chip reset, asserted asynchronously and released through one synchronizer in each region"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset mux passes rst_n straight to every register, and the tester changes it only with test_clk stopped"

# Chain definitions as handed over, written by flow/scan.tcl
[[rebuilt]]
committed = "views/chains/obstacle_extractor.chains"
built = "build/obstacle_extractor/chains.txt"

# Faults for the own checks, each run as the sign-off section of the Makefile
# runs it. A copy of the project holds only the report of a sign-off run, so
# flat timing reads the flow's own extraction here, and the shift IR check
# takes its instance powers from a power run of its own.
[[fault]]
name = "scan_bit_dropped_at_partition"
build = "python3 tests/faults/skip_scan_flop.py build/disparity_histogram/final.v build/disparity_histogram/chains.txt 0"
command = "python3 scripts/scan_shift.py --top obstacle_extractor --netlist build/obstacle_extractor/final.v --netlist build/disparity_histogram/final.v --chains build/obstacle_extractor/chains.txt --build build/checks/scan_obstacle_extractor"
says = "SCAN SHIFT FAIL: chains 0 4 8 12"
needs = ["build/obstacle_extractor/final.v"]
release = true

# The wire from u_histogram_3/rd_data[31] into the readout sequencer has its
# resistance and capacitance scaled by 400. On the build of 2c8d90e a factor
# of 200 left that path met (+0.388 ns in func at the slow corner, and off the
# list in capture), so the fault planted no miss; at 400 it misses by 14.9 ns
# in capture at the slow corner.
[[fault]]
name = "boundary_wire_lengthened"
build = "python3 tests/faults/lengthen_wire.py build/obstacle_extractor/final_slow.spef 'u_histogram_3/rd_data[31]' 400"
command = "FLAT_MODE=capture FLAT_CORNER=slow FLAT_OUT=build/checks/flat_timing FLAT_TOP_SPEF=build/obstacle_extractor/final_slow.spef FLAT_BLOCK_SPEF=build/disparity_histogram/final_slow.spef sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl"
says = "FLAT TIMING FAIL obstacle_extractor capture slow"
needs = ["build/obstacle_extractor/final.v", "build/obstacle_extractor/final_slow.spef", "build/disparity_histogram/final_slow.spef"]
release = true

[[fault]]
name = "tap_off_edge"
build = "openroad -no_init -no_splash -exit tests/faults/move_tap.tcl"
command = "signoff run signoff/obstacle_extractor_shift.toml --only power --out build/checks/shift_ir_power -j 2 && SHIFT_IR_ODB=build/checks/shift_ir_power/layout/final.odb SHIFT_IR_POWER=build/checks/shift_ir_power/power/instances.tsv SHIFT_IR_PARTITION=build/signoff/disparity_histogram_shift/report.json SHIFT_IR_OUT=build/checks/shift_ir openroad -no_init -no_splash -threads 2 -exit scripts/shift_ir.tcl"
says = "shift IR by slot failed: VDD has a pin away from the north and south edges"
release = true

[[fault]]
name = "partition_drop_over_share"
build = "python3 tests/faults/raise_drop.py build/signoff/disparity_histogram_shift/report.json VDD 0.1"
command = "python3 scripts/ir_budget.py --top-shift-slots build/checks/shift_ir/slots.tsv"
says = "IR BUDGET FAIL"
release = true
