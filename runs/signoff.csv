name,figure,value
channel_group,bench_fifo_hits_per_cycle,1
channel_group,bench_group_hits_per_cycle,1
channel_group,bench_port_rx_cycles_per_packet,66
channel_group,bench_port_tx_cycles_per_packet,66
channel_group,cell_area_um2,251300
channel_group,core_area_um2,429090
channel_group,die_area_um2,443569
channel_group,excepted_endpoints,64
channel_group,exceptions,6
channel_group,hold_slack_ns,0.058015
channel_group,max_delays_ns,3
channel_group,period_ns,12.5
channel_group,power_mw,14.5082
channel_group,setup_slack_ns,0.139175
channel_group,synth_cells,16989
channel_group,timed_endpoints,26396
channel_group,wire_length_um,839575
lemhi_roc,bench_fifo_hits_per_cycle,1
lemhi_roc,bench_group_hits_per_cycle,1
lemhi_roc,bench_port_rx_cycles_per_packet,66
lemhi_roc,bench_port_tx_cycles_per_packet,66
lemhi_roc,cell_area_um2,220436
lemhi_roc,core_area_um2,4.97347e+06
lemhi_roc,die_area_um2,5.13785e+06
lemhi_roc,excepted_endpoints,260
lemhi_roc,exceptions,8
lemhi_roc,hold_slack_ns,0.053766
lemhi_roc,max_delays_ns,5
lemhi_roc,period_ns,12.5
lemhi_roc,power_mw,112.741
lemhi_roc,setup_slack_ns,0.422171
lemhi_roc,synth_cells,12367
lemhi_roc,timed_endpoints,22680
lemhi_roc,wire_length_um,1.46668e+06
