ECO 1: HIT_WRITES wraps
=======================

Release 1.1 makes HIT_WRITES count modulo 2\ :sup:`16` so that its rate can be
read at any time. The change was made as an ECO on the routed top of release
1.0 (commit c97a221), and the partition was not touched. The RTL change is one
condition in ``config_unit``. The model, the counter unit bench and the top
bench's wrap run come with it in ``eco/hit_writes_wrap.patch``. The base has no
spare cells, so a metal-only change was not possible, and the change took new
cells in free sites. The figures below come from the development runs on a copy
of the release 1.0 build and were repeated by the release run (see the record
of release 1.1).

The change
----------

``flow/scripts/function_patch.py`` proved the base's synthesized netlist
against the patched one in Yosys. Of 22,238 matched points, 16 were not proved
equal, the D inputs of the HIT_WRITES flops:

.. code-block:: text

   Of those cells 22222 are proven and 16 are unproven.
   Unproven $equiv ...: \u_config_unit.counter[9]$_DFFE_PN0P_.D_gold \u_config_unit.counter[9]$_DFFE_PN0P_.D_gate
   function_patch: 85 cells created, 16 gates reused

The flattened counter array puts HIT_WRITES (counter 9) in bits 0 to 15. A
structural comparison of the two netlists was tried first and marked 1,726
register inputs as changed, because the patched synthesis shares and orders
logic differently across the whole top, so the changed inputs are taken from
the proof instead.

Runs
----

Three ECO runs went through to sign-off, after one that stopped on a net name
that lacked the database's escaped brackets.

#. The copied cone kept the synthesized netlist's cell sizes. Sign-off failed
   timing and electrical on the new logic: setup -1.638 ns at ss from
   ``u_config_unit.command[19]`` to ``counter[10]``, and slew up to 3.04 ns at
   ``eco1_cell_12/Y``. The ECO then gained a timing check on placement
   estimates, with repair wherever it shows a miss, and every cell and net of
   the base held by ``dont_touch``.
#. Repair with the stock 10% margins met the estimate, but the routed nets were
   longer: ``eco1_cell_11/Y`` had 1.535 ns of slew at ss against 1.488 ns, and
   the incrementer chain met setup by only 2.7 ps, starting from a base flop
   (``sdfrtp_1``) that now drives 82 fF. The nets that the new cells touch were
   freed for buffering, the repair took the top flow's margins (40% slew, 20%
   load), and ``repair_timing`` a setup margin of 0.5 ns.
#. That run passed every check.

.. code-block:: text

   eco: 70 cells removed: _15725_ _15726_ ... _16659_ _16661_ place5011 place5122
   eco: before repair, setup 0.142 ns, hold 0.050 ns, 10 slew and 1 load misses
   eco: after repair, setup 0.142 ns, hold 0.050 ns, 0 slew and 0 load misses
   eco: 87 cells added, 0 cells of the base moved
   eco: 130 nets routed again

The worst slack in those lines is that of the whole top on placement
estimates, not of the new logic. The router's antenna repair added three
diodes, which the frozen figures do not count as cells.

.. image:: lemhi_roc_eco1.png
   :width: 600
   :alt: new cells in red spread below the removed gates, drawn as blue outlines

The picture (``make eco1-picture``) shows the cells that the ECO added in red
and the removed gates as blue outlines, over the cells of the base in grey.
The removed gates lay within 168 by 27 um. The new cells spread over 351 by
272 um below them, because each one starts at the centroid of the cells that it
connects to, which include the HIT_WRITES flops and ``packet_valid``, and the
legalizer then takes the nearest free site in a dense area. Starting them in
the sites that the removed gates free would keep them closer. The spread costs
wire, not timing: none of the HIT_WRITES flops is among the five worst setup
endpoints of the clock group, the fifth of which has +0.475 ns at ss.

Sign-off
--------

``signoff/lemhi_roc_eco1.toml`` gave SIGNOFF PASS (32 checks, record not
compared on its first run):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  faults       2 of 2 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS lemhi_roc_eco1: 32 passed; not applicable: rebuilt, record

.. list-table:: Frozen figures against the release 1.0 database
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added
     - 87
     - at most 100
   * - cells removed
     - 70
     - at most 80, each listed under ``except``
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 324
     - at most 400

The ECO's own count of nets routed again is 130. Sign-off counts 324, because
the router also rips up and reroutes neighbouring nets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - after ECO 1
   * - top sign-off setup, ss
     - +0.268 ns
     - +0.270 ns
   * - top sign-off hold, ff
     - +0.0134 ns
     - +0.0129 ns
   * - flat setup, ss
     - +0.117 ns
     - +0.117 ns
   * - flat hold, ff
     - +0.0355 ns
     - +0.0355 ns
   * - top cell area
     - 211,146 um2
     - 211,314 um2
   * - block sinks at ss
     - 4.326 to 4.898 ns, skew 0.572 ns
     - 4.327 to 4.899 ns, skew 0.572 ns
   * - block sinks at tt
     - 2.414 to 2.714 ns, skew 0.300 ns
     - 2.414 to 2.715 ns, skew 0.300 ns
   * - block sinks at ff
     - 1.589 to 1.793 ns, skew 0.204 ns
     - 1.590 to 1.793 ns, skew 0.204 ns
   * - partition skew, ss
     - 0.265 ns
     - 0.265 ns
   * - clock-pin slew, tt
     - 126 ps
     - 126 ps
   * - DAC register to afe_dac pin, ss
     - 1.424 ns
     - 1.424 ns

The clock tree was not touched. The arrivals moved by up to 1 ps through the
coupling of the rerouted nets.

The scan-shift simulation of the ECO's netlist passed all eight chains, and the
four-state reset simulations passed on the patched RTL and on the netlist.
``make eco1-wrap-test`` read HIT_WRITES at 0xFFD9 and then 0x0029 across the
wrap and RX_ERR of port 3 at 0xFFFF twice, and failed on release 1.0's
``config_unit``.

What was not checked
--------------------

The top's sign-off bench does not reach the wrap, because it would need about
4.3 million cycles, so its mutant draw cannot catch a saturating HIT_WRITES. The
two faults of the ECO's sign-off and the wrap run cover it. The wrap run uses
the kit's cell models for the clock gate in place of the model that sign-off
writes for its own bench, and was run with one seed.
