source flow/caraway_ice/setup.tcl
source flow/common/eco.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_modes $modes
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $build_dir/5_route.spef

# REPAIR ROUND
set before [cell_snapshot]
global_route -start_incremental
repair_constant_nets $modes $scan_case_ports $scan_case_pins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Chained HB cells drive weakly, and a long run of them broke the constraints'
# 250 ps slew limit at the top, so slew is repaired after each hold repair. The
# second hold repair alone left five pins at up to 306 ps.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 10
detailed_placement
puts "eco: [release_changed_wires $before] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/6_eco.odb
