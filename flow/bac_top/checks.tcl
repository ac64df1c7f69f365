# Holds a stage's database to the rules that CI enforces: every endpoint
# constrained, every macro fixed and legal, every supply pin on a grid net.
# Before legalization the cells sit off their rails, so the grid is checked
# alone until then.
proc check_stage {stage {legal 1}} {
  set failures {}
  set block [ord::get_db_block]

  # CONSTRAINED ENDPOINTS
  tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "timing: $line"
    }
  }

  lappend failures {*}[macro_failures]

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      lappend failures "grid $net: $message"
    }
  }

  foreach failure $failures {
    puts "$stage: $failure"
  }
  if {[llength $failures]} {
    error "$stage: [llength $failures] stage check failures"
  }
  puts "$stage: stage checks passed"
}

# Every macro is fixed, turned as planned, inside the core and clear of the others.
proc macro_failures {} {
  global slice_master sram_master slice_orientations sram_orientation
  set failures {}
  set block [ord::get_db_block]
  set allowed [dict create $slice_master [lsort -unique $slice_orientations] $sram_master [list $sram_orientation]]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[dict exists $allowed [$master getName]] && [$inst getOrient] ni [dict get $allowed [$master getName]]} {
      lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  return $failures
}
