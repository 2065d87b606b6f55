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

# The routed lane writes its own abstract; until then the floorplanned one serves.
set lane_lef build/ice_lane/ice_lane.lef
if {![file exists $lane_lef]} {
  set lane_lef build/ice_lane/ice_lane_floorplan.lef
}
read_lef $lane_lef

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  foreach view [glob -nocomplain build/ice_lane/ice_lane_$corner.lib] {
    read_liberty -corner $corner $view
  }
}

# DESIGN INPUTS
set netlist build/synth/caraway_ice/synth.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc_file constraints/caraway_ice.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_file $::env(LAYOUT_SDC)
}

# CELLS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R/H
set tie_low TIELOx1_ASAP7_75t_R/L
set port_buffer BUFx4_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set lane_master ice_lane
set lane_channel_x 159.84               ;# lane 1 and 3 origin; a 9.83 um channel, on the 0.432 um grid of sites and M5 tracks
set spine_height 40.5                   ;# 150 rows
set sram_halo 1.08
set tap_distance 25

set data_master fakeram_256x128
set tag_master fakeram7_256x32
set flow_table_pattern *flow*           ;# the other two 256x32 are the reorder tags, in name order

# Along the spine: SRAM role, side, west edge. Each bank's tag SRAM stands
# across the spine from its data SRAM, since the egress reads both at once.
set spine_srams {
  {flow_table south 20.0}
  {data0 north 126.0}
  {data1 north 212.0}
  {tag0 south 168.0}
  {tag1 south 212.0}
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
set mesh_width 1.6
set mesh_spacing 4.8                    ;# VDD and VSS straps of a pair both lie under every pad
set mesh_pitch 25.0

# PLACEMENT
set place_density 0.60
set scan_enable_port scan_en
set sync_first_stage_pattern *first_stage*
set scan_chains {16 clk 17 clk 18 clk 19 ring_clk}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
