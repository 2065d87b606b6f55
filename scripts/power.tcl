set level $::env(POWER_LEVEL)
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set_thread_count $::env(CHECK_THREADS)

proc give_up {text} {
  puts "power_figures error $text"
  exit 1
}

set inputs [list $::env(POWER_LANE_NETLIST) $::env(POWER_LANE_SPEF) $::env(POWER_SDC) $::env(POWER_VCD)]
if {$level eq "caraway_ice"} {
  lappend inputs $::env(POWER_TOP_NETLIST) $::env(POWER_TOP_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    give_up "cannot read '$path'"
  }
}

# KIT AT THE TYPICAL CORNER
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The first library sets the time unit, so the SRAM views in nanoseconds come last.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} date {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group${vt}_TT_nldm_$date
  }
}
foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
  read_liberty $lib_dir/$master.lib
}

# DESIGN
if {[catch {
  read_verilog $::env(POWER_LANE_NETLIST)
  if {$level eq "caraway_ice"} {
    read_verilog $::env(POWER_TOP_NETLIST)
    link_design -hier caraway_ice
  } else {
    link_design ice_lane
  }
} message]} {
  give_up "design does not link: $message"
}

proc read_parasitics {} {
  global level lane_instances
  if {$level eq "caraway_ice"} {
    read_spef $::env(POWER_TOP_SPEF)
    foreach instance $lane_instances {
      read_spef -path $instance $::env(POWER_LANE_SPEF)
    }
  } else {
    read_spef $::env(POWER_LANE_SPEF)
  }
}

read_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  give_up "constraints not read: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# ACTIVITY
# The dump holds nets, so each pin takes the activity of its net.
if {[catch {read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)} message]} {
  give_up "activity not read: $message"
}
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

# SRAM ENABLES
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set enable [get_pins [get_full_name $sram]/ce_in]
  puts "power_sram [get_full_name $sram] [get_property $sram ref_name] [get_property $enable activity]"
}

# POWER
with_output_to_variable table {report_power -digits 4}
puts $table
set figures {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $table -> internal switching leakage total]} {
    give_up "no $group row in the power report"
  }
  lappend figures [string tolower $group]=$total
}
# Switching power of the Total row, the last one read, is zero for a dump without toggles.
lappend figures switching=$switching
# Pins with an activity of their own, against those without
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  give_up "no activity annotation counts"
}
lappend figures annotated_pct=[format %.1f [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]]
puts "power_figures [join $figures { }]"

# POWER BY INSTANCE
# Groups follow the timer's own: macros, then cells whose every output is on
# the clock network, then cells with a register, then the rest.
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
report_power -instances $leaves -digits 6 -format json > $::env(POWER_INSTANCES)

set stream [open $::env(POWER_GROUPS) w]
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] == 0} {
      set clock 0
      break
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {[get_property $cell is_sequential]} {
    set group sequential
  } else {
    set group combinational
  }
  puts $stream "$group [get_full_name $cell]"
}
close $stream
