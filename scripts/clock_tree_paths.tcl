proc correct_clock_tree_paths {view_file clock_name} {
  # CLOCK AND ITS PORT
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    error "clock_tree_paths: no clock $clock_name"
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock_tree_paths: clock $clock_name has [llength $sources] sources, not one port"
  }
  set port_name [get_full_name [lindex $sources 0]]

  # TREE LATENCY OF THE SESSION
  # write_timing_model picks the earliest and latest sink by their whole
  # latency, a macro clock pin's own clock tree path included, but writes only
  # that sink's network latency. The figures are taken from this report
  # instead, which adds the macro's tree.
  sta::redirect_string_begin
  set status [catch {
    report_units
    report_clock_latency -include_internal_latency -clocks $clock -digits 5
  } message]
  set report [sta::redirect_string_end]
  if {$status} {
    error "clock_tree_paths: report_clock_latency failed: $message"
  }
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set session_unit ""
  set tree [dict create]
  set edges ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^time (\S+)$} $line -> unit]} {
      set session_unit $unit
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edges "$from $to"
      set sinks {}
      set internal {0 0}
    } elseif {$edges eq ""} {
      continue
    } elseif {[regexp "^($number) +network latency (.+)\$" $line -> value pin]} {
      lappend sinks [list $value $pin]
    } elseif {[regexp "^($number) +($number) +internal clock latency\$" $line -> low high]} {
      set internal [list $low $high]
    } elseif {[regexp "^($number) +($number) +latency\$" $line -> low high]} {
      if {[llength $sinks] != 2} {
        error "clock_tree_paths: report for $edges does not name its earliest and latest sink"
      }
      dict set tree "min $edges" [list $low {*}[lindex $sinks 0] [lindex $internal 0]]
      dict set tree "max $edges" [list $high {*}[lindex $sinks 1] [lindex $internal 1]]
      set edges ""
    }
  }
  if {![dict size $tree]} {
    error "clock_tree_paths: report_clock_latency gave no latency for $clock_name"
  }

  # VIEW
  if {[catch {open $view_file r} channel]} {
    error "clock_tree_paths: cannot read $view_file"
  }
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"([^"]+)"} $text -> view_unit]} {
    error "clock_tree_paths: no time_unit in $view_file"
  }
  if {$view_unit ne $session_unit} {
    error "clock_tree_paths: $view_file is in $view_unit, the session in $session_unit"
  }
  set tables [clock_tree_path_tables $text $port_name]
  foreach bound {min max} {
    if {[lsearch -exact -index 3 $tables ${bound}_clock_tree_path] < 0} {
      error "clock_tree_paths: no ${bound}_clock_tree_path on $port_name in $view_file"
    }
  }

  # FIGURES OF THE TREE
  set edits {}
  foreach table $tables {
    lassign $table first last written type sense edge brace
    regexp {^(min|max)} $type bound
    set start_edge $edge
    if {$sense eq "negative_unate"} {
      set start_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set key "$bound $start_edge $edge"
    if {![dict exists $tree $key]} {
      error "clock_tree_paths: report_clock_latency has no $bound latency for $start_edge -> $edge"
    }
    lappend edits [list $first $last $written $type $edge $brace {*}[dict get $tree $key]]
  }

  # EDITS
  # Values and notes are replaced from the end of the file, so that the
  # indices found above stay valid.
  set changes {}
  set notes [dict create]
  foreach edit $edits {
    lassign $edit first last written type edge group_brace latency network sink internal
    lappend changes [list $first $last $latency]
    if {abs($written - $latency) < 0.001} {
      puts "clock_tree_paths: $port_name $type $edge $written agrees with the tree"
      continue
    }
    set reason "the tree's latency differs"
    if {abs($written - $network) < 0.001 && $internal != 0} {
      set reason "write_timing_model left out the clock tree path of the sink [string map {*/ * /* /} $sink] ($internal)"
    }
    puts "clock_tree_paths: $port_name $type $edge $written set to $latency, network $network at $sink, internal $internal"
    dict lappend notes $group_brace "$edge corrected from $written to $latency, $reason."
  }
  dict for {group_brace lines} $notes {
    set note "/* [join $lines { }] Figures from report_clock_latency -include_internal_latency\
      in the session that wrote this view. */"
    lappend changes [list $group_brace $group_brace "\{\n        $note"]
  }
  foreach change [lsort -integer -decreasing -index 0 $changes] {
    lassign $change first last replacement
    set text [string replace $text $first $last $replacement]
  }

  # CHECK
  foreach table [clock_tree_path_tables $text $port_name] edit $edits {
    if {$table eq "" || $edit eq "" || abs([lindex $table 2] - [lindex $edit 6]) > 0.001} {
      error "clock_tree_paths: $view_file does not read back with the corrected figures"
    }
  }

  set channel [open $view_file.corrected w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $view_file.corrected $view_file
}

# The scalar cell_rise and cell_fall tables of the port's clock tree path
# groups: value indices, value, timing type, sense, edge and the index of the
# group's opening brace.
proc clock_tree_path_tables {text port_name} {
  set port_pattern [string map {[ \\[ ] \\]} $port_name]
  set pattern [string map [list PORT $port_pattern] {pin\s*\(\s*"?PORT"?\s*\)\s*\{}]
  if {![regexp -indices $pattern $text pin_open]} {
    error "clock_tree_paths: no pin $port_name"
  }
  set pin_end [group_end $text [lindex $pin_open 1]]
  set tables {}
  set start [lindex $pin_open 1]
  while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $text group_open]
      && [lindex $group_open 0] < $pin_end} {
    set brace [lindex $group_open 1]
    set group_close [group_end $text $brace]
    set group [string range $text $brace $group_close]
    set start $group_close
    if {![regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $group -> type]
        || ![regexp {^(min|max)_clock_tree_path$} $type]} {
      continue
    }
    if {![regexp {timing_sense\s*:\s*"?(\w+)"?\s*;} $group -> sense]
        || $sense ni {positive_unate negative_unate}} {
      error "clock_tree_paths: $type of $port_name has no positive or negative timing_sense"
    }
    set count 0
    foreach {table edge} {cell_rise rise cell_fall fall} {
      set table_pattern [string map [list TABLE $table] {TABLE\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*\}}]
      if {![regexp -indices $table_pattern $group -> value_range]} {
        continue
      }
      set value [string trim [string range $group {*}$value_range]]
      if {![string is double -strict $value]} {
        error "clock_tree_paths: $type $table of $port_name is not one number: $value"
      }
      lappend tables [list [expr {$brace + [lindex $value_range 0]}] [expr {$brace + [lindex $value_range 1]}] \
        $value $type $sense $edge $brace]
      incr count
    }
    if {!$count} {
      error "clock_tree_paths: $type of $port_name has no scalar cell_rise or cell_fall"
    }
  }
  return $tables
}

# Index of the brace that closes the group opened at index open.
proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "clock_tree_paths: group at $open is not closed"
}
