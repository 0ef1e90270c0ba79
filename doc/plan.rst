===============================
Lemhi-ROC implementation plan
===============================

Lemhi-ROC is built in sky130hd at 80 MHz as a block of two levels. Four copies
of one hardened channel-group partition sit in a row under the analog front-end
strip on the north edge, and the top level holds the common logic and six
SRAMs between the partitions and the south edge, where the clock, the relay
ports and the external trigger enter from the pad ring. What the block does at
its ports is given in the Lemhi-ROC interface specification.


Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 14 14

   * - Level
     - Module and sign-off name
     - Copies
     - Planned cells
     - Routing
     - Supply layers
   * - partition
     - ``channel_group``
     - 4, all R0
     - 16,000 each (estimate)
     - met1 to met4
     - met4
   * - top
     - ``lemhi_roc``
     - 1
     - 9,000 of its own (estimate)
     - met1 to met5
     - met4, met5

The partitions are ``u_group0`` to ``u_group3`` from west to east. The
partition has no group-number input, so all four copies are one netlist. The
top adds the group number to the channel field of every hit and decodes it
from every configuration address. ``HIT_DEPTH`` (2 to 6 allowed) was
set once from the first synthesis so that a partition comes nearest 16,000
cells. It is 6, the largest allowed value.

.. list-table:: Mapped cells of one partition at the first synthesis (sky130hd tt, Yosys with ABC)
   :header-rows: 1

   * - ``HIT_DEPTH``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Cells
     - 6,415
     - 8,050
     - 8,041
     - 11,114
     - 12,249
   * - Cell area (um²)
     - 90,950
     - 108,687
     - 129,926
     - 147,559
     - 169,362

Even at 6 the partition stays below the 16,000-cell estimate. No function was
added or removed to close the gap. The flow's synthesis, with scan flops and
its own ABC script, gives 16,989 cells at depth 6, and placement brings the
partition to about 17,400.


Data flow
=========

A hit moves from north to south: front end, channel, group arbiter, hit link,
hit collector, packet builder, hit FIFO, router, upstream transmitter.
Configuration moves the other way: receiver, router, configuration unit,
configuration bus, group, channel. The timestamp and the two trigger pulses
are broadcast from the top to all four partitions over one registered stage at
each end.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Copies
     - Function
   * - ``channel``
     - 16
     - Discriminator synchronizer (``sync_2ff``) and edge detector, trigger select, timestamp capture, SAR controller, hit buffer, channel registers
   * - ``sar_control``
     - 16
     - Sample strobe, one bit decision per cycle from ``afe_comp`` into the DAC register, reset pulse
   * - ``hit_buffer``
     - 16
     - ``HIT_DEPTH`` entries in flip-flops, one clock gate per entry
   * - ``group_arbiter``
     - 1
     - Round robin over the 16 hit buffers, one hit per cycle while a credit is held
   * - ``group_config``
     - 1
     - Group registers, channel register decode, read data two cycles after a request

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Copies
     - Function
   * - ``reset_sync``
     - 1
     - Asynchronous assertion, two-flop release, bypassed by ``scan_mode``
   * - ``timestamp_gen``
     - 1
     - 32-bit counter, periodic interval counter, ``ext_trig`` synchronizer and edge detector, output registers to the partitions
   * - ``hit_collector``
     - 1
     - Four-entry receive queue per group, round robin over the groups, credit return, stop rule against the FIFO's free count
   * - ``packet_builder``
     - 1
     - Chip ID, block channel and odd parity, one packet per cycle
   * - ``hit_fifo``
     - 1
     - 1,024 packets in four ``sram_512x32``
   * - ``router``
     - 1
     - Four ``relay_rx``, four ``relay_tx``, the ``relay_buffer`` (two ``sram_256x32``), forwarding, one reply register per port, upstream merge
   * - ``config_unit``
     - 1
     - Global registers, the error, drop and FIFO write counters, command sequencing, reply assembly, configuration bus to the groups

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_512x32``,
``sram_256x32``, ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1`` with its test
enable on ``scan_en``), ``sync_2ff`` and ``reset_sync``.

Every reply is a read reply, so its type field is always 3. The reply
register of ``config_unit`` and the four reply registers of the router store
bits 63:2 only, and the constant field is added where the packet is sent. No
flop therefore holds a constant, and the netlist check against the RTL needs
no exception for removed flops.

The HIT_WRITES counter of ``config_unit`` counts every packet that the
packet builder writes into the hit FIFO. The FIFO's write rate can then be
read through a relay port, and the throughput figure is measured from outside
the block.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 8 28

   * - Use
     - Macro
     - Size (um)
     - Count
     - Arrangement
   * - hit FIFO
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.5
     - 4
     - Two banks by address bit 0, low and high word in each
   * - relay buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.8 x 397.5
     - 2
     - One bank, low and high word

Only port 0 is used, so every pin in use lies on the macro's south edge and
its south-west corner. Port 1 is tied off in the wrapper. Consecutive FIFO
writes alternate banks, so a read that meets a write to its bank waits one
cycle and a write never waits. In the relay buffer a write goes first and a
read waits one cycle.

The ``dout0`` pins allow 27.6 fF. At roughly 0.2 fF per um of routed wire,
100 um of wire and one flop input stay below that, so each read-data capture
register is placed within about 100 um of wire of its pin, in the channel in
front of the macro's data pins. Read data is registered at the next rising
edge with no logic ahead of the capture register.

