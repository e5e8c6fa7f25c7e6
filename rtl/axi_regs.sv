// AXI4-Lite slave on axi_clk. It holds the handshakes and the accepted address, data and strobes, and
// hands a write to core_regs by flipping write_toggle, which the core applies one core_clk edge later.
// A read is answered one axi_clk cycle after its address is taken, from the value core_regs shows then.
// Every ready is low while the core's reset request, the core reset or our own reset is seen.
module axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_request_n,
  input  logic        core_rst_n,

  input  logic [11:0] s_axi_awaddr,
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
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_toggle,
  output logic [9:0]  write_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_index,
  input  logic [31:0] read_value,
  input  logic        interrupt,
  output logic        irq
);

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Reset seen on either side
  logic blocked_next;

  assign blocked_next = ~(core_request_n & core_rst_n);

  // Write channel
  logic address_fire;
  logic data_fire;
  logic address_held;
  logic data_held;
  logic write_complete;
  logic write_done;
  logic bvalid_next;

  assign address_fire = s_axi_awvalid & s_axi_awready;
  assign data_fire = s_axi_wvalid & s_axi_wready;
  assign write_complete = (address_held | address_fire) & (data_held | data_fire);
  assign bvalid_next = write_done | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_done <= 1'b0;
      write_toggle <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_held <= (address_held | address_fire) & ~write_complete;
      data_held <= (data_held | data_fire) & ~write_complete;
      write_done <= write_complete;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= ~(address_held | address_fire) & ~write_complete & ~bvalid_next & ~blocked_next;
      s_axi_wready <= ~(data_held | data_fire) & ~write_complete & ~bvalid_next & ~blocked_next;
      if (write_complete) begin
        write_toggle <= ~write_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_fire) begin
      write_index <= s_axi_awaddr[11:2];
    end
  end

  // Write data and strobes
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_fire),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // Read channel
  logic read_fire;
  logic read_pending;
  logic rvalid_next;

  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_pending | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_pending <= read_fire;
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= ~read_fire & ~rvalid_next & ~blocked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_index <= s_axi_araddr[11:2];
    end
  end

  // Read data, sampled from the core flops one cycle after the address
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt;
    end
  end

endmodule
