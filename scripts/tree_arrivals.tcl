# Clock arrivals of a level's registers at one stage

# A report for comparing clock trees between flow runs, not a check. It reads one stage's database with one
# corner loaded and the func mode's constraints (TREE_SDC), on the placement estimate or on a SPEF, and
# prints the worst setup and hold slack, the worst setup slack at the enable clock gates' enable pins, and:
#   registers: the spread of the arrival at every register clock pin of the level's own registers;
#   ungated / gated: the same for registers with and without an enable clock gate on their clock path;
#   below gates: for each enable clock gate, the latest register behind it less the gate's own clock pin
#     (what a path into the gate's enable loses against its capture clock), as mean and max over the gates.
# Usage, from the project's root:
#   TREE_ODB=build/obstacle_extractor/cts.odb TREE_CORNER=slow openroad -exit -no_init scripts/tree_arrivals.tcl
# TREE_SPEF reads extracted wires instead of the estimate. TREE_PARTITION_DIR holds the partition's views.

source [file join [file dirname [file normalize [info script]]] script_procs.tcl]

set odb [need_file [setting TREE_ODB build/obstacle_extractor/cts.odb]]
set corner [setting TREE_CORNER slow]
set spef [setting TREE_SPEF ""]
set partition_dir [setting TREE_PARTITION_DIR build/disparity_histogram]
set gate_cell [setting TREE_GATE_CELL sg13g2_slgcp_1]
set sdc [setting TREE_SDC constraints/obstacle_extractor/func.sdc]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty [need_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib]
foreach memory {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [need_file $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib]
}
read_liberty [need_file $partition_dir/disparity_histogram_$corner.lib]
read_db $odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef [need_file $spef]
} else {
  estimate_parasitics -placement
}

# Clock pin arrival of a cell's pin, in ns
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e3} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# The enable gate on a register's clock path, through buffers, or ""
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq $::gate_cell} {
      return [$cell getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc summary {label times} {
  set times [lsort -real $times]
  set count [llength $times]
  if {$count == 0} {
    error "no arrivals for $label"
  }
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$times] / $count}]
  puts [format "%s %s: %d pins, min %.3f p1 %.3f mean %.3f p99 %.3f max %.3f, spread %.3f ns" \
    $::corner $label $count [lindex $times 0] [lindex $times [expr {int(0.01 * $count)}]] $mean \
    [lindex $times [expr {int(0.99 * $count)}]] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

set all {}
set ungated {}
set gated {}
set latest [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set time [arrival $pin]
  lappend all $time
  set gate [gate_of $inst]
  if {$gate eq ""} {
    lappend ungated $time
  } else {
    lappend gated $time
    if {![dict exists $latest $gate] || $time > [dict get $latest $gate]} {
      dict set latest $gate $time
    }
  }
}
summary registers $all
summary ungated $ungated
summary gated $gated
set losses {}
dict for {gate time} $latest {
  lappend losses [expr {$time - [arrival [get_pins $gate/CLK]]}]
}
summary "below gates ([dict size $latest] gates)" $losses

puts [format "%s slack: setup %.3f ns (total %.3f), hold %.3f ns, setup at the %d enable gates' enables %.3f ns" \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [dict size $latest] [tcl::mathfunc::min {*}[lmap gate [dict keys $latest] {get_property [get_pins $gate/GATE] slack_max}]]]
