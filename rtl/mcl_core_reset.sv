// Core reset: synchronizer, 16-cycle synchronous reset and the per-arm slice resets.
module mcl_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic async_reset_n,   // asserted with rst_n, gates only req_ready and res_valid
  output logic core_reset_n,    // synchronous on both edges
  output logic west_reset_n,    // u_slice0 to u_slice3
  output logic south_reset_n    // u_slice4 to u_slice7
);

  localparam int STRETCH = 16;

  logic reset_seen_n;
  logic [STRETCH-2:0] stretch;
  (* keep *) logic west_register_n;
  (* keep *) logic south_register_n;

  // SYNCHRONIZER
  mcl_reset_sync u_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (async_reset_n)
  );

  // SYNCHRONOUS RESET
  // The stretch is a thermometer of ones, not a counter, so that a reset held
  // for 16 cycles fills every stage and flushes an unknown power-up value.
  // A shorter first reset after power-up may end early or leave it unknown.
  always_ff @(posedge clk) begin
    reset_seen_n <= async_reset_n;

    if (core_reset_n) begin
      stretch <= '0;
    end else begin
      stretch <= {stretch[STRETCH-3:0], 1'b1};
    end

    if (!reset_seen_n) begin
      core_reset_n <= 1'b0;
    end else if (stretch[STRETCH-2]) begin
      core_reset_n <= 1'b1;
    end
  end

  // ARM RESETS
  // Two equal registers that synthesis must not merge, one placed at the root
  // of each arm.
  always_ff @(posedge clk) begin
    west_register_n <= core_reset_n;
    south_register_n <= core_reset_n;
  end

  assign west_reset_n = west_register_n;
  assign south_reset_n = south_register_n;

endmodule
