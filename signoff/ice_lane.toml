include = "signoff/ice_lane.limits.toml"
design = "designs/ice_lane.json"

[files]
synth = "build/synth/ice_lane/synth.v"
def = "build/ice_lane/final.def"
gds = "build/ice_lane/final.gds"

# The lane's ports meet registers of the top, so each side has half the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The top's arbiter turns every lane's rsp_valid into rsp_ready within the same cycle.
[[timing.port]]
name = ["rsp_ready"]
modes = ["func"]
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

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The top's SRAMs, for the bench, which runs the lane inside the top
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The lane's own bench sees rsp_tag, busy and the context buffers, which the top hides.
[[extra_bench]]
top = "ice_lane_tb"
files = ["tb/ice_ref_pkg.sv", "tests/lane/ice_lane_tb.sv"]
plusargs = ["+test=fips", "+test=keys", "+test=rates", "+test=ccm", "+test=stall", "+test=mixed",
            "+test=buffer", "+test=collide", "+test=busy", "+test=resets"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
