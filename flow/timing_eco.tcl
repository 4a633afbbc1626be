# Timing ECO on the routed top
# The repair stage's last route leaves a few misses that its rounds cannot
# reach without routing the level again. This stage edits the routed
# database in place: it splits clock nets whose far loads are over the slew
# limit, gives each partition's scan_en pin a repeater chain of its own,
# repairs setup and hold on the extracted wires, and routes only the nets
# that changed.

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage repair
set reports $output/reports
source [file dirname [info script]]/route_procs.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_procs.tcl

# Take the repair stage's procedures and settings
# Only its proc commands and its plain settings are run, so that the two
# stages buffer, repair and route alike.
set stream [open $flow/repair.tcl]
set repair_text [read $stream]
close $stream
set command ""
foreach line [split $repair_text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*proc\s} $command] || [regexp {^\s*set\s+\S+\s+[^\[]*$} $command]} {
    eval $command
  }
  set command ""
}
if {![llength [info procs repair_round]] || ![info exists eco_weak_buffers]} {
  error "timing_eco: the repair stage's procedures were not found in $flow/repair.tcl"
}
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]
keep_port_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets routed around the memories
# The repair stage's diode rounds route their changed nets globally around
# the wires of every other net. Some of those routes ran west over the
# memories on Metal5, down the column west of them and back east:
# extracted_net_17933797 has its pins within x 311 to 409 um and guides from
# x 43 um. Each route of the level on those guides ended with the same shorts
# on Metal5 over the memories (61, 84, then 114 markers, 59 of the 114
# against the supply grid's via stacks to the memories' pins), and this stage
# read -3.604 ns of setup on such wires. The detours start where the channel
# east of the memories has no vertical track left. So before each route of
# the level, the nets whose guides cross the memories on Metal5 and reach
# more than detour_margin um beyond their pins, and every net with a guide in
# that channel (channel_width um wide), lose their wires, and the global
# route routes them again together. Metal5 over the memories is derated by
# memory_metal5_adjustment for those via stacks. Taking every net that
# detours anywhere (780 nets) with the channel left the global route with an
# overflow of 754 across the band.
set detour_margin 50
set channel_width 75
set memory_metal5_adjustment 0.3
set memory_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$memory_box eq ""} {
    set memory_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $memory_box x0 y0 x1 y1
    set memory_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$memory_box eq ""} {
  error "timing_eco: no memory macro found for the detour check"
}
lassign $memory_box memory_x0 memory_y0 memory_x1 memory_y1
set_global_routing_region_adjustment [list [expr {double($memory_x0) / $dbu}] [expr {double($memory_y0) / $dbu}] \
  [expr {double($memory_x1) / $dbu}] [expr {double($memory_y1) / $dbu}]] \
  -layer Metal5 -adjustment $memory_metal5_adjustment

proc take_detoured_nets {} {
  global detour_margin channel_width dbu memory_x0 memory_x1 memory_y0 memory_y1
  set margin [expr {$detour_margin * $dbu}]
  set channel_x1 [expr {$memory_x1 + $channel_width * $dbu}]
  set detoured 0
  set channel 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    set px0 [[lindex $boxes 0] xMin]
    set py0 [[lindex $boxes 0] yMin]
    set px1 [[lindex $boxes 0] xMax]
    set py1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
      set px0 [expr {min($px0, [$box xMin])}]
      set py0 [expr {min($py0, [$box yMin])}]
      set px1 [expr {max($px1, [$box xMax])}]
      set py1 [expr {max($py1, [$box yMax])}]
    }
    set far 0
    set over 0
    set take ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {max($px0 - [$box xMin], [$box xMax] - $px1, $py0 - [$box yMin], [$box yMax] - $py1) > $margin} {
        set far 1
      }
      if {[$box yMax] > $memory_y0 && [$box yMin] < $memory_y1} {
        if {[[$guide getLayer] getName] eq "Metal5" && [$box xMax] > $memory_x0 && [$box xMin] < $memory_x1} {
          set over 1
        }
        if {[$box xMax] > $memory_x1 && [$box xMin] < $channel_x1} {
          set take channel
        }
      }
    }
    if {$far && $over} {
      set take detoured
    }
    if {$take ne ""} {
      odb::dbWire_destroy [$net getWire]
      incr $take
    }
  }
  puts "Took the wires of $detoured nets that detour over the memories and $channel more in the channel east of them"
  return [expr {$detoured + $channel}]
}
rename route_level route_level_on_kept_guides
proc route_level {prefix} {
  take_detoured_nets
  route_level_on_kept_guides $prefix
}

