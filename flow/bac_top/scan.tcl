source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# SCAN FLOPS
# Synthesis maps every register to DFFHQN, and each one is replaced by the SDFH
# of its drive and Vt under the same name. SE goes to the scan enable port now,
# SI is stitched by location during global placement. swapMaster refuses the
# change because SDFH has two more pins, so the flop is rebuilt instead.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> kind flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
      error "scan replacement: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_swaps $kind]_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan replacement: no scan twin for $name"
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
if {$swapped == 0} {
  error "scan replacement: the netlist has no flops"
}
global_connect

# CLOCK GATES
# Every ICG takes the same scan enable on SE, so that shift reaches every flop.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne $enable_net} {
    error "scan replacement: clock gate [$inst getName] has SE on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
  }
  incr gates
}
puts "scan replacement: $swapped flops swapped for SDFH, $gates clock gates on $scan_enable_port"

write_db $::env(STAGE_OUTPUT)
