# Clock tree

source [file dirname [info script]]/setup.tcl

# Read the scan database with its functional clock alone
# test_clk shares the clock port, and a second clock on the tree's root
# stops the tree builder (CTS-0114), so the constraints are read after it.
read_db $output/scan.odb
create_clock -name clk -period $clock_period [get_ports clk]
source $platform/setRC.tcl
if {[info exists wire_cap_scale]} {
  scale_wire_capacitance $wire_cap_scale
}
set_dont_use $dont_use

# Clone each enable clock gate near its registers
# Synthesis gives one gate to each enable, and the registers behind one gate
# can lie over a millimetre of the band. The tree below such a gate was then
# four or five buffers deep (1.6 ns at the slow corner), every path into the
# gate's enable lost that latency against its capture clock, and the gated
# registers spread from 4.1 to 5.0 ns (runs/clock_skew.rst). Here the
# registers of a gate are split by halving their bounding box along its
# longer side, until a group spans at most cts_gate_clone_span um or has
# fewer than twice cts_gate_clone_min registers, and each group gets a gate
# of its own at its centre, on the same enable, test enable and clock. The
# tree builder then balances the gates as sinks of the region clock, and each
# gate's own tree is shallow. A level without cts_gate_clone_span keeps one
# gate per enable.
proc clone_groups {points span minimum} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $points] < 2 * $minimum} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_groups [lrange $sorted 0 [expr {$half - 1}]] $span $minimum] \
    [clone_groups [lrange $sorted $half end] $span $minimum]]
}

