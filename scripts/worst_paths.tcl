set level $::env(WORST_LEVEL)
set out_dir $::env(WORST_OUT)
file mkdir $out_dir
set_thread_count $::env(WORST_THREADS)

proc give_up {text} {
  puts "worst_paths $text FAIL"
  exit 1
}

# INPUTS
set netlist $::env(WORST_NETLIST)
set spef $::env(WORST_SPEF)
set sdc $::env(WORST_SDC)
set inputs [list $netlist $spef $sdc]
if {$level eq "caraway_ice"} {
  set lane_lef $::env(WORST_LANE_LEF)
  set lane_lib $::env(WORST_LANE_LIB)
  lappend inputs $lane_lef $lane_lib
} elseif {$level ne "ice_lane"} {
  give_up "no level named $level"
}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} {
    give_up "cannot read input '$path'"
  }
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
  set sram_masters {fakeram_256x128 fakeram7_256x32}
  read_lef $lane_lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Slow corner only, as in the sign-off session of func at SS.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} date {211120.lib.gz 220122.lib.gz 211120.lib.gz 211120.lib.gz 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group${vt}_SS_nldm_$date
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
if {$level eq "caraway_ice"} {
  read_liberty $lane_lib
}

# DESIGN
if {[catch {
  read_verilog $netlist
  link_design $level
} message]} {
  give_up "design does not link: $message"
}

# The port budgets read the clock arrival, and a load set after the parasitics is timed wrongly
# until they are read again, so the file is read before and after the constraints.
if {[catch {read_spef $spef} message]} {
  give_up "parasitics not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "constraints $sdc not read: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef

# REPORTS
set_cmd_units -time ps
set worst [worst_slack -max]
puts [format "worst_paths %s func SS worst setup %.2f ps" $level $worst]
set registers_from [all_registers -clock_pins]
# Clock gate enables end register paths too, but all_registers leaves the gates out.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "direction == input"]
set registers_to [concat [all_registers -data_pins] $gate_pins]
report_checks -path_delay max -from $registers_from -to $registers_to -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out_dir/reg_setup.rpt
