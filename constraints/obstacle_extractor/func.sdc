# Obstacle extractor functional mode

# Main clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Hold test_mode low in operation, so the clock muxes pass clk and the reset muxes pass the synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold test_clk low in operation, because it is exclusive with clk and the chip's test controller stops it.
set_case_analysis 0 [get_ports test_clk]
# Hold scan_en low in operation, so every stagger gate is open and every flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Ports and reset
set functional_clock clk
set test_clock clk
source [file join [file dirname [info script]] common.sdc]
