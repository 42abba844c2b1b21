// Four-state reset testbench

`timescale 1ns/1ps

module vtx_reset_x_tb;
  import vtx_pkg::*;

  parameter bit TOP_LEVEL = 1'b1;
  parameter int FLOPS = 1;
  parameter int CONTROLS = 1;
  parameter int MEMORIES = 1;

  localparam realtime CLK_HALF = 0.446;
  localparam realtime RING_HALF = 10.0;
  localparam realtime SCAN_HALF = 5.0;

  // Beats go in at these cycles and results come out L or L_PART later
  localparam int FRAMES = TOP_LEVEL ? 3 : 2;
  localparam int FIRST_FRAME = TOP_LEVEL ? 400 : 160;
  localparam int FRAME_SPACING = TOP_LEVEL ? FRAME_BEATS : TURN;
  localparam int LATENCY = TOP_LEVEL ? LATENCY_TOP : LATENCY_PART;
  localparam int LAST_CYCLE = FIRST_FRAME + (FRAMES - 1) * FRAME_SPACING + LATENCY + 24;
  // A lone partition's rst_n is on its pin from cycle -1, the cycle before
  // the edge that first samples it high.
  localparam int READY_CYCLE = -1 + 133;
  localparam int BEATS = 3;
  localparam int OUTPUTS = TOP_LEVEL ? 3 : 2;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  // top pins
  logic cand_valid = 1'b0;
  logic cand_last = 1'b0;
  logic [CAND_W-1:0] cand_data = '0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic [4:0] top_scan_in = '0;
  wire res_valid;
  wire [RES_W-1:0] res_data;
  wire ring_out;
  wire [4:0] top_scan_out;

  // partition pins
  logic hit_valid = 1'b0;
  logic hit_keep = 1'b0;
  logic hit_last = 1'b0;
  logic [HIT_W-1:0] hit_data = '0;
  logic [RSQ_W-1:0] cfg_rsq = RSQ_DEFAULT;
  logic [PMIN_W-1:0] cfg_pmin = PMIN_DEFAULT;
  logic [DPHI_W-1:0] cfg_dphi = DPHI_DEFAULT;
  logic [3:0] part_scan_in = '0;
  wire vtx_valid;
  wire [RES_W-1:0] vtx_data;
  wire vtx_ready;
  wire [3:0] part_scan_out;

  // probe of every flop, clock-gate latch and SRAM
  wire [FLOPS-1:0] flop_q;
  wire [CONTROLS-1:0] control_q;
  wire [2*MEMORIES-1:0] memory_enable;
  wire [MEMORIES-1:0] memory_address_x;

  int dump;
  int cycle = -1;
  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  int failures = 0;
  int results = 0;
  int ready_cycle = -1;
  string output_name [OUTPUTS];
  int output_x [OUTPUTS];
  int scan_out_x;
  int memory_x = 0;
  bit control_x = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  if (TOP_LEVEL) begin : top_level
    vtx_top dut (
      .clk(clk),
      .rst_n(rst_n),
      .cand_valid(cand_valid),
      .cand_last(cand_last),
      .cand_data(cand_data),
      .res_valid(res_valid),
      .res_data(res_data),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in(ring_in),
      .ring_shift(ring_shift),
      .ring_capture(ring_capture),
      .ring_update(ring_update),
      .ring_out(ring_out),
      .scan_clk(scan_clk),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(top_scan_in),
      .scan_out(top_scan_out)
    );
  end else begin : part_level
    vtx_part dut (
      .clk(clk),
      .rst_n(rst_n),
      .hit_valid(hit_valid),
      .hit_keep(hit_keep),
      .hit_last(hit_last),
      .hit_data(hit_data),
      .cfg_rsq(cfg_rsq),
      .cfg_pmin(cfg_pmin),
      .cfg_dphi(cfg_dphi),
      .vtx_valid(vtx_valid),
      .vtx_data(vtx_data),
      .vtx_ready(vtx_ready),
      .scan_en(scan_en),
      .scan_in(part_scan_in),
      .scan_out(part_scan_out)
    );
  end

  vtx_reset_x_probe u_probe (
    .flop_q(flop_q),
    .control_q(control_q),
    .memory_enable(memory_enable),
    .memory_address_x(memory_address_x)
  );

  // Count cycles from edge 0, the first edge that samples rst_n high
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  function automatic int x_bits(input logic [RES_W-1:0] value);
    x_bits = 0;
    for (int i = 0; i < RES_W; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        x_bits++;
      end
    end
  endfunction

  function automatic int x_count(input logic [FLOPS-1:0] value);
    x_count = 0;
    for (int i = 0; i < FLOPS; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        x_count++;
      end
    end
  endfunction

  function automatic int x_control(input logic [CONTROLS-1:0] value);
    x_control = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        x_control++;
      end
    end
  endfunction

  // Record an output sample, dumping the flops at its first X
  task automatic check_output(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (output_x[index] == 0) begin
        $display("vtx_reset_x_tb: FAIL %s is %b in cycle %0d", output_name[index], value, cycle);
        $fdisplay(dump, "fail:%s@%0d %b", output_name[index], cycle, flop_q);
        failures++;
      end
      output_x[index]++;
    end
  endtask

  // Control outputs on the core clock, from the release of the reset on
  always @(negedge clk) begin
    if (checking) begin
      if (TOP_LEVEL) begin
        check_output(0, res_valid);
        check_output(1, ^res_data);
      end else begin
        check_output(0, vtx_valid);
        check_output(1, vtx_ready);
      end

      // Count scan outputs as information only. In functional mode each
      // carries the last flop of its chain, which may hold data with no reset.
      if (^(TOP_LEVEL ? top_scan_out : {1'b0, part_scan_out}) === 1'bx) begin
        scan_out_x++;
      end

      // Control state, dumped at its first X
      if (^control_q === 1'bx && !control_x) begin
        control_x = 1'b1;
        $display("vtx_reset_x_tb: FAIL control state X in cycle %0d, %0d flops", cycle, x_control(control_q));
        $fdisplay(dump, "fail:control@%0d %b", cycle, flop_q);
        failures++;
      end

      // SRAM enables and the addresses they qualify
      if (^memory_enable === 1'bx || |memory_address_x !== 1'b0) begin
        if (memory_x == 0) begin
          $display("vtx_reset_x_tb: FAIL SRAM enable or address X in cycle %0d (enables %b)", cycle, memory_enable);
          failures++;
        end
        memory_x++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && TOP_LEVEL) begin
      check_output(2, ring_out);
    end
  end

  // Results, and the ready of a lone partition
  always @(negedge clk) begin
    if (checking) begin
      if (TOP_LEVEL ? res_valid === 1'b1 : vtx_valid === 1'b1) begin
        results++;
        $display("vtx_reset_x_tb: result %0d in cycle %0d, %0d data bits X", results, cycle,
                 x_bits(TOP_LEVEL ? res_data : vtx_data));
        if (cycle < FIRST_FRAME + LATENCY || (cycle - FIRST_FRAME - LATENCY) % FRAME_SPACING != 0 || results > FRAMES) begin
          $display("vtx_reset_x_tb: FAIL result in cycle %0d is out of its slot", cycle);
          failures++;
        end
      end
      if (!TOP_LEVEL && vtx_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
        $display("vtx_reset_x_tb: vtx_ready rose in cycle %0d", cycle);
        if (cycle != READY_CYCLE) begin
          $display("vtx_reset_x_tb: FAIL vtx_ready expected in cycle %0d", READY_CYCLE);
          failures++;
        end
      end
    end
  end

  // Report the X census and check the control state
  task automatic checkpoint(input string label, input bit memories, input bit cleared);
    int words;
    int nonzero;
    int unknown;
    unknown = x_control(control_q);
    $fdisplay(dump, "%s %b", label, flop_q);
    $display("vtx_reset_x_tb: %s, cycle %0d: %0d of %0d flops X, %0d of %0d control flops X, result data %0d bits X",
             label, cycle, x_count(flop_q), FLOPS, unknown, CONTROLS,
             x_bits(TOP_LEVEL ? res_data : vtx_data));
    if (unknown > 0) begin
      $display("vtx_reset_x_tb: FAIL control state X at %s", label);
      failures++;
    end
    if (memories) begin
      u_probe.count_words(words, nonzero);
      $display("vtx_reset_x_tb: %s: %0d of %0d SRAM words X, %0d not zero", label, words, 128 * MEMORIES, nonzero);
      if (words > 0) begin
        $display("vtx_reset_x_tb: FAIL SRAM words X at %s", label);
        failures++;
      end

      // The reset clear leaves count 0 and tag 0 in every bin
      if (cleared && nonzero > 0) begin
        $display("vtx_reset_x_tb: FAIL SRAM words not cleared at %s", label);
        failures++;
      end
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Candidate word and hit word of one test hit
  function automatic logic [CAND_W-1:0] candidate(input int bx, input int beat);
    int z;
    int t;
    int phi;
    z = beat == 0 ? 400 : beat == 1 ? -800 : 2000;
    t = beat == 0 ? 1922 : beat == 1 ? 1944 : 2088;
    phi = beat == 0 ? 0 : beat == 1 ? 2048 : 1024;
    candidate = {BX_W'(bx), E_W'(100), T_W'(t), Z_W'(z), PHI_W'(phi)};
  endfunction

  function automatic logic [HIT_W-1:0] hit(input int bx, input int beat);
    logic [CAND_W-1:0] word;
    logic signed [Z_W-1:0] z;
    logic signed [T_W-1:0] t;
    logic signed [31:0] ct;
    logic [A_W-1:0] a;
    word = candidate(bx, beat);
    z = word[CAND_Z_LSB +: Z_W];
    t = word[CAND_T_LSB +: T_W];
    ct = (32'(t) * CT_SCALE + 8192) >>> CT_SHIFT;
    a = A_W'(32'(z) * 32'(z)) + A_W'(RSQ_DEFAULT);
    hit = {FRAME_FLAGS_W'(0), BX_W'(bx), word[CAND_PHI_LSB +: PHI_W], a, CT_W'(ct), Z_W'(z)};
  endfunction

  initial begin
    string path;
    output_name[0] = TOP_LEVEL ? "res_valid" : "vtx_valid";
    output_name[1] = TOP_LEVEL ? "res_data" : "vtx_ready";
    if (TOP_LEVEL) begin
      output_name[2] = "ring_out";
    end
    scan_out_x = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      output_x[i] = 0;
    end
    if (!$value$plusargs("dump=%s", path)) begin
      path = "x_dump.txt";
    end
    dump = $fopen(path, "w");

    // Hold both resets from time 0, every flop and SRAM word starting at X
    if (TOP_LEVEL) begin
      $display("vtx_reset_x_tb: vtx_top, both resets low for 3 ring_clk cycles");
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_checking = 1'b1;
    end else begin
      $display("vtx_reset_x_tb: vtx_part, rst_n low for 8 clk cycles");
      repeat (8) @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    $display("vtx_reset_x_tb: resets released at %0t ns", $realtime);
    checkpoint("release", 1'b0, 1'b0);

    // Idle until the banks are clear and the ring has sent its shadow
    wait_cycle(FIRST_FRAME - 1);
    checkpoint("idle", 1'b1, 1'b1);
    if (!TOP_LEVEL && ready_cycle < 0) begin
      $display("vtx_reset_x_tb: FAIL vtx_ready never rose");
      failures++;
    end

    // Send a few frames of three candidates
    for (int frame = 0; frame < FRAMES; frame++) begin
      wait_cycle(FIRST_FRAME + frame * FRAME_SPACING);
      $display("vtx_reset_x_tb: frame %0d in cycle %0d", frame, cycle);
      for (int beat = 0; beat < BEATS; beat++) begin
        if (TOP_LEVEL) begin
          cand_valid = 1'b1;
          cand_last = beat == BEATS - 1;
          cand_data = candidate(frame, beat);
        end else begin
          hit_valid = 1'b1;
          hit_keep = 1'b1;
          hit_last = beat == BEATS - 1;
          hit_data = hit(frame, beat);
        end
        @(negedge clk);
      end
      cand_valid = 1'b0;
      cand_last = 1'b0;
      cand_data = '0;
      hit_valid = 1'b0;
      hit_keep = 1'b0;
      hit_last = 1'b0;
      hit_data = '0;
    end

    // Run out the results and check again
    wait_cycle(LAST_CYCLE);
    checkpoint("end", 1'b1, 1'b0);
    if (results != FRAMES) begin
      $display("vtx_reset_x_tb: FAIL %0d results for %0d frames", results, FRAMES);
      failures++;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("vtx_reset_x_tb: %s X in %0d samples", output_name[i], output_x[i]);
    end
    $display("vtx_reset_x_tb: scan_out X in %0d samples (information)", scan_out_x);
    $display("vtx_reset_x_tb: SRAM enables or addresses X in %0d cycles", memory_x);
    $fclose(dump);
    $display("vtx_reset_x_tb: done, %0d failures", failures);
    $finish;
  end

endmodule
