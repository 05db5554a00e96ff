# pegasus_tmu at the 150 MHz speed grade, with four tmu_pipe partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 35000                      # twice the planned 17,500 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"            # signals up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 for power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667                  # 150 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to core_clk, as at 137 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.30]

# The core_clk ports keep the share of the period that they have at 137 MHz,
# because their neighbours run on the same faster clock.
[[timing.port]]
name = "span_*"
modes = ["func"]
input_ns = [0.0, 4.334]            # 65% of the period: the rasterizer launches late and samples early
output_ns = [0.0, 4.334]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.014]            # 3.3 ns at 137 MHz
output_ns = [0.0, 3.014]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 2.649]            # 2.9 ns at 137 MHz
output_ns = [0.0, 2.649]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]              # fabric_clk, unchanged
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                         # every other port, and every port in the mode shift
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bilinear_rate_per_filter_texel"
value = "bench_bilinear_pixels_per_kcycle / bench_filter_texels"
min = 950                          # 95% of four bilinear pixels per cycle at four texels per cycle

[[goal]]
figure = "trilinear_rate_per_filter_texel"
value = "bench_trilinear_pixels_per_kcycle / bench_filter_texels"
min = 475                          # 95% of two trilinear pixels per cycle at four texels per cycle

[[goal]]
figure = "die_area_um2"
max = 7104000                      # the outline of the 137 MHz part: 2,078.88 x 3,417.12 um, channels under 40 um
