set design ice_lane
set build_dir build/ice_lane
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
read_lef $lef_dir/fakeram7_64x256.lef

# The SRAM has a single view, so every corner reads the same file.
source flow/common/timing.tcl
if {![info exists lib_corners]} {
  set lib_corners {SS FF}
}
read_libraries $lib_corners [list $lib_dir/fakeram7_64x256.lib]

# DESIGN INPUTS
set netlist build/synth/ice_lane/synth.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc_file constraints/ice_lane.func.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_file $::env(LAYOUT_SDC)
}
set shift_sdc_file constraints/ice_lane.shift.sdc
if {[info exists ::env(LAYOUT_SHIFT_SDC)]} {
  set shift_sdc_file $::env(LAYOUT_SHIFT_SDC)
}
set modes [list func $sdc_file shift $shift_sdc_file entry constraints/ice_lane.entry.sdc]

# The top times each scan_out in func through the lane's timing view, which
# cannot see the guard's gates hold it at 0, and from the lane's clock pin,
# where the clock comes about 70 ps before the top's registers. The layout
# stages therefore give these outputs in func an output delay of 330 ps at the
# lane's clock pin, which bounds their arrival to 640 ps after the clock edge
# there (the period less 330 ps and the 30 ps setup uncertainty). The func
# budget of 500 ps, taken from the registers' mean clock arrival, allows about
# 740 ps and does not bind. Arrival within 330 ps of the edge is missed: the
# chains' last flops are clocked about 300 ps after the pin. The sign-off and
# hand-off constraints keep the gates closed.
proc read_flow_modes {modes} {
  read_modes $modes
  set_mode func
  unset_case_analysis [get_pins {u_guard.g_chain*.u_scan_out/Y}]
  set_output_delay -clock clk -max -add_delay 330 [get_ports scan_out*]
}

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
# The width stays at 150 um so that two lanes and a channel fit the die. The
# height stays a multiple of 8 rows (2.16 um, 45 M4 tracks) so that the spine
# above lanes 2 and 3 keeps its M4 tracks: at 94.5 um the top's west pins sat
# off them and 24 spacing violations against VSS were left after routing.
# The kit's cells draw their rails and gate cuts up to 23 nm beyond their row,
# so the core keeps one row clear of the south and north edges. A whole row is
# the period of the M2 track pattern, which the rows must stay on. The die
# gives up those two rows rather than grow by them, because a 95.58 um lane
# would take the spine off the 2.16 um grid.
set die_width 150.012                   ;# 2778 sites
set die_height 95.04                    ;# 352 rows, 350 of them in the core
set row_margin 0.27
set utilisation_target 56
set sram_master fakeram7_64x256
set key_sram_pattern *key*              ;# the other two are the context SRAMs, in name order
set sram_halo 1.08
set sram_pin_channel 10.0
set sram_mouth_depth 3.24
set tap_distance 25

# West to east along the far edge: SRAM role, orientation, channel on its west
# side ("flush" puts it against the east edge). Context 0 serves the loop entry,
# the key SRAM stands between the two round units, and context 1 serves the exit.
# The key and context 1 pin edges share the east channel; of the three orders
# tried this one left the fewest over-full routing cells.
set sram_row {
  {context0 MY 0}
  {key MY 22.14}
  {context1 R0 flush}
}

# PINS
set pin_layer M5
set pin_layers {M5}
set pin_pitch 0.288
set pin_depth 0.24
set request_start 4.0
set response_end 146.0

# POWER GRID
# A strap pair every 20 rows keeps each M2 rail run to 2.7 um, since the lane
# has only 0.3 % of drop to spend.
set rail_width 0.018
# At 5.4 um a row beside an SRAM could end 2.5 um or more from its nearest strap,
# and two tree buffers at such an end took the drop to 0.33%; at 2.7 um the worst
# drop is 0.14%.
set m5_strap {0.12 0.072 2.7 0.30}     ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set sram_grid_halo 1.0

# PLACEMENT
set place_density 0.64
# SCAN
# Chains by index and clock, and the guard of each clock. The guard's three
# synchronizer stages, open flag and two scrub enables stay plain flops, off
# the chains, and no chain may be longer than the 1,982 cycles of flush ahead
# of the scrub.
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set scan_guards {clk u_guard}
set scan_plain_pattern *noscan_*
set scan_plain_flops 6
set scan_chain_limit 1982
set scan_case_ports {scan_en scan_mode}
set sync_first_stage_pattern *first_stage*
set scan_case_pins {u_guard.u_*/* u_guard.g_*/*}

# SPARE CELLS
# A cluster every 27 um, and a smaller one at the cell farthest from any until
# every cell is within 22 um of one, which leaves the 25 um reach of a
# metal-only fix after legalisation.
set spare_pitch 27
set spare_reach 22
set spare_tie TIELOx1_ASAP7_75t_R/L
set spare_kinds {
  inv_small INVx1_ASAP7_75t_R inv_large INVx4_ASAP7_75t_R buf_small BUFx2_ASAP7_75t_R buf_large BUFx4_ASAP7_75t_R
  nand2_a NAND2x1_ASAP7_75t_R nand2_b NAND2x1_ASAP7_75t_R nor2_a NOR2x1_ASAP7_75t_R nor2_b NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R xnor2 XNOR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R
  flop_a SDFHx1_ASAP7_75t_R flop_b SDFHx1_ASAP7_75t_R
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
set setup_margin 0
set hold_margin 6                      ;# ps; flat timing reads block hold about 5 ps worse

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
