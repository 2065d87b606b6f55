set level $::env(IR_LEVEL)
set lib_corners TT
source flow/$level/setup.tcl

proc give_up {text} {
  puts "ir_result error $text"
  exit 1
}

foreach path [list $::env(IR_LAYOUT) $::env(IR_POWER)] {
  if {![file readable $path]} {
    give_up "cannot read '$path'"
  }
}
read_db $::env(IR_LAYOUT)
set block [ord::get_db_block]
set supply 0.7

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance. Both take 0.4 ohm a square at their
# 40 nm width, as sign-off reads them.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1

# INSTANCE POWER
# The file holds the flat design's cells by their names without escapes, and
# the SRAMs at the assumed power for their enabled cycles.
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name watts
  set power($name) $watts
}
close $stream

# The database names each instance as the layout sees it: a lane at the top,
# or a lane's cells under its own name.
set parts [expr {$level eq "caraway_ice" ? [list {}] : $::env(IR_LANES)}]
set instances {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lappend instances [list $name [string map {\\ {}} $name] [[$inst getMaster] isBlock]]
}

proc part_power {part} {
  global power instances level
  set table {}
  set prefix [expr {$part eq "" ? "" : "$part/"}]
  set found 0
  foreach entry $instances {
    lassign $entry name plain block
    set key $prefix$plain
    if {$block && $level eq "caraway_ice" && ![info exists power($key)]} {
      # A lane at the top draws what its cells and SRAMs draw.
      set watts 0.0
      foreach member [array names power $plain/*] {
        set watts [expr {$watts + $power($member)}]
        incr found
      }
      lappend table $name $watts
    } elseif {[info exists power($key)]} {
      lappend table $name $power($key)
      incr found
    }
  }
  set expected [llength [array names power $prefix*]]
  if {$part eq ""} {
    set expected [array size power]
  }
  if {$found != $expected} {
    give_up "[expr {$expected - $found}] of $expected instances in $::env(IR_POWER) are not in the layout"
  }
  return $table
}

# SOURCES
# The top is fed at the M9 points under its bumps, a lane over its own supply
# pins, which the top's M7 straps cover.
if {$level eq "caraway_ice"} {
  set stream [open $::env(IR_SOURCES)]
  set text [read $stream]
  close $stream
  foreach net {VDD VSS} {
    if {![regexp "sources.$net = \\\[(.*?)\n\\\]" $text -> points]} {
      give_up "no $net sources in $::env(IR_SOURCES)"
    }
    set source($net) $::env(IR_OUT).$net.vsrc
    set stream [open $source($net) w]
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
      puts $stream "$x, $y, $mesh_width, [expr {$net eq "VDD" ? $supply : 0.0}]"
    }
    close $stream
  }
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results [open $::env(IR_OUT) w]
foreach part $parts {
  set table [part_power $part]
  foreach scale $::env(IR_SCALES) {
    set total 0.0
    foreach {name watts} $table {
      set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
      set total [expr {$total + $watts * $scale}]
    }
    foreach net {VDD VSS} {
      set voltages $::env(IR_OUT).[expr {$part eq "" ? $level : $part}].$scale.$net.csv
      if {$level eq "caraway_ice"} {
        analyze_power_grid -net $net -vsrc $source($net) -voltage_file $voltages
      } else {
        analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
      }

      # Worst drop over every cell pin, and the drop at each lane's pins
      set worst 0.0
      set stream [open $voltages]
      gets $stream
      while {[gets $stream line] >= 0} {
        set fields [split $line ","]
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        if {[regexp {^u_lane\d$} [lindex $fields 0]]} {
          puts $results [format "ir_pin %s %s %s %.4f" [lindex $fields 0] $net $scale [expr {$drop * 1e3}]]
        }
      }
      close $stream
      puts $results [format "ir_drop %s %s %s %.4f %.4f" [expr {$part eq "" ? $level : $part}] $net $scale \
        [expr {$worst * 1e3}] [expr {$total * 1e3}]]
    }
  }
}
close $results
puts "ir_result done $::env(IR_OUT)"
