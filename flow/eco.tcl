# Detailed routing of the top
# The clock nets over the fanout limit are split, and the level is routed
# globally and in detail. The repair stage (flow/repair.tcl) repairs on these
# wires and routes the level again.

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage groute
set reports $output/reports
source [file dirname [info script]]/route_procs.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]
source [file dirname [info script]]/eco_procs.tcl
keep_port_nets

# Split the clock nets over the fanout limit
# The tree builder drives a gated clock of a few dozen registers from one
# root buffer, past the kit's fanout limit of 8. Its loads go to buffers of
# at most 8 each, grouped by place, until the driver is within the limit.
set clock_split_buffer sg13g2_buf_8
set split 0
set masters_before_split [cell_masters]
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
    foreach group [place_groups $placed $clock_fanout_max] {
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

# Legalize the clock split buffers
# Only the new buffers move.
set locked [lock_unchanged $masters_before_split]
detailed_placement -max_displacement $repair_displacement
unlock $locked
check_placement -verbose

# Route the level
# The clock splits above join the global routes.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/eco_congestion.rpt
global_connect

# Route in detail
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$droute_args

save_stage eco
