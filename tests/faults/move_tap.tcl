# Deliberate test bug: a supply tap moved off the die edge

# Find the first VDD tap on the north edge
set odb build/obstacle_extractor/final.odb
read_db $odb
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set found {}
foreach bterm [[$block findNet VDD] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {$found eq {} && [$box yMax] == $die_top} {
        set found [list $bterm $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$found eq {}} {
  error "no VDD tap on the north edge"
}

# Put it back 100 um further south on the same layer
lassign $found bterm pin layer x_min y_min x_max y_max
set status [$pin getPlacementStatus]
set shift [expr {100 * [$block getDbUnitsPerMicron]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x_min [expr {$y_min - $shift}] $x_max [expr {$y_max - $shift}]
$pin setPlacementStatus $status
puts "moved the VDD tap at x [expr {($x_min + $x_max) / 2.0 / [$block getDbUnitsPerMicron]}] um on\
  [$layer getName] 100 um south of the north edge"

write_db $odb
