source flow/bac_top/settings.tcl
set record_master fakeregfile_128x64
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {ss SS ff FF}   ;# scene and Liberty corner

# INPUTS
foreach variable {FLAT_MODE FLAT_SDC FLAT_OUTPUT FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "flat timing: $variable is not set"
  }
}
foreach variable {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
  if {![file isfile $::env($variable)]} {
    error "flat timing: $variable $::env($variable) does not exist"
  }
}
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
  error "flat timing: mode $mode is neither func nor shift"
}
set out [open $::env(FLAT_OUTPUT).part w]
set paths_output [file rootname $::env(FLAT_OUTPUT)]_paths.txt
set paths [open $paths_output.part w]

proc record {line} {
  global out
  puts $line
  puts $out $line
}

# The macros that a path passes, whose views are typical only.
proc path_macros {path} {
  global sram_master record_master
  set macros {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {$master in [list $sram_master $record_master] && $master ni $macros} {
      lappend macros $master
    }
  }
  return [expr {[llength $macros] ? [join $macros ,] : "none"}]
}

# One path into the path file, in the full format with the hierarchical pins
# that it crosses. The path is printed as found rather than searched again by
# report_checks, so its report options are set by sta's own commands.
proc record_path {title path} {
  global paths
  sta::set_report_path_format full
  sta::set_report_path_digits 1
  sta::set_report_path_fields 0 1 0 0 0 0 0 0
  sta::set_report_path_no_split 0
  sta::redirect_string_begin
  sta::report_path_ends [list $path]
  set text [sta::redirect_string_end]
  puts $paths "path $title macros [path_macros $path]"
  puts $paths [string trimright $text]
}

# LIBRARIES
# A scene takes its Liberty by library name, which is not always the file's
# (INVBUF files carry 220122, their libraries 211120). The names are taken
# from what each file added. The SRAMs of both levels have a typical view
# only, which serves both corners.
set libraries [dict create]
dict for {corner library} $corners {
  foreach flavour $vt_flavours {
    foreach pattern {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      set before [get_libs -quiet *]
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT_${library}_nldm] $pattern]
      foreach added [get_libs -quiet *] {
        if {$added ni $before} {
          dict lappend libraries $corner [get_name $added]
        }
      }
    }
  }
}
foreach macro [list $sram_master $record_master] {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
  foreach corner [dict keys $corners] {
    dict lappend libraries $corner $macro
  }
}

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bac_top
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq ""} {
    error "flat timing: slice instance $slice is absent from $::env(FLAT_TOP_NETLIST)"
  }
  if {[get_property $cell ref_name] ne $slice_master || ![get_property $cell is_hierarchical]} {
    error "flat timing: $slice is not linked to the $slice_master netlist of $::env(FLAT_SLICE_NETLIST)"
  }
}
set linked [get_cells -quiet -filter "ref_name == $slice_master" *]
if {[llength $linked] != [llength $slices]} {
  error "flat timing: [llength $linked] instances of $slice_master, expected [join $slices {, }]"
}

# PARASITICS
# OpenSTA keeps parasitics in named sets. read_spef -corner without a name
# starts a new set at every call, which keeps only the last file, so each
# corner gets a named set of the top and the four slice copies, bound to its
# scene. ASAP7 has one extraction rule set, so both sets read the same files.
# Every file is read before any delay is calculated: a slice's side of a
# boundary net is joined to the top's network as it is read, and a driver
# reduced before that would keep the top's part alone.
dict for {corner library} $corners {
  if {![read_spef -name flat_$corner $::env(FLAT_TOP_SPEF)]} {
    error "flat timing: $::env(FLAT_TOP_SPEF) could not be read"
  }
  foreach slice $slices {
    if {![read_spef -name flat_$corner -path $slice $::env(FLAT_SLICE_SPEF)]} {
      error "flat timing: $::env(FLAT_SLICE_SPEF) could not be read for $slice"
    }
  }

  # A library that the scene cannot find would leave its cells on another
  # corner, so any message stops the run. The exception is the FF RVT SIMPLE
  # library, whose XOR, XNOR and half-adder cells carry one unconditional arc
  # more than the SS cells that they are linked to. Their conditional arcs
  # match and are timed.
  sta::redirect_string_begin
  define_scene $corner -liberty [dict get $libraries $corner] -spef flat_$corner
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] ne "" && ![string match "Warning 1111: *" $line]} {
      error "flat timing: scene $corner: $line"
    }
  }
}

