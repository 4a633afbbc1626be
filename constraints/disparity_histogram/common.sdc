# Disparity histogram ports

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

# Stripe
# Allow 3.3 ns from the top's stripe budget plus 0.7 ns for the top's buffers and wire from its west edge to this pin.
set stripe_inputs [get_ports px_*]
set_input_delay {*}$functional_edge -min 0.0 $stripe_inputs
set_input_delay {*}$functional_edge -max 4.0 $stripe_inputs

# Readout and frame accept
# Allow 2.0 ns for a top flip-flop's clock to output delay and the top's wire to this pin.
set readout_inputs [get_ports {hist_accept rd_req rd_addr*}]
set_input_delay {*}$functional_edge -min 0.0 $readout_inputs
set_input_delay {*}$functional_edge -max 2.0 $readout_inputs
# Leave 3.0 ns of the period for the top's wire and the setup of the top flip-flop that takes the data.
set readout_outputs [get_ports {rd_valid rd_data* hist_ready hist_busy hist_frame_done hist_overrun hist_error}]
set_output_delay {*}$functional_edge -min 0.0 $readout_outputs
set_output_delay {*}$functional_edge -max 3.0 $readout_outputs

# Scan chains
# Allow the top's 4.0 ns scan budget plus 0.7 ns for its buffers and wire between the south edge and this pin.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$test_edge -min 0.0 $scan_inputs
set_input_delay {*}$test_edge -max 4.7 $scan_inputs
set_output_delay {*}$test_edge -min 0.0 $scan_outputs
set_output_delay {*}$test_edge -max 4.7 $scan_outputs
