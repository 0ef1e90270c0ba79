Release 2.0
===========

Release 2.0 is a new base with the function of release 1.1. HIT_WRITES wraps in the sources, both levels carry
spare cells, and every clock-tree pin is held to 0.5 ns. The outline, ports, pins, pin order, macro places and power
grid are those of release 1.1.

The run
-------

The release was built at commit 528fade in a clean clone of main, beside the specification's locked
limits so that the lock check applied, with an empty build/ folder and
NUM_CORES=6. ``make -j2 signoff SIGNOFF_ARGS=--record`` was started once, at 11:29, and ended at 13:32 with status 0.
Nothing was run by hand in the clone before its end.

.. list-table::
   :header-rows: 1

   * - ended
     - step
   * - 11:52
     - ``channel_group`` routed (6_final.odb)
   * - 12:00
     - the partition's ECO and its GDS
   * - 12:07
     - ``signoff run signoff/channel_group.toml --record``: SIGNOFF PASS
   * - 12:10
     - the top's tree (4_cts.odb)
   * - 12:40
     - the top routed (6_final.odb)
   * - 12:47
     - the top's ECO in one run (one SRAM address input buffered for its antenna ratio, one cell and two nets),
       and its GDS
   * - 13:00
     - ``signoff run signoff/lemhi_roc.toml --record``: SIGNOFF PASS; the scan, reset, counter and wrap simulations
       beside it (the block's scan shift ended at 13:13)
   * - 13:32
     - ``signoff run signoff/lemhi_roc.toml --release``: SIGNOFF PASS; beside it flat timing, the clock report, the
       target checks, the worst paths and the spare report with their self-tests, then ``make handoff`` and its
       self-test

The partition's databases are equal byte for byte to those of the two earlier runs (below), and so is the top's
placed database: commits d051f42 and 528fade change only the top's clock tree. After the run, in the same clone: ``make pins-compare``
against release 1.1's LEF files, ``make pins-selftest`` and ``make spare-pictures``. Release 2.0 is the commit
that records this run; its later commits change documents and records only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/channel_group.toml``
     - SIGNOFF PASS, 28 checks, lock passed
   * - ``signoff/lemhi_roc.toml``
     - SIGNOFF PASS, 31 checks, lock passed (levels, faults, goals included)
   * - ``signoff/lemhi_roc.toml --release``
     - SIGNOFF PASS, 32 checks (the record check compared 19 figures with runs/signoff.csv as the top's run had written it)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        48 of 48 items passed, 235 s
   PASS  clocks       10 of 10 items passed, 334 s
   PASS  lvs          12 of 12 items passed, 438 s
   PASS  drc          3 of 3 items passed, 715 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 52 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lemhi_roc: 31 passed; not applicable: frozen, rebuilt, record

Own checks
----------

Every own check of ``make signoff`` passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-channel_group``, ``scan-sim-lemhi_roc``
     - SCAN PASS: 5,660 flops (32 spares) in the partition's two chains, 26,245 (172 spares) in the block's eight
   * - ``reset-sim-*``, ``sim-selftest``
     - RESET PASS at both levels, RTL and netlist; the self-test fails on its broken inputs
   * - ``counter-test``, ``counter-selftest``
     - COUNTER PASS; fails on a saturating HIT_WRITES and on a wrapping RELAY_DROP
   * - ``wrap-test``, ``wrap-selftest``
     - BENCH PASS across the wrap; fails on a saturating HIT_WRITES
   * - ``flat-timing``
     - FLAT TIMING PASS, 6 sessions
   * - ``clock-report``
     - CLOCK REPORT PASS, 6 sessions: worst tree pin 0.364 / 0.228 / 0.162 ns at ss / tt / ff (inside a
       partition's register tree; 0.353 ns at ss in the top's own tree) and worst clock pin 0.179 / 0.114 / 0.082 ns
       (a receive-queue register); the six SRAM ``clk0`` pins 0.109 to 0.127 ns at ss and 0.068 to 0.077 ns at tt;
       the relay capture gates' ``CLK`` 0.133 and 0.118 ns at ss
   * - ``check-targets``, ``targets-selftest``
     - TARGETS PASS (the clock-path limit found at 0.5 ns, worst tree pin 0.364 ns); the self-test saw 67 of 67 failures
   * - ``worst-paths``, ``worst-paths-selftest``
     - PASS, 36 paths; 7 of 7 outcomes seen
   * - ``spare-report``, ``spare-selftest``
     - SPARES PASS at both levels; each planted fault (coverage, gated clock, outside a chain, untied input, off its supply) fails its level and no other check
   * - ``handoff``, ``handoff-selftest``
     - HANDOFF PASS (plain sta on the hand-off SDC within the flat figures, netlists tied to the LVS database, shift Liberty, chain file); HANDOFF SELFTEST PASS

The first run
-------------

The first run was built in a clean clone of main, beside the specification's locked limits so that the
lock check applied, with an empty build/ folder and NUM_CORES=6.
``make -j2 signoff SIGNOFF_ARGS=--record`` was started eight times. Each start reused by their content stamps the
stages whose inputs had not changed, and every change between starts was to the ECO stage or to the order of the
sign-off runs. The partition and the top up to its routed database come from the first start, and each later start
repeated only the ECO stages and what follows them.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what happened
   * - 03:53
     - dc2500e
     - Both levels built from RTL to their routed databases, the partition's ECO and SIGNOFF PASS for
       ``channel_group`` (28 checks). Stopped at 05:05 in the top's ECO, whose router had stopped with DRT-1231 on
       the same database in the development build
   * - 05:05
     - 9b12928
     - The ECO routes again in the same session after DRT-1231. Stopped at 05:10, because in the development build
       that left 3 nets over the antenna rule after three rounds of repair
   * - 05:10
     - ded918d
     - Antenna repair with a 30% ratio margin in up to six rounds. ``channel_group`` SIGNOFF PASS again. Stopped at
       06:02 in the top's ECO, because the development build still showed 20 nets over the rule after two rounds
   * - 06:02, 06:03
     - b94ec08, 02ffb00
     - The ECO runs again from the start after DRT-1231; the top's release run after its recording run. Each stopped
       within a minute for the next change
   * - 06:04
     - 23204a0
     - The release run beside the own checks. The partition's ECO again, ``channel_group`` SIGNOFF PASS. Stopped at
       06:26 in the top's ECO: the 30% margin put 261 diodes in for 2 nets over the rule, and 10 nets were over it
       after the next route
   * - 06:26
     - f104c1c
     - Repair without a margin. Stopped at 06:42: the same net (net6269) stayed over the rule through six rounds
   * - 06:42
     - 0bb1d34
     - The top's ECO buffers the macro input. The ECO ended with no net over the antenna rule, and SIGNOFF PASS
       followed for both levels. The second phase of ``make signoff`` ran the levels' sign-off again, because the
       release target named the top's sign-off target as a prerequisite, and that emptied
       ``build/signoff/channel_group`` while the checks ran. It was stopped at 07:28, and the rest was run by hand
       in the same clone (below)

The databases of the partition are the same in every start (netlist and DEF equal byte for byte). The top's routed
database is the same in every start, and its ECO database comes from commit 0bb1d34. Its records were committed
as 8fc8a9e. Its later commits change documents and records only, except cf9a8f7, which makes the target
check find the clock-path limit in the file that the SDCs source, the commit that makes the release target
wait for the top's report instead of running its sign-off again (f17a2d0), and a comment in the ECO script.

After the stop, in the same clone and on the same databases: ``signoff run signoff/channel_group.toml --record``
again (SIGNOFF PASS, 28 checks, the same figures), ``make spare-report spare-selftest``, ``make check-targets
targets-selftest`` (on cf9a8f7, which also ran the six flat sessions again, since the partition's parasitics had
been written anew), ``make handoff handoff-selftest``, and ``signoff run signoff/lemhi_roc.toml --release``. A first
release run, started beside the partition's run, stopped on the partition's sign-off folder being empty
(``nothing shows that this macro is clean``) and was run again once the partition's run had ended.

Its verdicts were those of the release run: SIGNOFF PASS for ``channel_group`` (28 checks) and ``lemhi_roc`` (31),
and ``--release`` PASS on ``lemhi_roc`` (32). Every own check passed but the clock report.

The first run's clock report failed. The slew repair had split the tree builder's net that fed both SRAMs of the
second FIFO bank, and placed each new ``clkbuf_16`` at the centre of its only load, the macro. Legalised just
above the macro's north edge, each buffer stood about 390 um (Manhattan) from the ``clk0`` pin near the macro's
north-west corner. Each ``clk0`` was the single sink of a long net
(``clock_slew_1_net6319`` with 11 antenna diodes, ``clock_slew_2_net6320`` with 33), and the SRAM padding added no
buffer, because both pins already arrived late enough. The pins saw 0.309, 0.200 and 0.141 ns at ss, tt and ff,
against the project's 150 ps at tt. (The first version of this record said that the pin shared its buffer with 12
registers; the database shows that it did not.) Commit d051f42 places a split buffer by a macro's pin, and gives a
``clk0`` that shares its net a ``clkbuf_2`` of its own; in the release run every SRAM ``clk0`` is the single sink
of a buffer beside it.

The second run
--------------

The second run was built at commit d051f42 in a clean clone, in the same way, with one start from
09:01 to 11:15. It gave the same verdicts: SIGNOFF PASS for ``channel_group`` (28 checks) and ``lemhi_roc`` (31),
``--release`` PASS on ``lemhi_roc`` (32, the record check comparing 19 figures), and every own check passing, the
clock report included (SRAM clock pins 0.068 to 0.075 ns at tt). Its records were committed as 92ab86e. Its top's
setup slack was +0.178 ns and hold +0.059 ns, flat setup +0.042 ns and hold +0.041 ns.

In that run the relay buffer's upper capture gate's ``CLK`` reached 0.408 ns at ss, 8 ps over the 0.4 ns to which
the trees are built inside. The tree builder had joined each of the two relay capture gates, at opposite ends of
the die, to a ``clkbuf_16`` about 930 um away by one net, which the placement estimate kept under its aim.
Commit 528fade puts ``clkbuf_16`` repeaters on every net of the tree builder or the slew repair whose one load lies
over 300 um (Manhattan) from its driver, before the chains are balanced: three on each relay gate's net and two
on the net of the first FIFO bank's lower SRAM (620 um). The relay capture chain then needed five stages in place
of eight. In the release run the two gates' ``CLK`` see 0.133 and 0.118 ns at ss.

Changes
-------

**HIT_WRITES.** config_unit, the model and its tests, the counters' unit bench (``tb/counter_tb.sv``) and the top
bench's ``+test=hit_writes_wrap`` come from the patch of ECO 1. The patch, ``signoff/lemhi_roc_eco1.toml`` and
their make rules are gone. ``signoff/lemhi_roc.toml`` plants a saturating HIT_WRITES
(``tests/faults/hit_writes_saturates.patch``), and ``make counter-test`` catches it (faults, 1 of 1).

**Spare cells.** ``flow/scripts/spares.tcl`` runs after global placement at both levels, before the scan stitch.
The plan, section Spare cells, derives the grid and the cluster.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - gates
     - flops
     - tie cells
     - share of the level's cells
     - fewest gates within 300 / 600 um of a register
   * - ``channel_group``
     - 16
     - 320
     - 32
     - 48
     - 2.05% of 19,514
     - 40 / 160 over 5,628 registers
   * - ``lemhi_roc``
     - 36
     - 720
     - 44 (two of them resized to ``sdfrtp_2``)
     - 108
     - 5.24% of 16,652
     - 40 / 100 over 3,569 registers

**Clock-tree slew.** Every mode's SDC sets ``set_max_transition -clock_path 0.5``. ``flow/scripts/clock_slew.tcl``
repairs each tree on the placement estimate to 0.35 ns inside and 0.25 ns at sinks (the build aims of 0.4 and 0.3
ns less 0.05 ns for extraction), first with a larger driver and then by splitting a net's loads behind two
``clkbuf_16``, a whole level of the tree builder's buffers at a time. In the partition it split the 16 nets of one
level of the free register tree. At the top it split the 32 nets of one level of the core register tree, two nets
of the next level up and the nets that fed two pairs of SRAM clock pins. Each SRAM ``clk0`` then ends as the only
sink of a buffer beside it (plan, section Clock tree); two of them, the relay buffer's, had shared a net and were
given their own buffers. A net of one load over 300 um from its driver gets ``clkbuf_16`` repeaters (above). Each FIFO capture gate is held at the
centroid of its registers, where the tree builder had moved it after its branch was built, and has a chain of its
own from the tap with a ``clkbuf_8`` at least every 300 um. Its last buffers stand beside the gate.

.. list-table:: FIFO capture branches, functional mode, from the flat clock reports (ns)
   :header-rows: 1

   * - corner
     - release 1.1, both gates' CLK
     - release 1.1, worst pin of the shared net
     - release 2.0, west / east gate CLK
     - release 2.0, worst pin of each branch
   * - ss_100C_1v60
     - 1.072
     - 1.072 (31 antenna diodes)
     - 0.065 / 0.070
     - 0.353 / 0.353
   * - tt_025C_1v80
     - 0.628
     - 0.628
     - 0.038 / 0.041
     - 0.218 / 0.218
   * - ff_n40C_1v95
     - 0.444
     - 0.444
     - 0.027 / 0.029
     - 0.155 / 0.155

**ECO routing.** The top's ECO stopped with DRT-1231 on the reset pin of ``u_config_unit.counter[40]``, with nothing
changed near it. An incremental route of the unchanged routed top stops the same way, while the pin access of the
whole database finds no pin without access. Routing again in the same session finished but left 30 nets over the
antenna rule. In a new session with that flop's six nets unrouted the route left only the violation that the routed
top already had: ``net6269``, 690 um of met5 from a ``buf_12`` to ``din0[2]`` of the first FIFO bank's upper macro,
which kept over the rule with 45 diodes beside the pin and 11 more in each round. The ECO now ends with status 3 on
DRT-1231 and the make rule runs it again with the listed cell's nets unrouted, and the top's ECO first buffers every
macro input that the antenna check lists (``flow/scripts/eco_lemhi_roc.tcl``). The first run's ECO buffered
``din0[2]``, ran twice and ended with no antenna violation. The ECOs of the second and the release run buffered
``addr0[7]`` of the relay buffer's upper SRAM (net6130), ran once and ended with none.

Release 1.1 against release 2.0
-------------------------------

Sign-off figures come from each release's sign-off runs, flat figures from the project's flat timing and clock
report on both levels with the sign-off's parasitics. Release 1.1's top is the ECO's (``lemhi_roc_eco1``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0, first run (0bb1d34)
     - release 2.0, second run (d051f42)
     - release 2.0 (528fade)
   * - setup slack at ss, partition / top / flat (ns)
     - +0.138 / +0.270 / +0.117
     - +0.113 / +0.120 / +0.027
     - +0.113 / +0.178 / +0.042
     - +0.113 / +0.168 / +0.044
   * - hold slack at ff, partition / top / flat (ns)
     - +0.053 / +0.013 / +0.035
     - +0.051 / +0.057 / +0.035
     - +0.051 / +0.059 / +0.041
     - +0.051 / +0.051 / +0.035
   * - worst clock-tree pin at ss / tt / ff (ns)
     - 1.072 / 0.628 / 0.444
     - 0.388 / 0.253 / 0.174
     - 0.408 / 0.270 / 0.186
     - 0.364 / 0.228 / 0.162
   * - worst sink clock pin at ss / tt / ff (ns)
     - 0.197 / 0.126 / 0.093
     - 0.309 / 0.200 / 0.141
     - 0.178 / 0.115 / 0.082
     - 0.179 / 0.114 / 0.082
   * - partition clock pins at ss (ns)
     - 2.051 to 2.078
     - 2.253 to 2.263
     - 2.176 to 2.221
     - 2.206 to 2.238
   * - insertion inside a partition / from the block pin, ss (ns)
     - 2.543 / 4.899
     - 2.640 / 5.051
     - 2.642 / 5.049
     - 2.640 / 5.071
   * - skew inside a partition / over the block, ss (ns)
     - 0.265 / 0.572
     - 0.440 / 0.625
     - 0.440 / 0.671
     - 0.440 / 0.665
   * - placed cells, partition / top
     - 19,772 / 19,673
     - 20,606 / 19,982
     - 20,606 / 19,977
     - 20,606 / 20,248
   * - cell area, partition / top (um2)
     - 247,323 / 211,314
     - 255,030 / 216,494
     - 255,030 / 216,528
     - 255,030 / 217,377
   * - utilization, partition / top (%)
     - 59.3 / 71.0
     - 61.1 / 71.1
     - 61.1 / 71.1
     - 61.1 / 71.1
   * - power, partition / top (mW)
     - 13.80 / 107.24
     - 14.82 / 113.80
     - 14.82 / 113.74
     - 14.82 / 113.83
   * - hold buffers, partition / top (% of cell area)
     - 0.64 / 0.39
     - 2.00 / 0.38
     - 2.00 / 0.36
     - 2.00 / 0.37
   * - spare cells, partition / top
     - none
     - 400 / 872
     - 400 / 872
     - 400 / 872
   * - fewest spare gates within 300 / 600 um of a register
     - none
     - 40 / 160 (partition), 40 / 100 (top)
     - 40 / 160 (partition), 40 / 100 (top)
     - 40 / 160 (partition), 40 / 100 (top)
   * - mutants, both levels
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The first run's worst sink clock pin was the SRAM ``clk0`` above; in the release run it is a register's. The top's
setup margin and flat setup are narrowest on the relay outputs (``relay_tx[3]`` here, ``relay_tx[1]`` in the first
run), which count from the mean arrival of the top's registers. Each relay output path carries three
``dlygate4sd3_1`` delay cells and the port's ``buf_1`` hold cell, 4.1 ns at ss, which hold repair put in for the
neighbour chip's hold window (a minimum output delay of -1.5 ns) at ff; the last delay cell drives the 0.05 pF net
of the output buffer in 1.6 ns. The setup margin there follows how much delay hold repair added (read in this
run's flat report; release 1.1's paths were not read again). Power rose by 6.6 mW; in the first run 4 of its 6 mW
were in the SRAMs' estimate and 2 in the clock tree. The partition's hold buffers rose from 0.64 to 2.00% of its area, and its skew from 0.265 to 0.440 ns, with
the extra level of its free register tree.

Pins
----

After the release run, ``make pins-compare`` (``scripts/compare_pins.py``) compared the hand-off LEF of the top and
the partition's LEF with those of the release 1.1 run, whose hand-off and view folders were still on the build
machine, and ``make pins-selftest`` saw the comparison fail on a clock pin made 1 um taller. ``make pins-compare
PINS_BEFORE=DIR`` repeats the comparison against any folder with both LEF files, for example one built at release
1.1's commit b0e4fc5 (not done here):

.. code-block:: text

   lemhi_roc: size 3093.04 BY 1661.1, 1199 pins with 1317 shapes compared
   PINS PASS: 0 differences
   channel_group: size 665.62 BY 666.4, 408 pins with 454 shapes compared
   PINS PASS: 0 differences

Both hand-off SDC files carry ``set_max_transition -clock_path 0.5000 [get_clocks {clk}]``.

Worst paths
-----------

The three worst setup (ss) and hold (ff) paths of each level's sign-off in each mode and of flat timing are in
`release-2.0-paths.txt <release-2.0-paths.txt>`_ (release run). Flat setup is narrowest on ``relay_tx[3]``
(+0.044 ns), flat hold on ``afe_comp[1]`` into a DAC register of ``u_group0`` (+0.035 ns). The relay outputs hold
by 0.090 ns at ff.

Spares
------

The partition's clusters (magenta) over its routed placement, and the top's:

.. image:: channel_group_spares.png
   :width: 400

.. image:: lemhi_roc_spares.png
   :width: 800

What failed or went unchecked
-----------------------------

- Nothing failed in the release run. The first run's clock report failed on two SRAM clock pins (0.200 ns at tt
  against the project's 150 ps), which commit d051f42 mended; that run took eight starts and was finished by hand
  (above). The second run passed everything, with one tree pin 8 ps over the 0.4 ns build aim, which commit
  528fade mended.
- The plan's clock aims are missed at ss and are restated in the plan from the built trunk: partition pins at 2.2
  ns within 0.1 ns, sinks 4.35 to 5.1 ns (this run: 2.21 to 2.24 and 4.41 to 5.07 ns). The partition pins arrived
  at 2.25 to 2.26, 2.18 to 2.22 and 2.21 to 2.24 ns in the three runs, on the same trunk and placement; why they
  moved was not analysed.
- The top carries 5.24% spares, not the plan's 3%, because its registers lie along two 2,700 um rows.
- Four of the top's eight chains end on a spare flop, whose reset is tied off. The chain's output is then known
  one clock after reset, since D is tied low. The four-state reset simulation passes.
- The pin comparison used release 1.1's LEF files as its run left them on the build machine; a rebuild of release
  1.1's floorplan from commit b0e4fc5 was not made.
