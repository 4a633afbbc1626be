# Repair on the routed wires
# Each round adds diodes on the level's detailed wires, extracts them,
# buffers the nets near their slew and capacitance limits, repairs setup and
# hold, routes the changed nets globally, and then routes the whole level in
# detail from no wires on the global routes. Until this stage was split off,
# each round routed only the nets that it changed, with the kept wires read in
# the same session; those
# incremental routes each took the router through the whole level three
# times and then ended in single-threaded cleanup passes of 17 minutes each
# that cleared 2 of 96 markers, where a route from no wires took 31 minutes
# to no marker (build of 660b359, runs/top_repair_routes.rst). A route from
# no wires reads no wire back from the database either, which the router
# rejects where a wire meets a pin off the track grid (DRT-1010,
# runs/top_eco_incremental.rst).

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage eco
set reports $output/reports
source [file dirname [info script]]/route_procs.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_procs.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]
keep_port_nets

# Constraints of this stage
# test_mode is static in test: it is set before test_clk starts and changed
# only with both clocks stopped, so no path from its port is timed. scan_en
# switches between two test_clk edges and keeps its 4.0 ns scan budget.
set_false_path -from [get_ports test_mode]
# Recovery from rst_n with a margin for the partitions' reset trees: flat
# timing read rst_n into u_histogram_3 at -0.100 ns where the top's sign-off
# on the partitions' views read no rst_n path below -0.047 ns (run B), so
# the repairs work to a bound 0.15 ns inside the 5.0 ns of common.sdc.
set reset_margin 0.15
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {5.0 - $reset_margin}]
# The partitions' views hide most of their own reset path from that bound.
# Their rst_n pin carries a setup arc of 1.076 ns at the slow corner, but
# flat timing of run B found 2.712 ns from the pin to the worst register's
# recovery inside (a 1.0 ns input buffer, the reset mux and the reset tree):
# the view counts from the partition's clock arrival, which the top's bound
# ignores. So a path into a partition's rst_n gets the bound less what the
# view leaves out, and the same margin.
set partition_reset_hidden 1.64
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_histogram_*/rst_n] \
  [expr {5.0 - $partition_reset_hidden - $reset_margin}]

# Settings of this stage
# Margins of the buffering on extracted wires below, in percent of the
# limits: two drivers at 93% and 98% of the slew limit here came out over it
# once routed again, and at a margin of 15% others from under 85% did. Rerouting the whole level after repair left 5 antenna
# nets after one round of diodes and one (test_mode) after two, so this stage takes up to three.
set extracted_slew_margin 25
set extracted_cap_margin 10
set extracted_buffer sg13g2_buf_4
set eco_antenna_rounds 3

# Tie cells' outputs by master, for the buffering on extracted wires
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

