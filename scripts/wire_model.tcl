# Wire estimate against extracted wires

# Read a routed stage and the SPEF extracted from it
# WIRE_STAGE names the stage database in $OUTPUT, WIRE_SPEF the slow corner's
# SPEF of the same wires, and WIRE_OUT the table to write.
source [file dirname [info script]]/../flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(WIRE_STAGE)
set block [ord::get_db_block]

# Sample every 25th routed signal net
set sample {}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
      || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr count
  if {$count % 25 == 0} {
    lappend sample [$net getName]
  }
}
puts "Sampled [llength $sample] of $count routed signal nets"

# Read each sampled net's wire capacitance
# A name that the timer does not find (an escaped bus bit) is left out and
# counted.
proc wire_capacitances {sample} {
  set capacitances {}
  set missing 0
  foreach name $sample {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
      incr missing
      continue
    }
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e-?[0-9]+)?)} $text -> farads]} {
      error "no wire capacitance reported for $name"
    }
    dict set capacitances $name $farads
  }
  puts "$missing sampled nets not found by the timer"
  return $capacitances
}

# Compare the placement and global-route estimates with extraction
# The estimates use the wire model that open_stage set for this level.
estimate_parasitics -placement
set placement [wire_capacitances $sample]
puts "Placement estimate read"
estimate_parasitics -global_routing
set global_route [wire_capacitances $sample]
puts "Global-route estimate read"
read_spef -corner [lindex $corners 0] $::env(WIRE_SPEF)
set extracted [wire_capacitances $sample]
puts "Extracted wires read"

# Write the table and the ratios
set stream [open $::env(WIRE_OUT) w]
puts $stream "# net\tplacement_pf\tglobal_route_pf\textracted_pf (scripts/wire_model.tcl)"
set sums {0.0 0.0 0.0}
set long {0.0 0.0 0.0}
foreach name [dict keys $extracted] {
  set values [list [dict get $placement $name] [dict get $global_route $name] [dict get $extracted $name]]
  puts $stream "$name\t[join $values \t]"
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
  if {[lindex $values 2] >= 0.06} {
    set long [lmap sum $long value $values {expr {$sum + $value}}]
  }
}
close $stream
puts [format "extracted / placement estimate %.3f, extracted / global-route estimate %.3f" \
  [expr {[lindex $sums 2] / [lindex $sums 0]}] [expr {[lindex $sums 2] / [lindex $sums 1]}]]
puts [format "nets over 60 fF: extracted / placement estimate %.3f, extracted / global-route estimate %.3f" \
  [expr {[lindex $long 2] / [lindex $long 0]}] [expr {[lindex $long 2] / [lindex $long 1]}]]
