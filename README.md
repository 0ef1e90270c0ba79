# Lemhi-ROC

Lemhi-ROC is the digital core of a 64-channel self-triggered pixel charge readout ASIC for liquid-argon TPCs.
Each channel synchronizes its discriminator, converts the pixel charge with an 8-bit successive-approximation
loop against the analog front end and stamps the hit with a chip-wide 32-bit timestamp. The top builds 64-bit
packets into a 1,024-packet SRAM FIFO and relays them up a tree of chips over four serial ports, which also carry
configuration. It is built in sky130hd at 80 MHz as two levels: four copies of the hardened partition
`channel_group` (16 channels each) and the top `lemhi_roc` with six SRAMs.

<img src="runs/lemhi_roc_routed.png" width="600" alt="lemhi_roc routed, partitions along the north edge, SRAMs along the south">

**Status: not signed off.** The last whole run of `channel_group` reached SIGNOFF OPEN, open only on `design`
because the bench then bound its checkers into the design. The bench now keeps its checkers on the ports of the block
and of a fifth copy of the partition, and `design`, `bench`, `coverage` and `mutants` pass at both levels
(runs/bench.rst). The whole run has not been repeated since. The top `lemhi_roc` is routed to GDS
with its own clock tree and its last whole sign-off run ended SIGNOFF FAIL: 21 checks pass, DRC and LVS among them,
and the misses (SRAM input slew, 12 relay capture clock pins, hold on afe_comp against the locked pin minimum, and two
items of the equivalence checks) stand in signoff/pending with their figures.
The RTL is frozen at commit 8440be2: from there on an RTL change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the run named in the last column; runs/index.rst gives each run's commit and record. Run 13 is the
partition's sign-off run (commit a6212eb), run 15 the top's on that partition (commit e47bb54), and "flat 15" the
project's flat timing and clock report on both levels of run 15. SRAM paths rest on the kit's typical-only Liberty
and are estimates.

| target | required | result | run |
|---|---|---|---|
| clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | partition +0.138 ns, top +0.158 ns, flat +0.138 ns | 13, 15, flat 15 |
| hold at ff_n40C_1v95 (and tt), 50 ps uncertainty | slack >= 0 | partition +0.053 ns; top -0.021 ns at tt and flat -0.079 ns at ff, both on afe_comp against the locked 0 ns minimum (pending) | 13, 15, flat 15 |
| modes | func 12.5 ns, shift 50 ns | both timed at three corners | 13, 15 |
| insertion inside a partition | <= 3.5 ns | 2.68 ns at most, 2.56 ns mean, ss | flat 15 |
| insertion from the block pin | <= 6.0 ns | 4.645 ns at most, ss | flat 15 |
| partition clock pins | 1.75 ns, within 0.1 ns (design target) | 1.869 to 1.968 ns, ss | flat 15 |
| skew inside a partition | <= 0.6 ns | 0.265 ns ss, 0.104 ns ff | 13, flat 15 |
| skew across the block, SRAM clock pins included | <= 0.8 ns | 0.503 ns ss, 0.223 ns ff | flat 15 |
| DAC register to afe_dac pin | 1.5 ns (design target) | 1.19 ns in the partition, 1.42 ns flat | 13, flat 15 |
| hold buffers | < 8% of cell area | partition 0.64%, top 1.48% | 13, 15 |
| partition utilization at the start, shape | 50%, roughly square | 49.9%, 665.6 x 666.4 um | 13 |
| channels between partitions | <= 30 um | 29.9 um | 15 |
| block aspect | about 2:1, long edge north | 3,093.0 x 1,661.1 um, 1.86:1 | 15 |
| static IR drop per rail | 3% (1.0% partition + 2.0% top) | partition 0.008%, top 0.516% | 13, 15 with corrected feed points |
| FIFO throughput | 1 hit a cycle | bench_fifo_hits_per_cycle 1.000, from two HIT_WRITES reads | bench |
| relay ports | 66 cycles a packet each way | 66.00 tx, 66.00 rx | bench, 664f30e |
| one group loaded | 1 hit a cycle | bench_group_hits_per_cycle 1.000, on the partition's hit_valid | bench |
| mutants | 26 of 30, 14 of 20 control | top 30/30 and 20/20, partition 30/30 and 20/20 | bench |
| coverage | 90% lines and branches | top 99.7/99.2%, partition 100/100% | bench |
| DRC, LVS, antennas | clean | clean at both levels | 13, 15 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its constraint and floorplan checks, the top through floorplan, `signoff run --early` at both levels, and checks that the floorplan check fails on broken settings and the bench's FIFO rate on a slowed collector |
| `make signoff` | rebuilds both levels from RTL to GDS with the ECOs, runs `signoff run` on each, the scan-shift and four-state reset simulations, flat timing, the clock report and the target checks (hours; outside CI) |
| `make handoff` | writes the hand-off views of the top to build/handoff/: GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDC of each mode |
| `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `eco-channel_group` | one level through one flow stage, from the saved database of the stage before |

Tools needed, as installed on the project's machines: the `signoff` command (the project's sign-off; it is run,
never changed), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Magic and Netgen, the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros),
Python 3 with pytest and docutils. `.ci/run` installs the Python packages.

`build/` holds every result and is never committed. A stage is rebuilt by `make` from the committed files.

`make` runs a flow stage, an ECO or a set of views again only when the content of its inputs changes: the settings
it reads from flow/, the files they name (RTL, SDC, hook scripts, partition and SRAM views) and the database of the
stage before. Each stage keeps this list with sha256 sums in build/LEVEL/stamps/, so a kept build/ folder under a
fresh checkout is reused, while a stage whose database is missing runs again. A missing stamp is written with the
earliest date and keeps the results found, so a stage is forced by deleting its results, not its stamp.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench, its port checkers and a bench of one partition on its own ports |
| model/ | the Python reference model and the generator of tests/cases/ |
| doc/ | the interface specification, the implementation plan, the design review table and the integration notes |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and the Tcl hooks: floorplan, pins, macros, power grid, scan, clock trees, routing, ECO |
| scripts/ | own checks: simulations, flat timing, clock report, targets, CI and sign-off targets |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| runs/ | the run table, run records, layout pictures and sign-off excerpts |

## Open items

signoff/pending lists every miss that a sign-off run reports, with its figure. Beyond those:

- The partition insertion is 2.56 ns mean at ss against the plan's 2.25 ns target (limit 3.5 ns), and the partition
  clock pins arrive at 1.87 to 1.97 ns, within 0.1 ns of each other but later than the 1.75 ns target, because the top balances its own sinks to the
  partition registers rather than to the pin target.
- The top's electrical and clock-slew misses need an ECO on its routed database, which is not written yet.
- The block is 1,661 um tall, not the plan's 1,595 um, because the partition came out at 666 um.

