# Power grid

source [file dirname [info script]]/setup.tcl
open_stage floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$design eq "disparity_histogram"} {

  # Place a strap pair over the logic column
  # The pairs repeat at strap_pitch across the die, and one pair lies
  # wholly inside the logic column, whose rails reach no other strap. pdngen
  # counts the offset to the centre of the first strap.
  set logic_left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set logic_left [expr {max($logic_left, double([[$inst getBBox] xMax]) / $dbu + $corridor)}]
    }
  }
  set logic_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  set pair_left [expr {($logic_left + $logic_right - $pair_width) / 2.0}]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set strap_offset [expr {fmod($pair_left - $core_x + $strap_width / 2.0, $strap_pitch)}]

  # Grid of rails and TopMetal1 straps, whose straps are the pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # Cross the banks' Metal4 supply pins with Metal5 stripes
  define_pdn_grid -macro -name banks -cells $memories -grid_over_boundary
  add_pdn_stripe -grid banks -layer Metal5 -width $bank_stripe_width -spacing $bank_stripe_width \
    -pitch $bank_stripe_pitch -offset $bank_stripe_offset
  add_pdn_connect -grid banks -layers {Metal4 Metal5}
  add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

} else {

  # Align TopMetal2 with the partitions' straps
  # The partitions' columns stand a whole number of strap pitches apart, so
  # straps on the western column's pins land on the eastern column's too.
  set partition_master [[ord::get_db] findMaster [lindex $partitions 0]]
  set straps {}
  foreach net {VDD VSS} {
    foreach mpin [[$partition_master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [$box xMin] $net]
          set strap_width [expr {double([$box getDX]) / $dbu}]
        }
      }
    }
  }
  set straps [lsort -unique -integer -index 0 $straps]
  lassign [lindex $straps 0] first_x first_net
  set second_x [lindex $straps 1 0]
  set strap_spacing [expr {double($second_x - $first_x) / $dbu - $strap_width}]
  set strap_pitch [expr {double([lindex $straps 2 0] - $first_x) / $dbu}]
  set starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
  set western_x 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $partitions 0]} {
      set western_x [expr {min($western_x, [[$inst getBBox] xMin])}]
    }
  }
  set core_x [[$block getCoreArea] xMin]
  set strap_offset [expr {fmod(double($western_x + $first_x - $core_x) / $dbu + $strap_width / 2.0, $strap_pitch)}]

  # Turn TopMetal2 upright
  # pdngen lays straps in a layer's preferred direction. TopMetal2 carries
  # no signal at the top and its straps run north to south, to the taps on
  # the north and south edges.
  [[[ord::get_db] getTech] findLayer TopMetal2] setDirection VERTICAL

  # Grid of the band, with TopMetal2 across the die
  # TopMetal1 stands under every third TopMetal2 pair, since it also carries
  # the top's signals.
  define_pdn_grid -name core -voltage_domains CORE -starts_with $starts_with
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {3 * $strap_pitch}] -offset $strap_offset
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Join the partitions' TopMetal1 pins from TopMetal2
  define_pdn_grid -macro -name partitions -cells $partitions -grid_over_boundary
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

  # Join the memories' Metal4 supply pins
  # Upright memories have their pins across the die, so TopMetal1 stripes
  # under the TopMetal2 straps cross them. Memories as drawn take Metal5
  # stripes up to the band's TopMetal1.
  if {$memory_stack_column eq "west"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $memories} {
        continue
      }
      set name [[$inst getMaster] getName]
      set inst_x [[$inst getBBox] xMin]
      set inst_offset [expr {fmod(double($core_x - $inst_x) / $dbu + $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
      define_pdn_grid -macro -name memory_$name -cells [list $name] -grid_over_boundary -starts_with $starts_with
      add_pdn_stripe -grid memory_$name -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $inst_offset
      add_pdn_connect -grid memory_$name -layers {Metal4 TopMetal1}
      add_pdn_connect -grid memory_$name -layers {TopMetal1 TopMetal2}
    }
  } else {
    define_pdn_grid -macro -name memories -cells $memories -grid_over_boundary
    add_pdn_stripe -grid memories -layer Metal5 -width $memory_stripe_width -spacing $memory_stripe_width \
      -pitch $memory_stripe_pitch -offset $memory_stripe_offset
    add_pdn_connect -grid memories -layers {Metal4 Metal5}
    add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
  }
}


# Build the grid
# At the top only the taps below are supply pins.
if {$design eq "obstacle_extractor"} {
  pdngen -dont_add_pins
} else {
  pdngen
}

