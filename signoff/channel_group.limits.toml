kind = "block"
kit = "sky130hd"
cells = 32000

# 3% per rail, shared with lemhi_roc at 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[goal]]
figure = "bench_group_hits_per_cycle"
min = 1.0

# RTL-freeze outline, 665.62 x 666.40 um
[[goal]]
figure = "die_area_um2"
max = 443570
