ECO 2: command trigger in metal only
====================================

Release 2.1 adds the write-only register TRIG_CMD (0x09). A write with bit 0 set
gives one pulse on the periodic trigger line to every group, in the cycle in
which the write is executed. The change was made in metal only on the top that
release 2.0 was signed off on (the ``eco`` variant, after its post-route ECO
step), from release 2.0's spare gates. The partition is release 2.0's. The RTL,
model and bench changes are ``eco/trig_cmd.patch``, which make applies to a
copy of the release 2.0 sources in ``build/eco2/src``. The figures below come
from the development runs on a copy of the release 2.0 build. The release run
at commit f7eca95 gave the same ECO database byte for byte, and its
``make eco2-endpoints`` and picture the same results (`release 2.1
<release-2.1.rst>`_).

The change
----------

In the RTL the command is one more term on the D input of
``u_timestamp_gen.trig_periodic_out``, which already feeds the partitions:

.. code-block:: text

   trig_periodic_out.D = periodic_pulse
                       | (execute & command_type == 2 & address == 0x009 & write_data[0])

``execute`` is bit 3 of the command unit's one-hot state register, and the
address and data are bits 19:10 and 20 of the command register, so the new
term is a 14-input AND of register outputs. The gates come from the table in
``eco/trig_cmd_spares.tcl``, which ``flow/scripts/metal_eco.tcl`` maps onto
free spares (outputs open, every input on a tie cell). The old D net keeps its
driver and moves to an inverter, and the o21ai that ends the new logic drives
the flop's D pin. The ECO removes the used inputs from their tie nets, connects
them, routes the touched nets again with ``global_route -start_incremental``,
``-end_incremental`` and ``detailed_route``, and checks every touched net with
``check_antennas``. It adds, removes, moves and resizes no cell, and runs no
repair, filler removal or legalization. It fails on any cell change or antenna
violation.

Spares used
-----------

Each group of gates takes spares in the cluster nearest to the registers that
it reads: the upper address bits (command bits 19 to 15) in cluster 24, the
command type and state in cluster 20 (placed with the trigger register, so that
their result runs east), and the rest beside the trigger register in cluster
22. The distance is Manhattan, from the gate to the mean place of the registers
named for its group.

.. list-table::
   :header-rows: 1

   * - gate
     - instance
     - cell
     - cluster
     - distance (um)
   * - upper_high
     - spare_24_nor2_0
     - nor2_1
     - 24
     - 172.6
   * - upper_low
     - spare_24_nor2_3
     - nor2_1
     - 24
     - 178.6
   * - upper_n
     - spare_24_nand2_2
     - nand2_1
     - 24
     - 181.4
   * - upper
     - spare_24_nor2_1
     - nor2_1
     - 24
     - 180.9
   * - write_n
     - spare_20_nand2_2
     - nand2_1
     - 20
     - 120.5
   * - write
     - spare_20_nor2_3
     - nor2_1
     - 20
     - 124.1
   * - write_miss
     - spare_20_inv_0
     - inv_1
     - 20
     - 119.6
   * - data_n
     - spare_22_inv_1
     - inv_1
     - 22
     - 63.1
   * - lower_high
     - spare_22_nor2_0
     - nor2_1
     - 22
     - 67.7
   * - lower_low
     - spare_22_nor2_2
     - nor2_1
     - 22
     - 68.5
   * - offset_n
     - spare_22_nand2_0
     - nand2_1
     - 22
     - 58.0
   * - lower_n
     - spare_22_nand2_2
     - nand2_1
     - 22
     - 61.7
   * - lower
     - spare_22_nor2_3
     - nor2_1
     - 22
     - 69.0
   * - hit_n
     - spare_22_nand2_1
     - nand2_1
     - 22
     - 62.6
   * - pulse_n
     - spare_22_inv_0
     - inv_1
     - 22
     - 73.7
   * - trigger
     - spare_22_o21ai_0
     - o21ai_1
     - 22
     - 66.9

No spare flop was needed, since the pulse takes the existing trigger register.

.. image:: lemhi_roc_eco2_spares.png
   :width: 800
   :alt: routed top of release 2.1, spare clusters in magenta, the 16 used spares drawn 15 um larger in black

Runs
----

The antenna rule decided the choice of spares. Every trial started from the
same database, without timing, and took about three minutes.

#. All gates from the cluster nearest the mean of the joined registers (22)
   and, where it had no nand2 left, the next (21). Four nets broke the rule, all
   on a spare input at the end of a long run: ``eco_low_n`` on met4 into an
   or2_1 input (partial side-area ratio 4,543 against 2,776), and command bits
   10 and 17 and ``execute`` on met2 or met3 into nand2_1 and nor2_1 inputs
   (448 to 682 against 400).
