module timestamp_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ext_trig,
  input  logic [31:0] period,
  input  logic        period_load,
  input  logic        periodic_run,
  input  logic        ext_enable,
  input  logic        trig_command,
  output logic [31:0] ts_out,
  output logic        trig_periodic_out,
  output logic        trig_external_out
);

  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        count_carry;

  logic [15:0] interval_low;
  logic [15:0] interval_high;
  logic        interval_carry;
  logic        interval_idle;
  logic        interval_match;
  logic        periodic_pulse;

  logic        ext_sync;
  logic        ext_last;
  logic        ext_edge;

  // timestamp counter
  // The increment is split at bit 16. The carry into the upper half is registered one cycle ahead,
  // when the lower half reads 0xfffe, so that neither half needs a 32-bit carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= 1'b0;
    end else begin
      count_low <= count_low + 1'b1;
      count_carry <= (count_low == 16'hfffe);
      if (count_carry) begin
        count_high <= count_high + 1'b1;
      end
    end
  end

  // periodic interval
  assign interval_idle = !periodic_run || (period == '0);
  assign interval_match = ({interval_high, interval_low} == period);
  assign periodic_pulse = !interval_idle && !period_load && interval_match;

  // The count runs from 1 to period and restarts at 1 after each pulse. A load or a start of
  // the generator therefore gives its first pulse period cycles after the cycle it was seen in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_low <= '0;
      interval_high <= '0;
      interval_carry <= 1'b0;
    end else if (period_load || periodic_pulse) begin
      interval_low <= 16'd1;
      interval_high <= '0;
      interval_carry <= 1'b0;
    end else if (interval_idle) begin
      interval_low <= '0;
      interval_high <= '0;
      interval_carry <= 1'b0;
    end else begin
      interval_low <= interval_low + 1'b1;
      interval_carry <= (interval_low == 16'hfffe);
      if (interval_carry) begin
        interval_high <= interval_high + 1'b1;
      end
    end
  end

  // external trigger
  sync_2ff u_ext_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ext_trig),
    .q(ext_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_last <= 1'b0;
    end else begin
      ext_last <= ext_sync;
    end
  end

  assign ext_edge = ext_sync && !ext_last;

  // outputs to the partitions
  // A command trigger shares the periodic line and leaves the interval count alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_out <= '0;
      trig_periodic_out <= 1'b0;
      trig_external_out <= 1'b0;
    end else begin
      ts_out <= {count_high, count_low};
      trig_periodic_out <= periodic_pulse || trig_command;
      trig_external_out <= ext_edge && ext_enable;
    end
  end

endmodule
