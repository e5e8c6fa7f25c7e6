// Reset request for one clock domain, asserted and released on its clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synced_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced_n)
  );

  // Scan mode takes the port directly, so that shifting through the synchronizer resets nothing
  assign rst_n_out = scan_mode ? rst_n_in : synced_n;

endmodule
