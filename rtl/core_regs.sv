// Configuration, status, counters and interrupt causes, all on core_clk beside the lock machine.
// A write from axi_regs is applied at the first core edge that sees write_toggle differ from our copy.
// The copy follows the toggle in every cycle, and no write is applied while the AXI side is in reset,
// so a toggle that a reset left behind is never taken for a write. Reads are a plain mux for axi_regs.
module core_regs #(
  parameter int MARKER_TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_rst_n,

  input  logic        write_toggle,
  input  logic [9:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [9:0]  read_index,
  output logic [31:0] read_value,
  output logic        interrupt,

  output logic        enable,
  output logic        restart,
  output logic [11:0] codeword_length_div16,
  output logic [8:0]  detect_threshold,
  output logic [8:0]  verify_threshold,
  output logic [3:0]  verify_count,
  output logic [3:0]  miss_limit,
  input  logic [1:0]  state,
  input  logic        locked,
  input  logic [4:0]  lock_offset,
  input  logic [2:0]  candidates,
  input  logic        event_lock_acquired,
  input  logic        event_lock_lost,
  input  logic        event_marker_missed,
  input  logic        event_marker_hit,
  input  logic        event_false_candidate,
  input  logic        event_overflow,
  input  logic        erasure
);

  localparam logic [31:0] BlockId = 32'h5344_4901;
  localparam logic [8:0] DetectDefault = 9'(8 * MARKER_TAPS);
  localparam logic [8:0] VerifyDefault = 9'(6 * MARKER_TAPS);

  localparam logic [9:0] IdIndex = 10'h000;
  localparam logic [9:0] CtrlIndex = 10'h001;
  localparam logic [9:0] FrameIndex = 10'h002;
  localparam logic [9:0] DetectIndex = 10'h003;
  localparam logic [9:0] VerifyIndex = 10'h004;
  localparam logic [9:0] CountsIndex = 10'h005;
  localparam logic [9:0] StatusIndex = 10'h008;
  localparam logic [9:0] IrqStatusIndex = 10'h009;
  localparam logic [9:0] IrqEnableIndex = 10'h00A;
  localparam logic [9:0] MarkerCountIndex = 10'h00C;
  localparam logic [9:0] FirstCounterIndex = 10'h00D;
  localparam logic [9:0] ParamsIndex = 10'h012;

  // Write toggle
  logic toggle_seen;
  logic write_apply;
  logic any_strobe;

  always_ff @(posedge clk) begin
    toggle_seen <= write_toggle;
  end

  assign write_apply = (toggle_seen != write_toggle) & axi_rst_n;
  assign any_strobe = |write_strobe;

  // Configuration
  logic        config_clk;
  logic [11:0] frame_merged;
  logic [3:0]  irq_enable;

  // The gate also opens during reset, so the defaults are loaded on a clock edge too. A two-state
  // simulation that starts with the reset already low never sees its falling edge.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  assign frame_merged[3:0] = write_strobe[0] ? write_data[7:4] : codeword_length_div16[3:0];
  assign frame_merged[11:4] = write_strobe[1] ? write_data[15:8] : codeword_length_div16[11:4];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      codeword_length_div16 <= 12'h080;
      detect_threshold <= DetectDefault;
      verify_threshold <= VerifyDefault;
      verify_count <= 4'd2;
      miss_limit <= 4'd3;
      irq_enable <= '0;
    end else if (write_apply) begin
      if (write_index == CtrlIndex && write_strobe[0]) begin
        enable <= write_data[0];
      end

      // A length of zero would never close a codeword, so it is stored as 16 symbols
      if (write_index == FrameIndex) begin
        codeword_length_div16 <= frame_merged == '0 ? 12'd1 : frame_merged;
      end

      if (write_index == DetectIndex && write_strobe[0]) begin
        detect_threshold[7:0] <= write_data[7:0];
      end
      if (write_index == DetectIndex && write_strobe[1]) begin
        detect_threshold[8] <= write_data[8];
      end

      if (write_index == VerifyIndex && write_strobe[0]) begin
        verify_threshold[7:0] <= write_data[7:0];
      end
      if (write_index == VerifyIndex && write_strobe[1]) begin
        verify_threshold[8] <= write_data[8];
      end

      if (write_index == CountsIndex && write_strobe[0]) begin
        verify_count <= write_data[3:0];
      end
      if (write_index == CountsIndex && write_strobe[1]) begin
        miss_limit <= write_data[11:8];
      end

      if (write_index == IrqEnableIndex && write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // Lock machine restart on CTRL or FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write_apply & any_strobe & (write_index == CtrlIndex | write_index == FrameIndex);
    end
  end

  // Interrupt causes, where an event beats a clear in the same cycle
  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {event_overflow, event_marker_missed, event_lock_lost, event_lock_acquired};
  assign irq_clear = write_apply & write_index == IrqStatusIndex & write_strobe[0] ? write_data[3:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  assign interrupt = |(irq_status & irq_enable);

  // Marker count, which wraps
  logic [31:0] marker_count;
  logic        marker_clear;

  assign marker_clear = write_apply & any_strobe & write_index == MarkerCountIndex;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else if (marker_clear) begin
      marker_count <= {31'd0, event_marker_hit};
    end else if (event_marker_hit) begin
      marker_count <= marker_count + 32'd1;
    end
  end

  // Saturating error counters, in register order from MISS_COUNT
  localparam int Counters = 5;

  logic [Counters-1:0] counter_events;
  logic [15:0]         error_count [Counters];

  assign counter_events = {erasure, event_overflow, event_false_candidate, event_lock_lost, event_marker_missed};

  for (genvar index = 0; index < Counters; index++) begin : g_counter
    logic        clear;
    logic [15:0] count;

    assign clear = write_apply & any_strobe & write_index == FirstCounterIndex + 10'(index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= {15'd0, counter_events[index]};
      end else if (counter_events[index] && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign error_count[index] = count;
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (read_index)
      IdIndex: read_value = BlockId;
      CtrlIndex: read_value[0] = enable;
      FrameIndex: read_value[15:4] = codeword_length_div16;
      DetectIndex: read_value[8:0] = detect_threshold;
      VerifyIndex: read_value[8:0] = verify_threshold;
      CountsIndex: read_value = {20'd0, miss_limit, 4'd0, verify_count};
      StatusIndex: read_value = {13'd0, candidates, 3'd0, lock_offset, 5'd0, locked, state};
      IrqStatusIndex: read_value[3:0] = irq_status;
      IrqEnableIndex: read_value[3:0] = irq_enable;
      MarkerCountIndex: read_value = marker_count;
      FirstCounterIndex: read_value[15:0] = error_count[0];
      FirstCounterIndex + 10'd1: read_value[15:0] = error_count[1];
      FirstCounterIndex + 10'd2: read_value[15:0] = error_count[2];
      FirstCounterIndex + 10'd3: read_value[15:0] = error_count[3];
      FirstCounterIndex + 10'd4: read_value[15:0] = error_count[4];
      ParamsIndex: read_value[5:0] = 6'(MARKER_TAPS);
      default: read_value = '0;
    endcase
  end

endmodule