The capture registers are clocked through a clock gate that is enabled only
in the cycle after a read. A FIFO bank has one gate for its two macros. The
two relay buffer macros stand at opposite ends of the die, so each has a gate
of its own for the word it holds (``u_capture_gate_low`` and
``u_capture_gate_high``). Each gate is placed beside its macro, and no gated
clock crosses the die.

The macros have typical Liberty only. Their timing is derated by 10%, and
every figure below that rests on it is an estimate. The read data appears 0.4
to 0.5 ns after the falling edge at the macro, so with the macro clock pin
arriving together with its capture registers it has about 4.6 ns to reach them
(estimate).


Floorplan
=========

Partition
---------

The partition outline follows from the cell estimate. At an average of about
12 um² per cell, a mix of scan flops (26 to 31 um²) and gates (4 to 11 um²),
16,000 cells need 192,000 um², and at 50% utilization the partition needs
384,000 um², a square of about 620 x 620 um. The flow's floorplan script
recomputes the outline from the synthesized area at 50% utilization, keeping
it square and snapped to the row and site grid, and the die below is derived
again from that side.

Block
-----

The die is set by the FIFO row in width and by the stack of partitions,
relay band and FIFO row in height. Coordinates are in um from the south-west
core corner. A margin of 19 um between core and die on every side holds the
pins and the ends of the power straps.

.. list-table:: Width
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - Four FIFO macros, 4 x 683.1
     - 2,732.4
   * - Two gaps inside the west and east pairs, 2 x 60
     - 120.0
   * - Pin corridor at the centre
     - 200.0
   * - Core width
     - 3,052.4
   * - Die width, core plus 2 x 19
     - 3,090.4

.. list-table:: Height, south to north
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um
   * - FIFO row, flush with the south core edge
     - 416.5
   * - Channel for the FIFO and relay capture registers
     - 60.0
   * - Relay band (relay macros and top logic)
     - 397.5
   * - Channel under the partitions (partition south pins, H-tree)
     - 33.0
   * - Partition row
     - 620.0
   * - North margin for the front-end port buffers
     - 30.0
   * - Core height
     - 1,557.0
   * - Die height, core plus 2 x 19
     - 1,595.0

The die is therefore about 3,090 x 1,595 um, 1.94 to 1 with the long edge
north. The partition row is 4 x 620 + 3 x 30 = 2,570 um wide and centred, so
``u_groupg`` spans x = 241.2 + 650g to 861.2 + 650g and y = 907.0 to 1,527.0.
The channels between partitions are 30 um wide.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Placement
   * - FIFO macros
     - x = 0, 743.1, 1,626.2 and 2,369.3, y = 0. The west pair is R180 and the east pair MX, so the data pins face north and the control corner faces the corridor
   * - Corridor
     - x = 1,426.2 to 1,626.2 in the FIFO row, for the south pins and the clock trunk
   * - Relay macros
     - at the west and east ends of the band, placed R180 (west) and MX (east) like the FIFO pairs, so both control corners face the top logic and the data pins face north into the capture channel
   * - Top logic
     - The relay band between the relay macros, 2,092.8 um wide. The collector lies under the partitions' hit ports, the FIFO control above the FIFO row and the ports and router above the corridor
   * - Macro channels
     - Soft blockages keep all logic but the SRAM capture registers out of the channels in front of the macros' pins

The top logic band has about 0.83 mm² of room for about 108,000 um² of cells,
so its size is set by the macros and not by the logic. The macros are placed
by a script that finds them by master name.

Outlines at RTL freeze
----------------------

The RTL was frozen at commit 8440be2. The outlines below are what the flow derives from it. The partition's cell
area after scan replacement is 214,207 um², so at 50% its core is 654.58 x 655.52 um and its die 665.62 x 666.40 um.
The block is wider and taller than the estimate above because the partition is 666 um and not 620 um, and because
the core keeps two rows of margin at the north edge for the met5 straps over the front-end buffers.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Note
   * - Partition die
     - 665.62
     - 666.40
     - core 654.58 x 655.52 at (5.52, 5.44)
   * - Block die
     - 3,093.04
     - 1,661.10
     - 1.86 to 1, long edge north
   * - Block core
     - 3,052.56
     - 1,629.28
     - at (20.24, 24.48)

.. list-table:: Macro placement at freeze (lower-left corner, um)
   :header-rows: 1

   * - Instance
     - Master
     - x
     - y
     - Orientation
   * - ``u_group0`` to ``u_group3``
     - ``channel_group``
     - 170.20 + 695.52g
     - 964.70
     - R0
   * - FIFO, west pair
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 20.24, 763.34
     - 25.86
     - R180
   * - FIFO, east pair
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1,646.60, 2,389.70
     - 25.86
     - MX
   * - Relay buffer, west and east
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 20.24, 2,593.02
     - 507.20
     - R180, MX

The partitions stand 29.9 um apart, with their tops 30 um below the north die edge.

Pins
----

Pins are placed by a script from the port names. The 1,152 front-end pins
are on the north edge in channel order, and within a channel in the order
``afe_disc``, ``afe_comp``, ``afe_dac``, ``afe_sample``, ``afe_reset``,
``afe_trim``. Each group's 288 pins lie above its partition at a pitch of
620 / 288 = 2.15 um, at the same x as the partition's own north pins, on met2.
The 45 south pins of the block lie in the corridor at a pitch of about 4.4 um
with ``clk`` at its centre.

The partition's 118 other pins are on its south edge around ``clk`` at the
centre, the hit port on one side and the configuration and timestamp ports on
the other. The same pin positions serve all four copies.


Clock distribution
==================

