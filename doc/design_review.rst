=======================
Lemhi-ROC design review
=======================

The plan was reviewed twice before the design work by reviewers who had only
the requirements and the plan, and each finding came with a case that failed.
Every finding has been fixed in the Lemhi-ROC interface specification or the
Lemhi-ROC implementation plan. The last column names the testbench run
(``+test=`` name), the check of ``signoff run`` or the project's own check
(``make`` target) that covers the finding. It says nothing about the result.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-1
     - With the hit link registered both ways, the loop is four cycles. When the collector turns to another group, the two hits already on the wires overwrite the single input register, and a link that loses nothing gives 0.25 hits per cycle
     - serious
     - Credit-based link with four credits, a four-entry receive queue per group in the top, and a collector that stops on the FIFO's free count
     - ``+test=hitlink``, ``+test=workload``, ``make bench-selftest``
   * - DR-2
     - With the two 4.4 ns delays read as separately clocked I/O, the comparator answer arrives one cycle late, and an input of 100 converts to 128
     - serious
     - ``afe_comp`` at edge k+1 answers the code launched at edge k, the DAC registers sit beside their pins, and their clock-to-pin time is reported for every channel
     - ``+test=sar``, ``make flat-timing`` (SAR loop), ``make clock-report`` (DAC to pin)
   * - DR-3
     - A write to chip ID 255 is executed by the first chip and not forwarded, so 99 chips of 100 miss it
     - serious
     - A broadcast write from the upstream port is executed and forwarded, a read to 255 is forwarded and never answered, and the straps range from 0 to 254
     - ``+test=broadcast``
   * - DR-4
     - A child holding its line keeps a forwarded packet in its port, the upstream receiver then holds the host, and the command that would disable the port never arrives
     - serious
     - One frame register per downstream transmitter, and a packet for a port that stays full is dropped and counted. The wait is bounded by the 4,096-cycle timeout of second review case 3
     - ``+test=heldport``
   * - DR-5
     - A receiver leaving reset inside a back-to-back stream takes a data bit as its start bit and stays locked there, and a frame cut after its first bit passes as a write of 0xFF to address 0x3FF
     - serious
     - Hold asserted in reset, 65 ones seen before the first start bit, and a packet with reserved bits set dropped and counted
     - ``+test=resync``, ``+test=resets``
   * - DR-6
     - A chip whose parent is on port 2 is reset alone, takes port 0 as upstream again, and sends the host's commands into its relay buffer, so no write can undo it
     - serious
     - A command for this chip is taken from any port and answered on the port it came in on
     - ``+test=reachable``
   * - DR-7
     - A registered ``rst_n`` clears a partition in mid-shift, and a registered ``scan_en`` shifts one pulse late
     - serious
     - ``clk``, ``rst_n``, ``scan_en`` and ``scan_mode`` reach every partition unregistered
     - ``make scan-sim-lemhi_roc``, ``make reset-sim-lemhi_roc``
   * - DR-8
     - Against the top's register mean of about 4.0 ns, all 1,088 clocked front-end ports fail the bar for port registers, and moving the partition clock pins later breaks the block skew
     - serious
     - The top lists the partitions as clocked apart. ``afe_comp`` is timed from the mean clock arrival, which follows the channel registers' clock, and ``afe_dac`` against the ``clk`` pin, as the specification's revised limits give them
     - * signoff run, checks sdc and clocks
       * ``make flat-timing`` (``afe_comp`` hold, SAR loop)
   * - DR-9
     - Clock rows met one by one (pins at 1.5 to 2.0 ns, partitions at 2.0 to 2.5 ns) still allow 1.0 ns of block skew
     - minor
     - Single targets of 1.75 ns at the partition pins and 2.25 ns inside a partition
     - ``make clock-report`` (insertion, skew, partition mean offset)
   * - DR-10
     - 120 to 446 um of wire between ``dout0`` and the logic band exceeds the 27.6 fF the pins allow
     - minor
     - Capture registers within about 100 um of wire of their pins, in the channels beside the macros
     - signoff run, check electrical
   * - DR-11
     - The partition's front-end budget leaves out the offset between the block's register mean and a partition's, so its SAR loop check is up to 0.8 ns optimistic
     - minor
     - 5.1 ns at the partition
     - ``make port-budgets``, ``make flat-timing`` (SAR loop)
   * - DR-12
     - The reset length and the global trigger enables live in the top with no path to the channels
     - minor
     - Group registers in each partition, written in all four groups at once
     - ``+test=config``
   * - DR-13
     - The external trigger reaches the channels two cycles after a discriminator edge at the same instant, so the priority rule never applies to them
     - minor
     - The offset is stated, and coincidence is defined at the channel
     - ``+test=triggers``, ``+test=model_cases``
   * - DR-14
     - A byte-wise write of the periodic interval can pass the running count and delay the next trigger by 2\ :sup:`32` cycles, and a counter read across a carry returns 0x01FF
     - minor
     - A shadow that loads whole with the last byte, and upper bytes captured when the low byte is read
     - ``+test=config``
   * - DR-15
     - With 1,024 packets held, a write in the cycle of a read overwrites the entry being read
     - minor
     - A slot is free only from the cycle after its read
     - ``+test=fifo_full``
   * - DR-16
     - Over a sustained run the FIFO fills after about 1,040 cycles and then takes 1 hit in 66, so the throughput figure cannot read 1
     - minor
     - The figure is taken over the first 1,000 writes into an empty FIFO with all groups loaded, from two readings of HIT_WRITES
     - ``+test=workload``, ``make bench-selftest``


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - With no free slot and no hit in flight, the collector's rule (stop when fewer free slots than hits in flight) still lets a hit in, which then has no slot
     - serious
     - A hit is taken only when the free slots exceed every hit taken and not yet written, those in the packet builder included
     - ``+test=fifo_full``, ``+test=hitlink``
   * - 2
     - After reset a chip whose parent is not on port 0 relays the host's traffic for other chips toward port 0. When that neighbour holds and the relay buffer fills, the parent's port holds too, and the chip cannot be reached
     - serious
     - Until UPSTREAM is first written, a full relay buffer drops and counts packets for other chips instead of holding
     - ``+test=reachable``
   * - 3
     - A child busy with read replies keeps its one-frame register full, so valid commands for other chips are dropped, although only parity failures should be
     - serious
     - The upstream receiver holds while an enabled downstream register is full, and the packet is dropped and counted only after a 4,096-cycle timeout
     - ``+test=heldport``, ``+test=broadcast``
   * - 4
     - After a parity error the receiver resynchronized on 65 ones and skipped a frame that followed back to back, so every parity error also lost the next good packet
     - minor
     - After a parity or reserved-bit error with a correct stop bit the receiver stays aligned, and only a framing error resynchronizes
     - ``+test=resync``
   * - 5
     - The relay hold timing ignored the insertion-delay spread between chips, so an output could change while the neighbour still samples it
     - serious
     - Minimum output delay of -1.5 ns on ``relay_tx`` and ``relay_rx_hold``, checked at the fast corner, with the 6.2 ns maximum kept
     - * signoff run, checks sdc and slack
       * ``make flat-timing`` (relay minimum at ff)


