source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)

# SCAN FLOPS
# Synthesis maps every register to DFFHQN, and each one is replaced by the
# SDFH of its drive and Vt under the same name. SDFH has two more pins, so the
# instance is made anew rather than swapped. SE goes to the scan enable, and
# SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> kind flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      error "scan replacement: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  if {![dict exists $scan_swaps $kind]} {
    error "scan replacement: no scan twin for $name"
  }
  set twin [$db findMaster [dict get $scan_swaps $kind]_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan replacement: [dict get $scan_swaps $kind]_ASAP7_75t_$flavour is not in the libraries"
  }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan replacement: $swapped flops replaced by SDFH"
if {$swapped == 0} {
  error "scan replacement: the netlist has no flops"
}

global_connect

write_db $::env(STAGE_OUTPUT)
