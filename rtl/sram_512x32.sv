// 512 x 32 SRAM macro on port 0, with port 1 tied off
module sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write_enable),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),

    // Port 1 is unused. Its clock is tied high, not low: with the clock low the port's wordline
    // enable follows a chip-select flop that never loads, so a row could stay selected from power-up.
    .clk1   (1'b1),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
