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

# The engine is fed over its M6 straps, which are its supply pins.
[routing]
top_supply_layer = "M6"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable engine register is at most 16 bits wide; the register port carries the full AHB word"

[[allow]]
what = "unread_input"
names = ["hit_data[29]", "hit_data[61]", "hit_data[93]", "hit_data[125]"]
reason = "bit 29 of each lane word is reserved and cleared by the distributor"
