# SLVT SWAP
# Every other standard cell that has an SLVT twin is swapped to it.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [standard_cells $block] {
  set name [[$inst getMaster] getName]
  if {[incr index] % 2 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"