The clock enters at the centre of the south edge, about 900 um from the
partitions, whose own trees are deep. The top tree is built by the project's
script in three parts:

* a trunk that runs north through the corridor to a tap at x = 1,526.2 in the
  channel under the partitions, between ``u_group1`` and ``u_group2``
* a balanced H-tree from the tap, with branches of 650 um to x = 876.2 and
  2,176.2 (the middles of the outer partition gaps) and then of 325 um to a
  ``clkbuf_16`` beside each of the four partition clock pins at
  x = 551.2 + 650g. Every path is 975 um long through the same three buffers
* padded chains from the same tap to the top's registers, to each of the two
  FIFO capture gates and to the relay buffer's two capture gates. The tree
  builder builds the trees below the register chain and below every clock
  gate. It also buffers the relay chain's net, because the two relay gates
  stand at opposite ends of the die. After the tree each chain is lengthened
  or shortened until its registers arrive with the partitions' registers, and
  each SRAM ``clk0`` gets buffers in front of it until it does too

At the outlines of RTL freeze the partition clock pins stand 695.52 um apart,
so the branches are 695.5 and 347.8 um and every path is 1,043.3 um long. The
branch nets are long and collect antenna diodes, which slow their edges. The
buffer beside each partition pin keeps that slow edge off the pin.

After the tree is built, a register or latch of the core tree (the tree
below the register chain) that hangs on an inner net of the tree, or lies more
than 150 um from its leaf buffer, is moved to the nearest leaf buffer of the
same tree. Either case gives a slow edge at that
sink and at every other sink of its net. Clock gates are left in place,
because the next step moves each late gate up the tree to set its level.
Each lockup latch is placed next to the partition pin that feeds it (see
Scan), so that a leaf of the core tree stands near it.

The FIFO capture gates stand beside their banks, about 1,600 um apart and
each about 1,300 um (Manhattan) from the tap. Each has a chain of its own,
with a ``clkbuf_8`` at least every 300 um (``LEMHI_CAPTURE_SPAN``), so that no
net of the branch is longer than that. Release 1.1 ran one chain to the
midpoint of the two gates, whose last net was 1,600 um long with 31 antenna
diodes and reached 1.07 ns at ss.

Every mode's SDC at both levels sets ``set_max_transition -clock_path 0.5``.
The trees are built to 0.4 ns on inner nets and 0.3 ns at the sinks at ss, so
that extraction and the router's antenna diodes fit below the limit. After
each tree (and at the top after the gates have been moved and before the
chains are balanced), ``flow/scripts/clock_slew.tcl`` reads the slew of every
tree pin on the placement estimate, 0.05 ns under extraction on the top's
calibrated clock wires, and aims 0.05 ns below both figures. A net over its
aim first gets a larger driver, and a net whose driver is already a
``clkbuf_16`` has its loads split in two halves along their longer spread,
each behind a ``clkbuf_16`` at its centroid. At the top the chain balancing
that follows brings the mean of each tree's registers back to its target. The
split adds a level to part of a tree, and the skew that this adds is measured
by the clock report. The last stage of each chain is sized among the
drive strengths that keep its net within the aim.

Inside a partition the clock pin feeds two roots beside it: one for the 96
hit-buffer clock gates, below which each gate's output gets a tree of its
own, and one for the 1,532 free registers, with a delay buffer ahead of it.
The gated and free registers arrive together only while both trees keep the
depth that they were built with. In release 2.0 the slew repair split the 16
nets of the free tree's last buffer level, whose loads lay up to 0.42 ns on
the placement estimate, and so added a stage to the free registers alone.
Skew inside the partition rose from 0.265 to 0.440 ns at ss and hold buffers
from 0.64 to 2.00% of its cell area. From release 3.0 on the partition's
repair widens such a level instead (``CLOCK_SLEW_LEVELS = widen`` in its
flow settings). Each driver of the level gets a copy of itself, fed from the
same net, which takes half of its loads, and each of the two stands at the
centroid of its half. The 16 drivers became 32, the nets above them went from
4 to 8 loads at 0.35 ns on the estimate, and no level was added. The delay
buffer was then chosen from the extracted arrivals of two routed trials: with
a ``clkbuf_4`` the free registers arrived 0.08 ns after the gated ones (skew
0.279 ns at ss), and with a ``clkbuf_2`` 0.02 ns after (0.253 ns). The top
keeps the split, because its chains are balanced after the repair and bring
each tree's registers back to their target.

Each SRAM ``clk0`` has a net of its own. A split places its buffer at the
centroid of its loads' cells, and of a macro's pin rather than the macro's
centre, which lies hundreds of microns away. Before the padding, a ``clk0``
that still shares its net with other sinks gets a ``clkbuf_2`` beside it, fed
from the net ahead of its clock buffer, so that it keeps its number of
stages. In the first run of release 2.0 the split had left two FIFO SRAMs'
``clk0`` on long ``clkbuf_16`` nets at 0.200 ns at tt, over the 150 ps that
the project holds every clock pin to.

A net of the tree builder or of the slew repair whose one load lies more than
300 um (Manhattan, ``LEMHI_CAPTURE_SPAN``) from its driver gets ``clkbuf_16``
repeaters at even steps between them, before the chains are balanced. The
tree builder joins each relay capture gate, at opposite ends of the die, to a
``clkbuf_16`` about 930 um away; the placement estimate kept such a net under
its aim, and extraction put the gate's ``CLK`` at 0.408 ns at ss in the second
run of release 2.0. With three repeaters on each it is 0.13 ns.

