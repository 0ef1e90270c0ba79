`timescale 1ns / 1ps

`define TRACE_ROUTER lemhi_roc_tb.dut.u_router
`define TRACE_CONFIG lemhi_roc_tb.dut.u_config_unit
`define TRACE_CHANNEL(G) lemhi_roc_tb.dut.u_group``G.g_channel[c].u_channel

module trace_probe;

  import lemhi_tb_pkg::*;

  bit trace_on = 1'b0;

  // frames and the command unit
  int frames_seen[4] = '{default: 0};
  logic [3:0] wanted_q = '0;

  always @(negedge lemhi_roc_tb.clk) begin
    if (trace_on && !in_reset) begin
      for (int p = 0; p < 4; p++)
        while (frames_seen[p] < send_started[p].size()) begin
          $display("TRACE cycle %0d: port %0d frame starts (tag %0d), stop bit in cycle %0d", cycle, p,
                   send_started[p][frames_seen[p]].tag, send_started[p][frames_seen[p]].start + 65);
          frames_seen[p]++;
        end

      for (int p = 0; p < 4; p++) begin
        if (`TRACE_ROUTER.command_wanted[p] && !wanted_q[p])
          $display("TRACE cycle %0d: port %0d command competes for the command unit (request %b, cmd_valid %b)",
                   cycle, p, `TRACE_ROUTER.command_request[p], `TRACE_ROUTER.cmd_valid);
        if (`TRACE_ROUTER.command_grant[p])
          $display("TRACE cycle %0d: port %0d command granted", cycle, p);
      end
      wanted_q = `TRACE_ROUTER.command_wanted;

      if (`TRACE_CONFIG.execute)
        $display("TRACE cycle %0d: EXECUTE type %0d address %03h data %02h (from port %0d)", cycle,
                 `TRACE_CONFIG.command_type, `TRACE_CONFIG.address, `TRACE_CONFIG.write_data,
                 `TRACE_CONFIG.reply_port);
      if (`TRACE_CONFIG.trig_command)
        $display("TRACE cycle %0d: trig_command pulse", cycle);
    end else begin
      for (int p = 0; p < 4; p++)
        frames_seen[p] = send_started[p].size();
    end
  end

  // hit packets
  // These are read half a nanosecond after the falling edge, when the port model has queued a packet and the
  // bench has not yet taken it.
  always @(negedge lemhi_roc_tb.clk) begin
    #0.5;
    if (trace_on && !in_reset)
      for (int p = 0; p < 4; p++)
        foreach (received[p][i])
          if (received[p][i].packet[1:0] == 2'd0 && received[p][i].packet[9:2] == lemhi_roc_tb.own_id)
            $display("TRACE cycle %0d: hit on port %0d from channel %0d, type %0d, timestamp %0d", cycle, p,
                     received[p][i].packet[15:10], received[p][i].packet[57:56], received[p][i].packet[47:16]);
  end

  // group enables
  logic [2:0] enable_q[4];

  always @(negedge lemhi_roc_tb.clk) begin
    logic [2:0] now[4];
    now[0] = lemhi_roc_tb.dut.u_group0.u_group_config.group_trig_enable;
    now[1] = lemhi_roc_tb.dut.u_group1.u_group_config.group_trig_enable;
    now[2] = lemhi_roc_tb.dut.u_group2.u_group_config.group_trig_enable;
    now[3] = lemhi_roc_tb.dut.u_group3.u_group_config.group_trig_enable;
    for (int g = 0; g < 4; g++) begin
      if (trace_on && !in_reset && now[g] != enable_q[g])
        $display("TRACE cycle %0d: group %0d GROUP_TRIG_EN reads %0d in this cycle", cycle, g, now[g]);
      enable_q[g] = now[g];
    end
  end

  // channel registers and periodic requests
`define TAKE_PROBE(G) \
  for (genvar c = 0; c < 16; c++) begin : g_take``G \
    logic [3:0] control_q; \
    always @(negedge lemhi_roc_tb.clk) begin \
      if (trace_on && !in_reset && `TRACE_CHANNEL(G).control != control_q) \
        $display("TRACE cycle %0d: channel %0d CHAN_CTRL reads %h in this cycle", cycle, 16 * G + c, \
                 `TRACE_CHANNEL(G).control); \
      control_q = `TRACE_CHANNEL(G).control; \
    end \
    always @(negedge lemhi_roc_tb.clk) \
      if (trace_on && !in_reset && `TRACE_CHANNEL(G).trig_periodic) \
        $display("TRACE cycle %0d: channel %0d periodic request, group enable %b control %h, %s, timestamp %0d", \
                 cycle, 16 * G + c, `TRACE_CHANNEL(G).group_trig_enable, `TRACE_CHANNEL(G).control, \
                 (`TRACE_CHANNEL(G).take && `TRACE_CHANNEL(G).take_type == 2'd1) ? "taken" : "not taken", \
                 `TRACE_CHANNEL(G).timestamp); \
  end

  `TAKE_PROBE(0)
  `TAKE_PROBE(1)
  `TAKE_PROBE(2)
  `TAKE_PROBE(3)

endmodule

`undef TAKE_PROBE
`undef TRACE_CHANNEL
`undef TRACE_CONFIG
`undef TRACE_ROUTER
