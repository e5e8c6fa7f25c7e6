// Peak select. We pick the best score of each group of five offsets in cycle
// t + 4 and the best of the four group winners in cycle t + 5, with ties going
// to the lower offset at both levels. Each level compares every pair of its
// inputs at once and then selects the one winner, which is shallower than a
// chain of compares. The probe score is the score at probe_offset, delayed to
// line up with the best score.
module peak_select
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic [SLOTS-1:0][SCORE_WIDTH-1:0] score,
  input  logic [OFFSET_WIDTH-1:0] probe_offset,
  output logic [SCORE_WIDTH-1:0] best_score,
  output logic [OFFSET_WIDTH-1:0] best_offset,
  output logic [SCORE_WIDTH-1:0] probe_score
);

  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = SLOTS / GROUPS;

  logic [GROUPS-1:0][SCORE_WIDTH-1:0] group_score;
  logic [GROUPS-1:0][OFFSET_WIDTH-1:0] group_offset;
  logic [SCORE_WIDTH-1:0] probe_next;
  logic [SCORE_WIDTH-1:0] probe_delayed;

  // Best of five
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_SIZE-1:0][SCORE_WIDTH-1:0] member;
    logic [GROUP_SIZE-1:0][GROUP_SIZE-1:0] at_least;
    logic [GROUP_SIZE-1:0] wins;
    logic [SCORE_WIDTH-1:0] winner_score;
    logic [OFFSET_WIDTH-1:0] winner_offset;

    assign member = score[GROUP_SIZE*group +: GROUP_SIZE];

    // Only at_least[i][j] with i < j is formed. A member wins when it is at
    // least every higher member and strictly above every lower one.
    always_comb begin
      at_least = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        for (int j = i + 1; j < GROUP_SIZE; j++) begin
          at_least[i][j] = member[i] >= member[j];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < GROUP_SIZE; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < GROUP_SIZE; j++) begin
          if (j > i) begin
            wins[i] = wins[i] & at_least[i][j];
          end else if (j < i) begin
            wins[i] = wins[i] & !at_least[j][i];
          end
        end
      end
    end

    always_comb begin
      winner_score = '0;
      winner_offset = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (wins[i]) begin
          winner_score = winner_score | member[i];
          winner_offset = winner_offset | OFFSET_WIDTH'(GROUP_SIZE * group + i);
        end
      end
    end

    always_ff @(posedge clk) begin
      group_score[group] <= winner_score;
      group_offset[group] <= winner_offset;
    end
  end

  // Best of four groups
  logic [GROUPS-1:0][GROUPS-1:0] group_at_least;
  logic [GROUPS-1:0] group_wins;
  logic [SCORE_WIDTH-1:0] final_score;
  logic [OFFSET_WIDTH-1:0] final_offset;

  always_comb begin
    group_at_least = '0;
    for (int i = 0; i < GROUPS; i++) begin
      for (int j = i + 1; j < GROUPS; j++) begin
        group_at_least[i][j] = group_score[i] >= group_score[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      group_wins[i] = 1'b1;
      for (int j = 0; j < GROUPS; j++) begin
        if (j > i) begin
          group_wins[i] = group_wins[i] & group_at_least[i][j];
        end else if (j < i) begin
          group_wins[i] = group_wins[i] & !group_at_least[j][i];
        end
      end
    end
  end

  always_comb begin
    final_score = '0;
    final_offset = '0;
    for (int i = 0; i < GROUPS; i++) begin
      if (group_wins[i]) begin
        final_score = final_score | group_score[i];
        final_offset = final_offset | group_offset[i];
      end
    end
  end

  // Probe score
  always_comb begin
    probe_next = '0;
    for (int offset = 0; offset < SLOTS; offset++) begin
      if (probe_offset == OFFSET_WIDTH'(offset)) begin
        probe_next = score[offset];
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_delayed <= probe_next;
    probe_score <= probe_delayed;
    best_score <= final_score;
    best_offset <= final_offset;
  end

endmodule
