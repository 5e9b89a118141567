// Credit counter of one slice query link.
module mcl_lookup_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,       // from the slice, registered here first
  input  logic take,         // beat loaded into the dispatch register
  output logic available,
  output logic room_three,   // enough for a table write
  output logic full
);

  import mcl_pkg::*;

  logic       credit_q;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count <= '0;
    end else begin
      credit_q <= credit;
      count <= count + 4'(credit_q) - 4'(take);
    end
  end

  assign available = (count != '0);
  assign room_three = (count >= 4'd3);
  assign full = (count == 4'(QUERY_DEPTH));

  // ASSERTIONS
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
      reset_cycles <= (rst_n === 1'b0) ? reset_cycles + 4'd1 : 4'd0;
    end
    if (rst_n && reset_seen) begin
      assert (!(take && count == '0))
        else $error("beat sent without a credit");
      assert (!(credit_q && !take && count == 4'(QUERY_DEPTH)))
        else $error("credit counter above the query depth");
      assert (count <= 4'(QUERY_DEPTH))
        else $error("credit counter out of range");
    end
  end

endmodule