# ANNOTATION
# Every loaded net must have parasitics at each corner, as at sign-off. No
# allowance is given, because routed extraction of the slice annotates every
# loaded net. A driver without any load (a buffer left behind by repair) has
# no path through it and is only counted.
set annotation_limit 0
set failures {}
dict for {corner library} $corners {
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set partial {}
  set dangling 0
  foreach line [split $listing "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "missing" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      set loaded 1
      if {$pin ne "NULL"} {
        set loaded 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set loaded 1
          }
        }
        $connected finish
      }
      if {$loaded} {
        lappend unannotated $name
      } else {
        incr dangling
      }
    } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend partial $name
    } elseif {$line ne "" && ![regexp {^  \S} $line]} {
      error "flat timing: unexpected line in the annotation report: $line"
    }
  }
  record [format "%s %s parasitics: %d loaded nets unannotated, %d partially, %d drivers without load" \
    $mode $corner [llength $unannotated] [llength $partial] $dangling]
  foreach name [concat $unannotated $partial] {
    puts "  not annotated at $corner: $name"
  }
  if {[llength $unannotated] + [llength $partial] > $annotation_limit} {
    lappend failures "parasitics at $corner"
  }
}

# CONSTRAINTS
# The top's SDC of the mode, read against the built trees of both levels. The
# slices' record banks have only a typical view and take twice the derate, as
# in the slice's own constraints.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$record_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$record_master]

# WHOLE DESIGN
# One line a corner and check: worst slack, total negative slack and the
# number of failing endpoints.
dict for {corner library} $corners {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set failing [llength [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]]
    record [format "%s %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" $mode $corner $check $worst $total $failing]
    if {$worst < 0} {
      lappend failures "$check at $corner"
    }
    report_checks -scenes $corner -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
    record_path "$mode $corner $check design" \
      [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0]
  }
}

# BOUNDARY AND MACRO PINS
# The request bus into the slices, the return bus out of them, and the pins of
# the slices' record banks and the top's configuration banks.
set groups [list \
  request [list -through [get_pins [lmap slice $slices {string cat $slice /req_*}]]] \
  return [list -through [get_pins [lmap slice $slices {string cat $slice /rsp_*}]]]]
foreach {name master} [list record_bank $record_master config_bank $sram_master] {
  set banks [get_cells -hierarchical -filter "ref_name == $master"]
  if {![llength $banks]} {
    error "flat timing: no instance of $master"
  }
  lappend groups ${name}_inputs [list -to [get_pins -of_objects $banks -filter "direction == input && is_clock == 0"]]
  lappend groups ${name}_outputs [list -from $banks]
}
foreach {name arguments} $groups {
  dict for {corner library} $corners {
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths {*}$arguments -scenes $corner -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        error "flat timing: no $check path for $name at $corner in $mode"
      }
      record [format "%s %s %s %s worst %.1f ps, %s to %s" $mode $corner $check $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      record_path "$mode $corner $check $name" $path
    }
  }
  report_checks {*}$arguments -scenes ss -path_delay max -format full_clock_expanded -digits 1
  report_checks {*}$arguments -scenes ff -path_delay min -format full_clock_expanded -digits 1
}

# TIMED ENDPOINTS
dict for {corner library} $corners {
  foreach {side check} {max setup min hold} {
    set timed [llength [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1]]
    record [format "%s %s %s timed endpoints %d" $mode $corner $check $timed]
  }
}

# SLICE PORT GROUPS
# The worst setup path at SS and hold path at FF through each instance's
# port groups, for the slice's budget table.
set port_groups {
  request {req_*}
  return {rsp_*}
  control {rst_n ecc_inject*}
  scan {scan_enable scan_in* scan_out*}
}
foreach {name patterns} $port_groups {
  set directions {input 0 output 0}
  foreach pin [get_pins [lmap pattern $patterns {string cat [lindex $slices 0] / $pattern}]] {
    dict incr directions [get_property $pin direction]
  }
  record [format "%s port group %s: %d inputs, %d outputs" $mode $name \
    [dict get $directions input] [dict get $directions output]]
  foreach slice $slices {
    set pins [get_pins [lmap pattern $patterns {string cat $slice / $pattern}]]
    foreach {corner side check} {ss max setup ff min hold} {
      set path [lindex [find_timing_paths -through $pins -scenes $corner -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} {
        record [format "%s %s %s %s/%s no path" $mode $corner $check $slice $name]
        continue
      }
      record [format "%s %s %s %s/%s worst %.1f ps, %s to %s, macros %s" $mode $corner $check $slice $name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [path_macros $path]]
    }
  }
}

close $out
close $paths
file rename -force $paths_output.part $paths_output
file rename -force $::env(FLAT_OUTPUT).part $::env(FLAT_OUTPUT)
if {[llength $failures]} {
  error "flat timing: $mode fails on [join $failures {, }]"
}
puts "flat timing: $mode passes"
