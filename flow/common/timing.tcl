# Reads the cell libraries of each kit corner (SS, TT or FF) and the views of
# the macros, whose paths may hold CORNER. Keeps the files of each corner for
# the scenes.
proc read_libraries {corners macro_views} {
  global lib_dir corner_libraries
  foreach corner $corners {
    set files {}
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} date {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
        lappend files $lib_dir/asap7sc7p5t_$group${vt}_${corner}_nldm_$date
      }
    }
    foreach view $macro_views {
      lappend files [string map [list CORNER $corner] $view]
    }
    set corner_libraries($corner) {}
    foreach file $files {
      if {![info exists ::library_read($file)]} {
        read_liberty $file
        set ::library_read($file) 1
      }
      lappend corner_libraries($corner) $file
    }
  }
}

# One scene for each mode and corner, named MODE_CORNER. The scenes exist
# before the constraints are read, because the port budgets look up the clock
# arrival in them once the tree is built. Calling it again reads the
# constraints anew into the same scenes.
proc read_modes {modes} {
  global corner_libraries
  foreach {mode sdc} $modes {
    if {![info exists ::modes_defined($mode)]} {
      set_mode $mode
      foreach corner [lsort [array names corner_libraries]] {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
      }
      set ::modes_defined($mode) 1
    }
  }
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
}

# Repair leaves a net under case analysis as it is, and the scan ports and the
# scan guards' outputs are constant in both modes. Their cases are lifted while
# ports are buffered and limits repaired, so that the shift enables get buffer
# trees, and read_modes puts them back.
proc lift_constant_cases {modes ports pins} {
  foreach {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports $ports]
    unset_case_analysis [get_pins $pins]
  }
}

# Limits repaired on the routed wires with the cases lifted, so that the buffer
# trees of the constant nets meet the slew limit.
proc repair_constant_nets {modes ports pins} {
  lift_constant_cases $modes $ports $pins
  repair_design -slew_margin 10
  read_modes $modes
}

# Extracts the routed wires and hands them to the timer by a SPEF file. The
# kit has one set of extraction rules, so one file serves every corner.
proc extract_to_timer {rules spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Setup at the slow corner and hold at the fast one, in each mode.
proc report_scenes {modes tag} {
  global report_dir
  foreach {mode sdc} $modes {
    report_checks -path_delay max -scenes ${mode}_SS -group_path_count 20 -digits 1 > $report_dir/${tag}_${mode}_setup.rpt
    report_checks -path_delay min -scenes ${mode}_FF -group_path_count 20 -digits 1 > $report_dir/${tag}_${mode}_hold.rpt
    foreach {side scene} [list max ${mode}_SS min ${mode}_FF] {
      puts "timing: $tag $scene $side"
      report_checks -path_delay $side -scenes $scene -format slack_only -digits 1
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Rising-edge clock arrival at a pin, early and late, in one scene.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Clock arrival at the registers of a clock, and at each macro's clock pin, in
# one scene. A hardened block's own tree comes on top of its pin's arrival.
proc report_clock_arrivals {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set arrival [clock_arrival $pin $clock $scene]
    if {$arrival eq ""} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      puts [format "clock: %s %s %s at %.1f to %.1f ps" $scene $clock [get_full_name $pin] {*}$arrival]
    } else {
      lappend arrivals [lindex $arrival 1]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock: %s %s %d registers at %.1f to %.1f ps, mean %.1f" $scene $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# Slew at every pin of the clock network, the worst over the scenes loaded,
# against a limit in ps: at the clock pins of registers and macros, and
# anywhere in the tree. Lists the pins over it in the report.
proc report_clock_slews {limit report} {
  foreach pin [all_registers -clock_pins] {
    set sinks_of([get_full_name $pin]) 1
  }
  array set worst {sink 0.0 tree 0.0}
  array set worst_pin {sink "" tree ""}
  array set over {sink 0 tree 0}
  set stream [open $report w]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set kind [expr {[info exists sinks_of($name)] ? "sink" : "tree"}]
    set slew [get_property $pin slew_max]
    if {$slew > $worst($kind)} {
      set worst($kind) $slew
      set worst_pin($kind) $name
    }
    if {$slew > $limit} {
      puts $stream [format "%8.1f  %s  %s" $slew $kind $name]
      incr over($kind)
    }
  }
  close $stream
  puts [format "clock slew: worst %.1f ps at the registers (%s), %d of them over %g ps" \
    $worst(sink) $worst_pin(sink) $over(sink) $limit]
  puts [format "clock slew: worst %.1f ps in the tree (%s), %d pins over %g ps" \
    $worst(tree) $worst_pin(tree) $over(tree) $limit]
}
