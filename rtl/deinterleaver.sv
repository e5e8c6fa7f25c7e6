// Convolutional deinterleaver for the payload symbols of a lock. Visit v goes to branch v mod 16, and
// branch j is a circular buffer of exactly (15 - j) x 16 words in one of four SRAM banks, each used on
// port 0 alone. Branch j's oldest word is read into its bank's capture flops in the visit before its
// own, and its own visit writes the new word at that address and sends the captured one on, so no two
// consecutive branches may share a bank. Branch 15 has no delay and waits in a flop, and from align_*
// to dec_* a visit takes five cycles: count, address, SRAM access, read capture, output select.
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
      4'd0, 4'd2, 4'd12, 4'd14: branch_bank = 2'd0;
      4'd1, 4'd3, 4'd9: branch_bank = 2'd1;
      4'd4, 4'd6, 4'd8, 4'd10: branch_bank = 2'd2;
      default: branch_bank = 2'd3;
    endcase
  endfunction

  function automatic logic [8:0] branch_base(input logic [3:0] branch);
    case (branch)
      4'd2: branch_base = 9'd240;
      4'd12: branch_base = 9'd448;
      4'd14: branch_base = 9'd496;
      4'd3: branch_base = 9'd224;
      4'd9: branch_base = 9'd416;
      4'd6: branch_base = 9'd176;
      4'd8: branch_base = 9'd320;
      4'd10: branch_base = 9'd432;
      4'd7: branch_base = 9'd160;
      4'd11: branch_base = 9'd288;
      4'd13: branch_base = 9'd352;
      default: branch_base = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] branch_last(input logic [3:0] branch);
    case (branch)
      4'd0: branch_last = 9'd239;
      4'd2: branch_last = 9'd447;
      4'd12: branch_last = 9'd495;
      4'd1: branch_last = 9'd223;
      4'd3: branch_last = 9'd415;
      4'd4: branch_last = 9'd175;
      4'd6: branch_last = 9'd319;
      4'd8: branch_last = 9'd431;
      4'd5: branch_last = 9'd159;
      4'd7: branch_last = 9'd287;
      4'd11: branch_last = 9'd351;
      4'd13: branch_last = 9'd383;
      default: branch_last = 9'd511;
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

  // Branch pointers, each at its branch's oldest word
  logic [8:0] pointer [Branches];
  logic [8:0] pointer_now;
  logic [8:0] pointer_next;
  logic [3:0] a_read_branch;
  logic [8:0] pointer_read;

  assign a_read_branch = a_branch + 4'd1;

  always_comb begin
    pointer_now = '0;
    pointer_read = '0;
    for (int j = 0; j < Branches; j++) begin
      if (a_branch == 4'(j)) begin
        pointer_now = pointer[j];
      end
      if (a_read_branch == 4'(j)) begin
        pointer_read = pointer[j];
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
  logic [Banks-1:0]   b_read;
  logic [Banks-1:0]   a_read;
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

  always_comb begin
    a_read = '0;
    if (a_valid && a_read_branch != 4'd15) begin
      a_read[branch_bank(a_read_branch)] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_select <= '0;
      b_read <= '0;
      b_write_address <= '0;
      b_read_address <= '0;
      b_deliver <= 1'b0;
      b_cw_start <= 1'b0;
    end else begin
      b_select <= a_select;
      b_read <= a_read;
      b_deliver <= a_deliver;
      b_cw_start <= a_cw_start;
      if (a_valid) begin
        b_write_address <= pointer_now;
        b_read_address <= pointer_read;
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
  logic [Banks-1:0]   c_read;
  logic               c_deliver;
  logic               c_cw_start;
  logic [63:0]        bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_select <= '0;
      c_read <= '0;
      c_deliver <= 1'b0;
      c_cw_start <= 1'b0;
    end else begin
      c_select <= b_select;
      c_read <= b_read & ~{Banks{scan_mode}};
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
    logic        bank_access;
    logic        bank_select;
    logic [8:0]  bank_address;
    logic [63:0] read_data;
    logic [63:0] capture;

    assign bank_access = b_select[bank] | b_read[bank];
    assign bank_address = b_select[bank] ? b_write_address : b_read_address;

    // Deselected in scan mode, where the gate runs the clock for shifting
    assign bank_select = bank_access & ~scan_mode;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_access),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_512x32 u_high (
      .clk          (bank_clk),
      .select       (bank_select),
      .write_enable (b_select[bank]),
      .address      (bank_address),
      .write_data   (b_symbol[63:32]),
      .read_data    (read_data[63:32])
    );

    sram_512x32 u_low (
      .clk          (bank_clk),
      .select       (bank_select),
      .write_enable (b_select[bank]),
      .address      (bank_address),
      .write_data   (b_symbol[31:0]),
      .read_data    (read_data[31:0])
    );

    // Every bank is written in the visit after its read, and the macro does not drive dout0 after a
    // write, so the capture follows the bank's own read alone, as driven to its pins.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (c_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data;
    end

    assign bank_data[bank] = capture;
  end

  // Stage D: output select of the word that the previous visit read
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
