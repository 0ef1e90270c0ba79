=============================
Lemhi-ROC integration notes
=============================

Lemhi-ROC is delivered as one hard block, ``lemhi_roc``, for the chip's pad ring. It contains four placed copies
of the hardened partition ``channel_group`` and six SRAM macros, and it is routed on met1 to met5. The block runs
from one clock, ``clk``, at 80 MHz in functional operation and at up to 20 MHz in scan shift. What the block does
at its ports is given in the Lemhi-ROC interface specification.

Unless a table names another release, the figures below were measured on release 1.0 (commit c97a221), by its sign-off
and by the flat timing and clock report of ``make flat-timing`` and ``make clock-report``. The flat timing takes both
netlists with the sign-off's extracted parasitics of each corner.


Release 3.2
===========

Release 3.2 is release 3.1 with the top's ECO run again on the same routed top, and with the delay on the eight
relay output paths sized in it so that each output meets its window at the board with margin on both sides. The
ports, pins, outline, macro places, power grid, clock tree and the routing before the ECO are release 3.1's, so a
floorplan or pad ring built for release 3.1 takes release 3.2 as it is. The hand-off views are written again from
release 3.2's database.

No output misses its budget in release 3.2's flat timing. At ss the relay outputs are valid 0.277 to 0.439 ns
before the 5.9 ns after the mean clock that the relay budget leaves (see "Relay link"), and at ff they hold to the
neighbour's -1.5 ns by 0.156 to 0.206 ns.


Release 3.1
===========

Release 3.1 is release 3.0 with the process antenna rule met in the GDS where the partitions' south pins carry
met3 that the partition's abstract does not show. Each partition output on that edge that reaches a top cell
drives only a ``buf_4`` beside its pin, with an antenna diode, and each top cell on the net of a partition input
there has a diode beside it. The ports, pins, outline, macro places and power grid are release 3.0's, so a
floorplan or pad ring built for release 3.0 takes release 3.1 as it is. The hand-off views are written again from
release 3.1's database.

Two outputs miss their budget in release 3.1's flat timing: ``relay_rx_hold[0]`` is valid 0.056 ns and
``relay_rx_hold[3]`` 0.006 ns later at ss than the 5.9 ns after the mean clock that the relay budget leaves (see
"Relay link"), with their hold to the neighbour's -1.5 ns met by 0.097 ns at ff.


Release 3.0
===========

Release 3.0 is a new layout of release 2.1's function. TRIG_CMD is now part of the sources, so it is synthesized
and placed with the rest of the top instead of being built from spare gates, and every cell and route of both
levels is new. The outline, die area, ports, pin shapes and places, pin order, macro places and power grid are
those of release 2.1, so a floorplan or pad ring built for release 2.1 takes release 3.0 as it is. Every hand-off
view (GDS, LEF obstructions, Liberty, netlists, SPEF and SDC) is written again from release 3.0's database, and
the block Liberty's clock insertion follows the rebalanced partition trees (see "Clock" below).

The interface specification now states the order in which the command unit takes commands that arrive on
different ports. Software that sends a group or channel enable and a TRIG_CMD to one chip should send both on the
same port, or send the TRIG_CMD in a later frame: a command on the upstream port whose stop bit falls in the same
cycle as one on a downstream port is executed after it.

One output misses its budget in release 3.0's flat timing: ``relay_rx_hold[0]`` is valid 0.036 ns later at ss
than the 5.9 ns after the mean clock that the relay budget leaves (see "Relay link"), with its hold to the
neighbour's -1.5 ns met by 0.091 ns at ff.


Release 2.1
===========

Release 2.1 adds the command trigger: a write of 1 to bit 0 of the global register TRIG_CMD (0x09) gives one
periodic trigger to every channel that has periodic triggers enabled, with a timestamp that the interface
specification fixes from the command's stop bit. A broadcast write of TRIG_CMD fires every chip of a tree, and
leaves each chip's TRIG_CTRL and PERIOD as they were, so a pedestal or noise run can be started by command. It does
not fire them at once: each chip executes it at its own stop bit + 5 and forwards it in a frame that starts no
earlier, so each level of the tree fires at least 70 cycles after the level above, and on aligned counters the
hits of one broadcast carry timestamps that differ by that much from level to level.
Software that never writes 0x09 sees no change, since the address read 0 and ignored writes before.

