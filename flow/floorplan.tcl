# Floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
foreach lef $lefs {
  read_lef $lef
}
read_verilog $output/synth.v
link_design $design
read_sdc $sdc
source $platform/setRC.tcl
if {[info exists wire_cap_scale]} {
  scale_wire_capacitance $wire_cap_scale
}

# Remove buffers
# ABC maps without buffering, and repair buffers from placement onwards, so
# every buffer here came from synthesis.
remove_buffers

# Tie scan pins to their final nets
# The flops keep their own output as scan data until the chains are stitched,
# so that placement and timing see the scan enable tree and the data loads.
# The flops in scan_excluded keep their tied scan pins, because they must run
# in shift.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  if {[string match sg13g2_sdfrbpq_* $master]} {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect [[$inst findITerm Q] getNet]
  }
  if {[string match sg13g2_sdfrbpq_* $master] || $master eq "sg13g2_slgcp_1"} {
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
}

# Split the tie nets
# Synthesis leaves one tie cell for each constant, with hundreds of memory
# pins on it. Give every group of eight pins a tie cell of its own, so that
# the ties are counted in the core size and placed beside their pins.
set max_tie_fanout 8
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $tie_outputs [$master getName]]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_outputs [$master getName]]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  for {set first $max_tie_fanout} {$first < [llength $loads]} {incr first $max_tie_fanout} {
    set tie [odb::dbInst_create $block $master "tie_[incr tie_count]"]
    set tie_net [odb::dbNet_create $block "tie_net_$tie_count"]
    [$tie findITerm [dict get $tie_outputs [$master getName]]] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + $max_tie_fanout - 1}]] {
      $load disconnect
      $load connect $tie_net
    }
  }
}
puts "Added $tie_count tie cells"

# Sum the standard-cell area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

puts [format "Standard-cell area %.0f um2" $cell_area]

# Read the row grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Find the macros
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Each level gives the die, the rows' area, the macros as {name x y
# orientation} from the rows' lower left corner, and the halos that cut the
# rows.
set macro_plan {}