# Constraints of this stage
# The same exceptions as the repair stage, with the same reasons: test_mode
# is static in test, and rst_n keeps a margin for the partitions' reset trees.
set_false_path -from [get_ports test_mode]
set reset_margin 0.15
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {5.0 - $reset_margin}]
set partition_reset_hidden 1.64
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_histogram_*/rst_n] \
  [expr {5.0 - $partition_reset_hidden - $reset_margin}]

# Route globally
# The incremental routes and the antenna repair below work on this session's
# global routes, so the level is routed globally first, as in the repair stage.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose \
  -congestion_report_file $reports/timing_eco_congestion.rpt

# Extract the routed wires
set places_before [cell_places]
set pins_before [net_pins]
set masters_before [cell_masters]
estimate_parasitics -placement
extract_corners timing_eco_before
puts "Before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

# Split clock nets with far loads
# A leaf buffer of the tree drove three registers beside it and a fourth
# 216 um away, whose clock pin read 283 ps of slew at the slow corner and
# 205 ps at typical, over the 150 ps limit. Loads farther than
# clock_split_reach from their driver move to a copy of the driver, fed from
# the same net and placed at their centre, so their clock arrives as their
# neighbours' does. Where every load is that far, the copy takes them all and
# the driver, left driving nothing, is removed with its net: kept, it was a
# net of one pin that the global router skips and the detailed router stops
# on (DRT-0222, on two leaf buffers of this layout). Moving the driver
# instead left it off the site grid, since the legalization below holds
# every cell whose master is unchanged.
set clock_split_slew 0.18
set clock_split_reach 150.0
set clock_splits 0
set split_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![sta::is_clock $pin]} {
    continue
  }
  if {[get_property $pin slew_max_rise] > $clock_split_slew} {
    dict set split_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach name [dict keys $split_nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} {
    puts "Clock net $name over $clock_split_slew ns of slew has no tree buffer as its driver; left"
    continue
  }
  set driver_inst [$driver getInst]
  set driver_x [[$driver getBBox] xCenter]
  set driver_y [[$driver getBBox] yCenter]
  set far {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set box [$iterm getBBox]
    set reach [expr {double(abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y)) / $dbu}]
    if {$reach > $clock_split_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    puts "Clock net $name over $clock_split_slew ns of slew has no load beyond $clock_split_reach um; left"
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    incr x [[$iterm getBBox] xCenter]
    incr y [[$iterm getBBox] yCenter]
  }
  set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_split_eco_$clock_splits]
  set copy_net [odb::dbNet_create $block clock_split_eco_net_$clock_splits]
  $copy_net setSigType CLOCK
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts "Clock net $name: [llength $far] of its loads moved to [$copy getName]"
  if {[llength $far] == $loads} {
    puts "Removing [$driver_inst getName], left without loads"
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
  }
  incr clock_splits
}
puts "Split $clock_splits clock nets"

