--- a/model/README.rst
+++ b/model/README.rst
@@ -58,9 +58,12 @@
    * - triggers
      - Coincident discriminator and external edges, losses during a conversion, in its write cycle and after
        it, the last busy and first free cycle for reset lengths 2 and 5, a disabled channel and a disabled
-       threshold, and CHAN_STATUS reads with a pending lost-hit flag.
-     - 82
-     - 6800
+       threshold, and CHAN_STATUS reads with a pending lost-hit flag. Command triggers into group 2 from the
+       upstream port and from port 2, one with bit 0 clear, one meeting a threshold edge and busy channels,
+       then the periodic generator at 150 cycles with a broadcast command between two pulses and a command on
+       a pulse.
+     - 193
+     - 13900
 
 Timing
 ------
@@ -73,10 +76,20 @@
 after the trigger is taken. An external or periodic trigger therefore
 converts that held value.
 
+A command with nothing ahead of it is executed in a fixed cycle, 5 cycles
+after its stop bit on the upstream port and 4 on a downstream port. The model
+executes such a command exactly then. A TRIG_CMD pulse, the start of the
+periodic generator and a load of PERIOD therefore have exact timing, and the
+generator's first pulse comes N cycles after the cycle that follows the
+execution. A command pulse and a generator pulse in one cycle are one
+periodic request.
+
 The specification bounds, but does not fix, the cycle in which a frame is
-received, a command is executed or a frame is sent. The model uses the
-nominal values below, and it refuses a stimulus whose result would depend on
-them by raising ``CaseError``.
+received, a command with traffic ahead of it is executed, a group register
+write reaches the channels or a frame is sent. The model uses the nominal
+values below, and it refuses a stimulus whose result would depend on them by
+raising ``CaseError``. This covers a TRIG_CMD, or a generator pulse after a
+start or load, from a command that was not executed in its fixed cycle.
 
 .. list-table::
    :header-rows: 1
@@ -94,7 +107,7 @@
    * - Reply ready to a read on the same port
      - none
      - 198 cycles (three frames)
-   * - Setting changed to a trigger or a conversion
+   * - Group register or delayed global setting changed to a trigger or a conversion
      - 0 cycles
      - 40 cycles either way
    * - Counter or CHAN_STATUS change to a read of it
@@ -136,9 +149,6 @@
   classes is not checked.
 * Exact hit-buffer back-pressure and a full hit FIFO. The credit loop and the
   collector are modelled with nominal latencies, and no case fills the FIFO.
-* The phase of the periodic trigger. The generator and its priority are
-  modelled, but its first pulse depends on when the write to PERIOD or
-  TRIG_CTRL is executed, so the cases do not use it.
 * Delays that the testbench adds by obeying ``relay_rx_hold``. The cases are
   built so that no hold is met.
 * Framing errors, resync after a framing error, receive-queue overflow and
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -216,6 +216,28 @@
     # settings read back
     for index, address in enumerate((0x100, group_address(1, 0), 0x003, channel_address(9, 1))):
         case.read(3500 + READ_SPACING * index, address)
+
+    # command triggers into group 2, channel 40 with its periodic trigger disabled
+    case.write(4600, group_address(2, 1), 0x07)
+    case.write(4750, channel_address(40, 1), 0x0B)
+    case.write(4900, 0x009, 0x01)
+    case.write(5100, 0x009, 0xFE)
+    case.disc(5360, 35, 140)
+    case.write(5300, 0x009, 0x03, port=2)
+    case.disc(5375, 33, 90)
+    case.disc(5367, 34, 60)
+    case.disc(5369, 36, 20)
+    case.read(5500, 0x009)
+
+    # generator at 150 cycles with a broadcast command between its pulses and another on one of them
+    for index, data in enumerate((150, 0, 0, 0)):
+        case.write(5650 + 150 * index, 0x004 + index, data)
+    case.write(6250, 0x003, 0x03)
+    case.write(6450, 0x009, 0x01, chip=BROADCAST_ID)
+    case.write(6701, 0x009, 0x01)
+    case.write(6900, 0x003, 0x02)
+    case.read(7100, 0x003)
+    case.read(7350, 0x007)
     return case.finish()
 
 
--- a/model/lemhi_model.py
+++ b/model/lemhi_model.py
@@ -32,6 +32,14 @@
 FIFO_WRITE_DELAY = 2
 RESYNC_END = RESYNC_ONES + 3
 
+# execution of a command with nothing ahead of it, in cycles after its stop bit
+STOP_BIT = FRAME_CYCLES - 1
+EXECUTE_UPSTREAM = 5
+EXECUTE_DOWNSTREAM = 4
+EXECUTE_BOUND = 32
+
+TRIG_CMD_ADDRESS = 0x09
+
 # margins that keep a case clear of those latencies
 GUARD = 40
 HOLD_MARGIN = 8
@@ -310,6 +318,9 @@
         self.external_edges = set()
         self.external_taken = set()
         self.periodic_pulses = set()
+        self.command_pulses = set()
+        self.period_restart = None
+        self.phase_known = True
         self.fifo = collections.deque()
 
         # relay path
@@ -332,6 +343,7 @@
         self.volatile_reads = []
         self.config_effects = []
         self.command_times = []
+        self.executions = []
 
     # configuration registers
 
@@ -386,7 +398,7 @@
             self.volatile_reads.append((cycle, "status", (group, (local - 0x40) >> 2)))
         return self.groups[group].read(local, cycle)
 
