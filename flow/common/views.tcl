# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set lib_corners [list $corner]
source flow/$::env(VIEW_LEVEL)/setup.tcl

read_db $build_dir/final.odb

# The driving cell would enter every arc of the view, and the top drives the
# pins itself, so the view is timed from the functional constraints without it.
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
file mkdir $build_dir/views
set view_sdc $build_dir/views/$design.view.sdc
set stream [open $view_sdc w]
# The scan_out gates keep their arc in the view, closed or not, so that the parent
# times each chain through the block in shift and bounds the port in func.
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis\s.*u_scan_out/}]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream

set ::clock_tree_built 1
read_modes [list func $view_sdc]
read_spef $build_dir/final.spef

# CLOCK AT THE REGISTERS
report_clock_latency -digits 1 > $report_dir/view_${corner}_clock.rpt
report_clock_skew -digits 1 >> $report_dir/view_${corner}_clock.rpt

# VIEW
set view $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# The view names the default conditions (0.7 V, 25 C) at every corner, so its
# supply and temperature are set to those of the kit's library of the corner.
set stream [open $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
set kit [read $stream]
close $stream
regexp {nom_voltage\s*:\s*([0-9.]+)} $kit -> voltage
regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $kit -> temperature
set stream [open $view]
set text [read $stream]
close $stream
regsub {nom_voltage\s*:\s*[0-9.]+;} $text "nom_voltage : $voltage;" text
regsub {nom_temperature\s*:\s*-?[0-9.]+;} $text "nom_temperature : $temperature;" text
regsub {voltage_map\("VDD",\s*[0-9.]+\);} $text "voltage_map(\"VDD\", $voltage);" text
set stream [open $view w]
puts -nonewline $stream $text
close $stream