# Drive each partition's scan_en pin by a chain of its own
# Flat timing read scan_en at -0.126 ns into a clock gate's test enable in
# partition 1 at the slow corner, where the top's timing on the partition's
# view read +0.070 ns at its pin: the view counts the pin's setup from the
# partition's clock pin, and the gate inside takes its clock earlier. The
# top's buffer tree reached the pin through six buffers in 1.13 ns. A chain
# of strong repeaters from the port's input buffer, one per
# scan_enable_step along the way, takes the pin out of that tree.
set scan_enable_port scan_en
set scan_enable_buffer sg13g2_buf_16
set scan_enable_step 600.0
set port_net [[$block findBTerm $scan_enable_port] getNet]
set root_driver ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_driver [[$iterm getInst] findITerm X]
  }
}
if {$root_driver eq "" || [$root_driver getNet] eq "NULL"} {
  error "timing_eco: the $scan_enable_port port has no input buffer"
}
set root_net [$root_driver getNet]
set root_x [[$root_driver getBBox] xCenter]
set root_y [[$root_driver getBBox] yCenter]
set chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $scan_enable_port]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set old_net [$pin getNet]

  # Place the repeaters up from the root, then across to the pin
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set rise [expr {abs($pin_y - $root_y)}]
  set across [expr {abs($pin_x - $root_x)}]
  set length [expr {double($rise + $across)}]
  set count [expr {max(1, int(ceil($length / $dbu / $scan_enable_step)))}]
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set net $root_net
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $pin_y
    }
    # Keep the last repeater off the partition's edge
    if {$y >= [[$inst getBBox] yMin] && $y <= [[$inst getBBox] yMax]} {
      set y [expr {$pin_y > $root_y ? [[$inst getBBox] yMin] - 5 * $dbu : [[$inst getBBox] yMax] + 5 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $master scan_enable_[$inst getName]_$k]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_enable_[$inst getName]_net_$k]
    [$buffer findITerm X] connect $net
  }
  $pin disconnect
  $pin connect $net
  puts "Scan enable of [$inst getName]: $count repeaters over [format %.0f [expr {$length / $dbu}]] um"
  incr chains

  # Remove buffers that the move left without loads
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [lindex [$old_net getITerms] 0]
    set dead [$driver getInst]
    if {[[$dead getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      break
    }
    set next_net [[$dead findITerm A] getNet]
    puts "Removing [$dead getName], left without loads"
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}
if {$chains == 0} {
  error "timing_eco: no partition scan_en pin found"
}

# Extract again
# The edits above changed nets under the extracted parasitics. Their wires
# still stand, so extraction gives the edited nets their old wires until the
# route below.
estimate_parasitics -placement
extract_corners timing_eco_edits
puts "After the clock splits and scan enable chains:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

# Repair setup and hold on the extracted wires
# The setup margin covers the wires that the route below moves: the repair
# stage's last round repaired to 0.15 ns on the kit's views and its route
# left -0.129 ns. Weak buffers stay out of setup repair, as in the repair
# stage.
set eco_setup_margin 0.20
buffer_extracted_violators $extracted_slew_margin $extracted_cap_margin $extracted_buffer
set_dont_use $eco_weak_buffers
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose} message]} {
  puts "Setup repair stopped: $message"
}
unset_dont_use $eco_weak_buffers
buffer_extracted_violators $extracted_slew_margin $extracted_cap_margin $extracted_buffer
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  puts "Hold repair stopped: $message"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

# Legalize the new and resized cells
set locked [lock_unchanged $masters_before]
detailed_placement -max_displacement $repair_displacement
unlock $locked
check_placement -verbose

# Route the level again
# The changed nets are routed globally, and the level in detail from no wires
# on the kept global routes, as in the repair stage. A detailed route of the
# changed nets alone, with the other wires read back from the database, was
# tried first: the router rejected the jogs of the kept wires onto pins off
# the track grid (DRT-1010 on nets at the partitions' pins and the east edge's
# ports), and with those nets unrouted too it reached 604,509 violations
# within its first pass.
unroute_changed_nets $places_before $pins_before
route_level timing_eco

# Repair again on the new wires
# The full route moves nets that the repair did not touch: the first run of
# this stage repaired setup to +0.155 ns, and its route left -0.279 ns on
# read0_slot[5] into engine 0's update combine and -0.031 ns on the reset's
# recovery bound. A second round in the same session repairs on the new
# wires and routes only the nets that it changes, on the router's own wires
# of this session, which the router takes back as the diode rounds show.
set places_before [cell_places]
set pins_before [net_pins]
set masters_before [cell_masters]
estimate_parasitics -placement
extract_corners timing_eco_routed
puts "After the route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
set eco_last_setup_margin 0.10
buffer_extracted_violators $extracted_slew_margin $extracted_cap_margin $extracted_buffer
set_dont_use $eco_weak_buffers
if {[catch {repair_timing -setup -setup_margin $eco_last_setup_margin -skip_buffer_removal -verbose} message]} {
  puts "Setup repair stopped: $message"
}
unset_dont_use $eco_weak_buffers
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  puts "Hold repair stopped: $message"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set locked [lock_unchanged $masters_before]
detailed_placement -max_displacement $repair_displacement
unlock $locked
check_placement -verbose
unroute_changed_nets $places_before $pins_before

# Route the changed nets, or the level if the router stops
if {[catch {route_changed_nets timing_eco_last} message]} {
  puts "Route of the changed nets stopped: $message"
  route_level timing_eco_last_full
}

# Put diodes on the new routes
set antenna_round 0
while {$antenna_round < $eco_antenna_rounds} {
  incr antenna_round
  set before [cell_places]
  set pins_before [net_pins]
  if {[insert_routed_diodes $reports/timing_eco_antenna_$antenna_round.rpt] == 0} {
    break
  }
  puts "Antenna round $antenna_round of $eco_antenna_rounds"
  unroute_changed_nets $before $pins_before
  route_changed_nets timing_eco_antenna_$antenna_round
}
puts "Antenna nets left: [check_antennas -report_file $reports/timing_eco_antenna.rpt]"

save_stage timing_eco
