// Register port handshake on reg_clk and its crossing to the core.
module mcl_reg_port (
  input  logic        reg_clk,
  input  logic        reset_n,
  input  logic        reg_rst_n,          // the pin, ahead of reset_n
  // master
  input  logic        reg_req,
  output logic        reg_ack,            // registered, gated by the asynchronous reset in mcl_top
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  // to the core
  output logic        port_request,
  output logic        port_echo,
  output logic        port_write,
  output logic [15:0] port_address,
  output logic [31:0] port_write_data,
  // from the core
  input  logic        core_ack,
  input  logic        core_abort,
  input  logic [31:0] core_read_data
);

  localparam logic [15:0] ADDRESS_CLEAR = 16'h0010;
  localparam logic [15:0] ADDRESS_PORT_STATUS = 16'h0100;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_FORWARD,
    PORT_REQUEST,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic in_reset;
  logic ack_seen;
  logic abort_seen;
  logic aborted;          // PORT_STATUS bit 0
  logic clear_pending;    // PORT_STATUS bit 1
  logic start;
  logic clearing;
  logic clear_taken;
  logic clear_done;

  // SYNCHRONIZERS
  mcl_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  mcl_sync u_abort_sync (
    .clk (reg_clk),
    .d   (core_abort),
    .q   (abort_seen)
  );

  // PORT RESET
  // The synchronous reset comes one edge after reg_rst_n falls, so the pin
  // joins it. At an edge at which reg_rst_n is already low the port takes no
  // request and gives no answer, echo or status change. The release still
  // waits for the synchronous reset.
  assign in_reset = !reset_n || !reg_rst_n;

  // COMMAND REGISTER
  // Loaded only in IDLE and never reset, because the core can still sample
  // them for a few cycles after a port reset drops port_request.
  assign start = !in_reset && state == PORT_IDLE && reg_req;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      port_write <= reg_write;
      port_address <= reg_addr;
      port_write_data <= reg_wdata;
    end
  end

  assign clearing = port_write && port_address == ADDRESS_CLEAR;

  // CLEAR PENDING
  // Kept through a port reset, because the core goes on with a clear that it
  // has taken, and a core reset may still cut it.
  assign clear_taken = start && reg_write && reg_addr == ADDRESS_CLEAR;
  assign clear_done = !in_reset && state == PORT_REQUEST && ack_seen && clearing;

  always_ff @(posedge reg_clk) begin
    if (clear_taken) begin
      clear_pending <= 1'b1;
    end else if (clear_done) begin
      clear_pending <= 1'b0;
    end
  end

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (in_reset) begin
      state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      port_request <= 1'b0;
      port_echo <= 1'b0;
      aborted <= 1'b0;
    end else begin
      // ABORT ECHO
      // The echo rises at the edge after an aborted answer, at which the
      // master samples reg_ack, and only outside a port reset. The core holds
      // its abort flag until the echo, so a core reset that no answer has
      // reached the master for aborts the next access to reach the core, and
      // software learns that the configuration and staging registers have
      // returned to their reset values.
      port_echo <= abort_seen && (port_echo || state == PORT_DONE && aborted);

      case (state)
        PORT_IDLE: begin
          if (reg_req) begin
            if (reg_addr == ADDRESS_PORT_STATUS) begin
              reg_rdata <= reg_write ? '0 : {30'b0, clear_pending, aborted};
              reg_ack <= 1'b1;
              aborted <= 1'b0;
              state <= PORT_DONE;
            end else begin
              state <= PORT_FORWARD;
            end
          end
        end

        PORT_FORWARD: begin
          if (abort_seen) begin
            reg_rdata <= '0;
            reg_ack <= 1'b1;
            aborted <= 1'b1;
            state <= PORT_DONE;
          end else if (!ack_seen && !port_echo) begin
            port_request <= 1'b1;
            state <= PORT_REQUEST;
          end
        end

        PORT_REQUEST: begin
          if (ack_seen) begin
            reg_rdata <= core_read_data;
            reg_ack <= 1'b1;
            aborted <= 1'b0;
            port_request <= 1'b0;
            state <= PORT_DONE;
          end else if (abort_seen) begin
            reg_rdata <= '0;
            reg_ack <= 1'b1;
            aborted <= 1'b1;
            port_request <= 1'b0;
            state <= PORT_DONE;
          end
        end

        PORT_DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end

        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // CHECKS
  // Gate-level runs start every register from random values, and the
  // reset registers ahead of this unit pass a few of them on before the
  // real reset arrives, so the checks wait until the reset has been low
  // for 4 cycles in a row. A reset that is high or unknown restarts the
  // count, as in a four-state run before the first reset.
  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen;

  assign reset_seen = reset_cycles == 4'd4;

  always_ff @(posedge reg_clk) begin
    if (!reset_seen) begin
      reset_cycles <= (reset_n === 1'b0) ? reset_cycles + 4'd1 : 4'd0;
    end
    if (reset_n && reset_seen) begin
      assert (!(port_request && port_echo));
      assert (port_request == (state == PORT_REQUEST));
      assert (reg_ack == (state == PORT_DONE));
    end
  end

endmodule
