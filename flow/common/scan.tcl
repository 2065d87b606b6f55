proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$net ne "NULL" && $net ne ""} {
    $iterm connect $net
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName] has no clock"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      error "scan: clock net [$net getName] is driven by $master [$driver getName]"
    }
  }
}

# Output net of one of a scan guard's kept cells, made if nothing reads it yet.
proc guard_net {guard cell} {
  set inst [[ord::get_db_block] findInst $guard.$cell]
  if {$inst eq "NULL"} {
    error "scan: no cell $guard.$cell"
  }
  set pin [$inst findITerm Y]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [new_net $guard.${cell}_y]
    $pin connect $net
  }
  return $net
}

# Shift enable of a register or clock gate: its domain's guard by its clock
# port. The guard's own count flops take the count shift enable, which stays
# low during the flush, and so do the registers named by the level's
# scan_count_enable_patterns: those that form a guard's chip reset. Flushed,
# they would assert that reset for two cycles after a short pulse on scan_mode
# and cut the exit reset short.
proc shift_enable_of {inst guards} {
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $guards $clock]} {
    error "scan: [$inst getName] is clocked from $clock, which has no scan guard"
  }
  set guard [dict get $guards $clock]
  set name [$inst getName]
  if {[string first $guard. $name] == 0} {
    return [guard_net $guard u_count_shift_enable]
  }
  if {[info exists ::scan_count_enable_patterns]} {
    foreach pattern $::scan_count_enable_patterns {
      if {[string match $pattern $name]} {
        return [guard_net $guard u_count_shift_enable]
      }
    }
  }
  return [guard_net $guard u_shift_enable]
}

# Replaces every flip-flop by the kit's scan flop of the same edge and drive,
# but for the guards' own state, which has to stay off the chains. The scan
# flops have only QN, so a flop with Q gets an inverter behind it.
proc swap_scan_flops {guards plain_pattern plain_count inverter} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inverter_master [$db findMaster $inverter]
  set swapped 0
  set plain 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASR* $master_name]} {
      error "[$inst getName]: $master_name has an asynchronous set or reset and no scan twin"
    }
    if {![regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge inverted drive suffix]} {
      continue
    }
    set name [$inst getName]
    if {[string match $plain_pattern $name]} {
      incr plain
      continue
    }
    set enable_net [shift_enable_of $inst $guards]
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
  puts "scan: $swapped flip-flops swapped for scan flops, $plain guard flops left off the chains"
  if {$plain != $plain_count} {
    error "scan: $plain flops match $plain_pattern, expected $plain_count"
  }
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

# Synthesis ties the test enable of the clock gates it infers low, and may
# buffer the shift enable of those in the RTL. Every gate must pass the clock
# while its domain shifts, so each one takes its guard's shift enable.
proc connect_clock_gate_tests {guards} {
  set block [ord::get_db_block]
  set joined 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set enable_net [shift_enable_of $inst $guards]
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
  puts "scan: $joined of $gates clock gate test enables joined to their guard's shift enable"
  return $joined
}

# Scan flops clocked by one clock, by the timer.
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![string match spare* [$inst getName]]} {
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

# Once the tree is built, the flops of one leaf net stay together on a chain,
# since their clocks arrive within a few ps of each other and the links between
# them need no hold buffers in shift. Leaves are parted into columns of equal
# flop count west to east, and each chain runs up one column and down the next.
proc chains_by_leaf {flops chains band_height} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend keyed [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set keyed [lsort -integer -index 0 $keyed]

  set parts [expr {2 * $chains}]
  set columns {}
  set column {}
  set total [llength $flops]
  set done 0
  foreach leaf $keyed {
    set size [llength [lindex $leaf 2]]
    set boundary [expr {([llength $columns] + 1) * $total / double($parts)}]
    if {[llength $column] > 0 && [llength $columns] < $parts - 1 && $done + $size / 2.0 > $boundary} {
      lappend columns $column
      set column {}
    }
    lappend column $leaf
    incr done $size
  }
  lappend columns $column

  set ordered {}
  foreach {up down} $columns {
    set chain {}
    foreach leaf [lsort -integer -index 1 $up] {
      lappend chain {*}[order_by_location [lindex $leaf 2] $band_height 1]
    }
    foreach leaf [lsort -integer -decreasing -index 1 $down] {
      lappend chain {*}[order_by_location [lindex $leaf 2] $band_height 0]
    }
    lappend ordered $chain
  }
  return $ordered
}

# Takes every scan flop off its chain, with the buffers that fed only scan
# inputs, and stitches the chains again by leaf.
proc restitch_scan_chains_by_leaf {chains guards limit sync_pattern band_height} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      $pin disconnect
      remove_dead_drivers $net
    }
  }
  return [stitch_scan_chains $chains $guards $limit $sync_pattern $band_height chains_by_leaf]
}

