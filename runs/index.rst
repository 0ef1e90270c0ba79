Runs
====

Each row is one flow run. Slack is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), in ns. Areas are standard-cell
area. A record of each run that decided something is linked in the last column. Partition and top runs are
numbered in one series; the top's runs 1 to 6 are summed up in its record. Sign-off excerpts are in
`signoff-channel_group <signoff-channel_group.rst>`_ and `signoff-lemhi_roc <signoff-lemhi_roc.rst>`_.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - before 2dc9873
     - channel_group
     - detailed placement
     - -2.23
     - -662.9
     - -0.29
     - not routed
     - not routed
     - 181,041
     - `placement <placement.rst>`_
   * - 2
     - 2dc9873
     - channel_group
     - detailed placement
     - +0.34
     - 0.00
     - -0.43
     - not routed
     - not routed
     - 234,864
     - `placement <placement.rst>`_
   * - 3
     - before 2dc9873
     - lemhi_roc
     - power grid (failed)
     -
     -
     -
     -
     -
     -
     - `placement <placement.rst>`_
   * - 4
     - 2dc9873
     - lemhi_roc
     - detailed placement
     - +1.65
     - 0.00
     - -1.19
     - not routed
     - not routed
     - 3,550,542 with macros
     - `placement <placement.rst>`_
   * - 5
     - 53093e2
     - channel_group
     - clock tree
     - +0.25
     - 0.00
     - n.r.
     - not routed
     - not routed
     - 250,872
     - `partition <partition.rst>`_
   * - 6
     - 53093e2
     - channel_group
     - global route (failed, GRT-0183)
     - -0.25
     -  
     -  
     - 0
     -  
     -  
     - `partition <partition.rst>`_
   * - 7
     - 53093e2
     - channel_group
     - global route
     - +0.08
     - 0.00
     - +0.04
     - 0
     -  
     - 252,316
     - `partition <partition.rst>`_
   * - 8
     - 53093e2
     - channel_group
     - GDS
     - +0.47
     - 0.00
     - +0.02
     - 0
     - 1
     - 252,316
     - `partition <partition.rst>`_
   * - 9
     - 53093e2
     - channel_group
     - ECO, GDS
     - +0.47
     - 0.00
     - +0.05
     - 0
     - 1
     - 252,909
     - `partition <partition.rst>`_
   * - 10
     - 53093e2
     - channel_group
     - ECO, GDS, sign-off
     - +0.47
     - 0.00
     - +0.05
     - 0
     - 0
     - 252,909
     - `partition <partition.rst>`_
   * - 11
     - a6212eb
     - channel_group
     - GDS
     - +0.08
     - 0.00
     - +0.05
     - 0
     -  
     - 244,516
     - `partition <partition.rst>`_
   * - 12
     - a6212eb
     - channel_group
     - ECO, GDS
     - +0.14
     - 0.00
     - +0.05
     - 0
     - 2
     - 244,646
     - `partition <partition.rst>`_
   * - 13
     - a6212eb
     - channel_group
     - ECO, GDS, sign-off
     - +0.14
     - 0.00
     - +0.05
     - 0
     - 0
     - 244,646
     - `partition <partition.rst>`_
   * - 7 (top)
     - fa9d94e
     - lemhi_roc
     - GDS
     - -0.10
     - -0.10
     - -0.14
     - 0
     - 0
     - 205,849
     - `top <top.rst>`_
   * - 14 (top)
     - e47bb54
     - lemhi_roc
     - GDS, sign-off
     - +0.042
     - 0.00
     - +0.010
     - 0
     - 0
     - 210,878
     - `top <top.rst>`_
   * - 15 (top)
     - e47bb54
     - lemhi_roc
     - GDS, sign-off
     - +0.158
     - 0.00
     - -0.021 (tt)
     - 0
     - 0
     - 206,810
     - `top <top.rst>`_
   * - 16
     - 8fa82eb, badc18f
     - lemhi_roc
     - GDS, ECO, sign-off
     - +0.125
     - 0.00
     - +0.023
     - 0
     - 0
     - 209,764
     - `closure <closure.rst>`_
   * - 17
     - 90e5d39
     - lemhi_roc
     - GDS, ECO, part sign-off (clocks, antenna, electrical, slack)
     - +0.147
     - 0.00
     - +0.020
     - 0
     - 0
     - 200,436
     - `closure <closure.rst>`_
   * - 18
     - 42dcca0
     - lemhi_roc
     - GDS, ECO, part sign-off (clocks, antenna, electrical, slack)
     - +0.259
     - 0.00
     - +0.014
     - 0
     - 0
     - not read
     - `closure <closure.rst>`_
   * - release 1.0
     - c97a221
     - channel_group
     - GDS, ECO, sign-off PASS
     - +0.138
     - 0.00
     - +0.053
     - 0
     - 0
     - 247,323
     - `release <release.rst>`_
   * - release 1.0
     - c97a221
     - lemhi_roc
     - GDS, ECO, sign-off PASS
     - +0.268
     - 0.00
     - +0.013
     - 0
     - 0
     - 211,146
     - `release <release.rst>`_
   * - ECO 1, first
     - 5c13155
     - lemhi_roc_eco1
     - ECO on release 1.0, part sign-off (stopped after the timing checks)
     - -1.638
     - -3.59
     - not read
     - 0
     - not read
     - not read
     - `eco1 <eco1.rst>`_
   * - ECO 1, second
     - 483d0e8
     - lemhi_roc_eco1
     - ECO on release 1.0, sign-off FAIL (electrical, goals)
     - +0.003
     - 0.00
     - +0.013
     - 0
     - 0
     - 211,210
     - `eco1 <eco1.rst>`_
   * - ECO 1, third
     - dec0e1e
     - lemhi_roc_eco1
     - ECO on release 1.0, sign-off PASS
     - +0.270
     - 0.00
     - +0.013
     - 0
     - 0
     - 211,314
     - `eco1 <eco1.rst>`_
   * - release 1.1
     - fc4980c, b0e4fc5
     - channel_group
     - GDS, ECO, sign-off PASS
     - +0.138
     - 0.00
     - +0.053
     - 0
     - 0
     - 247,323
     - `release 1.1 <release-1.1.rst>`_
   * - release 1.1
     - fc4980c, b0e4fc5
     - lemhi_roc_eco1
     - GDS, ECO 1, sign-off PASS
     - +0.270
     - 0.00
     - +0.013
     - 0
     - 0
     - 211,314
     - `release 1.1 <release-1.1.rst>`_
   * - release 2.0, first run
     - dc2500e, 23204a0, 0bb1d34
     - channel_group
     - GDS, ECO, sign-off PASS, spares
     - +0.113
     - 0.00
     - +0.051
     - 0
     - 0
     - 255,030
     - `release 2.0 <release-2.0.rst>`_
   * - release 2.0, first run
     - dc2500e, 0bb1d34
     - lemhi_roc
     - GDS, ECO, sign-off PASS, spares
     - +0.120
     - 0.00
     - +0.057
     - 0
     - 0
     - 216,494
     - `release 2.0 <release-2.0.rst>`_
   * - release 2.0, second run
     - d051f42
     - channel_group
     - GDS, ECO, sign-off PASS, spares (databases equal to the first run's)
     - +0.113
     - 0.00
     - +0.051
     - 0
     - 0
     - 255,030
     - `release 2.0 <release-2.0.rst>`_
   * - release 2.0, second run
     - d051f42
     - lemhi_roc
     - GDS, ECO, sign-off PASS, release PASS, spares, own SRAM clock nets
     - +0.178
     - 0.00
     - +0.059
     - 0
     - 0
     - 216,528
     - `release 2.0 <release-2.0.rst>`_
   * - release 2.0
     - 528fade
     - channel_group
     - GDS, ECO, sign-off PASS, spares (databases equal to the first run's)
     - +0.113
     - 0.00
     - +0.051
     - 0
     - 0
     - 255,030
     - `release 2.0 <release-2.0.rst>`_
   * - release 2.0
     - 528fade
     - lemhi_roc
     - GDS, ECO, sign-off PASS, release PASS, spares, own SRAM clock nets, repeaters on long clock nets
     - +0.168
     - 0.00
     - +0.051
     - 0
     - 0
     - 217,377
     - `release 2.0 <release-2.0.rst>`_
   * - ECO 2, trials 1 to 8
     - 4a4d86d to f78dd8a
     - lemhi_roc
     - metal-only ECO routed from release 2.0's signed-off top with its antenna check: 4, 2, 2 and 1 nets over the rule in four trials, detailed routing stopped in three (DRT-1231 with jumpers, DRT-0155 on met1 to met4), the sixth clean and kept
     - not timed
     -
     - not timed
     - 0
     - 0
     - 217,377
     - `ECO 2 <eco2.rst>`_
   * - ECO 2, development
     - f78dd8a
     - lemhi_roc_eco2
     - metal-only ECO, sign-off PASS, release PASS, own checks on a copy of the release 2.0 build
     - +0.168
     - 0.00
     - +0.051
     - 0
     - 0
     - 217,377
     - `ECO 2 <eco2.rst>`_
   * - release 2.1
     - f7eca95
     - channel_group
     - GDS, ECO, sign-off PASS (databases equal to release 2.0's)
     - +0.113
     - 0.00
     - +0.051
     - 0
     - 0
     - 255,030
     - `release 2.1 <release-2.1.rst>`_
   * - release 2.1
     - f7eca95
     - lemhi_roc_eco2
     - metal-only ECO 2 on release 2.0's signed-off top (sign-off PASS at 31 checks), sign-off PASS, release PASS, 0 cells added, removed, resized or moved
     - +0.168
     - 0.00
     - +0.051
     - 0
     - 0
     - 217,377
     - `release 2.1 <release-2.1.rst>`_
   * - clock trial 1
     - bb0b20d
     - channel_group
     - widened tree level, ``clkbuf_4`` delay, routed from release 2.1's placement
     - +0.052
     - 0.00
     - +0.051
     - 0
     - 0
     - 248,724
     - `release 3.0 <release-3.0.rst>`_
   * - clock trial 2
     - bb0b20d and ``clkbuf_2``
     - channel_group
     - widened tree level, ``clkbuf_2`` delay, routed; kept
     - +0.142
     - 0.00
     - +0.039
     - 0
     - 0
     - 248,417
     - `release 3.0 <release-3.0.rst>`_
   * - release 3.0, first run
     - df75801
     - channel_group
     - sign-off FAIL on drc (m3.7, three holes at south pins); the top stopped in global placement on a buffered synchronizer net
     - +0.139
     - 0.00
     - +0.058
     - 0
     - 3
     - 251,300
     - `release 3.0 <release-3.0.rst>`_
   * - release 3.0
     - 56617e6, then a88a02b from the top's ECO on
     - channel_group
     - GDS, ECO (3 pin holes filled), sign-off PASS
     - +0.139
     - 0.00
     - +0.058
     - 0
     - 0
     - 251,300
     - `release 3.0 <release-3.0.rst>`_
   * - release 3.0
     - 56617e6, then a88a02b from the top's ECO on
     - lemhi_roc
     - GDS, ECO (2 relay delay cells), sign-off PASS, release PASS; flat setup -0.036 ns at ``relay_rx_hold[0]``
     - +0.082
     - 0.00
     - +0.050
     - 0
     - 0
     - 217,056
     - `release 3.0 <release-3.0.rst>`_
   * - release 3.0 rebuilt
     - a2c180f
     - lemhi_roc
     - GDS and ECO, not signed off; GDS antenna check 15 nets over (11 met3, 4 met4)
     -
     -
     -
     - 0
     -
     -
     - `release 3.1 <release-3.1.rst>`_
   * - release 3.1, first top
     - 928a8c9
     - lemhi_roc
     - routed again from release 3.0's clock tree with 236 output buffers and diodes, GDS and ECO, not signed off;
       GDS antenna check 1 net over (met3 403.2 against 400)
     -
     -
     -
     - 0
     -
     -
     - `release 3.1 <release-3.1.rst>`_
   * - release 3.1
     - b88f312 (the antenna check's net numbering from 8eb1068)
     - lemhi_roc
     - the first top's routing, ECO with 67 pin-net diodes, sign-off PASS, release PASS; GDS antenna check 0 nets
       over
     - +0.091
     - 0.00
     - +0.053
     - 0
     - 0
     - 220,459
     - `release 3.1 <release-3.1.rst>`_
   * - release 3.2
     - 4bb578e
     - channel_group
     - GDS, ECO, sign-off PASS; the ECO database equals release 3.1's byte for byte
     - +0.139
     - 0.00
     - +0.058
     - 0
     - 0
     - 251,300
     - `release 3.2 <release-3.2.rst>`_
   * - release 3.2
     - 4bb578e
     - lemhi_roc
     - release 3.1's routing, ECO with the relay output paths sized to their window (69 delay cell changes),
       sign-off PASS, release PASS; flat timing passes; GDS antenna check 0 nets over
     - +0.422
     - 0.00
     - +0.054
     - 0
     - 0
     - 220,436
     - `release 3.2 <release-3.2.rst>`_
