# Lemhi-ROC

Lemhi-ROC is the digital core of a 64-channel self-triggered pixel charge readout ASIC for liquid-argon TPCs.
Each channel synchronizes its discriminator, converts the pixel charge with an 8-bit successive-approximation
loop against the analog front end and stamps the hit with a chip-wide 32-bit timestamp. The top builds 64-bit
packets into a 1,024-packet SRAM FIFO and relays them up a tree of chips over four serial ports, which also carry
configuration. It is built in sky130hd at 80 MHz as two levels: four copies of the hardened partition
`channel_group` (16 channels each) and the top `lemhi_roc` with six SRAMs.

<img src="runs/lemhi_roc_spares.png" width="600" alt="lemhi_roc routed, partitions along the north edge, SRAMs along the south, spare clusters in magenta">

The picture is the routed top of release 2.0 with its spare clusters in magenta. runs/ also holds the partition's
picture and the pictures of earlier releases.

**Release 2.0, databases and sign-off runs from commit 528fade: SIGNOFF PASS for `channel_group` and `lemhi_roc`, and `signoff run --release` PASS
on `lemhi_roc`.** Release 2.0 is a new base with the function of release 1.1 and the same outline, ports, pins, pin
order and partition LEF pins, so the chip's integration does not change. Against release 1.1 it changes three things:

- HIT_WRITES counts modulo 2^16 in the RTL, model and benches (release 1.1 made this change by an ECO). The
  counters' unit bench and the top bench's run across the wrap are part of `make signoff`, and the top's sign-off
  plants a saturating HIT_WRITES as a fault that the unit bench must catch.
- Both levels carry spare cells for metal-only changes: 400 cells in the partition and 872 at the
  top, in 20-gate clusters with up to two scan flops each, so that every register has at least 40 spare gates within
  300 um and 90 within 600 um. Spare flops sit on the ungated clock and in the scan chains.
- Every mode's SDC holds the clock tree to 0.5 ns of transition, and the trees are built to 0.4 ns inside and
  0.3 ns at the sinks at ss. Each FIFO capture gate has a buffered branch of its own, each SRAM clock pin a
  buffer of its own, and a long tree net of one load has repeaters. The worst clock-tree pin is 0.364 ns at ss
  (1.072 ns in release 1.1, on the FIFO capture net).

