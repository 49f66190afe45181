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
lef = "build/tsu_engine/handoff/tsu_engine.lef"
gds = "build/tsu_engine/final.gds"
lib = { slow = "build/tsu_engine/handoff/tsu_engine_SS.lib", typical = "build/tsu_engine/handoff/tsu_engine_TT.lib", fast = "build/tsu_engine/handoff/tsu_engine_FF.lib" }

# POWER
# An assumption about the package: a 16 um bump of each supply every 43.2 um each way, on every
# second M9 strap of its net, the VSS grid offset by half a pitch from the VDD grid. M9 is thin,
# so each bump is given as three points along its strap under the pad rather than one.
[power]
sources.VDD = [
  ["M9", 8.6, 15.6], ["M9", 8.6, 21.6], ["M9", 8.6, 27.6],
  ["M9", 8.6, 58.8], ["M9", 8.6, 64.8], ["M9", 8.6, 70.8],
  ["M9", 8.6, 102.0], ["M9", 8.6, 108.0], ["M9", 8.6, 114.0],
  ["M9", 51.8, 15.6], ["M9", 51.8, 21.6], ["M9", 51.8, 27.6],
  ["M9", 51.8, 58.8], ["M9", 51.8, 64.8], ["M9", 51.8, 70.8],
  ["M9", 51.8, 102.0], ["M9", 51.8, 108.0], ["M9", 51.8, 114.0],
  ["M9", 95.0, 15.6], ["M9", 95.0, 21.6], ["M9", 95.0, 27.6],
  ["M9", 95.0, 58.8], ["M9", 95.0, 64.8], ["M9", 95.0, 70.8],
  ["M9", 95.0, 102.0], ["M9", 95.0, 108.0], ["M9", 95.0, 114.0],
  ["M9", 138.2, 15.6], ["M9", 138.2, 21.6], ["M9", 138.2, 27.6],
  ["M9", 138.2, 58.8], ["M9", 138.2, 64.8], ["M9", 138.2, 70.8],
  ["M9", 138.2, 102.0], ["M9", 138.2, 108.0], ["M9", 138.2, 114.0],
  ["M9", 181.4, 15.6], ["M9", 181.4, 21.6], ["M9", 181.4, 27.6],
  ["M9", 181.4, 58.8], ["M9", 181.4, 64.8], ["M9", 181.4, 70.8],
  ["M9", 181.4, 102.0], ["M9", 181.4, 108.0], ["M9", 181.4, 114.0],
  ["M9", 181.4, 145.2], ["M9", 181.4, 151.2], ["M9", 181.4, 157.2],
  ["M9", 181.4, 188.4], ["M9", 181.4, 194.4], ["M9", 181.4, 200.4],
  ["M9", 181.4, 231.6], ["M9", 181.4, 237.6], ["M9", 181.4, 243.6],
  ["M9", 224.6, 15.6], ["M9", 224.6, 21.6], ["M9", 224.6, 27.6],
  ["M9", 224.6, 58.8], ["M9", 224.6, 64.8], ["M9", 224.6, 70.8],
  ["M9", 224.6, 102.0], ["M9", 224.6, 108.0], ["M9", 224.6, 114.0],
  ["M9", 224.6, 145.2], ["M9", 224.6, 151.2], ["M9", 224.6, 157.2],
  ["M9", 224.6, 188.4], ["M9", 224.6, 194.4], ["M9", 224.6, 200.4],
  ["M9", 224.6, 231.6], ["M9", 224.6, 237.6], ["M9", 224.6, 243.6],
  ["M9", 267.8, 15.6], ["M9", 267.8, 21.6], ["M9", 267.8, 27.6],
  ["M9", 267.8, 58.8], ["M9", 267.8, 64.8], ["M9", 267.8, 70.8],
  ["M9", 267.8, 102.0], ["M9", 267.8, 108.0], ["M9", 267.8, 114.0],
  ["M9", 267.8, 145.2], ["M9", 267.8, 151.2], ["M9", 267.8, 157.2],
  ["M9", 267.8, 188.4], ["M9", 267.8, 194.4], ["M9", 267.8, 200.4],
  ["M9", 267.8, 231.6], ["M9", 267.8, 237.6], ["M9", 267.8, 243.6],
  ["M9", 311.0, 15.6], ["M9", 311.0, 21.6], ["M9", 311.0, 27.6],
  ["M9", 311.0, 58.8], ["M9", 311.0, 64.8], ["M9", 311.0, 70.8],
  ["M9", 311.0, 102.0], ["M9", 311.0, 108.0], ["M9", 311.0, 114.0],
  ["M9", 311.0, 145.2], ["M9", 311.0, 151.2], ["M9", 311.0, 157.2],
  ["M9", 311.0, 188.4], ["M9", 311.0, 194.4], ["M9", 311.0, 200.4],
  ["M9", 311.0, 231.6], ["M9", 311.0, 237.6], ["M9", 311.0, 243.6],
  ["M9", 354.2, 15.6], ["M9", 354.2, 21.6], ["M9", 354.2, 27.6],
  ["M9", 354.2, 58.8], ["M9", 354.2, 64.8], ["M9", 354.2, 70.8],
  ["M9", 354.2, 102.0], ["M9", 354.2, 108.0], ["M9", 354.2, 114.0],
  ["M9", 354.2, 145.2], ["M9", 354.2, 151.2], ["M9", 354.2, 157.2],
  ["M9", 354.2, 188.4], ["M9", 354.2, 194.4], ["M9", 354.2, 200.4],
  ["M9", 354.2, 231.6], ["M9", 354.2, 237.6], ["M9", 354.2, 243.6],
  ["M9", 397.4, 15.6], ["M9", 397.4, 21.6], ["M9", 397.4, 27.6],
  ["M9", 397.4, 58.8], ["M9", 397.4, 64.8], ["M9", 397.4, 70.8],
  ["M9", 397.4, 102.0], ["M9", 397.4, 108.0], ["M9", 397.4, 114.0],
  ["M9", 397.4, 145.2], ["M9", 397.4, 151.2], ["M9", 397.4, 157.2],
  ["M9", 397.4, 188.4], ["M9", 397.4, 194.4], ["M9", 397.4, 200.4],
  ["M9", 397.4, 231.6], ["M9", 397.4, 237.6], ["M9", 397.4, 243.6],
  ["M9", 440.6, 15.6], ["M9", 440.6, 21.6], ["M9", 440.6, 27.6],
  ["M9", 440.6, 58.8], ["M9", 440.6, 64.8], ["M9", 440.6, 70.8],
  ["M9", 440.6, 102.0], ["M9", 440.6, 108.0], ["M9", 440.6, 114.0],
  ["M9", 440.6, 145.2], ["M9", 440.6, 151.2], ["M9", 440.6, 157.2],
  ["M9", 440.6, 188.4], ["M9", 440.6, 194.4], ["M9", 440.6, 200.4],
  ["M9", 440.6, 231.6], ["M9", 440.6, 237.6], ["M9", 440.6, 243.6],
]
sources.VSS = [
  ["M9", 27.0, 37.2], ["M9", 27.0, 43.2], ["M9", 27.0, 49.2],
  ["M9", 27.0, 80.4], ["M9", 27.0, 86.4], ["M9", 27.0, 92.4],
  ["M9", 27.0, 123.6], ["M9", 27.0, 129.6], ["M9", 27.0, 135.6],
  ["M9", 70.2, 37.2], ["M9", 70.2, 43.2], ["M9", 70.2, 49.2],
  ["M9", 70.2, 80.4], ["M9", 70.2, 86.4], ["M9", 70.2, 92.4],
  ["M9", 70.2, 123.6], ["M9", 70.2, 129.6], ["M9", 70.2, 135.6],
  ["M9", 113.4, 37.2], ["M9", 113.4, 43.2], ["M9", 113.4, 49.2],
  ["M9", 113.4, 80.4], ["M9", 113.4, 86.4], ["M9", 113.4, 92.4],
  ["M9", 113.4, 123.6], ["M9", 113.4, 129.6], ["M9", 113.4, 135.6],
  ["M9", 156.6, 37.2], ["M9", 156.6, 43.2], ["M9", 156.6, 49.2],
  ["M9", 156.6, 80.4], ["M9", 156.6, 86.4], ["M9", 156.6, 92.4],
  ["M9", 156.6, 123.6], ["M9", 156.6, 129.6], ["M9", 156.6, 135.6],
  ["M9", 156.6, 166.8], ["M9", 156.6, 172.8], ["M9", 156.6, 178.8],
  ["M9", 156.6, 210.0], ["M9", 156.6, 216.0], ["M9", 156.6, 222.0],
  ["M9", 199.8, 37.2], ["M9", 199.8, 43.2], ["M9", 199.8, 49.2],
  ["M9", 199.8, 80.4], ["M9", 199.8, 86.4], ["M9", 199.8, 92.4],
  ["M9", 199.8, 123.6], ["M9", 199.8, 129.6], ["M9", 199.8, 135.6],
  ["M9", 199.8, 166.8], ["M9", 199.8, 172.8], ["M9", 199.8, 178.8],
  ["M9", 199.8, 210.0], ["M9", 199.8, 216.0], ["M9", 199.8, 222.0],
  ["M9", 243.0, 37.2], ["M9", 243.0, 43.2], ["M9", 243.0, 49.2],
  ["M9", 243.0, 80.4], ["M9", 243.0, 86.4], ["M9", 243.0, 92.4],
  ["M9", 243.0, 123.6], ["M9", 243.0, 129.6], ["M9", 243.0, 135.6],
  ["M9", 243.0, 166.8], ["M9", 243.0, 172.8], ["M9", 243.0, 178.8],
  ["M9", 243.0, 210.0], ["M9", 243.0, 216.0], ["M9", 243.0, 222.0],
  ["M9", 286.2, 37.2], ["M9", 286.2, 43.2], ["M9", 286.2, 49.2],
  ["M9", 286.2, 80.4], ["M9", 286.2, 86.4], ["M9", 286.2, 92.4],
  ["M9", 286.2, 123.6], ["M9", 286.2, 129.6], ["M9", 286.2, 135.6],
  ["M9", 286.2, 166.8], ["M9", 286.2, 172.8], ["M9", 286.2, 178.8],
  ["M9", 286.2, 210.0], ["M9", 286.2, 216.0], ["M9", 286.2, 222.0],
  ["M9", 329.4, 37.2], ["M9", 329.4, 43.2], ["M9", 329.4, 49.2],
  ["M9", 329.4, 80.4], ["M9", 329.4, 86.4], ["M9", 329.4, 92.4],
  ["M9", 329.4, 123.6], ["M9", 329.4, 129.6], ["M9", 329.4, 135.6],
  ["M9", 329.4, 166.8], ["M9", 329.4, 172.8], ["M9", 329.4, 178.8],
  ["M9", 329.4, 210.0], ["M9", 329.4, 216.0], ["M9", 329.4, 222.0],
  ["M9", 372.6, 37.2], ["M9", 372.6, 43.2], ["M9", 372.6, 49.2],
  ["M9", 372.6, 80.4], ["M9", 372.6, 86.4], ["M9", 372.6, 92.4],
  ["M9", 372.6, 123.6], ["M9", 372.6, 129.6], ["M9", 372.6, 135.6],
  ["M9", 372.6, 166.8], ["M9", 372.6, 172.8], ["M9", 372.6, 178.8],
  ["M9", 372.6, 210.0], ["M9", 372.6, 216.0], ["M9", 372.6, 222.0],
  ["M9", 415.8, 37.2], ["M9", 415.8, 43.2], ["M9", 415.8, 49.2],
  ["M9", 415.8, 80.4], ["M9", 415.8, 86.4], ["M9", 415.8, 92.4],
  ["M9", 415.8, 123.6], ["M9", 415.8, 129.6], ["M9", 415.8, 135.6],
  ["M9", 415.8, 166.8], ["M9", 415.8, 172.8], ["M9", 415.8, 178.8],
  ["M9", 415.8, 210.0], ["M9", 415.8, 216.0], ["M9", 415.8, 222.0],
]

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
ports = ["scan_in*", "scan_out*", "u_engine_*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and each engine's scan inputs then come from the last flop of the top's share of its chain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike, and BUSY and IDLE alike"

[[allow]]
what = "unread_input"
names = ["lane0_data[29]", "lane0_data[30]", "lane1_data[29]", "lane1_data[30]", "lane2_data[29]", "lane2_data[30]", "lane3_data[29]", "lane3_data[30]"]
reason = "bits 30:29 of a lane word are reserved and ignored on input"
