# Net at a pin of a named instance, or fails.
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc create_cell {name master_name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

# Places a new cell at a point, to be legalised later.
proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PATCHED CONES
# Adds the cells of the patch's cones, as eco_cones.py lists them, and connects them. A pin that the
# patch moves to a new net leaves its old net, whose driving cone is then swept if nothing else reads
# it. New registers take the clock net of a register that the layout already has. Returns the new
# cells.
proc apply_cones {cells connections clock_register location_cell} {
  set block [ord::get_db_block]
  lassign [cell_center [$block findInst $location_cell]] x y
  set clock_net [pin_net $clock_register CLK]
  set added {}
  foreach cell $cells {
    lassign $cell name master_name
    set inst [create_cell $name $master_name]
    place_near $inst $x $y
    lappend added $inst
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
    }
  }

  set released {}
  foreach connection $connections {
    lassign $connection name pin kind first second
    switch $kind {
      net {
        set net [$block findNet $first]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $first]
        }
      }
      pin {
        set net [pin_net $first $second]
      }
      port {
        set net [[$block findBTerm $first] getNet]
      }
      default {
        error "eco: $name/$pin needs a $kind connection, which the script does not make"
      }
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $net} {
      $iterm disconnect
      lappend released $old
    }
    $iterm connect $net
  }

  foreach net [lsort -unique $released] {
    sweep_dead_cone $net
  }
  return $added
}

# Removes the cells that drive only a net that nothing reads, back through their inputs. Registers,
# macros and named cells stay.
proc sweep_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![regexp {(^|\.)_[0-9]+_$|^(rebuffer|load_slew|split|hold|remap)} [$inst getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    puts "eco: removed [$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep_dead_cone $input
  }
}

