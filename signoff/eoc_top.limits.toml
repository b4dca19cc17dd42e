# Elazig-EOC top spine (eoc_top): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the top's 18,000-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the partitions take the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's

[[timing.clock]]
name = "clk_tdc"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ser"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "gray_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_hotspot_words_per_kcycle"   # FIGURE hotspot_words_per_kcycle: lane words per 1000 clk_ser cycles
min = 2000

[[goal]]
figure = "die_area_um2"   # four partitions at 58% utilization in a 5:1 strip, with channels and the spine
min = 8200000
max = 8800000
