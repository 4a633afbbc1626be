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
set_input_delay -clock $functional_clock 0.0 [get_ports rst_n]
# rst_n is the chip reset, asynchronous here. In operation it clears only the partition's reset synchronizer, and in
# test it reaches every register through the reset mux. Bound it to the top's 5.0 ns less 1.0 ns for the top's wire.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
# Drop the removal check of rst_n, because it has no timing relation to the clock. Its release is resynchronized in
# operation and it is held high through shift and capture.
set_false_path -hold -from [get_ports rst_n]

# Test controls
# test_mode and scan_en stay free here, so that placement and repair see shift and capture paths as well as
# functional ones. test_mode reaches this pin with the scan inputs, so it takes their budget of 4.7 ns. scan_en
# runs from one port on the top's south edge to all four partitions across the die, so it takes 1.7 ns of the
# top's wire where the scan inputs take 0.7, and its budget here is 5.7 ns of the test clock's 10.0.
set_input_delay {*}$test_edge -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$test_edge -max 4.7 [get_ports test_mode]
set_input_delay {*}$test_edge -max 5.7 [get_ports scan_en]
