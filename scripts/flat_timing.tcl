set level $::env(FLAT_LEVEL)
set report_dir $::env(FLAT_REPORTS)
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $report_dir
set_thread_count $::env(CHECK_THREADS)
set failures 0

proc verdict {text passed} {
  global failures
  if {$passed} {
    puts "flat_timing $text PASS"
  } else {
    puts "flat_timing $text FAIL"
    incr failures
  }
}

proc give_up {text} {
  puts "flat_timing $text FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    give_up "cannot read input '$path'"
  }
}

# INPUTS
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set modes [list func $::env(FLAT_FUNC_SDC) shift $::env(FLAT_SHIFT_SDC)]
set lane_sdc_variables {FLAT_LANE_FUNC_SDC FLAT_LANE_SHIFT_SDC}
# The entry mode is timed where its constraints are given.
if {[info exists ::env(FLAT_ENTRY_SDC)]} {
  lappend modes entry $::env(FLAT_ENTRY_SDC)
  lappend lane_sdc_variables FLAT_LANE_ENTRY_SDC
}
foreach {mode path} $modes {
  need_file $path
}
foreach path [list $lane_netlist $lane_spef] {
  need_file $path
}
if {$level eq "caraway_ice"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  need_file $top_netlist
  need_file $top_spef
} elseif {$level ne "ice_lane"} {
  give_up "no level named $level"
}

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256}
if {$level eq "caraway_ice"} {
  lappend sram_masters fakeram_256x128 fakeram7_256x32
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# The lane's own abstract and timing views are left out, so the lane links to its netlist.
foreach corner {SS FF} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} date {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
      lappend libraries($corner) $lib_dir/asap7sc7p5t_$group${vt}_${corner}_nldm_$date
    }
  }
  foreach master $sram_masters {
    lappend libraries($corner) $lib_dir/$master.lib
  }
  foreach file $libraries($corner) {
    if {![info exists library_read($file)]} {
      read_liberty $file
      set library_read($file) 1
    }
  }
}

# DESIGN
if {[catch {
  read_verilog $lane_netlist
  if {$level eq "caraway_ice"} {
    read_verilog $top_netlist
    link_design -hier caraway_ice
  } else {
    link_design ice_lane
  }
} message]} {
  give_up "design does not link: $message"
}

foreach {mode sdc} $modes {
  set_mode $mode
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
}

# The port budgets read the clock arrival, and a load set after the parasitics is timed wrongly
# until they are read again, so the files are read before and after the constraints.
proc read_parasitics {} {
  global level lane_spef top_spef lane_instances
  if {$level eq "caraway_ice"} {
    read_spef $top_spef
    foreach instance $lane_instances {
      read_spef -path $instance $lane_spef
    }
  } else {
    read_spef $lane_spef
  }
}

if {[catch {read_parasitics} message]} {
  give_up "parasitics not read: $message"
}
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  if {[catch {read_sdc -mode $mode $sdc} message]} {
    give_up "constraints $sdc not read: $message"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# LANE GUARDS
# The top's constraints reach the lanes' scan ports, but not the outputs of each lane's scan guard, which
# the lane's own constraints hold by case analysis on its pins. Those cases are applied to every lane.
proc lane_guard_cases {sdc} {
  set cases {}
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_case_analysis ([01]) \[get_pins \{?([^\]\}]*)\}?\]$} $line -> value patterns]} {
      lappend cases $value $patterns
    }
  }
  close $stream
  return $cases
}

# Multicycle paths through a lane's own pins, as {-setup 2 patterns ...}.
proc lane_guard_multicycles {sdc} {
  set multicycles {}
  set stream [open $sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_multicycle_path (-setup|-hold) ([0-9]+) -through \[get_pins \{?([^\]\}]*)\}?\]$} $line -> side cycles patterns]} {
      lappend multicycles $side $cycles $patterns
    }
  }
  close $stream
  return $multicycles
}

