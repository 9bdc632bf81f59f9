# Tartan-RLS solver tile, the specification's limits
kind = "block"
kit = "asap7"
cells = 74000                  # ceiling: twice the tile's estimate of 37,000

[limits]
ir_drop_pct = 0.5              # the tile's share of 2.4% at workload power (3% at 1.25 times peak)

[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"          # outline at 68% utilization of the core by the routed cells (11,358 um2 of core at 7,724 um2 of cells), set at RTL freeze
max = 11900
