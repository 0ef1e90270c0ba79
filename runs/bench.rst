Bench on the ports
==================

The ``design`` check failed at both levels on ``bench/inside``, because tb/lemhi_roc_bind.sv bound the checkers
into ``hit_fifo``, ``config_unit``, ``channel_group`` and ``lemhi_roc``. The two hit-rate figures came from those
bound monitors, and three partition mutants survived:

::

    bench/inside fail 4 places where the bench reaches inside the design: tb/lemhi_roc_bind.sv:3 bind channel_group, ...
    survivor 16 (all): rtl/hit_buffer.sv:62: g_channel[14].u_channel.u_hit_buffer.g_entry[5].entry[29] stuck at 0
    survivor 21 (all): rtl/sar_control.sv:44: g_channel[11].u_channel.u_sar_control.code_done is never reset
    survivor 109 (control): rtl/sar_control.sv:44: g_channel[15].u_channel.u_sar_control.code_done is never reset

The bind file is removed. The block port checkers are instantiated in the bench on the port signals of ``dut``. The
bench also holds a fifth copy of ``channel_group`` (tb/partition_bench.sv), driven only on its own ports. Its
timestamp, configuration port, front end and credit return come from the bench, and a scoreboard checks every hit
on ``hit_data``. The hit link and configuration port checkers sit on that copy.

``fifo_hits_per_cycle`` is now measured from HIT_WRITES. All 64 channels fire with the upstream port held, and
HIT_WRITES is read twice on port 1 (low byte, then high byte), 858 cycles apart, within the first 1,024 writes. The
run fails below 1.0, and above 1.0, which would mean a wrong count. ``group_hits_per_cycle`` is the spacing of 500
hits on ``hit_valid`` of the partition copy, with its credits returned two cycles after each hit as the top returns
them. ``make bench-selftest`` copies rtl/, lets the collector take a hit only every other cycle, and requires the
workload run to fail on the figure:

::

    FIGURE fifo_hits_per_cycle 0.500
    BENCH ERROR [FIGURE] cycle 1344: fifo_hits_per_cycle 0.500, the FIFO must take one hit a cycle
    BENCH FAIL: 1 errors
    bench-selftest: the workload run fails on the FIFO rate of the slowed collector

It takes 84 s, so ``make ci`` runs it.

The timestamp of the block counts from 0 after reset and never sets bit 29 in a short run, so survivor 16 could not
be reached through the block. The partition copy drives a hashed timestamp in every cycle, and fills every hit
buffer with all ones, all zeros and a mixed pattern with its credits held, then drains them and reads CHAN_STATUS.
A ``code_done`` without reset differs only when a reset spans no clock edge, which the reset synchronizer prevents
in function mode. With ``scan_mode`` at 1 the pin drives the reset directly, so the partition copy pulses
``rst_n`` between two edges in the cycle after E9 of every channel and requires that no hit leaves and that
CHAN_STATUS reads 0. The interface specification now states this case under Clock and reset.

The FIFO and group bus invariants were tried as assertions in hit_fifo.sv and config_unit.sv under
```ifndef SYNTHESIS``. Synthesis of both levels gave identical netlists (channel_group 16,989 cells, 178,895.3 um2;
lemhi_roc 12,407 cells, 2,644,959.9 um2, same file checksums). They were left out of the RTL, because Icarus in
scripts/reset_sim cannot parse concurrent assertions, and from a random start they fire at the first edge, before
the reset synchronizer has acted. The port scoreboards cover both invariants.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (function sign-off, ``-j 6``)
     - Before
     - After
   * - design, both levels
     - FAIL (bench/inside, 4 places)
     - PASS, 14 of 14
   * - bench, both levels
     - PASS, figures from bound monitors
     - PASS, figures from ports and HIT_WRITES
   * - mutants, channel_group
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - mutants, lemhi_roc
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, channel_group (lines, branches)
     - 100%, 99.0%
     - 100%, 100%
   * - coverage, lemhi_roc (lines, branches)
     - 99.7%, 98.9%
     - 99.7%, 99.2%
   * - RTL simulation time of the 12 runs, lemhi_roc
     - 19.6 s
     - 26.0 s

The model counts HIT_WRITES, and the basic case reads and clears it, so the model_cases run compares the count of
the RTL with the model's. The model's hit-buffer depth was 4 and is now 6, with the four link credits kept apart.
Gate-level simulation and the whole sign-off of either level were not rerun.
