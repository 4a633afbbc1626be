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
if {[info exists wire_cap_scale]} {
  scale_wire_capacitance $wire_cap_scale
}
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

# Place the region clock muxes and gates together at the band's centre
# Left to the placer, each went to its own region, so clk ran 1.8 mm to
# each mux and the top's tree started from a gate at the band's end. From the
# centre the top's tree is shortest and the four partitions' clock wires are
# alike.
if {[llength $partitions] > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set center_x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 2 / $site_width * $site_width}]
  set center_y 0
  foreach row [$block getRows] {
    set center_y [expr {$center_y + [[$row getBBox] yMin]}]
  }
  set center_y [expr {$center_y / [llength [$block getRows]]}]
  set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
  set center_y [expr {$row_origin + ($center_y - $row_origin) / $row_height * $row_height}]
  set column 0
  foreach pattern {*u_clock_mux* *u_clock_gate*} {
    set names {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    set row 0
    foreach name [lsort -dictionary $names] {
      set inst [$block findInst $name]
      set y [expr {$center_y + $row * $row_height}]
      foreach site_row [$block getRows] {
        if {[[$site_row getBBox] yMin] == $y} {
          $inst setOrient [$site_row getOrient]
        }
      }
      $inst setLocation [expr {$center_x + $column * 10 * $site_width}] $y
      $inst setPlacementStatus FIRM
      incr row
    }
    puts "Placed [llength $names] cells $pattern at the band's centre"
    incr column
  }
}

# Place globally
# Timing-driven placement reweights nets from the resizer's estimate, and
# falls back to plain placement where that estimate fails.
# A level with place_routability also spreads the cells where the estimated
# routing demand runs over the supply.
set placement_options {}
if {[info exists place_routability] && $place_routability} {
  set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
  set placement_options -routability_driven
}
if {[catch {global_placement -density $place_density -timing_driven {*}$placement_options} message]} {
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
  set port_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      set count [llength $port_buffers]
      set column [expr {$count % $port_buffers_per_row}]
      set row [expr {$count / $port_buffers_per_row}]
      $inst setLocation [expr {$logic_left + $column * $step}] [expr {$core_bottom + $row * $row_height}]
      lappend port_buffers $inst
    }
  }

  # Spread the other cells around the port buffers
  # The buffers land on cells that the placer had already packed there, and
  # legalization then filled the pins' end of the column to over 95%, with no
  # room left for the clock stage's diodes and hold buffers. The placer
  # spreads the cells again from where they stand, with the buffers held.
  foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
  }
  global_placement -skip_initial_place -density $place_density
  foreach inst $port_buffers {
    $inst setPlacementStatus PLACED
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
remove_buffer_chains $buffer_chain_min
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
