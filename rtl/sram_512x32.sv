// 512 x 32 SRAM macro, written on port 0 and read on port 1
module sram_512x32 (
  input  logic        clk,
  input  logic        write_select,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_select),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
