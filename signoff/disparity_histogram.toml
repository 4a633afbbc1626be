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
