// Cell model X checks

`timescale 1ns/1ps

module cell_models_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic scan_enable = 1'b0;
  logic scan_data = 1'bx;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic reset_n = 1'b1;
  wire flop_qn;
  wire scan_qn;
  wire gated_clk;
  wire reset_qn;
  int checks = 0;
  int failures = 0;

  DFFHQNx1_ASAP7_75t_L u_flop (
    .QN(flop_qn),
    .D(d),
    .CLK(clk)
  );

  SDFHx1_ASAP7_75t_L u_scan (
    .QN(scan_qn),
    .D(d),
    .SE(scan_enable),
    .SI(scan_data),
    .CLK(clk)
  );

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_L u_reset (
    .QN(reset_qn),
    .D(1'b1),
    .RESETN(reset_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  task automatic expect_value(input string name, input logic actual, input logic expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("cell_models_tb: FAIL %s is %b, expected %b", name, actual, expected);
    end
  endtask

  // Clock once, then look after the output delay
  task automatic edge_then_look;
    #1 clk = 1'b1;
    #0.1;
  endtask

  initial begin
    // Check the plain flop
    d = 1'bx;
    edge_then_look();
    expect_value("DFFHQN QN after D = x", flop_qn, 1'bx);
    #1 clk = 1'b0;
    d = 1'b0;
    edge_then_look();
    expect_value("DFFHQN QN after D = 0", flop_qn, 1'b1);

    // Check that the scan flop ignores an unknown SI while SE is low
    expect_value("SDFH QN, SE = 0, SI = x, D = 0", scan_qn, 1'b1);
    #1 clk = 1'b0;
    d = 1'b1;
    edge_then_look();
    expect_value("SDFH QN, SE = 0, SI = x, D = 1", scan_qn, 1'b0);
    #1 clk = 1'b0;
    scan_enable = 1'bx;
    scan_data = 1'b1;
    edge_then_look();
    expect_value("SDFH QN, SE = x, SI = D = 1", scan_qn, 1'b0);
    #1 clk = 1'b0;
    d = 1'b0;
    edge_then_look();
    expect_value("SDFH QN, SE = x, SI = 1, D = 0", scan_qn, 1'bx);
    #1 clk = 1'b0;
    scan_enable = 1'b0;

    // Check the clock gate with a low, an unknown and a high enable
    #0.5;
    edge_then_look();
    expect_value("ICG GCLK, ENA = 0", gated_clk, 1'b0);
    #1 clk = 1'b0;
    enable = 1'bx;
    edge_then_look();
    expect_value("ICG GCLK, ENA = x", gated_clk, 1'bx);
    #1 clk = 1'b0;
    test_enable = 1'b1;
    edge_then_look();
    expect_value("ICG GCLK, ENA = x, SE = 1", gated_clk, 1'b1);
    enable = 1'b0;
    test_enable = 1'b0;
    #0.1;
    expect_value("ICG GCLK held while CLK is high", gated_clk, 1'b1);
    #1 clk = 1'b0;
    edge_then_look();
    expect_value("ICG GCLK, ENA = 0 again", gated_clk, 1'b0);

    // Check the asynchronous reset of the synchroniser flop
    #1 clk = 1'b0;
    reset_n = 1'b0;
    #0.1;
    expect_value("DFFASRHQN QN in reset", reset_qn, 1'b1);
    reset_n = 1'b1;
    edge_then_look();
    expect_value("DFFASRHQN QN after release", reset_qn, 1'b0);

    $display("cell_models_tb: %0d checks, %0d failed", checks, failures);
    $finish;
  end

endmodule
