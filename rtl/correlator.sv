// Soft correlator. For each of the 20 slot offsets we sum the metrics at the
// marker's pulse slots over the last T marker symbols. Each offset's sum is
// split by window quarter: the segment sums are formed beside their quarter of
// the window and registered in cycle t + 2, so only 7-bit partial sums travel
// to the tree sums, which are registered as the scores in cycle t + 3.
module correlator
  import anhinga_pkg::*;
#(
  parameter int T = 32
) (
  input  logic clk,
  input  logic [T:0][WORD_WIDTH-1:0] window,
  output logic [SLOTS-1:0][SCORE_WIDTH-1:0] score
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_TAPS = 8;
  localparam int FIRST_MARKER_SYMBOL = MARKER_LENGTH - T;

  // Tap positions
  // A pulse that lands at slot 20 or beyond at offsets 1 to 19 lies in the
  // following word. Offsets 1 to 19 are taken one word later than offset 0,
  // so every score is complete in the cycle its own last slot arrives.
  function automatic int tap_carry(int offset, int symbol);
    if (offset != 0 && offset + int'(MARKER_PULSE[symbol % MARKER_LENGTH]) >= SLOTS) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int tap_word(int offset, int symbol);
    if (offset == 0) begin
      return MARKER_LENGTH - 1 - symbol;
    end
    return MARKER_LENGTH - symbol - tap_carry(offset, symbol);
  endfunction

  function automatic int tap_slot(int offset, int symbol);
    return offset + int'(MARKER_PULSE[symbol % MARKER_LENGTH]) - SLOTS * tap_carry(offset, symbol);
  endfunction

  function automatic int quarter_start(int quarter);
    return FIRST_MARKER_SYMBOL + quarter * T / QUARTERS;
  endfunction

  logic [SLOTS-1:0][QUARTERS-1:0][SEGMENT_WIDTH-1:0] segment;

  for (genvar offset = 0; offset < SLOTS; offset++) begin : g_offset

    for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
      localparam int FIRST = quarter_start(quarter);
      localparam int COUNT = quarter_start(quarter + 1) - FIRST;

      logic [QUARTER_TAPS-1:0][METRIC_WIDTH-1:0] taps;
      logic [3:0][METRIC_WIDTH:0] pair_sum;
      logic [1:0][METRIC_WIDTH+1:0] quad_sum;

      // Hard-wired taps
      for (genvar tap = 0; tap < QUARTER_TAPS; tap++) begin : g_tap
        if (tap < COUNT) begin : g_used
          localparam int WORD = tap_word(offset, FIRST + tap);
          localparam int SLOT = tap_slot(offset, FIRST + tap);
          assign taps[tap] = window[WORD][METRIC_WIDTH*SLOT +: METRIC_WIDTH];
        end else begin : g_unused
          assign taps[tap] = '0;
        end
      end

      // Balanced segment tree
      always_comb begin
        for (int pair = 0; pair < 4; pair++) begin
          pair_sum[pair] = {1'b0, taps[2*pair]} + {1'b0, taps[2*pair+1]};
        end
        for (int quad = 0; quad < 2; quad++) begin
          quad_sum[quad] = {1'b0, pair_sum[2*quad]} + {1'b0, pair_sum[2*quad+1]};
        end
      end

      always_ff @(posedge clk) begin
        segment[offset][quarter] <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
      end
    end

    // Tree sum
    always_ff @(posedge clk) begin
      score[offset] <= (SCORE_WIDTH'(segment[offset][0]) + SCORE_WIDTH'(segment[offset][1]))
                     + (SCORE_WIDTH'(segment[offset][2]) + SCORE_WIDTH'(segment[offset][3]));
    end
  end

endmodule