# Buffers that repair may not insert here
# A net that a repair creates has no extracted wire, so the repair sizes its
# buffer on pin loads alone: fanout buffers of sg13g2_buf_1 ended on eight
# loads over 700 um (2.8 ns of slew, 2 ns of delay on the worst setup path and
# 1.1 ns on the reset's recovery path at sign-off). Without them the repair
# took a delay cell as a fanout buffer (sg13g2_dlygate4sd2_1, 1.56 ns on the
# worst setup path), so those are left out too. Hold repair keeps them all.
set eco_weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Buffer the nets that the extracted wires show within the margins
# repair_design judges its own wire estimate, not the extracted wires
# (EST-0027): a nand4_1 that drives 253 um of routed wire, or an o21ai_1
# that drives a clock gate's enable 260 um away, stayed at 2.7 to 3.1 ns
# after it. The limits are tightened by the margins for one report at the
# slow corner, and each net on it gets a strong buffer beside its driver.
set extracted_cut_midway 0
set extracted_cut_halves 0
proc buffer_extracted_violators {slew_margin cap_margin buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The slow library's default limits, which every cell's output takes. The
  # fast corner is read too, for the memories' own pin limits there.
  set lib_slew 2.5074
  set lib_cap 0.3
  set_max_transition [expr {$lib_slew * (100 - $slew_margin) / 100.0}] [current_design]
  set_max_capacitance [expr {$lib_cap * (100 - $cap_margin) / 100.0}] [current_design]
  set text ""
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    append text [sta::redirect_string_end] "\n"
  }
  set_max_transition $lib_slew [current_design]
  set_max_capacitance $lib_cap [current_design]
  set nets {}
  set wire_nets {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)\y} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    if {$section eq ""} {
      error "buffer_extracted_violators: a violation before any report heading: $line"
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
      if {$section eq "capacitance"} {
        dict set wire_nets [get_full_name $net] 1
      }
    }
  }
  set count 0
  set skipped {}
  puts "[dict size $nets] nets over the margins on extracted wires"
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    # Loads on kept cells (the clock muxes, the port buffers) stay on the net
    set loads {}
    set all_loads {}
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      lappend all_loads $pin
      if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isDoNotTouch]} {
        lappend loads $pin
      }
    }
    if {[$db_net isDoNotTouch] || [llength $drivers] != 1 || $clock || [llength $all_loads] == 0} {
      lappend skipped $name
      continue
    }
    # Give each load of a tie cell a tie of its own beside it
    # One tie cell held eight memory bit-mask pins on 1.6 mm of wire, over
    # the memory's pin limit at the fast corner. The memories are kept
    # cells, so their pins are taken here too.
    set driver_master [get_property [get_cells -of_objects $drivers] ref_name]
    if {[dict exists $::tie_outputs $driver_master]} {
      set master [[ord::get_db] findMaster $driver_master]
      foreach pin $all_loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set tie [odb::dbInst_create $block $master extracted_tie_$count]
        set tie_net [odb::dbNet_create $block extracted_tie_net_$count]
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
        [$tie findITerm [dict get $::tie_outputs $driver_master]] connect $tie_net
        set load [sta::sta_to_db_pin $pin]
        $load disconnect
        $load connect $tie_net
        incr count
      }
      continue
    }
    if {[llength $loads] == 0} {
      lappend skipped $name
      continue
    }
    # Up to the fanout limit, one buffer beside the driving pin, which for a
    # partition's output is at its edge. Over it (a partition's output that
    # fans out to 126 gates), one buffer for each group of loads by place,
    # until the driver is within the limit: a single buffer there broke the
    # fanout limit instead.
    # A net over the capacitance limit, or one that a buffer at least as
    # strong as the repair's already drives, is over it by its wire, which a
    # buffer beside the driver takes over whole: each round then put one
    # more buffer ahead of the last, and the reset tree in test came out
    # with five in series (rst_n recovery -0.210 ns on 203 endpoints, run C
    # of runs/top_final_round.rst). Such a net is cut in its wire instead:
    # one buffer halfway between the driver and its loads where the way to
    # them is longer than their spread, else one buffer for each half of the
    # loads by place, at the half's centre.
    set driver_box [[sta::sta_to_db_pin $drivers] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set by_wire [dict exists $wire_nets $name]
    if {[regexp {^sg13g2_buf_([0-9]+)$} $driver_master -> strength] && \
        [regexp {^sg13g2_buf_([0-9]+)$} $buffer_cell -> own_strength] && $strength >= $own_strength} {
      set by_wire 1
    }
    if {$by_wire && [llength $loads] <= $::clock_fanout_max} {
      set placed {}
      foreach pin $loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set xs [lmap load $placed {lindex $load 1}]
      set ys [lmap load $placed {lindex $load 2}]
      set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set way [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {[llength $loads] == 1 || $way > $spread} {
        set location [list [expr {($driver_x + $centre_x) / 2.0 / $dbu}] [expr {($driver_y + $centre_y) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location $location \
          -buffer_name extracted_buffer_$count -net_name extracted_net_$count
        incr count
        incr ::extracted_cut_midway
      } else {
        set half [expr {([llength $loads] + 1) / 2}]
        foreach group [place_groups $placed $half] {
          set x 0
          set y 0
          foreach load $group {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
          }
          set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
          insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap load $group {lindex $load 0}] \
            -location $location -buffer_name extracted_buffer_$count -net_name extracted_net_$count
          incr count
        }
        incr ::extracted_cut_halves
      }
      continue
    }
    if {[llength $loads] <= $::clock_fanout_max} {
      set location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location $location \
        -buffer_name extracted_buffer_$count -net_name extracted_net_$count
      incr count
    }
    while {[llength $loads] > $::clock_fanout_max} {
      set placed {}
      foreach pin $loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach group [place_groups $placed $::clock_fanout_max] {
        set x 0
        set y 0
        foreach load $group {
          incr x [lindex $load 1]
          incr y [lindex $load 2]
        }
        set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap load $group {lindex $load 0}] \
          -location $location -buffer_name extracted_buffer_$count -net_name extracted_net_$count
        incr count
      }
      set loads {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isDoNotTouch]} {
          lappend loads $pin
        }
      }
    }
  }
  puts "Inserted $count buffers on [expr {[dict size $nets] - [llength $skipped]}] nets over the margins on extracted wires ([dict size $wire_nets] over the capacitance margin; nets cut by their wire so far: $::extracted_cut_midway halfway, $::extracted_cut_halves in halves); left [llength $skipped]: [lrange $skipped 0 9]"
  return $count
}

