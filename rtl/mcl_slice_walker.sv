// Probe walker of one bucket array and its chains in the overflow array.
module mcl_slice_walker #(
  parameter int   KEY_BITS = 32,
  parameter logic KIND_HIGH = 1'b0,   // kind bit 2 of every probe of this walker
  parameter int   DATA_LOW = 16,      // lowest entry bit of the result data
  parameter int   DATA_BITS = 12
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Probe at the query FIFO head
  input  logic                 probe_valid,
  input  logic [1:0]           probe_kind,
  input  logic [KEY_BITS-1:0]  probe_key,
  input  logic [5:0]           probe_slot,
  input  logic [7:0]           probe_bucket,
  output logic                 probe_pop,

  // Table access to the bucket array
  input  logic                 table_claim,
  input  logic                 table_write,
  input  logic [7:0]           table_address,

  // Bucket array
  output logic                 bucket_enable,
  output logic                 bucket_write,
  output logic [7:0]           bucket_address,
  input  logic [63:0]          bucket_read_data,

  // Overflow array
  output logic                 over_request,
  output logic [7:0]           over_address,
  input  logic                 over_grant,
  input  logic [63:0]          over_read_data,

  input  logic [7:0]           chain_limit,

  // Result
  input  logic                 result_ready,
  output logic                 result_valid,
  output logic [1:0]           result_kind,
  output logic [5:0]           result_slot,
  output logic                 result_hit,
  output logic                 result_error,
  output logic [DATA_BITS-1:0] result_data
);

  localparam int KEY_TOP = 59;   // entry key bits start here in both formats
  localparam int PROBE_BITS = 2 + KEY_BITS + 6;
  localparam int CHAIN_BITS = PROBE_BITS + 8;
  localparam int RESULT_BITS = 2 + 6 + 1 + 1 + DATA_BITS;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_COMPARE
  } walk_state_t;

  // PROBE INTAKE
  logic [3:0]  in_flight;   // probes between the FIFO and the result port
  logic        take;
  logic        result_send;

  assign take = probe_valid & ~table_claim & ~in_flight[3];
  assign probe_pop = take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {3'b000, take} - {3'b000, result_send};
    end
  end

  // ISSUE STAGE, bucket address register
  logic                  issue_valid;
  logic [PROBE_BITS-1:0] issue_probe;
  logic                  issue_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      bucket_enable <= 1'b0;
      bucket_write <= 1'b0;
      bucket_address <= '0;
    end else begin
      issue_valid <= take;
      bucket_enable <= take | table_claim;
      bucket_write <= table_claim & table_write;
      if (table_claim) begin
        bucket_address <= table_address;
      end else if (take) begin
        bucket_address <= probe_bucket;
      end
    end
  end

  mcl_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_probe <= {probe_kind, probe_key, probe_slot};
  end

  // READ STAGE
  logic                  read_valid;
  logic [PROBE_BITS-1:0] read_probe;
  logic                  read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  mcl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_probe <= issue_probe;
  end

  // BUCKET ENTRY REGISTER
  logic                 bucket_valid;
  logic [1:0]           bucket_kind;
  logic [KEY_BITS-1:0]  bucket_key;
  logic [5:0]           bucket_slot;
  logic [63:0]          bucket_entry;
  logic                 bucket_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bucket_valid <= 1'b0;
    end else begin
      bucket_valid <= read_valid;
    end
  end

  mcl_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (read_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    {bucket_kind, bucket_key, bucket_slot} <= read_probe;
    bucket_entry <= bucket_read_data;
  end

  // BUCKET COMPARE
  logic bucket_hit;
  logic bucket_follow;
  logic limit_zero;
  logic bucket_chain;   // bucket probe goes on into the overflow array
  logic bucket_done;    // bucket probe ends with a result

  assign bucket_hit = bucket_entry[mcl_pkg::ENTRY_VALID]
                    & (bucket_entry[mcl_pkg::ENTRY_KIND_HI:mcl_pkg::ENTRY_KIND_LO] == {KIND_HIGH, bucket_kind})
                    & (bucket_entry[KEY_TOP -: KEY_BITS] == bucket_key);
  assign bucket_follow = ~bucket_hit & bucket_entry[mcl_pkg::ENTRY_NEXT_VALID];
  assign limit_zero = (chain_limit == 8'd0);
  assign bucket_chain = bucket_valid & bucket_follow & ~limit_zero;
  assign bucket_done = bucket_valid & ~(bucket_follow & ~limit_zero);

  // CHAIN START QUEUE
  logic                  chain_push;
  logic                  chain_pop;
  logic                  chain_empty;
  logic [3:0]            chain_count;
  logic [CHAIN_BITS-1:0] chain_head;
  logic [7:0]            chain_head_pointer;

  mcl_slice_queue #(
    .WIDTH (CHAIN_BITS)
  ) u_chain_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_first  (chain_push),
    .data_first  ({bucket_kind, bucket_key, bucket_slot, bucket_entry[7:0]}),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (chain_pop),
    .empty       (chain_empty),
    .full        (),
    .count       (chain_count),
    .head        (chain_head)
  );

  assign chain_head_pointer = chain_head[7:0];

  // CHAIN WALK
  walk_state_t          walk_state;
  logic [1:0]           walk_kind;
  logic [KEY_BITS-1:0]  walk_key;
  logic [5:0]           walk_slot;
  logic [7:0]           walk_count;   // overflow entries read
  logic [63:0]          over_entry;
  logic                 walk_idle;
  logic                 walk_compare;
  logic                 over_hit;
  logic                 over_follow;
  logic                 at_limit;
  logic                 step_request;
  logic                 start_request;
  logic                 walk_start;
  logic                 chain_done;
  logic                 chain_error;
  logic                 walk_clk;
  logic                 over_clk;

  assign walk_idle = (walk_state == WALK_IDLE);
  assign walk_compare = (walk_state == WALK_COMPARE);

  assign over_hit = over_entry[mcl_pkg::ENTRY_VALID]
                  & (over_entry[mcl_pkg::ENTRY_KIND_HI:mcl_pkg::ENTRY_KIND_LO] == {KIND_HIGH, walk_kind})
                  & (over_entry[KEY_TOP -: KEY_BITS] == walk_key);
  assign over_follow = ~over_hit & over_entry[mcl_pkg::ENTRY_NEXT_VALID];
  assign at_limit = (walk_count >= chain_limit);

  // The address select uses registered state alone. Only the grant waits for the compare.
  assign step_request = walk_compare & over_follow & ~at_limit;
  assign start_request = walk_idle & (~chain_empty | bucket_chain);
  assign over_request = step_request | start_request;

  always_comb begin
    if (walk_compare) begin
      over_address = over_entry[7:0];
    end else if (!chain_empty) begin
      over_address = chain_head_pointer;
    end else begin
      over_address = bucket_entry[7:0];
    end
  end

  assign walk_start = walk_idle & over_grant;
  assign chain_pop = walk_start & ~chain_empty;
  assign chain_push = bucket_chain & ~(walk_start & chain_empty);
  assign chain_done = walk_compare & ~step_request;
  assign chain_error = over_follow & at_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_state <= WALK_IDLE;
      walk_count <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_state <= WALK_READ;
            walk_count <= 8'd1;
          end
        end
        WALK_READ: begin
          walk_state <= WALK_COMPARE;
        end
        WALK_COMPARE: begin
          if (!step_request) begin
            walk_state <= WALK_IDLE;
          end else if (over_grant) begin
            walk_state <= WALK_READ;
            walk_count <= walk_count + 8'd1;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  mcl_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_start | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!chain_empty) begin
      {walk_kind, walk_key, walk_slot} <= chain_head[CHAIN_BITS-1:8];
    end else begin
      {walk_kind, walk_key, walk_slot} <= {bucket_kind, bucket_key, bucket_slot};
    end
  end

  mcl_clock_gate u_over_gate (
    .clk         (clk),
    .enable      ((walk_state == WALK_READ) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (over_clk)
  );

  always_ff @(posedge over_clk) begin
    over_entry <= over_read_data;
  end

  // RESULT QUEUE
  logic [RESULT_BITS-1:0] bucket_result;
  logic [RESULT_BITS-1:0] chain_result;
  logic [RESULT_BITS-1:0] queue_head;
  logic [RESULT_BITS-1:0] send_result;
  logic                   queue_empty;
  logic [3:0]             queue_count;
  logic                   queue_bypass;
  logic                   queue_push_first;
  logic                   queue_push_second;
  logic [RESULT_BITS-1:0] queue_data_first;

  assign bucket_result = {bucket_kind,
                          bucket_slot,
                          bucket_hit,
                          bucket_follow & limit_zero,
                          bucket_hit ? bucket_entry[DATA_LOW +: DATA_BITS] : {DATA_BITS{1'b0}}};
  assign chain_result = {walk_kind,
                         walk_slot,
                         over_hit,
                         chain_error,
                         over_hit ? over_entry[DATA_LOW +: DATA_BITS] : {DATA_BITS{1'b0}}};

  // With the queue empty one new result goes straight to the port.
  assign queue_bypass = result_ready & queue_empty;
  assign queue_push_first = queue_bypass ? (bucket_done & chain_done) : (bucket_done | chain_done);
  assign queue_push_second = ~queue_bypass & bucket_done & chain_done;
  assign queue_data_first = (queue_bypass | ~bucket_done) ? chain_result : bucket_result;

  mcl_slice_queue #(
    .WIDTH (RESULT_BITS)
  ) u_result_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_first  (queue_push_first),
    .data_first  (queue_data_first),
    .push_second (queue_push_second),
    .data_second (chain_result),
    .pop         (result_ready & ~queue_empty),
    .empty       (queue_empty),
    .full        (),
    .count       (queue_count),
    .head        (queue_head)
  );

  assign result_valid = ~queue_empty | bucket_done | chain_done;
  assign result_send = result_valid & result_ready;

  always_comb begin
    if (!queue_empty) begin
      send_result = queue_head;
    end else if (bucket_done) begin
      send_result = bucket_result;
    end else begin
      send_result = chain_result;
    end
  end

  assign {result_kind, result_slot, result_hit, result_error, result_data} = send_result;

  // CHECKS
  // Gate-level runs start every register from random values, and the
  // reset registers ahead of this unit pass a few of them on before the
  // real reset arrives, so the checks wait until the reset has been low
  // for 8 cycles in a row. A reset that is high or unknown restarts the
  // count, as in a four-state run before the first reset.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen;
  logic [4:0] probes_held;

  assign reset_seen = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_cycles <= (reset_n === 1'b0) ? reset_cycles + 4'd1 : 4'd0;
    end
  end

  assign probes_held = {4'b0000, issue_valid}
                     + {4'b0000, read_valid}
                     + {4'b0000, bucket_valid}
                     + {4'b0000, ~walk_idle}
                     + {1'b0, chain_count}
                     + {1'b0, queue_count};

  in_flight_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) in_flight <= 4'd8)
    else $error("walker holds more than eight probes");

  no_lost_probe: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) probes_held == {1'b0, in_flight})
    else $error("walker lost or duplicated a probe");

  grant_needs_request: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(over_grant && !over_request))
    else $error("overflow grant without a request");

  two_results: cover property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) bucket_done && chain_done);

endmodule
