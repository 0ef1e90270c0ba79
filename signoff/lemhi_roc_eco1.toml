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
# the gates that fed only the old inputs of the HIT_WRITES flops, as the ECO's log lists them
except = [
  "_15725_", "_15726_", "_15727_", "_15728_", "_15735_", "_15736_", "_15737_", "_15738_", "_15739_",
  "_15740_", "_15741_", "_15742_", "_15743_", "_15744_", "_15745_", "_15746_", "_15747_", "_15748_",
  "_15749_", "_15750_", "_15751_", "_15752_", "_15753_", "_15754_", "_15755_", "_15756_", "_15757_",
  "_15758_", "_15759_", "_15760_", "_15761_", "_15762_", "_15763_", "_15764_", "_15765_", "_15766_",
  "_15767_", "_15768_", "_15769_", "_15770_", "_15771_", "_15772_", "_15773_", "_15774_", "_15775_",
  "_15776_", "_15777_", "_15778_", "_15779_", "_15780_", "_15781_", "_15783_", "_15784_", "_15785_",
  "_15786_", "_15787_", "_15788_", "_15789_", "_15790_", "_15791_", "_15792_", "_15793_", "_15794_",
  "_15795_", "_15796_", "_15797_", "_16659_", "_16661_", "place5011", "place5122"
]
reason = "HIT_WRITES wraps from release 1.1 on. The gates listed under except fed only the saturating count's flop inputs and are removed; every other cell of release 1.0 stays in place"

# The new HIT_WRITES logic is its copied cone, about 90 cells with its
# repairs, in place of about 70 gates of the old one. Routing it again also
# rips up some neighbouring nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 400

# The top's bench cannot reach the wrap within its time, so the unit bench of
# the counters catches a HIT_WRITES that saturates again.
[[fault]]
name = "hit_writes_saturates"
patch = "tests/faults/hit_writes_saturates.patch"
command = "make eco1-counter-run"
says = "HIT_WRITES read ffff, expected 0002"

# the top bench's long run across the wrap, which the sign-off bench cannot hold
[[fault]]
name = "hit_writes_saturates_at_top"
patch = "tests/faults/hit_writes_saturates.patch"
command = "make eco1-wrap-run"
says = "after the wrap: HIT_WRITES low byte read ff"
