include = "signoff/disparity_histogram.limits.toml"
design = "designs/disparity_histogram.json"

[files]
synth = "build/disparity_histogram/synth.v"
odb = "build/disparity_histogram/final.odb"
gds = "build/disparity_histogram/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/disparity_histogram/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/disparity_histogram/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/disparity_histogram/shift.sdc"]

# Port budgets, derived from the top's in the constraints chapter of the documentation
[[timing.port]]
name = "px_*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_accept"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_req"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_addr*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_valid"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_data*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.7]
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
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the chip reset, asserted asynchronously and released through the partition's own synchronizer"

# Memories of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset mux passes rst_n straight to every register, and the tester changes it only with test_clk stopped"

# Chain definitions as handed over, written by flow/scan.tcl
[[rebuilt]]
committed = "views/chains/disparity_histogram.chains"
built = "build/disparity_histogram/chains.txt"

# Faults for the own checks, each run as the sign-off section of the Makefile
# runs it. The physical figures read the flow's own extraction here, because
# a copy of the project holds only the report of a sign-off run.
[[fault]]
patch = "tests/faults/framing_state_reset.patch"
command = "python3 scripts/reset_check.py --top disparity_histogram --rtl rtl --build build/checks/reset_rtl_disparity_histogram"
says = "RESET CHECK FAIL: hist_ready hist_busy hist_frame_done"

[[fault]]
name = "hold_buffers_over_share"
build = "openroad -no_init -no_splash -exit tests/faults/add_hold_buffers.tcl"
command = "PHYS_LEVEL=disparity_histogram PHYS_SPEF_SLOW=build/disparity_histogram/final_slow.spef PHYS_SPEF_FAST=build/disparity_histogram/final_fast.spef openroad -no_init -no_splash -threads 2 -exit scripts/physical_report.tcl && python3 scripts/physical_judge.py build/reports/physical_disparity_histogram.tsv"
says = "PHYSICAL FAIL disparity_histogram"
needs = ["build/disparity_histogram/final_slow.spef", "build/disparity_histogram/final_fast.spef"]
release = true

[[fault]]
name = "bank_turned"
build = '''sed -i -E '0,/(RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/s//\1 N ;/' build/disparity_histogram/final.def'''
command = "python3 scripts/check_floorplan.py build/disparity_histogram/final.def disparity_histogram"
says = "macro orientation: u_bank_0/u_macro is N, not FS"
needs = ["build/disparity_histogram/final.def"]
release = true
