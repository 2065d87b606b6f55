source flow/caraway_ice/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl

read_db $build_dir/3_place.odb
read_modes $modes
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CLOCK TREE
# The lane views carry the lanes' own trees, so the builder drives each lane
# clock pin early by that much. It would also clock the spine SRAMs 50 to 170 ps
# ahead of the registers, so their clock pins come off before the tree and
# hang beside the nearest leaf of the register tree after it.
set sram_clocks [detach_clock_pins [list $data_master $tag_master] clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_slew $clock_slew_target -distance_between_buffers $clock_buffer_distance
hang_on_nearest_leaf $sram_clocks $clock_root_buffer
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
read_modes $modes

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach scene {func_SS func_FF} {
  report_clock_arrivals clk $scene
}
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/clock_skew.rpt
report_clock_slews $clock_slew_limit $report_dir/clock_slew.rpt
report_scenes $modes clock
report_design_area

write_db $build_dir/4_clock.odb
