source scripts/checks/common.tcl

set window $::env(CHECK_WINDOW)

# FLAT DESIGN AT THE TYPICAL CORNER
read_flat_design TT
read_sdc [input_file CHECK_SDC]
set_propagated_clock [all_clocks]

# ACTIVITY
# The annotation must cover nearly every pin, clock pins included, or the
# figure would rest on the tool's default activity.
read_saif -scope $::env(CHECK_SCOPE) [input_file CHECK_SAIF]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
if {$unannotated < 0} {
  verdict annotation/$window 0 "report_activity_annotation gave no count of unannotated pins"
  finish_check
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
verdict annotation/$window [expr {$coverage >= $::env(CHECK_ANNOTATION_LIMIT)}] \
  [format "%d of %d pins annotated, %.1f%%, at least %s%%" $annotated [expr {$annotated + $unannotated}] $coverage $::env(CHECK_ANNOTATION_LIMIT)]

# POWER
# Standard cells are every group but the macros and pads.
with_output_to_variable report {report_power -digits 6}
puts $report
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Total Macro Pad} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    verdict power/$window 0 "no $group row in report_power"
    finish_check
  }
}
set standard [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts "POWER $window standard $standard total [dict get $groups Total] macro [dict get $groups Macro]"
finish_check
