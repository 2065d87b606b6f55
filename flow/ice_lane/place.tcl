source flow/ice_lane/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db $build_dir/2_pdn.odb
read_flow_modes $modes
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
stitch_scan_chains $scan_chains $scan_guards $scan_chain_limit $sync_first_stage_pattern 5.4
global_placement -incremental -timing_driven -density $place_density

# SPARE CELLS
# Placed among the logic before repair, and fixed once legal.
insert_spares $spare_pitch $spare_reach $spare_kinds $spare_extra_kinds $spare_tie clk

# REPAIR
# The shift enable is constant in both modes, and repair leaves a net under
# case analysis as it is. The cases are lifted while ports are buffered and
# limits repaired, so that its eight thousand loads get a buffer tree.
lift_constant_cases $modes $scan_case_ports $scan_case_pins
buffer_ports -buffer_cell $port_buffer
repair_design
read_flow_modes $modes

# DETAILED PLACEMENT
detailed_placement
fix_spares 0
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_design_area
report_scenes $modes place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# TRIAL GLOBAL ROUTE
file delete $report_dir/place_congestion.rpt
global_route -verbose -congestion_report_file $report_dir/place_congestion.rpt -allow_congestion