if {$design eq "disparity_histogram"} {

  # Size the bank column
  # Each pair faces a channel of channel_rows rows, and the logic column
  # takes the rest of the cell area at the target utilization.
  set banks [instances_of [lindex $memories 0]]
  lassign [master_size [lindex $memories 0]] bank_width bank_height
  set channel_height [expr {$channel_rows * $row_height}]
  set channel_bottom [snap [expr {$bank_height + $pin_clearance}] $row_height]
  set pair_height [expr {$channel_bottom + $channel_height + $pin_clearance + $bank_height}]
  set pair_pitch [snap [expr {$pair_height + $pair_gap}] $row_height]
  set core_height [snap [expr {$pair_pitch + $pair_height}] $row_height]
  set row_count [expr {int($core_height / $row_height)}]
  set free_area [expr {$cell_area / $cell_utilization}]
  set channel_area [expr {2 * $channel_height * ($bank_width + $corridor)}]
  set logic_width [snap [expr {($free_area - $channel_area) / ($row_count * $row_height)}] $site_width]
  if {$logic_width < $logic_width_min} {
    puts "Logic column $logic_width um is narrower than its routing needs, widened to $logic_width_min um"
    set logic_width $logic_width_min
  }
  set core_width [snap [expr {$bank_width + $corridor + $logic_width}] $site_width]

  # Stack the banks in mirrored pairs
  # The lower bank of each pair is mirrored, so that both banks' pins face
  # the channel between them. The upper bank stands 10 nm more than the
  # clearance off the channel, because rows that touch a halo are cut.
  set y 0.0
  foreach {lower upper} $banks {
    set upper_y [expr {ceil(($y + $channel_bottom + $channel_height + $pin_clearance) * 100 + 1) / 100.0}]
    lappend macro_plan [list $lower 0.0 $y MX] [list $upper 0.0 $upper_y R0]
    set y [expr {$y + $pair_pitch}]
  }
  set halo_x $corridor
  set halo_y $pin_clearance

  # Outline
  # The die margin below the core carries the pins' wires along the bottom
  # bank to the logic column.
  lassign $die_margin left bottom right top
  set left [snap $left $site_width]
  set bottom [snap $bottom $row_height]
  set die_width [expr {$left + $core_width + $right}]
  set die_height [expr {$bottom + $core_height + $top}]

} else {

  # Read the partition outline and its strap pitch
  set histograms [instances_of [lindex $partitions 0]]
  lassign [master_size [lindex $partitions 0]] partition_width partition_height
  set strap_x {}
  foreach mpin [[[[ord::get_db] findMaster [lindex $partitions 0]] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_x [expr {double([$box xMin]) / $dbu}]
      }
    }
  }
  set strap_x [lsort -real -unique $strap_x]
  set strap_pitch [expr {[lindex $strap_x 1] - [lindex $strap_x 0]}]

  # Choose the middle channel
  # The two columns of partitions stand a whole number of strap pitches
  # apart, so that one set of TopMetal2 straps lands on all their straps.
  set column_pitch [expr {ceil(($partition_width + $channel_min) / $strap_pitch) * $strap_pitch}]
  set channel_middle [expr {$column_pitch - $partition_width}]
  if {$channel_middle > $channel_max} {
    error "middle channel $channel_middle um is wider than $channel_max um"
  }

  # Size the band
  # The core is the band alone, across the die between the partitions, so
  # the channels around the partitions hold wires and no cells. The band
  # takes the top's own cells at the target utilization, plus its memories
  # and their halos.
  set die_width [expr {2 * $channel_edge + 2 * $partition_width + $channel_middle}]
  set left [snap $band_margin $site_width]
  set core_width [expr {floor(($die_width - 2 * $left) / $site_width) * $site_width}]
  set memory_area 0.0
  foreach memory $memories {
    lassign [master_size $memory] width height
    set memory_area [expr {$memory_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
  }
  set bottom [snap [expr {$channel_edge + $partition_height + $halo_y}] $row_height]
  set core_height [snap [expr {($cell_area / $cell_utilization + $memory_area) / $core_width}] $row_height]
  set north [expr {$bottom + $core_height + $halo_y}]
  set die_height [expr {$north + $partition_height + $channel_edge}]

  # Place the partitions two by two
  # The northern pair stands as drawn and the southern pair is mirrored, so
  # that every partition's pins face the band.
  set west [expr {$channel_edge - $left}]
  set east [expr {$west + $column_pitch}]
  set south [expr {$channel_edge - $bottom}]
  set north [expr {$north - $bottom}]
  lassign $histograms northwest northeast southwest southeast
  lappend macro_plan [list $northwest $west $north R0] [list $northeast $east $north R0] \
    [list $southwest $west $south MX] [list $southeast $east $south MX]

  # Stack the memories in the band
  # Wires over a memory as drawn have only TopMetal1 to cross it upright and
  # Metal5 across. The stack stands either memory_north_strip below the
  # band's north edge or halfway up the band, as memory_stack_row says, and
  # at the east end, across the middle or turned upright at the west end, as
  # memory_stack_column says. A memory above a halo stands 10 nm more than
  # the halo off it, because rows that touch a halo are cut.
  lassign $memories lower upper
  lassign [master_size $lower] lower_width lower_height
  lassign [master_size $upper] upper_width upper_height
  set channel_height [expr {$memory_channel_rows * $row_height}]
  if {$memory_channel_rows > 0} {
    set stack_height [expr {$lower_height + 2 * $halo_y + $row_height + $channel_height + 2 * $halo_y + $upper_height}]
  } else {
    set stack_height [expr {$lower_height + 2 * $halo_y + $upper_height}]
  }
  set stack_width [expr {max($lower_width, $upper_width)}]
  if {$memory_stack_row eq "north"} {
    set lower_y [expr {$core_height - $memory_north_strip - $stack_height}]
  } else {
    set lower_y [expr {($core_height - $stack_height) / 2.0}]
  }
  set lower_y [expr {floor($lower_y / $row_height) * $row_height}]
  if {$memory_stack_column eq "east"} {
    set stack_x [expr {$core_width - $stack_width - $memory_inset}]
  } else {
    set stack_x [expr {($core_width - $stack_width) / 2.0}]
  }
  set stack_x [expr {floor($stack_x / $site_width) * $site_width}]

  # Stand the stack upright at the band's west end
  # Both memories are turned, side by side and back to back: the outer one
  # faces the strip along the west edge and the inner one the band. Wires
  # then cross the stack on Metal5, and no partition's pins face it.
  if {$memory_stack_column eq "west"} {
    set outer_x [snap $memory_west_strip $site_width]
    set inner_x [snap [expr {$outer_x + $lower_height + 2 * $halo_x}] $site_width]
    set stack_y [expr {floor(($core_height - $stack_width) / 2.0 / $row_height) * $row_height}]
    lappend macro_plan [list [lindex [instances_of $lower] 0] $outer_x $stack_y R270] \
      [list [lindex [instances_of $upper] 0] $inner_x $stack_y R90]
    set escape_strips [list \
      [list [expr {$outer_x - $halo_x - $memory_escape}] $stack_y [expr {$outer_x - $halo_x}] [expr {$stack_y + $lower_width}]] \
      [list [expr {$inner_x + $upper_height + $halo_x}] $stack_y [expr {$inner_x + $upper_height + $halo_x + $memory_escape}] \
        [expr {$stack_y + $upper_width}]]]

  # Face the memories' pins
  # Back to back, the lower memory stands as drawn and the upper one is
  # mirrored, so that their pins face the rows below and above the stack.
  # With memory_channel_rows, the lower one is mirrored instead and both face
  # a channel of that many rows between them, which leaves the rows above the
  # stack to the partition's pins.
  } elseif {$memory_channel_rows > 0} {
    set channel_bottom [snap [expr {$lower_y + $lower_height + $halo_y}] $row_height]
    set channel_top [expr {$channel_bottom + $channel_height}]
    set upper_y [expr {ceil(($channel_top + $halo_y) * 100 + 1) / 100.0}]
    lappend macro_plan [list [lindex [instances_of $lower] 0] $stack_x $lower_y MX] \
      [list [lindex [instances_of $upper] 0] $stack_x $upper_y R0]
    set escape_strips [list \
      [list $stack_x $channel_bottom [expr {$stack_x + $lower_width}] [expr {$channel_bottom + $memory_escape}]] \
      [list $stack_x [expr {$channel_top - $memory_escape}] [expr {$stack_x + $upper_width}] $channel_top]]
  } else {
    set upper_y [expr {ceil(($lower_y + $lower_height + 2 * $halo_y) * 100 + 1) / 100.0}]
    lappend macro_plan [list [lindex [instances_of $lower] 0] $stack_x $lower_y R0] \
      [list [lindex [instances_of $upper] 0] $stack_x $upper_y MX]

    # Keep cells off the strips in front of the memories' pins
    # Every pin leaves on Metal2 into the band, so the rows just in front of
    # the pin edges stay free for the escape wires.
    set escape_strips [list \
      [list $stack_x [expr {$lower_y - $halo_y - $memory_escape}] [expr {$stack_x + $lower_width}] [expr {$lower_y - $halo_y}]] \
      [list $stack_x [expr {$upper_y + $upper_height + $halo_y}] [expr {$stack_x + $upper_width}] \
        [expr {$upper_y + $upper_height + $halo_y + $memory_escape}]]]
  }
}

# Outline
# The placer wants every macro inside the core, so the top's core spans the
# die and its rows are kept to the band.
if {$design eq "disparity_histogram"} {
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
} else {
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $row_height [expr {$left + $core_width}] [expr {$die_height - $row_height}]]
  set band_bottom [expr {round($bottom * $dbu)}]
  set band_top [expr {round(($bottom + $core_height) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
      odb::dbRow_destroy $row
    }
  }
}

# Make routing tracks
# The cells' pins sit on a 0.48 um grid across and 0.42 um up, so every
# signal layer takes those pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place and fix the macros
foreach macro $macro_plan {
  lassign $macro name x y orientation
  place_inst -name $name -location [list [expr {$left + $x}] [expr {$bottom + $y}]] \
    -orientation $orientation -status FIRM
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block the escape strips
if {$design eq "obstacle_extractor"} {
  foreach strip $escape_strips {
    lassign $strip x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {round(($left + $x1) * $dbu)}] [expr {round(($bottom + $y1) * $dbu)}] \
      [expr {round(($left + $x2) * $dbu)}] [expr {round(($bottom + $y2) * $dbu)}]
  }
}

# Report utilization
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}] \
  [expr {double([$core_box dx]) / $dbu}] [expr {double([$core_box dy]) / $dbu}]]
puts [format "Cell area %.0f um2 over %.0f um2 of rows: %.1f%%" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts [format "Cells and macros over the core: %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
