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
# An assumption about the package: a 16 um bump of each supply every 43.2 um each way, the VSS grid
# offset by half a pitch from the VDD grid. M9 is thin, so each bump is given as three points along
# every strap of its net that lies wholly under the pad, rather than one point. The points below are
# written by scripts/bump_points.py from the top's final DEF, and must be written again when the die changes.
[power]
sources.VDD = [
  ["M9", 8.1, 15.6], ["M9", 8.1, 21.6], ["M9", 8.1, 27.6], ["M9", 13.5, 15.6], ["M9", 13.5, 21.6], ["M9", 13.5, 27.6],
  ["M9", 45.9, 15.6], ["M9", 45.9, 21.6], ["M9", 45.9, 27.6], ["M9", 51.3, 15.6], ["M9", 51.3, 21.6], ["M9", 51.3, 27.6],
  ["M9", 56.7, 15.6], ["M9", 56.7, 21.6], ["M9", 56.7, 27.6], ["M9", 89.1, 15.6], ["M9", 89.1, 21.6], ["M9", 89.1, 27.6],
  ["M9", 94.5, 15.6], ["M9", 94.5, 21.6], ["M9", 94.5, 27.6], ["M9", 99.9, 15.6], ["M9", 99.9, 21.6], ["M9", 99.9, 27.6],
  ["M9", 132.3, 15.6], ["M9", 132.3, 21.6], ["M9", 132.3, 27.6], ["M9", 137.7, 15.6], ["M9", 137.7, 21.6], ["M9", 137.7, 27.6],
  ["M9", 143.1, 15.6], ["M9", 143.1, 21.6], ["M9", 143.1, 27.6], ["M9", 175.5, 15.6], ["M9", 175.5, 21.6], ["M9", 175.5, 27.6],
  ["M9", 180.9, 15.6], ["M9", 180.9, 21.6], ["M9", 180.9, 27.6], ["M9", 186.3, 15.6], ["M9", 186.3, 21.6], ["M9", 186.3, 27.6],
  ["M9", 218.7, 15.6], ["M9", 218.7, 21.6], ["M9", 218.7, 27.6], ["M9", 224.1, 15.6], ["M9", 224.1, 21.6], ["M9", 224.1, 27.6],
  ["M9", 229.5, 15.6], ["M9", 229.5, 21.6], ["M9", 229.5, 27.6], ["M9", 261.9, 15.6], ["M9", 261.9, 21.6], ["M9", 261.9, 27.6],
  ["M9", 267.3, 15.6], ["M9", 267.3, 21.6], ["M9", 267.3, 27.6], ["M9", 272.7, 15.6], ["M9", 272.7, 21.6], ["M9", 272.7, 27.6],
  ["M9", 305.1, 15.6], ["M9", 305.1, 21.6], ["M9", 305.1, 27.6], ["M9", 310.5, 15.6], ["M9", 310.5, 21.6], ["M9", 310.5, 27.6],
  ["M9", 315.9, 15.6], ["M9", 315.9, 21.6], ["M9", 315.9, 27.6], ["M9", 348.3, 15.6], ["M9", 348.3, 21.6], ["M9", 348.3, 27.6],
  ["M9", 353.7, 15.6], ["M9", 353.7, 21.6], ["M9", 353.7, 27.6], ["M9", 359.1, 15.6], ["M9", 359.1, 21.6], ["M9", 359.1, 27.6],
  ["M9", 391.5, 15.6], ["M9", 391.5, 21.6], ["M9", 391.5, 27.6], ["M9", 396.9, 15.6], ["M9", 396.9, 21.6], ["M9", 396.9, 27.6],
  ["M9", 402.3, 15.6], ["M9", 402.3, 21.6], ["M9", 402.3, 27.6], ["M9", 434.7, 15.6], ["M9", 434.7, 21.6], ["M9", 434.7, 27.6],
  ["M9", 440.1, 15.6], ["M9", 440.1, 21.6], ["M9", 440.1, 27.6], ["M9", 445.5, 15.6], ["M9", 445.5, 21.6], ["M9", 445.5, 27.6],
  ["M9", 477.9, 15.6], ["M9", 477.9, 21.6], ["M9", 477.9, 27.6], ["M9", 483.3, 15.6], ["M9", 483.3, 21.6], ["M9", 483.3, 27.6],
  ["M9", 488.7, 15.6], ["M9", 488.7, 21.6], ["M9", 488.7, 27.6], ["M9", 521.1, 15.6], ["M9", 521.1, 21.6], ["M9", 521.1, 27.6],
  ["M9", 526.5, 15.6], ["M9", 526.5, 21.6], ["M9", 526.5, 27.6], ["M9", 531.9, 15.6], ["M9", 531.9, 21.6], ["M9", 531.9, 27.6],
  ["M9", 564.3, 15.6], ["M9", 564.3, 21.6], ["M9", 564.3, 27.6], ["M9", 569.7, 15.6], ["M9", 569.7, 21.6], ["M9", 569.7, 27.6],
  ["M9", 575.1, 15.6], ["M9", 575.1, 21.6], ["M9", 575.1, 27.6], ["M9", 607.5, 15.6], ["M9", 607.5, 21.6], ["M9", 607.5, 27.6],
  ["M9", 612.9, 15.6], ["M9", 612.9, 21.6], ["M9", 612.9, 27.6], ["M9", 618.3, 15.6], ["M9", 618.3, 21.6], ["M9", 618.3, 27.6],
  ["M9", 650.7, 15.6], ["M9", 650.7, 21.6], ["M9", 650.7, 27.6], ["M9", 656.1, 15.6], ["M9", 656.1, 21.6], ["M9", 656.1, 27.6],
  ["M9", 661.5, 15.6], ["M9", 661.5, 21.6], ["M9", 661.5, 27.6], ["M9", 8.1, 58.8], ["M9", 8.1, 64.8], ["M9", 8.1, 70.8],
  ["M9", 13.5, 58.8], ["M9", 13.5, 64.8], ["M9", 13.5, 70.8], ["M9", 45.9, 58.8], ["M9", 45.9, 64.8], ["M9", 45.9, 70.8],
  ["M9", 51.3, 58.8], ["M9", 51.3, 64.8], ["M9", 51.3, 70.8], ["M9", 56.7, 58.8], ["M9", 56.7, 64.8], ["M9", 56.7, 70.8],
  ["M9", 89.1, 58.8], ["M9", 89.1, 64.8], ["M9", 89.1, 70.8], ["M9", 94.5, 58.8], ["M9", 94.5, 64.8], ["M9", 94.5, 70.8],
  ["M9", 99.9, 58.8], ["M9", 99.9, 64.8], ["M9", 99.9, 70.8], ["M9", 132.3, 58.8], ["M9", 132.3, 64.8], ["M9", 132.3, 70.8],
  ["M9", 137.7, 58.8], ["M9", 137.7, 64.8], ["M9", 137.7, 70.8], ["M9", 143.1, 58.8], ["M9", 143.1, 64.8], ["M9", 143.1, 70.8],
  ["M9", 175.5, 58.8], ["M9", 175.5, 64.8], ["M9", 175.5, 70.8], ["M9", 180.9, 58.8], ["M9", 180.9, 64.8], ["M9", 180.9, 70.8],
  ["M9", 186.3, 58.8], ["M9", 186.3, 64.8], ["M9", 186.3, 70.8], ["M9", 218.7, 58.8], ["M9", 218.7, 64.8], ["M9", 218.7, 70.8],
  ["M9", 224.1, 58.8], ["M9", 224.1, 64.8], ["M9", 224.1, 70.8], ["M9", 229.5, 58.8], ["M9", 229.5, 64.8], ["M9", 229.5, 70.8],
  ["M9", 261.9, 58.8], ["M9", 261.9, 64.8], ["M9", 261.9, 70.8], ["M9", 267.3, 58.8], ["M9", 267.3, 64.8], ["M9", 267.3, 70.8],
  ["M9", 272.7, 58.8], ["M9", 272.7, 64.8], ["M9", 272.7, 70.8], ["M9", 305.1, 58.8], ["M9", 305.1, 64.8], ["M9", 305.1, 70.8],
  ["M9", 310.5, 58.8], ["M9", 310.5, 64.8], ["M9", 310.5, 70.8], ["M9", 315.9, 58.8], ["M9", 315.9, 64.8], ["M9", 315.9, 70.8],
  ["M9", 348.3, 58.8], ["M9", 348.3, 64.8], ["M9", 348.3, 70.8], ["M9", 353.7, 58.8], ["M9", 353.7, 64.8], ["M9", 353.7, 70.8],
  ["M9", 359.1, 58.8], ["M9", 359.1, 64.8], ["M9", 359.1, 70.8], ["M9", 391.5, 58.8], ["M9", 391.5, 64.8], ["M9", 391.5, 70.8],
  ["M9", 396.9, 58.8], ["M9", 396.9, 64.8], ["M9", 396.9, 70.8], ["M9", 402.3, 58.8], ["M9", 402.3, 64.8], ["M9", 402.3, 70.8],
  ["M9", 434.7, 58.8], ["M9", 434.7, 64.8], ["M9", 434.7, 70.8], ["M9", 440.1, 58.8], ["M9", 440.1, 64.8], ["M9", 440.1, 70.8],
  ["M9", 445.5, 58.8], ["M9", 445.5, 64.8], ["M9", 445.5, 70.8], ["M9", 477.9, 58.8], ["M9", 477.9, 64.8], ["M9", 477.9, 70.8],
  ["M9", 483.3, 58.8], ["M9", 483.3, 64.8], ["M9", 483.3, 70.8], ["M9", 488.7, 58.8], ["M9", 488.7, 64.8], ["M9", 488.7, 70.8],
  ["M9", 521.1, 58.8], ["M9", 521.1, 64.8], ["M9", 521.1, 70.8], ["M9", 526.5, 58.8], ["M9", 526.5, 64.8], ["M9", 526.5, 70.8],
  ["M9", 531.9, 58.8], ["M9", 531.9, 64.8], ["M9", 531.9, 70.8], ["M9", 564.3, 58.8], ["M9", 564.3, 64.8], ["M9", 564.3, 70.8],
  ["M9", 569.7, 58.8], ["M9", 569.7, 64.8], ["M9", 569.7, 70.8], ["M9", 575.1, 58.8], ["M9", 575.1, 64.8], ["M9", 575.1, 70.8],
  ["M9", 607.5, 58.8], ["M9", 607.5, 64.8], ["M9", 607.5, 70.8], ["M9", 612.9, 58.8], ["M9", 612.9, 64.8], ["M9", 612.9, 70.8],
  ["M9", 618.3, 58.8], ["M9", 618.3, 64.8], ["M9", 618.3, 70.8], ["M9", 650.7, 58.8], ["M9", 650.7, 64.8], ["M9", 650.7, 70.8],
  ["M9", 656.1, 58.8], ["M9", 656.1, 64.8], ["M9", 656.1, 70.8], ["M9", 661.5, 58.8], ["M9", 661.5, 64.8], ["M9", 661.5, 70.8],
  ["M9", 8.1, 102.0], ["M9", 8.1, 108.0], ["M9", 8.1, 114.0], ["M9", 13.5, 102.0], ["M9", 13.5, 108.0], ["M9", 13.5, 114.0],
  ["M9", 45.9, 102.0], ["M9", 45.9, 108.0], ["M9", 45.9, 114.0], ["M9", 51.3, 102.0], ["M9", 51.3, 108.0], ["M9", 51.3, 114.0],
  ["M9", 56.7, 102.0], ["M9", 56.7, 108.0], ["M9", 56.7, 114.0], ["M9", 89.1, 102.0], ["M9", 89.1, 108.0], ["M9", 89.1, 114.0],
  ["M9", 94.5, 102.0], ["M9", 94.5, 108.0], ["M9", 94.5, 114.0], ["M9", 99.9, 102.0], ["M9", 99.9, 108.0], ["M9", 99.9, 114.0],
  ["M9", 132.3, 102.0], ["M9", 132.3, 108.0], ["M9", 132.3, 114.0], ["M9", 137.7, 102.0], ["M9", 137.7, 108.0], ["M9", 137.7, 114.0],
  ["M9", 143.1, 102.0], ["M9", 143.1, 108.0], ["M9", 143.1, 114.0], ["M9", 175.5, 102.0], ["M9", 175.5, 108.0], ["M9", 175.5, 114.0],
  ["M9", 180.9, 102.0], ["M9", 180.9, 108.0], ["M9", 180.9, 114.0], ["M9", 186.3, 102.0], ["M9", 186.3, 108.0], ["M9", 186.3, 114.0],
  ["M9", 218.7, 102.0], ["M9", 218.7, 108.0], ["M9", 218.7, 114.0], ["M9", 224.1, 102.0], ["M9", 224.1, 108.0], ["M9", 224.1, 114.0],
  ["M9", 229.5, 102.0], ["M9", 229.5, 108.0], ["M9", 229.5, 114.0], ["M9", 261.9, 102.0], ["M9", 261.9, 108.0], ["M9", 261.9, 114.0],
  ["M9", 267.3, 102.0], ["M9", 267.3, 108.0], ["M9", 267.3, 114.0], ["M9", 272.7, 102.0], ["M9", 272.7, 108.0], ["M9", 272.7, 114.0],
  ["M9", 305.1, 102.0], ["M9", 305.1, 108.0], ["M9", 305.1, 114.0], ["M9", 310.5, 102.0], ["M9", 310.5, 108.0], ["M9", 310.5, 114.0],
  ["M9", 315.9, 102.0], ["M9", 315.9, 108.0], ["M9", 315.9, 114.0], ["M9", 348.3, 102.0], ["M9", 348.3, 108.0], ["M9", 348.3, 114.0],
  ["M9", 353.7, 102.0], ["M9", 353.7, 108.0], ["M9", 353.7, 114.0], ["M9", 359.1, 102.0], ["M9", 359.1, 108.0], ["M9", 359.1, 114.0],
  ["M9", 391.5, 102.0], ["M9", 391.5, 108.0], ["M9", 391.5, 114.0], ["M9", 396.9, 102.0], ["M9", 396.9, 108.0], ["M9", 396.9, 114.0],
  ["M9", 402.3, 102.0], ["M9", 402.3, 108.0], ["M9", 402.3, 114.0], ["M9", 434.7, 102.0], ["M9", 434.7, 108.0], ["M9", 434.7, 114.0],
  ["M9", 440.1, 102.0], ["M9", 440.1, 108.0], ["M9", 440.1, 114.0], ["M9", 445.5, 102.0], ["M9", 445.5, 108.0], ["M9", 445.5, 114.0],
  ["M9", 477.9, 102.0], ["M9", 477.9, 108.0], ["M9", 477.9, 114.0], ["M9", 483.3, 102.0], ["M9", 483.3, 108.0], ["M9", 483.3, 114.0],
  ["M9", 488.7, 102.0], ["M9", 488.7, 108.0], ["M9", 488.7, 114.0], ["M9", 521.1, 102.0], ["M9", 521.1, 108.0], ["M9", 521.1, 114.0],
  ["M9", 526.5, 102.0], ["M9", 526.5, 108.0], ["M9", 526.5, 114.0], ["M9", 531.9, 102.0], ["M9", 531.9, 108.0], ["M9", 531.9, 114.0],
  ["M9", 564.3, 102.0], ["M9", 564.3, 108.0], ["M9", 564.3, 114.0], ["M9", 569.7, 102.0], ["M9", 569.7, 108.0], ["M9", 569.7, 114.0],
  ["M9", 575.1, 102.0], ["M9", 575.1, 108.0], ["M9", 575.1, 114.0], ["M9", 607.5, 102.0], ["M9", 607.5, 108.0], ["M9", 607.5, 114.0],
  ["M9", 612.9, 102.0], ["M9", 612.9, 108.0], ["M9", 612.9, 114.0], ["M9", 618.3, 102.0], ["M9", 618.3, 108.0], ["M9", 618.3, 114.0],
  ["M9", 650.7, 102.0], ["M9", 650.7, 108.0], ["M9", 650.7, 114.0], ["M9", 656.1, 102.0], ["M9", 656.1, 108.0], ["M9", 656.1, 114.0],
  ["M9", 661.5, 102.0], ["M9", 661.5, 108.0], ["M9", 661.5, 114.0], ["M9", 8.1, 145.2], ["M9", 8.1, 151.2], ["M9", 8.1, 157.2],
  ["M9", 13.5, 145.2], ["M9", 13.5, 151.2], ["M9", 13.5, 157.2], ["M9", 45.9, 145.2], ["M9", 45.9, 151.2], ["M9", 45.9, 157.2],
  ["M9", 51.3, 145.2], ["M9", 51.3, 151.2], ["M9", 51.3, 157.2], ["M9", 56.7, 145.2], ["M9", 56.7, 151.2], ["M9", 56.7, 157.2],
  ["M9", 89.1, 145.2], ["M9", 89.1, 151.2], ["M9", 89.1, 157.2], ["M9", 94.5, 145.2], ["M9", 94.5, 151.2], ["M9", 94.5, 157.2],
  ["M9", 99.9, 145.2], ["M9", 99.9, 151.2], ["M9", 99.9, 157.2], ["M9", 132.3, 145.2], ["M9", 132.3, 151.2], ["M9", 132.3, 157.2],
  ["M9", 137.7, 145.2], ["M9", 137.7, 151.2], ["M9", 137.7, 157.2], ["M9", 143.1, 145.2], ["M9", 143.1, 151.2], ["M9", 143.1, 157.2],
  ["M9", 175.5, 145.2], ["M9", 175.5, 151.2], ["M9", 175.5, 157.2], ["M9", 180.9, 145.2], ["M9", 180.9, 151.2], ["M9", 180.9, 157.2],
  ["M9", 186.3, 145.2], ["M9", 186.3, 151.2], ["M9", 186.3, 157.2], ["M9", 218.7, 145.2], ["M9", 218.7, 151.2], ["M9", 218.7, 157.2],
  ["M9", 224.1, 145.2], ["M9", 224.1, 151.2], ["M9", 224.1, 157.2], ["M9", 229.5, 145.2], ["M9", 229.5, 151.2], ["M9", 229.5, 157.2],
  ["M9", 261.9, 145.2], ["M9", 261.9, 151.2], ["M9", 261.9, 157.2], ["M9", 267.3, 145.2], ["M9", 267.3, 151.2], ["M9", 267.3, 157.2],
  ["M9", 272.7, 145.2], ["M9", 272.7, 151.2], ["M9", 272.7, 157.2], ["M9", 305.1, 145.2], ["M9", 305.1, 151.2], ["M9", 305.1, 157.2],
  ["M9", 310.5, 145.2], ["M9", 310.5, 151.2], ["M9", 310.5, 157.2], ["M9", 315.9, 145.2], ["M9", 315.9, 151.2], ["M9", 315.9, 157.2],
  ["M9", 348.3, 145.2], ["M9", 348.3, 151.2], ["M9", 348.3, 157.2], ["M9", 353.7, 145.2], ["M9", 353.7, 151.2], ["M9", 353.7, 157.2],
  ["M9", 359.1, 145.2], ["M9", 359.1, 151.2], ["M9", 359.1, 157.2], ["M9", 391.5, 145.2], ["M9", 391.5, 151.2], ["M9", 391.5, 157.2],
  ["M9", 396.9, 145.2], ["M9", 396.9, 151.2], ["M9", 396.9, 157.2], ["M9", 402.3, 145.2], ["M9", 402.3, 151.2], ["M9", 402.3, 157.2],
  ["M9", 434.7, 145.2], ["M9", 434.7, 151.2], ["M9", 434.7, 157.2], ["M9", 440.1, 145.2], ["M9", 440.1, 151.2], ["M9", 440.1, 157.2],
  ["M9", 445.5, 145.2], ["M9", 445.5, 151.2], ["M9", 445.5, 157.2], ["M9", 477.9, 145.2], ["M9", 477.9, 151.2], ["M9", 477.9, 157.2],
  ["M9", 483.3, 145.2], ["M9", 483.3, 151.2], ["M9", 483.3, 157.2], ["M9", 488.7, 145.2], ["M9", 488.7, 151.2], ["M9", 488.7, 157.2],
  ["M9", 521.1, 145.2], ["M9", 521.1, 151.2], ["M9", 521.1, 157.2], ["M9", 526.5, 145.2], ["M9", 526.5, 151.2], ["M9", 526.5, 157.2],
  ["M9", 531.9, 145.2], ["M9", 531.9, 151.2], ["M9", 531.9, 157.2], ["M9", 564.3, 145.2], ["M9", 564.3, 151.2], ["M9", 564.3, 157.2],
  ["M9", 569.7, 145.2], ["M9", 569.7, 151.2], ["M9", 569.7, 157.2], ["M9", 575.1, 145.2], ["M9", 575.1, 151.2], ["M9", 575.1, 157.2],
  ["M9", 607.5, 145.2], ["M9", 607.5, 151.2], ["M9", 607.5, 157.2], ["M9", 612.9, 145.2], ["M9", 612.9, 151.2], ["M9", 612.9, 157.2],
  ["M9", 618.3, 145.2], ["M9", 618.3, 151.2], ["M9", 618.3, 157.2], ["M9", 650.7, 145.2], ["M9", 650.7, 151.2], ["M9", 650.7, 157.2],
  ["M9", 656.1, 145.2], ["M9", 656.1, 151.2], ["M9", 656.1, 157.2], ["M9", 661.5, 145.2], ["M9", 661.5, 151.2], ["M9", 661.5, 157.2],
  ["M9", 8.1, 188.4], ["M9", 8.1, 194.4], ["M9", 8.1, 200.4], ["M9", 13.5, 188.4], ["M9", 13.5, 194.4], ["M9", 13.5, 200.4],
  ["M9", 45.9, 188.4], ["M9", 45.9, 194.4], ["M9", 45.9, 200.4], ["M9", 51.3, 188.4], ["M9", 51.3, 194.4], ["M9", 51.3, 200.4],
  ["M9", 56.7, 188.4], ["M9", 56.7, 194.4], ["M9", 56.7, 200.4], ["M9", 89.1, 188.4], ["M9", 89.1, 194.4], ["M9", 89.1, 200.4],
  ["M9", 94.5, 188.4], ["M9", 94.5, 194.4], ["M9", 94.5, 200.4], ["M9", 99.9, 188.4], ["M9", 99.9, 194.4], ["M9", 99.9, 200.4],
  ["M9", 132.3, 188.4], ["M9", 132.3, 194.4], ["M9", 132.3, 200.4], ["M9", 137.7, 188.4], ["M9", 137.7, 194.4], ["M9", 137.7, 200.4],
  ["M9", 143.1, 188.4], ["M9", 143.1, 194.4], ["M9", 143.1, 200.4], ["M9", 175.5, 188.4], ["M9", 175.5, 194.4], ["M9", 175.5, 200.4],
  ["M9", 180.9, 188.4], ["M9", 180.9, 194.4], ["M9", 180.9, 200.4], ["M9", 186.3, 188.4], ["M9", 186.3, 194.4], ["M9", 186.3, 200.4],
  ["M9", 218.7, 188.4], ["M9", 218.7, 194.4], ["M9", 218.7, 200.4], ["M9", 224.1, 188.4], ["M9", 224.1, 194.4], ["M9", 224.1, 200.4],
  ["M9", 229.5, 188.4], ["M9", 229.5, 194.4], ["M9", 229.5, 200.4], ["M9", 261.9, 188.4], ["M9", 261.9, 194.4], ["M9", 261.9, 200.4],
  ["M9", 267.3, 188.4], ["M9", 267.3, 194.4], ["M9", 267.3, 200.4], ["M9", 272.7, 188.4], ["M9", 272.7, 194.4], ["M9", 272.7, 200.4],
  ["M9", 305.1, 188.4], ["M9", 305.1, 194.4], ["M9", 305.1, 200.4], ["M9", 310.5, 188.4], ["M9", 310.5, 194.4], ["M9", 310.5, 200.4],
  ["M9", 315.9, 188.4], ["M9", 315.9, 194.4], ["M9", 315.9, 200.4], ["M9", 348.3, 188.4], ["M9", 348.3, 194.4], ["M9", 348.3, 200.4],
  ["M9", 353.7, 188.4], ["M9", 353.7, 194.4], ["M9", 353.7, 200.4], ["M9", 359.1, 188.4], ["M9", 359.1, 194.4], ["M9", 359.1, 200.4],
  ["M9", 391.5, 188.4], ["M9", 391.5, 194.4], ["M9", 391.5, 200.4], ["M9", 396.9, 188.4], ["M9", 396.9, 194.4], ["M9", 396.9, 200.4],
  ["M9", 402.3, 188.4], ["M9", 402.3, 194.4], ["M9", 402.3, 200.4], ["M9", 434.7, 188.4], ["M9", 434.7, 194.4], ["M9", 434.7, 200.4],
  ["M9", 440.1, 188.4], ["M9", 440.1, 194.4], ["M9", 440.1, 200.4], ["M9", 445.5, 188.4], ["M9", 445.5, 194.4], ["M9", 445.5, 200.4],
  ["M9", 477.9, 188.4], ["M9", 477.9, 194.4], ["M9", 477.9, 200.4], ["M9", 483.3, 188.4], ["M9", 483.3, 194.4], ["M9", 483.3, 200.4],
  ["M9", 488.7, 188.4], ["M9", 488.7, 194.4], ["M9", 488.7, 200.4], ["M9", 521.1, 188.4], ["M9", 521.1, 194.4], ["M9", 521.1, 200.4],
  ["M9", 526.5, 188.4], ["M9", 526.5, 194.4], ["M9", 526.5, 200.4], ["M9", 531.9, 188.4], ["M9", 531.9, 194.4], ["M9", 531.9, 200.4],
  ["M9", 564.3, 188.4], ["M9", 564.3, 194.4], ["M9", 564.3, 200.4], ["M9", 569.7, 188.4], ["M9", 569.7, 194.4], ["M9", 569.7, 200.4],
  ["M9", 575.1, 188.4], ["M9", 575.1, 194.4], ["M9", 575.1, 200.4], ["M9", 607.5, 188.4], ["M9", 607.5, 194.4], ["M9", 607.5, 200.4],
  ["M9", 612.9, 188.4], ["M9", 612.9, 194.4], ["M9", 612.9, 200.4], ["M9", 618.3, 188.4], ["M9", 618.3, 194.4], ["M9", 618.3, 200.4],
  ["M9", 650.7, 188.4], ["M9", 650.7, 194.4], ["M9", 650.7, 200.4], ["M9", 656.1, 188.4], ["M9", 656.1, 194.4], ["M9", 656.1, 200.4],
  ["M9", 661.5, 188.4], ["M9", 661.5, 194.4], ["M9", 661.5, 200.4], ["M9", 261.9, 231.6], ["M9", 261.9, 237.6], ["M9", 261.9, 243.6],
  ["M9", 267.3, 231.6], ["M9", 267.3, 237.6], ["M9", 267.3, 243.6], ["M9", 272.7, 231.6], ["M9", 272.7, 237.6], ["M9", 272.7, 243.6],
  ["M9", 305.1, 231.6], ["M9", 305.1, 237.6], ["M9", 305.1, 243.6], ["M9", 310.5, 231.6], ["M9", 310.5, 237.6], ["M9", 310.5, 243.6],
  ["M9", 315.9, 231.6], ["M9", 315.9, 237.6], ["M9", 315.9, 243.6], ["M9", 348.3, 231.6], ["M9", 348.3, 237.6], ["M9", 348.3, 243.6],
  ["M9", 353.7, 231.6], ["M9", 353.7, 237.6], ["M9", 353.7, 243.6], ["M9", 359.1, 231.6], ["M9", 359.1, 237.6], ["M9", 359.1, 243.6],
  ["M9", 391.5, 231.6], ["M9", 391.5, 237.6], ["M9", 391.5, 243.6], ["M9", 396.9, 231.6], ["M9", 396.9, 237.6], ["M9", 396.9, 243.6],
  ["M9", 402.3, 231.6], ["M9", 402.3, 237.6], ["M9", 402.3, 243.6], ["M9", 434.7, 231.6], ["M9", 434.7, 237.6], ["M9", 434.7, 243.6],
  ["M9", 440.1, 231.6], ["M9", 440.1, 237.6], ["M9", 440.1, 243.6], ["M9", 445.5, 231.6], ["M9", 445.5, 237.6], ["M9", 445.5, 243.6],
  ["M9", 477.9, 231.6], ["M9", 477.9, 237.6], ["M9", 477.9, 243.6], ["M9", 483.3, 231.6], ["M9", 483.3, 237.6], ["M9", 483.3, 243.6],
  ["M9", 488.7, 231.6], ["M9", 488.7, 237.6], ["M9", 488.7, 243.6], ["M9", 521.1, 231.6], ["M9", 521.1, 237.6], ["M9", 521.1, 243.6],
  ["M9", 526.5, 231.6], ["M9", 526.5, 237.6], ["M9", 526.5, 243.6], ["M9", 531.9, 231.6], ["M9", 531.9, 237.6], ["M9", 531.9, 243.6],
  ["M9", 564.3, 231.6], ["M9", 564.3, 237.6], ["M9", 564.3, 243.6], ["M9", 569.7, 231.6], ["M9", 569.7, 237.6], ["M9", 569.7, 243.6],
  ["M9", 575.1, 231.6], ["M9", 575.1, 237.6], ["M9", 575.1, 243.6], ["M9", 607.5, 231.6], ["M9", 607.5, 237.6], ["M9", 607.5, 243.6],
  ["M9", 612.9, 231.6], ["M9", 612.9, 237.6], ["M9", 612.9, 243.6], ["M9", 618.3, 231.6], ["M9", 618.3, 237.6], ["M9", 618.3, 243.6],
  ["M9", 650.7, 231.6], ["M9", 650.7, 237.6], ["M9", 650.7, 243.6], ["M9", 656.1, 231.6], ["M9", 656.1, 237.6], ["M9", 656.1, 243.6],
  ["M9", 661.5, 231.6], ["M9", 661.5, 237.6], ["M9", 661.5, 243.6], ["M9", 261.9, 274.8], ["M9", 261.9, 280.8], ["M9", 261.9, 286.8],
  ["M9", 267.3, 274.8], ["M9", 267.3, 280.8], ["M9", 267.3, 286.8], ["M9", 272.7, 274.8], ["M9", 272.7, 280.8], ["M9", 272.7, 286.8],
  ["M9", 305.1, 274.8], ["M9", 305.1, 280.8], ["M9", 305.1, 286.8], ["M9", 310.5, 274.8], ["M9", 310.5, 280.8], ["M9", 310.5, 286.8],
  ["M9", 315.9, 274.8], ["M9", 315.9, 280.8], ["M9", 315.9, 286.8], ["M9", 348.3, 274.8], ["M9", 348.3, 280.8], ["M9", 348.3, 286.8],
  ["M9", 353.7, 274.8], ["M9", 353.7, 280.8], ["M9", 353.7, 286.8], ["M9", 359.1, 274.8], ["M9", 359.1, 280.8], ["M9", 359.1, 286.8],
  ["M9", 391.5, 274.8], ["M9", 391.5, 280.8], ["M9", 391.5, 286.8], ["M9", 396.9, 274.8], ["M9", 396.9, 280.8], ["M9", 396.9, 286.8],
  ["M9", 402.3, 274.8], ["M9", 402.3, 280.8], ["M9", 402.3, 286.8], ["M9", 434.7, 274.8], ["M9", 434.7, 280.8], ["M9", 434.7, 286.8],
  ["M9", 440.1, 274.8], ["M9", 440.1, 280.8], ["M9", 440.1, 286.8], ["M9", 445.5, 274.8], ["M9", 445.5, 280.8], ["M9", 445.5, 286.8],
  ["M9", 477.9, 274.8], ["M9", 477.9, 280.8], ["M9", 477.9, 286.8], ["M9", 483.3, 274.8], ["M9", 483.3, 280.8], ["M9", 483.3, 286.8],
  ["M9", 488.7, 274.8], ["M9", 488.7, 280.8], ["M9", 488.7, 286.8], ["M9", 521.1, 274.8], ["M9", 521.1, 280.8], ["M9", 521.1, 286.8],
  ["M9", 526.5, 274.8], ["M9", 526.5, 280.8], ["M9", 526.5, 286.8], ["M9", 531.9, 274.8], ["M9", 531.9, 280.8], ["M9", 531.9, 286.8],
  ["M9", 564.3, 274.8], ["M9", 564.3, 280.8], ["M9", 564.3, 286.8], ["M9", 569.7, 274.8], ["M9", 569.7, 280.8], ["M9", 569.7, 286.8],
  ["M9", 575.1, 274.8], ["M9", 575.1, 280.8], ["M9", 575.1, 286.8], ["M9", 607.5, 274.8], ["M9", 607.5, 280.8], ["M9", 607.5, 286.8],
  ["M9", 612.9, 274.8], ["M9", 612.9, 280.8], ["M9", 612.9, 286.8], ["M9", 618.3, 274.8], ["M9", 618.3, 280.8], ["M9", 618.3, 286.8],
  ["M9", 650.7, 274.8], ["M9", 650.7, 280.8], ["M9", 650.7, 286.8], ["M9", 656.1, 274.8], ["M9", 656.1, 280.8], ["M9", 656.1, 286.8],
  ["M9", 661.5, 274.8], ["M9", 661.5, 280.8], ["M9", 661.5, 286.8], ["M9", 261.9, 318.0], ["M9", 261.9, 324.0], ["M9", 261.9, 330.0],
  ["M9", 267.3, 318.0], ["M9", 267.3, 324.0], ["M9", 267.3, 330.0], ["M9", 272.7, 318.0], ["M9", 272.7, 324.0], ["M9", 272.7, 330.0],
  ["M9", 305.1, 318.0], ["M9", 305.1, 324.0], ["M9", 305.1, 330.0], ["M9", 310.5, 318.0], ["M9", 310.5, 324.0], ["M9", 310.5, 330.0],
  ["M9", 315.9, 318.0], ["M9", 315.9, 324.0], ["M9", 315.9, 330.0], ["M9", 348.3, 318.0], ["M9", 348.3, 324.0], ["M9", 348.3, 330.0],
  ["M9", 353.7, 318.0], ["M9", 353.7, 324.0], ["M9", 353.7, 330.0], ["M9", 359.1, 318.0], ["M9", 359.1, 324.0], ["M9", 359.1, 330.0],
  ["M9", 391.5, 318.0], ["M9", 391.5, 324.0], ["M9", 391.5, 330.0], ["M9", 396.9, 318.0], ["M9", 396.9, 324.0], ["M9", 396.9, 330.0],
  ["M9", 402.3, 318.0], ["M9", 402.3, 324.0], ["M9", 402.3, 330.0], ["M9", 434.7, 318.0], ["M9", 434.7, 324.0], ["M9", 434.7, 330.0],
  ["M9", 440.1, 318.0], ["M9", 440.1, 324.0], ["M9", 440.1, 330.0], ["M9", 445.5, 318.0], ["M9", 445.5, 324.0], ["M9", 445.5, 330.0],
  ["M9", 477.9, 318.0], ["M9", 477.9, 324.0], ["M9", 477.9, 330.0], ["M9", 483.3, 318.0], ["M9", 483.3, 324.0], ["M9", 483.3, 330.0],
  ["M9", 488.7, 318.0], ["M9", 488.7, 324.0], ["M9", 488.7, 330.0], ["M9", 521.1, 318.0], ["M9", 521.1, 324.0], ["M9", 521.1, 330.0],
  ["M9", 526.5, 318.0], ["M9", 526.5, 324.0], ["M9", 526.5, 330.0], ["M9", 531.9, 318.0], ["M9", 531.9, 324.0], ["M9", 531.9, 330.0],
  ["M9", 564.3, 318.0], ["M9", 564.3, 324.0], ["M9", 564.3, 330.0], ["M9", 569.7, 318.0], ["M9", 569.7, 324.0], ["M9", 569.7, 330.0],
  ["M9", 575.1, 318.0], ["M9", 575.1, 324.0], ["M9", 575.1, 330.0], ["M9", 607.5, 318.0], ["M9", 607.5, 324.0], ["M9", 607.5, 330.0],
  ["M9", 612.9, 318.0], ["M9", 612.9, 324.0], ["M9", 612.9, 330.0], ["M9", 618.3, 318.0], ["M9", 618.3, 324.0], ["M9", 618.3, 330.0],
  ["M9", 650.7, 318.0], ["M9", 650.7, 324.0], ["M9", 650.7, 330.0], ["M9", 656.1, 318.0], ["M9", 656.1, 324.0], ["M9", 656.1, 330.0],
  ["M9", 661.5, 318.0], ["M9", 661.5, 324.0], ["M9", 661.5, 330.0], ["M9", 261.9, 361.2], ["M9", 261.9, 367.2], ["M9", 261.9, 373.2],
  ["M9", 267.3, 361.2], ["M9", 267.3, 367.2], ["M9", 267.3, 373.2], ["M9", 272.7, 361.2], ["M9", 272.7, 367.2], ["M9", 272.7, 373.2],
  ["M9", 305.1, 361.2], ["M9", 305.1, 367.2], ["M9", 305.1, 373.2], ["M9", 310.5, 361.2], ["M9", 310.5, 367.2], ["M9", 310.5, 373.2],
  ["M9", 315.9, 361.2], ["M9", 315.9, 367.2], ["M9", 315.9, 373.2], ["M9", 348.3, 361.2], ["M9", 348.3, 367.2], ["M9", 348.3, 373.2],
  ["M9", 353.7, 361.2], ["M9", 353.7, 367.2], ["M9", 353.7, 373.2], ["M9", 359.1, 361.2], ["M9", 359.1, 367.2], ["M9", 359.1, 373.2],
  ["M9", 391.5, 361.2], ["M9", 391.5, 367.2], ["M9", 391.5, 373.2], ["M9", 396.9, 361.2], ["M9", 396.9, 367.2], ["M9", 396.9, 373.2],
  ["M9", 402.3, 361.2], ["M9", 402.3, 367.2], ["M9", 402.3, 373.2], ["M9", 434.7, 361.2], ["M9", 434.7, 367.2], ["M9", 434.7, 373.2],
  ["M9", 440.1, 361.2], ["M9", 440.1, 367.2], ["M9", 440.1, 373.2], ["M9", 445.5, 361.2], ["M9", 445.5, 367.2], ["M9", 445.5, 373.2],
  ["M9", 477.9, 361.2], ["M9", 477.9, 367.2], ["M9", 477.9, 373.2], ["M9", 483.3, 361.2], ["M9", 483.3, 367.2], ["M9", 483.3, 373.2],
  ["M9", 488.7, 361.2], ["M9", 488.7, 367.2], ["M9", 488.7, 373.2], ["M9", 521.1, 361.2], ["M9", 521.1, 367.2], ["M9", 521.1, 373.2],
  ["M9", 526.5, 361.2], ["M9", 526.5, 367.2], ["M9", 526.5, 373.2], ["M9", 531.9, 361.2], ["M9", 531.9, 367.2], ["M9", 531.9, 373.2],
  ["M9", 564.3, 361.2], ["M9", 564.3, 367.2], ["M9", 564.3, 373.2], ["M9", 569.7, 361.2], ["M9", 569.7, 367.2], ["M9", 569.7, 373.2],
  ["M9", 575.1, 361.2], ["M9", 575.1, 367.2], ["M9", 575.1, 373.2], ["M9", 607.5, 361.2], ["M9", 607.5, 367.2], ["M9", 607.5, 373.2],
  ["M9", 612.9, 361.2], ["M9", 612.9, 367.2], ["M9", 612.9, 373.2], ["M9", 618.3, 361.2], ["M9", 618.3, 367.2], ["M9", 618.3, 373.2],
  ["M9", 650.7, 361.2], ["M9", 650.7, 367.2], ["M9", 650.7, 373.2], ["M9", 656.1, 361.2], ["M9", 656.1, 367.2], ["M9", 656.1, 373.2],
  ["M9", 661.5, 361.2], ["M9", 661.5, 367.2], ["M9", 661.5, 373.2],
]
sources.VSS = [
  ["M9", 21.6, 37.2], ["M9", 21.6, 43.2], ["M9", 21.6, 49.2], ["M9", 27.0, 37.2], ["M9", 27.0, 43.2], ["M9", 27.0, 49.2],
  ["M9", 32.4, 37.2], ["M9", 32.4, 43.2], ["M9", 32.4, 49.2], ["M9", 64.8, 37.2], ["M9", 64.8, 43.2], ["M9", 64.8, 49.2],
  ["M9", 70.2, 37.2], ["M9", 70.2, 43.2], ["M9", 70.2, 49.2], ["M9", 75.6, 37.2], ["M9", 75.6, 43.2], ["M9", 75.6, 49.2],
  ["M9", 108.0, 37.2], ["M9", 108.0, 43.2], ["M9", 108.0, 49.2], ["M9", 113.4, 37.2], ["M9", 113.4, 43.2], ["M9", 113.4, 49.2],
  ["M9", 118.8, 37.2], ["M9", 118.8, 43.2], ["M9", 118.8, 49.2], ["M9", 151.2, 37.2], ["M9", 151.2, 43.2], ["M9", 151.2, 49.2],
  ["M9", 156.6, 37.2], ["M9", 156.6, 43.2], ["M9", 156.6, 49.2], ["M9", 162.0, 37.2], ["M9", 162.0, 43.2], ["M9", 162.0, 49.2],
  ["M9", 194.4, 37.2], ["M9", 194.4, 43.2], ["M9", 194.4, 49.2], ["M9", 199.8, 37.2], ["M9", 199.8, 43.2], ["M9", 199.8, 49.2],
  ["M9", 205.2, 37.2], ["M9", 205.2, 43.2], ["M9", 205.2, 49.2], ["M9", 237.6, 37.2], ["M9", 237.6, 43.2], ["M9", 237.6, 49.2],
  ["M9", 243.0, 37.2], ["M9", 243.0, 43.2], ["M9", 243.0, 49.2], ["M9", 248.4, 37.2], ["M9", 248.4, 43.2], ["M9", 248.4, 49.2],
  ["M9", 280.8, 37.2], ["M9", 280.8, 43.2], ["M9", 280.8, 49.2], ["M9", 286.2, 37.2], ["M9", 286.2, 43.2], ["M9", 286.2, 49.2],
  ["M9", 291.6, 37.2], ["M9", 291.6, 43.2], ["M9", 291.6, 49.2], ["M9", 324.0, 37.2], ["M9", 324.0, 43.2], ["M9", 324.0, 49.2],
  ["M9", 329.4, 37.2], ["M9", 329.4, 43.2], ["M9", 329.4, 49.2], ["M9", 334.8, 37.2], ["M9", 334.8, 43.2], ["M9", 334.8, 49.2],
  ["M9", 367.2, 37.2], ["M9", 367.2, 43.2], ["M9", 367.2, 49.2], ["M9", 372.6, 37.2], ["M9", 372.6, 43.2], ["M9", 372.6, 49.2],
  ["M9", 378.0, 37.2], ["M9", 378.0, 43.2], ["M9", 378.0, 49.2], ["M9", 410.4, 37.2], ["M9", 410.4, 43.2], ["M9", 410.4, 49.2],
  ["M9", 415.8, 37.2], ["M9", 415.8, 43.2], ["M9", 415.8, 49.2], ["M9", 421.2, 37.2], ["M9", 421.2, 43.2], ["M9", 421.2, 49.2],
  ["M9", 453.6, 37.2], ["M9", 453.6, 43.2], ["M9", 453.6, 49.2], ["M9", 459.0, 37.2], ["M9", 459.0, 43.2], ["M9", 459.0, 49.2],
  ["M9", 464.4, 37.2], ["M9", 464.4, 43.2], ["M9", 464.4, 49.2], ["M9", 496.8, 37.2], ["M9", 496.8, 43.2], ["M9", 496.8, 49.2],
  ["M9", 502.2, 37.2], ["M9", 502.2, 43.2], ["M9", 502.2, 49.2], ["M9", 507.6, 37.2], ["M9", 507.6, 43.2], ["M9", 507.6, 49.2],
  ["M9", 540.0, 37.2], ["M9", 540.0, 43.2], ["M9", 540.0, 49.2], ["M9", 545.4, 37.2], ["M9", 545.4, 43.2], ["M9", 545.4, 49.2],
  ["M9", 550.8, 37.2], ["M9", 550.8, 43.2], ["M9", 550.8, 49.2], ["M9", 583.2, 37.2], ["M9", 583.2, 43.2], ["M9", 583.2, 49.2],
  ["M9", 588.6, 37.2], ["M9", 588.6, 43.2], ["M9", 588.6, 49.2], ["M9", 594.0, 37.2], ["M9", 594.0, 43.2], ["M9", 594.0, 49.2],
  ["M9", 626.4, 37.2], ["M9", 626.4, 43.2], ["M9", 626.4, 49.2], ["M9", 631.8, 37.2], ["M9", 631.8, 43.2], ["M9", 631.8, 49.2],
  ["M9", 637.2, 37.2], ["M9", 637.2, 43.2], ["M9", 637.2, 49.2], ["M9", 21.6, 80.4], ["M9", 21.6, 86.4], ["M9", 21.6, 92.4],
  ["M9", 27.0, 80.4], ["M9", 27.0, 86.4], ["M9", 27.0, 92.4], ["M9", 32.4, 80.4], ["M9", 32.4, 86.4], ["M9", 32.4, 92.4],
  ["M9", 64.8, 80.4], ["M9", 64.8, 86.4], ["M9", 64.8, 92.4], ["M9", 70.2, 80.4], ["M9", 70.2, 86.4], ["M9", 70.2, 92.4],
  ["M9", 75.6, 80.4], ["M9", 75.6, 86.4], ["M9", 75.6, 92.4], ["M9", 108.0, 80.4], ["M9", 108.0, 86.4], ["M9", 108.0, 92.4],
  ["M9", 113.4, 80.4], ["M9", 113.4, 86.4], ["M9", 113.4, 92.4], ["M9", 118.8, 80.4], ["M9", 118.8, 86.4], ["M9", 118.8, 92.4],
  ["M9", 151.2, 80.4], ["M9", 151.2, 86.4], ["M9", 151.2, 92.4], ["M9", 156.6, 80.4], ["M9", 156.6, 86.4], ["M9", 156.6, 92.4],
  ["M9", 162.0, 80.4], ["M9", 162.0, 86.4], ["M9", 162.0, 92.4], ["M9", 194.4, 80.4], ["M9", 194.4, 86.4], ["M9", 194.4, 92.4],
  ["M9", 199.8, 80.4], ["M9", 199.8, 86.4], ["M9", 199.8, 92.4], ["M9", 205.2, 80.4], ["M9", 205.2, 86.4], ["M9", 205.2, 92.4],
  ["M9", 237.6, 80.4], ["M9", 237.6, 86.4], ["M9", 237.6, 92.4], ["M9", 243.0, 80.4], ["M9", 243.0, 86.4], ["M9", 243.0, 92.4],
  ["M9", 248.4, 80.4], ["M9", 248.4, 86.4], ["M9", 248.4, 92.4], ["M9", 280.8, 80.4], ["M9", 280.8, 86.4], ["M9", 280.8, 92.4],
  ["M9", 286.2, 80.4], ["M9", 286.2, 86.4], ["M9", 286.2, 92.4], ["M9", 291.6, 80.4], ["M9", 291.6, 86.4], ["M9", 291.6, 92.4],
  ["M9", 324.0, 80.4], ["M9", 324.0, 86.4], ["M9", 324.0, 92.4], ["M9", 329.4, 80.4], ["M9", 329.4, 86.4], ["M9", 329.4, 92.4],
  ["M9", 334.8, 80.4], ["M9", 334.8, 86.4], ["M9", 334.8, 92.4], ["M9", 367.2, 80.4], ["M9", 367.2, 86.4], ["M9", 367.2, 92.4],
  ["M9", 372.6, 80.4], ["M9", 372.6, 86.4], ["M9", 372.6, 92.4], ["M9", 378.0, 80.4], ["M9", 378.0, 86.4], ["M9", 378.0, 92.4],
  ["M9", 410.4, 80.4], ["M9", 410.4, 86.4], ["M9", 410.4, 92.4], ["M9", 415.8, 80.4], ["M9", 415.8, 86.4], ["M9", 415.8, 92.4],
  ["M9", 421.2, 80.4], ["M9", 421.2, 86.4], ["M9", 421.2, 92.4], ["M9", 453.6, 80.4], ["M9", 453.6, 86.4], ["M9", 453.6, 92.4],
  ["M9", 459.0, 80.4], ["M9", 459.0, 86.4], ["M9", 459.0, 92.4], ["M9", 464.4, 80.4], ["M9", 464.4, 86.4], ["M9", 464.4, 92.4],
  ["M9", 496.8, 80.4], ["M9", 496.8, 86.4], ["M9", 496.8, 92.4], ["M9", 502.2, 80.4], ["M9", 502.2, 86.4], ["M9", 502.2, 92.4],
  ["M9", 507.6, 80.4], ["M9", 507.6, 86.4], ["M9", 507.6, 92.4], ["M9", 540.0, 80.4], ["M9", 540.0, 86.4], ["M9", 540.0, 92.4],
  ["M9", 545.4, 80.4], ["M9", 545.4, 86.4], ["M9", 545.4, 92.4], ["M9", 550.8, 80.4], ["M9", 550.8, 86.4], ["M9", 550.8, 92.4],
  ["M9", 583.2, 80.4], ["M9", 583.2, 86.4], ["M9", 583.2, 92.4], ["M9", 588.6, 80.4], ["M9", 588.6, 86.4], ["M9", 588.6, 92.4],
  ["M9", 594.0, 80.4], ["M9", 594.0, 86.4], ["M9", 594.0, 92.4], ["M9", 626.4, 80.4], ["M9", 626.4, 86.4], ["M9", 626.4, 92.4],
  ["M9", 631.8, 80.4], ["M9", 631.8, 86.4], ["M9", 631.8, 92.4], ["M9", 637.2, 80.4], ["M9", 637.2, 86.4], ["M9", 637.2, 92.4],
  ["M9", 21.6, 123.6], ["M9", 21.6, 129.6], ["M9", 21.6, 135.6], ["M9", 27.0, 123.6], ["M9", 27.0, 129.6], ["M9", 27.0, 135.6],
  ["M9", 32.4, 123.6], ["M9", 32.4, 129.6], ["M9", 32.4, 135.6], ["M9", 64.8, 123.6], ["M9", 64.8, 129.6], ["M9", 64.8, 135.6],
  ["M9", 70.2, 123.6], ["M9", 70.2, 129.6], ["M9", 70.2, 135.6], ["M9", 75.6, 123.6], ["M9", 75.6, 129.6], ["M9", 75.6, 135.6],
  ["M9", 108.0, 123.6], ["M9", 108.0, 129.6], ["M9", 108.0, 135.6], ["M9", 113.4, 123.6], ["M9", 113.4, 129.6], ["M9", 113.4, 135.6],
  ["M9", 118.8, 123.6], ["M9", 118.8, 129.6], ["M9", 118.8, 135.6], ["M9", 151.2, 123.6], ["M9", 151.2, 129.6], ["M9", 151.2, 135.6],
  ["M9", 156.6, 123.6], ["M9", 156.6, 129.6], ["M9", 156.6, 135.6], ["M9", 162.0, 123.6], ["M9", 162.0, 129.6], ["M9", 162.0, 135.6],
  ["M9", 194.4, 123.6], ["M9", 194.4, 129.6], ["M9", 194.4, 135.6], ["M9", 199.8, 123.6], ["M9", 199.8, 129.6], ["M9", 199.8, 135.6],
  ["M9", 205.2, 123.6], ["M9", 205.2, 129.6], ["M9", 205.2, 135.6], ["M9", 237.6, 123.6], ["M9", 237.6, 129.6], ["M9", 237.6, 135.6],
  ["M9", 243.0, 123.6], ["M9", 243.0, 129.6], ["M9", 243.0, 135.6], ["M9", 248.4, 123.6], ["M9", 248.4, 129.6], ["M9", 248.4, 135.6],
  ["M9", 280.8, 123.6], ["M9", 280.8, 129.6], ["M9", 280.8, 135.6], ["M9", 286.2, 123.6], ["M9", 286.2, 129.6], ["M9", 286.2, 135.6],
  ["M9", 291.6, 123.6], ["M9", 291.6, 129.6], ["M9", 291.6, 135.6], ["M9", 324.0, 123.6], ["M9", 324.0, 129.6], ["M9", 324.0, 135.6],
  ["M9", 329.4, 123.6], ["M9", 329.4, 129.6], ["M9", 329.4, 135.6], ["M9", 334.8, 123.6], ["M9", 334.8, 129.6], ["M9", 334.8, 135.6],
  ["M9", 367.2, 123.6], ["M9", 367.2, 129.6], ["M9", 367.2, 135.6], ["M9", 372.6, 123.6], ["M9", 372.6, 129.6], ["M9", 372.6, 135.6],
  ["M9", 378.0, 123.6], ["M9", 378.0, 129.6], ["M9", 378.0, 135.6], ["M9", 410.4, 123.6], ["M9", 410.4, 129.6], ["M9", 410.4, 135.6],
  ["M9", 415.8, 123.6], ["M9", 415.8, 129.6], ["M9", 415.8, 135.6], ["M9", 421.2, 123.6], ["M9", 421.2, 129.6], ["M9", 421.2, 135.6],
  ["M9", 453.6, 123.6], ["M9", 453.6, 129.6], ["M9", 453.6, 135.6], ["M9", 459.0, 123.6], ["M9", 459.0, 129.6], ["M9", 459.0, 135.6],
  ["M9", 464.4, 123.6], ["M9", 464.4, 129.6], ["M9", 464.4, 135.6], ["M9", 496.8, 123.6], ["M9", 496.8, 129.6], ["M9", 496.8, 135.6],
  ["M9", 502.2, 123.6], ["M9", 502.2, 129.6], ["M9", 502.2, 135.6], ["M9", 507.6, 123.6], ["M9", 507.6, 129.6], ["M9", 507.6, 135.6],
  ["M9", 540.0, 123.6], ["M9", 540.0, 129.6], ["M9", 540.0, 135.6], ["M9", 545.4, 123.6], ["M9", 545.4, 129.6], ["M9", 545.4, 135.6],
  ["M9", 550.8, 123.6], ["M9", 550.8, 129.6], ["M9", 550.8, 135.6], ["M9", 583.2, 123.6], ["M9", 583.2, 129.6], ["M9", 583.2, 135.6],
  ["M9", 588.6, 123.6], ["M9", 588.6, 129.6], ["M9", 588.6, 135.6], ["M9", 594.0, 123.6], ["M9", 594.0, 129.6], ["M9", 594.0, 135.6],
  ["M9", 626.4, 123.6], ["M9", 626.4, 129.6], ["M9", 626.4, 135.6], ["M9", 631.8, 123.6], ["M9", 631.8, 129.6], ["M9", 631.8, 135.6],
  ["M9", 637.2, 123.6], ["M9", 637.2, 129.6], ["M9", 637.2, 135.6], ["M9", 21.6, 166.8], ["M9", 21.6, 172.8], ["M9", 21.6, 178.8],
  ["M9", 27.0, 166.8], ["M9", 27.0, 172.8], ["M9", 27.0, 178.8], ["M9", 32.4, 166.8], ["M9", 32.4, 172.8], ["M9", 32.4, 178.8],
  ["M9", 64.8, 166.8], ["M9", 64.8, 172.8], ["M9", 64.8, 178.8], ["M9", 70.2, 166.8], ["M9", 70.2, 172.8], ["M9", 70.2, 178.8],
  ["M9", 75.6, 166.8], ["M9", 75.6, 172.8], ["M9", 75.6, 178.8], ["M9", 108.0, 166.8], ["M9", 108.0, 172.8], ["M9", 108.0, 178.8],
  ["M9", 113.4, 166.8], ["M9", 113.4, 172.8], ["M9", 113.4, 178.8], ["M9", 118.8, 166.8], ["M9", 118.8, 172.8], ["M9", 118.8, 178.8],
  ["M9", 151.2, 166.8], ["M9", 151.2, 172.8], ["M9", 151.2, 178.8], ["M9", 156.6, 166.8], ["M9", 156.6, 172.8], ["M9", 156.6, 178.8],
  ["M9", 162.0, 166.8], ["M9", 162.0, 172.8], ["M9", 162.0, 178.8], ["M9", 194.4, 166.8], ["M9", 194.4, 172.8], ["M9", 194.4, 178.8],
  ["M9", 199.8, 166.8], ["M9", 199.8, 172.8], ["M9", 199.8, 178.8], ["M9", 205.2, 166.8], ["M9", 205.2, 172.8], ["M9", 205.2, 178.8],
  ["M9", 237.6, 166.8], ["M9", 237.6, 172.8], ["M9", 237.6, 178.8], ["M9", 243.0, 166.8], ["M9", 243.0, 172.8], ["M9", 243.0, 178.8],
  ["M9", 248.4, 166.8], ["M9", 248.4, 172.8], ["M9", 248.4, 178.8], ["M9", 280.8, 166.8], ["M9", 280.8, 172.8], ["M9", 280.8, 178.8],
  ["M9", 286.2, 166.8], ["M9", 286.2, 172.8], ["M9", 286.2, 178.8], ["M9", 291.6, 166.8], ["M9", 291.6, 172.8], ["M9", 291.6, 178.8],
  ["M9", 324.0, 166.8], ["M9", 324.0, 172.8], ["M9", 324.0, 178.8], ["M9", 329.4, 166.8], ["M9", 329.4, 172.8], ["M9", 329.4, 178.8],
  ["M9", 334.8, 166.8], ["M9", 334.8, 172.8], ["M9", 334.8, 178.8], ["M9", 367.2, 166.8], ["M9", 367.2, 172.8], ["M9", 367.2, 178.8],
  ["M9", 372.6, 166.8], ["M9", 372.6, 172.8], ["M9", 372.6, 178.8], ["M9", 378.0, 166.8], ["M9", 378.0, 172.8], ["M9", 378.0, 178.8],
  ["M9", 410.4, 166.8], ["M9", 410.4, 172.8], ["M9", 410.4, 178.8], ["M9", 415.8, 166.8], ["M9", 415.8, 172.8], ["M9", 415.8, 178.8],
  ["M9", 421.2, 166.8], ["M9", 421.2, 172.8], ["M9", 421.2, 178.8], ["M9", 453.6, 166.8], ["M9", 453.6, 172.8], ["M9", 453.6, 178.8],
  ["M9", 459.0, 166.8], ["M9", 459.0, 172.8], ["M9", 459.0, 178.8], ["M9", 464.4, 166.8], ["M9", 464.4, 172.8], ["M9", 464.4, 178.8],
  ["M9", 496.8, 166.8], ["M9", 496.8, 172.8], ["M9", 496.8, 178.8], ["M9", 502.2, 166.8], ["M9", 502.2, 172.8], ["M9", 502.2, 178.8],
  ["M9", 507.6, 166.8], ["M9", 507.6, 172.8], ["M9", 507.6, 178.8], ["M9", 540.0, 166.8], ["M9", 540.0, 172.8], ["M9", 540.0, 178.8],
  ["M9", 545.4, 166.8], ["M9", 545.4, 172.8], ["M9", 545.4, 178.8], ["M9", 550.8, 166.8], ["M9", 550.8, 172.8], ["M9", 550.8, 178.8],
  ["M9", 583.2, 166.8], ["M9", 583.2, 172.8], ["M9", 583.2, 178.8], ["M9", 588.6, 166.8], ["M9", 588.6, 172.8], ["M9", 588.6, 178.8],
  ["M9", 594.0, 166.8], ["M9", 594.0, 172.8], ["M9", 594.0, 178.8], ["M9", 626.4, 166.8], ["M9", 626.4, 172.8], ["M9", 626.4, 178.8],
  ["M9", 631.8, 166.8], ["M9", 631.8, 172.8], ["M9", 631.8, 178.8], ["M9", 637.2, 166.8], ["M9", 637.2, 172.8], ["M9", 637.2, 178.8],
  ["M9", 21.6, 210.0], ["M9", 21.6, 216.0], ["M9", 21.6, 222.0], ["M9", 27.0, 210.0], ["M9", 27.0, 216.0], ["M9", 27.0, 222.0],
  ["M9", 32.4, 210.0], ["M9", 32.4, 216.0], ["M9", 32.4, 222.0], ["M9", 64.8, 210.0], ["M9", 64.8, 216.0], ["M9", 64.8, 222.0],
  ["M9", 70.2, 210.0], ["M9", 70.2, 216.0], ["M9", 70.2, 222.0], ["M9", 75.6, 210.0], ["M9", 75.6, 216.0], ["M9", 75.6, 222.0],
  ["M9", 108.0, 210.0], ["M9", 108.0, 216.0], ["M9", 108.0, 222.0], ["M9", 113.4, 210.0], ["M9", 113.4, 216.0], ["M9", 113.4, 222.0],
  ["M9", 118.8, 210.0], ["M9", 118.8, 216.0], ["M9", 118.8, 222.0], ["M9", 151.2, 210.0], ["M9", 151.2, 216.0], ["M9", 151.2, 222.0],
  ["M9", 156.6, 210.0], ["M9", 156.6, 216.0], ["M9", 156.6, 222.0], ["M9", 162.0, 210.0], ["M9", 162.0, 216.0], ["M9", 162.0, 222.0],
  ["M9", 194.4, 210.0], ["M9", 194.4, 216.0], ["M9", 194.4, 222.0], ["M9", 199.8, 210.0], ["M9", 199.8, 216.0], ["M9", 199.8, 222.0],
  ["M9", 205.2, 210.0], ["M9", 205.2, 216.0], ["M9", 205.2, 222.0], ["M9", 237.6, 210.0], ["M9", 237.6, 216.0], ["M9", 237.6, 222.0],
  ["M9", 243.0, 210.0], ["M9", 243.0, 216.0], ["M9", 243.0, 222.0], ["M9", 248.4, 210.0], ["M9", 248.4, 216.0], ["M9", 248.4, 222.0],
  ["M9", 280.8, 210.0], ["M9", 280.8, 216.0], ["M9", 280.8, 222.0], ["M9", 286.2, 210.0], ["M9", 286.2, 216.0], ["M9", 286.2, 222.0],
  ["M9", 291.6, 210.0], ["M9", 291.6, 216.0], ["M9", 291.6, 222.0], ["M9", 324.0, 210.0], ["M9", 324.0, 216.0], ["M9", 324.0, 222.0],
  ["M9", 329.4, 210.0], ["M9", 329.4, 216.0], ["M9", 329.4, 222.0], ["M9", 334.8, 210.0], ["M9", 334.8, 216.0], ["M9", 334.8, 222.0],
  ["M9", 367.2, 210.0], ["M9", 367.2, 216.0], ["M9", 367.2, 222.0], ["M9", 372.6, 210.0], ["M9", 372.6, 216.0], ["M9", 372.6, 222.0],
  ["M9", 378.0, 210.0], ["M9", 378.0, 216.0], ["M9", 378.0, 222.0], ["M9", 410.4, 210.0], ["M9", 410.4, 216.0], ["M9", 410.4, 222.0],
  ["M9", 415.8, 210.0], ["M9", 415.8, 216.0], ["M9", 415.8, 222.0], ["M9", 421.2, 210.0], ["M9", 421.2, 216.0], ["M9", 421.2, 222.0],
  ["M9", 453.6, 210.0], ["M9", 453.6, 216.0], ["M9", 453.6, 222.0], ["M9", 459.0, 210.0], ["M9", 459.0, 216.0], ["M9", 459.0, 222.0],
  ["M9", 464.4, 210.0], ["M9", 464.4, 216.0], ["M9", 464.4, 222.0], ["M9", 496.8, 210.0], ["M9", 496.8, 216.0], ["M9", 496.8, 222.0],
  ["M9", 502.2, 210.0], ["M9", 502.2, 216.0], ["M9", 502.2, 222.0], ["M9", 507.6, 210.0], ["M9", 507.6, 216.0], ["M9", 507.6, 222.0],
  ["M9", 540.0, 210.0], ["M9", 540.0, 216.0], ["M9", 540.0, 222.0], ["M9", 545.4, 210.0], ["M9", 545.4, 216.0], ["M9", 545.4, 222.0],
  ["M9", 550.8, 210.0], ["M9", 550.8, 216.0], ["M9", 550.8, 222.0], ["M9", 583.2, 210.0], ["M9", 583.2, 216.0], ["M9", 583.2, 222.0],
  ["M9", 588.6, 210.0], ["M9", 588.6, 216.0], ["M9", 588.6, 222.0], ["M9", 594.0, 210.0], ["M9", 594.0, 216.0], ["M9", 594.0, 222.0],
  ["M9", 626.4, 210.0], ["M9", 626.4, 216.0], ["M9", 626.4, 222.0], ["M9", 631.8, 210.0], ["M9", 631.8, 216.0], ["M9", 631.8, 222.0],
  ["M9", 637.2, 210.0], ["M9", 637.2, 216.0], ["M9", 637.2, 222.0], ["M9", 280.8, 253.2], ["M9", 280.8, 259.2], ["M9", 280.8, 265.2],
  ["M9", 286.2, 253.2], ["M9", 286.2, 259.2], ["M9", 286.2, 265.2], ["M9", 291.6, 253.2], ["M9", 291.6, 259.2], ["M9", 291.6, 265.2],
  ["M9", 324.0, 253.2], ["M9", 324.0, 259.2], ["M9", 324.0, 265.2], ["M9", 329.4, 253.2], ["M9", 329.4, 259.2], ["M9", 329.4, 265.2],
  ["M9", 334.8, 253.2], ["M9", 334.8, 259.2], ["M9", 334.8, 265.2], ["M9", 367.2, 253.2], ["M9", 367.2, 259.2], ["M9", 367.2, 265.2],
  ["M9", 372.6, 253.2], ["M9", 372.6, 259.2], ["M9", 372.6, 265.2], ["M9", 378.0, 253.2], ["M9", 378.0, 259.2], ["M9", 378.0, 265.2],
  ["M9", 410.4, 253.2], ["M9", 410.4, 259.2], ["M9", 410.4, 265.2], ["M9", 415.8, 253.2], ["M9", 415.8, 259.2], ["M9", 415.8, 265.2],
  ["M9", 421.2, 253.2], ["M9", 421.2, 259.2], ["M9", 421.2, 265.2], ["M9", 453.6, 253.2], ["M9", 453.6, 259.2], ["M9", 453.6, 265.2],
  ["M9", 459.0, 253.2], ["M9", 459.0, 259.2], ["M9", 459.0, 265.2], ["M9", 464.4, 253.2], ["M9", 464.4, 259.2], ["M9", 464.4, 265.2],
  ["M9", 496.8, 253.2], ["M9", 496.8, 259.2], ["M9", 496.8, 265.2], ["M9", 502.2, 253.2], ["M9", 502.2, 259.2], ["M9", 502.2, 265.2],
  ["M9", 507.6, 253.2], ["M9", 507.6, 259.2], ["M9", 507.6, 265.2], ["M9", 540.0, 253.2], ["M9", 540.0, 259.2], ["M9", 540.0, 265.2],
  ["M9", 545.4, 253.2], ["M9", 545.4, 259.2], ["M9", 545.4, 265.2], ["M9", 550.8, 253.2], ["M9", 550.8, 259.2], ["M9", 550.8, 265.2],
  ["M9", 583.2, 253.2], ["M9", 583.2, 259.2], ["M9", 583.2, 265.2], ["M9", 588.6, 253.2], ["M9", 588.6, 259.2], ["M9", 588.6, 265.2],
  ["M9", 594.0, 253.2], ["M9", 594.0, 259.2], ["M9", 594.0, 265.2], ["M9", 626.4, 253.2], ["M9", 626.4, 259.2], ["M9", 626.4, 265.2],
  ["M9", 631.8, 253.2], ["M9", 631.8, 259.2], ["M9", 631.8, 265.2], ["M9", 637.2, 253.2], ["M9", 637.2, 259.2], ["M9", 637.2, 265.2],
  ["M9", 280.8, 296.4], ["M9", 280.8, 302.4], ["M9", 280.8, 308.4], ["M9", 286.2, 296.4], ["M9", 286.2, 302.4], ["M9", 286.2, 308.4],
  ["M9", 291.6, 296.4], ["M9", 291.6, 302.4], ["M9", 291.6, 308.4], ["M9", 324.0, 296.4], ["M9", 324.0, 302.4], ["M9", 324.0, 308.4],
  ["M9", 329.4, 296.4], ["M9", 329.4, 302.4], ["M9", 329.4, 308.4], ["M9", 334.8, 296.4], ["M9", 334.8, 302.4], ["M9", 334.8, 308.4],
  ["M9", 367.2, 296.4], ["M9", 367.2, 302.4], ["M9", 367.2, 308.4], ["M9", 372.6, 296.4], ["M9", 372.6, 302.4], ["M9", 372.6, 308.4],
  ["M9", 378.0, 296.4], ["M9", 378.0, 302.4], ["M9", 378.0, 308.4], ["M9", 410.4, 296.4], ["M9", 410.4, 302.4], ["M9", 410.4, 308.4],
  ["M9", 415.8, 296.4], ["M9", 415.8, 302.4], ["M9", 415.8, 308.4], ["M9", 421.2, 296.4], ["M9", 421.2, 302.4], ["M9", 421.2, 308.4],
  ["M9", 453.6, 296.4], ["M9", 453.6, 302.4], ["M9", 453.6, 308.4], ["M9", 459.0, 296.4], ["M9", 459.0, 302.4], ["M9", 459.0, 308.4],
  ["M9", 464.4, 296.4], ["M9", 464.4, 302.4], ["M9", 464.4, 308.4], ["M9", 496.8, 296.4], ["M9", 496.8, 302.4], ["M9", 496.8, 308.4],
  ["M9", 502.2, 296.4], ["M9", 502.2, 302.4], ["M9", 502.2, 308.4], ["M9", 507.6, 296.4], ["M9", 507.6, 302.4], ["M9", 507.6, 308.4],
  ["M9", 540.0, 296.4], ["M9", 540.0, 302.4], ["M9", 540.0, 308.4], ["M9", 545.4, 296.4], ["M9", 545.4, 302.4], ["M9", 545.4, 308.4],
  ["M9", 550.8, 296.4], ["M9", 550.8, 302.4], ["M9", 550.8, 308.4], ["M9", 583.2, 296.4], ["M9", 583.2, 302.4], ["M9", 583.2, 308.4],
  ["M9", 588.6, 296.4], ["M9", 588.6, 302.4], ["M9", 588.6, 308.4], ["M9", 594.0, 296.4], ["M9", 594.0, 302.4], ["M9", 594.0, 308.4],
  ["M9", 626.4, 296.4], ["M9", 626.4, 302.4], ["M9", 626.4, 308.4], ["M9", 631.8, 296.4], ["M9", 631.8, 302.4], ["M9", 631.8, 308.4],
  ["M9", 637.2, 296.4], ["M9", 637.2, 302.4], ["M9", 637.2, 308.4], ["M9", 280.8, 339.6], ["M9", 280.8, 345.6], ["M9", 280.8, 351.6],
  ["M9", 286.2, 339.6], ["M9", 286.2, 345.6], ["M9", 286.2, 351.6], ["M9", 291.6, 339.6], ["M9", 291.6, 345.6], ["M9", 291.6, 351.6],
  ["M9", 324.0, 339.6], ["M9", 324.0, 345.6], ["M9", 324.0, 351.6], ["M9", 329.4, 339.6], ["M9", 329.4, 345.6], ["M9", 329.4, 351.6],
  ["M9", 334.8, 339.6], ["M9", 334.8, 345.6], ["M9", 334.8, 351.6], ["M9", 367.2, 339.6], ["M9", 367.2, 345.6], ["M9", 367.2, 351.6],
  ["M9", 372.6, 339.6], ["M9", 372.6, 345.6], ["M9", 372.6, 351.6], ["M9", 378.0, 339.6], ["M9", 378.0, 345.6], ["M9", 378.0, 351.6],
  ["M9", 410.4, 339.6], ["M9", 410.4, 345.6], ["M9", 410.4, 351.6], ["M9", 415.8, 339.6], ["M9", 415.8, 345.6], ["M9", 415.8, 351.6],
  ["M9", 421.2, 339.6], ["M9", 421.2, 345.6], ["M9", 421.2, 351.6], ["M9", 453.6, 339.6], ["M9", 453.6, 345.6], ["M9", 453.6, 351.6],
  ["M9", 459.0, 339.6], ["M9", 459.0, 345.6], ["M9", 459.0, 351.6], ["M9", 464.4, 339.6], ["M9", 464.4, 345.6], ["M9", 464.4, 351.6],
  ["M9", 496.8, 339.6], ["M9", 496.8, 345.6], ["M9", 496.8, 351.6], ["M9", 502.2, 339.6], ["M9", 502.2, 345.6], ["M9", 502.2, 351.6],
  ["M9", 507.6, 339.6], ["M9", 507.6, 345.6], ["M9", 507.6, 351.6], ["M9", 540.0, 339.6], ["M9", 540.0, 345.6], ["M9", 540.0, 351.6],
  ["M9", 545.4, 339.6], ["M9", 545.4, 345.6], ["M9", 545.4, 351.6], ["M9", 550.8, 339.6], ["M9", 550.8, 345.6], ["M9", 550.8, 351.6],
  ["M9", 583.2, 339.6], ["M9", 583.2, 345.6], ["M9", 583.2, 351.6], ["M9", 588.6, 339.6], ["M9", 588.6, 345.6], ["M9", 588.6, 351.6],
  ["M9", 594.0, 339.6], ["M9", 594.0, 345.6], ["M9", 594.0, 351.6], ["M9", 626.4, 339.6], ["M9", 626.4, 345.6], ["M9", 626.4, 351.6],
  ["M9", 631.8, 339.6], ["M9", 631.8, 345.6], ["M9", 631.8, 351.6], ["M9", 637.2, 339.6], ["M9", 637.2, 345.6], ["M9", 637.2, 351.6],
  ["M9", 280.8, 382.8], ["M9", 280.8, 388.8], ["M9", 280.8, 394.8], ["M9", 286.2, 382.8], ["M9", 286.2, 388.8], ["M9", 286.2, 394.8],
  ["M9", 291.6, 382.8], ["M9", 291.6, 388.8], ["M9", 291.6, 394.8], ["M9", 324.0, 382.8], ["M9", 324.0, 388.8], ["M9", 324.0, 394.8],
  ["M9", 329.4, 382.8], ["M9", 329.4, 388.8], ["M9", 329.4, 394.8], ["M9", 334.8, 382.8], ["M9", 334.8, 388.8], ["M9", 334.8, 394.8],
  ["M9", 367.2, 382.8], ["M9", 367.2, 388.8], ["M9", 367.2, 394.8], ["M9", 372.6, 382.8], ["M9", 372.6, 388.8], ["M9", 372.6, 394.8],
  ["M9", 378.0, 382.8], ["M9", 378.0, 388.8], ["M9", 378.0, 394.8], ["M9", 410.4, 382.8], ["M9", 410.4, 388.8], ["M9", 410.4, 394.8],
  ["M9", 415.8, 382.8], ["M9", 415.8, 388.8], ["M9", 415.8, 394.8], ["M9", 421.2, 382.8], ["M9", 421.2, 388.8], ["M9", 421.2, 394.8],
  ["M9", 453.6, 382.8], ["M9", 453.6, 388.8], ["M9", 453.6, 394.8], ["M9", 459.0, 382.8], ["M9", 459.0, 388.8], ["M9", 459.0, 394.8],
  ["M9", 464.4, 382.8], ["M9", 464.4, 388.8], ["M9", 464.4, 394.8], ["M9", 496.8, 382.8], ["M9", 496.8, 388.8], ["M9", 496.8, 394.8],
  ["M9", 502.2, 382.8], ["M9", 502.2, 388.8], ["M9", 502.2, 394.8], ["M9", 507.6, 382.8], ["M9", 507.6, 388.8], ["M9", 507.6, 394.8],
  ["M9", 540.0, 382.8], ["M9", 540.0, 388.8], ["M9", 540.0, 394.8], ["M9", 545.4, 382.8], ["M9", 545.4, 388.8], ["M9", 545.4, 394.8],
  ["M9", 550.8, 382.8], ["M9", 550.8, 388.8], ["M9", 550.8, 394.8], ["M9", 583.2, 382.8], ["M9", 583.2, 388.8], ["M9", 583.2, 394.8],
  ["M9", 588.6, 382.8], ["M9", 588.6, 388.8], ["M9", 588.6, 394.8], ["M9", 594.0, 382.8], ["M9", 594.0, 388.8], ["M9", 594.0, 394.8],
  ["M9", 626.4, 382.8], ["M9", 626.4, 388.8], ["M9", 626.4, 394.8], ["M9", 631.8, 382.8], ["M9", 631.8, 388.8], ["M9", 631.8, 394.8],
  ["M9", 637.2, 382.8], ["M9", 637.2, 388.8], ["M9", 637.2, 394.8],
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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike, and BUSY and IDLE alike"

[[allow]]
what = "unread_input"
names = ["lane0_data[29]", "lane0_data[30]", "lane1_data[29]", "lane1_data[30]", "lane2_data[29]", "lane2_data[30]", "lane3_data[29]", "lane3_data[30]"]
reason = "bits 30:29 of a lane word are reserved and ignored on input"
