// Four-state run from an unknown start: no control output may be unknown once both resets are released
`timescale 1ns/100fs

module xprop_tb;

  localparam realtime CORE_HALF = 6.6665ns;
  localparam realtime AXI_HALF = 13.333ns;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int STIMULUS_WORDS = 8192;

  logic        core_clk = 1'b1;
  logic        axi_clk = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic [79:0] slot_metric = 'x;
  logic        slot_valid = 'x;
  logic        rng_strobe;
  logic        rng_lock;
  logic [63:0] dec_symbol;
  logic        dec_valid;
  logic        dec_cw_start;

  logic [11:0] s_axi_awaddr = 'x;
  logic [2:0]  s_axi_awprot = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic [2:0]  s_axi_arprot = 'x;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

  // Clocks high at the start, so that every AXI rising edge falls on a core rising edge
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AXI_HALF) axi_clk = ~axi_clk;

  // Functional mode, with the unused scan inputs left unknown
  anhinga_sdi dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .slot_metric   (slot_metric),
    .slot_valid    (slot_valid),
    .rng_strobe    (rng_strobe),
    .rng_lock      (rng_lock),
    .dec_symbol    (dec_symbol),
    .dec_valid     (dec_valid),
    .dec_cw_start  (dec_cw_start),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // Run settings
  int axi_reset_cycles = 4;
  int traffic_cycles = 5800;
  bit check_from_reset = 1'b0;
  string case_dir = "tests/cases/offset_4";

  logic [83:0] stimulus [STIMULUS_WORDS];
  logic [31:0] frame_setting;
  bit core_released = 1'b0;
  bit axi_released = 1'b0;
  bit checking = 1'b0;
  bit traffic_done = 1'b0;
  int cycle = 0;
  int core_cycle = 0;
  int violations = 0;

  initial begin
    int config_file;
    int address;
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    void'($value$plusargs("case=%s", case_dir));
    check_from_reset = $test$plusargs("check_from_reset");

    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    config_file = $fopen({case_dir, "/config.txt"}, "r");
    if (config_file == 0) $fatal(1, "cannot open %s/config.txt", case_dir);
    void'($fgets(case_dir, config_file));
    if ($fscanf(config_file, "%h %h", address, frame_setting) != 2 || address != 'h008) begin
      $fatal(1, "config.txt: expected a FRAME setting on its second line");
    end
    $fclose(config_file);
  end

  // Resets at their minimum lengths from time zero
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1ns core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #1ns;
    repeat (axi_reset_cycles) @(posedge axi_clk);
    #1ns axi_rst_n = 1'b1;
    axi_released = 1'b1;
  end

  // Slot words from the case, from the first cycle after the core reset port rises
  always @(posedge core_clk) begin
    if (core_released) begin
      if (cycle >= STIMULUS_WORDS || $isunknown(stimulus[cycle])) begin
        $fatal(1, "stimulus ran out at cycle %0d", cycle);
      end
      #1ns;
      slot_valid <= stimulus[cycle][80];
      slot_metric <= stimulus[cycle][79:0];
      cycle <= cycle + 1;
    end
  end

  // Checks, sampled between edges
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_released && axi_released) checking <= 1'b1;
  end

  int rdata_unknown = 0;
  int rdata_unknown_valid = 0;
  int symbol_unknown = 0;
  int symbol_first = -1;
  int symbol_last = -1;
  int rdata_first = -1;
  int rdata_last = -1;
  int checked_cycles = 0;
  int symbols_out = 0;
  int symbols_first = -1;

  always @(negedge core_clk) begin
    if (checking || check_from_reset) begin
      checked_cycles++;
      check_control("rng_strobe", rng_strobe);
      check_control("rng_lock", rng_lock);
      check_control("dec_valid", dec_valid);
      check_control("dec_cw_start", dec_cw_start);
      check_control("irq", irq);
      check_control("s_axi_awready", s_axi_awready);
      check_control("s_axi_wready", s_axi_wready);
      check_control("s_axi_bvalid", s_axi_bvalid);
      check_control("s_axi_bresp", ^s_axi_bresp);
      check_control("s_axi_arready", s_axi_arready);
      check_control("s_axi_rvalid", s_axi_rvalid);
      check_control("s_axi_rresp", ^s_axi_rresp);
      check_control("scan_out", ^scan_out);

      // Data outputs are only reported
      if (dec_valid === 1'b1) begin
        symbols_out++;
        if (symbols_first < 0) symbols_first = core_cycle;
      end
      if ($isunknown(dec_symbol)) begin
        symbol_unknown++;
        if (symbol_first < 0) symbol_first = core_cycle;
        symbol_last = core_cycle;
      end
      if ($isunknown(s_axi_rdata)) begin
        rdata_unknown++;
        if (s_axi_rvalid === 1'b1) rdata_unknown_valid++;
        if (rdata_first < 0) rdata_first = core_cycle;
        rdata_last = core_cycle;
      end
    end
  end

  task automatic check_control(string name, logic value);
    if ($isunknown(value)) begin
      violations++;
      if (violations <= 20) begin
        $display("ERROR: %s unknown in core cycle %0d (traffic cycle %0d)", name, core_cycle, cycle);
      end
    end
  endtask

  // AXI master, on the AXI clock
  task automatic axi_write(logic [11:0] address, logic [31:0] data, bit data_first);
    @(posedge axi_clk);
    #1ns;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    if (!data_first) begin
      s_axi_awaddr = address;
      s_axi_awprot = 3'b000;
      s_axi_awvalid = 1'b1;
    end
    fork
      begin
        if (data_first) begin
          @(posedge axi_clk);
          #1ns;
          s_axi_awaddr = address;
          s_axi_awprot = 3'b000;
          s_axi_awvalid = 1'b1;
        end
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        #1ns;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      begin
        do @(posedge axi_clk); while (s_axi_wready !== 1'b1);
        #1ns;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    join
    repeat ($urandom_range(2)) @(posedge axi_clk);
    #1ns s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    #1ns s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    @(posedge axi_clk);
    #1ns;
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #1ns;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    repeat ($urandom_range(2)) @(posedge axi_clk);
    #1ns s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    $display("read 0x%03h = 0x%08h at traffic cycle %0d", address, s_axi_rdata, cycle);
    #1ns s_axi_rready = 1'b0;
  endtask

  // Register traffic, with the first access in the first AXI cycle after both resets end
  initial begin
    wait (core_released && axi_released);
    $display("both resets released in core cycle %0d, checks from the next", core_cycle);
    axi_write(12'h008, frame_setting, 1'b0);
    axi_read(12'h000);
    axi_write(12'h028, 32'h0000_000f, 1'b1);
    axi_read(12'h008);
    while (cycle < traffic_cycles) begin
      axi_read(12'h020);
      axi_read(12'h030);
      repeat (40) @(posedge axi_clk);
    end
    axi_write(12'h024, 32'h0000_000f, 1'b0);
    axi_read(12'h024);
    traffic_done = 1'b1;
  end

  // Result
  initial begin
    wait (traffic_done);
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    if (symbol_unknown != 0) begin
      $display("note: dec_symbol unknown in %0d cycles, core cycles %0d to %0d", symbol_unknown,
               symbol_first, symbol_last);
    end else begin
      $display("note: dec_symbol never unknown");
    end
    if (rdata_unknown != 0) begin
      $display("note: s_axi_rdata unknown in %0d cycles (%0d with s_axi_rvalid high), core cycles %0d to %0d",
               rdata_unknown, rdata_unknown_valid, rdata_first, rdata_last);
    end else begin
      $display("note: s_axi_rdata never unknown");
    end
    $display("note: %0d symbols out from core cycle %0d, rng_lock %b, irq %b after %0d traffic cycles",
             symbols_out, symbols_first, rng_lock, irq, cycle);
    if (violations != 0) $fatal(1, "xprop: FAIL, %0d unknown control outputs in %0d cycles", violations,
                                checked_cycles);
    if (checked_cycles < traffic_cycles) $fatal(1, "xprop: FAIL, only %0d cycles checked", checked_cycles);
    $display("xprop: PASS, %0d cycles checked", checked_cycles);
    $finish;
  end

  // A run that stalls on a handshake must not end quietly
  initial begin
    #200us;
    $fatal(1, "xprop: FAIL, time-out at traffic cycle %0d", cycle);
  end

endmodule
