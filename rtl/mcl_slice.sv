// Bank slice of the multicast lookup engine: two probe walkers over three arrays.
module mcl_slice
  import mcl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Field queries and table commands
  input  logic        fq_valid,
  input  logic [1:0]  fq_cmd,
  input  logic [31:0] fq_data,
  input  logic [5:0]  fq_slot,
  output logic        fq_credit,

  // Crossproduct queries
  input  logic        xq_valid,
  input  logic [1:0]  xq_kind,
  input  logic [23:0] xq_key,
  input  logic [5:0]  xq_slot,
  output logic        xq_credit,

  // Field results and table responses
  output logic        fr_valid,
  output logic [1:0]  fr_kind,
  output logic [5:0]  fr_slot,
  output logic        fr_hit,
  output logic        fr_error,
  output logic [15:0] fr_data,

  // Crossproduct results
  output logic        xr_valid,
  output logic [1:0]  xr_kind,
  output logic [5:0]  xr_slot,
  output logic        xr_hit,
  output logic        xr_error,
  output logic [9:0]  xr_rpf_iif,
  output logic [15:0] xr_index
);

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic        field_in_valid;
  logic [1:0]  field_in_cmd;
  logic [31:0] field_in_data;
  logic [5:0]  field_in_slot;
  logic        cross_in_valid;
  logic [1:0]  cross_in_kind;
  logic [23:0] cross_in_key;
  logic [5:0]  cross_in_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      field_in_valid <= 1'b0;
      field_in_cmd <= '0;
      field_in_data <= '0;
      field_in_slot <= '0;
      cross_in_valid <= 1'b0;
      cross_in_kind <= '0;
      cross_in_key <= '0;
      cross_in_slot <= '0;
    end else begin
      field_in_valid <= fq_valid;
      field_in_cmd <= fq_cmd;
      field_in_data <= fq_data;
      field_in_slot <= fq_slot;
      cross_in_valid <= xq_valid;
      cross_in_kind <= xq_kind;
      cross_in_key <= xq_key;
      cross_in_slot <= xq_slot;
    end
  end

  // BUCKET HASH
  // The bucket is hashed as a beat enters and is queued with it. This keeps the FIFO read and the
  // hash in different cycles.
  logic [15:0] field_in_hash;
  logic [15:0] cross_in_hash;

  assign field_in_hash = probe_hash({1'b0, field_in_cmd}, field_in_data);
  assign cross_in_hash = probe_hash({1'b1, cross_in_kind}, {8'h00, cross_in_key});

  // FIELD QUERY FIFO
  // An empty FIFO is bypassed to keep the probe latency at four cycles.
  logic        field_fifo_empty;
  logic        field_fifo_full;
  logic        field_fifo_push;
  logic [47:0] field_fifo_head;
  logic        field_head_valid;
  logic [1:0]  field_head_cmd;
  logic [31:0] field_head_data;
  logic [5:0]  field_head_slot;
  logic [7:0]  field_head_bucket;
  logic        field_pop;
  logic        field_probe_pop;
  logic        table_pop;

  assign field_pop = field_probe_pop | table_pop;
  assign field_fifo_push = field_in_valid & ~(field_fifo_empty & field_pop);

  mcl_slice_queue #(
    .WIDTH (48)
  ) u_field_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_first  (field_fifo_push),
    .data_first  ({field_in_cmd, field_in_data, field_in_slot, field_in_hash[7:0]}),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (field_pop & ~field_fifo_empty),
    .empty       (field_fifo_empty),
    .full        (field_fifo_full),
    .count       (),
    .head        (field_fifo_head)
  );

  assign field_head_valid = ~field_fifo_empty | field_in_valid;

  always_comb begin
    if (field_fifo_empty) begin
      {field_head_cmd, field_head_data, field_head_slot, field_head_bucket} =
        {field_in_cmd, field_in_data, field_in_slot, field_in_hash[7:0]};
    end else begin
      {field_head_cmd, field_head_data, field_head_slot, field_head_bucket} = field_fifo_head;
    end
  end

  mcl_slice_credit u_field_credit (
    .clk     (clk),
    .reset_n (reset_n),
    .freed   (field_pop),
    .credit  (fq_credit)
  );

  // CROSSPRODUCT QUERY FIFO
  logic        cross_fifo_empty;
  logic        cross_fifo_full;
  logic        cross_fifo_push;
  logic [39:0] cross_fifo_head;
  logic        cross_head_valid;
  logic [1:0]  cross_head_kind;
  logic [23:0] cross_head_key;
  logic [5:0]  cross_head_slot;
  logic [7:0]  cross_head_bucket;
  logic        cross_pop;

  assign cross_fifo_push = cross_in_valid & ~(cross_fifo_empty & cross_pop);

  mcl_slice_queue #(
    .WIDTH (40)
  ) u_cross_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_first  (cross_fifo_push),
    .data_first  ({cross_in_kind, cross_in_key, cross_in_slot, cross_in_hash[7:0]}),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (cross_pop & ~cross_fifo_empty),
    .empty       (cross_fifo_empty),
    .full        (cross_fifo_full),
    .count       (),
    .head        (cross_fifo_head)
  );

  assign cross_head_valid = ~cross_fifo_empty | cross_in_valid;

  always_comb begin
    if (cross_fifo_empty) begin
      {cross_head_kind, cross_head_key, cross_head_slot, cross_head_bucket} =
        {cross_in_kind, cross_in_key, cross_in_slot, cross_in_hash[7:0]};
    end else begin
      {cross_head_kind, cross_head_key, cross_head_slot, cross_head_bucket} = cross_fifo_head;
    end
  end

  mcl_slice_credit u_cross_credit (
    .clk     (clk),
    .reset_n (reset_n),
    .freed   (cross_pop),
    .credit  (xq_credit)
  );

  // TABLE COMMANDS
  logic        table_idle;
  logic        table_field_claim;
  logic        table_cross_claim;
  logic        table_write;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic        table_over_request;
  logic        table_over_force;
  logic        table_over_grant;
  logic [7:0]  chain_limit;
  logic        response_valid;
  logic [1:0]  response_beat;
  logic        response_last;
  logic [15:0] response_data;
  logic [63:0] field_read_data;
  logic [63:0] cross_read_data;
  logic [63:0] over_read_data;

  mcl_slice_table u_table (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .command_valid   (field_head_valid & (field_head_cmd == FQ_TABLE)),
    .command_data    (field_head_data),
    .command_beat    (field_head_slot[1:0]),
    .command_pop     (table_pop),
    .idle            (table_idle),
    .field_claim     (table_field_claim),
    .cross_claim     (table_cross_claim),
    .array_write     (table_write),
    .array_index     (table_index),
    .write_data      (table_write_data),
    .field_read_data (field_read_data),
    .cross_read_data (cross_read_data),
    .over_request    (table_over_request),
    .over_force      (table_over_force),
    .over_grant      (table_over_grant),
    .over_read_data  (over_read_data),
    .chain_limit     (chain_limit),
    .response_valid  (response_valid),
    .response_beat   (response_beat),
    .response_last   (response_last),
    .response_data   (response_data)
  );

  // FIELD WALKER
  // A table command blocks the field probes behind it until it has been answered.
  logic        field_bucket_enable;
  logic        field_bucket_write;
  logic [7:0]  field_bucket_address;
  logic        field_over_request;
  logic [7:0]  field_over_address;
  logic        field_over_grant;
  logic        field_result_valid;
  logic [1:0]  field_result_kind;
  logic [5:0]  field_result_slot;
  logic        field_result_hit;
  logic        field_result_error;
  logic [11:0] field_result_class;

  mcl_slice_walker #(
    .KEY_BITS  (32),
    .KIND_HIGH (1'b0),
    .DATA_LOW  (16),
    .DATA_BITS (CLASS_BITS)
  ) u_field_walker (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .probe_valid      (field_head_valid & (field_head_cmd != FQ_TABLE) & table_idle),
    .probe_kind       (field_head_cmd),
    .probe_key        (field_head_data),
    .probe_slot       (field_head_slot),
    .probe_bucket     (field_head_bucket),
    .probe_pop        (field_probe_pop),
    .table_claim      (table_field_claim),
    .table_write      (table_write),
    .table_address    (table_index),
    .bucket_enable    (field_bucket_enable),
    .bucket_write     (field_bucket_write),
    .bucket_address   (field_bucket_address),
    .bucket_read_data (field_read_data),
    .over_request     (field_over_request),
    .over_address     (field_over_address),
    .over_grant       (field_over_grant),
    .over_read_data   (over_read_data),
    .chain_limit      (chain_limit),
    .result_ready     (~response_valid),
    .result_valid     (field_result_valid),
    .result_kind      (field_result_kind),
    .result_slot      (field_result_slot),
    .result_hit       (field_result_hit),
    .result_error     (field_result_error),
    .result_data      (field_result_class)
  );

  // CROSSPRODUCT WALKER
  logic        cross_bucket_enable;
  logic        cross_bucket_write;
  logic [7:0]  cross_bucket_address;
  logic        cross_over_request;
  logic [7:0]  cross_over_address;
  logic        cross_over_grant;
  logic        cross_result_valid;
  logic [1:0]  cross_result_kind;
  logic [5:0]  cross_result_slot;
  logic        cross_result_hit;
  logic        cross_result_error;
  logic [25:0] cross_result_route;   // RPF interface and result index

  mcl_slice_walker #(
    .KEY_BITS  (24),
    .KIND_HIGH (1'b1),
    .DATA_LOW  (10),
    .DATA_BITS (26)
  ) u_cross_walker (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .probe_valid      (cross_head_valid),
    .probe_kind       (cross_head_kind),
    .probe_key        (cross_head_key),
    .probe_slot       (cross_head_slot),
    .probe_bucket     (cross_head_bucket),
    .probe_pop        (cross_pop),
    .table_claim      (table_cross_claim),
    .table_write      (table_write),
    .table_address    (table_index),
    .bucket_enable    (cross_bucket_enable),
    .bucket_write     (cross_bucket_write),
    .bucket_address   (cross_bucket_address),
    .bucket_read_data (cross_read_data),
    .over_request     (cross_over_request),
    .over_address     (cross_over_address),
    .over_grant       (cross_over_grant),
    .over_read_data   (over_read_data),
    .chain_limit      (chain_limit),
    .result_ready     (1'b1),
    .result_valid     (cross_result_valid),
    .result_kind      (cross_result_kind),
    .result_slot      (cross_result_slot),
    .result_hit       (cross_result_hit),
    .result_error     (cross_result_error),
    .result_data      (cross_result_route)
  );

  // OVERFLOW PORT
  logic       over_enable;
  logic       over_write;
  logic [7:0] over_address;

  mcl_slice_over_port u_over_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .field_request (field_over_request),
    .field_address (field_over_address),
    .field_grant   (field_over_grant),
    .cross_request (cross_over_request),
    .cross_address (cross_over_address),
    .cross_grant   (cross_over_grant),
    .table_request (table_over_request),
    .table_force   (table_over_force),
    .table_write   (table_write),
    .table_address (table_index),
    .table_grant   (table_over_grant),
    .ram_enable    (over_enable),
    .ram_write     (over_write),
    .ram_address   (over_address)
  );

  // ARRAYS
  mcl_sram_256x64 u_field_ram (
    .clk        (clk),
    .enable     (field_bucket_enable),
    .write      (field_bucket_write),
    .address    (field_bucket_address),
    .write_data (table_write_data),
    .read_data  (field_read_data)
  );

  mcl_sram_256x64 u_cross_ram (
    .clk        (clk),
    .enable     (cross_bucket_enable),
    .write      (cross_bucket_write),
    .address    (cross_bucket_address),
    .write_data (table_write_data),
    .read_data  (cross_read_data)
  );

  mcl_sram_256x64 u_over_ram (
    .clk        (clk),
    .enable     (over_enable),
    .write      (over_write),
    .address    (over_address),
    .write_data (table_write_data),
    .read_data  (over_read_data)
  );

  // FIELD RESULT REGISTER
  // Table response beats go first. Field results wait in the walker queue.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fr_valid <= 1'b0;
      fr_kind <= '0;
      fr_slot <= '0;
      fr_hit <= 1'b0;
      fr_error <= 1'b0;
      fr_data <= '0;
    end else if (response_valid) begin
      fr_valid <= 1'b1;
      fr_kind <= FR_TABLE;
      fr_slot <= {3'b000, response_last, response_beat};
      fr_hit <= 1'b0;
      fr_error <= 1'b0;
      fr_data <= response_data;
    end else begin
      fr_valid <= field_result_valid;
      fr_kind <= field_result_valid ? field_result_kind : 2'b00;
      fr_slot <= field_result_valid ? field_result_slot : 6'd0;
      fr_hit <= field_result_valid & field_result_hit;
      fr_error <= field_result_valid & field_result_error;
      fr_data <= field_result_valid ? {4'h0, field_result_class} : 16'h0000;
    end
  end

  // CROSSPRODUCT RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xr_valid <= 1'b0;
      xr_kind <= '0;
      xr_slot <= '0;
      xr_hit <= 1'b0;
      xr_error <= 1'b0;
      xr_rpf_iif <= '0;
      xr_index <= '0;
    end else begin
      xr_valid <= cross_result_valid;
      xr_kind <= cross_result_valid ? cross_result_kind : 2'b00;
      xr_slot <= cross_result_valid ? cross_result_slot : 6'd0;
      xr_hit <= cross_result_valid & cross_result_hit;
      xr_error <= cross_result_valid & cross_result_error;
      xr_rpf_iif <= cross_result_valid ? cross_result_route[25:16] : 10'd0;
      xr_index <= cross_result_valid ? cross_result_route[15:0] : 16'h0000;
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

  field_fifo_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(field_fifo_push && field_fifo_full))
    else $error("field query FIFO written while full");

  cross_fifo_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(cross_fifo_push && cross_fifo_full))
    else $error("crossproduct query FIFO written while full");

endmodule
