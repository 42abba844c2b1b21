// Sweep schedule proof

module sweep_schedule_check
  import vtx_pkg::*;
#(
  parameter bit EDGE_SWEEP = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic hit_valid,
  input logic hit_keep,
  input logic hit_last,
  input logic [HIT_W-1:0] hit_data,
  input logic [RSQ_W-1:0] cfg_rsq,
  input logic [PMIN_W-1:0] cfg_pmin,
  input logic [DPHI_W-1:0] cfg_dphi,
  input logic [3:0] scan_in,
  input logic [1:0] watched_bank,
  input logic [ADDR_W-1:0] watched
);

  localparam int BIN_W = COUNT_W + TAG_W;
  localparam int SLOTS = WORD_W / BIN_W;
  localparam int TAG_CYCLE = SOLVE_LAT + 3;
  localparam int LAST_ISSUE = 1 + NCAND_MAX * (NCAND_MAX - 1) / 2;
  localparam int QUIET_FIRST = LAST_ISSUE + SOLVE_LAT + 3 - TURN;
  localparam int SWEEPS = TAG_CYCLE - QUIET_FIRST + 1;

  logic gold_valid;
  logic [RES_W-1:0] gold_data;
  logic gold_ready;
  logic [3:0] gold_scan_out;
  logic gate_valid;
  logic [RES_W-1:0] gate_data;
  logic gate_ready;
  logic [3:0] gate_scan_out;

  vtx_part gold (
    .clk(clk),
    .rst_n(rst_n),
    .hit_valid(hit_valid),
    .hit_keep(hit_keep),
    .hit_last(hit_last),
    .hit_data(hit_data),
    .cfg_rsq(cfg_rsq),
    .cfg_pmin(cfg_pmin),
    .cfg_dphi(cfg_dphi),
    .vtx_valid(gold_valid),
    .vtx_data(gold_data),
    .vtx_ready(gold_ready),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(gold_scan_out)
  );

  vtx_part_mutant gate (
    .clk(clk),
    .rst_n(rst_n),
    .hit_valid(hit_valid),
    .hit_keep(hit_keep),
    .hit_last(hit_last),
    .hit_data(hit_data),
    .cfg_rsq(cfg_rsq),
    .cfg_pmin(cfg_pmin),
    .cfg_dphi(cfg_dphi),
    .vtx_valid(gate_valid),
    .vtx_data(gate_data),
    .vtx_ready(gate_ready),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(gate_scan_out)
  );

  // A bin reads as its count to a vote of its own tag and as zero to any
  // other vote.
  function automatic logic [COUNT_W-1:0] seen(logic [WORD_W-1:0] word, logic [1:0] slot, logic [TAG_W-1:0] tag);
    logic [BIN_W-1:0] bin = word[slot * BIN_W +: BIN_W];
    return bin[COUNT_W +: TAG_W] == tag ? bin[COUNT_W-1:0] : '0;
  endfunction

  // Bins relate when they are equal, or when the mutant's reads as zero and
  // the design's reads as zero or holds a dead tag. A tag is dead when no
  // vote will read it again: it is neither the frame tag nor the sweep tag,
  // or it is the sweep tag in the quiet cycles of a turn, after the last
  // vote of the previous crossing has read the banks.
  function automatic logic related(logic [WORD_W-1:0] gold_word, logic [WORD_W-1:0] gate_word,
                                   logic [TAG_W-1:0] frame_tag, logic [TAG_W-1:0] sweep_tag, logic quiet);
    logic same = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      logic [BIN_W-1:0] gold_bin = gold_word[s * BIN_W +: BIN_W];
      logic [BIN_W-1:0] gate_bin = gate_word[s * BIN_W +: BIN_W];
      logic [TAG_W-1:0] gold_tag = gold_bin[COUNT_W +: TAG_W];
      logic dead = gold_tag != frame_tag && (gold_tag != sweep_tag || quiet);
      if (gold_bin != gate_bin
          && !(gate_bin[COUNT_W-1:0] == '0 && (gold_bin[COUNT_W-1:0] == '0 || dead))) same = 1'b0;
    end
    return same;
  endfunction

  // Every bin with a count was written at most this many tag loads ago
  function automatic logic recent(logic [WORD_W-1:0] word, logic [TAG_W-1:0] sweep_tag, logic [3:0] limit);
    logic young = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_W-1:0] age = sweep_tag - word[s * BIN_W + COUNT_W +: TAG_W];
      if (word[s * BIN_W +: COUNT_W] != '0 && age > limit) young = 1'b0;
    end
    return young;
  endfunction

  // No bin holds a count with this tag
  function automatic logic unused(logic [WORD_W-1:0] word, logic [TAG_W-1:0] tag);
    logic free = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (word[s * BIN_W +: COUNT_W] != '0 && word[s * BIN_W + COUNT_W +: TAG_W] == tag) free = 1'b0;
    end
    return free;
  endfunction

  function automatic logic empty(logic [WORD_W-1:0] word);
    logic clear = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (word[s * BIN_W +: COUNT_W] != '0) clear = 1'b0;
    end
    return clear;
  endfunction

  function automatic int position(logic [NCAND_MAX-1:0] select);
    int index = NCAND_MAX;
    for (int k = 0; k < NCAND_MAX; k++) begin
      if (select[k]) index = k;
    end
    return index;
  endfunction

  function automatic logic one_hot(logic [NCAND_MAX-1:0] select);
    return select != '0 && (select & (select - 1'b1)) == '0;
  endfunction

  // Pairs issued before pair (0, j)
  function automatic int pairs_before(logic [NCAND_MAX-1:0] select);
    int count = NCAND_MAX * (NCAND_MAX - 1) / 2;
    for (int k = 0; k < NCAND_MAX; k++) begin
      if (select[k]) count = k * (k - 1) / 2;
    end
    return count;
  endfunction

  // Frame and sweep state of the design
  logic active;
  logic [7:0] phase;
  logic [TAG_W-1:0] frame_tag;
  logic [TAG_W-1:0] sweep_tag;
  logic load;
  logic quiet;

  assign active = gold.u_frame.turn_active;
  assign phase = gold.u_frame.turn_cycle;
  assign frame_tag = gold.u_frame.frame_tag;
  assign sweep_tag = gold.u_sweep.sweep_tag;
  assign load = gold.rst_n_q && gold.sweep_tag_load;
  assign quiet = active && phase >= 8'(QUIET_FIRST + 1) && phase <= 8'(TAG_CYCLE);

  // The partition's results are defined for the frames that the top can
  // send: frames at least TURN cycles apart, beats back to back, and kept
  // beats only among the first NCAND_MAX of a frame.
  always_comb begin
    assume (!(gold.first_beat && active));
    if (gold.beat_valid && gold.hit_keep_q && !gold.first_beat) begin
      assume (active && phase < 8'(NCAND_MAX));
    end
  end

  // Take the cut solver datapath, peak and result of both copies as one.
  // Their inputs are the same in both, which is asserted below.
  always_comb begin
    assume (gold.solve_accept == gate.solve_accept);
    assume (gold.solve_zi == gate.solve_zi);
    assume (gold.solve_zf == gate.solve_zf);
    assume (gold.solve_ti == gate.solve_ti);
    assume (gold.solve_tf == gate.solve_tf);
    assume (gold.peak_count == gate.peak_count);
    assume (gold.peak_zbin == gate.peak_zbin);
    assume (gold.peak_tbin == gate.peak_tbin);
    assume (gold.vote_count == gate.vote_count);
    assume (gold.reject_count == gate.reject_count);
    assume (gold.saturated == gate.saturated);
    assume (gold.snapshot == gate.snapshot);
    assume (gold_valid == gate_valid);
    assume (gold_data == gate_data);
  end

  // Inputs of the cut logic: store entries, configuration copies, pair
  // registers and solver datapath, then peak and result
  always_comb begin
    assert (gold.beat_valid == gate.beat_valid);
    assert (gold.first_beat == gate.first_beat);
    assert (gold.next_select == gate.next_select);
    assert (gold.u_issue.select_1 == gate.u_issue.select_1);
    assert (gold.u_issue.select_2 == gate.u_issue.select_2);
    assert (gold.pair_valid == gate.pair_valid);
    assert (gold.pair_select == gate.pair_select);
    assert (gold.solve_valid == gate.solve_valid);
    assert (gold.record_take == gate.record_take);
    assert (gold.frame_bx == gate.frame_bx);
    assert (gold.frame_flags == gate.frame_flags);
    assert (gold.kept_count == gate.kept_count);
    assert (gold.stored == gate.stored);
    assert (gold_ready == gate_ready);
    assert (gold_scan_out == gate_scan_out);
  end

  for (genvar b = 0; b < BANKS; b++) begin : peak_input
    always_comb begin
      assert (gold.bank_count[b] == gate.bank_count[b]);
      assert (gold.bank_word[b] == gate.bank_word[b]);
      assert (gold.bank_slot[b] == gate.bank_slot[b]);
      assert (gold.bank_saturated[b] == gate.bank_saturated[b]);
    end
  end

  // Frame, sweep and solver control are the same in both copies
  always_comb begin
    assert (gold.u_frame.frame_tag == gate.u_frame.frame_tag);
    assert (gold.u_frame.frame_open == gate.u_frame.frame_open);
    assert (gold.u_frame.turn_active == gate.u_frame.turn_active);
    assert (gold.u_frame.turn_cycle == gate.u_frame.turn_cycle);
    assert (gold.u_sweep.sweep_word == gate.u_sweep.sweep_word);
    assert (gold.u_sweep.sweep_clear == gate.u_sweep.sweep_clear);
    assert (gold.u_sweep.clear_done == gate.u_sweep.clear_done);
    assert (gold.pair_tag == gate.pair_tag);
    assert (gold.u_solver.valid == gate.u_solver.valid);
    if (gold.u_solver.valid[0]) assert (gold.u_solver.s0_side == gate.u_solver.s0_side);
    for (int j = 0; j < SOLVE_LAT; j++) begin
      if (gold.u_solver.valid[j+1]) begin
        assert (gold.u_solver.side_delay.stage[j] == gate.u_solver.side_delay.stage[j]);
      end
    end
  end

  // Every register starts at zero, so the partition is in reset in the
  // first cycle.
  logic [1:0] cycle = '0;
  logic loaded;
  logic reset_before;
  logic [TAG_W-1:0] frame_tag_before;
  logic [TAG_W-1:0] sweep_tag_before;
  logic quiet_before;
  logic [3:0] voted;
  logic swept;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) cycle <= cycle + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!gold.rst_n_q) begin
      loaded <= 1'b0;
    end else if (gold.sweep_tag_load) begin
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_before <= !gold.rst_n_q;
    frame_tag_before <= frame_tag;
    sweep_tag_before <= sweep_tag;
    quiet_before <= quiet;
  end

  // Turns, and the state that no turn since the reset leaves
  always_comb begin
    assert (gold.rst_n_q == gate.rst_n_q);
    if (cycle == 2'd0) assert (!gold.rst_n_q);
    if (cycle == 2'd1) assert (reset_before);
    if (cycle != 2'd0 && reset_before) begin
      assert (!active && phase == 8'd0 && !loaded && gold.u_sweep.sweep_clear && gold.u_sweep.sweep_word == '0);
      assert (voted == '0 && !swept);
    end
    if (cycle != 2'd0) begin
      if (active) begin
        assert (phase >= 8'd1 && phase < 8'(TURN));
      end else begin
        assert (phase == 8'd0 || phase == 8'(TURN));
      end
      if (!active && phase == 8'd0) begin
        assert (!loaded && frame_tag == '1 && !gold.u_frame.frame_open);
        assert (gold.kept_count == '0 && gold.stored == '0);
      end
      if (!active && phase == 8'(TURN)) assert (loaded);
      if (active && phase >= 8'd2) assert (frame_tag_before == frame_tag);
    end
  end

  // Nothing starts before the banks are clear and ready
  always_comb begin
    assert ((gold.u_sweep.clear_done & (gold.u_sweep.clear_done - 1'b1)) == '0);
    if (gold.u_sweep.clear_done != '0) assert (!gold.u_sweep.sweep_clear && !gold.u_sweep.ready);
    if (gold.u_sweep.sweep_clear) assert (!gold.u_sweep.ready);
    if (!gold.u_sweep.ready) begin
      assert (!active && !gold.u_frame.frame_open && !loaded && phase == 8'd0);
      assert (gold.stored == '0 && !gold.pair_valid && gold.u_solver.valid == '0);
    end
  end

  // Pair issue. Pairs (i, j) are numbered in issue order, and a pair that
  // waits for candidate j has every earlier pair issued. The pair count
  // bounds the cycle of every issue, so the last pair issues by turn cycle
  // LAST_ISSUE.
  int first;
  int second;
  int kept;
  int issued;
  int clipped;

  assign first = position(gold.u_issue.select_1);
  assign second = position(gold.u_issue.select_2);
  assign kept = int'(gold.kept_count);
  assign issued = pairs_before(gold.u_issue.select_2) + first;
  assign clipped = phase < 8'(NCAND_MAX) ? int'(phase) : NCAND_MAX;

  always_comb begin
    if (cycle != 2'd0) begin
      assert (one_hot(gold.u_issue.select_1));
      assert (one_hot(gold.u_issue.select_2) || (gold.u_issue.select_2 == '0 && kept == NCAND_MAX));
      assert (first < second);
      assert (kept <= NCAND_MAX);
      for (int k = 0; k < NCAND_MAX; k++) begin
        assert (gold.stored[k] == (k < kept));
      end
      if (!gold.u_issue.issue) assert (first == 0 && second == (kept > 1 ? kept : 1));
      if (active) assert (kept <= int'(phase));
      if (phase != 8'd0 && (phase < 8'(NCAND_MAX) || gold.u_issue.issue)) begin
        assert (issued + 2 + clipped >= int'(phase) + kept);
      end
      if (gold.u_issue.issue) assert (active && phase >= 8'd2 && phase <= 8'(LAST_ISSUE));
      if (gold.pair_valid) begin
        assert (active && phase >= 8'd3 && phase <= 8'(LAST_ISSUE + 1));
        assert (gold.pair_tag == frame_tag);
      end
    end
  end

  // Solver stages. A pair in stage j was issued in this turn, or in the
  // previous one if the turn has just begun, and carries that turn's tag.
  for (genvar j = 0; j <= SOLVE_LAT; j++) begin : stage
    logic [TAG_W-1:0] side;

    if (j == 0) begin : input_side
      assign side = gold.u_solver.s0_side;
    end else begin : delay_side
      assign side = gold.u_solver.side_delay.stage[j-1];
    end

    always_comb begin
      if (cycle != 2'd0 && gold.u_solver.valid[j]) begin
        assert ((phase >= 8'(j + 4) && phase <= 8'(j + LAST_ISSUE + 2))
                || (loaded && active && int'(phase) + TURN - LAST_ISSUE - 2 <= j));
        assert (side == (phase >= 8'(j + 4) ? frame_tag : frame_tag - 1'b1));
      end
    end
  end

  // The design's sweep tag is the frame tag from turn cycle TAG_CYCLE + 1,
  // and the previous crossing's tag before it. So every vote carries the
  // sweep tag, and no vote enters the banks in the quiet cycles.
  always_comb begin
    if (cycle != 2'd0) begin
      if (loaded) begin
        assert (sweep_tag == ((active && phase <= 8'(TAG_CYCLE)) ? frame_tag - 1'b1 : frame_tag));
      end else begin
        assert (sweep_tag == '0);
        if (active) assert (phase <= 8'(TAG_CYCLE) && frame_tag == '0);
      end
      if (gold.solve_valid) begin
        assert (gold.solve_tag == sweep_tag);
        assert (!(active && phase >= 8'(QUIET_FIRST) && phase <= 8'(TAG_CYCLE)));
      end
    end
  end

  // The mutant's sweep tag
  always_comb begin
    if (cycle != 2'd0) begin
      if (EDGE_SWEEP) begin
        assert (gate.u_sweep.sweep_tag == sweep_tag);
      end else begin
        assert (gate.u_sweep.sweep_tag == (reset_before ? '0 : frame_tag_before));
      end
    end
  end

  // Votes, whether on the edge or not, down the bank stages
  always_ff @(posedge clk) begin
    voted <= gold.rst_n_q ? {voted[2:0], gold.u_vote.vote} : '0;
    swept <= gold.rst_n_q && gold.u_vote.lane[0].u_bank.c_sweep;
  end

  always_comb begin
    if (cycle != 2'd0) begin
      if (!loaded) assert (voted == '0);
      for (int k = 0; k < 4; k++) begin
        if (voted[k]) assert (!(active && phase >= 8'(QUIET_FIRST + k + 1) && phase <= 8'(TAG_CYCLE + k + 1)));
      end
    end
  end

  // Sweep steps since the last tag load. A load comes at least SWEEPS steps
  // after the previous one, because no vote enters the banks from turn
  // cycle QUIET_FIRST to the load. So at most four loads pass between two
  // sweeps of a word, or five while a sweep is in the bank stages, and a
  // bin with a count never keeps its tag until the tag comes round again.
  logic [5:0] steps;
  logic [ADDR_W-1:0] distance;

  always_ff @(posedge clk) begin
    if (!gold.rst_n_q || load) begin
      steps <= '0;
    end else if (gold.sweep_step && steps != 6'(SWEEPS)) begin
      steps <= steps + 1'b1;
    end
  end

  assign distance = gold.u_sweep.sweep_word - watched - 1'b1;

  always_comb begin
    if (cycle != 2'd0) begin
      assert (steps <= 6'(SWEEPS));
      if (active && phase >= 8'(QUIET_FIRST) && phase <= 8'(TAG_CYCLE)) begin
        assert (steps >= 6'(phase - 8'(QUIET_FIRST)));
      end
    end
  end

  // One watched word in one bank. The bank and the address are free in the
  // first cycle and then held, because every register here starts at zero.
  logic [ADDR_W-1:0] watched_before;
  logic [1:0] watched_bank_before;

  always_ff @(posedge clk) begin
    watched_before <= watched;
    watched_bank_before <= watched_bank;
  end

  always_comb begin
    if (cycle != 2'd0) assume (watched == watched_before && watched_bank == watched_bank_before);
  end

  // Write and read ports of every bank
  logic gold_write [BANKS];
  logic [ADDR_W-1:0] gold_write_address [BANKS];
  logic [WORD_W-1:0] gold_write_data [BANKS];
  logic [WORD_W-1:0] gold_write_mask [BANKS];
  logic [SLOTS-1:0] gold_bins [BANKS];
  logic [COUNT_W-1:0] gold_write_count [BANKS];
  logic gold_read [BANKS];
  logic [ADDR_W-1:0] gold_read_address [BANKS];
  logic gate_write [BANKS];
  logic [ADDR_W-1:0] gate_write_address [BANKS];
  logic [WORD_W-1:0] gate_write_data [BANKS];
  logic [WORD_W-1:0] gate_write_mask [BANKS];
  logic gate_read [BANKS];
  logic [ADDR_W-1:0] gate_read_address [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : port
    assign gold_write[b] = gold.u_vote.lane[b].u_bank.u_sram.write_enable;
    assign gold_write_address[b] = gold.u_vote.lane[b].u_bank.u_sram.write_address;
    assign gold_write_data[b] = gold.u_vote.lane[b].u_bank.u_sram.write_data;
    assign gold_write_mask[b] = gold.u_vote.lane[b].u_bank.u_sram.write_mask;
    assign gold_bins[b] = gold.u_vote.lane[b].u_bank.d_mask;
    assign gold_write_count[b] = gold.u_vote.lane[b].u_bank.d_count;
    assign gold_read[b] = gold.u_vote.lane[b].u_bank.u_sram.read_enable;
    assign gold_read_address[b] = gold.u_vote.lane[b].u_bank.u_sram.read_address;
    assign gate_write[b] = gate.u_vote.lane[b].u_bank.u_sram.write_enable;
    assign gate_write_address[b] = gate.u_vote.lane[b].u_bank.u_sram.write_address;
    assign gate_write_data[b] = gate.u_vote.lane[b].u_bank.u_sram.write_data;
    assign gate_write_mask[b] = gate.u_vote.lane[b].u_bank.u_sram.write_mask;
    assign gate_read[b] = gate.u_vote.lane[b].u_bank.u_sram.read_enable;
    assign gate_read_address[b] = gate.u_vote.lane[b].u_bank.u_sram.read_address;
  end

  // Follow the watched word of each copy through its write port
  logic [WORD_W-1:0] gold_word;
  logic [WORD_W-1:0] gate_word;
  logic [WORD_W-1:0] gold_word_before;
  logic [WORD_W-1:0] gate_word_before;

  always_ff @(posedge clk) begin
    if (gold_write[watched_bank] && gold_write_address[watched_bank] == watched) begin
      gold_word <= (gold_word & ~gold_write_mask[watched_bank])
                 | (gold_write_data[watched_bank] & gold_write_mask[watched_bank]);
    end
    if (gate_write[watched_bank] && gate_write_address[watched_bank] == watched) begin
      gate_word <= (gate_word & ~gate_write_mask[watched_bank])
                 | (gate_write_data[watched_bank] & gate_write_mask[watched_bank]);
    end
    gold_word_before <= gold_word;
    gate_word_before <= gate_word;
  end

  // The watched word is cleared once the reset clear or a sweep writes
  // every bin of it
  logic cleared;

  always_ff @(posedge clk) begin
    if (!gold.rst_n_q) begin
      cleared <= 1'b0;
    end else if (gold_write[watched_bank] && gold_write_address[watched_bank] == watched
                 && gold_bins[watched_bank] == '1 && gold_write_count[watched_bank] == '0) begin
      cleared <= 1'b1;
    end
  end

  // Count the tag loads since a sweep of the watched word was written. The
  // sweeps are the same in every bank of the design.
  logic [2:0] loads;
  logic flight_a;
  logic flight_b;
  logic flight_c;
  logic flight_d;
  logic flight;

  assign flight_a = gold.u_vote.lane[0].u_bank.a_sweep && gold.u_vote.lane[0].u_bank.a_word == watched;
  assign flight_b = gold.u_vote.lane[0].u_bank.b_sweep && gold.u_vote.lane[0].u_bank.b_word == watched;
  assign flight_c = gold.u_vote.lane[0].u_bank.c_sweep && gold.u_vote.lane[0].u_bank.c_word == watched;
  assign flight_d = swept && gold.u_vote.lane[0].u_bank.d_word == watched;
  assign flight = flight_a || flight_b || flight_c || flight_d;

  always_ff @(posedge clk) begin
    if (!gold.rst_n_q) begin
      loads <= '0;
    end else if (flight_d) begin
      loads <= 3'(load);
    end else if (load && loads != 3'd7) begin
      loads <= loads + 1'b1;
    end
  end

  always_comb begin
    if (cycle != 2'd0) begin
      if (!flight && loads != '0) assert (int'(distance) >= SWEEPS * (int'(loads) - 1) + int'(steps));
      if (flight) assert (loads <= 3'd5);
      if (flight_a && loads == 3'd5) assert (steps == '0);
      if (flight_b && loads == 3'd5) assert (steps <= 6'd1);
      if (flight_c && loads == 3'd5) assert (steps <= 6'd2);
      if (flight_d && loads == 3'd5) assert (steps <= 6'd3);
    end
  end

  // The watched word relates in both copies once cleared, holds no count
  // between the clear and the first tag load, and is read only once
  // cleared
  always_comb begin
    if (cycle != 2'd0) begin
      if (cleared) begin
        assert (related(gold_word, gate_word, frame_tag, sweep_tag, quiet));
        assert (recent(gold_word, sweep_tag, {1'b0, loads} + 4'd1));
        if (active && phase <= 8'(TAG_CYCLE + 5)) assert (unused(gold_word, frame_tag));
        if (!loaded) assert (empty(gold_word) && empty(gate_word));
      end
      if (gold_read[watched_bank] && gold_read_address[watched_bank] == watched) assert (cleared);
      if (gate_read[watched_bank] && gate_read_address[watched_bank] == watched) assert (cleared);
      if (gold.u_sweep.ready) assert (cleared);
    end
  end

  // The reset clear walks the words one a cycle, so the watched word is
  // cleared once the clear has passed it and written it, and ready rises
  // after the last clear write
  logic clear_d;
  logic clear_in_flight;

  always_ff @(posedge clk) begin
    clear_d <= gold.rst_n_q && gold.u_vote.lane[0].u_bank.c_clear;
  end

  assign clear_in_flight = (gold.u_vote.lane[0].u_bank.a_clear && gold.u_vote.lane[0].u_bank.a_word == watched)
                        || (gold.u_vote.lane[0].u_bank.b_clear && gold.u_vote.lane[0].u_bank.b_word == watched)
                        || (gold.u_vote.lane[0].u_bank.c_clear && gold.u_vote.lane[0].u_bank.c_word == watched)
                        || (clear_d && gold.u_vote.lane[0].u_bank.d_word == watched);

  always_comb begin
    if (cycle != 2'd0) begin
      if (gold.u_vote.lane[0].u_bank.a_clear) begin
        assert (gold.u_sweep.sweep_clear || gold.u_sweep.clear_done[0]);
      end
      if (gold.u_vote.lane[0].u_bank.b_clear) begin
        assert (gold.u_sweep.sweep_clear || gold.u_sweep.clear_done[1:0] != '0);
      end
      if (gold.u_vote.lane[0].u_bank.c_clear) begin
        assert (gold.u_sweep.sweep_clear || gold.u_sweep.clear_done[2:0] != '0);
      end
      if (clear_d) begin
        assert (swept);
        assert (gold.u_sweep.sweep_clear || gold.u_sweep.clear_done != '0);
      end
      if (gold.rst_n_q && (!gold.u_sweep.sweep_clear || gold.u_sweep.sweep_word > watched)) begin
        assert (cleared || clear_in_flight);
      end
    end
  end

  // Bank pipelines
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic gold_read_before;
    logic gate_read_before;
    logic [ADDR_W-1:0] gold_address_before;
    logic [ADDR_W-1:0] gate_address_before;
    logic [WORD_W-1:0] gold_read_data_before;
    logic [WORD_W-1:0] gate_read_data_before;
    logic started = 1'b0;

    // Reads return the word before the write of the same edge, and the read
    // data holds without a read. Any other word relates in both copies, as
    // this proof shows for the watched word at any address of any bank.
    always_ff @(posedge clk) begin
      started <= 1'b1;
      gold_read_before <= gold_read[b];
      gate_read_before <= gate_read[b];
      gold_address_before <= gold_read_address[b];
      gate_address_before <= gate_read_address[b];
      gold_read_data_before <= gold.u_vote.lane[b].u_bank.read_data;
      gate_read_data_before <= gate.u_vote.lane[b].u_bank.read_data;
    end

    always_comb begin
      assert (started == (cycle != 2'd0));
      if (started) begin
        if (gold_read_before && gold_address_before == watched && watched_bank == 2'(b)) begin
          assume (gold.u_vote.lane[b].u_bank.read_data == gold_word_before);
        end else if (!gold_read_before) begin
          assume (gold.u_vote.lane[b].u_bank.read_data == gold_read_data_before);
        end
        if (gate_read_before && gate_address_before == watched && watched_bank == 2'(b)) begin
          assume (gate.u_vote.lane[b].u_bank.read_data == gate_word_before);
        end else if (!gate_read_before) begin
          assume (gate.u_vote.lane[b].u_bank.read_data == gate_read_data_before);
        end
        if (gold_read_before && gate_read_before && gold_address_before == gate_address_before
            && !(gold_address_before == watched && watched_bank == 2'(b))) begin
          assume (related(gold.u_vote.lane[b].u_bank.read_data, gate.u_vote.lane[b].u_bank.read_data,
                          frame_tag_before, sweep_tag_before, quiet_before));
        end
      end else begin
        assume (gold.u_vote.lane[b].u_bank.read_data == '0 && gate.u_vote.lane[b].u_bank.read_data == '0);
      end
    end

    // Clears and sweeps are the same in every bank of the design
    always_comb begin
      if (gold.u_vote.lane[b].u_bank.a_clear) assert (gold.u_vote.lane[b].u_bank.a_sweep);
      if (gold.u_vote.lane[b].u_bank.b_clear) assert (gold.u_vote.lane[b].u_bank.b_sweep);
      if (gold.u_vote.lane[b].u_bank.c_clear) assert (gold.u_vote.lane[b].u_bank.c_sweep);
      assert (gold.u_vote.lane[b].u_bank.a_clear == gold.u_vote.lane[0].u_bank.a_clear);
      assert (gold.u_vote.lane[b].u_bank.b_clear == gold.u_vote.lane[0].u_bank.b_clear);
      assert (gold.u_vote.lane[b].u_bank.c_clear == gold.u_vote.lane[0].u_bank.c_clear);
    end

    // Sweeps in the bank stages are the words just behind the sweep pointer
    always_comb begin
      if (cycle != 2'd0) begin
        if (gold.u_vote.lane[b].u_bank.a_sweep) begin
          assert (!voted[0]);
          assert (gold.u_vote.lane[b].u_bank.a_word + 7'd1 == gold.u_sweep.sweep_word);
        end
        if (gold.u_vote.lane[b].u_bank.b_sweep) begin
          assert (!voted[1]);
          assert (gold.u_vote.lane[b].u_bank.b_word + 7'd1 + 7'(gold.u_vote.lane[b].u_bank.a_sweep)
                  == gold.u_sweep.sweep_word);
        end
        if (gold.u_vote.lane[b].u_bank.c_sweep) begin
          assert (!voted[2]);
          assert (gold.u_vote.lane[b].u_bank.c_word + 7'd1 + 7'(gold.u_vote.lane[b].u_bank.a_sweep)
                  + 7'(gold.u_vote.lane[b].u_bank.b_sweep) == gold.u_sweep.sweep_word);
        end
        if (swept) begin
          assert (!voted[3]);
          assert (gold.u_vote.lane[b].u_bank.d_word + 7'd1 + 7'(gold.u_vote.lane[b].u_bank.a_sweep)
                  + 7'(gold.u_vote.lane[b].u_bank.b_sweep) + 7'(gold.u_vote.lane[b].u_bank.c_sweep)
                  == gold.u_sweep.sweep_word);
        end
        assert (gold.u_vote.lane[b].u_bank.a_sweep == gold.u_vote.lane[0].u_bank.a_sweep);
        assert (gold.u_vote.lane[b].u_bank.b_sweep == gold.u_vote.lane[0].u_bank.b_sweep);
        assert (gold.u_vote.lane[b].u_bank.c_sweep == gold.u_vote.lane[0].u_bank.c_sweep);
      end
    end

    // Tags in the design's bank stages: a vote carries the sweep tag, and a
    // sweep carries it too, or the previous one for a few cycles after the
    // load
    always_comb begin
      if (cycle != 2'd0) begin
        if (gold.u_vote.lane[b].u_bank.a_vote) assert (voted[0]);
        if (gold.u_vote.lane[b].u_bank.b_vote) assert (voted[1]);
        if (gold.u_vote.lane[b].u_bank.c_vote) assert (voted[2]);
        if (gold.u_vote.lane[b].u_bank.d_vote) assert (voted[3]);
        if (voted[0]) assert (gold.u_vote.lane[b].u_bank.a_tag == sweep_tag);
        if (voted[1]) assert (gold.u_vote.lane[b].u_bank.b_tag == sweep_tag);
        if (voted[2]) assert (gold.u_vote.lane[b].u_bank.c_tag == sweep_tag);
        if (voted[3]) assert (gold.u_vote.lane[b].u_bank.d_tag == sweep_tag);
        if (gold.u_vote.lane[b].u_bank.a_sweep) begin
          assert (gold.u_vote.lane[b].u_bank.a_tag == sweep_tag
                  || (active && phase == 8'(TAG_CYCLE + 1) && gold.u_vote.lane[b].u_bank.a_tag == sweep_tag - 1'b1));
        end
        if (gold.u_vote.lane[b].u_bank.b_sweep) begin
          assert (gold.u_vote.lane[b].u_bank.b_tag == sweep_tag
                  || (active && phase >= 8'(TAG_CYCLE + 1) && phase <= 8'(TAG_CYCLE + 2)
                      && gold.u_vote.lane[b].u_bank.b_tag == sweep_tag - 1'b1));
        end
        if (gold.u_vote.lane[b].u_bank.c_sweep) begin
          assert (gold.u_vote.lane[b].u_bank.c_tag == sweep_tag
                  || (active && phase >= 8'(TAG_CYCLE + 1) && phase <= 8'(TAG_CYCLE + 3)
                      && gold.u_vote.lane[b].u_bank.c_tag == sweep_tag - 1'b1));
        end
        if (swept) begin
          assert (gold.u_vote.lane[b].u_bank.d_tag == sweep_tag
                  || (active && phase >= 8'(TAG_CYCLE + 1) && phase <= 8'(TAG_CYCLE + 4)
                      && gold.u_vote.lane[b].u_bank.d_tag == sweep_tag - 1'b1));
        end
      end
    end

    // A vote writes its one bin, and a sweep writes count 0
    always_comb begin
      assert (gold.u_vote.lane[b].u_bank.a_read == (gold.u_vote.lane[b].u_bank.a_vote
              || (gold.u_vote.lane[b].u_bank.a_sweep && !gold.u_vote.lane[b].u_bank.a_clear)));
      assert (gate.u_vote.lane[b].u_bank.a_read == (gate.u_vote.lane[b].u_bank.a_vote
              || (gate.u_vote.lane[b].u_bank.a_sweep && !gate.u_vote.lane[b].u_bank.a_clear)));
      if (gold.u_vote.lane[b].u_bank.d_vote) begin
        assert (gold.u_vote.lane[b].u_bank.d_write
                && gold.u_vote.lane[b].u_bank.d_mask == 4'b1 << gold.u_vote.lane[b].u_bank.d_slot);
        assert (gate.u_vote.lane[b].u_bank.d_write
                && gate.u_vote.lane[b].u_bank.d_mask == 4'b1 << gate.u_vote.lane[b].u_bank.d_slot);
      end else begin
        if (gold.u_vote.lane[b].u_bank.d_write) assert (swept && gold.u_vote.lane[b].u_bank.d_count == '0);
        if (gate.u_vote.lane[b].u_bank.d_write) assert (gate.u_vote.lane[b].u_bank.d_count == '0);
      end
    end

    // Pipeline registers, the same in both copies but for the sweeps
    always_comb begin
      assert (gold.u_vote.lane[b].u_bank.a_vote == gate.u_vote.lane[b].u_bank.a_vote);
      assert (gold.u_vote.lane[b].u_bank.a_clear == gate.u_vote.lane[b].u_bank.a_clear);
      assert (gold.u_vote.lane[b].u_bank.a_word == gate.u_vote.lane[b].u_bank.a_word);
      assert (gold.u_vote.lane[b].u_bank.a_slot == gate.u_vote.lane[b].u_bank.a_slot);
      assert (gold.u_vote.lane[b].u_bank.a_weight == gate.u_vote.lane[b].u_bank.a_weight);
      assert (gold.u_vote.lane[b].u_bank.b_vote == gate.u_vote.lane[b].u_bank.b_vote);
      assert (gold.u_vote.lane[b].u_bank.b_clear == gate.u_vote.lane[b].u_bank.b_clear);
      assert (gold.u_vote.lane[b].u_bank.b_word == gate.u_vote.lane[b].u_bank.b_word);
      assert (gold.u_vote.lane[b].u_bank.b_slot == gate.u_vote.lane[b].u_bank.b_slot);
      assert (gold.u_vote.lane[b].u_bank.b_weight == gate.u_vote.lane[b].u_bank.b_weight);
      assert (gold.u_vote.lane[b].u_bank.c_vote == gate.u_vote.lane[b].u_bank.c_vote);
      assert (gold.u_vote.lane[b].u_bank.c_clear == gate.u_vote.lane[b].u_bank.c_clear);
      assert (gold.u_vote.lane[b].u_bank.c_word == gate.u_vote.lane[b].u_bank.c_word);
      assert (gold.u_vote.lane[b].u_bank.c_slot == gate.u_vote.lane[b].u_bank.c_slot);
      assert (gold.u_vote.lane[b].u_bank.c_weight == gate.u_vote.lane[b].u_bank.c_weight);
      assert (gold.u_vote.lane[b].u_bank.c_take_1 == gate.u_vote.lane[b].u_bank.c_take_1);
      assert (gold.u_vote.lane[b].u_bank.c_take_2 == gate.u_vote.lane[b].u_bank.c_take_2);
      assert (gold.u_vote.lane[b].u_bank.c_take_3 == gate.u_vote.lane[b].u_bank.c_take_3);
      assert (gold.u_vote.lane[b].u_bank.c_take_read == gate.u_vote.lane[b].u_bank.c_take_read);
      assert (gold.u_vote.lane[b].u_bank.c_exclude == gate.u_vote.lane[b].u_bank.c_exclude);
      assert (gold.u_vote.lane[b].u_bank.d_vote == gate.u_vote.lane[b].u_bank.d_vote);
      assert (gold.u_vote.lane[b].u_bank.d_word == gate.u_vote.lane[b].u_bank.d_word);
      assert (gold.u_vote.lane[b].u_bank.d_slot == gate.u_vote.lane[b].u_bank.d_slot);
      assert (gold.u_vote.lane[b].u_bank.d_count == gate.u_vote.lane[b].u_bank.d_count);
      assert (gold.u_vote.lane[b].u_bank.d_saturated == gate.u_vote.lane[b].u_bank.d_saturated);
      assert (gold.u_vote.lane[b].u_bank.e_vote == gate.u_vote.lane[b].u_bank.e_vote);
      assert (gold.u_vote.lane[b].u_bank.e_word == gate.u_vote.lane[b].u_bank.e_word);
      assert (gold.u_vote.lane[b].u_bank.e_slot == gate.u_vote.lane[b].u_bank.e_slot);
      assert (gold.u_vote.lane[b].u_bank.e_count == gate.u_vote.lane[b].u_bank.e_count);
      assert (gold.u_vote.lane[b].u_bank.f_count == gate.u_vote.lane[b].u_bank.f_count);
      if (gold.u_vote.lane[b].u_bank.d_vote) begin
        assert (gold.u_vote.lane[b].u_bank.d_tag == gate.u_vote.lane[b].u_bank.d_tag);
      end
    end

    // A vote reads the same count in both copies
    logic [1:0] read_slot;
    logic [1:0] add_slot;
    logic [TAG_W-1:0] read_tag;
    logic [TAG_W-1:0] add_tag;

    assign read_slot = gold.u_vote.lane[b].u_bank.b_slot;
    assign read_tag = gold.u_vote.lane[b].u_bank.b_tag;
    assign add_slot = gold.u_vote.lane[b].u_bank.c_slot;
    assign add_tag = gold.u_vote.lane[b].u_bank.c_tag;

    always_comb begin
      if (gold.u_vote.lane[b].u_bank.b_vote) begin
        assert (seen(gold.u_vote.lane[b].u_bank.read_data, read_slot, read_tag)
                == seen(gate.u_vote.lane[b].u_bank.read_data, read_slot, read_tag));
      end
      if (gold.u_vote.lane[b].u_bank.c_vote && gold.u_vote.lane[b].u_bank.c_take_read) begin
        assert (seen(gold.u_vote.lane[b].u_bank.read_data_q, add_slot, add_tag)
                == seen(gate.u_vote.lane[b].u_bank.read_data_q, add_slot, add_tag));
      end
    end

    // Sweeps and tags of the mutant
    if (EDGE_SWEEP && b == 0) begin : edge_lane
      // Lane 0 of the mutant turns every vote off the edge into a sweep of
      // the vote's word with the vote's tag, which is the sweep tag
      always_comb begin
        if (cycle != 2'd0) begin
          assert (gate.u_vote.lane[b].u_bank.a_sweep == (gold.u_vote.lane[b].u_bank.a_sweep || voted[0]));
          assert (gate.u_vote.lane[b].u_bank.b_sweep == (gold.u_vote.lane[b].u_bank.b_sweep || voted[1]));
          assert (gate.u_vote.lane[b].u_bank.c_sweep == (gold.u_vote.lane[b].u_bank.c_sweep || voted[2]));
          assert (gate.u_vote.lane[b].u_bank.a_read == (gold.u_vote.lane[b].u_bank.a_read || voted[0]));
        end
        assert (gold.u_vote.lane[b].u_bank.a_tag == gate.u_vote.lane[b].u_bank.a_tag);
        assert (gold.u_vote.lane[b].u_bank.b_tag == gate.u_vote.lane[b].u_bank.b_tag);
        assert (gold.u_vote.lane[b].u_bank.c_tag == gate.u_vote.lane[b].u_bank.c_tag);
        assert (gold.u_vote.lane[b].u_bank.d_tag == gate.u_vote.lane[b].u_bank.d_tag);
      end
    end else if (EDGE_SWEEP) begin : plain_lane
      always_comb begin
        assert (gold.u_vote.lane[b].u_bank.a_read == gate.u_vote.lane[b].u_bank.a_read);
        assert (gold.u_vote.lane[b].u_bank.a_sweep == gate.u_vote.lane[b].u_bank.a_sweep);
        assert (gold.u_vote.lane[b].u_bank.b_sweep == gate.u_vote.lane[b].u_bank.b_sweep);
        assert (gold.u_vote.lane[b].u_bank.c_sweep == gate.u_vote.lane[b].u_bank.c_sweep);
        assert (gold.u_vote.lane[b].u_bank.a_tag == gate.u_vote.lane[b].u_bank.a_tag);
        assert (gold.u_vote.lane[b].u_bank.b_tag == gate.u_vote.lane[b].u_bank.b_tag);
        assert (gold.u_vote.lane[b].u_bank.c_tag == gate.u_vote.lane[b].u_bank.c_tag);
        assert (gold.u_vote.lane[b].u_bank.d_tag == gate.u_vote.lane[b].u_bank.d_tag);
      end
    end else begin : tag_lane
      // The mutant's sweeps carry the frame tag from turn cycle 2, where the
      // design's carry the previous crossing's until the load, and tag 15
      // where the design's carry 0 before the first load after a reset
      logic [TAG_W-1:0] gold_tags [4];
      logic [TAG_W-1:0] gate_tags [4];
      logic [3:0] sweeps;

      assign gold_tags = '{gold.u_vote.lane[b].u_bank.a_tag, gold.u_vote.lane[b].u_bank.b_tag,
                           gold.u_vote.lane[b].u_bank.c_tag, gold.u_vote.lane[b].u_bank.d_tag};
      assign gate_tags = '{gate.u_vote.lane[b].u_bank.a_tag, gate.u_vote.lane[b].u_bank.b_tag,
                           gate.u_vote.lane[b].u_bank.c_tag, gate.u_vote.lane[b].u_bank.d_tag};
      assign sweeps = {swept, gold.u_vote.lane[b].u_bank.c_sweep, gold.u_vote.lane[b].u_bank.b_sweep,
                       gold.u_vote.lane[b].u_bank.a_sweep};

      always_comb begin
        assert (gold.u_vote.lane[b].u_bank.a_read == gate.u_vote.lane[b].u_bank.a_read);
        assert (gold.u_vote.lane[b].u_bank.a_sweep == gate.u_vote.lane[b].u_bank.a_sweep);
        assert (gold.u_vote.lane[b].u_bank.b_sweep == gate.u_vote.lane[b].u_bank.b_sweep);
        assert (gold.u_vote.lane[b].u_bank.c_sweep == gate.u_vote.lane[b].u_bank.c_sweep);
        if (cycle != 2'd0) begin
          for (int k = 0; k < 4; k++) begin
            if (voted[k]) assert (gate_tags[k] == gold_tags[k]);
            if (sweeps[k]) begin
              if (loaded) begin
                assert (gate_tags[k] == gold_tags[k]
                        || (active && phase >= 8'(k + 3) && phase <= 8'(TAG_CYCLE + k + 1)
                            && gold_tags[k] == frame_tag - 1'b1 && gate_tags[k] == frame_tag));
              end else begin
                assert (gold_tags[k] == '0 && (gate_tags[k] == '0 || gate_tags[k] == '1));
              end
            end
          end
        end
      end
    end
  end

endmodule
