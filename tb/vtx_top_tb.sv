// Daugava-VTX top testbench

module vtx_top_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import vtx_pkg::*;

  // case file sizes
  localparam int CORE_DEPTH = 65536;
  localparam int RING_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 16384;
  localparam int PHASE_DEPTH = 64;
  localparam int META_DEPTH = 16;

  // expectation entries
  localparam logic [7:0] ENTRY_RESULT = 8'h01;
  localparam logic [7:0] ENTRY_CHOICE = 8'h02;
  localparam logic [7:0] ENTRY_VERSIONS = 8'h03;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int RESET_SETTLE = 4;
  localparam int WATCHDOG_MARGIN = 4000;
  localparam int SCAN_CHAINS = 5;

  // shift-mode clock gate check
  localparam int GATE_RESET_CYCLES = 8;
  localparam int GATE_FIRST_FRAME = 200;
  localparam int GATE_FRAME_SPACING = 28;
  localparam int GATE_FRAME_BEATS = 6;
  localparam int GATE_SCAN_CYCLES = 320;
  localparam real GATE_CHECK_NS = 5000.0;
  localparam logic [BX_W-1:0] GATE_BX = 12'h500;

  // Enter shift mode from cycle 418 after the reset, at the next low phase of
  // scan_clk. The last beat (cycle 401) must have left the ingest, whose frame
  // register would otherwise load in every cycle, and partition 0 must not
  // have taken its snapshot. Entries from cycle 403 to 439 pass.
  localparam int GATE_SHIFT_CYCLE = 418;

  // Six photons of a vertex at z = 120 and t = 40 (candidate units), at full
  // energy so that any threshold keeps them. With the default configuration
  // every pair votes.
  localparam logic [63:0] GATE_PHOTONS [GATE_FRAME_BEATS] = '{
    64'h000f_fca9_4ef1_06ab, 64'h000f_fc94_5f3f_c79c, 64'h000f_fd17_2db1_6c0c,
    64'h000f_fc9c_10ee_6fb9, 64'h000f_fcff_f21f_63d5, 64'h000f_fc7c_9041_3dfe
  };

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cand_valid = 1'b0;
  logic cand_last = 1'b0;
  logic [CAND_W-1:0] cand_data = '0;
  logic res_valid;
  logic [RES_W-1:0] res_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [63:0] meta [0:META_DEPTH-1];
  logic [79:0] core_stream [0:CORE_DEPTH-1];
  logic [39:0] ring_stream [0:RING_DEPTH-1];
  logic [79:0] expect_list [0:EXPECT_DEPTH-1];
  logic [287:0] phase_list [0:PHASE_DEPTH-1];

  string test_name;
  real period_ns;
  int core_count;
  int ring_count;
  int expect_count;
  int phase_count;
  int end_cycle;
  bit figures_on;
  bit loaded = 1'b0;

  // run state
  int core_cycle = -1;
  int errors = 0;
  int error_limit = 10;
  int results_checked = 0;
  int ring_bits_checked = 0;
  int expect_index = 0;
  int phase_index = 0;
  int ring_index = 0;
  logic [127:0] possible_versions;
  bit reset_seen = 1'b0;
  int reset_start = 0;
  bit shift_mode = 1'b0;
  bit gate_check = 1'b0;
  bit gate_check_running = 1'b0;
  bit scan_clk_running = 1'b0;

  // figure measurement
  int first_beats [$];
  bit previous_valid = 1'b0;
  bit previous_last = 1'b0;
  int offset_min = 0;
  int offset_max = 0;
  int figure_results = 0;
  int first_result_cycle = 0;
  int last_result_cycle = 0;

  function automatic string text_of(logic [255:0] packed_text);
    string text = "";
    for (int index = 31; index >= 0; index--) begin
      byte character = packed_text[index*8 +: 8];
      if (character != 0) text = {text, string'(character)};
    end
    return text;
  endfunction

  function automatic string fields_of(logic [63:0] word);
    return $sformatf("bx=%0d peak=%0d zbin=%0d tbin=%0d votes=%0d rejects=%0d kept=%0d vertex=%0b sat=%0b flags=%06b",
                     word[RES_BX_LSB +: BX_W], word[RES_PEAK_LSB +: COUNT_W],
                     word[RES_ZBIN_LSB +: 6], word[RES_TBIN_LSB +: 5],
                     word[RES_VOTES_LSB +: 8], word[RES_REJECTS_LSB +: 8],
                     word[RES_KEPT_LSB +: 5], word[RES_VERTEX], word[RES_SATURATED],
                     word[RES_FLAGS_LSB +: FRAME_FLAGS_W]);
  endfunction

  function automatic int field_distance(logic [63:0] left, logic [63:0] right);
    logic [63:0] diff = left ^ right;
    return int'(|diff[RES_BX_LSB +: BX_W]) + int'(|diff[RES_PEAK_LSB +: COUNT_W]) + int'(|diff[RES_ZBIN_LSB +: 6])
         + int'(|diff[RES_TBIN_LSB +: 5]) + int'(|diff[RES_VOTES_LSB +: 8]) + int'(|diff[RES_REJECTS_LSB +: 8])
         + int'(|diff[RES_KEPT_LSB +: 5]) + int'(|diff[RES_FLAGS_LSB +: 8]);
  endfunction

  task automatic finish_run();
    int cycles_per_crossing_x100;

    // drain expectations past the end
    while (expect_index < expect_count) begin
      logic [79:0] entry = expect_list[expect_index];
      if (entry[79:72] == ENTRY_RESULT && !entry[32]) begin
        fail(core_cycle, $sformatf("result expected in cycle %0d never checked (run ended)", entry[31:0]));
      end
      expect_index++;
    end

    $display("[tb] %0d results checked, %0d ring_out bits checked, %0d errors",
             results_checked, ring_bits_checked, errors);

    // figures from the measured results
    if (figures_on) begin
      if (figure_results < 2) begin
        fail(core_cycle, "too few results to measure the figures");
      end else begin
        cycles_per_crossing_x100 = ((last_result_cycle - first_result_cycle) * 100) / (figure_results - 1);
        $display("[tb] %0d results from cycle %0d to %0d, offsets %0d to %0d cycles",
                 figure_results, first_result_cycle, last_result_cycle, offset_min, offset_max);
        if (cycles_per_crossing_x100 % 100 == 0) begin
          $display("FIGURE cycles_per_crossing %0d", cycles_per_crossing_x100 / 100);
        end else begin
          $display("FIGURE cycles_per_crossing %0d.%02d", cycles_per_crossing_x100 / 100,
                   cycles_per_crossing_x100 % 100);
        end
        $display("FIGURE result_offset_cycles %0d", offset_max);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(int cycle, string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= error_limit) begin
      $display("[tb] stopping after %0d errors", errors);
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // Load the case files
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.892857;
    end
    if ($value$plusargs("error_limit=%d", error_limit)) begin
      $display("[tb] stopping after %0d errors", error_limit);
    end
    gate_check = $test$plusargs("shift_gates");

    $readmemh($sformatf("tests/cases/top_%s_meta.hex", test_name), meta);
    $readmemh($sformatf("tests/cases/top_%s_core.hex", test_name), core_stream);
    $readmemh($sformatf("tests/cases/top_%s_ring.hex", test_name), ring_stream);
    $readmemh($sformatf("tests/cases/top_%s_expect.hex", test_name), expect_list);
    $readmemh($sformatf("tests/cases/top_%s_phase.hex", test_name), phase_list);

    core_count = int'(meta[0]);
    ring_count = int'(meta[1]);
    expect_count = int'(meta[2]);
    phase_count = int'(meta[3]);
    end_cycle = int'(meta[4]);
    figures_on = meta[5][0];
    possible_versions = '0;
    possible_versions[meta[7][6:0]] = 1'b1;
    if (core_count == 0 || core_count > CORE_DEPTH || ring_count > RING_DEPTH
        || expect_count > EXPECT_DEPTH || phase_count > PHASE_DEPTH || end_cycle < core_count) begin
      $display("BENCH FAIL case files for test %s are missing or too large", test_name);
      $finish;
    end
    if (meta[8] != 0 && (period_ns * 1.0e6 > real'(meta[8]) * 1.001 || period_ns * 1.0e6 < real'(meta[8]) * 0.999)) begin
      $display("BENCH FAIL case files for test %s assume a clk period of %0d fs", test_name, meta[8]);
      $finish;
    end
    $display("[tb] test %s: %0d core cycles, %0d ring cycles, %0d expectation words, clk %0.6f ns",
             test_name, core_count, ring_count, expect_count, period_ns);
    if (gate_check) begin
      $display("[tb] the shift-mode clock gate check follows the case");
    end
    loaded = 1'b1;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((end_cycle + WATCHDOG_MARGIN) * period_ns + (gate_check ? GATE_CHECK_NS : 0.0));
    $display("BENCH FAIL watchdog: the run did not end by cycle %0d", end_cycle + WATCHDOG_MARGIN);
    $finish;
  end

  // Clocks
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      core_cycle = core_cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // scan_clk is held low in shift mode, so only the functional clocks run,
  // except in the clock gate check
  initial begin
    wait (loaded);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = (shift_mode && !scan_clk_running) ? 1'b0 : ~scan_clk;
    end
  end

  // Check one result slot
  task automatic check_slot(int cycle);
    logic [79:0] entry;
    int slot;
    int choices;
    bit optional;
    bit matched;
    bit ordered;
    logic [127:0] next_versions;
    logic [127:0] listed_versions;
    logic [63:0] closest;

    // restart the configuration sequence after a core reset
    while (expect_index < expect_count && expect_list[expect_index][79:72] == ENTRY_VERSIONS) begin
      possible_versions = '0;
      possible_versions[expect_list[expect_index][6:0]] = 1'b1;
      expect_index++;
    end

    if (!res_valid && res_data != '0) begin
      fail(cycle, $sformatf("res_data is %h while res_valid is low", res_data));
    end

    if (expect_index >= expect_count) begin
      if (res_valid) fail(cycle, $sformatf("unexpected result %s", fields_of(res_data)));
      return;
    end

    entry = expect_list[expect_index];
    if (entry[79:72] != ENTRY_RESULT) begin
      fail(cycle, $sformatf("expectation word %0d is not a result header", expect_index));
      expect_index++;
      return;
    end
    slot = int'(entry[31:0]);
    optional = entry[32];
    choices = int'(entry[71:64]);

    if (slot > cycle) begin
      if (res_valid) fail(cycle, $sformatf("unexpected result %s (next slot is cycle %0d)", fields_of(res_data), slot));
      return;
    end
    if (slot < cycle) begin
      fail(cycle, $sformatf("expectation for cycle %0d skipped", slot));
      expect_index += 1 + choices;
      return;
    end

    // the slot is now
    if (!res_valid) begin
      if (!optional) begin
        fail(cycle, $sformatf("no result in its slot, expected %s", fields_of(expect_list[expect_index + 1][63:0])));
      end
      expect_index += 1 + choices;
      return;
    end

    matched = 1'b0;
    ordered = 1'b0;
    next_versions = '0;
    listed_versions = '0;
    closest = expect_list[expect_index + 1][63:0];
    for (int choice = 0; choice < choices; choice++) begin
      logic [79:0] alternative = expect_list[expect_index + 1 + choice];
      int version = int'(alternative[70:64]);
      bit first = alternative[71];
      if (alternative[79:72] != ENTRY_CHOICE) begin
        fail(cycle, $sformatf("expectation word %0d is not a choice", expect_index + 1 + choice));
      end
      listed_versions[version] = 1'b1;
      if (field_distance(alternative[63:0], res_data) < field_distance(closest, res_data)) begin
        closest = alternative[63:0];
      end
      if (alternative[63:0] == res_data) begin
        matched = 1'b1;
        if (!first && possible_versions[version]) begin
          ordered = 1'b1;
          next_versions[version] = 1'b1;
        end
        if (first && (possible_versions & ((128'd1 << version) - 128'd1)) != 0) begin
          ordered = 1'b1;
          next_versions[version] = 1'b1;
        end
      end
    end

    // After a failed check, carry on from every configuration listed so
    // that one error does not cascade into the following slots.
    results_checked++;
    if (!matched) begin
      fail(cycle, $sformatf("result mismatch (expectation %0d)\n    got      %s\n    expected %s%s",
                     expect_index, fields_of(res_data), fields_of(closest),
                     choices > 1 ? $sformatf(" (closest of %0d choices)", choices) : ""));
      possible_versions = possible_versions | listed_versions;
    end else if (!ordered) begin
      fail(cycle, $sformatf("result %s uses a configuration out of order (possible set %h)",
                     fields_of(res_data), possible_versions));
      possible_versions = possible_versions | listed_versions;
    end else begin
      possible_versions = next_versions;
    end
    expect_index += 1 + choices;
  endtask

  // Lower rst_n part of the way into the cycle that starts here
  task automatic drop_reset(real delay_ns);
    fork
      begin
        #(delay_ns);
        rst_n = 1'b0;
      end
    join_none
  endtask

  // Drive and check the core pins
  always @(posedge clk) begin
    logic [79:0] word;
    int cycle;
    int offset;

    // the clock gate check drives the pins once the case has ended
    if (!gate_check_running) begin
      // outputs of the cycle that ends here
      cycle = core_cycle - 1;
      if (cycle >= 0 && reset_seen && cycle >= reset_start + RESET_SETTLE) begin
        check_slot(cycle);
        if (figures_on && res_valid) begin
          if (first_beats.size() == 0) begin
            fail(cycle, "result with no frame start recorded");
          end else begin
            offset = cycle - first_beats.pop_front();
            if (figure_results == 0) begin
              offset_min = offset;
              offset_max = offset;
              first_result_cycle = cycle;
            end
            offset_min = (offset < offset_min) ? offset : offset_min;
            offset_max = (offset > offset_max) ? offset : offset_max;
            last_result_cycle = cycle;
            figure_results++;
          end
        end
      end

      if (core_cycle >= end_cycle && ring_index >= ring_count) begin
        if (gate_check) begin
          gate_check_running = 1'b1;
        end else begin
          finish_run();
        end
      end

      // phase messages
      while (phase_index < phase_count && int'(phase_list[phase_index][287:256]) <= core_cycle) begin
        $display("[tb] cycle %0d: %s", core_cycle, text_of(phase_list[phase_index][255:0]));
        phase_index++;
      end

      // inputs of the cycle that starts here
      word = (core_cycle < core_count) ? core_stream[core_cycle] : '0;
      if (word[66] && word[79:72] != 0) begin
        drop_reset(real'(word[79:72]) / 256.0 * period_ns);
      end else begin
        rst_n <= ~word[66];
      end
      cand_valid <= word[65];
      cand_last <= word[64];
      cand_data <= word[63:0];

      if (word[66] && !reset_seen) begin
        reset_seen = 1'b1;
        reset_start = core_cycle;
      end
      if (word[66]) begin
        first_beats.delete();
      end
      if (figures_on && word[65] && !word[66] && (!previous_valid || previous_last)) begin
        first_beats.push_back(core_cycle);
      end
      previous_valid = word[65];
      previous_last = word[64];
    end
  end

  // Drive the ring pins and check ring_out
  initial begin
    logic [39:0] word;
    int align_cycle;
    real phase;

    wait (loaded);
    forever begin
      word = (ring_index < ring_count) ? ring_stream[ring_index] : {24'd0, 16'h0000};
      if (ring_index >= ring_count && ring_count > 0) begin
        word[4] = ring_stream[ring_count - 1][4];
      end

      // ring_out holds the register after the previous rising edge
      if (word[5]) begin
        ring_bits_checked++;
        if (ring_out !== word[6]) begin
          fail(core_cycle, $sformatf("ring_out is %b before ring cycle %0d, expected %b", ring_out, ring_index, word[6]));
        end
      end

      // Enter or leave shift mode while ring_clk is low, stopping scan_clk
      // before the multiplexers switch to it
      if (word[7] != shift_mode && !gate_check_running) begin
        shift_mode = word[7];
        scan_clk = 1'b0;
        scan_mode = shift_mode;
        scan_en = shift_mode;
        if (shift_mode) begin
          $display("[tb] ring cycle %0d: shift mode on, scan_clk stopped", ring_index);
        end else begin
          $display("[tb] ring cycle %0d: shift mode off", ring_index);
        end
      end

      // commands for the next rising edge
      ring_in = word[0];
      ring_shift = word[1];
      ring_capture = word[2];
      ring_update = word[3];
      ring_rst_n = ~word[4];
      #(RING_PERIOD_NS / 2.0);

      // Hold ring_clk low until the requested core cycle and phase, so the
      // edge lands at a chosen point of the core clock.
      align_cycle = int'(word[39:16]);
      if (align_cycle != 0) begin
        if (core_cycle >= align_cycle) begin
          fail(core_cycle, $sformatf("ring cycle %0d cannot be aligned to core cycle %0d", ring_index, align_cycle));
        end
        wait (core_cycle == align_cycle);
        phase = (real'(word[11:8]) + 0.5) / 16.0;
        #(phase * period_ns);
      end

      ring_clk = 1'b1;
      if (ring_index < ring_count) ring_index++;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Beat of the clock gate check
  function automatic logic [63:0] gate_beat(int crossing, int beat);
    logic [63:0] word = GATE_PHOTONS[beat];
    word[CAND_BX_LSB +: BX_W] = GATE_BX + BX_W'(crossing);
    return word;
  endfunction

  // Check a result that leaves in shift mode. The flags are not compared,
  // because the first frame after the reset may carry the ring's transfer.
  task automatic check_gate_result(int index);
    logic [63:0] expected = '0;

    expected[RES_BX_LSB +: BX_W] = GATE_BX + BX_W'(index);
    expected[RES_KEPT_LSB +: RES_REJECTS_LSB - RES_KEPT_LSB] = (RES_REJECTS_LSB - RES_KEPT_LSB)'(GATE_FRAME_BEATS);
    expected[RES_FLAGS_LSB +: FRAME_FLAGS_W] = res_data[RES_FLAGS_LSB +: FRAME_FLAGS_W];
    results_checked++;
    $display("[tb] shift-mode result of partition %0d: %s", index, fields_of(res_data));
    if (res_data != expected) begin
      fail(core_cycle, $sformatf("result of partition %0d in shift mode\n    got      %s\n    expected %s",
                                 index, fields_of(res_data), fields_of(expected)));
    end
  endtask

  // Shift-mode clock gate check. With scan_en high every clock gate passes
  // the clock, so a partition's result register loads in every cycle and not
  // only at the snapshot. A crossing captured in shift mode then leaves with
  // the peak and the counters as the snapshot restarted them, all zero, while
  // a partition whose gates stay closed sends its real counts.
  initial begin
    int edge_zero;
    int crossing;
    int beat;
    int results;

    wait (gate_check_running);

    // Reset the core, so that crossing k goes to partition k
    $display("[tb] cycle %0d: clock gate check, core reset", core_cycle);
    @(posedge clk);
    rst_n <= 1'b0;
    cand_valid <= 1'b0;
    cand_last <= 1'b0;
    cand_data <= '0;
    repeat (GATE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    edge_zero = core_cycle + 1;

    // Send one crossing to each partition in func mode
    $display("[tb] cycle %0d: %0d crossings of %0d beats from cycle %0d after the reset",
             core_cycle, NPART, GATE_FRAME_BEATS, GATE_FIRST_FRAME);
    for (int cycle = 0; cycle < GATE_SHIFT_CYCLE; cycle++) begin
      @(posedge clk);
      if (res_valid || res_data != '0) begin
        fail(core_cycle, $sformatf("result %s before shift mode", fields_of(res_data)));
      end
      crossing = (cycle - GATE_FIRST_FRAME) / GATE_FRAME_SPACING;
      beat = (cycle - GATE_FIRST_FRAME) % GATE_FRAME_SPACING;
      if (cycle >= GATE_FIRST_FRAME && crossing < NPART && beat < GATE_FRAME_BEATS) begin
        cand_valid <= 1'b1;
        cand_last <= beat == GATE_FRAME_BEATS - 1;
        cand_data <= gate_beat(crossing, beat);
      end else begin
        cand_valid <= 1'b0;
        cand_last <= 1'b0;
        cand_data <= '0;
      end
    end

    // Switch the multiplexers while scan_clk and clk are both low
    if (scan_clk) @(negedge scan_clk);
    @(negedge clk);
    shift_mode = 1'b1;
    scan_clk_running = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("[tb] cycle %0d: shift mode on from cycle %0d after the reset, scan_clk running",
             core_cycle, core_cycle + 1 - edge_zero);

    // Collect one result from each partition
    results = 0;
    for (int scan_cycle = 0; scan_cycle < GATE_SCAN_CYCLES && results < NPART; scan_cycle++) begin
      @(posedge scan_clk);
      if (res_valid) begin
        check_gate_result(results);
        results++;
      end else if (res_data != '0) begin
        fail(core_cycle, $sformatf("res_data is %h while res_valid is low in shift mode", res_data));
      end
    end
    if (results < NPART) begin
      fail(core_cycle, $sformatf("%0d of %0d results within %0d scan_clk cycles in shift mode",
                                 results, NPART, GATE_SCAN_CYCLES));
    end
    $display("[tb] clock gate check: %0d of %0d partitions sent their result in shift mode", results, NPART);
    finish_run();
  end

endmodule
