include = "signoff/tsu_engine.limits.toml"
design = "designs/tsu_engine.json"

[files]
synth = "build/tsu_engine/synth/tsu_engine.v"
def = "build/tsu_engine/final.def"
gds = "build/tsu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_engine.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORTS
# Every engine port meets one register inside, so half the period is left for the top's channel wiring.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.567]
output_ns = [0.0, 0.567]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