# Keep the gates apart
# The groups of different enables often share a centre, since their
# registers interleave in the record file: at 250 um up to 12 gates stood
# within 15 um of one another, each with the root buffers of its own tree,
# and the detailed router left shorts between their clock nets and the logic
# there after every repair route. A gate whose centre lies within spacing um
# of a gate placed before it takes the nearest free point of a grid of that
# pitch around its centre.
proc free_spot {x y taken spacing} {
  for {set ring 0} {$ring <= 8} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set cx [expr {$x + $i * $spacing}]
        set cy [expr {$y + $j * $spacing}]
        set free 1
        foreach point $taken {
          if {abs([lindex $point 0] - $cx) < $spacing && abs([lindex $point 1] - $cy) < $spacing} {
            set free 0
            break
          }
        }
        set distance [expr {hypot($i, $j)}]
        if {$free && ($best eq "" || $distance < [lindex $best 2])} {
          set best [list $cx $cy $distance]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return [list $x $y]
}

if {[info exists cts_gate_clone_span]} {
  set spacing [expr {[info exists cts_gate_clone_spacing] ? $cts_gate_clone_spacing : 0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_master [[ord::get_db] findMaster $cts_gate_clone_cell]
  set gates 0
  set clones 0
  set taken {}
  foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
      continue
    }
    incr gates
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set index 0
    foreach group [clone_groups $points $cts_gate_clone_span $cts_gate_clone_min] {
      set x [expr {[tcl::mathfunc::max {*}[lmap point $group {lindex $point 1}]] / 2.0
        + [tcl::mathfunc::min {*}[lmap point $group {lindex $point 1}]] / 2.0}]
      set y [expr {[tcl::mathfunc::max {*}[lmap point $group {lindex $point 2}]] / 2.0
        + [tcl::mathfunc::min {*}[lmap point $group {lindex $point 2}]] / 2.0}]
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
        foreach pin {GATE SCE CLK} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      lassign [free_spot $x $y $taken $spacing] x y
      lappend taken [list $x $y]
      $target setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $target setPlacementStatus PLACED
      incr index
    }
  }
  puts "Cloned $gates enable clock gates into [expr {$gates + $clones}] gates"
  global_connect
  detailed_placement
  check_placement -verbose

  # Hold the gates where they stand while the tree is built
  # The tree builder moves each enable gate to the middle of its sinks, which
  # put the gates back into the same piles.
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer
# takes more than cts_cluster_size sinks, and the trunk is buffered every
# cts_buffer_distance.
# A level may set cts_ndr: the top's clock nets keep the default spacing,
# because double spacing on its tree's upper levels crowded global routing.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets \
  {*}[expr {[info exists cts_ndr] ? [list -apply_ndr $cts_ndr] : {}}]
set_propagated_clock [all_clocks]
if {[info exists cts_gate_clone_span]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $gate_master} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Repeat long clock wires
# A level may set cts_max_wire_length. At the top, a leaf buffer of a gated
# clock in the record file reached one register 500 um from its others, and
# its clock pin came out at 153 ps of slew at typical, over the limit of 150.
if {[info exists cts_max_wire_length]} {
  repair_clock_nets -max_wire_length $cts_max_wire_length
}

# Balance the ungated registers to the gated ones
# The tree builder splits a gate's clock into a branch for its gates and
# macros and one for its registers (the net NAME_regs), and delays the
# register branch by its own estimate of the gated subtrees. On the placement
# estimate the registers behind no enable gate still came 0.17 to 0.21 ns
# before the mean of the gated ones, and 0.35 ns on extracted wires
# (runs/clock_skew.rst). With cts_balance_buffer set, that cell is added at
# the root of each register branch, one at a time, until the branch's mean
# arrival reaches the mean of the registers behind enable gates of the same
# gate, less cts_balance_tolerance.
proc gate_register_arrivals {gate_cell} {
  # Mean clock arrival of the registers behind an enable gate and of the
  # others, with the others' branch root, for each gate that clocks both
  set roots [dict create]
  set sums [dict create]
  set counts [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set kind ungated
    set root ""
    while {$net ne "NULL"} {
      if {$kind eq "ungated" && [string match *_regs [$net getName]]} {
        set root [$net getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {$master eq $gate_cell} {
        set kind gated
        set net [[$cell findITerm CLK] getNet]
        continue
      } elseif {[$cell findITerm GCLK] ne "NULL"} {
        # The region gate that both kinds share
        set region [$cell getName]
        if {$kind eq "ungated" && $root ne ""} {
          dict set roots $region $root 1
        }
        dict set sums $region,$kind [expr {[dict exists $sums $region,$kind] ? [dict get $sums $region,$kind] + $arrival : $arrival}]
        dict incr counts $region,$kind
        break
      } elseif {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  set result [dict create]
  dict for {region branches} $roots {
    if {![dict exists $counts $region,gated] || ![dict exists $counts $region,ungated]} {
      continue
    }
    if {[dict size $branches] != 1} {
      error "registers of $region hang on [dict size $branches] register branches: [dict keys $branches]"
    }
    dict set result $region [list [lindex [dict keys $branches] 0] \
      [expr {[dict get $sums $region,ungated] / [dict get $counts $region,ungated]}] \
      [expr {[dict get $sums $region,gated] / [dict get $counts $region,gated]}]]
  }
  return $result
}

if {[info exists cts_balance_buffer]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  while {1} {
    set short {}
    dict for {region values} [gate_register_arrivals $cts_gate_clone_cell] {
      lassign $values root ungated gated
      puts [format "%s: registers without an enable gate at %.3f ns, behind one at %.3f ns (mean, slow)" \
        $region $ungated $gated]
      if {$ungated < $gated - $cts_balance_tolerance} {
        lappend short $root
      }
    }
    if {[llength $short] == 0 || $added >= $cts_balance_buffers_max} {
      break
    }
    foreach root $short {
      set net [$block findNet $root]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      if {[llength $loads] == 0} {
        error "register branch [$net getName] not found in the timing graph"
      }
      insert_buffer -buffer_cell $cts_balance_buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name balance_$added -net_name balance_net_$added
      incr added
    }
    estimate_parasitics -placement
  }
  puts "Added $added balance buffers"
}

# Take the banks out of the tree's latency balancing
# The tree builder delays the banks' branches to the latency of the gated
# subtrees and overshoots it by up to 0.6 ns, which breaks hold at every bank
# input. The clock buffers that drive nothing but bank clock pins and the
# builder's dummy loads are removed, so the banks take the clock early. The
# read paths gain by it, and the write paths are repaired below.
proc clock_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      set driven 0
      foreach sink_iterm [$sink getITerms] {
        if {[$sink_iterm isOutputSignal] && [$sink_iterm getNet] ne "NULL"} {
          set driven 1
        }
      }
      if {[[$sink getMaster] isBlock]} {
        lappend sinks bank
      } elseif {[[$sink getMaster] getName] in $::cts_buffers} {
        lappend sinks {*}[clock_sinks $sink]
      } elseif {$driven} {
        lappend sinks other
      }
    }
  }
  return $sinks
}
set bank_branch {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $cts_buffers
      || ![sta::is_clock [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]} {
    continue
  }
  set sinks [lsort -unique [clock_sinks $inst]]
  if {$sinks eq "bank"} {
    lappend bank_branch [$inst getName]
  }
}
puts "Removing [llength $bank_branch] clock buffers that drive only bank clock pins"
if {[llength $bank_branch] > 0} {
  remove_buffers {*}$bank_branch
}

# Rebuild the reset net as a tree
# Placement repair strings sg13g2_buf_1 chains along the net that the reset
# mux drives, and in test mode rst_n reaches every register through them
# against its set_max_delay. The placement estimate reads those wires lighter
# than extraction, so repair never sees the miss. Those buffers are removed
# and the net is rebuilt from clusters of at most reset_tree_fanout pins,
# leaf buffers at each cluster's centre and trunk buffers above them. A level
# without reset_tree_driver keeps its repaired net.
proc reset_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {$size * int(ceil([llength $points] / (2.0 * $size)))}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [reset_groups [lrange $sorted $half end] $size]]
}

proc pin_point {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

if {[info exists reset_tree_driver]} {

  # Remove the repair buffers behind the reset mux
  set reset_driver [get_pins -of_objects [get_cells $reset_tree_driver] -filter "direction == output"]
  set reset_buffers {}
  set pending [list [get_nets -of_objects $reset_driver]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend reset_buffers [get_full_name $cell]
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  puts "Removing [llength $reset_buffers] buffers from the reset net"
  if {[llength $reset_buffers] > 0} {
    remove_buffers {*}$reset_buffers
  }

  # Buffer each cluster, level by level
  set reset_net [get_nets -of_objects $reset_driver]
  set loads [lmap pin [get_pins -of_objects $reset_net -filter "direction == input"] {pin_point $pin}]
  puts "Reset net [get_full_name $reset_net] has [llength $loads] loads"
  set level 0
  while {[llength $loads] > $reset_tree_fanout} {
    set cell [expr {$level == 0 ? $reset_leaf_buffer : $reset_trunk_buffer}]
    set next {}
    set index 0
    foreach group [reset_groups $loads $reset_tree_fanout] {
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 1] / [llength $group]}]
        set y [expr {$y + [lindex $point 2] / [llength $group]}]
      }
      set buffer [insert_buffer -buffer_cell $cell -net $reset_net -load_pins [lmap point $group {lindex $point 0}] \
        -location [list $x $y] -buffer_name reset_tree_${level}_$index -net_name reset_net_${level}_$index]
      lappend next [pin_point [get_pins -of_objects $buffer -filter "direction == input"]]
      incr index
    }
    puts "Reset tree level $level: $index $cell"
    set loads $next
    incr level
  }

  # Drive the trunk from beside the mux
  lassign [pin_point $reset_driver] - x y
  insert_buffer -buffer_cell $reset_trunk_buffer -net $reset_net -load_pins [lmap point $loads {lindex $point 0}] \
    -location [list $x $y] -buffer_name reset_tree_root -net_name reset_net_root
}

