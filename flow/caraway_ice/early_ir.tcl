set lib_corners TT
source flow/caraway_ice/setup.tcl

read_db $build_dir/3_place.odb
read_lef $lef_dir/fakeram7_64x256.lef

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance. Both take 0.4 ohm a square at their
# 40 nm width, as sign-off reads them.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1

# FULL-LOAD POWER
# Every SRAM is taken as enabled every cycle at its fixed power, and the rest
# of the 95 mW is spread by area over what is not SRAM. A lane draws its own
# SRAMs' power and its share of the logic through its supply pins.
set full_load_mw 95.0
array set sram_mw {fakeram7_64x256 3.0 fakeram_256x128 3.0 fakeram7_256x32 1.5}
set lane_srams 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
set lane_sram [[ord::get_db] findMaster fakeram7_64x256]
set lane_sram_area [expr {[$lane_sram getWidth] * double([$lane_sram getHeight]) / $dbu / $dbu}]

set sram_power 0.0
set sram_area 0.0
set lanes {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {$name eq $lane_master} {
    lappend lanes $inst
    set sram_power [expr {$sram_power + $lane_srams * $sram_mw(fakeram7_64x256)}]
    set sram_area [expr {$sram_area + $lane_srams * $lane_sram_area}]
  } elseif {[info exists sram_mw($name)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw($name) * 1e-3}]
    set sram_power [expr {$sram_power + $sram_mw($name)}]
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_density [expr {($full_load_mw - $sram_power) / ($die_area - $sram_area)}]

set lane_power 0.0
foreach inst $lanes {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set power [expr {$lane_srams * $sram_mw(fakeram7_64x256) + $logic_density * ($area - $lane_srams * $lane_sram_area)}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set lane_power [expr {$lane_power + $power}]
}

set top_sram_power [expr {$sram_power - [llength $lanes] * $lane_srams * $sram_mw(fakeram7_64x256)}]
set top_logic_power [expr {$full_load_mw - $lane_power - $top_sram_power}]
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_logic_power * $area / $cell_area * 1e-3}]
}
puts [format "early ir: %.1f mW in all, %.1f mW in %d lanes, %.1f mW in the top SRAMs, %.1f mW in %d top cells (%.0f um2)" \
  $full_load_mw $lane_power [llength $lanes] $top_sram_power $top_logic_power [llength $cells] $cell_area]

# BUMPS
# The feed points are those of the sign-off configuration: the M9 straps of a
# net under each of its pads.
set supply 0.7
set stream [open $build_dir/power_sources.toml]
set text [read $stream]
close $stream
foreach net {VDD VSS} {
  regexp "sources.$net = \\\[(.*?)\n\\\]" $text -> points
  set vsrc $build_dir/reports/early_ir_$net.vsrc
  set stream [open $vsrc w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $stream "$x, $y, $mesh_width, [expr {$net eq "VDD" ? $supply : 0.0}]"
    incr count
  }
  close $stream
  puts "early ir: $count $net points"
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $report_dir/early_ir.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/reports/early_ir_$net.vsrc \
    -voltage_file $report_dir/early_ir_$net.csv
  set worst 0.0
  set stream [open $report_dir/early_ir_$net.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ","] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream
  puts $report [format "%s worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] $supply]
}
close $report
puts [exec cat $report_dir/early_ir.rpt]
