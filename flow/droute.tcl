# Detailed routing from the global routes

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage groute
set reports $output/reports
file mkdir $reports
source [file dirname [info script]]/route_procs.tcl

# Route in detail on the saved guides
# The router's passes are capped, so that a crowded top ends with its
# markers reported instead of running for hours.
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$droute_args

# Repair antennas on the detailed routes
repair_routed_antennas $reports $antenna_rounds

save_stage route
