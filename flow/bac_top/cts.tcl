source flow/bac_top/open.tcl
source flow/bac_top/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints flow/bac_top/constraints.sdc
set_parasitic_estimates
set block [ord::get_db_block]
set db [ord::get_db]

# Clock arrival at SS in ps, midway between early and late, as the port
# budgets and the skew limit measure it.
proc ss_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk ss]} {
    error "clock tree: no clock reaches [get_full_name $pin]"
  }
  return [expr {[dict get $times clk ss] * 1e12}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# GATES BY ROLE
# A slice gate drives the clk pin of a slice, a unit gate the top's flops.
set clock_port_net [[$block findBTerm clk] getNet]
set slice_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slice ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
      set slice [$iterm getInst]
    }
  }
  if {$slice ne ""} {
    dict set slice_gates [$slice getName] $inst
  } else {
    lappend unit_gates $inst
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_port_net} {
    error "clock tree: gate [$inst getName] is not clocked from the clk port"
  }
}
set slice_gates [dict create {*}[lsort -stride 2 -index 0 $slice_gates]]
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]
if {[dict size $slice_gates] != 4} {
  error "clock tree: [dict size $slice_gates] slice gates, not 4"
}
puts "clock tree: slice gates [join [lmap inst [dict values $slice_gates] {$inst getName}] {, }]"
puts "clock tree: unit gates [join [lmap inst $unit_gates {$inst getName}] {, }]"

# ROOT AND GATES BESIDE THE CLK PIN
# The root buffer drives the eight gates and the free branch's buffer, all
# within a few rows of the pin, so that the gates sit at the head of the tree.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[microns [[$block getCoreArea] xMin]] + 0.5}]
set root_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set clock_root [new_buffer $clock_root_buffer clock_root $root_x $root_y]
set root_net [new_clock_net clock_root_net]
[$clock_root findITerm Y] connect $root_net
set free_root [new_buffer $clock_drive_buffer clock_free_root [expr {$root_x + 3.0}] $root_y]
set free_net [new_clock_net clock_free]
[$free_root findITerm Y] connect $free_net
[$free_root findITerm A] connect $root_net

foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $root_net
  } else {
    $iterm connect $free_net
  }
}
[$clock_root findITerm A] connect $clock_port_net

set index 0
foreach gate [concat [dict values $slice_gates] $unit_gates] {
  place_at $gate [expr {$root_x + 1.5 + 3.0 * ($index % 2)}] [expr {$root_y + 1.08 * ($index / 2 - 2)}]
  incr index
}

# BANK AND SLICE CLOCK PINS OFF THE TREE
# The tree builder would give the banks a tree of their own, far ahead of the
# flops, so their clock pins join the register tree after it is built. The
# slice pins are taken off as well, or the repair of long clock wires would
# buffer the gates' nets before the repeater chains are laid.
foreach name [dict keys $slice_gates] {
  [[$block findInst $name] findITerm clk] disconnect
}
set bank_pins {}
foreach bank [instances_of $sram_master] {
  set iterm [[lindex $bank 1] findITerm clk]
  dict set bank_pins [lindex $bank 0] [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# REGISTER TREES
# One tree for the free branch and one below each unit gate. Listed nets get
# no balancing between them, which is done below by root delay.
set tree_roots [list [$free_net getName]]
foreach gate $unit_gates {
  lappend tree_roots [[[$gate findITerm GCLK] getNet] getName]
}
detailed_placement

# The tree builder moves the driver of every listed net to the centre of its
# sinks, which took the unit gates up to 143 um from the root. Fixed, they
# stay beside it, and the tree's trunk is buffered from there.
foreach inst [concat [list $clock_root $free_root] [dict values $slice_gates] $unit_gates] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_roots -root_buf $clock_drive_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Every register clock pin by the tree root above it. Macros are left out.
proc sinks_by_root {roots} {
  set owner {}
  foreach root $roots {
    dict set owner $root $root
  }
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set path {}
    while {$net ne "NULL" && ![dict exists $owner [$net getName]]} {
      lappend path [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} continue
    set root [dict get $owner [$net getName]]
    foreach name $path {
      dict set owner $name $root
    }
    dict lappend found $root $pin
  }
  return [list $found $owner]
}
lassign [sinks_by_root $tree_roots] tree_sinks tree_nets
update_arrivals
foreach root $tree_roots {
  set arrivals [lmap pin [dict get $tree_sinks $root] {ss_arrival $pin}]
  puts [format "clock tree: %s built, %d sinks, %.1f to %.1f ps, mean %.1f ps at SS" $root [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}

# ROOT DELAY OF EACH TREE
# Buffers go in between the gate (or the free branch's buffer) and the tree
# until the tree's mean is within half a buffer of the centre. The first one
# is strong, since it drives the wire to the tree. insert_buffer keeps the old
# net on the load side, so each new buffer lands beside the driver. The last
# one is then sized for the nearest mean.
proc driver_net {driver} {
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$driver findITerm $output] getNet]
}

proc add_delay {driver master prefix} {
  set block [ord::get_db_block]
  set box [$driver getBBox]
  set index [llength [$block getInsts]]
  insert_buffer -net [[driver_net $driver] getName] -buffer_cell $master \
    -location [list [expr {[microns [$box xMax]] + 0.5}] [microns [$box yMin]]] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  set net [driver_net $driver]
  $net setSigType CLOCK
  # insert_buffer may add a number to the name, so the buffer is found as the
  # driver's new load.
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      return [$iterm getInst]
    }
  }
  error "clock tree: no buffer after [$driver getName]"
}

