`timescale 1ns / 1ps

package lemhi_tb_pkg;

  // loop bounds are variables, because Verilator unrolls loops with constant bounds and the bench then
  // takes many minutes to compile
  int channel_count = 64;
  int port_count = 4;

  int cycle = -1000;
  int absolute = 0;
  bit in_reset = 1'b1;
  int error_count = 0;
  int max_errors = 20;

  // packet fields
  localparam int TYPE_HIT = 0;
  localparam int TYPE_RESERVED = 1;
  localparam int TYPE_WRITE = 2;
  localparam int TYPE_READ = 3;

  function automatic bit [63:0] with_parity(bit [62:0] body);
    return {~(^body), body};
  endfunction

  function automatic bit [63:0] hit_packet(int chip, int channel, int timestamp, int code, int trigger, int lost);
    bit [62:0] body;
    body = '0;
    body[1:0] = TYPE_HIT;
    body[9:2] = chip[7:0];
    body[15:10] = channel[5:0];
    body[47:16] = timestamp[31:0];
    body[55:48] = code[7:0];
    body[57:56] = trigger[1:0];
    body[58] = lost[0];
    return with_parity(body);
  endfunction

  function automatic bit [63:0] config_packet(int kind, int chip, int address, int data);
    bit [62:0] body;
    body = '0;
    body[1:0] = kind[1:0];
    body[9:2] = chip[7:0];
    body[19:10] = address[9:0];
    body[27:20] = data[7:0];
    return with_parity(body);
  endfunction

  function automatic string describe(bit [63:0] packet);
    return $sformatf("%016h (type %0d chip %0d ch %0d ts %0d code %0d trig %0d lost %0d)", packet, packet[1:0],
                     packet[9:2], packet[15:10], packet[47:16], packet[55:48], packet[57:56], packet[58]);
  endfunction

  bit self_test = 1'b0;
  int self_test_hits = 0;

  function automatic void report(string severity, string category, string message);
    if (self_test) begin
      self_test_hits++;
      return;
    end
    if (severity == "warning") begin
      $display("BENCH WARNING [%s] cycle %0d: %s", category, cycle, message);
      return;
    end
    error_count++;
    if (error_count <= max_errors)
      $display("BENCH ERROR [%s] cycle %0d: %s", category, cycle, message);
    if (severity == "fatal" || error_count == max_errors) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // relay port models
  typedef struct {
    bit [127:0] bits;
    int length;
    int gap;
    int at;
    int tag;
    bit ignore_hold;
  } frame_t;

  typedef struct {
    int tag;
    int start;
  } started_t;

  frame_t send_queue[4][$];
  started_t send_started[4][$];
  int send_count[4] = '{default: 0};
  bit send_busy[4] = '{default: 1'b0};
  bit hold_to_dut[4] = '{default: 1'b0};

  typedef struct {
    bit [63:0] packet;
    int start;
  } received_t;

  received_t received[4][$];
  int frame_starts[4][$];

  // front end
  int vin[64] = '{default: 0};
  int reset_length[4] = '{2, 2, 2, 2};
  bit reset_checks_on = 1'b0;

  typedef struct {
    int channel;
    int start;
    int vin;
    int reset_length;
  } conversion_t;

  conversion_t conversions[$];
  int last_start[64] = '{default: -1000};
  int last_busy_end[64] = '{default: -1000};

  // partition bench, run beside the block's own test
  bit tests_started = 1'b0;
  bit partition_busy = 1'b0;

endpackage
