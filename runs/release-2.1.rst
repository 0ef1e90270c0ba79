Release 2.1
===========

Release 2.1 adds the command trigger TRIG_CMD to release 2.0 as a metal-only ECO on release 2.0's signed-off top,
from its spare gates (`ECO 2 <eco2.rst>`_). The partition, the outline, ports, pins, pin order, cells and cell
places are release 2.0's.

The run
-------

The release was built at commit f7eca95 in a clean clone of main, beside the specification's locked limits so
that the lock check applied, with an empty build/ folder and NUM_CORES=6. ``make -j2 signoff
SIGNOFF_ARGS=--record`` was started once, at 15:47, and ended at 18:09 with status 0. Nothing was run by hand in
the clone before its end.

.. list-table::
   :header-rows: 1

   * - ended
     - step
   * - 16:08
     - ``channel_group`` routed (6_final.odb)
   * - 16:15
     - the partition's ECO and its GDS
   * - 16:17
     - synthesis of the patched sources (``build/eco2/synth``), for ECO 2's equivalence check
   * - 16:22
     - ``signoff run signoff/channel_group.toml --record``: SIGNOFF PASS
   * - 16:55
     - release 2.0's top routed (6_final.odb)
   * - 17:02
     - release 2.0's top ECO and its GDS: release 2.0's signed-off top
   * - 17:05
     - ECO 2 in one attempt (16 spare gates joined, 44 nets routed again, no antenna violation) and its GDS
   * - 17:14
     - ``signoff run signoff/lemhi_roc.toml --record``: SIGNOFF PASS
   * - 17:18
     - ``signoff run signoff/lemhi_roc_eco2.toml --record``: SIGNOFF PASS; then the scan, reset, counter and wrap
       simulations on the ECO's netlist and patched sources, and the partition's with the self-tests
   * - 18:09
     - ``signoff run signoff/lemhi_roc_eco2.toml --release``: SIGNOFF PASS; beside it, on the ECO's top, flat
       timing, the clock report, the target checks, the worst paths and the spare report with their self-tests,
       then ``make handoff`` and its self-test, and the hand-off LEF pins against release 2.0's

The partition's database, release 2.0's placed, routed and signed-off tops and the ECO's database are equal byte
for byte to those of the release 2.0 run at 528fade and of the ECO's development run. After the run, in the same
clone: ``make eco2-endpoints`` and ``make eco2-picture``. Release 2.1 is the commit that records this run; its
later commits change documents and records only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/channel_group.toml``
     - SIGNOFF PASS, 28 checks, lock passed
   * - ``signoff/lemhi_roc.toml`` (release 2.0's top)
     - SIGNOFF PASS, 31 checks, lock passed
   * - ``signoff/lemhi_roc_eco2.toml``
     - SIGNOFF PASS, 32 checks, lock passed (frozen, goals, faults and levels included)
   * - ``signoff/lemhi_roc_eco2.toml --release``
     - SIGNOFF PASS, 33 checks (the record check compared 19 figures with runs/signoff.csv as the ECO's run had written it)

.. code-block:: text

   signoff run signoff/lemhi_roc_eco2.toml --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  frozen       6 of 6 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  slack        48 of 48 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 151 s
   PASS  lvs          12 of 12 items passed, 491 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 131 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lemhi_roc_eco2: 33 passed; not applicable: rebuilt

The frozen check found cells added, removed, resized and moved all 0 and ports, pins, pin order, outline, clock
tree and base layers unchanged, and counted 49 nets routed again (goal 60). The equivalence check proved the ECO's
netlist against the patched sources' synthesis, and the rtl check against the patched RTL (64 of 12,459 points on
20,000 random cycles, as the check notes).

Own checks
----------

Every own check of ``make signoff`` passed. The top's checks ran on the ECO's database and netlist, and the
simulations that read RTL on the patched sources.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim-channel_group``, ``scan-sim-lemhi_roc``
     - SCAN PASS: 5,660 flops (32 spares) in the partition's two chains, 26,245 (172 spares) in the block's eight
   * - ``reset-sim-*``, ``sim-selftest``
     - RESET PASS at both levels, RTL and netlist; the self-test fails on its broken inputs
   * - ``counter-test``, ``counter-selftest``
     - COUNTER PASS on the patched ``config_unit``; the self-test fails on a saturating HIT_WRITES and on a wrapping RELAY_DROP
   * - ``wrap-test``, ``wrap-selftest``
     - BENCH PASS across the wrap on the patched sources; the self-test fails on a saturating HIT_WRITES
   * - ``flat-timing``
     - FLAT TIMING PASS, 6 sessions
   * - ``clock-report``
     - CLOCK REPORT PASS, 6 sessions, with release 2.0's figures within 2 ps: worst tree pin 0.364 / 0.228 / 0.162 ns
       at ss / tt / ff, worst clock pin 0.114 ns at tt, block skew 0.664 ns and insertion 5.070 ns at ss
   * - ``check-targets``, ``targets-selftest``
     - TARGETS PASS; the self-test saw 67 of 67 failures
   * - ``worst-paths``, ``worst-paths-selftest``
     - PASS, 36 paths; 7 of 7 outcomes seen
   * - ``spare-report``, ``spare-selftest``
     - SPARES PASS at both levels, 16 of the top's gates in use and listed; each planted fault (coverage, gated
       clock, outside a chain, untied input, off its supply, and at the top a used spare left out of the ECO's
       table) fails its level and no other check
   * - ``handoff``, ``handoff-selftest``
     - HANDOFF PASS on the ECO's top; HANDOFF SELFTEST PASS
   * - ``eco2-pins``, ``pins-compare``, ``pins-selftest``
     - PINS PASS: the hand-off LEF of the ECO's top against a LEF of release 2.0's signed-off top written in the
       same run (1,199 pins, 1,317 shapes), and the partition's LEF (408 pins, 454 shapes), 0 differences; the
       comparison fails on a clock pin 1 um taller

