set level $::env(LEVEL)
set layout $::env(LAYOUT)
source flow/$level/setup.tcl
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set group_start 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  global failures group_start
  if {$failures == $group_start} {
    puts "ok: $message"
  }
  set group_start $failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_box {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A scan guard's chain input or scan_out gate, where the chain enters it on B.
# Names read from a DEF keep the backslashes before their brackets.
proc chain_gate {iterm} {
  set name [[$iterm getInst] getName]
  if {[[$iterm getMTerm] getName] ne "B" || ![regexp {\.g_chain\\?\[\d+\\?\]\.(u_chain_in|u_scan_out)$} $name -> gate]} {
    return ""
  }
  return $gate
}

# The next scan flop, or the scan output, behind a net and any buffers or
# scan guard gates on it. The guard gates passed are added to gates_passed.
proc next_link {net scan_out} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set gate [chain_gate $iterm]
        if {$gate ne ""} {
          lappend ::gates_passed $gate
        }
        if {[$iterm isInputSignal] && ([is_buffer $inst] || $gate ne "")} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# REQUIREMENTS
array set required {
  ice_lane,top_layer M6
  ice_lane,chains {0 clk 1 clk 2 clk 3 clk}
  ice_lane,sides {* south}
  caraway_ice,top_layer M7
  caraway_ice,chains {16 clk 17 clk 18 clk 19 ring_clk}
  caraway_ice,sides {s_axis_* west m_axis_* east * south}
}

set insts [$block getInsts]
set macros {}
set lanes {}
foreach inst $insts {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# PLACEMENT
set unplaced 0
foreach inst $insts {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# UTILISATION
# Standard cells with taps and buffers, fill and decap left out, over the core less the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst $insts {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box x0 y0 x1 y1
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
set utilisation_text [format "utilisation %.1f%% (%.0f um2 of cells over %.0f um2)" $utilisation $cell_area $free_area]
if {[info exists utilisation_target]} {
  if {$utilisation > $utilisation_target + 1.0} {
    fail "$utilisation_text, above the target of $utilisation_target%"
  } elseif {$utilisation < $utilisation_target - 6.0} {
    fail "$utilisation_text, far below the target of $utilisation_target%: the outline is too large"
  } else {
    pass $utilisation_text
  }
} else {
  pass $utilisation_text
}

# KEEP-OUTS
set group_start $failures
foreach macro $macros {
  if {![string match fakeram* [[$macro getMaster] getName]]} {
    continue
  }
  lassign [box_of $macro] mx0 my0 mx1 my1
  set margin [expr {$sram_halo - 0.01}]
  set keep_out [list [expr {$mx0 - $margin}] [expr {$my0 - $margin}] [expr {$mx1 + $margin}] [expr {$my1 + $margin}]]
  set intruders 0
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[boxes_overlap [box_of $inst] $keep_out]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "[$macro getName]: $intruders cells inside its $sram_halo um halo"
  }
}
pass "halos checked on [llength $macros] macros"

# MACROS
set group_start $failures
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  lassign [box_of $macro] mx0 my0 mx1 my1
  foreach term [$macro getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "$name: supply pin [[$term getMTerm] getName] is not connected"
    }
  }
  if {$level eq "caraway_ice" && $master eq "ice_lane"} {
    lappend lanes [list $name $orient $mx0 $my0 $mx1 $my1]
  }
  if {[string match fakeram* $master]} {
    if {$orient ni {R0 MY}} {
      fail "$name: $master turned $orient; SRAMs stand upright (R0 or MY)"
      continue
    }
    # The pin edge must face logic: a channel in front of it, clear of other
    # macros and inside the die.
    if {$orient eq "R0"} {
      set front [list [expr {$mx0 - $sram_pin_channel}] $my0 $mx0 $my1]
    } else {
      set front [list $mx1 $my0 [expr {$mx1 + $sram_pin_channel}] $my1]
    }
    if {[lindex $front 0] < [lindex $die_box 0] - 0.001 || [lindex $front 2] > [lindex $die_box 2] + 0.001} {
      fail "$name: its pin edge has less than $sram_pin_channel um to the die edge"
    }
    foreach other $macros {
      if {$other ne $macro && [boxes_overlap $front [box_of $other]]} {
        fail "$name: its pin edge faces [$other getName] within $sram_pin_channel um"
      }
    }
    set mouth 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[boxes_overlap $front [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]} {
        set mouth 1
      }
    }
    if {!$mouth} {
      fail "$name: no placement blockage at its pin mouth"
    }
  }
}

# LANES
# Lanes 0 and 1 stand above the spine, 2 and 3 below it mirrored, so every
# port edge faces the spine; the lanes of a row are at most 10 um apart.
if {$level eq "caraway_ice"} {
  set lanes [lsort -index 0 $lanes]
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes placed, not four"
  } else {
    lassign $lanes lane0 lane1 lane2 lane3
    foreach lane [list $lane0 $lane1] {
      if {[lindex $lane 1] ne "R0"} {
        fail "[lindex $lane 0] turned [lindex $lane 1] above the spine, not R0"
      }
    }
    foreach lane [list $lane2 $lane3] {
      if {[lindex $lane 1] ne "MX"} {
        fail "[lindex $lane 0] turned [lindex $lane 1] below the spine, not MX"
      }
    }
    set spine_bottom [expr {max([lindex $lane2 5], [lindex $lane3 5])}]
    set spine_top [expr {min([lindex $lane0 3], [lindex $lane1 3])}]
    if {$spine_top <= $spine_bottom} {
      fail "lanes 0 and 1 are not above lanes 2 and 3"
    }
    foreach {west east} [list $lane0 $lane1 $lane2 $lane3] {
      set channel [expr {[lindex $east 2] - [lindex $west 4]}]
      if {$channel > 10.0 + 0.001} {
        fail "[format %.2f $channel] um between [lindex $west 0] and [lindex $east 0], over 10 um"
      }
    }
    set channel_west [lindex $lane2 4]
    set channel_east [lindex $lane3 2]
  }
}
pass "orientation and pin edges checked"

