source flow/caraway_ice/setup.tcl
source flow/common/eco.tcl
source flow/common/eco_patch.tcl

lappend modes entry constraints/caraway_ice.entry.sdc
read_db $::env(ECO_RELEASE)/final.odb
set ::clock_tree_built 1
read_modes $modes
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $::env(ECO_RELEASE)/final.spef
report_scenes $modes eco_start

set before [cell_snapshot]
remove_fillers
global_route -start_incremental

# SCRUB ENABLES FROM FLOPS
source $::env(ECO_CONES)
set added [apply_cones $eco_cells $eco_connections {u_core_guard.noscan_open$_DFF_P_} u_core_guard.g_srams.u_scrub_enable]

# SCRUB WRITES ZEROS
# The gates stand in the channel on the pin side of each SRAM.
set scrub_net [pin_net u_core_guard.g_srams.u_scrub_enable Y]
set gate_offset [expr {int(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
lappend added {*}[gate_write_data $scrub_net AND2x2_ASAP7_75t_R INVx3_ASAP7_75t_R $gate_offset]

# REPAIR
# Repair reaches only the new cells and the trees of the guards' outputs, which 1.1 never timed at
# the functional clock. Every other cell keeps its size and place.
set guard_nets {}
foreach pin {u_core_guard.g_srams.u_sram_block u_core_guard.g_srams.u_scrub_enable u_core_guard.g_srams.u_scrub_write \
  u_core_guard.u_shift_enable u_ring_guard.u_shift_enable} {
  lappend guard_nets [pin_net $pin Y]
}
set frozen [limit_repair [repair_reach $guard_nets $added]]
global_connect
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalise_changed $before
release_repair $frozen
rename_new_cells $before eco_

# ROUTE
puts "eco: [release_changed_wires $before] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_eco.odb
