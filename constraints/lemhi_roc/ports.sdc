set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# drive and load
# The hand-off timing views leave the driver out, because write_timing_model
# would count it into every arc.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
# Every pin of the clock tree, clock gates and the diodes on clock nets
# included, is held to 0.5 ns in every mode.
set_max_transition -clock_path 0.5 [get_clocks clk]
# The SRAM views allow 0.04 ns at their inputs, which no cell meets. Their
# pins are held to the kit's own 1.5 ns limit instead.
set_max_transition 1.5 [current_design]

# on-chip variation, doubled on the SRAMs because they have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# relay ports and the chip ID straps
set relay_inputs [get_ports {relay_rx[*] relay_tx_hold[*] chip_id[*]}]
set_input_delay {*}$outside -max 6.2 $relay_inputs
set_input_delay {*}$outside -min 0.0 $relay_inputs
set relay_outputs [get_ports {relay_tx[*] relay_rx_hold[*]}]
set_output_delay {*}$outside -max 6.2 $relay_outputs
# The neighbour chip's clock can arrive 1.3 ns before ours and the board adds
# 0.2 ns of skew, so an output must hold for 1.5 ns after the mean clock.
set_output_delay {*}$outside -min -1.5 $relay_outputs

# The comparator answers the DAC code that the channel registers launch, so
# its inputs count from the mean arrival, which follows those registers' clock
# at every corner. The DAC code is held against the clock pin in func. In shift
# the front-end paths carry no function, so the DAC outputs count from the mean.
set_input_delay {*}$outside -max 4.4 [get_ports {afe_comp[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {afe_comp[*]}]
if {$front_end_timing eq "pin"} {
  set front_end_clock {-clock clk}
} else {
  set front_end_clock $outside
}
set_output_delay {*}$front_end_clock -max 4.4 [get_ports {afe_dac[*]}]
set_output_delay {*}$front_end_clock -min 0.0 [get_ports {afe_dac[*]}]

# The specification's pin budgets name afe_comp and afe_dac only, so the
# sample, reset and trim outputs keep their 4.4 ns from the mean arrival.
set front_end_controls [get_ports {afe_sample[*] afe_reset[*] afe_trim[*]}]
set_output_delay {*}$outside -max 4.4 $front_end_controls
set_output_delay {*}$outside -min 0.0 $front_end_controls

# reset and test
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The discriminators and the external trigger have no clock. Only their wire
# to the first synchronizer stage is bounded (1.0 ns here to the partition
# pin, which keeps 3.0 ns beyond it), and hold is not checked there.
set_max_delay 1.0 -ignore_clock_latency -from [get_ports {afe_disc[*]}] -to [get_pins {u_group*/afe_disc[*]}]
set_false_path -hold -from [get_ports {afe_disc[*]}]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports ext_trig] -to [get_pins {u_timestamp_gen.u_ext_sync.meta*/D}]
set_false_path -hold -from [get_ports ext_trig]