One `make signoff` in a clean clone at commit 528fade, with an empty build/ folder and the specification's locked
limits beside it, built both levels in 2 h 02 min and gave SIGNOFF PASS for `channel_group` (28 checks) and
`lemhi_roc` (31 checks), the lock check passing at both, `signoff run --release` PASS on `lemhi_roc` (32 checks, the
record check comparing 19 figures), every own check passing and `make handoff` with its self-test passing.
signoff/pending is empty. A first run at commit 0bb1d34 passed sign-off too but failed the clock report on two
SRAM clock pins (200 ps at tt against the project's 150 ps), which d051f42 mended; a second run at d051f42 passed
everything but left one relay capture gate's clock pin at 0.408 ns at ss, over the 0.4 ns build aim, which
528fade mended. runs/release-2.0.rst records all three.

Earlier releases are rebuilt from their own commits: release 1.1 (HIT_WRITES wrap by ECO on release 1.0) with
`make signoff` at commit b0e4fc5, and release 1.0 (saturating HIT_WRITES) with `make signoff` at commit c97a221.

## Targets and results

Every figure comes from the release 2.0 run (databases and sign-off from commit 528fade). The last column names the report: "release" is
`signoff run` or the target checks, "flat" the project's flat timing and clock report on both levels' netlists with
the sign-off's extracted parasitics, "own" one of the project's other checks. SRAM paths rest on the kit's
typical-only Liberty and are estimates.

| target | required | result | source |
|---|---|---|---|
| clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | partition +0.113 ns, top +0.168 ns, flat +0.044 ns | release |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | partition +0.051 ns, top +0.051 ns, flat +0.035 ns (ff) | release |
| modes | func 12.5 ns, shift 50 ns | both pass at three corners, in sign-off and flat | release |
| front-end comparator | afe_comp 0 to 4.4 ns from the mean arrival | flat hold +0.035 ns at ff on the worst of 64 inputs (afe_comp[1]), SAR loop setup +1.256 ns at ss | flat |
| clock-tree transition (release 2.0) | <= 0.5 ns at every pin of the tree, every corner and mode | 0.364 ns at ss, 0.228 ns at tt, 0.162 ns at ff (inside a partition's register tree; the top's own tree 0.353 ns at ss), both modes; 1.072 ns in release 1.1 | flat, release |
| insertion inside a partition | <= 3.5 ns | 2.640 ns at most, ss | flat |
| insertion from the block pin | <= 6.0 ns | 5.071 ns at most, ss | flat |
| skew inside a partition | <= 0.6 ns | 0.440 ns ss, 0.164 ns ff | flat |
| skew across the block, SRAM clock pins included | <= 0.8 ns | 0.665 ns ss, 0.222 ns ff | flat |
| clock-pin slew | <= 150 ps at tt | 114 ps at a register, SRAM clock pins 68 to 77 ps (200 ps at two SRAM pins in the first run); sign-off's clocks check, which leaves macro pins out, passes at 114 ps | flat, release |
| DAC register to afe_dac pin | 1.5 ns | 1.434 ns worst channel, ss | flat |
| relay outputs | 6.2 ns, minimum -1.5 ns from the mean | flat hold +0.090 ns at ff, setup +0.044 ns at ss (relay_tx[3]) | flat |
| SRAM input slew and load | 1.5 ns and the cells' limits | pass at every corner | release |
| hold buffers | < 8% of cell area | partition 2.00%, top 0.37% | release |
| partition utilization at the start, shape | 50%, roughly square | 49.92%, 665.6 x 666.4 um | release |
| channels between partitions | <= 30 um | 29.9 um | release |
| block aspect | about 2:1, long edge north | 3,093.0 x 1,661.1 um, 1.86:1 | release |
| static IR drop per rail | 3% (1.0% partition + 2.0% top) | partition 0.007%, top 0.560%, 0.57% summed | release |
| FIFO throughput | 1 hit a cycle | bench_fifo_hits_per_cycle 1.000, from two HIT_WRITES reads | release |
| relay ports | 66 cycles a packet each way | 66.00 tx, 66.00 rx | release |
| one group loaded | 1 hit a cycle | bench_group_hits_per_cycle 1.000, on a partition's hit_valid | release |
| mutants | 26 of 30, 14 of 20 control | 30/30 and 20/20 at both levels | release |
| coverage | 90% lines and branches | top 99.7/99.2%, partition 100/100% | release |
| DRC, LVS, antennas | clean | clean at both levels | release |
| scan | every flop in a chain | 26,245 flops (172 of them spares) in 8 chains, shifted in simulation | own |
| HIT_WRITES | counts modulo 2^16, error counters saturate | 0xFFD9 then 0x0029 across the wrap in mid-traffic, RX_ERR held at 0xFFFF, in the wrap run | own |
| spare coverage (release 2.0) | 40 spare gates within 300 um and 90 within 600 um of every register | partition 40 and 160 at the least over 5,628 registers, top 40 and 100 over 3,569 | own |
| spare share (release 2.0) | about 3% of the level's cells | partition 400 cells, 2.05%; top 872 cells, 5.24%, the least that the coverage rule allows (see the plan) | own |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the counter unit bench and its self-test, the partition through global placement with its constraint and floorplan checks and the spare report with its self-test, the top through floorplan, `signoff run --early` at both levels, and checks that the floorplan check fails on broken settings and the bench's FIFO rate on a slowed collector |
| `make signoff` | rebuilds both levels from RTL to GDS with their ECOs, runs `signoff run` on `channel_group` and `lemhi_roc` and `signoff run --release` on `lemhi_roc`, the scan-shift and four-state reset simulations, the counter unit bench and the wrap run with their self-tests, flat timing, the clock report, the target checks, the worst paths, the spare report with its self-test, and `make handoff` with its self-test (hours; outside CI) |
| `make handoff` | writes the hand-off views of the routed top to build/handoff/: GDS, LEF, Liberty per mode and corner, both levels' netlists and SPEF per corner, a self-contained SDC for each mode and the chain file, then checks them (`handoff-selftest` plants a bad input for each check) |
| `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `eco-channel_group`, `eco-lemhi_roc` | one level through one flow stage or its ECO, from the saved database of the stage before |
| `make spare-report`, `spare-selftest`, `spare-pictures` | the spare cells of both levels: counts, coverage of every register, clock path and chain of every spare flop, ties and supplies; the report on planted faults; pictures of the clusters |
| `make counter-test`, `wrap-test` and their `-selftest` | the unit bench of the configuration counters (seconds) and the top bench's run across the HIT_WRITES wrap (about six minutes), and their runs on broken copies |
| `make flat-timing`, `clock-report`, `check-targets`, `worst-paths`, `port-budgets` | the project's own timing, clock, target and worst-path reports on the built levels (part of `make signoff`) |
| `make pins-compare PINS_BEFORE=DIR`, `pins-selftest` | the hand-off LEF pins of both levels against another release's LEF files in DIR |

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
| tb/ | the self-checking top-level testbench, its port checkers, a bench of one partition on its own ports and the unit bench of the configuration counters |
| model/ | the Python reference model and the generator of tests/cases/ |
| doc/ | the interface specification, the implementation plan, the design review table and the integration notes |
| constraints/ | SDC by level and mode |
| tests/ | the model's generated cases, the scan benches and the fault that the top's sign-off plants |
| flow/ | flow settings and the Tcl hooks: floorplan, pins, macros, power grid, spares, scan, clock trees, routing, ECO |
| scripts/ | own checks: simulations, flat timing, clock report, targets, worst paths, spares, hand-off views and their checks, CI and sign-off targets |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| runs/ | the run table, run records, layout pictures and sign-off excerpts |

## Open items

Nothing is open on signoff/pending. The project's own checks carry these:

- The top carries 5.24% of its cells as spares, not the plan's 3%. The coverage rule allows no fewer, because the
  top's registers lie along two 2,700 um rows (plan, section Spare cells).
- Four of the top's eight scan chains end on a spare flop, whose reset is tied off, so those scan outputs are known
  one clock after reset rather than at reset.
- The plan's clock aims are restated from the built trunk (partition pins at 2.2 ns, sinks 4.35 to 5.1 ns at ss;
  this release 2.21 to 2.24 and 4.41 to 5.07 ns); every insertion and skew limit holds.
- Flat setup is narrowest on `relay_tx[3]` (+0.044 ns at ss), whose path carries three delay cells from hold
  repair for the neighbour's hold window, and flat hold on `afe_comp[1]` (+0.035 ns at ff).

The block is 1,661 um tall, not the plan's 1,595 um, because the partition came out at 666 um.
