# Stitches the top's scan flops into chains 0 to 3 along a serpentine over
# bands of rows, from the south edge, where the scan pins are, northwards.
# SDFH has only QN, so the data inverts at every stage of a chain.
proc stitch_scan_chains {} {
  global scan_band scan_chains
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $scan_band]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "scan stitching: $count scan flops for $scan_chains chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
      error "scan stitching: chain $chain has no scan_in or scan_out port"
    }
    set driver [$input_port getNet]
    if {$driver eq "NULL"} {
      set driver [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $driver
    }
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 3]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $driver
      set driver [[$inst findITerm QN] getNet]
    }

    # The RTL ties the chain's output low, perhaps behind a buffer, or an
    # earlier stitch left a chain end on it. A tie and its buffers are removed,
    # or the netlist would keep a second driver on a net of the port's name.
    set old [$output_port getNet]
    if {$old ne $driver} {
      if {$old ne "NULL"} {
        $output_port disconnect
      }
      $output_port connect $driver
      while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set cell [[lindex [$old getITerms] 0] getInst]
        set master [[$cell getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} break
        set input [expr {[string match BUF* $master] ? [[$cell findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old
        set old $input
      }
    }
    lappend lengths [expr {$last - $first + 1}]
  }
  puts "scan stitching: $count flops in chains of [join $lengths {, }]"
}