# Resizes a buffer to whichever trimming size brings the figure nearest its target.
proc trim {inst target figure} {
  global trim_buffers
  set best {}
  foreach size $trim_buffers {
    $inst swapMaster [[ord::get_db] findMaster $size]
    update_arrivals
    set value [uplevel #0 $figure]
    if {$best eq "" || abs($value - $target) < [lindex $best 0]} {
      set best [list [expr {abs($value - $target)}] $size $value]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  return [lindex $best 2]
}

proc tree_mean {root} {
  global tree_sinks
  return [mean [lmap pin [dict get $tree_sinks $root] {ss_arrival $pin}]]
}

# LEAF BALANCE
# The trees span the strip and the spine, and their leaves came out up to
# 100 ps apart. Each pass gives every leaf net that is further ahead of the
# tree's latest leaf than half its own step one more delay buffer in front,
# with the target fixed at the first pass, so that no leaf is pushed past it.
# A pure leaf buffer is delayed at its input, so the delay buffer drives one
# pin. Otherwise the buffers drive the net's sinks.
proc leaf_groups {root} {
  global tree_sinks
  set groups {}
  foreach pin [dict get $tree_sinks $root] {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  return $groups
}

proc balance_leaves {root} {
  global leaf_tolerance leaf_step clock_leaf_buffer
  set block [ord::get_db_block]
  update_arrivals
  set leaves {}
  dict for {net pins} [leaf_groups $root] {
    dict set leaves $net [list $pins [mean [lmap pin $pins {ss_arrival $pin}]] $leaf_step]
  }
  set target [expr {[tcl::mathfunc::max {*}[lmap {net leaf} $leaves {lindex $leaf 1}]] - $leaf_tolerance}]
  set added 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set moved {}
    dict for {net leaf} $leaves {
      lassign $leaf pins value step
      if {$target - $value <= $step / 2} continue
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      set driver_inst [$driver getInst]
      set pure [string match BUF* [[$driver_inst getMaster] getName]]
      foreach iterm [[$driver getNet] getITerms] {
        if {$iterm ne $driver && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set pure 0
        }
      }
      if {$pure} {
        set loads [get_pins [$driver_inst getName]/A]
      } else {
        set loads $pins
      }
      set box [$driver_inst getBBox]
      insert_buffer -load_pins $loads -buffer_cell $clock_leaf_buffer \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name clock_leaf_delay -net_name clock_leaf_delay_net
      incr added
      lappend moved $net
    }
    if {![llength $moved]} break
    update_arrivals
    dict for {net leaf} $leaves {
      lassign $leaf pins value step
      set now [mean [lmap pin $pins {ss_arrival $pin}]]
      if {$net in $moved} {
        set step [expr {max(2.0, $now - $value)}]
      }
      dict set leaves $net [list $pins $now $step]
    }
  }
  update_arrivals
  set arrivals [lmap pin [dict get $::tree_sinks $root] {ss_arrival $pin}]
  puts [format "clock tree: %s leaves balanced with %d buffers, %.1f to %.1f ps at SS" $root $added \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach root $tree_roots {
  balance_leaves $root
}
lassign [sinks_by_root $tree_roots] tree_sinks tree_nets

# Adds delay buffers after a driver until the figure is within 5 ps below
# its target, several at a time once the step is known, and sizes the last
# one for the nearest value.
proc delay_to {driver target figure first prefix} {
  global clock_delay_buffer
  update_arrivals
  set value [uplevel #0 $figure]
  set step 0
  set count 0
  set last ""
  set master $first
  while {$value < $target - 5} {
    set batch [expr {$step > 0 ? min(8, max(1, int(0.8 * ($target - 5 - $value) / $step))) : 1}]
    if {[incr count $batch] > 60} {
      error [format "clock tree: 60 delay buffers after %s leave %.1f ps" [$driver getName] $value]
    }
    set previous $value
    for {set index 0} {$index < $batch} {incr index} {
      set last [add_delay $driver $master $prefix]
      set master $clock_delay_buffer
    }
    update_arrivals
    set value [uplevel #0 $figure]
    # The first buffer also takes over the driver's load, so its step is no
    # measure of the others.
    set step [expr {$count == 1 ? 0 : max(1.0, ($value - $previous) / $batch)}]
  }
  if {$last ne ""} {
    set value [trim $last $target $figure]
  }
  return $value
}

set drivers [concat [list $free_root] $unit_gates]
foreach root $tree_roots driver $drivers {
  update_arrivals
  set latency [tree_mean $root]
  if {$latency > $top_latency + 30} {
    error [format "clock tree: %s is at %.1f ps before any delay" $root $latency]
  }
  set latency [delay_to $driver $top_latency [list tree_mean $root] $clock_drive_buffer clock_delay]
  puts [format "clock tree: %s mean %.1f ps at SS after root delay" $root $latency]
}

# SLICE CLOCK PINS
# Each slice gate drives a repeater chain along the spine and up the slice's
# west edge (the vertical channel for the east column) to the slice's clk pin.
# Delay buffers after the gate bring the pin to its arrival, and the last is
# sized for the nearest value.
set index 0
foreach {name gate} $slice_gates {
  set slice [$block findInst $name]
  set pin [$slice findITerm clk]
  set net [$gate findITerm GCLK]
  set net [$net getNet]
  lassign [pin_xy $pin] pin_x pin_y
  lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
  set turn_x [expr {$pin_x - $channel_width / 2}]
  set points [list [list $gate_x $gate_y] [list $turn_x $gate_y] [list $turn_x $pin_y] [list $pin_x $pin_y]]
  set length [expr {abs($turn_x - $gate_x) + abs($pin_y - $gate_y) + abs($pin_x - $turn_x)}]
  set count [expr {int(ceil($length / $repeater_distance))}]

  # Repeaters at even steps along the route.
  set driver_net $net
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$length * $step / $count + 1.0}]
    foreach {from to} [list 0 1 1 2 2 3] {
      lassign [lindex $points $from] x0 y0
      lassign [lindex $points $to] x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg} {
        set x [expr {$x0 + ($leg > 0 ? ($x1 - $x0) * $distance / $leg : 0)}]
        set y [expr {$y0 + ($leg > 0 ? ($y1 - $y0) * $distance / $leg : 0)}]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set repeater [new_buffer $slice_repeater clock_slice${index}_repeater_$step $x $y]
    [$repeater findITerm A] connect $driver_net
    set driver_net [new_clock_net clock_slice${index}_net_$step]
    [$repeater findITerm Y] connect $driver_net
  }
  $pin connect $driver_net
  update_arrivals
  set sta_pin [get_pins $name/clk]
  set latency [ss_arrival $sta_pin]
  puts [format "clock tree: %s clk pin at %.1f ps with %d repeaters over %.0f um" $name $latency $count $length]
  if {$latency > $slice_pin_latency + $slice_pin_spread / 2} {
    error [format "clock tree: %s clk pin at %.1f ps before any delay" $name $latency]
  }

  set latency [delay_to $gate $slice_pin_latency [list ss_arrival $sta_pin] $clock_delay_buffer clock_slice${index}_delay]
  puts [format "clock tree: %s clk pin at %.1f ps at SS" $name $latency]
  incr index
}

# CONFIGURATION BANK CLOCKS
# The banks sit at the ends of the strip, where every net of their tree is
# already later than the flops' mean. Each bank's clock pin therefore gets a
# buffer beside it, fed by a trunk buffer at the root from the latest net of
# its gate's delay chain that leaves the pin ahead of its target. Delay
# buffers after the bank's own buffer close the rest, within 5 ps.
proc chain_nets {driver root} {
  set block [ord::get_db_block]
  set nets {}
  set net [driver_net $driver]
  while {1} {
    lappend nets $net
    if {[$net getName] eq $root} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match clock_bank_* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      error "clock tree: the delay chain of [$driver getName] ends at [$net getName], not $root"
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $nets
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [ss_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

foreach {name entry} $bank_pins {
  lassign $entry pin root
  set position [lsearch $tree_roots $root]
  if {$position < 0} {
    error "clock tree: bank $name was clocked from $root, which has no tree"
  }
  set driver [lindex $drivers $position]
  set label clock_bank_[string map {. _} $name]
  lassign [pin_xy $pin] pin_x pin_y
  set buffer [new_buffer $clock_delay_buffer $label [expr {$pin_x - $macro_halo - 1.5}] $pin_y]
  set output [new_clock_net ${label}_net]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set box [$driver getBBox]
  set trunk [new_buffer $clock_drive_buffer ${label}_trunk [microns [$box xMax]] [microns [$box yMax]]]
  set trunk_net [new_clock_net ${label}_trunk_net]
  [$trunk findITerm Y] connect $trunk_net
  [$buffer findITerm A] connect $trunk_net

  set target [expr {[tree_mean $root] - $bank_lead}]
  set sta_pin [get_pins $name/clk]
  set nets [chain_nets $driver $root]
  [$trunk findITerm A] connect [lindex $nets 0]
  update_arrivals
  set offset [expr {[ss_arrival $sta_pin] - [net_arrival [lindex $nets 0]]}]

  set best [lindex $nets 0]
  foreach net $nets {
    if {[net_arrival $net] + $offset <= $target - 5} {
      set best $net
    }
  }
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $best
  delay_to $buffer $target [list ss_arrival $sta_pin] $clock_delay_buffer ${label}_delay
  set latency [trim $buffer $target [list ss_arrival $sta_pin]]
  puts [format "clock tree: bank %s clock pin at %.1f ps from %s, target %.1f ps" \
    $name $latency [$best getName] $target]
}

detailed_placement
check_placement -verbose

# TREE FIGURES
# Gate distances from the root, every tree's spread and the slice pins.
proc clock_figures {} {
  global tree_roots tree_sinks slice_gates unit_gates free_root bank_pins clock_root gate_reach slice_pin_spread
  update_arrivals
  lassign [pin_xy [$clock_root findITerm Y]] root_x root_y
  foreach gate [concat [dict values $slice_gates] $unit_gates [list $free_root]] {
    set box [$gate getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {hypot($x - $root_x, $y - $root_y)}]
    if {$distance > $gate_reach} {
      error [format "clock tree: gate %s is %.1f um from the root" [$gate getName] $distance]
    }
  }
  set all {}
  foreach root_name $tree_roots {
    set arrivals [lmap pin [dict get $tree_sinks $root_name] {ss_arrival $pin}]
    lappend all {*}$arrivals
    puts [format "clock tree: %s %.1f to %.1f ps, mean %.1f ps at SS" $root_name \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
  set slices [lmap name [dict keys $slice_gates] {ss_arrival [get_pins $name/clk]}]
  set banks [lmap name [dict keys $bank_pins] {ss_arrival [get_pins $name/clk]}]
  puts [format "clock tree: top flops %.1f to %.1f ps, mean %.1f ps at SS" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all]]
  puts "clock tree: slice clk pins [join [lmap value $slices {format %.1f $value}] {, }] ps at SS"
  puts "clock tree: bank clock pins [join [lmap value $banks {format %.1f $value}] {, }] ps at SS"
  set spread [expr {[tcl::mathfunc::max {*}$slices] - [tcl::mathfunc::min {*}$slices]}]
  if {$spread > $slice_pin_spread} {
    error [format "clock tree: slice clk pins spread over %.1f ps" $spread]
  }
}
clock_figures

# The tree alone is saved for study, with the worst path before repair.
write_db [file rootname $::env(STAGE_OUTPUT)]_tree.odb

# TIMING AGAINST THE BUILT TREE
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree exists.
read_constraints flow/bac_top/constraints.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# HOLD REPAIR
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

clock_figures
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
check_stage "clock tree"

write_db $::env(STAGE_OUTPUT)
