source /opt/signoff/sdc.tcl

# CLOCK
# The clock port carries the 100 MHz scan clock in shift.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Shift holds scan_en high within a test session: every flop takes its scan input, the clock gates are open
# and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high for the whole test session
set_case_analysis 1 [get_ports scan_mode]

# SCAN GUARD
# Shift is timed with the guard open, as it stays from the end of the entry until scan_mode falls, and its
# outputs are held at their open values. The flush and the scrub of the entry are not timed. Shift enables
# high, as scan_en is.
set_case_analysis 1 [get_pins {u_guard.u_shift_enable/Y u_guard.u_count_shift_enable/Y}]
# Chain inputs and scan_out gates pass scan_in and the chain ends
set_case_analysis 1 [get_pins {u_guard.g_chain*.u_chain_in/A u_guard.g_chain*.u_scan_out/A}]
# SRAMs stay blocked until the exit reset ends
set_case_analysis 1 [get_pins u_guard.g_srams.u_sram_block/Y]
# The scrub has ended once the guard is open
set_case_analysis 0 [get_pins {u_guard.g_srams.u_scrub_enable/Y u_guard.g_srams.u_scrub_write/Y}]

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

# PORTS
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
