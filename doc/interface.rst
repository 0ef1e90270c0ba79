=================================
Lemhi-ROC interface specification
=================================

Lemhi-ROC is the digital core of a 64-channel self-triggered pixel charge
readout chip for liquid-argon TPCs. A trigger in a channel latches the chip's
32-bit timestamp and starts an 8-bit successive-approximation conversion
against the analog front end. The result becomes a 64-bit hit packet, which
waits in the hit FIFO and leaves by the upstream relay port. Up to 100 chips
are linked into a relay tree through four serial ports per chip, and the same
ports carry configuration commands down the tree.

The block ``lemhi_roc`` contains four copies of the channel-group partition
``channel_group`` (``u_group0`` to ``u_group3``, west to east) and a top level
with the timestamp, the hit collector and FIFO, the relay router and the
configuration unit. Group g serves block channels 16g to 16g+15. Inside a
partition a channel is numbered c = 0 to 15, and its block channel is 16g + c.

Every port and register described here is seen by the testbench. Internal
latencies that are not stated are free, and a bench must not depend on them.


Block ports
===========

The front-end ports are packed vectors. Channel c uses bit c of the one-bit
ports, bits 8c+7:8c of ``afe_dac`` and bits 6c+5:6c of ``afe_trim``. Relay
port p uses bit p of each relay vector.

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 22 14 34

   * - Port
     - Width
     - Dir
     - Timing
     - In reset
     - Function
   * - ``clk``
     - 1
     - in
     - 12.5 ns (``func``), 50 ns (``shift``)
     -
     - Clock, rising edge only
   * - ``rst_n``
     - 1
     - in
     - asynchronous assertion
     -
     - Reset, active low
   * - ``afe_disc``
     - 64
     - in
     - asynchronous
     - ignored
     - Discriminator of each channel
   * - ``afe_comp``
     - 64
     - in
     - 4.4 ns input delay
     - ignored
     - Comparator answer to the channel's DAC code
   * - ``afe_dac``
     - 512
     - out
     - 4.4 ns output delay
     - 0
     - DAC code of each channel
   * - ``afe_sample``
     - 64
     - out
     - registered
     - 0
     - Front end samples its input while 1
   * - ``afe_reset``
     - 64
     - out
     - registered
     - 0
     - Front-end reset pulse
   * - ``afe_trim``
     - 384
     - out
     - registered
     - 0x20 per channel
     - Trim of each channel
   * - ``relay_rx``
     - 4
     - in
     - 6.2 ns input delay
     - ignored
     - Serial input of each relay port
   * - ``relay_rx_hold``
     - 4
     - out
     - 6.2 ns output delay, -1.5 ns minimum
     - 1
     - Hold line to the neighbour that sends on ``relay_rx``
   * - ``relay_tx``
     - 4
     - out
     - 6.2 ns output delay, -1.5 ns minimum
     - 1 (idle)
     - Serial output of each relay port
   * - ``relay_tx_hold``
     - 4
     - in
     - 6.2 ns input delay
     - ignored
     - Hold line from the neighbour that receives ``relay_tx``
   * - ``ext_trig``
     - 1
     - in
     - asynchronous
     - ignored
     - External trigger
   * - ``chip_id``
     - 8
     - in
     - static, timed as a 6.2 ns input
     - sampled
     - Chip ID strap, 0 to 254
   * - ``scan_en``
     - 1
     - in
     - 0 in ``func``
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - 0 in ``func``
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - 8
     - in
     - ``shift`` only
     -
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``shift`` only
     -
     - Scan chain outputs, of no meaning in ``func``

The relay timing is referred to the mean clock arrival at the top's registers.
The front-end timing is referred to the ``clk`` pin as described in the
Lemhi-ROC implementation plan, section Timing budgets. The relay ports of two
chips share one board clock, so every relay input and output is registered at
the block boundary and none is synchronized.


Partition ports
===============

