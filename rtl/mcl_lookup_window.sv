// Lookup window with in-order retirement and the head select.
module mcl_lookup_window #(
  parameter int WINDOW = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // allocation
  input  logic            allocate_valid,
  input  logic [5:0]      allocate_slot,
  input  logic [15:0]     allocate_tag,
  input  logic [9:0]      allocate_iif,
  input  logic [31:0]     allocate_source,
  input  logic [31:0]     allocate_group,
  input  logic [4:0]      allocate_length,
  input  logic [2:0][7:0] allocate_target,

  // dispatch, by slice
  output logic [WINDOW-1:0]                 head_mask,
  output logic [7:0][WINDOW-1:0][2:0]       field_request,
  output logic [7:0][WINDOW-1:0][3:0]       cross_request,
  input  logic [7:0][WINDOW-1:0][2:0]       field_sent,
  input  logic [7:0][WINDOW-1:0][3:0]       cross_sent,
  output logic [WINDOW-1:0][31:0]           slot_source,
  output logic [WINDOW-1:0][31:0]           slot_group,
  output logic [WINDOW-1:0][4:0]            slot_length,
  output logic [WINDOW-1:0][2:0][11:0]      slot_class,

  // results, by slice
  input  logic [7:0]       field_valid,
  input  logic [7:0][5:0]  field_slot,
  input  logic [7:0][2:0]  field_kind,
  input  logic [7:0]       field_hit,
  input  logic [7:0]       field_error,
  input  logic [7:0][11:0] field_class,
  input  logic [7:0][2:0]  field_slice_part,
  input  logic [7:0]       cross_valid,
  input  logic [7:0][5:0]  cross_slot,
  input  logic [7:0][3:0]  cross_kind,
  input  logic [7:0]       cross_hit,
  input  logic [7:0]       cross_error,
  input  logic [7:0][9:0]  cross_rpf_iif,
  input  logic [7:0][15:0] cross_index,

  // retirement
  input  logic        result_ready,
  output logic        retire,
  output logic [15:0] head_tag,
  output logic [9:0]  head_iif,
  output logic        head_error,
  output logic [2:0]  head_match,
  output logic [9:0]  head_rpf_iif,
  output logic [15:0] head_index
);

  logic [WINDOW-1:0] head;   // one-hot
  logic [WINDOW-1:0] slot_valid;
  logic [WINDOW-1:0] slot_complete;
  logic [WINDOW-1:0][15:0] slot_tag;
  logic [WINDOW-1:0][9:0]  slot_iif;
  logic [WINDOW-1:0]       slot_error;
  logic [WINDOW-1:0][2:0]  slot_match;
  logic [WINDOW-1:0][9:0]  slot_rpf_iif;
  logic [WINDOW-1:0][15:0] slot_index;

  // SLOTS
  for (genvar j = 0; j < WINDOW; j++) begin : g_slot
    logic [2:0][7:0] field_request_slot;
    logic [3:0][7:0] cross_request_slot;
    logic [2:0][7:0] field_sent_slot;
    logic [3:0][7:0] cross_sent_slot;
    logic [7:0]      field_strobe;
    logic [7:0]      cross_strobe;

    for (genvar s = 0; s < 8; s++) begin : g_link
      assign field_strobe[s] = field_valid[s] & (field_slot[s] == 6'(j));
      assign cross_strobe[s] = cross_valid[s] & (cross_slot[s] == 6'(j));
      for (genvar k = 0; k < 3; k++) begin : g_field_kind
        assign field_sent_slot[k][s] = field_sent[s][j][k];
        assign field_request[s][j][k] = field_request_slot[k][s];
      end
      for (genvar k = 0; k < 4; k++) begin : g_cross_kind
        assign cross_sent_slot[k][s] = cross_sent[s][j][k];
        assign cross_request[s][j][k] = cross_request_slot[k][s];
      end
    end

    mcl_lookup_slot u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .allocate         (allocate_valid && allocate_slot == 6'(j)),
      .allocate_tag     (allocate_tag),
      .allocate_iif     (allocate_iif),
      .allocate_source  (allocate_source),
      .allocate_group   (allocate_group),
      .allocate_length  (allocate_length),
      .allocate_target  (allocate_target),
      .field_sent       (field_sent_slot),
      .cross_sent       (cross_sent_slot),
      .field_strobe     (field_strobe),
      .field_kind       (field_kind),
      .field_hit        (field_hit),
      .field_error      (field_error),
      .field_class      (field_class),
      .field_slice_part (field_slice_part),
      .cross_strobe     (cross_strobe),
      .cross_kind       (cross_kind),
      .cross_hit        (cross_hit),
      .cross_error      (cross_error),
      .cross_rpf_iif    (cross_rpf_iif),
      .cross_index      (cross_index),
      .retire           (retire & head[j]),
      .valid            (slot_valid[j]),
      .complete         (slot_complete[j]),
      .field_request    (field_request_slot),
      .cross_request    (cross_request_slot),
      .tag              (slot_tag[j]),
      .iif              (slot_iif[j]),
      .source           (slot_source[j]),
      .group            (slot_group[j]),
      .length           (slot_length[j]),
      .class_id         (slot_class[j]),
      .error            (slot_error[j]),
      .match            (slot_match[j]),
      .rpf_iif          (slot_rpf_iif[j]),
      .index            (slot_index[j])
    );
  end

  // HEAD POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= WINDOW'(1);
      head_mask <= '1;
    end else if (retire) begin
      head <= {head[WINDOW-2:0], head[WINDOW-1]};
      head_mask <= head[WINDOW-1] ? '1 : (head_mask & ~head);
    end
  end

  assign retire = |(head & slot_complete) & result_ready;

  // HEAD SELECT
  always_comb begin
    head_tag = '0;
    head_iif = '0;
    head_error = 1'b0;
    head_match = '0;
    head_rpf_iif = '0;
    head_index = '0;
    for (int j = 0; j < WINDOW; j++) begin
      head_tag = head_tag | (slot_tag[j] & {16{head[j]}});
      head_iif = head_iif | (slot_iif[j] & {10{head[j]}});
      head_error = head_error | (slot_error[j] & head[j]);
      head_match = head_match | (slot_match[j] & {3{head[j]}});
      head_rpf_iif = head_rpf_iif | (slot_rpf_iif[j] & {10{head[j]}});
      head_index = head_index | (slot_index[j] & {16{head[j]}});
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
      assert ($onehot(head))
        else $error("window head is not one-hot");
      assert (slot_valid == '0 || (slot_valid & head) != '0)
        else $error("window head is not the oldest slot");
      assert (!(allocate_valid && allocate_slot >= 6'(WINDOW)))
        else $error("slot number outside the window");
    end
  end

endmodule