if {$level eq "caraway_ice"} {
  foreach {mode sdc} $modes variable $lane_sdc_variables {
    need_file $::env($variable)
    set cases [lane_guard_cases $::env($variable)]
    if {[llength $cases] == 0} {
      give_up "no case analysis on pins in $::env($variable)"
    }
    set_mode $mode
    set held 0
    foreach {value patterns} $cases {
      foreach instance $lane_instances {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
        if {[llength $pins] == 0} {
          give_up "no pins of $instance match $patterns"
        }
        set_case_analysis $value $pins
        incr held [llength $pins]
      }
    }
    puts "flat_timing: $held lane guard pins held in $mode"
    foreach {side cycles patterns} [lane_guard_multicycles $::env($variable)] {
      foreach instance $lane_instances {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
        if {[llength $pins] == 0} {
          give_up "no pins of $instance match $patterns"
        }
        set_multicycle_path $side $cycles -through $pins
      }
      puts "flat_timing: lane multicycle $side $cycles through $patterns in $mode"
    }
  }
}
read_parasitics

# PARASITIC COVERAGE
# A driver with no parasitics counts only when its net has a load, since unused outputs
# (full-adder carries, SRAM read bits) have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [llength [get_pins -quiet $name]] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr missing
  }
}
verdict "unannotated loaded nets $missing == 0" [expr {$missing == 0}]

# SLACK
# The release holds margins beyond zero in every mode: setup at SS and hold at FF.
set setup_margin $::env(FLAT_SETUP_MARGIN_PS)
set hold_margin $::env(FLAT_HOLD_MARGIN_PS)
foreach {mode sdc} $modes {
  report_checks -path_delay max -scenes ${mode}_SS -group_path_count 20 -digits 1 > $report_dir/${mode}_setup.rpt
  report_checks -path_delay min -scenes ${mode}_FF -group_path_count 20 -digits 1 > $report_dir/${mode}_hold.rpt
  foreach {side scene word margin} [list max ${mode}_SS setup $setup_margin min ${mode}_FF hold $hold_margin] {
    set slack [worst_slack -$side -scene $scene]
    verdict [format "%s %s %s %.1f ps >= %g" $level $scene $word $slack $margin] [expr {$slack >= $margin}]
  }
}

# Worst functional setup path of each group, cell by cell with the clock network, for the run records
report_checks -path_delay max -scenes func_SS -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $report_dir/func_setup_full.rpt

# Paths that cross a lane pin, apart from the lane's own slack.
if {$level eq "caraway_ice"} {
  foreach {mode sdc} $modes {
    set boundary [get_pins -quiet [lmap instance $lane_instances {string cat $instance /*}]]
    report_checks -path_delay max -scenes ${mode}_SS -through $boundary -group_path_count 20 -digits 1 \
      > $report_dir/${mode}_boundary_setup.rpt
    report_checks -path_delay min -scenes ${mode}_FF -through $boundary -group_path_count 20 -digits 1 \
      > $report_dir/${mode}_boundary_hold.rpt
  }
}

# CLOCK INSERTION
# Late rising arrival at SS and early at FF, in the functional mode, at flops alone.
proc arrival_summary {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < 1e9} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $values end]]
}

set_mode func
foreach {scene property} {func_SS arrival_max_rise func_FF arrival_min_rise} {
  set_scene $scene
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_pins $pin
    }
  }
  if {$level eq "ice_lane"} {
    lassign [arrival_summary $register_pins $property] count low mean high
    puts [format "insertion %s: lane alone, %d registers %.1f to %.1f ps, mean %.1f" $scene $count $low $high $mean]
    continue
  }
  set top_pins {}
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match u_lane?/* $name]} {
      lappend top_pins $pin
    }
  }
  lassign [arrival_summary $top_pins $property] count low top_mean high
  puts [format "insertion %s: top, %d registers %.1f to %.1f ps, mean %.1f" $scene $count $low $high $top_mean]
  foreach instance $lane_instances {
    set clock_loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"]
    lassign [arrival_summary $clock_loads $property] pin_count pin_low pin_mean pin_high
    set lane_pins {}
    foreach pin $register_pins {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend lane_pins $pin
      }
    }
    lassign [arrival_summary $lane_pins $property] count low mean high
    if {$count eq "" || $pin_count eq ""} {
      verdict "$instance clock arrivals not found" 0
      continue
    }
    puts [format "insertion %s: %s clock pin %.1f ps, %d registers %.1f to %.1f ps, mean %.1f, %+.1f ps from the top's mean" \
      $scene $instance $pin_low $count $low $high $mean [expr {$mean - $top_mean}]]
  }
}
if {$level eq "ice_lane"} {
  puts "insertion: the lane is timed alone, so the skew across its boundary is not measured"
}

if {$failures > 0} {
  puts "flat_timing $level $failures checks FAIL"
  exit 1
}
puts "flat_timing $level every check PASS"
