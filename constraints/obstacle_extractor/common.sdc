# Obstacle extractor ports and reset

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set functional_edge [at_mean_arrival $functional_clock]
set test_edge [at_mean_arrival $test_clock]

# Stripes
set stripe_inputs [get_ports px*]
set_input_delay {*}$functional_edge -min 0.0 $stripe_inputs
set_input_delay {*}$functional_edge -max 3.3 $stripe_inputs

# Obstacle stream
set obstacle_inputs [get_ports obs_ready]
set obstacle_outputs [get_ports {obs_valid obs_data* obs_last}]
set_input_delay {*}$functional_edge -min 0.0 $obstacle_inputs
set_input_delay {*}$functional_edge -max 4.2 $obstacle_inputs
set_output_delay {*}$functional_edge -min 0.0 $obstacle_outputs
set_output_delay {*}$functional_edge -max 4.2 $obstacle_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$functional_edge -min 0.0 $register_inputs
set_input_delay {*}$functional_edge -max 4.6 $register_inputs
set_output_delay {*}$functional_edge -min 0.0 $register_outputs
set_output_delay {*}$functional_edge -max 4.6 $register_outputs

# Scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$test_edge -min 0.0 $scan_inputs
set_input_delay {*}$test_edge -max 4.0 $scan_inputs
set_output_delay {*}$test_edge -min 0.0 $scan_outputs
set_output_delay {*}$test_edge -max 4.0 $scan_outputs

# Reset
set_input_delay -clock $functional_clock 0.0 [get_ports rst_n]
# rst_n is asynchronous. It clears the top's reset synchronizer and the partitions' own, and in test mode every register through the reset
# muxes. Bound it to half a test clock period, so that a release on the falling edge of test_clk settles before the
# next rising edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 5.0
# Drop the removal check of rst_n, because it has no timing relation to either clock. Its release is resynchronized
# in operation, and it is held high through shift and capture.
set_false_path -hold -from [get_ports rst_n]
