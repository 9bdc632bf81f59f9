# Tartan-RLS solver top level, the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 1.9              # the top's share of 2.4% at workload power (3% at 1.25 times peak)

[power]
macro_mw.fakeram_256x64 = 1.5  # each SRAM accessed every cycle

[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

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

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.860]
output_ns = [0.0, 0.860]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_update_cycles"   # FIGURE update_cycles from the sustained workload run
max = 59

[[goal]]
figure = "die_area_um2"          # about 2:1 around two rows of four tiles at 68%, channels of at most 12 um, and a south band sized to the ten SRAMs and the top's own cells, set at RTL freeze
max = 145000
