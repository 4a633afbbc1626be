# Disparity histogram placement and repair

# Region clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name test_clk -period 10.0 -add [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk test_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk test_clk}]

# Keep clk and test_clk apart. The top's clock mux ahead of this pin passes exactly one of them, so the two never
# exist on the clock net together.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks test_clk]

# Ports
set functional_clock clk
set test_clock test_clk
source [file join [file dirname [info script]] common.sdc]

# Reset
# Time the reset as in operation, where its release is synchronous. The test modes bound it as asynchronous.
set_input_delay {*}$functional_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$functional_edge -max 2.0 [get_ports rst_n]

# Test controls
# test_mode and scan_en stay free here, so that placement and repair see shift and capture paths as well as
# functional ones. They reach this pin with the scan inputs, so they take the scan budget.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$test_edge -min 0.0 $test_controls
set_input_delay {*}$test_edge -max 4.7 $test_controls
