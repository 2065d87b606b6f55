source flow/ice_lane/setup.tcl

read_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_flow_modes $modes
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

# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# REPORTS
extract_to_timer $platform_dir/rcx_patterns.rules $build_dir/5_route.spef
report_scenes $modes route
report_wire_length -summary -detailed_route
