include = ["signoff/ice_lane.limits.toml", "signoff/ice_lane_eco.frozen.toml"]
name = "ice_lane-eco"
design = "designs/ice_lane.eco.json"

# The ECO's layouts; -D layout=build times 1.1's layouts under the same configuration.
[vars]
layout = "build/eco"

# Entry runs at the functional clocks.
[[timing.clock]]
name = ["clk"]
modes = ["entry"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# The release asks for the lane's drop at 0.25% on both rails, below the specification's 0.3%.
[[goal]]
figure = "ir_drop_pct"
max = 0.25

[files]
synth = "build/eco/synth/ice_lane/synth.v"
def = "$layout/ice_lane/final.def"
gds = "$layout/ice_lane/final.gds"

# The lane's ports meet registers of the top, so each side has half the period.
[[timing.port]]
name = ["*"]
modes = ["func", "entry"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The top's arbiter turns every lane's rsp_valid into rsp_ready within the same cycle.
[[timing.port]]
name = ["rsp_ready"]
modes = ["func", "entry"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ice_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ice_lane.shift.sdc"]

[[mode]]
name = "entry"
sdc = ["constraints/ice_lane.entry.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, "SDF*/SE" = 0, "ICG*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, their shift enables and the test enables of the inferred clock gates are joined to the scan guard's shift enable, and the chains are stitched after global placement between the guard's chain input and scan_out gates"
