// Anhinga-SDI top: marker detection, lock, slot alignment and deinterleaving, with AXI4-Lite registers
module anhinga_sdi #(
  parameter int MARKER_TAPS = 32
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [79:0] slot_metric,
  input  logic        slot_valid,

  output logic        rng_strobe,
  output logic        rng_lock,

  output logic [63:0] dec_symbol,
  output logic        dec_valid,
  output logic        dec_cw_start,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Held low until the chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic       core_request_n;
  logic       core_reset_n;
  logic       axi_reset_n;
  logic [3:0] core_reset_delay;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_request_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_reset_n)
  );

  // The core reset trails its request by four cycles, so a write taken before the AXI readies fell is applied first
  always_ff @(posedge core_clk) begin
    core_reset_delay <= {core_reset_delay[2:0], core_request_n};
  end

  assign core_reset_n = scan_mode ? core_rst_n : core_reset_delay[3];

  // Registers
  logic        write_toggle;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        interrupt;

  axi_regs u_axi_regs (
    .clk            (axi_clk),
    .rst_n          (axi_reset_n),
    .scan_en        (scan_en),
    .core_request_n (core_request_n),
    .core_rst_n     (core_reset_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .write_toggle   (write_toggle),
    .write_index    (write_index),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_index     (read_index),
    .read_value     (read_value),
    .interrupt      (interrupt),
    .irq            (irq)
  );

  logic        enable;
  logic        restart;
  logic [11:0] codeword_length_div16;
  logic [8:0]  detect_threshold;
  logic [8:0]  verify_threshold;
  logic [3:0]  verify_count;
  logic [3:0]  miss_limit;
  logic [1:0]  state;
  logic        locked;
  logic [4:0]  lock_offset;
  logic [2:0]  candidates;
  logic        event_lock_acquired;
  logic        event_lock_lost;
  logic        event_marker_missed;
  logic        event_marker_hit;
  logic        event_false_candidate;
  logic        event_overflow;
  logic        erasure;

  core_regs #(
    .MARKER_TAPS (MARKER_TAPS)
  ) u_core_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .axi_rst_n             (axi_reset_n),
    .write_toggle          (write_toggle),
    .write_index           (write_index),
    .write_data            (write_data),
    .write_strobe          (write_strobe),
    .read_index            (read_index),
    .read_value            (read_value),
    .interrupt             (interrupt),
    .enable                (enable),
    .restart               (restart),
    .codeword_length_div16 (codeword_length_div16),
    .detect_threshold      (detect_threshold),
    .verify_threshold      (verify_threshold),
    .verify_count          (verify_count),
    .miss_limit            (miss_limit),
    .state                 (state),
    .locked                (locked),
    .lock_offset           (lock_offset),
    .candidates            (candidates),
    .event_lock_acquired   (event_lock_acquired),
    .event_lock_lost       (event_lock_lost),
    .event_marker_missed   (event_marker_missed),
    .event_marker_hit      (event_marker_hit),
    .event_false_candidate (event_false_candidate),
    .event_overflow        (event_overflow),
    .erasure               (erasure)
  );

  // Detection
  logic [MARKER_TAPS:0][79:0] window;
  logic [19:0][8:0]           score;
  logic [4:0]                 probe_offset;
  logic [8:0]                 best_score;
  logic [4:0]                 best_offset;
  logic [8:0]                 probe_score;

  slot_window #(MARKER_TAPS) u_window (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .slot_metric (slot_metric),
    .slot_valid  (slot_valid),
    .window      (window),
    .erasure     (erasure)
  );

  correlator #(MARKER_TAPS) u_correlator (
    .clk    (core_clk),
    .window (window),
    .score  (score)
  );

  peak_select u_peak_select (
    .clk          (core_clk),
    .score        (score),
    .probe_offset (probe_offset),
    .best_score   (best_score),
    .best_offset  (best_offset),
    .probe_score  (probe_score)
  );

  // Lock machine
  logic       payload;
  logic       codeword_start;
  logic [4:0] align_offset;

  lock_fsm #(MARKER_TAPS) u_lock_fsm (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .enable                (enable),
    .restart               (restart),
    .codeword_length_div16 (codeword_length_div16),
    .detect_threshold      (detect_threshold),
    .verify_threshold      (verify_threshold),
    .verify_count          (verify_count),
    .miss_limit            (miss_limit),
    .best_score            (best_score),
    .best_offset           (best_offset),
    .probe_score           (probe_score),
    .probe_offset          (probe_offset),
    .rng_strobe            (rng_strobe),
    .rng_lock              (rng_lock),
    .state                 (state),
    .locked                (locked),
    .lock_offset           (lock_offset),
    .candidates            (candidates),
    .event_lock_acquired   (event_lock_acquired),
    .event_lock_lost       (event_lock_lost),
    .event_marker_missed   (event_marker_missed),
    .event_marker_hit      (event_marker_hit),
    .event_false_candidate (event_false_candidate),
    .event_overflow        (event_overflow),
    .payload               (payload),
    .codeword_start        (codeword_start),
    .align_offset          (align_offset)
  );

  // Alignment and deinterleaving
  logic [63:0] align_symbol;
  logic        align_valid;
  logic        align_start;

  slot_aligner #(MARKER_TAPS) u_aligner (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .window         (window),
    .payload        (payload),
    .codeword_start (codeword_start),
    .align_offset   (align_offset),
    .align_symbol   (align_symbol),
    .align_valid    (align_valid),
    .align_start    (align_start)
  );

  deinterleaver u_deinterleaver (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .align_symbol          (align_symbol),
    .align_valid           (align_valid),
    .align_start           (align_start),
    .codeword_length_div16 (codeword_length_div16),
    .dec_symbol            (dec_symbol),
    .dec_valid             (dec_valid),
    .dec_cw_start          (dec_cw_start)
  );

endmodule
