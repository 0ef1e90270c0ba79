Closure of the top by class of miss
===================================

Run 15 (commit e47bb54) left the top at SIGNOFF FAIL with eight rows in signoff/pending. Each class below was mended
where it arose, and run 16 rebuilt the top from synthesis on the flow of commit 8fa82eb (the ECO stage with the
stamps of commit badc18f), NUM_CORES=6, on the partition of run 13. The whole sign-off of run 16
(build/lemhi_roc/signoff_run16.log) passed every class below except the clock-pin slew, which runs 17 and 18 took
up. Release 1.0 (runs/release.rst) passes every class at both levels.
Figures are from `signoff run` unless a line names flat timing (`make flat-timing clock-report`, both netlists with
the kit's calibre extraction).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 15
     - Run 16
   * - setup, ss
     - +0.158 ns
     - +0.125 ns
   * - hold, worst corner
     - -0.021 ns (tt, afe_comp)
     - +0.023 ns (ff)
   * - electrical
     - FAIL, 67 SRAM pins over 1.5 ns, 3 loads
     - PASS
   * - clocks
     - FAIL, 12 pins at 563 ps (tt)
     - FAIL, 5 pins up to 179 ps (tt)
   * - equiv, rtl
     - FAIL on 8 partition scan_in pins, rtl on 8 frame bits
     - PASS, PASS
   * - antenna
     - PASS
     - FAIL, one SRAM address net 1% over
   * - IR drop, top
     - not run (stale feed points)
     - 0.514%
   * - design
     - OPEN (bench bind)
     - PASS

Front-end hold
--------------

The limits now time ``afe_comp`` from the mean clock arrival (0.0 to 4.4 ns). The top's SDC times it so, and the
8.4 ns restated against the clock pin is gone. The pin minimum of 0 ns had made the flow's hold repair put four
delay cells on every comparator input of run 15. Run 16 has none:

::

    run 15: afe_comp ports 64, cells between port and partition pin 320
      sky130_fd_sc_hd__buf_4 64
      sky130_fd_sc_hd__dlygate4sd3_1 256
    run 16: afe_comp ports 64, cells between port and partition pin 64
      sky130_fd_sc_hd__buf_4 64

Flat timing on run 15 with the old constraint gave ``afe_comp_in`` 0.654 ns of setup at ss and -0.079 ns of hold at
ff. With the new constraint on the same layout the SAR loop keeps 0.434 ns at ss and every ``afe_comp`` path holds
by at least 1.498 ns at ff. The loop is 0.22 ns tighter because the mean arrival at ss lies 0.47 ns after the pin
figure that the old constraint assumed. Run 16's own flat figures are in build/flat_run16 and in the table of the
release run below.

SRAM pin slew and load
----------------------

Run 15's misses sat on nets that one driver carries to two macros. A bank's address drives both of its macros,
and a word of the hit packet drives the same column of both banks, up to 750 um of wire. The repair at placement
sized the drivers against the placement estimate, while routing added up to 0.3 pF and the antenna repair up to 37
diodes on one net:

::

    Net net5282  (u_hit_fifo.g_bank[1] addr0[8])
     Wire capacitance: 0.227-0.227
     Number of loads: 39
     place5283/X output (sky130_fd_sc_hd__buf_4) (1593, 276)
     u_hit_fifo.g_bank[1].u_sram_high.u_macro/addr0[8] input 0.007 (1647, 258)
     u_hit_fifo.g_bank[1].u_sram_low.u_macro/addr0[8]  input 0.007 (2390, 258)
    39    0.278    1.201    0.952    8.099 ^ place5283/X (sky130_fd_sc_hd__buf_4)
                   1.761    0.306    8.405 ^ u_hit_fifo.g_bank[1].u_sram_low.u_macro/addr0[8]

The read-data capture registers already stand in the row beside each macro's ``dout0`` pins. The top's repair now
works with a 40% slew and 20% load margin at every stage (SLEW_MARGIN, CAP_MARGIN), so global route repaired 319
slew violations where run 15 had 41. A scripted ECO on the routed database (flow/scripts/eco.tcl, ``make
eco-lemhi_roc``) then reads the extracted parasitics at ss and ff and repairs slew, load and timing against the
SDC's limits. On run 16 it found 5 slew violations, resized one cell, added one buffer and four hold buffers, and
routed 12 nets again. The relay buffer's write register was not moved into a region, because the placer keeps the
long wire on one side of it or the other. Worst input slew of each SRAM at ss:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Run 15 (ns, pin)
     - Run 16 (ns, pin)
   * - u_hit_fifo.g_bank[0].u_sram_high
     - 1.742, addr0[6]
     - 1.123, addr0[1]
   * - u_hit_fifo.g_bank[0].u_sram_low
     - 1.612, din0[29]
     - 0.324, addr0[0]
   * - u_hit_fifo.g_bank[1].u_sram_high
     - 1.601, addr0[8]
     - 0.340, addr0[0]
   * - u_hit_fifo.g_bank[1].u_sram_low
     - 1.761, addr0[8]
     - 0.848, addr0[1]
   * - u_router.u_buffer.u_sram_high
     - 2.047, din0[19]
     - 0.823, addr0[0]
   * - u_router.u_buffer.u_sram_low
     - 1.161, addr0[0]
     - 0.725, addr0[0]

The ECO's antenna repair then left one of these nets 1% over the sign-off rule (net6171 on met3 at
``u_router.u_buffer.u_sram_high`` ``addr0[7]``, ratio 17594.80 against 17405.72), which OpenROAD's own check
passed. Run 17 tried a repair with a 30% ratio margin after the ECO's detailed route. It found 76 nets within the
margin, added 616 diodes in three rounds and left four nets over the rule (for example ``u_group1/ts[8]`` on met3,
11163.47 against 8172.80), because each round's reroute made new long wires. The ECO went back to repairing what the
flow's own check finds, which is what run 16 did.

