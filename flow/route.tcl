# Routing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage cts
set reports $output/reports
file mkdir $reports

# Route globally
# A run with overflow stops here.
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Check timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas on the detailed routes
# Diodes put in on the global routes crowded the logic column's end at the
# pins, where the legalizer failed (DPL-0036). Put in after detailed routing
# they were legalized, but the second detailed route still had 209 markers
# after nine passes. The nets that break the rule are reported here and left
# open.
check_antennas -report_file $reports/route_antenna.rpt

save_stage route
