lassign $argv level out_dir threads
set sources [lrange $argv 3 end]

set_thread_count $threads

# LIBRARIES
# Slow corner of the three thresholds, then the SRAMs, whose views are in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Fractional drive strengths are barred as in the platform. Scan flops are swapped in after the floorplan, so
# no flop may be used that lacks a scan twin (DFFHQx4, DFFLQx4, the set-reset flop and the latches).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that sign-off can pair it by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The test enable of each inferred gate is tied low here; scan insertion joins it to its scan guard's shift
# enable.
# ICGx1 split each enable's register into sets of eight, which put 930 gates a lane on the free
# part of the tree. ICGx2 with up to 32 bits leaves a quarter of those sinks there. Without
# -max_bits the estimate adds a tree behind each gate and splits the sets again on timing.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 32

# Flat netlist whose cells carry their module path, for floorplan queries.
set_keep_hierarchy -all -across

# DESIGN
if {$level eq "caraway_ice"} {
  read_rtl -top $level -blackbox ice_lane {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# BUILD
# A further 5% of late derate leaves room for what placement and routing lose.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -group_path_count 3 -fields {fanout cap slew} > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to [all_registers -clock $name -data_pins] -group_path_count 5 -format end > $out_dir/worst_$name.txt
}

# NETLIST
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