# Size the output port buffers
# Each output pin drives the level above over a long wire, far beyond the
# sign-off load that repair sees here, so its buffer is set to
# output_buffer_cell. A load in the flow constraints instead made placement
# rebuffer the output nets from the channels. With output_buffer_at_driver,
# each buffer is moved to the cell that feeds it, so that the long wire to
# the pin hangs on a driver instead of on the buffer's gate, where it broke
# the antenna rule, and the pins' end of the logic column keeps its room.
if {[info exists output_buffer_cell]} {
  set block [ord::get_db_block]
  set output_master [[ord::get_db] findMaster $output_buffer_cell]
  set sized 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "output [$bterm getName] is driven by [$driver getName], not by a buffer"
      }
      $driver swapMaster $output_master
      incr sized
      if {[info exists output_buffer_at_driver] && $output_buffer_at_driver} {
        foreach source [[[$driver findITerm A] getNet] getITerms] {
          if {[$source isOutputSignal]} {
            $driver setLocation {*}[[$source getInst] getLocation]
          }
        }
      }
    }
  }
  puts "Sized $sized output buffers to $output_buffer_cell"
}

# Clock each partition ahead of the top's registers
# The tree builder balances a partition's clock pin with the top's registers,
# and the partition's own tree then adds partition_clock_latency behind the
# pin. The buffers between the region's clock gate and the pin are taken out,
# and a chain of clock buffers from the gate towards the pin brings the pin's
# arrival to the top's mean register latency less the partition's own.
if {[info exists partition_clock_latency]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_latency 0.0
  set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
  set clocked 0
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      set register_latency [expr {$register_latency + $arrival}]
      incr clocked
    }
  }
  set register_latency [expr {$register_latency / $clocked}]
  puts "Clock latency averaged over $clocked of [llength $registers] register clock pins"
  set target [expr {$register_latency - $partition_clock_latency}]
  puts [format "Mean register clock latency %.3f ns, partition clock pin target %.3f ns" $register_latency $target]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Remove the builder's delay buffers that serve only the partitions
  # Balancing the partitions' clock pins with the top's registers, the
  # builder put 17 delay buffers (1.6 ns) ahead of the partitions' region
  # clock multiplexers, and the pins came 0.8 to 1.1 ns after their target.
  # A delay buffer whose loads, through other buffers (the repeaters of long
  # clock wires among them), are all clock multiplexers of partition regions
  # is taken out.
  set partition_muxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set driver [[[$inst findITerm $partition_clock_pin] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      puts "No clock gate found ahead of [$inst getName]'s clock pin"
      continue
    }
    set mux_output [[[[$driver getInst] findITerm CLK] getNet] getFirstOutput]
    if {$mux_output ne "NULL"} {
      dict set partition_muxes [[$mux_output getInst] getName] 1
    }
  }
  puts "Partition region clock multiplexers: [dict keys $partition_muxes]"
  proc partition_only {inst muxes} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        if {![partition_only $load $muxes]} {
          return 0
        }
      } elseif {![dict exists $muxes [$load getName]]} {
        return 0
      }
    }
    return 1
  }
  set delay_buffers {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [partition_only $inst $partition_muxes]} {
      lappend delay_buffers [$inst getName]
    }
  }
  puts "Removing [llength $delay_buffers] delay buffers ahead of the partitions' clock multiplexers"
  if {[llength $delay_buffers] > 0} {
    remove_buffers {*}$delay_buffers
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set clock_pin [$inst findITerm $partition_clock_pin]

    # Remove the tree builder's buffers in front of the pin
    set chain {}
    set driver [[$clock_pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $cts_buffers} {
      lappend chain [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {[llength $chain] > 0} {
      remove_buffers {*}$chain
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] from_x from_y
    set pin_name [get_full_name [get_pins [$inst getName]/$partition_clock_pin]]

    # Drive the wire with repeaters, then add buffers at the pin to the target
    # The gate alone drives the long wire to the pin with a slew of
    # nanoseconds.
    set pin_box [$clock_pin getBBox]
    set to_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set to_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distance [expr {hypot($to_x - $from_x, $to_y - $from_y) / $dbu}]
    set repeaters [expr {max(1, int(ceil($distance / $partition_clock_step)))}]
    set count 0
    while {1} {
      set fraction [expr {min(1.0, double($count) / $repeaters)}]
      set x [expr {($from_x + $fraction * ($to_x - $from_x)) / $dbu}]
      set y [expr {($from_y + $fraction * ($to_y - $from_y)) / $dbu}]
      set cell [expr {$count < $repeaters ? $partition_clock_driver : $partition_clock_buffer}]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin_name]] \
        -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name [$inst getName]_clock_$count -net_name [$inst getName]_clock_net_$count
      incr count
      if {$count < $repeaters} {
        continue
      }
      estimate_parasitics -placement
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      if {$arrival >= $target - $partition_clock_tolerance || $count >= $partition_clock_buffers_max} {
        break
      }
    }
    puts [format "%s: removed %d, added %d buffers over %.0f um, clock pin at %.3f ns" \
      [$inst getName] [llength $chain] $count $distance $arrival]
    if {$arrival > $target + $partition_clock_tolerance} {
      puts "Clock pin of [$inst getName] arrives [format %.3f [expr {$arrival - $target}]] ns after its target"
    }
  }
}