The change was made in metal only on the layout of release 2.0, from its spare gates. No port, pin, pin shape, cell
or cell place changes, and the partition is the one of release 2.0, so a floorplan or pad ring built for release
2.0 takes release 2.1 as it is. The hand-off views are written from release 2.1's database, and its block Liberty
differs from release 2.0's only by the new logic's effect on the timing of the configuration registers.


Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,093.04 x 1,661.10 um, origin at the lower-left corner
   * - Core
     - 3,052.56 x 1,629.28 um at (20.24, 24.48)
   * - Signal pins
     - 1,197 on met2, 1,152 on the north edge and 45 on the south edge, none on the east and west edges
   * - Supply pins
     - ``VDD`` and ``VSS`` on met5 straps
   * - Obstructions
     - li1 to met5 from x = 6.05 um to 3,078.72 um over the full height

The north pins face the analog front-end strip. They run from x = 238.8 um to 2,853.8 um at a pitch of 1.84 um,
channel 0 at the west, in four groups of 288 that stand directly above their partitions with a gap of 167 um
between groups. Within a channel the order from west to east is ``afe_disc``, ``afe_comp``, ``afe_dac`` (bit 7
first), ``afe_sample``, ``afe_reset`` and ``afe_trim`` (bit 5 first). Channel c owns bits 8c to 8c + 7 of
``afe_dac`` and bits 6c to 6c + 5 of ``afe_trim``.

The south pins lie in the pin corridor between the two pairs of FIFO macros, from x = 1,517.3 um to 1,598.3 um at a pitch of
1.84 um. From west to east:

.. list-table::
   :header-rows: 1

   * - Pins
     - Order
   * - ``relay_rx_hold``, ``relay_tx``, ``relay_tx_hold``, ``relay_rx``
     - Bit 3 first in each bus
   * - ``clk``
     - At x = 1,546.75 um
   * - ``rst_n``, ``ext_trig``, ``scan_en``, ``scan_mode``
     -
   * - ``chip_id``
     - Bit 0 first
   * - ``scan_in`` and ``scan_out``
     - Interleaved by chain, chain 0 first

``make handoff`` checks that the LEF, the GDS and the placed database agree on the outline, on the name, layer
and shape of every pin and on the order along each edge.


Clock
=====

``clk`` enters at the centre of the south edge. The block carries its own tree: a trunk north through the pin
corridor, an H-tree of equal wire to the four partition clock pins, the partitions' own trees, and a padded
subtree for the top's registers and the SRAM clock pins. The chip's clock should reach ``clk`` with the slew that
the ``sky130_fd_sc_hd__buf_4`` driver of the constraints gives, or less.

.. list-table:: Clock arrival from the ``clk`` pin, release 3.0, flat clock report of the release run (ns)
   :header-rows: 1

   * - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Partition clock pins
     - 2.193 to 2.201
     - 1.236 to 1.252
     - 0.817 to 0.824
   * - Partition registers
     - 4.405 to 4.665
     - 2.468 to 2.617
     - 1.637 to 1.732
   * - Partition registers, from their partition's clock pin
     - 2.211 to 2.465
     - 1.232 to 1.365
     - 0.820 to 0.908
   * - Top registers and lockup latches
     - 4.379 to 4.996
     - 2.422 to 2.771
     - 1.595 to 1.829
   * - SRAM ``clk0`` pins
     - 4.618 to 4.732
     - 2.555 to 2.625
     - 1.686 to 1.722
   * - Mean over every register
     - 4.518
     - 2.532
     - 1.677
   * - Skew inside a partition
     - 0.252
     - 0.133
     - 0.087
   * - Skew over the block, SRAM pins included
     - 0.617
     - 0.349
     - 0.234
   * - Largest clock-pin slew
     - 0.197
     - 0.126
     - 0.093

The mean over every register is the reference of the block's port timing, and the Liberty views carry it in
their clock-to-output and setup figures. Each partition's register mean lies within 0.180 ns of the top's at ss,
0.063 ns at tt and 0.031 ns at ff. The largest clock-pin slew is found at the ``GATE_N`` pin of the lockup latch
``scan_lockup_0`` at every corner, and at tt it is 0.126 ns against the sign-off limit of 0.15 ns.


