// Unit testbench of the register port, the resets and the table command control of mcl_top.
module mcl_reg_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 888;
  localparam int REG_PERIOD = 4000;
  localparam int DRIVE = 200;               // after the rising edge
  localparam int ACCESS_LIMIT = 400;        // reg_clk cycles from reg_req to reg_ack
  localparam int RECOVERY_LIMIT = 12;       // reg_clk cycles from rst_n rising to the end of aborts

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
  localparam logic [15:0] ADDRESS_PORT_STATUS = 16'h0100;
  localparam logic [31:0] BLOCK_ID = 32'h4D434C31;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [31:0] req_group = '0;
  logic [31:0] req_source = '0;
  logic [9:0]  req_iif = '0;
  logic [15:0] req_tag = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [15:0] res_tag;
  logic [2:0]  res_match;
  logic        res_rpf_ok;
  logic [9:0]  res_rpf_iif;
  logic [15:0] res_index;
  logic        res_error;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int passed = 0;
  int failed = 0;
  int monitor_errors = 0;
  int longest_access = 0;
  time ack_time = 0;
  int clk_phase;
  int reg_phase;

  mcl_top #(
    .WINDOW (48)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_group   (req_group),
    .req_source  (req_source),
    .req_iif     (req_iif),
    .req_tag     (req_tag),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_tag     (res_tag),
    .res_match   (res_match),
    .res_rpf_ok  (res_rpf_ok),
    .res_rpf_iif (res_rpf_iif),
    .res_index   (res_index),
    .res_error   (res_error),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Random phases, so that each seed meets other alignments of the two
  // clocks. A clock can be stopped low to stretch one side of a crossing.
  logic clk_run = 1'b1;
  logic reg_clk_run = 1'b1;

  initial begin
    clk_phase = $urandom_range(0, CLK_PERIOD - 1);
    #(clk_phase);
    forever begin
      #(CLK_PERIOD / 2);
      if (clk_run || clk) clk = ~clk;
    end
  end

  initial begin
    reg_phase = $urandom_range(0, REG_PERIOD - 1);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2);
      if (reg_clk_run || reg_clk) reg_clk = ~reg_clk;
    end
  end

  // CHECKING
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  task automatic monitor_error(input string what);
    monitor_errors++;
    if (monitor_errors <= 20) $display("FAIL %0t ps: %s", $time, what);
  endtask

  // No handshake may complete at an edge while its domain is in reset
  always @(posedge clk) begin
    if (!rst_n && (req_ready || res_valid)) monitor_error("req_ready or res_valid high at a clk edge in reset");
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack) monitor_error("reg_ack high at a reg_clk edge in reset");
  end

  // Four-phase rules: reg_ack follows reg_req as sampled one edge earlier
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  always @(posedge reg_clk) begin
    if (reg_rst_n && dut.port_reset_n) begin
      if (reg_ack && !reg_ack_before && !reg_req_before) monitor_error("reg_ack rose without reg_req");
      if (!reg_ack && reg_ack_before && reg_req_before) monitor_error("reg_ack fell with reg_req high");
    end
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
  end

  // Handshake outputs never unknown once both resets have been applied
  logic outputs_known = 1'b0;
  always @(posedge clk) begin
    if (outputs_known && $isunknown({req_ready, res_valid, reg_ack})) monitor_error("handshake output unknown");
  end

  // The synchronous core reset lasts at least 16 cycles
  int core_reset_cycles = 0;
  int shortest_core_reset = 1000000;
  always @(posedge clk) begin
    if (!dut.core_reset_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else if (core_reset_cycles != 0) begin
      if (core_reset_cycles < 16) monitor_error($sformatf("core reset lasted %0d cycles", core_reset_cycles));
      if (core_reset_cycles < shortest_core_reset) shortest_core_reset = core_reset_cycles;
      core_reset_cycles <= 0;
    end
  end

  // Cycles in which the abort flag keeps the core from a request it sees
  int flag_blocks = 0;
  always @(posedge clk) begin
    if (dut.core_reset_n && dut.core_abort && dut.u_reg_core.request_seen) flag_blocks++;
  end

  // Time from rst_n rising to the end of aborts on reg_clk. The flag waits for the
  // first access answered as aborted since rst_n fell, so when that answer comes
  // after the release, the time counts from the answer. Once the reset has been
  // reported, an access requested 12 cycles or more after the release is executed.
  time core_release = 0;
  time recovery_start = 0;
  time request_time = 0;
  bit reset_reported = 1'b0;
  int longest_recovery = 0;
  bit clocks_stopped = 1'b0;
  always @(negedge rst_n) reset_reported = 1'b0;
  always @(posedge rst_n) begin
    core_release = $time;
    recovery_start = $time;
  end
  always @(posedge reg_req) request_time = $time;
  always @(posedge reg_ack) begin
    #1;
    if (dut.u_reg_port.aborted && reset_reported && rst_n && !clocks_stopped
        && request_time >= core_release + RECOVERY_LIMIT * REG_PERIOD) begin
      monitor_error($sformatf("access requested %0d ps after rst_n rose aborted after the reset was reported",
                              request_time - core_release));
    end
    if (dut.u_reg_port.aborted && !reset_reported) begin
      reset_reported = 1'b1;
      if (rst_n) recovery_start = $time;
    end
  end
  always @(negedge dut.u_reg_port.abort_seen) begin
    if (rst_n && !clocks_stopped && ($time - recovery_start) / REG_PERIOD > longest_recovery) begin
      longest_recovery = int'(($time - recovery_start) / REG_PERIOD);
    end
  end

  // Slice resets come from the arm registers
  always @(posedge clk) begin
    if (dut.u_slice0.rst_n !== dut.west_reset_n || dut.u_slice3.rst_n !== dut.west_reset_n
        || dut.u_slice4.rst_n !== dut.south_reset_n || dut.u_slice7.rst_n !== dut.south_reset_n) begin
      monitor_error("slice reset not taken from its arm register");
    end
  end

  // REGISTER MASTER
  // Signals are read 1 ps after a rising edge and driven DRIVE ps after it.
  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic clk_edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic start_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    #(DRIVE - 1);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic finish_access(output logic [31:0] read_data, output int cycles);
    cycles = 0;
    do begin
      reg_edge();
      cycles++;
    end while (!reg_ack && cycles <= ACCESS_LIMIT + 10);
    check(reg_ack == 1'b1 && cycles <= ACCESS_LIMIT, $sformatf("access to %h acknowledged within %0d cycles (%0d)",
                                                             reg_addr, ACCESS_LIMIT, cycles));
    if (cycles > longest_access) longest_access = cycles;
    ack_time = $time;
    read_data = reg_rdata;
    #(DRIVE - 1);
    reg_req = 1'b0;
    do begin
      reg_edge();
    end while (reg_ack);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    reg_edge();
    start_access(write, address, data);
    finish_access(read_data, cycles);
  endtask

  task automatic reg_read_value(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic port_status(output logic [1:0] status);
    logic [31:0] data;
    reg_read_value(ADDRESS_PORT_STATUS, data);
    check(data[31:2] == 30'b0, "PORT_STATUS upper bits zero");
    status = data[1:0];
  endtask

  // An access and its outcome from PORT_STATUS
  task automatic checked_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit aborted);
    logic [1:0] status;
    access(write, address, data, read_data);
    port_status(status);
    aborted = status[0];
  endtask

  // The first access after power-up is answered as aborted however late it comes,
  // and the access after it is executed, so the first clear is issued twice
  task automatic first_clear();
    logic [31:0] unused;
    while ($time < core_release + RECOVERY_LIMIT * REG_PERIOD) reg_edge();
    access(1'b1, ADDRESS_CLEAR, 32'h0, unused);
    status_expect(2'd3, "first clear after power-up aborted, clear pending");
    write_checked(ADDRESS_CLEAR, 32'h0);
    status_expect(2'd0, "clear repeated after power-up");
  endtask

  // Reads GROUP_LEN until an access is executed again after a core reset
  task automatic wait_recovered();
    logic [31:0] data;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      checked_access(1'b0, ADDRESS_GROUP_LEN, '0, data, aborted);
      tries++;
    end while (aborted && tries < 50);
    check(!aborted, "core answers again after reset");
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    checked_access(1'b1, address, data, unused, aborted);
    check(!aborted, $sformatf("write to %h not aborted", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit aborted;
    checked_access(1'b0, address, '0, data, aborted);
    check(!aborted && data === expected, $sformatf("%s: read %h, expected %h%s", what, data, expected,
                                                   aborted ? " (aborted)" : ""));
  endtask

  task automatic status_expect(input logic [1:0] expected, input string what);
    logic [1:0] status;
    port_status(status);
    check(status === expected, $sformatf("%s: PORT_STATUS %b, expected %b", what, status, expected));
  endtask

  task automatic set_index(input int slice, input int array, input int entry);
    write_checked(ADDRESS_TABLE_INDEX, 32'(slice) << 12 | 32'(array) << 8 | 32'(entry));
  endtask

  task automatic table_read(input int slice, input int array, input int entry, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    bit aborted;
    set_index(slice, array, entry);
    write_checked(ADDRESS_TABLE_CMD, 32'h0);
    checked_access(1'b0, ADDRESS_TABLE_RDATA_LO, '0, low, aborted);
    checked_access(1'b0, ADDRESS_TABLE_RDATA_HI, '0, high, aborted);
    value = {high, low};
  endtask

  // Core reset pulse, rst_n falling offset ps from now
  task automatic core_reset_pulse(input int offset, input int width);
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // LOOKUP TRAFFIC
  task automatic offer_lookup(input logic [15:0] tag);
    logic taken;
    @(posedge clk);
    #(DRIVE);
    req_valid = 1'b1;
    req_tag = tag;
    do begin
      taken = req_ready;
      @(posedge clk);
      #(DRIVE);
    end while (!taken);
    req_valid = 1'b0;
  endtask

  // TESTS
  task automatic test_reset_values();
    $display("test: register reset values");
    read_expect(ADDRESS_ID, BLOCK_ID, "ID");
    begin
      logic [31:0] data;
      int cycles;
      reg_edge();
      start_access(1'b0, ADDRESS_GROUP_LEN, '0);
      finish_access(data, cycles);
      $display("  register read acknowledged in the %0dth reg_clk cycle", cycles);
    end
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS after credits");
    read_expect(ADDRESS_GROUP_LEN, 32'd24, "GROUP_LEN reset");
    read_expect(ADDRESS_CHAIN_LIMIT, 32'd8, "CHAIN_LIMIT reset");
    read_expect(ADDRESS_TABLE_INDEX, 32'h0, "TABLE_INDEX reset");
    read_expect(ADDRESS_TABLE_WDATA_LO, 32'h0, "TABLE_WDATA_LO reset");
    read_expect(ADDRESS_TABLE_WDATA_HI, 32'h0, "TABLE_WDATA_HI reset");
    read_expect(ADDRESS_CLEAR, 32'h0, "CLEAR reads 0");
    read_expect(ADDRESS_TABLE_CMD, 32'h0, "TABLE_CMD reads 0");
    read_expect(16'h0014, 32'h0, "unlisted 0x0014");
    read_expect(16'h0102, 32'h0, "unlisted 0x0102");
    read_expect(16'hFFFC, 32'h0, "unlisted 0xFFFC");
    status_expect(2'd0, "PORT_STATUS after clean accesses");
    check(dut.hold == 1'b0 && req_ready == 1'b1, "hold low and req_ready high once credits are back");
  endtask

  task automatic test_group_len();
    int values [10] = '{0, 1, 7, 8, 9, 23, 24, 31, 32'h23, -1};
    int expected [10] = '{8, 8, 8, 8, 9, 23, 24, 31, 8, 31};
    $display("test: GROUP_LEN saturation and register fields");
    for (int i = 0; i < 10; i++) begin
      write_checked(ADDRESS_GROUP_LEN, 32'(values[i]));
      read_expect(ADDRESS_GROUP_LEN, 32'(expected[i]), $sformatf("GROUP_LEN after writing %h", values[i]));
      check(dut.cfg_group_len == 5'(expected[i]), "cfg_group_len follows GROUP_LEN");
    end
    write_checked(ADDRESS_GROUP_LEN, 32'd24);
    write_checked(ADDRESS_TABLE_INDEX, 32'hFFFF_FFFF);
    read_expect(ADDRESS_TABLE_INDEX, 32'h0000_73FF, "TABLE_INDEX keeps bits 14:12, 9:8, 7:0");
    write_checked(ADDRESS_ID, 32'h1234_5678);
    read_expect(ADDRESS_ID, BLOCK_ID, "ID ignores writes");
    write_checked(ADDRESS_TABLE_RDATA_LO, 32'h1234_5678);
    write_checked(16'h0040, 32'hFFFF_FFFF);
    read_expect(16'h0040, 32'h0, "unlisted address ignores writes");
    write_checked(ADDRESS_TABLE_INDEX, 32'h0);
  endtask

  task automatic test_table_commands();
    logic [63:0] value;
    logic [63:0] pattern;
    int writes;
    int reads;
    int limits;
    $display("test: table write, read, chain limit and clear");
    dut.u_lookup.response_delay = 15;
    for (int s = 0; s < 8; s++) begin
      pattern = {32'hA000_0000 | 32'(s), 32'h0500_0000 | 32'(s * 77)};
      writes = dut.u_lookup.executed_writes;
      set_index(s, s % 3, 'h30 + s);
      write_checked(ADDRESS_TABLE_WDATA_LO, pattern[31:0]);
      write_checked(ADDRESS_TABLE_WDATA_HI, pattern[63:32]);
      write_checked(ADDRESS_TABLE_CMD, 32'h1);
      check(dut.u_lookup.executed_writes == writes + 1, "table write executed once");
      check(dut.u_lookup.entries[s][s % 3]['h30 + s] == pattern, $sformatf("table write reached slice %0d", s));
      reads = dut.u_lookup.executed_reads;
      table_read(s, s % 3, 'h30 + s, value);
      check(value == pattern, $sformatf("table read of slice %0d: %h, expected %h", s, value, pattern));
      check(dut.u_lookup.executed_reads == reads + 1, "table read executed once");
    end

    // Array 3 reads as zero
    table_read(2, 3, 'h11, value);
    check(value == 64'h0, "table read of array 3 is zero");

    // The acknowledge waits for the response
    dut.u_lookup.response_delay = 300;
    set_index(6, 1, 'h99);
    reg_edge();
    start_access(1'b1, ADDRESS_TABLE_CMD, 32'h1);
    begin
      logic [31:0] unused;
      int cycles;
      finish_access(unused, cycles);
    end
    check(ack_time > dut.u_lookup.last_response_time, "table write acknowledged after its response");

    // Chain limit goes to every slice, acknowledged after the last response
    dut.u_lookup.response_delay = 10;
    dut.u_lookup.stagger = 20;
    limits = dut.u_lookup.executed_limits;
    write_checked(ADDRESS_CHAIN_LIMIT, 32'h0000_01A5);
    check(dut.u_lookup.executed_limits == limits + 1, "chain limit sent once");
    for (int s = 0; s < 8; s++) begin
      check(dut.u_lookup.slice_limit[s] == 8'hA5, $sformatf("chain limit of slice %0d", s));
    end
    read_expect(ADDRESS_CHAIN_LIMIT, 32'hA5, "CHAIN_LIMIT keeps bits 7:0");
    write_checked(ADDRESS_CHAIN_LIMIT, 32'd8);
    dut.u_lookup.stagger = 1;
  endtask

  task automatic test_clear();
    int clears;
    logic [31:0] unused;
    int cycles;
    bit hold_seen;
    $display("test: clear waits for idle and for every slice");
    dut.u_lookup.result_delay = 150;
    dut.u_lookup.stagger = 9;
    clears = dut.u_lookup.executed_clears;
    offer_lookup(16'h0101);
    offer_lookup(16'h0102);
    offer_lookup(16'h0103);
    reg_edge();
    start_access(1'b1, ADDRESS_CLEAR, 32'h0);
    hold_seen = 1'b0;
    fork
      finish_access(unused, cycles);
      begin
        clk_edges(20);
        hold_seen = dut.hold && !req_ready && dut.u_reg_port.clear_pending;
      end
    join
    check(hold_seen, "hold, req_ready low and clear pending while the clear runs");
    check(dut.u_lookup.executed_clears == clears + 1, "clear sent once");
    check(ack_time > dut.u_lookup.last_response_time, "clear acknowledged after the last slice");
    status_expect(2'd0, "PORT_STATUS after a clear");
    check(dut.u_lookup.entries[4][2][8'h34] == 64'h0, "clear zeroed the tables");
    clk_edges(4);
    check(req_ready == 1'b1, "req_ready back after the clear");
    dut.u_lookup.result_delay = 20;
    dut.u_lookup.stagger = 1;
  endtask

  // DR-8: the handshake outputs fall with the reset at any phase
  task automatic test_reset_phases();
    logic [31:0] data;
    int cycles;
    $display("test: handshake outputs at reset phases");
    for (int phase = 0; phase < 10; phase++) begin
      res_ready = 1'b0;
      offer_lookup(16'h0200 + 16'(phase));
      do @(posedge clk); while (!res_valid);
      @(posedge clk);
      #(phase * CLK_PERIOD / 10 + 7);
      check(req_ready && res_valid, "req_ready and res_valid high before the reset");
      rst_n = 1'b0;
      #1;
      check(!req_ready && !res_valid, $sformatf("req_ready and res_valid fall with rst_n at phase %0d", phase));
      #(2 * CLK_PERIOD);
      rst_n = 1'b1;
      res_ready = 1'b1;
      wait_recovered();
    end

    for (int phase = 0; phase < 10; phase++) begin
      reg_edge();
      start_access(1'b0, ADDRESS_ID, '0);
      do reg_edge(); while (!reg_ack);
      @(posedge reg_clk);
      #(phase * REG_PERIOD / 10 + 7);
      check(reg_ack == 1'b1, "reg_ack held high before the reset");
      reg_rst_n = 1'b0;
      #1;
      check(reg_ack == 1'b0, $sformatf("reg_ack falls with reg_rst_n at phase %0d", phase));
      reg_req = 1'b0;
      #(REG_PERIOD);
      reg_rst_n = 1'b1;
      reg_edge();
      start_access(1'b0, ADDRESS_ID, '0);
      finish_access(data, cycles);
      check(data == BLOCK_ID, "access right after a register port reset");
      status_expect(2'd0, "PORT_STATUS cleared by reg_rst_n");
    end
  endtask

  // DR-1: rst_n at every core cycle offset after reg_req rises
  task automatic test_core_reset_sweep(input bit table_write);
    logic [63:0] old_value;
    logic [63:0] pattern;
    logic [63:0] value;
    logic [31:0] data;
    bit aborted;
    int writes;
    int writes_at_ack;
    logic [1:0] status;
    int slice;
    int array;
    int entry;
    int completed = 0;
    int aborted_effect = 0;
    int aborted_none = 0;
    $display("test: rst_n during a %s", table_write ? "table write" : "status read");
    dut.u_lookup.response_delay = 1;
    for (int offset = 0; offset <= 30; offset++) begin
      slice = offset % 8;
      array = offset % 3;
      entry = 100 + offset;
      old_value = 64'hDEAD_0000_0000_0000 | 64'(offset);
      pattern = {32'hC0DE_0000 | 32'(offset), 32'h5A5A_0000 | 32'(offset)};
      dut.u_lookup.entries[slice][array][entry] = old_value;
      if (table_write) begin
        set_index(slice, array, entry);
        write_checked(ADDRESS_TABLE_WDATA_LO, pattern[31:0]);
        write_checked(ADDRESS_TABLE_WDATA_HI, pattern[63:32]);
      end
      writes = dut.u_lookup.executed_writes;

      reg_edge();
      start_access(table_write, table_write ? ADDRESS_TABLE_CMD : ADDRESS_STATUS, 32'h1);
      fork
        begin
          int cycles;
          finish_access(data, cycles);
        end
        core_reset_pulse(offset * CLK_PERIOD, (1 + offset % 3) * CLK_PERIOD);
      join
      writes_at_ack = dut.u_lookup.executed_writes;
      port_status(status);
      aborted = status[0];
      wait_recovered();
      clk_edges(300);

      if (!aborted) begin
        completed++;
      end else if (table_write && dut.u_lookup.executed_writes != writes) begin
        aborted_effect++;
      end else begin
        aborted_none++;
      end

      if (table_write) begin
        check(writes_at_ack == dut.u_lookup.executed_writes, $sformatf("offset %0d: no write after the acknowledge", offset));
        check(aborted || dut.u_lookup.executed_writes - writes == 1,
              $sformatf("offset %0d: write executed once unless aborted", offset));
        check(dut.u_lookup.executed_writes - writes <= 1, $sformatf("offset %0d: write never executed twice", offset));
        table_read(slice, array, entry, value);
        check(value == (dut.u_lookup.executed_writes != writes ? pattern : old_value),
              $sformatf("offset %0d: entry %h after %s access", offset, value, aborted ? "an aborted" : "a completed"));
      end else begin
        check(aborted || data == 32'h2, $sformatf("offset %0d: STATUS read %h without abort", offset, data));
      end
    end
    check(dut.u_lookup.zero_writes == 0, "no table write of zeroed staging data");
    $display("  outcomes: %0d completed, %0d aborted after taking effect, %0d aborted without effect",
             completed, aborted_effect, aborted_none);
  endtask

  // Case B: reg_rst_n while the core runs a long table read, then a new write at once
  task automatic test_register_reset_during_access();
    logic [63:0] pattern;
    logic [31:0] data;
    logic [63:0] value;
    int reads;
    int cycles;
    time old_done;
    $display("test: reg_rst_n during a table read");
    pattern = 64'h0123_4567_89AB_CDEF;
    dut.u_lookup.entries[2][0][7] = pattern;
    set_index(2, 0, 7);
    dut.u_lookup.response_delay = 60;
    reads = dut.u_lookup.executed_reads;

    reg_edge();
    start_access(1'b1, ADDRESS_TABLE_CMD, 32'h0);
    repeat (4) reg_edge();
    #(DRIVE - 1);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(REG_PERIOD);
    reg_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDRESS_TABLE_WDATA_LO;
    reg_wdata = 32'hFACE_0001;
    finish_access(data, cycles);
    old_done = dut.u_lookup.last_response_time;
    check(dut.u_lookup.executed_reads == reads + 1, "old table read completed by the core");
    check(old_done < ack_time, "new write acknowledged after the old read finished");
    status_expect(2'd0, "new write not aborted");
    read_expect(ADDRESS_TABLE_WDATA_LO, 32'hFACE_0001, "new write executed");
    read_expect(ADDRESS_TABLE_RDATA_LO, pattern[31:0], "old table read took effect");
    read_expect(ADDRESS_TABLE_RDATA_HI, pattern[63:32], "old table read took effect");
    clk_edges(200);
    check(dut.u_lookup.executed_reads == reads + 1, "old table read executed once");
    dut.u_lookup.response_delay = 10;

    // An old acknowledge must never complete the new access
    write_checked(ADDRESS_TABLE_WDATA_LO, 32'h1111_1111);
    write_checked(ADDRESS_TABLE_WDATA_HI, 32'h2222_2222);
    for (int offset = 0; offset <= 16; offset++) begin
      reg_edge();
      start_access(1'b0, ADDRESS_TABLE_WDATA_HI, '0);
      repeat (offset) reg_edge();
      #(DRIVE - 1);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      #(REG_PERIOD);
      reg_rst_n = 1'b1;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDRESS_TABLE_WDATA_LO;
      finish_access(data, cycles);
      check(data == 32'h1111_1111, $sformatf("offset %0d: new read returns its own data (%h)", offset, data));
      status_expect(2'd0, "PORT_STATUS after the new read");
    end

    // The same with a table write as the new access
    reads = dut.u_lookup.executed_reads;
    dut.u_lookup.response_delay = 60;
    reg_edge();
    start_access(1'b1, ADDRESS_TABLE_CMD, 32'h0);
    repeat (3) reg_edge();
    #(DRIVE - 1);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(REG_PERIOD);
    reg_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDRESS_TABLE_CMD;
    reg_wdata = 32'h1;
    begin
      int writes;
      writes = dut.u_lookup.executed_writes;
      finish_access(data, cycles);
      check(dut.u_lookup.executed_reads == reads + 1 && dut.u_lookup.executed_writes == writes + 1,
            "old read and new write each executed once");
      check(dut.u_lookup.entries[2][0][7] == 64'h2222_2222_1111_1111, "new table write took effect");
    end
    dut.u_lookup.response_delay = 10;
    table_read(2, 0, 7, value);
    check(value == 64'h2222_2222_1111_1111, "entry read back after the new write");
  endtask

  // Case C: accesses while the core is in reset and around its release. A long reset
  // is reported to the accesses made during it. After a short one, the write is
  // either the first access since the reset, answered as aborted however late it
  // comes, or follows a read made at the release, and is then executed from the
  // 12th reg_clk cycle on.
  task automatic test_core_reset_window(input int width);
    logic [31:0] data;
    logic [31:0] value;
    bit aborted;
    bit reported;
    $display("test: accesses around a core reset of %0d cycles", width);
    for (int delay = 0; delay <= RECOVERY_LIMIT + 2; delay++) begin
      for (int pass = 0; pass < (width > 20 ? 1 : 2); pass++) begin
        reported = width > 20 || pass == 1;
        write_checked(ADDRESS_GROUP_LEN, 32'd12);
        @(posedge clk);
        #(DRIVE);
        rst_n = 1'b0;
        if (width > 20) begin
          // Accesses while the core is held in reset are aborted and never executed
          checked_access(1'b1, ADDRESS_GROUP_LEN, 32'd20, data, aborted);
          check(aborted, "write during the core reset aborted");
          checked_access(1'b1, ADDRESS_CLEAR, 32'd0, data, aborted);
          check(aborted, "clear during the core reset aborted");
          status_expect(2'd2, "PORT_STATUS read again after an aborted clear");
        end
        #(width * CLK_PERIOD);
        rst_n = 1'b1;
        if (width <= 20 && reported) begin
          access(1'b0, ADDRESS_STATUS, '0, data);
          check(dut.u_reg_port.aborted, "read at the release of rst_n aborted");
          while ($time < core_release + delay * REG_PERIOD) @(posedge reg_clk);
        end else begin
          repeat (delay) @(posedge reg_clk);
        end
        #1;
        start_access(1'b1, ADDRESS_GROUP_LEN, 32'd9 + 32'(delay));
        begin
          int cycles;
          logic [1:0] status;
          finish_access(data, cycles);
          port_status(status);
          aborted = status[0];
        end
        if (reported && delay >= RECOVERY_LIMIT) begin
          check(!aborted, $sformatf("access %0d reg_clk cycles after rst_n rises is executed", delay));
        end
        if (!reported) begin
          check(aborted, $sformatf("first access, %0d reg_clk cycles after rst_n rises, is aborted", delay));
        end
        wait_recovered();
        clk_edges(100);
        reg_read_value(ADDRESS_GROUP_LEN, value);
        check(value == (aborted ? 32'd24 : 32'd9 + 32'(delay)),
              $sformatf("delay %0d: GROUP_LEN %0d after %s write", delay, value, aborted ? "an aborted" : "a completed"));
        if (width > 20) begin
          write_checked(ADDRESS_CLEAR, 32'h0);
          status_expect(2'd0, "PORT_STATUS after the clear is repeated");
        end
      end
    end
  endtask

  // Case D: a clear cut by rst_n leaves clear pending until a clear completes
  task automatic test_clear_cut();
    logic [31:0] data;
    int clears;
    int cycles;
    $display("test: clear cut by rst_n");
    dut.u_lookup.response_delay = 200;
    clears = dut.u_lookup.executed_clears;
    reg_edge();
    start_access(1'b1, ADDRESS_CLEAR, 32'h0);
    fork
      finish_access(data, cycles);
      core_reset_pulse(60 * CLK_PERIOD, 5 * CLK_PERIOD);
    join
    status_expect(2'd3, "aborted clear leaves clear pending");
    status_expect(2'd2, "a PORT_STATUS read is itself an access that was not aborted");
    wait_recovered();
    status_expect(2'd2, "clear pending through other accesses");
    clk_edges(400);
    check(dut.u_lookup.executed_clears == clears, "cut clear never executed later");
    dut.u_lookup.response_delay = 10;
    write_checked(ADDRESS_CLEAR, 32'h0);
    check(dut.u_lookup.executed_clears == clears + 1, "clear repeated once");
    status_expect(2'd0, "clear pending cleared by a completed clear");

    // A register port reset clears bit 0 of PORT_STATUS and keeps clear pending
    dut.u_lookup.response_delay = 200;
    reg_edge();
    start_access(1'b1, ADDRESS_CLEAR, 32'h0);
    fork
      finish_access(data, cycles);
      core_reset_pulse(30 * CLK_PERIOD, 2 * CLK_PERIOD);
    join
    status_expect(2'd3, "second cut clear");
    reg_edge();
    #(DRIVE - 1);
    reg_rst_n = 1'b0;
    #(REG_PERIOD);
    reg_rst_n = 1'b1;
    wait_recovered();
    status_expect(2'd2, "reg_rst_n keeps clear pending");
    dut.u_lookup.response_delay = 10;
    write_checked(ADDRESS_CLEAR, 32'h0);
    status_expect(2'd0, "clear pending cleared by the repeated clear");
  endtask

  // Core reset restores configuration and keeps TABLE_RDATA
  task automatic test_core_reset_state();
    logic [63:0] value;
    $display("test: state kept and restored by rst_n");
    dut.u_lookup.entries[1][2][200] = 64'h7777_6666_5555_4444;
    table_read(1, 2, 200, value);
    check(value == 64'h7777_6666_5555_4444, "table read before the reset");
    write_checked(ADDRESS_GROUP_LEN, 32'd13);
    write_checked(ADDRESS_CHAIN_LIMIT, 32'd3);
    write_checked(ADDRESS_TABLE_WDATA_LO, 32'h1);
    write_checked(ADDRESS_TABLE_WDATA_HI, 32'h2);
    dut.u_lookup.credit_delay = 400;
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    #(3 * CLK_PERIOD);
    rst_n = 1'b1;
    wait_recovered();
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS before the credits are back");
    check(dut.hold == 1'b1 && req_ready == 1'b0, "hold high until credits_full");
    read_expect(ADDRESS_GROUP_LEN, 32'd24, "GROUP_LEN restored");
    read_expect(ADDRESS_CHAIN_LIMIT, 32'd8, "CHAIN_LIMIT restored");
    read_expect(ADDRESS_TABLE_INDEX, 32'd0, "TABLE_INDEX restored");
    read_expect(ADDRESS_TABLE_WDATA_LO, 32'd0, "TABLE_WDATA_LO restored");
    read_expect(ADDRESS_TABLE_WDATA_HI, 32'd0, "TABLE_WDATA_HI restored");
    read_expect(ADDRESS_TABLE_RDATA_LO, 32'h5555_4444, "TABLE_RDATA_LO kept");
    read_expect(ADDRESS_TABLE_RDATA_HI, 32'h7777_6666, "TABLE_RDATA_HI kept");
    dut.u_lookup.credit_delay = 12;
    clk_edges(450);
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS once the credits are back");
    check(dut.hold == 1'b0 && req_ready == 1'b1, "req_ready after credits_full");
  endtask

  // Accesses in the first reg_clk cycle after each reset ends
  task automatic test_first_cycle_access();
    logic [31:0] data;
    int cycles;
    bit aborted;
    $display("test: access in the first reg_clk cycle after each reset");
    for (int i = 0; i < 4; i++) begin
      reg_edge();
      #(DRIVE - 1);
      reg_rst_n = 1'b0;
      #(REG_PERIOD * (1 + i));
      reg_rst_n = 1'b1;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDRESS_ID;
      finish_access(data, cycles);
      check(data == BLOCK_ID, "ID read right after reg_rst_n");
      status_expect(2'd0, "not aborted after reg_rst_n");
    end
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #(DRIVE + i * 100);
      rst_n = 1'b0;
      #((1 + 7 * i) * CLK_PERIOD);
      rst_n = 1'b1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDRESS_GROUP_LEN;
      reg_wdata = 32'd17;
      finish_access(data, cycles);
      port_status(data[1:0]);
      aborted = data[0];
      wait_recovered();
      reg_read_value(ADDRESS_GROUP_LEN, data);
      check(data == (aborted ? 32'd24 : 32'd17), "write right after rst_n executed exactly when not aborted");
    end
  endtask

  // Case E: a core reset between accesses returns the staging registers to 0, so a
  // TABLE_CMD executed after it would write slice 0's entry 0. The next access to
  // reach the core is answered as aborted however late it comes, also through a
  // register port reset, PORT_STATUS reads leave the report in place, and the access
  // after the aborted one is executed.
  task automatic test_reset_between_accesses();
    logic [63:0] route;
    logic [63:0] pattern;
    logic [31:0] data;
    int writes;
    int zero_writes;
    int slice;
    int entry;
    $display("test: core reset between accesses");
    route = 64'h8123_4567_89AB_CDEF;
    dut.u_lookup.entries[0][0][0] = route;
    dut.u_lookup.response_delay = 10;

    // staged entry and TABLE_CMD
    for (int round = 0; round < 3; round++) begin
      slice = 1 + 3 * round;
      entry = 16 + 40 * round;
      pattern = {32'h9000_0000 | 32'(round), 32'h1234_0000 | 32'(entry)};
      dut.u_lookup.entries[slice][0][entry] = 64'h0;
      set_index(slice, 0, entry);
      write_checked(ADDRESS_TABLE_WDATA_LO, pattern[31:0]);
      write_checked(ADDRESS_TABLE_WDATA_HI, pattern[63:32]);
      writes = dut.u_lookup.executed_writes;
      zero_writes = dut.u_lookup.zero_writes;
      @(posedge clk);
      #(DRIVE);
      rst_n = 1'b0;
      #(10 * CLK_PERIOD);
      rst_n = 1'b1;
      repeat (16 + 20 * round) @(posedge reg_clk);
      if (round == 2) begin
        #(DRIVE);
        reg_rst_n = 1'b0;
        #(REG_PERIOD * 3 / 2);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
      end
      #1;
      start_access(1'b1, ADDRESS_TABLE_CMD, 32'h1);
      begin
        int cycles;
        finish_access(data, cycles);
      end
      status_expect(2'd1, $sformatf("round %0d: TABLE_CMD after a core reset between accesses aborted", round));
      clk_edges(100);
      check(dut.u_lookup.executed_writes == writes, $sformatf("round %0d: aborted TABLE_CMD not executed", round));
      check(dut.u_lookup.zero_writes == zero_writes, $sformatf("round %0d: no table write of zeroed staging data", round));
      check(dut.u_lookup.entries[0][0][0] == route, $sformatf("round %0d: slice 0 entry 0 keeps its route", round));
      check(dut.u_lookup.entries[slice][0][entry] == 64'h0, $sformatf("round %0d: staged entry not written", round));
      set_index(slice, 0, entry);
      write_checked(ADDRESS_TABLE_WDATA_LO, pattern[31:0]);
      write_checked(ADDRESS_TABLE_WDATA_HI, pattern[63:32]);
      write_checked(ADDRESS_TABLE_CMD, 32'h1);
      check(dut.u_lookup.executed_writes == writes + 1, $sformatf("round %0d: repeated TABLE_CMD executed once", round));
      check(dut.u_lookup.entries[slice][0][entry] == pattern, $sformatf("round %0d: staged entry written", round));
      check(dut.u_lookup.entries[0][0][0] == route, $sformatf("round %0d: slice 0 entry 0 still keeps its route", round));
    end

    // configuration, and in the last round the GROUP_LEN write right after the
    // aborted read, with no PORT_STATUS read between
    for (int round = 0; round < 3; round++) begin
      write_checked(ADDRESS_GROUP_LEN, 32'd13);
      write_checked(ADDRESS_CHAIN_LIMIT, 32'd5);
      @(posedge clk);
      #(DRIVE);
      rst_n = 1'b0;
      #((1 + 7 * round) * CLK_PERIOD);
      rst_n = 1'b1;
      repeat (RECOVERY_LIMIT + 30) @(posedge reg_clk);
      status_expect(2'd0, "PORT_STATUS after a core reset between accesses");
      status_expect(2'd0, "PORT_STATUS read again");
      if (round == 0) begin
        reg_read_value(ADDRESS_GROUP_LEN, data);
        status_expect(2'd1, "GROUP_LEN read after a core reset between accesses aborted");
      end else if (round == 1) begin
        access(1'b1, ADDRESS_CHAIN_LIMIT, 32'd5, data);
        status_expect(2'd1, "CHAIN_LIMIT write after a core reset between accesses aborted");
      end else begin
        reg_read_value(ADDRESS_GROUP_LEN, data);
        check(dut.u_reg_port.aborted, "GROUP_LEN read after a core reset between accesses aborted");
      end
      check(dut.cfg_group_len == 5'd24, "cfg_group_len back at 24 after the core reset");
      write_checked(ADDRESS_GROUP_LEN, 32'd13);
      write_checked(ADDRESS_CHAIN_LIMIT, 32'd5);
      read_expect(ADDRESS_GROUP_LEN, 32'd13, "GROUP_LEN written again");
      read_expect(ADDRESS_CHAIN_LIMIT, 32'd5, "CHAIN_LIMIT written again");
      check(dut.cfg_group_len == 5'd13, "cfg_group_len follows the repeated write");
      for (int s = 0; s < 8; s++) begin
        check(dut.u_lookup.slice_limit[s] == 8'd5, $sformatf("chain limit of slice %0d after the repeated write", s));
      end
    end
    write_checked(ADDRESS_GROUP_LEN, 32'd24);
    write_checked(ADDRESS_CHAIN_LIMIT, 32'd8);
  endtask

  // Case F: a clear cut by reg_rst_n and then by rst_n, or by both falling within
  // 2 ns of each other. The core goes on with the clear after the port reset, and
  // no clear completes, so clear pending stays set through both resets until the
  // clear is repeated.
  task automatic test_clear_cut_by_both(input bit together);
    logic [31:0] data;
    int clears;
    int delay;
    int core_width;
    int port_width;
    int skew;
    int kept;
    $display("test: clear cut by %s", together ? "both resets together" : "reg_rst_n, then rst_n");
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) dut.u_lookup.entries[s][0][32 * j + s] = 64'hF00D_0000_0000_0000 | 64'(8 * s + j);
    end
    dut.u_lookup.response_delay = 40;
    dut.u_lookup.stagger = 20;
    clears = dut.u_lookup.executed_clears;
    delay = $urandom_range(20, 100);
    core_width = $urandom_range(5, 24);
    port_width = $urandom_range(REG_PERIOD * 3 / 2, REG_PERIOD * 7 / 2);
    skew = $urandom_range(0, 4000) - 2000;
    reg_edge();
    start_access(1'b1, ADDRESS_CLEAR, 32'h0);
    wait (req_ready == 1'b0);
    if (!together) begin
      clk_edges(20);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      #(REG_PERIOD * 3 / 2);
      reg_rst_n = 1'b1;
      clk_edges(100);
      check(!req_ready, "clear still running when rst_n falls");
      rst_n = 1'b0;
      #(5 * CLK_PERIOD);
      rst_n = 1'b1;
    end else begin
      $display("  rst_n low %0d cycles and reg_rst_n low %0d ps, %0d cycles into the clear, %0d ps apart",
               core_width, port_width, delay, skew);
      clk_edges(delay);
      fork
        begin
          if (skew > 0) #(skew);
          rst_n = 1'b0;
          #(core_width * CLK_PERIOD);
          rst_n = 1'b1;
        end
        begin
          if (skew < 0) #(-skew);
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          #(port_width);
          reg_rst_n = 1'b1;
        end
      join
    end
    repeat (RECOVERY_LIMIT + 4) reg_edge();
    status_expect(2'd2, "clear pending after both resets cut a clear");
    reg_read_value(ADDRESS_STATUS, data);
    status_expect(2'd3, "first access after the core reset aborted, clear still pending");
    read_expect(ADDRESS_STATUS, 32'h2, "STATUS after a clear cut by rst_n");
    check(dut.u_lookup.executed_clears == clears, "cut clear not completed");
    kept = 0;
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (dut.u_lookup.entries[s][0][32 * j + s] != 64'h0) kept++;
      end
    end
    $display("  %0d of 64 marked entries kept", kept);
    status_expect(2'd2, "clear pending through other accesses");
    dut.u_lookup.stagger = 1;
    write_checked(ADDRESS_CLEAR, 32'h0);
    status_expect(2'd0, "clear pending cleared by the repeated clear");
    check(dut.u_lookup.executed_clears == clears + 1, "repeated clear executed once");
    kept = 0;
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (dut.u_lookup.entries[s][0][32 * j + s] != 64'h0) kept++;
      end
    end
    check(kept == 0, $sformatf("%0d marked entries left after the repeated clear", kept));
    dut.u_lookup.response_delay = 10;
  endtask

  // Stopped clocks: the handshake must not depend on the clock ratio
  task automatic test_stopped_clocks();
    logic [63:0] pattern;
    logic [31:0] data;
    logic [1:0] status;
    int cycles;
    int writes;
    int zero_writes;
    $display("test: stopped clocks");
    clocks_stopped = 1'b1;

    // reg_clk stopped while the core resets under a held request
    for (int width = 1; width <= 4; width++) begin
      pattern = 64'h0BAD_CAFE_0000_0000 | 64'(width);
      set_index(3, 2, 50 + width);
      write_checked(ADDRESS_TABLE_WDATA_LO, pattern[31:0]);
      write_checked(ADDRESS_TABLE_WDATA_HI, pattern[63:32]);
      writes = dut.u_lookup.executed_writes;
      zero_writes = dut.u_lookup.zero_writes;
      dut.u_lookup.response_delay = 10;
      reg_edge();
      start_access(1'b1, ADDRESS_TABLE_CMD, 32'h1);
      wait (dut.port_request == 1'b1);
      reg_clk_run = 1'b0;
      #(width * CLK_PERIOD);
      rst_n = 1'b0;
      #(2 * CLK_PERIOD);
      rst_n = 1'b1;
      #(100 * CLK_PERIOD);
      check(dut.core_abort == 1'b1, "abort flag held while reg_clk is stopped");
      reg_clk_run = 1'b1;
      finish_access(data, cycles);
      port_status(status);
      check(status[0] == 1'b1, "access cut by rst_n under a stopped reg_clk is aborted");
      wait_recovered();
      clk_edges(300);
      check(dut.u_lookup.executed_writes - writes <= 1, "write never executed twice");
      check(dut.u_lookup.zero_writes == zero_writes, "held request not executed with zeroed staging data");
    end

    // reg_clk stopped before a request made during the core reset is forwarded
    for (int width = 1; width <= 3; width++) begin
      write_checked(ADDRESS_GROUP_LEN, 32'd12);
      reg_edge();
      start_access(1'b1, ADDRESS_GROUP_LEN, 32'd20 + 32'(width));
      rst_n = 1'b0;
      wait (dut.u_reg_port.state == dut.u_reg_port.PORT_FORWARD);
      reg_clk_run = 1'b0;
      #(width * CLK_PERIOD);
      rst_n = 1'b1;
      #(100 * CLK_PERIOD);
      reg_clk_run = 1'b1;
      finish_access(data, cycles);
      port_status(status);
      check(status[0] == 1'b1, "access requested in the core reset is aborted under a stopped reg_clk");
      wait_recovered();
      read_expect(ADDRESS_GROUP_LEN, 32'd24, "aborted write not executed");
    end

    // clk stopped while the core holds its acknowledge
    write_checked(ADDRESS_TABLE_WDATA_LO, 32'h0000_AAAA);
    write_checked(ADDRESS_TABLE_WDATA_HI, 32'h0000_BBBB);
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          reg_edge();
          start_access(1'b0, i % 2 ? ADDRESS_TABLE_WDATA_HI : ADDRESS_TABLE_WDATA_LO, '0);
          finish_access(data, cycles);
          check(data == (i % 2 ? 32'h0000_BBBB : 32'h0000_AAAA), $sformatf("read %0d under a stopped clk: %h", i, data));
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          @(posedge dut.port_ack);
          clk_run = 1'b0;
          #(10 * REG_PERIOD + i * 1000);
          clk_run = 1'b1;
        end
      end
    join
  endtask

  // Every test together runs well under a millisecond
  initial begin
    #(1_000_000_000);
    $fatal(1, "mcl_reg_unit_tb: watchdog expired");
  end

  // MAIN
  initial begin
    #1;
    $display("clock phases: clk %0d ps, reg_clk %0d ps", clk_phase, reg_phase);
    #(5 * REG_PERIOD);
    rst_n = 1'b1;
    #(1234);
    reg_rst_n = 1'b1;
    #(3 * REG_PERIOD);
    outputs_known = 1'b1;
    first_clear();

    test_reset_values();
    test_group_len();
    test_table_commands();
    test_clear();
    test_reset_phases();
    test_core_reset_sweep(1'b1);
    test_core_reset_sweep(1'b0);
    test_register_reset_during_access();
    test_core_reset_window(60);
    test_core_reset_window(1);
    test_clear_cut();
    test_core_reset_state();
    test_first_cycle_access();
    test_reset_between_accesses();
    test_clear_cut_by_both(1'b0);
    repeat (3) test_clear_cut_by_both(1'b1);
    test_stopped_clocks();

    failed += monitor_errors + dut.u_lookup.violations;
    $display("longest access %0d reg_clk cycles, shortest core reset %0d cycles, flag blocked a request in %0d cycles",
             longest_access, shortest_core_reset, flag_blocks);
    $display("aborts ended at most %0d reg_clk cycles after rst_n rose or after the first aborted access", longest_recovery);
    check(longest_recovery < RECOVERY_LIMIT, "aborts end within 12 reg_clk cycles of rst_n rising or of the first aborted access");
    $display("mcl_reg_unit_tb: %0d passed, %0d failed (monitor %0d, mock %0d)", passed, failed,
             monitor_errors, dut.u_lookup.violations);
    if (failed != 0) $fatal(1, "mcl_reg_unit_tb FAILED");
    $finish;
  end

endmodule