.. list-table:: Insertion delay and skew at the slow corner, from the block pin
   :header-rows: 1
   :widths: 46 30 24

   * - Sinks
     - Target
     - Limit
   * - The four partition clock pins
     - 1.75 ns, all within 0.1 ns
     -
   * - Partition clock pin to its registers
     - 2.25 ns, within 0.2 ns
     - 3.5 ns
   * - Every sink (registers and SRAM clock pins)
     - 3.75 to 4.25 ns
     - 6.0 ns
   * - Skew inside one partition
     - 0.4 ns
     - 0.6 ns
   * - Skew over the block
     - 0.5 ns
     - 0.8 ns

The targets are single values so that rows met one by one cannot add up past
the block limit. Pins at 1.75 ± 0.05 ns and partition trees at 2.25 ± 0.2 ns
put the partitions' registers at 4.0 ± 0.25 ns, and the padded chains and
the buffers in front of ``clk0`` bring the top's registers and SRAM clock
pins into the same window. The 0.5 ns
spread leaves 0.3 ns of the 0.8 ns limit for variation, and 4.25 ns leaves
1.75 ns below the 6.0 ns limit. Each level's own sign-off sees only its own
registers, so these figures are measured by the project's flat timing at
every corner, and its clock report lists each partition's and each macro's
insertion delay.

The built trunk does not reach these aims, which came from wire and buffer
estimates before the floorplan. Through the trunk's repeaters up the 900 um
corridor and the H-tree's three ``clkbuf_16`` stages, the partition clock pins
arrive at 2.21 to 2.24 ns at ss in release 2.0 (2.25 to 2.26 and 2.18 to
2.22 ns in its two earlier runs, whose tops were routed from the same
placement with other clock trees at the SRAMs and the relay gates, and 2.05 ns
in release 1.1, before the capture branches and the slew repair changed the
tree; none of these differences was split between trunk and H-tree). The
partition trees take 2.2 to 2.65 ns behind their pins, and the block's sinks
span 4.41 to 5.07 ns, skew 0.67 ns. The aims are therefore restated from the
trunk as built: partition pins at 2.2 ns within 0.1 ns, sinks at 4.35 to 5.1
ns. The limits (6.0 ns of insertion, 0.8 ns of skew over the block and 0.6 ns
inside a partition) hold with 0.93, 0.13 and 0.16 ns to spare.

Release 3.0's balanced partition trees are shorter behind their pins: 2.211
to 2.465 ns at ss in flat timing (release 2.1: 2.199 to 2.640), and the
partition view's clock tree path moved with them, so the top's padded chains
aim at earlier registers (4.51 ns wanted, from the view). The pins arrive at
2.193 to 2.201 ns and the block's sinks span 4.379 to 4.996 ns, skew 0.617 ns.
The aims are restated from this build: partition pins at 2.2 ns within
0.1 ns, the partition pin to its registers 2.2 to 2.5 ns, sinks 4.35 to
5.1 ns, skew at most 0.30 ns inside a partition and 0.8 ns over the block.
The clock report of release 3.0 still lists 2.25 to 2.55 ns for the second,
an estimate from the partition's own report, and marks it missed. Insertion
keeps 1.00 ns below its 6.0 ns limit, block skew 0.18 ns below 0.8 ns, and
skew inside a partition 0.35 ns below 0.6 ns.


Power grid
==========

A partition has met1 rails and met4 straps, and its power pins are those met4
straps. The top has met1 rails, met4 straps outside the macros and met5 straps
over everything. The met5 straps join the partitions' met4 straps and, through
macro grids, the SRAM power rings on met4. Power enters at the met5 and met4
strap ends on the west, east and south edges, which the sign-off configuration
names as sources.

The static drop limit of 3% per rail is split between the levels because
their drops add, 2.0% (32 mV at 1.60 V) for the top and 1.0% (16 mV) for a
partition. Each SRAM is taken at the power that its typical Liberty gives for
the activity of the sustained workload plus an assumed 3 mW, and the logic's
power comes from the same activity.


Timing budgets
==============

Setup is checked at ss, 1.60 V, 100 C with 0.4 ns of uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Path
     - Budget
     - Derivation
   * - Registered partition ports, at the partition
     - 6.65 ns input and output delay, so the partition keeps 5.85 ns
     - Half the period plus the 0.4 ns allowed offset between the top's register mean and a partition's, 6.25 + 0.4. The top's clock-to-output, wire and setup fit in the other half
   * - ``afe_comp``, ``afe_dac``, at the partition
     - 5.1 ns input and output delay
     - 4.4 ns at the block, plus 0.3 ns of top route to the partition pin, plus the same 0.4 ns offset
   * - ``afe_comp``, ``afe_dac``, at the block
     - 4.4 ns, ``afe_comp`` from the mean clock arrival and ``afe_dac`` from the ``clk`` pin, 0 ns minimum
     - The comparator answers the DAC code that the channel registers launch, so its input delay counts from the mean arrival, which follows those registers' clock at every corner. The DAC code is held against the pin in ``func``, which is stricter than the mean by the insertion delay. In ``shift`` both count from the mean
   * - SAR loop
     - About 6.5 ns
     - 12.5 - 5.1 - 0.4 = 7.0 ns from ``afe_comp`` through the bit decision to the DAC register, less setup and OCV (estimate)
   * - DAC register to ``afe_dac`` pin
     - 1.5 ns target
     - The DAC registers sit beside their pins, and the time is reported for every channel
   * - Relay ports and ``chip_id``, at the block
     - 6.2 ns input and output delay, 0 ns minimum input delay
     - From the mean clock arrival at the top's registers
   * - ``relay_tx``, ``relay_rx_hold`` minimum
     - -1.5 ns output delay, checked at the fast corner
     - A neighbour's registers can see the same board edge up to 1.3 ns later through the insertion-delay spread between chips, plus 0.2 ns of board clock skew. These outputs must not change earlier than 1.5 ns after the register clock, while keeping the 6.2 ns maximum
   * - Timestamp
     - One cycle per hop
     - Counter, top register, partition register, channel capture register
   * - ``afe_disc``, ``ext_trig``
     - set_max_delay 4.0 ns to the first synchronizer stage. For ``afe_disc`` 1.0 ns of it lies at the top and 3.0 ns inside the partition
     - Measured without clock latency. It keeps one edge arriving at all channels' synchronizers within a small part of the cycle

