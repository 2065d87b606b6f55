source flow/ice_lane/setup.tcl

read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_modes $modes
source $platform_dir/setRC.tcl

# HAND-OFF
# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# The rails on the die edge stand half outside it, so the blockages of the
# abstract do too and shut the pins in. They are cut back to the die.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set stream [open $build_dir/$design.lef]
set lines [split [read $stream] "\n"]
close $stream
set clipped {}
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    set x0 [expr {max($x0, 0.0)}]
    set y0 [expr {max($y0, 0.0)}]
    set x1 [expr {min($x1, $die_width)}]
    set y1 [expr {min($y1, $die_height)}]
    set line [format "%s%.3f %.3f %.3f %.3f ;" $head $x0 $y0 $x1 $y1]
  }
  lappend clipped $line
}
set stream [open $build_dir/$design.lef w]
puts -nonewline $stream [join $clipped "\n"]
close $stream
extract_to_timer $platform_dir/rcx_patterns.rules $build_dir/final.spef

# CHECKS
check_placement -verbose
report_scenes $modes final
report_clock_arrivals clk func_SS
report_clock_slews $clock_slew_limit $report_dir/final_clock_slew.rpt

# The scan ports and the shift enables are constant in both modes, and the
# timer checks no limit on them then, so their cases are lifted for the limits.
lift_constant_cases $modes $scan_case_ports $scan_case_pins
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -digits 1 > $report_dir/final_clock.rpt
report_clock_latency -digits 1 >> $report_dir/final_clock.rpt
report_wire_length -summary -detailed_route
report_design_area
