module router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  relay_rx,
  output logic [3:0]  relay_rx_hold,
  output logic [3:0]  relay_tx,
  input  logic [3:0]  relay_tx_hold,
  input  logic [7:0]  chip_id,
  input  logic [1:0]  upstream_port,
  input  logic        upstream_written,
  input  logic [3:0]  port_enable,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_take,
  output logic        cmd_valid,
  output logic [63:0] cmd_packet,
  output logic [1:0]  cmd_port,
  input  logic        cmd_take,
  input  logic        reply_valid,
  input  logic [63:0] reply_packet,
  input  logic [1:0]  reply_port,
  output logic        reply_take,
  output logic [3:0]  rx_error_inc,
  output logic [3:0]  tx_drop_inc,
  output logic        relay_drop_inc
);

  localparam logic [11:0] FWD_TIMEOUT_LAST = 12'd4095;

  logic [3:0]       upstream;
  logic [1:0]       upstream_index;
  logic             buffer_low;
  logic             buffer_space;
  logic             buffer_writing;
  logic [3:0]       hold_request;
  logic [3:0]       rx_valid;
  logic [3:0][63:0] rx_data;
  logic [3:0]       rx_take;
  logic [3:0]       tx_full;
  logic [3:0]       tx_load;
  logic [3:0][63:0] tx_data;
  logic [3:0]       for_this_chip;
  logic [3:0]       broadcast_write;
  logic [3:0]       head_is_read;

  logic             buffer_write;
  logic [63:0]      buffer_write_data;
  logic [8:0]       buffer_free;
  logic             buffer_valid;
  logic [63:0]      buffer_data;
  logic             buffer_take;

  logic             forward_active;
  logic [1:0]       forward_port;
  logic [3:0]       forward_owner;
  logic [3:0]       forward_mask;
  logic             forward_command;
  logic [11:0]      forward_timer;
  logic [63:0]      forward_data;
  logic [3:0]       forward_written;
  logic [3:0]       forward_left;
  logic             forward_timeout;
  logic [3:0]       forward_mask_next;
  logic             forward_command_next;
  logic             forward_done;
  logic             forward_start;
  logic             forward_head_command;

  logic [3:0]       command_wanted;
  logic [3:0]       command_request;
  logic [3:0]       command_grant;
  logic [1:0]       command_last;
  logic             command_from_forward;

  logic [3:0]       buffer_request;
  logic [3:0]       buffer_grant;
  logic [1:0]       buffer_last;
  logic             buffer_drop;

  logic [3:0]       reply_busy;
  logic [3:0]       reply_ready;
  logic [3:0][63:2] reply_body;
  logic [3:0]       reply_sent;

  logic             merge_space;
  logic [2:0]       merge_request;
  logic [2:0]       merge_grant;
  logic [1:0]       merge_last;
  logic [63:0]      merge_data;

  // The port roles are taken one cycle after the register changes, which keeps the decode
  // out of the merge and arbitration paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream <= 4'b0001;
      upstream_index <= 2'd0;
    end else begin
      upstream <= 4'b0001 << upstream_port;
      upstream_index <= upstream_port;
    end
  end

  assign buffer_low = buffer_free < 9'd16;

  // the free count does not yet include a write accepted in the previous cycle
  assign buffer_space = (buffer_free > 9'd1) || ((buffer_free == 9'd1) && !buffer_writing);

  // ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    // Buffer space counts toward hold only once the upstream port has been written. Until
    // then a packet that finds the buffer full is dropped, so that commands from a parent
    // on any port still get through.
    assign hold_request[p] = upstream_written && !upstream[p] && buffer_low;

    relay_rx u_rx (
      .clk(clk),
      .rst_n(rst_n),
      .serial_in(relay_rx[p]),
      .hold_request(hold_request[p]),
      .chip_id(chip_id),
      .hold(relay_rx_hold[p]),
      .packet_valid(rx_valid[p]),
      .packet_data(rx_data[p]),
      .packet_command(for_this_chip[p]),
      .packet_broadcast(broadcast_write[p]),
      .packet_take(rx_take[p]),
      .error(rx_error_inc[p])
    );

    relay_tx u_tx (
      .clk(clk),
      .rst_n(rst_n),
      .load(tx_load[p]),
      .load_data(tx_data[p]),
      .full(tx_full[p]),
      .hold_in(relay_tx_hold[p]),
      .serial_out(relay_tx[p])
    );

    assign head_is_read[p] = rx_data[p][1:0] == 2'd3;
  end

  relay_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(buffer_write),
    .write_data(buffer_write_data),
    .free_count(buffer_free),
    .read_valid(buffer_valid),
    .read_data(buffer_data),
    .read_take(buffer_take)
  );

  // forwarding from the upstream port
  assign forward_owner = forward_active ? (4'b0001 << forward_port) : 4'b0000;
  assign forward_data = rx_data[forward_port];
  assign forward_start = !forward_active && |(rx_valid & upstream);
  assign forward_head_command = |(upstream & (for_this_chip | broadcast_write));

  // A target that has become the upstream port since the packet reached the head is
  // skipped without a count.
  assign forward_left = forward_mask & ~forward_written & ~upstream;
  assign forward_timeout = forward_timer == FWD_TIMEOUT_LAST;
  assign forward_mask_next = forward_timeout ? 4'b0000 : forward_left;
  assign forward_command_next = forward_command && !command_from_forward;
  assign forward_done = forward_active && (forward_mask_next == 4'b0000) && !forward_command_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_port <= '0;
      forward_mask <= '0;
      forward_command <= 1'b0;
      forward_timer <= '0;
      tx_drop_inc <= '0;
    end else begin
      tx_drop_inc <= (forward_active && forward_timeout) ? forward_left : 4'b0000;
      if (forward_start) begin
        forward_active <= 1'b1;
        forward_port <= upstream_index;
        forward_command <= forward_head_command;
        forward_mask <= |(upstream & for_this_chip) ? 4'b0000 : (port_enable & ~upstream);
        forward_timer <= '0;
      end else if (forward_active) begin
        forward_active <= !forward_done;
        forward_mask <= forward_mask_next;
        forward_command <= forward_command_next;
        if (!forward_timeout) begin
          forward_timer <= forward_timer + 1'b1;
        end
      end
    end
  end

  // commands for this chip
  assign command_wanted = (forward_owner & {4{forward_command}})
                        | (~forward_owner & ~upstream & rx_valid & for_this_chip);
  assign command_request = command_wanted & ~(head_is_read & reply_busy) & {4{!cmd_valid}};

  always_comb begin
    command_grant = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      if (command_grant == 4'b0000 && command_request[2'(command_last + 2'(step))]) begin
        command_grant[2'(command_last + 2'(step))] = 1'b1;
      end
    end
  end

  assign command_from_forward = |(command_grant & forward_owner);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_port <= '0;
      command_last <= 2'd3;
    end else if (command_grant != 4'b0000) begin
      cmd_valid <= 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (command_grant[p]) begin
          cmd_port <= 2'(p);
          command_last <= 2'(p);
        end
      end
    end else if (cmd_take) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (command_grant[p]) begin
        cmd_packet <= rx_data[p];
      end
    end
  end

  // downstream traffic into the relay buffer
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      buffer_request[p] = rx_valid[p] && !upstream[p] && !forward_owner[p] && !for_this_chip[p];
    end
    buffer_request = buffer_request & ((buffer_space || !upstream_written) ? 4'b1111 : 4'b0000);
  end

  always_comb begin
    buffer_grant = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      if (buffer_grant == 4'b0000 && buffer_request[2'(buffer_last + 2'(step))]) begin
        buffer_grant[2'(buffer_last + 2'(step))] = 1'b1;
      end
    end
  end

  assign buffer_write = (buffer_grant != 4'b0000) && buffer_space;
  assign buffer_drop = (buffer_grant != 4'b0000) && !buffer_space;

  always_comb begin
    buffer_write_data = rx_data[0];
    for (int p = 1; p < 4; p++) begin
      if (buffer_grant[p]) begin
        buffer_write_data = rx_data[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_last <= 2'd3;
      buffer_writing <= 1'b0;
      relay_drop_inc <= 1'b0;
    end else begin
      buffer_writing <= buffer_write;
      relay_drop_inc <= buffer_drop;
      for (int p = 0; p < 4; p++) begin
        if (buffer_grant[p]) begin
          buffer_last <= 2'(p);
        end
      end
    end
  end

  // receive queue pops
  assign rx_take = (forward_done ? forward_owner : 4'b0000)
                 | (command_grant & ~forward_owner)
                 | buffer_grant;

  // Replies wait in a register per port, reserved when the read is passed on, so the
  // configuration unit never waits for one.
  assign reply_take = reply_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_busy <= '0;
      reply_ready <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (reply_sent[p]) begin
          reply_busy[p] <= 1'b0;
          reply_ready[p] <= 1'b0;
        end else begin
          if (command_grant[p] && head_is_read[p]) begin
            reply_busy[p] <= 1'b1;
          end
          if (reply_valid && (reply_port == 2'(p))) begin
            reply_ready[p] <= 1'b1;
          end
        end
      end
    end
  end

  // The type field of a reply is always 3, so only the rest is held.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (reply_valid && (reply_port == 2'(p))) begin
        reply_body[p] <= reply_packet[63:2];
      end
    end
  end

  // upstream merge
  assign merge_space = !(|(tx_full & upstream));
  assign merge_request = {|(reply_ready & upstream), fifo_valid, buffer_valid} & {3{merge_space}};

  always_comb begin
    merge_grant = 3'b000;
    case (merge_last)
      2'd0: begin
        if (merge_request[1]) begin
          merge_grant = 3'b010;
        end else if (merge_request[2]) begin
          merge_grant = 3'b100;
        end else if (merge_request[0]) begin
          merge_grant = 3'b001;
        end
      end
      2'd1: begin
        if (merge_request[2]) begin
          merge_grant = 3'b100;
        end else if (merge_request[0]) begin
          merge_grant = 3'b001;
        end else if (merge_request[1]) begin
          merge_grant = 3'b010;
        end
      end
      default: begin
        if (merge_request[0]) begin
          merge_grant = 3'b001;
        end else if (merge_request[1]) begin
          merge_grant = 3'b010;
        end else if (merge_request[2]) begin
          merge_grant = 3'b100;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_last <= 2'd2;
    end else if (merge_grant[0]) begin
      merge_last <= 2'd0;
    end else if (merge_grant[1]) begin
      merge_last <= 2'd1;
    end else if (merge_grant[2]) begin
      merge_last <= 2'd2;
    end
  end

  assign buffer_take = merge_grant[0];
  assign fifo_take = merge_grant[1];

  always_comb begin
    if (merge_grant[0]) begin
      merge_data = buffer_data;
    end else if (merge_grant[1]) begin
      merge_data = fifo_data;
    end else begin
      merge_data = {reply_body[upstream_index], 2'b11};
    end
  end

  // transmitter loads, replies first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (upstream[p]) begin
        tx_load[p] = merge_grant != 3'b000;
        tx_data[p] = merge_data;
        reply_sent[p] = merge_grant[2];
        forward_written[p] = 1'b0;
      end else begin
        tx_load[p] = !tx_full[p] && (reply_ready[p] || (forward_active && forward_mask[p]));
        tx_data[p] = reply_ready[p] ? {reply_body[p], 2'b11} : forward_data;
        reply_sent[p] = !tx_full[p] && reply_ready[p];
        forward_written[p] = !tx_full[p] && !reply_ready[p] && forward_active && forward_mask[p];
      end
    end
  end

endmodule
