# Repair on the routed wires

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage route
set reports $output/reports
source [file dirname [info script]]/route_procs.tcl
source [file dirname [info script]]/extract.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]
source [file dirname [info script]]/eco_procs.tcl

# Time the routed wires
# The global routes read lighter than the detailed ones and the diodes, so
# drivers that placement sized for a short net now drive slow edges.
# Placement estimates are loaded first, so that a net that a repair creates
# or changes is judged on its estimated wire (scaled as in placement) and not
# on pin loads alone (EST-0027), and so that the second round's repairs never
# rebuild a net from the global routes, where setup repair stopped after ten
# moves (RSZ-0074, a buffer's net whose route reached one of its two pins).
# The extracted wires of every other net replace the estimates.
estimate_parasitics -placement
extract_corners eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
set before [cell_places]

# Keep the port nets and the input ports' buffers and diodes (eco_procs.tcl)
keep_port_nets

# Split the clock nets over the fanout limit
# The tree builder drives a gated clock of a few dozen registers from one
# root buffer, past the kit's fanout limit of 8. Its loads go to buffers of
# at most 8 each, grouped by place, until the driver is within the limit.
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


# Repair slew, capacitance, setup and hold
# Only new and resized cells move when they are legalized.
set_dont_use $eco_weak_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -verbose
unset_dont_use $eco_weak_buffers
remove_buffer_chains $buffer_chain_min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
buffer_extracted_violators $extracted_slew_margin $extracted_cap_margin $extracted_buffer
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

# Buffer again on the new wires
# The full route detours some nets that the first round left well within the
# margins (an a21oi_1 at 0.68 ns of slew on 215 um came out at 2.91 ns on
# 1,067 um), and the new nets of the repairs had no extracted wires to judge.
# Both are found on this route's extraction, with setup and hold repaired
# again, in an incremental round.
incremental_round eco_second {setup hold}

# Repair antennas on the detailed routes
repair_routed_antennas $reports $eco_antenna_rounds

# Buffer what the last routes left over the margins
# The routes of the second round and the diode rounds can still detour a net
# that was within them. The final wires are extracted once more, and each
# net over the margins gets its buffer, with an incremental route of only
# the nets that this changes and a diode round on them.
if {[incremental_round eco_final {}] > 0} {
  repair_routed_antennas $reports $eco_antenna_rounds
}

save_stage eco
