# Placement

source [file dirname [info script]]/setup.tcl

# Read the design and stop on any constraint that matches nothing
read_db $output/pins.odb
utl::redirectStringBegin
read_sdc $sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {WARNING STA} $sdc_messages]} {
  error "constraints $sdc raised warnings"
}
source $platform/setRC.tcl
set_dont_use $dont_use

# Stop on unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[regexp -nocase {unconstrained} $setup_messages]} {
  error "design has unconstrained endpoints"
}

# Buffer the ports
buffer_ports -inputs -outputs

# Place globally
# Timing-driven placement reweights nets from the resizer's estimate, and
# falls back to plain placement where that estimate fails.
if {[catch {global_placement -density $place_density -timing_driven} message]} {
  puts "Timing-driven placement failed ($message), placing for wire length"
  global_placement -density $place_density
}

if {$design eq "disparity_histogram"} {

  # Find the channels and the logic column
  # Signal wires cannot cross a bank, so a net that joins both channels or a
  # channel and the pins must turn through the corridor. The placer takes
  # the banks as transparent, so the cells that set those turns are placed
  # here by hand.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  set channels {}
  foreach {lower upper} $banks {
    lappend channels [list [lindex $lower 0] [lindex $upper 1] [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]]
  }
  set logic_left [expr {[lindex $banks 0 2] + int($corridor * $dbu)}]
  set core_bottom [[$block getCoreArea] yMin]
  proc channel_of {inst} {
    global channels logic_left
    set box [$inst getBBox]
    if {[$box xMin] >= $logic_left} {
      return -1
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set i 0} {$i < [llength $channels]} {incr i} {
      lassign [lindex $channels $i] bottom top
      if {$y >= $bottom && $y <= $top} {
        return $i
      }
    }
    return -1
  }

  # Spread the port buffers over the pins' end of the logic column
  # They stand port_buffers_per_row to a row, so that the column's end keeps
  # room for the input registers and hold buffers.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [expr {int($port_buffer_step * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      set column [expr {$count % $port_buffers_per_row}]
      set row [expr {$count / $port_buffers_per_row}]
      $inst setLocation [expr {$logic_left + $column * $step}] [expr {$core_bottom + $row * $row_height}]
      incr count
    }
  }

  # Drive each channel's loads of a shared net from the logic column
  # Clock nets are left to the tree builder, which skips a net that already
  # has a buffer on it (CTS-0105).
  set split 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    set clock_net 0
    foreach pin [get_pins -of_objects $net] {
      if {[sta::is_clock $pin]} {
        set clock_net 1
        break
      }
    }
    if {$clock_net} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_channel [expr {$driver eq "" ? -1 : [channel_of [sta::sta_to_db_inst [get_cells -of_objects $driver]]]}]
    set groups [dict create]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set channel [channel_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
      if {$channel >= 0 && $channel != $driver_channel} {
        dict lappend groups $channel $pin
      }
    }
    if {[dict size $groups] == 0 || ([dict size $groups] == 1 && $driver_channel < 0)} {
      continue
    }
    dict for {channel pins} $groups {
      set y [expr {double([lindex $channels $channel 2]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pins \
        -location [list [expr {double($logic_left) / $dbu + 2}] $y] \
        -buffer_name channel_buffer_$split -net_name channel_net_$split
      incr split
    }
  }
  puts "Split $split channel loads into their own nets"
}

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Repair setup
# Repair works through the worst tenth of the violating endpoints, so that
# it ends in minutes on RTL that still misses by a nanosecond.
repair_timing -setup -repair_tns 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
set reports $output/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Write the placed DEF for the floorplan rules check
write_def $output/place.def

save_stage place