Base revision review
====================

The plan for the base revision of release 2.0 (spare cells, clock-tree slew
and the counter change in the sources) was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-17
     - A tree pin allowed twice the sinks' 0.26 ns at ss reaches 0.52 ns, over the 0.5 ns clock-path limit, so a tree built to that aim fails at ss in both modes
     - serious
     - The trees are built to 0.4 ns on inner nets and 0.3 ns at sinks at ss, below the 0.5 ns that every mode's SDC sets with ``set_max_transition -clock_path``
     - * signoff run, check electrical
       * ``make clock-report`` (every tree pin at ss, tt and ff in both modes), ``make targets-selftest``
   * - DR-18
     - The two FIFO capture gates stand about 1,600 um apart. A buffer beside each gate leaves the long wire on the net that feeds both, at about the same 1.07 ns at ss
     - serious
     - Each gate has a branch of its own from the clock tap, buffered along its length so that no net of it exceeds the build target
     - ``make clock-report`` (capture branches at ss)
   * - DR-19
     - A 4 x 4 grid of 15-gate spare clusters gives 60 to 75 gates within 300 um of a grid square's centre but only 15 at a partition corner, so a change of ECO 1's size (85 gates) would not fit there
     - serious
     - Every register has at least 40 spare gates within 300 um and 90 within 600 um (Manhattan). The grid pitch follows from that rule, and the cluster mix from the cell types of ECO 1
     - ``make spare-report`` (every register of both levels), ``make spare-selftest``
   * - DR-20
     - Most of a partition's flops sit behind the hit buffers' entry gates, so a spare flop hung on the nearest leaf is usually gated and would be clocked only when that entry is written. Shift mode opens every gate, so the scan simulation cannot show it
     - serious
     - Spare flop clock pins join the ungated clock before the tree is built
     - ``make spare-report`` (no spare clock pin below a clock gate), ``make spare-selftest``
   * - DR-21
     - A later change that uses a spare flop outside every chain leaves a register that scan cannot load or observe, and stitching it in by metal adds a shift-mode hold path
     - serious
     - Spare flops are stitched into the nearest chain when the chains are built, with D tied
     - ``make scan-sim-channel_group``, ``make scan-sim-lemhi_roc`` (spares counted), ``make spare-report``


Release 2.1 review
==================

