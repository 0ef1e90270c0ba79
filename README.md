# Lemhi-ROC

Lemhi-ROC is the digital core of a 64-channel self-triggered pixel charge readout ASIC for liquid-argon TPCs.
Each channel synchronizes its discriminator, converts the pixel charge with an 8-bit successive-approximation
loop against the analog front end and stamps the hit with a chip-wide 32-bit timestamp. The top builds 64-bit
packets into a 1,024-packet SRAM FIFO and relays them up a tree of chips over four serial ports, which also carry
configuration. It is built in sky130hd at 80 MHz as two levels: four copies of the hardened partition
`channel_group` (16 channels each) and the top `lemhi_roc` with six SRAMs.

<img src="runs/lemhi_roc_routed.png" width="600" alt="lemhi_roc routed, metal layers only, partitions along the north edge, SRAMs along the south">

The picture shows the routed top of release 3.2, metal layers only. runs/ also holds the partition's picture, the
spare clusters of both levels and the pictures of earlier releases.

**Release 3.2, sign-off from one `make -j2 signoff SIGNOFF_ARGS=--record` in a clean clone of commit 4bb578e with
an empty build/ folder (runs/release-3.2.rst): SIGNOFF PASS for `channel_group` and `lemhi_roc`, and `signoff run
--release` PASS on `lemhi_roc`. Release 3.2 is not signed off: one of the project's own checks fails, the top's
spare report, as in releases 3.0 and 3.1, and it stands in signoff/pending.** Release 3.2 is release 3.1's layout
with the delay on the eight relay output paths sized again by the top's ECO. Each output now sits in the middle of
its window at the board: flat setup at ss is +0.277 to +0.439 ns and flat hold at ff +0.156 to +0.206 ns at the eight
outputs (release 3.1: down to -0.056 ns and +0.097 ns). The ECO judges their setup against the mean clock over
every register of the block, as flat timing does, which lies 0.164 ns before the mean over the top's registers
that its own timing counts from. The RTL, constraints, partition, pins, floorplan, clock tree and routing before the ECO
are release 3.1's.

Release 3.1 meets the process antenna rule in the GDS at the partitions' south pins. There the partition's outputs
join their drivers only through met4 and carry up to 347 um2 of met3 side area that the partition's abstract does
not show, so neither OpenROAD's antenna check nor the sign-off's sees it. The top drives each such output into a
`buf_4` with a diode beside its pin, and its ECO puts a diode beside each top cell on the net of a partition input
on that edge. The project's GDS antenna check (`make antenna-report`), which counts the metal and gates inside the
macros and a driver or diode only from the metal that joins it, finds 0 nets over the rule.

Release 3.0 is a new base with release 2.1's function. The command trigger TRIG_CMD (0x09), which release 2.1 made
in metal only from spare gates, is now in the RTL, the model, the bench and the interface specification, and both
levels are built again from RTL to GDS. The outline, die area, ports, pins, pin order, macro places and power grid
are release 2.1's, and the hand-off LEF pins of both levels equal release 2.1's. The specification now states the
cycle from which a command competes for the command unit on each port and that round robin orders only commands
competing in one cycle, and the bench checks a group or channel write against a TRIG_CMD from another port. The
partition's free and gated clock trees are balanced again: slew repair widens a tree level instead of adding one.

Release 3.2's release run was one `make -j2 signoff SIGNOFF_ARGS=--record` in a clean clone of commit 4bb578e
with an empty build/ folder, NUM_CORES=6 and the specification's locked limits beside it, every step in that run.
It gave SIGNOFF PASS for `channel_group` (28 checks) and `lemhi_roc` (31), and `signoff run --release` PASS on
`lemhi_roc` (32 checks, the record check comparing 19 figures). Flat timing passes in both modes at three corners
(setup +0.139 ns at ss, hold +0.054 ns at ff, no failing end of 62,520), the GDS antenna check finds 0 nets over,
and the simulations, the clock report, the target checks, the worst paths, the hand-off with its self-test and the
pins against release 2.1's pass. The top's spare report fails on the same 18 south-edge registers as before, so
`make signoff` ended with status 2. The later commits change only
documents, run records, the pending list and one comment of the top ECO's script.

