# Obstacle extractor scan shift mode

# Test clock
# Each stagger gate passes one test_clk edge in five to its region. The gated region clocks are timed as test_clk
# on every edge, which is conservative for setup and hold alike, so no generated clock is declared behind the gates.
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Test controls
# Hold test_mode high in test, so the clock muxes pass test_clk and every region takes its reset from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold clk low in test, because it is exclusive with test_clk and the clock muxes block it.
set_case_analysis 0 [get_ports clk]
# Hold scan_en high in shift, so every flip-flop takes its scan input and the slot ring opens the gates in turn.
set_case_analysis 1 [get_ports scan_en]

# Ports and reset
set functional_clock test_clk
set test_clock test_clk
source [file join [file dirname [info script]] common.sdc]
