source flow/bac_slice/settings.tcl
set_thread_count $thread_count

proc liberty_files {corner} {
  global platform_dir vt_flavours macro_master
  set files {}
  foreach flavour $vt_flavours {
    foreach pattern {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      set name asap7sc7p5t_[string map [list * ${flavour}VT_${corner}_nldm] $pattern]
      lappend files $platform_dir/lib/NLDM/$name
    }
  }
  lappend files $platform_dir/lib/NLDM/$macro_master.lib
  return $files
}

proc read_libraries {} {
  global platform_dir dont_use
  source $platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} library {SS FF} {
    foreach file [liberty_files $library] {
      read_liberty -corner $corner $file
    }
  }
  set_dont_use $dont_use
}

proc read_lefs {} {
  global platform_dir vt_flavours macro_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
}

# A constraint that matches nothing is a failure, not a warning.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
      error "constraints: $line"
    }
  }
}

proc set_parasitic_estimates {} {
  global platform_dir routing_layers clock_routing_layers
  source $platform_dir/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
}
