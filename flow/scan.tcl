# Scan stitching

source [file dirname [info script]]/setup.tcl
open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flip-flops with their centres
set flops {}
set excluded {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set keep 1
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set keep 0
    }
  }
  if {!$keep} {
    lappend excluded [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "Found $flop_count scan flip-flops, [llength $excluded] kept off the chains: [join $excluded]"

# Find the port ends of each chain
proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the reset synchronizer's stages
# The second stage is cut out with the first and put right after it on the
# chain, so the first stage feeds nothing but the second, and no chain ends
# on it.
set first_stage ""
foreach flop $flops {
  if {[string match $reset_first_stage [[lindex $flop 0] getName]]} {
    set first_stage [lindex $flop 0]
  }
}
if {$first_stage eq ""} {
  error "reset synchronizer first stage $reset_first_stage not found"
}
set second_stage ""
foreach iterm [[[$first_stage findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
      && [string match $scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
    set second_stage [$iterm getInst]
  }
}
if {$second_stage eq ""} {
  error "no second stage follows [$first_stage getName]"
}
set at [lsearch -exact -index 0 $flops $second_stage]
set flops [lreplace $flops $at $at]

# Cut the flip-flops into slices by height
# Chain i takes slice i counted from the pin edge, so a chain stays in one
# band of the partition and runs along the channel or column it crosses.
proc add_flop {chain_name flop} {
  upvar $chain_name chain
  lappend chain $flop
  if {$flop eq $::first_stage} {
    lappend chain $::second_stage
  }
}

set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains {}
if {[info exists scan_order] && $scan_order eq "serpentine"} {

  # Run one serpentine through lanes of scan_lane_height, then cut it
  # A loop around the centre of a slice as wide as the top's band joins
  # flip-flops from opposite ends of the slice at every step, so the top
  # runs back and forth along the band instead, and each chain takes a
  # quarter of the serpentine.
  set lane_height [expr {int($scan_lane_height * $dbu)}]
  set bottom [lindex $flops 0 2]
  set lanes [dict create]
  foreach flop $flops {
    dict lappend lanes [expr {([lindex $flop 2] - $bottom) / $lane_height}] $flop
  }
  set serpentine {}
  set forward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set sorted [lsort -integer -index 1 [dict get $lanes $lane]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend serpentine {*}$sorted
    set forward [expr {!$forward}]
  }
  for {set i 0} {$i < $scan_chains} {incr i} {
    set first [expr {round(double($i) * [llength $serpentine] / $scan_chains)}]
    set last [expr {round(double($i + 1) * [llength $serpentine] / $scan_chains) - 1}]
    set chain {}
    foreach flop [lrange $serpentine $first $last] {
      add_flop chain [lindex $flop 0]
    }
    lappend chains $chain
  }
} else {
  for {set i 0} {$i < $scan_chains} {incr i} {
    set first [expr {round(double($i) * [llength $flops] / $scan_chains)}]
    set last [expr {round(double($i + 1) * [llength $flops] / $scan_chains) - 1}]
    set slice [lrange $flops $first $last]

    # Order the slice as a loop around its centre, starting towards its pins
    # Both ends of every chain are on the pin edge, so a loop keeps the way
    # back to scan_out as short as the way out from scan_in.
    set center_x 0.0
    set center_y 0.0
    foreach flop $slice {
      set center_x [expr {$center_x + [lindex $flop 1]}]
      set center_y [expr {$center_y + [lindex $flop 2]}]
    }
    set center_x [expr {$center_x / [llength $slice]}]
    set center_y [expr {$center_y / [llength $slice]}]
    lassign [port_center "scan_in\[[expr {$scan_first_port + $i}]\]"] pin_x pin_y
    set start [expr {atan2($pin_y - $center_y, $pin_x - $center_x)}]
    set pi [expr {acos(-1)}]
    set ordered {}
    foreach flop $slice {
      lassign $flop inst x y
      set angle [expr {fmod(atan2($y - $center_y, $x - $center_x) - $start + 4 * $pi, 2 * $pi)}]
      lappend ordered [list $inst $angle]
    }
    set chain {}
    foreach flop [lsort -real -index 1 $ordered] {
      add_flop chain [lindex $flop 0]
    }
    lappend chains $chain
  }
}
for {set i 0} {$i < $scan_chains} {incr i} {
  set at [lsearch -exact [lindex $chains $i] $first_stage]
  if {$at >= 0} {
    puts "Reset synchronizer on chain $i at positions $at and [expr {$at + 1}]"
  }
}

# Check the balance
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "Chain lengths %s, spread %.1f%%" [join $lengths " "] $spread]
if {$spread > $scan_spread_pct} {
  error "chains differ by more than $scan_spread_pct%"
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
  error "chains hold [tcl::mathop::+ {*}$lengths] of $flop_count flip-flops"
}

# Stitch each chain between its ports
# The scan ports carry no logic in the RTL, so each gets a port buffer of its
# own here. scan_out is taken off its tie cell first.
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
set core_bottom [[$block getCoreArea] yMin]
proc take_port_off_driver {port} {
  set net [$port getNet]
  $port disconnect
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set port [expr {$scan_first_port + $i}]

  set input_buffer [odb::dbInst_create $block $port_buffer "scan_input_$port"]
  set input_port [$block findBTerm "scan_in\[$port\]"]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set data [odb::dbNet_create $block "scan_data_$port"]
  [$input_buffer findITerm X] connect $data
  $input_buffer setLocation [lindex [port_center "scan_in\[$port\]"] 0] $core_bottom
  $input_buffer setPlacementStatus PLACED

  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data
    set data [[$flop findITerm Q] getNet]
  }

  set output_port [$block findBTerm "scan_out\[$port\]"]
  take_port_off_driver $output_port
  set output_net [odb::dbNet_create $block "scan_out\[$port\]"]
  $output_port connect $output_net
  set output_buffer [odb::dbInst_create $block $port_buffer "scan_output_$port"]
  [$output_buffer findITerm A] connect $data
  [$output_buffer findITerm X] connect $output_net
  $output_buffer setLocation [lindex [port_center "scan_out\[$port\]"] 0] $core_bottom
  $output_buffer setPlacementStatus PLACED
}

# Join the partitions' chains to their ports
# Partition k's chain j enters at scan_in[4k+j], which the netlist already
# joins to it, and leaves at scan_out[4k+j], which it ties low until here.
set partition_chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  if {![regexp {_([0-9]+)$} [$inst getName] -> region]} {
    error "partition instance [$inst getName] has no region number"
  }
  for {set j 0} {$j < $scan_chains} {incr j} {
    set port [expr {$scan_chains * $region + $j}]
    set output_port [$block findBTerm "scan_out\[$port\]"]
    take_port_off_driver $output_port
    set partition_out [odb::dbNet_create $block "[$inst getName]_scan_out_$j"]
    [$inst findITerm "scan_out\[$j\]"] connect $partition_out
    set output_net [odb::dbNet_create $block "scan_out\[$port\]"]
    $output_port connect $output_net
    set output_buffer [odb::dbInst_create $block $port_buffer "scan_output_$port"]
    [$output_buffer findITerm A] connect $partition_out
    [$output_buffer findITerm X] connect $output_net
    $output_buffer setLocation [lindex [port_center "scan_out\[$port\]"] 0] $core_bottom
    $output_buffer setPlacementStatus PLACED
    lappend partition_chains [list $port [$inst getName] $region $j]
  }
}

# Order the shift slots
# Partition k shifts in slot k and the top's own chains in scan_top_slot.
set stagger [dict create]
foreach entry $partition_chains {
  lassign $entry port name region j
  dict set stagger $region $name
}
if {[llength $partitions] > 0} {
  if {[dict exists $stagger $scan_top_slot]} {
    error "slot $scan_top_slot is both the top's and [dict get $stagger $scan_top_slot]'s"
  }
  dict set stagger $scan_top_slot top
  set slots [lsort -integer [dict keys $stagger]]
  if {[lindex $slots 0] != 0 || [lindex $slots end] != [llength $slots] - 1} {
    error "the shift slots $slots do not run from 0 without a gap"
  }
}

# Write the chain definitions
# A level with partitions adds each chain's region and its shift slot, and
# the stagger line, and takes the partitions' chains from their own files.
# The first line is also the first line of the copy in views/chains, which
# sign-off compares with this file.
set channel [open $output/chains.txt w]
puts $channel "# Generated by flow/scan.tcl. Do not edit by hand."
if {[llength $partitions] == 0} {
  puts $channel "# chain scan_in scan_out length, then its flip-flops from scan_in to scan_out, named as in the database"
} else {
  puts $channel "# stagger, then each shift slot in the order of the test_clk edges and the region that shifts in it"
  puts $channel "# chain scan_in scan_out length region slot, then its flip-flops from scan_in to scan_out, named as in the database"
  set line stagger
  foreach slot $slots {
    append line " slot $slot [dict get $stagger $slot]"
  }
  puts $channel $line
}
foreach entry $partition_chains {
  lassign $entry port name region j
  set partition_file [open $::env(PARTITION_DIR)/[lindex $partitions 0]/chains.txt]
  set flops_of_chain {}
  set current -1
  foreach line [split [read $partition_file] "\n"] {
    if {[string match "#*" $line]} {
      continue
    } elseif {[regexp {^chain ([0-9]+) } $line -> number]} {
      set current $number
    } elseif {$current == $j && [string trim $line] ne ""} {
      lappend flops_of_chain "$name/[string trim $line]"
    }
  }
  close $partition_file
  if {[llength $flops_of_chain] == 0} {
    error "no chain $j in the partition's chain file"
  }
  puts $channel "chain $port scan_in\[$port\] scan_out\[$port\] [llength $flops_of_chain] region $name slot $region"
  foreach flop $flops_of_chain {
    puts $channel "  $flop"
  }
}
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set port [expr {$scan_first_port + $i}]
  if {[llength $partitions] == 0} {
    puts $channel "chain $port scan_in\[$port\] scan_out\[$port\] [llength $chain]"
  } else {
    puts $channel "chain $port scan_in\[$port\] scan_out\[$port\] [llength $chain] region top slot $scan_top_slot"
  }
  foreach flop $chain {
    puts $channel "  [$flop getName]"
  }
}
close $channel

# Repair the new wires and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_design_area

save_stage scan
