proc check_stage {stage legalized} {
  global macro_master macro_orientations
  set failures {}
  set block [ord::get_db_block]

  # CONSTRAINED ENDPOINTS
  tee -variable report [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "timing: $line"
    }
  }

  # MACROS
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getMaster] getName] eq $macro_master && [$inst getOrient] ni $macro_orientations} {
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

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  # Before legalization the cells do not sit on the rails yet, so only the
  # grid and the fixed cells are checked for connection.
  set scope [expr {$legalized ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$scope} message]} {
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