Every signal port of ``channel_group`` except the front-end, clock, reset and
scan ports is registered inside the partition, and its partner is registered
inside the top. The front-end ports carry the same names as the block ports,
for the partition's 16 channels, packed the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 64

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Clock and raw reset pin, not registered
   * - ``afe_disc``, ``afe_comp``
     - 16
     - in
     - Front-end inputs
   * - ``afe_dac``
     - 128
     - out
     - DAC codes
   * - ``afe_sample``, ``afe_reset``
     - 16
     - out
     - Front-end strobes
   * - ``afe_trim``
     - 96
     - out
     - Trims
   * - ``ts``
     - 32
     - in
     - Timestamp from the top
   * - ``trig_periodic``, ``trig_external``
     - 1
     - in
     - One-cycle trigger pulses from the top
   * - ``cfg_sel``
     - 1
     - in
     - This group is addressed
   * - ``cfg_write``, ``cfg_read``
     - 1
     - in
     - Request type
   * - ``cfg_addr``
     - 7
     - in
     - Group-local register address
   * - ``cfg_wdata``
     - 8
     - in
     - Write data
   * - ``cfg_rdata``
     - 8
     - out
     - Read data
   * - ``cfg_rvalid``
     - 1
     - out
     - Read data valid, one cycle
   * - ``hit_valid``
     - 1
     - out
     - A hit is on ``hit_data``, one cycle per hit
   * - ``hit_data``
     - 47
     - out
     - Hit, format below
   * - ``hit_credit``
     - 1
     - in
     - One credit returned per cycle in which it is 1
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - Test controls, not registered
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - Scan chains 0 and 1 of the partition

``ts``, ``trig_periodic`` and ``trig_external`` are registered once at the
partition input, alike in every copy. A pulse on ``trig_periodic`` or
``trig_external`` in cycle q is a request at the channels in cycle q+1 that
stores the ``ts`` value of cycle q, and an ``afe_disc`` edge in cycle n is a
request in cycle n+2 that stores the ``ts`` value of cycle n+1. ``scan_out`` is
tied to 0 in the RTL and connected when the flow stitches the chains.

.. list-table:: ``hit_data`` fields
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3:0
     - Channel within the group
   * - 35:4
     - Timestamp
   * - 43:36
     - ADC code
   * - 45:44
     - Trigger type
   * - 46
     - Lost-hit flag

Configuration port
------------------

A request is a cycle in which ``cfg_sel`` is 1 together with ``cfg_write`` or
``cfg_read``. A request on the ports in cycle k is registered at the edge that
ends cycle k. A write is in effect from cycle k+2. For a read, ``cfg_rvalid``
is 1 and ``cfg_rdata`` is valid in cycle k+2 only, and ``cfg_rdata`` carries
the register or status value of cycle k+1. The top presents at most
one request per cycle and never two reads less than three cycles apart.

Hit link
--------

The link from a partition to the top is credit based. The partition holds four
credits after reset. It sends a hit only while it holds a credit, and every hit
costs one. Every cycle in which the partition's registered copy of
``hit_credit`` is 1 returns one credit. The top has a four-entry receive queue
for each group and pulses ``hit_credit`` for one cycle for every entry that
its collector frees. Four credits cover the round trip of two registers each
way, so a group can send a hit every cycle and no hit is ever sent to a full
queue.


Clock and reset
===============

The block has one clock, ``clk``, and one reset pin, ``rst_n``. Reset is
asserted asynchronously and released through a two-flop reset synchronizer
(``reset_sync``) in the top and another in each partition, all fed from the
pin. In ``shift`` the synchronizers are bypassed by ``scan_mode``, so the pin
drives the reset directly. The partitions and the top may leave reset up to
one cycle apart. No part of the block can be reset alone.

A reset returns the whole block to the state below. Stored packets and hits
are lost.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Unit
     - State after reset
   * - Registers
     - Reset values of the register map, UPSTREAM not yet written
   * - Counters
     - 0, and the counter holding register 0
   * - Timestamp counter
     - 0 in cycle 0 of the time reference
   * - Chip ID
     - ``chip_id`` as sampled at the first edge after the release
   * - Channels
     - Idle, hit buffers empty, lost-hit flags clear
   * - Hit link
     - Four credits in each partition, receive queues empty
   * - Hit FIFO, relay buffer
     - Empty
   * - Relay receivers
     - In resync with the hold line asserted, receive queues empty
   * - Relay transmitters
     - Frame registers empty, line at 1

