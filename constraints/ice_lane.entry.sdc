source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Entry runs at the functional clock: scan_mode is high and the guard flushes the chains and scrubs the SRAMs
# from its own count, so its outputs are left free and every path that they start is timed here.
set_case_analysis 1 [get_ports scan_mode]

# SCAN GUARD
# The guard's open flag stays low from the rise of scan_mode until the flush and the scrub have ended, and entry
# ends when it rises. It is held low at the gates that it drives, which closes scan_in and scan_out and
# leaves scan_en without a path. What the open flag enables is timed in shift.
set_case_analysis 0 [get_pins {u_guard.u_shift_enable/A1 u_guard.u_count_shift_enable/A}]
set_case_analysis 0 [get_pins {u_guard.g_chain*.u_chain_in/A u_guard.g_chain*.u_scan_out/A}]

# SHIFT ENABLE
# The shift enable and the clock gates' test enables get two cycles. They rise with the third synchronizer
# stage at the start of the flush, and a flop that sees the rise an edge late takes its functional input
# once more. The flush still shifts every chain at least 1,982 times before the scrub, and the longest
# chain has 1,880 flops, which the scan trace holds to at most 1,982, so every flop is flushed. Before the
# guard opens they fall only when scan_mode falls, and a flop that sees the fall an edge late shifts once
# more in the exit reset, which clears the lane as at power-up. Hold stays at the launch edge.
set_multicycle_path -setup 2 -through [get_pins u_guard.u_shift_enable/Y]
set_multicycle_path -hold 1 -through [get_pins u_guard.u_shift_enable/Y]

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
