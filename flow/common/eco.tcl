# Place and master of every instance, to find what an edit changed.
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $snapshot
}

# Removes the wires of every net on a cell that is new, moved or resized since
# the snapshot, so the router draws them again. Returns the count of nets.
proc release_changed_wires {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
