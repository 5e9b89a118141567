// Arbitration of the overflow array port between the two walkers and table commands.
module mcl_slice_over_port (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       field_request,
  input  logic [7:0] field_address,
  output logic       field_grant,
  input  logic       cross_request,
  input  logic [7:0] cross_address,
  output logic       cross_grant,
  input  logic       table_request,
  input  logic       table_force,      // clear in progress
  input  logic       table_write,
  input  logic [7:0] table_address,
  output logic       table_grant,
  output logic       ram_enable,
  output logic       ram_write,
  output logic [7:0] ram_address
);

  logic       cross_first;   // cross walker lost the last conflict
  logic [3:0] table_wait;
  logic       table_urgent;
  logic       field_wins;
  logic       cross_wins;

  // GRANTS
  // Priority and urgency come from registers. Only the requests arrive late.
  assign table_urgent = table_force | table_wait[3];
  assign field_wins = field_request & (~cross_request | ~cross_first);
  assign cross_wins = cross_request & (~field_request | cross_first);
  assign field_grant = field_wins & ~table_urgent;
  assign cross_grant = cross_wins & ~table_urgent;
  assign table_grant = table_force | (table_request & (table_urgent | (~field_request & ~cross_request)));

  // ARRAY PORT
  assign ram_enable = field_grant | cross_grant | table_grant;
  assign ram_write = table_grant & table_write;

  always_comb begin
    if (table_urgent) begin
      ram_address = table_address;
    end else if (field_wins) begin
      ram_address = field_address;
    end else if (cross_request) begin
      ram_address = cross_address;
    end else begin
      ram_address = table_address;
    end
  end

  // CONFLICT STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cross_first <= 1'b0;
      table_wait <= '0;
    end else begin
      if (field_request && cross_request && !table_urgent) begin
        cross_first <= ~cross_first;
      end
      if (table_request && !table_grant) begin
        table_wait <= table_wait + 4'd1;
      end else begin
        table_wait <= '0;
      end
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

  one_grant: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    $onehot0({field_grant, cross_grant, table_grant}))
    else $error("overflow port granted twice");

  table_wait_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) table_wait <= 4'd8)
    else $error("table command waited too long for the overflow array");

endmodule
