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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL only declares the ports"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the chip reset, asserted asynchronously and released through one synchronizer in each region"
