include = "signoff/spoleto_tsu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/spoleto_tsu/synth/spoleto_tsu.v"
def = "build/spoleto_tsu/final.def"
gds = "build/spoleto_tsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spoleto_tsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spoleto_tsu.shift.sdc"]

# PORTS
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "crossing_*"
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "seed_*"
modes = ["shift"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.113]
output_ns = [0.0, 0.113]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["model/fakeram7_64x28.sv"]

[[macro]]
name = "tsu_engine"
lef = "build/tsu_engine/views/tsu_engine.lef"
gds = "build/tsu_engine/final.gds"
lib = { slow = "build/tsu_engine/views/tsu_engine_SS.lib", typical = "build/tsu_engine/views/tsu_engine_TT.lib", fast = "build/tsu_engine/views/tsu_engine_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each taken through a three-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req", "u_config.bridge_ack", "u_core_reset.stages"]
reason = "four-phase request and acknowledge of the register bridge, and the core reset state seen by the AHB slave"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_wdata", "u_config.bridge_rdata"]
reason = "held by the sender until the handshake completes, and taken only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
