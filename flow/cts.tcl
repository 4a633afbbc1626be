# Clock tree

source [file dirname [info script]]/setup.tcl

# Read the scan database with its functional clock alone
# test_clk shares the clock port, and a second clock on the tree's root
# stops the tree builder (CTS-0114), so the constraints are read after it.
read_db $output/scan.odb
create_clock -name clk -period $clock_period [get_ports clk]
source $platform/setRC.tcl
set_dont_use $dont_use

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer
# takes more than cts_cluster_size sinks, and the trunk is buffered every
# cts_buffer_distance.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
set_propagated_clock [all_clocks]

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

# Legalize the clock buffers
detailed_placement
check_placement -verbose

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
