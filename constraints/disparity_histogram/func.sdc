# Disparity histogram functional mode

# Region clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Hold test_mode low in operation, as the top does.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low in operation, so every clock gate follows its enable and every flip-flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Ports
set functional_clock clk
set test_clock clk
source [file join [file dirname [info script]] common.sdc]

# Reset
set_input_delay -clock $functional_clock 0.0 [get_ports rst_n]
# rst_n is the chip reset, asynchronous here. In operation it clears only the partition's reset synchronizer, and in
# test it reaches every register through the reset mux. Bound it to the top's 5.0 ns less 1.0 ns for the top's wire.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
# Drop the removal check of rst_n, because it has no timing relation to the clock. Its release is resynchronized in
# operation and it is held high through shift and capture.
set_false_path -hold -from [get_ports rst_n]