Relay capture clock
-------------------

The relay buffer's two macros stand at opposite ends of the die, and one clock gate clocked the capture registers
of both, so a leaf of its tree ran round the west die edge to 12 registers (563 ps at tt). Each macro now has a gate
of its own in relay_buffer.sv, placed beside it, and the tree builder also buffers the chain that feeds the two
gates. The capture registers' clock-pin slew in run 16:

::

    ss_100C_1v60 relay capture max 0.087
    tt_025C_1v80 relay capture max 0.055
    ff_n40C_1v95 relay capture max 0.041

Five other pins then stood over the 150 ps limit at tt. ``u_group2/clk`` and ``u_group3/clk`` (156 and 159 ps) sat on
a 700 um branch net that the antenna repair had given 33 diodes, and ``scan_lockup_0`` (179 ps) hung on a leaf
500 um away, beside two timestamp registers at 163 ps. Commit 90e5d39 puts a clkbuf_16 beside each partition clock
pin and moves every sink more than 150 um from its leaf buffer to the nearest leaf of the same tree. Run 17, the top
again from the clock tree on that commit, brought the partition pins and the timestamp registers under the limit:

::

    fail slew/func/tt_025C_1v80: 158.37 ps (at most 150), scan_lockup_0/GATE_N; 1 of 3569 pins over

The latch had been placed beside the first flop of chain 0, a relay capture register on the gated tree at the west
end, and no leaf of the core tree stood within 500 um of it, so moving it to the nearest leaf did nothing. From
commit 42dcca0 each lockup latch stands below the partition pin that feeds it, among the top's registers.

Run 18, the top from placement on commit 42dcca0, passed ``antenna``, ``electrical`` and ``slack`` and brought every
lockup latch under 120 ps on the estimate, but the tree had hung one register straight on a net of 15 leaf buffers:

::

    fail slew/func/tt_025C_1v80: 232.53 ps (at most 150), u_config_unit.reply_held[40]$_DFFE_PP_/CLK; 1 of 3569 pins over

Commit c97a221 moves any register on an inner net of the core tree to its nearest leaf as well. In release 1.0 the
worst clock pin is ``scan_lockup_0`` at 126 ps at tt and ``clocks`` passes (runs/release.rst).

Partition scan inputs
---------------------

Each top chain now starts at its ``scan_in`` port in the partition chain, as the RTL connects it, and passes through
the lockup latch into the top segment and on to ``scan_out``. ``equiv`` and ``rtl`` pass on run 16, so both
``tool:`` rows are withdrawn. The scan-shift simulation reads the chain lengths from the build's chain files:

::

    scan_sim: lemhi_roc, 26073 scan flops, 26073 in chains

Constant reply type bits
------------------------

The reply register of the configuration unit and the four reply registers of the router no longer store the type
field, which is always 3, and add it when the packet is sent. ``rtl`` passes without the ``[[retimed]]`` entry.

Bench and mutants
-----------------

The bench keeps its checkers on the ports and measures the hit rates from HIT_WRITES and from a partition's own
ports (runs/bench.rst). ``design`` passes at both levels and no mutant survives.

What was not checked here
-------------------------

Run 16's flat timing and clock report were run on its sign-off views after the fact. They passed everything but
the relay outputs' setup at ss (-0.057 ns on ``relay_tx[2]``) and the lockup latch's clock slew. Flat timing takes the
mean arrival from a partition register, without the common-path credit that sign-off's reference register on the
top's own tree receives, so it judges the relay outputs about 0.18 ns more strictly. Release 1.0 passes both. The
partition was not rebuilt for run 16, so its ``levels`` check failed on a stale partition report, which the release
run rebuilt. Runs 17 and 18 were judged only on the checks named in the table.
