// Core-side registers and table command sequencer of the register port.
module mcl_reg_core (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  // register port
  input  logic             port_request,
  input  logic             port_echo,
  input  logic             port_write,
  input  logic [15:0]      port_address,
  input  logic [31:0]      port_write_data,
  output logic             core_ack,
  output logic             core_abort,
  output logic [31:0]      core_read_data,     // no reset, held while core_ack is high
  // configuration and control
  output logic [4:0]       cfg_group_len,
  output logic             hold,
  input  logic             idle,
  input  logic             credits_full,
  // table commands
  output logic             tbl_valid,
  output logic [7:0]       tbl_slices,
  output logic             tbl_long,
  output logic [31:0]      tbl_header,
  output logic [31:0]      tbl_data_lo,
  output logic [31:0]      tbl_data_hi,
  input  logic             tbl_sent,
  input  logic [7:0]       tbl_resp_valid,
  input  logic [7:0][1:0]  tbl_resp_beat,
  input  logic [7:0]       tbl_resp_last,
  input  logic [7:0][15:0] tbl_resp_data
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_GROUP_LEN = 16'h0008;
  localparam logic [15:0] ADDRESS_CHAIN_LIMIT = 16'h000C;
  localparam logic [15:0] ADDRESS_CLEAR = 16'h0010;
  localparam logic [15:0] ADDRESS_TABLE_INDEX = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_WDATA_LO = 16'h0024;
  localparam logic [15:0] ADDRESS_TABLE_WDATA_HI = 16'h0028;
  localparam logic [15:0] ADDRESS_TABLE_CMD = 16'h002C;
  localparam logic [15:0] ADDRESS_TABLE_RDATA_LO = 16'h0030;
  localparam logic [15:0] ADDRESS_TABLE_RDATA_HI = 16'h0034;
  localparam logic [31:0] BLOCK_ID = 32'h4D434C31;
  localparam logic [4:0] GROUP_LEN_MIN = 5'd8;

  // One-hot register selects
  localparam int SELECT_ID = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_GROUP_LEN = 2;
  localparam int SELECT_CHAIN_LIMIT = 3;
  localparam int SELECT_CLEAR = 4;
  localparam int SELECT_TABLE_INDEX = 5;
  localparam int SELECT_TABLE_WDATA_LO = 6;
  localparam int SELECT_TABLE_WDATA_HI = 7;
  localparam int SELECT_TABLE_CMD = 8;
  localparam int SELECT_TABLE_RDATA_LO = 9;
  localparam int SELECT_TABLE_RDATA_HI = 10;
  localparam int SELECTS = 11;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_EXECUTE,
    CORE_DRAIN,
    CORE_TABLE,
    CORE_ACK
  } core_state_t;

  core_state_t state;
  logic request_seen;
  logic echo_seen;
  logic request_dropped;
  logic [3:0] abort_age;
  logic capture;
  logic command_clk;
  logic command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic [SELECTS-1:0] select;
  logic finish;
  logic [31:0] read_value;
  logic [7:0] chain_limit;
  logic [2:0] index_slice;
  logic [1:0] index_array;
  logic [7:0] index_entry;
  logic staging;
  logic staging_clk;
  logic [31:0] table_rdata_lo;
  logic [31:0] table_rdata_hi;
  logic clear_busy;
  logic ready_seen;
  logic [2:0] settle;
  logic [7:0] answered;
  logic table_read;
  logic read_beat_valid;
  logic [1:0] read_beat;
  logic [15:0] read_beat_data;

  // SYNCHRONIZERS
  // A held request stays visible through a core reset, and the abort flag,
  // not the reset, decides what it means.
  mcl_sync u_request_sync (
    .clk (clk),
    .d   (port_request),
    .q   (request_seen)
  );

  mcl_sync u_echo_sync (
    .clk (clk),
    .d   (port_echo),
    .q   (echo_seen)
  );

  // COMMAND CAPTURE
  assign capture = state == CORE_IDLE && !core_abort && request_seen;

  mcl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_write <= port_write;
      command_address <= port_address;
      command_data <= port_write_data;
    end
  end

  // ADDRESS DECODE
  // Decoded a cycle ahead of use, so that no address compare lies in front
  // of the wide enables and the read mux.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= '0;
    end else if (state == CORE_DECODE) begin
      select[SELECT_ID] <= command_address == ADDRESS_ID;
      select[SELECT_STATUS] <= command_address == ADDRESS_STATUS;
      select[SELECT_GROUP_LEN] <= command_address == ADDRESS_GROUP_LEN;
      select[SELECT_CHAIN_LIMIT] <= command_address == ADDRESS_CHAIN_LIMIT;
      select[SELECT_CLEAR] <= command_address == ADDRESS_CLEAR;
      select[SELECT_TABLE_INDEX] <= command_address == ADDRESS_TABLE_INDEX;
      select[SELECT_TABLE_WDATA_LO] <= command_address == ADDRESS_TABLE_WDATA_LO;
      select[SELECT_TABLE_WDATA_HI] <= command_address == ADDRESS_TABLE_WDATA_HI;
      select[SELECT_TABLE_CMD] <= command_address == ADDRESS_TABLE_CMD;
      select[SELECT_TABLE_RDATA_LO] <= command_address == ADDRESS_TABLE_RDATA_LO;
      select[SELECT_TABLE_RDATA_HI] <= command_address == ADDRESS_TABLE_RDATA_HI;
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (select[SELECT_ID]) read_value |= BLOCK_ID;
    if (select[SELECT_STATUS]) read_value |= {30'b0, ready_seen, clear_busy};
    if (select[SELECT_GROUP_LEN]) read_value |= {27'b0, cfg_group_len};
    if (select[SELECT_CHAIN_LIMIT]) read_value |= {24'b0, chain_limit};
    if (select[SELECT_TABLE_INDEX]) read_value |= {17'b0, index_slice, 2'b0, index_array, index_entry};
    if (select[SELECT_TABLE_WDATA_LO]) read_value |= tbl_data_lo;
    if (select[SELECT_TABLE_WDATA_HI]) read_value |= tbl_data_hi;
    if (select[SELECT_TABLE_RDATA_LO]) read_value |= table_rdata_lo;
    if (select[SELECT_TABLE_RDATA_HI]) read_value |= table_rdata_hi;
  end

  // Loaded only in EXECUTE and never reset, so a read that has been
  // acknowledged keeps its data if rst_n falls before reg_clk takes it.
  always_ff @(posedge clk) begin
    if (state == CORE_EXECUTE && !command_write) begin
      core_read_data <= read_value;
    end
  end

  // TABLE STAGING
  assign staging = state == CORE_EXECUTE && command_write
                   && (select[SELECT_TABLE_WDATA_LO] || select[SELECT_TABLE_WDATA_HI]);

  mcl_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!reset_n) begin
      tbl_data_lo <= '0;
      tbl_data_hi <= '0;
    end else if (select[SELECT_TABLE_WDATA_LO]) begin
      tbl_data_lo <= command_data;
    end else begin
      tbl_data_hi <= command_data;
    end
  end

  // TABLE READ DATA
  // The addressed slice's beat is registered before it is written, which
  // keeps the slice select off the enables of the 64 data bits.
  assign table_read = state == CORE_TABLE && tbl_header[31:30] == mcl_pkg::OP_READ;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_beat_valid <= 1'b0;
    end else begin
      read_beat_valid <= table_read && tbl_resp_valid[index_slice];
    end
    read_beat <= tbl_resp_beat[index_slice];
    read_beat_data <= tbl_resp_data[index_slice];
  end

  always_ff @(posedge clk) begin
    if (read_beat_valid) begin
      case (read_beat)
        2'd0: table_rdata_lo[15:0] <= read_beat_data;
        2'd1: table_rdata_lo[31:16] <= read_beat_data;
        2'd2: table_rdata_hi[15:0] <= read_beat_data;
        default: table_rdata_hi[31:16] <= read_beat_data;
      endcase
    end
  end

  // SEQUENCER
  // An access whose request fell while it ran ends without an acknowledge.
  // Only a register port reset drops a request early, and the next rising
  // request is a new access.
  assign finish = !request_dropped && request_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_abort <= 1'b1;
      abort_age <= '0;
      request_dropped <= 1'b0;
      cfg_group_len <= 5'(mcl_pkg::GROUP_LEN_RESET);
      chain_limit <= 8'(mcl_pkg::CHAIN_LIMIT_RESET);
      index_slice <= '0;
      index_array <= '0;
      index_entry <= '0;
      clear_busy <= 1'b0;
      ready_seen <= 1'b0;
      hold <= 1'b1;
      settle <= '0;
      tbl_valid <= 1'b0;
      tbl_slices <= '0;
      tbl_long <= 1'b0;
      tbl_header <= '0;
      answered <= '0;
    end else begin
      ready_seen <= ready_seen || credits_full;
      hold <= clear_busy || !ready_seen;

      if (state != CORE_IDLE && state != CORE_ACK && !request_seen) begin
        request_dropped <= 1'b1;
      end

      case (state)
        // The flag clears only after reg_clk has answered an access as
        // aborted under it and echoed it with its request low, and no sooner
        // than 16 cycles after reset, so that an echo left over from an
        // earlier reset can never be taken for a fresh one.
        CORE_IDLE: begin
          if (core_abort) begin
            if (abort_age != 4'd15) begin
              abort_age <= abort_age + 4'd1;
            end
            if (abort_age == 4'd15 && echo_seen && !request_seen) begin
              core_abort <= 1'b0;
            end
          end else if (request_seen) begin
            request_dropped <= 1'b0;
            state <= CORE_DECODE;
          end
        end

        CORE_DECODE: begin
          state <= CORE_EXECUTE;
        end

        CORE_EXECUTE: begin
          state <= finish ? CORE_ACK : CORE_IDLE;
          core_ack <= finish;

          if (command_write && select[SELECT_GROUP_LEN]) begin
            cfg_group_len <= command_data[4:0] < GROUP_LEN_MIN ? GROUP_LEN_MIN : command_data[4:0];
          end

          if (command_write && select[SELECT_TABLE_INDEX]) begin
            index_slice <= command_data[14:12];
            index_array <= command_data[9:8];
            index_entry <= command_data[7:0];
          end

          if (command_write && select[SELECT_CHAIN_LIMIT]) begin
            chain_limit <= command_data[7:0];
            tbl_valid <= 1'b1;
            tbl_slices <= 8'hFF;
            tbl_long <= 1'b0;
            tbl_header <= {mcl_pkg::OP_CONFIG, 14'b0, command_data[7:0], 8'b0};
            answered <= '0;
            state <= CORE_TABLE;
            core_ack <= 1'b0;
          end

          if (command_write && select[SELECT_TABLE_CMD]) begin
            tbl_valid <= 1'b1;
            tbl_slices <= 8'b1 << index_slice;
            tbl_long <= command_data[0];
            tbl_header <= {command_data[0] ? mcl_pkg::OP_WRITE : mcl_pkg::OP_READ, index_array, 20'b0, index_entry};
            answered <= '0;
            state <= CORE_TABLE;
            core_ack <= 1'b0;
          end

          if (command_write && select[SELECT_CLEAR]) begin
            clear_busy <= 1'b1;
            settle <= '0;
            state <= CORE_DRAIN;
            core_ack <= 1'b0;
          end
        end

        // The datapath may still take one lookup while hold propagates, so
        // idle is trusted only after eight cycles.
        CORE_DRAIN: begin
          if (settle != 3'd7) begin
            settle <= settle + 3'd1;
          end else if (idle) begin
            tbl_valid <= 1'b1;
            tbl_slices <= 8'hFF;
            tbl_long <= 1'b0;
            tbl_header <= {mcl_pkg::OP_CLEAR, 30'b0};
            answered <= '0;
            state <= CORE_TABLE;
          end
        end

        // Responses may come back before tbl_sent when one slice is sent
        // its beats long before another.
        CORE_TABLE: begin
          if (tbl_sent) begin
            tbl_valid <= 1'b0;
          end
          answered <= answered | (tbl_resp_valid & tbl_resp_last & tbl_slices);
          if (!tbl_valid && answered == tbl_slices) begin
            clear_busy <= 1'b0;
            core_ack <= finish;
            state <= finish ? CORE_ACK : CORE_IDLE;
          end
        end

        CORE_ACK: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            state <= CORE_IDLE;
          end
        end

        default: begin
          state <= CORE_IDLE;
        end
      endcase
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
    if (reset_n && reset_seen) begin
      assert (core_ack == (state == CORE_ACK));
      assert (!tbl_valid || state == CORE_TABLE);
      assert (!core_abort || state == CORE_IDLE);
      assert ($countones(select) <= 1);
      assert ((tbl_resp_valid & ~(state == CORE_TABLE ? tbl_slices : 8'h00)) == 8'h00);
    end
  end

endmodule