-    def write_register(self, address, data, cycle):
+    def write_register(self, address, data, cycle, exact=False):
         if address < 0x100:
             counter = self.counter_for(address)
             if counter and not address & 1:
@@ -399,18 +411,24 @@
                 self.port_enable = data & 0xF
             elif address == 0x03:
                 if data & 1 and not self.trigger_control & 1:
-                    self.period_count = 0
+                    self.restart_period(cycle, exact)
                 self.trigger_control = data & 3
-                self.config_effects.append(cycle)
+                if not exact:
+                    self.config_effects.append(cycle)
             elif 0x04 <= address <= 0x06:
                 self.period_shadow[address - 0x04] = data
             elif address == 0x07:
                 shadow = self.period_shadow
                 self.period = shadow[0] | shadow[1] << 8 | shadow[2] << 16 | data << 24
-                self.period_count = 0
-                self.config_effects.append(cycle)
+                self.restart_period(cycle, exact)
+                if not exact:
+                    self.config_effects.append(cycle)
             elif address == 0x08:
                 self.scratch = data
+            elif address == TRIG_CMD_ADDRESS and data & 1:
+                if not exact:
+                    raise CaseError(f"command trigger executed at cycle {cycle} behind other traffic")
+                self.command_pulses.add(cycle)
             return
         if address < 0x180:
             targets, local = range(GROUPS), address & 0x7F
@@ -422,10 +440,16 @@
             self.groups[group].write(local, data)
         self.config_effects.append(cycle)
 
-    def execute(self, command, port, cycle):
+    def restart_period(self, cycle, exact):
+        # the count starts in the cycle after the write, so the first pulse comes N cycles after that
+        self.period_count = 0
+        self.period_restart = cycle + 1
+        self.phase_known = exact
+
+    def execute(self, command, port, cycle, exact=False):
         address = config_address(command)
         if packet_type(command) == TYPE_WRITE:
-            self.write_register(address, config_data(command), cycle)
+            self.write_register(address, config_data(command), cycle, exact)
             return None
         value = self.read_register(address, cycle)
         return reply_packet(command, self.chip_id, value)
@@ -462,7 +486,7 @@
         self.last_frame_start[port] = cycle
         if receive_error(packet) is None:
             self.last_good_start[port] = cycle
-        self.arrivals[cycle + RX_QUEUE_DELAY].append((port, packet))
+        self.arrivals[cycle + RX_QUEUE_DELAY].append((port, packet, cycle + STOP_BIT))
 
     # hit path
 
@@ -478,7 +502,7 @@
         common = set()
         if cycle - 2 in self.external_taken:
             common.add(TRIG_EXTERNAL)
-        if cycle - 2 in self.periodic_pulses:
+        if cycle - 2 in self.periodic_pulses or cycle - 2 in self.command_pulses:
             common.add(TRIG_PERIODIC)
         writes = set(self.writes.pop(cycle, []))
         if common:
@@ -529,9 +553,14 @@
     def top_trigger_step(self, cycle):
         if cycle in self.external_edges and self.trigger_control & 2:
             self.external_taken.add(cycle)
+        if self.period_restart == cycle:
+            self.period_count = 0
+            return
         if self.trigger_control & 1 and self.period > 0:
             self.period_count += 1
             if self.period_count >= self.period:
+                if not self.phase_known:
+                    raise CaseError(f"periodic pulse at cycle {cycle} depends on when the generator was started")
                 self.period_count = 0
                 self.periodic_pulses.add(cycle)
 
@@ -575,18 +604,22 @@
         return packet_type(packet) in (TYPE_WRITE, TYPE_READ) and packet_chip(packet) == self.chip_id
 
     def router_step(self, cycle):
-        for port, packet in self.arrivals.pop(cycle, []):
+        for port, packet, stop in self.arrivals.pop(cycle, []):
             problem = receive_error(packet)
             if problem:
                 self.count(("rx_err", port), cycle)
                 continue
             if len(self.receive_queues[port]) >= RECEIVE_QUEUE_DEPTH:
                 raise CaseError(f"receive queue overflow on port {port} at cycle {cycle}")
-            self.receive_queues[port].append(packet)
+            self.receive_queues[port].append((packet, stop, cycle))
 
         for port in range(PORTS):
             if self.receive_queues[port] and self.head_state[port] is None:
-                self.head_state[port] = self.classify(port, self.receive_queues[port][0], cycle)
+                packet, stop, arrival = self.receive_queues[port][0]
+                self.head_state[port] = self.classify(port, packet, cycle)
+                delay = EXECUTE_UPSTREAM if port == self.upstream else EXECUTE_DOWNSTREAM
+                self.head_state[port]["due"] = stop + delay
+                self.head_state[port]["clear"] = arrival == cycle
 
         self.configuration_step(cycle)
         self.load_replies(cycle)
@@ -623,6 +656,8 @@
             state = self.head_state[port]
             if not state or not state["command"]:
                 continue
+            if cycle < state["due"]:
+                continue
             packet = state["packet"]
             answered = packet_type(packet) == TYPE_READ
             if answered and self.replies[port] is not None:
@@ -634,7 +669,9 @@
                 if other != port and cycle - when < COMMAND_MARGIN:
                     raise CaseError(f"commands from ports {other} and {port} meet at cycle {cycle}")
             self.command_times.append((cycle, port))
