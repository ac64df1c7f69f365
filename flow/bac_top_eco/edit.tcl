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

# A source net is taken from the copy of it, through buffers of the frozen
# netlist, whose driver is nearest to the cells that it feeds.
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e18
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    if {[dict exists $seen [$candidate getName]]} continue
    dict set seen [$candidate getName] 1
    set driver [$candidate getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} continue
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  return $best
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set address_flops {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_flops [flop "u_registers.address_q\[$bit\]"]
}
lassign [centre $address_flops] decode_x decode_y
set ack_n [flop_output u_registers.reg_ack]
set write_n [flop_output u_registers.write_q]
set reset_source [flop_output u_clocking.core_rst_n]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [flop_output "u_registers.address_q\[$bit\]"]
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
# reset. The reset source is active high (QN of the reset flop).
set decode_reset [nearest_copy $reset_source $decode_x $decode_y]
set high [add_net eco_decode_high]
add_cell AND4x1_ASAP7_75t_L eco_decode_high_and \
  [list A $address_n(9) B $address_n(8) C $address_n(7) D $address_n(6) Y $high]
set middle [add_net eco_decode_middle]
add_cell AND3x1_ASAP7_75t_L eco_decode_middle_and \
  [list A $address_n(5) B $address_n(4) C $address_n(3) Y $middle]
set blocked [add_net eco_decode_blocked]
add_cell OR4x1_ASAP7_75t_L eco_decode_blocked_or \
  [list A $address_n(2) B $ack_n C $write_n D $decode_reset Y $blocked]
set open [add_net eco_decode_open]
add_cell INVx1_ASAP7_75t_L eco_decode_open_inv [list A $blocked Y $open]
set common [add_net eco_decode_common]
add_cell AND3x1_ASAP7_75t_L eco_decode_common_and [list A $high B $middle C $open Y $common]
set address(0) [add_net eco_decode_address_0]
add_cell INVx1_ASAP7_75t_L eco_decode_address_0_inv [list A $address_n(0) Y $address(0)]
set address(1) [add_net eco_decode_address_1]
add_cell INVx1_ASAP7_75t_L eco_decode_address_1_inv [list A $address_n(1) Y $address(1)]

# WRITE DATA
# One inverter a bit serves the three counters.
set counters {
  corrected     ecc_corrected_count     corrected_events_q     {1 0}
  uncorrectable ecc_uncorrectable_count uncorrectable_events_q {0 1}
  errors        deq_error_count         short_events_q         {0 0}
}
set wdata {}
for {set bit 0} {$bit < 32} {incr bit} {
  set users {}
  foreach {label register events select} $counters {
    lappend users [flop "u_statistics.$register\[$bit\]"]
  }
  lassign [centre $users] x y
  set source [nearest_copy [flop_output "u_registers.wdata_q\[$bit\]"] $x $y]
  set net [add_net eco_wdata_$bit]
  add_cell INVx1_ASAP7_75t_L eco_wdata_${bit}_inv [list A $source Y $net]
  lappend wdata $net
}

# COUNTERS
# Each counter bit's next value, as synthesized, is cut from its flop and
# passed through (write_n | data) & (next | take), where take is a write or a
# carry out of bit 31. The carry out is found from the flops, without the
# sum: bits 31 to 3 all set and a carry out of bits 2 to 0 plus the events,
# which are at most 7. The flops give inverted values, and the majority gate
# gives the inverted carry of inverted inputs. Reset clears the sum, and
# blocks both the write and the carry. The OA22 is SLVT because the sum's
# upper bits come at the end of the counter's SLVT carry chain. The write and
# take nets each reach 32 bits through one BUFx8.
foreach {label register events select} $counters {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend bits [flop "u_statistics.$register\[$bit\]"]
  }
  lassign [centre $bits] counter_x counter_y
  set counter_reset [nearest_copy $reset_source $counter_x $counter_y]

  lassign $select address_1_low address_0_low
  set select_1 [expr {$address_1_low ? $address_n(1) : $address(1)}]
  set select_0 [expr {$address_0_low ? $address_n(0) : $address(0)}]
  set write_enable_n [add_net eco_${label}_write_n]
  add_cell NAND3x1_ASAP7_75t_L eco_${label}_write_nand \
    [list A $common B $select_1 C $select_0 Y $write_enable_n]
  set write_enable_fanout [add_net eco_${label}_write_fanout]
  add_cell BUFx8_ASAP7_75t_L eco_${label}_write_buf [list A $write_enable_n Y $write_enable_fanout]

  set upper {}
  for {set bit 3} {$bit < 32} {incr bit} {
    lappend upper [[[lindex $bits $bit] findITerm QN] getNet]
  }
  set any_clear {}
  for {set group 0} {$group < 6} {incr group} {
    set inputs [lrange $upper [expr {5 * $group}] [expr {5 * $group + 4}]]
    set net [add_net eco_${label}_clear_$group]
    set master [expr {[llength $inputs] == 5 ? "OR5x1_ASAP7_75t_L" : "OR4x1_ASAP7_75t_L"}]
    set pins {}
    foreach pin {A B C D E} input $inputs {
      if {$input ne ""} {
        lappend pins $pin $input
      }
    }
    add_cell $master eco_${label}_clear_${group}_or [concat $pins [list Y $net]]
    lappend any_clear $net
  }
  set low_carry_n {}
  set event_0_n [flop_output "u_statistics.$events\[0\]"]
  set net [add_net eco_${label}_carry_n_1]
  add_cell OR2x2_ASAP7_75t_L eco_${label}_carry_1_or \
    [list A [[[lindex $bits 0] findITerm QN] getNet] B $event_0_n Y $net]
  for {set bit 1} {$bit < 3} {incr bit} {
    set next [add_net eco_${label}_carry_n_[expr {$bit + 1}]]
    add_cell MAJx2_ASAP7_75t_L eco_${label}_carry_[expr {$bit + 1}]_maj \
      [list A [[[lindex $bits $bit] findITerm QN] getNet] B [flop_output "u_statistics.$events\[$bit\]"] \
        C $net Y $next]
    set net $next
  }
  set clear_low [add_net eco_${label}_clear_low]
  add_cell OR4x1_ASAP7_75t_L eco_${label}_clear_low_or \
    [list A [lindex $any_clear 0] B [lindex $any_clear 1] C [lindex $any_clear 2] D [lindex $any_clear 3] Y $clear_low]
  set clear_high [add_net eco_${label}_clear_high]
  add_cell OR3x1_ASAP7_75t_L eco_${label}_clear_high_or \
    [list A [lindex $any_clear 4] B [lindex $any_clear 5] C $net Y $clear_high]
  set carry_n [add_net eco_${label}_carry_n]
  add_cell OR3x1_ASAP7_75t_L eco_${label}_carry_or \
    [list A $clear_low B $clear_high C $counter_reset Y $carry_n]
  set take [add_net eco_${label}_take]
  add_cell NAND2x1_ASAP7_75t_L eco_${label}_take_nand [list A $write_enable_n B $carry_n Y $take]
  set take_fanout [add_net eco_${label}_take_fanout]
  add_cell BUFx8_ASAP7_75t_L eco_${label}_take_buf [list A $take Y $take_fanout]

  for {set bit 0} {$bit < 32} {incr bit} {
    set data_pin [[lindex $bits $bit] findITerm D]
    set sum [$data_pin getNet]
    set next [add_net eco_${label}_next_$bit]
    $data_pin disconnect
    add_cell OA22x2_ASAP7_75t_SL eco_${label}_next_${bit}_oa \
      [list A1 $write_enable_fanout A2 [lindex $wdata $bit] B1 $sum B2 $take_fanout Y $next]
    $data_pin connect $next
  }
}

