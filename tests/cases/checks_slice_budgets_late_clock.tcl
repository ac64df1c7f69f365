# LATE SLICE CLOCK
# The cell that drives u_slice2's clock pin is given 150 ps of delay, which
# moves the slice's mean edge past the earliest requests from the top.
# Inputs without an arc to the output are passed over.
set inner [get_nets -of_objects [get_pins u_slice2/clk]]
set assigned 0
foreach driver [get_pins -of_objects $inner -filter "direction == output && is_hierarchical == 0"] {
  set cell [get_cells -of_objects $driver]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {![catch {set_assigned_delay -cell -from $input -to $driver 150}]} {
      incr assigned
      puts "case: [get_full_name $input] to [get_full_name $driver] ([get_property $cell ref_name]) set to 150 ps"
    }
  }
}
if {$assigned == 0} {
  error "case: no arc found into u_slice2/clk"
}
