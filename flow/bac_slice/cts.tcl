source flow/bac_slice/open.tcl
source flow/bac_slice/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints flow/bac_slice/constraints.sdc
set_parasitic_estimates
set block [ord::get_db_block]

# Clock arrival at a pin at SS in ps, midway between early and late, as the
# port budgets measure it.
proc ss_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk ss] * 1e12}]
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the banks a tree of their own, far ahead of the
# flops, so their clock pins join the register tree by hand afterwards.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "is_clock==1"]
if {[llength $macro_clock_pins] != 16} {
  error "clock tree: expected 16 macro clock pins, found [llength $macro_clock_pins]"
}
foreach pin $macro_clock_pins {
  [sta::sta_to_db_pin $pin] disconnect
}

# REGISTER TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_latency [mean_clock_arrival clk ss]
puts [format "clock tree: flops at %.1f ps mean at SS from the tree alone" $tree_latency]

# ROOT DELAY
# Buffers go in one by one between the clk pin and the tree's root until the
# mean flop arrival is within half a buffer of its target. insert_buffer keeps
# the old net on the load side, so each new buffer lands next to the pin.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
proc add_root_buffer {} {
  global clock_delay_buffer pin_y
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set index [llength [$block getInsts]]
  insert_buffer -net [$port_net getName] -buffer_cell $clock_delay_buffer \
    -location [list 2.0 $pin_y] -buffer_name clock_delay_$index -net_name clock_delay_net_$index
  [[$block findBTerm clk] getNet] setSigType CLOCK
  estimate_parasitics -placement
  return [mean_clock_arrival clk ss]
}
set latency $tree_latency
set step 0
set delays 0
while {$latency + $step / 2 < $flop_latency} {
  if {$delays == 12} {
    error "clock tree: 12 root buffers leave the flops at [format %.1f $latency] ps"
  }
  set previous $latency
  set latency [add_root_buffer]
  set step [expr {$latency - $previous}]
  incr delays
}
puts [format "clock tree: %d root buffers, flops at %.1f ps mean at SS" $delays $latency]

# The chain's nets in order from the pin to the tree's root.
set chain {}
set net [[$block findBTerm clk] getNet]
while {1} {
  $net setSigType CLOCK
  lappend chain $net
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
  if {[llength $loads] != 1 || ![string match clock_delay_* [[[lindex $loads 0] getInst] getName]]} break
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
if {[llength $chain] != $delays + 1} {
  error "clock tree: the root chain has [expr {[llength $chain] - 1}] buffers, not $delays"
}

# MACRO CLOCK BRANCH
# The banks pair up west to east, so each pair's four clock pins face one
# channel, where a buffer beside the pins drives them. A hub below the middle
# of the macro row feeds the four channel buffers, so their wires match in
# pairs, and a trunk buffer beside the root chain drives the long wire to the
# hub, so the chain sees one small load wherever it is tapped. Every net of
# the chain and every trunk size is tried, and the one that puts all sixteen
# pins nearest the wanted lead ahead of the flops is kept. A tap inside the
# register tree would be too late.
set banks {}
foreach pin $macro_clock_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict lappend banks [ord::dbu_to_microns [[$inst getBBox] xMin]] $pin
}
set bank_edges [lsort -real [dict keys $banks]]

proc add_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

# The channel buffer draws the most current in its channel, whose thin rails
# drop 70 ohm a micron, so it stands on the channel's VDD strap on M5.
proc supply_strap_x {x left right} {
  set best $x
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} continue
      set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$middle > $left && $middle < $right && ($best == $x || abs($middle - $x) < abs($best - $x))} {
        set best $middle
      }
    }
  }
  return $best
}

