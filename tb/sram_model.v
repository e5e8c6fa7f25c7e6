// Quiet simulation model of the kit's sky130_sram_2kbyte_1rw1r_32x512_8
`timescale 1ns/1ps

// Access record that the testbench reads. Every instance enrolls itself by
// its path; nothing is recorded until the testbench arms the record.
package sram_record;

  localparam int INSTANCES = 16;
  localparam int WORDS = 512;

  bit armed = 1'b0;
  int enrolled = 0;
  string path [INSTANCES];
  bit written [INSTANCES][WORDS];
  bit read_back [INSTANCES][WORDS];
  logic [31:0] contents [INSTANCES][WORDS];
  longint signature [INSTANCES];
  realtime port0_time [INSTANCES];
  realtime port1_time [INSTANCES];
  int port1_selects [INSTANCES];
  int both_ports [INSTANCES];

  // Selections of all instances at one clock edge
  realtime edge_time = -1.0;
  int edge_writes = 0;
  int edge_reads = 0;
  int crowded_edges = 0;

  function automatic int enroll(string name);
    if (enrolled >= INSTANCES)
      return -1;
    path[enrolled] = name;
    enrolled++;
    return enrolled - 1;
  endfunction

  function automatic void arm();
    for (int i = 0; i < INSTANCES; i++) begin
      for (int a = 0; a < WORDS; a++) begin
        written[i][a] = 1'b0;
        read_back[i][a] = 1'b0;
        contents[i][a] = '0;
      end
      signature[i] = 0;
      port0_time[i] = -1.0;
      port1_time[i] = -1.0;
      port1_selects[i] = 0;
      both_ports[i] = 0;
    end
    edge_time = -1.0;
    edge_writes = 0;
    edge_reads = 0;
    crowded_edges = 0;
    armed = 1'b1;
  endfunction

  function automatic void count_at_edge(bit write);
    if ($realtime != edge_time) begin
      edge_time = $realtime;
      edge_writes = 0;
      edge_reads = 0;
    end
    if (write)
      edge_writes++;
    else
      edge_reads++;
    if ((write && edge_writes == 3) || (!write && edge_reads == 3))
      crowded_edges++;
  endfunction

  // Called at a rising edge of clk0 with csb0 low
  function automatic void select0(int id, bit write, int address);
    if (!armed || id < 0)
      return;
    signature[id] = signature[id] * 64'd1000003 + longint'($realtime * 1000.0) * 1024
                    + longint'(address) * 2 + longint'(write);
    if (port1_time[id] == $realtime)
      both_ports[id]++;
    port0_time[id] = $realtime;
    count_at_edge(write);
  endfunction

  // Called at a rising edge of clk1 with csb1 low
  function automatic void select1(int id);
    if (!armed || id < 0)
      return;
    port1_selects[id]++;
    if (port0_time[id] == $realtime)
      both_ports[id]++;
    port1_time[id] = $realtime;
    count_at_edge(1'b0);
  endfunction

  function automatic void wrote(int id, int address, logic [31:0] word);
    if (!armed || id < 0)
      return;
    written[id][address] = 1'b1;
    contents[id][address] = word;
  endfunction

  function automatic void read(int id, int address);
    if (!armed || id < 0)
      return;
    if (written[id][address])
      read_back[id][address] = 1'b1;
  endfunction

endpackage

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
  int record_id;

  initial record_id = sram_record::enroll($sformatf("%m"));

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
    if (csb0 === 1'b0)
      sram_record::select0(record_id, web0 === 1'b0, int'(addr0));
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    if (csb1 === 1'b0)
      sram_record::select1(record_id);
  end

  // Port 0 write, byte masked, at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < NUM_WMASKS; lane = lane + 1) begin
        if (wmask0_q[lane])
          mem[addr0_q][lane*8 +: 8] = din0_q[lane*8 +: 8];
      end
      sram_record::wrote(record_id, int'(addr0_q), mem[addr0_q]);
    end
  end

  // Port 0 read
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #(DELAY) mem[addr0_q];
      sram_record::read(record_id, int'(addr0_q));
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #(DELAY) mem[addr1_q];
      sram_record::read(record_id, int'(addr1_q));
    end
  end

endmodule
