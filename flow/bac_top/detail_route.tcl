source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set ::clock_tree_built 1
read_constraints flow/bac_top/constraints.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -output_drc $::env(STAGE_REPORTS)/5_2_route_drc.rpt -verbose 1]
# The detailed router runs on 12 threads, the other steps on the stage's
# own count: its wires do not depend on the thread count (the slice's route
# from one global route gave the same violations in every iteration and the
# same wires at 6 and 12 threads), and it is most of the stage's time.
set_thread_count 12
detailed_route {*}$route_arguments

# ANTENNAS
# Each repair round needs another detailed route for the diodes' nets.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations, antenna rounds $round"
if {![design_is_routed]} {
  error "detailed route: nets are left unrouted"
}
report_design_area
write_db $::env(STAGE_OUTPUT)
if {$violations > 0} {
  file rename -force $::env(STAGE_OUTPUT) $::env(STAGE_OUTPUT).violations
  error "detailed route: $violations violations remain, see $::env(STAGE_REPORTS)/5_2_route_drc.rpt"
}
