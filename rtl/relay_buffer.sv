module relay_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [8:0]  free_count,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_take
);

  logic        writing;
  logic [63:0] write_word;
  logic [7:0]  write_pointer;
  logic [7:0]  fetch_pointer;
  logic [8:0]  unread;
  logic        read_issue;
  logic        reading;
  logic        taken;
  logic        select_n;
  logic        write_n;
  logic [7:0]  address;
  logic [31:0] low_out;
  logic [31:0] high_out;
  logic        capture_low_clk;
  logic        capture_high_clk;

  // write request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_word <= write_data;
    end
  end

  // A write goes first, so a read waits for a cycle without one.
  assign read_issue = (unread != 9'd0) && !read_valid && !reading && !writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      unread <= '0;
      reading <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (writing) begin
        write_pointer <= write_pointer + 1'b1;
        unread <= unread + 1'b1;
      end
      if (read_issue) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        unread <= unread - 1'b1;
      end
      reading <= read_issue;
      if (reading) begin
        read_valid <= 1'b1;
      end else if (read_take) begin
        read_valid <= 1'b0;
      end
    end
  end

  // The count follows the registered write and take, so it lags both by a cycle. A write
  // in the request register is not counted yet, and the router allows for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      free_count <= 9'd256;
    end else begin
      taken <= read_take;
      if (writing && !taken) begin
        free_count <= free_count - 1'b1;
      end else if (taken && !writing) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

  // low and high word
  assign select_n = !(writing || read_issue);
  assign write_n = !writing;
  assign address = writing ? write_pointer : fetch_pointer;

  sram_256x32 u_sram_low (
    .clk0(clk),
    .csb0(select_n),
    .web0(write_n),
    .wmask0(4'b1111),
    .addr0(address),
    .din0(write_word[31:0]),
    .dout0(low_out)
  );

  sram_256x32 u_sram_high (
    .clk0(clk),
    .csb0(select_n),
    .web0(write_n),
    .wmask0(4'b1111),
    .addr0(address),
    .din0(write_word[63:32]),
    .dout0(high_out)
  );

  // read data capture, clocked only in the cycle after a read
  // The two macros stand at opposite ends of the die, so each word has a
  // gate of its own beside its macro and no capture clock crosses the die.
  clock_gate u_capture_gate_low (
    .clk(clk),
    .enable(reading),
    .test_enable(scan_en),
    .gated_clk(capture_low_clk)
  );

  clock_gate u_capture_gate_high (
    .clk(clk),
    .enable(reading),
    .test_enable(scan_en),
    .gated_clk(capture_high_clk)
  );

  always_ff @(posedge capture_low_clk) begin
    read_data[31:0] <= low_out;
  end

  always_ff @(posedge capture_high_clk) begin
    read_data[63:32] <= high_out;
  end

endmodule
