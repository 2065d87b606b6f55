source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# Shift is off in functional mode: the scan muxes take their data inputs.
set_case_analysis 0 [get_ports scan_en]
# No test session in functional use
set_case_analysis 0 [get_ports scan_mode]

# SCAN GUARDS
# Each guard's outputs come from its own flops, which hold them closed while the synchronized scan_mode is
# low, as an assertion in the guard checks. They are held closed here, so they are not timed at 1 GHz into
# every scan flop and SRAM. Shift enables low.
set_case_analysis 0 [get_pins {u_core_guard.u_shift_enable/Y u_core_guard.u_count_shift_enable/Y u_ring_guard.u_shift_enable/Y u_ring_guard.u_count_shift_enable/Y}]
# Chain inputs and scan_out gates closed
set_case_analysis 0 [get_pins {u_core_guard.g_chain*.u_chain_in/Y u_ring_guard.g_chain*.u_chain_in/Y}]
set_case_analysis 0 [get_pins {u_core_guard.g_chain*.u_scan_out/Y u_ring_guard.g_chain*.u_scan_out/Y}]
# SRAMs of the core neither blocked nor scrubbed
set_case_analysis 0 [get_pins {u_core_guard.g_srams.u_sram_block/Y u_core_guard.g_srams.u_scrub_enable/Y u_core_guard.g_srams.u_scrub_write/Y}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DESIGN RULES
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {s_axis_tready m_axis_*} -filter "direction == output"]

# INPUT STREAM
set core [at_mean_arrival clk]
set stream_in [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core -max 450 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set stream_out [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 18 are on clk and chain 19 on ring_clk.
set ring_scan_in [get_ports {scan_in[19]}]
set ring_scan_out [get_ports {scan_out[19]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $ring_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $ring_scan_out]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 2000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 2000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# RESETS
set resets [get_ports {rst_n ring_rst_n}]
# rst_n and ring_rst_n are asynchronous and reach only two-flop synchronizers. Their delay is bounded so that
# a reset lands in one known cycle at every synchronizer, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from $resets
# Asynchronous resets, no hold check
set_false_path -hold -from $resets

# RING CROSSING
# Requests go from ring_clk to clk, and read data back, each by a toggle through a two-flop synchronizer beside
# data that is held until the toggle is seen. A toggle takes two cycles of the receiving clock, so a 1 ns bound
# keeps the held data ahead of it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Crossing into clk, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and the handshake back to the ring, on the same scheme
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossing into ring_clk, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
