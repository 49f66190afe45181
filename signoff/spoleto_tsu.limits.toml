kind = "block"
kit = "asap7"
cells = 32000                     # twice the planned 16,000 top-level instances; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 1.3                 # the top's share of the 2% static drop

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.134                 # 881.7 MHz, 22 times the crossing rate
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 4.0                   # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "crossing_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.570]           # seed_ready
output_ns = [0.0, 0.570]          # seed_valid, seed_data

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 2.0]             # AHB-Lite
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_crossing"
max = 22.0                        # one crossing every 22 core cycles, sustained

[[goal]]
figure = "die_area_um2"
max = 285900                      # the bounding box of the L, notch included, that the engine grid gives for an
                                  # engine of 22,820 um2 (690.0 by 414.3 um; 579.906 by 353.7 um for release 1.3's engine)
