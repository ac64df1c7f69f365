set block [ord::get_db_block]

# MACRO TURNED
set bank [$block findInst u_bank3.u_macro]
set before [$bank getBBox]
set x [$before xMin]
set y [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient R180
set after [$bank getBBox]
lassign [$bank getOrigin] origin_x origin_y
$bank setOrigin [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
$bank setPlacementStatus LOCKED

# PIN ON THE EAST EDGE
set pin [lindex [[$block findBTerm req_now[0]] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm req_now[0]]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 240}] 20000 [$die xMax] 20024
$pin setPlacementStatus FIRM

# CHAIN CUT
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# CELL IN A HALO
set halo_box [[$block findInst u_bank0.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [$halo_box xMin] [expr {[$halo_box yMin] - 1000}]
    break
  }
}

# CHANNEL NARROWED
set bank [$block findInst u_bank1.u_macro]
lassign [$bank getOrigin] origin_x origin_y
$bank setPlacementStatus PLACED
$bank setOrigin [expr {$origin_x - 480}] $origin_y
$bank setPlacementStatus LOCKED
