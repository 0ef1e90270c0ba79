diff --git a/model/lemhi_model.py b/model/lemhi_model.py
index 2bc7960..06a1c1f 100644
--- a/model/lemhi_model.py
+++ b/model/lemhi_model.py
@@ -40,6 +40,10 @@ COMMAND_MARGIN = 8
 
 MASK64 = (1 << 64) - 1
 
+# error counters stop at their top, HIT_WRITES wraps
+COUNTER_TOP = 0xFFFF
+WRAPPING_COUNTERS = {"hit_writes"}
+
 
 class CaseError(Exception):
     pass
@@ -343,7 +347,9 @@ class LemhiModel:
         return None
 
     def count(self, key, cycle):
-        if self.counters[key] < 0xFFFF:
+        if key[0] in WRAPPING_COUNTERS:
+            self.counters[key] = (self.counters[key] + 1) & COUNTER_TOP
+        elif self.counters[key] < COUNTER_TOP:
             self.counters[key] += 1
         self.counter_changes[key].append(cycle)
 
diff --git a/model/test_model.py b/model/test_model.py
index 2d08a85..6829606 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -189,11 +189,11 @@ def test_hit_writes_counts_hits_and_clears_on_low_write():
     assert model.counters[("hit_writes", 0)] == 0
 
 
-def test_hit_writes_saturates_and_shares_the_holding_register():
+def test_hit_writes_wraps_and_shares_the_holding_register():
     model = LemhiModel()
     model.counters[("hit_writes", 0)] = 0xFFFF
     model.count(("hit_writes", 0), 0)
-    assert model.counters[("hit_writes", 0)] == 0xFFFF
+    assert model.counters[("hit_writes", 0)] == 0x0000
     model.counters[("hit_writes", 0)] = 0x0123
     assert model.read_register(0x22, 1) == 0x23
     model.counters[("hit_writes", 0)] = 0x0400
@@ -201,6 +201,42 @@ def test_hit_writes_saturates_and_shares_the_holding_register():
     assert model.read_register(0x21, 3) == 0x01
 
 
+def read_counter(model, address, cycle):
+    low = model.read_register(address, cycle)
+    return low | model.read_register(address + 1, cycle + 1) << 8
+
+
+def test_hit_writes_rate_across_the_wrap():
+    model = LemhiModel()
+    key = ("hit_writes", 0)
+    model.counters[key] = 0xFFF0
+    first = read_counter(model, 0x22, 0)
+    for cycle in range(0x30):
+        model.count(key, cycle)
+    second = read_counter(model, 0x22, 100)
+    assert (first, second) == (0xFFF0, 0x0020)
+    assert (second - first) % 0x10000 == 0x30
+
+
+@pytest.mark.parametrize("key, address", [
+    (("rx_err", 0), 0x10),
+    (("rx_err", 3), 0x16),
+    (("tx_drop", 1), 0x1A),
+    (("relay_drop", 0), 0x20),
+])
+def test_error_counters_saturate_until_cleared(key, address):
+    model = LemhiModel()
+    model.counters[key] = 0xFFFD
+    for cycle in range(5):
+        model.count(key, cycle)
+    assert read_counter(model, address, 10) == 0xFFFF
+    model.write_register(address + 1, 0x00, 20)
+    assert model.counters[key] == 0xFFFF
+    model.write_register(address, 0x5A, 30)
+    model.count(key, 31)
+    assert read_counter(model, address, 40) == 0x0001
+
+
 def test_period_loads_whole_on_last_byte():
     model = LemhiModel()
     for address, data in ((0x04, 0x10), (0x05, 0x27), (0x06, 0x00)):