# Note each cell's place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Note each net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# Unroute the nets that a repair changed
# A net loses its wires when its pins changed or one of its cells is new,
# moved or resized, since its wires then end off its pins. Buffer insertion
# has already taken the wires of the nets it split. Returns the number of
# nets whose wires it took.
proc unroute_changed_nets {places_before pins_before} {
  set moved {}
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set moved $name 1
    }
  }
  set pins_after [net_pins]
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr unrouted
    }
  }
  puts "Unrouted $unrouted changed nets; [dict size $moved] cells new or moved"
  return $unrouted
}

# Route the level again from no wires, on the kept global routes
# The global router routes the nets that have no wires, the changed ones, and
# keeps the global routes of the others (seen on eco.odb: with 13 nets'
# wires taken, only those nets' guides changed). Then every signal net loses
# its wires and the level is routed in detail on those guides. A global route
# of the whole level instead took the first round's repaired slack from
# +0.042 ns to -1.253 ns (TNS -217.862 ns) on the wires of its route
# (runs/top_repair_routes.rst).
proc route_level {prefix} {
  global layer_adjustments groute_iterations reports droute_args
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
    -congestion_report_file $reports/${prefix}_congestion.rpt
  global_connect
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "Took the wires of $unrouted more nets for the detailed route"
  detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1 {*}$droute_args
}

