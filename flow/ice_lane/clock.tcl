source flow/ice_lane/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db $build_dir/3_place.odb
read_flow_modes $modes
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CLOCK TREE
# The SRAM clock pins stay on the tree with the flops. Taking them off and
# hanging them on a leaf afterwards put them 65 to 100 um from a leaf of their
# own gated clock and quadrupled the hold buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets
detailed_placement
fix_spares 1

# SCAN CHAINS BY LEAF
# Chains stitched by location crossed from leaf to leaf at every few flops, and
# each crossing to a later leaf took hold buffers in shift, 2,400 of them in a lane.
restitch_scan_chains_by_leaf $scan_chains $scan_guards $scan_chain_limit $sync_first_stage_pattern 5.4

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_flow_modes $modes

# TIMING REPAIR
# Every scene takes part, so the scan links get their hold buffers in shift too.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_clock_latency -digits 1 >> $report_dir/clock_skew.rpt
report_scenes $modes clock
report_design_area

write_db $build_dir/4_clock.odb
write_def $build_dir/4_clock.def
