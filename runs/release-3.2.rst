Release 3.2
===========

Release 3.2 is release 3.1's layout with the delay on the eight relay output paths sized again by the top's ECO, so
that each output meets its setup budget at ss as flat timing reads it while keeping its hold at ff. The RTL,
constraints, partition, pins, floorplan, clock tree and routing up to the ECO are release 3.1's.

The fault
---------

The requirements give the relay ports 6.2 ns in and out at 80 MHz at ss, with 0.4 ns of setup uncertainty, so a
relay output must be valid 12.5 - 6.2 - 0.4 = 5.9 ns after the block's mean clock. Flat timing, which accepts the
work, counts from the mean clock arrival over every register of the block. Release 3.1's release run read:

- flat setup at ss -0.056 ns on ``relay_rx_hold[0]`` and -0.006 ns on ``relay_rx_hold[3]``, 2 failing ends of
  62,520 (release 3.0: -0.036 ns and +0.002 ns, 1 failing end);
- the top ECO's own readings of the same two outputs +0.159 and +0.204 ns, and the top's sign-off +0.091 ns as its
  worst setup.

The ECO's relay step (``flow/scripts/eco_lemhi_roc.tcl``) added a ``dlygate4sd3_1`` at an output that hold repair
had left short and kept it where setup read at least 0.1 ns in the ECO's own timing. That session reads the top
with the partitions' timing views, which hide the partitions' registers, so its reference is the register nearest
the mean over the top's 3,615 registers and six SRAM clock pins. The partitions' 22,640 registers are clocked
earlier than the top's (mean 4.505 against 4.668 ns at ss in release 3.1's clock report), so the block's mean lies
earlier and flat setup at the relay outputs reads lower: 0.215 ns lower at ``relay_rx_hold[0]`` in release 3.1,
0.185 ns in release 3.0. The step's 0.1 ns did not cover that, and no step before flat timing saw it. The new
routing around release 3.1's output buffers moved the clock arrivals (block skew at ss 0.617 to 0.696 ns), which
pushed both ends past the budget.

The mend
--------

- The partition's slow view session (``flow/scripts/partition_views.tcl``) writes the partition's register count
  and mean clock insertion (``channel_group_slow.clock``: 5,660 registers, 2.2756 ns), and the top's ECO stage takes
  that file as an input.
- The ECO reckons the mean clock over both levels at ss from the top's clock sinks, the arrival at each
  partition's clock pin plus that insertion, and the count; it reads each relay output's setup shifted by the
  distance of that mean from its session's reference pin. On release 3.1's routed top: 4.498 ns over both levels,
  4.663 ns at the reference pin, so setup reads 0.164 ns lower than in the session's own timing.
- Every delay cell that hold repair and the tree step left on each relay output's path (five on each) is resized,
  one or two at a time, among 16 delay and buffer masters, until the port sits in the middle of its window: hold
  with 0.05 ns of margin at ff as the top's sign-off reads it, setup with 0.1 ns at ss as flat timing reads it, the
  setup excess counted at a quarter. A delay cell is added beside the port only while hold is short; none was.
  ``clkdlybuf4s`` cells, whose delay grows less from ff to ss than that of the ``dlygate`` cells, took most places.

Development copy
----------------

The mend was first run on a copy of release 3.1's build folder, where only the partition's views (byte-identical
Liberty and LEF) and the top's ECO ran again. Flat timing on it here is the project's flat timing script run in one
session a corner, on both levels' netlists, with the partition's parasitics from release 3.1's sign-off and the
top's extracted by ``scripts/level_views.tcl`` (OpenRCX), not by the sign-off. The same sessions on the rebuilt
release 3.0 top and on release 3.1's top reproduce their release runs' figures at the failing ends to 0.1 ps.