Port timing
===========

Every budget counts from the mean clock arrival at the block's registers, except ``afe_dac`` in functional
operation, which counts from the ``clk`` pin. Minimum delays are 0 ns unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ns)
     - Reference
   * - ``relay_rx``, ``relay_tx_hold``, ``chip_id``
     - in
     - 6.2
     - mean arrival
   * - ``relay_tx``, ``relay_rx_hold``
     - out
     - 6.2, minimum -1.5
     - mean arrival
   * - ``afe_comp``
     - in
     - 4.4
     - mean arrival
   * - ``afe_dac``
     - out
     - 4.4
     - ``clk`` pin in ``func``, mean arrival in ``shift``
   * - ``afe_sample``, ``afe_reset``, ``afe_trim``
     - out
     - 4.4
     - mean arrival
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 2.5 in ``func``, 10.0 in ``shift``
     - mean arrival
   * - ``scan_out``
     - out
     - 2.5 in ``func``, 10.0 in ``shift``
     - mean arrival
   * - ``afe_disc``, ``ext_trig``
     - in
     - asynchronous, 4.0 to the first synchronizer stage
     - none

The time from a DAC register's clock pin to its ``afe_dac`` pin is at most 1.424 ns at ss (channel 29), 0.716 ns
at tt and 0.459 ns at ff. The front end's share of the cycle is the 4.4 ns budget of ``afe_comp`` less this time,
and the interface specification aims it at 1.5 ns at the slow corner (Front end and conversion).

The chip's ``chip_id`` straps are read at the first clock edge after reset release and must be stable from then
on.


Relay link
==========

The four relay ports connect chips of a detector tile into a relay tree. Each link is a point-to-point connection
of ``relay_tx`` to the neighbour's ``relay_rx`` and of ``relay_rx_hold`` to the neighbour's ``relay_tx_hold``,
with both chips clocked from the same board clock.

An output of one chip is captured by the neighbour's registers one cycle later. Hold depends on how far apart the
two chips' clocks arrive. The block assumes that a neighbour's
insertion delay is at most 1.3 ns shorter than its own and that the board adds at most 0.2 ns of clock skew, so
its relay outputs carry a minimum output delay of -1.5 ns and must not change earlier than 1.5 ns after the mean
clock arrival. The board's routing of the relay links and of the clock to the chips must keep within these two
figures for hold.

Setup asks more of the board. The relay outputs are held to reach their pins 12.5 - 6.2 - 0.4 = 5.9 ns after the
sender's mean clock (the 6.2 ns output budget and the 0.4 ns setup uncertainty), and the receiver closes its relay
inputs for data that arrives 6.2 ns after its own mean clock. A link therefore closes setup only while the
receiver's clock arrives no more than 0.3 ns before the sender's, board skew and flight time included. With the
0.2 ns of board skew, a receiver's insertion delay may be no more than about 0.1 ns, less the flight time, shorter
than its sender's, and since each link times signals both ways (``relay_tx`` one way, ``relay_rx_hold`` the other),
the two chips' insertion delays must agree that closely. A receiver whose clock arrives 1.5 ns earlier sees the data
7.4 ns plus flight time after its own mean clock. Setup slack at a chip's relay outputs and inputs widens the
condition. Release 3.2's flat timing at ss leaves 0.277 to 0.439 ns at the relay outputs; its records do not give
the slack of the relay inputs.

The block's own mean insertion delay moves from 1.675 ns at ff to 4.513 ns at ss, so the 1.3 ns spread holds only
between chips of one tile that run at nearly the same process, voltage and temperature. In release 1.0 the
minimum-delay check of the relay outputs passes with +0.035 ns at ff (``relay_tx[0]``), +0.884 ns at tt and
+3.317 ns at ss, so the fast corner leaves no room for a larger spread. The 6.2 ns maximum of the relay outputs is
met with +0.117 ns at ss (``relay_rx_hold[0]``), which is the block's worst setup path, +3.023 ns at tt and
+3.955 ns at ff.


Reset
=====