Release 2.0 against release 2.1
-------------------------------

Both columns come from this run: release 2.0's top is ``lemhi_roc``, release 2.1's is ``lemhi_roc_eco2``. Flat
figures are the project's flat timing and clock report on both levels with the sign-off's parasitics; release
2.0's come from its own run at 528fade, whose databases are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack at ss, partition / top / flat (ns)
     - +0.113 / +0.168 / +0.044
     - +0.113 / +0.168 / +0.044
   * - hold slack at ff, partition / top / flat (ns)
     - +0.051 / +0.051 / +0.035
     - +0.051 / +0.051 / +0.035
   * - worst clock-tree pin at ss / tt / ff (ns)
     - 0.364 / 0.228 / 0.162
     - 0.364 / 0.228 / 0.162
   * - block skew / insertion at ss (ns)
     - 0.665 / 5.071
     - 0.664 / 5.070
   * - top cells / cell area (um2)
     - 16,652 / 217,377
     - 16,652 / 217,377
   * - top power (mW)
     - 113.83
     - 113.83
   * - spare gates free at the top / least free within 300 um of a register
     - 720 / 40
     - 704 / 27
   * - registers with fewer than 40 free spare gates within 300 um
     - 0
     - 226
   * - ports, pins, pin order, outline
     - \-
     - unchanged (frozen check, pin comparison)

Worst paths
-----------

The three worst setup (ss) and hold (ff) paths of each level's sign-off in each mode and of flat timing are in
`release-2.1-paths.txt <release-2.1-paths.txt>`_ (this run, ``lemhi_roc_eco2`` for the top). They are the paths of
release 2.0: flat setup is narrowest on ``relay_tx[3]`` (+0.044 ns), flat hold on ``afe_comp[1]`` into a DAC
register of ``u_group0`` (+0.035 ns), and the ECO's top on ``relay_tx[3]`` (+0.168 ns) and
``u_packet_builder.packet[54]/SCD`` (+0.051 ns). None runs through the ECO's gates.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run, and it took one start.
- The ECO was developed on a copy of release 2.0's build; its eight routing trials are in `ECO 2 <eco2.rst>`_.
- ECO 2 changes shapes on every routing layer from li1 to met5, so no interconnect mask is held; the base layers
  are.
- The ECO does not steer the router's layer choice at the spare inputs. The antenna rule, which the short
  lower-layer run at a spare input is for, is checked on every touched net by the ECO and on the whole top by the
  sign-off.
- After ECO 2, 226 registers near clusters 20, 22 and 24 have fewer than 40 free spare gates within 300 um (27 at
  the least). The coverage rule is judged on the spares as placed.
- The bench's author saw no channel take a command trigger when a GROUP_TRIG_EN write and a TRIG_CMD came on two
  ports in the first frames allowed after reset; the test sends both on one port. A probe that started both frames
  in one cycle 70 cycles after reset found the enable in effect in time. The bench's case was not analysed further.
- runs/signoff.csv holds the records of the three configurations of this release. The rows of release 1.1's ECO
  configuration, which no longer exists, were dropped.
- Release 2.0's own checks were not repeated on its top in this run; its record is at commit 579d756.
