# the partition's routed ECO database and the views that make views writes from it
[vars]
views = "build/lemhi_roc/macros"
partition = "build/channel_group/results/sky130hd/channel_group/eco"

[[macro]]
name = "channel_group"
lef = "$views/channel_group.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/channel_group_slow.lib", typical = "$views/channel_group_typical.lib", fast = "$views/channel_group_fast.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the other front-end outputs, timed from the mean
[[timing.port]]
name = "afe_sample*"
output_ns = [0.0, 4.4]

[[timing.port]]
name = "afe_reset*"
output_ns = [0.0, 4.4]

[[timing.port]]
name = "afe_trim*"
output_ns = [0.0, 4.4]

[[timing.port]]
name = "chip_id*"
input_ns = [0.0, 6.2]

# the locked relay budgets bind the functional mode; shift keeps them
[[timing.port]]
name = "relay_*"
modes = ["shift"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# shift times the front-end ports from the mean, with the functional budgets
[[timing.port]]
name = "afe_comp*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "afe_dac*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.offset]]
name = ["u_group0", "u_group1", "u_group2", "u_group3"]
reason = "the front-end registers sit inside the partitions behind their own clock trees, about 1.75 ns of insertion earlier than the top's registers"

[[timing.macro_pin]]
name = ["u_hit_fifo.g_bank*.u_sram_*.u_macro/*0*", "u_router.u_buffer.u_sram_*.u_macro/*0*"]
reason = "the SRAM Liberty limits input slew to 0.04 ns, which no kit cell meets; the SDC's limit holds instead"

[[timing.macro_pin]]
name = ["u_hit_fifo.g_bank*.u_sram_*.u_macro/addr1*", "u_router.u_buffer.u_sram_*.u_macro/addr1*"]
reason = "port 1 is tied off, and its address pins carry the same 0.04 ns limit that no kit cell meets; the SDC's limit holds instead"

[[crossing]]
scheme = "synchroniser"
from = ["ext_trig"]
reason = "the external trigger comes from the detector's sync line and has no clock"

[[crossing]]
scheme = "other"
from = ["afe_disc"]
to = ["u_group*.afe_disc"]
reason = "each discriminator output is asynchronous and meets two synchroniser flops inside its partition, which the top sees as a macro pin; the partition's own sign-off checks the synchroniser"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes from its partition chain to the top segment through a lockup latch, because the two hang on different subtrees of the clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow, each from its port through the partition chain, a lockup latch and the top segment to its scan_out port"

# feed points at the strap ends on the west, east and south edges
[power]
sources.VDD = [
  ["met5", 21.00, 44.43], ["met5", 21.00, 316.43], ["met5", 21.00, 588.43], ["met5", 21.00, 860.43], ["met5", 21.00, 1132.43], ["met5", 21.00, 1404.43], ["met5", 21.00, 1649.23],
  ["met5", 3072.00, 44.43], ["met5", 3072.00, 316.43], ["met5", 3072.00, 588.43], ["met5", 3072.00, 860.43], ["met5", 3072.00, 1132.43], ["met5", 3072.00, 1404.43], ["met5", 3072.00, 1649.23],
  ["met4", 1458.66, 28.46], ["met4", 1512.94, 28.46], ["met4", 1567.22, 28.46], ["met4", 1621.50, 28.46],
]
sources.VSS = [
  ["met5", 21.00, 30.83], ["met5", 21.00, 302.83], ["met5", 21.00, 574.83], ["met5", 21.00, 846.83], ["met5", 21.00, 1118.83], ["met5", 21.00, 1390.83], ["met5", 21.00, 1635.63],
  ["met5", 3072.00, 30.83], ["met5", 3072.00, 302.83], ["met5", 3072.00, 574.83], ["met5", 3072.00, 846.83], ["met5", 3072.00, 1118.83], ["met5", 3072.00, 1390.83], ["met5", 3072.00, 1635.63],
  ["met4", 1472.23, 25.74], ["met4", 1526.51, 25.74], ["met4", 1580.79, 25.74], ["met4", 1635.07, 25.74],
]