Hold across the partition boundary is not budgeted beyond the allowed offset.
The partition uses minimum delays of -0.4 ns on its registered ports, and the
boundary paths are checked in flat timing with both levels' trees in place.


Port budgets of the partition
=============================

One SDC constrains every port of ``channel_group``, and the same figures hold
in all four placements because the top places the partitions in one row with
equal wire to their clock pins. Delays count from the mean clock arrival at
the partition's own registers and are given in ns. Where the SDC holds a port
tighter than its budget, the budget follows in parentheses, and the budget is
the figure of the partition's sign-off configuration. ``make port-budgets``,
which also runs in ``make check-targets``, compares this table with the SDC of
each mode and with that configuration.

The registered ports take half the period, 6.25 ns, plus the 0.4 ns allowed
offset between the top's register mean and a partition's. The clock plan aims
to keep the four partition clock pins within 0.1 ns of each other and every
sink in one 0.5 ns window, and the clock report holds the offset of each
partition's mean to 0.4 ns at every corner. The minimum delay of -0.4 ns gives the whole
offset to hold. The front-end ports add the top's 0.3 ns route to the block
budget of 4.4 ns, and the test and reset ports, which pass the top
unregistered, keep a fifth of the period of each mode.

.. list-table:: Port budgets of the partition
   :header-rows: 1
   :widths: 22 7 13 8 8 8 8 26

   * - Port
     - Mode
     - Interface
     - Input max
     - Input min
     - Output max
     - Output min
     - Derivation
   * - ``clk``
     - both
     - clock
     - \-
     - \-
     - \-
     - \-
     - Clock pin at the end of the top's H-tree
   * - ``afe_disc[15:0]``
     - both
     - front end
     - \-
     - \-
     - \-
     - \-
     - Asynchronous. set_max_delay 3.0 ns to the first synchronizer stage, hold not checked
   * - ``afe_comp[15:0]``
     - both
     - front end
     - 5.1
     - 0.0
     - \-
     - \-
     - 4.4 + 0.3 + 0.4
   * - ``afe_dac[127:0]``
     - both
     - front end
     - \-
     - \-
     - 10.6 (5.1)
     - 0.0
     - Budget as ``afe_comp``. The SDC holds the DAC register to pin time to its 1.5 ns target instead, 12.5 - 0.4 - 1.5
   * - ``afe_sample[15:0]``, ``afe_reset[15:0]``, ``afe_trim[95:0]``
     - both
     - front end
     - \-
     - \-
     - 5.1
     - 0.0
     - 4.4 + 0.3 + 0.4
   * - ``ts[31:0]``, ``trig_periodic``, ``trig_external``
     - both
     - timestamp and triggers
     - 6.65
     - -0.4
     - \-
     - \-
     - 6.25 + 0.4, one registered stage at each end
   * - ``cfg_sel``, ``cfg_write``, ``cfg_read``, ``cfg_addr[6:0]``, ``cfg_wdata[7:0]``
     - both
     - configuration bus
     - 6.65
     - -0.4
     - \-
     - \-
     - 6.25 + 0.4
   * - ``cfg_rdata[7:0]``, ``cfg_rvalid``
     - both
     - configuration bus
     - \-
     - \-
     - 6.65
     - -0.4
     - 6.25 + 0.4
   * - ``hit_credit``
     - both
     - hit link
     - 6.65
     - -0.4
     - \-
     - \-
     - 6.25 + 0.4
   * - ``hit_valid``, ``hit_data[46:0]``
     - both
     - hit link
     - \-
     - \-
     - 6.65
     - -0.4
     - 6.25 + 0.4
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[1:0]``
     - func
     - reset and scan
     - 2.5
     - 0.0
     - \-
     - \-
     - 12.5 / 5, unregistered through the top
   * - ``scan_out[1:0]``
     - func
     - scan
     - \-
     - \-
     - 2.5
     - 0.0
     - 12.5 / 5
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[1:0]``
     - shift
     - reset and scan
     - 10.0
     - 0.0
     - \-
     - \-
     - 50 / 5, unregistered through the top
   * - ``scan_out[1:0]``
     - shift
     - scan
     - \-
     - \-
     - 10.0
     - 0.0
     - 50 / 5


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 12.5 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 50 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Both modes use the ``clk`` pin. In ``shift`` the reset synchronizers are
bypassed and every clock gate is open through its test enable.


Scan
====

Every flop is a scan flop, and every clock gate is an ``sdlclkp`` behind the
``clock_gate`` wrapper. The block has eight chains. Chain 2g+i starts at
``scan_in[2g+i]``, which drives ``scan_in[i]`` of partition g as in the RTL,
and runs through chain i of that partition, a lockup latch and a short
segment of top registers to ``scan_out[2g+i]``. Each partition chain holds
half of the partition's flops, and the top's flops are divided evenly among
the eight segments.