.. list-table:: flat slack at the relay outputs, ns: setup at ss, hold at ff
   :header-rows: 1

   * - output
     - 3.0 setup
     - 3.1 setup
     - mended setup
     - 3.0 hold
     - 3.1 hold
     - mended hold
   * - ``relay_tx[0]``
     - +0.152
     - +0.183
     - +0.321
     - +0.108
     - +0.103
     - +0.163
   * - ``relay_tx[1]``
     - +0.207
     - +0.200
     - +0.391
     - +0.092
     - +0.098
     - +0.171
   * - ``relay_tx[2]``
     - +0.207
     - +0.203
     - +0.277
     - +0.093
     - +0.098
     - +0.206
   * - ``relay_tx[3]``
     - +0.182
     - +0.164
     - +0.439
     - +0.102
     - +0.110
     - +0.167
   * - ``relay_rx_hold[0]``
     - -0.036
     - -0.056
     - +0.277
     - +0.147
     - +0.154
     - +0.177
   * - ``relay_rx_hold[1]``
     - +0.126
     - +0.100
     - +0.398
     - +0.100
     - +0.111
     - +0.177
   * - ``relay_rx_hold[2]``
     - +0.157
     - +0.150
     - +0.424
     - +0.091
     - +0.097
     - +0.173
   * - ``relay_rx_hold[3]``
     - +0.002
     - -0.006
     - +0.348
     - +0.135
     - +0.141
     - +0.156

The ECO's own readings before routing were hold +0.113 to +0.137 ns and setup as flat +0.351 to +0.426 ns. After
routing, flat setup came out up to 0.145 ns lower than that reading (``relay_tx[2]``, +0.422 against +0.277), more
than the 0.1 ns margin allows for. On ``relay_tx[2]`` resized cells drive two wires of about 270 um each between the
port buffer and the port, which the ECO routes again, while its reading used the wires as they were.

The run
-------

The release run was one ``make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 4bb578e, with an empty
build/ folder, NUM_CORES=6 and the specification's locked limits beside the checkout, started at 21:14 and not
touched while it ran. Every step below ran in it. A development copy of release 3.1's build folder, whose sign-off
and GDS antenna check of the mended top ran beside it, gave the same figures.

.. list-table::
   :header-rows: 1

   * - ended
     - step
   * - 22:01
     - ``channel_group`` routed (6_final.odb)
   * - 22:17
     - the partition's ECO and its GDS; the ECO database equals release 3.1's byte for byte
   * - 22:35
     - ``signoff run signoff/channel_group.toml --record``: SIGNOFF PASS
   * - 23:41
     - the top routed; 6_final.odb equals release 3.1's byte for byte
   * - 00:13
     - the top's ECO (69 delay cell changes at the relay outputs, 67 pin-net diodes, 109 cells new or resized, 106
       nets routed again, antenna rounds 7, 4, 1, 1, 0) and its GDS; the database equals the development copy's
       byte for byte
   * - 00:44
     - ``signoff run signoff/lemhi_roc.toml --record``: SIGNOFF PASS; the simulations of both levels beside it, to
       01:01
   * - 01:20
     - flat timing, the clock report, the target checks, the worst paths and the spare reports
   * - 01:42
     - the GDS antenna check and its self-test
   * - 02:00
     - ``signoff run signoff/lemhi_roc.toml --release``: SIGNOFF PASS
   * - 02:08
     - ``make handoff`` and its self-test, the pins of both levels against release 2.1's; ``make`` ended with status
       2, from the top's spare report

