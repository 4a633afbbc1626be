# Timing report of one mode and corner

source [file dirname [info script]]/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner [lindex $corners 0]

# Read the stage with the mode's constraints
read_db $output/$stage.odb
read_sdc [file dirname $sdc]/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst endpoints and paths
set report $output/reports/${stage}_${mode}_$corner.rpt
file mkdir [file dirname $report]
set worst [sta::worst_slack -max]
set period [get_property [lindex [all_clocks] 0] period]
set channel [open $report w]
puts $channel "$design $stage $mode $corner"
puts $channel [format "worst slack %.3f ns, total negative slack %.3f ns, period %.3f ns" \
  $worst [sta::total_negative_slack -max] $period]
puts $channel [format "placed timing within 5%% of the period: %s" [expr {$worst >= -0.05 * $period ? "yes" : "no"}]]
close $channel
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 >> $report
puts [format "worst slack %.3f" $worst]
