# The mean clock arrival over the slice's own flops, which the slice's port
# budgets count from, at one corner of its final netlist and parasitics.
source scripts/checks/common.tcl
set corner $::env(EDGE_CORNER)
set output $::env(EDGE_OUTPUT)

read_corner_libraries $corner
read_verilog [input_file EDGE_NETLIST]
link_design bac_slice
read_spef [input_file EDGE_SPEF]
read_sdc [input_file EDGE_SDC]
unset_timing_derate
set_propagated_clock [all_clocks]
report_clock_latency -clocks [all_clocks]

# ARRIVALS
set total 0.0
set count 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "slice edge: [get_full_name $pin] has no clock arrival"
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "slice edge: no flop clock pins"
}
set mean [expr {$total / $count}]
puts [format "slice edge: %s mean %.2f ps over %d flops" $corner $mean $count]
set file [open $output.part w]
puts $file [format "%s %.2f %d" $corner $mean $count]
close $file
file rename -force $output.part $output
