# SPARE CELLS
# Clusters of spare cells for metal-only fixes. Each cluster has its own tie
# cell on every input, open outputs and a flop on a gated clock, and is named
# spare<k>_<kind>.

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Placed standard cells that a fix may need to reach.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[string match spare* [$inst getName]]} {
      continue
    }
    lappend cells [cell_centre $inst]
  }
  return $cells
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Cluster sites: in each square of the grid, the cell nearest the square's
# centre. Sites are then added at the cell farthest from any site until every
# cell is within reach.
proc spare_sites {pitch_um reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set reach [expr {$reach_um * $dbu}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {int(ceil(double([$core xMax] - $x0) / $pitch))}]
  set rows [expr {int(ceil(double([$core yMax] - $y0) / $pitch))}]
  set cells [logic_cells]

  set nearest [dict create]
  foreach cell $cells {
    lassign $cell x y
    set column [expr {min(($x - $x0) / $pitch, $columns - 1)}]
    set row [expr {min(($y - $y0) / $pitch, $rows - 1)}]
    set centre [list [expr {$x0 + $column * $pitch + $pitch / 2}] [expr {$y0 + $row * $pitch + $pitch / 2}]]
    set d [distance $cell $centre]
    if {![dict exists $nearest "$row $column"] || $d < [lindex [dict get $nearest "$row $column"] 0]} {
      dict set nearest "$row $column" [list $d $cell]
    }
  }
  set sites {}
  foreach key [lsort -dictionary [dict keys $nearest]] {
    lappend sites [lindex [dict get $nearest $key] 1]
  }
  set grid_count [llength $sites]

  set gaps {}
  foreach cell $cells {
    set best Inf
    foreach site $sites {
      set best [expr {min($best, [distance $cell $site])}]
    }
    lappend gaps $best
  }
  while 1 {
    set worst 0
    set far -1
    for {set i 0} {$i < [llength $cells]} {incr i} {
      if {[lindex $gaps $i] > $worst} {
        set worst [lindex $gaps $i]
        set far $i
      }
    }
    if {$worst <= $reach} {
      break
    }
    set site [lindex $cells $far]
    lappend sites $site
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lset gaps $i [expr {min([lindex $gaps $i], [distance [lindex $cells $i] $site])}]
    }
  }
  puts "spares: [llength $sites] clusters, $grid_count on the grid, every cell within [format %.1f [expr {$worst / $dbu}]] um of one"
  return [list [lrange $sites 0 [expr {$grid_count - 1}]] [lrange $sites $grid_count end]]
}

# Gated clock nets of a clock port's domain, by the place of their gate. A
# spare flop hangs on the nearest, so that it draws no clock power while its
# gate is closed, as in idle.
proc gated_clocks {clock_port} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_port_of [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gates [list [cell_centre $inst] $net]
    }
  }
  if {[llength $gates] == 0} {
    error "spares: no clock gate on $clock_port"
  }
  return $gates
}

proc nearest_gated_clock {site gates} {
  set best Inf
  foreach gate $gates {
    set d [distance $site [lindex $gate 0]]
    if {$d < $best} {
      set best $d
      set net [lindex $gate 1]
    }
  }
  return $net
}

# Builds one cluster around a site, in two rows of cells, and returns its cells.
proc add_spare_cluster {index site kinds tie_master clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $site x y

  set tie [odb::dbInst_create $block [$db findMaster [lindex [split $tie_master /] 0]] spare${index}_tie_lo]
  set low [odb::dbNet_create $block spare${index}_low]
  [$tie findITerm [lindex [split $tie_master /] 1]] connect $low
  set cells [list $tie]
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    lappend cells [odb::dbInst_create $block $master spare${index}_$kind]
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 4}]
  set cursor $left
  set row 0
  foreach inst $cells {
    if {$row == 0 && $cursor - $left > $width / 2} {
      set cursor $left
      set row 1
    }
    $inst setLocation $cursor [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {$inst ne $tie && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
    }
  }
  $low setDoNotTouch 1
  return $cells
}

# Sites beyond the grid get the smaller mix.
proc insert_spares {pitch_um reach_um kinds extra_kinds tie_master clock_port} {
  set block [ord::get_db_block]
  set gates [gated_clocks $clock_port]
  set index 0
  set area 0
  lassign [spare_sites $pitch_um $reach_um] grid_sites extra_sites
  foreach site [concat $grid_sites $extra_sites] {
    set mix [expr {$index < [llength $grid_sites] ? $kinds : $extra_kinds}]
    foreach inst [add_spare_cluster $index $site $mix $tie_master [nearest_gated_clock $site $gates]] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      if {![string match SDF* [$master getName]]} {
        $inst setDoNotTouch 1
      }
    }
    incr index
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "spares: [format %.1f [expr {$area / double($dbu * $dbu)}]] um2 in $index clusters"
}

# The tree builder refuses a flop that may not be touched, so the spare flops
# are kept only once the tree is built.
proc fix_spares {flops_too} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {$flops_too} {
      $inst setDoNotTouch 1
    }
  }
}
