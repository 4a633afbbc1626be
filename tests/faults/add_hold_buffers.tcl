# Deliberate test bug: hold buffers over their share of the cell area

# Add unconnected delay cells under the names that hold repair gives, 5,000
# um2 in all, which takes the partition's hold buffers from under 2% of its
# cell area to over 10%.
set odb build/disparity_histogram/final.odb
read_db $odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(5000.0 / $cell_area))}]

for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "hold[expr {900000 + $index}]"
}
puts [format "added %d cells of %s, %.0f um2, named hold900000 and on" $count [$master getName] \
  [expr {$count * $cell_area}]]

write_db $odb
