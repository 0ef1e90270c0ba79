Release 1.1
===========

The release was built in a clean clone of main with an empty build/ folder, NUM_CORES=6.
The first ``make -j2 signoff SIGNOFF_ARGS=--record`` started at 21:52 on commit 936275e. It rebuilt both levels of
release 1.0 from RTL to GDS (86 min for the flows and views) and signed off ``channel_group``, but it could not build
or sign off ECO 1: scripts/release.mk was read before scripts/function_eco.mk, so the names of the ECO's results
were still empty when its rules were read (``No rule to make target '/6_final.odb', needed by 'signoff-'``). The run
was stopped at 23:37 during the sign-off of ``lemhi_roc``. Commit fc4980c reads the ECO's rules first and changes
nothing else. The clone was advanced to it, and a second ``make -j2 signoff SIGNOFF_ARGS=--record`` started at
23:40. Its content stamps found every stage of release 1.0 up to date, so it ran the ECO's source copy, synthesis
and stage, ``signoff run`` for ``channel_group``, ``lemhi_roc`` and ``lemhi_roc_eco1``, ``signoff run --release`` for
``lemhi_roc_eco1``, the project's own checks on the ECO's top and ``make handoff`` from the ECO's database. It ended
at 01:12 (92 min) with every sign-off at PASS and every own check passing but one: ``handoff-selftest`` stopped on
``No such file or directory: 'build/handoff/lemhi_roc.lef'``, because make -j2 had started it beside the hand-off
that it reads, and the hand-off empties its folder first. The hand-off itself ended HANDOFF PASS. Commit b0e4fc5
runs the self-test after the hand-off and changes nothing else. The clone was advanced to it and ``make -j2
signoff-checks`` was run again, which repeated flat timing, the clock reports, the target checks, the worst paths,
the hand-off and its self-test on the same databases (01:14 to 01:25, every check passing, rc 0). Release 1.1 is therefore commit b0e4fc5,
whose databases and sign-off runs come from commit fc4980c.