-            reply = self.execute(packet, port, cycle)
+            exact = state["clear"] and cycle == state["due"]
+            self.executions.append((cycle, port, exact))
+            reply = self.execute(packet, port, cycle, exact)
             if reply is not None:
                 self.replies[port] = (cycle + CONFIG_REPLY_DELAY, reply)
                 self.last_reply[port] = cycle + CONFIG_REPLY_DELAY
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,8 +4,12 @@
 
 from lemhi_model import (
     BROADCAST_ID,
+    EXECUTE_DOWNSTREAM,
+    EXECUTE_UPSTREAM,
     FWD_TIMEOUT,
     OWN_CHIP_ID,
+    STOP_BIT,
+    TRIG_CMD_ADDRESS,
     TYPE_HIT,
     TYPE_READ,
     TYPE_WRITE,
@@ -312,3 +316,131 @@
     hits = [packet for packet in hits_of(predict(events)[0]) if field(packet, 10, 6) == 19]
     assert len(hits) == 1
     assert (field(hits[0], 16, 32), field(hits[0], 56, 2), field(hits[0], 58, 1)) == (1002, 2, 1)
+
+
+# command trigger
+
+def command(port=0, data=0x01, chip=OWN_CHIP_ID):
+    return config_packet(TYPE_WRITE, chip, TRIG_CMD_ADDRESS, data)
+
+
+def hit_fields(packet):
+    return field(packet, 10, 6), field(packet, 16, 32), field(packet, 56, 2), field(packet, 58, 1)
+
+
+def periodic_setup(period=0, run=False, enable=0x02):
+    events = [Event("P", 100, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, enable)))]
+    if period:
+        for index in range(4):
+            data = (period >> (8 * index)) & 0xFF
+            events.append(Event("P", 250 + 150 * index, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x04 + index, data))))
+    if run:
+        events.append(Event("P", 1000, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x03, 0x01))))
+    return events
+
+
+@pytest.mark.parametrize("port, delay", [(0, EXECUTE_UPSTREAM), (2, EXECUTE_DOWNSTREAM)])
+def test_command_timestamp_counts_from_stop_bit(port, delay):
+    start = 1500
+    events = periodic_setup() + [Event("P", start, (port, command(port))), Event("E", 7000)]
+    departures, model = predict(events)
+    hits = hits_of(departures)
+    assert len(hits) == 64
+    assert {hit_fields(packet)[1:] for packet in hits} == {(start + STOP_BIT + delay, 1, 0)}
+    assert model.executions[-1] == (start + STOP_BIT + delay, port, True)
+
+
+def test_command_trigger_ignores_trig_ctrl_and_period():
+    events = periodic_setup() + [Event("P", 1500, (0, command())), Event("E", 7000)]
+    _, model = predict(events)
+    assert (model.trigger_control, model.period) == (0, 0)
+    assert model.periodic_pulses == set()
+
+
+def test_command_gated_by_group_and_channel_enables():
+    events = periodic_setup() + [
+        Event("P", 300, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x200 | 1 << 7 | 0x01, 0x05))),
+        Event("P", 500, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x200 | 0x40 + 4 * 3 + 1, 0x0E))),
+        Event("P", 700, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x200 | 0x40 + 4 * 5 + 1, 0x0B))),
+        Event("P", 1500, (0, command())),
+        Event("E", 7000),
+    ]
+    channels = {hit_fields(packet)[0] for packet in hits_of(predict(events)[0])}
+    assert channels == set(range(64)) - set(range(16, 32)) - {3, 5}
+
+
+def test_command_with_bit_zero_clear_does_nothing_and_reads_zero():
+    events = periodic_setup() + [
+        Event("P", 1500, (0, command(data=0xFE))),
+        Event("P", 1700, (0, config_packet(TYPE_READ, OWN_CHIP_ID, TRIG_CMD_ADDRESS))),
+        Event("E", 3000),
+    ]
+    departures, _ = predict(events)
+    assert hits_of(departures) == []
+    replies = [packet for _, _, packet in departures if field(packet, 0, 2) == TYPE_READ]
+    assert [field(packet, 20, 8) for packet in replies] == [0]
+
+
+def test_generator_starts_the_cycle_after_execution():
+    events = periodic_setup(period=200, run=True, enable=0) + [Event("E", 3000)]
+    _, model = predict(events)
+    started = 1000 + STOP_BIT + EXECUTE_UPSTREAM
+    assert min(model.periodic_pulses) == started + 1 + 200
+
+
+def test_command_between_generator_pulses_keeps_phase():
+    events = periodic_setup(period=300, run=True) + [
+        Event("P", 1450, (0, command())),
+        Event("P", 1700, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x03, 0x00))),
+        Event("E", 16000),
+    ]
+    departures, model = predict(events)
+    first = 1000 + STOP_BIT + EXECUTE_UPSTREAM + 1 + 300
+    assert sorted(model.periodic_pulses) == [first, first + 300]
+    executed = 1450 + STOP_BIT + EXECUTE_UPSTREAM
+    assert model.command_pulses == {executed}
+    stamps = sorted({hit_fields(packet)[1] for packet in hits_of(departures)})
+    assert stamps == sorted([first, first + 300, executed])
+
+
+def test_command_on_a_generator_pulse_is_one_request():
+    first = 1000 + STOP_BIT + EXECUTE_UPSTREAM + 1 + 300
+    start = first - STOP_BIT - EXECUTE_UPSTREAM
+    events = periodic_setup(period=300, run=True) + [
+        Event("P", start, (0, command())),
+        Event("P", 1500, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x03, 0x00))),
+        Event("E", 8000),
+    ]
+    hits = hits_of(predict(events)[0])
+    assert len(hits) == 64
+    assert {hit_fields(packet)[1:] for packet in hits} == {(first, 1, 0)}
+
+
+def test_busy_channel_loses_command_trigger():
+    executed = 1500 + STOP_BIT + EXECUTE_UPSTREAM
+    events = periodic_setup() + [
+        Event("P", 300, (0, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x101, 0x03))),
+        Event("D", executed - 4, (7, 50)),
+        Event("P", 1500, (0, command())),
+        Event("E", 7000),
+    ]
+    hits = [hit_fields(packet) for packet in hits_of(predict(events)[0]) if field(packet, 10, 6) == 7]
+    assert hits == [(7, executed - 4, 0, 1)]
+
+
+def test_broadcast_command_is_forwarded_and_fired():
+    packet = command(chip=BROADCAST_ID)
+    events = periodic_setup() + [Event("P", 1500, (0, packet)), Event("E", 7000)]
+    departures, model = predict(events)
+    assert sorted(port for _, port, sent in departures if sent == packet) == [1, 2, 3]
+    assert model.command_pulses == {1500 + STOP_BIT + EXECUTE_UPSTREAM}
+
+
+def test_command_behind_another_is_refused():
+    events = periodic_setup() + [
+        Event("P", 1500, (1, config_packet(TYPE_WRITE, OWN_CHIP_ID, 0x08, 0x11))),
+        Event("P", 1501, (0, command())),
+        Event("E", 7000),
+    ]
+    with pytest.raises(CaseError):
+        predict(events)
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -18,6 +18,7 @@
   output logic        ext_enable,
   output logic [31:0] period,
   output logic        period_load,
