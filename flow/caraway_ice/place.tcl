source flow/caraway_ice/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db $build_dir/2_pdn.odb
read_modes $modes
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
# Three chains on clk and one on ring_clk; each stays within its clock domain.
stitch_scan_chains $scan_chains $scan_guards $scan_chain_limit $sync_first_stage_pattern 5.4
global_placement -incremental -timing_driven -density $place_density

# SPARE CELLS
# Placed among the logic before repair, and fixed once legal.
insert_spares $spare_pitch $spare_reach $spare_kinds $spare_extra_kinds $spare_tie clk

# REPAIR
# The shift enables are constant in both modes, and repair leaves a net under
# case analysis as it is. The cases are lifted while ports are buffered and
# limits repaired, so that the shift enables get buffer trees.
lift_constant_cases $modes $scan_case_ports $scan_case_pins
buffer_ports -buffer_cell $port_buffer

# SOUTH PORT BUFFERS
# No cell can stand over a lane, and the legalizer put the buffer of a port
# below a lane into the channel, so that its wire ran along the spine, down the
# channel and back. Each such buffer goes to the foot of the spine right above
# its port, and the wire between them is kept as one straight run north on M7.
set block [ord::get_db_block]
set lane_db [[ord::get_db] findMaster $lane_master]
set spine_foot [$lane_db getHeight]
set channel_west [$lane_db getWidth]
set channel_east [expr {round($lane_channel_x * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] != 0 || ($x > $channel_west && $x < $channel_east)} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  $buffer setLocation [expr {$x / $site_width * $site_width}] $spine_foot
  $net setDoNotTouch 1
  incr moved
}
detailed_placement
puts "place: $moved south port buffers at the foot of the spine"

repair_design
read_modes $modes

# Each lane's response valid returns as its ready through the arbiter, about
# 120 um each way across the spine, so setup is repaired here already.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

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
