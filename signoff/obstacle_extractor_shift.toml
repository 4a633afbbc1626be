include = "signoff/obstacle_extractor.toml"

# Power and static drop of the top in scan shift, from the bench's
# random-pattern shift run on the final netlist. Each partition draws the
# power of its own sign-off run, which is the functional workload's and
# more than it draws in shift. The window starts once the fill has passed
# random data through the longest chain, so every scan flip-flop toggles in it.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
