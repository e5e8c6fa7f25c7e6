// Shared constants of the detection path
package anhinga_pkg;

  // Stream format
  localparam int SLOTS = 20;
  localparam int SIGNAL_SLOTS = 16;
  localparam int METRIC_WIDTH = 4;
  localparam int WORD_WIDTH = SLOTS * METRIC_WIDTH;
  localparam int SYMBOL_WIDTH = SIGNAL_SLOTS * METRIC_WIDTH;

  // Sync marker
  localparam int MARKER_LENGTH = 32;
  localparam int unsigned MARKER_PULSE [0:MARKER_LENGTH-1] = '{
    8, 7, 5, 3, 0, 6, 13, 1, 6, 15, 15, 3, 0, 10, 0, 4,
    7, 13, 1, 10, 8, 2, 13, 13, 7, 15, 9, 14, 15, 9, 4, 2
  };

  // Detection widths
  localparam int SCORE_WIDTH = 9;
  localparam int OFFSET_WIDTH = 5;
  localparam int SEGMENT_WIDTH = 7;

  // Lock machine
  localparam int CANDIDATE_SLOTS = 4;
  localparam int SPACING_WIDTH = 17;
  localparam int LENGTH_WIDTH = 16;
  localparam int YOUNG_CYCLES = 32;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2,
    FLYWHEEL = 2'd3
  } lock_state_t;

endpackage