GROUP_TRIG_EN resets to 0, so no channel takes a trigger until it is written.
The periodic and external triggers also need TRIG_CTRL, which resets to 0.

``rst_n`` must be held low for at least 8 rising edges of a running clock.
Assertion clears every register that has a reset at once. The data stages
without a reset take defined values only through clock edges from cleared
sources, and so do the two-flop input synchronizers with their edge detectors
and the two-flop release of the reset synchronizers. Eight edges are enough
for every such chain, so no control output is unknown after a reset of that
length.

With ``scan_mode`` at 1 the pin drives every reset directly. A low pulse on
``rst_n`` then clears every register that has a reset even when no clock edge
falls within it, so a conversion cut by the pulse writes no hit and every hit
buffer is empty when the pin rises. The data stages without a reset keep their
values.

No port accepts a transfer while the logic behind it is in reset. The receivers
assert ``relay_rx_hold``, and a frame sent anyway is lost. The transmitters
hold ``relay_tx`` at 1. The hit link and the configuration bus are idle, and
``afe_disc`` and ``ext_trig`` are ignored. A reset in mid-traffic cuts a frame
on ``relay_tx``, and the line goes to 1. The neighbour then reads the missing
bits as ones, which set the reserved bits or break parity, so a cut frame is
never taken as a packet other than the one that was sent.

Nothing is transferred in the first four cycles after the top's reset is
released (cycles 0 to 3 of the time reference), and the environment must
start no frame and expect no trigger to be taken then. The receivers keep
their hold lines asserted after that until they have seen 65 consecutive
ones, as described under Relay ports.


Front end and conversion
========================

The front end compares its sampled input with the code on ``afe_dac``
continuously. The ``afe_comp`` value sampled at edge k+1 is the answer to the
code launched at edge k, and it is 1 when the sampled input is at least the
code. The front end samples its input while ``afe_sample`` is 1. Its share of
the cycle is the 4.4 ns input delay of ``afe_comp`` less the time from the DAC
register's clock edge to the ``afe_dac`` pin, which is reported for every
channel and aimed at 1.5 ns at the slow corner.

A conversion is numbered by edges E0, E1, ... where E0 is the edge at which the
trigger is taken. L is the value of RESET_LEN in effect in the cycle that ends
with E9, with 0 treated as 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Action
   * - E0
     - Timestamp and trigger type captured, ``afe_sample`` set to 1, ``afe_dac`` set to 0x00
   * - E1
     - ``afe_sample`` set to 0, ``afe_dac`` set to 0x80
   * - Ek, k = 2 to 8
     - Bit 9-k of ``afe_dac`` takes ``afe_comp`` as sampled at Ek, and bit 8-k is set to 1
   * - E9
     - Bit 0 takes ``afe_comp``, the code is complete, ``afe_reset`` set to 1
   * - E10
     - The hit (lost-hit flag, type, code, timestamp) is written into the hit buffer
   * - E(9+L)
     - ``afe_reset`` set to 0, and the channel is idle from the following cycle

A request in the cycle after E(9+L) is taken at E(10+L), so triggers can be
taken every 10 + L cycles, 12 cycles with the reset value of RESET_LEN. With
an ideal front end an input of v (0 to 255) converts to the code v.
``afe_dac`` keeps the last code while the channel is idle.


Triggers
========

A channel takes three kinds of trigger request. Every request lasts one cycle
at the channel. From release 2.1 on, a periodic request comes from the
periodic generator or from a command trigger (a write to TRIG_CMD).

