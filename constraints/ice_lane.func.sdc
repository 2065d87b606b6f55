source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Shift is off in functional mode: the scan muxes take their data inputs.
set_case_analysis 0 [get_ports scan_en]
# No test session in functional use
set_case_analysis 0 [get_ports scan_mode]

# SCAN GUARD
# The guard's outputs come from its own flops, which hold them closed while the synchronized scan_mode is
# low, as an assertion in the guard checks. They are held closed here, so they are not timed at 1 GHz into
# every scan flop and SRAM. Shift enables low.
set_case_analysis 0 [get_pins {u_guard.u_shift_enable/Y u_guard.u_count_shift_enable/Y}]
# Chain inputs and scan_out gates closed
set_case_analysis 0 [get_pins {u_guard.g_chain*.u_chain_in/Y}]
set_case_analysis 0 [get_pins {u_guard.g_chain*.u_scan_out/Y}]
# SRAMs neither blocked nor scrubbed
set_case_analysis 0 [get_pins {u_guard.g_srams.u_sram_block/Y u_guard.g_srams.u_scrub_enable/Y u_guard.g_srams.u_scrub_write/Y}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so its delays carry 10% in place of 5%.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DESIGN RULES
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# BOUNDARY
# Both sides of every lane port are registered, and the period is shared at the pin: 500 ps for the top's
# register and wire, the rest for the lane's.
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The top's bank arbiter decides every lane's rsp_ready in the same cycle from the lanes' rsp_valid,
# so the top keeps 650 ps of that path and the lane gets 350 ps from the pin.
set_input_delay {*}$core -max 650 [get_ports rsp_ready]
