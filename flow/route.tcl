# Routing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage cts
set reports $output/reports
file mkdir $reports

# Antenna defaults
# A level that sets none of these only reports antennas after detailed
# routing.
if {![info exists diode_cell]} {
  set diode_cell sg13g2_antennanp
}
if {![info exists antenna_iterations]} {
  set antenna_iterations 0
}
if {![info exists antenna_margin]} {
  set antenna_margin 0
}
if {![info exists antenna_rounds]} {
  set antenna_rounds 0
}

set droute_args {}
source [file dirname [info script]]/route_procs.tcl

# Route globally
# A run with overflow stops here.
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair antennas on the global routes
# Jumpers to the layer above come first, because they move no cell. Diodes
# then go in for what is left, into the free sites nearest their gates.
if {$antenna_iterations > 0} {
  check_antennas -report_file $reports/groute_antenna.rpt
  set locked [lock_unchanged [cell_masters]]
  set released [release_nets]
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  keep_nets $released
  unlock $locked
  check_placement -verbose
  global_connect

  # Repair timing on the global routes
  # The diodes load their nets, and the global routes read heavier than the
  # clock stage's estimate. Only the repairs move when they are legalized,
  # and a buffer that repair put over a bank may have to move far to reach a
  # row.
  estimate_parasitics -global_routing
  set masters [cell_masters]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  global_route -start_incremental
  set locked [lock_unchanged $masters]
  detailed_placement -max_displacement $repair_displacement
  unlock $locked
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  global_connect

  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair antennas on the detailed routes
repair_routed_antennas $reports $antenna_rounds

save_stage route