``rst_n`` is active low. It is asserted asynchronously and released through a two-flop synchronizer in the top and
another in each partition, all fed from the pin without registers, so the partitions and the top may leave reset
up to one cycle apart. It must be held low for at least 8 rising edges of a running clock, as the interface
specification gives under Clock and reset. In ``shift`` the synchronizers are bypassed by ``scan_mode``, so the pin
acts directly on every flop.

In release 1.0 the recovery check from ``rst_n`` to the synchronizers passes with at least +5.430 ns at ss
(``u_group3``), and the removal check with at least +0.169 ns at ff (the top's synchronizer). The reset simulation
passed at both levels, on the RTL and on the final netlist.


Test
====

In shift both ``scan_en`` and ``scan_mode`` are 1 and the clock runs at up to 20 MHz. In functional operation
both must be 0. Every flop is a scan flop, and every clock gate opens in shift through its test enable.

The block has eight chains. Chain 2g + i enters at ``scan_in[2g+i]``, passes chain i of partition g, then a lockup
latch placed below that partition's ``scan_out`` pin, then a segment of top registers, and leaves at
``scan_out[2g+i]``. The latch is needed because the partition chain and the top segment hang on different subtrees
of the clock.

.. list-table:: Scan chains, release 1.0 (commit c97a221)
   :header-rows: 1

   * - Chain
     - Partition and its chain
     - Partition flops
     - Top flops
     - Flops in all
   * - 0
     - ``u_group0``, 0
     - 2,814
     - 446
     - 3,260
   * - 1 to 7
     - ``u_group0`` to ``u_group3``, 1 and 0 in turn
     - 2,814
     - 445
     - 3,259

The lengths are those of the chain files that the flow wrote, and they count flops only, not the lockup latches.
The chains hold all 26,073 scan flops of the block, and the scan simulation of the release shifted every chain of
both levels. A full load takes 3,260 shift cycles, 163 us at 20 MHz.


Power
=====

The block's supplies are ``VDD`` and ``VSS``, and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them. Power
enters at the ends of the straps listed below, which are the feed points of the sign-off IR analysis, and the pad
ring must reach them.

.. list-table:: Feed points (um)
   :header-rows: 1

   * - Supply
     - Layer
     - Edge and x
     - y
   * - ``VDD``
     - met5
     - west at 21.00 and east at 3,072.00
     - 44.43, 316.43, 588.43, 860.43, 1,132.43, 1,404.43, 1,649.23
   * - ``VSS``
     - met5
     - west at 21.00 and east at 3,072.00
     - 30.83, 302.83, 574.83, 846.83, 1,118.83, 1,390.83, 1,635.63
   * - ``VDD``
     - met4
     - south, x = 1,458.66, 1,512.94, 1,567.22, 1,621.50
     - 28.46
   * - ``VSS``
     - met4
     - south, x = 1,472.23, 1,526.51, 1,580.79, 1,635.07
     - 25.74

The static drop allowed on each rail is 3% of the supply. The top takes 2.0% and each partition 1.0%, because their
drops add, which leaves nothing for the pad ring and the package. The analysis takes the logic's power from the
activity of the sustained workload of the testbench, and the block draws 107.2 mW on it at tt. Each partition
counts with the 13.8 mW of its own run. Each SRAM is taken at the power that the kit's typical Liberty gives at
that activity plus an assumed 3 mW, which comes to 5.23 mW for each 2 KB macro and 4.54 mW for each 1 KB macro,
30.0 mW for the six.

.. list-table:: Static IR drop, release 1.0 (commit c97a221)
   :header-rows: 1

   * - Level
     - Share
     - Result
   * - ``channel_group``
     - 1.0%
     - 0.0073% (0.13 mV), fed at its 24 met4 pin shapes
   * - ``lemhi_roc``
     - 2.0%
     - 0.522% (9.4 mV, worst over ``u_group1``), fed at the 18 points of each supply above

The two levels add to 0.53% of the supply.


Views
=====

Release 2.0 changes the hand-off in three ways, and keeps the outline, the pins and their order. Both netlists
hold the spare cells (``spare_*``): per cluster 20 gates with their inputs on ``conb_1`` tie cells and their outputs
open, and at most two ``sdfrtp_1`` flops with D tied low, reset tied inactive and the clock on the ungated tree. The
spare flops are in the scan chains, so the chain file counts them and lists them per chain in its header. Both SDC
files carry ``set_max_transition -clock_path 0.5`` on ``clk``. The pins of the hand-off LEF of both levels were
compared with those of release 1.1 (``make pins-compare``), see the release 2.0 record.

``make handoff`` writes the views of one routed top to a hand-off folder and then checks them. The folder is
emptied first, so that it never holds a view of another database. The inputs are make variables, and their
defaults give the hand-off of the released top, which ``make signoff`` writes:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Contents
   * - ``TOP_FINAL``
     - ``build/lemhi_roc/results/sky130hd/lemhi_roc/eco/6_final.odb``
     - Routed database of the top
   * - ``HANDOFF``
     - ``build/handoff``
     - Hand-off folder
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/lemhi_roc``
     - Sign-off folder of that top
   * - ``HANDOFF_FLAT``
     - ``build/flat/6_final_signoff-signoff_propagated``
     - Flat-timing run of that top
   * - ``HANDOFF_PARTITION_DB``, ``HANDOFF_PARTITION_SIGNOFF``
     - The partition's ECO database and ``build/signoff/channel_group``
     - The partition and its sign-off
   * - ``HANDOFF_CHAINS``, ``HANDOFF_PARTITION_CHAINS``
     - ``scan_chains.txt`` of each level's ``base`` results
     - Chain files that the flow wrote

Another top is handed off with one call, for example
``make handoff TOP_FINAL=<its routed database> HANDOFF=build/handoff_other
HANDOFF_SIGNOFF=<its sign-off folder> HANDOFF_FLAT=<its flat-timing run>``. The flat-timing run must exist
beforehand, because ``make handoff`` only reads it. ``HANDOFF_THREADS`` sets the threads of every session.

Liberty
-------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session of its own mode and corner, from
parasitics extracted with the PDK's rules for that corner, so that the fast view keeps the fast clock-to-output.
The partitions enter each session through views of the partition in the same mode. The timing views leave out
the ports' driving cells, because ``write_timing_model`` would count them into every arc.

The functional views hold ``scan_en`` and ``scan_mode`` at 0 with a 12.5 ns clock. The shift views are timed with
the 50 ns clock and the port budgets of ``shift.sdc``, but leave ``scan_en`` and ``scan_mode`` free, so that they
carry the arcs of ``scan_in``, ``scan_out``, ``scan_en`` and ``scan_mode``. ``scan_en`` changes between shift and
capture, and ``scan_mode`` when a test starts. Because neither pin is held, the shift views also contain the
functional paths at the shift period and the direct reset path through the bypass.

SDC
---

``func.sdc`` and ``shift.sdc`` are self-contained. They are written by ``write_sdc`` from the repository's
constraints of the mode, with every budget that those constraints count from ``at_mean_arrival`` written out with
its reference pin. Each file names one pin for every corner. It is the register clock pin whose largest distance
from the mean clock arrival over the three corners is smallest, which is the pin that ``at_mean_arrival`` takes
in a session of all three corners. A flat-timing session takes the pin nearest the mean at its own corner. The
hand-off pin of both modes lies within 0.65 ps of that pin at every corner:

.. list-table:: Reference pin of the mean arrival, release 1.1 (commit b0e4fc5)
   :header-rows: 1

   * - Corner
     - Mean arrival (ns)
     - Pin of a one-corner session, from the mean (ps)
     - Hand-off pin, from the mean (ps)
   * - ss_100C_1v60
     - 4.5138
     - -0.01
     - -0.03
   * - tt_025C_1v80
     - 2.5280
     - +0.01
     - -0.65
   * - ff_n40C_1v95
     - 1.6748
     - 0.00
     - +0.60

The hand-off pin is
``u_group3/g_channel[15].u_channel.u_hit_buffer.g_entry[2].entry[35]$_DFF_P_/CLK``, and the header of each SDC
names it with its distance at each corner. ``reference/`` holds the distance of every register clock pin.

The top's constraints bound ``afe_disc`` to the partition pins, which are hierarchical in the joined netlists and
end no path there. The hand-off SDC takes instead the bound that flat timing joins from both levels, 4.0 ns from
``afe_disc`` to the first synchronizer stage. Flat timing also checks recovery, removal and clock gating, which
are settings of the timer and not of the SDC (in OpenSTA ``sta::set_recovery_removal_checks_enabled 1`` and
``sta::set_gated_clk_checks_enabled 1``). An integrator's timer must check them too to see the same worst paths.

Netlists, parasitics and chains
-------------------------------

Both netlists are written from the routed databases without physical-only cells, as the sign-off writes its own.
``lemhi_roc.v`` holds ``channel_group`` as a module of ``channel_group.v``, which is read with it. The partition's
parasitics are read once under each of ``u_group0`` to ``u_group3``, after the top's.

``lemhi_roc_scan_chains.txt`` joins the chain files of both levels as the flow wrote them. Each chain starts with a
line ``chain N scan_in[N] scan_out[N] LENGTH`` and lists its cells one a line in shift order: the flops of the
partition's chain under their instance (``u_group0/...``), the lockup latch ``scan_lockup_N``, then the top's flops.
The length counts flops, because the latch adds no shift cycle. Cell names are those of the database, in which a
bracket that belongs to a flattened name is escaped (``g_channel\[0\]``).

Files
-----

.. list-table:: Hand-off files of release 2.0 (databases from commit 528fade)
   :header-rows: 1

   * - File
     - Size (bytes)
     - Contents
   * - ``lemhi_roc.gds``
     - 99,234,908
     - Layout with the partitions and the SRAMs merged in
   * - ``lemhi_roc.lef``
     - 196,902
     - Abstract: outline, pins, obstructions on met1 to met5
   * - ``lemhi_roc_func_slow.lib``
     - 1,139,890
     - Timing model at ss_100C_1v60, functional mode
   * - ``lemhi_roc_func_typical.lib``
     - 1,139,814
     - Timing model at tt_025C_1v80, functional mode
   * - ``lemhi_roc_func_fast.lib``
     - 1,139,812
     - Timing model at ff_n40C_1v95, functional mode
   * - ``lemhi_roc_shift_slow.lib``
     - 1,140,832
     - Timing model at ss_100C_1v60, scan shift
   * - ``lemhi_roc_shift_typical.lib``
     - 1,140,756
     - Timing model at tt_025C_1v80, scan shift
   * - ``lemhi_roc_shift_fast.lib``
     - 1,140,754
     - Timing model at ff_n40C_1v95, scan shift
   * - ``lemhi_roc.v``
     - 3,097,187
     - Final netlist of the top, with ``channel_group`` and the SRAMs as instances
   * - ``channel_group.v``
     - 4,383,876
     - Final netlist of the partition
   * - ``lemhi_roc_slow.spef``, ``lemhi_roc_typical.spef``, ``lemhi_roc_fast.spef``
     - 28,379,357, 28,072,310 and 27,784,170
     - Parasitics of the top at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``channel_group_slow.spef``, ``channel_group_typical.spef``, ``channel_group_fast.spef``
     - 26,684,431, 26,512,519 and 26,394,715
     - Parasitics of the partition at the same corners
   * - ``func.sdc``
     - 433,274
     - Constraints of functional operation
   * - ``shift.sdc``
     - 541,839
     - Constraints of scan shift
   * - ``lemhi_roc_scan_chains.txt``
     - 1,968,991
     - The eight scan chains, with the spare flops of each chain in the header
   * - ``channel_group_func/``, ``channel_group_shift/``
     - 1,183,664 and 1,186,487 in seven files each
     - Views of the partition in each mode that the Liberty sessions read, with their logs
   * - ``reference/``
     - 16,361,388 in eight files
     - Distance of every register clock pin from the mean, and the choice of the reference pin
   * - ``logs/``
     - 45,853 in 14 files
     - Logs of the view, netlist and SDC sessions

Checks
------

After writing the views, ``make handoff`` checks them, and each row below must pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Passes when
   * - Layout
     - LEF, GDS and the placed database
     - Outline, supply pins, the name, layer and shape of every signal pin and the order along each edge agree
   * - Netlists
     - Each level's netlist and the database dump that its sign-off's LVS compared the layout with
       (``decks/database.tsv`` of the sign-off folder)
     - The sign-off's LVS passed, its exported database is the one handed off (path and SHA-256 from its
       ``report.json``), and instances, masters, ports and the pins on every net agree
   * - Chains
     - The chain file and both netlists
     - Each cell's scan input (``SCD``, ``D`` of the latch) is driven, through buffers and across the partition's
       edge, by the cell before it or by the chain's ``scan_in``, ``scan_out`` by the last cell, the length is the
       count of flops, and every scan flop is in a chain
   * - Liberty
     - Each view and the joined netlists with the hand-off parasitics, in its mode and at its corner
     - Every port's clock-to-output and setup figure agrees within 0.25 ns
   * - SDC
     - An OpenSTA session that reads the hand-off folder, the PDK's standard-cell Liberty of the corner and the
       kit's SRAM Liberty, and flat timing of the same mode and corner
     - The SDC sources no file and calls no helper, the session warns of nothing, and its worst setup and hold
       slack are within 10 ps of flat timing's

