set design caraway_ice
set build_dir build/caraway_ice
set report_dir $build_dir/reports
file mkdir $report_dir

# KIT
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# The top takes the routed lane's abstract and its timing view of each corner.
read_lef build/ice_lane/ice_lane.lef

source flow/common/timing.tcl
if {![info exists lib_corners]} {
  set lib_corners {SS FF}
}
read_libraries $lib_corners [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib build/ice_lane/ice_lane_CORNER.lib]

# DESIGN INPUTS
set netlist build/synth/caraway_ice/synth.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc_file constraints/caraway_ice.func.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_file $::env(LAYOUT_SDC)
}
set shift_sdc_file constraints/caraway_ice.shift.sdc
if {[info exists ::env(LAYOUT_SHIFT_SDC)]} {
  set shift_sdc_file $::env(LAYOUT_SHIFT_SDC)
}
set modes [list func $sdc_file shift $shift_sdc_file entry constraints/caraway_ice.entry.sdc]

# CELLS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R/H
set tie_low TIELOx1_ASAP7_75t_R/L
set port_buffer BUFx4_ASAP7_75t_R
# Synthesis maps to whole drives. Repair may size cells off the late paths down
# to the kit's fractional drives (xp), and hold repair takes the HB delay cells,
# whose HB4xp67 gives twice the delay of a BUFx4 in the same area.
set dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set lane_master ice_lane
# The cells' rails and gate cuts reach 23 nm past their row, so the core keeps
# clear of the south and north edges. The lane needs one row for that, but the
# top takes two, so that the spine's rows keep their orientation and the VSS
# rails beside the stream pins stay where those pins were routed against them.
set row_margin 0.54
set lane_channel_x 159.84               ;# lane 1 and 3 origin; a 9.83 um channel, on the 0.432 um grid of sites and M5 tracks
set sram_halo 1.08
set sram_pin_grid 2.16                  ;# SRAM pins sit on M4 tracks with the origin on a multiple of the row and M4 pitch
set sram_pin_channel 10.0
set sram_mouth_depth 3.24
set tap_distance 25

set data_master fakeram_256x128
set tag_master fakeram7_256x32
set flow_table_pattern *flow*           ;# the other two 256x32 are the reorder tags, in name order

# West to east along the spine: SRAM role, orientation, west edge ("back" puts
# it back to back with the SRAM before, their two halos apart), and height
# (against the south edge or centred).
# The flow table faces the formatter and dispatcher, with the ingress behind it.
# Each tag SRAM stands back to back with its data SRAM, and the two data SRAMs
# face each other across the reorder channel, which holds both banks' ports.
# The cluster fills the gap between the request and response pins of lanes 1
# and 3, and the egress takes the east end.
set spine_srams {
  {flow_table MY 24.0 south}
  {tag0 R0 199.8 middle}
  {data0 MY back south}
  {data1 R0 252.0 south}
  {tag1 MY back middle}
}

# PINS
set stream_pin_layer M4
set stream_pin_pitch 0.24
set south_pin_layer M7
set south_pin_pitch 0.512
set pin_depth 0.24
set pin_layers {M4 M7}

# POWER GRID
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.30}      ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
set bump_pitch 50.0
set pad_size 16.0
set mesh_width 2.0
set mesh_spacing 4.8
# At 13.6 um, the layer's smallest pitch for these straps, VDD and VSS alternate
# every 6.8 um, so any 16 um pad covers a whole strap of each net. With the
# lanes' full-load power drawn through the grid, the east tag SRAM dropped
# 2.13% at 16.668 um (three pairs to each 50 um of bumps).
set mesh_pitch 13.6

# PLACEMENT
set place_density 0.60
# SCAN
# Chains by index and clock, and the guard of each clock. Each guard keeps its
# synchronizer stages, open flag, flushed flag and the synchronizer of the other
# guard's flushed flag off the chains, and no chain may be longer than the
# 1,791 cycles of flush ahead of the scrub.
set scan_chains {16 clk 17 clk 18 clk 19 ring_clk}
set scan_guards {clk u_core_guard ring_clk u_ring_guard}
# The reset synchronizers that form each guard's chip reset, and the lanes' reset
# register, shift only once the guard is open, like the guards' counts, so that a
# short pulse on scan_mode cannot flush them into a reset that cuts the exit reset
# short.
set ::scan_count_enable_patterns {u_core_reset_sync.* u_ring_reset_sync.* lane_rst_n*}
set scan_plain_pattern *noscan_*
set scan_plain_flops 16
set scan_chain_limit 1790
set scan_case_ports {scan_en scan_mode}
set sync_first_stage_pattern *first_stage*
set scan_case_pins {u_core_guard.u_*/* u_core_guard.g_*/* u_ring_guard.u_*/* u_ring_guard.g_*/*}

# SPARE CELLS
# The top's cells lie along the spine and down the channels between the lanes,
# so a grid of 44 um covers the spine, and the smaller clusters added at the
# farthest cells cover the rest. Cells added after placement stand up to a few
# um beyond any placed one, so the reach at placement is 20 um.
set spare_pitch 44
set spare_reach 20
set spare_tie TIELOx1_ASAP7_75t_R/L
set spare_kinds {
  inv_small INVx1_ASAP7_75t_R inv_large INVx4_ASAP7_75t_R buf_small BUFx2_ASAP7_75t_R buf_large BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_extra_kinds {
  inv_small INVx1_ASAP7_75t_R buf_small BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_slew_limit 60                 ;# ps, the kit's limit at the clock pins of registers, met at SS
set clock_slew_target 50                ;# ps; aimed at 60 the tree left 62 at a register
set clock_buffer_distance 40            ;# um; longer trunks across the spine reached 160 ps
set setup_margin 20                     ;# ps; slack moved by 15 to 45 ps between the global route estimate and extraction
set hold_margin 0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
