// Credit return of one query FIFO, one pulse a cycle.
module mcl_slice_credit (
  input  logic clk,
  input  logic reset_n,
  input  logic freed,    // one FIFO entry freed this cycle
  output logic credit
);

  logic [3:0] pending;
  logic       send;

  // The counter resets to the FIFO depth, which is returned once reset ends.
  assign send = (pending != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 4'(mcl_pkg::QUERY_DEPTH);
      credit <= 1'b0;
    end else begin
      pending <= pending - {3'b000, send} + {3'b000, freed};
      credit <= send;
    end
  end

  // CHECKS
  // Gate-level runs start every register from random values, and the
  // reset registers ahead of this unit pass a few of them on before the
  // real reset arrives, so the checks wait until the reset has been low
  // for 8 cycles in a row. A reset that is high or unknown restarts the
  // count, as in a four-state run before the first reset.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen;

  assign reset_seen = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_cycles <= (reset_n === 1'b0) ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  pending_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    pending <= 4'(mcl_pkg::QUERY_DEPTH))
    else $error("more credits pending than FIFO entries");

endmodule
