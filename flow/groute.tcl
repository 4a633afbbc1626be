# Global routing

source [file dirname [info script]]/setup.tcl
open_stage place
set reports $output/reports
file mkdir $reports

# Keep tracks back on each layer for the detailed router
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

# Report timing on the routed wires at the slow corner
# Repair on these wires is left to the stage after the clock tree: an
# incremental reroute of the repaired nets did not end within 20 minutes.
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/groute_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage groute
