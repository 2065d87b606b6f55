source flow/ice_lane/setup.tcl
source flow/common/eco.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# REPAIR ROUND
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
puts "eco: [release_changed_wires $before] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report_dir/eco_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/6_eco.odb
write_def $build_dir/6_eco.def
write_verilog $build_dir/6_eco.v
