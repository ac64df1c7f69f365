source flow/bac_slice/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE AND UTILIZATION
# Placement is held below the target, since the tree, hold buffers and repair
# add 5 to 10 points on the way to the routed figure.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $aspect_limits low high
verdict outline [expr {$aspect >= $low && $aspect <= $high}] \
  [format "%.2f x %.2f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {$utilization <= $target_utilization && $utilization >= $target_utilization - 10}] \
  [format "%.1f%% placed, target %d%% routed" $utilization $target_utilization]

# MACROS
# Eight banks in a row on the north edge of the core, alternating MY and R0
# from the west, so each pair's pin edges face a channel of the planned width,
# rounded up to the next M4 track.
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
verdict macro_count [expr {[llength $banks] == 8}] "[llength $banks] instances of $macro_master"
set index 0
set previous ""
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set name [$inst getName]
  set expected [lindex $macro_orientations [expr {$index % 2}]]
  verdict orientation/$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], wanted $expected"
  verdict north_edge/$name [expr {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 0.27]}] \
    [format "top at %.3f um, core top %.3f um" [microns [$box yMax]] [microns [$core yMax]]]
  verdict fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  if {$index % 2 == 1} {
    set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    verdict channel/$name [expr {$channel >= $pin_channel - 0.001 && $channel < $pin_channel + 0.048}] \
      [format "%.3f um from [$previous getName], planned %.3f um" $channel $pin_channel]
  }
  set previous $inst
  incr index
}

# KEEP-OUTS
# No row and no cell may enter a macro's halo, and every pin channel carries
# a soft blockage against the global placer.
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict halo_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in a macro halo [lrange $intruders 0 4]"
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr rows_in_halo
    }
  }
}
verdict halo_rows [expr {$rows_in_halo == 0}] "$rows_in_halo rows cross a macro halo"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict channel_blockages [expr {$soft == [llength $banks] / 2}] "$soft soft blockages for [expr {[llength $banks] / 2}] channels"

# PINS
# Signal pins on the pin layer in the lower half of the west edge, supply
# pins on the supply layer only.
set wrong {}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          lappend wrong "$name on $layer"
        }
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer ne $pin_layer || [$box xMin] != [$die xMin] || $middle > [$die yMin] + [$die dy] / 2} {
        lappend wrong [format "%s on %s at (%.3f, %.3f)" $name $layer [microns [$box xMin]] [microns $middle]]
      }
    }
    if {!$supply} {
      incr signals
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$signals signal pins, misplaced: [lrange $wrong 0 4]"
set clock [$block findBTerm clk]
verdict clock_pin [expr {$clock ne "NULL" && [lsearch -glob $wrong "clk *"] < 0}] "clk among the west pins"

# SCAN CHAINS
# Each chain runs from its scan input through SI and QN of SDFH flops to its
# scan output. Every flop is on exactly one chain with SE on the scan enable.
# Port and repair buffers may stand on any of these nets.
proc beyond_buffers {net} {
  set nets [list $net]
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$port getNet] eq $net} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}
set enabled {}
foreach iterm [beyond_buffers [[$block findBTerm $scan_enable_port] getNet]] {
  dict set enabled [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
    if {![dict exists $enabled [$inst getName]/SE]} {
      lappend plain "[$inst getName] SE"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[dict size $flops] > 0 && [llength $plain] == 0}] \
  "[dict size $flops] scan flops, not scan or not enabled: [lrange $plain 0 4]"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm [lindex $scan_in_ports $chain]] getNet]
  set output [$block findBTerm [lindex $scan_out_ports $chain]]
  set length 0
  set ok 1
  while {$ok} {
    set next {}
    foreach iterm [beyond_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      set ok 0
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
      set ok 0
      break
    }
    dict set flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set ends [expr {$ok && $length > 0 && [reaches_port $net $output]}]
  verdict chain/$chain $ends "$length flops from [lindex $scan_in_ports $chain] to [lindex $scan_out_ports $chain]"
  lappend lengths $length
}
set loose [llength [lsearch -all [dict values $flops] 0]]
verdict chain_cover [expr {$loose == 0}] "$loose scan flops on no chain"
verdict chain_balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths [join $lengths { and }]"

# ROUTING LAYERS
# The flow routes signals on M2 to M6, and supply straps lie on M1, M2, M5 and
# M6 only. The grid's via stacks leave short landing pads on M3 and M4, which
# are no straps. Routed wires are held to M6 by sign-off's routing check.
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < [ord::microns_to_dbu 1.0]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni [concat M1 M2 $strap_layers]} {
        lappend straps "[$net getName] on $layer"
      }
    }
  }
}
set straps [lsort -unique $straps]
verdict strap_layers [expr {[llength $straps] == 0}] "straps off M1, M2, [join $strap_layers {, }]: [lrange $straps 0 4]"
verdict signal_layers [expr {$routing_layers eq {M2 M6}}] "flow routes on [join $routing_layers { to }]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
