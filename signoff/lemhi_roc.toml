include = ["signoff/lemhi_roc.limits.toml", "signoff/lemhi_roc.common.toml"]
design = "designs/lemhi_roc.json"

[files]
synth = "build/lemhi_roc/results/sky130hd/lemhi_roc/base/1_2_yosys.v"
odb = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco/6_final.odb"
gds = "build/lemhi_roc/results/sky130hd/lemhi_roc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lemhi_roc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemhi_roc/shift.sdc"]

# The top's bench cannot reach the HIT_WRITES wrap in its time, so the unit
# bench of the counters catches a HIT_WRITES that saturates again.
[[fault]]
name = "hit_writes_saturates"
patch = "tests/faults/hit_writes_saturates.patch"
command = "make counter-test"
says = "HIT_WRITES read ffff, expected 0002"

# TRIG_CMD: the command pulse dropped, and delayed by one register stage
[[fault]]
name = "trig_cmd_dropped"
patch = "tests/faults/trig_cmd_dropped.patch"
fails = "bench"

[[fault]]
name = "trig_cmd_delayed"
patch = "tests/faults/trig_cmd_delayed.patch"
fails = "bench"
