// Request register, field probe hashing and slot allocation.
module mcl_lookup_request #(
  parameter int WINDOW = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request link
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_group,
  input  logic [31:0] req_source,
  input  logic [9:0]  req_iif,
  input  logic [15:0] req_tag,
  input  logic [4:0]  cfg_group_len,
  input  logic        hold,

  input  logic        retire,
  output logic        empty,   // nothing accepted that has not retired

  // allocation
  output logic            allocate_valid,
  output logic [5:0]      allocate_slot,
  output logic [15:0]     allocate_tag,
  output logic [9:0]      allocate_iif,
  output logic [31:0]     allocate_source,
  output logic [31:0]     allocate_group,
  output logic [4:0]      allocate_length,
  output logic [2:0][7:0] allocate_target
);

  import mcl_pkg::*;

  logic       accept;
  logic [5:0] tail;
  logic [5:0] used;   // slots taken, from acceptance to retirement
  logic [5:0] used_next;

  assign accept = req_valid & req_ready;
  assign used_next = used + 6'(accept) - 6'(retire);

  // SLOT ACCOUNTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      allocate_valid <= 1'b0;
      used <= '0;
      tail <= '0;
    end else begin
      req_ready <= ~hold & (used_next < 6'(WINDOW));
      allocate_valid <= accept;
      used <= used_next;
      if (accept) begin
        tail <= (tail == 6'(WINDOW - 1)) ? 6'd0 : tail + 6'd1;
      end
    end
  end

  assign empty = (used == '0);

  // REQUEST REGISTER
  logic request_clk;

  mcl_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    allocate_slot <= tail;
    allocate_tag <= req_tag;
    allocate_iif <= req_iif;
    allocate_source <= req_source;
    allocate_group <= req_group;
    allocate_length <= cfg_group_len;
  end

  // FIELD PROBE SLICES
  logic [15:0] source_hash;
  logic [15:0] group_hash;
  logic [15:0] prefix_hash;

  assign source_hash = probe_hash(KIND_S32, allocate_source);
  assign group_hash = probe_hash(KIND_G32, allocate_group);
  assign prefix_hash = probe_hash(KIND_GL, allocate_group & group_mask(allocate_length));

  assign allocate_target[0] = 8'd1 << source_hash[10:8];
  assign allocate_target[1] = 8'd1 << group_hash[10:8];
  assign allocate_target[2] = 8'd1 << prefix_hash[10:8];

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
      assert (used <= 6'(WINDOW))
        else $error("more lookups accepted than window slots");
      assert (!(retire && used == '0))
        else $error("retirement from an empty window");
    end
  end

endmodule