The partition and the top segment hang on different subtrees, so the lockup
latch (``sky130_fd_sc_hd__dlxtn_1``, open while ``clk`` is low) holds the
partition's last bit until the segment's first flop has taken it. Each latch
is placed just below the partition's ``scan_out`` pin that feeds it, among the
top's registers, where the tree builder hangs it on a nearby leaf.

A chain never ends on a synchronizer's first stage. ``scan_out`` is live in
``func``, and that flop must drive nothing but its second stage. ``clk``,
``rst_n``, ``scan_en`` and ``scan_mode`` reach every partition unregistered.
A registered ``rst_n`` would clear the partition in mid-shift, and a
registered ``scan_en`` would shift one pulse late.


Flow stages
===========

Each level runs the stages of OpenROAD-flow-scripts (synthesis, floorplan,
placement, clock tree, routing and finish) with the project's hooks, and then
an ECO stage on its routed database (``make eco-channel_group``, ``make
eco-lemhi_roc``). The partition is finished first. The top reads it through a
LEF and a Liberty view per corner written from the partition's ECO database,
and sign-off, the simulations, flat timing and the hand-off read the ECO
database of each level.

A bank's address and each word of the hit packet are carried by one driver to
two macros over several hundred um of wire, and routing and antenna diodes
add slew that the placement estimate does not see. The top's repair therefore works with a
slew margin of 40% and a load margin of 20% at every stage (``SLEW_MARGIN``,
``CAP_MARGIN``), so a driver is sized for 0.9 ns against the SDC's 1.5 ns limit
at the SRAM pins.

Both ECOs run one script. It reads the parasitics extracted from the routed
database at ss and ff, repairs slew and load with a 10% margin, then setup and
hold against the level's SDC. Only new and resized cells are placed again, the
nets that they touch are routed again, and antennas are repaired where
OpenROAD's antenna check finds them, in at most six rounds. The partition's
ECO also applies the
partition's own edits and routes ``rst_n`` and ``ts[26]`` again, because their
first route closed a met3 loop.

In the first run of release 2.0 the top's incremental route stopped on a flop's
reset pin that it found no access to (DRT-1231), although nothing near it had
changed and a full run had routed it. Routing again in the same session, with
that flop's nets unrouted, finished but left 30 nets over the antenna rule, and
three rounds of repair still left three. The ECO therefore lists such a cell
and ends with status 3, and the make rule runs it again from the start with the
nets of every listed cell unrouted, at most five times. In a new session the
same nets route with no antenna violation of their own.

The first run's routed top also had one net over the antenna rule that
diodes did not mend: an SRAM data input (``din0[2]`` of the first FIFO bank's
upper macro) reached by 690 um of met5 from its driver, which stayed over the
rule with 45 diodes beside the pin and 11 more in each round. A repair with a
30% ratio margin put 261 diodes on every net near the limit, and the cells
that they moved left 10 nets over it after the next route. The top's ECO
therefore first buffers every macro input that the antenna check lists
(``flow/scripts/eco_lemhi_roc.tcl``), with a ``buf_4`` just outside the macro
edge beside the pin, so that only the buffer's short wire reaches the pin, and
repairs the rest without a margin. In the release run it buffered one SRAM
address input (``addr0[7]`` of the relay buffer's upper macro), and the ECO
routed in one run.

OpenROAD's antenna check sees only the top's own metal: the abstract of a
macro has no antenna values for its outputs and only the gate area that the
flow gives its inputs. Inside the partition, an output's driver can join its
met3 pin on the south edge only through met4, and the pin then carries met3
that the abstract does not show: 27 of the partition's 59 outputs, with up to
347 um2 of side area (``hit_data[37]``), against the 400 that one flop's D
pin allows without a diode. Each partition's ``scan_out[0]`` also carries 694
um2 of met4 side area, joined to its driver, which the lockup latch's D pin
alone cannot take either (4,366 against 2,778). check_antennas passes such
nets, and only the GDS shows them over the rule. Before global routing, the top
therefore puts a ``buf_4`` beside each south output of each partition that
reaches a cell of the top, with an antenna diode beside it, so that the pin's
met3 meets 0.2475 um2 of gate and 0.43 um2 of diffusion within a few um of
the edge (a ratio of about 1,450 against 2,774 on ``hit_data[37]``'s met3,
and 2,805 against about 2,950 on ``scan_out[0]``'s met4, the narrowest
margin). The buffer and the net to the
pin are marked do-not-touch, so that no repair sizes the buffer down, removes
it or adds a cell on that net. The north front-end outputs end on met2 with at
most 30 um2 of side area not joined to their drivers, and the top's port
buffers stand directly above them.

An input pin on the south edge can carry such met3 too, joined to the
partition's own gates or diodes only through met4, and a top cell on the same
net then meets that metal in the GDS, where check_antennas does not see it.
The top's ECO therefore gives each top cell input on the net of a partition met3 pin an antenna diode
beside it, unless a diode of that net is within 10 um, and places and routes
them with its other changes.

The project's GDS antenna check (``make antenna-report``,
``scripts/antenna_gds.drc``) judges the routed top from its GDS, with the
metal and gates inside the partitions, the SRAMs and the cells. For each layer
from li1 to met5 it forms the nets from that layer and the layers below, as
they stand when that layer is etched, so that a driver or a diode counts only
from the metal that joins it, and sets each metal's side area and each cut's
area against the gate area of its net, with the technology LEF's tables at the
net's diffusion area. ``make antenna-selftest`` runs it on four drawn cases,
and CI runs that.

