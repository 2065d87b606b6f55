source flow/ice_lane/setup.tcl

read_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/route_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wire_length -summary -detailed_route

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog $build_dir/5_route.v
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
