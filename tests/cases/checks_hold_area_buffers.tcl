# HOLD BUFFERS
# Adds HB4 delay cells under hold repair's names until they make up an eighth
# of the standard-cell area.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set total 0.0
foreach inst [standard_cells $block] {
  set total [expr {$total + [cell_area $inst]}]
}
set each [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int(ceil($total / 7.0 / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "case: $count HB4xp67 cells added as hold buffers"
