# Obstacle extractor scan enable timing

# Test clock
# The regions' gated clocks are timed as test_clk on every edge, as in shift.
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Test controls
# Hold test_mode high in test, so the clock muxes pass test_clk and every region takes its reset from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold clk low in test, because it is exclusive with test_clk and the clock muxes block it.
set_case_analysis 0 [get_ports clk]

# Ports and reset
set functional_clock test_clk
set test_clock test_clk
source [file join [file dirname [info script]] common.sdc]

# Scan enable
# scan_en switches between shift and capture between two test_clk edges, so it is timed as a scan input with the
# scan budget. Shift and capture paths are timed here as well, with the enable free.
set_input_delay {*}$test_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$test_edge -max 4.0 [get_ports scan_en]
