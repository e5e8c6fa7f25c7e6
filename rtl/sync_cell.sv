// Two-flop synchronizer
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // The first stage can go metastable, so it is kept a plain library flop and is left out of the scan chains by name
  sky130_fd_sc_hd__dfxtp_1 u_first (
    .CLK (clk),
    .D   (d),
    .Q   (first)
  );

  sky130_fd_sc_hd__dfxtp_1 u_second (
    .CLK (clk),
    .D   (first),
    .Q   (q)
  );

endmodule
