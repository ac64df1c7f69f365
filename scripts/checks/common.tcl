set check_passed 0
set check_failed 0

proc verdict {name ok detail} {
  global check_passed check_failed
  if {$ok} {
    incr check_passed
    puts "PASS $name: $detail"
  } else {
    incr check_failed
    puts "FAIL $name: $detail"
  }
}

proc finish_check {} {
  global check_passed check_failed
  puts "$check_passed passed, $check_failed failed"
  if {$check_failed || $check_passed == 0} {
    exit 1
  }
  exit 0
}

# A missing input ends the check as a failure, named by its variable.
proc input_file {variable} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$path eq "" || ![file isfile $path]} {
    verdict inputs 0 "$variable [expr {$path eq {} ? {is not set} : "$path does not exist"}]"
    finish_check
  }
  return $path
}

proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  if {[llength [info commands suppress_msg]]} {
    suppress_msg 1212 198
  } else {
    source $platform/liberty_suppressions.tcl
  }
  foreach flavour {L R SL} {
    foreach pattern {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT_${corner}_nldm] $pattern]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Both levels as one netlist: the top's, with each slice instance linked to
# the slice's netlist and annotated with the slice's parasitics.
proc read_flat_design {corner} {
  set top_netlist [input_file CHECK_TOP_NETLIST]
  set top_spef [input_file CHECK_TOP_SPEF]
  set slice_netlist [input_file CHECK_SLICE_NETLIST]
  set slice_spef [input_file CHECK_SLICE_SPEF]
  read_corner_libraries $corner
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design bac_top
  set slices [get_cells -filter "ref_name == bac_slice" *]
  verdict slices [expr {[llength $slices] == 4}] "[llength $slices] slice instances linked to $slice_netlist"
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  return $slices
}

# Clock sinks are the clock pins of flops and memories. Clock gates are part
# of the tree.
proc clock_sinks {} {
  set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
  foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The edges that a register or memory clock pin takes: those of its
# clock-to-output arcs and timing checks.
proc active_clock_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" setup hold}} continue
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
    $edges finish
  }
  return [lsort -unique $found]
}

# Whether a clock arrives at a sink with an edge that the sink takes. An ICG
# whose SE is held at 1 still passes the falling edge in OpenSTA, so an
# arrival of any edge is not enough. The timing must be up to date.
proc clock_reaches {clock pin} {
  foreach edge [active_clock_edges $pin] {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
          $paths finish
          return 1
        }
      }
      $paths finish
    }
  }
  return 0
}

# Standard cells of one level's database: no macro or block, and no tap,
# filler or decap, which carry no logic.
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[string match DECAP* [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc read_level_db {} {
  read_db [input_file CHECK_DB]
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
  return [ord::get_db_block]
}
