source flow/caraway_ice/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

read_verilog $netlist
link_design $design

# OUTLINE
# Two lanes and a channel across. Up the die, two lanes and the spine, which
# holds the upright 84 um data SRAMs: a halo below them rounded up to the SRAM
# pin grid, the SRAM, and a halo above it, in whole rows.
set lane_master_db [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$lane_master_db getWidth] / 1000.0}]
set lane_height [expr {[$lane_master_db getHeight] / 1000.0}]
set data_height [expr {[[[ord::get_db] findMaster $data_master] getHeight] / 1000.0}]
set sram_floor [snap_up $sram_halo $sram_pin_grid]
set spine_height [snap_up [expr {$sram_floor + $data_height + $sram_halo}] 0.27]
set die_width [snap_up [expr {$lane_channel_x + $lane_width}] 0.054]
set die_height [expr {2 * $lane_height + $spine_height}]
set spine_bottom $lane_height
set spine_top [expr {$lane_height + $spine_height}]
puts "floorplan: spine $spine_height um, die $die_width x $die_height um"
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]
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
set x 0
foreach entry $spine_srams {
  lassign $entry role orient west place
  set inst $sram_of($role)
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  # Obstructions a few nm apart break the spacing rule on M1 to M4.
  if {$west eq "back"} {
    set x [snap_up [expr {$x + 2 * $sram_halo}] 0.054]
  } else {
    set x [snap_up $west 0.054]
  }
  if {$place eq "south"} {
    set y [expr {$spine_bottom + $sram_floor}]
  } else {
    set y [snap_down [expr {$spine_bottom + ($spine_height - $height) / 2}] $sram_pin_grid]
  }
  place_fixed_macro $inst $x $y $orient
  align_pins_to_tracks $inst M4
  puts "floorplan: $role [$inst getName] at $x $y $orient"
  set x [expr {$x + $width}]
}

# PIN MOUTHS
# A soft blockage in front of each pin edge keeps global placement from packing
# cells where the SRAM wires fan out. It is soft because taps stand in it.
foreach entry $spine_srams {
  set inst $sram_of([lindex $entry 0])
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / 1000.0}]
  set x_max [expr {[$box xMax] / 1000.0}]
  set y_min [expr {[$box yMin] / 1000.0}]
  set y_max [expr {[$box yMax] / 1000.0}]
  if {[$inst getOrient] eq "R0"} {
    set mouth [list [expr {$x_min - $sram_halo - $sram_mouth_depth}] $y_min [expr {$x_min - $sram_halo}] $y_max]
  } else {
    set mouth [list [expr {$x_max + $sram_halo}] $y_min [expr {$x_max + $sram_halo + $sram_mouth_depth}] $y_max]
  }
  create_blockage -region $mouth -soft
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

# Lane n's chains are scan ports 4n to 4n + 3. Their functional budget leaves
# about 140 ps from the port to the early lane clock, and no buffer can stand
# over a lane, so each lane's ports sit right below its own scan pins and their
# wires run straight north. Of two lanes in a column, the north one takes the
# ports to the west.
proc lane_scan_ports {index} {
  set ports {}
  foreach bus {scan_in scan_out} {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend ports "$bus\[[expr {4 * $index + $chain}]\]"
    }
  }
  return $ports
}

foreach inst $lanes index {0 1 2 3} {
  lassign [[$inst findITerm {scan_in[0]}] getAvgXY] found scan_x scan_y
  set scan_x [expr {$scan_x / 1000.0}]
  if {$index < 2} {
    place_port_row [lane_scan_ports $index] south [expr {$scan_x - 1.0}] -$south_pin_pitch $south_pin_layer $pin_depth $blocked
  } else {
    place_port_row [lane_scan_ports $index] south [expr {$scan_x + 1.0}] $south_pin_pitch $south_pin_layer $pin_depth $blocked
  }
}

set ring_ports {}
foreach bus {ring_in_valid ring_in_data ring_out_valid ring_out_data} {
  lappend ring_ports {*}[port_bits $bus]
}
place_port_row $ring_ports south [expr {$lane_width - 2.0}] -$south_pin_pitch $south_pin_layer $pin_depth $blocked

set test_ports [list scan_en scan_mode]
foreach bus {scan_in scan_out} {
  for {set chain 16} {$chain < 20} {incr chain} {
    lappend test_ports "$bus\[$chain\]"
  }
}
place_port_row $test_ports south [expr {$lane_channel_x + 2.0}] $south_pin_pitch $south_pin_layer $pin_depth $blocked

# TEST ENABLES
connect_clock_gate_tests $scan_guards

# TIE CELLS
insert_tiecells $tie_low -prefix tie_low_
insert_tiecells $tie_high -prefix tie_high_

# SCAN FLOPS
swap_scan_flops $scan_guards $scan_plain_pattern $scan_plain_flops INVx2_ASAP7_75t_R

report_design_area
write_db $build_dir/1_floorplan.odb