# Buffer the test clock's port
# buffer_ports leaves clock inputs alone, so the test clock's port drove the
# region clock muxes at the band's centre over 1.5 mm of wire. A buffer just
# inside the pin takes that wire, and the port sees one gate, as every other
# port does.
if {[info exists test_clock_port]} {
  set bterm [[ord::get_db_block] findBTerm $test_clock_port]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_x [expr {double([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 / $dbu}]
  set pin_y [expr {double([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2 / $dbu}]
  # Take the row nearest the pin, since the channels hold no rows
  set row_y {}
  foreach row [[ord::get_db_block] getRows] {
    set y [expr {double([[$row getBBox] yMin]) / $dbu}]
    if {$row_y eq "" || abs($y - $pin_y) < abs($row_y - $pin_y)} {
      set row_y $y
    }
  }
  insert_buffer -buffer_cell $test_clock_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list $pin_x $row_y] -buffer_name test_clock_port_buffer -net_name test_clock_buffered
}

# Legalize the clock and reset buffers
detailed_placement
check_placement -verbose

# Put a diode beside each gate on an input port's net
# OpenROAD's abstract of a level carries no antenna areas, so the level above
# cannot see the gates behind its input pins, and its long wires to them
# break the rule in the GDS while its own check passes. The diodes go in
# ahead of timing repair and are legalized next to their gates, so that
# repair sees them in place. The port nets are then kept from repair, so that
# no buffer comes between a pin and its diode.
if {[info exists port_diodes] && $port_diodes} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set diode [odb::dbInst_create $block $diode_master port_diode_$count]
      [$diode findITerm A] connect $net
      $diode setLocation [[$gate getBBox] xMax] [[$gate getBBox] yMin]
      $diode setPlacementStatus PLACED
      incr count
    }
    $net setDoNotTouch 1
  }
  puts "Placed $count diodes on input port nets"
  global_connect

  # Legalize the diodes beside their gates
  # Where rows end short of the core edge, a gate's neighbours may find no
  # site within the bound; the placer then legalizes with its own range.
  if {[catch {detailed_placement -max_displacement $diode_displacement} message]} {
    puts "Diode legalization within $diode_displacement um failed ($message), legalizing without the bound"
    detailed_placement
  }
  check_placement -verbose
}

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and capacitance with margins
# Extracted wires load the long channel nets and the banks' pins more than
# the placement estimate, so the limits are held with margins here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup and then hold at both corners
repair_timing -setup -verbose
remove_buffer_chains $buffer_chain_min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Legalize the repairs
# The logic column's end at the pins is full of port buffers, so the hold
# buffers of the input paths may have to move further than the default.
detailed_placement -max_displacement $repair_displacement
check_placement -verbose

# Repair the slew of nets that legalization lengthened
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $repair_displacement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
set reports $output/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/cts_hold.rpt
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_design_area

save_stage cts
