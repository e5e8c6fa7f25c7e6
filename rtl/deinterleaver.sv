// Convolutional deinterleaver for the payload symbols of a lock. Visit v goes to branch v mod 16,
// and branch j is a circular buffer of (15 - j) x 16 + 1 words in one of four SRAM banks, written at
// its pointer and read one word ahead, so it gives back what it was given (15 - j) x 16 of its own
// visits earlier. Branch 15 has no delay and waits in a flop for the read pipeline to catch up.
// From align_* to dec_* it takes five cycles: count, address, SRAM access, read capture, output select.
module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [63:0] align_symbol,
  input  logic        align_valid,
  input  logic        align_start,
  input  logic [11:0] codeword_length_div16,
  output logic [63:0] dec_symbol,
  output logic        dec_valid,
  output logic        dec_cw_start
);

  localparam int Banks = 4;
  localparam int Sources = Banks + 1;
  localparam int Branches = 15;
  localparam logic [7:0] FirstCodewordRound = 8'd240;

  // Branch placement in the banks
  function automatic logic [1:0] branch_bank(input logic [3:0] branch);
    case (branch)
      4'd0, 4'd1, 4'd14: branch_bank = 2'd0;
      4'd2, 4'd3, 4'd12, 4'd13: branch_bank = 2'd1;
      4'd4, 4'd5, 4'd10, 4'd11: branch_bank = 2'd2;
      default: branch_bank = 2'd3;
    endcase
  endfunction

  function automatic logic [8:0] branch_base(input logic [3:0] branch);
    case (branch)
      4'd1: branch_base = 9'd241;
      4'd14: branch_base = 9'd466;
      4'd3: branch_base = 9'd209;
      4'd12: branch_base = 9'd402;
      4'd13: branch_base = 9'd451;
      4'd5: branch_base = 9'd177;
      4'd10: branch_base = 9'd338;
      4'd11: branch_base = 9'd419;
      4'd7: branch_base = 9'd145;
      4'd8: branch_base = 9'd274;
      4'd9: branch_base = 9'd387;
      default: branch_base = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] branch_last(input logic [3:0] branch);
    case (branch)
      4'd0: branch_last = 9'd240;
      4'd1: branch_last = 9'd465;
      4'd14: branch_last = 9'd482;
      4'd2: branch_last = 9'd208;
      4'd3: branch_last = 9'd401;
      4'd12: branch_last = 9'd450;
      4'd4: branch_last = 9'd176;
      4'd5: branch_last = 9'd337;
      4'd10: branch_last = 9'd418;
      4'd6: branch_last = 9'd144;
      4'd7: branch_last = 9'd273;
      4'd8: branch_last = 9'd386;
      default: branch_last = 9'd483;
    endcase
  endfunction

  // Visit count
  logic        visit_restart;
  logic [3:0]  visit_branch;
  logic [7:0]  visit_round;
  logic [11:0] visit_block;
  logic        visit_delivered;
  logic        visit_block_wraps;
  logic [3:0]  branch_count;
  logic [7:0]  round_count;
  logic [11:0] block_count;

  assign visit_restart = align_valid & align_start;
  assign visit_branch = visit_restart ? 4'd0 : branch_count;
  assign visit_round = visit_restart ? 8'd0 : round_count;
  assign visit_block = visit_restart ? 12'd0 : block_count;
  assign visit_delivered = visit_round == FirstCodewordRound;
  assign visit_block_wraps = visit_block + 12'd1 == codeword_length_div16;

  // A round is 16 visits. Rounds saturate at 240 (visit 3,840), after which blocks of 16 count codeword position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_count <= '0;
      round_count <= '0;
      block_count <= '0;
    end else if (align_valid) begin
      branch_count <= visit_branch + 4'd1;
      round_count <= visit_round;
      block_count <= visit_block;
      if (visit_branch == 4'd15 && !visit_delivered) begin
        round_count <= visit_round + 8'd1;
      end
      if (visit_branch == 4'd15 && visit_delivered) begin
        block_count <= visit_block_wraps ? 12'd0 : visit_block + 12'd1;
      end
    end
  end

  // Stage A
  logic        a_valid;
  logic [3:0]  a_branch;
  logic        a_deliver;
  logic        a_cw_start;
  logic [63:0] a_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_branch <= '0;
      a_deliver <= 1'b0;
      a_cw_start <= 1'b0;
    end else begin
      a_valid <= align_valid;
      a_branch <= visit_branch;
      a_deliver <= align_valid & visit_delivered;
      a_cw_start <= align_valid & visit_delivered & visit_branch == 4'd0 & visit_block == 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      a_symbol <= align_symbol;
    end
  end

  // Branch pointers
  logic [8:0] pointer [Branches];
  logic [8:0] pointer_now;
  logic [8:0] pointer_next;

  always_comb begin
    pointer_now = '0;
    for (int j = 0; j < Branches; j++) begin
      if (a_branch == 4'(j)) begin
        pointer_now = pointer[j];
      end
    end
  end

  assign pointer_next = pointer_now == branch_last(a_branch) ? branch_base(a_branch) : pointer_now + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < Branches; j++) begin
        pointer[j] <= branch_base(4'(j));
      end
    end else if (a_valid) begin
      for (int j = 0; j < Branches; j++) begin
        if (a_branch == 4'(j)) begin
          pointer[j] <= pointer_next;
        end
      end
    end
  end

  // Stage B: SRAM pins
  logic [Sources-1:0] b_select;
  logic [Sources-1:0] a_select;
  logic [8:0]         b_write_address;
  logic [8:0]         b_read_address;
  logic               b_deliver;
  logic               b_cw_start;
  logic [63:0]        b_symbol;

  always_comb begin
    a_select = '0;
    if (a_valid && a_branch == 4'd15) begin
      a_select[Banks] = 1'b1;
    end else if (a_valid) begin
      a_select[3'(branch_bank(a_branch))] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_select <= '0;
      b_write_address <= '0;
      b_read_address <= '0;
      b_deliver <= 1'b0;
      b_cw_start <= 1'b0;
    end else begin
      b_select <= a_select;
      b_deliver <= a_deliver;
      b_cw_start <= a_cw_start;
      if (a_valid) begin
        b_write_address <= pointer_now;
        b_read_address <= pointer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_symbol <= a_symbol;
    end
  end

  // Stage C: SRAM access and branch 15
  logic [Sources-1:0] c_select;
  logic               c_deliver;
  logic               c_cw_start;
  logic [63:0]        bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_select <= '0;
      c_deliver <= 1'b0;
      c_cw_start <= 1'b0;
    end else begin
      c_select <= b_select;
      c_deliver <= b_deliver;
      c_cw_start <= b_cw_start;
    end
  end

  // The next visit to branch 15 is at least 16 cycles away, so one register holds it until the output select
  always_ff @(posedge clk) begin
    if (b_select[Banks]) begin
      bypass <= b_symbol;
    end
  end

  // Banks and read capture
  logic [63:0] bank_data [Banks];

  for (genvar bank = 0; bank < Banks; bank++) begin : g_bank
    logic        bank_clk;
    logic        capture_clk;
    logic        bank_select;
    logic [63:0] read_data;
    logic [63:0] capture;

    // Deselected in scan mode, where the gate runs the clock for shifting
    assign bank_select = b_select[bank] & ~scan_mode;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (b_select[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_512x32 u_high (
      .clk           (bank_clk),
      .write_select  (bank_select),
      .write_address (b_write_address),
      .write_data    (b_symbol[63:32]),
      .read_select   (bank_select),
      .read_address  (b_read_address),
      .read_data     (read_data[63:32])
    );

    sram_512x32 u_low (
      .clk           (bank_clk),
      .write_select  (bank_select),
      .write_address (b_write_address),
      .write_data    (b_symbol[31:0]),
      .read_select   (bank_select),
      .read_address  (b_read_address),
      .read_data     (read_data[31:0])
    );

    // The last read of a bank's run is captured while the next bank is selected, hence the delayed select
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (c_select[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data;
    end

    assign bank_data[bank] = capture;
  end

  // Stage D: output select
  logic [Sources-1:0] d_select;
  logic               d_deliver;
  logic               d_cw_start;
  logic [63:0]        selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_select <= '0;
      d_deliver <= 1'b0;
      d_cw_start <= 1'b0;
    end else begin
      d_select <= c_deliver ? c_select : '0;
      d_deliver <= c_deliver;
      d_cw_start <= c_cw_start;
    end
  end

  always_comb begin
    selected = d_select[Banks] ? bypass : '0;
    for (int bank = 0; bank < Banks; bank++) begin
      if (d_select[bank]) begin
        selected = selected | bank_data[bank];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_symbol <= '0;
      dec_valid <= 1'b0;
      dec_cw_start <= 1'b0;
    end else begin
      dec_symbol <= selected;
      dec_valid <= d_deliver;
      dec_cw_start <= d_cw_start;
    end
  end

endmodule
