source flow/ice_lane/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl

read_verilog $netlist
link_design $design

# OUTLINE
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMS
# The SRAMs stand upright along the far edge, pins on one side edge. Turned 90
# degrees their M4 pins, one on every track, could not all take a via.
set srams [find_macros $sram_master *]
set key_srams [find_macros $sram_master $key_sram_pattern]
if {[llength $srams] != 3 || [llength $key_srams] != 1} {
  error "floorplan: expected three $sram_master, one of them $key_sram_pattern, found [llength $srams]"
}
set context_srams [lsearch -all -inline -not -exact $srams [lindex $key_srams 0]]
array set sram_of [list key [lindex $key_srams 0] context0 [lindex $context_srams 0] context1 [lindex $context_srams 1]]

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / 1000.0}]
set sram_height [expr {[$sram_master_db getHeight] / 1000.0}]

# SRAM pins sit on M4 tracks only when the macro's origin is on a multiple of
# the row height and the M4 pitch (2.16 um), so the row stops just short of the core's top edge.
set sram_y [snap_down [expr {$die_height - $row_margin - $sram_height}] 2.16]
set x 0
foreach entry $sram_row {
  lassign $entry role orient channel
  if {$channel eq "flush"} {
    set x [snap_down [expr {$die_width - $sram_width}] 0.054]
  } else {
    set x [snap_up [expr {$x + $channel}] 0.054]
  }
  place_fixed_macro $sram_of($role) $x $sram_y $orient
  puts "floorplan: $role [$sram_of($role) getName] at $x $sram_y $orient"
  set x [expr {$x + $sram_width}]
}

# PIN MOUTHS
# A soft blockage in front of each pin edge keeps global placement from packing
# cells where the SRAM wires fan out. It is soft because taps and endcaps stand in it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {role inst} [array get sram_of] {
  set x_min [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set x_max [expr {[[$inst getBBox] xMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set mouth [list [expr {$x_min - $sram_halo - $sram_mouth_depth}] $sram_y [expr {$x_min - $sram_halo}] [expr {$sram_y + $sram_height}]]
  } else {
    set mouth [list [expr {$x_max + $sram_halo}] $sram_y [expr {$x_max + $sram_halo + $sram_mouth_depth}] [expr {$sram_y + $sram_height}]]
  }
  create_blockage -region $mouth -soft
}

# TAPS AND HALOS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# Every port sits on the south edge, which faces the spine at the top. Requests
# come in at the west end and responses leave at the east end, with the clock,
# its enable and reset, and the scan ports in the middle.
set blocked [strap_stretches $m5_strap $die_width 0.06]
set request_ports {}
foreach bus {req_valid req_ready req_op req_flow req_key req_aes256 req_rob req_data} {
  lappend request_ports {*}[port_bits $bus]
}
place_port_row $request_ports south $request_start $pin_pitch $pin_layer $pin_depth $blocked

set response_ports {}
foreach bus {rsp_valid rsp_ready rsp_rob rsp_data} {
  lappend response_ports {*}[port_bits $bus]
}
place_port_row $response_ports south $response_end -$pin_pitch $pin_layer $pin_depth $blocked

set middle [expr {$die_width / 2}]
place_port_row {clk clk_en rst_n busy} south $middle $pin_pitch $pin_layer $pin_depth $blocked
place_port_row [concat scan_en scan_mode [port_bits scan_in] [port_bits scan_out]] south [expr {$middle - 4 * $pin_pitch}] -$pin_pitch $pin_layer $pin_depth $blocked

# TEST ENABLES
connect_clock_gate_tests $scan_guards

# TIE CELLS
insert_tiecells $tie_low -prefix tie_low_
insert_tiecells $tie_high -prefix tie_high_

# SCAN FLOPS
swap_scan_flops $scan_guards $scan_plain_pattern $scan_plain_flops INVx2_ASAP7_75t_R

report_design_area
write_db $build_dir/1_floorplan.odb
