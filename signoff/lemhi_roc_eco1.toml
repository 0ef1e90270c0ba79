include = ["signoff/lemhi_roc.limits.toml", "signoff/lemhi_roc.common.toml"]
design = "build/eco1/lemhi_roc.json"

# the patched sources' netlist, and the routed top of release 1.0 with the change
[files]
synth = "build/eco1/synth/results/sky130hd/lemhi_roc/base/1_2_yosys.v"
odb = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco1/6_final.odb"
gds = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lemhi_roc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemhi_roc/shift.sdc"]

[frozen]
start = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "HIT_WRITES wraps from release 1.1 on, made on the routed top of release 1.0, whose clock tree, cells and pins stay"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 250
