# Elazig-EOC partition (eoc_partition): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the partition's 26,000-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top takes the other half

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

[[goal]]
figure = "die_area_um2"   # the outline at 58% utilization of the frozen netlist's routed cells and SRAMs (1.914 mm2), within 1.5 points
min = 1860000
max = 1960000
