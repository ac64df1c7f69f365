source flow/bac_top/open.tcl
source flow/bac_top/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set ::clock_tree_built 1
read_constraints flow/bac_top/constraints.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Repair estimates the nets that it changes from placement, and reads the
# rest from the extracted SPEF.
read_spef -corner ss $::env(STAGE_SPEF)
read_spef -corner ff $::env(STAGE_SPEF)
puts [format "eco: before repair, setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1

# PLACES BEFORE REPAIR
# A cell keeps its wires while its footprint stays: outline, pin shapes and
# obstructions on routing and cut layers. The Vt twins differ only in their
# implant layers, so a Vt swap keeps every wire.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {[dict exists $footprints $name]} {
    return [dict get $footprints $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set footprints $name [join $shapes]
  return [dict get $footprints $name]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [footprint [$inst getMaster]] $x $y [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set footprints {}
set places_before [cell_places]
set pins_before [net_pins]

# REPAIR
# Small margins, since these parasitics are the ones that sign-off extracts.
set eco_setup_margin 10
set eco_hold_margin 5
set eco_slew_margin 5

# CLOCK LEAF SLEW
# A leaf buffer whose sinks see more than the limit at SS is sized up one
# step. The tree's other buffers are left as built.
set eco_clock_slew 75.0
set clock_steps {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]   ;# ps, the SDC's unit
  if {$slew <= $eco_clock_slew} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set inst [$driver getInst]
  if {![regexp {^(BUF[^_]+)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour]} continue
  set step [lsearch $clock_steps $size]
  if {$step < 0 || $step == [llength $clock_steps] - 1} continue
  set bigger [lindex $clock_steps [expr {$step + 1}]]_ASAP7_75t_$flavour
  puts [format "eco: clock pin %s at %.1f ps, %s sized to %s" [get_full_name $pin] $slew [$inst getName] $bigger]
  $inst swapMaster [[ord::get_db] findMaster $bigger]
}

repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# Only new cells and cells of another footprint move: the others are locked
# while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $places_before $name] 0] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts [format "eco: after repair, setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, or when one of its cells is
# new, moved or of another footprint.
set places_after [cell_places]
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved [$block findInst $name]
  }
}
set redone {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set redone $name [$block findNet $name]
  }
}
set reconnected [dict size $redone]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set redone [$net getName] $net
  }
}
dict for {name net} $redone {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Old wires next to a moved cell can leave a pin with no access point
# (DRT-1231), so the signal nets of other pins within a micron of a moved
# cell lose their wires as well. Clock nets keep theirs, to keep the tree as
# built.
set bin [ord::microns_to_dbu 5.0]
set reach [ord::microns_to_dbu 1.0]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set cleared 0
foreach inst $moved {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $reach}]
  set y_low [expr {[$box yMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach other [dict get $bins $x,$y] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
          set pin [$iterm getBBox]
          if {[$pin xMax] < $x_low || [$pin xMin] > $x_high || [$pin yMax] < $y_low || [$pin yMin] > $y_high} continue
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
}
puts "eco: [dict size $redone] nets to route again ($reconnected with new pins, the rest on\
  [llength $moved] new, moved or resized cells), and $cleared neighbouring nets"

set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
if {![dict size $redone]} {
  puts "eco: no wire to change"
  filler_placement $fillers
  global_connect
  write_db $::env(STAGE_OUTPUT)
  exit
}

# GLOBAL ROUTE
# A full global route gives guides to the new nets. The detailed router keeps
# the wires that are still in place.
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route

# DETAILED ROUTE AND FILL
# The router can stop on a pin with no access point (DRT-1231) on a net that
# repair did not touch, next to a moved cell. That net loses its wires too,
# and the router starts again.
# The detailed router runs on 12 threads, the other steps on the stage's
# own count: its wires do not depend on the thread count (the slice's route
# from one global route gave the same violations in every iteration and the
# same wires at 6 and 12 threads), and it is most of the stage's time.
set_thread_count 12
set drc_report $::env(STAGE_REPORTS)/[file tail [file rootname $::env(STAGE_OUTPUT)]]_drc.rpt
set route_command "detailed_route -output_drc $drc_report -verbose 1"
for {set attempt 0} {1} {incr attempt} {
  if {![catch {tee -variable route_log $route_command} message]} break
  if {$attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    error $message
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  puts "eco: no access point at $inst_name/$pin_name, [$net getName] routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set violations [detailed_route_num_drvs]
filler_placement $fillers
check_placement -verbose
global_connect

puts "eco: $violations routing violations"
if {$violations > 0 || ![design_is_routed]} {
  error "eco: routing is not clean, see $drc_report"
}
report_design_area
write_db $::env(STAGE_OUTPUT)
