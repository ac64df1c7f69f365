source scripts/checks/common.tcl

# NETLIST AND PARASITICS OF ONE LEVEL
# For a database before routing, wire parasitics are estimated from the
# placement with the flows' own settings, clock wires on M5.
set db [input_file CHECK_DB]
read_corner_libraries SS
read_db $db
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF_OUT)
write_verilog $::env(CHECK_NETLIST_OUT)
puts "views: $::env(CHECK_NETLIST_OUT) and $::env(CHECK_SPEF_OUT) from $db"
