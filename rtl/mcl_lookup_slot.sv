// One slot of the lookup window.
module mcl_lookup_slot (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // allocation
  input  logic            allocate,
  input  logic [15:0]     allocate_tag,
  input  logic [9:0]      allocate_iif,
  input  logic [31:0]     allocate_source,
  input  logic [31:0]     allocate_group,
  input  logic [4:0]      allocate_length,
  input  logic [2:0][7:0] allocate_target,   // one-hot slice of each field probe

  // probes loaded into a dispatch register, by kind and slice
  input  logic [2:0][7:0] field_sent,
  input  logic [3:0][7:0] cross_sent,

  // field results addressed to this slot, by slice
  input  logic [7:0]       field_strobe,
  input  logic [7:0][2:0]  field_kind,       // one-hot
  input  logic [7:0]       field_hit,
  input  logic [7:0]       field_error,
  input  logic [7:0][11:0] field_class,
  input  logic [7:0][2:0]  field_slice_part,

  // crossproduct results addressed to this slot, by slice
  input  logic [7:0]       cross_strobe,
  input  logic [7:0][3:0]  cross_kind,       // one-hot, kind 4 first
  input  logic [7:0]       cross_hit,
  input  logic [7:0]       cross_error,
  input  logic [7:0][9:0]  cross_rpf_iif,
  input  logic [7:0][15:0] cross_index,

  input  logic retire,

  output logic             valid,
  output logic             complete,
  output logic [2:0][7:0]  field_request,
  output logic [3:0][7:0]  cross_request,
  output logic [15:0]      tag,
  output logic [9:0]       iif,
  output logic [31:0]      source,
  output logic [31:0]      group,
  output logic [4:0]       length,
  output logic [2:0][11:0] class_id,
  output logic             error,
  output logic [2:0]       match,
  output logic [9:0]       rpf_iif,
  output logic [15:0]      index
);

  import mcl_pkg::*;

  function automatic logic [2:0] empty_key_slice(input logic [2:0] kind);
    logic [15:0] hash;
    hash = probe_hash(kind, 32'd0);
    return hash[10:8];
  endfunction

  localparam logic [2:0] SG32_BASE = empty_key_slice(KIND_SG32);
  localparam logic [2:0] SGL_BASE = empty_key_slice(KIND_SGL);
  localparam logic [2:0] XG32_BASE = empty_key_slice(KIND_XG32);
  localparam logic [2:0] XGL_BASE = empty_key_slice(KIND_XGL);

  logic [2:0] field_returned;
  logic       started;
  logic [3:0] cross_waiting;
  logic [2:0] field_hit_q;
  logic [2:0][2:0] slice_part;

  // FIELD RESULT DECODE
  logic [2:0][7:0] field_select;
  logic [2:0]      field_write;
  logic            field_error_any;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 8; s++) begin
        field_select[k][s] = field_strobe[s] & field_kind[s][k];
      end
      field_write[k] = |field_select[k];
    end
    field_error_any = |(field_strobe & field_error);
  end

  // CROSSPRODUCT RESULT DECODE
  logic [7:0]      cross_good;
  logic [3:0][7:0] cross_select_kind;
  logic [3:0]      cross_arriving;
  logic [3:0]      cross_hit_arriving;
  logic [3:0]      cross_winner;
  logic [7:0]      cross_select;
  logic [2:0]      match_arriving;
  logic [9:0]      rpf_arriving;
  logic [15:0]     index_arriving;
  logic            cross_any;
  logic            cross_error_any;

  always_comb begin
    cross_good = cross_strobe & cross_hit & ~cross_error;
    cross_arriving = '0;
    cross_hit_arriving = '0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        cross_select_kind[k][s] = cross_strobe[s] & cross_kind[s][k];
      end
      cross_arriving = cross_arriving | (cross_kind[s] & {4{cross_strobe[s]}});
      cross_hit_arriving = cross_hit_arriving | (cross_kind[s] & {4{cross_good[s]}});
    end
    cross_any = |cross_strobe;
    cross_error_any = |(cross_strobe & cross_error);
  end

  // Most specific arriving hit, kind 4 first
  always_comb begin
    cross_winner[0] = cross_hit_arriving[0];
    cross_winner[1] = cross_hit_arriving[1] & ~cross_hit_arriving[0];
    cross_winner[2] = cross_hit_arriving[2] & ~|cross_hit_arriving[1:0];
    cross_winner[3] = cross_hit_arriving[3] & ~|cross_hit_arriving[2:0];
    if (cross_winner[0]) begin
      match_arriving = MATCH_SG32;
    end else if (cross_winner[1]) begin
      match_arriving = MATCH_SGL;
    end else if (cross_winner[2]) begin
      match_arriving = MATCH_XG32;
    end else if (cross_winner[3]) begin
      match_arriving = MATCH_XGL;
    end else begin
      match_arriving = MATCH_NONE;
    end
    rpf_arriving = '0;
    index_arriving = '0;
    for (int s = 0; s < 8; s++) begin
      cross_select[s] = cross_good[s] & |(cross_kind[s] & cross_winner);
      rpf_arriving = rpf_arriving | (cross_rpf_iif[s] & {10{cross_select[s]}});
      index_arriving = index_arriving | (cross_index[s] & {16{cross_select[s]}});
    end
  end

  // SECOND PASS
  logic       create;
  logic [3:0] cross_needed;
  logic [3:0][2:0] cross_slice;
  logic [3:0][7:0] cross_target;

  assign create = valid & (&field_returned) & ~started;

  assign cross_needed[0] = field_hit_q[0] & field_hit_q[1];
  assign cross_needed[1] = field_hit_q[0] & field_hit_q[2];
  assign cross_needed[2] = field_hit_q[1];
  assign cross_needed[3] = field_hit_q[2];

  assign cross_slice[0] = SG32_BASE ^ slice_part[0] ^ slice_part[1];
  assign cross_slice[1] = SGL_BASE ^ slice_part[0] ^ slice_part[2];
  assign cross_slice[2] = XG32_BASE ^ slice_part[1];
  assign cross_slice[3] = XGL_BASE ^ slice_part[2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cross_target[k] = (8'd1 << cross_slice[k]) & {8{cross_needed[k]}};
    end
  end

  // CONTROL
  logic control_clk;
  logic control_enable;

  assign control_enable = allocate | retire | (|field_strobe) | cross_any | create
                        | (|field_request) | (|cross_request) | ~rst_n;

  mcl_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      field_request <= '0;
      field_returned <= '0;
      started <= 1'b0;
      cross_request <= '0;
      cross_waiting <= '0;
      error <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
      field_request <= allocate_target;
      field_returned <= '0;
      started <= 1'b0;
      cross_request <= '0;
      cross_waiting <= '0;
      error <= 1'b0;
    end else begin
      if (retire) begin
        valid <= 1'b0;
      end
      field_request <= field_request & ~field_sent;
      field_returned <= field_returned | field_write;
      if (create) begin
        started <= 1'b1;
        cross_request <= cross_target;
        cross_waiting <= cross_needed;
      end else begin
        cross_request <= cross_request & ~cross_sent;
        cross_waiting <= cross_waiting & ~cross_arriving;
      end
      error <= error | field_error_any | cross_error_any;
    end
  end

  assign complete = valid & started & (cross_waiting == 4'd0);

  // REQUEST DATA
  logic request_clk;

  mcl_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tag <= allocate_tag;
    iif <= allocate_iif;
    source <= allocate_source;
    group <= allocate_group;
    length <= allocate_length;
  end

  // FIELD RESULTS
  for (genvar k = 0; k < 3; k++) begin : g_field
    logic field_clk;
    logic [11:0] class_arriving;
    logic [2:0]  part_arriving;
    logic        hit_stored;
    logic [11:0] class_stored;
    logic [2:0]  part_stored;

    always_comb begin
      class_arriving = '0;
      part_arriving = '0;
      for (int s = 0; s < 8; s++) begin
        class_arriving = class_arriving | (field_class[s] & {12{field_select[k][s]}});
        part_arriving = part_arriving | (field_slice_part[s] & {3{field_select[k][s]}});
      end
    end

    mcl_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_write[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    // An error ends the probe as a miss
    always_ff @(posedge field_clk) begin
      hit_stored <= |(field_select[k] & field_hit & ~field_error);
      class_stored <= class_arriving;
      part_stored <= part_arriving;
    end

    assign field_hit_q[k] = hit_stored;
    assign class_id[k] = class_stored;
    assign slice_part[k] = part_stored;
  end

  // BEST ROUTE
  logic best_clk;
  logic best_take;

  assign best_take = (match_arriving > match);

  mcl_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (allocate | cross_any | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!rst_n || allocate) begin
      match <= MATCH_NONE;
      rpf_iif <= '0;
      index <= '0;
    end else if (best_take) begin
      match <= match_arriving;
      rpf_iif <= rpf_arriving;
      index <= index_arriving;
    end
  end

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
      assert (!(allocate && valid))
        else $error("slot allocated while in use");
      assert (!(retire && !complete))
        else $error("slot retired before it is complete");
      for (int k = 0; k < 3; k++) begin
        assert ($onehot0(field_select[k]))
          else $error("two results for one field probe");
        assert (!(field_write[k] && (!valid || field_returned[k] || field_request[k] != '0)))
          else $error("field result for a probe that is not waiting");
      end
      for (int k = 0; k < 4; k++) begin
        assert ($onehot0(cross_select_kind[k]))
          else $error("two results for one crossproduct probe");
        assert (!(cross_arriving[k] && (!cross_waiting[k] || cross_request[k] != '0)))
          else $error("crossproduct result for a probe that is not waiting");
      end
    end
  end

endmodule
