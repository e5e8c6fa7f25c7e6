// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time SHIFT_PERIOD = 40ns;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // Every chain fills, then carries a pattern as long again as the longest chain out
  localparam int SHIFTS = 2 * longest_chain() + MARGIN;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        pattern [CHAIN_COUNT][SHIFTS];
  logic        captured [CHAIN_COUNT][SHIFTS];
  int          failures = 0;

  // Both clocks at the shift period, rising together
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) axi_clk = ~axi_clk;

  anhinga_sdi dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .slot_metric   ('0),
    .slot_valid    (1'b0),
    .rng_strobe    (),
    .rng_lock      (),
    .dec_symbol    (),
    .dec_valid     (),
    .dec_cw_start  (),
    .s_axi_awaddr  ('0),
    .s_axi_awprot  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arprot  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .irq           (),
    .scan_mode     (scan_mode),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Length at which a chain's output repeats its input, or 0
  function automatic int measured_length(int chain);
    for (int delay = 1; delay < SHIFTS - MARGIN; delay++) begin
      bit matched = 1'b1;
      for (int shift = delay; shift < SHIFTS && matched; shift++) begin
        if (captured[chain][shift] !== pattern[chain][shift - delay]) matched = 1'b0;
      end
      if (matched) return delay;
    end
    return 0;
  endfunction

  initial begin
    int zeros;

    // Scan mode unless +scan_mode=0, which leaves the synchronizers in the reset path
    if (!$value$plusargs("scan_mode=%b", scan_mode)) scan_mode = 1'b1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) pattern[chain][shift] = $urandom_range(1);
    end

    // Shift, reading each output before the edge that moves it on
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        captured[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // Length and order of every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int length = measured_length(chain);
      if (length == CHAIN_LENGTH[chain]) begin
        $display("chain %0d: %0d flops, %0d bits out intact and in order", chain, length,
                 SHIFTS - length);
      end else begin
        failures++;
        if (length == 0) begin
          $display("ERROR: chain %0d: pattern never came out whole (%0d flops expected)", chain,
                   CHAIN_LENGTH[chain]);
        end else begin
          $display("ERROR: chain %0d: %0d flops measured, %0d expected", chain, length,
                   CHAIN_LENGTH[chain]);
        end
      end
    end

    // A pattern that came out intact also shows that no reset fired while zeros passed the
    // synchronizers, as long as zeros did pass.
    for (int sync = 0; sync < SYNC_COUNT; sync++) begin
      zeros = 0;
      for (int shift = 0; shift < SHIFTS - SYNC_POSITION[sync] - 1; shift++) begin
        if (pattern[SYNC_CHAIN[sync]][shift] === 1'b0) zeros++;
      end
      $display("synchronizer on chain %0d at position %0d: %0d zeros shifted through", SYNC_CHAIN[sync],
               SYNC_POSITION[sync], zeros);
      if (zeros == 0) begin
        failures++;
        $display("ERROR: no zero passed the synchronizer on chain %0d", SYNC_CHAIN[sync]);
      end
    end

    if (failures != 0) $fatal(1, "scan shift: FAIL, %0d errors", failures);
    $display("scan shift: PASS, %0d chains, %0d shifts", CHAIN_COUNT, SHIFTS);
    $finish;
  end

endmodule
