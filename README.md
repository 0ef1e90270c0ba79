# Lemhi-ROC

Lemhi-ROC is the digital core of a 64-channel self-triggered pixel charge readout ASIC for liquid-argon TPCs.
Each channel synchronizes its discriminator, converts the pixel charge with an 8-bit successive-approximation
loop against the analog front end and stamps the hit with a chip-wide 32-bit timestamp. The top builds 64-bit
packets into a 1,024-packet SRAM FIFO and relays them up a tree of chips over four serial ports, which also carry
configuration. It is built in sky130hd at 80 MHz as two levels: four copies of the hardened partition
`channel_group` (16 channels each) and the top `lemhi_roc` with six SRAMs.

<img src="runs/lemhi_roc_routed.png" width="600" alt="lemhi_roc routed, partitions along the north edge, SRAMs along the south">

The picture is the routed top of release 1.0, which release 1.1 keeps but for 87 cells. runs/ also holds the placed
top and both pictures of the partition.

**Release 1.1, commit b0e4fc5: SIGNOFF PASS for `channel_group`, `lemhi_roc` and `lemhi_roc_eco1`.** Release
1.1 makes HIT_WRITES count modulo 2^16, so that the FIFO's write rate can be read at any time, by an ECO on the
routed top of release 1.0 (runs/eco1.rst). The RTL, model and bench changes are one patch, eco/hit_writes_wrap.patch,
which make applies to a copy of the sources. The ECO copied the new logic into free sites: 87 cells added,
70 removed, none of release 1.0's cells moved, the clock tree, pins and outline unchanged. In a clean clone with an
empty build/ folder, `make signoff` rebuilt release 1.0, applied the ECO and gave SIGNOFF PASS for
`channel_group` (27 checks), `lemhi_roc` (29 checks) and the ECO's configuration `lemhi_roc_eco1` (31 checks, lock not applicable in a clone without the locked files beside it), and
`signoff run --release` passed on the ECO's configuration (32 checks). The project's own checks passed on the ECO's top: scan
shift through all eight chains, the four-state reset simulations, the counter unit bench and the top bench's run
across the wrap, flat timing in both modes at ss, tt and ff, the clock report, the target checks, and `make handoff`
with its checks. signoff/pending is empty. The run needed two starts, because the
first read the ECO's make rules too late to build it, and its checks phase was run again on commit b0e4fc5, because
the hand-off's self-test had started beside the hand-off that it reads. runs/release-1.1.rst records this.

Release 1.0 (commit c97a221, runs/release.rst) is the same design with a saturating HIT_WRITES. Its RTL, constraints
and flow scripts are unchanged, so `make` still rebuilds it and `signoff/lemhi_roc.toml` still signs it off. The
release 1.1 run rebuilt it bit for bit (netlists and DEF of both levels) and signed it off again.

## Targets and results

Every figure comes from the release 1.1 run (commits fc4980c and b0e4fc5), on the ECO's top. The last column names the report: "release" is
`signoff run` or the target checks, "flat" the project's flat timing and clock report on both levels' netlists with
the sign-off's extracted parasitics. SRAM paths rest on the kit's typical-only Liberty and are estimates.

