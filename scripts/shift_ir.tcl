# Shift IR drop by slot

package require json

source [file join [file dirname [file normalize [info script]]] script_procs.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set odb [setting SHIFT_IR_ODB build/signoff/obstacle_extractor_shift/layout/final.odb]
set power_file [setting SHIFT_IR_POWER build/signoff/obstacle_extractor_shift/power/instances.tsv]
set partition_report [setting SHIFT_IR_PARTITION build/signoff/disparity_histogram_shift/report.json]
set out [setting SHIFT_IR_OUT build/checks/shift_ir]
set start [clock seconds]
file mkdir $out
set result [open $out/slots.tsv w]
puts "shift IR by slot: $odb, powers from $power_file and $partition_report"

if {[catch {

  # Read the partition's shift run
  set stream [open [need_file $partition_report]]
  set report [json::json2dict [read $stream]]
  close $stream
  set total_text ""
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      set total_text [dict get $item text]
    }
  }
  if {[dict get $report checks power status] ne "pass" || ![regexp {on the run test=shift\M} $total_text]} {
    error "$partition_report is not a passing power run of the workload test=shift: '$total_text'"
  }
  set partition_master [dict get $report top]
  set partition_mw [dict get $report figures power_mw]
  set partition_leakage_mw [dict get $report figures leakage_power_mw]
  puts [format "partition %s: %.4f mW in shift, %.4f mW of it leakage" $partition_master $partition_mw \
    $partition_leakage_mw]
  puts $result [join [list partition $partition_report $partition_mw $partition_leakage_mw] \t]

  # Read the top's instance powers
  # Dynamic power is internal plus switching, as the power run averages it over every test_clk edge.
  set stream [open [need_file $power_file]]
  set header [gets $stream]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$power_file starts with an unknown header: $header"
  }
  set dynamic [dict create]
  set leakage [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]
        || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
      error "$power_file: cannot read the line '$line'"
    }
    lassign $fields name cell internal switching leak
    dict set dynamic $name [expr {$internal + $switching}]
    dict set leakage $name $leak
  }
  close $stream
  puts "read the powers of [dict size $dynamic] instances"

  # Read the database
  read_db [need_file $odb]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set database_hash [lindex [exec sha256sum $odb] 0]
  puts $result [join [list database $odb $database_hash] \t]

  # Give every layer the technology LEF's resistance
  # The database keeps the platform's wire figures, which put the cuts at a
  # tenth of the kit's value, so the solve takes both sheet and cut
  # resistance from the kit's technology LEF.
  set stream [open [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]]
  set layer ""
  set resistances [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - ohms]} {
      dict set resistances $layer $ohms
    }
  }
  close $stream
  foreach tech_layer [$tech getLayers] {
    set name [$tech_layer getName]
    if {[$tech_layer getType] ni {ROUTING CUT}} {
      continue
    }
    if {![dict exists $resistances $name]} {
      error "the technology LEF gives no resistance for $name"
    }
    $tech_layer setResistance [dict get $resistances $name]
  }
  puts "layer resistances: $resistances"

  # Check the taps
  # The rail's own pins are its taps, three on the north edge and two on the
  # south edge, so they are the solve's sources as they stand.
  set supply 1.2
  set die [$block getDieArea]
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      error "the database has no supply net $rail"
    }
    set_pdnsim_net_voltage -net $rail -voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0}]
    set north 0
    set south 0
    set taps {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal2"} {
            error "$rail has a pin on [[$box getTechLayer] getName], not on TopMetal2"
          }
          if {[$box yMax] == [$die yMax]} {
            incr north
          } elseif {[$box yMin] == [$die yMin]} {
            incr south
          } else {
            error "$rail has a pin away from the north and south edges"
          }
          lappend taps [format "(%.2f, %.2f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
    }
    if {$north != 3 || $south != 2} {
      error "$rail has $north taps on the north edge and $south on the south edge, not 3 and 2"
    }
    puts "$rail taps at [join $taps {, }]"
  }

  # Sort the instances into regions
  # Regions 0 to 3 are the partition instances in name order, and every other
  # instance is region 4. The slot ring, the clock muxes and gates and the
  # buffers of the partitions' clocks draw in other slots as well, but they
  # hold under 1% of the top's shift power.
  set partitions {}
  set top_instances {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [list $name $inst]
    } else {
      if {![dict exists $dynamic $name]} {
        error "$power_file has no power for $name"
      }
      lappend top_instances $inst [dict get $dynamic $name] [dict get $leakage $name]
    }
  }
  set partitions [lsort -dictionary -index 0 $partitions]
  if {[llength $partitions] != 4} {
    error "the database holds [llength $partitions] instances of $partition_master, not 4"
  }
  set instance_count [expr {[llength $top_instances] / 3 + 4}]
  if {$instance_count != [dict size $dynamic]} {
    error "$power_file holds [dict size $dynamic] instances, the database $instance_count"
  }
  puts "regions 0 to 3: [lmap partition $partitions {lindex $partition 0}]"
  puts "region 4: [expr {[llength $top_instances] / 3}] instances"

  # Solve each slot
  # In slot k region k draws the dynamic power of its one edge in five within
  # the slot, five times its average, and every region draws its leakage.
  set scene [sta::cmd_scene]
  set worst [dict create VDD {-1 -1} VSS {-1 -1}]
  for {set slot 0} {$slot < 5} {incr slot} {

    # Set the slot's powers
    set total_w 0.0
    foreach {inst dynamic_w leakage_w} $top_instances {
      set watts [expr {$slot == 4 ? 5 * $dynamic_w + $leakage_w : $leakage_w}]
      psm::set_inst_power $inst $scene $watts
      set total_w [expr {$total_w + $watts}]
    }
    for {set region 0} {$region < 4} {incr region} {
      set milliwatts [expr {$region == $slot
        ? 5 * ($partition_mw - $partition_leakage_mw) + $partition_leakage_mw : $partition_leakage_mw}]
      psm::set_inst_power [lindex $partitions $region 1] $scene [expr {$milliwatts * 1e-3}]
      set total_w [expr {$total_w + $milliwatts * 1e-3}]
    }
    puts [format "slot %d: %.3f mW in all" $slot [expr {$total_w * 1e3}]]

    # Solve both rails and find the worst terminal
    foreach rail {VDD VSS} {
      set solve_start [clock seconds]
      set voltage_file $out/slot${slot}_$rail.csv
      analyze_power_grid -net $rail -voltage_file $voltage_file
      set stream [open $voltage_file]
      gets $stream
      set worst_drop -1.0
      while {[gets $stream line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst_drop} {
          set worst_drop $drop
          set worst_at [format "%s (%.2f, %.2f)" $name $x $y]
        }
      }
      close $stream
      if {$worst_drop < 0} {
        error "$voltage_file holds no terminal"
      }
      set percent [expr {100 * $worst_drop / $supply}]
      puts $result [join [list slot $slot $rail [format %.5f $percent] [format %.3f [expr {$total_w * 1e3}]] \
        $worst_at] \t]
      flush $result
      puts [format "slot %d %s: %.5f %% (%.3f mV) at %s, solved in %d s" $slot $rail $percent \
        [expr {$worst_drop * 1e3}] $worst_at [expr {[clock seconds] - $solve_start}]]
      if {$percent > [lindex [dict get $worst $rail] 0]} {
        dict set worst $rail [list $percent $slot]
      }
    }
  }

  # Write the summary
  dict for {rail figures} $worst {
    lassign $figures percent slot
    puts $result [join [list worst $rail [format %.5f $percent] $slot] \t]
    puts [format "worst %s: %.5f %% in slot %d" $rail $percent $slot]
  }

} message]} {
  puts $result [join [list error $message] \t]
  close $result
  puts "shift IR by slot failed: $message"
  exit 1
}
puts $result end
close $result
puts "shift IR by slot written to $out/slots.tsv in [expr {[clock seconds] - $start}] s"
exit 0
