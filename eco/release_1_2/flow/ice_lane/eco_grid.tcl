proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_touch {a b bloat} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $bloat && $bx0 < $ax1 + $bloat && $ay0 < $by1 + $bloat && $by0 < $ay1 + $bloat}]
}

# Feeds the rail ends beside the SRAMs and the core edge rails that no strap
# reaches. No cell is moved. Returns the signal nets whose wires the new metal cuts.
proc reinforce_edge_grid {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [box_list [$block getCoreArea]] core_x0 - core_x1

  # EXISTING GRID
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    }
  }
  set via_count [dict create]
  foreach net $supplies {
    set name [$net getName]
    dict set rails $name {}
    dict set straps $name {}
    dict set bars $name {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via ne "NULL"} {
            dict incr via_count [$via getName]
          }
          continue
        }
        set layer [$sbox getTechLayer]
        set shape [box_list $sbox]
        switch [$sbox getWireShapeType] {
          FOLLOWPIN {
            if {![info exists rail_layer] || [$layer getRoutingLevel] > [$rail_layer getRoutingLevel]} {
              set rail_layer $layer
            }
          }
          STRIPE {
            if {[$layer getDirection] eq "VERTICAL"} {
              set strap_layer $layer
              dict lappend straps $name $shape
            } else {
              set bar_layer $layer
              dict lappend bars $name $shape
            }
          }
        }
      }
    }
  }
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN" && [$sbox getTechLayer] eq $rail_layer} {
          dict lappend rails [$net getName] [box_list $sbox]
        }
      }
    }
  }

  # The stack from the rails to the straps uses the grid's own vias, the most
  # common one on each cut.
  set best [dict create]
  set best_count [dict create]
  dict for {name count} $via_count {
    set via [$block findVia $name]
    set bottom [[$via getBottomLayer] getRoutingLevel]
    if {![dict exists $best $bottom] || $count > [dict get $best_count $bottom]} {
      dict set best $bottom $via
      dict set best_count $bottom $count
    }
  }
  set stack {}
  for {set level [$rail_layer getRoutingLevel]} {$level < [$strap_layer getRoutingLevel]} {incr level} {
    lappend stack [dict get $best $level]
  }

  # Where two vias of the stack meet, their pads together are no rectangle,
  # so a patch covering both is drawn on that layer.
  set patches {}
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set layer [$lower getTopLayer]
    set patch {0 0 0 0}
    foreach box [concat [$lower getBoxes] [$upper getBoxes]] {
      if {[$box getTechLayer] eq $layer} {
        set patch [list [expr {min([lindex $patch 0], [$box xMin])}] [expr {min([lindex $patch 1], [$box yMin])}] \
                     [expr {max([lindex $patch 2], [$box xMax])}] [expr {max([lindex $patch 3], [$box yMax])}]]
      }
    }
    lappend patches $layer $patch
  }
  set strap_via [dict get $best [$strap_layer getRoutingLevel]]

  set dbu [$block getDbUnitsPerMicron]
  set strap_width [expr {round([lindex $::m5_strap 0] * $dbu)}]
  set strap_spacing [expr {round([lindex $::m5_strap 1] * $dbu)}]
  set strap_pitch [expr {round([lindex $::m5_strap 2] * $dbu)}]

  set added {}
  set new_straps 0
  set new_stacks 0
  set new_bridges 0
  foreach net $supplies {
    dict set eco_wire [$net getName] [odb::dbSWire_create $net ROUTED]
  }

  # SEGMENT ENDS
  # Runs of rows that end at the same x inside the core, split where a row is missing
  set ends [dict create]
  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] x0 y0 x1 y1
    if {$x0 > $core_x0} {
      dict lappend ends [list west $x0 $x1] [list $y0 $y1]
    }
    if {$x1 < $core_x1} {
      dict lappend ends [list east $x1 $x0] [list $y0 $y1]
    }
  }
  set runs {}
  dict for {key spans} $ends {
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] bottom top
    foreach span [lrange $spans 1 end] {
      if {[lindex $span 0] == $top} {
        set top [lindex $span 1]
      } else {
        lappend runs [concat $key $bottom $top]
        lassign $span bottom top
      }
    }
    lappend runs [concat $key $bottom $top]
  }

  # Pair order of the regular grid, west to east
  set firsts {}
  dict for {name list} $straps {
    lappend firsts [list $name [::tcl::mathfunc::min {*}[lmap strap $list {lindex $strap 0}]]]
  }
  set order [lmap pair [lsort -integer -index 1 $firsts] {lindex $pair 0}]

  set pad [lindex [lsort -integer -decreasing [lmap box [[lindex $stack end] getBoxes] {
    expr {[$box getTechLayer] eq $strap_layer ? ([$box yMax] - [$box yMin]) / 2 : 0}
  }]] 0]

  foreach run $runs {
    lassign $run side end far bottom top
    set names [expr {$side eq "west" ? $order : [lreverse $order]}]
    foreach name $names {
      # Rails of this net in the run, and how far in its nearest strap lies
      set run_rails {}
      foreach rail [dict get $rails $name] {
        lassign $rail x0 y0 x1 y1
        set center [expr {($y0 + $y1) / 2}]
        if {$center >= $bottom && $center <= $top && $x0 < max($end, $far) && $x1 > min($end, $far)
            && ($side eq "west" ? abs($x0 - $end) : abs($x1 - $end)) < $strap_pitch} {
          lappend run_rails $rail
        }
      }
      if {$run_rails eq {}} {
        continue
      }
      lassign [lindex $run_rails 0] rail_x0 - rail_x1
      set gap inf
      foreach strap [dict get $straps $name] {
        lassign $strap x0 y0 x1 y1
        if {$y1 < $bottom || $y0 > $top || $x1 <= $rail_x0 || $x0 >= $rail_x1} {
          continue
        }
        set gap [expr {min($gap, $side eq "west" ? max(0, $x0 - $rail_x0) : max(0, $rail_x1 - $x1))}]
      }
      if {$gap <= $strap_pitch / 2} {
        continue
      }

      # Nearest free slot from the rail end inwards
      set centers [lmap rail $run_rails {expr {([lindex $rail 1] + [lindex $rail 3]) / 2}}]
      set y0 [expr {[::tcl::mathfunc::min {*}$centers] - $pad}]
      set y1 [expr {[::tcl::mathfunc::max {*}$centers] + $pad}]
      set step [expr {$side eq "west" ? 2 : -2}]
      set x0 [expr {$side eq "west" ? $rail_x0 : $rail_x1 - $strap_width}]
      while 1 {
        set shape [list $x0 $y0 [expr {$x0 + $strap_width}] $y1]
        set free 1
        dict for {other list} $straps {
          foreach strap $list {
            if {[boxes_touch $shape $strap [expr {$strap_spacing - 1}]]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          break
        }
        incr x0 $step
      }
      set wire [dict get $eco_wire $name]
      odb::dbSBox_create $wire $strap_layer {*}$shape STRIPE
      dict lappend straps $name $shape
      lappend added [list $strap_layer $shape]
      incr new_straps
      set center_x [expr {$x0 + $strap_width / 2}]
      foreach center $centers {
        foreach via $stack {
          odb::dbSBox_create $wire $via $center_x $center STRIPE
          lappend added [list $via [list $center_x $center]]
        }
        foreach {layer patch} $patches {
          lassign $patch px0 py0 px1 py1
          set shape [list [expr {$center_x + $px0}] [expr {$center + $py0}] [expr {$center_x + $px1}] [expr {$center + $py1}]]
          odb::dbSBox_create $wire $layer {*}$shape STRIPE
          lappend added [list $layer $shape]
        }
        incr new_stacks
      }
      foreach bar [dict get $bars $name] {
        lassign $bar bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x0 + $strap_width && $by0 >= $y0 && $by1 <= $y1} {
          set center [expr {($by0 + $by1) / 2}]
          odb::dbSBox_create $wire $strap_via $center_x $center STRIPE
          lappend added [list $strap_via [list $center_x $center]]
        }
      }
    }
  }

  # EDGE RAILS
  # Straps held back from the edge rail by the south pins reach it through a
  # short stub on the upper layer of the rail via.
  set upper_via [lindex $stack end]
  set middle_via [lindex $stack end-1]
  set rail_via [lindex $stack 0]
  set stub_layer [$rail_via getTopLayer]
  set stub_half 0
  set reach 0
  foreach via [list $upper_via $middle_via] {
    foreach box [$via getBoxes] {
      set reach [expr {max($reach, ([$box yMax] - [$box yMin]) / 2)}]
      if {[$box getTechLayer] eq $stub_layer} {
        set stub_half [expr {max($stub_half, ([$box xMax] - [$box xMin]) / 2)}]
      }
    }
  }
  foreach box [$rail_via getBoxes] {
    if {[$box getTechLayer] eq $stub_layer} {
      set stub_half [expr {max($stub_half, ([$box xMax] - [$box xMin]) / 2)}]
      set rail_reach [expr {([$box yMax] - [$box yMin]) / 2}]
    }
  }
  dict for {name list} $rails {
    set centers [lsort -integer -unique [lmap rail $list {expr {([lindex $rail 1] + [lindex $rail 3]) / 2}}]]
    foreach edge [list [lindex $centers 0] [lindex $centers end]] {
      foreach rail $list {
        lassign $rail rx0 ry0 rx1 ry1
        if {($ry0 + $ry1) / 2 != $edge} {
          continue
        }
        foreach strap [dict get $straps $name] {
          lassign $strap x0 y0 x1 y1
          if {$x0 < $rx0 || $x1 > $rx1 || ($y0 <= $ry1 && $y1 >= $ry0)} {
            continue
          }
          if {$y0 > $ry1 && $y0 - $ry1 < $strap_pitch / 2} {
            set joint [expr {$y0 + $reach}]
          } elseif {$y1 < $ry0 && $ry0 - $y1 < $strap_pitch / 2} {
            set joint [expr {$y1 - $reach}]
          } else {
            continue
          }
          set center_x [expr {($x0 + $x1) / 2}]
          set wire [dict get $eco_wire $name]
          set stub [list [expr {$center_x - $stub_half}] [expr {min($edge - $rail_reach, $joint - $reach)}] \
                      [expr {$center_x + $stub_half}] [expr {max($edge + $rail_reach, $joint + $reach)}]]
          odb::dbSBox_create $wire $stub_layer {*}$stub STRIPE
          lappend added [list $stub_layer $stub]
          foreach via [list $upper_via $middle_via] {
            odb::dbSBox_create $wire $via $center_x $joint STRIPE
            lappend added [list $via [list $center_x $joint]]
          }
          odb::dbSBox_create $wire $rail_via $center_x $edge STRIPE
          lappend added [list $rail_via [list $center_x $edge]]
          incr new_bridges
        }
      }
    }
  }

  # CUT WIRES
  # Every new shape by routing layer, grown by three minimum spacings
  set shapes [dict create]
  foreach item $added {
    lassign $item object place
    if {[llength $place] == 4} {
      dict lappend shapes [$object getName] $place
      continue
    }
    lassign $place x y
    foreach box [$object getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  set bin 2000
  set index [dict create]
  foreach name [dict keys $shapes] {
    set bloat [expr {3 * [[$tech findLayer $name] getSpacing]}]
    foreach new [dict get $shapes $name] {
      lassign $new x0 y0 x1 y1
      set grown [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
      for {set i [expr {[lindex $grown 0] / $bin}]} {$i <= [lindex $grown 2] / $bin} {incr i} {
        for {set j [expr {[lindex $grown 1] / $bin}]} {$j <= [lindex $grown 3] / $bin} {incr j} {
          dict lappend index "$name $i $j" $grown
        }
      }
    }
  }
  set cut {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach layer $layers {
        for {set i [expr {[lindex $box 0] / $bin}]} {!$hit && $i <= [lindex $box 2] / $bin} {incr i} {
          for {set j [expr {[lindex $box 1] / $bin}]} {!$hit && $j <= [lindex $box 3] / $bin} {incr j} {
            if {![dict exists $index "$layer $i $j"]} {
              continue
            }
            foreach grown [dict get $index "$layer $i $j"] {
              if {[boxes_touch $box $grown 0]} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend cut [$net getName]
    }
  }

  puts "eco_grid: $new_straps straps with $new_stacks rail stacks, $new_bridges edge rail stubs, [llength $cut] signal nets cut"
  return $cut
}
