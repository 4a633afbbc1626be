# Routing helpers

# Hold the placed cells in place
# Legalization after timing repair shoved whole runs of cells along the
# crowded logic column, up to 370 um, after repair had timed them. The cells
# that kept their master are locked around each legalization here, so that
# only new and resized cells move.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc lock_unchanged {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Release the nets kept from repair
# The clock stage keeps the input port nets from timing repair, which also
# stops the antenna repair from adding a diode to them (ODB-0373).
proc release_nets {} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  return $released
}

proc keep_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Repair antennas on the detailed routes
# Each round adds diodes beside the routed cells and routes again in detail,
# which reruns the router's first passes over the whole level. droute_args
# holds the level's own router options.
proc repair_routed_antennas {reports rounds} {
  set round 0
  while {[check_antennas -report_file $reports/route_antenna.rpt] > 0 && $round < $rounds} {
    incr round
    puts "Antenna round $round of $rounds"
    set locked [lock_unchanged [cell_masters]]
    set released [release_nets]
    repair_antennas $::diode_cell -iterations 1 -ratio_margin $::antenna_margin
    keep_nets $released
    unlock $locked
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$::droute_args
  }
}
