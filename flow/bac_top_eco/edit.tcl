source flow/bac_top/open.tcl
source flow/bac_top_eco/common.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set places_before [cell_places]
set pins_before [net_pins]
remove_fillers

# SOURCES
# Every flop of the change keeps its name from synthesis, found here without
# the escapes of its brackets. Each gives its inverted output, QN.
set flops {}
foreach inst [$block getInsts] {
  if {[string match {*DF*} [[$inst getMaster] getName]]} {
    set plain [string map {\\ {}} [$inst getName]]
    dict set flops [lindex [split $plain \$] 0] $inst
  }
}

proc flop {name} {
  global flops
  if {![dict exists $flops $name]} {
    error "edit: no flop $name"
  }
  return [dict get $flops $name]
}

proc flop_output {name} {
  return [[[flop $name] findITerm QN] getNet]
}

set ack_n [flop_output u_registers.reg_ack]
set write_n [flop_output u_registers.write_q]
set reset [flop_output u_clocking.core_rst_n]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [flop_output "u_registers.address_q\[$bit\]"]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set wdata_n($bit) [flop_output "u_registers.wdata_q\[$bit\]"]
}

# NEW CELLS
# Every cell and net of the change is named eco_*, so that later stages can
# tell them from the start cells.
set added {}
proc add_cell {master name pins} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# WRITE DECODE
# Word addresses 5, 6 and 7 share bits 9 to 2. The write lands at the edge
# that ends the acknowledge cycle, when the pool clock runs, and never in
# reset.
set high [add_net eco_decode_high]
add_cell AND4x1_ASAP7_75t_L eco_decode_high_and \
  [list A $address_n(9) B $address_n(8) C $address_n(7) D $address_n(6) Y $high]
set middle [add_net eco_decode_middle]
add_cell AND3x1_ASAP7_75t_L eco_decode_middle_and \
  [list A $address_n(5) B $address_n(4) C $address_n(3) Y $middle]
set blocked [add_net eco_decode_blocked]
add_cell OR4x1_ASAP7_75t_L eco_decode_blocked_or \
  [list A $address_n(2) B $ack_n C $write_n D $reset Y $blocked]
set open [add_net eco_decode_open]
add_cell INVx1_ASAP7_75t_L eco_decode_open_inv [list A $blocked Y $open]
set common [add_net eco_decode_common]
add_cell AND3x1_ASAP7_75t_L eco_decode_common_and [list A $high B $middle C $open Y $common]
set address(0) [add_net eco_decode_address_0]
add_cell INVx1_ASAP7_75t_L eco_decode_address_0_inv [list A $address_n(0) Y $address(0)]
set address(1) [add_net eco_decode_address_1]
add_cell INVx1_ASAP7_75t_L eco_decode_address_1_inv [list A $address_n(1) Y $address(1)]

# WRITE DATA
set wdata {}
for {set bit 0} {$bit < 32} {incr bit} {
  set net [add_net eco_wdata_$bit]
  add_cell INVx1_ASAP7_75t_L eco_wdata_${bit}_inv [list A $wdata_n($bit) Y $net]
  lappend wdata $net
}

# COUNTERS
# Each counter bit's next value, as synthesized, is cut from its flop and
# passed through (write_n | data) & (next | take), where take is a write or
# a carry out of bit 31. With at most four events a cycle, a carry out shows
# as bit 31 set before and clear after the sum. Reset clears the sum, and
# both the write and the carry are blocked in reset.
set counters {
  corrected     ecc_corrected_count     {1 0}
  uncorrectable ecc_uncorrectable_count {0 1}
  errors        deq_error_count         {0 0}
}
foreach {label register select} $counters {
  lassign $select address_1_low address_0_low
  set select_1 [expr {$address_1_low ? $address_n(1) : $address(1)}]
  set select_0 [expr {$address_0_low ? $address_n(0) : $address(0)}]
  set write_enable_n [add_net eco_${label}_write_n]
  add_cell NAND3x1_ASAP7_75t_L eco_${label}_write_nand \
    [list A $common B $select_1 C $select_0 Y $write_enable_n]

  set top_flop [flop "u_statistics.$register\[31\]"]
  set top_next [[$top_flop findITerm D] getNet]
  set carry_n [add_net eco_${label}_carry_n]
  add_cell OR3x1_ASAP7_75t_L eco_${label}_carry_or \
    [list A [[$top_flop findITerm QN] getNet] B $top_next C $reset Y $carry_n]
  set take [add_net eco_${label}_take]
  add_cell NAND2x1_ASAP7_75t_L eco_${label}_take_nand [list A $write_enable_n B $carry_n Y $take]

  for {set bit 0} {$bit < 32} {incr bit} {
    set counter_flop [flop "u_statistics.$register\[$bit\]"]
    set data_pin [$counter_flop findITerm D]
    set sum [$data_pin getNet]
    set next [add_net eco_${label}_next_$bit]
    $data_pin disconnect
    add_cell OA22x2_ASAP7_75t_L eco_${label}_next_${bit}_oa \
      [list A1 $write_enable_n A2 [lindex $wdata $bit] B1 $sum B2 $take Y $next]
    $data_pin connect $next
  }
}
puts "edit: [llength $added] cells added"

# PLACEMENT
# Each new cell starts at the centre of the start cells on its nets, the
# write data inverters at the centre of their counter cells, and the placer
# moves it to the nearest free sites. Every start cell is locked meanwhile.
proc pin_centre {inst skip_new} {
  global added
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$skip_new && [lsearch -exact $added $other_inst] >= 0} continue
      if {!$skip_new && [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach pass {1 0} {
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set centre [pin_centre $inst $pass]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "edit: no place for [$inst getName]"
  }
}

set locked [lock_start_cells $added]
detailed_placement
unlock_start_cells $locked
check_placement -verbose
set moved_cells [moved_start_cells $places_before $added]
if {[llength $moved_cells]} {
  error "edit: start cells moved: [join [lrange $moved_cells 0 9]]"
}
set displacement 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [pin_centre $inst 0] centre_x centre_y
  set displacement [expr {max($displacement, abs($x - $centre_x) + abs($y - $centre_y))}]
}
puts [format "edit: new cells placed, up to %.1f um from the centre of their pins" \
  [ord::dbu_to_microns [expr {round($displacement)}]]]

# ROUTING
route_changes $places_before $pins_before
write_db $::env(STAGE_OUTPUT)
