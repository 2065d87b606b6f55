source flow/caraway_ice/setup.tcl
source flow/common/floorplan.tcl

read_db $build_dir/2_pdn.odb

# SUPPLY SOURCES
# Each bump feeds the M9 straps of its own net under its pad, taken as points
# every 4 um along each strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set half [expr {$pad_size / 2}]
foreach net {VDD VSS} {
  set points($net) {}
}
foreach site [bump_sites [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}] $bump_pitch $pad_size] {
  lassign $site x y net
  set straps 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      if {abs($strap_x - $x) > $half} {
        continue
      }
      incr straps
      for {set step -$half} {$step <= $half} {set step [expr {$step + 4.0}]} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
      }
    }
  }
  if {$straps == 0} {
    error "bumps: no $net strap under the pad at $x $y"
  }
}

set stream [open $build_dir/power_sources.toml w]
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \["
  puts $stream "  [join $points($net) ",\n  "],"
  puts $stream "\]"
}
close $stream
puts "bumps: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points in $build_dir/power_sources.toml"
