# Obstacle extractor scan capture mode

# Test clock
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Test controls
# Hold test_mode high in test, so the clock muxes pass test_clk and every region takes its reset from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold clk low in test, because it is exclusive with test_clk and the clock muxes block it.
set_case_analysis 0 [get_ports clk]
# Hold scan_en low in capture, so every stagger gate is open and every flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Ports and reset
set functional_clock test_clk
set test_clock test_clk
source [file join [file dirname [info script]] common.sdc]
