`timescale 1ns / 1ps

// library checkers after "OVL-compatible SVA checker library in practice: parameters, coverage and bind" and
// "SVA in UVM verification in practice: assertion design, attachment and debugging" (titles translated from
// Chinese). They are instantiated beside the design on its port signals, with named connections, and
// test_expr is what must hold.

module lemhi_assert_always #(
  parameter string severity_level = "error",
  parameter string msg = "expression false",
  parameter string category = "GENERAL",
  parameter int coverage_level = 0
) (
  input logic clk,
  input logic reset_n,
  input logic test_expr
);

  import lemhi_tb_pkg::*;

  int activations = 0;

  a_always: assert property (@(posedge clk) disable iff (!reset_n || !reset_checks_on) test_expr)
    else report(severity_level, category, $sformatf("%s (%m)", msg));

  always @(posedge clk)
    if (coverage_level > 0 && reset_n && test_expr)
      activations++;

endmodule

module lemhi_assert_never_unknown #(
  parameter int width = 1,
  parameter string severity_level = "error",
  parameter string msg = "unknown value",
  parameter string category = "X_CHECK"
) (
  input logic clk,
  input logic reset_n,
  input logic qualifier,
  input logic [width-1:0] test_expr
);

  import lemhi_tb_pkg::*;

  a_known: assert property (@(posedge clk) disable iff (!reset_n || !reset_checks_on) qualifier |-> !$isunknown(test_expr))
    else report(severity_level, category, $sformatf("%s: %b (%m)", msg, test_expr));

endmodule

// start_event is answered by test_expr exactly num_cks cycles later, and test_expr never comes unasked
module lemhi_assert_next #(
  parameter int num_cks = 1,
  parameter string severity_level = "error",
  parameter string msg = "response not at its fixed latency",
  parameter string category = "LATENCY",
  parameter int coverage_level = 0
) (
  input logic clk,
  input logic reset_n,
  input logic start_event,
  input logic test_expr
);

  import lemhi_tb_pkg::*;

  int activations = 0;
  logic [num_cks-1:0] pending;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      pending <= '0;
    else
      pending <= {pending[num_cks-2:0], start_event};

  a_answered: assert property (@(posedge clk) disable iff (!reset_n || !reset_checks_on) pending[num_cks-1] |-> test_expr)
    else report(severity_level, category, $sformatf("%s: missing response (%m)", msg));

  a_asked: assert property (@(posedge clk) disable iff (!reset_n || !reset_checks_on) test_expr |-> pending[num_cks-1])
    else report(severity_level, category, $sformatf("%s: response without request (%m)", msg));

  always @(posedge clk)
    if (coverage_level > 0 && reset_n && start_event)
      activations++;

endmodule

module lemhi_assert_one_hot0 #(
  parameter int width = 2,
  parameter string severity_level = "error",
  parameter string msg = "more than one bit set",
  parameter string category = "ONE_HOT"
) (
  input logic clk,
  input logic reset_n,
  input logic qualifier,
  input logic [width-1:0] test_expr
);

  import lemhi_tb_pkg::*;

  a_one_hot0: assert property (@(posedge clk) disable iff (!reset_n || !reset_checks_on) qualifier |-> $onehot0(test_expr))
    else report(severity_level, category, $sformatf("%s: %b (%m)", msg, test_expr));

endmodule

// a credit link seen at the sender's pins. The sender registers the returned credit once, so a credit
// pulse in cycle k may be spent from cycle k+2 on.
module lemhi_assert_credit #(
  parameter int credits = 4,
  parameter string severity_level = "error",
  parameter string msg = "credit protocol violated",
  parameter string category = "CREDIT",
  parameter int coverage_level = 0
) (
  input logic clk,
  input logic reset_n,
  input logic valid,
  input logic credit
);

  import lemhi_tb_pkg::*;

  int sent;
  int returned;
  logic credit_previous;
  int activations = 0;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sent <= 0;
      returned <= 0;
      credit_previous <= 1'b0;
    end else begin
      if (reset_checks_on && valid && credits - sent + returned <= 0)
        report(severity_level, category, $sformatf("%s: send with no credit (%m)", msg));
      if (reset_checks_on && returned + credit_previous + credit > sent)
        report(severity_level, category, $sformatf("%s: more credits returned than hits sent (%m)", msg));
      if (coverage_level > 0 && valid)
        activations++;
      sent <= sent + valid;
      returned <= returned + credit_previous;
      credit_previous <= credit;
    end

endmodule