# SCRUB WRITE DATA
# Every write data pin of every SRAM goes through an AND gate whose other input is the inverted
# scrub enable, one inverter a macro. Pins tied to a constant are left as they are. Returns the new
# cells. A net may not share its cell's name, since a parasitics reader then takes the net's nodes
# for pins of the cell.
proc gate_write_data {scrub_net and_master inverter_master offset} {
  set block [ord::get_db_block]
  set added {}
  set tied 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match fakeram* [[$macro getMaster] getName]]} {
      continue
    }
    set macro_name [$macro getName]
    set macro_x [lindex [cell_center $macro] 0]
    set inverter [create_cell "eco_scrub_keep_$macro_name" $inverter_master]
    set keep [odb::dbNet_create $block "eco_scrub_keep_${macro_name}_net"]
    [$inverter findITerm A] connect $scrub_net
    [$inverter findITerm Y] connect $keep
    lappend added $inverter
    set pins {}
    foreach iterm [$macro getITerms] {
      if {[string match wd_in* [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
    set sum_y 0
    set pin_x 0
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL" || [constant_net $net]} {
        incr tied
        continue
      }
      set bit [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
      set gate [create_cell "eco_scrub_zero_${macro_name}_$bit" $and_master]
      set gated [odb::dbNet_create $block "eco_scrub_zero_${macro_name}_${bit}_net"]
      set box [$iterm getBBox]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set px [expr {[$box xMin] < $macro_x ? [$box xMin] - $offset : [$box xMax] + $offset}]
      place_near $gate $px $py
      $iterm disconnect
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $keep
      [$gate findITerm Y] connect $gated
      $iterm connect $gated
      lappend added $gate
      set sum_y [expr {$sum_y + $py}]
      set pin_x $px
    }
    place_near $inverter $pin_x [expr {$sum_y / max(1, [llength $pins])}]
  }
  puts "eco: [llength $added] cells on the SRAM write data, $tied pins tied to a constant left as they are"
  return $added
}

# SCRUB WRITE DATA AT THE DRIVERS
# As gate_write_data, with less area: where a write data net feeds only its SRAM pin and is driven by
# a buffer, an AND gate with the inverted scrub enable takes the buffer's place; where it is driven by
# an inverter, a NOR gate with the scrub enable takes the inverter's place. Where the net feeds other
# cells too, the pin gets its own gate: a NOR gate on the inverter's input if an inverter drives the
# net, else an AND gate on the net. The gates start as AND2x2 and NOR2x1, the smallest whose drive
# held the slew limit in a trial, for repair to size, and the replaced cells are removed. Returns the
# new cells.
proc gate_write_data_at_drivers {scrub_net offset} {
  set block [ord::get_db_block]
  set added {}
  set tied 0
  set replaced 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set macro_name [$macro getName]
    set macro_x [lindex [cell_center $macro] 0]
    set inverter [create_cell "eco_scrub_keep_$macro_name" INVx3_ASAP7_75t_R]
    set keep [odb::dbNet_create $block "eco_scrub_keep_${macro_name}_net"]
    [$inverter findITerm A] connect $scrub_net
    [$inverter findITerm Y] connect $keep
    lappend added $inverter
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$macro getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [constant_net $net]} {
        incr tied
        continue
      }
      set bit [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
      set name "eco_scrub_zero_${macro_name}_$bit"
      lassign [write_data_driver $net] driver input sinks
      set kind ""
      if {$driver ne "NULL"} {
        regexp {^(BUF|INV)x} [[$driver getMaster] getName] -> kind
      }
      if {$input eq "NULL"} {
        set kind ""
      }
      if {$kind ne "" && $sinks == 1} {
        # The gate takes the driver's place and net.
        lassign [cell_center $driver] px py
        if {$kind eq "BUF"} {
          set gate [create_cell $name AND2x2_ASAP7_75t_R]
          set other $keep
        } else {
          set gate [create_cell $name NOR2x1_ASAP7_75t_R]
          set other $scrub_net
        }
        odb::dbInst_destroy $driver
        [$gate findITerm A] connect $input
        [$gate findITerm B] connect $other
        [$gate findITerm Y] connect $net
        incr replaced
      } else {
        # The pin gets a gate of its own beside it.
        set box [$iterm getBBox]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set px [expr {[$box xMin] < $macro_x ? [$box xMin] - $offset : [$box xMax] + $offset}]
        set gated [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        if {$kind eq "INV"} {
          set gate [create_cell $name NOR2x1_ASAP7_75t_R]
          [$gate findITerm A] connect $input
          [$gate findITerm B] connect $scrub_net
        } else {
          set gate [create_cell $name AND2x2_ASAP7_75t_R]
          [$gate findITerm A] connect $net
          [$gate findITerm B] connect $keep
        }
        [$gate findITerm Y] connect $gated
        $iterm connect $gated
      }
      place_near $gate $px $py
      lappend added $gate
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr count
    }
    place_near $inverter [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]
  }
  puts "eco: [llength $added] cells on the SRAM write data, $replaced of them in place of the net's\
    buffer or inverter, $tied pins tied to a constant left as they are"
  return $added
}

# The driving cell of a net, its input net (for a cell of one input) and the count of the net's
# sinks, ports among them.
proc write_data_driver {net} {
  set driver NULL
  set input NULL
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver ne "NULL"} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] == 1} {
      set input [lindex $inputs 0]
    }
  }
  return [list $driver $input $sinks]
}

proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

# REPAIR REACH
# Repair may change the new cells, the buffer trees of the given nets and the first cells that those
# trees drive, and nothing else. Returns the instances that it may change.
proc repair_reach {nets added} {
  set reach [dict create]
  foreach inst $added {
    dict set reach [$inst getName] $inst
  }
  set queue $nets
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set reach [$inst getName] $inst
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $reach]
}

proc limit_repair {reach} {
  set keep [dict create]
  foreach inst $reach {
    dict set keep [$inst getName] 1
  }
  set frozen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $keep [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  return $frozen
}

proc release_repair {frozen} {
  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
}

# Legalises only what is new, resized or moved: every other cell is locked meanwhile.
proc legalise_changed {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells that repair added take the prefix too, so that the ECO's cells are found by name.
proc rename_new_cells {snapshot prefix} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] && ![string match $prefix* $name] && ![[$inst getMaster] isSequential]} {
      $inst rename $prefix$name
      incr renamed
    }
  }
  puts "eco: $renamed cells that repair added renamed with $prefix"
}
