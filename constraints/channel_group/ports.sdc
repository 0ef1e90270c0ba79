set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# drive and load
# The block's timing views leave the driver out, because write_timing_model
# would count it into every arc.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
# Every pin of the clock tree, clock gates and the diodes on clock nets
# included, is held to 0.5 ns in every mode.
set_max_transition -clock_path 0.5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered ports keep half the period plus the 0.4 ns allowed between the
# top's register mean and this block's. Hold takes the whole allowance here.
set registered_inputs [get_ports {ts[*] trig_periodic trig_external cfg_sel cfg_write cfg_read cfg_addr[*] cfg_wdata[*] hit_credit}]
set registered_outputs [get_ports {cfg_rdata[*] cfg_rvalid hit_valid hit_data[*]}]
set_input_delay {*}$outside -max 6.65 $registered_inputs
set_input_delay {*}$outside -min -0.4 $registered_inputs
set_output_delay {*}$outside -max 6.65 $registered_outputs
set_output_delay {*}$outside -min -0.4 $registered_outputs

# The front end's 4.4 ns grows by the top's 0.3 ns route to this pin and the
# 0.4 ns allowed between the top's register mean and this block's.
set_input_delay {*}$outside -max 5.1 [get_ports {afe_comp[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {afe_comp[*]}]
set front_end_outputs [get_ports {afe_sample[*] afe_reset[*] afe_trim[*]}]
set_output_delay {*}$outside -max 5.1 $front_end_outputs
set_output_delay {*}$outside -min 0.0 $front_end_outputs

# The front end's share of the SAR loop is its 4.4 ns less the time from the
# DAC register's clock to afe_dac, so afe_dac is held to the 1.5 ns target for
# that time (12.5 - 0.4 - 1.5 = 10.6 ns). This is stricter than the 5.1 ns
# port budget, which stays the budget of record.
set_output_delay {*}$outside -max 10.6 [get_ports {afe_dac[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {afe_dac[*]}]

# reset and test, which pass the top unregistered
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The discriminators have no clock. Only their wire to the first synchronizer
# stage is bounded, and hold is not checked there.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {afe_disc[*]}] -to [get_pins {*u_disc_sync.meta*/D}]
set_false_path -hold -from [get_ports {afe_disc[*]}]
