Release 1.0
===========

The release candidate was built by one ``make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of main with an
empty build/ folder, NUM_CORES=6, HOME empty. It started at 14:29 on commit 42dcca0.
At 14:46, while the partition was in detailed routing, the clone was advanced to commit c97a221, which changes only
scripts that the partition does not read: the top's post-tree step (cts_lemhi_roc_balance.tcl), the hand-off rule and
a view script's optional SDC, and documents. The partition's stages were then stamped and rebuilt from their own
unchanged inputs, and every stage of the top ran on commit c97a221. The build ended at 16:42 (133 min 31 s of wall
time), with both levels at SIGNOFF PASS and every own check passing. Release 1.0 is therefore commit c97a221.

Two earlier starts did not count. The first (commit 4432de0) stopped after 15 s because make -j2 ran two of the
flow's synthesis steps at once; commit c495fe9 runs each stage's steps in order. The second (commit c495fe9) was
stopped during the partition's placement, because run 17 had shown two faults in the top's scripts, which commit
42dcca0 mends.

Sign-off of channel_group
-------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  grid         7 of 7 items passed, 17 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  equiv        5 of 5 items passed, 40 s
    PASS  crossings    5 of 5 items passed, 101 s
    PASS  electrical   13 of 13 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  corners      12 of 12 items passed, 104 s
    PASS  slack        42 of 42 items passed, 105 s
    PASS  exceptions   3 of 3 items passed, 174 s
    PASS  constrained  19 of 19 items passed, 174 s
    PASS  clocks       10 of 10 items passed, 174 s
    PASS  sdc          20 of 20 items passed, 174 s
    PASS  lvs          9 of 9 items passed, 198 s
    PASS  rtl          5 of 5 items passed, 258 s
    PASS  routing      6 of 6 items passed, 286 s
    PASS  bench        15 of 15 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  drc          3 of 3 items passed, 410 s
    PASS  power        3 of 3 items passed, 410 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 518 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channel_group: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Sign-off of lemhi_roc
---------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  crossings    4 of 4 items passed, 84 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  bench        15 of 15 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  corners      12 of 12 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        48 of 48 items passed, 223 s
    PASS  placement    4 of 4 items passed, 229 s
    PASS  routing      6 of 6 items passed, 231 s
    PASS  power        3 of 3 items passed, 238 s
    PASS  clocks       10 of 10 items passed, 244 s
    PASS  exceptions   3 of 3 items passed, 244 s
    PASS  constrained  19 of 19 items passed, 244 s
    PASS  sdc          20 of 20 items passed, 245 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  macros       15 of 15 items passed, 265 s
    PASS  rtl          7 of 7 items passed, 319 s
    PASS  ir           2 of 2 items passed, 387 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  lvs          12 of 12 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  drc          3 of 3 items passed, 749 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lemhi_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is N/A because the clone stands alone without the specification's lock folder. CI runs the lock comparison in
the checkout. ``record`` wrote the figures of both levels to runs/signoff.csv.

Own checks
----------

