// Slot aligner. In lock, every payload symbol ends in one window word and
// begins in the word before it, so we take that pair of words (older first)
// and rotate it by r = o slots at offsets 1 to 19, or r = 20 at offset 0, and
// keep the 16 signal slots. The control from the lock machine is registered
// here first, because it comes from the far end of the west arm.
module slot_aligner
  import anhinga_pkg::*;
#(
  parameter int T = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [T:0][WORD_WIDTH-1:0] window,
  input  logic payload,
  input  logic codeword_start,
  input  logic [OFFSET_WIDTH-1:0] align_offset,
  output logic [SYMBOL_WIDTH-1:0] align_symbol,
  output logic align_valid,
  output logic align_start
);

  // A symbol whose last slot is on the input in cycle c sits in window[5] in
  // cycle c + 6, when the registered control for it is here.
  localparam int NEWER_WORD = 5;

  logic payload_q;
  logic start_q;
  logic [OFFSET_WIDTH-1:0] rotation;
  logic [2*WORD_WIDTH-1:0] pair;
  logic [SYMBOL_WIDTH-1:0] rotated;

  // Control stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      payload_q <= payload;
      start_q <= codeword_start && payload;
    end
  end

  always_ff @(posedge clk) begin
    if (align_offset == '0) begin
      rotation <= OFFSET_WIDTH'(SLOTS);
    end else begin
      rotation <= align_offset;
    end
  end

  // Rotation
  assign pair = {window[NEWER_WORD], window[NEWER_WORD+1]};
  assign rotated = SYMBOL_WIDTH'(pair >> (METRIC_WIDTH * rotation));

  always_ff @(posedge clk) begin
    align_symbol <= rotated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_start <= 1'b0;
    end else begin
      align_valid <= payload_q;
      align_start <= start_q;
    end
  end

endmodule
