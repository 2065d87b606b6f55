source flow/ice_lane/setup.tcl
source flow/common/floorplan.tcl

read_db $build_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the lane's supply pins; the top lands its M7 straps on them.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
# Strap offsets count from the core edge, so the M6 offset loses the row
# margin to keep the supply pins where the top expects them.
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [core_offset $offset $pitch $row_margin]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; the M5 straps that pass
# over it take them by V4.
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_grid_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb

# The top floorplan takes this abstract until the routed lane writes its own.
write_abstract_lef -bloat_occupied_layers $build_dir/${design}_floorplan.lef
