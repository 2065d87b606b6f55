source flow/ice_lane/setup.tcl

read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_flow_modes $modes
source $platform_dir/setRC.tcl

# HAND-OFF
# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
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