The rebuilt release 1.0 is the same as release 1.0's own build: the final netlists and DEF files of both levels are
equal byte for byte to those of the release 1.0 run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/channel_group.toml``
     - SIGNOFF PASS, 27 checks
   * - ``signoff/lemhi_roc.toml`` (release 1.0's top)
     - SIGNOFF PASS, 29 checks
   * - ``signoff/lemhi_roc_eco1.toml`` (release 1.1's top)
     - SIGNOFF PASS, 31 checks (lock not applicable in the clone, which has no locked files beside it)
   * - ``signoff/lemhi_roc_eco1.toml --release``
     - SIGNOFF PASS, 32 checks (the record check compared 19 figures with runs/signoff.csv)

The sign-off of the ECO's top, with the frozen figures against the release 1.0 database of the same run
(87 cells added, 70 removed, 0 resized, 0 moved, 324 nets routed again):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   PASS  goals        8 of 8 items passed
   figures: ... setup_slack_ns=0.26959 hold_slack_ns=0.012883 ...
   SIGNOFF PASS lemhi_roc_eco1: 31 passed; not applicable: lock, rebuilt, record

The recorded figures of all three configurations equal those already in runs/signoff.csv.

Own checks on the ECO's top
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ``scan_sim`` on the ECO's netlist with the partition's
     - SCAN PASS, 26,073 scan flops in eight chains of 3,260 and 3,259
   * - four-state reset, ``reset_sim`` on the patched RTL and on the ECO's netlist
     - RESET PASS, both
   * - partition scan shift and reset, and ``sim-selftest``
     - pass, and both checks fail on their broken inputs
   * - ``eco1-counter-test``, ``eco1-counter-selftest``
     - COUNTER PASS, and 53 and 12 errors on a saturating HIT_WRITES and a wrapping RELAY_DROP
   * - ``eco1-wrap-test``, ``eco1-wrap-selftest``
     - BENCH PASS at 4,329,182 cycles, and BENCH FAIL on release 1.0's ``config_unit``
   * - flat timing and clock report, both tops, six sessions each
     - FLAT TIMING PASS and CLOCK REPORT PASS on both tops (clock figures before and after in runs/eco1.rst)
   * - target checks, both tops, and ``targets-selftest``
     - TARGETS PASS on both tops, TARGETS SELFTEST PASS (66 of 66 failures seen)
   * - ``worst-paths``, both tops, and ``worst-paths-selftest``
     - WORST PATHS PASS (36 paths each), WORST PATHS SELFTEST PASS (7 of 7 outcomes)
   * - ``make handoff``, ``handoff-selftest``
     - HANDOFF PASS, HANDOFF SELFTEST PASS (on commit b0e4fc5)

The wrap run read HIT_WRITES on both sides of the wrap while hits kept arriving, and RX_ERR of port 3 at 0xFFFF
twice:

.. code-block:: text

   before the wrap: HIT_WRITES read d9 then ff, expected ffd9 for 65497 hits written, cycle 4256022
   after the wrap: HIT_WRITES read 29 then 00, expected 0029 for 65577 hits written, cycle 4261876
   saturated: RX_ERR of port 3 read ffff after 65562 to 65566 frames with a parity error
   still saturated: RX_ERR of port 3 read ffff after 65582 to 65586 frames with a parity error
   BENCH PASS

Worst paths
-----------

runs/release-1.1-paths.txt holds the three worst setup paths at ss and hold paths at ff of each level and mode and
of flat timing, as the timer printed them. It is a copy of build/worst_paths_lemhi_roc_eco1.txt, which ``make
worst-paths`` writes with scripts/worst_paths.py from the sign-off's own reports and the flat sessions.

.. list-table:: Worst slack of each level and mode (ns)
   :header-rows: 1

   * - level
     - setup at ss, func
     - setup at ss, shift
     - hold at ff, func and shift
   * - ``channel_group``
     - +0.1376 at ``u_group_arbiter.hit_data[41]``
     - +2.0456 at a discriminator synchronizer
     - +0.0530 at a ``captured_timestamp`` scan input
   * - ``lemhi_roc_eco1``
     - +0.2696 at ``relay_rx_hold[0]``
     - +2.3076 at ``u_group0/afe_disc[3]``
     - +0.0129 at ``relay_tx[0]``
   * - flat
     - +0.1170 at ``relay_rx_hold[0]``
     - +2.8065 at a discriminator synchronizer
     - +0.0355 at ``relay_tx[0]``

The +0.013 ns hold of release 1.0's top at ff, in both modes, ends at the output port ``relay_tx[0]``. It starts
at ``u_router.g_port[0].u_tx.serial_out$_DFFE_PN1P_`` and passes three hold buffers (``hold6455``, ``hold6387``,
``hold6388``) and the output buffer ``output1295``. Data arrives at 3.176 ns against a requirement of 3.163 ns,
the -1.5 ns minimum output delay counted from the mean clock arrival. Sign-off of the top takes the mean from the
top's own registers (a reference pin at 1.613 ns at ff), and flat timing from a partition register (1.591 ns),
which is why flat timing shows +0.035 ns on the same arrival. Release 1.0 had +0.0134 ns there and release 1.1
has +0.0129 ns. The 0.5 ps between them was not traced to a net.

Slew on the FIFO capture clock
------------------------------

The clock report's worst clock-tree slew, 1.072 ns at ss, is on the net ``clk_capture_net``. It is driven by
``clk_capture_pad_6`` (``sky130_fd_sc_hd__clkbuf_8``) at (1,523.98, 505.92) um and has two clock pins, the FIFO
capture gates ``u_hit_fifo.g_bank[0].u_capture_gate.u_icg/CLK`` at (747.96, 456.96) um and
``u_hit_fifo.g_bank[1].u_capture_gate.u_icg/CLK`` at (2,345.54, 448.80) um. The report names the antenna diode
``ANTENNA_889`` at (741.52, 456.96) um, 6.4 um from the bank 0 gate, one of 31 diodes that the router's antenna
repair put on the net.

.. list-table:: Slew on clk_capture_net (ns)
   :header-rows: 1

   * - corner
     - driver output
     - ANTENNA_889
     - bank 0 gate CLK
     - bank 1 gate CLK
   * - ss_100C_1v60
     - 1.071
     - 1.072
     - 1.072
     - 1.072
   * - tt_025C_1v80
     - 0.627
     - 0.628
     - 0.628
     - 0.628
   * - ff_n40C_1v95
     - 0.444
     - 0.444
     - 0.444
     - 0.444

The cause is one clkbuf_8 that drives both capture gates, about 1,600 um apart, with no buffer between them. The
clock tree script ends the FIFO capture padding chain at the centroid of the two gates and leaves
``clk_capture_net`` out of the nets that the tree builder buffers. The net is 1,687 um long, 1,586 um of it on met5,
and its load at ss is 0.419 pF, 72% of the clkbuf_8's limit. The Liberty table gives 1.073 ns at that load, and the
wire adds under 1 ps. The 31 diodes add 0.030 pF, 0.076 ns of the slew. The registers behind the two gates see
0.175 and 0.181 ns at ss. No limit applies: the slew is below the 1.5 ns maximum transition, the SDC sets no
clock-path limit, and the clock report's clock-pin figure counts register, latch and macro clock pins, not clock
gates. A buffer on each branch, or a clkbuf_16 (about 0.64 ns by the table), needs a change of the base and waits
for such a release.

Hand-off
--------

``make handoff`` wrote the hand-off from the ECO's database and passed every check, and ``make
handoff-selftest`` saw every check fail on its planted bad input. The integration notes, section Views, list the
files with their sizes. The four findings on release 1.0's hand-off are answered there:

#. ``func.sdc`` and ``shift.sdc`` are self-contained, written by ``write_sdc`` with each mean-arrival budget on one
   reference pin. A plain OpenSTA session that reads only the hand-off folder and the PDK's Liberty gave flat
   timing's worst setup and hold slack within 0.7 ps in both modes at ss, tt and ff.
#. ``channel_group.v`` is handed off beside ``lemhi_roc.v``, with both levels' SPEF. Each netlist agrees with the
   database dump that its level's LVS compared (instances, masters, ports and pins on every net), and the
   exported database is the one handed off, by path and SHA-256.
#. Shift-mode Liberty views at ss, tt and ff carry the ``scan_in``, ``scan_out``, ``scan_en`` and ``scan_mode``
   arcs and agree with the block's own shift timing within 0.25 ns on every port.
#. ``lemhi_roc_scan_chains.txt`` lists each chain's ports, its length and its cells in shift order with the
   lockup latch, and was traced through both netlists.

What failed or went unchecked
-----------------------------

- The first start of the run could not build ECO 1, and the first checks phase ran the hand-off's self-test beside
  the hand-off (above). The second ran on its flow databases, which the
  content stamps found current and which equal release 1.0's byte for byte.
- The top's sign-off bench cannot reach the HIT_WRITES wrap within its 40 s, so the random mutant draw cannot
  catch a saturating HIT_WRITES. The ECO's two faults and the wrap run cover it. The wrap run builds the bench with
  the kit's cell model of the clock gate in place of the one that sign-off writes, and runs one seed.
- The new cells of the ECO spread over 351 by 272 um, because each started at the centroid of its connections
  (runs/eco1.rst). Timing and electrical pass with margin.
- The FIFO capture clock net keeps its 1.07 ns of slew at ss. No limit applies, and a fix needs a change of the base.
- The narrowest margins are those of release 1.0: hold +0.013 ns at ff on ``relay_tx[0]`` at the top, +0.035 ns flat.
- The hand-off SDC was compared with flat timing in OpenSTA only, on the worst setup and hold slack of each mode and
  corner, not path by path.