diff --git a/rtl/config_unit.sv b/rtl/config_unit.sv
index 70a522c..0373945 100644
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -38,6 +38,7 @@ module config_unit (
   localparam logic [2:0] REPLY = 3'd4;
 
   localparam int COUNTERS = 10;
+  localparam int HIT_WRITES = 9;
 
   logic                      id_latched;
   logic [2:0]                state;
@@ -204,7 +205,7 @@ module config_unit (
     end
   end
 
-  // saturating counters
+  // error counters saturate, HIT_WRITES wraps
   assign increment = {hit_write_inc, relay_drop_inc, tx_drop_inc, rx_error_inc};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
@@ -215,7 +216,7 @@ module config_unit (
         counter[i] <= '0;
       end else if (global_write && counter_hit[i] && !address[0]) begin
         counter[i] <= '0;
-      end else if (increment[i] && (counter[i] != 16'hffff)) begin
+      end else if (increment[i] && (i == HIT_WRITES || counter[i] != 16'hffff)) begin
         counter[i] <= counter[i] + 1'b1;
       end
     end
diff --git a/tb/counter_tb.sv b/tb/counter_tb.sv
new file mode 100644
index 0000000..d9ef8b4
--- /dev/null
+++ b/tb/counter_tb.sv
@@ -0,0 +1,332 @@
+`timescale 1ns / 1ps
+
+module counter_tb;
+
+  localparam int TYPE_WRITE = 2;
+  localparam int TYPE_READ = 3;
+  localparam int CHIP = 'h2c;
+  localparam int COUNTERS = 10;
+  localparam int RELAY_DROP = 8;
+  localparam int HIT_WRITES = 9;
+  localparam int TOP = 'hffff;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic [7:0]  chip_id;
+  logic        cmd_valid = 1'b0;
+  logic [63:0] cmd_packet = '0;
+  logic [1:0]  cmd_port = 2'd1;
+  logic        cmd_take;
+  logic        reply_valid;
+  logic [63:0] reply_packet;
+  logic [1:0]  reply_port;
+  logic        reply_take = 1'b0;
+  logic [1:0]  upstream_port;
+  logic        upstream_written;
+  logic [3:0]  port_enable;
+  logic        periodic_run;
+  logic        ext_enable;
+  logic [31:0] period;
+  logic        period_load;
+  logic [COUNTERS-1:0] increment = '0;
+  logic [3:0]  grp_sel;
+  logic        grp_write;
+  logic        grp_read;
+  logic [6:0]  grp_addr;
+  logic [7:0]  grp_wdata;
+
+  config_unit dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .chip_id_pins(8'(CHIP)),
+    .chip_id(chip_id),
+    .cmd_valid(cmd_valid),
+    .cmd_packet(cmd_packet),
+    .cmd_port(cmd_port),
+    .cmd_take(cmd_take),
+    .reply_valid(reply_valid),
+    .reply_packet(reply_packet),
+    .reply_port(reply_port),
+    .reply_take(reply_take),
+    .upstream_port(upstream_port),
+    .upstream_written(upstream_written),
+    .port_enable(port_enable),
+    .periodic_run(periodic_run),
+    .ext_enable(ext_enable),
+    .period(period),
+    .period_load(period_load),
+    .rx_error_inc(increment[3:0]),
+    .tx_drop_inc(increment[7:4]),
+    .relay_drop_inc(increment[RELAY_DROP]),
+    .hit_write_inc(increment[HIT_WRITES]),
+    .grp_sel(grp_sel),
+    .grp_write(grp_write),
+    .grp_read(grp_read),
+    .grp_addr(grp_addr),
+    .grp_wdata(grp_wdata),
+    .grp_rdata(32'd0),
+    .grp_rvalid(4'd0)
+  );
+
+  always #6.25 clk = ~clk;
+
+  int cycle = 0;
+  int errors = 0;
+
+  always @(posedge clk)
+    if (++cycle > 1000000) begin
+      $display("COUNTER FAIL watchdog after %0d cycles", cycle);
+      $fatal(1);
+    end
+
+  // increments applied since the last clear, without limit
+  int issued[COUNTERS];
+
+  always @(posedge clk)
+    for (int i = 0; i < COUNTERS; i++)
+      if (rst_n && increment[i])
+        issued[i]++;
+
+  function automatic string counter_name(int index);
+    if (index < 4)
+      return $sformatf("RX_ERR[%0d]", index);
+    if (index < 8)
+      return $sformatf("TX_DROP[%0d]", index - 4);
+    return index == RELAY_DROP ? "RELAY_DROP" : "HIT_WRITES";
+  endfunction
+
+  function automatic int low_address(int index);
+    return 'h10 + 2 * index;
+  endfunction
+
+  function automatic int expected_value(int index, int total);
+    if (index == HIT_WRITES)
+      return total % (TOP + 1);
+    return total < TOP ? total : TOP;
+  endfunction
+
+  function automatic void error(string message);
+    errors++;
+    if (errors <= 20)
+      $display("COUNTER ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
+  function automatic bit [63:0] config_packet(int kind, int address, int data);
+    bit [62:0] body;
+    body = '0;
+    body[1:0] = kind[1:0];
+    body[9:2] = CHIP[7:0];
+    body[19:10] = address[9:0];
+    body[27:20] = data[7:0];
+    return {~(^body), body};
+  endfunction
+
+  task automatic step(int count = 1);
+    repeat (count) begin
+      @(posedge clk);
+      #1;
+    end
+  endtask
+
+  task automatic apply_reset();
+    rst_n = 1'b0;
+    step(8);
+    rst_n = 1'b1;
+    foreach (issued[i])
+      issued[i] = 0;
+    step(2);
+  endtask
+
+  task automatic issue(int kind, int address, int data);
+    cmd_packet = config_packet(kind, address, data);
+    cmd_valid = 1'b1;
+    #1;
+    while (!cmd_take)
+      step();
+    step();
+    cmd_valid = 1'b0;
+  endtask
+
+  task automatic read_byte(int address, output int data);
+    int limit;
+    issue(TYPE_READ, address, 0);
+    for (limit = 0; !reply_valid && limit < 20; limit++)
+      step();
+    if (!reply_valid) begin
+      error($sformatf("no reply to the read of %02h", address));
+      data = -1;
+      return;
+    end
+    data = reply_packet[27:20];
+    if (reply_packet !== config_packet(TYPE_READ, address, data) || reply_port !== cmd_port)
+      error($sformatf("reply %016h on port %0d to the read of %02h", reply_packet, reply_port, address));
+    reply_take = 1'b1;
+    step();
+    reply_take = 1'b0;
+  endtask
+
+  task automatic write_byte(int address, int data);
+    issue(TYPE_WRITE, address, data);
+    step(2);
+  endtask
+
+  // low byte then high byte; the value must lie between the counts before and after the low-byte read
+  task automatic check_counter(int index, string where);
+    int start_total;
+    int end_total;
+    int low;
+    int high;
+    int value;
+    bit good;
+    start_total = issued[index];
+    read_byte(low_address(index), low);
+    end_total = issued[index];
+    read_byte(low_address(index) + 1, high);
+    value = high << 8 | low;
+    if (index == HIT_WRITES)
+      good = (value - expected_value(index, start_total) + TOP + 1) % (TOP + 1) <= end_total - start_total;
+    else
+      good = value >= expected_value(index, start_total) && value <= expected_value(index, end_total);
+    if (!good)
+      error($sformatf("%s: %s read %04h, expected %04h to %04h", where, counter_name(index), value,
+                      expected_value(index, start_total), expected_value(index, end_total)));
+  endtask
+
+  task automatic check_all(string where);
+    for (int i = 0; i < COUNTERS; i++)
+      check_counter(i, where);
+  endtask
+
+  task automatic pulse(logic [COUNTERS-1:0] which, int count);
+    increment = which;
+    step(count);
+    increment = '0;
+    step();
+  endtask
+
+  // HIT_WRITES read over and over while it passes 0xFFFF, three increments in every four cycles
+  task automatic hit_writes_wrap();
+    int start_total;
+    int end_total;
+    int low;
+    int high;
+    int value;
+    int between;
+    int previous = -1;
+    int previous_start;
+    int previous_end;
+    bit high_side = 1'b0;
+    bit low_side = 1'b0;
+
+    write_byte(low_address(HIT_WRITES), 0);
+    issued[HIT_WRITES] = 0;
+    pulse(1 << HIT_WRITES, TOP + 1 - 120);
+    fork
+      repeat (600) begin
+        increment[HIT_WRITES] = cycle % 4 != 0;
+        step();
+      end
+    join_none
+    repeat (40) begin
+      start_total = issued[HIT_WRITES];
+      read_byte(low_address(HIT_WRITES), low);
+      end_total = issued[HIT_WRITES];
+      read_byte(low_address(HIT_WRITES) + 1, high);
+      value = high << 8 | low;
+      if ((value - start_total + TOP + 1) % (TOP + 1) > end_total - start_total)
+        error($sformatf("wrap: HIT_WRITES read %04h with %0d to %0d written", value, start_total, end_total));
+      if (value >= 'hff00)
+        high_side = 1'b1;
+      else if (value < 'h0100 && high_side)
+        low_side = 1'b1;
+
+      // rate reading: the difference modulo 2^16 counts the writes between the two reads
+      if (previous >= 0) begin
+        between = (value - previous + TOP + 1) % (TOP + 1);
+        if (between < start_total - previous_end || between > end_total - previous_start)
+          error($sformatf("wrap: HIT_WRITES went from %04h to %04h, a difference of %0d for %0d to %0d writes", previous,
+                          value, between, start_total - previous_end, end_total - previous_start));
+      end
+      previous = value;
+      previous_start = start_total;
+      previous_end = end_total;
+    end
+    wait fork;
+    increment = '0;
+    if (!high_side || !low_side)
+      error("wrap: HIT_WRITES was not read on both sides of 0xFFFF");
+  endtask
+
+  initial begin
+    apply_reset();
+    if (chip_id !== 8'(CHIP))
+      error($sformatf("chip ID %02h after reset", chip_id));
+    check_all("after reset");
+
+    // every counter at once, up to the top and past it
+    pulse('1, TOP - 1);
+    check_all("one below the top");
+    pulse('1, 1);
+    check_all("at the top");
+    pulse('1, 3);
+    check_all("three past the top");
+    fork
+      pulse('1, 1500);
+    join_none
+    check_all("while counting past the top");
+    wait fork;
+    check_all("past the top");
+
+    // a write of the high byte is ignored, one of the low byte clears that counter alone
+    for (int i = 0; i < COUNTERS; i++) begin
+      write_byte(low_address(i) + 1, 'h5a);
+      check_counter(i, "after a high-byte write");
+      write_byte(low_address(i), 'h5a);
+      issued[i] = 0;
+      check_all($sformatf("after clearing %s", counter_name(i)));
+    end
+    pulse('1, 3);
+    check_all("counting again after the clear");
+
+    // the high byte comes from the holding register, which all counters share
+    begin
+      int data;
+      write_byte(low_address(HIT_WRITES), 0);
+      issued[HIT_WRITES] = 0;
+      pulse(1 << HIT_WRITES, 'hff);
+      read_byte(low_address(HIT_WRITES), data);
+      if (data != 'hff)
+        error($sformatf("holding: HIT_WRITES low byte %02h, expected ff", data));
+      pulse(1 << HIT_WRITES, 1);
+      read_byte(low_address(HIT_WRITES) + 1, data);
+      if (data != 'h00)
+        error($sformatf("holding: HIT_WRITES high byte %02h after a carry, expected the held 00", data));
+      read_byte(low_address(HIT_WRITES), data);
+      if (data != 'h00)
+        error($sformatf("holding: HIT_WRITES low byte %02h, expected 00", data));
+      read_byte(low_address(0) + 1, data);
+      if (data != 'h01)
+        error($sformatf("holding: RX_ERR[0] high address gave %02h, expected the held HIT_WRITES byte 01", data));
+      read_byte(low_address(RELAY_DROP), data);
+      read_byte(low_address(HIT_WRITES) + 1, data);
+      if (data != 'h00)
+        error($sformatf("holding: HIT_WRITES high address gave %02h, expected RELAY_DROP's held byte 00", data));
+    end
+
+    hit_writes_wrap();
+
+    // reset clears every counter
+    pulse('1, 5);
+    apply_reset();
+    check_all("after a second reset");
+
+    if (errors == 0)
+      $display("COUNTER PASS");
+    else begin
+      $display("COUNTER FAIL: %0d errors", errors);
+      $fatal(1);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/lemhi_roc_tb.sv b/tb/lemhi_roc_tb.sv
index 6ff21e3..b6d431f 100644
--- a/tb/lemhi_roc_tb.sv
+++ b/tb/lemhi_roc_tb.sv
@@ -903,7 +903,7 @@ module lemhi_roc_tb;
     written[0] = bytes[0] | bytes[1] << 8;
     written[1] = bytes[2] | bytes[3] << 8;
     between = send_started[1][base + 2].start - send_started[1][base].start;
-    value = real'(written[1] - written[0]) / real'(between);
+    value = real'((written[1] - written[0]) & 'hffff) / real'(between);
     $display("note: HIT_WRITES read %0d and %0d with the read commands %0d cycles apart", written[0], written[1], between);
     $display("FIGURE fifo_hits_per_cycle %.3f", value);
     if (written[0] == 0 || written[1] >= 1024)
@@ -1724,9 +1724,9 @@ module lemhi_roc_tb;
     wait_hits(1500 * 66);
 
     // every hit passed the FIFO once, and only a write of the low byte clears the count
-    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{hits_matched & 'hff, hits_matched >> 8});
+    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{hits_matched & 'hff, (hits_matched >> 8) & 'hff});
     cfg_write(1, HIT_WRITES_ADDR + 1, 'h5a);
-    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{hits_matched & 'hff, hits_matched >> 8});
+    expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{hits_matched & 'hff, (hits_matched >> 8) & 'hff});
     cfg_write(1, HIT_WRITES_ADDR, 'h5a);
     expect_reads(1, '{HIT_WRITES_ADDR, HIT_WRITES_ADDR + 1}, '{0, 0});
     expect_quiet("fifo_full");
@@ -1951,10 +1951,137 @@ module lemhi_roc_tb;
       replay_case(names[i]);
   endtask
 
+  // HIT_WRITES across its wrap and RX_ERR of port 3 at its top, with hits and bad frames flowing throughout
+  localparam int HELD_WRITES = 1024 + 1;
+  localparam int WRAP_BACKLOG = 1200;
+  localparam int ERROR_PORT = 3;
+  bit wrap_traffic = 1'b0;
+  bit wrap_triggers = 1'b0;
+
+  function automatic int frames_started(int port, int by);
+    int total;
+    total = send_started[port].size();
+    while (total > 0 && send_started[port][total - 1].start > by)
+      total--;
+    return total;
+  endfunction
+
+  // Channels are triggered in turn only while fewer than WRAP_BACKLOG hits are on their way, which keeps the FIFO
+  // full without filling any hit buffer, so no trigger is lost.
+  task automatic wrap_stimulus();
+    int channel = 0;
+    int count = 0;
+    int bad = 0;
+    bit [63:0] packet;
+
+    while (wrap_traffic) begin
+      if (send_queue[ERROR_PORT].size() < 2) begin
+        packet = track_relayed_packet(ERROR_PORT, bad++);
+        packet[63] = ~packet[63];
+        send_queue[ERROR_PORT].push_back(raw_frame(packet, 1'b1));
+      end
+      if (wrap_triggers && !afe_disc[channel] && outstanding_hits() < WRAP_BACKLOG) begin
+        disc(channel, (channel * 7 + count * 29) & 255);
+        channel = (channel + 1) % channel_count;
+        count++;
+      end
+      step();
+    end
+  endtask
+
+  // The upstream port is held first, so that the FIFO and the upstream frame register fill and HIT_WRITES
+  // stands still at the hits seen plus the 1,025 held. Every read goes to port 1, because the counters share
+  // one holding register.
+  task automatic check_held_counters(string moment);
+    int base;
+    int bytes[4];
+    int written;
+    int wanted;
+    int errors;
+    int lowest;
+    int highest;
+
+    hold_to_dut[0] = 1'b1;
+    step(300);
+    written = hits_matched + HELD_WRITES;
+    wanted = written & 'hffff;
+    base = send_started[1].size();
+    send(1, config_packet(TYPE_READ, own_id, HIT_WRITES_ADDR, 0));
+    send(1, config_packet(TYPE_READ, own_id, HIT_WRITES_ADDR + 1, 0));
+    send(1, config_packet(TYPE_READ, own_id, RX_ERR_ADDR + 2 * ERROR_PORT, 0));
+    send(1, config_packet(TYPE_READ, own_id, RX_ERR_ADDR + 2 * ERROR_PORT + 1, 0));
+    wait_reply(1, HIT_WRITES_ADDR, bytes[0]);
+    wait_reply(1, HIT_WRITES_ADDR + 1, bytes[1]);
+    wait_reply(1, RX_ERR_ADDR + 2 * ERROR_PORT, bytes[2]);
+    wait_reply(1, RX_ERR_ADDR + 2 * ERROR_PORT + 1, bytes[3]);
+    hold_to_dut[0] = 1'b0;
+
+    $display("%s: HIT_WRITES read %02h then %02h, expected %04h for %0d hits written, cycle %0d", moment, bytes[0],
+             bytes[1], wanted, written, cycle);
+    if (bytes[0] != (wanted & 'hff))
+      report("error", "HIT_WRITES", $sformatf("%s: HIT_WRITES low byte read %02h, expected %02h of %04h", moment,
+                                              bytes[0], wanted & 'hff, wanted));
+    if (bytes[1] != wanted >> 8)
+      report("error", "HIT_WRITES", $sformatf("%s: HIT_WRITES high byte read %02h, expected %02h of %04h", moment,
+                                              bytes[1], wanted >> 8, wanted));
+
+    // frames that ended well before the low-byte read are counted, and none that started after its reply
+    lowest = frames_started(ERROR_PORT, send_started[1][base + 2].start - 30);
+    highest = frames_started(ERROR_PORT, cycle);
+    errors = bytes[2] | bytes[3] << 8;
+    $display("%s: RX_ERR of port %0d read %04h after %0d to %0d frames with a parity error", moment, ERROR_PORT, errors,
+             lowest, highest);
+    lowest = lowest < 'hffff ? lowest : 'hffff;
+    highest = highest < 'hffff ? highest : 'hffff;
+    if (errors < lowest || errors > highest)
+      report("error", "RX_ERR", $sformatf("%s: RX_ERR of port %0d read %04h, expected %04h to %04h", moment, ERROR_PORT,
+                                          errors, lowest, highest));
+  endtask
+
+  task automatic test_hit_writes_wrap();
+    watchdog_cycles = 4500000;
+    wrap_traffic = 1'b1;
+    fork
+      wrap_stimulus();
+    join_none
+    cfg_write(0, ALL_GROUPS + GROUP_TRIG_EN, 1);
+    cfg_sync(0);
+    wrap_triggers = 1'b1;
+
+    // 40 writes either side of the wrap
+    while (hits_matched + HELD_WRITES < 'h10000 - 40)
+      step();
+    check_held_counters("before the wrap");
+    while (hits_matched + HELD_WRITES < 'h10000 + 40)
+      step();
+    check_held_counters("after the wrap");
+
+    // RX_ERR at 0xffff, and still there 20 bad frames later
+    while (frames_started(ERROR_PORT, cycle - 100) < 'hffff + 20)
+      step();
+    check_held_counters("saturated");
+    while (frames_started(ERROR_PORT, cycle - 100) < 'hffff + 40)
+      step();
+    check_held_counters("still saturated");
+
+    // stop with the upstream port held, so that no hit is on the line when the expected ones are dropped
+    wrap_triggers = 1'b0;
+    step(40);
+    wrap_traffic = 1'b0;
+    hold_to_dut[0] = 1'b1;
+    wait_sent(ERROR_PORT, 300);
+    step(300);
+    $display("note: %0d hits seen, %0d bad frames sent on port %0d, %0d hits left inside the block", hits_matched,
+             send_count[ERROR_PORT], ERROR_PORT, outstanding_hits());
+    for (int c = 0; c < channel_count; c++)
+      expected[c].delete();
+    expect_quiet("hit_writes_wrap");
+  endtask
+
   // each test runs in its own process, because Verilator compiles one process that holds every test
   // for many minutes
   string test_names[$] = '{"workload", "hitlink", "sar", "broadcast", "heldport", "resync", "reachable", "config",
-                           "triggers", "fifo_full", "resets", "model_cases"};
+                           "triggers", "fifo_full", "resets", "model_cases", "hit_writes_wrap"};
   int running = -1;
   bit finished = 1'b0;
 
@@ -2030,6 +2157,12 @@ module lemhi_roc_tb;
     finished = 1'b1;
   end
 
+  initial begin
+    wait (running == 12);
+    test_hit_writes_wrap();
+    finished = 1'b1;
+  end
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     reset_tracking();
