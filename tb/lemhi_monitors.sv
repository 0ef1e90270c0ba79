`timescale 1ns / 1ps

module group_port_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic        cfg_read,
  input logic [7:0]  cfg_rdata,
  input logic        cfg_rvalid,
  input logic        hit_valid,
  input logic [46:0] hit_data,
  input logic        hit_credit
);

  import lemhi_tb_pkg::*;

  // hit link
  lemhi_assert_credit #(
    .credits(4),
    .severity_level("error"),
    .msg("hit link sent beyond its four credits or got credits it never earned"),
    .category("HIT_LINK"),
    .coverage_level(1)
  ) u_credit (
    .clk(clk),
    .reset_n(rst_n),
    .valid(hit_valid),
    .credit(hit_credit)
  );

  lemhi_assert_never_unknown #(
    .width(3),
    .msg("hit link or configuration strobe unknown"),
    .category("X_CHECK")
  ) u_strobes_known (
    .clk(clk),
    .reset_n(rst_n),
    .qualifier(1'b1),
    .test_expr({hit_valid, hit_credit, cfg_rvalid})
  );

  lemhi_assert_never_unknown #(
    .width(47),
    .msg("hit data unknown while hit_valid"),
    .category("X_CHECK")
  ) u_hit_data_known (
    .clk(clk),
    .reset_n(rst_n),
    .qualifier(hit_valid),
    .test_expr(hit_data)
  );

  // configuration port
  lemhi_assert_next #(
    .num_cks(2),
    .msg("cfg_rvalid not exactly two cycles after a read request"),
    .category("CFG_PORT"),
    .coverage_level(1)
  ) u_read_latency (
    .clk(clk),
    .reset_n(rst_n),
    .start_event(cfg_sel && cfg_read),
    .test_expr(cfg_rvalid)
  );

  lemhi_assert_never_unknown #(
    .width(8),
    .msg("cfg_rdata unknown while cfg_rvalid"),
    .category("X_CHECK")
  ) u_rdata_known (
    .clk(clk),
    .reset_n(rst_n),
    .qualifier(cfg_rvalid),
    .test_expr(cfg_rdata)
  );

  lemhi_assert_always #(
    .msg("configuration read and write requested together"),
    .category("CFG_PORT")
  ) u_one_request (
    .clk(clk),
    .reset_n(rst_n),
    .test_expr(!(cfg_sel && cfg_read && cfg_write))
  );

  int since_read = 100;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      since_read <= 100;
    else if (cfg_sel && cfg_read) begin
      if (since_read < 3 && reset_checks_on)
        report("error", "CFG_PORT", $sformatf("partition reads %0d cycles apart", since_read));
      since_read <= 1;
    end else if (since_read < 100) begin
      since_read <= since_read + 1;
    end

endmodule

module block_port_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   relay_tx,
  input logic [3:0]   relay_rx_hold,
  input logic [511:0] afe_dac,
  input logic [63:0]  afe_sample,
  input logic [63:0]  afe_reset,
  input logic [383:0] afe_trim
);

  lemhi_assert_never_unknown #(
    .width(8),
    .msg("relay output unknown"),
    .category("X_CHECK")
  ) u_relay_known (
    .clk(clk),
    .reset_n(rst_n),
    .qualifier(1'b1),
    .test_expr({relay_tx, relay_rx_hold})
  );

  lemhi_assert_never_unknown #(
    .width(128),
    .msg("front-end strobe unknown"),
    .category("X_CHECK")
  ) u_strobes_known (
    .clk(clk),
    .reset_n(rst_n),
    .qualifier(1'b1),
    .test_expr({afe_sample, afe_reset})
  );

  lemhi_assert_never_unknown #(
    .width(896),
    .msg("DAC code or trim unknown"),
    .category("X_CHECK")
  ) u_codes_known (
    .clk(clk),
    .reset_n(rst_n),
    .qualifier(1'b1),
    .test_expr({afe_dac, afe_trim})
  );

endmodule
