// Register port reset on reg_clk.
module mcl_reg_reset (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic async_reset_n,   // asserted with reg_rst_n, gates only reg_ack
  output logic port_reset_n     // synchronous on both edges
);

  // SYNCHRONIZER
  mcl_reset_sync u_sync (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (async_reset_n)
  );

  // SYNCHRONOUS RESET
  always_ff @(posedge reg_clk) begin
    port_reset_n <= async_reset_n;
  end

endmodule
