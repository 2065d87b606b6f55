include = ["signoff/caraway_ice.limits.toml", "signoff/caraway_ice.bumps.toml", "signoff/caraway_ice_eco.frozen.toml"]
name = "caraway_ice-eco"
design = "designs/caraway_ice.eco.json"

# The ECO's layouts; -D layout=build times 1.1's layouts under the same configuration.
[vars]
layout = "build/eco"

# Entry runs at the functional clocks.
[[timing.clock]]
name = ["clk"]
modes = ["entry"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["entry"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[files]
synth = "build/eco/synth/caraway_ice/synth.v"
def = "$layout/caraway_ice/final.def"
gds = "$layout/caraway_ice/final.gds"

# Scan ports carry no data in functional mode, so they get the budget of a lane port.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "entry"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan_en has no path in entry, where the open flags gate it, and takes the scan ports' budget.
[[timing.port]]
name = ["scan_en"]
modes = ["entry"]
input_ns = [0.0, 0.5]

# The stream and ring ports keep their functional budgets in entry.
[[timing.port]]
name = ["s_axis_*"]
modes = ["entry"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["entry"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["entry"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/caraway_ice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caraway_ice.shift.sdc"]

[[mode]]
name = "entry"
sdc = ["constraints/caraway_ice.entry.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "ice_lane"
lef = "$layout/ice_lane/ice_lane.lef"
gds = "$layout/ice_lane/final.gds"
lib = { slow = "$layout/ice_lane/ice_lane_SS.lib", typical = "$layout/ice_lane/ice_lane_TT.lib", fast = "$layout/ice_lane/ice_lane_FF.lib" }
report = "build/signoff/ice_lane-eco/report.json"

# In entry the shift enables are free, so the stages of these synchronisers also shift through the scan
# multiplexers of their chains. The flush moves only forced zeros through them, a metastable first stage is
# shifted on and overwritten, and no guard opens until both domains have flushed. The same crossings are
# verified in func.
[[crossing]]
scheme = "other"
modes = ["entry"]
from = ["rst_n", "ring_rst_n", "u_cfg_cdc.request_toggle", "u_cfg_cdc.acknowledge_toggle", "core_exit_held", "ring_exit_held"]
reason = "entry flushes the chains that hold these synchronisers; their functional scheme is verified in func"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_toggle", "u_cfg_cdc.acknowledge_toggle"]
reason = "toggles of the ring handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_guard.g_interlock.noscan_flushed", "u_ring_guard.g_interlock.noscan_flushed"]
reason = "each scan guard's flushed flag, taken into the other clock domain through a two-flop synchronizer before that guard may open"

[[crossing]]
scheme = "synchroniser"
from = ["core_exit_held", "ring_exit_held"]
reason = "each scan guard's exit reset, held in a register of its own domain and taken into the other clock domain through a two-flop synchronizer as that domain's view of the reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_kind", "u_cfg_cdc.held_flow", "u_cfg_cdc.held_data", "u_ring_node.commit_key", "u_cfg_cdc.result_busy_held", "u_cfg_cdc.result_data_held"]
reason = "request and result words, held from before their toggle until the other side has taken them"

[[inserted]]
hold = { scan_en = 0, "SDF*/SE" = 0, "ICG*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, their shift enables and the test enables of the inferred clock gates are joined to the shift enable of their domain's scan guard, and the chains are stitched after global placement between the guards' chain input and scan_out gates"
