# Repair on the routed wires

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage route
set reports $output/reports
source [file dirname [info script]]/route_procs.tcl
source [file dirname [info script]]/extract.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]

# Time the routed wires
# The global routes read lighter than the detailed ones and the diodes, so
# drivers that placement sized for a short net now drive slow edges.
extract_corners eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Note each cell's place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# Keep the port nets and their buffers
# Repair leaves them as the clock stage built them.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# Split the clock nets over the fanout limit
# The tree builder drives a gated clock of a few dozen registers from one
# root buffer, past the kit's fanout limit of 8. Its loads go to buffers of
# at most 8 each, grouped by place, until the driver is within the limit.
set clock_fanout_max 8
set clock_split_buffer sg13g2_buf_8
set split 0
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set db_net [sta::sta_to_db_net $net]
  if {[llength $loads] <= $clock_fanout_max || [$db_net isDoNotTouch]} {
    continue
  }
  set clock_net 0
  foreach pin $loads {
    if {[sta::is_clock $pin]} {
      set clock_net 1
      break
    }
  }
  if {!$clock_net} {
    continue
  }
  while {[llength $loads] > $clock_fanout_max} {
    set placed {}
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
    for {set first 0} {$first < [llength $placed]} {incr first $clock_fanout_max} {
      set group [lrange $placed $first [expr {$first + $clock_fanout_max - 1}]]
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $clock_split_buffer -net $net -load_pins [lmap load $group {lindex $load 0}] \
        -location $location -buffer_name clock_split_$split -net_name clock_split_net_$split
      incr split
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
}
puts "Split clock loads with $split buffers"

# Repair slew, capacitance, setup and hold
# Only new and resized cells move when they are legalized.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set locked [lock_unchanged [dict map {name place} $before {lindex $place 0}]]
detailed_placement -max_displacement $repair_displacement
unlock $locked
check_placement -verbose

# Unroute every signal net
# Read back from the database, a wire that the detailed router took to a
# pin off the track grid (the ports, the partitions' pins) is a diagonal
# segment, which the router rejects (DRT-1010) and which turned into
# thousands of markers when only the changed nets were unrouted. So the
# repaired placement is routed again from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/eco_congestion.rpt
global_connect

# Route in detail
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$droute_args

# Repair antennas on the detailed routes
repair_routed_antennas $reports $antenna_rounds

save_stage eco
