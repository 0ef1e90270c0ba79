module config_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  chip_id_pins,
  output logic [7:0]  chip_id,
  input  logic        cmd_valid,
  input  logic [63:0] cmd_packet,
  input  logic [1:0]  cmd_port,
  output logic        cmd_take,
  output logic        reply_valid,
  output logic [63:0] reply_packet,
  output logic [1:0]  reply_port,
  input  logic        reply_take,
  output logic [1:0]  upstream_port,
  output logic        upstream_written,
  output logic [3:0]  port_enable,
  output logic        periodic_run,
  output logic        ext_enable,
  output logic [31:0] period,
  output logic        period_load,
  output logic        trig_command,
  input  logic [3:0]  rx_error_inc,
  input  logic [3:0]  tx_drop_inc,
  input  logic        relay_drop_inc,
  input  logic        hit_write_inc,
  output logic [3:0]  grp_sel,
  output logic        grp_write,
  output logic        grp_read,
  output logic [6:0]  grp_addr,
  output logic [7:0]  grp_wdata,
  input  logic [31:0] grp_rdata,
  input  logic [3:0]  grp_rvalid
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] EXECUTE = 3'd1;
  localparam logic [2:0] GROUP_WAIT = 3'd2;
  localparam logic [2:0] BUILD = 3'd3;
  localparam logic [2:0] REPLY = 3'd4;

  localparam int COUNTERS = 10;
  localparam int HIT_WRITES = 9;

  logic                      id_latched;
  logic [2:0]                state;
  logic [1:0]                command_type;
  logic [62:10]              command;
  logic [9:0]                address;
  logic [7:0]                write_data;
  logic                      is_write;
  logic                      is_read;
  logic                      execute;
  logic                      global_space;
  logic                      group_space;
  logic                      all_groups_space;
  logic                      global_write;
  logic                      group_access;
  logic [1:0]                group_index;
  logic [1:0]                wait_count;
  logic [7:0]                read_value;
  logic [7:0]                global_value;
  logic [23:0]               period_shadow;
  logic [7:0]                scratch;
  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0]       counter_hit;
  logic [15:0]               counter [COUNTERS];
  logic [7:0]                high_byte;
  logic [31:0]               group_data;
  logic [3:0]                group_valid;
  logic [62:0]               reply_body;
  logic [63:2]               reply_held;

  // The ID follows the straps during reset and keeps the value of the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_latched <= 1'b0;
    end else begin
      id_latched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!id_latched) begin
      chip_id <= chip_id_pins;
    end
  end

  // command decode
  assign address = command[19:10];
  assign write_data = command[27:20];
  assign is_write = command_type == 2'd2;
  assign is_read = command_type == 2'd3;
  assign execute = state == EXECUTE;
  assign global_space = address[9:8] == 2'b00;
  assign all_groups_space = address[9:7] == 3'b010;
  assign group_space = address[9];
  assign group_access = all_groups_space || group_space;
  assign group_index = group_space ? address[8:7] : 2'd0;
  assign global_write = execute && is_write && global_space;

  // TRIG_CMD (0x09) is write only: a write with bit 0 set is one pulse on the
  // periodic trigger line in the cycle of the write. It stores nothing and reads 0.
  assign trig_command = global_write && (address[7:0] == 8'h09) && write_data[0];

  assign cmd_take = cmd_valid && (state == IDLE);
  assign reply_valid = state == REPLY;

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!is_read) begin
            state <= IDLE;
          end else if (group_access) begin
            wait_count <= 2'd3;
            state <= GROUP_WAIT;
          end else begin
            state <= BUILD;
          end
        end
        GROUP_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 2'd0) begin
            state <= BUILD;
          end
        end
        BUILD: begin
          state <= REPLY;
        end
        default: begin
          if (reply_take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      command_type <= cmd_packet[1:0];
      command <= cmd_packet[62:10];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_port <= '0;
    end else if (cmd_take) begin
      reply_port <= cmd_port;
    end
  end

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_port <= 2'd0;
      upstream_written <= 1'b0;
      port_enable <= 4'b1111;
      periodic_run <= 1'b0;
      ext_enable <= 1'b0;
      period_shadow <= '0;
      period <= '0;
      period_load <= 1'b0;
      scratch <= '0;
    end else begin
      period_load <= 1'b0;
      if (global_write) begin
        case (address[7:0])
          8'h01: begin
            upstream_port <= write_data[1:0];
            upstream_written <= 1'b1;
          end
          8'h02: begin
            port_enable <= write_data[3:0];
          end
          8'h03: begin
            periodic_run <= write_data[0];
            ext_enable <= write_data[1];
          end
          8'h04: begin
            period_shadow[7:0] <= write_data;
          end
          8'h05: begin
            period_shadow[15:8] <= write_data;
          end
          8'h06: begin
            period_shadow[23:16] <= write_data;
          end
          8'h07: begin
            period <= {write_data, period_shadow};
            period_load <= 1'b1;
          end
          8'h08: begin
            scratch <= write_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // error counters saturate, HIT_WRITES wraps
  assign increment = {hit_write_inc, relay_drop_inc, tx_drop_inc, rx_error_inc};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_hit[i] = global_space && (address[7:1] == 7'(8 + i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (global_write && counter_hit[i] && !address[0]) begin
        counter[i] <= '0;
      end else if (increment[i] && (i == HIT_WRITES || counter[i] != 16'hffff)) begin
        counter[i] <= counter[i] + 1'b1;
      end
    end
  end

  // global read data
  always_comb begin
    case (address[7:0])
      8'h00: global_value = chip_id;
      8'h01: global_value = {6'd0, upstream_port};
      8'h02: global_value = {4'd0, port_enable};
      8'h03: global_value = {6'd0, ext_enable, periodic_run};
      8'h04: global_value = period[7:0];
      8'h05: global_value = period[15:8];
      8'h06: global_value = period[23:16];
      8'h07: global_value = period[31:24];
      8'h08: global_value = scratch;
      default: global_value = 8'h00;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_hit[i]) begin
        global_value = address[0] ? high_byte : counter[i][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_byte <= '0;
    end else if (execute && is_read && !address[0]) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_hit[i]) begin
          high_byte <= counter[i][15:8];
        end
      end
    end
  end

  // group bus, registered both ways
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_sel <= '0;
      grp_write <= 1'b0;
      grp_read <= 1'b0;
      grp_addr <= '0;
      grp_wdata <= '0;
      group_data <= '0;
      group_valid <= '0;
    end else begin
      grp_sel <= '0;
      grp_write <= 1'b0;
      grp_read <= 1'b0;
      if (execute && group_access) begin
        grp_write <= is_write;
        grp_read <= is_read;
        grp_addr <= address[6:0];
        grp_wdata <= write_data;
        if (all_groups_space) begin
          grp_sel <= is_write ? 4'b1111 : 4'b0001;
        end else begin
          grp_sel <= 4'b0001 << address[8:7];
        end
      end
      group_data <= grp_rdata;
      group_valid <= grp_rvalid;
    end
  end

  // read value and reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else if (execute) begin
      read_value <= global_space ? global_value : 8'h00;
    end else if ((state == GROUP_WAIT) && (wait_count == 2'd0)) begin
      read_value <= group_valid[group_index] ? group_data[8 * group_index +: 8] : 8'h00;
    end
  end

  assign reply_body = {command[62:28], read_value, address, chip_id, 2'b11};

  // The type field is always 3 (a read reply), so it is not stored.
  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      reply_held <= {~^reply_body, reply_body[62:2]};
    end
  end

  assign reply_packet = {reply_held, 2'b11};

endmodule
