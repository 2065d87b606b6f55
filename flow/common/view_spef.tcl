set lib_corners {SS}
source flow/$::env(VIEW_LEVEL)/setup.tcl

read_def $build_dir/final.def

# PARASITICS
# The kit's RC script gives the cuts their resistance, which the technology
# LEF leaves at zero. The layer values in it serve only estimates.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/views
write_spef $build_dir/views/$design.spef