set channel_xs {}
set row_bottom {}
set channel_buffers {}
for {set pair 0} {$pair < [llength $bank_edges] / 2} {incr pair} {
  set pins [concat [dict get $banks [lindex $bank_edges [expr {2 * $pair}]]] \
    [dict get $banks [lindex $bank_edges [expr {2 * $pair + 1}]]]]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lappend channel_xs $x
  set x [supply_strap_x $x [expr {[tcl::mathfunc::min {*}$xs] + $macro_halo}] [expr {[tcl::mathfunc::max {*}$xs] - $macro_halo}]]
  set row_bottom [ord::dbu_to_microns [[[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox] yMin]]
  set buffer [add_clock_buffer macro_clock_channel_$pair $macro_clock_buffer $x \
    [expr {[tcl::mathfunc::min {*}$ys] - 1.0}]]
  foreach pin $pins {
    [sta::sta_to_db_pin $pin] connect [[$buffer findITerm Y] getNet]
  }
  lappend channel_buffers $buffer
}
set hub [add_clock_buffer macro_clock_hub $macro_hub_buffer \
  [expr {([lindex $channel_xs 0] + [lindex $channel_xs end]) / 2}] [expr {$row_bottom - $macro_halo - 1.0}]]
foreach buffer $channel_buffers {
  [$buffer findITerm A] connect [[$hub findITerm Y] getNet]
}
set trunk [add_clock_buffer macro_clock_trunk [lindex $macro_trunk_buffers 0] 4.0 [expr {$pin_y + 1.0}]]
[$hub findITerm A] connect [[$trunk findITerm Y] getNet]

lassign $macro_lead lead_low lead_high
set lead_target [expr {($lead_low + $lead_high) / 2.0}]
set trunk_input [$trunk findITerm A]
set best {}
foreach net $chain {
  foreach size $macro_trunk_buffers {
    $trunk swapMaster [[ord::get_db] findMaster $size]
    if {[$trunk_input getNet] ne "NULL"} {
      $trunk_input disconnect
    }
    $trunk_input connect $net
    estimate_parasitics -placement
    set latency [mean_clock_arrival clk ss]
    set leads {}
    foreach pin $macro_clock_pins {
      lappend leads [expr {$latency - [ss_arrival $pin]}]
    }
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    set miss [expr {max($high - $lead_target, $lead_target - $low)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $size $low $high]
    }
  }
}
lassign $best miss net size low high
$trunk swapMaster [[ord::get_db] findMaster $size]
$trunk_input disconnect
$trunk_input connect $net
puts [format "clock tree: macro pins %.1f to %.1f ps ahead of the flops as placed, %s trunk from %s" \
  $low $high $size [$net getName]]
if {$low < $lead_low || $high > $lead_high} {
  error [format "clock tree: no tap and trunk size puts the macro pins %.0f to %.0f ps ahead" $lead_low $lead_high]
}

# RE-CENTRING
# Should the branch have moved the flops, root buffers are taken away or added
# at the pin end, ahead of the tap, which moves flops and macro pins alike.
estimate_parasitics -placement
set latency [mean_clock_arrival clk ss]
while {$latency > $flop_latency + $step / 2} {
  set port_net [[$block findBTerm clk] getNet]
  if {[$trunk_input getNet] eq $port_net} {
    error "clock tree: flops at [format %.1f $latency] ps and the macro branch taps the clk pin"
  }
  set first [[lindex [$port_net getITerms] 0] getInst]
  if {![string match clock_delay_* [$first getName]] || [[$first findITerm Y] getNet] eq [lindex $chain end]} {
    error "clock tree: flops at [format %.1f $latency] ps with no root buffer ahead of the tap"
  }
  set output [[$first findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $first} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  set latency [mean_clock_arrival clk ss]
}
while {$latency < $flop_latency - $step / 2} {
  set latency [add_root_buffer]
}
set leads {}
foreach pin $macro_clock_pins {
  lappend leads [expr {$latency - [ss_arrival $pin]}]
}
puts [format "clock tree: flops at %.1f ps mean, macro pins %.1f to %.1f ps ahead at SS" \
  $latency [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
detailed_placement

# TIMING AGAINST THE BUILT TREE
# The port budgets count from the mean flop arrival, so the SDC is read again
# now that the tree exists.
read_constraints flow/bac_slice/constraints.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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

# FIGURES
estimate_parasitics -placement
set latency [mean_clock_arrival clk ss]
set spread {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} continue
  lappend spread [ss_arrival $pin]
}
set macro_arrivals {}
foreach pin $macro_clock_pins {
  lappend macro_arrivals [ss_arrival $pin]
}
puts [format "clock tree: flops %.1f to %.1f ps, mean %.1f ps at SS" \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $latency]
puts [format "clock tree: macro pins %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
check_stage "clock tree" 1

write_db $::env(STAGE_OUTPUT)
