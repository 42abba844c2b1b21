// Torn result word testbench

// Every time here is in ps written as ns. Icarus reads the SDF's ps values
// in the unit of the cell models (1 ns) and ignores the file's TIMESCALE,
// so the whole run is stretched by 1000 and the models' 10 ps step stands
// for 0.01 ps.
`timescale 1ns/10ps

module torn_result_tb;

  localparam real PERIOD = 892.857;
  localparam int PHASE_FIRST = -1000;
  localparam int PHASE_LAST = 100;
  localparam int PHASE_STEP = 2;
  localparam int COLUMN = 3;
  localparam logic [63:0] WORD = 64'hffff_ffff_ffff_ffff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] vtx_valid = '0;
  logic [511:0] vtx_data = '0;
  wire res_valid;
  wire [63:0] res_data;

  int phases = 0;
  int torn = 0;
  int whole = 0;
  int cleared = 0;
  int torn_first = 0;
  int torn_last = 0;

  vtx_result_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .vtx_valid(vtx_valid),
    .vtx_data(vtx_data),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  // Time the clock root buffer at the first edge, as a check of the scale
  initial begin
    real edge_time;
    @(posedge clk);
    edge_time = $realtime;
    @(posedge dut.clknet_0_clk);
    $display("torn result: clock root buffer %.2f ps after the clock pin", $realtime - edge_time);
  end

  initial begin
    $timeformat(-9, 2, " ps", 10);
    $display("torn result: phases %0d to %0d ps from the result's clock edge, step %0d ps",
             PHASE_FIRST, PHASE_LAST, PHASE_STEP);
    repeat (4) @(negedge clk);

    for (int phase = PHASE_FIRST; phase <= PHASE_LAST; phase += PHASE_STEP) begin
      string verdict;

      // release the reset and let the synchroniser open
      rst_n = 1'b1;
      repeat (4) @(negedge clk);

      // Offer the word in column 3 for one cycle. That column joins the last
      // merge stage, so the word reaches the result registers at the third
      // edge after it is offered.
      vtx_valid[COLUMN] = 1'b1;
      vtx_data[COLUMN*64 +: 64] = WORD;
      @(negedge clk);
      vtx_valid[COLUMN] = 1'b0;
      vtx_data[COLUMN*64 +: 64] = '0;

      // drop rst_n at the phase, then read the pins half a cycle after the edge
      #(1.5 * PERIOD + phase) rst_n = 1'b0;
      #(PERIOD / 2 - phase);
      if (res_valid === 1'b1 && res_data === WORD) begin
        verdict = "whole";
        whole++;
      end else if (res_valid === 1'b0 && res_data === '0) begin
        verdict = "reset";
        cleared++;
      end else begin
        verdict = "TORN";
        if (torn == 0) torn_first = phase;
        torn_last = phase;
        torn++;
      end
      phases++;
      $display("phase %5d ps: res_valid %b res_data %h %s", phase, res_valid, res_data, verdict);
      repeat (3) @(negedge clk);
    end

    $display("torn result: %0d phases, %0d whole, %0d reset, %0d torn", phases, whole, cleared, torn);
    if (torn > 0)
      $display("torn result: torn from %0d to %0d ps", torn_first, torn_last);
    $finish;
  end

endmodule
