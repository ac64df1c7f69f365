source scripts/checks/common.tcl

set level $::env(CHECK_LEVEL)
set block [read_level_db]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $::env(CHECK_ASPECT) low high
verdict outline/$level [expr {$aspect >= $low && $aspect <= $high}] \
  [format "%.2f x %.2f um, %.3f:1, wanted %s:1 to %s:1" [microns [$die dx]] [microns [$die dy]] $aspect $low $high]

# UTILIZATION
# Standard cells, taps and buffers plus macros over the core, as routed.
# Fill and decap cells are spacers and do not count.
if {$level eq "bac_slice"} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set area [expr {$area + [cell_area $inst]}]
    }
  }
  set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
  lassign $::env(CHECK_UTILIZATION) target margin
  verdict utilization/$level [expr {abs($utilization - $target) <= $margin}] \
    [format "%.1f%%, target %s%% within %s points" $utilization $target $margin]
}

# CHANNELS
# The four slices form a 2 x 2 array. The vertical channel lies between the
# columns in each row, and the spine between the rows in each column.
if {$level eq "bac_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bac_slice"} {
      lappend slices [$inst getBBox]
    }
  }
  verdict slices [expr {[llength $slices] == 4}] "[llength $slices] instances of bac_slice"
  if {[llength $slices] == 4} {
    set by_x [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slices]
    set by_y [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slices]
    set gaps {}
    foreach west [lrange $by_x 0 1] {
      foreach east [lrange $by_x 2 3] {
        if {[$west yMin] < [$east yMax] && [$east yMin] < [$west yMax]} {
          lappend gaps [list vertical [microns [expr {[$east xMin] - [$west xMax]}]]]
        }
      }
    }
    foreach south [lrange $by_y 0 1] {
      foreach north [lrange $by_y 2 3] {
        if {[$south xMin] < [$north xMax] && [$north xMin] < [$south xMax]} {
          lappend gaps [list spine [microns [expr {[$north yMin] - [$south yMax]}]]]
        }
      }
    }
    set ok [expr {[llength $gaps] == 4}]
    foreach gap $gaps {
      set width [lindex $gap 1]
      if {$width <= 0 || $width > $::env(CHECK_CHANNEL_LIMIT)} {
        set ok 0
      }
    }
    verdict channels $ok "[join $gaps {, }] um, limit $::env(CHECK_CHANNEL_LIMIT) um"
  }
}

# PIN EDGES
# The slice has every signal pin in the lower half of its west edge. The top
# has the ingress, egress, clock and reset on the west edge, the HBM side on
# the east and the register and scan ports on the south.
proc pin_edge {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
if {$level eq "bac_slice"} {
  set edges {* west}
} else {
  set edges {
    enq_* west dec_* west deq_* west clk west rst_n west
    hbm_* east spill_* east
    reg_* south scan_* south
  }
}
set wrong {}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  incr signals
  if {$wanted eq ""} {
    lappend wrong "$name has no edge"
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$edge ne $wanted || ($level eq "bac_slice" && $middle > [$die yMin] + [$die dy] / 2)} {
        lappend wrong [format "%s on the %s edge at (%.2f, %.2f)" $name $edge [microns [$box xMin]] [microns $middle]]
      }
    }
  }
}
verdict pin_edges/$level [expr {[llength $wrong] == 0}] "$signals signal pins, [llength $wrong] misplaced: [lrange $wrong 0 4]"

# ROUTING LAYERS
# Every wire of a signal net, vias included, lies on the level's signal
# layers. Supply wires may also use the layers that carry power.
proc layer_number {name} {
  regexp {^M(\d+)$} $name -> number
  return $number
}
lassign $::env(CHECK_SIGNAL_LAYERS) lowest highest
set supply_highest $::env(CHECK_SUPPLY_TOP_LAYER)
set routed 0
set off_signal {}
set off_supply {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {[layer_number $layer] > [layer_number $supply_highest]} {
          lappend off_supply "$name on $layer"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set number [layer_number [$layer getName]]
    if {$number < [layer_number $lowest] || $number > [layer_number $highest]} {
      lappend off_signal "$name on [$layer getName]"
    }
  }
}
set off_signal [lsort -unique $off_signal]
set off_supply [lsort -unique $off_supply]
if {$routed == 0} {
  verdict signal_layers/$level 0 "no routed signal net in $::env(CHECK_DB), so the layers cannot be judged"
} else {
  verdict signal_layers/$level [expr {[llength $off_signal] == 0}] \
    "$routed routed signal nets, [llength $off_signal] outside $lowest to $highest: [lrange $off_signal 0 4]"
}
verdict supply_layers/$level [expr {[llength $off_supply] == 0}] \
  "[llength $off_supply] supply wires above $supply_highest: [lrange $off_supply 0 4]"
finish_check
