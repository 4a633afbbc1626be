include = "signoff/disparity_histogram.toml"

# Power and static drop of the partition in scan shift, from the bench's
# random-pattern shift run on the final netlist. In shift the stagger gate
# passes one test_clk edge in five, so the partition's clock runs at 50 ns
# there, and the power run needs a mode whose clock has that period.
[[mode]]
name = "shift_region"
sdc = ["constraints/disparity_histogram/shift_region.sdc"]

# The window follows the fill of the top's longest chain, which fills the
# partition's shorter chains as well.
[power]
mode = "shift_region"
workload = "test=shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
