source flow/bac_slice/open.tcl
source flow/bac_slice/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set ::clock_tree_built 1
read_constraints flow/bac_slice/constraints.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

read_spef -corner ss $::env(STAGE_SPEF)

proc macro_leads {} {
  global macro_clock_pins
  sta::worst_slack_cmd max
  set latency [mean_clock_arrival clk ss]
  set leads {}
  foreach pin $macro_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend leads [expr {$latency - [dict get $times clk ss] * 1e12}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# MACRO CLOCK TRIM
# The trunk, the hub and the four channel buffers each take every Vt. All
# cells of one size share a footprint and pins, so a swap keeps the wiring.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "is_clock==1"]
set groups [list [$block findInst macro_clock_trunk] [$block findInst macro_clock_hub] {}]
foreach inst [$block getInsts] {
  if {[string match macro_clock_channel_* [$inst getName]]} {
    lset groups 2 [concat [lindex $groups 2] [list $inst]]
  }
}
if {[llength [lindex $groups 2]] != 4 || "NULL" in [lrange $groups 0 1]} {
  error "clock trim: the macro branch is not trunk, hub and four channel buffers"
}
proc set_flavour {insts flavour} {
  foreach inst $insts {
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> stem
    $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
  }
}

lassign [macro_leads] low high
puts [format "clock trim: macro pins %.1f to %.1f ps ahead of the flops as routed" $low $high]
lassign $macro_lead lead_low lead_high
set target [expr {($lead_low + $lead_high) / 2.0}]
set best {}
foreach trunk $vt_flavours {
  foreach hub $vt_flavours {
    foreach channel $vt_flavours {
      foreach group $groups flavour [list $trunk $hub $channel] {
        set_flavour $group $flavour
      }
      lassign [macro_leads] low high
      set miss [expr {max($high - $target, $target - $low)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $trunk $hub $channel $low $high]
      }
    }
  }
}
lassign $best miss trunk hub channel low high
foreach group $groups flavour [list $trunk $hub $channel] {
  set_flavour $group $flavour
}
puts [format "clock trim: macro pins %.1f to %.1f ps ahead with trunk %s, hub %s, channels %s" \
  $low $high $trunk $hub $channel]
if {$low < $lead_low || $high > $lead_high} {
  error "clock trim: no Vt of the branch puts the macro pins $lead_low to $lead_high ps ahead"
}

check_placement
global_connect
check_stage "clock trim" 1
write_db $::env(STAGE_OUTPUT)
