source scripts/clock_tree_paths.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(CASE_LEVEL)
set build $::env(CASE_BUILD)

# The corrected view is read back in a session of its own, since the session
# that wrote it holds a library of the same name.
if {$level eq "read_back"} {
  read_liberty $build/clock_top.lib
  puts "case: $build/clock_top.lib reads back"
  exit 0
}

read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
if {$level eq "clock_top"} {
  read_liberty $build/clock_block.lib
}
read_verilog tests/cases/view_clock_tree_path/$level.v
link_design $level
read_sdc tests/cases/view_clock_tree_path/clock.sdc

if {$level eq "clock_block"} {
  write_timing_model -library_name clock_block -cell_name clock_block $build/clock_block.lib
  exit 0
}

# VIEW AS WRITTEN AND CORRECTED
report_clock_latency -include_internal_latency -digits 2
write_timing_model -library_name clock_top -cell_name clock_top $build/clock_top_written.lib
file copy -force $build/clock_top_written.lib $build/clock_top.lib
correct_clock_tree_paths $build/clock_top.lib clk

# FIGURES AGAINST THE SINKS
# Every sink's latency is its arrival plus, for the blocks, the clock tree
# path of their own view.
proc clock_figures {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regexp -indices {pin\("clk"\) \{} $text pin_open
  set figures {}
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);}]
    regexp -start [lindex $pin_open 0] $pattern $text -> value
    lappend figures $value
  }
  return $figures
}
lassign [clock_figures $build/clock_block.lib] block_min block_max
set sinks [list flop/CLK 0 0 u_early/clk $block_min $block_max u_late/clk $block_min $block_max]
set tree_min 1e9
set tree_max -1e9
foreach {pin internal_min internal_max} $sinks {
  set early [expr {[get_property [get_pins $pin] arrival_min_rise] + $internal_min}]
  set late [expr {[get_property [get_pins $pin] arrival_max_rise] + $internal_max}]
  puts [format "case: sink %-11s rising %7.2f to %7.2f ps" $pin $early $late]
  set tree_min [expr {min($tree_min, $early)}]
  set tree_max [expr {max($tree_max, $late)}]
}
lassign [clock_figures $build/clock_top_written.lib] written_min written_max
lassign [clock_figures $build/clock_top.lib] corrected_min corrected_max
puts [format "case: rising clock tree path min %.2f max %.2f ps as written, %.2f and %.2f corrected, sinks %.2f and %.2f" \
  $written_min $written_max $corrected_min $corrected_max $tree_min $tree_max]
if {abs($corrected_min - $tree_min) > 0.01 || abs($corrected_max - $tree_max) > 0.01} {
  puts "case: the corrected view does not agree with the sinks"
  exit 1
}