.. list-table::
   :header-rows: 1
   :widths: 12 8 26 18 14 22

   * - Trigger
     - Type
     - Event
     - Request at the channel
     - Timestamp stored
     - Enables
   * - threshold
     - 0
     - ``afe_disc`` of the channel rises in cycle n
     - cycle n+2
     - n
     - GROUP_TRIG_EN[0], CHAN_CTRL[0], CHAN_CTRL[1]
   * - periodic
     - 1
     - interval count expires in cycle p
     - cycle p+2
     - p
     - TRIG_CTRL[0], PERIOD not 0, GROUP_TRIG_EN[1], CHAN_CTRL[0], CHAN_CTRL[2]
   * - command (from release 2.1 on)
     - 1
     - a TRIG_CMD write with bit 0 set is executed in cycle e
     - cycle e+2
     - e
     - GROUP_TRIG_EN[1], CHAN_CTRL[0], CHAN_CTRL[2]
   * - external
     - 2
     - ``ext_trig`` rises in cycle n
     - cycle n+4
     - n+2
     - TRIG_CTRL[1] as in effect in cycle n+2, GROUP_TRIG_EN[2], CHAN_CTRL[0], CHAN_CTRL[3]

A request is taken at the edge that ends its cycle when the channel is idle,
its type is enabled, and the hit buffer holds fewer than ``HIT_DEPTH``
entries (6 in this design). A request of an enabled type that is not taken sets the channel's
lost-hit flag. Requests of a disabled type have no effect. When several
enabled requests are present in one cycle, external is taken before periodic
before threshold, and the others count as not taken, so the flag is set. The
flag is copied into the next hit written by the channel and cleared then, so
a hit that follows a coincidence carries the flag. A loss in the cycle of a
hit write is kept for the hit after that one.

The timestamp stored for a threshold trigger is the counter value in the cycle
of the discriminator edge, or one more when the first synchronizer stage
resolves late. It is stored at most four cycles after the edge, through a
pipeline of equal depth in all 64 channels, so one edge seen by several
channels gives them the same timestamp. An edge is seen when the input is low
at one rising edge and high at the next, so pulses and gaps shorter than one
cycle may be missed.

The external trigger passes a two-flop synchronizer and an edge detector in
the top ahead of the output registers that also carry the timestamp, so it
reaches the channels two cycles after a discriminator edge at the same
instant. Coincidence is defined at the channel. An ``ext_trig`` edge in cycle n
and an
``afe_disc`` edge in cycle n+2 meet in one cycle and give one external hit with
timestamp n+2.

The periodic generator counts cycles while TRIG_CTRL[0] is 1 and PERIOD is N,
not 0. Its first pulse is in cycle e+1+N, where e is the execution cycle of the
write that starts it or loads PERIOD, and then every N cycles. One pulse goes to every channel of every group, so
all channels that take it store the same timestamp, and successive hits of one
channel from generator pulses carry timestamps that differ by a multiple of N.

Command trigger (from release 2.1 on)
-------------------------------------

A write to TRIG_CMD with bit 0 set gives one pulse on the periodic trigger line
to every group, in the cycle e in which the write is executed, whether or not
the generator runs. A write with bit 0 clear does nothing. The pulse is taken
by the channels as a periodic request (type 1) in cycle e+2 with timestamp e,
under GROUP_TRIG_EN[1], CHAN_CTRL[0] and CHAN_CTRL[2] only, so every channel
that takes it stores the same timestamp. TRIG_CTRL, PERIOD and the generator's
interval count are not touched: the generator keeps its phase, and a broadcast
write of TRIG_CMD to chip ID 255 fires every chip of the tree and leaves each
chip's trigger settings as they were. A command hit is a request of its own and
is not on the generator's grid of N cycles. A command pulse and a generator
pulse in one cycle give one periodic request at each channel.

For a TRIG_CMD write with nothing ahead of it (see Configuration), whose stop
bit is in cycle t, the hit's timestamp is the counter value of cycle t+5 when
the command comes in on the upstream port and of cycle t+4 when it comes in on
a downstream port. Counted in counter values, that is the value in the cycle
of the stop bit plus 5 or plus 4.


Packets and frames
==================

.. list-table:: Packet fields
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 1:0
     - Type: 0 hit, 1 reserved, 2 configuration write, 3 configuration read or read reply
   * - 9:2
     - Chip ID. 255 addresses every chip for writes
   * - 15:10
     - Block channel, 16g + c (hit)
   * - 47:16
     - Timestamp (hit)
   * - 55:48
     - ADC code (hit)
   * - 57:56
     - Trigger type: 0 threshold, 1 periodic, 2 external (hit)
   * - 58
     - Lost-hit flag (hit)
   * - 62:59
     - Reserved, 0
   * - 63
     - Parity, set so that the 64 bits hold an odd number of ones