The Liberty check times both sides alike, with input and output delays of 0 ns on ``clk``, no derates and no
uncertainty. The largest difference of any bit is +0.087 ns on ``relay_rx_hold[3]`` at ss in both modes, and a
positive difference means the Liberty is pessimistic. The shift views agree on the test pins as follows:

.. list-table:: Shift Liberty against the flat block, release 1.1 (commit b0e4fc5) (ns)
   :header-rows: 1

   * - Ports and figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``scan_en`` setup
     - -0.044
     - -0.020
     - -0.008
   * - ``scan_mode`` setup
     - -0.005
     - -0.001
     - +0.001
   * - ``scan_in`` setup
     - -0.011
     - +0.003
     - -0.002
   * - ``scan_out`` clock-to-output
     - +0.053
     - +0.033
     - +0.025
   * - ``rst_n`` setup
     - -0.005
     - -0.001
     - +0.001

The SDC check gave the following worst slack, against flat timing's table, which has four decimals:

.. list-table:: Worst slack of the hand-off SDC against flat timing, release 1.1 (commit b0e4fc5) (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup, flat
     - Setup, hand-off
     - Hold, flat
     - Hold, hand-off
   * - ``func`` ss_100C_1v60
     - 0.1170
     - 0.1170
     - 0.4273
     - 0.4273
   * - ``func`` tt_025C_1v80
     - 3.0234
     - 3.0227
     - 0.1417
     - 0.1417
   * - ``func`` ff_n40C_1v95
     - 3.6385
     - 3.6385
     - 0.0355
     - 0.0349
   * - ``shift`` ss_100C_1v60
     - 2.8065
     - 2.8065
     - 0.4273
     - 0.4273
   * - ``shift`` tt_025C_1v80
     - 3.4069
     - 3.4069
     - 0.1417
     - 0.1417
   * - ``shift`` ff_n40C_1v95
     - 3.6385
     - 3.6385
     - 0.0355
     - 0.0349

The differences of 0.7 and 0.6 ps are the distance of the hand-off pin from the pin of the one-corner session, on the
relay outputs that count from it (``relay_rx_hold[3]`` at tt, ``relay_tx[0]`` at ff).

``make handoff-selftest`` plants a bad copy of each input under ``build/handoff_selftest`` and fails unless every
check fails on it: a LEF 1 um wider with ``afe_comp[0]`` moved 0.5 um, the fast functional Liberty in place of the
slow one and the functional Liberty in place of the shift one, a ``func.sdc`` that counts from the latest top
register and the ``shift.sdc`` of the repository, a netlist whose ``scan_lockup_0`` takes the bit of chain 1, and a
chain file with two cells of chain 3 swapped and chain 5 one flop longer.


Estimates
=========

The following figures rest on models or assumptions that the layout does not measure, and are estimates:

* every timing figure of a path that starts or ends at an SRAM, because the macros have a typical Liberty only.
  Their timing is derated by 10% at every corner
* the SRAM part of the Liberty views' arcs, for the same reason
* the power and the IR drop, which take each SRAM at its typical Liberty power plus an assumed 3 mW, and which
  leave out glitch power because the activity comes from a simulation without cell delays
* the relay link's hold margin, which rests on the assumed 1.3 ns spread of insertion delay between chips and
  0.2 ns of board skew
