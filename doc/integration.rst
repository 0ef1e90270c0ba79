=============================
Lemhi-ROC integration notes
=============================

Lemhi-ROC is delivered as one hard block, ``lemhi_roc``, for the chip's pad ring. It contains four placed copies
of the hardened partition ``channel_group`` and six SRAM macros, and it is routed on met1 to met5. The block runs
from one clock, ``clk``, at 80 MHz in functional operation and at up to 20 MHz in scan shift. What the block does
at its ports is given in the Lemhi-ROC interface specification.

Figures marked "run 15" were measured on the top's run 15 with the partition of run 13, with the flat timing and
clock report of ``make flat-timing`` and ``make clock-report``. The release run restates every one of them on the
database that is handed off, and the figures marked "release run" are filled by it.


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

.. list-table:: Insertion delay from the ``clk`` pin, run 15 (ns)
   :header-rows: 1

   * - Sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Partition clock pins
     - 1.869 to 1.968
     - 1.067 to 1.141
     - 0.716 to 0.756
   * - Partition registers
     - 4.272 to 4.645
     - 2.397 to 2.628
     - 1.589 to 1.734
   * - Top registers
     - 4.142 to 4.597
     - 2.300 to 2.607
     - 1.512 to 1.730
   * - SRAM ``clk0`` pins
     - 4.233 to 4.407
     - 2.340 to 2.435
     - 1.533 to 1.595
   * - Mean over every register
     - 4.470
     - 2.514
     - 1.661
   * - Skew over the block, SRAM pins included
     - 0.503
     - 0.329
     - 0.223

The mean over every register is the reference of the block's port timing, and the Liberty views carry it in
their clock-to-output and setup figures. The largest clock-pin slew at tt is 0.563 ns on the relay buffer's
read-data registers, against the sign-off limit of 0.15 ns, and it stays open until the ECO on that leaf net is run.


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
figures.

The block's own mean insertion delay moves from 1.661 ns at ff to 4.470 ns at ss (run 15), so the 1.3 ns spread
holds only between chips of one tile that run at nearly the same process, voltage and temperature. In run 15 the
minimum-delay check of the relay outputs passes with +0.008 ns at ff (``relay_tx[3]``), +0.830 ns at tt and
+3.167 ns at ss, so the fast corner leaves no room for a larger spread.


Reset
=====

``rst_n`` is active low. It is asserted asynchronously and released through a two-flop synchronizer in the top and
another in each partition, all fed from the pin without registers, so the partitions and the top may leave reset
up to one cycle apart. It must be held low for at least 8 rising edges of a running clock, as the interface
specification gives under Clock and reset. In ``shift`` the synchronizers are bypassed by ``scan_mode``, so the pin
acts directly on every flop.


Test
====

In shift both ``scan_en`` and ``scan_mode`` are 1 and the clock runs at up to 20 MHz. In functional operation
both must be 0. Every flop is a scan flop, and every clock gate opens in shift through its test enable.

The block has eight chains. Chain 2g + i enters at ``scan_in[2g+i]``, passes a segment of top registers and a
lockup latch, continues through chain i of partition g and leaves at ``scan_out[2g+i]``.

.. list-table:: Scan chains, runs 13 and 15
   :header-rows: 1

   * - Chain
     - Partition and its chain
     - Top flops
     - Partition flops
     - Flops in all
   * - 0
     - ``u_group0``, 0
     - 444
     - 2,814
     - 3,258
   * - 1 to 7
     - ``u_group0`` to ``u_group3``, 1 and 0 in turn
     - 443
     - 2,814
     - 3,257

A full load takes 3,258 shift cycles, 163 us at 20 MHz.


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
drops add, which leaves nothing for the pad ring and the package. The analysis assumes 3 mW for each SRAM, 18 mW
for the six, and takes the logic's power from the activity of the sustained workload of the testbench.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Result
   * - ``channel_group``
     - 1.0%
     - 0.008% (run 13)
   * - ``lemhi_roc``
     - 2.0%
     - release run (the top's last whole run could not analyse IR drop with the corrected feed points)


Views
=====

``make handoff`` writes the views of the routed block to ``build/handoff/``. Each Liberty view is written in an
OpenROAD session of its own corner, from parasitics extracted with the PDK's rules for that corner, so that the
fast view keeps the fast clock-to-output. The timing views leave out the ports' driving cells, because
``write_timing_model`` would count them into every arc.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lemhi_roc.gds``
     - Layout with the partitions and the SRAMs merged in
   * - ``lemhi_roc.lef``
     - Abstract: outline, pins, obstructions on met1 to met5
   * - ``lemhi_roc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, functional mode
   * - ``lemhi_roc.v``
     - Final netlist without physical-only cells, with ``channel_group`` as a black box and the SRAMs as kit macros
   * - ``lemhi_roc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the top level. The partitions' own parasitics are written by their sign-off run
   * - ``func.sdc``, ``shift.sdc``, ``ports.sdc``
     - Constraints of the two modes. Both source ``ports.sdc`` by its path in the repository and the sign-off
       command's ``sdc.tcl`` for ``at_mean_arrival``, so an integrator either keeps that layout or replaces
       the port budgets with its own

After writing the views, ``make handoff`` compares each Liberty view with the flat timing of both levels at its
corner. Both sides are timed alike, with input and output delays of 0 ns on ``clk``, no derates and no
uncertainty, and every port's clock-to-output and setup figure must agree within 0.25 ns. The table below gives
the largest difference of any bit on run 15's database. A positive difference means the Liberty is pessimistic.

.. list-table:: Liberty against the flat block, run 15 (ns)
   :header-rows: 1

   * - Ports and figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``afe_dac``, ``afe_sample``, ``afe_reset``, ``afe_trim`` clock-to-output
     - -0.117
     - -0.053
     - -0.022
   * - ``relay_tx``, ``relay_rx_hold`` clock-to-output
     - +0.116
     - +0.080
     - +0.059
   * - ``scan_out`` clock-to-output
     - -0.098
     - -0.039
     - -0.010
   * - ``afe_comp`` setup
     - +0.111
     - +0.059
     - +0.027
   * - ``relay_rx``, ``relay_tx_hold``, ``chip_id``, ``scan_in`` setup
     - 0.000
     - 0.000
     - 0.000
   * - ``rst_n`` setup
     - +4.168
     - +2.254
     - +1.462

The ``rst_n`` setup of the Liberty views is pessimistic by the delay of the scan-mode reset bypass. The partition's
views are written with scan_mode left free, so in the top's model ``rst_n`` reaches every partition flop's reset
through the bypass, which in functional operation is closed. The check fails on that row until the partition's
functional views hold scan_mode at 0.


Estimates
=========

The following figures rest on models or assumptions that the layout does not measure, and are estimates:

* every timing figure of a path that starts or ends at an SRAM, because the macros have a typical Liberty only.
  Their timing is derated by 10% at every corner
* the SRAM part of the Liberty views' arcs, for the same reason
* the IR drop, which takes each SRAM at 3 mW
* the relay link's hold margin, which rests on the assumed 1.3 ns spread of insertion delay between chips and
  0.2 ns of board skew