# RESET ENTRY
# The decision and spill valids and the register acknowledge clear on the
# rst_n pin, so they leave the return and register gates, which can be closed
# at the entry edge, for the ungated tree. Each goes to the ungated leaf whose
# buffer is nearest to it. A leaf is ungated when its buffers lead back to the
# clk port without passing a clock gate.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "edit: clock net [$net getName] is driven by [$inst getName]"
    }
    set net [$input getNet]
  }
}

set ungated_leaves {}
set roots {}
dict for {name inst} $flops {
  set net [[$inst findITerm CLK] getNet]
  set net_name [$net getName]
  if {[dict exists $roots $net_name]} continue
  dict set roots $net_name [clock_root $net]
  if {[dict get $roots $net_name] eq "port" && [$net getFirstOutput] ne "NULL"} {
    dict set ungated_leaves $net_name $net
  }
}
if {![dict size $ungated_leaves]} {
  error "edit: no ungated clock leaf"
}

set resynchronized {}
set moved_leaves {}
foreach name {u_return.dec_valid[0] u_return.dec_valid[1] u_return.dec_valid[2] u_return.dec_valid[3]
    u_return.spill_valid[0] u_return.spill_valid[1] u_return.spill_valid[2] u_return.spill_valid[3]
    u_registers.reg_ack} {
  set inst [flop $name]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 1e18
  dict for {net_name net} $ungated_leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set clock_pin [$inst findITerm CLK]
  set gated [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $best
  lappend moved_leaves $gated [$best getName]
  lappend resynchronized "$name [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um, from $gated)"
}
puts "edit: [llength $resynchronized] flops on the ungated clock: [join $resynchronized {, }]"

# LIMIT RESET
# Bits 11:0 of every pool limit reset to 0 instead of 1 (0xFF000). Each
# flop's next value, as synthesized, passes through an AND with the core
# reset, active low from an inverter of the reset flop's copy nearest to the
# limit.
set limits [list shared u_registers.shared_limit 0]
for {set class_index 0} {$class_index < 4} {incr class_index} {
  lappend limits class_$class_index u_registers.class_limit [expr {20 * $class_index}]
}
foreach {label register offset} $limits {
  set bits {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend bits [flop "$register\[[expr {$offset + $bit}]\]"]
  }
  lassign [centre $bits] limit_x limit_y
  set running [add_net eco_${label}_limit_running]
  add_cell INVx2_ASAP7_75t_L eco_${label}_limit_running_inv \
    [list A [nearest_copy $reset_source $limit_x $limit_y] Y $running]
  for {set bit 0} {$bit < 12} {incr bit} {
    set data_pin [[lindex $bits $bit] findITerm D]
    set next [$data_pin getNet]
    set cleared [add_net eco_${label}_limit_next_$bit]
    $data_pin disconnect
    add_cell AND2x2_ASAP7_75t_L eco_${label}_limit_next_${bit}_and [list A $next B $running Y $cleared]
    $data_pin connect $cleared
  }
}
puts "edit: [llength $added] cells added"

# PLACEMENT
# Each new cell starts at the centre of the start cells on its nets, or, with
# none, of the new cells placed before it, and the placer moves it to the
# nearest free sites. Every start cell is locked meanwhile.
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

# ROUTING
route_changes $places_before $pins_before [lsort -unique $moved_leaves]
write_db $::env(STAGE_OUTPUT)
