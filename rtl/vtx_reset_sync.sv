// Reset synchroniser

module vtx_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic held_rst_n;

  // Clear at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Hold the output high until the next edge. Every load resets
  // synchronously, and a reset that fell between edges would reach some
  // loads before the coming edge and others after it.
  always_ff @(posedge clk) begin
    held_rst_n <= second_stage;
  end

  assign sync_rst_n = second_stage || held_rst_n;

endmodule