::

    scan_sim: channel_group, 5628 scan flops, 5628 in chains
    chain 0 length 2814 pass
    chain 1 length 2814 pass
    SCAN PASS
    scan_sim: lemhi_roc, 26073 scan flops, 26073 in chains
    chain 0 length 3260 pass
    chain 1 length 3259 pass ... chain 7 length 3259 pass
    SCAN PASS
    RESET PASS (channel_group, RTL and netlist)
    RESET PASS (lemhi_roc, RTL and netlist)
    sim-selftest: both checks fail on their broken inputs
    FLAT TIMING PASS: 6 sessions in build/flat/6_final_signoff-signoff_propagated, 0 missing, 0 failing
    CLOCK REPORT PASS: 6 sessions in build/flat/6_final_signoff-signoff_propagated, 0 missing, 0 failing
    PASS partition_utilization: 49.92% at the floorplan (target 50.0 +- 1.0)
    PASS partition_aspect: 665.6 x 666.4 um, 0.999 to 1
    PASS partition_channels: gaps 29.90, 29.90, 29.90 um (at most 30.0)
    PASS block_aspect: 3093.0 x 1661.1 um, 1.862 to 1 (target 2.0 +- 0.2, wider than tall)
    PASS hold_share_channel_group: 0.64% of 247323 um2 in 159 cells named hold* (under 8.0%)
    PASS hold_share_lemhi_roc: 0.39% of 211146 um2 in 85 cells named hold* (under 8.0%)
    PASS ir_drop_sum: 0.01% + 0.52% = 0.53% (at most 3.0%)
    PASS partition_port_budgets: 200 figures of 25 ports in 2 modes agree
    N/A clock_tree_slew: no set_max_transition -clock_path in constraints/lemhi_roc/func.sdc, constraints/lemhi_roc/shift.sdc
    TARGETS PASS
    TARGETS SELFTEST PASS: 66 of 66 failures seen

The scan chains' lengths come from the chain files that the build wrote, not from the bench.

Flat timing
-----------

Both netlists with the sign-off's extracted parasitics of each corner, one session for each mode and corner. Setup
and hold slack in ns and the endpoints counted:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - afe_comp hold
     - SAR loop setup
     - Relay minimum delay (hold)
   * - func ss_100C_1v60
     - +0.117
     - +0.427
     - +0.542
     - +1.487
     - +3.317
   * - func tt_025C_1v80
     - +3.023
     - +0.142
     - +0.205
     - +4.287
     - +0.884
   * - func ff_n40C_1v95
     - +3.638
     - +0.035
     - +0.102
     - +5.456
     - +0.035
   * - shift ss_100C_1v60
     - +2.806
     - +0.427
     - +0.542
     - \-
     - +3.317
   * - shift tt_025C_1v80
     - +3.407
     - +0.142
     - +0.205
     - \-
     - +0.884
   * - shift ff_n40C_1v95
     - +3.638
     - +0.035
     - +0.102
     - \-
     - +0.035

Each of ``u_group0`` to ``u_group3`` is reported on its own (inside, entering, leaving) in each session's
timing.txt, and all four pass in every session with the one partition SDC. SRAM paths are estimates on the kit's
typical-only model.

Clock report
------------

.. list-table:: Clock figures of the release (ns)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Limit
   * - Partition clock pins
     - 2.050 to 2.078
     - 1.157 to 1.172
     - 0.767 to 0.775
     - \-
   * - Partition pin to registers, max
     - 2.543
     - 1.421
     - 0.946
     - 3.5
   * - Skew inside a partition
     - 0.265
     - 0.153
     - 0.104
     - 0.6
   * - Insertion from the block pin, max
     - 4.898
     - 2.714
     - 1.793
     - 6.0
   * - Skew over the block, SRAM clk0 included
     - 0.572
     - 0.300
     - 0.204
     - 0.8
   * - SRAM clk0
     - 4.628 to 4.793
     - 2.546 to 2.634
     - 1.659 to 1.717
     - \-
   * - Clock-pin slew, max
     - 0.197
     - 0.126
     - 0.093
     - 0.150 at tt
   * - DAC register to afe_dac pin, worst channel
     - 1.424
     - 0.716
     - 0.459
     - 1.5

The plan's aims at the slow corner are listed but not gated: the partition clock pins arrive at 2.05 to 2.08 ns
against an aim of 1.75 ns, because each pin now has its own buffer, and the block's sinks span 4.33 to 4.90 ns
against an aim of 3.75 to 4.25 ns.

Release bars and hand-off
-------------------------

``signoff run --release`` on the same build, with its own output folders:

::

    SIGNOFF PASS channel_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lemhi_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make handoff`` on the same build wrote the views of doc/integration.rst and its check ended ``HANDOFF PASS``.
