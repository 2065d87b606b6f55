# Takes the clock pins of these macros off their nets before the tree is
# built. Returns {instance pin net} for each.
proc detach_clock_pins {masters pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    lappend detached [list $inst $pin $net]
  }
  return $detached
}

# Net that a clock net comes from through buffers and inverters of the tree.
proc clock_root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Whether a net reaches a hardened block, whose leaves run early by its own tree.
proc drives_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Gives each detached clock pin a buffer of its own, driven from the same net as
# the nearest leaf of the register tree that grew from the pin's own net, so
# the macro is clocked with the registers around it. A leaf buffer loaded with
# a macro's clock pin as well slowed its registers' edges past the limit. The
# buffer stands halfway between that leaf and the macro, since a wire of 50 um
# on either side alone took the edges at the leaf or at the macro to 100 ps.
proc hang_on_nearest_leaf {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set index 0
  foreach item $detached {
    lassign $item inst pin net
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      set output [[$leaf findITerm Y] getNet]
      if {[clock_root_net $output] ne $net || [drives_block $output]} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of [$net getName] for [$inst getName]"
    }
    set twin [odb::dbInst_create $block $master clkbuf_macro_$index]
    set twin_net [odb::dbNet_create $block clknet_macro_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$best findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    [$inst findITerm $pin] connect $twin_net
    lassign [$best getLocation] best_x best_y
    $twin setLocation [expr {($best_x + $x) / 2}] [expr {($best_y + $y) / 2}]
    $twin setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s, beside %s (%.1f um away)" [$inst getName] $pin [$twin getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
}