#. As the first, with ``repair_antennas -jumper_only`` between global and
   detailed routing. Detailed routing stopped with DRT-1231 (no access point)
   on ``place5957/A``, a load of command bit 14, and again on each of two
   restarts with that cell's nets unrouted.
#. No jumpers, and the two nand2 gates that read only registers taken last.
   ``command_type[1]`` and ``execute`` then ran about 500 um into cluster 21 and
   broke the rule.
#. Each gate nearest its own registers, with jumpers: DRT-1231 on the same pin
   again. Jumper insertion was dropped.
#. Each gate nearest its own registers, without jumpers: the 15 gates spread
   over five clusters, and command bits 10 and 14 broke the rule.
#. Groups as in the table above, each in the cluster nearest its registers: no
   net over the rule and no routing violation. This is the ECO.
#. As the sixth, with the change's nets steered off met2 and met3 in the global
   router (a capacity adjustment of 0.7 on both): one net over the rule. Not
   kept.
#. As the sixth, routed on met1 to met4 only: the router stopped at once on a
   met5 guide of an untouched net (DRT-0155), so the change may use every
   routing layer.

.. code-block:: text

   eco: joined logic centred at 1819.9 728.6 um
   eco: 44 nets routed again: eco_data_n eco_hit_n ... u_config_unit.execute
   eco: 0 of the change's nets and 0 nets in all over the antenna rule

Sign-off
--------

``signoff/lemhi_roc_eco2.toml`` holds the ECO to the same locked limits, proves
its netlist against the patched sources' synthesis, and compares it with
release 2.0's signed-off top under [frozen]: ports, pins, pin order, outline,
clock tree and base layers kept, with cells added, removed, resized and moved
all 0. The change reaches the spare pins on li1 and climbs to met5, so no
routing layer can be held. A trial with li1 and mcon held found 37 changes on
each, and the trial with met1 to met5 and via to via4 held found:

.. list-table::
   :header-rows: 1

   * - layer
     - li1
     - mcon
     - met1
     - via
     - met2
     - via2
     - met3
     - via3
     - met4
     - via4
     - met5
   * - shapes changed
     - 37
     - 37
     - 47
     - 45
     - 47
     - 20
     - 20
     - 8
     - 8
     - 2
     - 2

The sign-off counted 49 nets routed again: the ECO's own 44 (16 new nets, the
14 joined registers' nets, the old D net and 13 tie nets) and 5 that the router
moved, among them ``_02504_`` and ``net5584``. The goal is 60.

The bench catches both planted faults: ``trig_cmd_dropped`` (the pulse never
reaches the line) and ``trig_cmd_delayed`` (one more register stage), each
first in ``+test=broadcast``:

.. code-block:: text

   trig_cmd_dropped  caught by bench:run/test=broadcast: BENCH FAIL after 20 errors, after: BENCH ERROR [HITS] cycle 1144: channel 32 idle but did not take its trigger of cycle 1143
   trig_cmd_delayed  caught by bench:run/test=broadcast: BENCH FAIL after 20 errors, after: BENCH ERROR [HITS] cycle 1144: channel 32 idle but did not take its trigger of cycle 1143

Touched endpoints
-----------------

``make eco2-endpoints`` times, in the flat functional mode with both levels'
netlists and each sign-off's extracted parasitics, every endpoint of a path
that starts at one of the 15 joined registers, and each of their D pins: on
release 2.0's top and on the ECO's. The same 321 endpoints come out of both.

.. list-table::
   :header-rows: 1

   * - check
     - worst before
     - worst after
     - largest change at one endpoint
     - trigger register D, before and after
   * - setup at ss_100C_1v60
     - +1.907 ns
     - +1.869 ns
     - -0.602 ns, ``u_config_unit.state[0]`` (+9.249 to +8.647 ns)
     - +7.264, +6.664 ns
   * - hold at ff_n40C_1v95
     - +0.208 ns
     - +0.269 ns
     - no endpoint lost hold slack
     - +0.452, +0.559 ns

The worst setup endpoint is the counter high byte's capture (``high_byte[2]``),
which loses 38 ps to the added load on the address bits. The worst hold
endpoint before the change, ``u_router.g_port[0].u_rx.entry_1[24]/SCD`` at
+0.208 ns, gains 124 ps after it: its scan input is command bit 12 (address
bit 2), whose net now also runs to cluster 22. The whole top's sign-off slack is unchanged: setup +0.168 ns and
hold +0.051 ns, on paths that the change does not touch.

Antennas
--------

The ECO's own check found no touched net over the rule, and the sign-off's
antenna check found no net over it in the whole top. Release 2.0's one antenna
buffer (on an SRAM address input) is in the start database and stays.
