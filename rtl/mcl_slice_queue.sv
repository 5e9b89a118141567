// Eight-entry flip-flop queue with up to two pushes and one pop a cycle.
module mcl_slice_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic             push_second,    // only together with push_first
  input  logic [WIDTH-1:0] data_second,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [3:0]       count,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];
  logic             storage_clk;
  logic [DEPTH-1:0] read_select;     // one-hot
  logic [DEPTH-1:0] write_select;    // one-hot
  logic [DEPTH-1:0] second_select;
  logic [1:0]       push_count;
  logic [3:0]       count_next;
  logic             empty_next;
  logic             full_next;

  // STORAGE
  mcl_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push_first | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  assign second_select = {write_select[DEPTH-2:0], write_select[DEPTH-1]};

  // The clock gate opens only on a push. The entry select alone steers the data, which keeps the
  // late push off the data path.
  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_select[i]) begin
        storage[i] <= data_first;
      end else if (push_second && second_select[i]) begin
        storage[i] <= data_second;
      end
    end
  end

  // One-hot selects keep the read mux at two levels and the write decode out of the late path.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_select[i]}} & storage[i]);
    end
  end

  // POINTERS AND FLAGS
  // Every outcome comes from the count register, and the late push and pop only pick one.
  assign push_count = {1'b0, push_first} + {1'b0, push_second};

  always_comb begin
    if (push_second && !pop) begin
      count_next = count + 4'd2;
      empty_next = 1'b0;
      full_next = (count == 4'd6);
    end else if (push_first && !pop) begin
      count_next = count + 4'd1;
      empty_next = 1'b0;
      full_next = (count == 4'd7);
    end else if (push_second) begin
      count_next = count + 4'd1;
      empty_next = 1'b0;
      full_next = (count == 4'd7);
    end else if (pop && !push_first) begin
      count_next = count - 4'd1;
      empty_next = (count == 4'd1);
      full_next = 1'b0;
    end else begin
      count_next = count;
      empty_next = empty;
      full_next = full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push_second) begin
        write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
      end else if (push_first) begin
        write_select <= second_select;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      empty <= empty_next;
      full <= full_next;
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

  no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    ({1'b0, count} + {3'b000, push_count}) <= (5'(DEPTH) + {4'b0000, pop}))
    else $error("queue written beyond its depth");

  no_underflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(pop && empty))
    else $error("queue popped while empty");

  push_order: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(push_second && !push_first))
    else $error("second push without a first");

  one_hot_selects: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    $onehot(read_select) && $onehot(write_select))
    else $error("queue pointer not one-hot");

endmodule
