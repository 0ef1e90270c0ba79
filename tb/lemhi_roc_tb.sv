`timescale 1ns / 1ps

module lemhi_roc_tb;

  import lemhi_tb_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  afe_disc = '0;
  logic [63:0]  afe_comp;
  logic [511:0] afe_dac;
  logic [63:0]  afe_sample;
  logic [63:0]  afe_reset;
  logic [383:0] afe_trim;
  logic [3:0]   relay_rx;
  logic [3:0]   relay_tx_hold;
  logic [3:0]   relay_tx;
  logic [3:0]   relay_rx_hold;
  logic         ext_trig = 1'b0;
  logic [7:0]   chip_id = 8'd37;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  lemhi_roc dut (
    .clk(clk),
    .rst_n(rst_n),
    .afe_disc(afe_disc),
    .afe_comp(afe_comp),
    .afe_dac(afe_dac),
    .afe_sample(afe_sample),
    .afe_reset(afe_reset),
    .afe_trim(afe_trim),
    .relay_rx(relay_rx),
    .relay_tx_hold(relay_tx_hold),
    .relay_tx(relay_tx),
    .relay_rx_hold(relay_rx_hold),
    .ext_trig(ext_trig),
    .chip_id(chip_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  block_port_monitor u_port_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .relay_tx(relay_tx),
    .relay_rx_hold(relay_rx_hold),
    .afe_dac(afe_dac),
    .afe_sample(afe_sample),
    .afe_reset(afe_reset),
    .afe_trim(afe_trim)
  );

  // a fifth copy of the partition, driven on its own ports
  partition_bench u_partition (
    .clk(clk)
  );

  for (genvar c = 0; c < 64; c++) begin : g_front_end
    front_end_model #(.CHANNEL(c)) u_model (
      .clk(clk),
      .afe_dac(afe_dac[8*c+7:8*c]),
      .afe_sample(afe_sample[c]),
      .afe_reset(afe_reset[c]),
      .afe_comp(afe_comp[c])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    relay_port_model #(.PORT(p)) u_model (
      .clk(clk),
      .line_to_dut(relay_rx[p]),
      .hold_from_dut(relay_rx_hold[p]),
      .line_from_dut(relay_tx[p]),
      .hold_to_dut_pin(relay_tx_hold[p])
    );
  end

  // clock and time reference
  real period_ns = 12.5;
  string test_name = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
    absolute++;
  end

  int watchdog_cycles = 600000;

  always @(posedge clk)
    if (absolute > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, absolute);
      $finish;
    end

  // register addresses
  localparam int CHIP_ID_ADDR = 'h00;
  localparam int UPSTREAM_ADDR = 'h01;
  localparam int PORT_EN_ADDR = 'h02;
  localparam int TRIG_CTRL_ADDR = 'h03;
  localparam int PERIOD_ADDR = 'h04;
  localparam int SCRATCH_ADDR = 'h08;
  localparam int TRIG_CMD_ADDR = 'h09;
  localparam int RX_ERR_ADDR = 'h10;
  localparam int TX_DROP_ADDR = 'h18;
  localparam int RELAY_DROP_ADDR = 'h20;
  localparam int HIT_WRITES_ADDR = 'h22;
  localparam int ALL_GROUPS = 'h100;
  localparam int RESET_LEN = 'h00;
  localparam int GROUP_TRIG_EN = 'h01;
  localparam int TRACK_CHIP = 9;
  localparam int HIT_DEPTH = 6;

  function automatic int group_addr(int group, int local_addr);
    return 'h200 + (group << 7) + local_addr;
  endfunction

  function automatic int channel_reg(int channel, int register);
    return 'h40 + 4 * channel + register;
  endfunction

  // periodic generator reference. The ports do not show when a configuration write takes effect, so after a
  // start, load or stop the old schedule stays possible until a read behind the write returns, and the first
  // periodic conversion fixes the new one.
  int period_value;
  bit [23:0] period_shadow;
  int periodic_next = -1;
  int periodic_interval = 0;
  bit periodic_optional = 1'b0;
  bit periodic_pending = 1'b0;
  bit periodic_waiting = 1'b0;
  int periodic_target = 0;
  int periodic_earliest = 0;
  int periodic_deadline = 0;
  int periodic_port = 0;
  int periodic_log[$];

  function automatic void periodic_change(int port, int interval);
    if (periodic_next >= 0)
      periodic_optional = 1'b1;
    periodic_pending = 1'b1;
    periodic_waiting = interval != 0;
    periodic_target = interval;
    periodic_earliest = cycle + interval;
    periodic_deadline = 1 << 30;
    periodic_port = port;
  endfunction

  function automatic void periodic_settle(int port);
    if (!periodic_pending || port != periodic_port)
      return;
    periodic_pending = 1'b0;
    if (periodic_optional) begin
      periodic_next = -1;
      periodic_optional = 1'b0;
    end
    if (periodic_waiting)
      periodic_deadline = cycle + periodic_target;
  endfunction

  function automatic void periodic_clear();
    periodic_next = -1;
    periodic_optional = 1'b0;
    periodic_pending = 1'b0;
    periodic_waiting = 1'b0;
    periodic_log.delete();
  endfunction

  function automatic void log_pulse(int pulse);
    if (periodic_log.size() == 0 || periodic_log[periodic_log.size() - 1] < pulse)
      periodic_log.push_back(pulse);
  endfunction

  // register mirrors
  int own_id;
  int upstream = 0;
  int port_enable = 'hf;
  int trig_control = 0;
  bit [2:0] group_enable[4];
  bit [3:0] channel_control[64];
  int trim_mirror[64];

  function automatic bit type_enabled(int channel, int kind);
    return group_enable[channel / 16][kind] && channel_control[channel][0] && channel_control[channel][1 + kind];
  endfunction

  function automatic void reset_mirrors();
    upstream = 0;
    port_enable = 'hf;
    trig_control = 0;
    period_value = 0;
    period_shadow = '0;
    for (int g = 0; g < port_count; g++) begin
      group_enable[g] = '0;
      reset_length[g] = 2;
    end
    for (int c = 0; c < channel_count; c++) begin
      channel_control[c] = 4'hf;
      trim_mirror[c] = 'h20;
    end
  endfunction

  function automatic void mirror_group_write(int group, int local_addr, int data);
    if (local_addr == RESET_LEN)
      reset_length[group] = data;
    else if (local_addr == GROUP_TRIG_EN)
      group_enable[group] = data[2:0];
    else if (local_addr >= 'h40 && local_addr[1:0] == 0)
      trim_mirror[16 * group + (local_addr - 'h40) / 4] = data & 'h3f;
    else if (local_addr >= 'h40 && local_addr[1:0] == 1)
      channel_control[16 * group + (local_addr - 'h40) / 4] = data[3:0];
  endfunction

  function automatic void mirror_write(int port, int address, int data);
    bit running;
    running = trig_control[0] && period_value != 0;
    if (address == UPSTREAM_ADDR)
      upstream = data & 3;
    else if (address == PORT_EN_ADDR)
      port_enable = data & 'hf;
    else if (address == TRIG_CTRL_ADDR) begin
      trig_control = data & 3;
      if (!running && trig_control[0] && period_value != 0)
        periodic_change(port, period_value);
      else if (running && !trig_control[0])
        periodic_change(port, 0);
    end else if (address >= PERIOD_ADDR && address < PERIOD_ADDR + 3)
      period_shadow[8 * (address - PERIOD_ADDR)+:8] = data[7:0];
    else if (address == PERIOD_ADDR + 3) begin
      period_value = {data[7:0], period_shadow};
      if (trig_control[0] && (running || period_value != 0))
        periodic_change(port, period_value);
    end else if (address >= 'h100 && address < 'h180)
      for (int g = 0; g < port_count; g++)
        mirror_group_write(g, address & 'h7f, data);
    else if (address >= 'h200)
      mirror_group_write((address >> 7) & 3, address & 'h7f, data);
  endfunction

  // hit prediction
  typedef struct {
    int ts;
    int kind;
    int code;
    int lost;
    bit done;
    int start;
    bit lost_unsure;
  } expected_hit_t;

  typedef struct {
    int at;
    int kind;
    bit optional;
  } request_t;

  expected_hit_t expected[64][$];
  request_t requests[64][$];
  int lost_requests[64][$];
  int unsure_requests[64][$];
  int refused_idle = 0;
  int conversion_count[64];
  bit [63:0] replies[4][$];
  bit [63:0] relayed[4][$];
  bit engine_on = 1'b1;
  bit strict_take = 1'b1;
  int hits_matched = 0;
  int last_hit_cycle = 0;

  // tracked relay traffic: chip 9 packets carry their source port and a running number
  int track_next_seq[4];
  int track_boundary[4];
  int track_last[4][4];
  int track_delivered[4][4];

  function automatic void clear_state();
    for (int c = 0; c < channel_count; c++) begin
      expected[c].delete();
      requests[c].delete();
      lost_requests[c].delete();
      unsure_requests[c].delete();
    end
    periodic_clear();
    commands_sent.delete();
    commands_ordered.delete();
    unit_free = -1000000;
    unit_free_latest = -1000000;
    command_executions.delete();
    command_floating = 1'b0;
    periodic_stamps.delete();
    periodic_sources.delete();
    refused_idle = 0;
    for (int c = 0; c < channel_count; c++)
      conversion_count[c] = 0;
    for (int p = 0; p < port_count; p++) begin
      replies[p].delete();
      relayed[p].delete();
      received[p].delete();
    end
    conversions.delete();
    reset_mirrors();
  endfunction

  function automatic void match_hit(int port, bit [63:0] packet);
    int channel;
    bit [63:0] wanted;
    channel = packet[15:10];
    last_hit_cycle = cycle;
    if (port != upstream)
      report("error", "HITS", $sformatf("hit left on port %0d, upstream is %0d: %s", port, upstream, describe(packet)));
    if (expected[channel].size() == 0) begin
      report("error", "HITS", $sformatf("unexpected hit %s", describe(packet)));
      return;
    end
    if (!expected[channel][0].done)
      report("error", "HITS", $sformatf("hit of channel %0d left before it was written", channel));
    wanted = hit_packet(own_id, channel, expected[channel][0].ts, expected[channel][0].code, expected[channel][0].kind,
                        expected[channel][0].lost_unsure ? int'(packet[58]) : expected[channel][0].lost);
    if (packet !== wanted)
      report("error", "HITS", $sformatf("got %s, expected %s", describe(packet), describe(wanted)));
    if (packet[57:56] == 1) begin
      periodic_stamps[int'(packet[47:16])]++;
      if (!periodic_sources.exists(int'(packet[47:16])))
        periodic_sources[int'(packet[47:16])] = '0;
      periodic_sources[int'(packet[47:16])][channel] = 1'b1;
    end
    void'(expected[channel].pop_front());
    hits_matched++;
  endfunction

  function automatic void track_packet(int port, bit [63:0] packet);
    int source;
    int number;
    if (packet[1:0] == TYPE_HIT) begin
      source = packet[15:10];
      number = packet[47:16];
      if (packet !== track_relayed_packet(source, number) || source > 3)
        report("error", "RELAY", $sformatf("port %0d: corrupted relayed packet %s", port, describe(packet)));
      if (port != upstream)
        report("error", "RELAY", $sformatf("relayed packet from port %0d left on downstream port %0d", source, port));
    end else begin
      source = packet[27:20];
      number = packet[19:10];
      if (packet !== track_forward_packet(source, number) || source > 3)
        report("error", "RELAY", $sformatf("port %0d: corrupted forwarded packet %s", port, describe(packet)));
      if (port == upstream || port == source)
        report("error", "RELAY", $sformatf("forwarded packet from port %0d left on port %0d", source, port));
    end
    if (source > 3)
      return;
    if (number <= track_last[source][port])
      report("error", "RELAY", $sformatf("port %0d: packet %0d from port %0d out of order or repeated", port, number,
                                         source));
    else
      for (int s = track_last[source][port] + 1; s < number; s++)
        if (s >= track_boundary[source])
          report("error", "RELAY", $sformatf("port %0d: packet %0d from port %0d lost", port, s, source));
    track_last[source][port] = number;
    track_delivered[source][port]++;
  endfunction

  function automatic bit [63:0] track_relayed_packet(int source, int number);
    return hit_packet(TRACK_CHIP, source, number, number * 7 + source, 0, 0);
  endfunction

  function automatic bit [63:0] track_forward_packet(int source, int number);
    return config_packet(TYPE_WRITE, TRACK_CHIP, number, source);
  endfunction

  function automatic void classify(int port, bit [63:0] packet);
    if (packet[9:2] == TRACK_CHIP && (packet[1:0] == TYPE_HIT || packet[1:0] == TYPE_WRITE))
      track_packet(port, packet);
    else if (packet[1:0] == TYPE_HIT && packet[9:2] == own_id)
      match_hit(port, packet);
    else if (packet[1:0] == TYPE_READ && packet[9:2] == own_id)
      replies[port].push_back(packet);
    else
      relayed[port].push_back(packet);
  endfunction

  // a command pulse and a generator pulse in one cycle share the periodic line, so they are one request
  function automatic void add_request(int channel, int at, int kind, bit optional);
    foreach (requests[channel][i])
      if (kind == 1 && requests[channel][i].kind == 1 && requests[channel][i].at == at) begin
        if (!optional)
          requests[channel][i].optional = 1'b0;
        return;
      end
    requests[channel].push_back('{at, kind, optional});
  endfunction

  function automatic void periodic_requests(int pulse, bit optional);
    for (int c = 0; c < channel_count; c++)
      if (type_enabled(c, 1))
        add_request(c, pulse + 2, 1, optional);
  endfunction

  // command order. A command for this chip competes for the command unit from two cycles after its stop bit on a
  // downstream port and three on the upstream port, and is executed two cycles after it wins, at least two cycles
  // after the command before it. Reads and other packets ahead are not followed, so a command behind them (fixed
  // clear) or in a round robin only gets a window. The first channel that converts on such a command trigger
  // fixes its cycle for all, and such a write is mirrored from the start of its window.
  typedef struct {
    int port;
    int tag;
    int address;
    int data;
    bit fixed;
    int earliest;
    int latest;
  } command_t;

  command_t commands_sent[$];
  command_t commands_ordered[$];
  int command_tag = 1000000;
  int unit_free = -1000000;
  int unit_free_latest = -1000000;
  int command_executions[$];
  bit command_floating = 1'b0;
  int command_earliest = 0;
  int command_latest = 0;
  int periodic_stamps[int];
  bit [63:0] periodic_sources[int];

  function automatic void command_requests(int executed);
    command_executions.push_back(executed);
    for (int c = 0; c < channel_count; c++)
      if (type_enabled(c, 1))
        add_request(c, executed + 2, 1, 1'b0);
  endfunction

  function automatic int frame_start(int port, int tag);
    for (int k = send_started[port].size() - 1; k >= 0; k--)
      if (send_started[port][k].tag == tag)
        return send_started[port][k].start;
    return -1000000;
  endfunction

  function automatic int competes_from(command_t command);
    int start;
    start = frame_start(command.port, command.tag);
    if (start < -1000)
      return 1 << 30;
    return start + 65 + (command.port == upstream ? 3 : 2);
  endfunction

  function automatic int first_competition();
    int first;
    first = 1 << 30;
    foreach (commands_sent[i])
      if (competes_from(commands_sent[i]) < first)
        first = competes_from(commands_sent[i]);
    return first;
  endfunction

  function automatic void order_commands();
    command_t waiting[$];
    command_t competing[$];
    int first;
    int stop;
    int base;
    int base_latest;
    int next_latest;

    for (first = first_competition(); first <= cycle; first = first_competition()) begin
      waiting.delete();
      competing.delete();
      foreach (commands_sent[i])
        if (competes_from(commands_sent[i]) == first)
          competing.push_back(commands_sent[i]);
        else
          waiting.push_back(commands_sent[i]);
      commands_sent = waiting;

      base = first + 2 > unit_free ? first + 2 : unit_free;
      base_latest = first + 2 > unit_free_latest ? first + 2 : unit_free_latest;
      next_latest = base_latest + 2 * competing.size();
      foreach (competing[i]) begin
        stop = frame_start(competing[i].port, competing[i].tag) + 65;
        competing[i].earliest = base;
        competing[i].latest = base_latest + 2 * (competing.size() - 1);
        if (!competing[i].fixed && competing[i].latest < stop + 32)
          competing[i].latest = stop + 32;
        if (competing[i].latest + 2 > next_latest)
          next_latest = competing[i].latest + 2;
        commands_ordered.push_back(competing[i]);
      end
      unit_free = base + 2 * competing.size();
      unit_free_latest = next_latest;
    end
  endfunction

  function automatic void execute_commands(bit started[64]);
    command_t command;

    while (commands_ordered.size() > 0 && commands_ordered[0].earliest <= cycle) begin
      command = commands_ordered.pop_front();
      if (command.address != TRIG_CMD_ADDR) begin
        mirror_write(command.port, command.address, command.data);
      end else if (command.data[0] && command.earliest == command.latest) begin
        command_requests(command.earliest);
      end else if (command.data[0]) begin
        if (command_floating)
          report("error", "BENCH", "two command triggers with open execution cycles at once");
        command_floating = 1'b1;
        command_earliest = command.earliest;
        command_latest = command.latest;
      end
    end

    if (!command_floating)
      return;
    for (int c = 0; c < channel_count; c++)
      if (command_floating && type_enabled(c, 1) && unexplained(c, started)) begin
        if (cycle - 3 < command_earliest || cycle - 3 > command_latest)
          report("error", "COMMAND", $sformatf("command trigger executed in cycle %0d, expected from cycle %0d to %0d",
                                               cycle - 3, command_earliest, command_latest));
        command_floating = 1'b0;
        command_requests(cycle - 3);
      end
    if (command_floating && cycle - 3 > command_latest) begin
      command_floating = 1'b0;
      if (periodic_channels() > 0)
        report("error", "COMMAND", $sformatf("no command trigger by cycle %0d", command_latest));
    end
  endfunction

  function automatic bit commands_pending();
    return commands_sent.size() > 0 || commands_ordered.size() > 0 || command_floating;
  endfunction

  function automatic int periodic_channels();
    int total = 0;
    for (int c = 0; c < channel_count; c++)
      total += type_enabled(c, 1);
    return total;
  endfunction

  function automatic bit unexplained(int channel, bit started[64]);
    if (!started[channel])
      return 1'b0;
    foreach (requests[channel][i])
      if (requests[channel][i].at <= cycle - 1)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void run_engine();
    bit started[64] = '{default: 1'b0};
    conversion_t record[64];
    conversion_t item;

    while (conversions.size() > 0) begin
      item = conversions.pop_front();
      if (item.start != cycle)
        report("error", "HITS", $sformatf("conversion of channel %0d seen late", item.channel));
      started[item.channel] = 1'b1;
      record[item.channel] = item;
    end

    // periodic schedule
    while (periodic_next >= 0 && periodic_next <= cycle) begin
      periodic_requests(periodic_next, periodic_optional);
      if (!periodic_optional)
        log_pulse(periodic_next);
      periodic_next += periodic_interval;
    end
    order_commands();
    execute_commands(started);
    if (periodic_waiting)
      for (int c = 0; c < channel_count; c++)
        if (periodic_waiting && type_enabled(c, 1) && unexplained(c, started)) begin
          if (cycle - 3 < periodic_earliest || cycle - 3 > periodic_deadline)
            report("error", "TRIGGER", $sformatf("first periodic trigger in cycle %0d, expected from cycle %0d to %0d",
                                                 cycle - 3, periodic_earliest, periodic_deadline));
          periodic_waiting = 1'b0;
          periodic_optional = 1'b0;
          periodic_interval = periodic_target;
          periodic_next = cycle - 3 + periodic_interval;
          log_pulse(cycle - 3);
          periodic_requests(cycle - 3, 1'b0);
        end
    if (periodic_waiting && !periodic_pending && cycle > periodic_deadline + 3) begin
      periodic_waiting = 1'b0;
      if (periodic_channels() > 0)
        report("error", "TRIGGER", $sformatf("no periodic trigger within %0d cycles of the start", periodic_target));
    end

    for (int c = 0; c < channel_count; c++) begin
      int top = -1;
      int count = 0;
      int optional = 0;
      for (int i = requests[c].size() - 1; i >= 0; i--) begin
        if (requests[c][i].at < cycle - 1)
          report("error", "BENCH", "stale request");
        if (requests[c][i].at <= cycle - 1) begin
          if (requests[c][i].kind > top)
            top = requests[c][i].kind;
          if (requests[c][i].optional)
            optional++;
          else
            count++;
          requests[c].delete(i);
        end
      end
      if (started[c]) begin
        conversion_count[c]++;
        if (count + optional == 0) begin
          report("error", "HITS", $sformatf("channel %0d converted without a trigger request", c));
        end else begin
          expected[c].push_back('{cycle - 3, top, record[c].vin, 0, 1'b0, cycle, 1'b0});
          if (optional > 0 && count == 0)
            log_pulse(cycle - 3);
          if (optional > 0 && count > 0)
            unsure_requests[c].push_back(cycle - 1);
          else
            repeat (count + optional - 1) lost_requests[c].push_back(cycle - 1);
        end
      end else if (count > 0) begin
        if (cycle - 1 > last_busy_end[c]) begin
          refused_idle++;
          if (strict_take)
            report("error", "HITS", $sformatf("channel %0d idle but did not take its trigger of cycle %0d", c, cycle - 1));
        end
        repeat (count) lost_requests[c].push_back(cycle - 1);
      end else if (optional > 0) begin
        // an idle channel that lets an old periodic pulse pass shows that the new setting is in effect
        if (cycle - 1 > last_busy_end[c] && periodic_optional)
          periodic_next = -1;
        else if (cycle - 1 <= last_busy_end[c])
          unsure_requests[c].push_back(cycle - 1);
      end

      // the hit is written at E10 with every loss up to the cycle before
      for (int i = expected[c].size() - 1; i >= 0 && !expected[c][i].done; i--)
        if (expected[c][i].start + 10 == cycle) begin
          expected[c][i].done = 1'b1;
          for (int j = lost_requests[c].size() - 1; j >= 0; j--)
            if (lost_requests[c][j] <= expected[c][i].start + 8) begin
              expected[c][i].lost = 1;
              lost_requests[c].delete(j);
            end
          for (int j = unsure_requests[c].size() - 1; j >= 0; j--)
            if (unsure_requests[c][j] <= expected[c][i].start + 8) begin
              expected[c][i].lost_unsure = 1'b1;
              unsure_requests[c].delete(j);
            end
        end
    end

    for (int p = 0; p < port_count; p++)
      while (received[p].size() > 0)
        classify(p, received[p].pop_front().packet);
  endfunction

  always @(negedge clk) begin
    #1;
    if (!in_reset && engine_on)
      run_engine();
    else if (!engine_on)
      conversions.delete();
  end

  // idle levels in reset that no model covers
  always @(negedge clk)
    if (in_reset && reset_checks_on) begin
      if (relay_rx_hold !== 4'hf)
        report("error", "RESET", $sformatf("relay_rx_hold %b in reset", relay_rx_hold));
      if (afe_trim !== {64{6'h20}})
        report("error", "RESET", "afe_trim not at its reset value 0x20 in reset");
    end

  // stimulus helpers
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      step();
  endtask

  int disc_fall[64];
  int external_fell = -100;
  int cut_phase[4];

  task automatic apply_reset(int length = 8, int strap = -1);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    in_reset = 1'b1;
    for (int p = 0; p < port_count; p++) begin
      cut_phase[p] = -1;
      if (frame_starts[p].size() > 0 && cycle - frame_starts[p][frame_starts[p].size() - 1] < 66)
        cut_phase[p] = cycle - frame_starts[p][frame_starts[p].size() - 1];
    end
    clear_state();
    repeat (length / 2) @(posedge clk);
    if (strap >= 0)
      chip_id = 8'(strap);
    repeat (length - length / 2) @(posedge clk);
    reset_checks_on = 1'b1;
    #1;
    rst_n = 1'b1;
    in_reset = 1'b0;
    cycle = -2;
    external_fell = -100;
    own_id = chip_id;
    for (int p = 0; p < port_count; p++)
      if (track_boundary[p] < 1000000)
        track_boundary[p] = first_unstarted(p);
  endtask


  always @(posedge clk) begin
    #1;
    for (int c = 0; c < channel_count; c++)
      if (afe_disc[c] && cycle >= disc_fall[c])
        afe_disc[c] = 1'b0;
  end

  task automatic disc(int channel, int value, int width = 2);
    if (afe_disc[channel])
      report("error", "BENCH", $sformatf("discriminator %0d still high", channel));
    vin[channel] = value;
    afe_disc[channel] = 1'b1;
    disc_fall[channel] = cycle + width;
    if (type_enabled(channel, 0) && !in_reset && cycle >= 0)
      requests[channel].push_back('{cycle + 2, 0, 1'b0});
  endtask

  task automatic external(int width = 2);
    if (ext_trig || cycle - external_fell < 2)
      report("error", "BENCH", "ext_trig pulses too close");
    ext_trig = 1'b1;
    if (trig_control[1] && !in_reset && cycle >= 0) begin
      for (int c = 0; c < channel_count; c++)
        if (type_enabled(c, 2))
          requests[c].push_back('{cycle + 4, 2, 1'b0});
    end
    fork
      begin
        step(width);
        ext_trig = 1'b0;
        external_fell = cycle;
      end
    join_none
  endtask

  function automatic frame_t packet_frame(bit [63:0] packet, int gap = 0, int at = -1000000, int tag = -1);
    frame_t frame;
    frame.bits = '0;
    frame.bits[65:0] = {1'b1, packet, 1'b0};
    frame.length = 66;
    frame.gap = gap;
    frame.at = at;
    frame.tag = tag;
    frame.ignore_hold = 1'b0;
    return frame;
  endfunction

  task automatic send(int port, bit [63:0] packet, int gap = 0);
    send_queue[port].push_back(packet_frame(packet, gap));
  endtask

  task automatic send_tracked(int port, int gap = 0, int at = 0);
    int number;
    number = track_next_seq[port]++;
    if (port == upstream)
      send_queue[port].push_back(packet_frame(track_forward_packet(port, number), gap, at, number));
    else
      send_queue[port].push_back(packet_frame(track_relayed_packet(port, number), gap, at, number));
  endtask

  function automatic int first_unstarted(int port);
    int first;
    first = track_next_seq[port];
    foreach (send_queue[port][i])
      if (send_queue[port][i].tag >= 0 && send_queue[port][i].tag < first)
        first = send_queue[port][i].tag;
    return first;
  endfunction

  task automatic wait_sent(int port, int limit = 20000);
    int deadline;
    deadline = cycle + limit;
    while ((send_queue[port].size() > 0 || send_busy[port]) && cycle < deadline)
      step();
    if (send_queue[port].size() > 0 || send_busy[port])
      report("error", "RELAY_RX", $sformatf("port %0d sender still blocked after %0d cycles", port, limit));
  endtask

  task automatic cfg_write(int port, int address, int data, int chip = -1);
    void'(config_write(port, address, data, chip));
  endtask

  // a configuration write, tagged so that its stop bit can be found. at holds the frame back to an absolute cycle.
  function automatic int config_write(int port, int address, int data, int chip = -1, bit fixed = 1'b1,
                                      int at = -1000000);
    int tag;
    tag = command_tag++;
    send_queue[port].push_back(packet_frame(config_packet(TYPE_WRITE, chip < 0 ? own_id : chip, address, data), 0, at,
                                            tag));
    if (chip < 0 || chip == own_id || (chip == 255 && port == upstream))
      commands_sent.push_back('{port, tag, address, data, fixed, 0, 0});
    return tag;
  endfunction

  function automatic int command_write(int port, int data, int chip = -1, bit fixed = 1'b1, int at = -1000000);
    return config_write(port, TRIG_CMD_ADDR, data, chip, fixed, at);
  endfunction

  task automatic wait_executed(int limit = 100);
    int deadline;
    deadline = cycle + limit;
    while (commands_pending() && cycle < deadline)
      step();
    if (commands_pending())
      report("error", "BENCH", $sformatf("commands still pending after %0d cycles", limit));
  endtask

  task automatic wait_started(int port, int tag, output int start);
    int deadline;
    deadline = cycle + 3000;
    start = frame_start(port, tag);
    while (start < -1000 && cycle < deadline) begin
      step();
      start = frame_start(port, tag);
    end
    if (start < -1000)
      report("error", "COMMAND", $sformatf("TRIG_CMD frame never started on port %0d", port));
  endtask

  // every type 1 hit since the last call carries one of the given timestamps, and each the given number of times
  task automatic check_periodic_stamps(string where, int stamps[$], int channels);
    foreach (stamps[i])
      if (!periodic_stamps.exists(stamps[i]))
        report("error", "COMMAND", $sformatf("%s: no periodic hit with timestamp %0d", where, stamps[i]));
      else if (periodic_stamps[stamps[i]] != channels)
        report("error", "COMMAND", $sformatf("%s: %0d periodic hits with timestamp %0d, expected %0d", where,
                                             periodic_stamps[stamps[i]], stamps[i], channels));
    foreach (periodic_stamps[stamp])
      if (!(stamp inside {stamps}))
        report("error", "COMMAND", $sformatf("%s: %0d periodic hits with timestamp %0d", where, periodic_stamps[stamp],
                                             stamp));
    periodic_stamps.delete();
    periodic_sources.delete();
  endtask

  // every type 1 hit since the last call carries one of the given timestamps, and came from exactly the channels
  // given for it
  task automatic check_command_hits(string where, int stamps[$], bit [63:0] channels[$]);
    bit [63:0] seen;
    int count;
    foreach (stamps[i]) begin
      seen = periodic_sources.exists(stamps[i]) ? periodic_sources[stamps[i]] : '0;
      count = periodic_stamps.exists(stamps[i]) ? periodic_stamps[stamps[i]] : 0;
      if (seen != channels[i] || count != $countones(channels[i]))
        report("error", "COMMAND", $sformatf("%s: %0d hits with timestamp %0d from channels %016h, expected %016h",
                                             where, count, stamps[i], seen, channels[i]));
    end
    foreach (periodic_stamps[stamp])
      if (!(stamp inside {stamps}))
        report("error", "COMMAND", $sformatf("%s: %0d periodic hits with timestamp %0d from channels %016h", where,
                                             periodic_stamps[stamp], stamp, periodic_sources[stamp]));
    periodic_stamps.delete();
    periodic_sources.delete();
  endtask

  // a write, then a TRIG_CMD executed spacing cycles after it. With both stop bits in cycle t, a downstream write
  // is executed in t+4 and an upstream command waits until t+6. For 3 an upstream write (t+5) is followed by a
  // downstream command whose stop bit is in t+4 (t+8), and for 4 a downstream write by an upstream command
  // whose stop bit is in t+3 (t+8).
  task automatic write_then_command(int address, int data, int spacing, output int executed);
    int write_port;
    int command_port;
    int offset;
    int at;
    int write_tag;
    int tag;
    int write_start;
    int start;
    int write_executed;

    write_port = spacing == 3 ? 0 : 2;
    command_port = spacing == 3 ? 2 : 0;
    offset = spacing == 2 ? 0 : (spacing == 3 ? 4 : 3);
    wait_sent(write_port);
    wait_sent(command_port);
    wait_executed();
    while (relay_rx_hold[write_port] !== 1'b0 || relay_rx_hold[command_port] !== 1'b0)
      step();
    at = absolute + 4;
    write_tag = config_write(write_port, address, data, -1, 1'b1, at);
    tag = command_write(command_port, 1, -1, 1'b1, at + offset);
    wait_started(write_port, write_tag, write_start);
    wait_started(command_port, tag, start);
    if (start - write_start != offset)
      report("error", "BENCH", $sformatf("TRIG_CMD started %0d cycles after the write, planned %0d", start - write_start,
                                         offset));
    write_executed = write_start + 65 + (write_port == 0 ? 5 : 4);
    executed = start + 65 + (command_port == 0 ? 5 : 4);
    if (executed < write_executed + 2)
      executed = write_executed + 2;
    if (executed - write_executed != spacing)
      report("error", "BENCH", $sformatf("TRIG_CMD planned %0d cycles after the write, not %0d", executed - write_executed,
                                         spacing));
  endtask

  task automatic wait_reply(int port, int address, output int data, input int limit = 3000);
    int deadline;
    bit [63:0] packet;
    deadline = cycle + limit;
    while (replies[port].size() == 0 && cycle < deadline)
      step();
    if (replies[port].size() == 0) begin
      report("error", "CONFIG", $sformatf("no reply on port %0d for address %03h", port, address));
      data = -1;
      return;
    end
    packet = replies[port].pop_front();
    periodic_settle(port);
    data = packet[27:20];
    if (packet !== config_packet(TYPE_READ, own_id, address, data))
      report("error", "CONFIG", $sformatf("reply on port %0d %s, read of %03h", port, describe(packet), address));
  endtask

  task automatic cfg_read(int port, int address, output int data, input int limit = 3000);
    send(port, config_packet(TYPE_READ, own_id, address, 0));
    wait_reply(port, address, data, limit);
  endtask

  task automatic expect_read(int port, int address, int value, input int limit = 3000);
    int data;
    cfg_read(port, address, data, limit);
    if (data != value)
      report("error", "CONFIG", $sformatf("read %03h gave %02h, expected %02h", address, data, value));
  endtask

  task automatic cfg_sync(int port);
    expect_read(port, CHIP_ID_ADDR, own_id);
  endtask

  task automatic expect_relayed(int port, bit [63:0] packet, int limit = 3000);
    int deadline;
    deadline = cycle + limit;
    while (relayed[port].size() == 0 && cycle < deadline)
      step();
    if (relayed[port].size() == 0)
      report("error", "RELAY", $sformatf("port %0d: missing %s", port, describe(packet)));
    else if (relayed[port][0] !== packet)
      report("error", "RELAY", $sformatf("port %0d: got %s, expected %s", port, describe(relayed[port][0]),
                                         describe(packet)));
    if (relayed[port].size() > 0)
      void'(relayed[port].pop_front());
  endtask

  task automatic expect_forwarded(int mask, bit [63:0] packet, int limit = 3000);
    for (int p = 0; p < port_count; p++)
      if (mask[p])
        expect_relayed(p, packet, limit);
  endtask

  function automatic void expect_quiet(string where);
    for (int p = 0; p < port_count; p++) begin
      if (relayed[p].size() > 0)
        report("error", "RELAY", $sformatf("%s: port %0d sent unexpected %s", where, p, describe(relayed[p][0])));
      if (replies[p].size() > 0)
        report("error", "CONFIG", $sformatf("%s: port %0d sent unexpected reply %s", where, p, describe(replies[p][0])));
      relayed[p].delete();
      replies[p].delete();
    end
  endfunction

  function automatic int outstanding_hits();
    int total = 0;
    for (int c = 0; c < channel_count; c++)
      total += expected[c].size();
    return total;
  endfunction

  function automatic bit channels_quiet();
    for (int c = 0; c < channel_count; c++)
      if (afe_disc[c] || requests[c].size() > 0 || last_busy_end[c] + 3 > cycle || afe_sample[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_hits(int limit);
    int deadline;
    deadline = cycle + limit;
    step(4);
    while ((outstanding_hits() > 0 || !channels_quiet() || commands_pending()) && cycle < deadline)
      step();
    if (outstanding_hits() > 0)
      for (int c = 0; c < channel_count; c++)
        if (expected[c].size() > 0)
          report("error", "HITS", $sformatf("channel %0d: %0d hits never left, first with ts %0d", c, expected[c].size(),
                                            expected[c][0].ts));
  endtask

  function automatic void check_tracked(string where);
    for (int s = 0; s < port_count; s++)
      for (int p = 0; p < port_count; p++) begin
        bit target;
        target = (s == upstream) ? (p != upstream && port_enable[p]) : (p == upstream);
        if (target && track_last[s][p] < track_next_seq[s] - 1 && track_next_seq[s] > track_boundary[s])
          report("error", "RELAY", $sformatf("%s: port %0d delivered packets of port %0d up to %0d of %0d", where, p, s,
                                             track_last[s][p], track_next_seq[s] - 1));
      end
  endfunction

  task automatic wait_tracked(int limit);
    int deadline;
    bit pending;
    deadline = cycle + limit;
    do begin
      step();
      pending = 1'b0;
      for (int s = 0; s < port_count; s++) begin
        if (send_queue[s].size() > 0 || send_busy[s])
          pending = 1'b1;
        for (int p = 0; p < port_count; p++)
          if (((s == upstream) ? (p != upstream && port_enable[p]) : (p == upstream)) && track_next_seq[s] > 0
              && track_last[s][p] < track_next_seq[s] - 1)
            pending = 1'b1;
      end
    end while (pending && cycle < deadline);
    check_tracked("tracked traffic");
  endtask

  function automatic void reset_tracking();
    for (int s = 0; s < port_count; s++) begin
      track_next_seq[s] = 0;
      track_boundary[s] = 0;
      send_count[s] = 0;
      for (int p = 0; p < port_count; p++) begin
        track_last[s][p] = -1;
        track_delivered[s][p] = 0;
      end
    end
  endfunction

  task automatic check_trims(string where);
    for (int c = 0; c < channel_count; c++)
      if (afe_trim[6*c+:6] !== 6'(trim_mirror[c]))
        report("error", "CONFIG", $sformatf("%s: afe_trim of channel %0d is %02h, expected %02h", where, c,
                                            afe_trim[6*c+:6], trim_mirror[c]));
  endtask

  // checker library self test: every checker must be seen to fire once before its silence counts
  logic probe_reset_n = 1'b0;
  logic probe_expr = 1'b1;
  logic probe_start = 1'b0;
  logic probe_answer = 1'b0;
  logic probe_valid = 1'b0;

  lemhi_assert_always #(
    .msg("injected fault"),
    .category("SELF_TEST")
  ) u_probe_always (
    .clk(clk),
    .reset_n(probe_reset_n),
    .test_expr(probe_expr)
  );

  lemhi_assert_next #(
    .num_cks(2),
    .category("SELF_TEST")
  ) u_probe_next (
    .clk(clk),
    .reset_n(probe_reset_n),
    .start_event(probe_start),
    .test_expr(probe_answer)
  );

  lemhi_assert_credit #(
    .credits(1),
    .category("SELF_TEST")
  ) u_probe_credit (
    .clk(clk),
    .reset_n(probe_reset_n),
    .valid(probe_valid),
    .credit(1'b0)
  );

  task automatic checker_self_test();
    self_test = 1'b1;
    self_test_hits = 0;
    step();
    probe_reset_n = 1'b1;
    step();
    probe_expr = 1'b0;
    step();
    probe_expr = 1'b1;
    probe_start = 1'b1;
    step();
    probe_start = 1'b0;
    step(4);
    probe_answer = 1'b1;
    step();
    probe_answer = 1'b0;
    probe_valid = 1'b1;
    step(2);
    probe_valid = 1'b0;
    step(2);
    probe_reset_n = 1'b0;
    self_test = 1'b0;
    if (self_test_hits != 4)
      report("error", "SELF_TEST", $sformatf("checkers caught %0d of 4 injected faults", self_test_hits));
  endtask

  function automatic real window_spacing(int starts[$], int first, int last);
    if (starts.size() <= last)
      return 1.0e9;
    return real'(starts[last] - starts[first]) / real'(last - first);
  endfunction

  task automatic test_workload();
    int next_disc[64];
    int count[64] = '{default: 0};
    int start;
    int sender_starts[$];
    real tx_worst;
    real rx_worst;
    real value;
    int first;
    int fewest;
    int most;
    int total;
    int read_at[4] = '{0, 66, 858, 924};
    int first_read;
    int base;
    int bytes[4];
    int written[2];
    int between;

    strict_take = 1'b0;
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(0);

    // FIFO write rate. Every channel fires with the upstream port held, so hits wait in all groups and the
    // FIFO fills without a pause. HIT_WRITES is read on port 1 early and late in its first 1,024 writes.
    hold_to_dut[0] = 1'b1;
    base = send_started[1].size();
    first_read = absolute + 4;
    foreach (read_at[i])
      send_queue[1].push_back(packet_frame(config_packet(TYPE_READ, own_id, HIT_WRITES_ADDR + i % 2, 0), 0,
                                           first_read + read_at[i]));
    start = cycle;
    for (int c = 0; c < channel_count; c++)
      next_disc[c] = start + 2;
    while (cycle < start + 1000) begin
      for (int c = 0; c < channel_count; c++)
        if (cycle >= next_disc[c]) begin
          disc(c, (c * 5 + 3 + count[c] * 37) & 255);
          count[c]++;
          next_disc[c] = cycle + 13 + c % 3;
        end
      step();
    end
    foreach (read_at[i])
      wait_reply(1, HIT_WRITES_ADDR + i % 2, bytes[i]);
    written[0] = bytes[0] | bytes[1] << 8;
    written[1] = bytes[2] | bytes[3] << 8;
    between = send_started[1][base + 2].start - send_started[1][base].start;
    value = real'((written[1] - written[0]) & 'hffff) / real'(between);
    $display("note: HIT_WRITES read %0d and %0d with the read commands %0d cycles apart", written[0], written[1], between);
    $display("FIGURE fifo_hits_per_cycle %.3f", value);
    if (written[0] == 0 || written[1] >= 1024)
      report("error", "FIGURE", $sformatf("HIT_WRITES read %0d and %0d, not both within the FIFO's first 1,024 writes",
                                          written[0], written[1]));
    if (value < 1.0)
      report("error", "FIGURE", $sformatf("fifo_hits_per_cycle %.3f, the FIFO must take one hit a cycle", value));
    else if (value > 1.0)
      report("error", "FIGURE", $sformatf("fifo_hits_per_cycle %.3f, HIT_WRITES counts more writes than cycles", value));

    // port rates, with relay traffic on every port and all groups loaded
    apply_reset(8);
    hold_to_dut[0] = 1'b0;
    reset_tracking();
    for (int p = 0; p < port_count; p++)
      frame_starts[p].delete();
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(0);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < port_count; p++)
        send_tracked(p);
    start = cycle;
    for (int c = 0; c < channel_count; c++) begin
      next_disc[c] = start + 2;
      conversion_count[c] = 0;
    end
    while (cycle < start + 2700) begin
      for (int c = 0; c < channel_count; c++)
        if (cycle >= next_disc[c]) begin
          disc(c, (c * 4 + 7 + count[c] * 31) & 255);
          count[c]++;
          next_disc[c] = cycle + 13 + c % 3;
        end
      step();
    end

    // round robin in the collector and in every arbiter shares the FIFO equally among loaded channels
    fewest = conversion_count[0];
    most = conversion_count[0];
    total = 0;
    for (int c = 0; c < channel_count; c++) begin
      fewest = conversion_count[c] < fewest ? conversion_count[c] : fewest;
      most = conversion_count[c] > most ? conversion_count[c] : most;
      total += conversion_count[c];
    end
    $display("note: each channel took %0d to %0d triggers in %0d cycles", fewest, most, cycle - start);
    if (4 * channel_count * fewest < 3 * total)
      report("error", "HITS", $sformatf("a channel took only %0d of %0d triggers with all channels loaded", fewest, total));

    // ports, back to back
    tx_worst = 0.0;
    rx_worst = 0.0;
    for (int p = 0; p < port_count; p++) begin
      value = window_spacing(frame_starts[p], 5, 25);
      if (value > tx_worst)
        tx_worst = value;
      sender_starts.delete();
      foreach (send_started[p][i])
        sender_starts.push_back(send_started[p][i].start);
      first = sender_starts.size() - 40;
      value = window_spacing(sender_starts, first + 5, first + 25);
      if (value > rx_worst)
        rx_worst = value;
    end
    $display("FIGURE port_tx_cycles_per_packet %.2f", tx_worst);
    $display("FIGURE port_rx_cycles_per_packet %.2f", rx_worst);
    if (tx_worst != 66.0)
      report("error", "FIGURE", $sformatf("port_tx_cycles_per_packet %.2f, a port sends one packet every 66 cycles", tx_worst));
    if (rx_worst != 66.0)
      report("error", "FIGURE", $sformatf("port_rx_cycles_per_packet %.2f, a port takes one packet every 66 cycles", rx_worst));

    // forwarded traffic completes, relayed traffic is only checked for order
    for (int i = 0; i < 400 && track_last[0][3] < 39; i++)
      step();
    for (int p = 1; p < port_count; p++)
      if (track_last[0][p] != 39)
        report("error", "RELAY", $sformatf("port %0d forwarded %0d of 40 packets", p, track_last[0][p] + 1));
    $display("note: workload stops with %0d hits and %0d relayed packets not yet sent upstream", outstanding_hits(),
             120 - track_delivered[1][0] - track_delivered[2][0] - track_delivered[3][0]);

    $display("note: workload leaves %0d hits inside the block", outstanding_hits());
    for (int c = 0; c < channel_count; c++)
      expected[c].delete();
    expect_quiet("workload");
  endtask

  task automatic test_hitlink();
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(0);
    step(5);
    for (int c = 0; c < channel_count; c++)
      disc(c, (c * 53 + 11) & 255);

    // the second burst meets the first cycle in which every channel is idle again
    step(12);
    for (int c = 0; c < channel_count; c++)
      disc(c, (c * 29 + 200) & 255);
    wait_hits(2 * 64 * 66 + 2000);
    if (hits_matched != 128)
      report("error", "HITS", $sformatf("%0d hits of 128", hits_matched));
  endtask

  task automatic test_sar();
    int lengths[4] = '{2, 0, 1, 5};

    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(0);
    for (int round = 0; round < 4; round++) begin
      cfg_write(0, ALL_GROUPS + RESET_LEN, lengths[round]);
      cfg_sync(0);
      for (int c = 0; c < channel_count; c++)
        disc(c, ((c * 4 + round) * 97 + 13) & 255);
      step(80);
    end
    wait_hits(256 * 66 + 2000);
    if (hits_matched != 256)
      report("error", "HITS", $sformatf("%0d conversions of 256", hits_matched));
  endtask

  task automatic test_broadcast();
    bit [63:0] packet;
    int tag;
    int start;
    int stamps[$];

    packet = config_packet(TYPE_WRITE, 255, SCRATCH_ADDR, 'h5a);
    send(0, packet);
    expect_forwarded(4'b1110, packet);
    expect_read(0, SCRATCH_ADDR, 'h5a);

    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1, 255);
    expect_forwarded(4'b1110, config_packet(TYPE_WRITE, 255, ALL_GROUPS + GROUP_TRIG_EN, 1));
    cfg_sync(0);
    for (int g = 0; g < port_count; g++)
      disc(17 * g, 40 + g);
    wait_hits(1000);
    if (hits_matched != 4)
      report("error", "HITS", "broadcast group write did not enable every group");

    // forwarding follows PORT_EN
    cfg_write(0, PORT_EN_ADDR, 'h0a);
    cfg_sync(0);
    packet = config_packet(TYPE_WRITE, 255, SCRATCH_ADDR, 'h33);
    send(0, packet);
    expect_forwarded(4'b1010, packet);
    expect_read(0, SCRATCH_ADDR, 'h33);

    // a broadcast read is forwarded and never answered
    packet = config_packet(TYPE_READ, 255, SCRATCH_ADDR, 0);
    send(0, packet);
    expect_forwarded(4'b1010, packet);
    step(300);
    expect_quiet("broadcast read");

    packet = config_packet(TYPE_WRITE, 12, SCRATCH_ADDR, 'h77);
    send(0, packet);
    expect_forwarded(4'b1010, packet);
    packet = config_packet(TYPE_RESERVED, 255, 'h155, 'h66);
    send(0, packet);
    expect_forwarded(4'b1010, packet);
    packet = hit_packet(12, 5, 1000, 10, 0, 0);
    send(0, packet);
    expect_forwarded(4'b1010, packet);
    expect_read(0, SCRATCH_ADDR, 'h33);

    // from a downstream port a broadcast is relayed, not applied
    packet = config_packet(TYPE_WRITE, 255, SCRATCH_ADDR, 'h99);
    send(3, packet);
    expect_relayed(0, packet);
    expect_read(1, SCRATCH_ADDR, 'h33);

    // no enabled downstream port
    cfg_write(0, PORT_EN_ADDR, 'h01);
    packet = config_packet(TYPE_WRITE, 255, SCRATCH_ADDR, 'h44);
    send(0, packet);
    step(400);
    expect_read(0, SCRATCH_ADDR, 'h44);
    for (int p = 0; p < port_count; p++) begin
      expect_read(0, TX_DROP_ADDR + 2 * p, 0);
      expect_read(0, TX_DROP_ADDR + 2 * p + 1, 0);
    end
    expect_quiet("broadcast");

    // a broadcast TRIG_CMD into two chips with their own trigger settings, which it leaves as they were
    for (int round = 0; round < 2; round++) begin
      apply_reset(8, round == 0 ? 37 : 201);
      cfg_write(0, group_addr(2, GROUP_TRIG_EN), 6);
      cfg_write(0, PERIOD_ADDR, round == 0 ? 'h2c : 'h57);
      cfg_write(0, PERIOD_ADDR + 1, round == 0 ? 'h01 : 'h04);
      cfg_write(0, PERIOD_ADDR + 2, 0);
      cfg_write(0, PERIOD_ADDR + 3, 0);
      cfg_write(0, TRIG_CTRL_ADDR, round == 0 ? 3 : 2);
      cfg_sync(0);
      if (round == 0)
        wait_pulses(2);
      packet = config_packet(TYPE_WRITE, 255, TRIG_CMD_ADDR, 1);
      tag = command_write(0, 1, 255);
      wait_started(0, tag, start);
      expect_forwarded(4'b1110, packet);
      expect_reads(0, '{TRIG_CTRL_ADDR, PERIOD_ADDR, PERIOD_ADDR + 1, PERIOD_ADDR + 2, PERIOD_ADDR + 3},
                   round == 0 ? '{3, 'h2c, 'h01, 0, 0} : '{2, 'h57, 'h04, 0, 0});
      if (round == 0) begin
        wait_pulses(periodic_log.size() + 2);
        check_spacing(0, 300, "generator across a broadcast command");
        cfg_write(0, TRIG_CTRL_ADDR, 2);
        cfg_sync(0);
      end else begin
        // from a downstream port the broadcast goes upstream and fires nothing here
        void'(command_write(3, 1, 255));
        expect_relayed(0, packet);
      end
      step(20);
      external();
      wait_hits(150 * 66);
      stamps = '{start + 65 + 5};
      foreach (periodic_log[i])
        stamps.push_back(periodic_log[i]);
      check_periodic_stamps($sformatf("broadcast command into chip %0d", own_id), stamps, 16);
      expect_quiet("broadcast command");
    end
  endtask

  task automatic test_heldport();
    bit [63:0] packet[4];
    bit [63:0] queued[6];
    int base;
    int second_end;
    int third_start;
    bit hold_seen;

    for (int i = 0; i < 4; i++)
      packet[i] = config_packet(TYPE_WRITE, 12, 'h010 + i, 'h11 * (i + 1));
    hold_to_dut[2] = 1'b1;
    step(2);
    base = send_started[0].size();
    send(0, packet[0]);
    expect_forwarded(4'b1010, packet[0]);
    send(0, packet[1]);
    send(0, packet[2]);
    cfg_write(0, SCRATCH_ADDR, 'h21);
    cfg_write(0, PORT_EN_ADDR, 'h0b);
    send(0, packet[3]);
    expect_forwarded(4'b1010, packet[1]);
    step(300);
    if (relay_rx_hold[0] !== 1'b1)
      report("error", "FORWARD", "upstream receiver not holding while a forwarded packet waits for a held port");

    // the third packet moves on only when the second has timed out on port 2
    expect_relayed(1, packet[2], 6000);
    third_start = frame_starts[1][frame_starts[1].size() - 1];
    second_end = send_started[0][base + 1].start + 65;
    if (third_start - second_end < 4096 || third_start - second_end > 4096 + 200)
      report("error", "FORWARD", $sformatf("packet behind a held port released after %0d cycles, expected 4,096 and a frame",
                                           third_start - second_end));
    expect_relayed(3, packet[2], 100);
    expect_forwarded(4'b1010, packet[3], 6000);
    expect_read(0, SCRATCH_ADDR, 'h21, 6000);
    for (int p = 0; p < port_count; p++) begin
      expect_read(0, TX_DROP_ADDR + 2 * p, p == 2 ? 2 : 0);
      expect_read(0, TX_DROP_ADDR + 2 * p + 1, 0);
    end

    // the held register still holds the first packet
    hold_to_dut[2] = 1'b0;
    expect_relayed(2, packet[0]);
    step(300);
    expect_quiet("held port");

    // a briefly full register only delays forwarding
    cfg_write(0, PORT_EN_ADDR, 'h0f);
    cfg_sync(0);
    hold_to_dut[3] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      queued[i] = config_packet(TYPE_WRITE, 13, 'h100 + i, i);
      send(0, queued[i]);
    end
    hold_seen = 1'b0;
    repeat (700) begin
      step();
      if (relay_rx_hold[0] === 1'b1 && !in_reset)
        hold_seen = 1'b1;
    end
    hold_to_dut[3] = 1'b0;
    for (int i = 0; i < 6; i++)
      expect_forwarded(4'b1110, queued[i], 3000);
    if (!hold_seen)
      report("error", "FORWARD", "upstream receiver never held while port 3 was full");
    expect_read(0, TX_DROP_ADDR + 6, 0);
    expect_quiet("brief hold");
  endtask

  function automatic frame_t raw_frame(bit [63:0] packet, bit stop, int gap = 0, int at = -1000000, bit ignore_hold = 0);
    frame_t frame;
    frame = packet_frame(packet, gap, at);
    frame.bits[65] = stop;
    frame.ignore_hold = ignore_hold;
    return frame;
  endfunction

  // a packet that must never arrive: its source field is outside the tracked ports
  function automatic bit [63:0] stray_packet(int port, int number);
    if (port == upstream)
      return config_packet(TYPE_WRITE, TRACK_CHIP, number, 40 + port);
    return hit_packet(TRACK_CHIP, 40 + port, number, 0, 0, 0);
  endfunction

  // reset the block so that it leaves reset while frame bit phase[p] is on relay_rx[p]. The frames in flight
  // ignore hold, as a neighbour that started them before the reset would.
  task automatic reset_at_phase(int phase[4], int strap = -1);
    int release_at;
    release_at = absolute + 150;
    for (int p = 0; p < port_count; p++) begin
      send_queue[p].push_back(raw_frame(stray_packet(p, 2 * phase[p]), 1'b1, 0, release_at - phase[p] - 66, 1'b1));
      send_queue[p].push_back(raw_frame(stray_packet(p, 2 * phase[p] + 1), 1'b1, 0, release_at - phase[p], 1'b1));
    end
    while (absolute < release_at - 11)
      step();
    apply_reset(8, strap);
    if (absolute != release_at - 2)
      report("error", "BENCH", "reset phase missed");
  endtask

  task automatic check_release_holds();
    while (cycle < 63) begin
      if (relay_rx_hold !== 4'hf)
        report("error", "RESYNC", $sformatf("relay_rx_hold %b in cycle %0d, before 65 ones can have been seen", relay_rx_hold, cycle));
      step();
    end
  endtask

  task automatic test_resync();
    int phase[4];
    bit [63:0] packet;
    frame_t frame;

    // every bit position of a frame at release, on some port
    for (int b = 0; b < 17; b++) begin
      for (int p = 0; p < port_count; p++)
        phase[p] = (b + 17 * p) % 66;
      reset_at_phase(phase);
      check_release_holds();
      for (int p = 0; p < port_count; p++)
        send_tracked(p);
      wait_tracked(1500);
      expect_quiet("resync sweep");
    end

    // 63 ones after a start bit and a 0 pass parity, but the reserved bits catch them
    send_queue[0].push_back(raw_frame(64'hffff_ffff_ffff_fffe, 1'b1));
    send_tracked(0);
    // parity error and reserved bit, each followed back to back by a good frame
    packet = track_relayed_packet(1, 900);
    packet[63] = ~packet[63];
    send_queue[1].push_back(raw_frame(packet, 1'b1));
    send_tracked(1);
    packet = track_relayed_packet(1, 901);
    packet[61] = 1'b1;
    packet[63] = ~packet[63];
    send_queue[1].push_back(raw_frame(packet, 1'b1));
    send_tracked(1);
    // a framing error loses the frame right behind it as well
    send_queue[2].push_back(raw_frame(track_relayed_packet(2, 902), 1'b0));
    send_queue[2].push_back(raw_frame(stray_packet(2, 903), 1'b1));
    send_tracked(2);
    // after a framing error 64 ones are not enough to take a start bit, and 65 are
    send_queue[3].push_back(raw_frame(track_relayed_packet(3, 904), 1'b0));
    frame = raw_frame(stray_packet(3, 905), 1'b1, 64, 0, 1'b1);
    send_queue[3].push_back(frame);
    send_tracked(3, 65);
    send_queue[3][send_queue[3].size() - 1].ignore_hold = 1'b1;
    wait_tracked(2000);
    expect_read(0, RX_ERR_ADDR + 0, 1);
    expect_read(0, RX_ERR_ADDR + 1, 0);
    expect_read(0, RX_ERR_ADDR + 2, 2);
    expect_read(0, RX_ERR_ADDR + 4, 1);
    expect_read(0, RX_ERR_ADDR + 6, 1);
    expect_read(0, SCRATCH_ADDR, 0);
    expect_quiet("receiver errors");
  endtask

  task automatic test_reachable();
    bit [63:0] packet;
    int drops;
    int delivered;
    int limit;

    cfg_write(0, UPSTREAM_ADDR, 2);
    cfg_sync(0);
    expect_read(2, UPSTREAM_ADDR, 2);
    cfg_write(2, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(2);
    disc(3, 77);
    wait_hits(1000);
    packet = config_packet(TYPE_WRITE, 12, 'h033, 'h44);
    send(2, packet);
    expect_forwarded(4'b1011, packet);
    packet = hit_packet(12, 1, 500, 9, 0, 0);
    send(0, packet);
    expect_relayed(2, packet);

    // after a reset port 0 is upstream again, and port 2 still reaches the chip
    apply_reset(8);
    expect_read(2, UPSTREAM_ADDR, 0);
    expect_read(2, CHIP_ID_ADDR, own_id);
    cfg_write(2, SCRATCH_ADDR, 'h6c);
    expect_read(2, SCRATCH_ADDR, 'h6c);
    expect_quiet("reachable after reset");

    // before UPSTREAM is written a full relay buffer drops instead of holding
    hold_to_dut[0] = 1'b1;
    reset_tracking();
    for (int p = 1; p < port_count; p++) begin
      track_boundary[p] = 1000000;
      for (int i = 0; i < 90; i++)
        send_tracked(p, 0, i == 0 ? absolute + 22 * (p - 1) + 4 : 0);
    end
    for (int p = 1; p < port_count; p++)
      wait_sent(p, 90 * 66 + 400);
    step(100);
    expect_read(1, RELAY_DROP_ADDR, 13);
    expect_read(1, RELAY_DROP_ADDR + 1, 0);
    expect_read(3, SCRATCH_ADDR, 'h6c);
    hold_to_dut[0] = 1'b0;
    limit = cycle + 260 * 66;
    do begin
      step();
      delivered = track_delivered[1][0] + track_delivered[2][0] + track_delivered[3][0];
    end while (delivered < 257 && cycle < limit);
    step(200);
    delivered = track_delivered[1][0] + track_delivered[2][0] + track_delivered[3][0];
    if (delivered != 257)
      report("error", "RELAY", $sformatf("%0d relayed packets kept, expected 256 in the buffer and 1 in the frame register",
                                         delivered));
    for (int p = 1; p < port_count; p++)
      if (track_delivered[p][0] != (p == 3 ? 85 : 86) || track_last[p][0] != track_delivered[p][0] - 1)
        report("error", "RELAY", $sformatf("port %0d: %0d packets kept up to number %0d, expected the first %0d", p,
                                           track_delivered[p][0], track_last[p][0], p == 3 ? 85 : 86));

    // after the first write of UPSTREAM the receivers hold instead
    cfg_write(1, UPSTREAM_ADDR, 0);
    cfg_sync(1);
    hold_to_dut[0] = 1'b1;
    for (int p = 1; p < port_count; p++)
      for (int i = 0; i < 90; i++)
        send_tracked(p, 0, i == 0 ? absolute + 22 * (p - 1) + 4 : 0);
    step(90 * 66 + 600);
    if (send_queue[1].size() + send_queue[2].size() + send_queue[3].size() == 0)
      report("error", "RELAY", "downstream receivers never held with the relay buffer full");
    for (int p = 1; p < port_count; p++)
      send_queue[p].delete();
    hold_to_dut[0] = 1'b0;
    expect_read(0, RELAY_DROP_ADDR, 13, 6000);
    for (int p = 1; p < port_count; p++)
      track_boundary[p] = 1000000;
    step(70);
    apply_reset(8);
    reset_tracking();
    expect_quiet("reachable");
  endtask

  task automatic expect_reads(int port, int addresses[$], int values[$]);
    int data;
    foreach (addresses[i])
      send(port, config_packet(TYPE_READ, own_id, addresses[i], 0));
    foreach (addresses[i]) begin
      wait_reply(port, addresses[i], data, 3000);
      if (data != values[i])
        report("error", "CONFIG", $sformatf("read %03h gave %02h, expected %02h", addresses[i], data, values[i]));
    end
  endtask

  task automatic test_config();
    int addresses[$];
    int values[$];
    bit [63:0] packet;
    int at;
    int tag;
    int start;
    int data;

    // reset values
    addresses = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09, 'h0f, 'h22, 'h7f, 'hff, 'h180, 'h1ff};
    values = '{own_id, 0, 'h0f, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int a = 'h10; a <= 'h21; a++) begin
      addresses.push_back(a);
      values.push_back(0);
    end
    for (int g = 0; g < port_count; g++) begin
      addresses = {addresses, group_addr(g, 0), group_addr(g, 1), group_addr(g, 2), group_addr(g, 'h3f)};
      values = {values, 2, 0, 0, 0};
      for (int c = 0; c < 16; c += 15) begin
        addresses = {addresses, group_addr(g, channel_reg(c, 0)), group_addr(g, channel_reg(c, 1)),
                     group_addr(g, channel_reg(c, 2)), group_addr(g, channel_reg(c, 3))};
        values = {values, 'h20, 'h0f, 0, 0};
      end
    end
    expect_reads(0, addresses, values);
    check_trims("reset");

    // global registers and their widths
    cfg_write(0, SCRATCH_ADDR, 'ha7);
    cfg_write(0, UPSTREAM_ADDR, 'hfc);
    cfg_write(0, PORT_EN_ADDR, 'hf5);
    cfg_write(0, TRIG_CTRL_ADDR, 'hfc);
    cfg_write(0, CHIP_ID_ADDR, own_id ^ 'h5a);
    cfg_write(0, 'h09, 'h55);
    cfg_write(0, PERIOD_ADDR, 'h11);
    cfg_write(0, PERIOD_ADDR + 1, 'h22);
    cfg_write(0, PERIOD_ADDR + 2, 'h33);
    expect_reads(0, '{'h08, 'h01, 'h02, 'h03, 'h00, 'h09, 'h04, 'h05, 'h06, 'h07},
                 '{'ha7, 0, 'h05, 0, own_id, 0, 0, 0, 0, 0});
    cfg_write(0, PERIOD_ADDR + 3, 'h44);
    expect_reads(0, '{'h04, 'h05, 'h06, 'h07}, '{'h11, 'h22, 'h33, 'h44});
    for (int i = 0; i < 4; i++)
      cfg_write(0, PERIOD_ADDR + i, 0);
    cfg_write(0, PORT_EN_ADDR, 'h0f);

    // group and channel registers
    cfg_write(0, group_addr(1, channel_reg(5, 0)), 'h15);
    cfg_write(0, group_addr(3, channel_reg(15, 0)), 'hff);
    cfg_write(0, ALL_GROUPS + channel_reg(7, 0), 'h0a);
    cfg_write(0, group_addr(2, channel_reg(9, 1)), 'hf3);
    cfg_write(0, ALL_GROUPS + RESET_LEN, 5);
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 'hf9);
    expect_reads(0, '{group_addr(1, channel_reg(5, 0)), group_addr(3, channel_reg(15, 0)), group_addr(2, channel_reg(7, 0)),
                      group_addr(0, channel_reg(5, 0)), group_addr(2, channel_reg(9, 1)), group_addr(0, RESET_LEN),
                      group_addr(1, RESET_LEN), group_addr(2, RESET_LEN), group_addr(3, RESET_LEN),
                      group_addr(3, GROUP_TRIG_EN), ALL_GROUPS + channel_reg(7, 0), 'h04, 'h07},
                 '{'h15, 'h3f, 'h0a, 'h20, 'h03, 5, 5, 5, 5, 1, 'h0a, 0, 0});
    check_trims("after writes");

    // every channel's trim and control register, told apart by their values
    for (int c = 0; c < 16; c++) begin
      cfg_write(0, ALL_GROUPS + channel_reg(c, 0), 'h40 | (c * 5 + 1));
      cfg_write(0, ALL_GROUPS + channel_reg(c, 1), c);
    end
    for (int g = 1; g < port_count; g++)
      for (int c = g; c < 16; c += 3) begin
        cfg_write(0, group_addr(g, channel_reg(c, 0)), 63 - c - 16 * g);
        cfg_write(0, group_addr(g, channel_reg(c, 1)), 15 - c);
      end
    wait_sent(0, 6000);
    wait_executed();
    addresses.delete();
    values.delete();
    for (int c = 0; c < channel_count; c++) begin
      addresses = {addresses, group_addr(c / 16, channel_reg(c % 16, 0)), group_addr(c / 16, channel_reg(c % 16, 1))};
      values = {values, trim_mirror[c], channel_control[c]};
    end
    expect_reads(0, addresses, values);
    check_trims("after the register walk");
    for (int c = 0; c < 16; c++)
      cfg_write(0, ALL_GROUPS + channel_reg(c, 1), 'h0f);

    // one reset length written once changes every group
    cfg_sync(0);
    for (int g = 0; g < port_count; g++)
      disc(16 * g + 3, 60 * g + 7);
    wait_hits(600);
    cfg_write(0, group_addr(2, RESET_LEN), 0);
    cfg_write(0, group_addr(1, RESET_LEN), 9);
    expect_reads(0, '{ALL_GROUPS + RESET_LEN, group_addr(2, RESET_LEN)}, '{5, 0});
    disc(33, 200);
    disc(1, 100);
    disc(17, 33);
    disc(18, 34);
    step(18);
    disc(18, 35);
    step(1);
    disc(17, 36);
    wait_hits(800);
    expect_reads(0, '{group_addr(1, channel_reg(1, 2)), group_addr(1, channel_reg(2, 2)), group_addr(0, channel_reg(1, 2))},
                 '{'h00, 'h10, 'h00});

    // counters: a carry between the low and high byte reads
    for (int i = 0; i < 255; i++) begin
      packet = track_relayed_packet(1, i);
      packet[63] = ~packet[63];
      send_queue[1].push_back(raw_frame(packet, 1'b1));
    end
    for (int i = 0; i < 3; i++) begin
      packet = track_relayed_packet(2, i);
      packet[63] = ~packet[63];
      send_queue[2].push_back(raw_frame(packet, 1'b1));
    end
    for (int i = 0; i < 2; i++) begin
      packet = track_relayed_packet(3, i);
      packet[60] = 1'b1;
      packet[63] = ~packet[63];
      send_queue[3].push_back(raw_frame(packet, 1'b1));
    end
    send_queue[0].push_back(raw_frame(config_packet(TYPE_WRITE, own_id, SCRATCH_ADDR, 'h3c), 1'b0));
    for (int p = 0; p < port_count; p++)
      wait_sent(p, 255 * 66 + 500);
    step(100);
    expect_read(0, RX_ERR_ADDR + 2, 'hff);
    packet = track_relayed_packet(1, 255);
    packet[63] = ~packet[63];
    send_queue[1].push_back(raw_frame(packet, 1'b1));
    wait_sent(1);
    step(20);
    expect_reads(0, '{RX_ERR_ADDR + 3, RX_ERR_ADDR + 2, RX_ERR_ADDR + 3, RX_ERR_ADDR + 4, RX_ERR_ADDR + 5, RX_ERR_ADDR + 6,
                      RX_ERR_ADDR + 7, RX_ERR_ADDR, RX_ERR_ADDR + 1, SCRATCH_ADDR},
                 '{0, 0, 1, 3, 0, 2, 0, 1, 0, 'ha7});
    cfg_write(0, RX_ERR_ADDR + 2, 'h55);
    cfg_write(0, RX_ERR_ADDR + 5, 'h77);
    expect_reads(0, '{RX_ERR_ADDR + 2, RX_ERR_ADDR + 3, RX_ERR_ADDR + 4, RX_ERR_ADDR + 5}, '{0, 0, 3, 0});

    // a command behind group reads from the three downstream ports, one timestamp in all 64 channels
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 2);
    cfg_sync(0);
    periodic_stamps.delete();
    at = absolute + 20;
    for (int p = 1; p < port_count; p++)
      send_queue[p].push_back(packet_frame(config_packet(TYPE_READ, own_id, group_addr(p, GROUP_TRIG_EN), 0), 0, at - 1));
    tag = command_write(0, 1, -1, 1'b0, at);
    wait_started(0, tag, start);
    for (int p = 1; p < port_count; p++)
      if (send_started[p][send_started[p].size() - 1].start != start - 1)
        report("error", "BENCH", $sformatf("read on port %0d did not start one cycle before the command", p));
    for (int p = 1; p < port_count; p++) begin
      wait_reply(p, group_addr(p, GROUP_TRIG_EN), data);
      if (data != 2)
        report("error", "CONFIG", $sformatf("GROUP_TRIG_EN of group %0d read %02h, expected 02", p, data));
    end
    wait_hits(64 * 66 + 1500);
    if (command_executions.size() == 0)
      report("error", "COMMAND", "command trigger behind other commands never seen");
    else begin
      $display("note: command behind three reads executed %0d cycles after its stop bit",
               command_executions[command_executions.size() - 1] - start - 65);
      check_periodic_stamps("command behind other traffic", '{command_executions[command_executions.size() - 1]}, 64);
    end
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 0);
    cfg_sync(0);
    expect_quiet("config");
  endtask

  task automatic check_spacing(int first, int interval, string where);
    for (int i = first + 1; i < periodic_log.size(); i++)
      if (periodic_log[i] - periodic_log[i - 1] != interval)
        report("error", "TRIGGER", $sformatf("%s: periodic pulses %0d cycles apart, expected %0d", where,
                                             periodic_log[i] - periodic_log[i - 1], interval));
  endtask

  task automatic wait_pulses(int count, int limit = 2000);
    int deadline;
    deadline = cycle + limit;
    while (periodic_log.size() < count && cycle < deadline)
      step();
    if (periodic_log.size() < count)
      report("error", "TRIGGER", $sformatf("only %0d periodic pulses", periodic_log.size()));
  endtask

  task automatic test_triggers();
    real instant;
    int start;
    int next_pulse;
    int loaded;
    int pairs[4] = '{'h05, 'h07, 'h0b, 'h0d};
    int tag;
    int between;
    int executed;
    int stamps[$];
    int none[$];
    int command_cycles[$] = '{0, 0, 0};

    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 7);
    cfg_write(0, TRIG_CTRL_ADDR, 2);
    cfg_sync(0);

    // one timestamp in all 64 channels, whatever the instant of the edge within its cycle
    start = cycle;
    for (int k = 0; k < 8; k++) begin
      for (int c = k; c < channel_count; c += 8)
        disc(c, (c * 11 + 3) & 255);
      instant = period_ns * 0.1;
      #(instant);
    end
    step();
    if (cycle != start + 1)
      report("error", "BENCH", "discriminator edges spread over two cycles");
    wait_hits(64 * 66 + 1500);
    external();
    wait_hits(64 * 66 + 1500);

    // coincidence at the channel: external in cycle x meets threshold edges of x+1, x+2 and x+3
    for (int g = 1; g < port_count; g++)
      cfg_write(0, group_addr(g, GROUP_TRIG_EN), 1);
    cfg_write(0, group_addr(0, channel_reg(8, 1)), 'h07);
    cfg_write(0, group_addr(0, channel_reg(9, 1)), 'h0e);
    cfg_sync(0);
    external();
    step();
    disc(6, 66);
    step();
    disc(5, 55);
    step();
    disc(7, 77);
    disc(9, 99);
    wait_hits(20 * 66 + 1000);

    // lost flag
    start = cycle;
    cfg_write(0, group_addr(1, channel_reg(4, 1)), 'h0d);
    cfg_sync(0);
    start = cycle;
    disc(17, 10);
    disc(18, 20);
    disc(19, 30);
    disc(20, 40);
    step(4);
    disc(17, 11);
    step(5);
    disc(19, 31);
    step(1);
    disc(18, 21);
    step(30);
    disc(18, 22);
    disc(19, 32);
    wait_hits(600);
    cfg_write(0, group_addr(1, channel_reg(4, 1)), 'h0f);
    cfg_sync(0);
    disc(20, 41);
    wait_hits(600);

    // periodic trigger in channel 48 only
    for (int c = 1; c < 16; c++)
      cfg_write(0, ALL_GROUPS + channel_reg(c, 1), 'h0b);
    cfg_write(0, group_addr(0, GROUP_TRIG_EN), 5);
    cfg_write(0, group_addr(3, GROUP_TRIG_EN), 7);
    cfg_write(0, PERIOD_ADDR, 40);
    cfg_write(0, PERIOD_ADDR + 1, 0);
    cfg_write(0, PERIOD_ADDR + 2, 0);
    cfg_write(0, PERIOD_ADDR + 3, 0);
    cfg_write(0, TRIG_CTRL_ADDR, 1);
    cfg_sync(0);
    vin[48] = 123;
    wait_pulses(4);
    check_spacing(0, 40, "interval 40");

    // a new interval waits in the shadow until its last byte
    cfg_write(0, PERIOD_ADDR, 25);
    cfg_sync(0);
    wait_pulses(periodic_log.size() + 2);
    check_spacing(0, 40, "interval 40 with a shadow write");
    loaded = periodic_log.size();
    cfg_write(0, PERIOD_ADDR + 3, 0);
    wait_until(cycle + 300);
    begin
      int interval;
      int shorter;
      interval = 40;
      shorter = 0;
      for (int i = loaded; i < periodic_log.size(); i++) begin
        int gap;
        gap = periodic_log[i] - periodic_log[i - 1];
        if (interval == 40 && gap != 40) begin
          if (gap > 40 + 25)
            report("error", "TRIGGER", $sformatf("%0d cycles to the first pulse of the new interval", gap));
          interval = 25;
        end else if (interval == 25) begin
          shorter++;
          if (gap != 25)
            report("error", "TRIGGER", $sformatf("periodic pulses %0d cycles apart, expected 25", gap));
        end
      end
      if (shorter < 3)
        report("error", "TRIGGER", "the new interval never took effect");
    end

    // periodic against threshold, then external against periodic
    next_pulse = periodic_log[periodic_log.size() - 1] + 25;
    wait_until(next_pulse - 1);
    disc(48, 200);
    cfg_write(0, TRIG_CTRL_ADDR, 3);
    cfg_sync(0);
    next_pulse = periodic_log[periodic_log.size() - 1] + 25;
    while (next_pulse - 3 <= cycle)
      next_pulse += 25;
    wait_until(next_pulse - 3);
    external();
    step(4);
    cfg_write(0, TRIG_CTRL_ADDR, 0);
    cfg_sync(0);
    wait_hits(40 * 66 + 1000);

    // a write 2, 3 and 4 cycles ahead of a TRIG_CMD, from channel 48 alone taking periodic triggers. Group enables
    // add channel 0, drop channel 48 and add channel 16, then channel registers add 17, drop 0 and add 1.
    periodic_stamps.delete();
    periodic_sources.delete();
    write_then_command(group_addr(0, GROUP_TRIG_EN), 7, 2, command_cycles[0]);
    write_then_command(group_addr(3, GROUP_TRIG_EN), 5, 3, command_cycles[1]);
    write_then_command(group_addr(1, GROUP_TRIG_EN), 3, 4, command_cycles[2]);
    wait_hits(20 * 66 + 1000);
    check_command_hits("GROUP_TRIG_EN ahead of TRIG_CMD", command_cycles,
                       '{64'h0001_0000_0000_0001, 64'h0000_0000_0000_0001, 64'h0000_0000_0001_0001});
    write_then_command(group_addr(1, channel_reg(1, 1)), 'h0f, 2, command_cycles[0]);
    write_then_command(group_addr(0, channel_reg(0, 1)), 'h0e, 3, command_cycles[1]);
    write_then_command(group_addr(0, channel_reg(1, 1)), 'h0f, 4, command_cycles[2]);
    wait_hits(20 * 66 + 1000);
    check_command_hits("CHAN_CTRL ahead of TRIG_CMD", command_cycles,
                       '{64'h0000_0000_0003_0001, 64'h0000_0000_0003_0000, 64'h0000_0000_0003_0002});

    // every pair of trigger types meets in every channel, and the periodic trigger alone
    for (int c = 0; c < 16; c++)
      cfg_write(0, ALL_GROUPS + channel_reg(c, 1), pairs[c % 4]);
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 7);
    cfg_write(0, PERIOD_ADDR, 'hd0);
    cfg_write(0, PERIOD_ADDR + 1, 'h07);
    cfg_write(0, PERIOD_ADDR + 2, 0);
    cfg_write(0, PERIOD_ADDR + 3, 0);
    cfg_write(0, TRIG_CTRL_ADDR, 3);
    cfg_sync(0);
    wait_pulses(periodic_log.size() + 1, 4000);
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        for (int c = 0; c < 16; c++)
          cfg_write(0, ALL_GROUPS + channel_reg(c, 1), pairs[(c + round) % 4]);
        cfg_sync(0);
      end
      if (periodic_next - 2 <= cycle)
        report("error", "BENCH", "channel setup overran the periodic interval");
      wait_until(periodic_next - 2);
      external();
      step(2);
      for (int c = 0; c < channel_count; c++)
        disc(c, (c * 37 + round * 71 + 5) & 255);
      step(6);
    end
    cfg_write(0, TRIG_CTRL_ADDR, 0);
    for (int c = 0; c < 16; c++)
      cfg_write(0, ALL_GROUPS + channel_reg(c, 1), 'h0f);
    cfg_sync(0);
    wait_hits(400 * 66);
    periodic_stamps.delete();

    // command triggers, with group 1, channel 5 and channel 40 left out
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 3);
    cfg_write(0, group_addr(1, GROUP_TRIG_EN), 5);
    cfg_write(0, group_addr(0, channel_reg(5, 1)), 'h0b);
    cfg_write(0, group_addr(2, channel_reg(8, 1)), 'h0e);
    cfg_sync(0);
    tag = command_write(0, 1);
    wait_started(0, tag, start);
    wait_hits(46 * 66 + 1000);
    check_periodic_stamps("upstream command", '{start + 65 + 5}, 46);
    tag = command_write(2, 'h81);
    wait_started(2, tag, start);
    wait_hits(46 * 66 + 1000);
    check_periodic_stamps("downstream command", '{start + 65 + 4}, 46);

    // bit 0 clear fires nothing, and the register reads 0
    void'(command_write(0, 'hfe));
    wait_sent(0);
    step(100);
    expect_read(0, TRIG_CMD_ADDR, 0);
    check_periodic_stamps("TRIG_CMD with bit 0 clear", none, 0);

    // channel 3 converting when the command arrives, channel 49 with a threshold edge in the same cycle
    tag = command_write(0, 1);
    wait_started(0, tag, start);
    executed = start + 65 + 5;
    wait_until(executed - 2);
    disc(3, 99);
    step(2);
    disc(49, 98);
    wait_hits(46 * 66 + 1000);
    check_periodic_stamps("command at a busy channel", '{executed}, 45);

    // generator at 200 cycles in group 3, one command between two pulses and one on a pulse
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_write(0, group_addr(3, GROUP_TRIG_EN), 3);
    cfg_write(0, PERIOD_ADDR, 200);
    cfg_write(0, PERIOD_ADDR + 1, 0);
    cfg_write(0, PERIOD_ADDR + 2, 0);
    cfg_write(0, PERIOD_ADDR + 3, 0);
    cfg_write(0, TRIG_CTRL_ADDR, 1);
    cfg_sync(0);
    loaded = periodic_log.size();
    wait_pulses(loaded + 2);
    next_pulse = periodic_next;
    if (next_pulse - 100 <= cycle + 4)
      report("error", "BENCH", "generator pulse too close to place the commands");
    between = command_write(0, 1, -1, 1'b1, next_pulse + 100 - 70 + absolute - cycle);
    tag = command_write(0, 1, -1, 1'b1, next_pulse + 200 - 70 + absolute - cycle);
    wait_started(0, between, start);
    if (start + 70 != next_pulse + 100)
      report("error", "BENCH", $sformatf("command between pulses started in cycle %0d, planned %0d", start, next_pulse + 30));
    wait_started(0, tag, start);
    if (start + 70 != next_pulse + 200)
      report("error", "BENCH", $sformatf("command on a pulse started in cycle %0d, planned %0d", start, next_pulse + 130));
    wait_pulses(periodic_log.size() + 2);
    cfg_write(0, TRIG_CTRL_ADDR, 0);
    cfg_sync(0);
    wait_hits(150 * 66);
    check_spacing(loaded, 200, "generator with command triggers");
    stamps = '{next_pulse + 100};
    for (int i = loaded; i < periodic_log.size(); i++)
      stamps.push_back(periodic_log[i]);
    check_periodic_stamps("generator with command triggers", stamps, 16);

    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 0);
    cfg_write(0, group_addr(0, channel_reg(5, 1)), 'h0f);
    cfg_write(0, group_addr(2, channel_reg(8, 1)), 'h0f);
    cfg_sync(0);
    expect_quiet("triggers");
  endtask

  task automatic test_fifo_full();
    int count[64] = '{default: 0};
    int next_disc[64];
    int stop_at;
    int last_conversion = 0;
    int stored[64];
    int held;
    int addresses[$];
    int values[$];

    strict_take = 1'b0;
    hold_to_dut[0] = 1'b1;
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(1);

    // the even channels fill the FIFO, the hit links and their own buffers
    for (int c = 0; c < channel_count; c += 2)
      next_disc[c] = cycle + 2 + c % 5;
    stop_at = cycle + 1600;
    while (cycle < stop_at) begin
      for (int c = 0; c < channel_count; c += 2)
        if (cycle >= next_disc[c]) begin
          disc(c, (c * 7 + count[c] * 29) & 255);
          count[c]++;
          next_disc[c] = cycle + 14 + (count[c] + c) % 3;
        end
      step();
    end
    for (int c = 0; c < channel_count; c++)
      if (last_start[c] > last_conversion)
        last_conversion = last_start[c];

    // the odd channels then keep 0 to 6 hits, and a full buffer refuses one more trigger
    for (int c = 0; c < channel_count; c++)
      stored[c] = c % 2 == 0 ? HIT_DEPTH : (c / 2) % (HIT_DEPTH + 1);
    for (int k = 0; k <= HIT_DEPTH; k++) begin
      for (int c = 1; c < channel_count; c += 2)
        if (k < stored[c] || stored[c] == HIT_DEPTH)
          disc(c, (c * 11 + k * 23) & 255);
      step(14);
    end
    step(10);
    held = 1024 + 16 + 1;
    for (int c = 0; c < channel_count; c++)
      held += stored[c];
    $display("note: %0d hits held in the block, the even channels took their last trigger in cycle %0d", outstanding_hits(),
             last_conversion);

    // the FIFO, the receive queues and the upstream frame register are full, the hit buffers as set
    if (outstanding_hits() != held)
      report("error", "HIT_FIFO", $sformatf("%0d hits held with the upstream port stopped, expected %0d", outstanding_hits(), held));
    if (refused_idle == 0)
      report("error", "HITS", "no idle channel refused a trigger with its hit buffer full");

    // the FIFO filled once and the upstream frame register took one packet, then the channel status
    // registers, all read on a downstream port
    addresses = '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1};
    values = '{(1024 + 1) & 'hff, (1024 + 1) >> 8};
    for (int c = 0; c < channel_count; c++) begin
      addresses.push_back(group_addr(c / 16, channel_reg(c % 16, 2)));
      values.push_back((lost_requests[c].size() > 0 ? 'h10 : 0) | (stored[c] << 1));
    end
    expect_reads(1, addresses, values);

    // every buffer full, and one more trigger refused in each odd channel
    for (int k = 0; k <= HIT_DEPTH; k++) begin
      for (int c = 1; c < channel_count; c += 2)
        if (stored[c] + k <= HIT_DEPTH)
          disc(c, (c * 19 + k * 41) & 255);
      step(14);
    end
    step(10);
    if (outstanding_hits() != 1024 + 16 + 1 + channel_count * HIT_DEPTH)
      report("error", "HIT_FIFO", $sformatf("%0d hits held with every hit buffer full, expected %0d", outstanding_hits(),
                                            1024 + 16 + 1 + channel_count * HIT_DEPTH));
    hold_to_dut[0] = 1'b0;
    wait_hits(1500 * 66);

    // every hit passed the FIFO once, and only a write of the low byte clears the count
    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{hits_matched & 'hff, (hits_matched >> 8) & 'hff});
    cfg_write(1, HIT_WRITES_ADDR + 1, 'h5a);
    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{hits_matched & 'hff, (hits_matched >> 8) & 'hff});
    cfg_write(1, HIT_WRITES_ADDR, 'h5a);
    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{0, 0});
    expect_quiet("fifo_full");
  endtask

  task automatic test_resets();
    int phase[4];
    int tag;
    int start;
    int none[$];
    int seen_tx[4][66] = '{default: '{default: 0}};
    int covered_tx;
    int addresses[$];
    int values[$];

    for (int i = 0; i < 66; i++) begin
      // random state and traffic
      cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
      case (i % 4)
        0: cfg_write(0, SCRATCH_ADDR, $urandom_range(255));
        1: cfg_write(0, ALL_GROUPS + RESET_LEN, $urandom_range(1, 4));
        2: cfg_write(0, ALL_GROUPS + channel_reg($urandom_range(15), 0), $urandom_range(63));
        default: cfg_write(0, PERIOD_ADDR, $urandom_range(255));
      endcase
      cfg_write(0, TRIG_CTRL_ADDR, 2);
      wait_sent(0, 600);
      step(40);
      for (int p = 0; p < port_count; p++)
        repeat (2) send_tracked(p);
      repeat ($urandom_range(20, 70)) begin
        if ($urandom_range(3) == 0)
          for (int c = $urandom_range(63); c < channel_count; c += $urandom_range(5, 20))
            if (!afe_disc[c])
              disc(c, $urandom_range(255));
        if ($urandom_range(40) == 0 && !ext_trig && cycle - external_fell > 4)
          external();
        for (int p = 0; p < port_count; p++)
          hold_to_dut[p] = $urandom_range(15) == 0;
        step();
      end
      for (int p = 0; p < port_count; p++) begin
        hold_to_dut[p] = 1'b0;
        wait_sent(p, 400);
      end

      // every frame phase on every port over the run, with traffic still moving
      for (int p = 0; p < port_count; p++)
        phase[p] = (i + 17 * p + 5) % 66;
      reset_at_phase(phase, i % 2 == 1 ? int'($urandom_range(10, 254)) : -1);
      for (int p = 0; p < port_count; p++)
        if (cut_phase[p] >= 0)
          seen_tx[p][cut_phase[p]]++;

      // nothing moves in the first cycles, then the first allowed cycle is used
      wait_until(4);
      for (int c = 0; c < channel_count; c += 9)
        disc(c, c);
      external();
      check_release_holds();
      if (i % 4 == 0) begin
        addresses = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h08, 'h10, 'h12, 'h14, 'h16, 'h18, 'h1a, 'h1c, 'h1e, 'h20,
                      group_addr(1, RESET_LEN), group_addr(2, GROUP_TRIG_EN), group_addr(3, channel_reg(6, 1))};
        values = '{own_id, 0, 'h0f, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 0, 'h0f};
        expect_reads(0, addresses, values);
        check_trims("after reset");
      end
    end

    // a reset in every cycle of a conversion, from its trigger to the hit leaving the channel
    for (int phase = 0; phase < 14; phase++) begin
      cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
      cfg_sync(0);
      for (int c = 0; c < channel_count; c++)
        disc(c, (c * 13 + phase * 29) & 255);
      step(2 + phase);
      apply_reset(8);
      wait_until(4);
      for (int c = 0; c < channel_count; c += 7)
        disc(c, c);
      step(30);
    end

    // the first frames allowed after reset are a group enable and a TRIG_CMD on two ports, both stop bits in cycle
    // t. The downstream one competes from t+2 and is executed in t+4, the upstream one from t+3, so it waits and is
    // executed in t+6. A command that comes downstream therefore finds every group disabled.
    for (int order = 0; order < 2; order++) begin
      int enable_port;
      int command_port;
      int enable_tag;
      int enable_start;
      enable_port = order == 0 ? 0 : 2;
      command_port = order == 0 ? 2 : 0;
      apply_reset(8);
      wait_until(4);
      enable_tag = config_write(enable_port, ALL_GROUPS + GROUP_TRIG_EN, 2);
      tag = command_write(command_port, 1);
      wait_started(command_port, tag, start);
      wait_started(enable_port, enable_tag, enable_start);
      if (enable_start != start)
        report("error", "BENCH", $sformatf("group enable started in cycle %0d, command in cycle %0d", enable_start, start));
      wait_hits(64 * 66 + 1500);
      if (order == 0) begin
        check_periodic_stamps("TRIG_CMD downstream and group enable upstream after reset", none, 0);
        expect_read(0, group_addr(3, GROUP_TRIG_EN), 2);
      end else begin
        check_periodic_stamps("group enable downstream and TRIG_CMD upstream after reset", '{start + 65 + 6}, 64);
      end
    end

    // the same two frames back to back on one port, then a reset in each cycle from the command's execution to
    // the channels
    for (int phase = 0; phase < 4; phase++) begin
      apply_reset(8);
      wait_until(4);
      cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 2);
      tag = command_write(0, 1);
      wait_started(0, tag, start);
      if (send_started[0].size() < 2 || send_started[0][send_started[0].size() - 2].start != start - 66)
        report("error", "BENCH", "group enable and command did not follow back to back after reset");
      if (phase == 0) begin
        wait_hits(64 * 66 + 1500);
        check_periodic_stamps("command first after reset", '{start + 65 + 5}, 64);
      end else begin
        wait_until(start + 65 + 5 + phase - 2);
        apply_reset(8);
        step(40);
        check_periodic_stamps("reset with a command on its way", none, 0);
      end
    end

    // the last run completes
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(0);
    for (int p = 0; p < port_count; p++)
      repeat (3) send_tracked(p);
    for (int c = 0; c < channel_count; c += 5)
      disc(c, 255 - c);
    wait_tracked(3000);
    wait_hits(2000);
    covered_tx = 0;
    for (int p = 0; p < port_count; p++)
      for (int b = 0; b < 66; b++)
        covered_tx += seen_tx[p][b] > 0;
    $display("note: resets cut %0d of 264 transmit frame phases, and met every receive phase on every port", covered_tx);
    expect_quiet("resets");
  endtask

  typedef struct {
    string kind;
    int at;
    int first;
    int second;
    bit [63:0] packet;
  } stim_event_t;

  function automatic int packet_class(bit [63:0] packet);
    if (packet[9:2] == 5 && packet[1:0] == TYPE_HIT)
      return 0;
    if (packet[9:2] == 5 && packet[1:0] == TYPE_READ)
      return 1;
    return 2;
  endfunction

  task automatic replay_case(string name);
    int file;
    int fields;
    int end_at;
    int offset;
    string kind;
    stim_event_t events[$];
    stim_event_t item;
    bit [63:0] wanted[4][$];
    bit [63:0] got[4][$];
    int port;
    bit [63:0] packet;

    file = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (file == 0) begin
      report("error", "MODEL_CASES", $sformatf("cannot open tests/cases/%s.stim", name));
      return;
    end
    end_at = -1;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1)
        break;
      item.kind = kind;
      item.first = 0;
      item.second = 0;
      item.packet = '0;
      case (kind)
        "D": fields = $fscanf(file, "%d %d %d", item.at, item.first, item.second);
        "X", "E": fields = $fscanf(file, "%d", item.at);
        "P": fields = $fscanf(file, "%d %d %h", item.at, item.first, item.packet);
        "H": fields = $fscanf(file, "%d %d %d", item.at, item.first, item.second);
        default: begin
          report("error", "MODEL_CASES", $sformatf("%s.stim: unknown event %s", name, kind));
          break;
        end
      endcase
      events.push_back(item);
      if (kind == "E")
        end_at = item.at;
    end
    $fclose(file);
    if (end_at < 0)
      report("error", "MODEL_CASES", $sformatf("%s.stim has no end", name));

    file = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (file == 0) begin
      report("error", "MODEL_CASES", $sformatf("cannot open tests/cases/%s.expect", name));
      return;
    end
    while ($fscanf(file, "%d %h", port, packet) == 2)
      wanted[port].push_back(packet);
    $fclose(file);

    chip_id = 8'd5;
    engine_on = 1'b0;
    for (int c = 0; c < channel_count; c++)
      vin[c] = 0;
    apply_reset(10);
    for (int g = 0; g < port_count; g++)
      reset_length[g] = -1;
    offset = absolute - cycle;
    foreach (events[i]) begin
      wait_until(events[i].at);
      case (events[i].kind)
        "D": begin
          vin[events[i].first] = events[i].second;
          disc(events[i].first, events[i].second, 4);
        end
        "X": external(4);
        "P": send_queue[events[i].first].push_back(packet_frame(events[i].packet, 0, events[i].at + offset));
        "H": hold_to_dut[events[i].first] = events[i].second[0];
        default: ;
      endcase
    end
    wait_until(end_at);
    for (int p = 0; p < port_count; p++) begin
      foreach (received[p][i])
        got[p].push_back(received[p][i].packet);
      received[p].delete();
      if (send_queue[p].size() > 0)
        report("error", "MODEL_CASES", $sformatf("%s: %0d frames for port %0d never sent", name, send_queue[p].size(), p));
      for (int k = 0; k < 3; k++) begin
        bit [63:0] want_class[$];
        bit [63:0] got_class[$];
        foreach (wanted[p][i])
          if (packet_class(wanted[p][i]) == k)
            want_class.push_back(wanted[p][i]);
        foreach (got[p][i])
          if (packet_class(got[p][i]) == k)
            got_class.push_back(got[p][i]);
        for (int i = 0; i < want_class.size() || i < got_class.size(); i++)
          if (i >= got_class.size())
            report("error", "MODEL_CASES", $sformatf("%s port %0d: missing %s", name, p, describe(want_class[i])));
          else if (i >= want_class.size())
            report("error", "MODEL_CASES", $sformatf("%s port %0d: extra %s", name, p, describe(got_class[i])));
          else if (got_class[i] !== want_class[i])
            report("error", "MODEL_CASES", $sformatf("%s port %0d packet %0d of its class: %s, expected %s", name, p, i,
                                                     describe(got_class[i]), describe(want_class[i])));
      end
      hold_to_dut[p] = 1'b0;
    end
    $display("case %s: %0d packets expected, replayed to cycle %0d", name,
             wanted[0].size() + wanted[1].size() + wanted[2].size() + wanted[3].size(), end_at);
  endtask

  task automatic test_model_cases();
    string names[$] = '{"basic", "relay", "triggers"};
    foreach (names[i])
      replay_case(names[i]);
  endtask

  // HIT_WRITES across its wrap and RX_ERR of port 3 at its top, with hits and bad frames flowing throughout
  localparam int HELD_WRITES = 1024 + 1;
  localparam int WRAP_BACKLOG = 1200;
  localparam int ERROR_PORT = 3;
  bit wrap_traffic = 1'b0;
  bit wrap_triggers = 1'b0;

  function automatic int frames_started(int port, int by);
    int total;
    total = send_started[port].size();
    while (total > 0 && send_started[port][total - 1].start > by)
      total--;
    return total;
  endfunction

  // Channels are triggered in turn only while fewer than WRAP_BACKLOG hits are on their way, which keeps the FIFO
  // full without filling any hit buffer, so no trigger is lost.
  task automatic wrap_stimulus();
    int channel = 0;
    int count = 0;
    int bad = 0;
    bit [63:0] packet;

    while (wrap_traffic) begin
      if (send_queue[ERROR_PORT].size() < 2) begin
        packet = track_relayed_packet(ERROR_PORT, bad++);
        packet[63] = ~packet[63];
        send_queue[ERROR_PORT].push_back(raw_frame(packet, 1'b1));
      end
      if (wrap_triggers && !afe_disc[channel] && outstanding_hits() < WRAP_BACKLOG) begin
        disc(channel, (channel * 7 + count * 29) & 255);
        channel = (channel + 1) % channel_count;
        count++;
      end
      step();
    end
  endtask

  // The upstream port is held first, so that the FIFO and the upstream frame register fill and HIT_WRITES
  // stands still at the hits seen plus the 1,025 held. Every read goes to port 1, because the counters share
  // one holding register.
  task automatic check_held_counters(string moment);
    int base;
    int bytes[4];
    int written;
    int wanted;
    int errors;
    int lowest;
    int highest;

    hold_to_dut[0] = 1'b1;
    step(300);
    written = hits_matched + HELD_WRITES;
    wanted = written & 'hffff;
    base = send_started[1].size();
    send(1, config_packet(TYPE_READ, own_id, HIT_WRITES_ADDR, 0));
    send(1, config_packet(TYPE_READ, own_id, HIT_WRITES_ADDR + 1, 0));
    send(1, config_packet(TYPE_READ, own_id, RX_ERR_ADDR + 2 * ERROR_PORT, 0));
    send(1, config_packet(TYPE_READ, own_id, RX_ERR_ADDR + 2 * ERROR_PORT + 1, 0));
    wait_reply(1, HIT_WRITES_ADDR, bytes[0]);
    wait_reply(1, HIT_WRITES_ADDR + 1, bytes[1]);
    wait_reply(1, RX_ERR_ADDR + 2 * ERROR_PORT, bytes[2]);
    wait_reply(1, RX_ERR_ADDR + 2 * ERROR_PORT + 1, bytes[3]);
    hold_to_dut[0] = 1'b0;

    $display("%s: HIT_WRITES read %02h then %02h, expected %04h for %0d hits written, cycle %0d", moment, bytes[0],
             bytes[1], wanted, written, cycle);
    if (bytes[0] != (wanted & 'hff))
      report("error", "HIT_WRITES", $sformatf("%s: HIT_WRITES low byte read %02h, expected %02h of %04h", moment,
                                              bytes[0], wanted & 'hff, wanted));
    if (bytes[1] != wanted >> 8)
      report("error", "HIT_WRITES", $sformatf("%s: HIT_WRITES high byte read %02h, expected %02h of %04h", moment,
                                              bytes[1], wanted >> 8, wanted));

    // frames that ended well before the low-byte read are counted, and none that started after its reply
    lowest = frames_started(ERROR_PORT, send_started[1][base + 2].start - 30);
    highest = frames_started(ERROR_PORT, cycle);
    errors = bytes[2] | bytes[3] << 8;
    $display("%s: RX_ERR of port %0d read %04h after %0d to %0d frames with a parity error", moment, ERROR_PORT, errors,
             lowest, highest);
    lowest = lowest < 'hffff ? lowest : 'hffff;
    highest = highest < 'hffff ? highest : 'hffff;
    if (errors < lowest || errors > highest)
      report("error", "RX_ERR", $sformatf("%s: RX_ERR of port %0d read %04h, expected %04h to %04h", moment, ERROR_PORT,
                                          errors, lowest, highest));
  endtask

  task automatic test_hit_writes_wrap();
    watchdog_cycles = 4500000;
    wrap_traffic = 1'b1;
    fork
      wrap_stimulus();
    join_none
    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
    cfg_sync(0);
    wrap_triggers = 1'b1;

    // 40 writes either side of the wrap
    while (hits_matched + HELD_WRITES < 'h10000 - 40)
      step();
    check_held_counters("before the wrap");
    while (hits_matched + HELD_WRITES < 'h10000 + 40)
      step();
    check_held_counters("after the wrap");

    // RX_ERR at 0xffff, and still there 20 bad frames later
    while (frames_started(ERROR_PORT, cycle - 100) < 'hffff + 20)
      step();
    check_held_counters("saturated");
    while (frames_started(ERROR_PORT, cycle - 100) < 'hffff + 40)
      step();
    check_held_counters("still saturated");

    // stop with the upstream port held, so that no hit is on the line when the expected ones are dropped
    wrap_triggers = 1'b0;
    step(40);
    wrap_traffic = 1'b0;
    hold_to_dut[0] = 1'b1;
    wait_sent(ERROR_PORT, 300);
    step(300);
    $display("note: %0d hits seen, %0d bad frames sent on port %0d, %0d hits left inside the block", hits_matched,
             send_count[ERROR_PORT], ERROR_PORT, outstanding_hits());
    for (int c = 0; c < channel_count; c++)
      expected[c].delete();
    expect_quiet("hit_writes_wrap");
  endtask

  // each test runs in its own process, because Verilator compiles one process that holds every test
  // for many minutes
  string test_names[$] = '{"workload", "hitlink", "sar", "broadcast", "heldport", "resync", "reachable", "config",
                           "triggers", "fifo_full", "resets", "model_cases", "hit_writes_wrap"};
  int running = -1;
  bit finished = 1'b0;

  initial begin
    wait (running == 0);
    test_workload();
    finished = 1'b1;
  end

  initial begin
    wait (running == 1);
    test_hitlink();
    finished = 1'b1;
  end

  initial begin
    wait (running == 2);
    test_sar();
    finished = 1'b1;
  end

  initial begin
    wait (running == 3);
    test_broadcast();
    finished = 1'b1;
  end

  initial begin
    wait (running == 4);
    test_heldport();
    finished = 1'b1;
  end

  initial begin
    wait (running == 5);
    test_resync();
    finished = 1'b1;
  end

  initial begin
    wait (running == 6);
    test_reachable();
    finished = 1'b1;
  end

  initial begin
    wait (running == 7);
    test_config();
    finished = 1'b1;
  end

  initial begin
    wait (running == 8);
    test_triggers();
    finished = 1'b1;
  end

  initial begin
    wait (running == 9);
    test_fifo_full();
    finished = 1'b1;
  end

  initial begin
    wait (running == 10);
    test_resets();
    finished = 1'b1;
  end

  initial begin
    wait (running == 11);
    test_model_cases();
    finished = 1'b1;
  end

  initial begin
    wait (running == 12);
    test_hit_writes_wrap();
    finished = 1'b1;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_tracking();
    for (int c = 0; c < channel_count; c++) begin
      vin[c] = 0;
      last_busy_end[c] = -1000;
      disc_fall[c] = 0;
    end
    apply_reset(10);
    checker_self_test();
    tests_started = 1'b1;
    foreach (test_names[i])
      if (test_names[i] == test_name)
        running = i;
    if (running < 0)
      report("error", "BENCH", $sformatf("unknown test %s", test_name));
    else
      wait (finished);
    wait (!partition_busy);
    step(4);
    if (engine_on && outstanding_hits() > 0)
      report("error", "HITS", $sformatf("%0d hits expected but never seen", outstanding_hits()));
    if (engine_on)
      expect_quiet("end of test");
    $display("test %s: %0d hits matched, %0d cycles", test_name, hits_matched, cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
