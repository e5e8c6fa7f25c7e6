// Quiet simulation model of the kit's sky130_sram_2kbyte_1rw1r_32x512_8
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;
  // Accepted so that an instance that sets it still elaborates; this model never prints.
  parameter VERBOSE = 0;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [NUM_WMASKS-1:0] wmask0;
  input [ADDR_WIDTH-1:0] addr0;
  input [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input clk1;
  input csb1;
  input [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_q;
  reg web0_q;
  reg [NUM_WMASKS-1:0] wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [DATA_WIDTH-1:0] din0_q;
  reg csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;

  integer lane;

  // Inputs are registered at the rising edge. The read data turns unknown
  // T_HOLD after every rising edge, whether or not the port is selected,
  // as in the kit's model.
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // Port 0 write, byte masked, at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < NUM_WMASKS; lane = lane + 1) begin
        if (wmask0_q[lane])
          mem[addr0_q][lane*8 +: 8] = din0_q[lane*8 +: 8];
      end
    end
  end

  // Port 0 read
  always @(negedge clk0) begin
    if (!csb0_q && web0_q)
      dout0 <= #(DELAY) mem[addr0_q];
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #(DELAY) mem[addr1_q];
  end

endmodule
