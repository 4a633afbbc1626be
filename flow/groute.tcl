# Global routing and repair on the routed wires

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage cts
set reports $output/reports
file mkdir $reports

# Bring the static test inputs' port buffers to their pins
# The placer put test_mode's port buffer among its loads, 1,077 um north of
# the pin, so the pin-to-buffer wire ran up the logic column on Metal2 to one
# gate and broke the antenna rule at 698 against 200 after three rounds of
# diodes beside the buffer. Held constant in every sign-off mode, test_mode
# loses no slack by a buffer at the pin, and the long wire then hangs on the
# buffer's output, whose diffusion guards it. The repair below buffers that
# wire for the flow's own slew and timing. scan_en stays where it is: the
# flow times it (it is free there, for hold repair of the shift paths) and
# its paths are the flow's worst. Only the top runs this stage.
set static_input_ports {test_mode}
if {[llength $static_input_ports] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach port $static_input_ports {
    set bterm [$block findBTerm $port]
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
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set row_y {}
    foreach row [$block getRows] {
      set y [[$row getBBox] yMin]
      if {$row_y eq "" || abs($y - $pin_y) < abs($row_y - $pin_y)} {
        set row_y $y
      }
    }
    set from [$buffer getLocation]
    $buffer setLocation $pin_x $row_y
    puts [format "Port buffer %s of %s moved from (%.2f, %.2f) to the pin at (%.2f, %.2f)" \
      [$buffer getName] $port [expr {double([lindex $from 0]) / $dbu}] [expr {double([lindex $from 1]) / $dbu}] \
      [expr {double($pin_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  }
  detailed_placement
  check_placement -verbose
}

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
