proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$net ne "NULL" && $net ne ""} {
    $iterm connect $net
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Replaces every flip-flop by the kit's scan flop of the same edge and drive.
# The scan flops have only QN, so a flop with Q gets an inverter behind it.
proc swap_scan_flops {scan_enable_port inverter} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set inverter_master [$db findMaster $inverter]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASR* $master_name]} {
      error "[$inst getName]: $master_name has an asynchronous set or reset and no scan twin"
    }
    if {![regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge inverted drive suffix]} {
      continue
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_${suffix}] $name]
    connect_pin $scan_flop CLK $clock_net
    connect_pin $scan_flop D $data_net
    connect_pin $scan_flop SE $enable_net
    if {$inverted eq "N"} {
      connect_pin $scan_flop QN $output_net
    } elseif {$output_net ne "NULL"} {
      set inverted_net [new_net ${name}_qn]
      connect_pin $scan_flop QN $inverted_net
      set output_inverter [odb::dbInst_create $block $inverter_master ${name}_q_inv]
      connect_pin $output_inverter A $inverted_net
      connect_pin $output_inverter Y $output_net
    }
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for scan flops"
  return $swapped
}

# Removes the buffers, inverters and tie cells that drive a net nobody reads,
# and the nets behind them that nobody reads then.
proc remove_dead_drivers {net} {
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
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# Synthesis ties the test enable of the clock gates it infers low. Every gate
# must pass the clock in shift, so each one takes the scan enable.
proc connect_clock_gate_tests {scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $enable_net} {
      continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    incr joined
  }
  puts "scan: $joined clock gate test enables joined to $scan_enable_port"
  return $joined
}

# Scan flops clocked by one clock, by the timer.
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders flops along a snake over bands of rows, so each chain link is short,
# from the bottom band up or from the top band down.
proc order_by_location {flops band_height upward} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Parts the flops into two columns of equal count a chain, west to east. Each
# chain runs up its first column and down its second, so both of its ends lie
# at the south edge, where the scan ports are.
proc chains_by_column {flops chains band_height} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]]
  set ordered {}
  foreach {up down} [split_list [lmap item $by_x {lindex $item 1}] [expr {2 * $chains}]] {
    lappend ordered [concat [order_by_location $up $band_height 1] [order_by_location $down $band_height 0]]
  }
  return $ordered
}

# Splits an ordered list into parts of near equal length.
proc split_list {items parts} {
  set lists {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend lists [lrange $items $first $last]
  }
  return $lists
}

# Stitches one chain from a scan input port through the flops to a scan output
# port. A chain never ends on a synchronizer's first stage, since the shift
# would then capture an asynchronous input straight into the output.
proc stitch_scan_chain {scan_in scan_out flops sync_pattern} {
  set block [ord::get_db_block]
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {$index >= 0} {
    set name [[lindex $flops $index] getName]
    if {![string match $sync_pattern $name]} {
      break
    }
    incr index -1
  }
  if {$index < 0} {
    error "scan: $scan_in has only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $flops $index]
    set flops [lreplace $flops $index $index [lindex $flops $last]]
    set flops [lreplace $flops $last $last $moved]
  }

  set input_port [$block findBTerm $scan_in]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [new_net $scan_in]
    $input_port connect $net
  }
  foreach inst $flops {
    connect_pin $inst SI $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net [$inst getName]_scan]
      connect_pin $inst QN $net
    }
  }

  set output_port [$block findBTerm $scan_out]
  set old_net [$output_port getNet]
  if {$old_net ne "NULL"} {
    $output_port disconnect
    remove_dead_drivers $old_net
  }
  $output_port connect $net
  puts "scan: $scan_in to $scan_out through [llength $flops] flops"
}
