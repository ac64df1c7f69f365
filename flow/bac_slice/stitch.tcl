# Chains follow a serpentine over bands of rows from the south-west corner,
# next to the pins. SDFH has only QN, so data inverts at every stage.
proc stitch_scan_chains {} {
  global scan_band scan_chains scan_in_ports scan_out_ports
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $scan_band]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "scan stitching: $count scan flops for $scan_chains chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set driver [[$block findBTerm [lindex $scan_in_ports $chain]] getNet]
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 3]
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $driver
      set driver [[$inst findITerm QN] getNet]
    }

    # The old driver of a scan output is a tie cell, perhaps behind a buffer,
    # or the previous end of the chain. A tie and its buffers are removed, or
    # the netlist would keep a second driver on a net of the port's name.
    set port [$block findBTerm [lindex $scan_out_ports $chain]]
    set old [$port getNet]
    $port disconnect
    $port connect $driver
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set cell [[lindex [$old getITerms] 0] getInst]
      set master [[$cell getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} break
      set input [expr {[string match BUF* $master] ? [[$cell findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old
      set old $input
    }
    lappend lengths [expr {$last - $first + 1}]
  }
  puts "scan stitching: $count flops in chains of [join $lengths { and }]"
}