# Add the supply taps
# Each tap is a TopMetal2 landing at the die edge and a pin of its net.
# Straps of the other net that run under a landing stop short of it.
if {$design eq "obstacle_extractor"} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set spacing [expr {int($tap_spacing * $dbu)}]
  proc add_tap {net_name box} {
    global block layer spacing
    lassign $box x1 y1 x2 y2
    set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set north [expr {$y2 == [[$block getDieArea] yMax]}]
    set cuts {}
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$wire xMax] <= $x1 || [$wire xMin] >= $x2 \
          || [$wire yMax] + $spacing <= $y1 || [$wire yMin] - $spacing >= $y2} {
          continue
        }
        set ends [expr {$north ? [list [$wire yMin] [expr {$y1 - $spacing}]] : [list [expr {$y2 + $spacing}] [$wire yMax]]}]
        set removed [expr {$north ? [list [lindex $ends 1] [$wire yMax]] : [list [$wire yMin] [lindex $ends 0]]}]
        lappend cuts [list [$wire xMin] [lindex $removed 0] [$wire xMax] [lindex $removed 1]]
        odb::dbSBox_create $swire $layer [$wire xMin] [lindex $ends 0] [$wire xMax] [lindex $ends 1] STRIPE
        odb::dbSBox_destroy $wire
      }
    }

    # Drop the vias and short straps that the cut strap left behind
    # A via array that joins a partition's TopMetal1 pin to the cut strap
    # carries its own TopMetal2 along the pin, so it goes too where it
    # reaches under the landing.
    set dropped {}
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        foreach cut $cuts {
          lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
          set inside [expr {[$wire xMin] >= $cut_x1 && [$wire xMax] <= $cut_x2 && [$wire yMin] >= $cut_y1 && [$wire yMax] <= $cut_y2}]
          set under [expr {[$wire isVia] && [$wire xMax] > $cut_x1 && [$wire xMin] < $cut_x2 \
            && [$wire yMax] > $cut_y1 && [$wire yMin] < $cut_y2}]
          if {$inside || $under} {
            lappend dropped $wire
            break
          }
        }
      }
    }
    foreach wire $dropped {
      odb::dbSBox_destroy $wire
    }
    set net [$block findNet $net_name]
    odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x1 $y1 $x2 $y2 STRIPE
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  # Lay each landing from one strap of its net to the next
  # A landing wider than 30 um would need slits (Slt.c.TM2), and one that
  # ends beside a strap of its own net breaks the spacing rule (TM2.b). Two
  # neighbouring straps of the net and the pitch between them make a landing
  # of one pitch and a strap width, whose edges are those straps' outer edges.
  # Only the other net's straps inside it are cut; those outside stand a
  # strap spacing away.
  proc net_straps {net_name} {
    global block layer
    set die [$block getDieArea]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer \
          && [$wire yMin] == [$die yMin] && [$wire yMax] == [$die yMax]} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
    return [lsort -integer -index 0 $straps]
  }
  proc landing {net_name edge from side} {
    global block tap_height dbu
    set die [$block getDieArea]
    set straps [net_straps $net_name]
    set pitches [lmap a [lrange $straps 0 end-1] b [lrange $straps 1 end] {expr {[lindex $b 0] - [lindex $a 0]}}]
    set pitch [lindex [lsort -integer $pitches] 0]
    # The pair nearest the centre on the given side, both straps whole
    set chosen {}
    foreach a [lrange $straps 0 end-1] b [lrange $straps 1 end] {
      if {[lindex $b 0] - [lindex $a 0] != $pitch} {
        continue
      }
      if {($side eq "west" && [lindex $b 1] <= $from) || ($side eq "east" && [lindex $a 0] >= $from)} {
        if {$side eq "west" || $chosen eq ""} {
          set chosen [list [lindex $a 0] [lindex $b 1]]
        }
      }
    }
    if {$chosen eq ""} {
      error "no pair of whole $net_name straps $side of [expr {double($from) / $dbu}] um for a tap"
    }
    set height [expr {int($tap_height * $dbu)}]
    set y1 [expr {$edge eq "north" ? [$die yMax] - $height : [$die yMin]}]
    return [list [lindex $chosen 0] $y1 [lindex $chosen 1] [expr {$y1 + $height}]]
  }
  set die [$block getDieArea]
  set gap [expr {int($tap_spacing * $dbu / 2)}]
  foreach {edge fraction} {north 1/6 north 1/2 north 5/6 south 1/4 south 3/4} {
    set center [expr {[$die xMin] + [$die dx] * double([lindex [split $fraction /] 0]) / [lindex [split $fraction /] 1]}]
    set center [expr {int($center / 10) * 10}]
    add_tap VDD [landing VDD $edge [expr {$center - $gap}] west]
    add_tap VSS [landing VSS $edge [expr {$center + $gap}] east]
  }
}

save_stage pdn
