module lemhi_roc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  afe_disc,
  input  logic [63:0]  afe_comp,
  output logic [511:0] afe_dac,
  output logic [63:0]  afe_sample,
  output logic [63:0]  afe_reset,
  output logic [383:0] afe_trim,
  input  logic [3:0]   relay_rx,
  input  logic [3:0]   relay_tx_hold,
  output logic [3:0]   relay_tx,
  output logic [3:0]   relay_rx_hold,
  input  logic         ext_trig,
  input  logic [7:0]   chip_id,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_sync_n;

  logic [31:0]  ts;
  logic         trig_periodic;
  logic         trig_external;

  logic [7:0]   chip_id_latched;
  logic [1:0]   upstream_port;
  logic         upstream_written;
  logic [3:0]   port_enable;
  logic         periodic_run;
  logic         ext_enable;
  logic [31:0]  period;
  logic         period_load;
  logic         trig_command;

  logic [3:0]   grp_sel;
  logic         grp_write;
  logic         grp_read;
  logic [6:0]   grp_addr;
  logic [7:0]   grp_wdata;
  logic [31:0]  grp_rdata;
  logic [3:0]   grp_rvalid;

  logic [3:0]   group_hit_valid;
  logic [187:0] group_hit_data;
  logic [3:0]   group_hit_credit;

  logic         hit_valid;
  logic         hit_lost;
  logic [1:0]   hit_trigger;
  logic [7:0]   hit_adc;
  logic [31:0]  hit_timestamp;
  logic [5:0]   hit_channel;

  logic         packet_valid;
  logic [63:0]  packet;

  logic [10:0]  fifo_free;
  logic         fifo_valid;
  logic [63:0]  fifo_data;
  logic         fifo_take;

  logic         cmd_valid;
  logic [63:0]  cmd_packet;
  logic [1:0]   cmd_port;
  logic         cmd_take;
  logic         reply_valid;
  logic [63:0]  reply_packet;
  logic [1:0]   reply_port;
  logic         reply_take;
  logic [3:0]   rx_error_inc;
  logic [3:0]   tx_drop_inc;
  logic         relay_drop_inc;

  // reset for the top's own logic
  // The partitions take the raw pin and have their own synchronizers.
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  // timestamp and triggers
  timestamp_gen u_timestamp_gen (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ext_trig(ext_trig),
    .period(period),
    .period_load(period_load),
    .periodic_run(periodic_run),
    .ext_enable(ext_enable),
    .trig_command(trig_command),
    .ts_out(ts),
    .trig_periodic_out(trig_periodic),
    .trig_external_out(trig_external)
  );

  // channels 0 to 15
  channel_group u_group0 (
    .clk(clk),
    .rst_n(rst_n),
    .afe_disc(afe_disc[15:0]),
    .afe_comp(afe_comp[15:0]),
    .afe_dac(afe_dac[127:0]),
    .afe_sample(afe_sample[15:0]),
    .afe_reset(afe_reset[15:0]),
    .afe_trim(afe_trim[95:0]),
    .ts(ts),
    .trig_periodic(trig_periodic),
    .trig_external(trig_external),
    .cfg_sel(grp_sel[0]),
    .cfg_write(grp_write),
    .cfg_read(grp_read),
    .cfg_addr(grp_addr),
    .cfg_wdata(grp_wdata),
    .cfg_rdata(grp_rdata[7:0]),
    .cfg_rvalid(grp_rvalid[0]),
    .hit_valid(group_hit_valid[0]),
    .hit_data(group_hit_data[46:0]),
    .hit_credit(group_hit_credit[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out()
  );

  // channels 16 to 31
  channel_group u_group1 (
    .clk(clk),
    .rst_n(rst_n),
    .afe_disc(afe_disc[31:16]),
    .afe_comp(afe_comp[31:16]),
    .afe_dac(afe_dac[255:128]),
    .afe_sample(afe_sample[31:16]),
    .afe_reset(afe_reset[31:16]),
    .afe_trim(afe_trim[191:96]),
    .ts(ts),
    .trig_periodic(trig_periodic),
    .trig_external(trig_external),
    .cfg_sel(grp_sel[1]),
    .cfg_write(grp_write),
    .cfg_read(grp_read),
    .cfg_addr(grp_addr),
    .cfg_wdata(grp_wdata),
    .cfg_rdata(grp_rdata[15:8]),
    .cfg_rvalid(grp_rvalid[1]),
    .hit_valid(group_hit_valid[1]),
    .hit_data(group_hit_data[93:47]),
    .hit_credit(group_hit_credit[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out()
  );

  // channels 32 to 47
  channel_group u_group2 (
    .clk(clk),
    .rst_n(rst_n),
    .afe_disc(afe_disc[47:32]),
    .afe_comp(afe_comp[47:32]),
    .afe_dac(afe_dac[383:256]),
    .afe_sample(afe_sample[47:32]),
    .afe_reset(afe_reset[47:32]),
    .afe_trim(afe_trim[287:192]),
    .ts(ts),
    .trig_periodic(trig_periodic),
    .trig_external(trig_external),
    .cfg_sel(grp_sel[2]),
    .cfg_write(grp_write),
    .cfg_read(grp_read),
    .cfg_addr(grp_addr),
    .cfg_wdata(grp_wdata),
    .cfg_rdata(grp_rdata[23:16]),
    .cfg_rvalid(grp_rvalid[2]),
    .hit_valid(group_hit_valid[2]),
    .hit_data(group_hit_data[140:94]),
    .hit_credit(group_hit_credit[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out()
  );

  // channels 48 to 63
  channel_group u_group3 (
    .clk(clk),
    .rst_n(rst_n),
    .afe_disc(afe_disc[63:48]),
    .afe_comp(afe_comp[63:48]),
    .afe_dac(afe_dac[511:384]),
    .afe_sample(afe_sample[63:48]),
    .afe_reset(afe_reset[63:48]),
    .afe_trim(afe_trim[383:288]),
    .ts(ts),
    .trig_periodic(trig_periodic),
    .trig_external(trig_external),
    .cfg_sel(grp_sel[3]),
    .cfg_write(grp_write),
    .cfg_read(grp_read),
    .cfg_addr(grp_addr),
    .cfg_wdata(grp_wdata),
    .cfg_rdata(grp_rdata[31:24]),
    .cfg_rvalid(grp_rvalid[3]),
    .hit_valid(group_hit_valid[3]),
    .hit_data(group_hit_data[187:141]),
    .hit_credit(group_hit_credit[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out()
  );

  // hit path
  hit_collector u_hit_collector (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .group_hit_valid(group_hit_valid),
    .group_hit_data(group_hit_data),
    .group_hit_credit(group_hit_credit),
    .free_count(fifo_free),
    .builder_valid(packet_valid),
    .hit_valid(hit_valid),
    .hit_lost(hit_lost),
    .hit_trigger(hit_trigger),
    .hit_adc(hit_adc),
    .hit_timestamp(hit_timestamp),
    .hit_channel(hit_channel)
  );

  packet_builder u_packet_builder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .chip_id(chip_id_latched),
    .hit_valid(hit_valid),
    .hit_lost(hit_lost),
    .hit_trigger(hit_trigger),
    .hit_adc(hit_adc),
    .hit_timestamp(hit_timestamp),
    .hit_channel(hit_channel),
    .packet_valid(packet_valid),
    .packet(packet)
  );

  hit_fifo u_hit_fifo (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(packet_valid),
    .wr_data(packet),
    .free_count(fifo_free),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_take(fifo_take)
  );

  // relay ports and configuration
  router u_router (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .relay_rx(relay_rx),
    .relay_rx_hold(relay_rx_hold),
    .relay_tx(relay_tx),
    .relay_tx_hold(relay_tx_hold),
    .chip_id(chip_id_latched),
    .upstream_port(upstream_port),
    .upstream_written(upstream_written),
    .port_enable(port_enable),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_take(fifo_take),
    .cmd_valid(cmd_valid),
    .cmd_packet(cmd_packet),
    .cmd_port(cmd_port),
    .cmd_take(cmd_take),
    .reply_valid(reply_valid),
    .reply_packet(reply_packet),
    .reply_port(reply_port),
    .reply_take(reply_take),
    .rx_error_inc(rx_error_inc),
    .tx_drop_inc(tx_drop_inc),
    .relay_drop_inc(relay_drop_inc)
  );

  config_unit u_config_unit (
    .clk(clk),
    .rst_n(rst_sync_n),
    .chip_id_pins(chip_id),
    .chip_id(chip_id_latched),
    .cmd_valid(cmd_valid),
    .cmd_packet(cmd_packet),
    .cmd_port(cmd_port),
    .cmd_take(cmd_take),
    .reply_valid(reply_valid),
    .reply_packet(reply_packet),
    .reply_port(reply_port),
    .reply_take(reply_take),
    .upstream_port(upstream_port),
    .upstream_written(upstream_written),
    .port_enable(port_enable),
    .periodic_run(periodic_run),
    .ext_enable(ext_enable),
    .period(period),
    .period_load(period_load),
    .trig_command(trig_command),
    .rx_error_inc(rx_error_inc),
    .tx_drop_inc(tx_drop_inc),
    .relay_drop_inc(relay_drop_inc),
    .hit_write_inc(packet_valid),
    .grp_sel(grp_sel),
    .grp_write(grp_write),
    .grp_read(grp_read),
    .grp_addr(grp_addr),
    .grp_wdata(grp_wdata),
    .grp_rdata(grp_rdata),
    .grp_rvalid(grp_rvalid)
  );

  // Scan chains are stitched by the flow, which also joins the partitions' chain outputs.
  assign scan_out = '0;

endmodule
