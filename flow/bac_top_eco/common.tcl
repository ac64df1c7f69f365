# PLACES AND PINS
# A cell keeps its wires while its footprint stays: outline, pin shapes and
# obstructions on routing and cut layers. The Vt twins differ only in their
# implant layers.
set footprints {}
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

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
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

# LOCKS
# Every cell but the given ones is locked while the placer legalizes, and
# gets its own status back afterwards.
proc lock_start_cells {free} {
  set free_names {}
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free_names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_start_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc moved_start_cells {places_before free} {
  set free_names {}
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  set moved {}
  dict for {name place} $places_before {
    if {[dict exists $free_names $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name (removed)"
      continue
    }
    lassign [$inst getLocation] x y
    if {[lrange $place 1 3] ne [list $x $y [$inst getOrient]]} {
      lappend moved $name
    }
  }
  return $moved
}

# ROUTING
# A net is routed again when its pins changed or one of its cells is new or
# of another footprint. Old wires next to a new cell can leave a pin with no
# access point (DRT-1231), so the signal nets of other pins within a micron
# of such a cell lose their wires too. Clock nets keep theirs, to keep the
# tree as built, except the leaves named in clock_nets, whose sinks changed.
proc route_changes {places_before pins_before {clock_nets {}}} {
  global signal_layers clock_layers routing_adjustment vt_flavours
  set block [ord::get_db_block]

  set changed_cells {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
      lappend changed_cells $inst
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict get $places_before $name] ne [list [footprint [$inst getMaster]] $x $y [$inst getOrient]]} {
      lappend changed_cells $inst
    }
  }
  set redone {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set redone $name [$block findNet $name]
    }
  }
  set reconnected [dict size $redone]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set redone [$net getName] $net
    }
  }
  dict for {name net} $redone {
    if {[$net getSigType] eq "CLOCK" && $name ni $clock_nets} {
      error "eco: clock net $name would be routed again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set bin [ord::microns_to_dbu 5.0]
  set reach [ord::microns_to_dbu 1.0]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set cleared 0
  foreach inst $changed_cells {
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
    [llength $changed_cells] new or resized cells), and $cleared neighbouring nets"

  set fillers {}
  foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  if {![dict size $redone]} {
    puts "eco: no wire to change"
    puts "detailed route: 0 violations"
    filler_placement $fillers
    global_connect
    return
  }

  # GLOBAL ROUTE
  # A full global route gives guides to the new nets. The detailed router
  # keeps the wires that are still in place.
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  global_route -verbose -congestion_report_file $::env(STAGE_REPORTS)/[file tail [file rootname $::env(STAGE_OUTPUT)]]_congestion.rpt

  # DETAILED ROUTE AND FILL
  # A pin with no access point (DRT-1231) on a net that the change did not
  # touch makes that net lose its wires too, and the router starts again.
  set_thread_count 12
  set drc_report $::env(STAGE_REPORTS)/[file tail [file rootname $::env(STAGE_OUTPUT)]]_drc.rpt
  set route_command "detailed_route -output_drc $drc_report -verbose 1"
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {tee -variable route_log $route_command} message]} break
    if {$attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: no access point at $inst_name/$pin_name, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [detailed_route_num_drvs]
  filler_placement $fillers
  check_placement -verbose
  global_connect
  puts "detailed route: $violations violations"
  if {$violations > 0 || ![design_is_routed]} {
    error "eco: routing is not clean, see $drc_report"
  }
}