+  output logic        trig_command,
   input  logic [3:0]  rx_error_inc,
   input  logic [3:0]  tx_drop_inc,
   input  logic        relay_drop_inc,
@@ -97,6 +98,10 @@
   assign group_index = group_space ? address[8:7] : 2'd0;
   assign global_write = execute && is_write && global_space;
 
+  // TRIG_CMD (0x09) is write only: a write with bit 0 set is one pulse on the
+  // periodic trigger line in the cycle of the write. It stores nothing and reads 0.
+  assign trig_command = global_write && (address[7:0] == 8'h09) && write_data[0];
+
   assign cmd_take = cmd_valid && (state == IDLE);
   assign reply_valid = state == REPLY;
 
--- a/rtl/lemhi_roc.sv
+++ b/rtl/lemhi_roc.sv
@@ -33,6 +33,7 @@
   logic         ext_enable;
   logic [31:0]  period;
   logic         period_load;
+  logic         trig_command;
 
   logic [3:0]   grp_sel;
   logic         grp_write;
@@ -91,6 +92,7 @@
     .period_load(period_load),
     .periodic_run(periodic_run),
     .ext_enable(ext_enable),
+    .trig_command(trig_command),
     .ts_out(ts),
     .trig_periodic_out(trig_periodic),
     .trig_external_out(trig_external)
@@ -305,6 +307,7 @@
     .ext_enable(ext_enable),
     .period(period),
     .period_load(period_load),
+    .trig_command(trig_command),
     .rx_error_inc(rx_error_inc),
     .tx_drop_inc(tx_drop_inc),
     .relay_drop_inc(relay_drop_inc),
--- a/rtl/timestamp_gen.sv
+++ b/rtl/timestamp_gen.sv
@@ -6,6 +6,7 @@
   input  logic        period_load,
   input  logic        periodic_run,
   input  logic        ext_enable,
+  input  logic        trig_command,
   output logic [31:0] ts_out,
   output logic        trig_periodic_out,
   output logic        trig_external_out
@@ -91,6 +92,7 @@
   assign ext_edge = ext_sync && !ext_last;
 
   // outputs to the partitions
+  // A command trigger shares the periodic line and leaves the interval count alone.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ts_out <= '0;
@@ -98,7 +100,7 @@
       trig_external_out <= 1'b0;
     end else begin
       ts_out <= {count_high, count_low};
-      trig_periodic_out <= periodic_pulse;
+      trig_periodic_out <= periodic_pulse || trig_command;
       trig_external_out <= ext_edge && ext_enable;
     end
   end
--- a/tb/lemhi_roc_tb.sv
+++ b/tb/lemhi_roc_tb.sv
@@ -109,6 +109,7 @@
   localparam int TRIG_CTRL_ADDR = 'h03;
   localparam int PERIOD_ADDR = 'h04;
   localparam int SCRATCH_ADDR = 'h08;
+  localparam int TRIG_CMD_ADDR = 'h09;
   localparam int RX_ERR_ADDR = 'h10;
   localparam int TX_DROP_ADDR = 'h18;
   localparam int RELAY_DROP_ADDR = 'h20;
@@ -289,6 +290,10 @@
       unsure_requests[c].delete();
     end
     periodic_clear();
+    commands_sent.delete();
+    command_executions.delete();
+    command_floating = 1'b0;
+    periodic_stamps.delete();
     refused_idle = 0;
     for (int c = 0; c < channel_count; c++)
       conversion_count[c] = 0;
@@ -318,6 +323,8 @@
                         expected[channel][0].lost_unsure ? int'(packet[58]) : expected[channel][0].lost);
     if (packet !== wanted)
       report("error", "HITS", $sformatf("got %s, expected %s", describe(packet), describe(wanted)));
+    if (packet[57:56] == 1)
+      periodic_stamps[int'(packet[47:16])]++;
     void'(expected[channel].pop_front());
     hits_matched++;
   endfunction
@@ -372,10 +379,83 @@
       relayed[port].push_back(packet);
   endfunction
 
+  // a command pulse and a generator pulse in one cycle share the periodic line, so they are one request
+  function automatic void add_request(int channel, int at, int kind, bit optional);
+    foreach (requests[channel][i])
+      if (kind == 1 && requests[channel][i].kind == 1 && requests[channel][i].at == at) begin
+        if (!optional)
+          requests[channel][i].optional = 1'b0;
+        return;
+      end
+    requests[channel].push_back('{at, kind, optional});
+  endfunction
+
   function automatic void periodic_requests(int pulse, bit optional);
     for (int c = 0; c < channel_count; c++)
       if (type_enabled(c, 1))
-        requests[c].push_back('{pulse + 2, 1, optional});
+        add_request(c, pulse + 2, 1, optional);
+  endfunction
+
+  // command triggers. An unobstructed TRIG_CMD is executed a fixed number of cycles after its stop bit. One
+  // with traffic ahead is only bounded, and the first channel that converts fixes its cycle for all.
+  typedef struct {
+    int port;
+    int tag;
+    int delay;
+    bit fixed;
+  } command_t;
+
+  command_t commands_sent[$];
+  int command_tag = 1000000;
+  int command_executions[$];
+  bit command_floating = 1'b0;
+  int command_earliest = 0;
+  int command_latest = 0;
+  int periodic_stamps[int];
+
+  function automatic void command_requests(int executed);
+    command_executions.push_back(executed);
+    for (int c = 0; c < channel_count; c++)
+      if (type_enabled(c, 1))
+        add_request(c, executed + 2, 1, 1'b0);
+  endfunction
+
+  function automatic int frame_start(int port, int tag);
+    for (int k = send_started[port].size() - 1; k >= 0; k--)
+      if (send_started[port][k].tag == tag)
+        return send_started[port][k].start;
+    return -1000000;
+  endfunction
+
+  function automatic void follow_commands(bit started[64]);
+    for (int i = commands_sent.size() - 1; i >= 0; i--) begin
+      int stop;
+      stop = frame_start(commands_sent[i].port, commands_sent[i].tag) + 65;
+      if (stop < 0)
+        continue;
+      if (commands_sent[i].fixed) begin
+        command_requests(stop + commands_sent[i].delay);
+      end else begin
+        command_floating = 1'b1;
+        command_earliest = stop + commands_sent[i].delay;
+        command_latest = stop + 32;
+      end
+      commands_sent.delete(i);
+    end
+    if (!command_floating)
+      return;
+    for (int c = 0; c < channel_count; c++)
+      if (command_floating && type_enabled(c, 1) && unexplained(c, started)) begin
+        if (cycle - 3 < command_earliest || cycle - 3 > command_latest)
+          report("error", "COMMAND", $sformatf("command trigger executed in cycle %0d, expected from cycle %0d to %0d",
+                                               cycle - 3, command_earliest, command_latest));
+        command_floating = 1'b0;
+        command_requests(cycle - 3);
+      end
+    if (command_floating && cycle - 3 > command_latest) begin
+      command_floating = 1'b0;
+      report("error", "COMMAND", $sformatf("no command trigger by cycle %0d, 32 cycles after its stop bit", command_latest));
+    end
   endfunction
 
   function automatic int periodic_channels();
@@ -414,6 +494,8 @@
         log_pulse(periodic_next);
       periodic_next += periodic_interval;
     end
+    if (commands_sent.size() > 0 || command_floating)
+      follow_commands(started);
     if (periodic_waiting)
       for (int c = 0; c < channel_count; c++)
         if (periodic_waiting && type_enabled(c, 1) && unexplained(c, started)) begin
@@ -641,11 +723,53 @@
   endtask
 
   task automatic cfg_write(int port, int address, int data, int chip = -1);
+    if (address == TRIG_CMD_ADDR) begin
+      void'(command_write(port, data, chip));
+      return;
+    end
     send(port, config_packet(TYPE_WRITE, chip < 0 ? own_id : chip, address, data));
     if (chip < 0 || chip == own_id || (chip == 255 && port == upstream))
       mirror_write(port, address, data);
   endtask
 
+  // a TRIG_CMD write, tagged so that its stop bit can be found. at holds the frame back to an absolute cycle.
+  function automatic int command_write(int port, int data, int chip = -1, bit fixed = 1'b1, int at = -1000000);
+    int tag;
+    tag = command_tag++;
+    send_queue[port].push_back(packet_frame(config_packet(TYPE_WRITE, chip < 0 ? own_id : chip, TRIG_CMD_ADDR, data), 0,
+                                            at, tag));
+    if (data[0] && (chip < 0 || chip == own_id || (chip == 255 && port == upstream)))
+      commands_sent.push_back('{port, tag, port == upstream ? 5 : 4, fixed});
+    return tag;
+  endfunction
+
+  task automatic wait_started(int port, int tag, output int start);
+    int deadline;
+    deadline = cycle + 3000;
+    start = frame_start(port, tag);
+    while (start < -1000 && cycle < deadline) begin
+      step();
+      start = frame_start(port, tag);
+    end
+    if (start < -1000)
+      report("error", "COMMAND", $sformatf("TRIG_CMD frame never started on port %0d", port));
+  endtask
+
+  // every type 1 hit since the last call carries one of the given timestamps, and each the given number of times
+  task automatic check_periodic_stamps(string where, int stamps[$], int channels);
+    foreach (stamps[i])
+      if (!periodic_stamps.exists(stamps[i]))
+        report("error", "COMMAND", $sformatf("%s: no periodic hit with timestamp %0d", where, stamps[i]));
+      else if (periodic_stamps[stamps[i]] != channels)
+        report("error", "COMMAND", $sformatf("%s: %0d periodic hits with timestamp %0d, expected %0d", where,
+                                             periodic_stamps[stamps[i]], stamps[i], channels));
+    foreach (periodic_stamps[stamp])
+      if (!(stamp inside {stamps}))
+        report("error", "COMMAND", $sformatf("%s: %0d periodic hits with timestamp %0d", where, periodic_stamps[stamp],
+                                             stamp));
+    periodic_stamps.delete();
+  endtask
+
   task automatic wait_reply(int port, int address, output int data, input int limit = 3000);
     int deadline;
     bit [63:0] packet;
@@ -1025,6 +1149,9 @@
 
   task automatic test_broadcast();
     bit [63:0] packet;
+    int tag;
+    int start;
+    int stamps[$];
 
     packet = config_packet(TYPE_WRITE, 255, SCRATCH_ADDR, 'h5a);
     send(0, packet);
@@ -1083,6 +1210,44 @@
       expect_read(0, TX_DROP_ADDR + 2 * p + 1, 0);
     end
     expect_quiet("broadcast");
+
+    // a broadcast TRIG_CMD into two chips with their own trigger settings, which it leaves as they were
+    for (int round = 0; round < 2; round++) begin
+      apply_reset(8, round == 0 ? 37 : 201);
+      cfg_write(0, group_addr(2, GROUP_TRIG_EN), 6);
+      cfg_write(0, PERIOD_ADDR, round == 0 ? 'h2c : 'h57);
+      cfg_write(0, PERIOD_ADDR + 1, round == 0 ? 'h01 : 'h04);
+      cfg_write(0, PERIOD_ADDR + 2, 0);
+      cfg_write(0, PERIOD_ADDR + 3, 0);
+      cfg_write(0, TRIG_CTRL_ADDR, round == 0 ? 3 : 2);
+      cfg_sync(0);
+      if (round == 0)
+        wait_pulses(2);
+      packet = config_packet(TYPE_WRITE, 255, TRIG_CMD_ADDR, 1);
+      tag = command_write(0, 1, 255);
+      wait_started(0, tag, start);
+      expect_forwarded(4'b1110, packet);
+      expect_reads(0, '{TRIG_CTRL_ADDR, PERIOD_ADDR, PERIOD_ADDR + 1, PERIOD_ADDR + 2, PERIOD_ADDR + 3},
+                   round == 0 ? '{3, 'h2c, 'h01, 0, 0} : '{2, 'h57, 'h04, 0, 0});
+      if (round == 0) begin
+        wait_pulses(periodic_log.size() + 2);
+        check_spacing(0, 300, "generator across a broadcast command");
+        cfg_write(0, TRIG_CTRL_ADDR, 2);
+        cfg_sync(0);
+      end else begin
+        // from a downstream port the broadcast goes upstream and fires nothing here
+        void'(command_write(3, 1, 255));
+        expect_relayed(0, packet);
+      end
+      step(20);
+      external();
+      wait_hits(150 * 66);
+      stamps = '{start + 65 + 5};
+      foreach (periodic_log[i])
+        stamps.push_back(periodic_log[i]);
+      check_periodic_stamps($sformatf("broadcast command into chip %0d", own_id), stamps, 16);
+      expect_quiet("broadcast command");
+    end
   endtask
 
   task automatic test_heldport();
@@ -1338,6 +1503,10 @@
     int addresses[$];
     int values[$];
     bit [63:0] packet;
+    int at;
+    int tag;
+    int start;
+    int data;
 
     // reset values
     addresses = '{'h00, 'h01, 'h02, 'h03, 'h04, 'h05, 'h06, 'h07, 'h08, 'h09, 'h0f, 'h22, 'h7f, 'hff, 'h180, 'h1ff};
@@ -1465,6 +1634,34 @@
     cfg_write(0, RX_ERR_ADDR + 2, 'h55);
     cfg_write(0, RX_ERR_ADDR + 5, 'h77);
     expect_reads(0, '{RX_ERR_ADDR + 2, RX_ERR_ADDR + 3, RX_ERR_ADDR + 4, RX_ERR_ADDR + 5}, '{0, 0, 3, 0});
+
+    // a command behind group reads from the three downstream ports, one timestamp in all 64 channels
+    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 2);
+    cfg_sync(0);
+    periodic_stamps.delete();
+    at = absolute + 20;
+    for (int p = 1; p < port_count; p++)
+      send_queue[p].push_back(packet_frame(config_packet(TYPE_READ, own_id, group_addr(p, GROUP_TRIG_EN), 0), 0, at - 1));
+    tag = command_write(0, 1, -1, 1'b0, at);
+    wait_started(0, tag, start);
+    for (int p = 1; p < port_count; p++)
+      if (send_started[p][send_started[p].size() - 1].start != start - 1)
+        report("error", "BENCH", $sformatf("read on port %0d did not start one cycle before the command", p));
+    for (int p = 1; p < port_count; p++) begin
+      wait_reply(p, group_addr(p, GROUP_TRIG_EN), data);
+      if (data != 2)
+        report("error", "CONFIG", $sformatf("GROUP_TRIG_EN of group %0d read %02h, expected 02", p, data));
+    end
+    wait_hits(64 * 66 + 1500);
+    if (command_executions.size() == 0)
+      report("error", "COMMAND", "command trigger behind other commands never seen");
+    else begin
+      $display("note: command behind three reads executed %0d cycles after its stop bit",
+               command_executions[command_executions.size() - 1] - start - 65);
+      check_periodic_stamps("command behind other traffic", '{command_executions[command_executions.size() - 1]}, 64);
+    end
+    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 0);
+    cfg_sync(0);
     expect_quiet("config");
   endtask
 
@@ -1490,6 +1687,11 @@
     int next_pulse;
     int loaded;
     int pairs[4] = '{'h05, 'h07, 'h0b, 'h0d};
+    int tag;
+    int between;
+    int executed;
+    int stamps[$];
+    int none[$];
 
     cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 7);
     cfg_write(0, TRIG_CTRL_ADDR, 2);
@@ -1642,6 +1844,77 @@
       cfg_write(0, ALL_GROUPS + channel_reg(c, 1), 'h0f);
     cfg_sync(0);
     wait_hits(400 * 66);
+    periodic_stamps.delete();
+
+    // command triggers, with group 1, channel 5 and channel 40 left out
+    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 3);
+    cfg_write(0, group_addr(1, GROUP_TRIG_EN), 5);
+    cfg_write(0, group_addr(0, channel_reg(5, 1)), 'h0b);
+    cfg_write(0, group_addr(2, channel_reg(8, 1)), 'h0e);
+    cfg_sync(0);
+    tag = command_write(0, 1);
+    wait_started(0, tag, start);
+    wait_hits(46 * 66 + 1000);
+    check_periodic_stamps("upstream command", '{start + 65 + 5}, 46);
+    tag = command_write(2, 'h81);
+    wait_started(2, tag, start);
+    wait_hits(46 * 66 + 1000);
+    check_periodic_stamps("downstream command", '{start + 65 + 4}, 46);
+
+    // bit 0 clear fires nothing, and the register reads 0
+    void'(command_write(0, 'hfe));
+    wait_sent(0);
+    step(100);
+    expect_read(0, TRIG_CMD_ADDR, 0);
+    check_periodic_stamps("TRIG_CMD with bit 0 clear", none, 0);
+
+    // channel 3 converting when the command arrives, channel 49 with a threshold edge in the same cycle
+    tag = command_write(0, 1);
+    wait_started(0, tag, start);
+    executed = start + 65 + 5;
+    wait_until(executed - 2);
+    disc(3, 99);
+    step(2);
+    disc(49, 98);
+    wait_hits(46 * 66 + 1000);
+    check_periodic_stamps("command at a busy channel", '{executed}, 45);
+
+    // generator at 200 cycles in group 3, one command between two pulses and one on a pulse
+    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
+    cfg_write(0, group_addr(3, GROUP_TRIG_EN), 3);
+    cfg_write(0, PERIOD_ADDR, 200);
+    cfg_write(0, PERIOD_ADDR + 1, 0);
+    cfg_write(0, PERIOD_ADDR + 2, 0);
+    cfg_write(0, PERIOD_ADDR + 3, 0);
+    cfg_write(0, TRIG_CTRL_ADDR, 1);
+    cfg_sync(0);
+    loaded = periodic_log.size();
+    wait_pulses(loaded + 2);
+    next_pulse = periodic_next;
+    if (next_pulse - 100 <= cycle + 4)
+      report("error", "BENCH", "generator pulse too close to place the commands");
+    between = command_write(0, 1, -1, 1'b1, next_pulse + 100 - 70 + absolute - cycle);
+    tag = command_write(0, 1, -1, 1'b1, next_pulse + 200 - 70 + absolute - cycle);
+    wait_started(0, between, start);
+    if (start + 70 != next_pulse + 100)
+      report("error", "BENCH", $sformatf("command between pulses started in cycle %0d, planned %0d", start, next_pulse + 30));
+    wait_started(0, tag, start);
+    if (start + 70 != next_pulse + 200)
+      report("error", "BENCH", $sformatf("command on a pulse started in cycle %0d, planned %0d", start, next_pulse + 130));
+    wait_pulses(periodic_log.size() + 2);
+    cfg_write(0, TRIG_CTRL_ADDR, 0);
+    cfg_sync(0);
+    wait_hits(150 * 66);
+    check_spacing(loaded, 200, "generator with command triggers");
+    stamps = '{next_pulse + 100};
+    for (int i = loaded; i < periodic_log.size(); i++)
+      stamps.push_back(periodic_log[i]);
+    check_periodic_stamps("generator with command triggers", stamps, 16);
+
+    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 0);
+    cfg_write(0, group_addr(0, channel_reg(5, 1)), 'h0f);
+    cfg_write(0, group_addr(2, channel_reg(8, 1)), 'h0f);
+    cfg_sync(0);
     expect_quiet("triggers");
   endtask
 
@@ -1734,6 +2007,9 @@
 
   task automatic test_resets();
     int phase[4];
+    int tag;
+    int start;
+    int none[$];
     int seen_tx[4][66] = '{default: '{default: 0}};
     int covered_tx;
     int addresses[$];
@@ -1806,6 +2082,28 @@
       step(30);
     end
 
+    // the first two frames allowed after reset are a group enable and a TRIG_CMD, back to back, then a reset
+    // in each cycle from the command's execution to the channels. A group write executed only one cycle ahead
+    // of the command does not reach the channels in time, so the enable goes first on the same port.
+    for (int phase = 0; phase < 4; phase++) begin
+      apply_reset(8);
+      wait_until(4);
+      cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 2);
+      tag = command_write(0, 1);
+      wait_started(0, tag, start);
+      if (send_started[0].size() < 2 || send_started[0][send_started[0].size() - 2].start != start - 66)
+        report("error", "BENCH", "group enable and command did not follow back to back after reset");
+      if (phase == 0) begin
+        wait_hits(64 * 66 + 1500);
+        check_periodic_stamps("command first after reset", '{start + 65 + 5}, 64);
+      end else begin
+        wait_until(start + 65 + 5 + phase - 2);
+        apply_reset(8);
+        step(40);
+        check_periodic_stamps("reset with a command on its way", none, 0);
+      end
+    end
+
     // the last run completes
     cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
     cfg_sync(0);
--- a/tests/cases/basic.expect
+++ b/tests/cases/basic.expect
@@ -84,8 +84,8 @@
 0 82000000070a7814
 0 02000000070abc14
 0 02000000070af814
-0 8000000000008817
 0 82000000070a3c14
+0 8000000000008817
 0 02000000070a7c14
 0 82000000070afc14
 0 0000000008988014
--- a/tests/cases/triggers.expect
+++ b/tests/cases/triggers.expect
@@ -68,6 +68,7 @@
 0 8200000005167814
 0 820000000516b814
 0 820000000516fc14
+0 8000000000002417
 0 8200000005163c14
 0 0200000005167c14
 0 020000000516bc14
@@ -80,3 +81,113 @@
 0 84b400000b545814
 0 803c00000bb86414
 0 803d00000bc76414
+1 80000000001027fe
+2 80000000001027fe
+3 80000000001027fe
+0 01000000136a9414
+0 01000000136a9814
+0 81000000136a9c14
+0 01000000136aa414
+0 01000000136aa814
+0 81000000136aac14
+0 01000000136ab014
+0 81000000136ab414
+0 81000000136ab814
+0 01000000136abc14
+0 01000000136a8014
+0 0000000000200c17
+0 81000000136a8414
+0 81000000136a8814
+0 81c80000136a8c14
+0 0000000000001c17
+0 011f0000136a9014
+0 048c000014f08c14
+0 843c000014f78814
+0 8514000014f99014
+0 8100000014f99414
+0 8100000014f99814
+0 0100000014f99c14
+0 8100000014f9a414
+0 8100000014f9a814
+0 0100000014f9ac14
+0 8100000014f9b014
+0 0100000014f9b414
+0 0100000014f9b814
+0 8100000014f9bc14
+0 8100000014f98014
+0 8500000014f98414
+0 813c000019478814
+0 818c000019478c14
+0 8114000019479014
+0 0100000019479414
+0 0100000019479814
+0 8100000019479c14
+0 010000001947a414
+0 010000001947a814
+0 810000001947ac14
+0 010000001947b014
+0 810000001947b414
+0 810000001947b814
+0 010000001947bc14
+0 0100000019478014
+0 815a000019478414
+0 813c000019788814
+0 818c000019788c14
+0 8114000019789014
+0 0100000019789414
+0 0100000019789814
+0 8100000019789c14
+0 010000001978a414
+0 010000001978a814
+0 810000001978ac14
+0 010000001978b014
+0 810000001978b414
+0 810000001978b814
+0 010000001978bc14
+0 0100000019788014
+0 815a000019788414
+0 813c000019dd8814
+0 818c000019dd8c14
+0 8114000019dd9014
+0 0100000019dd9414
+0 0100000019dd9814
+0 8100000019dd9c14
+0 0100000019dda414
+0 0100000019dda814
+0 8100000019ddac14
+0 0100000019ddb014
+0 8100000019ddb414
+0 8100000019ddb814
+0 0100000019ddbc14
+0 0100000019dd8014
+0 815a000019dd8414
+0 013c00001a738814
+0 018c00001a738c14
+0 011400001a739014
+0 810000001a739414
+0 810000001a739814
+0 010000001a739c14
+0 810000001a73a414
+0 810000001a73a814
+0 010000001a73ac14
+0 810000001a73b014
+0 010000001a73b414
+0 010000001a73b814
+0 810000001a73bc14
+0 810000001a738014
+0 015a00001a738414
+0 013c00001b098814
+0 018c00001b098c14
+0 011400001b099014
+0 810000001b099414
+0 810000001b099814
+0 010000001b099c14
+0 810000001b09a414
+0 810000001b09a814
+0 010000001b09ac14
+0 810000001b09b014
+0 010000001b09b414
+0 010000001b09b814
+0 810000001b09bc14
+0 810000001b098014
+0 015a00001b098414
--- a/tests/cases/triggers.stim
+++ b/tests/cases/triggers.stim
@@ -30,4 +30,24 @@
 P 3750 0 80000000000a0017
 P 4000 0 8000000000000c17
 P 4250 0 0000000000099417
-E 6800
+P 4600 0 00000000007c0416
+P 4750 0 0000000000bd8416
+P 4900 0 8000000000102416
+P 5100 0 800000000fe02416
+P 5300 2 0000000000302416
+D 5360 35 140
+D 5367 34 60
+D 5369 36 20
+D 5375 33 90
+P 5500 0 8000000000002417
+P 5650 0 8000000009601016
+P 5800 0 0000000000001416
+P 5950 0 0000000000001816
+P 6100 0 8000000000001c16
+P 6250 0 0000000000300c16
+P 6450 0 80000000001027fe
+P 6701 0 8000000000102416
+P 6900 0 8000000000200c16
+P 7100 0 8000000000000c17
+P 7350 0 0000000000001c17
+E 13900
