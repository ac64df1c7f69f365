set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# EAST SLICES MOVED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bac_slice"} continue
  if {[[$inst getBBox] xMin] > [$die xMin] + [$die dx] / 2} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 10000}] $y
    puts "case: [$inst getName] moved 10 um east"
  }
}

# DIE STRETCHED
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] * 2 / 5}] [$die yMax]
$block setDieArea $stretched
set die [$block getDieArea]

# PIN ON THE NORTH EDGE
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
  set pin [lindex [$bterm getBPins] 0]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer 20000 [expr {[$die yMax] - 240}] 20024 [$die yMax]
  $pin setPlacementStatus FIRM
  puts "case: [$bterm getName] moved to the north edge"
  break
}

# SIGNAL WIRE ON M8
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint 10000 10000
  $encoder addPoint 20000 10000
  $encoder end
  puts "case: [$net getName] routed on M8"
  break
}