The relay outputs have a window at the board: they may change no earlier than
1.5 ns after the block's mean clock at ff, and must be valid 12.5 - 6.2 - 0.4 =
5.9 ns after it at ss. Hold repair meets the first with delay cells, which are
about three times slower at ss than at ff (2.7 for a ``clkdlybuf4s50_1``, 3.3
for a ``dlygate4sd3_1`` on these paths), so the second holds only with cells
chosen for that window. The top's ECO (``flow/scripts/eco_lemhi_roc.tcl``,
relay output window) therefore resizes every delay cell that hold repair and
the tree step left on each of the eight paths, one or two at a time, among 16
delay and buffer masters, until the port sits in the middle of its window:
hold with 0.05 ns of margin at ff as the top's sign-off reads it, and setup
with 0.1 ns of margin at ss as flat timing reads it. It adds a delay cell
beside the port only while hold is short. Flat timing, which accepts the work,
counts from the mean clock over every register of the block, while the ECO's
session sees only the top's registers, since the partition views hide theirs,
and the partitions' registers are clocked earlier than the top's. The ECO
reckons that mean from the top's clock sinks, the arrival at each partition's
clock pin and the partition's register count and mean insertion, which the
partition's slow view session writes (``channel_group_slow.clock``), and reads
each relay output's setup shifted by that mean's distance from its own
reference pin. The 0.1 ns covers the estimate and the wires of cells that the
step changes and that are not routed yet.

``make`` reruns a stage, an ECO or a set of views only when the content of its
inputs changes. A stage's stamp (in ``build/LEVEL/stamps/``) lists the settings
that the ORFS stage reads, the project's ``LEMHI_`` settings that its hooks
name, a hash of every file that these settings name or the hooks source, and
a hash of the results of the stage before. A rerun that gives the same database
therefore ends the chain. The flat timing sessions are stamped on the content
of their scripts and SDC in the same way. The ORFS steps of one stage always
run in order, also under ``make -j``.

``make handoff`` writes the block's views from the routed top. The block has a
Liberty view for each mode and corner, and the partitions enter each through
views of their own in the same mode, written one corner a session. The flow's
partition views leave ``scan_mode`` free so that they serve both modes, and
through them the scan-mode reset bypass would lengthen the block's functional
``rst_n`` timing. The hand-off also holds both levels' netlists and
parasitics, a self-contained SDC for each mode and the chain file. The
integration notes, section Views, list the files and their checks.


Spare cells
===========

Both levels carry spare cells, so that a later functional change can be made
in metal only. ``flow/scripts/spares.tcl`` places them after global
placement, ahead of the scan stitch, in clusters on a regular grid. A cluster
holds 20 gates, two ``sdfrtp_1`` reset scan flops and three ``conb_1`` tie
cells. Every gate input is tied through a tie cell, with at most eight loads
on a tie net, and every gate output is left open. Gates, tie cells and tie
nets are ``dont_touch``. The flops are not, because the tree builder stops on
a ``dont_touch`` sink.

.. list-table:: Cluster
   :header-rows: 1

   * - Cells
     - Count
   * - ``nor2_1``
     - 6
   * - ``inv_1``, ``inv_2``
     - 2, 1
   * - ``nand2_1``
     - 3
   * - ``buf_2``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``
     - 1 each
   * - ``sdfrtp_1``
     - 2
   * - ``conb_1``
     - 3

The mix follows ECO 1, the change that a spare set must hold. Its 85 gates,
counted into two-input families, were nor2 43, inv 16, nand2 16, o21ai 5,
a21oi 3, or2 1 and xor2 1. A cluster has one of each of the eleven types and
nine more by that weight.

Every register of a level must have at least 40 spare gates within 300 um and
90 within 600 um (Manhattan, cell centre to cell centre), which is the size of
ECO 1 beside the configuration unit. With 20-gate clusters a register
therefore needs two clusters within 300 um and five within 600 um. On a
square grid of pitch p set e in from the core edge, two places bind. An edge
point halfway between two clusters sees two of them at e + p/2, and a core
corner sees one cluster at 2e and the next two at 2e + p. In the 654.6 um core
of the partition a 3 x 3 grid puts the corner's second cluster beyond 300 um.
A 4 x 4 grid with e = 40 um has p = 191.5 um, and a corner then sees clusters
at 80 and 272 um. That gives 16 clusters and 400 cells, 2.2% of the
partition's cells.

At the top the registers fill a band from x = 166 to 2,927 um, most of them
along its two long edges: the FIFO capture registers at y = 445 um and the
relay capture, collector and lockup latches at y = 905 to 960 um. A grid of
170 x 360 um, 85 um and 135 um in from the core corner, puts its rows at
y = 160, 520 and 880 um, along those edges. 170 um is the coarsest pitch that
gives every register two clusters within 270 um and five within 570 um,
which leaves 30 um for legalization. Only grid points that are the nearest
point of some register are used (36 of 90), and a point inside a macro, its
halo or a blockage moves to the nearest free place. The top's spares come to
about 5.5% of its cells, not the 3% of the plan, because the rule forbids
fewer. Five top registers lie more than 1,200 um from each other, so each
needs 90 gates of its own, 450 gates in all before flops and tie cells.

