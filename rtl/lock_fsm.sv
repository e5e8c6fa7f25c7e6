// Lock machine. Out of lock we keep up to four candidates, each with a
// countdown to its next due cycle, verify each one against its probe score
// when it falls due, and lock when one reaches VERIFY_COUNT hits. In lock the
// marker is expected every F = 32 + CODEWORD_LENGTH cycles at the lock offset,
// misses are flywheeled, and MISS_LIMIT misses in a row return us to search.
// Decisions for detection cycle t are taken in cycle t + 5 and registered in
// t + 6, and the ranging outputs follow in t + 7.
module lock_fsm
  import anhinga_pkg::*;
#(
  // T is taken like every other detection module's, but nothing here
  // depends on it.
  /* verilator lint_off UNUSEDPARAM */
  parameter int T = 32
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic restart,
  input  logic [11:0] codeword_length_div16,
  input  logic [SCORE_WIDTH-1:0] detect_threshold,
  input  logic [SCORE_WIDTH-1:0] verify_threshold,
  input  logic [3:0] verify_count,
  input  logic [3:0] miss_limit,
  input  logic [SCORE_WIDTH-1:0] best_score,
  input  logic [OFFSET_WIDTH-1:0] best_offset,
  input  logic [SCORE_WIDTH-1:0] probe_score,
  output logic [OFFSET_WIDTH-1:0] probe_offset,
  output logic rng_strobe,
  output logic rng_lock,
  output logic [1:0] state,
  output logic locked,
  output logic [OFFSET_WIDTH-1:0] lock_offset,
  output logic [2:0] candidates,
  output logic event_lock_acquired,
  output logic event_lock_lost,
  output logic event_marker_missed,
  output logic event_marker_hit,
  output logic event_false_candidate,
  output logic event_overflow,
  output logic payload,
  output logic codeword_start,
  output logic [OFFSET_WIDTH-1:0] align_offset
);

  localparam int SLOT_WIDTH = $clog2(CANDIDATE_SLOTS);

  // The probe offset is registered in cycle t + 2 for the candidate that is
  // due in the decision of cycle t + 5, which is three countdown steps ahead.
  localparam int PROBE_LEAD = 3;

  // Frame spacing
  logic [LENGTH_WIDTH-1:0] codeword_length;
  logic [LENGTH_WIDTH-1:0] payload_last;
  logic [SPACING_WIDTH-1:0] spacing_last;

  assign codeword_length = {codeword_length_div16, 4'b0000};
  assign payload_last = codeword_length - 1'b1;
  assign spacing_last = SPACING_WIDTH'(codeword_length) + SPACING_WIDTH'(MARKER_LENGTH - 1);

  // Counts of 0 act as 1
  logic [3:0] verify_needed;
  logic [3:0] misses_allowed;

  assign verify_needed = (verify_count == 4'd0) ? 4'd1 : verify_count;
  assign misses_allowed = (miss_limit == 4'd0) ? 4'd1 : miss_limit;

  // Candidate list
  logic list_clk;
  logic list_enable;
  logic [CANDIDATE_SLOTS-1:0] cand_valid;
  logic [CANDIDATE_SLOTS-1:0][OFFSET_WIDTH-1:0] cand_offset;
  logic [CANDIDATE_SLOTS-1:0][SCORE_WIDTH-1:0] cand_score;
  logic [CANDIDATE_SLOTS-1:0][3:0] cand_hits;
  logic [CANDIDATE_SLOTS-1:0][SPACING_WIDTH-1:0] cand_remaining;
  logic [SLOT_WIDTH-1:0] young_slot;
  logic [4:0] young_left;

  logic [CANDIDATE_SLOTS-1:0] valid_next;
  logic [CANDIDATE_SLOTS-1:0][OFFSET_WIDTH-1:0] offset_next;
  logic [CANDIDATE_SLOTS-1:0][SCORE_WIDTH-1:0] score_next;
  logic [CANDIDATE_SLOTS-1:0][3:0] hits_next;
  logic [CANDIDATE_SLOTS-1:0][SPACING_WIDTH-1:0] remaining_next;
  logic [SLOT_WIDTH-1:0] young_slot_next;
  logic [4:0] young_left_next;

  // Lock state
  logic [SPACING_WIDTH-1:0] lock_remaining;
  logic [3:0] miss_count;
  logic [LENGTH_WIDTH-1:0] payload_left;

  // Decision terms
  logic searching;
  logic any_valid;
  logic above_detect;
  logic verify_hit;
  logic [CANDIDATE_SLOTS-1:0] cand_due;
  logic candidate_due;
  logic [OFFSET_WIDTH-1:0] due_offset;
  logic [3:0] due_hits;
  logic detection;
  logic young;
  logic replace;
  logic list_full;
  logic [SLOT_WIDTH-1:0] free_slot;
  logic enter;
  logic overflow;
  logic acquire;
  logic drop;
  logic lock_due;
  logic marker_hit;
  logic marker_miss;
  logic lose;
  logic keep_frame;

  assign searching = enable && !locked;
  assign any_valid = |cand_valid;
  assign above_detect = best_score >= detect_threshold;
  assign verify_hit = probe_score >= verify_threshold;

  // Due candidate
  always_comb begin
    due_offset = '0;
    due_hits = '0;
    for (int slot = 0; slot < CANDIDATE_SLOTS; slot++) begin
      cand_due[slot] = cand_valid[slot] && (cand_remaining[slot] == '0);
      if (cand_due[slot]) begin
        due_offset = due_offset | cand_offset[slot];
        due_hits = due_hits | cand_hits[slot];
      end
    end
  end

  assign candidate_due = |cand_due;
  assign acquire = candidate_due && verify_hit && ({1'b0, due_hits} + 5'd1 >= {1'b0, verify_needed});
  assign drop = candidate_due && !verify_hit;

  // Detection and the young window
  always_comb begin
    free_slot = '0;
    for (int slot = CANDIDATE_SLOTS - 1; slot >= 0; slot--) begin
      if (!cand_valid[slot]) begin
        free_slot = SLOT_WIDTH'(slot);
      end
    end
  end

  assign list_full = &cand_valid;
  assign detection = searching && above_detect && !candidate_due;
  assign young = young_left != '0;
  assign replace = detection && young && (best_score > cand_score[young_slot]);
  assign enter = detection && !young && !list_full;
  assign overflow = detection && !young && list_full;

  // Lock and flywheel
  assign lock_due = locked && (lock_remaining == '0);
  assign marker_hit = lock_due && verify_hit;
  assign marker_miss = lock_due && !verify_hit;
  assign lose = marker_miss && ({1'b0, miss_count} + 5'd1 >= {1'b0, misses_allowed});
  assign keep_frame = acquire || (lock_due && !lose);

  // List update
  always_comb begin
    valid_next = cand_valid;
    offset_next = cand_offset;
    score_next = cand_score;
    hits_next = cand_hits;
    remaining_next = cand_remaining;
    young_slot_next = young_slot;
    young_left_next = young_left;

    for (int slot = 0; slot < CANDIDATE_SLOTS; slot++) begin
      if (cand_due[slot]) begin
        if (verify_hit) begin
          hits_next[slot] = cand_hits[slot] + 4'd1;
          remaining_next[slot] = spacing_last;
        end else begin
          valid_next[slot] = 1'b0;
        end
      end else if (cand_valid[slot]) begin
        remaining_next[slot] = cand_remaining[slot] - 1'b1;
      end
    end

    if (young) begin
      young_left_next = young_left - 5'd1;
    end

    if (replace) begin
      offset_next[young_slot] = best_offset;
      score_next[young_slot] = best_score;
      remaining_next[young_slot] = spacing_last;
    end

    if (enter) begin
      valid_next[free_slot] = 1'b1;
      offset_next[free_slot] = best_offset;
      score_next[free_slot] = best_score;
      hits_next[free_slot] = '0;
      remaining_next[free_slot] = spacing_last;
      young_slot_next = free_slot;
      young_left_next = 5'(YOUNG_CYCLES - 1);
    end

    if (acquire || restart) begin
      valid_next = '0;
      young_left_next = '0;
    end
  end

  // The list only changes while it holds a candidate or a detection can enter,
  // so its clock is stopped for the whole of an empty search and of a lock.
  assign list_enable = any_valid || (searching && above_detect);

  clock_gate u_list_gate (
    .clk(clk),
    .enable(list_enable),
    .test_enable(scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_offset <= '0;
      cand_score <= '0;
      cand_hits <= '0;
      cand_remaining <= '0;
      young_slot <= '0;
      young_left <= '0;
    end else begin
      cand_valid <= valid_next;
      cand_offset <= offset_next;
      cand_score <= score_next;
      cand_hits <= hits_next;
      cand_remaining <= remaining_next;
      young_slot <= young_slot_next;
      young_left <= young_left_next;
    end
  end

  // Lock registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_offset <= '0;
      lock_remaining <= '0;
      miss_count <= '0;
    end else if (restart) begin
      locked <= 1'b0;
      miss_count <= '0;
    end else if (acquire) begin
      locked <= 1'b1;
      lock_offset <= due_offset;
      lock_remaining <= spacing_last;
      miss_count <= '0;
    end else if (lock_due) begin
      lock_remaining <= spacing_last;
      if (marker_hit || lose) begin
        miss_count <= '0;
      end else begin
        miss_count <= miss_count + 4'd1;
      end
      if (lose) begin
        locked <= 1'b0;
      end
    end else if (locked) begin
      lock_remaining <= lock_remaining - 1'b1;
    end
  end

  // Events, one cycle each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_lock_acquired <= 1'b0;
      event_lock_lost <= 1'b0;
      event_marker_missed <= 1'b0;
      event_marker_hit <= 1'b0;
      event_false_candidate <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_lock_acquired <= !restart && acquire;
      event_lock_lost <= !restart && lose;
      event_marker_missed <= !restart && marker_miss;
      event_marker_hit <= !restart && (acquire || marker_hit);
      event_false_candidate <= !restart && drop;
      event_overflow <= !restart && overflow;
    end
  end

  // Ranging outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_strobe <= 1'b0;
      rng_lock <= 1'b0;
    end else begin
      rng_strobe <= event_marker_hit;
      rng_lock <= locked;
    end
  end

  // Probe offset
  logic [OFFSET_WIDTH-1:0] probe_next;

  always_comb begin
    probe_next = '0;
    if (locked) begin
      probe_next = lock_offset;
    end else begin
      for (int slot = 0; slot < CANDIDATE_SLOTS; slot++) begin
        if (cand_valid[slot] && (cand_remaining[slot] == SPACING_WIDTH'(PROBE_LEAD))) begin
          probe_next = probe_next | cand_offset[slot];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_offset <= '0;
    end else begin
      probe_offset <= probe_next;
    end
  end

  // Aligner control
  // payload is high in cycles t + 6 to t + 5 + CODEWORD_LENGTH after a marker
  // that is kept, which the aligner registers once more before its rotation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= 1'b0;
      payload_left <= '0;
      codeword_start <= 1'b0;
    end else if (restart) begin
      payload <= 1'b0;
      payload_left <= '0;
      codeword_start <= 1'b0;
    end else begin
      codeword_start <= acquire;
      if (keep_frame) begin
        payload <= 1'b1;
        payload_left <= payload_last;
      end else if (payload_left != '0) begin
        payload_left <= payload_left - 1'b1;
      end else begin
        payload <= 1'b0;
      end
    end
  end

  assign align_offset = lock_offset;

  // Status
  always_comb begin
    if (locked) begin
      state = (miss_count != '0) ? FLYWHEEL : LOCKED;
    end else if (any_valid) begin
      state = VERIFY;
    end else begin
      state = SEARCH;
    end
  end

  always_comb begin
    candidates = '0;
    for (int slot = 0; slot < CANDIDATE_SLOTS; slot++) begin
      candidates = candidates + 3'(cand_valid[slot]);
    end
  end

endmodule
