Release 1.1
===========

The release was built by one ``make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of main with an empty
build/ folder (/var/cache/lemhi-r11b/main), NUM_CORES=6, on commit RELEASE_COMMIT. It started at START_TIME and ended
at END_TIME (RUN_MINUTES min of wall time). It rebuilt both levels of release 1.0 from RTL to GDS, applied ECO 1
(runs/eco1.rst), and ran ``signoff run`` for ``channel_group``, ``lemhi_roc`` and ``lemhi_roc_eco1``, ``signoff run
--release`` for ``lemhi_roc_eco1``, the project's own checks on the ECO's top and ``make handoff`` from the ECO's
database.

The rebuilt release 1.0 is the same as release 1.0's own build: the final netlists and DEF files of both levels are
equal byte for byte to those of the release 1.0 run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/channel_group.toml``
     - CHANNEL_GROUP_VERDICT
   * - ``signoff/lemhi_roc.toml`` (release 1.0's top)
     - LEMHI_ROC_VERDICT
   * - ``signoff/lemhi_roc_eco1.toml`` (release 1.1's top)
     - ECO_VERDICT
   * - ``signoff/lemhi_roc_eco1.toml --release``
     - RELEASE_VERDICT

ECO_LINES

Own checks on the ECO's top
---------------------------

OWN_CHECKS

Worst paths
-----------

runs/release-1.1-paths.txt holds the three worst setup paths at ss and hold paths at ff of each level and mode and
of flat timing, as the timer printed them. It is a copy of build/worst_paths_lemhi_roc_eco1.txt, which ``make
worst-paths`` writes with scripts/worst_paths.py from the sign-off's own reports and the flat sessions.

WORST_TABLE

The top's narrowest hold, +0.013 ns at ff in both modes, ends at the output port ``relay_tx[0]``. It starts at
``u_router.g_port[0].u_tx.serial_out$_DFFE_PN1P_`` and passes three hold buffers and the output buffer. Data
arrives at 3.176 ns against a requirement of 3.163 ns, the -1.5 ns minimum output delay from the mean clock
arrival. Sign-off of the top takes the mean from the top's own registers (a reference pin at 1.613 ns at ff), and
flat timing from a partition register (1.591 ns), which is why flat timing shows +0.035 ns on the same arrival.
Release 1.0 had the same endpoint at +0.0134 ns.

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

HANDOFF_SECTION

What failed or went unchecked
-----------------------------

UNCHECKED
