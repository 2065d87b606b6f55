source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# Entry runs at the functional clocks: scan_mode is high and each guard flushes its chains and scrubs its SRAMs
# from its own count, so the guards' outputs are left free and every path that they start is timed here.
set_case_analysis 1 [get_ports scan_mode]

# SCAN GUARDS
# A guard's open flag stays low from the rise of scan_mode until its flush and scrub have ended, and entry ends
# when it rises. It is held low at the gates that it drives, which closes scan_in and scan_out and leaves
# scan_en without a path. What the open flags enable is timed in shift. Each case stands on one line, as the
# hand-off scripts read them line by line.
set_case_analysis 0 [get_pins {u_core_guard.u_shift_enable/A1 u_core_guard.u_count_shift_enable/A}]
set_case_analysis 0 [get_pins {u_core_guard.g_chain*.u_chain_in/A u_core_guard.g_chain*.u_scan_out/A}]
set_case_analysis 0 [get_pins {u_ring_guard.u_shift_enable/A1 u_ring_guard.u_count_shift_enable/A}]
set_case_analysis 0 [get_pins {u_ring_guard.g_chain*.u_chain_in/A u_ring_guard.g_chain*.u_scan_out/A}]

# SHIFT ENABLES
# The shift enables and the clock gates' test enables get two cycles of their clock. They rise with the
# third synchronizer stage at the start of the flush, and a flop that sees the rise an edge late takes its
# functional input once more. Each guard's flush still shifts every chain of its domain at least 1,790
# times before the scrub, and the top's longest chain has 1,042 flops, which the scan trace holds to at most
# 1,790, so every flop is flushed. Before a guard opens they fall only when scan_mode falls, and a flop that
# sees the fall an edge late shifts once more in the exit reset, which clears its domain as at power-up.
# Hold stays at the launch edge.
set_multicycle_path -setup 2 -through [get_pins u_core_guard.u_shift_enable/Y]
set_multicycle_path -hold 1 -through [get_pins u_core_guard.u_shift_enable/Y]
set_multicycle_path -setup 2 -through [get_pins u_ring_guard.u_shift_enable/Y]
set_multicycle_path -hold 1 -through [get_pins u_ring_guard.u_shift_enable/Y]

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
# In entry every output takes the 10 fF that the specification's port limits give outside func.
set_load 10 [all_outputs]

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
# scan_en has no path in entry, since the open flags gate it, and takes the scan ports' budget.
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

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
