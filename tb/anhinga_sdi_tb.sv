// Self-checking top-level testbench of anhinga_sdi
`timescale 1ns/1ps

module anhinga_sdi_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FRAME = 12'h008;
  localparam logic [11:0] ADDR_DETECT = 12'h00C;
  localparam logic [11:0] ADDR_VERIFY = 12'h010;
  localparam logic [11:0] ADDR_COUNTS = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] ADDR_MARKER_COUNT = 12'h030;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h034;
  localparam logic [11:0] ADDR_LOCK_LOST_COUNT = 12'h038;
  localparam logic [11:0] ADDR_FALSE_COUNT = 12'h03C;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h040;
  localparam logic [11:0] ADDR_ERASURE_COUNT = 12'h044;
  localparam logic [11:0] ADDR_PARAMS = 12'h048;
  localparam logic [31:0] ID_VALUE = 32'h5344_4901;

  localparam int CAUSE_ACQUIRED = 1;
  localparam int CAUSE_LOST = 2;
  localparam int CAUSE_MISSED = 4;
  localparam int CAUSE_OVERFLOW = 8;

  // Timing rules of the specification
  localparam int STROBE_LATENCY = 7;
  localparam int OUTPUT_LATENCY = 12;
  localparam int PRIMING_VISITS = 3840;
  localparam int MARKER_SYMBOLS = 32;
  localparam int YOUNG_WINDOW = 32;
  localparam int CORE_RESET_MIN = 48;
  localparam int AXI_RESET_MIN = 4;
  localparam int SYNC_STAGES = 2;
  localparam int CORE_RESET_DELAY = 4;

  localparam int MARKER_PULSE [32] = '{8, 7, 5, 3, 0, 6, 13, 1, 6, 15, 15, 3, 0, 10, 0, 4,
                                       7, 13, 1, 10, 8, 2, 13, 13, 7, 15, 9, 14, 15, 9, 4, 2};

  localparam int CASE_LINES_MAX = 16384;
  localparam int CASE_MARKERS_MAX = 1024;
  localparam int TIMEOUT_AXI_CYCLES = 400;
  localparam int NEVER = 32'h7FFF_FFFF;

  // Ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [79:0] slot_metric = '0;
  logic slot_valid = 1'b0;
  wire rng_strobe;
  wire rng_lock;
  wire [63:0] dec_symbol;
  wire dec_valid;
  wire dec_cw_start;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  anhinga_sdi dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .slot_metric(slot_metric),
    .slot_valid(slot_valid),
    .rng_strobe(rng_strobe),
    .rng_lock(rng_lock),
    .dec_symbol(dec_symbol),
    .dec_valid(dec_valid),
    .dec_cw_start(dec_cw_start),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, phases and watchdog

  // Cycle n starts at core edge n. The bench drives every input a quarter
  // period after the edge and samples every output three quarters after it,
  // so nothing it does races a clock edge. axi_clk rises on odd core edges.
  real period_ns = 13.333;
  int cycle = 0;
  int watchdog_cycles = 200000;
  int errors = 0;
  event drive_phase;
  event sample_phase;

  initial begin
    automatic real requested = 0.0;
    automatic int limit = 0;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    if ($value$plusargs("watchdog=%d", limit))
      watchdog_cycles = limit;
    forever begin
      #(period_ns / 4.0);
      -> drive_phase;
      #(period_ns / 4.0);
      core_clk = 1'b0;
      #(period_ns / 4.0);
      -> sample_phase;
      #(period_ns / 4.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = cycle[0];
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  bit finished = 1'b0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 50 && !finished)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // The calling process keeps running after $finish in some simulators, so it
  // is parked here and nothing is printed after the verdict
  task automatic finish_run();
    if (finished)
      forever @(drive_phase);
    finished = 1'b1;
    $display("run: %0d core cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
    forever @(drive_phase);
  endtask

  task automatic wait_until(int target);
    if (cycle > target)
      fail($sformatf("schedule overrun: cycle %0d was due at %0d", cycle, target));
    while (cycle < target)
      @(drive_phase);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(drive_phase);
  endtask

  // From a drive phase, the sample phase just before the next axi_clk edge
  task automatic sample_before_axi_edge();
    do @(sample_phase); while (cycle[0] == 1'b1);
  endtask

  function automatic int axi_edge_at_or_after(int edge_number);
    return edge_number[0] ? edge_number : edge_number + 1;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int at_least_one(int value);
    return value == 0 ? 1 : value;
  endfunction

  // Reset windows

  // Each reset closes the AXI port for a window of axi_clk edges (lo, hi]:
  // no handshake may complete at those edges and every ready is low just
  // before them. The bounds follow the synchronizer (2 stages), the core's
  // reset delay (4 cycles) and the rule that readies fall at the first
  // axi_clk edge that sees a request and rise at the first edge after the
  // release.
  int block_lo[$];
  int block_hi[$];
  int drop_edges[$];
  int axi_abort_edge = -1;
  int core_reset_off_edge = -1;
  int monitor_from_edge = NEVER;
  int xcheck_from_cycle = NEVER;

  function automatic bit port_blocked(int edge_number);
    foreach (block_lo[i]) begin
      if (edge_number > block_lo[i] && edge_number <= block_hi[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int port_open_edge();
    int last = 0;
    foreach (block_hi[i])
      last = max_int(last, block_hi[i]);
    return last + 2;
  endfunction

  // Called in a drive phase; returns in the drive phase of the release.
  // With scan_mode high each port drives its domain's resets directly, so
  // the synchronizer's two stages and the core's four-cycle delay drop out
  // of the windows, and the AXI reset acts before the next edge.
  task automatic core_reset_pulse(int length);
    int start = cycle;
    int index;
    int stages = scan_mode ? 0 : SYNC_STAGES;
    int delay = scan_mode ? 0 : CORE_RESET_DELAY;
    core_rst_n = 1'b0;
    block_lo.push_back(axi_edge_at_or_after(start + stages + 1));
    block_hi.push_back(NEVER);
    index = block_hi.size() - 1;
    repeat (length) @(drive_phase);
    core_rst_n = 1'b1;
    core_reset_off_edge = cycle + stages + delay;
    block_hi[index] = axi_edge_at_or_after(core_reset_off_edge + 1);
  endtask

  task automatic axi_reset_pulse(int axi_cycles);
    int start = cycle;
    int stages = scan_mode ? 0 : 2 * SYNC_STAGES;
    int request_edge = axi_edge_at_or_after(start + 1) + stages - 2;
    int index;
    axi_rst_n = 1'b0;
    block_lo.push_back(request_edge);
    block_hi.push_back(NEVER);
    index = block_hi.size() - 1;
    drop_edges.push_back(request_edge);
    axi_abort_edge = request_edge;
    repeat (2 * axi_cycles) @(drive_phase);
    axi_rst_n = 1'b1;
    block_hi[index] = axi_edge_at_or_after(cycle + 1) + stages;
  endtask

  // AXI4-Lite master

  // Set while the expected lock machine must follow the writes
  bit note_writes = 1'b0;

  localparam int AXI_OK = 0;
  localparam int AXI_DROPPED = 1;
  localparam int AXI_TIMEOUT = 2;

  // Starts and ends in a drive phase. Address and data are offered after
  // aw_delay and w_delay axi_clk cycles, and bready after b_delay.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobes, input int aw_delay, input int w_delay,
                           input int b_delay, output int accept_edge, output int status);
    int step = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int address_edge = 0;
    int data_edge = 0;
    status = AXI_OK;
    accept_edge = -1;
    forever begin
      if (!address_done && step >= aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_awprot = 3'(step * 5 + 3);
      end else begin
        s_axi_awvalid = 1'b0;
      end
      if (!data_done && step >= w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
      end else begin
        s_axi_wvalid = 1'b0;
      end
      sample_before_axi_edge();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        address_edge = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        data_edge = cycle + 1;
      end
      step++;
      @(drive_phase);
      if (address_done && data_done)
        break;
      if (step > TIMEOUT_AXI_CYCLES) begin
        fail($sformatf("write to 0x%03x was never accepted", addr));
        status = AXI_TIMEOUT;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    accept_edge = max_int(address_edge, data_edge);
    if (note_writes)
      note_config_write(addr, data, accept_edge + 1);
    step = 0;
    forever begin
      s_axi_bready = step >= b_delay;
      sample_before_axi_edge();
      if (axi_abort_edge >= accept_edge && cycle + 1 > axi_abort_edge) begin
        status = AXI_DROPPED;
        @(drive_phase);
        break;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("write to 0x%03x answered %b", addr, s_axi_bresp));
        @(drive_phase);
        break;
      end
      step++;
      @(drive_phase);
      if (step > TIMEOUT_AXI_CYCLES) begin
        fail($sformatf("write to 0x%03x was never answered", addr));
        status = AXI_TIMEOUT;
        break;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int r_delay,
                          output logic [31:0] data, output int accept_edge, output int status);
    int step = 0;
    status = AXI_OK;
    accept_edge = -1;
    data = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arprot = 3'(addr[4:2]);
    forever begin
      sample_before_axi_edge();
      if (s_axi_arready === 1'b1) begin
        accept_edge = cycle + 1;
        @(drive_phase);
        break;
      end
      step++;
      @(drive_phase);
      if (step > TIMEOUT_AXI_CYCLES) begin
        fail($sformatf("read of 0x%03x was never accepted", addr));
        status = AXI_TIMEOUT;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    step = 0;
    forever begin
      s_axi_rready = step >= r_delay;
      sample_before_axi_edge();
      if (axi_abort_edge >= accept_edge && cycle + 1 > axi_abort_edge) begin
        status = AXI_DROPPED;
        @(drive_phase);
        break;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("read of 0x%03x answered %b", addr, s_axi_rresp));
        @(drive_phase);
        break;
      end
      step++;
      @(drive_phase);
      if (step > TIMEOUT_AXI_CYCLES) begin
        fail($sformatf("read of 0x%03x was never answered", addr));
        status = AXI_TIMEOUT;
        break;
      end
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data, logic [3:0] strobes = 4'hF);
    int accept_edge;
    int status;
    axi_write(addr, data, strobes, 0, 0, 0, accept_edge, status);
    if (status != AXI_OK)
      fail($sformatf("write to 0x%03x did not complete", addr));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    int accept_edge;
    int status;
    axi_read(addr, 0, data, accept_edge, status);
    if (status != AXI_OK)
      fail($sformatf("read of 0x%03x did not complete", addr));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what,
                                 logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data & mask,
                     expected & mask));
  endtask

  function automatic bit is_rw(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL, ADDR_FRAME, ADDR_DETECT, ADDR_VERIFY, ADDR_COUNTS, ADDR_IRQ_ENABLE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Value that a read returns after a full-strobe write of a RW register
  function automatic logic [31:0] readback(logic [11:0] addr, logic [31:0] data);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL: return data & 32'h1;
      ADDR_FRAME: return (data[15:4] == 0) ? 32'h10 : (data & 32'hFFF0);
      ADDR_DETECT: return data & 32'h1FF;
      ADDR_VERIFY: return data & 32'h1FF;
      ADDR_COUNTS: return data & 32'h0F0F;
      ADDR_IRQ_ENABLE: return data & 32'hF;
      default: return '0;
    endcase
  endfunction

  // AXI protocol monitor

  localparam int W_IDLE = 0;
  localparam int W_ADDRESS = 1;
  localparam int W_DATA = 2;
  localparam int W_DONE = 3;
  localparam int W_RESPONSE = 4;
  localparam int R_IDLE = 0;
  localparam int R_ACCEPTED = 1;
  localparam int R_RESPONSE = 2;

  int monitor_write = W_IDLE;
  int monitor_read = R_IDLE;
  logic [31:0] monitor_rdata = '0;
  bit monitor_rdata_held = 1'b0;
  int handshakes_in_reset = 0;

  function automatic void axi_monitor();
    int edge_number = cycle + 1;
    bit blocked = port_blocked(edge_number);
    bit write_address;
    bit write_data;
    bit response_write;
    bit read_address;
    bit response_read;
    logic expected_awready;
    logic expected_wready;

    if (blocked) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("ready high before edge %0d while the port is in reset (aw %b w %b ar %b)",
                       edge_number, s_axi_awready, s_axi_wready, s_axi_arready));
    end else begin
      expected_awready = monitor_write == W_IDLE || monitor_write == W_DATA;
      expected_wready = monitor_write == W_IDLE || monitor_write == W_ADDRESS;
      if (s_axi_awready !== expected_awready || s_axi_wready !== expected_wready)
        fail($sformatf("awready %b wready %b before edge %0d, expected %b %b (write state %0d)",
                       s_axi_awready, s_axi_wready, edge_number, expected_awready,
                       expected_wready, monitor_write));
      if (s_axi_arready !== (monitor_read == R_IDLE))
        fail($sformatf("arready %b before edge %0d, expected %b", s_axi_arready, edge_number,
                       monitor_read == R_IDLE));
    end

    if (s_axi_bvalid !== (monitor_write == W_RESPONSE))
      fail($sformatf("bvalid %b before edge %0d, expected %b", s_axi_bvalid, edge_number,
                     monitor_write == W_RESPONSE));
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
      fail($sformatf("bresp %b", s_axi_bresp));
    if (s_axi_rvalid !== (monitor_read == R_RESPONSE))
      fail($sformatf("rvalid %b before edge %0d, expected %b", s_axi_rvalid, edge_number,
                     monitor_read == R_RESPONSE));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00)
      fail($sformatf("rresp %b", s_axi_rresp));

    write_address = s_axi_awvalid && s_axi_awready === 1'b1;
    write_data = s_axi_wvalid && s_axi_wready === 1'b1;
    response_write = s_axi_bvalid === 1'b1 && s_axi_bready;
    read_address = s_axi_arvalid && s_axi_arready === 1'b1;
    response_read = s_axi_rvalid === 1'b1 && s_axi_rready;
    if (blocked && (write_address || write_data || read_address))
      handshakes_in_reset++;

    case (monitor_write)
      W_IDLE: begin
        if (write_address && write_data)
          monitor_write = W_DONE;
        else if (write_address)
          monitor_write = W_ADDRESS;
        else if (write_data)
          monitor_write = W_DATA;
      end
      W_ADDRESS: if (write_data) monitor_write = W_DONE;
      W_DATA: if (write_address) monitor_write = W_DONE;
      W_DONE: monitor_write = W_RESPONSE;
      W_RESPONSE: if (response_write) monitor_write = W_IDLE;
      default: monitor_write = W_IDLE;
    endcase

    case (monitor_read)
      R_IDLE: if (read_address) monitor_read = R_ACCEPTED;
      R_ACCEPTED: monitor_read = R_RESPONSE;
      R_RESPONSE: begin
        if (monitor_rdata_held && s_axi_rdata !== monitor_rdata)
          fail($sformatf("rdata changed from 0x%08x to 0x%08x while rvalid was waiting",
                         monitor_rdata, s_axi_rdata));
        monitor_rdata = s_axi_rdata;
        monitor_rdata_held = !response_read;
        if (response_read) monitor_read = R_IDLE;
      end
      default: monitor_read = R_IDLE;
    endcase

    foreach (drop_edges[i]) begin
      if (drop_edges[i] == edge_number) begin
        monitor_write = W_IDLE;
        monitor_read = R_IDLE;
        monitor_rdata_held = 1'b0;
      end
    end
  endfunction

  always @(sample_phase) begin
    if (cycle + 1 >= monitor_from_edge && cycle[0] == 1'b0)
      axi_monitor();
    if (cycle >= xcheck_from_cycle)
      check_known_outputs();
  end

  function automatic void check_known_outputs();
    if ($isunknown({rng_strobe, rng_lock, dec_valid, dec_cw_start, irq, s_axi_awready,
                    s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                    s_axi_rresp, scan_out}))
      fail("a control output is unknown after reset");
  endfunction

  // Bring-up

  bit brought_up = 1'b0;
  int taps = 24;
  int case_taps = 0;
  int default_detect = 192;
  int default_verify = 144;

  // Both resets at their minimum length from time 0. The monitor starts
  // once both have acted on the port.
  task automatic bring_up(bit idle_valid);
    logic [31:0] data;
    slot_valid = idle_valid;
    slot_metric = '0;
    @(drive_phase);
    monitor_from_edge = max_int(axi_edge_at_or_after(cycle + SYNC_STAGES + 1),
                                axi_edge_at_or_after(cycle + 1) + 2) + 2;
    pulse_with_held_read(1'b1, 1'b1, ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08x after reset", data));
    read_register(ADDR_PARAMS, data);
    taps = data[5:0];
    if (taps < 16 || taps > 32 || data[31:6] != 0) begin
      fail($sformatf("PARAMS reads 0x%08x, MARKER_TAPS outside 16 to 32", data));
      taps = 24;
    end
    default_detect = 8 * taps;
    default_verify = 6 * taps;
    own_defaults();
    brought_up = 1'b1;
  endtask

  // Resets at their minimum length with a read held from inside them, which
  // must be taken at the first edge after the port opens
  task automatic pulse_with_held_read(bit core, bit axi, logic [11:0] addr,
                                      output logic [31:0] data);
    int accept_edge = -1;
    int status = AXI_OK;
    fork
      if (core) core_reset_pulse(CORE_RESET_MIN);
      if (axi) axi_reset_pulse(AXI_RESET_MIN);
      begin
        wait_cycles(8);
        axi_read(addr, 0, data, accept_edge, status);
      end
    join
    if (xcheck_from_cycle == NEVER)
      xcheck_from_cycle = cycle;
    if (accept_edge != port_open_edge())
      fail($sformatf("first read after the reset taken at edge %0d, expected %0d", accept_edge,
                     port_open_edge()));
  endtask

  task automatic reset_both(bit idle_valid);
    logic [31:0] data;
    slot_valid = idle_valid;
    slot_metric = '0;
    pulse_with_held_read(1'b1, 1'b1, ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08x after reset", data));
    own_defaults();
  endtask

  // AXI reset alone with a read in flight, whose response it must drop
  task automatic axi_reset_in_traffic(logic [11:0] addr, output logic [31:0] data);
    logic [31:0] dropped;
    int accept_edge;
    int status;
    if (!cycle[0])
      @(drive_phase);
    fork
      axi_read(ADDR_STATUS, 0, dropped, accept_edge, status);
      pulse_with_held_read(1'b0, 1'b1, addr, data);
    join
    if (status != AXI_DROPPED)
      fail("a read in flight at the AXI reset was answered");
  endtask

  // Bench-made streams and their expected outputs

  // These streams are at offset 0 with clean markers (metric 15 on each
  // pulse), so every marker scores 15 x MARKER_TAPS and no other cycle
  // comes near DETECT_THRESHOLD. Payload metrics are at most one bit per
  // slot, which keeps every other score below the default thresholds for
  // any MARKER_TAPS from 16 to 32. The lock rules of the specification are
  // then simple enough to follow here cycle by cycle.
  localparam int MARKER_PRESENT = 1;
  localparam int MARKER_ERASED = 2;

  int own_marker_kind [int];
  int own_marker_owner [int];
  bit own_low [int];
  int own_present_markers[$];
  bit own_active = 1'b0;
  bit own_payload_data = 1'b0;
  int own_compare_from = NEVER;
  int own_compare_until = NEVER;

  bit expected_strobe [int];
  bit expected_lock [int];
  bit lock_free [int];
  logic [65:0] expected_decoder [int];
  logic [63:0] visit_symbol [int];
  int decoder_branch [int];
  int branch_checks [16];

  bit predicted_locked = 1'b0;
  bit predicted_flywheel = 1'b0;
  int predicted_due = 0;
  int predicted_misses = 0;
  int predicted_payload_left = 0;
  int predicted_visit = 0;
  bit candidate_valid [4];
  int candidate_due [4];
  int candidate_hits [4];
  int candidate_detected [4];
  int candidate_score [4];

  bit config_enable = 1'b1;
  int config_codeword = 2048;
  int config_frame = 2080;
  int config_detect = 192;
  int config_verify = 144;
  int config_verify_count = 2;
  int config_miss_limit = 3;

  int count_marker = 0;
  int count_miss = 0;
  int count_lost = 0;
  int count_false = 0;
  int count_overflow = 0;
  int count_erasure = 0;
  int causes = 0;

  typedef struct {
    int at;
    logic [11:0] addr;
    logic [31:0] data;
  } config_event_t;
  config_event_t config_queue[$];

  function automatic void own_defaults();
    config_enable = 1'b1;
    config_codeword = 2048;
    config_frame = 2080;
    config_detect = default_detect;
    config_verify = default_verify;
    config_verify_count = 2;
    config_miss_limit = 3;
    predicted_locked = 1'b0;
    predicted_flywheel = 1'b0;
    predicted_payload_left = 0;
    for (int i = 0; i < 4; i++)
      candidate_valid[i] = 1'b0;
    count_marker = 0;
    count_miss = 0;
    count_lost = 0;
    count_false = 0;
    count_overflow = 0;
    count_erasure = 0;
    causes = 0;
    config_queue.delete();
  endfunction

  function automatic logic [79:0] marker_word(int symbol);
    logic [79:0] word = '0;
    word[4 * MARKER_PULSE[symbol] +: 4] = 4'hF;
    return word;
  endfunction

  // Distinct for every visit below 65,536: sixteen hashed bits, one per
  // slot, at a bit position that steps with the visit
  function automatic logic [79:0] visit_word(int visit);
    logic [15:0] hashed = 16'(visit * 40503);
    logic [3:0] guard = 4'(visit * 7 + 3);
    logic [79:0] word = '0;
    int position = visit % 4;
    for (int slot = 0; slot < 16; slot++)
      word[4 * slot +: 4] = hashed[slot] ? 4'(1 << position) : 4'h0;
    for (int slot = 16; slot < 20; slot++)
      word[4 * slot +: 4] = guard[slot - 16] ? 4'(1 << position) : 4'h0;
    return word;
  endfunction

  // Payload of the bank test. Every symbol and each of its 32-bit halves is
  // distinct over the whole run, so a word found in a macro names its visit.
  // Every metric is 14 or less, so with both thresholds at 15 x MARKER_TAPS
  // only a clean marker reaches them.
  bit own_distinct = 1'b0;
  longint distinct_serial = 0;
  int half_visit [logic [31:0]];

  function automatic logic [31:0] distinct_half(longint number);
    longint mixed = (number * 7919 + 1234567) % 64'd2562890625;
    logic [31:0] half;
    for (int slot = 0; slot < 8; slot++) begin
      half[4 * slot +: 4] = 4'(mixed % 15);
      mixed = mixed / 15;
    end
    return half;
  endfunction

  function automatic logic [79:0] distinct_word(int visit);
    logic [79:0] word;
    word[31:0] = distinct_half(2 * distinct_serial);
    word[63:32] = distinct_half(2 * distinct_serial + 1);
    word[79:64] = {4{4'(distinct_serial % 15)}};
    half_visit[word[31:0]] = 2 * visit;
    half_visit[word[63:32]] = 2 * visit + 1;
    distinct_serial++;
    return word;
  endfunction

  function automatic void schedule_marker(int detection, int kind);
    if (detection - (MARKER_SYMBOLS - 1) <= cycle)
      fail($sformatf("marker at %0d scheduled too late", detection));
    own_marker_kind[detection] = kind;
    for (int symbol = 0; symbol < MARKER_SYMBOLS; symbol++)
      own_marker_owner[detection - (MARKER_SYMBOLS - 1) + symbol] = detection;
    if (kind == MARKER_PRESENT)
      own_present_markers.push_back(detection);
  endfunction

  function automatic void schedule_low(int first, int count);
    for (int c = first; c < first + count; c++)
      own_low[c] = 1'b1;
  endfunction

  // rng_lock may fall in any cycle from the applying edge until the
  // latency of a decision has passed, because the specification does not
  // fix that cycle for a restart
  function automatic void own_restart(int at, int n);
    if (predicted_locked) begin
      for (int c = at; c <= n + STROBE_LATENCY; c++)
        lock_free[c] = 1'b1;
    end
    predicted_locked = 1'b0;
    predicted_flywheel = 1'b0;
    predicted_payload_left = 0;
    predicted_misses = 0;
    for (int i = 0; i < 4; i++)
      candidate_valid[i] = 1'b0;
  endfunction

  function automatic void apply_config(int n);
    while (config_queue.size() > 0 && config_queue[0].at <= n) begin
      config_event_t entry = config_queue.pop_front();
      case (entry.addr)
        ADDR_CTRL: begin
          config_enable = entry.data[0];
          own_restart(entry.at, n);
        end
        ADDR_FRAME: begin
          config_codeword = 16 * at_least_one(int'(entry.data[15:4]));
          config_frame = MARKER_SYMBOLS + config_codeword;
          own_restart(entry.at, n);
        end
        ADDR_DETECT: config_detect = entry.data[8:0];
        ADDR_VERIFY: config_verify = entry.data[8:0];
        ADDR_COUNTS: begin
          config_verify_count = entry.data[3:0];
          config_miss_limit = entry.data[11:8];
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void note_config_write(logic [11:0] addr, logic [31:0] data, int at);
    config_event_t entry;
    entry.at = at;
    entry.addr = addr;
    entry.data = data;
    config_queue.push_back(entry);
  endfunction

  // One decision of the lock machine for the cycle in which a marker's
  // last word is on the input
  function automatic void predict_decision(int n);
    bit present = own_marker_kind.exists(n) && own_marker_kind[n] == MARKER_PRESENT;
    int score = present ? 15 * taps : 0;
    int due = -1;
    int young = -1;
    int free = -1;

    if (predicted_locked) begin
      if (n != predicted_due)
        return;
      predicted_due = n + config_frame;
      if (score >= config_verify) begin
        predicted_misses = 0;
        predicted_flywheel = 1'b0;
        expected_strobe[n + STROBE_LATENCY] = 1'b1;
        count_marker++;
        predicted_payload_left = config_codeword;
      end else begin
        predicted_misses++;
        count_miss++;
        causes |= CAUSE_MISSED;
        predicted_flywheel = 1'b1;
        if (predicted_misses >= at_least_one(config_miss_limit)) begin
          predicted_locked = 1'b0;
          predicted_flywheel = 1'b0;
          count_lost++;
          causes |= CAUSE_LOST;
          predicted_payload_left = 0;
        end else begin
          predicted_payload_left = config_codeword;
        end
      end
      return;
    end

    for (int i = 0; i < 4; i++) begin
      if (candidate_valid[i] && candidate_due[i] == n)
        due = i;
    end
    if (due >= 0) begin
      if (score >= config_verify) begin
        candidate_hits[due]++;
        if (candidate_hits[due] >= at_least_one(config_verify_count)) begin
          predicted_locked = 1'b1;
          predicted_flywheel = 1'b0;
          predicted_misses = 0;
          predicted_due = n + config_frame;
          for (int i = 0; i < 4; i++)
            candidate_valid[i] = 1'b0;
          expected_strobe[n + STROBE_LATENCY] = 1'b1;
          count_marker++;
          causes |= CAUSE_ACQUIRED;
          predicted_visit = 0;
          predicted_payload_left = config_codeword;
        end else begin
          candidate_due[due] = n + config_frame;
        end
      end else begin
        candidate_valid[due] = 1'b0;
        count_false++;
      end
      return;
    end

    if (!config_enable || !present || score < config_detect)
      return;
    for (int i = 0; i < 4; i++) begin
      if (candidate_valid[i] && candidate_hits[i] == 0 && n - candidate_detected[i] < YOUNG_WINDOW)
        young = i;
    end
    if (young >= 0) begin
      if (score > candidate_score[young]) begin
        candidate_score[young] = score;
        candidate_due[young] = n + config_frame;
      end
      return;
    end
    for (int i = 3; i >= 0; i--) begin
      if (!candidate_valid[i])
        free = i;
    end
    if (free >= 0) begin
      candidate_valid[free] = 1'b1;
      candidate_due[free] = n + config_frame;
      candidate_hits[free] = 0;
      candidate_detected[free] = n;
      candidate_score[free] = score;
    end else begin
      count_overflow++;
      causes |= CAUSE_OVERFLOW;
    end
  endfunction

  function automatic int predicted_candidates();
    int count = 0;
    for (int i = 0; i < 4; i++)
      count += candidate_valid[i];
    return count;
  endfunction

  function automatic void own_step();
    int n = cycle;
    logic [79:0] word = '0;
    bit valid = 1'b1;
    bit visit_cycle = 1'b0;
    int visit = 0;

    apply_config(n);
    if (predicted_payload_left > 0) begin
      visit_cycle = 1'b1;
      visit = predicted_visit;
      predicted_visit++;
      predicted_payload_left--;
    end
    predict_decision(n);

    if (own_marker_owner.exists(n)) begin
      int detection = own_marker_owner[n];
      if (own_marker_kind[detection] == MARKER_ERASED)
        valid = 1'b0;
      else
        word = marker_word(n - (detection - (MARKER_SYMBOLS - 1)));
    end else if (own_low.exists(n)) begin
      valid = 1'b0;
    end else if (visit_cycle && own_payload_data) begin
      word = own_distinct ? distinct_word(visit) : visit_word(visit);
    end
    if (!valid) begin
      word = '0;
      count_erasure++;
    end
    slot_valid = valid;
    slot_metric = word;

    if (visit_cycle) begin
      visit_symbol[visit] = word[63:0];
      if (visit >= PRIMING_VISITS) begin
        int branch = visit % 16;
        int source = visit - 256 * (15 - branch);
        expected_decoder[n + OUTPUT_LATENCY] = {1'b1, (visit - PRIMING_VISITS) % config_codeword == 0,
                                                 visit_symbol[source]};
        decoder_branch[n + OUTPUT_LATENCY] = branch;
      end
    end
    expected_lock[n + STROBE_LATENCY] = predicted_locked;
  endfunction

  always @(drive_phase) begin
    if (own_active)
      own_step();
  end

  function automatic void print_latency(int strobe_cycle, int last_marker);
    if (last_marker < 0) begin
      fail("rng_strobe with no marker before it");
      return;
    end
    $display("FIGURE marker_latency_cycles %0d", strobe_cycle - last_marker);
    if (strobe_cycle - last_marker != STROBE_LATENCY)
      fail($sformatf("marker latency %0d cycles, the specification fixes %0d",
                     strobe_cycle - last_marker, STROBE_LATENCY));
  endfunction

  int idle_after_symbol = 0;
  bit symbol_before = 1'b0;

  function automatic void own_compare();
    int n = cycle;
    bit strobe = expected_strobe.exists(n);
    bit lock = 1'b0;
    logic [65:0] decoder = '0;
    int last_marker = -1;

    // Read an expected entry only where one exists, because the simulator can
    // create a missing entry with a random value when it is read.
    if (expected_lock.exists(n))
      lock = expected_lock[n];
    if (expected_decoder.exists(n))
      decoder = expected_decoder[n];

    if (rng_strobe !== strobe)
      fail($sformatf("rng_strobe %b, expected %b", rng_strobe, strobe));
    if (!lock_free.exists(n) && rng_lock !== lock)
      fail($sformatf("rng_lock %b, expected %b", rng_lock, lock));
    if ({dec_valid, dec_cw_start, dec_symbol} !== decoder)
      fail($sformatf("decoder port valid %b start %b symbol %016x, expected %b %b %016x",
                     dec_valid, dec_cw_start, dec_symbol, decoder[65], decoder[64],
                     decoder[63:0]));
    else if (decoder[65])
      branch_checks[decoder_branch[n]]++;
    else if (symbol_before)
      idle_after_symbol++;
    symbol_before = decoder[65];
    if (rng_strobe === 1'b1) begin
      foreach (own_present_markers[i]) begin
        if (own_present_markers[i] <= n)
          last_marker = own_present_markers[i];
      end
      print_latency(n, last_marker);
    end
  endfunction

  always @(sample_phase) begin
    if (own_active && cycle >= own_compare_from && cycle <= own_compare_until)
      own_compare();
  end

  // Starts the bench-made stream in the next cycle
  task automatic own_start(bit payload_data);
    own_payload_data = payload_data;
    @(sample_phase);
    own_active = 1'b1;
    own_compare_from = cycle + 1;
    own_compare_until = NEVER;
    @(drive_phase);
  endtask

  // A write during a bench-made stream, presented in a given cycle; the
  // expected lock machine takes it from the core edge that applies it
  task automatic own_write(logic [11:0] addr, logic [31:0] data, int present_cycle,
                           output int accept_edge);
    int status;
    wait_until(present_cycle);
    note_writes = 1'b1;
    axi_write(addr, data, 4'hF, 0, 0, 0, accept_edge, status);
    note_writes = 1'b0;
    if (status != AXI_OK)
      fail($sformatf("write to 0x%03x did not complete", addr));
  endtask

  task automatic own_write_now(logic [11:0] addr, logic [31:0] data);
    int accept_edge;
    own_write(addr, data, cycle, accept_edge);
  endtask

  task automatic expect_status(int state, int candidates, string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[1:0] != state[1:0] || data[2] != (state >= 2) || data[18:16] != candidates[2:0])
      fail($sformatf("%s: STATUS 0x%08x, expected state %0d, candidates %0d", what, data, state,
                     candidates));
  endtask

  task automatic expect_counters(string what);
    expect_register(ADDR_MARKER_COUNT, count_marker, {what, ": MARKER_COUNT"});
    expect_register(ADDR_MISS_COUNT, count_miss, {what, ": MISS_COUNT"});
    expect_register(ADDR_LOCK_LOST_COUNT, count_lost, {what, ": LOCK_LOST_COUNT"});
    expect_register(ADDR_FALSE_COUNT, count_false, {what, ": FALSE_CANDIDATE_COUNT"});
    expect_register(ADDR_OVERFLOW_COUNT, count_overflow, {what, ": OVERFLOW_COUNT"});
    expect_register(ADDR_ERASURE_COUNT, count_erasure, {what, ": ERASURE_COUNT"});
  endtask

  task automatic expect_defaults(string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CTRL, 32'h1, what);
    expect_register(ADDR_FRAME, 32'h800, what);
    expect_register(ADDR_DETECT, default_detect, what);
    expect_register(ADDR_VERIFY, default_verify, what);
    expect_register(ADDR_COUNTS, 32'h302, what);
    expect_register(ADDR_IRQ_STATUS, 32'h0, what);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, what);
    expect_register(ADDR_MARKER_COUNT, 32'h0, what);
    expect_register(ADDR_MISS_COUNT, 32'h0, what);
    expect_register(ADDR_LOCK_LOST_COUNT, 32'h0, what);
    expect_register(ADDR_FALSE_COUNT, 32'h0, what);
    expect_register(ADDR_OVERFLOW_COUNT, 32'h0, what);
    expect_register(ADDR_PARAMS, taps, what);
  endtask

  // Cases from the reference model

  logic [83:0] case_stimulus [CASE_LINES_MAX];
  logic [67:0] case_expected [CASE_LINES_MAX];
  logic [31:0] case_markers [CASE_MARKERS_MAX];
  logic [11:0] case_config_addr[$];
  logic [31:0] case_config_data[$];
  int case_lines = 0;
  int case_marker_count = 0;

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
           || (character >= "A" && character <= "F");
  endfunction

  // Exactly AAA DDDDDDDD, since %h alone would also take x and z digits
  function automatic bit config_line_valid(string line);
    if (line.len() != 12 || line[3] != " ")
      return 1'b0;
    for (int i = 0; i < 12; i++) begin
      if (i != 3 && !is_hex_digit(line[i]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int handle;
    string line;
    logic [31:0] addr;
    logic [31:0] data;

    foreach (case_stimulus[i]) case_stimulus[i] = '1;
    foreach (case_expected[i]) case_expected[i] = '1;
    foreach (case_markers[i]) case_markers[i] = '1;
    case_config_addr.delete();
    case_config_data.delete();
    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"})
        || !file_exists({folder, "markers.hex"}) || !file_exists({folder, "config.txt"})) begin
      fail($sformatf("case %s is missing a file", name));
      finish_run();
    end
    $readmemh({folder, "stimulus.hex"}, case_stimulus);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "markers.hex"}, case_markers);

    case_lines = 0;
    while (case_lines < CASE_LINES_MAX && case_stimulus[case_lines][83:81] == 3'b000)
      case_lines++;
    if (case_lines == 0 || case_lines == CASE_LINES_MAX)
      fail($sformatf("case %s: %0d stimulus lines", name, case_lines));
    for (int k = case_lines; k < CASE_LINES_MAX; k++) begin
      if (case_stimulus[k] !== '1) begin
        fail($sformatf("case %s: stimulus line %0d cannot be read", name, k));
        break;
      end
    end
    if (case_expected[case_lines - 1] === '1 || $isunknown(case_expected[case_lines - 1])
        || (case_lines < CASE_LINES_MAX && case_expected[case_lines] !== '1))
      fail($sformatf("case %s: expected.hex does not cover exactly %0d cycles", name, case_lines));
    case_marker_count = 0;
    while (case_marker_count < CASE_MARKERS_MAX && case_markers[case_marker_count] !== '1)
      case_marker_count++;

    handle = $fopen({folder, "config.txt"}, "r");
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#" || (line.len() > 1 && line.substr(0, 1) == "//"))
        continue;
      if (!config_line_valid(line) || $sscanf(line, "%h %h", addr, data) != 2) begin
        fail($sformatf("case %s: config line '%s' cannot be read", name, line));
        continue;
      end
      case_config_addr.push_back(addr[11:0]);
      case_config_data.push_back(data);
    end
    $fclose(handle);
    $display("case %s: %0d cycles, %0d markers, %0d configuration writes", name, case_lines,
             case_marker_count, case_config_addr.size());
  endtask

  // Configuration of the case as it must read back
  task automatic expect_case_config(string what);
    logic [31:0] expected [logic [11:0]];
    foreach (case_config_addr[i]) begin
      if (is_rw(case_config_addr[i]))
        expected[{case_config_addr[i][11:2], 2'b00}] = readback(case_config_addr[i],
                                                               case_config_data[i]);
    end
    foreach (expected[addr])
      expect_register(addr, expected[addr], what);
  endtask

  int case_compare_until = NEVER;

  function automatic logic [31:0] case_ctrl();
    logic [31:0] value = 32'h1;
    foreach (case_config_addr[i]) begin
      if ({case_config_addr[i][11:2], 2'b00} == ADDR_CTRL)
        value = case_config_data[i];
    end
    return value;
  endfunction

  int case_idle_until = NEVER;
  int case_base = 0;

  // A case: both resets, its configuration, a flush, then one stimulus line
  // and one comparison per cycle. Mid-case resets come from plusargs.
  task automatic run_case(string name, bit workload, int axi_reset_at, int core_reset_at,
                          int expect_offset);
    int marker_index = 0;
    int case_strobes = 0;
    int first_start = -1;
    int last_start = -1;
    int starts = 0;
    int delivered_total = 0;
    int delivered_at_last = 0;
    int mismatches = 0;
    bit after_core_reset = 1'b0;
    logic [31:0] data;

    load_case(name);
    if (case_taps > 0 && taps != case_taps)
      fail($sformatf("the design has MARKER_TAPS %0d and the cases were made for %0d", taps,
                     case_taps));
    reset_both(1'b0);
    foreach (case_config_addr[i])
      write_register(case_config_addr[i], case_config_data[i]);
    wait_cycles(16);
    case_base = cycle + 1;
    case_compare_until = NEVER;
    case_idle_until = NEVER;

    fork
      begin
        for (int k = 0; k < case_lines; k++) begin
          logic [67:0] expected;
          logic [67:0] seen;
          @(drive_phase);
          slot_valid = case_stimulus[k][80];
          slot_metric = case_stimulus[k][79:0];
          @(sample_phase);
          while (marker_index + 1 < case_marker_count && case_markers[marker_index + 1] <= k)
            marker_index++;
          expected = case_expected[k];
          seen = {rng_strobe, rng_lock, dec_valid, dec_cw_start, dec_symbol};
          if (k <= case_compare_until) begin
            if (seen !== expected) begin
              mismatches++;
              fail($sformatf("case %s line %0d: outputs %017x, expected %017x", name, k, seen,
                             expected));
            end
            if (rng_strobe === 1'b1) begin
              case_strobes++;
              print_latency(k, (case_marker_count > 0 && case_markers[marker_index] <= k)
                                 ? int'(case_markers[marker_index]) : -1);
            end
            if (dec_valid === 1'b1)
              delivered_total++;
            if (dec_cw_start === 1'b1) begin
              if (first_start < 0)
                first_start = k;
              last_start = k;
              delivered_at_last = delivered_total - 1;
              starts++;
            end
          end else if (k <= case_idle_until) begin
            if (seen !== '0)
              fail($sformatf("case %s line %0d: outputs %017x after the core reset", name, k,
                             seen));
          end
        end
        @(drive_phase);
        slot_valid = 1'b1;
        slot_metric = '0;
      end
      if (axi_reset_at >= 0) begin
        logic [31:0] value;
        wait_until(case_base + axi_reset_at);
        axi_reset_in_traffic(ADDR_FRAME, value);
        expect_case_config("configuration after an AXI reset alone");
      end
      if (core_reset_at >= 0) begin
        logic [31:0] value;
        wait_until(case_base + core_reset_at);
        case_compare_until = core_reset_at + SYNC_STAGES + CORE_RESET_DELAY - 1;
        case_idle_until = core_reset_at + CORE_RESET_MIN + 2 * 2080;
        pulse_with_held_read(1'b1, 1'b0, ADDR_CTRL, value);
        if (value !== 32'h1)
          fail("CTRL does not read its default after a core reset");
        own_defaults();
        expect_defaults("registers after a core reset alone");
      end
    join

    $display("case %s: %0d mismatches, %0d strobes", name, mismatches, case_strobes);
    // STATUS first, then a restart so that no marker due after the last
    // line is judged while the counters are read; a restart counts nothing
    if (core_reset_at < 0) begin
      string values = "";
      bit have_values;
      logic [31:0] expected [7];
      logic [11:0] addresses [7] = '{ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_MARKER_COUNT,
                                     ADDR_MISS_COUNT, ADDR_LOCK_LOST_COUNT, ADDR_FALSE_COUNT,
                                     ADDR_OVERFLOW_COUNT};
      have_values = $value$plusargs({"registers_", name, "=%s"}, values);
      if (have_values && $sscanf(values, "%h/%h/%d/%d/%d/%d/%d", expected[0], expected[1],
                                 expected[2], expected[3], expected[4], expected[5],
                                 expected[6]) != 7) begin
        fail($sformatf("registers_%s cannot be read", name));
        have_values = 1'b0;
      end
      wait_cycles(2);
      read_register(ADDR_STATUS, data);
      if (expect_offset >= 0 && data[12:8] != expect_offset[4:0])
        fail($sformatf("LOCK_OFFSET is %0d, expected %0d", data[12:8], expect_offset));
      if (have_values && data !== expected[0])
        fail($sformatf("case %s: STATUS reads 0x%08x, expected 0x%08x", name, data, expected[0]));
      write_register(ADDR_CTRL, case_ctrl());
      expect_register(ADDR_MARKER_COUNT, case_strobes, "MARKER_COUNT against the strobes seen");
      if (have_values) begin
        for (int i = 1; i < 7; i++)
          expect_register(addresses[i], expected[i], {"case ", name, " registers"});
      end
    end

    if (workload) begin
      real figure;
      int frames = starts - 1;
      if (frames < 1) begin
        fail("the workload delivered fewer than two codeword starts");
      end else begin
        for (int k = first_start - OUTPUT_LATENCY; k < last_start - OUTPUT_LATENCY; k++) begin
          if (case_stimulus[k][80] != 1'b1)
            fail($sformatf("the workload window has no symbol offered in cycle %0d", k));
        end
        figure = real'(delivered_at_last + MARKER_SYMBOLS * frames) / real'(last_start - first_start);
        $display("workload: %0d payload symbols and %0d marker symbols over %0d cycles",
                 delivered_at_last, MARKER_SYMBOLS * frames, last_start - first_start);
        $display("FIGURE symbols_per_cycle %0.4f", figure);
        if (figure < 1.0)
          fail("fewer than one symbol per cycle accounted for");
      end
    end
  endtask

  // Bench-made tests

  // Lock, priming and output framing at CODEWORD_LENGTH 256, every output
  // symbol checked against the deinterleaver's delays. An AXI reset alone
  // during priming must change nothing; a CTRL write restarts; a core reset
  // alone at the end drops everything to defaults.
  task automatic test_framing();
    int codeword = 256;
    int frame = MARKER_SYMBOLS + codeword;
    int first;
    int accept_edge;
    int restart_frame = 20;
    int last_frame = 39;
    logic [31:0] value;

    bring_up(1'b1);
    own_write_now(ADDR_FRAME, codeword);
    own_write_now(ADDR_IRQ_ENABLE, CAUSE_ACQUIRED);
    own_start(1'b1);
    first = cycle + 40;
    for (int i = 0; i <= last_frame; i++)
      schedule_marker(first + i * frame, MARKER_PRESENT);

    // AXI reset alone during priming, with a read in flight
    wait_until(first + 8 * frame + 101);
    axi_reset_in_traffic(ADDR_FRAME, value);
    if (value !== codeword)
      fail($sformatf("FRAME reads 0x%08x after an AXI reset alone", value));
    expect_register(ADDR_IRQ_ENABLE, CAUSE_ACQUIRED, "IRQ_ENABLE after an AXI reset alone");
    expect_status(2, 0, "lock after an AXI reset alone");

    // Restart inside the markers of frame 20
    own_write(ADDR_CTRL, 32'h1, first + restart_frame * frame - 14, accept_edge);
    wait_until(first + (restart_frame + 1) * frame - 100);
    expect_status(1, 1, "after the restart");

    wait_until(first + last_frame * frame + 40);
    expect_counters("framing");
    expect_register(ADDR_IRQ_STATUS, CAUSE_ACQUIRED, "IRQ_STATUS after lock");
    if (irq !== 1'b1)
      fail("irq is low with LOCK_ACQUIRED set and enabled");
    for (int branch = 0; branch < 16; branch++) begin
      $display("framing: branch %2d, %0d symbols checked", branch, branch_checks[branch]);
      if (branch_checks[branch] < 16)
        fail($sformatf("branch %0d was checked only %0d times", branch, branch_checks[branch]));
    end

    // Core reset alone in mid-traffic
    wait_until(first + last_frame * frame + 100);
    own_compare_until = cycle + SYNC_STAGES + CORE_RESET_DELAY - 1;
    fork
      begin
        pulse_with_held_read(1'b1, 1'b0, ADDR_CTRL, value);
        if (value !== 32'h1)
          fail("CTRL does not read its default after a core reset");
      end
      begin
        wait_cycles(SYNC_STAGES + CORE_RESET_DELAY);
        repeat (CORE_RESET_MIN + 40) begin
          @(sample_phase);
          if ({rng_strobe, rng_lock, dec_valid, dec_cw_start, dec_symbol} !== '0)
            fail("outputs are not idle during and after a core reset");
        end
      end
    join
    own_active = 1'b0;
    slot_valid = 1'b1;
    slot_metric = '0;
    own_defaults();
    expect_defaults("registers after a core reset alone");
    expect_status(0, 0, "STATUS after a core reset alone");
  endtask

  // Deinterleaver banks

  // Bank of each branch and the words that each bank holds. Branch j keeps
  // exactly (15 - j) x 16 words, and branch 15 stays in flops.
  localparam int BRANCH_BANK [15] = '{0, 1, 0, 1, 2, 3, 2, 3, 2, 1, 2, 3, 0, 3, 0};
  localparam int BANK_WORDS [4] = '{512, 512, 512, 384};
  localparam int MACROS = 8;

  function automatic int bank_in_path(string path);
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "bank[") begin
        int value = 0;
        int k = i + 5;
        while (k < path.len() && path[k] >= 8'd48 && path[k] <= 8'd57) begin
          value = 10 * value + (path[k] - 8'd48);
          k++;
        end
        if (k > i + 5)
          return value;
      end
    end
    return -1;
  endfunction

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Port 1 idle, no macro on both ports at one edge, and at most one bank
  // writing and one reading at any edge
  function automatic void check_bank_ports(string when);
    for (int i = 0; i < sram_record::enrolled; i++) begin
      if (sram_record::port1_selects[i] != 0)
        fail($sformatf("%s: %s selected on port 1 %0d times", when, sram_record::path[i],
                       sram_record::port1_selects[i]));
      if (sram_record::both_ports[i] != 0)
        fail($sformatf("%s: %s selected on both ports at %0d edges", when, sram_record::path[i],
                       sram_record::both_ports[i]));
    end
    if (sram_record::crowded_edges != 0)
      fail($sformatf("%s: more than one bank wrote or read at %0d edges", when,
                     sram_record::crowded_edges));
  endfunction

  // Once a lock has made `visits` visits (a multiple of 16), every macro must
  // hold the newest (15 - j) x 16 words of exactly the branches of one bank,
  // each word written and read back during the lock, with the two macros of
  // a bank accessed alike at every edge.
  function automatic void check_banks(int visits);
    int high_of [4] = '{-1, -1, -1, -1};
    int low_of [4] = '{-1, -1, -1, -1};

    if (sram_record::enrolled != MACROS) begin
      fail($sformatf("%0d SRAM macros enrolled, expected %0d", sram_record::enrolled, MACROS));
      return;
    end
    check_bank_ports("bank fill");

    for (int i = 0; i < MACROS; i++) begin
      string path = sram_record::path[i];
      int branch_words [16];
      int words = 0;
      int unread = 0;
      int unknown = 0;
      int stale = 0;
      int mixed = 0;
      int half = -1;
      int bank = -1;
      int named = bank_in_path(path);
      int address_branch [sram_record::WORDS];
      int first_address [15];
      int misplaced = 0;
      int next_free = 0;
      string held = "";

      foreach (branch_words[j])
        branch_words[j] = 0;
      foreach (address_branch[address])
        address_branch[address] = -1;
      for (int address = 0; address < sram_record::WORDS; address++) begin
        logic [31:0] word = sram_record::contents[i][address];
        int visit;
        int branch;
        if (!sram_record::written[i][address])
          continue;
        words++;
        if (!sram_record::read_back[i][address])
          unread++;
        if (!half_visit.exists(word)) begin
          unknown++;
          continue;
        end
        visit = half_visit[word] / 2;
        branch = visit % 16;
        address_branch[address] = branch;
        if (half < 0)
          half = half_visit[word] % 2;
        else if (half != half_visit[word] % 2)
          mixed++;
        branch_words[branch]++;
        if (branch == 15 || visit < visits - 16 + branch - 16 * (16 * (15 - branch) - 1))
          stale++;
      end

      for (int j = 0; j < 16; j++) begin
        if (branch_words[j] > 0)
          held = {held, $sformatf(" %0d", j)};
      end
      for (int b = 0; b < 4; b++) begin
        bit same = 1'b1;
        for (int j = 0; j < 15; j++)
          same &= (branch_words[j] > 0) == (BRANCH_BANK[j] == b);
        if (same && branch_words[15] == 0)
          bank = b;
      end
      if (half == 1)
        $display("banks: %s holds %0d words of branches%s, bits 63:32", path, words, held);
      else
        $display("banks: %s holds %0d words of branches%s, bits 31:0", path, words, held);

      for (int j = 0; j < 15; j++) begin
        if (branch_words[j] > 0 && branch_words[j] != 16 * (15 - j))
          fail($sformatf("%s holds %0d words of branch %0d, expected %0d", path, branch_words[j], j,
                         16 * (15 - j)));
      end
      if (unread + unknown + stale + mixed > 0)
        fail($sformatf("%s: %0d words never read back, %0d not from this lock, %0d older than the branch delay, %0d of the other half",
                       path, unread, unknown, stale, mixed));
      if ((half == 1 && path_has(path, "_low")) || (half == 0 && path_has(path, "_high")))
        fail($sformatf("%s holds the other half of the symbols", path));
      if (bank < 0) begin
        fail($sformatf("%s holds branches%s, which are no bank's", path, held));
        continue;
      end
      if (named >= 0 && named != bank)
        fail($sformatf("%s holds the branches of bank %0d", path, bank));
      if (words != BANK_WORDS[bank])
        fail($sformatf("%s has %0d words written, bank %0d holds %0d", path, words, bank,
                       BANK_WORDS[bank]));

      // Each branch takes the next free words of its bank in branch order
      for (int j = 0; j < 15; j++) begin
        first_address[j] = next_free;
        if (BRANCH_BANK[j] == bank)
          next_free += 16 * (15 - j);
      end
      foreach (address_branch[address]) begin
        int branch = address_branch[address];
        if (branch >= 0 && branch < 15 && (address < first_address[branch]
                                            || address >= first_address[branch] + 16 * (15 - branch)))
          misplaced++;
      end
      if (misplaced > 0)
        fail($sformatf("%s: %0d words outside their branch's addresses", path, misplaced));
      if (half == 1) begin
        if (high_of[bank] >= 0)
          fail($sformatf("bank %0d has two macros with bits 63:32", bank));
        high_of[bank] = i;
      end else if (half == 0) begin
        if (low_of[bank] >= 0)
          fail($sformatf("bank %0d has two macros with bits 31:0", bank));
        low_of[bank] = i;
      end
    end

    // Both macros of a bank, edge by edge and word by word
    for (int b = 0; b < 4; b++) begin
      int high = high_of[b];
      int low = low_of[b];
      int unmatched = 0;
      if (high < 0 || low < 0) begin
        fail($sformatf("bank %0d lacks a macro for one half", b));
        continue;
      end
      if (sram_record::signature[high] != sram_record::signature[low])
        fail($sformatf("the two macros of bank %0d were not accessed alike", b));
      for (int address = 0; address < sram_record::WORDS; address++) begin
        logic [31:0] upper = sram_record::contents[high][address];
        logic [31:0] lower = sram_record::contents[low][address];
        if (sram_record::written[high][address] != sram_record::written[low][address])
          unmatched++;
        else if (sram_record::written[high][address] && half_visit.exists(upper)
                 && half_visit.exists(lower) && half_visit[upper] != half_visit[lower] + 1)
          unmatched++;
      end
      if (unmatched > 0)
        fail($sformatf("bank %0d: %0d addresses hold halves of different symbols", b, unmatched));
    end
  endfunction

  // Cycle of visit `visit` of a lock made by the marker at `lock`
  function automatic int visit_cycle_of(int lock, int frame, int codeword, int visit);
    return lock + (visit / codeword) * frame + 1 + visit % codeword;
  endfunction

  // A restart that the core applies exactly in cycle `at`, which must be even
  // because writes are taken at axi_clk edges
  task automatic own_restart_at(int at);
    int accept_edge;
    own_write(ADDR_CTRL, 32'h1, at - 2, accept_edge);
    if (accept_edge + 1 != at)
      fail($sformatf("restart applied in cycle %0d, planned for %0d", accept_edge + 1, at));
  endtask

  // Long lock at CODEWORD_LENGTH 16 with distinct symbols and erasures, then
  // the fill of every bank. Then CODEWORD_LENGTH 32 with a restart after each
  // branch in turn, a lock whose output is checked from its visit 3,840, a
  // lock lost to two erased markers, and the lock after it checked the same way.
  task automatic test_banks();
    int short_frame = MARKER_SYMBOLS + 16;
    int long_frame = MARKER_SYMBOLS + 32;
    int fill_frames = 512;
    int first;
    int lock;
    int start_long;
    int candidate;
    int long_lock;
    int accept_edge;

    begin_bench_test();
    own_write_now(ADDR_FRAME, 32'h10);
    own_write_now(ADDR_COUNTS, 32'h0201);
    own_write_now(ADDR_DETECT, 15 * taps);
    own_write_now(ADDR_VERIFY, 15 * taps);
    foreach (branch_checks[branch])
      branch_checks[branch] = 0;
    idle_after_symbol = 0;
    symbol_before = 1'b0;
    half_visit.delete();
    own_distinct = 1'b1;
    sram_record::arm();
    own_start(1'b1);

    // CODEWORD_LENGTH 16, candidate at marker 0, lock at marker 1, one marker erased
    first = cycle + 40;
    lock = first + short_frame;
    for (int i = 0; i <= fill_frames + 1; i++)
      schedule_marker(first + i * short_frame, i == 300 ? MARKER_ERASED : MARKER_PRESENT);

    // One erased symbol on each branch, a run across a marker, a run and
    // every other symbol inside the payload
    for (int k = 0; k < 16; k++)
      schedule_low(visit_cycle_of(lock, short_frame, 16, 4000 + 17 * k), 1);
    for (int visit = 4271; visit <= 4275; visit++)
      schedule_low(visit_cycle_of(lock, short_frame, 16, visit), 1);
    for (int visit = 4290; visit <= 4292; visit++)
      schedule_low(visit_cycle_of(lock, short_frame, 16, visit), 1);
    for (int visit = 4300; visit <= 4304; visit += 2)
      schedule_low(visit_cycle_of(lock, short_frame, 16, visit), 1);

    // CODEWORD_LENGTH 32. Each short lock is restarted after visit 16 + r,
    // and the stream slips one cycle between locks so that every restart
    // falls on an axi_clk edge.
    start_long = first + (fill_frames + 2) * short_frame;
    candidate = start_long + start_long % 2;
    for (int r = 0; r < 16; r++) begin
      schedule_marker(candidate + 129 * r, MARKER_PRESENT);
      schedule_marker(candidate + 129 * r + long_frame, MARKER_PRESENT);
    end

    // Two long locks, a lost lock between them
    long_lock = candidate + 129 * 16 + long_frame;
    for (int k = -1; k <= 283; k++) begin
      int kind = MARKER_PRESENT;
      if (k == 128 || k == 145 || k == 146)
        kind = MARKER_ERASED;
      schedule_marker(long_lock + k * long_frame, kind);
    end
    schedule_low(visit_cycle_of(long_lock, long_frame, 32, 511), 1);
    schedule_low(visit_cycle_of(long_lock, long_frame, 32, 512), 1);
    schedule_low(visit_cycle_of(long_lock, long_frame, 32, 600), 5);

    // Bank fill, in the marker gap after visit 8,191
    wait_until(lock + fill_frames * short_frame - 4);
    if (predicted_visit != 16 * fill_frames)
      fail($sformatf("the fill lock made %0d visits, planned %0d", predicted_visit, 16 * fill_frames));
    check_banks(predicted_visit);

    // End the lock in a marker gap, then restart after each branch
    own_write(ADDR_FRAME, 32'h20, start_long - 14, accept_edge);
    for (int r = 0; r < 16; r++)
      own_restart_at(candidate + 129 * r + long_frame + 1 + 16 + r + 1);

    wait_until(long_lock + 146 * long_frame + 20);
    expect_status(0, 0, "lock lost to two erased markers");
    wait_until(long_lock + 284 * long_frame - 14);
    own_write_now(ADDR_CTRL, 32'h1);
    wait_until(long_lock + 284 * long_frame + 20);
    expect_counters("bank test");
    check_bank_ports("bank test");
    if (count_marker != fill_frames + 16 + 144 + 136 || count_miss != 4 || count_lost != 1)
      fail($sformatf("the bank test did not go as planned: %0d hits, %0d misses, %0d losses",
                     count_marker, count_miss, count_lost));
    for (int branch = 0; branch < 16; branch++) begin
      if (branch_checks[branch] < 32)
        fail($sformatf("branch %0d was checked only %0d times", branch, branch_checks[branch]));
    end
    $display("banks: %0d symbols delivered and checked, %0d idle cycles checked right after one",
             branch_checks.sum(), idle_after_symbol);
    own_active = 1'b0;
    own_distinct = 1'b0;
    slot_valid = 1'b1;
    slot_metric = '0;
  endtask

  // Lock rules with frame spacing 48: lowered counts, misses in both
  // phases of axi_clk, an erased marker, threshold and restart writes in
  // verify and in lock, CTRL.ENABLE low, a false candidate; every counter
  // and cause checked exactly at the end.
  task automatic test_lock();
    int frame = 48;
    int first;
    int second;
    int accept_edge;
    int kinds_a [9] = '{1, 1, 1, 1, 1, 2, 0, 1, 0};
    int kinds_b [20] = '{1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1};

    bring_up(1'b1);
    own_write_now(ADDR_FRAME, 32'h10);
    own_write_now(ADDR_COUNTS, 32'h0303);
    own_write_now(ADDR_IRQ_ENABLE, 32'hF);
    own_start(1'b0);
    first = cycle + 40;
    second = first + 9 * frame + 1;
    for (int i = 0; i < 9; i++) begin
      if (kinds_a[i] != 0)
        schedule_marker(first + i * frame, kinds_a[i]);
    end
    for (int j = 0; j < 20; j++) begin
      if (kinds_b[j] != 0)
        schedule_marker(second + j * frame, kinds_b[j]);
    end

    // VERIFY_COUNT lowered from 3 to 2 with two hits already made
    own_write(ADDR_COUNTS, 32'h0302, first + 2 * frame + 12, accept_edge);
    wait_until(first + 2 * frame + 30);
    expect_status(1, 1, "a lowered VERIFY_COUNT waits for the next hit");

    // MISS_LIMIT lowered to 1 after two misses: lock holds until the next miss
    own_write(ADDR_COUNTS, 32'h0102, first + 6 * frame + 10, accept_edge);
    wait_until(first + 6 * frame + 28);
    expect_status(3, 0, "a lowered MISS_LIMIT waits for the next miss");
    wait_until(first + 8 * frame + 12);
    expect_status(0, 0, "lock lost at the next miss");
    own_write(ADDR_COUNTS, 32'h0302, first + 8 * frame + 26, accept_edge);

    // One-cycle slip: the second lock runs in the other phase of axi_clk
    own_write(ADDR_VERIFY, 15 * taps + 1, second + 4 * frame + 12, accept_edge);
    own_write(ADDR_VERIFY, default_verify, second + 6 * frame + 12, accept_edge);
    wait_until(second + 7 * frame + 12);
    expect_status(2, 0, "lock kept after two misses under a raised VERIFY_THRESHOLD");

    // FRAME write in lock, then CTRL.ENABLE low, then high again
    own_write(ADDR_FRAME, 32'h10, second + 8 * frame - 14, accept_edge);
    own_write(ADDR_CTRL, 32'h0, second + 11 * frame - 14, accept_edge);
    wait_until(second + 12 * frame + 20);
    expect_status(0, 0, "CTRL.ENABLE low takes no detections");
    own_write(ADDR_CTRL, 32'h1, second + 13 * frame + 12, accept_edge);

    wait_until(second + 19 * frame + 12);
    expect_status(2, 0, "final lock");
    own_write_now(ADDR_CTRL, 32'h1);
    expect_counters("lock rules");
    expect_register(ADDR_IRQ_STATUS, causes, "IRQ_STATUS");
    if (causes != (CAUSE_ACQUIRED | CAUSE_LOST | CAUSE_MISSED) || count_lost != 1
        || count_false != 1 || count_miss != 6 || count_marker != 9 || count_erasure != 32)
      fail($sformatf("the lock test did not go as planned: causes %0d, lost %0d, false %0d, missed %0d",
                     causes, count_lost, count_false, count_miss));
    if (irq !== 1'b1)
      fail("irq is low with causes set and enabled");
  endtask

  // Overflow of the candidate list, the cause's latency measured through
  // irq in both phases, then RW1C clears that meet a new event in the same
  // cycle, one cycle before and one cycle after. Also a CTRL write in
  // verify and a counter cleared while it counts.
  task automatic test_overflow();
    int first;
    int accept_edge;
    int status;
    int seen [2];
    int event_latency;
    int place;
    int clear_edge;
    logic [31:0] data;
    int train;
    int read_edge;
    logic [31:0] first_value;
    logic [31:0] second_value;

    bring_up(1'b1);
    own_write_now(ADDR_FRAME, 32'hFFF0);
    own_write_now(ADDR_IRQ_ENABLE, CAUSE_OVERFLOW);
    own_start(1'b0);
    first = cycle + 40;
    for (int i = 0; i < 4; i++)
      schedule_marker(first + 40 * i, MARKER_PRESENT);
    wait_until(first + 140);
    expect_status(1, 4, "four candidates");

    // irq rises at the first axi_clk edge after the cause is set
    place = 0;
    for (int trial = 0; trial < 2; trial++) begin
      int previous = place;
      place = cycle + 40;
      if (trial == 1 && (place - previous) % 2 == 0)
        place++;
      schedule_marker(place, MARKER_PRESENT);
      wait_until(place);
      seen[trial] = -1;
      for (int c = 0; c < 40 && seen[trial] < 0; c++) begin
        @(sample_phase);
        if (irq === 1'b1)
          seen[trial] = cycle - place;
      end
      @(drive_phase);
      if (seen[trial] < 0)
        fail("irq did not rise after a candidate overflow");
      write_register(ADDR_IRQ_STATUS, CAUSE_OVERFLOW);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq stays high after its cause was cleared");
    end
    event_latency = (seen[0] < seen[1] ? seen[0] : seen[1]) - 1;
    if (seen[0] - seen[1] != 1 && seen[1] - seen[0] != 1)
      fail($sformatf("irq rose %0d and %0d cycles after the overflows", seen[0], seen[1]));
    $display("overflow: the cause is set %0d edges after the detection cycle", event_latency);
    schedule_marker(cycle + 40, MARKER_PRESENT);
    wait_cycles(60);

    // Clear at edge E with the event at E, E + 1 and E - 1
    for (int trial = 0; trial < 3; trial++) begin
      int offset = (trial == 0) ? 0 : (trial == 1) ? 1 : -1;
      clear_edge = axi_edge_at_or_after(cycle + 60);
      schedule_marker(clear_edge + 1 + offset - event_latency, MARKER_PRESENT);
      wait_until(clear_edge - 1);
      axi_write(ADDR_IRQ_STATUS, CAUSE_OVERFLOW, 4'hF, 0, 0, 0, accept_edge, status);
      if (accept_edge != clear_edge)
        fail($sformatf("clearing write taken at edge %0d, planned %0d", accept_edge, clear_edge));
      wait_cycles(event_latency + 10);
      read_register(ADDR_IRQ_STATUS, data);
      if (data[3] != (offset >= 0))
        fail($sformatf("event %0d cycles after the clearing edge: CANDIDATE_OVERFLOW reads %b",
                       offset, data[3]));
      if (irq !== (offset >= 0))
        fail($sformatf("event %0d cycles after the clearing edge: irq %b", offset, irq));
      if (offset >= 0) begin
        write_register(ADDR_IRQ_STATUS, CAUSE_OVERFLOW);
        schedule_marker(cycle + 40, MARKER_PRESENT);
        wait_cycles(60);
      end
    end
    expect_register(ADDR_OVERFLOW_COUNT, count_overflow, "OVERFLOW_COUNT");

    // CTRL write in verify empties the list without counting false candidates
    own_write_now(ADDR_CTRL, 32'h1);
    wait_cycles(8);
    expect_status(0, 0, "CTRL write in verify");
    schedule_marker(cycle + 40, MARKER_PRESENT);
    wait_cycles(60);
    expect_status(1, 1, "one candidate after the restart");
    expect_register(ADDR_FALSE_COUNT, 0, "FALSE_CANDIDATE_COUNT after a restart");

    // ERASURE_COUNT cleared in the middle of a run of erasures. With events
    // in every cycle the two reads add up to a value that does not depend on
    // the counter's own latency, and it is one less if a clear loses an
    // increment of its own cycle.
    train = cycle + 20;
    schedule_low(train, 40);
    wait_until(train + 8);
    axi_read(ADDR_ERASURE_COUNT, 0, first_value, read_edge, status);
    wait_until(train + 19);
    axi_write(ADDR_ERASURE_COUNT, 0, 4'h1, 0, 0, 0, accept_edge, status);
    wait_until(train + 80);
    read_register(ADDR_ERASURE_COUNT, second_value);
    $display("erasures: %0d read at edge %0d, clear applied at edge %0d, %0d read after", first_value,
             read_edge + 2, accept_edge + 1, second_value);
    if (first_value < 1 || first_value > 39 || second_value < 1 || second_value > 39)
      fail("the erasure run did not straddle the read and the clear");
    if (first_value + second_value != 40 + (read_edge + 2) - (accept_edge + 1))
      fail($sformatf("ERASURE_COUNT lost or doubled an event at its clear (%0d + %0d)",
                     first_value, second_value));
  endtask

  // Register map, byte strobes, unmapped addresses, write and read ordering
  // and the handshake in all its orders
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    int status;
    int read_status;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h02C, 12'h04C, 12'h050, 12'h100, 12'h7FC,
                                   12'h800, 12'h804, 12'hFFC};

    bring_up(1'b1);
    expect_defaults("reset value");
    expect_register(ADDR_STATUS, 0, "STATUS reset value");
    expect_register(ADDR_ERASURE_COUNT, 0, "ERASURE_COUNT reset value");

    // Unmapped addresses read zero and ignore writes
    foreach (unmapped[i])
      write_register(unmapped[i], 32'hFFFF_FFFF);
    write_register(12'h804, 32'h0);
    write_register(12'h808, 32'h1230);
    foreach (unmapped[i])
      expect_register(unmapped[i], 0, "unmapped address");
    expect_defaults("after writes to unmapped addresses");

    // Address bits 1:0 are ignored
    write_register(12'h00B, 32'h1230);
    expect_register(12'h009, 32'h1230, "FRAME through address 0x009");
    expect_register(12'h006, 32'h1, "CTRL through address 0x006");

    // Unused bits read zero, read-only registers ignore writes
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1, "CTRL unused bits");
    write_register(ADDR_FRAME, 32'hFFFF_FFFF);
    expect_register(ADDR_FRAME, 32'hFFF0, "FRAME unused bits");
    write_register(ADDR_DETECT, 32'hFFFF_FFFF);
    expect_register(ADDR_DETECT, 32'h1FF, "DETECT_THRESHOLD unused bits");
    write_register(ADDR_VERIFY, 32'hFFFF_FFFF);
    expect_register(ADDR_VERIFY, 32'h1FF, "VERIFY_THRESHOLD unused bits");
    write_register(ADDR_COUNTS, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNTS, 32'h0F0F, "COUNTS unused bits");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE unused bits");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS written with ones and no cause");
    if (irq !== 1'b0)
      fail("irq high with no cause");
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_PARAMS, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_PARAMS, taps, "PARAMS after a write");
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL.ENABLE cleared");
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_FRAME, 32'h0);
    expect_register(ADDR_FRAME, 32'h10, "a CODEWORD_LENGTH of 0 is stored as 1");

    // Byte strobes
    write_register(ADDR_FRAME, 32'h0800);
    write_register(ADDR_FRAME, 32'hABCD, 4'b0001);
    expect_register(ADDR_FRAME, 32'h08C0, "FRAME byte 0 alone");
    write_register(ADDR_FRAME, 32'h1200, 4'b0010);
    expect_register(ADDR_FRAME, 32'h12C0, "FRAME byte 1 alone");
    write_register(ADDR_FRAME, 32'hFFFF_FFFF, 4'b0000);
    expect_register(ADDR_FRAME, 32'h12C0, "FRAME with no strobe");
    write_register(ADDR_FRAME, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDR_FRAME, 32'h12C0, "FRAME with the upper strobes alone");
    write_register(ADDR_DETECT, 32'h0C0);
    write_register(ADDR_DETECT, 32'h1FF, 4'b0010);
    expect_register(ADDR_DETECT, 32'h1C0, "DETECT_THRESHOLD byte 1 alone");
    write_register(ADDR_COUNTS, 32'h0302);
    write_register(ADDR_COUNTS, 32'h0F0F, 4'b0010);
    expect_register(ADDR_COUNTS, 32'h0F02, "COUNTS byte 1 alone");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_IRQ_ENABLE, 32'hF, 4'b1110);
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE without byte 0");

    // Counters clear on a write with any strobe, never without
    @(drive_phase);
    slot_valid = 1'b0;
    wait_cycles(5);
    slot_valid = 1'b1;
    wait_cycles(10);
    expect_register(ADDR_ERASURE_COUNT, 5, "ERASURE_COUNT after five erased cycles");
    write_register(ADDR_ERASURE_COUNT, 32'hFFFF_FFFF, 4'b0000);
    expect_register(ADDR_ERASURE_COUNT, 5, "ERASURE_COUNT after a write with no strobe");
    write_register(ADDR_ERASURE_COUNT, 32'h0, 4'b1000);
    expect_register(ADDR_ERASURE_COUNT, 0, "ERASURE_COUNT after a write with one strobe");

    // A read and a write of one register taken at the same edge
    write_register(ADDR_DETECT, 32'h055);
    fork
      axi_write(ADDR_DETECT, 32'h0AA, 4'hF, 0, 0, 0, write_edge, status);
      axi_read(ADDR_DETECT, 0, read_data, read_edge, read_status);
    join
    if (write_edge != read_edge)
      fail($sformatf("write and read taken at edges %0d and %0d", write_edge, read_edge));
    if (read_data !== 32'h0AA)
      fail($sformatf("a read taken with a write returns 0x%03x, the write comes first", read_data));

    // A read one edge before a write sees the old value, one edge after the new
    fork
      axi_read(ADDR_DETECT, 0, read_data, read_edge, read_status);
      begin
        wait_cycles(2);
        axi_write(ADDR_DETECT, 32'h033, 4'hF, 0, 0, 0, write_edge, status);
      end
    join
    if (write_edge != read_edge + 2)
      fail($sformatf("write and read taken at edges %0d and %0d, planned two apart", write_edge,
                     read_edge));
    if (read_data !== 32'h0AA)
      fail($sformatf("a read taken before a write returns 0x%03x", read_data));
    fork
      axi_write(ADDR_DETECT, 32'h044, 4'hF, 0, 0, 0, write_edge, status);
      begin
        wait_cycles(2);
        axi_read(ADDR_DETECT, 0, read_data, read_edge, read_status);
      end
    join
    if (read_edge != write_edge + 2)
      fail($sformatf("write and read taken at edges %0d and %0d, planned two apart", write_edge,
                     read_edge));
    if (read_data !== 32'h044)
      fail($sformatf("a read taken after a write returns 0x%03x", read_data));

    // Address and data apart, in both orders, and a slow response channel
    axi_write(ADDR_VERIFY, 32'h011, 4'hF, 0, 3, 0, write_edge, status);
    expect_register(ADDR_VERIFY, 32'h011, "write with the address first");
    axi_write(ADDR_VERIFY, 32'h022, 4'hF, 4, 0, 0, write_edge, status);
    expect_register(ADDR_VERIFY, 32'h022, "write with the data first");
    axi_write(ADDR_VERIFY, 32'h033, 4'hF, 2, 1, 5, write_edge, status);
    expect_register(ADDR_VERIFY, 32'h033, "write with a late bready");
    axi_read(ADDR_VERIFY, 6, read_data, read_edge, read_status);
    if (read_data !== 32'h033)
      fail("read with a late rready");

    // Reads and writes of different registers at the same time
    fork
      axi_write(ADDR_COUNTS, 32'h0504, 4'hF, 1, 0, 2, write_edge, status);
      axi_read(ADDR_VERIFY, 1, read_data, read_edge, read_status);
    join
    if (read_data !== 32'h033)
      fail("read beside a write of another register");
    expect_register(ADDR_COUNTS, 32'h0504, "COUNTS beside a read");
    if (handshakes_in_reset != 0)
      fail("handshakes completed while the port was in reset");
  endtask

  // Resets at their minimum length asserted in every core cycle of a
  // register transfer and in the cycles just before it, alone and together.
  // The transfer is held across the reset: it must be taken before the
  // port closes or at the first edge after it opens, never in between.
  task automatic test_resets();
    int trial = 0;
    int held = 0;
    int dropped = 0;

    bring_up(1'b1);
    expect_defaults("after a reset from a random start");

    for (int kind = 0; kind < 3; kind++) begin
      for (int is_read = 0; is_read < 2; is_read++) begin
        for (int offset = -8; offset <= 6; offset++) begin
          int accept_edge = -1;
          int status = AXI_OK;
          int origin;
          int request_edge;
          logic [31:0] data = '0;
          logic [31:0] expected;
          logic [31:0] before_value;
          logic [31:0] target;
          bit core_kind = kind != 1;
          bit axi_kind = kind != 0;
          string label;

          trial++;
          label = $sformatf("reset trial %0d (%s reset, %s, reset in cycle %0d of the transfer)",
                            trial, kind == 0 ? "core" : kind == 1 ? "AXI" : "both",
                            is_read ? "read" : "write", offset);
          before_value = 32'h100 + trial;
          target = 32'h080 + trial;
          write_register(ADDR_DETECT, before_value);
          write_register(ADDR_FRAME, 32'h0200);
          if (!cycle[0])
            @(drive_phase);
          origin = cycle;
          request_edge = axi_edge_at_or_after(origin + max_int(offset, 0) + 1) + 2;
          fork
            begin
              wait_cycles(max_int(-offset, 0));
              if (is_read)
                axi_read(ADDR_ID, 0, data, accept_edge, status);
              else
                axi_write(ADDR_DETECT, target, 4'hF, 0, 0, 0, accept_edge, status);
            end
            begin
              wait_cycles(max_int(offset, 0));
              fork
                if (core_kind) core_reset_pulse(CORE_RESET_MIN);
                if (axi_kind) axi_reset_pulse(AXI_RESET_MIN);
              join
            end
          join
          while (cycle < port_open_edge() + 2)
            @(drive_phase);

          if (port_blocked(accept_edge))
            fail({label, ": transfer taken while the port was in reset"});
          if (is_read && status == AXI_OK && data !== ID_VALUE)
            fail($sformatf("%s: ID read 0x%08x", label, data));
          if (status == AXI_DROPPED && !(axi_kind && accept_edge <= request_edge))
            fail({label, ": response dropped without an AXI reset"});
          if (status == AXI_OK && axi_kind && accept_edge <= request_edge
              && accept_edge + 4 > request_edge)
            fail({label, ": response given after the AXI reset"});
          if (status == AXI_TIMEOUT)
            fail({label, ": transfer never completed"});
          if (accept_edge == port_open_edge())
            held++;
          if (status == AXI_DROPPED)
            dropped++;

          // A write taken before a core reset is applied and then cleared.
          // One taken at the edge where the AXI request rises is never applied.
          if (core_kind) begin
            expected = (!is_read && accept_edge >= port_open_edge()) ? target : default_detect;
            expect_register(ADDR_FRAME, 32'h800, {label, ": FRAME"});
          end else begin
            expected = (is_read || accept_edge == request_edge) ? before_value : target;
            expect_register(ADDR_FRAME, 32'h200, {label, ": FRAME kept"});
          end
          expect_register(ADDR_DETECT, expected, {label, ": DETECT_THRESHOLD"});
        end
      end
    end
    if (handshakes_in_reset != 0)
      fail($sformatf("%0d handshakes completed while the port was in reset", handshakes_in_reset));
    $display("resets: %0d trials, %0d transfers held across a reset, %0d responses dropped", trial,
             held, dropped);
    if (held == 0 || dropped == 0)
      fail("the reset trials never held a transfer or never dropped a response");
  endtask

  // Bench-made trials at any offset

  // A trial lays markers with chosen metrics over a zero stream, scores every
  // cycle and offset with the formula of the specification, follows the lock
  // rules on those scores, and compares every strobe, the lock level and the
  // STATUS read after it. The rules must decide nothing in the QUIET cycles
  // after a trial, so the restart that ends it needs no exact cycle.
  localparam int TRIAL_WORDS = 1024;
  localparam int QUIET = 32;
  localparam int NO_LOCK = -1;
  localparam int ANY_OUTCOME = -2;

  typedef struct packed {
    int detection;
    int offset;
    logic [31:0][3:0] metric;
  } trial_marker_t;

  trial_marker_t trial_markers[$];
  logic [79:0] trial_word [TRIAL_WORDS];
  int trial_origin = 0;
  bit trial_active = 1'b0;
  int trial_from = NEVER;
  int trial_until = NEVER;
  bit trial_strobe [int];
  bit trial_lock [int];
  int trial_hits[$];
  int trial_number = 0;
  int trial_frame = 48;
  int trial_verify_count = 1;
  int trial_miss_limit = 1;

  bit outcome_ever_locked;
  int outcome_offset;
  int outcome_state;
  int outcome_candidates;

  function automatic int metric_at(int word, int slot);
    int index = word - trial_origin;
    logic [79:0] value;
    if (index < 0 || index >= TRIAL_WORDS)
      return 0;
    value = trial_word[index];
    return int'(value[4 * slot +: 4]);
  endfunction

  // S(t, o) of the specification for a marker whose last word is t
  function automatic int spec_score(int t, int offset);
    int sum = 0;
    for (int k = MARKER_SYMBOLS - taps; k < MARKER_SYMBOLS; k++) begin
      int slot = offset + MARKER_PULSE[k];
      if (offset == 0)
        sum += metric_at(t - 31 + k, MARKER_PULSE[k]);
      else if (slot >= 20)
        sum += metric_at(t - 31 + k, slot - 20);
      else
        sum += metric_at(t - 32 + k, slot);
    end
    return sum;
  endfunction

  // B(t), with O(t) the lowest offset that reaches it
  function automatic int spec_best(int t, output int best_offset);
    int best = -1;
    best_offset = 0;
    for (int offset = 0; offset < 20; offset++) begin
      int score = spec_score(t, offset);
      if (score > best) begin
        best = score;
        best_offset = offset;
      end
    end
    return best;
  endfunction

  // Slot of the pulse of marker symbol k, counted from slot 0 of word 0
  function automatic int pulse_position(int detection, int offset, int k);
    return 20 * (detection - 32) + (offset == 0 ? 20 : offset) + 20 * k + MARKER_PULSE[k];
  endfunction

  // Where pulses of two markers meet, the slot keeps the higher metric
  function automatic void build_stream();
    foreach (trial_word[i])
      trial_word[i] = '0;
    foreach (trial_markers[i]) begin
      trial_marker_t marker = trial_markers[i];
      for (int k = 0; k < MARKER_SYMBOLS; k++) begin
        int position = pulse_position(marker.detection, marker.offset, k);
        int index = position / 20 - trial_origin;
        int slot = position % 20;
        if (index < 0 || index >= TRIAL_WORDS) begin
          fail($sformatf("trial %0d: marker at %0d is outside the stream", trial_number,
                         marker.detection));
          return;
        end
        if (marker.metric[k] > trial_word[index][4 * slot +: 4])
          trial_word[index][4 * slot +: 4] = marker.metric[k];
      end
    end
  endfunction

  function automatic int add_marker(int detection, int offset, int metric);
    trial_marker_t marker;
    marker.detection = detection;
    marker.offset = offset;
    for (int k = 0; k < MARKER_SYMBOLS; k++)
      marker.metric[k] = 4'(metric);
    trial_markers.push_back(marker);
    return trial_markers.size() - 1;
  endfunction

  // The same marker one frame or more later
  function automatic int repeat_marker(int index, int detection);
    trial_marker_t marker = trial_markers[index];
    marker.detection = detection;
    trial_markers.push_back(marker);
    return trial_markers.size() - 1;
  endfunction

  function automatic int own_score(int index);
    return spec_score(trial_markers[index].detection, trial_markers[index].offset);
  endfunction

  function automatic bit shared_pulse(int index, int position);
    foreach (trial_markers[i]) begin
      if (i != index) begin
        for (int k = 0; k < MARKER_SYMBOLS; k++) begin
          if (pulse_position(trial_markers[i].detection, trial_markers[i].offset, k) == position)
            return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Takes one step of metric off each of `units` summed pulses that no other
  // marker shares, starting at symbol `start`, so that only this marker's own
  // score drops, by exactly `units`
  function automatic void lower_marker(int index, int units, int start);
    trial_marker_t marker = trial_markers[index];
    int done = 0;
    for (int step = 0; step < 15 * MARKER_SYMBOLS && done < units; step++) begin
      int k = MARKER_SYMBOLS - taps + (start + step) % taps;
      if (marker.metric[k] > 1
          && !shared_pulse(index, pulse_position(marker.detection, marker.offset, k))) begin
        marker.metric[k] = marker.metric[k] - 1;
        done++;
      end
    end
    trial_markers[index] = marker;
    if (done < units)
      fail($sformatf("trial %0d: marker %0d cannot be lowered by %0d", trial_number, index, units));
  endfunction

  // Lowers one marker or the other until own_score(y) - own_score(x) = difference
  function automatic void match_scores(int x, int y, int difference);
    int gap;
    build_stream();
    gap = own_score(y) - own_score(x) - difference;
    if (gap > 0)
      lower_marker(y, gap, 3 * trial_number);
    else if (gap < 0)
      lower_marker(x, -gap, 5 * trial_number);
    build_stream();
    if (own_score(y) - own_score(x) != difference)
      fail($sformatf("trial %0d: scores %0d and %0d, planned %0d apart", trial_number,
                     own_score(x), own_score(y), difference));
  endfunction

  function automatic void note_hit(int n);
    trial_strobe[n + STROBE_LATENCY] = 1'b1;
    trial_hits.push_back(n);
    count_marker++;
  endfunction

  // The lock rules of the specification, cycle by cycle, on the trial's scores
  function automatic void predict_trial(int first, int last, int detect, int verify);
    bit locked = 1'b0;
    int lock_offset = 0;
    int lock_due = 0;
    int misses = 0;
    bit valid [4] = '{4{1'b0}};
    int offset [4];
    int score [4];
    int due [4];
    int hits [4];
    int detected [4];

    outcome_ever_locked = 1'b0;
    outcome_offset = -1;
    for (int n = first; n <= last + QUIET; n++) begin
      bit decided = 1'b0;
      int due_slot = -1;
      int best_offset;
      int best;

      if (locked) begin
        if (n == lock_due) begin
          decided = 1'b1;
          lock_due = n + trial_frame;
          if (spec_score(n, lock_offset) >= verify) begin
            misses = 0;
            note_hit(n);
          end else begin
            misses++;
            count_miss++;
            causes |= CAUSE_MISSED;
            if (misses >= at_least_one(trial_miss_limit)) begin
              locked = 1'b0;
              misses = 0;
              count_lost++;
              causes |= CAUSE_LOST;
            end
          end
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (valid[i] && due[i] == n) begin
            if (due_slot >= 0)
              fail($sformatf("trial %0d: two candidates due in cycle %0d", trial_number, n));
            due_slot = i;
          end
        end
        best = spec_best(n, best_offset);
        if (due_slot >= 0) begin
          decided = 1'b1;
          if (spec_score(n, offset[due_slot]) >= verify) begin
            hits[due_slot]++;
            if (hits[due_slot] >= at_least_one(trial_verify_count)) begin
              locked = 1'b1;
              lock_offset = offset[due_slot];
              lock_due = n + trial_frame;
              misses = 0;
              for (int i = 0; i < 4; i++)
                valid[i] = 1'b0;
              note_hit(n);
              causes |= CAUSE_ACQUIRED;
              outcome_ever_locked = 1'b1;
              outcome_offset = lock_offset;
            end else begin
              due[due_slot] = n + trial_frame;
            end
          end else begin
            valid[due_slot] = 1'b0;
            count_false++;
          end
        end else if (best >= detect) begin
          int young = -1;
          int free = -1;
          decided = 1'b1;
          for (int i = 0; i < 4; i++) begin
            if (valid[i] && hits[i] == 0 && n - detected[i] < YOUNG_WINDOW)
              young = i;
          end
          for (int i = 3; i >= 0; i--) begin
            if (!valid[i])
              free = i;
          end
          if (young >= 0) begin
            if (best > score[young]) begin
              offset[young] = best_offset;
              score[young] = best;
              due[young] = n + trial_frame;
            end
          end else if (free >= 0) begin
            valid[free] = 1'b1;
            offset[free] = best_offset;
            score[free] = best;
            due[free] = n + trial_frame;
            hits[free] = 0;
            detected[free] = n;
          end else begin
            count_overflow++;
            causes |= CAUSE_OVERFLOW;
          end
        end
      end

      if (decided && n > last)
        fail($sformatf("trial %0d: the rules still decide in cycle %0d, after the trial", trial_number,
                       n));
      if (n <= last)
        trial_lock[n + STROBE_LATENCY] = locked;
    end

    outcome_candidates = 0;
    for (int i = 0; i < 4; i++)
      outcome_candidates += valid[i];
    if (locked)
      outcome_state = misses > 0 ? 3 : 2;
    else
      outcome_state = outcome_candidates > 0 ? 1 : 0;
  endfunction

  always @(drive_phase) begin
    if (trial_active) begin
      automatic int index = cycle - trial_origin;
      slot_valid = 1'b1;
      slot_metric = (index >= 0 && index < TRIAL_WORDS) ? trial_word[index] : '0;
    end
  end

  always @(sample_phase) begin
    if (trial_active && cycle >= trial_from && cycle <= trial_until) begin
      if (rng_strobe !== trial_strobe.exists(cycle))
        fail($sformatf("trial %0d: rng_strobe %b, expected %b", trial_number, rng_strobe,
                       trial_strobe.exists(cycle)));
      if (trial_lock.exists(cycle) && rng_lock !== trial_lock[cycle])
        fail($sformatf("trial %0d: rng_lock %b, expected %b", trial_number, rng_lock,
                       trial_lock[cycle]));
      if ({dec_valid, dec_cw_start, dec_symbol} !== '0)
        fail($sformatf("trial %0d: decoder port active before any codeword", trial_number));
      if (rng_strobe === 1'b1) begin
        automatic int last_hit = -1;
        foreach (trial_hits[i]) begin
          if (trial_hits[i] <= cycle)
            last_hit = trial_hits[i];
        end
        print_latency(cycle, last_hit);
      end
    end
  end

  // The stream of the next trial starts 40 cycles from now, room for the
  // three writes that set it up
  function automatic int trial_begin();
    trial_markers.delete();
    trial_origin = cycle + 40;
    trial_number++;
    return trial_origin;
  endfunction

  // Runs the laid markers with the given thresholds up to cycle `last`, and
  // fails if the rules do not give the lock that the trial was planned for
  task automatic trial_run(string label, int detect, int verify, int last, int planned_offset);
    logic [31:0] data;
    int first = trial_origin;

    build_stream();
    trial_strobe.delete();
    trial_lock.delete();
    trial_hits.delete();
    predict_trial(first, last, detect, verify);
    if (planned_offset == NO_LOCK && outcome_ever_locked)
      fail($sformatf("trial %0d (%s): planned without a lock, the rules lock at %0d", trial_number,
                     label, outcome_offset));
    if (planned_offset >= 0 && outcome_offset != planned_offset)
      fail($sformatf("trial %0d (%s): planned to lock at offset %0d, the rules give %0d",
                     trial_number, label, planned_offset, outcome_offset));

    // The restart goes first, so no lock of the last trial is due before it applies
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_DETECT, detect);
    write_register(ADDR_VERIFY, verify);
    if (cycle >= first)
      fail($sformatf("trial %0d: set-up ran into its stream", trial_number));
    trial_from = first;
    trial_until = last + STROBE_LATENCY;
    trial_active = 1'b1;
    wait_until(last + STROBE_LATENCY + 1);
    read_register(ADDR_STATUS, data);
    if (data[1:0] != outcome_state[1:0] || data[2] != (outcome_state >= 2)
        || data[18:16] != outcome_candidates[2:0]
        || (outcome_ever_locked && data[12:8] != outcome_offset[4:0]))
      fail($sformatf("trial %0d (%s): STATUS 0x%08x, expected state %0d, %0d candidates, offset %0d",
                     trial_number, label, data, outcome_state, outcome_candidates, outcome_offset));
    trial_active = 1'b0;
    slot_metric = '0;
  endtask

  task automatic trial_frame_length(int codeword);
    write_register(ADDR_FRAME, codeword);
    trial_frame = MARKER_SYMBOLS + codeword;
  endtask

  // A test after the first in a run starts from both resets again
  task automatic begin_bench_test();
    own_active = 1'b0;
    trial_active = 1'b0;
    if (brought_up)
      reset_both(1'b1);
    else
      bring_up(1'b1);
    write_register(ADDR_COUNTS, 32'h0101);
    trial_verify_count = 1;
    trial_miss_limit = 1;
  endtask

  // Two offsets in one detection cycle, the lower one's marker brought to
  // `level` and the higher one's to `level + difference`
  task automatic contest(int low, int high, int level, int difference);
    int t = trial_begin() + 40;
    int x = add_marker(t, low, 15);
    int y = add_marker(t, high, 15);
    int best;
    build_stream();
    lower_marker(x, own_score(x) - level, trial_number);
    match_scores(x, y, difference);
    best = own_score(y) > own_score(x) ? own_score(y) : own_score(x);
    void'(repeat_marker(x, t + trial_frame));
    void'(repeat_marker(y, t + trial_frame));
    trial_run($sformatf("offsets %0d and %0d at %0d and %0d", low, high, own_score(x), own_score(y)),
              best, best, t + trial_frame + 10, difference > 0 ? high : low);
  endtask

  task automatic test_scores();
    int across [6][2] = '{'{4, 5}, '{9, 10}, '{14, 15}, '{0, 19}, '{3, 13}, '{7, 17}};
    int low [$];
    int high [$];
    int mask = 1;

    begin_bench_test();
    trial_frame_length(16);

    // 15 on every pulse scores 15 x MARKER_TAPS at exactly that threshold.
    // With one bit taken out of every tap, one above the score must not detect.
    for (int offset = 0; offset < 20; offset++) begin
      int t = trial_begin() + 40;
      int full;
      int highest = 0;
      void'(add_marker(t, offset, 15));
      void'(add_marker(t + trial_frame, offset, 15));
      build_stream();
      full = spec_score(t, offset);
      if (full != 15 * taps)
        fail($sformatf("offset %0d: the bench scores its marker %0d", offset, full));
      trial_run($sformatf("offset %0d, full marker", offset), full, full, t + trial_frame + 10,
                offset);

      t = trial_begin() + 40;
      for (int pattern = 0; pattern < 4; pattern++) begin
        int index = add_marker(t + 40 * pattern, offset, 15);
        for (int k = 0; k < MARKER_SYMBOLS; k++)
          trial_markers[index].metric[k] = 4'(15 - (1 << ((k + pattern) % 4)));
      end
      build_stream();
      for (int pattern = 0; pattern < 4; pattern++)
        highest = max_int(highest, spec_score(t + 40 * pattern, offset));
      trial_run($sformatf("offset %0d, one bit out of every tap", offset), highest + 1,
                highest + 1, t + 130, NO_LOCK);
    end

    // Every pair inside each group of five, and pairs across the groups.
    // Each pair meets tied and one apart, each at two levels whose bits are
    // complements (level and mask - level, with level even), so a compare
    // that takes any bit of either score wrongly picks the wrong winner or
    // a score below the threshold in at least one of the four.
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = i + 1; j < 5; j++) begin
          low.push_back(5 * group + i);
          high.push_back(5 * group + j);
        end
      end
    end
    foreach (across[i]) begin
      low.push_back(across[i][0]);
      high.push_back(across[i][1]);
    end
    while (mask < 15 * taps)
      mask = 2 * mask + 1;
    foreach (low[i]) begin
      int level = ((5 * mask) / 8 + i) & ~1;
      contest(low[i], high[i], level, 0);
      contest(low[i], high[i], mask - level, 0);
      contest(low[i], high[i], level, 1);
      contest(low[i], high[i], mask - level - 1, 1);
    end
    expect_counters("scores and contests");
    $display("scores: %0d trials", trial_number);
  endtask

  // A young candidate in each place of the list, met by a later detection of
  // equal score (kept) or of one more (replaced), at both parities of the
  // score. Then a full list, a lock lost by a miss, every counter cleared by
  // a write, and two counters run into saturation.
  task automatic test_candidates();
    logic [11:0] counters [6] = '{ADDR_MARKER_COUNT, ADDR_MISS_COUNT, ADDR_LOCK_LOST_COUNT,
                                  ADDR_FALSE_COUNT, ADDR_OVERFLOW_COUNT, ADDR_ERASURE_COUNT};
    logic [31:0] value;

    begin_bench_test();
    trial_frame_length(112);

    for (int place = 0; place < 4; place++) begin
      for (int difference = 0; difference < 2; difference++) begin
        for (int parity = 0; parity < 2; parity++) begin
          int base = trial_begin();
          int first_a = base + 40 + 33 * place;
          int offset_a = (2 + 5 * place + 3 * parity) % 20;
          int offset_b = (offset_a + 7 + difference) % 20;
          int first_b = first_a + 3 + 2 * place + parity;
          int a;
          int b;
          int threshold;
          for (int i = 0; i < place; i++)
            void'(add_marker(base + 40 + 33 * i, (7 * i + 1) % 20, 15));
          a = add_marker(first_a, offset_a, 15);
          b = add_marker(first_b, offset_b, 15);
          lower_marker(a, 20 + 11 * place + 5 * difference, trial_number);
          build_stream();
          if (own_score(a) % 2 != parity)
            lower_marker(a, 1, trial_number + 7);
          match_scores(a, b, difference);
          threshold = own_score(a) - 50;
          void'(repeat_marker(a, first_a + trial_frame));
          void'(repeat_marker(b, first_b + trial_frame));
          trial_run($sformatf("young candidate in place %0d at %0d, then %0d", place, own_score(a),
                              own_score(b)),
                    threshold, threshold, first_b + trial_frame + 10,
                    difference > 0 ? offset_b : offset_a);
        end
      end
    end

    begin
      int base = trial_begin();
      for (int i = 0; i < 5; i++)
        void'(add_marker(base + 40 + 33 * i, 4 * i, 15));
      trial_run("five detections for four places", 15 * taps, 15 * taps,
                base + 40 + 33 * 3 + trial_frame + 10, NO_LOCK);
    end
    begin
      int t = trial_begin() + 40;
      void'(add_marker(t, 11, 15));
      void'(add_marker(t + trial_frame, 11, 15));
      trial_run("lock lost at its first miss", 15 * taps, 15 * taps, t + 2 * trial_frame + 10, 11);
    end
    @(drive_phase);
    slot_valid = 1'b0;
    wait_cycles(3);
    slot_valid = 1'b1;
    count_erasure += 3;
    wait_cycles(8);
    expect_counters("candidate trials");
    expect_register(ADDR_IRQ_STATUS, causes, "IRQ_STATUS after the candidate trials");

    // Every counter cleared by a write with one strobe, never without one
    foreach (counters[i]) begin
      read_register(counters[i], value);
      if (value == 0)
        fail($sformatf("counter 0x%03x has nothing to clear", counters[i]));
      write_register(counters[i], 32'hFFFF_FFFF, 4'b0000);
      expect_register(counters[i], value, "a counter after a write with no strobe");
      write_register(counters[i], 32'hFFFF_FFFF, 4'(1 << (i % 4)));
      expect_register(counters[i], 0, "a counter after a write with one strobe");
    end

    // With both thresholds at 0 every cycle detects, so a full list overflows
    // in every cycle while the erasures count too. The longest frame keeps
    // the candidates from falling due before both counters saturate.
    write_register(ADDR_FRAME, 32'hFFF0);
    write_register(ADDR_COUNTS, 32'h030F);
    write_register(ADDR_VERIFY, 32'h0);
    write_register(ADDR_DETECT, 32'h0);
    write_register(ADDR_CTRL, 32'h1);
    @(drive_phase);
    slot_valid = 1'b0;
    wait_cycles(65800);
    expect_register(ADDR_OVERFLOW_COUNT, 32'hFFFF, "OVERFLOW_COUNT saturated");
    expect_register(ADDR_ERASURE_COUNT, 32'hFFFF, "ERASURE_COUNT saturated");
    expect_register(ADDR_FALSE_COUNT, 0, "FALSE_CANDIDATE_COUNT while the list holds");
    slot_valid = 1'b1;
  endtask

  // Scan mode with scan_en low: each reset port acts without its
  // synchronizer, so the windows close and open one edge after the port,
  // and a core reset drops rng_lock in the cycle it begins
  task automatic test_scan();
    logic [31:0] value;
    int t;
    int full;

    begin_bench_test();
    trial_frame_length(16);
    t = trial_begin() + 40;
    void'(add_marker(t, 7, 15));
    void'(add_marker(t + trial_frame, 7, 15));
    full = 15 * taps;
    trial_run("lock before scan mode", full, full, t + trial_frame + 10, 7);

    @(drive_phase);
    scan_mode = 1'b1;
    wait_cycles(2);
    if (rng_lock !== 1'b1)
      fail("rng_lock is low before the core reset in scan mode");
    fork
      pulse_with_held_read(1'b1, 1'b0, ADDR_DETECT, value);
      begin
        @(sample_phase);
        if (rng_lock !== 1'b0)
          fail("rng_lock is still high in the first cycle of a core reset in scan mode");
      end
    join
    if (value !== default_detect)
      fail($sformatf("DETECT_THRESHOLD reads 0x%03x after a core reset in scan mode", value));
    expect_status(0, 0, "STATUS after a core reset in scan mode");

    write_register(ADDR_DETECT, 32'h0AB);
    pulse_with_held_read(1'b0, 1'b1, ADDR_DETECT, value);
    if (value !== 32'h0AB)
      fail($sformatf("DETECT_THRESHOLD reads 0x%03x after an AXI reset alone in scan mode", value));

    pulse_with_held_read(1'b1, 1'b1, ADDR_DETECT, value);
    if (value !== default_detect)
      fail($sformatf("DETECT_THRESHOLD reads 0x%03x after both resets in scan mode", value));
    own_defaults();
    expect_defaults("registers after both resets in scan mode");
    if (handshakes_in_reset != 0)
      fail("handshakes completed while the port was in reset");
  endtask

  // Run selection

  function automatic void split_list(string list, ref string items[$]);
    string current = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        items.push_back(current);
        current = "";
      end else begin
        current = {current, string'(list[i])};
      end
    end
    if (current.len() > 0)
      items.push_back(current);
  endfunction

  initial begin
    automatic string test = "";
    automatic string cases = "";
    automatic string names[$];
    automatic string tests[$];
    automatic int axi_reset_at = -1;
    automatic int core_reset_at = -1;
    automatic int expect_offset = -1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", cases));
    void'($value$plusargs("axi_reset_at=%d", axi_reset_at));
    void'($value$plusargs("core_reset_at=%d", core_reset_at));
    void'($value$plusargs("lock_offset=%d", expect_offset));
    void'($value$plusargs("taps=%d", case_taps));

    split_list(cases, names);
    split_list(test, tests);

    if (names.size() > 0) begin
      bring_up(1'b0);
      foreach (names[i])
        run_case(names[i], test == "workload", (i == names.size() - 1) ? axi_reset_at : -1,
                 (i == names.size() - 1) ? core_reset_at : -1, expect_offset);
    end else begin
      foreach (tests[i]) begin
        case (tests[i])
          "framing": test_framing();
          "banks": test_banks();
          "lock": test_lock();
          "overflow": test_overflow();
          "registers": test_registers();
          "resets": test_resets();
          "scores": test_scores();
          "candidates": test_candidates();
          "scan": test_scan();
          default: fail($sformatf("no case and no known test ('%s')", tests[i]));
        endcase
      end
      if (tests.size() == 0)
        fail("no case and no test");
    end
    wait_cycles(4);
    finish_run();
  end

endmodule
