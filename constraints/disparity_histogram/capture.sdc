# Disparity histogram scan capture mode

# Region clock
# The top feeds this pin with test_clk through its clock mux and stagger gate, and the gated clock is timed on every
# test_clk edge.
create_clock -name test_clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Test controls
# Hold test_mode high in test, as the top does.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low in capture, so every clock gate follows its enable and every flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Ports
set functional_clock test_clk
set test_clock test_clk
source [file join [file dirname [info script]] common.sdc]

# Reset
set_input_delay -clock test_clk 0.0 [get_ports rst_n]
# In test the top passes rst_n straight to this pin through its reset mux, so the reset is asynchronous here. Bound
# it to the top's 5.0 ns less 1.0 ns for the top's reset mux and wire.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
# Drop the removal check of rst_n, because it has no timing relation to test_clk and is held high through shift
# and capture.
set_false_path -hold -from [get_ports rst_n]
