kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000 instances; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 0.7                 # the engine's share of the 2% static drop
# Each list RAM is counted at its own Liberty power, about 2.5 mW at full clock activity, which
# covers the 1.2 mW per SRAM of the specification. Adding 1.2 mW on top would count it twice.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.134                 # 881.7 MHz
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.034]

[routing]
top_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 22820                       # the 176.418 by 89.37 um outline scaled by 1.203, which gives 52% utilization
                                  # to an engine of about 62,500 synthesized cells (43,476 in release 1.3, and about
                                  # 19,000 for a search that reads records ahead)
