source flow/caraway_ice/setup.tcl
source flow/common/floorplan.tcl

read_db $build_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# MESH STRAPS
# Each bump column and row gets a VDD and VSS pair of M9 and M8 straps,
# so that both kinds of pad find their own net under them.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
lassign [lindex [bump_sites $die_width $die_height $bump_pitch $pad_size] 0] first_column first_row
set pair_half [expr {$mesh_width + $mesh_spacing / 2}]
# Offsets count from the core edge, a row margin above the die's.
set m9_offset [core_offset [expr {$first_column - $pair_half}] $mesh_pitch 0]
set m8_offset [core_offset [expr {$first_row - $pair_half}] $mesh_pitch $row_margin]

# CORE GRID
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [core_offset $offset $pitch $row_margin]
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The router's deck wants 45 nm between V6 cuts, and V8 cuts need the wider pitch too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
# The M7 straps land on the lane's M6 supply pins.
define_pdn_grid -name lane -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; the M5 straps that pass
# over it take them by V4.
define_pdn_grid -name sram -macro -cells [list $data_master $tag_master] -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
