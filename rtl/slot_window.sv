// Input register and sliding window of the last T + 1 words
module slot_window
  import anhinga_pkg::*;
#(
  parameter int T = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WORD_WIDTH-1:0] slot_metric,
  input  logic slot_valid,
  output logic [T:0][WORD_WIDTH-1:0] window,
  output logic erasure
);

  // The window has no reset and no clock gate. It shifts in every cycle and
  // takes zeros for an erased word or while rst_n is low, which is how the
  // detection pipeline is flushed during a core reset.
  always_ff @(posedge clk) begin
    if (rst_n && slot_valid) begin
      window[0] <= slot_metric;
    end else begin
      window[0] <= '0;
    end
    for (int word = 1; word <= T; word++) begin
      window[word] <= window[word-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure <= 1'b0;
    end else begin
      erasure <= !slot_valid;
    end
  end

endmodule
