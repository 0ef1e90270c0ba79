`timescale 1ns / 1ps

module partition_bench (
  input logic clk
);

  import lemhi_tb_pkg::*;

  localparam int HIT_DEPTH = 6;
  localparam int GROUP_TRIG_EN = 'h01;

  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  afe_disc = '0;
  logic [15:0]  afe_comp = '1;
  logic [127:0] afe_dac;
  logic [15:0]  afe_sample;
  logic [15:0]  afe_reset;
  logic [95:0]  afe_trim;
  logic [31:0]  ts = '0;
  logic         cfg_sel = 1'b0;
  logic         cfg_write = 1'b0;
  logic         cfg_read = 1'b0;
  logic [6:0]   cfg_addr = '0;
  logic [7:0]   cfg_wdata = '0;
  logic [7:0]   cfg_rdata;
  logic         cfg_rvalid;
  logic         hit_valid;
  logic [46:0]  hit_data;
  logic         hit_credit = 1'b0;
  logic [1:0]   scan_out;

  channel_group u_group (
    .clk(clk),
    .rst_n(rst_n),
    .afe_disc(afe_disc),
    .afe_comp(afe_comp),
    .afe_dac(afe_dac),
    .afe_sample(afe_sample),
    .afe_reset(afe_reset),
    .afe_trim(afe_trim),
    .ts(ts),
    .trig_periodic(1'b0),
    .trig_external(1'b0),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_credit(hit_credit),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  group_port_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_credit(hit_credit)
  );

  typedef struct {
    int start;
    bit [31:0] stamp;
    int code;
  } pending_hit_t;

  typedef struct {
    bit [31:0] stamp;
    int code;
    bit lost;
  } stored_hit_t;

  // loop bound kept in a variable, as in the package
  int channels = 16;
  int tick = 0;
  bit active = 1'b0;

  bit [31:0] ts_ring[8];
  bit fixed_stamp = 1'b0;
  bit [31:0] stamp_value = '0;
  int level[16];
  int held[16];
  int disc_end[16];
  int requests[16][$];
  int losses[16][$];
  bit converting[16];
  pending_hit_t conversion[16];
  bit sample_seen[16];
  stored_hit_t expected[16][$];
  int hit_ticks[$];
  int hits_seen = 0;
  bit threshold_on = 1'b0;
  bit credits_held = 1'b0;
  int credits_owed = 0;
  int credit_at[$];

  always @(posedge clk)
    tick++;

  // a multiplicative hash sets every timestamp bit in some cycles and clears it in others
  function automatic bit [31:0] hashed_stamp(int at);
    return 32'(at) * 32'h9e37_79b9;
  endfunction

  // inputs change 1 ns after the edge, as in the block bench
  always @(posedge clk) begin
    #1;
    ts = fixed_stamp ? stamp_value : hashed_stamp(tick);
    ts_ring[tick % 8] = ts;
    for (int c = 0; c < channels; c++) begin
      if (afe_disc[c] && tick >= disc_end[c])
        afe_disc[c] = 1'b0;
      afe_comp[c] = held[c] >= int'(afe_dac[8*c+:8]);
    end
    hit_credit = 1'b0;
    if (credit_at.size() > 0 && credit_at[0] <= tick) begin
      void'(credit_at.pop_front());
      hit_credit = 1'b1;
    end
  end

  function automatic void clear_scoreboard();
    for (int c = 0; c < channels; c++) begin
      requests[c].delete();
      losses[c].delete();
      expected[c].delete();
      converting[c] = 1'b0;
      sample_seen[c] = 1'b0;
    end
    credit_at.delete();
    credits_owed = 0;
    hit_ticks.delete();
    threshold_on = 1'b0;
  endfunction

  function automatic int outstanding();
    int total = 0;
    for (int c = 0; c < channels; c++)
      total += expected[c].size() + converting[c];
    return total;
  endfunction

  // scoreboard on the partition ports
  always @(negedge clk) begin
    if (active) begin
      for (int c = 0; c < channels; c++) begin
        if (afe_sample[c] === 1'b1 && !sample_seen[c]) begin
          if (requests[c].size() == 0 || requests[c][0] != tick - 1)
            report("error", "PARTITION", $sformatf("channel %0d converts without a trigger request", c));
          else
            void'(requests[c].pop_front());
          held[c] = level[c];
          converting[c] = 1'b1;
          conversion[c] = '{tick, ts_ring[(tick - 2) % 8], level[c]};
        end
        sample_seen[c] = afe_sample[c] === 1'b1;

        // a request that did not start a conversion sets the lost-hit flag
        while (requests[c].size() > 0 && requests[c][0] < tick) begin
          losses[c].push_back(requests[c][0]);
          void'(requests[c].pop_front());
        end

        // the hit is written at E10 with every loss up to E8
        if (converting[c] && tick == conversion[c].start + 10) begin
          stored_hit_t item;
          item.stamp = conversion[c].stamp;
          item.code = conversion[c].code;
          item.lost = 1'b0;
          while (losses[c].size() > 0 && losses[c][0] <= conversion[c].start + 8) begin
            item.lost = 1'b1;
            void'(losses[c].pop_front());
          end
          expected[c].push_back(item);
          converting[c] = 1'b0;
        end
      end

      if (hit_valid === 1'b1) begin
        int c;
        bit [46:0] wanted;
        c = hit_data[3:0];
        hit_ticks.push_back(tick);
        hits_seen++;
        if (expected[c].size() == 0) begin
          report("error", "PARTITION", $sformatf("unexpected hit %012h on the partition port", hit_data));
        end else begin
          wanted = {expected[c][0].lost, 2'd0, 8'(expected[c][0].code), expected[c][0].stamp, 4'(c)};
          if (hit_data !== wanted)
            report("error", "PARTITION", $sformatf("hit %012h of channel %0d, expected %012h", hit_data, c, wanted));
          void'(expected[c].pop_front());
        end
        if (credits_held)
          credits_owed++;
        else
          credit_at.push_back(tick + 2);
      end
    end
  end

  // stimulus
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic partition_reset(int length);
    step();
    rst_n = 1'b0;
    active = 1'b0;
    clear_scoreboard();
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
    active = 1'b1;
    step(6);
  endtask

  task automatic fire(int channel, int value);
    if (afe_disc[channel])
      report("error", "BENCH", $sformatf("partition discriminator %0d still high", channel));
    level[channel] = value;
    afe_disc[channel] = 1'b1;
    disc_end[channel] = tick + 2;
    if (threshold_on)
      requests[channel].push_back(tick + 2);
  endtask

  task automatic group_write(int address, int data);
    cfg_sel = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 7'(address);
    cfg_wdata = 8'(data);
    step();
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    step();
  endtask

  task automatic group_read(int address, output int data);
    cfg_sel = 1'b1;
    cfg_read = 1'b1;
    cfg_addr = 7'(address);
    step();
    cfg_sel = 1'b0;
    cfg_read = 1'b0;
    step();
    data = cfg_rvalid === 1'b1 ? int'(cfg_rdata) : -1;
    step();
  endtask

  task automatic enable_threshold();
    group_write(GROUP_TRIG_EN, 1);
    step(2);
    threshold_on = 1'b1;
  endtask

  task automatic release_credits();
    credits_held = 1'b0;
    for (int i = 0; i < credits_owed; i++)
      credit_at.push_back(tick + 1 + i);
    credits_owed = 0;
  endtask

  task automatic drain(int limit, string where);
    int deadline;
    deadline = tick + limit;
    while (outstanding() > 0 && tick < deadline)
      step();
    if (outstanding() > 0)
      report("error", "PARTITION", $sformatf("%s: %0d hits never left the partition", where, outstanding()));
  endtask

  task automatic check_status(string where);
    int data;
    int wanted;
    for (int c = 0; c < channels; c++) begin
      wanted = (losses[c].size() > 0 ? 'h10 : 0) | (expected[c].size() << 1);
      group_read('h42 + 4 * c, data);
      if (data != wanted)
        report("error", "PARTITION", $sformatf("%s: CHAN_STATUS of channel %0d read %02h, expected %02h", where, c, data, wanted));
    end
  endtask

  // one group loaded, hits returned through two registers as at the top
  task automatic measure_rate();
    int start;
    int next_disc[16];
    int count = 0;
    real value;

    partition_reset(8);
    enable_threshold();
    start = tick;
    for (int c = 0; c < channels; c++)
      next_disc[c] = start + c % 3;
    while (tick < start + 700) begin
      for (int c = 0; c < channels; c++)
        if (tick >= next_disc[c]) begin
          fire(c, (c * 9 + count * 17) & 255);
          next_disc[c] = tick + 13;
          count++;
        end
      step();
    end
    drain(400, "rate");
    if (hit_ticks.size() < 500) begin
      report("error", "FIGURE", $sformatf("the partition sent only %0d hits", hit_ticks.size()));
    end else begin
      value = 500.0 / real'(hit_ticks[499] - hit_ticks[0] + 1);
      $display("FIGURE group_hits_per_cycle %.3f", value);
      if (value < 1.0)
        report("error", "FIGURE", $sformatf("group_hits_per_cycle %.3f, a group must send one hit a cycle", value));
    end
  endtask

  // every hit-buffer entry holds all ones and then all zeros, and a full buffer refuses one trigger
  task automatic fill_buffers();
    bit [31:0] patterns[3] = '{32'hffff_ffff, 32'h0000_0000, 32'h5a3c_96e1};

    partition_reset(8);
    enable_threshold();
    foreach (patterns[p]) begin
      credits_held = 1'b1;
      fixed_stamp = 1'b1;
      stamp_value = patterns[p];
      for (int k = 0; k <= HIT_DEPTH; k++) begin
        for (int c = 0; c < channels; c++)
          fire(c, p == 0 ? 255 : (p == 1 ? 0 : (c * 23 + k * 41) & 255));
        step(13);
      end
      step(10);
      check_status($sformatf("buffers full, pattern %08h", patterns[p]));
      release_credits();
      drain(600, "full buffers");
      step(4);
    end
    fixed_stamp = 1'b0;
    check_status("buffers drained");
  endtask

  // In test mode the pin drives reset directly, so a pulse between two edges clears the partition. The pulse
  // meets every channel in the cycle after E9, when the finished code waits to be written.
  task automatic pulse_reset();
    int limit;
    int data;

    partition_reset(8);
    enable_threshold();
    for (int c = 0; c < channels; c++)
      fire(c, c * 16 + 5);
    limit = tick + 30;
    do
      @(negedge clk);
    while (afe_reset !== 16'hffff && tick < limit);
    if (afe_reset !== 16'hffff)
      report("error", "PARTITION", "afe_reset never rose in every channel");
    #1;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    active = 1'b0;
    clear_scoreboard();
    #1;
    rst_n = 1'b1;
    active = 1'b1;
    step();
    if (afe_reset !== '0 || afe_sample !== '0 || afe_dac !== '0)
      report("error", "PARTITION", "front-end outputs not cleared by a reset pulse in test mode");
    step(4);
    scan_mode = 1'b0;
    step(20);
    for (int c = 0; c < channels; c++) begin
      group_read('h42 + 4 * c, data);
      if (data != 0)
        report("error", "PARTITION", $sformatf("CHAN_STATUS of channel %0d read %02h after a reset pulse", c, data));
    end

    // the partition works on after the pulse
    enable_threshold();
    for (int c = 0; c < channels; c += 5)
      fire(c, 200 - c);
    step(20);
    drain(200, "after the reset pulse");
  endtask

  initial begin
    string test;
    void'($value$plusargs("test=%s", test));
    partition_busy = test == "workload" || test == "hitlink" || test == "resets";
    if (partition_busy) begin
      wait (tests_started);
      case (test)
        "workload": measure_rate();
        "hitlink": fill_buffers();
        default: pulse_reset();
      endcase
      $display("partition bench: %0d hits checked on the partition ports", hits_seen);
      partition_busy = 1'b0;
    end
  end

endmodule
