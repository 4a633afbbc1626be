# Probe of a placement with room east of the memories (not a stage)
# Runs flow/place.tcl with a partial placement blockage of
# PROBE_DENSITY percent over the channel east of the memories, PROBE_WIDTH um
# wide (none if PROBE_WIDTH is 0), added before its global placement, and
# with PROBE_PLACE_DENSITY as the placer's target density if it is set.
# Outside the build and CI; the
# scan, clock tree and global route stages then run on its folder as usual,
# and runs/top_timing_eco.rst gives its figures.
#   env DESIGN=obstacle_extractor OUTPUT=<folder holding pins.odb> THREADS=7 \
#     PARTITION_DIR=build SDC=constraints/obstacle_extractor/flow.sdc \
#     PROBE_DENSITY=40 PROBE_WIDTH=75 openroad -exit -no_init flow/probe_band_place.tcl
set stream [open [file join [file dirname [info script]] place.tcl]]
set stage_text [read $stream]
close $stream
set split [string first "\n# Place globally\n" $stage_text]
if {$split < 0} {
  error "probe_band_place: flow/place.tcl has no 'Place globally' section"
}
set blockage {
set probe_block [ord::get_db_block]
set probe_dbu [$probe_block getDbUnitsPerMicron]
set probe_box {}
foreach inst [$probe_block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend probe_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $probe_box] == 0} {
  error "probe_band_place: no memory found"
}
set x1 [tcl::mathfunc::max {*}[lmap b $probe_box {lindex $b 2}]]
set y0 [tcl::mathfunc::min {*}[lmap b $probe_box {lindex $b 1}]]
set y1 [tcl::mathfunc::max {*}[lmap b $probe_box {lindex $b 3}]]
set region [list [expr {double($x1) / $probe_dbu}] [expr {double($y0) / $probe_dbu}] \
  [expr {double($x1) / $probe_dbu + $::env(PROBE_WIDTH)}] [expr {double($y1) / $probe_dbu}]]
if {$::env(PROBE_WIDTH) > 0} {
  puts "Placement blockage of $::env(PROBE_DENSITY)% over $region"
  create_blockage -region $region -max_density $::env(PROBE_DENSITY)
}
if {[info exists ::env(PROBE_PLACE_DENSITY)]} {
  set place_density $::env(PROBE_PLACE_DENSITY)
  puts "Placement density $place_density"
}
}
eval "[string range $stage_text 0 $split]$blockage[string range $stage_text $split end]"