The plan for release 2.1, the command trigger made in metal only on release
2.0's layout, was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-22
     - The specification bounds a command's execution only to 32 cycles after its stop bit, and an upstream command takes one cycle more than a downstream one, so a command trigger's timestamp could be checked only within a window. A patch that adds a register stage would pass the model, the bench and equivalence
     - serious
     - The specification fixes the execution cycle of a command with nothing ahead of it (t+5 upstream, t+4 downstream, from the stop bit in cycle t) and states the command trigger's timestamp from it. The model uses the same cycle
     - * ``+test=triggers`` (exact timestamps of an upstream and a downstream command trigger)
       * ``+test=config`` (all 64 channels equal with traffic ahead)
       * signoff run, check faults (``trig_cmd_delayed``, ``trig_cmd_dropped``)
   * - DR-23
     - The routed top is not the database that release 2.0 was signed off on. Its post-route ECO step buffered an SRAM address input over the antenna rule and refilled the rows, so an ECO started from the routed top would bring that violation back, and a frozen start there would count the buffer and refill as changes
     - serious
     - The ECO and its frozen start both use release 2.0's signed-off top (the ``eco`` variant), and the ECO's make rule depends on that database
     - * signoff run of ``lemhi_roc_eco2`` (release 2.1), checks frozen, goals (cells added, removed, resized and moved 0) and antenna
   * - DR-24
     - A command bit inside TRIG_CTRL writes the generator's run bit and the external enable with every command trigger, so a broadcast cannot leave chips with different settings unchanged, and a write of the command bit alone stops a running generator
     - serious
     - A write-only register of its own, TRIG_CMD at 0x09
     - * ``+test=broadcast`` (two chips with different TRIG_CTRL and PERIOD, forwarded broadcast, settings read back, periodic and external hits against the model)
   * - DR-25
     - A command hit is type 1, so with the generator running it breaks the rule that a channel's periodic hits differ by a multiple of N, and the bench would flag the generator's next pulse
     - moderate
     - The multiple-of-N rule is stated for generator pulses only. The model and bench treat a command hit as a request of its own and check the generator's phase exactly
     - * ``+test=triggers`` (command trigger between generator pulses and on a pulse)
       * ``model/test_model.py``
   * - DR-26
     - The project repairs antennas with diodes or a buffer, which frozen base layers forbid, and a long met1 or met2 run into a small spare input breaks the ratio. The router also rips up neighbouring nets, so a rerouted-net goal taken from the change's own nets is exceeded
     - serious
     - No cell is added. Each group of spare gates comes from the cluster nearest the registers that it reads, so that no register's net runs far into a small spare input, and the ECO checks the antenna rule on every net that it touched and fails on a violation. The rerouted-net goal comes from a trial run of the ECO
     - * the ECO's own antenna check (``antennas.txt`` of the ECO's results)
       * signoff run of ``lemhi_roc_eco2`` (release 2.1), checks antenna, frozen and goals (nets rerouted)


Release 3.0 review
==================

The plan for release 3.0, a second base with the command trigger in the sources and the partition's clock tree
balanced again, was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-27
     - With a GROUP_TRIG_EN write on the upstream port and a TRIG_CMD on a downstream port whose stop bits fall in one cycle t, the downstream command competes for the command unit from t+2 and is executed in t+4, and the upstream write from t+3 and in t+6, so no channel takes the trigger. The bench expected 64 hits, because its mirror of the configuration took a write when its frame was queued and it assumed round robin after reset, and the case had been moved to one port
     - serious
     - The specification gives the cycle from which a command competes on each kind of port, and round robin only among commands that compete in one cycle. The bench's mirror takes a write in its execution cycle from a model of the command order. No RTL change
     - * ``+test=resets`` (the two-port case after reset in both port assignments: no trigger with the enable upstream, 64 hits at t+6 with it downstream)
       * ``make command-trace`` (the order traced from internal signals)
   * - DR-28
     - A hold on TRIG_CMD after an earlier write would change no hit or flag, because the command unit takes a new command only after the last one has left its execution cycle. A write executed in cycle e is in effect at the end of e+2, before a TRIG_CMD executed in e+2 reaches the channels in e+4. The hold's planted fault would survive and the fixed execution cycle would be lost
     - moderate
     - No hold and no erratum. The specification states the least spacing of two executed commands and that a group or channel write is in effect for every later command
     - * ``+test=triggers`` (a GROUP_TRIG_EN and a CHAN_CTRL write each followed by a TRIG_CMD executed 2, 3 and 4 cycles later, on two ports, with the channels and exact timestamps)
   * - DR-29
     - A tree built to the 0.5 ns limit on the placement estimate extracts at about 0.51 to 0.55 ns at ss, and a matching level added to the gated trees would also move the partition's insertion and the top's padded sinks
     - serious
     - The build aims stay 0.4 ns on inner nets and 0.3 ns at sinks after extraction at ss. The partition's slew repair widens a level of the free tree instead of adding one, the delay buffer ahead of the free root is chosen from extracted arrivals, and the top's restated aims are revised from the new partition view with the block's limits held
     - * ``make clock-report`` (every tree pin at every corner and mode, skew and insertion of the block at ss)
       * ``make check-targets`` (aims: skew inside a partition 0.30 ns at ss, partition hold buffers 1.0%)
