# The slice is a black box whose localparams reach its instances as parameter
# overrides, which the netlist readers of OpenROAD and sta refuse. They are
# dropped here, since the hardened slice has a single form.
foreach line [split [tee -q -s result.string dump t:bac_slice] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    dict set parameters $name 1
  }
}
if {[info exists parameters]} {
  foreach name [dict keys $parameters] {
    setparam -unset $name t:bac_slice
  }
}
