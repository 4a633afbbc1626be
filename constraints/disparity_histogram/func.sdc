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
# Allow 2.0 ns for the top's reset synchronizer, its reset mux and the wire to this pin. The release is synchronous
# to this clock, so recovery and removal are both timed.
set_input_delay {*}$functional_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$functional_edge -max 2.0 [get_ports rst_n]