A configuration packet carries the register address in bits 19:10 and the
data in bits 27:20. Every other bit of a command is 0. A read reply is the
read command with the read value in bits 27:20, the replying chip's ID in
bits 9:2 (which equals the command's) and the parity recomputed. Type 1 is
carried like any packet that is not a command for this chip.

A serial frame is a start bit (0), the 64 packet bits LSB first and a stop bit
(1), one bit per cycle, 66 cycles in all. The line idles at 1. A frame whose
start bit is in cycle s carries packet bit i in cycle s+1+i and the stop bit
in cycle s+65. The next start bit may follow in cycle s+66.


Relay ports
===========

Each of the four ports has a receiver on ``relay_rx`` and a transmitter on
``relay_tx``. Register UPSTREAM selects the upstream port (port 0 after reset),
and the others are downstream. Every receiver works whatever the port's role
or enable.

Hold lines
----------

A hold line tells the sender on the other end to start no new frame. The rule
is the same at both ends of a link. A frame may start in cycle s only if the
hold line was 0 in cycle s-2. A frame that has started always completes. The
block's transmitters follow this rule for ``relay_tx_hold``, and a neighbour
must follow it for ``relay_rx_hold``. One frame can therefore begin after the
receiver asserts hold, and the receiver's two-entry queue takes it.

Receiver
--------

``relay_rx`` is registered once at the pin. After reset and after a framing
error the receiver is in resync. It then asserts hold, counts consecutive
ones, and after 65 of them becomes idle. A valid stream never has more than 64
ones in a row, so this finds a frame boundary. In idle a 0 is a start bit. The
receiver then takes 64 data bits and the stop bit and checks the frame.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Outcome
   * - Stop bit 1, odd parity, bits 62:59 zero, queue not full
     - Packet pushed into the receive queue
   * - Stop bit 1, odd parity, bits 62:59 zero, queue full
     - Dropped, RX_ERR +1, stays aligned
   * - Stop bit 1, even parity or a reserved bit set
     - Dropped, RX_ERR +1, stays aligned, and the next 0 is a start bit
   * - Stop bit 0
     - Dropped, RX_ERR +1, back to resync

A full queue can only be met by a sender that ignores hold. ``relay_rx_hold``
is a registered output and is 1 in any of these cases:

* the receiver is in reset or in resync
* its receive queue holds at least one packet
* the port is downstream, UPSTREAM has been written since reset, and the
  relay buffer has fewer than 16 free entries

Transmitter
-----------

Each transmitter has a one-frame register. It starts a frame when the register
holds a packet and the hold rule allows it, and the register can be filled
again while that frame is on the line. A packet that is ready in time follows
the previous frame back to back, so a port sends one packet every 66 cycles.
``relay_tx`` is a registered output and is 1 when idle.


Forwarding rules
================

A command for this chip is a packet of type 2 or 3 whose chip ID equals the
latched chip ID. The chip IDs in one tree must be unique and in the range 0 to
254.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Received on
     - Packet
     - Action
   * - upstream port
     - command for this chip
     - Executed. A read reply leaves on the upstream port
   * - upstream port
     - write to chip ID 255
     - Executed and forwarded
   * - upstream port
     - anything else, including reads to chip ID 255
     - Forwarded, never answered
   * - downstream port
     - command for this chip
     - Executed. A read reply leaves on the port the command came in on
   * - downstream port
     - anything else, including broadcasts
     - Written into the relay buffer

Forwarding
----------

A forwarded packet is written into the frame register of every enabled
downstream port (PORT_EN). It stays at the head of the upstream receive queue,
so the upstream receiver holds, until every target has taken it. Each target
takes it once, as soon as its register is free. A packet that has waited
4,096 cycles at the head is dropped for every target that is still full, each
such port's TX_DROP counter counts 1, and the queue advances. A packet with no
enabled downstream port is discarded without a count, as is a target that has
become the upstream port while the packet waited.

Relay buffer
------------

The relay buffer holds 256 packets. The downstream receivers write it round
robin, one packet per cycle. From reset until UPSTREAM is first written
(with any value), the downstream receivers do not hold for buffer space, and a
packet that finds the buffer full is dropped and counted in RELAY_DROP. This
keeps a chip reachable whose parent is not on port 0 while the child on port 0
holds. Commands for this chip are always taken. After the first write of
UPSTREAM the hold rule above applies and the buffer never overflows.

Upstream merge
--------------

The upstream transmitter takes one packet per frame, round robin among three
sources: the relay buffer, the hit FIFO and the replies for the upstream port.
Each source keeps its own order, oldest first. A downstream port's frame
register is filled by forwarding and by replies for that port, and a reply
goes first when both are ready in one cycle. Replies do not depend on PORT_EN.

A write to UPSTREAM or PORT_EN applies to packets routed after it. A forwarded
packet's targets are taken from PORT_EN when it reaches the head of the upstream
queue. A packet already in a frame register is sent on that port.


Configuration
=============

Commands are executed one at a time in the order in which they are taken.
Every command sees the effect of every command taken before it. A write
has no reply. A read is answered with one reply packet, which is held in a
one-entry reply register of its port until the transmitter takes it. A read
for a port whose reply register is still full waits in its receive queue. A
command is executed within 32 cycles after its stop bit when no other command
or packet is ahead of it and its reply register is free.

A command whose stop bit is in cycle t competes for the command unit from
cycle t+2 when it comes in on a downstream port, and from cycle t+3 when it
comes in on the upstream port, because an upstream command first passes the
forwarding head of the upstream queue. In each cycle in which the unit's input
register is empty, one competing command is taken, round robin among the ports
whose commands compete in that cycle, and a command taken in cycle g is
executed in cycle g+2. The round robin orders only commands that compete in the
same cycle. A command that competes alone in a cycle with the register empty is
taken at once, whatever port was served last. Of two commands whose stop bits
fall in one cycle, one on the upstream port and one on a downstream port, with
the unit idle, the downstream command is therefore executed in t+4 and the
upstream command in t+6.

The unit takes a new command only after the last one has left its execution
cycle, and a read holds it until its reply has been built and taken, so two
executed commands are at least two cycles apart. With nothing ahead, the
execution cycle is fixed from release 2.1 on: t+5 for a command on the
upstream port and t+4 for one on a downstream port. With other commands or
packets ahead, a command waits for them as described above.

A write to a global register executed in cycle e takes effect at the end of
cycle e, and a write to a group register at the end of cycle e+2. Either is in
effect for every later command. A TRIG_CMD executed two cycles after a group
write, the earliest it can be, reaches the channels in cycle e+4, after the
write has taken effect.

Register map
------------

The 10-bit address space is divided as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Space
   * - 0x000 to 0x0FF
     - Global registers in the top
   * - 0x100 to 0x17F
     - All four groups: a write goes to every group, a read returns group 0's. Bits 6:0 are the group-local address
   * - 0x180 to 0x1FF
     - Unused
   * - 0x200 to 0x3FF
     - Group g = address bits 8:7, group-local address bits 6:0

Unused addresses and unused bits read 0, and writes to them are ignored.
Writes to read-only registers are ignored.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CHIP_ID
     - RO
     - strap
     - Chip ID latched after reset
   * - 0x01
     - UPSTREAM
     - RW
     - 0
     - Bits 1:0, the upstream port
   * - 0x02
     - PORT_EN
     - RW
     - 0x0F
     - Bit p enables forwarding on downstream port p. The upstream port's bit is ignored
   * - 0x03
     - TRIG_CTRL
     - RW
     - 0
     - Bit 0 runs the periodic generator, bit 1 enables ``ext_trig``
   * - 0x04 to 0x07
     - PERIOD
     - RW
     - 0
     - Periodic interval in cycles, byte 0 at 0x04. 0 stops the generator
   * - 0x08
     - SCRATCH
     - RW
     - 0
     - No function
   * - 0x09
     - TRIG_CMD
     - WO
     -
     - From release 2.1 on. A write with bit 0 set fires the command trigger (one pulse on the periodic trigger line). Other bits are ignored, nothing is stored, and a read returns 0
   * - 0x10+2p, 0x11+2p
     - RX_ERR[p]
     - RO
     - 0
     - Receiver errors of port p, 16 bits
   * - 0x18+2p, 0x19+2p
     - TX_DROP[p]
     - RO
     - 0
     - Forwarded packets dropped on port p, 16 bits
   * - 0x20, 0x21
     - RELAY_DROP
     - RO
     - 0
     - Packets dropped at a full relay buffer, 16 bits
   * - 0x22, 0x23
     - HIT_WRITES
     - RO
     - 0
     - Hit packets written into the hit FIFO, 16 bits, modulo 2\ :sup:`16`

.. list-table:: Group registers (group-local address)
   :header-rows: 1
   :widths: 14 16 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - RESET_LEN
     - RW
     - 2
     - Length of the ``afe_reset`` pulse in cycles, 0 acts as 1
   * - 0x01
     - GROUP_TRIG_EN
     - RW
     - 0
     - Bit 0 threshold, bit 1 periodic, bit 2 external
   * - 0x40+4c
     - TRIM
     - RW
     - 0x20
     - Bits 5:0 drive ``afe_trim`` of channel c
   * - 0x41+4c
     - CHAN_CTRL
     - RW
     - 0x0F
     - Bit 0 channel enable, bit 1 threshold, bit 2 periodic, bit 3 external
   * - 0x42+4c
     - CHAN_STATUS
     - RO
     -
     - Bit 0 busy, bits 3:1 stored hits (0 to ``HIT_DEPTH``), bit 4 lost-hit flag pending
   * - 0x43+4c
     -
     - RO
     - 0
     - Reads 0

Channel c of group g is therefore at block addresses 0x240 + 0x80g + 4c to
0x243 + 0x80g + 4c, and RESET_LEN is written in every group at 0x100.

Registers wider than a byte
---------------------------

Writes to 0x04, 0x05 and 0x06 go into a shadow. A write to 0x07 loads all 32
bits of PERIOD at once and restarts the interval count. A read of 0x04 to 0x07
returns the active value, never the shadow.

RX_ERR, TX_DROP and RELAY_DROP count totals and saturate at 0xFFFF.
HIT_WRITES counts modulo 2\ :sup:`16`, so 0xFFFF is followed by 0x0000. This holds
from release 1.1 on. In release 1.0 HIT_WRITES saturates at 0xFFFF like the
other counters, so a rate read there is 0 once 65,535 hits have been written
since reset or the last clear. A read of a counter's low byte (the even address)
returns the low byte and copies the high byte into a holding register in the
same cycle. A read of any counter's odd address returns that holding register,
which all counters share, so a counter is read low byte first. A write to the
low byte clears the counter, and a write to the high byte is ignored. RX_ERR
counts framing, parity, reserved-bit and queue-full drops. TX_DROP and
RELAY_DROP count the drops described under Forwarding rules. HIT_WRITES
counts the hit packets that the packet builder writes into the hit FIFO, so
the FIFO's write rate can be measured from outside the block. The
counter is read twice, each time low byte first, while hits wait in the groups
and the FIFO has room. The difference of the two values, taken modulo 2\ :sup:`16` and
divided by the cycles between the two low-byte reads, is the number of hits
written per cycle. It is correct while fewer than 65,536 hits are written
between the two reads.


Hit FIFO
========

The packet builder adds the chip ID, the block channel and the parity, and
writes one packet per cycle into the hit FIFO. The FIFO holds 1,024 packets
and gives them to the upstream merge oldest first, so hits of one channel
leave in the order in which they were taken. The order between channels is
set by the arbiters, round robin: a channel with a hit waiting waits for at
most one hit of each other channel of its group.

A FIFO slot is free from the cycle after its packet is read. The collector
takes a hit from a receive queue only when the free slots outnumber every hit
already taken but not yet written, those in the packet builder included, so a
write is never refused and no entry is overwritten. When the FIFO is full, hits
wait in the receive queues, the groups run out of credits, the hit buffers
fill, and further triggers are lost and flagged in their channels.

.. list-table:: Throughput
   :header-rows: 1
   :widths: 34 48 18

   * - Figure
     - Condition
     - Required
   * - ``fifo_hits_per_cycle``
     - First 1,000 writes into an empty FIFO, all groups loaded
     - 1.0
   * - ``group_hits_per_cycle``
     - One group loaded
     - 1.0
   * - ``port_tx_cycles_per_packet``
     - Worst port, back to back
     - at most 66
   * - ``port_rx_cycles_per_packet``
     - Worst port, back to back
     - at most 66


Time reference
==============

The reference model and the testbench count time the same way. The bench
raises ``rst_n`` 1 ns after a rising edge, and the following rising edges are
R1, R2 and so on. The top's reset synchronizer releases at R2. Cycle n (n at
least 0) is the cycle that follows edge R(2+n), and the timestamp counter
holds n in cycle n, modulo 2\ :sup:`32`. A stimulus at cycle n is applied 1 ns
after R(2+n) and is first sampled at R(3+n). An output value in cycle n is the
value after R(2+n).

