# Probe of a full global route on the repair stage's database (not a stage)
# Runs the opening of flow/timing_eco.tcl up to its global route (setup, the
# repair stage's procedures and settings, the stage's constraints and the
# detour settings), takes the wires of every signal net, routes the level
# globally from no guides, and reports setup, hold and TNS on the global
# routes and the nets whose guides reach more than detour_margin beyond their
# pins. DERATE=0 sets the Metal5 derate over the memories back to 0. Outside
# the build and CI; runs/top_timing_eco.rst gives its figures.
#   env DESIGN=obstacle_extractor OUTPUT=<folder holding repair.odb> THREADS=7 \
#     PARTITION_DIR=build SDC=constraints/obstacle_extractor/flow.sdc DERATE=1 \
#     openroad -exit -no_init flow/probe_full_groute.tcl
set stream [open [file join [file dirname [info script]] timing_eco.tcl]]
set stage_text [read $stream]
close $stream
set opening_end [string first "\n# Route globally\n" $stage_text]
if {$opening_end < 0} {
  error "probe_full_groute: flow/timing_eco.tcl has no 'Route globally' section"
}
eval [string range $stage_text 0 $opening_end]
file mkdir $reports
if {!$::env(DERATE)} {
  set_global_routing_region_adjustment [list [expr {double($memory_x0) / $dbu}] [expr {double($memory_y0) / $dbu}] \
    [expr {double($memory_x1) / $dbu}] [expr {double($memory_y1) / $dbu}]] -layer Metal5 -adjustment 0.0
}
set taken 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr taken }
}
puts "Took all $taken wires"
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations $groute_iterations -allow_congestion -verbose -congestion_report_file $reports/probe_congestion.rpt
estimate_parasitics -global_routing
puts "Full global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
# count detours (same rule as take_detoured_nets, counting only)
set margin [expr {$detour_margin * $dbu}]
set far_n 0; set over_n 0; set both 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  if {![llength $boxes]} continue
  set px0 1e15; set py0 1e15; set px1 -1; set py1 -1
  foreach b $boxes { set px0 [expr {min($px0,[$b xMin])}]; set py0 [expr {min($py0,[$b yMin])}]; set px1 [expr {max($px1,[$b xMax])}]; set py1 [expr {max($py1,[$b yMax])}] }
  set far 0; set over 0
  foreach g [$net getGuides] {
    set b [$g getBox]
    if {max($px0-[$b xMin],[$b xMax]-$px1,$py0-[$b yMin],[$b yMax]-$py1) > $margin} {set far 1}
    if {[[$g getLayer] getName] eq "Metal5" && [$b xMax] > $memory_x0 && [$b xMin] < $memory_x1 && [$b yMax] > $memory_y0 && [$b yMin] < $memory_y1} {set over 1}
  }
  incr far_n $far; incr over_n $over; if {$far && $over} {incr both}
}
puts "Detoured nets $far_n, Metal5 over the memories $over_n, both $both"