# Scan flops that drive an output port, straight or through buffers and
# inverters, each with its port and whether the port shows the flop's state
# or its complement. Every output but scan_out comes from a flop.
proc output_flops {} {
  set flops [dict create]
  foreach bterm [lsort -command compare_bterms [[ord::get_db_block] getBTerms]] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set inverters 0
    while 1 {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "scan: output [$bterm getName] has no driver"
      }
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        if {![dict exists $flops [$driver getName]]} {
          dict set flops [$driver getName] [list [$bterm getName] [expr {$inverters % 2 == 1}]]
        }
        break
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        error "scan: output [$bterm getName] is driven by $master [$driver getName], not by a flop"
      }
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inverters
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $flops
}

proc compare_bterms {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Orders the flops at the head of a chain so that their ports show 0 while
# the chain flushes. The guard feeds the chain zeros and every scan flop's
# only output is QN, so the flop in place k holds k mod 2. A port behind an
# odd number of inverters shows the state and takes an even place, the others
# an odd one. Where one kind runs out the rest follow in any place, and the
# single-bit ports, the controls, come first in each kind.
proc order_heads {flops heads} {
  set kinds {{} {}}
  foreach inst $flops {
    lassign [dict get $heads [$inst getName]] port shows_state
    set kind [expr {$shows_state ? 0 : 1}]
    set control [expr {[string first {[} $port] < 0 ? 0 : 1}]
    lset kinds $kind [concat [lindex $kinds $kind] [list [list $control $port $inst]]]
  }
  set queues {}
  foreach kind $kinds {
    lappend queues [lmap item [lsort -index 0 -integer $kind] {lindex $item 2}]
  }
  set ordered {}
  while {[llength [lindex $queues 0]] > 0 || [llength [lindex $queues 1]] > 0} {
    set want [expr {[llength $ordered] % 2}]
    if {[llength [lindex $queues $want]] == 0} {
      set want [expr {1 - $want}]
    }
    lappend ordered [lindex $queues $want 0]
    lset queues $want [lrange [lindex $queues $want] 1 end]
  }
  return $ordered
}

# Stitches the chains of each clock domain by location, from the chain inputs
# of the domain's guard to its scan_out gates, and fails on a chain longer than
# the flush before the scrub or on a scan flop left off the chains.
proc stitch_scan_chains {chains guards limit sync_pattern band_height {order chains_by_column}} {
  set chains_of_clock [dict create]
  foreach {index clock} $chains {
    dict lappend chains_of_clock $clock $index
  }
  set heads [output_flops]
  set stitched [dict create]
  dict for {clock indices} $chains_of_clock {
    set guard [dict get $guards $clock]
    set flops [scan_flops_of_clock $clock]
    foreach inst $flops {
      if {[dict exists $stitched [$inst getName]]} {
        error "scan: [$inst getName] is clocked by $clock and by [dict get $stitched [$inst getName]]"
      }
      dict set stitched [$inst getName] $clock
    }
    set chain 0
    foreach index $indices part [$order $flops [llength $indices] $band_height] {
      if {[llength $part] > $limit} {
        error "scan: chain $index has [llength $part] flops, more than the $limit of the flush before the scrub"
      }
      stitch_scan_chain $index $guard $chain $part $heads $sync_pattern
      incr chain
    }
  }
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != [dict size $stitched]} {
    error "scan: [dict size $stitched] of $scan_flops scan flops are on a chain"
  }
  return $scan_flops
}

# Cell behind an output port, through the buffers and inverters that repair added.
proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Stitches one chain of a guard, in the given order but with the flops that
# drive output ports first. Those then show during the flush only forced zeros
# and values of the outputs ahead of them. A chain never ends on a
# synchronizer's first stage, since the shift would then capture an
# asynchronous input straight into the output.
proc stitch_scan_chain {index guard chain flops heads sync_pattern} {
  set block [ord::get_db_block]
  set first {}
  set rest {}
  foreach inst $flops {
    if {[dict exists $heads [$inst getName]]} {
      lappend first $inst
    } else {
      lappend rest $inst
    }
  }
  set flops [concat [order_heads $first $heads] $rest]

  set last [expr {[llength $flops] - 1}]
  set position $last
  while {$position >= [llength $first]} {
    if {![string match $sync_pattern [[lindex $flops $position] getName]]} {
      break
    }
    incr position -1
  }
  if {$position < [llength $first]} {
    error "scan: chain $index has only output flops and synchronizer first stages"
  }
  if {$position != $last} {
    set moved [lindex $flops $position]
    set flops [lreplace $flops $position $position [lindex $flops $last]]
    set flops [lreplace $flops $last $last $moved]
  }

  set net [guard_net $guard "g_chain\[$chain\].u_chain_in"]
  foreach inst $flops {
    connect_pin $inst SI $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net [$inst getName]_scan]
      connect_pin $inst QN $net
    }
  }

  set gate [$block findInst "$guard.g_chain\[$chain\].u_scan_out"]
  if {$gate eq "NULL"} {
    error "scan: no scan_out gate for chain $chain of $guard"
  }
  if {[port_driver "scan_out\[$index\]"] ne $gate} {
    error "scan: $guard chain $chain gate does not drive scan_out\[$index\]"
  }
  set end_pin [$gate findITerm B]
  set old_net [$end_pin getNet]
  $end_pin disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  $end_pin connect $net
  puts "scan: scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops, [llength $first] of them at outputs"
}
