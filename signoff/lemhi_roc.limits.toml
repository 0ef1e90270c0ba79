kind = "block"
kit = "sky130hd"
cells = 18000

# 3% per rail, shared with channel_group at 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# The comparator answers the DAC code that the channel registers launch, so its
# input delay counts from their clock, which the mean arrival follows at every corner.
[[timing.port]]
name = "afe_comp*"
modes = ["func"]
input_ns = [0.0, 4.4]
against = "mean"

# DAC code held at the clock pin, stricter than the mean by the insertion delay
[[timing.port]]
name = "afe_dac*"
modes = ["func"]
output_ns = [0.0, 4.4]
against = "pin"

[[timing.port]]
name = "relay_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# assumed sram power
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[goal]]
figure = "bench_fifo_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_port_tx_cycles_per_packet"
max = 66

[[goal]]
figure = "bench_port_rx_cycles_per_packet"
max = 66

# RTL-freeze outline, 3,093.04 x 1,661.10 um
[[goal]]
figure = "die_area_um2"
max = 5137850