# Route the changed nets alone
# A diode round changes a few dozen nets, whose wires the antenna repair took.
# The router keeps every other wire and routes those nets, within
# antenna_route_passes passes. Routing the whole level again instead drew new
# antenna nets each time (395, 95, 58, 33 and 25 over run C's rounds,
# runs/top_repair_routes.rst). A route that ends with markers, or whose
# marker report cannot be read, is done again from no wires.
set antenna_route_passes 6
proc route_changed_nets {prefix} {
  global layer_adjustments groute_iterations reports antenna_route_passes
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
    -congestion_report_file $reports/${prefix}_congestion.rpt
  global_connect
  set drc $reports/${prefix}_drc.rpt
  file delete -force $drc
  detailed_route -output_drc $drc -verbose 1 -droute_end_iter $antenna_route_passes
  set markers -1
  if {[file readable $drc]} {
    set channel [open $drc]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "Markers after the route of the changed nets: [expr {$markers < 0 ? {no report} : $markers}]"
  if {$markers != 0} {
    route_level ${prefix}_full
  }
}

# Diodes on the routed wires
# The antenna repair takes the wires of the nets that it gives diodes, so the
# round that follows judges them on their placement estimates and its route
# connects the diodes: a separate diode round after a route took a route of
# 54 minutes of its own (runs/release_build.rst, release run at e016638).
# Returns the number of nets over the antenna rule.
proc insert_routed_diodes {report} {
  set violators [check_antennas -report_file $report]
  puts "Antenna nets on the detailed routes: $violators"
  if {$violators == 0} {
    return 0
  }
  set locked [lock_unchanged [cell_masters]]
  set released [release_nets]
  repair_antennas $::diode_cell -iterations 1 -ratio_margin $::antenna_margin
  keep_nets $released
  unlock $locked
  check_placement -verbose
  global_connect
  return $violators
}

# One repair round on the routed wires
# Diodes go on the nets over the antenna rule, the wires are extracted, the
# nets over the margins are buffered while their loads are still the
# extracted wires, setup is repaired, the new nets are buffered on their
# estimates, and hold is repaired last, since the buffers speed up the paths
# through their nets. Setup is repaired to setup_margin above zero. The level
# is then routed again, on the kept global routes of the unchanged nets.
proc repair_round {prefix round_name setup_margin} {
  global extracted_slew_margin extracted_cap_margin extracted_buffer eco_weak_buffers
  global hold_margin hold_buffer_percent repair_displacement reports
  set before [cell_places]
  set pins_before [net_pins]
  insert_routed_diodes $reports/${prefix}_antenna.rpt
  estimate_parasitics -placement
  extract_corners $prefix
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  # Buffer the nets over the margins while their loads are still the
  # extracted wires: setup repair swapped the pins of a net that the second
  # round's extraction showed at 194 fF on an xnor2_1, its load then came
  # from a wire estimate, so the pass after the repairs let it through, and
  # its new route detoured again (2.645 ns of slew at sign-off, build of
  # 6886012).
  buffer_extracted_violators $extracted_slew_margin $extracted_cap_margin $extracted_buffer
  set_dont_use $eco_weak_buffers
  # Buffer removal merges nets, which stopped the incremental global router
  # of the earlier stage (GRT-0013 on the build of 6886012); it stays off, so
  # that the repairs are the same. A repair that stops keeps the moves it
  # made, and the round goes on (RSZ-0074 after about 800 moves there).
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose} message]} {
    puts "Setup repair of the $round_name round stopped: $message"
  }
  unset_dont_use $eco_weak_buffers
  buffer_extracted_violators $extracted_slew_margin $extracted_cap_margin $extracted_buffer
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "Hold repair of the $round_name round stopped: $message"
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set locked [lock_unchanged [dict map {name place} $before {lindex $place 0}]]
  detailed_placement -max_displacement $repair_displacement
  unlock $locked
  check_placement -verbose
  unroute_changed_nets $before $pins_before
  route_level $prefix
}

# The antenna repair works on the global routes of this session, so the
# level is routed globally first, with the settings that gave its wires.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/repair_congestion.rpt

# Repair on the routed wires
# The detailed routes detour some nets well past the global routes (an
# a21oi_1 at 0.68 ns of slew on 215 um came out at 2.91 ns on 1,067 um), so
# the first round judges the extracted wires of the first route. Until commit
# 440aaf0 a separate stage routed the level, this stage repaired on its
# wires and then routed the whole level again, and the round after that full
# route did most of the work (-1.918 ns before it, +0.014 ns after its
# repairs; runs/release_build.rst).
repair_round repair_first first 0.0
write_db $output/repair_first.odb

# Repair again on the last routes
# The route of the first round can detour a net that was within the margins,
# so its wires get a round of their own: with buffers alone, a last round
# left hold at -0.050 ns at the fast corner (16 endpoints), setup at
# -0.055 ns and the recovery of rst_n in test at -0.047 ns at sign-off
# (run B of runs/top_final_round.rst). Its own route moves wires too: in the
# third release run it repaired setup to +0.024 ns on the kit's views, and its
# route changed 4,128 nets by more than 1 fF (up to 70 fF), which left three
# endpoints at -0.106, -0.040 and -0.002 ns. On those final wires 47
# endpoints of func lay within 0.15 ns, so this round repairs to that margin.
set last_round_setup_margin 0.15
repair_round repair_final last $last_round_setup_margin

# Diodes on the last routes
# Each round adds diodes and routes the nets it changed, up to eco_antenna_rounds.
set antenna_round 0
while {$antenna_round < $eco_antenna_rounds} {
  incr antenna_round
  set before [cell_places]
  set pins_before [net_pins]
  if {[insert_routed_diodes $reports/repair_antenna_$antenna_round.rpt] == 0} {
    break
  }
  puts "Antenna round $antenna_round of $eco_antenna_rounds"
  unroute_changed_nets $before $pins_before
  route_changed_nets repair_antenna_$antenna_round
}
set left [check_antennas -report_file $reports/repair_antenna.rpt]
puts "Antenna nets left: $left"

save_stage repair
