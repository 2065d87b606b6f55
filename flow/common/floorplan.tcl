proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# A strap offset from the die origin as the grid generator takes it, from the
# core edge, within one pitch.
proc core_offset {offset pitch margin} {
  set value [expr {fmod($offset - $margin, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}

# Instances of a master whose names match a pattern, in name order.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Places a macro, in microns, and fixes it.
proc place_fixed_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Moves a turned macro by less than a track so that its signal pins lie on the
# tracks of a layer; the router reaches no pin off them. Returns the count of
# pins still off a track.
proc align_pins_to_tracks {inst layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set centers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      lappend centers [expr {$vertical ? $x : $y}]
    }
  }
  set offset [expr {([lindex $centers 0] - $origin) % $step}]
  if {$offset > $step / 2} {
    set offset [expr {$offset - $step}]
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$vertical} {
    $inst setLocation [expr {$x - $offset}] $y
  } else {
    $inst setLocation $x [expr {$y - $offset}]
  }
  $inst setPlacementStatus $status
  set off_track 0
  foreach center $centers {
    if {($center - $offset - $origin) % $step != 0} {
      incr off_track
    }
  }
  puts "floorplan: [$inst getName] moved [expr {-$offset}] dbu along $layer, [llength $centers] pins, $off_track off its tracks"
  return $off_track
}

# Stretches of an edge taken by strap pairs, as {begin end} in microns. The
# offset is the centre of the first strap of a pair.
proc strap_stretches {strap extent margin} {
  lassign $strap width spacing pitch offset
  set stretches {}
  for {set x $offset} {$x < $extent} {set x [expr {$x + $pitch}]} {
    set begin [expr {$x - $width / 2.0}]
    lappend stretches [list [expr {$begin - $margin}] [expr {$begin + 2 * $width + $spacing + $margin}]]
  }
  return $stretches
}

# Ports on a track layer along one edge, from a position in a direction,
# skipping stretches taken by straps. Returns the position after the last pin.
proc place_port_row {ports edge start step layer depth blocked} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track_grid [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    set track_origin [expr {[lindex [$track_grid getGridPatternX 0] 0] / double($dbu)}]
    set track_pitch [expr {[lindex [$track_grid getGridPatternX 0] 2] / double($dbu)}]
  } else {
    set track_origin [expr {[lindex [$track_grid getGridPatternY 0] 0] / double($dbu)}]
    set track_pitch [expr {[lindex [$track_grid getGridPatternY 0] 2] / double($dbu)}]
  }
  set position $start
  foreach port $ports {
    while 1 {
      set track [expr {$track_origin + round(($position - $track_origin) / $track_pitch) * $track_pitch}]
      set free 1
      foreach stretch $blocked {
        if {$track >= [lindex $stretch 0] && $track <= [lindex $stretch 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
      set position [expr {$position + ($step > 0 ? $track_pitch : -$track_pitch)}]
    }
    switch $edge {
      south {set location [list $track [expr {$depth / 2}]]}
      north {set location [list $track [expr {[$die yMax] / double($dbu) - $depth / 2}]]}
      west {set location [list [expr {$depth / 2}] $track]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $track]}
    }
    if {$edge in {south north}} {
      set size [list [expr {[$tech_layer getWidth] / double($dbu)}] $depth]
    } else {
      set size [list $depth [expr {[$tech_layer getWidth] / double($dbu)}]]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$track + $step}]
  }
  return $position
}

# Port names of a bus or a scalar, lowest bit first.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name || [string first "$name\[" $port] == 0} {
      lappend bits $port
    }
  }
  return [lsort -dictionary $bits]
}

# Bumps on a square pitch, centred on the die, VDD and VSS alternating in both
# directions, each pad inside the die. Returns {x y net} for each.
proc bump_sites {die_width die_height pitch pad} {
  set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
  set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}] $net]
    }
  }
  return $sites
}
