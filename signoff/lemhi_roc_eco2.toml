include = ["signoff/lemhi_roc.limits.toml", "signoff/lemhi_roc.common.toml"]
design = "build/eco2/lemhi_roc.json"

# the patched sources' netlist, and release 2.0's signed-off top with the change
[files]
synth = "build/eco2/synth/results/sky130hd/lemhi_roc/base/1_2_yosys.v"
odb = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco2/6_final.odb"
gds = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lemhi_roc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemhi_roc/shift.sdc"]

# The change's routes reach spare pins on li1 and climb to met5, so no
# routing layer is held: a trial run changed shapes on li1, mcon, met1 to
# met5 and via to via4.
[frozen]
start = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "TRIG_CMD from release 2.1 on, in metal only: spare gates of release 2.0 are joined to the command register and the periodic trigger register, and the nets that they touch are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A trial run of the ECO counted 49: the 44 nets that it touches (16 new,
# 14 of the joined registers, the pulse net and 13 tie nets) and 5 that the
# router moved.
[[goal]]
figure = "nets_rerouted"
max = 60

[[fault]]
name = "trig_cmd_dropped"
patch = "tests/faults/trig_cmd_dropped.patch"
fails = "bench"

[[fault]]
name = "trig_cmd_delayed"
patch = "tests/faults/trig_cmd_delayed.patch"
fails = "bench"
