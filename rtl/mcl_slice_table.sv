// Table command unit of the slice: reads, writes, chain limit and clear.
module mcl_slice_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Command beat at the field query FIFO head
  input  logic        command_valid,
  input  logic [31:0] command_data,
  input  logic [1:0]  command_beat,
  output logic        command_pop,
  output logic        idle,

  // Bucket arrays
  output logic        field_claim,
  output logic        cross_claim,
  output logic        array_write,
  output logic [7:0]  array_index,
  output logic [63:0] write_data,
  input  logic [63:0] field_read_data,
  input  logic [63:0] cross_read_data,

  // Overflow array
  output logic        over_request,
  output logic        over_force,
  input  logic        over_grant,
  input  logic [63:0] over_read_data,

  output logic [7:0]  chain_limit,

  // Response beat
  output logic        response_valid,
  output logic [1:0]  response_beat,
  output logic        response_last,
  output logic [15:0] response_data
);

  import mcl_pkg::*;

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_DATA,
    TABLE_ACCESS,
    TABLE_PORT,
    TABLE_CAPTURE,
    TABLE_RESPOND,
    TABLE_CLEAR
  } table_state_t;

  table_state_t state;
  logic [1:0]   operation;
  logic [1:0]   array;
  logic         second_beat;   // low half of the entry taken
  logic         header_take;
  logic         data_take;
  logic         read_capture;
  logic [63:0]  read_data;
  logic [63:0]  capture_data;
  logic         write_clk;
  logic         read_clk;

  assign idle = (state == TABLE_IDLE);
  assign header_take = idle & command_valid;
  assign data_take = (state == TABLE_DATA) & command_valid;
  assign command_pop = header_take | data_take;

  // ARRAY ACCESS
  assign field_claim = ((state == TABLE_ACCESS) & (array == ARRAY_FIELD)) | (state == TABLE_CLEAR);
  assign cross_claim = ((state == TABLE_ACCESS) & (array == ARRAY_CROSS)) | (state == TABLE_CLEAR);
  assign over_request = (state == TABLE_ACCESS) & (array == ARRAY_OVER);
  assign over_force = (state == TABLE_CLEAR);
  assign array_write = (operation == OP_WRITE) | (operation == OP_CLEAR);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= TABLE_IDLE;
      operation <= OP_READ;
      array <= ARRAY_FIELD;
      array_index <= '0;
      second_beat <= 1'b0;
      response_beat <= '0;
      chain_limit <= 8'(CHAIN_LIMIT_RESET);
    end else begin
      case (state)
        TABLE_IDLE: begin
          if (command_valid) begin
            operation <= command_data[31:30];
            array <= command_data[29:28];
            second_beat <= 1'b0;
            response_beat <= '0;
            case (command_data[31:30])
              OP_READ: begin
                array_index <= command_data[7:0];
                state <= TABLE_ACCESS;
              end
              OP_WRITE: begin
                array_index <= command_data[7:0];
                state <= TABLE_DATA;
              end
              OP_CONFIG: begin
                chain_limit <= command_data[15:8];
                state <= TABLE_RESPOND;
              end
              default: begin
                array_index <= '0;
                state <= TABLE_CLEAR;
              end
            endcase
          end
        end
        TABLE_DATA: begin
          if (command_valid) begin
            second_beat <= 1'b1;
            if (second_beat) begin
              state <= TABLE_ACCESS;
            end
          end
        end
        TABLE_ACCESS: begin
          case (array)
            ARRAY_FIELD, ARRAY_CROSS: begin
              state <= TABLE_PORT;
            end
            ARRAY_OVER: begin
              if (over_grant) begin
                state <= TABLE_CAPTURE;
              end
            end
            default: begin
              state <= TABLE_CAPTURE;
            end
          endcase
        end
        TABLE_PORT: begin
          state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          state <= TABLE_RESPOND;
        end
        TABLE_RESPOND: begin
          response_beat <= response_beat + 2'd1;
          if (response_last) begin
            state <= TABLE_IDLE;
          end
        end
        TABLE_CLEAR: begin
          array_index <= array_index + 8'd1;
          if (array_index == 8'hFF) begin
            state <= TABLE_PORT;
          end
        end
        default: begin
          state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // WRITE DATA
  // A header loads zeros, which is the data that a clear writes.
  mcl_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (command_pop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (header_take) begin
      write_data <= '0;
    end else if (data_take && !second_beat) begin
      write_data[31:0] <= command_data;
    end else if (data_take) begin
      write_data[63:32] <= command_data;
    end
  end

  // READ DATA
  assign read_capture = (state == TABLE_CAPTURE) & (operation == OP_READ);

  always_comb begin
    case (array)
      ARRAY_FIELD: capture_data = field_read_data;
      ARRAY_CROSS: capture_data = cross_read_data;
      ARRAY_OVER: capture_data = over_read_data;
      default: capture_data = '0;
    endcase
  end

  mcl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_capture) begin
      read_data <= capture_data;
    end
  end

  // RESPONSE
  assign response_valid = (state == TABLE_RESPOND);
  assign response_last = (operation != OP_READ) | (response_beat == 2'd3);
  assign response_data = (operation == OP_READ) ? read_data[16 * response_beat +: 16] : 16'h0000;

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

  data_beat_order: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    !data_take || (command_beat == (second_beat ? 2'd2 : 2'd1)))
    else $error("table data beat out of order");

  header_beat: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    !header_take || (command_beat == 2'd0))
    else $error("table command does not start with its header");

endmodule
