source flow/bac_top/settings.tcl
set_thread_count $thread_count

# The slice views come from the slice's build, or from the paths that the
# make rules pass in their place.
set slice_lef $::env(SLICE_LEF)
set slice_libs [dict create ss $::env(SLICE_LIB_SS) ff $::env(SLICE_LIB_FF)]

proc liberty_files {corner} {
  global platform_dir vt_flavours sram_master
  set files {}
  foreach flavour $vt_flavours {
    foreach pattern {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT_${corner}_nldm] $pattern]
    }
  }
  lappend files $platform_dir/lib/NLDM/$sram_master.lib
  return $files
}

proc read_libraries {} {
  global slice_libs
  define_corners ss ff
  foreach corner {ss ff} library {SS FF} {
    foreach file [liberty_files $library] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [dict get $slice_libs $corner]
  }
  # The platform's list: weak and hold cells, scan flops and clock gates (placed
  # by hand), and DFFHQx4, which has no scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

proc read_lefs {} {
  global platform_dir vt_flavours sram_master slice_lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_lef $slice_lef
}

# A constraint that matches nothing stops the stage.
proc read_constraints {sdc} {
  tee -quiet -variable messages "read_sdc $sdc"
  set problems {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
      lappend problems $line
    }
  }
  if {[llength $problems]} {
    error "constraints: [join $problems {; }]"
  }
}

proc set_parasitic_estimates {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The strip's east edge, the channel and the spine, read back from the placed slices.
proc slice_frame {} {
  global slice_master
  set frame [dict create west_x 1e9 east_x 0 spine_bottom 0 spine_top 1e9]
  foreach slice [instances_of $slice_master] {
    set box [[lindex $slice 1] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    dict set frame west_x [expr {min([dict get $frame west_x], $x)}]
    dict set frame east_x [expr {max([dict get $frame east_x], $x)}]
    if {[[lindex $slice 1] getOrient] eq "MX"} {
      dict set frame spine_bottom [expr {max([dict get $frame spine_bottom], [ord::dbu_to_microns [$box yMax]])}]
    } else {
      dict set frame spine_top [expr {min([dict get $frame spine_top], [ord::dbu_to_microns [$box yMin]])}]
    }
  }
  return $frame
}