Release 3.0's release run was one `make -j2 signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build/ folder and
the specification's locked limits beside it. It started at commit 56617e6 and was moved to commit a88a02b, which
changes only the top ECO's script, while paused after the top's routing and before any step had read that script.
It gave SIGNOFF PASS for `channel_group` (28 checks) and `lemhi_roc` (31), the lock check passing at both, and
`signoff run --release` PASS on `lemhi_roc` (32 checks, the record check comparing 19 figures). Two of the
project's own checks fail, so `make signoff` ended with status 2: flat timing misses setup at ss by 0.036 ns on
`relay_rx_hold[0]`, and the top's spare report finds 18 registers at the south edge with too few spare gates
within 600 um. Every other own check passed, the hand-off and its self-test included, and the hand-off LEF pins of
both levels equal release 2.1's. The partition's skew at ss is 0.252 ns (aim 0.30 ns; release 2.1 0.440 ns) and
its hold buffers are 0.71% of its cell area (aim 1.0%; release 2.1 2.00%).

Earlier releases are rebuilt from their own commits: release 3.1 (the antenna mend, with the relay outputs
sized in the ECO's own timing) with `make signoff` at commit b88f312, release 3.0 at a2c180f, release 2.1
(TRIG_CMD by metal-only ECO on release 2.0) with `make signoff` at commit f7eca95, release 2.0 at 528fade, release 1.1 (HIT_WRITES wrap by ECO on release 1.0) at
b0e4fc5, and release 1.0 (saturating HIT_WRITES) at c97a221.

## Targets and results

Every figure comes from the release 3.2 run (runs/release-3.2.rst). The last column names the report: "release" is
`signoff run` or the target checks, "flat" the project's flat timing and clock report on both levels' netlists with
the sign-off's extracted parasitics, "own" one of the project's other checks. SRAM paths rest on the kit's
typical-only Liberty and are estimates. One row is missed, in the project's own checks: the spare coverage of 18
top registers at the south edge (see Open items).

| target | required | result | source |
|---|---|---|---|
| clock, setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | slack >= 0 at 12.5 ns | partition +0.139 ns, top +0.422 ns, flat +0.139 ns, no failing end of 62,520 | release, flat |
| hold at ss, tt and ff, 50 ps uncertainty | slack >= 0 | partition +0.058 ns, top +0.054 ns, flat +0.054 ns (ff) | release |
| modes | func 12.5 ns, shift 50 ns | both pass at three corners in sign-off and in flat timing | release, flat |
| front-end comparator | afe_comp 0 to 4.4 ns from the mean arrival | flat hold +0.091 ns at ff on the worst of 64 inputs (afe_comp[1] of `u_group0`), SAR loop setup +1.476 ns at ss | flat |
| clock-tree transition | <= 0.5 ns at every pin of the tree, every corner and mode | 0.369 ns at ss, 0.238 ns at tt, 0.171 ns at ff (the top's core register tree), both modes | flat, release |
| insertion inside a partition | <= 3.5 ns | 2.465 ns at most, ss | flat |
| insertion from the block pin | <= 6.0 ns | 5.069 ns at most, ss | flat |
| skew inside a partition | <= 0.6 ns; aim 0.30 ns at ss | 0.252 ns ss, 0.087 ns ff (release 2.1: 0.440 and 0.164) | flat, release |
| skew across the block, SRAM clock pins included | <= 0.8 ns | 0.690 ns ss, 0.249 ns ff | flat |
| clock-pin slew | <= 150 ps at tt | 105 ps at a register, SRAM clock pins under it; sign-off's clocks check passes | flat, release |
| DAC register to afe_dac pin | 1.5 ns | 1.432 ns worst channel, ss | flat |
| relay outputs | 6.2 ns, minimum -1.5 ns from the mean | flat setup at ss +0.277 to +0.439 ns, flat hold at ff +0.156 to +0.206 ns over the eight outputs | flat, release |
| SRAM input slew and load | 1.5 ns and the cells' limits | pass at every corner | release |
| hold buffers | < 8% of cell area; partition aim 1.0% | partition 0.71% (release 2.1: 2.00%), top 0.52% | release |
| partition utilization at the start, shape | 50%, roughly square | 49.92%, 665.6 x 666.4 um | release |
| channels between partitions | <= 30 um | 29.9 um | release |
| block aspect | about 2:1, long edge north | 3,093.0 x 1,661.1 um, 1.86:1 | release |
| static IR drop per rail | 3% (1.0% partition + 2.0% top) | partition 0.007%, top 0.551% | release |
| FIFO throughput | 1 hit a cycle | bench_fifo_hits_per_cycle 1.000, from two HIT_WRITES reads | release |
| relay ports | 66 cycles a packet each way | 66.00 tx, 66.00 rx | release |
| one group loaded | 1 hit a cycle | bench_group_hits_per_cycle 1.000, on a partition's hit_valid | release |
| mutants | 26 of 30, 14 of 20 control | 30/30 and 20/20 at both levels | release |
| coverage | 90% lines and branches | top 99.7/99.2%, partition 100/100% | release |
| DRC, LVS, antennas | clean | clean at both levels; the GDS antenna check, with the macros' metal and gates, 0 nets over on li1 to met5 | release, own |
| scan | every flop in a chain | 26,247 flops (174 of them spares) in 8 chains, shifted in simulation | own |
| HIT_WRITES | counts modulo 2^16, error counters saturate | 0xFFD9 then 0x0029 across the wrap in mid-traffic, RX_ERR held at 0xFFFF, in the wrap run | own |
| spare coverage | 40 spare gates within 300 um and 90 within 600 um of every register | partition 40 and 160 at the least over 5,628 registers; top 40 within 300 um everywhere, but 18 registers at the south edge have 60 to 80 within 600 um (missed) | own |
| spare share | about 3% of the level's cells | partition 400 cells, 2.09%; top 897 cells, 5.33% | own |
| command trigger | timestamp of the stop bit's cycle + 5 (upstream) or + 4 (downstream) with nothing ahead | exact in the bench for both ports; a dropped and a delayed pulse both caught by the sign-off's faults check | release |
| command order | as the interface specification states | a group enable and a TRIG_CMD with stop bits in one cycle on two ports, both assignments; writes 2, 3 and 4 cycles ahead of a TRIG_CMD: channels and timestamps exact | release, own |
| pins | those of release 2.1 | hand-off LEF of the top and view LEF of the partition equal release 2.1's, 0 differences | own |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the counter unit bench and its self-test, the partition through global placement with its constraint and floorplan checks and the spare report with its self-test, the top through floorplan, `signoff run --early` at both levels, checks that the floorplan check fails on broken settings and the bench's FIFO rate on a slowed collector, and the GDS antenna check's self-test |
| `make signoff` | rebuilds both levels from RTL to GDS with their ECOs and signs them off (`channel_group`, `lemhi_roc`, then `--release` on the top), runs the scan-shift and four-state reset simulations of both levels, the counter unit bench and the wrap run with their self-tests, then flat timing, the clock report, the target checks, the worst paths, the spare report with its self-test, the GDS antenna check with its self-test, `make handoff` with its self-test, and the hand-off LEF pins of both levels against release 2.1's (hours; outside CI) |
| `make command-trace`, `command-trace-selftest` | the order in which the command unit takes commands from two ports, traced from internal signals in the bench as the sign-off builds it (build/command_trace/), and its run on a bench without its trace window |
| `make handoff` | writes the hand-off views of the routed top to build/handoff/: GDS, LEF, Liberty per mode and corner, both levels' netlists and SPEF per corner, a self-contained SDC for each mode and the chain file, then checks them (`handoff-selftest` plants a bad input for each check) |
| `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL`, `eco-channel_group`, `eco-lemhi_roc`, `pictures` | one level through one flow stage or its ECO, from the saved database of the stage before; layout pictures of both levels |
| `make spare-report`, `spare-selftest`, `spare-pictures` | the spare cells of both levels: counts, coverage of every register, clock path and chain of every spare flop, ties and supplies; the report on planted faults; pictures of the clusters |
| `make counter-test`, `wrap-test` and their `-selftest` | the unit bench of the configuration counters (seconds) and the top bench's run across the HIT_WRITES wrap (about six minutes), and their runs on broken copies |
| `make flat-timing`, `clock-report`, `check-targets`, `worst-paths`, `port-budgets` | the project's own timing, clock, target and worst-path reports on the built levels (part of `make signoff`) |
| `make antenna-report`, `antenna-selftest` | the process antenna rule on the routed top's GDS, with the metal and gates inside the partitions, SRAMs and cells, each metal's nets formed as they stand when it is etched, so a driver or diode counts only from the metal that joins it; nets named from the top's database (build/antenna/); the check on four drawn cases (seconds) |
| `make pins-compare`, `pins-selftest`, `pins-reference` | the hand-off LEF pins of both levels against another release's (`PINS_BEFORE`, by default release 2.1's in runs/pins-2.1/); the comparison on a clock pin 1 um taller; the writing of such a reference from a release's LEF files |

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
| tests/ | the model's generated cases, the scan benches, the command-order probe and the faults that the sign-off plants |
| flow/ | flow settings and the Tcl hooks: floorplan, pins, macros, power grid, spares, scan, clock trees, routing, ECO |
| scripts/ | own checks: simulations, flat timing, clock report, targets, worst paths, spares, hand-off views and their checks, CI and sign-off targets |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| runs/ | the run table, run records, layout pictures, sign-off excerpts and release 2.1's pins |

## Open items

Release 3.2 is not signed off while the first item fails. Both levels give SIGNOFF PASS, but the design counts as
signed off only when the project's own checks pass as well, and this one is the project's own. It stands in
signoff/pending as `spare_report`, with the release run's figures.

- The spare report fails at the top: 18 registers at the south edge (the chip ID register, the relay hold flops
  and the external trigger's first synchronizer stage, at y = 37 to 72 um between x = 1,491 and 1,596 um) have 40
  spare gates within 300 um but only 60 to 80 within 600 um, under the 90 of the rule. The spares are placed by the
  same rule as before; since release 3.0 these registers sit beside their pins at the south edge, where the cluster
  grid has its lowest row at y = 157 um. The top's spare self-test could not run, because it starts from a clean
  report; the partition's passed.
- The partition's south pins carry met3 that joins their drivers or gates only through met4 (up to 347 um2 of side
  area), and its abstract carries no antenna values for it, so check_antennas at a level above cannot see it. The
  top mends it with its output buffers and pin-net diodes, and only the GDS antenna check judges the result. The
  narrowest margin is reckoned, not measured: about 2,805 against 2,950 on each `scan_out[0]`'s met4 at its
  buffer. The GDS antenna check runs on the top's GDS only, which holds the partitions' own nets whole.
- The top ECO's relay step reads setup before it routes the nets of the cells that it resizes, and read up to
  0.145 ns more than flat timing did after routing (`relay_tx[2]`: +0.422 against +0.277 ns), beyond its 0.1 ns
  margin; centring each output in its window left room for that here. The tree step still sizes its delay cells
  at the relay outputs in its own timing, before the ECO resizes them.
- The top carries 5.33% of its cells as spares, not the plan's 3% (plan, section Spare cells).
- Three of the top's eight scan chains end on a spare flop, whose reset is tied off, so those scan outputs are
  known one clock after reset rather than at reset.
- The clock report's listed aim for the partition pin to its registers (2.25 to 2.55 ns at ss, set from the
  partition's own report before the build) is missed at 2.211 ns in flat timing; the plan restates it. It is listed,
  not gated.
- The bench's model of the command order follows commands with nothing else ahead. Behind a read, a forwarded
  packet or a round robin it gives a window, not a cycle.

The block is 1,661 um tall, not the plan's 1,595 um, because the partition came out at 666 um.