| target | required | result | source |
|---|---|---|---|
| clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | partition +0.138 ns, top +0.270 ns, flat +0.117 ns | release |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | partition +0.053 ns, top +0.013 ns, flat +0.035 ns (ff) | release |
| modes | func 12.5 ns, shift 50 ns | both pass at three corners, in sign-off and flat | release |
| front-end comparator | afe_comp 0 to 4.4 ns from the mean arrival | flat hold +0.102 ns at ff on the worst of 64 inputs, SAR loop setup +1.486 ns at ss | release |
| insertion inside a partition | <= 3.5 ns | 2.543 ns at most, ss | flat |
| insertion from the block pin | <= 6.0 ns | 4.899 ns at most, ss | flat |
| partition clock pins | 1.75 ns, within 0.1 ns (design aim) | 2.051 to 2.078 ns, ss (missed, one buffer beside each pin) | flat |
| skew inside a partition | <= 0.6 ns | 0.265 ns ss, 0.104 ns ff | flat |
| skew across the block, SRAM clock pins included | <= 0.8 ns | 0.572 ns ss, 0.204 ns ff | flat |
| clock-pin slew | <= 150 ps at tt | 126 ps at scan_lockup_0 | flat |
| DAC register to afe_dac pin | 1.5 ns | 1.424 ns worst channel, ss | flat |
| relay outputs | 6.2 ns, minimum -1.5 ns from the mean | flat hold +0.035 ns at ff | flat |
| SRAM input slew and load | 1.5 ns and the cells' limits | pass at every corner | release |
| hold buffers | < 8% of cell area | partition 0.64%, top 0.39% | release |
| partition utilization at the start, shape | 50%, roughly square | 49.92%, 665.6 x 666.4 um | release |
| channels between partitions | <= 30 um | 29.9 um | release |
| block aspect | about 2:1, long edge north | 3,093.0 x 1,661.1 um, 1.86:1 | release |
| static IR drop per rail | 3% (1.0% partition + 2.0% top) | partition 0.007%, top 0.522%, 0.53% summed | release |
| FIFO throughput | 1 hit a cycle | bench_fifo_hits_per_cycle 1.000, from two HIT_WRITES reads | release |
| relay ports | 66 cycles a packet each way | 66.00 tx, 66.00 rx | release |
| one group loaded | 1 hit a cycle | bench_group_hits_per_cycle 1.000, on a partition's hit_valid | release |
| mutants | 26 of 30, 14 of 20 control | 30/30 and 20/20 at both levels | release |
| coverage | 90% lines and branches | top 99.7/99.2%, partition 100/100% | release |
| DRC, LVS, antennas | clean | clean at both levels | release |
| scan | every flop in a chain | 26,073 flops in 8 chains of 3,260 and 3,259, shifted in simulation | release |
| HIT_WRITES (release 1.1) | counts modulo 2^16, error counters saturate | 0xFFD9 then 0x0029 across the wrap in mid-traffic, RX_ERR held at 0xFFFF, in the wrap run | own |
| ECO 1 against release 1.0 | no cell of the base moved, clock tree, pins and outline kept | 87 cells added, 70 removed, 0 moved, 324 nets routed again | release |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests of both the sources and the ECO's patched copy, `signoff run --only lock,design,bench,coverage,mutants` at both levels and `--only lock,design,bench` on the ECO's configuration, the counter unit bench and its self-test, the partition through global placement with its constraint and floorplan checks, the top through floorplan, `signoff run --early` at both levels, and checks that the floorplan check fails on broken settings and the bench's FIFO rate on a slowed collector |
| `make signoff` | rebuilds both levels from RTL to GDS with their ECOs and ECO 1, runs `signoff run` on `channel_group`, `lemhi_roc` and `lemhi_roc_eco1` and `signoff run --release` on `lemhi_roc_eco1`, the scan-shift and four-state reset simulations, the counter unit bench and the wrap run on the ECO's top, flat timing, the clock report, the target checks and the worst paths on both tops, and `make handoff` from the ECO's top (hours; outside CI) |
| `make handoff` | writes the hand-off views of a routed top to build/handoff/: GDS, LEF, Liberty per mode and corner, both levels' netlists and SPEF per corner, a self-contained SDC for each mode and the chain file, then checks them (`handoff-selftest` plants a bad input for each check) |
| `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `eco-channel_group`, `eco-lemhi_roc` | one level through one flow stage or its ECO, from the saved database of the stage before |
| `make eco1-source`, `eco1-synth`, `eco1` | ECO 1: the patched copy of the sources under build/eco1/src/, its synthesis, and the ECO stage on the routed top of release 1.0 |
| `make eco1-counter-test`, `eco1-wrap-test` and their `-selftest` | the unit bench of the configuration counters (seconds) and the top bench's run across the HIT_WRITES wrap (about six minutes), each on the patched copy, and their runs on release 1.0's `config_unit` |
| `make flat-timing`, `clock-report`, `check-targets`, `worst-paths`, `port-budgets` | the project's own timing, clock, target and worst-path reports on the built levels (part of `make signoff`) |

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
| rtl/ | SystemVerilog, one module per file, as in release 1.0 |
| eco/ | the patch of ECO 1 (RTL, model, benches), which make applies to a copy of the sources |
| tb/ | the self-checking top-level testbench, its port checkers and a bench of one partition on its own ports |
| model/ | the Python reference model and the generator of tests/cases/ |
| doc/ | the interface specification, the implementation plan, the design review table and the integration notes |
| constraints/ | SDC by level and mode |
| tests/ | the model's generated cases, the scan benches and the faults that the ECO's sign-off plants |
| flow/ | flow settings and the Tcl hooks: floorplan, pins, macros, power grid, scan, clock trees, routing, ECO |
| scripts/ | own checks: simulations, flat timing, clock report, targets, worst paths, hand-off views and their checks, CI and sign-off targets |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| runs/ | the run table, run records, layout pictures and sign-off excerpts |

## Open items

Nothing is open on signoff/pending. The plan's clock aims that are not limits are missed at the slow corner and are
listed, not gated, by the clock report: the partition clock pins arrive at 2.05 to 2.08 ns against an aim of
1.75 ns, the partition registers 2.28 to 2.54 ns behind their pin against 2.25 ns, and the block's sinks span 4.33 to
4.90 ns against 3.75 to 4.25 ns. The block is 1,661 um tall, not the plan's 1,595 um, because the partition came
out at 666 um. The relay outputs hold by 35 ps at ff in flat timing, the narrowest margin of the release.

ECO 1 placed its new cells over 351 by 272 um rather than in the sites of the gates it removed (runs/eco1.rst), and
the top's sign-off bench cannot reach the HIT_WRITES wrap in its time, so the wrap is covered by its own six-minute
run and by two faults of the ECO's sign-off. The FIFO capture clock net carries 1.07 ns of slew at ss on both
capture gates' clock pins, under every limit that applies. Its cause is in runs/release-1.1.rst, and a fix waits for
a release that changes the base.
