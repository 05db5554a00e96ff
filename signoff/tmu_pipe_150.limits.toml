# tmu_pipe at the 150 MHz speed grade, placed four times in pegasus_tmu

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 cells of one pipe

[limits]
ir_drop_pct = 2.0                  # the pipe's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667                  # 150 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.30]

[[goal]]
figure = "macro_area_um2"
min = 372700                       # four 256x64 banks of 93,180.53 um2

[[goal]]
figure = "bench_pipe_latency_cycles"
max = 22                           # the output merge is sized to 22 cycles

[[goal]]
figure = "die_area_um2"
max = 1311500                      # the outline of the 137 MHz part: 1,598.88 x 820.26 um, 53% starting utilization
