# Global routing and repair on the routed wires

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage cts
set reports $output/reports
file mkdir $reports

# Give test_mode's port a buffer with a large gate
# The test ports' pins stand on the die's south edge, 1,077 um below the
# band's first row at their place (the channel between the partitions holds
# no rows), so each pin reaches its port buffer over about 1.1 mm of Metal2
# with no diffusion on it. On the input of an sg13g2_buf_4 (0.3146 um2 of
# gate) that broke the antenna rule at 698.78 against 200, and diodes beside
# the buffer did not lower the ratio that sign-off reads. sg13g2_buf_16 has
# 1.4508 um2 of gate, which brings the same wire to about 152. test_clk's
# port buffer (sg13g2_buf_8, clock stage) passes; scan_en's and the chain
# inputs' pins reach their buffers on wires that pass. The buffer is kept
# from resizing. Only the top runs this stage.
set large_gate_ports {test_mode}
set large_gate_buffer sg13g2_buf_16
foreach port $large_gate_ports {
  set bterm [[ord::get_db_block] findBTerm $port]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^input[0-9]+$} [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "port $port has [llength $buffers] port buffers, expected 1"
  }
  set buffer [lindex $buffers 0]
  set from [[$buffer getMaster] getName]
  replace_cell [get_cells [$buffer getName]] $large_gate_buffer
  $buffer setDoNotTouch 1
  puts "Port buffer [$buffer getName] of $port: $from -> $large_gate_buffer, kept"
}
detailed_placement
check_placement -verbose

# Keep tracks back on each layer for the detailed router
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Repair on the routed wires
# Placement judged the long nets on estimated lengths, and the routes around
# the memories and partitions are longer. The incremental reroute after the
# repair's legalization did not end within 15 minutes on the top, so the
# repaired placement is routed again from the start instead.
if {$groute_repair} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns $groute_repair_tns -max_passes $groute_repair_passes -verbose
  remove_buffer_chains $buffer_chain_min
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  detailed_placement -max_displacement $repair_displacement
  check_placement -verbose

  # Route the repaired placement
  global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
    -congestion_report_file $reports/groute_repaired_congestion.rpt
}

# Protect long nets with diodes
# The partitions' abstracts carry no antenna areas, so the nets into them are
# judged at the top only by what the top's own cells show.
# Its reroute is incremental too, so it runs only with groute_antennas set.
if {$groute_antennas} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}
global_connect

# Report timing on the routed wires at both corners
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_design_area

save_stage groute
