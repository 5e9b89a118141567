// Route merge with the RPF check and the result link buffer.
module mcl_lookup_result (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // head of the window
  input  logic        retire,
  input  logic [15:0] head_tag,
  input  logic [9:0]  head_iif,
  input  logic        head_error,
  input  logic [2:0]  head_match,
  input  logic [9:0]  head_rpf_iif,
  input  logic [15:0] head_index,
  output logic        ready,
  output logic        empty,

  // result link
  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_tag,
  output logic [2:0]  res_match,
  output logic        res_rpf_ok,
  output logic [9:0]  res_rpf_iif,
  output logic [15:0] res_index,
  output logic        res_error
);

  import mcl_pkg::*;

  typedef struct packed {
    logic [15:0] tag;
    logic [2:0]  match;
    logic        rpf_ok;
    logic [9:0]  rpf_iif;
    logic [15:0] index;
    logic        error;
  } result_t;

  // MERGE
  result_t merged;

  assign merged.tag = head_tag;
  assign merged.match = head_match;
  assign merged.rpf_ok = (head_match != MATCH_NONE) && (head_iif == head_rpf_iif);
  assign merged.rpf_iif = head_rpf_iif;
  assign merged.index = head_index;
  assign merged.error = head_error;

  // BUFFER CONTROL
  // Only the two valid flags and the output clock gate see res_ready, which arrives late in the cycle.
  logic    skid_valid;
  logic    advance;
  result_t skid;
  result_t held;

  assign advance = ~res_valid | res_ready;
  assign ready = ~skid_valid;
  assign empty = ~res_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= skid_valid | retire;
      skid_valid <= 1'b0;
    end else if (retire) begin
      skid_valid <= 1'b1;
    end
  end

  // SKID REGISTER
  logic skid_clk;

  mcl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (retire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= merged;
  end

  // OUTPUT REGISTER
  logic output_clk;

  mcl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((advance & (skid_valid | retire)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (skid_valid) begin
      held <= skid;
    end else begin
      held <= merged;
    end
  end

  assign res_tag = held.tag;
  assign res_match = held.match;
  assign res_rpf_ok = held.rpf_ok;
  assign res_rpf_iif = held.rpf_iif;
  assign res_index = held.index;
  assign res_error = held.error;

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
      assert (!(retire && skid_valid))
        else $error("result taken from the window while the buffer is full");
    end
  end

endmodule
