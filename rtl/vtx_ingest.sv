// Candidate ingest and frame rules

module vtx_ingest
  import vtx_pkg::*;
#(
  parameter int PART_W = $clog2(NPART)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // candidate stream
  input  logic cand_valid,
  input  logic cand_last,
  input  logic [CAND_W-1:0] cand_data,

  // block state and core configuration
  input  logic ready,
  input  logic config_loaded,
  input  logic [EMIN_W-1:0] core_emin,
  input  logic [RSQ_W-1:0] core_rsq,
  input  logic [PMIN_W-1:0] core_pmin,
  input  logic [DPHI_W-1:0] core_dphi,

  // configuration of the frame in the frame stage
  output logic [RSQ_W-1:0] frame_rsq,
  output logic [PMIN_W-1:0] frame_pmin,
  output logic [DPHI_W-1:0] frame_dphi,

  // frame stage
  output logic frame_valid,
  output logic [Z_W-1:0] frame_z,
  output logic [T_W-1:0] frame_t,

  // look-ahead stage
  output logic beat_valid,
  output logic beat_first,
  output logic beat_keep,
  output logic beat_last,
  output logic [PART_W-1:0] beat_part,
  output logic [FRAME_FLAGS_W-1:0] beat_flags,
  output logic [BX_W-1:0] beat_bx,
  output logic [Z_W-1:0] beat_z,
  output logic [PHI_W-1:0] beat_phi
);

  localparam int INDEX_W = 5;

  // input register
  logic in_valid;
  logic in_last;
  logic [CAND_W-1:0] in_data;

  // open frame
  logic frame_open;
  logic frame_dealt;
  logic [INDEX_W-1:0] next_index;
  logic [INDEX_W-1:0] since_start;
  logic [PART_W-1:0] next_part;
  logic early_seen;
  logic unready_seen;
  logic config_seen;

  // frame decisions
  logic start;
  logic early;
  logic deal_start;
  logic discard_early;
  logic discard_unready;
  logic in_dealt;
  logic in_ends;
  logic [INDEX_W-1:0] index;

  // frame held from its first beat
  logic [EMIN_W-1:0] frame_emin;
  logic [BX_W-1:0] frame_bx;
  logic [PART_W-1:0] frame_part;
  logic [2:0] frame_carried;

  // frame stage
  logic frame_first;
  logic frame_ends;
  logic frame_long;
  logic frame_beyond;
  logic [E_W-1:0] frame_e;
  logic [PHI_W-1:0] frame_phi;

  logic frame_clk;
  logic stage_clk;
  logic beat_clk;

  // Register the pins. in_valid has no reset, so a beat in the last cycle of
  // reset is still seen, discarded as unready and flagged.
  always_ff @(posedge clk) begin
    in_valid <= cand_valid;
    in_last <= cand_last;
    in_data <= cand_data;
  end

  // Delimit the frame
  assign start = in_valid && !frame_open;
  assign index = start ? '0 : next_index;
  assign in_ends = in_last || index == INDEX_W'(FRAME_BEATS - 1);

  // Deal or discard at the first beat
  assign early = since_start < INDEX_W'(FRAME_BEATS);
  assign deal_start = start && ready && !early;
  assign discard_unready = start && !ready;
  assign discard_early = start && ready && early;
  assign in_dealt = in_valid && (start ? deal_start : frame_dealt);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      since_start <= INDEX_W'(FRAME_BEATS);
      next_part <= '0;
      early_seen <= 1'b0;
      unready_seen <= 1'b0;
      config_seen <= 1'b0;
      next_index <= '0;
    end else begin
      frame_open <= in_valid && !in_ends;
      if (in_valid) begin
        next_index <= index + 1'b1;
      end
      if (deal_start) begin
        since_start <= INDEX_W'(1);
      end else if (early) begin
        since_start <= since_start + 1'b1;
      end
      if (deal_start) begin
        next_part <= (next_part == PART_W'(NPART - 1)) ? '0 : next_part + 1'b1;
      end
      early_seen <= discard_early || (early_seen && !deal_start);
      unready_seen <= discard_unready || (unready_seen && !deal_start);
      config_seen <= config_loaded || (config_seen && !deal_start);
    end
  end

  // Hold the deal decision
  always_ff @(posedge clk) begin
    if (start) begin
      frame_dealt <= deal_start;
    end
  end

  // Latch the frame at its first beat
  vtx_clock_gate u_frame_gate (
    .clk(clk),
    .enable(deal_start),
    .test_enable(test_enable),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_emin <= core_emin;
    frame_rsq <= core_rsq;
    frame_pmin <= core_pmin;
    frame_dphi <= core_dphi;
    frame_bx <= in_data[CAND_BX_LSB +: BX_W];
    frame_part <= next_part;
    frame_carried <= {config_seen, early_seen, unready_seen};
  end

  // Frame stage
  vtx_clock_gate u_stage_gate (
    .clk(clk),
    .enable(in_dealt),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= in_dealt;
    end
  end

  always_ff @(posedge stage_clk) begin
    frame_first <= start;
    frame_ends <= in_ends;
    frame_long <= index == INDEX_W'(FRAME_BEATS - 1) && !in_last;
    frame_beyond <= index >= INDEX_W'(NCAND_MAX);
    frame_e <= in_data[CAND_E_LSB +: E_W];
    frame_t <= in_data[CAND_T_LSB +: T_W];
    frame_z <= in_data[CAND_Z_LSB +: Z_W];
    frame_phi <= in_data[CAND_PHI_LSB +: PHI_W];
  end

  // Look-ahead stage
  vtx_clock_gate u_beat_gate (
    .clk(clk),
    .enable(frame_valid),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= frame_valid;
    end
  end

  // End the frame here when the next cycle is idle
  always_ff @(posedge beat_clk) begin
    beat_first <= frame_first;
    beat_last <= frame_ends || !in_valid;
    beat_keep <= frame_e >= frame_emin && !frame_beyond;
    beat_flags[FLAG_OVERLONG] <= frame_beyond;
    beat_flags[FLAG_LONG] <= frame_long;
    beat_flags[FLAG_GAP] <= !frame_ends && !in_valid;
    beat_flags[FLAG_UNREADY] <= frame_carried[0];
    beat_flags[FLAG_EARLY] <= frame_carried[1];
    beat_flags[FLAG_CONFIG] <= frame_carried[2];
    beat_part <= frame_part;
    beat_bx <= frame_bx;
    beat_z <= frame_z;
    beat_phi <= frame_phi;
  end

endmodule