Each spare flop has its clock pin on the level's ungated clock net before the
tree is built, so it is a sink of the ungated tree and never lies below a
clock gate. Its D input is tied low and its reset tied inactive, and the
scan stitch takes it into the nearest chain, so that a change that uses it
rewires only D and Q. At the top a cluster gets its flops only where a
register on the ungated clock already lies within 300 um, because spare flops
at the ends of the logic band stretched the top's register tree from 0.45 to
0.76 ns of spread at ss. The top therefore has 44 spare flops in 22 of its 36
clusters, and the partition all 32.

``make spare-report`` reads each level's routed database and lists the spare
cells by type and by cluster, the spare gates within 300 and 600 um of every
register, and each spare flop's clock path up to the ``clk`` pin and its
chain and position. It fails on a register short of the rule, a spare flop
below a clock gate or outside every chain, a spare input that is not on a tie
net and a spare cell off its supplies. ``make spare-selftest`` plants each of
these faults once and requires the report to fail on it alone.

HIT_WRITES counter
==================

HIT_WRITES counts modulo 2\ :sup:`16` from release 1.1 on, and the other
counters saturate (interface specification, "Registers wider than a byte").
Release 1.1 made the change by an ECO on the routed top of release 1.0, whose
record is in ``runs/eco1.rst``. From release 2.0 the change is in the RTL,
the model and the benches, and both levels are built from them.

The wrap needs about 4.3 million cycles, because the FIFO drains at one
packet a frame once it is full, and the sign-off bench runs in 40 seconds. The
wrap therefore has a run of its own, ``+test=hit_writes_wrap`` of the top
bench, built as the sign-off bench is built (``make wrap-test``, about six
minutes). It sends frames with a parity error into port 3 from the start,
keeps the FIFO full, reads HIT_WRITES 40 writes before and after the wrap, and
reads RX_ERR of port 3 at 0xFFFF twice. ``make wrap-selftest`` runs it on a
copy whose HIT_WRITES saturates and requires it to fail on HIT_WRITES. A unit
bench of ``config_unit`` (``tb/counter_tb.sv``, ``make counter-test``) takes
every counter to 0xFFFF and past it in a fraction of a second, and ``make
counter-selftest`` shows it failing on a saturating HIT_WRITES and on a
wrapping RELAY_DROP. The top's sign-off plants a saturating HIT_WRITES as a
fault and requires the unit bench to fail on it. Both runs and both
self-tests are part of ``make signoff``.

Command trigger
===============

TRIG_CMD (interface specification, "Command trigger") adds one term to the D
input of the register that drives the partitions' periodic trigger line, so no
register is added and the pulse reaches the channels through the same two
stages as a generator pulse. The term is an AND of the command register, the
command type and the one-hot execute state. Release 2.1 made it as a
metal-only change of release 2.0's signed-off top from 16 spare gates;
``runs/eco2.rst`` records that ECO. From release 3.0 on it is in the sources
and is synthesized and placed with the rest of the top.

The order of commands from several ports follows from where each port's
commands enter the command unit (interface specification, "Configuration").
A downstream command competes from cycle t+2 after its stop bit and an
upstream one from t+3, and round robin decides only among commands that
compete in one cycle. A group or channel write is therefore in effect for any
TRIG_CMD executed after it, but of a write and a TRIG_CMD whose stop bits fall
in one cycle on the upstream port and a downstream port, the downstream one is
executed first, whatever it is.

Hold closure
============

Hold is closed at ff, 1.95 V, -40 C with 50 ps of uncertainty, in both modes.
Each level repairs its own hold in the flow, and its ECO repairs what the
extracted parasitics still show short. The flat timing confirms the paths
across the boundary and into the SRAMs. Hold buffers must stay under 8% of
cell area at each level. The partition aims at 1.0%, which a balanced tree
allows: release 2.0's unbalanced trees took it to 2.00%, and the target check
gates the aim together with 0.30 ns of skew inside a partition at ss.

``afe_comp`` is timed from the mean clock arrival, which follows the channel
registers' clock, so its 0 ns minimum needs no hold buffers at the top. Timed
against the clock pin, the same minimum would ask for most of the insertion
delay in delay cells on every comparator input.


Verification and sign-off
=========================

The self-checking testbench drives and checks the block at its ports only,
and binds nothing into the design. The block port checkers sit on the ports of
the block instance. A fifth copy of ``channel_group``, driven only at its own
ports, carries the hit link and configuration bus checkers and a scoreboard on
``hit_data``, so that both levels are verified from their ports. The bench
measures its figures in the same way:

* ``fifo_hits_per_cycle`` from two readings of HIT_WRITES through port 1,
  with every channel firing and the upstream port held, both within the
  FIFO's first 1,024 writes
* ``group_hits_per_cycle`` from the spacing of hits at ``hit_valid`` of the
  partition copy, with each credit returned two cycles after its hit as the
  top returns it
* the port figures from the frames at the relay ports

``make bench-selftest`` lets the collector take a hit only every other cycle
in a copy of the RTL and requires the workload run to fail on the FIFO
figure.

Each level is signed off by ``signoff run`` on its ECO database, with
``signoff/channel_group.toml`` first and then ``signoff/lemhi_roc.toml``. The
project's own scripts add a scan shift simulation through every chain, read
from the chain files that stitching writes, a four-state reset simulation in
Icarus, flat timing of both levels with extracted parasitics at ss, tt and ff
in both modes, the clock report above, and the utilization, skew, insertion,
hold-buffer and port budget targets. ``make signoff`` runs the simulations
beside the levels' sign-off and these checks after them.