.. list-table::
   :header-rows: 1

   * - configuration or check
     - result
   * - ``signoff/channel_group.toml --record``
     - SIGNOFF PASS, 28 checks; runs/signoff.csv's partition rows unchanged
   * - ``signoff/lemhi_roc.toml --record``
     - SIGNOFF PASS, 31 checks: setup +0.422 ns at ss (release 3.1 +0.091, where the relay outputs were the worst
       ends), hold +0.054 ns at ff (+0.053), cell area 220,436 um2 (220,459), power 112.741 mW (112.742), IR drop
       0.551%
   * - ``signoff/lemhi_roc.toml --release``
     - SIGNOFF PASS, 32 checks (the record check compared 19 figures with runs/signoff.csv as the top's run had
       written it)
   * - ``scan-sim-*``, ``reset-sim-*``, ``sim-selftest``, ``counter-*``, ``wrap-*``
     - SCAN PASS and RESET PASS at both levels, COUNTER PASS, BENCH PASS across the wrap; each self-test failed its
       broken inputs
   * - ``flat-timing``
     - FLAT TIMING PASS, 6 sessions, 0 failing: func at ss setup +0.139 ns (inside a partition), hold +0.054 ns at
       ff; relay outputs +0.277 to +0.439 ns of setup at ss and +0.156 to +0.206 ns of hold at ff
   * - ``clock-report``
     - CLOCK REPORT PASS: tree pins 0.369 / 0.238 / 0.171 ns at ss / tt / ff, clock pin 0.105 ns at tt, block skew
       0.690 ns and insertion 5.069 ns at ss, skew inside a partition 0.252 ns
   * - ``check-targets``, ``targets-selftest``, ``worst-paths``, ``worst-paths-selftest``
     - TARGETS PASS (hold buffers 0.71% and 0.52% of the levels' cell area); WORST PATHS PASS, 36 paths; both
       self-tests saw every failure
   * - ``spare-report``, ``spare-selftest``
     - SPARES PASS for ``channel_group``; SPARES FAIL for ``lemhi_roc``, the same 18 registers at 60 to 80 spare gates
       within 600 um; 897 spare cells, 5.33% of 16,814. The self-test saw each of the five planted faults at the
       partition and stopped at the top, whose clean report already fails
   * - ``antenna-report``, ``antenna-selftest``
     - 0 nets over on every layer from li1 to met5 (``nets over: 0``); the self-test saw each of its four cases as
       expected
   * - ``handoff``, ``handoff-selftest``, ``pins-compare``, ``pins-selftest``
     - HANDOFF PASS on the release top, HANDOFF SELFTEST PASS; PINS PASS, 0 differences against release 2.1's LEF
       pins at both levels, and the comparison's self-test passed

Rebuild at 225ee89
------------------

The same ``make -j2 signoff SIGNOFF_ARGS=--record`` was run again in a clean clone of commit 225ee89, whose files
differ from 4bb578e's in documents, run records and one comment of the top ECO's script, with an empty build/
folder and NUM_CORES=6 on another machine of the same kind, from 02:58 to 08:27 on 2026-12-28. Where compared, it gave the
figures above: SIGNOFF PASS for ``channel_group`` (28 checks) and ``lemhi_roc`` (31), runs/signoff.csv unchanged
by the record, the ECO's relay lines, its mean clock (4.498 ns over both levels, 4.663 ns at the reference pin)
and its counts (69 delay cells changed, 67 diodes, 109 cells, 106 nets, antenna rounds 7, 4, 1, 1, 0) as in the
release run, FLAT TIMING PASS (setup +0.139 ns at ss, relay hold +0.156 ns at ff on ``relay_rx_hold[3]``), the
clock report, targets and worst paths passing, the GDS antenna check at 0 nets over, and ``signoff run --release``
PASS with 32 checks. The top's spare report failed on the same 18 registers.
The hand-off and its self-test passed, and the pins of both levels showed 0 differences against release 2.1's.
``make`` ended with status 2, from the top's spare report and its self-test, which stops on that report.

What failed or went unchecked
-----------------------------

- The top's spare report fails as in releases 3.0 and 3.1, on the same 18 south-edge registers, and stands in
  signoff/pending.
- The ECO's relay step reads setup before it routes the nets of the cells that it resizes. After routing, flat
  setup came out up to 0.145 ns below that reading (``relay_tx[2]``), beyond the step's 0.1 ns margin; centring
  each output in its window left room for it here, but an output sized to the margin alone could miss.
- The ECO takes the partition's mean clock insertion from the partition's own slow view session (2.2756 ns), which
  flat timing reads 0.025 ns later behind the top's clock pin slew (2.301 ns), so its estimate of the block's mean
  lies about 0.02 ns early and reads setup at the relay outputs that much low.
- The tree step (``flow/scripts/cts_lemhi_roc_balance.tcl``) still sizes its delay cells at the relay outputs
  against its own session's reference, at placement; the ECO resizes every one of them. Changing the tree step would
  have laid the top out again from its clock tree.
- The per-output figures in the table above come from sessions of the project's flat timing script followed by one
  timing query per relay output, a wrapper not kept in the repository. For releases 3.0 and 3.1 and the
  development copy the top's parasitics were extracted by OpenRCX (``scripts/level_views.tcl``); at the failing
  ends they equal the release runs' figures, which used the sign-off's parasitics. The same sessions on the
  release run's sign-off netlists and parasitics give the mended column to the digit.
