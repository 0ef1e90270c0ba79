Release 3.1
===========

Release 3.1 is release 3.0 with the process antenna rule met in the GDS at the partitions' south pins. The RTL,
the partition, the top's netlist before routing, the outline, the pins and the power grid are release 3.0's; the
top is routed again from release 3.0's clock tree with a buffer and a diode at each partition output on that edge,
and its ECO adds a diode beside each top cell on the net of a partition input there.

The fault
---------

OpenROAD's check_antennas passes release 3.0's top, and so does the sign-off's antenna check, but both see only the
top's own metal. The project's GDS antenna check (``make antenna-report``, ``scripts/antenna_gds.drc``) judges the
top's GDS with the metal and gates inside the partitions, the SRAMs and the cells, each metal's nets formed as they
stand when that metal is etched, so that a driver or a diode counts only from the metal that joins it.

Run on a rebuild of commit a2c180f (release 3.0's flow, built from an empty build/ folder), it found
15 nets over the rule, all at the partitions' south outputs:

.. code-block:: text

   met3 ratio 765.4 against 400.0 (gate 0.6360 um2, diffusion 0.0000 um2): u_hit_collector.g_queue[2].u_receive_queue.push_data[37]
   met3 ratio 711.1 against 400.0: u_hit_collector.g_queue[3].u_receive_queue.push_data[23]
   met3 ratio 697.5 against 400.0 (gate 0.1590 um2): scan_u_group1_2 at scan_lockup_2
   met3 ratio 691.5 against 400.0: scan_u_group2_4 at scan_lockup_4
   met3 ratio 689.6 against 400.0: scan_u_group3_6 at scan_lockup_6
   met3 ratio 670.9 against 400.0: scan_u_group0_0 at scan_lockup_0
   met3 ratio 561.9 against 400.0: u_hit_collector.g_queue[1].u_receive_queue.push_data[37]
   met3 ratio 530.0 against 400.0: u_hit_collector.g_queue[1].u_receive_queue.push_data[23]
   met3 ratio 510.3 against 400.0: u_hit_collector.g_queue[2].u_receive_queue.push_data[23]
   met3 ratio 496.2 against 400.0: u_hit_collector.g_queue[2].u_receive_queue.push_data[31]
   met3 ratio 439.7 against 400.0: u_hit_collector.g_queue[2].u_receive_queue.push_data[32]
   met4 ratio 4365.9 against 2778.2 (gate 0.1590 um2, diffusion 0.4455 um2): scan_u_group0_0, scan_u_group1_2,
        scan_u_group2_4 and scan_u_group3_6, each at its lockup latch
   nets over: 15

(an excerpt of build/antenna/lemhi_roc_names.txt, the net names shortened to the one that the gates share; each
``push_data`` net ends on the D pins of the four entries of its receive queue). The check takes the gate area from
poly over diffusion in the GDS.

The cause is inside the partition. A KLayout session on the partition's GDS, seeded at each south pin and not kept
in the repository, measured the met3 that each pin joins before met4 is made: 27 of the 59 outputs join their
driver only through met4, with up to 347 um2 of met3 side area on the pin (``hit_data[37]``, then ``hit_data[23]``
317, ``[31]`` 272, ``[32]`` 238, ``[30]`` 233 and ``scan_out[0]`` 104 um2). The abstract shows none of it. The
north front-end outputs, on met2, have at most 30 um2 unjoined. ``scan_out[0]`` also runs 694 um2 of met4 side area,
joined to its driver. The SRAMs' outputs join their drivers at their met4 pins.

The mend
--------

- Before global routing (``flow/scripts/global_route_lemhi_roc.tcl``), each south output of each partition that
  reaches a top cell drives only a ``buf_4`` beside its pin, with a ``diode_2`` beside the buffer; the buffer and
  the pin's net are marked do-not-touch. 236 buffers and 236 diodes went in (commit 928a8c9).
- The first top routed so left one net over the rule: a repair buffer (``place5804``) on the net of ``u_group2``'s
  input ``cfg_wdata[6]``, met3 403.2 against 400 in the GDS and 315.6 in check_antennas, where the partition's
  input pin carries met3 that joins its gates only through met4.
- The top's ECO (``flow/scripts/eco_lemhi_roc.tcl``) now gives each top cell input on the net of a partition met3
  pin a diode beside it unless one of that net is within 10 um (commit b88f312). In the release run it added 67
  diodes and routed 59 nets again; check_antennas then found 8, 4, 3, 4 and 1 nets over in its rounds of repair
  and 0 after the sixth.

The GDS antenna check on the release top: 0 nets over on every layer from li1 to met5.

The run
-------

All builds ran on one machine, one after another, with NUM_CORES=6 and the specification's locked limits beside the
checkout.

- From an empty build/ folder, ``make -j2 eco-lemhi_roc`` at commit a2c180f built the partition, its ECO and views,
  and the top through its ECO (13:45 to 16:17). The partition's figures in runs/signoff.csv came out equal to
  release 3.0's to the last digit.
- The top from 4_cts.odb on, at commit 928a8c9, in a copy of that build/ folder: the stamps of every earlier stage
  matched, so only routing and the ECO ran (14:58 to 16:38).
- Commit b88f312's ECO, in a copy of that folder, ended at 17:35. A first try of its script stopped on connecting a
  diode to a do-not-touch net (an output buffer's net to its pin), and the commit skips such nets.
- The release run: ``make -j2 signoff SIGNOFF_ARGS=--record`` at commit b88f312 on that folder, started at 17:52.
  Every stage and the ECO were up to date, so it ran the sign-off, the simulations, the release run and the own
  checks. Commit 8eb1068, made at 17:53 while the partition's sign-off ran, changes only the GDS antenna check's
  report (each net numbered by the extractor's cluster id, so that the four equal ``scan_out[0]`` nets count
  apart), and the check ran at that commit.
- The release run's own ``antenna-report`` step did not finish. A separate ``make antenna-report`` on the same GDS,
  started by hand at 18:52 to gain time, was stopped at 19:11 so as not to clash with it, and its report file was
  removed after the release run's step had opened the same file, which broke that step; it was stopped too. The
  check was then run alone with ``make antenna-report`` on the same GDS and commit, from 19:13, and its figures are
  the ones given here. ``make signoff`` therefore also lists that step as failed.

.. list-table::
   :header-rows: 1

   * - configuration or check
     - result
   * - ``signoff/channel_group.toml --record``
     - SIGNOFF PASS, 28 checks; runs/signoff.csv's partition rows equal release 3.0's
   * - ``signoff/lemhi_roc.toml --record``
     - SIGNOFF PASS, 31 checks: setup +0.091 ns at ss (release 3.0 +0.082), hold +0.053 ns at ff (+0.050), cell
       area 220,459 um2 (217,056), power 112.742 mW (112.712), IR drop 0.551%
   * - ``signoff/lemhi_roc.toml --release``
     - SIGNOFF PASS, 32 checks (the record check compared 19 figures with runs/signoff.csv as the top's run had
       written it)
   * - ``scan-sim-*``, ``reset-sim-*``, ``sim-selftest``, ``counter-*``, ``wrap-*``
     - SCAN PASS (26,247 flops, 174 spares, in the block's eight chains), RESET PASS, COUNTER PASS, BENCH PASS across
       the wrap; each self-test failed its broken inputs
   * - ``flat-timing``
     - FLAT TIMING FAIL, 6 sessions, 1 failing: func at ss, setup -0.056 ns at ``relay_rx_hold[0]`` and -0.006 ns at
       ``relay_rx_hold[3]``, 2 of 62,520 ends; hold +0.053 ns at ff
   * - ``clock-report``
     - CLOCK REPORT PASS: tree pins 0.369 / 0.238 / 0.171 ns at ss / tt / ff, clock pin 0.104 ns at tt, block skew
       0.696 ns and insertion 5.076 ns at ss, skew inside a partition 0.252 ns
   * - ``check-targets``, ``targets-selftest``, ``worst-paths``, ``worst-paths-selftest``
     - TARGETS PASS (hold buffers 0.71% and 0.49% of the levels' cell area); WORST PATHS PASS, 36 paths; both
       self-tests saw every failure
   * - ``spare-report``, ``spare-selftest``
     - SPARES PASS for ``channel_group``; SPARES FAIL for ``lemhi_roc``, the 18 registers of release 3.0 at 60 to 80
       spare gates within 600 um; 897 spare cells, 5.33% of 16,816
   * - ``antenna-report``, ``antenna-selftest``
     - 0 nets over on every layer from li1 to met5 (``nets over: 0``), from the run alone at 19:13 (above); the
       self-test saw each of its four cases as expected
   * - ``handoff``, ``handoff-selftest``, ``pins-compare``, ``pins-selftest``
     - HANDOFF PASS on the release top, HANDOFF SELFTEST PASS; PINS PASS, 0 differences against release 2.1's LEF pins at
       both levels, and the comparison's self-test passed

What failed or went unchecked
-----------------------------

- Flat timing and the top's spare report fail as in release 3.0 and stand in signoff/pending; flat setup at the
  relay outputs is 0.020 ns worse than release 3.0's, and ``relay_rx_hold[3]`` now fails too. No change here was
  aimed at either.
- The GDS antenna check runs on the top's GDS only. The partition's GDS alone passed it during this work (an early
  version of the check, 0 nets over), but the nets across its edge are whole only in the top.
- The margin on each partition's ``scan_out[0]`` met4 after the output buffer, about 2,805 against 2,950, is
  reckoned from the check's figures on release 3.0 and the buffer's and diode's LEF areas, not read from a report;
  the check passes it.
- The partition's abstract still carries no antenna values for the metal on its pins; a top other than this one
  would need the same buffers and diodes.
- The baseline and the first mended top were not signed off; their figures above are the GDS antenna check's.