Inputs in simulation change 1 ns after an edge, so there is no metastability.
A discriminator rising at cycle n gives timestamp n, and ``ext_trig`` rising at
cycle n gives timestamp n+2 in every enabled channel that takes it. Nothing is
sent to the block before cycle 4. In simulation the partitions' synchronizers
release at the same edge as the top's.


Conflicts and ordering
======================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - FIFO read and write in one cycle
     - The write is never delayed. The two banks alternate by address bit 0, so a read that meets a write to its bank waits one cycle
   * - Write to a full FIFO
     - Cannot happen. The collector stops first, and the slot of a packet being read is free only from the next cycle
   * - Replies, local hits and relayed packets for the upstream port
     - Round robin, one packet per frame. The order within each source is kept, and a source with a packet waiting waits for at most one packet of each other source
   * - A reply and a forwarded packet for one downstream frame register in one cycle
     - The reply goes first. The forwarded packet keeps waiting and its 4,096-cycle count runs on
   * - Broadcast write while a downstream port is held
     - Executed here without waiting and forwarded to the free targets. The held port takes it if its register frees within 4,096 cycles, otherwise the packet is dropped for that port and TX_DROP counts 1. The upstream receiver holds meanwhile
   * - Forwarded packet and a command for this chip behind it in the upstream queue
     - The command waits until the packet is delivered or dropped
   * - Several downstream receivers writing the relay buffer
     - Round robin, one write per cycle. The order within each port is kept
   * - Relay buffer read and write in one cycle
     - The write goes first and the read waits one cycle
   * - Trigger request during a conversion or with a full hit buffer
     - Not taken. The lost-hit flag is set if the type is enabled
   * - Trigger during reset or the first four cycles
     - Ignored, the flag is not set
   * - Two or three requests in one cycle at a channel
     - External before periodic before threshold. The others set the lost-hit flag
   * - Hit sent and credit returned in one cycle
     - Both count, and the credit total is unchanged
   * - Configuration write and read of one register in one cycle
     - Cannot happen, commands are executed one at a time
   * - Commands from two ports at once
     - Commands that compete in one cycle are taken round robin among their ports. An upstream command competes one cycle later than a downstream command whose stop bit is in the same cycle, so the downstream command is executed first. Commands from one port keep their order
   * - Counter increment and a write of its low byte in one cycle
     - The counter is cleared and the increment is lost
   * - Counter increment and a read of its low byte in one cycle
     - The low byte returned and the high byte captured come from the same value
   * - PERIOD loaded by a write executed in cycle e when the count expires in cycle e+1
     - The load wins, that pulse is not given, and the next comes in cycle e+1+N. A pulse due in cycle e is given
   * - TRIG_CMD executed in the cycle the generator's count expires (from release 2.1 on)
     - One pulse goes to the channels, and each channel sees one periodic request. The generator keeps its phase
   * - Command trigger at a channel that is converting or whose hit buffer is full (from release 2.1 on)
     - Not taken. The lost-hit flag is set if periodic requests are enabled there, as for a generator pulse
   * - UPSTREAM or PORT_EN written while packets wait
     - Packets routed after the write follow the new setting. Frame registers already filled are sent where they are
