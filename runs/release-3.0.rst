Release 3.0
===========

Release 3.0 is a new base with release 2.1's function: TRIG_CMD is in the RTL, the model, the bench and the
interface specification, and both levels are built again from RTL to GDS. The outline, die area, ports, pins, pin
order, macro places and power grid are release 2.1's. The partition's free and gated clock trees are balanced
again, and the specification states the order in which the command unit takes commands from several ports.

The run
-------

@RUN@

Verdicts
--------

@VERDICTS@

Command order
-------------

The two-port case that release 2.1's bench first had was put back with its original stimulus and traced in
simulation before the bench or the specification was changed (`command-order-trace.txt
<command-order-trace.txt>`_, part 1). Both stop bits fall in cycle t = 134, on the upstream port 0 and the
downstream port 2.

.. list-table::
   :header-rows: 1

   * - assignment
     - command
     - competes from
     - executed
     - channels that take the trigger
   * - enable upstream, TRIG_CMD downstream
     - TRIG_CMD
     - 136 (t+2)
     - 138 (t+4)
     - none: GROUP_TRIG_EN is still 0 when the request reaches the channels in 140
   * -
     - GROUP_TRIG_EN write
     - 137 (t+3), waits
     - 140 (t+6)
     - in effect from 143
   * - enable downstream, TRIG_CMD upstream
     - GROUP_TRIG_EN write
     - 136 (t+2)
     - 138 (t+4)
     - in effect from 141
   * -
     - TRIG_CMD
     - 137 (t+3), waits
     - 140 (t+6)
     - all 64 in 142, timestamp 140

The trace agrees with the hand trace of the first assignment. The bench as first written failed both (194 errors):
it expected 64 hits at t+4 in the first assignment, because its mirror took the write when its frame was queued,
and 64 hits at t+5 in the second. The RTL follows the command order that the specification now states, so no RTL
change was made. The bench's mirror now takes each write in its execution cycle from a model of that order, and
both assignments pass with their outcomes from the specification: no periodic hit in the first (a read of
GROUP_TRIG_EN then shows that the write landed) and 64 hits at t+6 in the second.

A GROUP_TRIG_EN write and a CHAN_CTRL write each followed by a TRIG_CMD executed 2, 3 and 4 cycles later were added
to the triggers run, on ports 0 and 2, with only channel 48 taking periodic triggers before them. Each checks the
exact set of channels and the timestamp (parts 3 of the trace file). In every case the write is in effect when the
request reaches the channels, as DR-28 expects.

.. list-table::
   :header-rows: 1

   * - write
     - executed before the TRIG_CMD
     - channels taking it
     - timestamp
   * - group 0 GROUP_TRIG_EN = 7
     - 2 cycles
     - 0, 48
     - 17784
   * - group 3 GROUP_TRIG_EN = 5
     - 3 cycles
     - 0
     - 17862
   * - group 1 GROUP_TRIG_EN = 3
     - 4 cycles
     - 0, 16
     - 17940
   * - channel 17 CHAN_CTRL = 0x0f
     - 2 cycles
     - 0, 16, 17
     - 18211
   * - channel 0 CHAN_CTRL = 0x0e
     - 3 cycles
     - 16, 17
     - 18289
   * - channel 1 CHAN_CTRL = 0x0f
     - 4 cycles
     - 1, 16, 17
     - 18367

In scratch copies of the RTL, not in the repository, these tests and the two-port case failed on both planted
TRIG_CMD faults and on a group enable delayed by two cycles. The sign-off's faults check plants the two TRIG_CMD
faults and HIT_WRITES saturating.

Partition clock tree
--------------------

Release 2.0's slew repair split the 16 nets of the free register tree's last buffer level, which adds a stage to
the free registers alone. The repair now widens that level instead (plan, section Clock distribution). Trials ran
the partition's clock tree stage from release 2.1's placement, which has the same partition RTL, and routed the
last two. Figures are from the partition's own report at ss: the placement estimate after the tree, and the
extraction after routing.

.. list-table::
   :header-rows: 1

   * - trial
     - level repair, delay buffer
     - parasitics
     - free registers, mean (min to max)
     - gated registers, mean (min to max)
     - skew
     - hold buffers
   * - release 2.1
     - split, ``clkbuf_4``
     - extracted
     - 2.580 (2.489 to 2.690)
     - 2.329 (2.250 to 2.492)
     - 0.440
     - 1.73% (2.00% after the ECO)
   * - 0
     - split, ``clkbuf_4``
     - placement
     - 2.526 (2.438 to 2.650)
     - 2.347 (2.267 to 2.458)
     - 0.384
     - 1.70%
   * - 1
     - widen, ``clkbuf_4``
     - placement
     - 2.430 (2.327 to 2.549)
     - 2.347 (2.267 to 2.458)
     - 0.282
     - 0.82%
   * - 1
     - widen, ``clkbuf_4``
     - extracted
     - 2.400 (2.291 to 2.514)
     - 2.320 (2.235 to 2.480)
     - 0.279
     - 0.81%
   * - 2
     - widen, ``clkbuf_2``
     - placement
     - 2.395 (2.292 to 2.514)
     - 2.347 (2.267 to 2.458)
     - 0.248
     - 0.71%
   * - 2
     - widen, ``clkbuf_2``
     - extracted
     - 2.371 (2.264 to 2.481)
     - 2.347 (2.266 to 2.516)
     - 0.253
     - 0.71%

Trial 0 repeats release 2.0's repair and reproduces its imbalance on the estimate. Widening kept the depth, so the
free registers came within 0.08 ns of the gated ones with the old ``clkbuf_4`` ahead of their root. On trial 1's
tree, the arrival at the free root's input on the placement estimate was 0.285 ns through a ``clkbuf_4``, 0.246
through a ``clkbuf_2`` and 0.243 through a ``clkbuf_1``, and the extracted skew of trial 1 was least for a shift of
0.03 to 0.06 ns, so trial 2 took the ``clkbuf_2``. Its extracted means differ by 0.024 ns. The widened level's
inputs extracted at 0.369 ns at ss in trial 1, under the 0.4 ns build aim, and setup slack at ss was +0.142 ns and
hold at ff +0.039 ns on the flow's own report before the partition's ECO. The release runs reproduced trial 2's
partition report exactly.

Release 2.1 against release 3.0
-------------------------------

@COMPARE@

Worst paths
-----------

@PATHS@

What failed or went unchecked
-----------------------------

@MISSES@
