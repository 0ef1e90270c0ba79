`timescale 1ns / 1ps

module counter_tb;

  localparam int TYPE_WRITE = 2;
  localparam int TYPE_READ = 3;
  localparam int CHIP = 'h2c;
  localparam int COUNTERS = 10;
  localparam int RELAY_DROP = 8;
  localparam int HIT_WRITES = 9;
  localparam int TOP = 'hffff;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  chip_id;
  logic        cmd_valid = 1'b0;
  logic [63:0] cmd_packet = '0;
  logic [1:0]  cmd_port = 2'd1;
  logic        cmd_take;
  logic        reply_valid;
  logic [63:0] reply_packet;
  logic [1:0]  reply_port;
  logic        reply_take = 1'b0;
  logic [1:0]  upstream_port;
  logic        upstream_written;
  logic [3:0]  port_enable;
  logic        periodic_run;
  logic        ext_enable;
  logic [31:0] period;
  logic        period_load;
  logic [COUNTERS-1:0] increment = '0;
  logic [3:0]  grp_sel;
  logic        grp_write;
  logic        grp_read;
  logic [6:0]  grp_addr;
  logic [7:0]  grp_wdata;

  config_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .chip_id_pins(8'(CHIP)),
    .chip_id(chip_id),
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
    .rx_error_inc(increment[3:0]),
    .tx_drop_inc(increment[7:4]),
    .relay_drop_inc(increment[RELAY_DROP]),
    .hit_write_inc(increment[HIT_WRITES]),
    .grp_sel(grp_sel),
    .grp_write(grp_write),
    .grp_read(grp_read),
    .grp_addr(grp_addr),
    .grp_wdata(grp_wdata),
    .grp_rdata(32'd0),
    .grp_rvalid(4'd0)
  );

  always #6.25 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    if (++cycle > 1000000) begin
      $display("COUNTER FAIL watchdog after %0d cycles", cycle);
      $fatal(1);
    end

  // increments applied since the last clear, without limit
  int issued[COUNTERS];

  always @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (rst_n && increment[i])
        issued[i]++;

  function automatic string counter_name(int index);
    if (index < 4)
      return $sformatf("RX_ERR[%0d]", index);
    if (index < 8)
      return $sformatf("TX_DROP[%0d]", index - 4);
    return index == RELAY_DROP ? "RELAY_DROP" : "HIT_WRITES";
  endfunction

  function automatic int low_address(int index);
    return 'h10 + 2 * index;
  endfunction

  function automatic int expected_value(int index, int total);
    if (index == HIT_WRITES)
      return total % (TOP + 1);
    return total < TOP ? total : TOP;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("COUNTER ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit [63:0] config_packet(int kind, int address, int data);
    bit [62:0] body;
    body = '0;
    body[1:0] = kind[1:0];
    body[9:2] = CHIP[7:0];
    body[19:10] = address[9:0];
    body[27:20] = data[7:0];
    return {~(^body), body};
  endfunction

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    foreach (issued[i])
      issued[i] = 0;
    step(2);
  endtask

  task automatic issue(int kind, int address, int data);
    cmd_packet = config_packet(kind, address, data);
    cmd_valid = 1'b1;
    #1;
    while (!cmd_take)
      step();
    step();
    cmd_valid = 1'b0;
  endtask

  task automatic read_byte(int address, output int data);
    int limit;
    issue(TYPE_READ, address, 0);
    for (limit = 0; !reply_valid && limit < 20; limit++)
      step();
    if (!reply_valid) begin
      error($sformatf("no reply to the read of %02h", address));
      data = -1;
      return;
    end
    data = reply_packet[27:20];
    if (reply_packet !== config_packet(TYPE_READ, address, data) || reply_port !== cmd_port)
      error($sformatf("reply %016h on port %0d to the read of %02h", reply_packet, reply_port, address));
    reply_take = 1'b1;
    step();
    reply_take = 1'b0;
  endtask

  task automatic write_byte(int address, int data);
    issue(TYPE_WRITE, address, data);
    step(2);
  endtask

  // low byte then high byte; the value must lie between the counts before and after the low-byte read
  task automatic check_counter(int index, string where);
    int start_total;
    int end_total;
    int low;
    int high;
    int value;
    bit good;
    start_total = issued[index];
    read_byte(low_address(index), low);
    end_total = issued[index];
    read_byte(low_address(index) + 1, high);
    value = high << 8 | low;
    if (index == HIT_WRITES)
      good = (value - expected_value(index, start_total) + TOP + 1) % (TOP + 1) <= end_total - start_total;
    else
      good = value >= expected_value(index, start_total) && value <= expected_value(index, end_total);
    if (!good)
      error($sformatf("%s: %s read %04h, expected %04h to %04h", where, counter_name(index), value,
                      expected_value(index, start_total), expected_value(index, end_total)));
  endtask

  task automatic check_all(string where);
    for (int i = 0; i < COUNTERS; i++)
      check_counter(i, where);
  endtask

  task automatic pulse(logic [COUNTERS-1:0] which, int count);
    increment = which;
    step(count);
    increment = '0;
    step();
  endtask

  // HIT_WRITES read over and over while it passes 0xFFFF, three increments in every four cycles
  task automatic hit_writes_wrap();
    int start_total;
    int end_total;
    int low;
    int high;
    int value;
    int between;
    int previous = -1;
    int previous_start;
    int previous_end;
    bit high_side = 1'b0;
    bit low_side = 1'b0;

    write_byte(low_address(HIT_WRITES), 0);
    issued[HIT_WRITES] = 0;
    pulse(1 << HIT_WRITES, TOP + 1 - 120);
    fork
      repeat (600) begin
        increment[HIT_WRITES] = cycle % 4 != 0;
        step();
      end
    join_none
    repeat (40) begin
      start_total = issued[HIT_WRITES];
      read_byte(low_address(HIT_WRITES), low);
      end_total = issued[HIT_WRITES];
      read_byte(low_address(HIT_WRITES) + 1, high);
      value = high << 8 | low;
      if ((value - start_total + TOP + 1) % (TOP + 1) > end_total - start_total)
        error($sformatf("wrap: HIT_WRITES read %04h with %0d to %0d written", value, start_total, end_total));
      if (value >= 'hff00)
        high_side = 1'b1;
      else if (value < 'h0100 && high_side)
        low_side = 1'b1;

      // rate reading: the difference modulo 2^16 counts the writes between the two reads
      if (previous >= 0) begin
        between = (value - previous + TOP + 1) % (TOP + 1);
        if (between < start_total - previous_end || between > end_total - previous_start)
          error($sformatf("wrap: HIT_WRITES went from %04h to %04h, a difference of %0d for %0d to %0d writes", previous,
                          value, between, start_total - previous_end, end_total - previous_start));
      end
      previous = value;
      previous_start = start_total;
      previous_end = end_total;
    end
    wait fork;
    increment = '0;
    if (!high_side || !low_side)
      error("wrap: HIT_WRITES was not read on both sides of 0xFFFF");
  endtask

  initial begin
    apply_reset();
    if (chip_id !== 8'(CHIP))
      error($sformatf("chip ID %02h after reset", chip_id));
    check_all("after reset");

    // every counter at once, up to the top and past it
    pulse('1, TOP - 1);
    check_all("one below the top");
    pulse('1, 1);
    check_all("at the top");
    pulse('1, 3);
    check_all("three past the top");
    fork
      pulse('1, 1500);
    join_none
    check_all("while counting past the top");
    wait fork;
    check_all("past the top");

    // a write of the high byte is ignored, one of the low byte clears that counter alone
    for (int i = 0; i < COUNTERS; i++) begin
      write_byte(low_address(i) + 1, 'h5a);
      check_counter(i, "after a high-byte write");
      write_byte(low_address(i), 'h5a);
      issued[i] = 0;
      check_all($sformatf("after clearing %s", counter_name(i)));
    end
    pulse('1, 3);
    check_all("counting again after the clear");

    // the high byte comes from the holding register, which all counters share
    begin
      int data;
      write_byte(low_address(HIT_WRITES), 0);
      issued[HIT_WRITES] = 0;
      pulse(1 << HIT_WRITES, 'hff);
      read_byte(low_address(HIT_WRITES), data);
      if (data != 'hff)
        error($sformatf("holding: HIT_WRITES low byte %02h, expected ff", data));
      pulse(1 << HIT_WRITES, 1);
      read_byte(low_address(HIT_WRITES) + 1, data);
      if (data != 'h00)
        error($sformatf("holding: HIT_WRITES high byte %02h after a carry, expected the held 00", data));
      read_byte(low_address(HIT_WRITES), data);
      if (data != 'h00)
        error($sformatf("holding: HIT_WRITES low byte %02h, expected 00", data));
      read_byte(low_address(0) + 1, data);
      if (data != 'h01)
        error($sformatf("holding: RX_ERR[0] high address gave %02h, expected the held HIT_WRITES byte 01", data));
      read_byte(low_address(RELAY_DROP), data);
      read_byte(low_address(HIT_WRITES) + 1, data);
      if (data != 'h00)
        error($sformatf("holding: HIT_WRITES high address gave %02h, expected RELAY_DROP's held byte 00", data));
    end

    hit_writes_wrap();

    // reset clears every counter
    pulse('1, 5);
    apply_reset();
    check_all("after a second reset");

    if (errors == 0)
      $display("COUNTER PASS");
    else begin
      $display("COUNTER FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
