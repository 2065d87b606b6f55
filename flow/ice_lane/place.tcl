source flow/ice_lane/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

read_db $build_dir/2_pdn.odb
read_sdc $sdc_file
set_dont_use $dont_use

# WIRE ESTIMATES
# The kit's clock wire value (51 ohm/um) is an average over low layers; the
# tree is routed on M5 and above, which has 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set flops [order_by_location [scan_flops_of_clock clk] 5.4]
set chain 0
foreach part [split_list $flops $scan_chains] {
  stitch_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $part $sync_first_stage_pattern
  incr chain
}
global_placement -incremental -timing_driven -density $place_density

# REPAIR
buffer_ports -buffer_cell $port_buffer
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# TRIAL GLOBAL ROUTE
file delete $report_dir/place_congestion.rpt
global_route -verbose -congestion_report_file $report_dir/place_congestion.rpt -allow_congestion
