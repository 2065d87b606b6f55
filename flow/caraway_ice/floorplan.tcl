source flow/caraway_ice/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

read_verilog $netlist
link_design $design

# OUTLINE
# Two lanes and a channel across, two lanes and the spine up.
set lane_master_db [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$lane_master_db getWidth] / 1000.0}]
set lane_height [expr {[$lane_master_db getHeight] / 1000.0}]
set die_width [snap_up [expr {$lane_channel_x + $lane_width}] 0.054]
set die_height [expr {2 * $lane_height + $spine_height}]
set spine_bottom $lane_height
set spine_top [expr {$lane_height + $spine_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# LANES
# Lanes 2 and 3 are mirrored about the x axis, so that every lane's port edge faces the spine.
set lanes [find_macros $lane_master *]
if {[llength $lanes] != 4} {
  error "floorplan: expected four $lane_master, found [llength $lanes]"
}
foreach inst $lanes x [list 0 $lane_channel_x 0 $lane_channel_x] y [list $spine_top $spine_top 0 0] orient {R0 R0 MX MX} {
  place_fixed_macro $inst $x $y $orient
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# SPINE SRAMS
set sram_of(flow_table) [lindex [find_macros $tag_master $flow_table_pattern] 0]
set index 0
foreach inst [find_macros $tag_master *] {
  if {$inst ne $sram_of(flow_table)} {
    set sram_of(tag$index) $inst
    incr index
  }
}
set index 0
foreach inst [find_macros $data_master *] {
  set sram_of(data$index) $inst
  incr index
}
foreach entry $spine_srams {
  lassign $entry role side x
  set inst $sram_of($role)
  set master [$inst getMaster]
  set height [expr {[$master getWidth] / 1000.0}]
  if {$side eq "north"} {
    set y [snap_down [expr {$spine_top - $height}] 0.27]
    set orient R90
  } else {
    set y [snap_up $spine_bottom 0.27]
    set orient R270
  }
  place_fixed_macro $inst [snap_up $x 0.054] $y $orient
  foreach layer $sram_access_layers {
    align_pins_to_tracks $inst $layer
  }
  puts "floorplan: $role [$inst getName] at $x $y $orient"
}

# TAPS AND HALOS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# Streams enter on the west and leave on the east within the spine. The ring
# and test ports come from the south on M7, the one layer free over lanes 2 and 3,
# and the clocks and resets come up the channel between those lanes.
set stream_ports {}
foreach bus {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tid s_axis_tdata} {
  lappend stream_ports {*}[port_bits $bus]
}
set stream_start [expr {$spine_bottom + ($spine_height - [llength $stream_ports] * $stream_pin_pitch) / 2}]
place_port_row $stream_ports west $stream_start $stream_pin_pitch $stream_pin_layer $pin_depth {}

set stream_ports {}
foreach bus {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tid m_axis_tdata} {
  lappend stream_ports {*}[port_bits $bus]
}
set stream_start [expr {$spine_bottom + ($spine_height - [llength $stream_ports] * $stream_pin_pitch) / 2}]
place_port_row $stream_ports east $stream_start $stream_pin_pitch $stream_pin_layer $pin_depth {}

# A pin within a routing cell of an M7 strap gets no way up, and over the
# lanes no way sideways either, so the pins keep 1 um clear of the straps.
set blocked [strap_stretches $m7_strap $die_width 1.0]
set channel_middle [expr {($lane_width + $lane_channel_x) / 2}]
place_port_row {clk rst_n ring_clk ring_rst_n} south [expr {$channel_middle - 3.0}] 1.0 $south_pin_layer $pin_depth $blocked

set ring_ports {}
foreach bus {ring_in_valid ring_in_data ring_out_valid ring_out_data} {
  lappend ring_ports {*}[port_bits $bus]
}
place_port_row $ring_ports south [expr {$lane_width - 2.0}] -$south_pin_pitch $south_pin_layer $pin_depth $blocked

set test_ports [concat scan_en [port_bits scan_in] [port_bits scan_out]]
place_port_row $test_ports south [expr {$lane_channel_x + 2.0}] $south_pin_pitch $south_pin_layer $pin_depth $blocked

# TEST ENABLES
connect_clock_gate_tests $scan_enable_port

# TIE CELLS
insert_tiecells $tie_low -prefix tie_low_
insert_tiecells $tie_high -prefix tie_high_

# SCAN FLOPS
swap_scan_flops $scan_enable_port INVx2_ASAP7_75t_R

report_design_area
write_db $build_dir/1_floorplan.odb
