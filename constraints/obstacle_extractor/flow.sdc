# Obstacle extractor placement and repair

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk test_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk test_clk}]

# Keep clk and test_clk apart. They meet only at the region clock muxes, which pass exactly one of them, so the two
# never exist on one net together.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks test_clk]

# Ports and reset
set functional_clock clk
set test_clock test_clk
source [file join [file dirname [info script]] common.sdc]

# Test controls
# test_mode and scan_en stay free here, so that placement and repair see shift and capture paths as well as
# functional ones. They change with the scan inputs, so they take the scan budget.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$test_edge -min 0.0 $test_controls
set_input_delay {*}$test_edge -max 4.0 $test_controls
