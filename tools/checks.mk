# NETLIST AND FOUR-STATE SIMULATION
# check_sim: file list, bench top, extra options, log. The run starts from X, as the simulator does by default,
# and exits non-zero on $error. The later thread options hold it to the checks' share of the machine.
CHECK_SIM = $(SIM) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f $(1) --top $(2) \
  --seed 1 --timescale 1ns/1ps $(3) > $(4) 2>&1

# Netlists run on the kit's cell models without their timing blocks.
CHECK_NETLIST_OPTIONS := -nospecify

# Registers of a netlist start at 0 instead of unknown.
CHECK_ZERO_START := -initreg 0