# PINS
set group_start $failures
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set box [pin_box $port]
  if {$box eq {}} {
    fail "port $port has no pin"
    continue
  }
  incr placed_pins
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $pin_layers} {
    fail "port $port on $layer, not on $pin_layers"
  }
  lassign $box px0 py0 px1 py1
  lassign $die_box dx0 dy0 dx1 dy1
  set side [expr {$py0 <= $dy0 + 0.001 ? "south" : $py1 >= $dy1 - 0.001 ? "north" : $px0 <= $dx0 + 0.001 ? "west" : $px1 >= $dx1 - 0.001 ? "east" : "inside"}]
  set expected ""
  foreach {pattern edge} $required($level,sides) {
    if {[string match $pattern $port]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    fail "port $port on the $side edge, not the $expected"
  }
  set pin_side($port) $side
  set pin_x($port) [expr {($px0 + $px1) / 2}]
  set pin_y($port) [expr {($py0 + $py1) / 2}]
}

if {$level eq "ice_lane"} {
  set request_east [tcl::mathfunc::max {*}[lmap port [array names pin_x req_*] {set pin_x($port)}]]
  set response_west [tcl::mathfunc::min {*}[lmap port [array names pin_x rsp_*] {set pin_x($port)}]]
  if {$request_east >= $response_west} {
    fail "request pins reach x $request_east, past the response pins at $response_west"
  }
  set middle [expr {[lindex $die_box 2] / 2}]
  if {abs($pin_x(clk) - $middle) > 0.1 * [lindex $die_box 2]} {
    fail "clk at x $pin_x(clk), not near the middle ($middle)"
  }
  foreach port {clk_en rst_n} {
    if {abs($pin_x($port) - $pin_x(clk)) > 2.0} {
      fail "$port at x $pin_x($port), not beside clk"
    }
  }
} else {
  foreach port [array names pin_x] {
    if {[regexp {^[sm]_axis_} $port] && ($pin_y($port) < $spine_bottom || $pin_y($port) > $spine_top)} {
      fail "$port at y $pin_y($port), outside the spine"
    }
  }
  foreach port {clk rst_n ring_clk ring_rst_n} {
    if {[info exists pin_x($port)] && ($pin_x($port) < $channel_west || $pin_x($port) > $channel_east)} {
      fail "$port at x $pin_x($port), not at the channel between lanes 2 and 3"
    }
  }
}
pass "$placed_pins signal pins checked"

# SCAN CHAINS
set group_start $failures
set on_chain {}
foreach {index clock} $required($level,chains) {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $index: no $scan_in"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set ended 0
  while 1 {
    set ::gates_passed {}
    set next [next_link $net $scan_out]
    if {[llength $flops] == 0} {
      set head_gates $::gates_passed
    }
    if {$next eq "end"} {
      set ended 1
      break
    }
    if {$next eq "" || [lsearch -exact $flops $next] >= 0} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    fail "chain $index: does not reach $scan_out after [llength $flops] flops"
    continue
  }
  if {[llength $flops] == 0} {
    fail "chain $index: holds no flop"
    continue
  }
  # The scan guard must gate both ends of every chain.
  if {"u_chain_in" ni $head_gates} {
    fail "chain $index: $scan_in reaches the first flop without a scan guard's chain input gate"
  }
  if {"u_scan_out" ni $::gates_passed} {
    fail "chain $index: the last flop reaches $scan_out without a scan guard's scan_out gate"
  }
  set domains {}
  foreach flop $flops {
    set source [clock_source [$flop findITerm CLK]]
    if {$source ni $domains} {
      lappend domains $source
    }
  }
  if {[llength $domains] != 1} {
    fail "chain $index: crosses clock domains ($domains)"
  } elseif {$domains ne $clock} {
    fail "chain $index: on $domains, planned on $clock"
  }
  set last [[lindex $flops end] getName]
  if {[string match $sync_first_stage_pattern $last]} {
    fail "chain $index: ends on the synchronizer first stage $last"
  }
  lappend on_chain {*}$flops
  pass "chain $index: [llength $flops] flops on $domains"
}
set loose 0
foreach inst $insts {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose scan flops with an open scan input"
}

# ROUTING LAYERS
set group_start $failures
set top_level [[$tech findLayer $required($level,top_layer)] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level} {
  fail "the flow routes signals up to $max_routing_layer, above $required($level,top_layer)"
}
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], above $required($level,top_layer)"
}
if {[file extension $layout] eq ".def"} {
  set names [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
    $layer getName
  }]
  set stream [open $layout]
  set section ""
  set high_wires 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)} $line -> section]} {
      continue
    }
    if {$section eq "NETS"} {
      foreach name $names {
        if {[regexp "\\m$name\\M" $line]} {
          incr high_wires
        }
      }
    }
  }
  close $stream
  if {$high_wires > 0} {
    fail "$high_wires signal wire segments above $required($level,top_layer)"
  }
}
pass "routing layers up to $max_routing_layer"

if {$failures > 0} {
  puts "check_floorplan: $level failed $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
