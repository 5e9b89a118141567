`timescale 1ns/1ps

module mcl_tb;
  import mcl_model::*;
  import mcl_tb_tables::*;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_GROUP_LEN = 16'h0008;
  localparam bit [15:0] ADDR_CHAIN_LIMIT = 16'h000C;
  localparam bit [15:0] ADDR_CLEAR = 16'h0010;
  localparam bit [15:0] ADDR_TABLE_INDEX = 16'h0020;
  localparam bit [15:0] ADDR_TABLE_WDATA_LO = 16'h0024;
  localparam bit [15:0] ADDR_TABLE_WDATA_HI = 16'h0028;
  localparam bit [15:0] ADDR_TABLE_CMD = 16'h002C;
  localparam bit [15:0] ADDR_TABLE_RDATA_LO = 16'h0030;
  localparam bit [15:0] ADDR_TABLE_RDATA_HI = 16'h0034;
  localparam bit [15:0] ADDR_PORT_STATUS = 16'h0100;
  localparam bit [31:0] ID_VALUE = 32'h4D434C31;

  // LIMITS
  localparam int ACK_BOUND = 400;                // reg_clk cycles from reg_req rising
  localparam int READY_BOUND = 40;               // clk cycles from rst_n rising
  localparam int ABORT_WINDOW = 12;              // reg_clk cycles from rst_n rising
  localparam int LATENCY_BOUND = 28;
  localparam int RATE_BOUND = 850;
  localparam int SLICE_RATE_BOUND = 330;         // lookups per 1000 cycles, one slice's field link
  localparam int STEP_BOUND = 2;
  localparam int CONTENDED_STEP = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int WINDOW_SLOTS = 48;              // lookups in flight, the interface's WINDOW
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.713;          // odd picoseconds, so never on a clk edge
  localparam real PORT_HOLD_NS = 0.2;

  // CLOCKS AND RESETS
  real period_ns = 0.888;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DUT PORTS
  logic req_valid = 1'b0;
  logic req_ready;
  logic [31:0] req_group = 32'h0;
  logic [31:0] req_source = 32'h0;
  logic [9:0] req_iif = 10'h0;
  logic [15:0] req_tag = 16'h0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [15:0] res_tag;
  logic [2:0] res_match;
  logic res_rpf_ok;
  logic [9:0] res_rpf_iif;
  logic [15:0] res_index;
  logic res_error;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  mcl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_group(req_group),
    .req_source(req_source),
    .req_iif(req_iif),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_match(res_match),
    .res_rpf_ok(res_rpf_ok),
    .res_rpf_iif(res_rpf_iif),
    .res_index(res_index),
    .res_error(res_error),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  typedef struct {
    bit [31:0] group;
    bit [31:0] source;
    bit [9:0] iif;
    int gap;
    bit timed;
  } lookup_t;

  typedef struct {
    lookup_t lookup;
    bit [15:0] tag;
    longint accepted;
    longint accept_cycle;
    longint valid_cycle;
    int group_len;
    int chain_limit;
  } flight_t;

  string test_name = "smoke";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit resets_applied = 1'b0;
  route_model model;
  table_builder builder;

  lookup_t send_queue[$];
  flight_t flight[$];
  lookup_t offered;
  bit [15:0] next_tag = 16'h0;
  longint accepted_count = 0;
  longint result_count = 0;
  int last_latency = 0;
  int most_in_flight = 0;
  int max_latency = 0;
  int timed_count = 0;
  int match_seen [8];
  int error_seen = 0;
  int rpf_ok_seen = 0;
  int rpf_fail_seen = 0;
  bit table_unknown = 1'b0;
  bit holding = 1'b0;
  bit reset_since_hold = 1'b0;
  bit [44:0] held_result = 45'h0;
  flight_t history[$];
  int stall_cycles = 0;
  int ready_low_cycles = 0;
  int last_ready_low = 0;
  int core_resets = 0;
  longint rst_rise_ps = 0;
  longint rst_fall_ps = 0;
  int slot_tail = 0;                             // lookups accepted since rst_n, modulo WINDOW

  // register port
  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_WRITE = 1;
  localparam int CHANGE_CLEAR = 2;

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int change;
    int slice;
    int array;
    int index;
    bit [63:0] entry;
  } access_t;

  access_t access_queue[$];
  int access_issued = 0;
  int access_completed = 0;
  event access_done;
  bit [31:0] access_result [int];
  bit access_acked [int];
  bit port_cut = 1'b0;
  bit access_acked_last = 1'b0;
  longint ack_rise_ps = 0;
  longint req_rise_ps = 0;
  longint last_ack_ps = 0;
  bit ack_previous = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit [31:0] staged_index = 32'h0;
  bit [31:0] staged_low = 32'h0;
  bit [31:0] staged_high = 32'h0;
  bit [2:0] staged_known = 3'b000;               // index, low, high
  int register_accesses = 0;

  // traffic
  int feed_mode = 0;                             // 0 pool, 1 virus
  int feed_remaining = 0;
  int gap_percent = 0;
  int gap_max = 1;
  int unknown_percent = 0;
  int ready_percent = 100;
  bit [31:0] pool_source[$];
  bit [31:0] pool_group[$];
  bit [31:0] virus_source [2 * FAMILY_SIZE];
  bit [31:0] virus_group [2 * FAMILY_SIZE];
  int virus_family = 0;
  int virus_chain_percent = 40;
  bit virus_check = 1'b0;
  bit virus_done = 1'b0;
  int virus_misses = 0;
  int virus_chained = 0;

  // UTILITIES
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%s", message);
  endfunction

  function automatic bit [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // REQUEST DRIVER
  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      flight_t entry;
      entry.lookup = offered;
      entry.tag = req_tag;
      entry.accepted = now_ps();
      entry.accept_cycle = cycle;
      entry.valid_cycle = -1;
      entry.group_len = model.group_len;
      entry.chain_limit = model.chain_limit;
      flight.push_back(entry);
      accepted_count++;
      slot_tail = (slot_tail + 1) % WINDOW_SLOTS;
      if (flight.size() > most_in_flight) most_in_flight = flight.size();
    end
    if (!req_valid || req_ready) begin
      if (send_queue.size() > 0 && send_queue[0].gap > 0) begin
        send_queue[0].gap--;
        req_valid <= 1'b0;
      end else if (send_queue.size() > 0) begin
        offered = send_queue.pop_front();
        req_valid <= 1'b1;
        req_group <= offered.group;
        req_source <= offered.source;
        req_iif <= offered.iif;
        req_tag <= next_tag;
        next_tag <= next_tag + 16'h1;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) res_ready <= chance(ready_percent);

  // TRAFFIC
  function automatic lookup_t make_lookup(bit [31:0] group, bit [31:0] source, int gap = 0,
                                          bit timed = 1'b0);
    lookup_t item;
    result_t route;
    item.group = group;
    item.source = source;
    item.gap = gap;
    item.timed = timed;
    route = model.resolve(group, source, 10'd0);
    if (route.match != MATCH_NONE && chance(50)) item.iif = route.rpf_iif;
    else item.iif = 10'($urandom);
    return item;
  endfunction

  function automatic int lookup_steps(bit [31:0] group, bit [31:0] source);
    probe_t source_probe;
    probe_t group_probe;
    probe_t prefix_probe;
    int steps;
    source_probe = model.probe(KIND_SOURCE, source, 255);
    group_probe = model.probe(KIND_GROUP, group, 255);
    prefix_probe = model.probe(KIND_PREFIX, prefix(group, model.group_len), 255);
    steps = source_probe.steps + group_probe.steps + prefix_probe.steps;
    if (group_probe.hit)
      steps += model.probe(KIND_STAR_GROUP, cross_key(0, group_probe.entry[27:16]), 255).steps;
    if (prefix_probe.hit)
      steps += model.probe(KIND_STAR_PREFIX, cross_key(0, prefix_probe.entry[27:16]), 255).steps;
    if (source_probe.hit && group_probe.hit)
      steps += model.probe(KIND_SG_GROUP,
                           cross_key(source_probe.entry[27:16], group_probe.entry[27:16]),
                           255).steps;
    if (source_probe.hit && prefix_probe.hit)
      steps += model.probe(KIND_SG_PREFIX,
                           cross_key(source_probe.entry[27:16], prefix_probe.entry[27:16]),
                           255).steps;
    return steps;
  endfunction

  function automatic lookup_t next_lookup();
    bit [31:0] group;
    bit [31:0] source;
    int gap;
    int base;
    gap = chance(gap_percent) ? pick(1, gap_max) : 0;
    if (feed_mode == 1) begin
      // Alternate the two key families every lookup, and keep chained lookups a minority.
      virus_family = 1 - virus_family;
      base = FAMILY_SIZE * virus_family;
      for (int attempt = 0; attempt < 8; attempt++) begin
        source = virus_source[base + pick(0, FAMILY_SIZE - 1)];
        group = virus_group[base + pick(0, FAMILY_SIZE - 1)];
        if (lookup_steps(group, source) == 0 || chance(virus_chain_percent)) break;
      end
      if (lookup_steps(group, source) != 0) virus_chained++;
      return make_lookup(group, source, gap);
    end
    source = chance(unknown_percent) ? $urandom : pool_source[pick(0, pool_source.size() - 1)];
    group = chance(unknown_percent) ? $urandom : pool_group[pick(0, pool_group.size() - 1)];
    return make_lookup(group, source, gap);
  endfunction

  always @(posedge clk) begin
    if (feed_remaining > 0 && send_queue.size() < 4) begin
      send_queue.push_back(next_lookup());
      feed_remaining--;
    end
  end

  // RESULT SCOREBOARD
  task automatic check_result();
    flight_t entry;
    result_t got;
    result_t options[$];
    bit found;
    string text;
    entry = flight.pop_front();
    got.match = res_match;
    got.rpf_ok = res_rpf_ok;
    got.rpf_iif = res_rpf_iif;
    got.index = res_index;
    got.error = res_error;
    result_count++;
    last_latency = int'(entry.valid_cycle - entry.accept_cycle);
    history.push_back(entry);
    if (history.size() > 8) void'(history.pop_front());
    if (entry.lookup.timed) begin
      timed_count++;
      if (last_latency > max_latency) max_latency = last_latency;
    end
    if (res_tag != entry.tag) begin
      fail($sformatf("result tag 0x%04h, expected 0x%04h", res_tag, entry.tag));
    end else if (!table_unknown) begin
      model.expected(entry.lookup.group, entry.lookup.source, entry.lookup.iif, entry.group_len,
                     entry.chain_limit, entry.accepted, options);
      found = 1'b0;
      foreach (options[o]) if (same_result(options[o], got)) found = 1'b1;
      if (!found) begin
        text = $sformatf("tag 0x%04h group 0x%08h source 0x%08h iif %0d length %0d limit %0d: got %s",
                         entry.tag, entry.lookup.group, entry.lookup.source, entry.lookup.iif,
                         entry.group_len, entry.chain_limit, result_text(got));
        foreach (options[o]) text = {text, $sformatf(", expected %s", result_text(options[o]))};
        fail(text);
      end
    end
    match_seen[got.match]++;
    if (got.error) error_seen++;
    if (got.match != MATCH_NONE && got.rpf_ok) rpf_ok_seen++;
    if (got.match != MATCH_NONE && !got.rpf_ok) rpf_fail_seen++;
    model.prune((flight.size() > 0) ? flight[0].accepted : now_ps());
  endtask

  always @(posedge clk) begin
    if (resets_applied && res_valid === 1'b1) begin
      if (flight.size() == 0) begin
        fail($sformatf("result with tag 0x%04h while no lookup is in flight", res_tag));
      end else begin
        if (flight[0].valid_cycle < 0) flight[0].valid_cycle = cycle;
        if (holding && !reset_since_hold &&
            held_result != {res_tag, res_match, res_rpf_ok, res_rpf_iif, res_index, res_error})
          fail("result changed while res_ready was low");
        if (res_ready) begin
          holding = 1'b0;
          check_result();
        end else begin
          holding = 1'b1;
          held_result = {res_tag, res_match, res_rpf_ok, res_rpf_iif, res_index, res_error};
        end
      end
    end else begin
      if (holding && !reset_since_hold) fail("res_valid fell before the result was taken");
      holding = 1'b0;
    end
    reset_since_hold = 1'b0;

    if (flight.size() > 0 && !(res_valid && res_ready)) stall_cycles++;
    else stall_cycles = 0;
    if (stall_cycles == 4000) fail("no result for 4000 cycles");

    if (req_ready === 1'b1) begin
      if (ready_low_cycles > 0) last_ready_low = ready_low_cycles;
      ready_low_cycles = 0;
    end else begin
      ready_low_cycles++;
    end
  end

  // Lookups accepted before a core reset never return.
  always @(negedge rst_n) begin
    flight.delete();
    slot_tail = 0;
    holding = 1'b0;
    reset_since_hold = 1'b1;
    staged_known = 3'b000;
    if (model != null) model.reset_config();
    core_resets++;
    #0.005;
    if (resets_applied && !rst_n && (req_ready !== 1'b0 || res_valid !== 1'b0))
      fail("req_ready or res_valid did not fall with rst_n");
  end

  always @(posedge rst_n) rst_rise_ps = now_ps();
  always @(negedge rst_n) rst_fall_ps = now_ps();

  // RESET AND X CHECKS
  always @(posedge clk) begin
    if (resets_applied) begin
      if ($isunknown(req_ready) || $isunknown(res_valid)) fail("req_ready or res_valid unknown");
      if (res_valid === 1'b1 &&
          $isunknown({res_tag, res_match, res_rpf_ok, res_rpf_iif, res_index, res_error}))
        fail("result payload unknown while res_valid is high");
      if (!rst_n && (req_ready !== 1'b0 || res_valid !== 1'b0))
        fail("handshake output high while rst_n is low");
    end
  end

  always @(posedge reg_clk) begin
    if (resets_applied) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high while reg_rst_n is low");
      if (reg_rst_n && !reg_reset_seen) begin
        if (!ack_previous && reg_ack === 1'b1 && !reg_req) fail("reg_ack rose with no request");
        if (ack_previous && reg_ack === 1'b0 && reg_req)
          fail("reg_ack fell before the request was dropped");
      end
    end
    ack_previous = (reg_ack === 1'b1);
    reg_reset_seen = 1'b0;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
    #0.005;
    if (resets_applied && !reg_rst_n && reg_ack !== 1'b0) fail("reg_ack did not fall with reg_rst_n");
  end

  always @(posedge reg_ack) ack_rise_ps = now_ps();
  always @(posedge reg_req) req_rise_ps = now_ps();

  // READY AFTER RESET
  // Edges are counted from the first rising clk edge after rst_n falls or rises; a
  // reset in test_mode is skipped, since the tester then drives the reset itself.
  longint clk_edge = 0;
  longint rst_fall_edge = 0;
  longint ready_due = -1;
  bit ready_skip = 1'b0;
  int ready_checked = 0;

  always @(negedge rst_n) begin
    rst_fall_edge = clk_edge;
    ready_due = -1;
  end

  always @(posedge rst_n) begin
    ready_due = ready_edge(rst_fall_edge, clk_edge);
    ready_skip = test_mode || !resets_applied;
  end

  always @(posedge clk) begin
    clk_edge++;
    if (ready_due >= 0) begin
      if (test_mode) ready_skip = 1'b1;
      if (!ready_skip && req_ready === 1'b1 && clk_edge < ready_due) begin
        fail($sformatf("req_ready high %0d clk edges before the edge that the reset release gives",
                       ready_due - clk_edge));
        ready_skip = 1'b1;
      end
      if (!ready_skip && clk_edge == ready_due) begin
        if (req_ready !== 1'b1) fail("req_ready low at the edge that the reset release gives");
        ready_checked++;
      end
      if (clk_edge >= ready_due) ready_due = -1;
    end
  end

  // PORT AFTER RESET
  // The port takes no request before PORT_FIRST_EDGE, so reg_ack is low at every edge
  // up to it. The edges at which reg_req and reg_ack are first seen high are kept for
  // the directed test. A release in the same instant as a reg_clk edge may count that
  // edge or not, as a synchronizer may, so it is not checked.
  int port_edge = -1;
  int port_req_edge = -1;
  int port_ack_edge = -1;
  bit port_skip = 1'b0;
  longint port_rise_ps = -1;
  longint reg_edge_ps = -1;
  int port_checked = 0;

  always @(negedge reg_rst_n) port_edge = -1;

  always @(posedge reg_rst_n) begin
    port_edge = 0;
    port_req_edge = -1;
    port_ack_edge = -1;
    port_rise_ps = now_ps();
    port_skip = test_mode || !resets_applied || port_rise_ps == reg_edge_ps;
  end

  always @(posedge reg_clk) begin
    reg_edge_ps = now_ps();
    if (port_edge >= 0 && port_edge < 64) begin
      port_edge++;
      if (test_mode || (port_edge == 1 && reg_edge_ps == port_rise_ps)) port_skip = 1'b1;
      if (port_req_edge < 0 && reg_req === 1'b1) port_req_edge = port_edge;
      if (port_ack_edge < 0 && reg_ack === 1'b1) port_ack_edge = port_edge;
      if (!port_skip && port_edge <= PORT_FIRST_EDGE && reg_ack === 1'b1)
        fail($sformatf("reg_ack high at reg_clk edge %0d after reg_rst_n rose", port_edge));
      if (!port_skip && port_edge == PORT_FIRST_EDGE) port_checked++;
    end
  end

  always @(posedge clk) begin
    if (virus_check && !(req_valid && req_ready)) begin
      virus_misses++;
      if (virus_misses <= 5) fail($sformatf("no lookup accepted in cycle %0d", cycle));
    end
  end

  // REGISTER PORT
  // One process runs every access, so the master's handshake exists once. A test
  // queues an access and waits for its number to complete. The master drives its
  // outputs a little after the edge, because a process resumed by the edge may
  // otherwise update them before the design samples them.
  always @(negedge reg_rst_n) port_cut = 1'b1;

  initial begin
    access_t item;
    int count;
    int bound;
    int change;
    forever begin
      while (access_queue.size() == 0) @(posedge reg_clk);
      item = access_queue.pop_front();
      port_cut = 1'b0;
      #(PORT_HOLD_NS);
      reg_req = 1'b1;
      reg_write = item.write;
      reg_addr = item.address;
      reg_wdata = item.data;
      register_accesses++;
      change = -1;
      if (item.change == CHANGE_WRITE)
        change = model.record_write(item.slice, item.array, item.index, item.entry, now_ps());
      if (item.change == CHANGE_CLEAR) change = model.record_clear(now_ps());

      // The bound holds with res_ready high; otherwise only a watchdog applies.
      bound = (ready_percent == 100) ? ACK_BOUND : 4 * ACK_BOUND;
      count = 0;
      do begin
        @(posedge reg_clk);
        count++;
      end while (reg_ack !== 1'b1 && !port_cut && count <= bound);
      access_acked[access_completed] = 1'b0;
      access_result[access_completed] = 32'h0;
      if (port_cut) begin
        reg_req = 1'b0;
        while (!reg_rst_n) @(posedge reg_clk);
      end else if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (address 0x%04h)", bound, item.address));
        reg_req = 1'b0;
      end else begin
        if (!item.write && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata unknown at 0x%04h", item.address));
        access_acked[access_completed] = 1'b1;
        access_result[access_completed] = reg_rdata;
        last_ack_ps = ack_rise_ps;
        if (change >= 0) model.record_ack(change, ack_rise_ps);
        #(PORT_HOLD_NS);
        reg_req = 1'b0;
        count = 0;
        do begin
          @(posedge reg_clk);
          count++;
        end while (reg_ack !== 1'b0 && !port_cut && count <= ACK_BOUND);
        if (reg_ack !== 1'b0 && !port_cut) fail("reg_ack stayed high after the request was dropped");
        if (port_cut) while (!reg_rst_n) @(posedge reg_clk);
      end
      access_completed++;
      -> access_done;
    end
  end

  task automatic issue(bit write, bit [15:0] address, bit [31:0] data, output int id,
                       input int change = CHANGE_NONE, input int slice = 0, input int array = 0,
                       input int index = 0, input bit [63:0] entry = 64'h0);
    access_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.change = change;
    item.slice = slice;
    item.array = array;
    item.index = index;
    item.entry = entry;
    id = access_issued++;
    access_queue.push_back(item);
  endtask

  task automatic complete(int id, output bit [31:0] data);
    while (access_completed <= id) @(access_done);
    data = access_result[id];
    access_acked_last = access_acked[id];
    access_result.delete(id);
    access_acked.delete(id);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    int id;
    issue(1'b1, address, data, id);
    complete(id, ignored);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    int id;
    issue(1'b0, address, 32'h0, id);
    complete(id, data);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // TABLE ACCESS
  function automatic bit [31:0] table_index(int slice, int array, int index);
    return {17'h0, 3'(slice), 2'b00, 2'(array), 8'(index)};
  endfunction

  task automatic stage_index(int slice, int array, int index);
    bit [31:0] value;
    value = table_index(slice, array, index);
    if (!staged_known[0] || staged_index != value) write_register(ADDR_TABLE_INDEX, value);
    staged_index = value;
    staged_known[0] = 1'b1;
  endtask

  task automatic stage(int slice, int array, int index, bit [63:0] data);
    stage_index(slice, array, index);
    if (!staged_known[1] || staged_low != data[31:0]) write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
    if (!staged_known[2] || staged_high != data[63:32])
      write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
    staged_low = data[31:0];
    staged_high = data[63:32];
    staged_known = 3'b111;
  endtask

  // The model sees the new content from the request on, and the old one stays
  // acceptable for lookups accepted before the acknowledge.
  task automatic table_write(int slice, int array, int index, bit [63:0] data, bit logged = 1'b1);
    bit [31:0] ignored;
    int id;
    stage(slice, array, index, data);
    issue(1'b1, ADDR_TABLE_CMD, 32'h1, id, logged ? CHANGE_WRITE : CHANGE_NONE, slice, array, index,
          data);
    complete(id, ignored);
    if (flight.size() == 0) model.prune(now_ps());
  endtask

  task automatic table_read(int slice, int array, int index, output bit [63:0] data);
    bit [31:0] low;
    bit [31:0] high;
    stage_index(slice, array, index);
    write_register(ADDR_TABLE_CMD, 32'h0);
    read_register(ADDR_TABLE_RDATA_LO, low);
    read_register(ADDR_TABLE_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic load_writes();
    write_t item;
    while (model.writes.size() > 0) begin
      item = model.writes.pop_front();
      table_write(item.slice, item.array, item.index, item.data, 1'b0);
    end
  endtask

  task automatic clear_tables();
    bit [31:0] ignored;
    int id;
    model.prune((flight.size() > 0) ? flight[0].accepted : now_ps());
    issue(1'b1, ADDR_CLEAR, 32'h1, id, CHANGE_CLEAR);
    complete(id, ignored);
    model.writes.delete();
    table_unknown = 1'b0;
  endtask

  task automatic set_config(int group_len, int chain_limit);
    write_register(ADDR_GROUP_LEN, 32'(group_len));
    write_register(ADDR_CHAIN_LIMIT, 32'(chain_limit));
    model.group_len = stored_group_len(32'(group_len));
    model.chain_limit = chain_limit;
  endtask

  // FLOW CONTROL
  task automatic drain(int limit = 30000);
    int count;
    count = 0;
    do begin
      @(posedge clk);
      count++;
    end while ((send_queue.size() != 0 || feed_remaining != 0 || req_valid || flight.size() != 0) &&
               count < limit);
    if (count >= limit) fail($sformatf("lookups did not drain in %0d cycles", limit));
  endtask

  task automatic send_alone(lookup_t lookup, output int latency);
    lookup.gap = 0;
    send_queue.push_back(lookup);
    drain();
    latency = last_latency;
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_ready(bit check_bound);
    int count;
    count = 0;
    while (req_ready !== 1'b1 && count < 5000) begin
      @(posedge clk);
      count++;
    end
    if (req_ready !== 1'b1) fail("req_ready never rose");
    else if (check_bound && count > READY_BOUND)
      fail($sformatf("req_ready rose %0d cycles after rst_n", count));
  endtask

  // Accesses are answered as aborted for a while after rst_n rises.
  task automatic wait_port_settled();
    while (now_ps() < rst_rise_ps + longint'((ABORT_WINDOW + 1) * REG_PERIOD_NS * 1000.0))
      @(posedge reg_clk);
  endtask

  task automatic core_reset_pulse(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // A core reset that cut no access is answered on the next access to reach the core,
  // however late it comes, and PORT_STATUS reads on the way leave it in place.
  task automatic expect_reset_report(string what, bit pending = 1'b0);
    bit [31:0] ignored;
    read_register(ADDR_STATUS, ignored);
    expect_register(ADDR_PORT_STATUS, {30'h0, pending, 1'b1}, $sformatf("first access %s", what));
  endtask

  // The first clear after power-up or scan test is answered as aborted, and is repeated.
  task automatic first_clear(string what);
    clear_tables();
    expect_register(ADDR_PORT_STATUS, 32'h3, $sformatf("first clear %s", what));
    clear_tables();
    expect_register(ADDR_PORT_STATUS, 32'h0, $sformatf("clear repeated %s", what));
  endtask

  // The regs run first lets both clocks run for six reg_clk cycles with both resets
  // high, so that the resets act on a block that has run from its power-up state.
  task automatic power_up();
    if (test_name == "regs") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (6) @(posedge reg_clk);
      #(0.9);
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    resets_applied = 1'b1;
    #(1.1);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait_ready(1'b1);
    wait_port_settled();
    first_clear("after power-up");
  endtask

  // RESULT HISTORY
  task automatic find_result(bit [31:0] group, bit [31:0] source, output longint accept_cycle,
                             output longint valid_cycle);
    accept_cycle = -1;
    valid_cycle = -1;
    foreach (history[h]) begin
      if (history[h].lookup.group == group && history[h].lookup.source == source) begin
        accept_cycle = history[h].accept_cycle;
        valid_cycle = history[h].valid_cycle;
      end
    end
    if (accept_cycle < 0) fail($sformatf("no result for group 0x%08h source 0x%08h", group, source));
  endtask

  // SMOKE
  task automatic test_smoke();
    bit [31:0] groups[$];
    bit [31:0] sources[$];
    lookup_t item;
    result_t route;
    int latency;

    for (int i = 0; i < 8; i++) send_alone(make_lookup($urandom, $urandom), latency);
    if (match_seen[MATCH_NONE] != 8 || error_seen != 0) fail("lookups on the empty table did not all miss");

    builder.build_smoke(groups, sources);
    load_writes();
    foreach (groups[c]) begin
      route = model.resolve(groups[c], sources[c], 10'd0);
      item = make_lookup(groups[c], sources[c], 0, 1'b1);
      item.iif = route.rpf_iif;
      send_alone(item, latency);
      item.iif = route.rpf_iif ^ 10'h001;
      send_alone(item, latency);
    end
    for (int m = 0; m <= 4; m++)
      if (match_seen[m] == 0) fail($sformatf("smoke table gave no result with match %0d", m));
    if (rpf_ok_seen == 0 || rpf_fail_seen == 0) fail("smoke table gave no RPF pass or no RPF fail");

    ready_percent = 50;
    foreach (groups[c]) send_queue.push_back(make_lookup(groups[c], sources[c]));
    drain();
    ready_percent = 100;

    $display("FIGURE latency_cycles %0d", max_latency);
    if (timed_count == 0) fail("no lookup was timed");
    if (max_latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles, above %0d", max_latency, LATENCY_BOUND));
  endtask

  // THROUGHPUT
  task automatic test_throughput();
    longint start_count;
    longint accepted;
    int rate;
    builder.build_throughput(pool_source, pool_group);
    load_writes();
    foreach (pool_group[j])
      foreach (pool_source[i])
        if (lookup_steps(pool_group[j], pool_source[i]) != 0) fail("throughput table has a chain");

    gap_percent = 0;
    unknown_percent = 0;
    ready_percent = 100;
    start_count = accepted_count;
    feed_remaining = 1000000;
    while (accepted_count == start_count) @(posedge clk);
    repeat (300) @(posedge clk);
    start_count = accepted_count;
    repeat (2000) @(posedge clk);
    accepted = accepted_count - start_count;
    feed_remaining = 0;
    drain();

    rate = int'(accepted * 1000 / 2000);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    if (rate < RATE_BOUND) fail($sformatf("%0d lookups per 1000 cycles, below %0d", rate, RATE_BOUND));
  endtask

  // VIRUS
  // Register writes go to overflow entries that no chain reaches, so they change no
  // lookup outcome.
  task automatic virus_registers();
    int count;
    int id;
    int slice;
    int index;
    bit [31:0] pattern;
    count = 0;
    while (!virus_done) begin
      pattern = count[0] ? 32'h55555555 : 32'hAAAAAAAA;
      slice = count % 8;
      index = 192 + (count / 8) % 64;
      issue(1'b1, ADDR_TABLE_INDEX, table_index(slice, ARRAY_OVERFLOW, index), id);
      issue(1'b1, ADDR_TABLE_WDATA_LO, pattern, id);
      issue(1'b1, ADDR_TABLE_WDATA_HI, ~pattern, id);
      issue(1'b1, ADDR_TABLE_CMD, 32'h1, id, CHANGE_WRITE, slice, ARRAY_OVERFLOW, index,
            {~pattern, pattern});
      while (access_completed + 4 <= id) @(access_done);
      count++;
    end
    while (access_completed <= id) @(access_done);
    access_result.delete();
    access_acked.delete();
    staged_known = 3'b000;
    note($sformatf("virus: %0d table writes on the register port", count));
  endtask

  task automatic test_virus();
    longint start_count;
    int chained;
    bit [7:0] chained_slices;
    int slice;
    int array;
    int index;

    builder.build_virus(virus_source, virus_group);
    load_writes();
    chained = 0;
    chained_slices = 8'h0;
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 256; i++)
        if (model.entries[s][ARRAY_CROSS][i][8] || model.entries[s][ARRAY_FIELD][i][8])
          chained_slices[s] = 1'b1;
    for (int f = 0; f < 2; f++)
      for (int i = FAMILY_SIZE * f; i < FAMILY_SIZE * f + FAMILY_SIZE; i++)
        for (int j = FAMILY_SIZE * f; j < FAMILY_SIZE * f + FAMILY_SIZE; j++)
          if (lookup_steps(virus_group[j], virus_source[i]) != 0) chained++;
    note($sformatf("virus: %0d of %0d lookups walk a chain, slices with chains %b", chained,
                   2 * FAMILY_SIZE * FAMILY_SIZE, chained_slices));
    if (chained_slices != 8'hFF) fail("virus table lacks a chain in some slice");

    feed_mode = 1;
    gap_percent = 0;
    unknown_percent = 0;
    ready_percent = 100;
    virus_done = 1'b0;
    start_count = accepted_count;
    fork
      virus_registers();
      begin
        feed_remaining = 1000000;
        while (accepted_count == start_count) @(posedge clk);
        repeat (200) @(posedge clk);
        virus_check = 1'b1;
        repeat (3000) @(posedge clk);
        virus_check = 1'b0;
        feed_remaining = 0;
        virus_done = 1'b1;
      end
    join
    drain();
    feed_mode = 0;
    note($sformatf("virus: %0d of %0d lookups walked a chain, %0d cycles without an accepted lookup after warm-up",
                   virus_chained, accepted_count, virus_misses));
  endtask

  // RANDOM
  task automatic random_change();
    int places[$];
    int place;
    int slice;
    int array;
    int index;
    bit [63:0] entry;
    route_model plan;
    write_t item;
    int choice;

    choice = pick(0, 2);
    if (choice == 2) begin
      entry = cross_entry(3'(pick(4, 7)), 12'(pick(1, 6)), 12'(pick(1, 10)), 10'(pick(0, 7)),
                          16'($urandom));
      if (entry_kind(entry) >= 6) entry[59:48] = 12'h0;
      if (model.probe(entry_kind(entry), entry_key(entry), 255).hit) choice = 0;
    end
    if (choice == 2) begin
      plan = new();
      plan.copy_table(model);
      void'(plan.insert(entry, pick(0, 1)));
      while (plan.writes.size() > 0) begin
        item = plan.writes.pop_front();
        table_write(item.slice, item.array, item.index, item.data);
      end
      return;
    end

    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 3; a++)
        for (int i = 0; i < 256; i++) begin
          entry = model.entries[s][a][i];
          if (entry[62:60] == 3'd3 || entry == 64'h0) continue;
          if ((choice == 0) == entry[62]) places.push_back(s * 1024 + a * 256 + i);
        end
    if (places.size() == 0) return;
    place = places[pick(0, places.size() - 1)];
    slice = place / 1024;
    array = (place / 256) % 4;
    index = place % 256;
    entry = model.entries[slice][array][index];
    if (choice == 0) begin
      entry[35:26] = 10'(pick(0, 7));
      entry[25:10] = 16'($urandom);
    end else begin
      entry[63] = ~entry[63];
    end
    table_write(slice, array, index, entry);
  endtask

  task automatic random_changes(int count);
    repeat (count) begin
      repeat (pick(20, 300)) @(posedge clk);
      random_change();
    end
  endtask

  task automatic test_random();
    int lengths [6] = '{3, 16, 20, 24, 24, 0};
    int limits [4] = '{8, 2, 1, 0};
    int ready [4] = '{100, 85, 50, 30};
    int length;
    builder.build_pool(6, 6, 3, 5, 25, 15, pool_source, pool_group);
    load_writes();
    lengths[5] = pick(8, 31);
    limits.shuffle();
    ready.shuffle();
    for (int phase = 0; phase < 4; phase++) begin
      length = lengths[pick(0, 5)];
      set_config(length, limits[phase]);
      expect_register(ADDR_GROUP_LEN, 32'(model.group_len), "GROUP_LEN");
      expect_register(ADDR_CHAIN_LIMIT, 32'(model.chain_limit), "CHAIN_LIMIT");
      ready_percent = ready[phase];
      gap_percent = pick(0, 60);
      gap_max = pick(1, 12);
      unknown_percent = 10;
      note($sformatf("random phase %0d: GROUP_LEN %0d CHAIN_LIMIT %0d res_ready %0d%% gaps %0d%% up to %0d",
                     phase, model.group_len, model.chain_limit, ready_percent, gap_percent, gap_max));
      feed_remaining = 300;
      random_changes(3);
      drain();
    end
    ready_percent = 100;
    random_hotspots(((seed - 1) % 3 + 3) % 3);
  endtask

  // HOTSPOT
  // Half of the sources and groups send every field probe to one slice, whose field
  // walker long chains slow down, so the window fills and wraps with the slots that
  // wait for the slice scattered over it, and the slice's query FIFOs and chain queues
  // fill. A table read and a table change go over the busy field link, and the chain
  // limits 0 and 1 follow on the same tables. Each random run takes every third slice,
  // from the slice of its seed on.
  task automatic random_hotspots(int first);
    int limits [3] = '{8, 0, 1};
    int index;
    bit [63:0] got;
    int most;
    model.spread = 1'b1;
    most = most_in_flight;
    for (int s = first; s < 8; s += 3) begin
      most_in_flight = 0;
      builder.build_hotspot(s, 2, pool_source, pool_group);
      load_writes();
      foreach (limits[l]) begin
        if (limits[l] != model.chain_limit) set_config(24, limits[l]);
        ready_percent = (l == 0) ? ((s % 2 == 0) ? 100 : 60) : 80;
        gap_percent = 0;
        unknown_percent = 0;
        feed_remaining = (l == 0) ? 160 : 40;
        if (l == 0) begin
          // a table read and a table change while the slice's field link is full
          repeat (60) @(posedge clk);
          do index = pick(0, 255);
          while (model.entries[s][ARRAY_FIELD][index] == 64'h0);
          table_read(s, ARRAY_FIELD, index, got);
          if (got != model.entries[s][ARRAY_FIELD][index])
            fail($sformatf("slice %0d field entry %0d reads 0x%016h during traffic, expected 0x%016h",
                           s, index, got, model.entries[s][ARRAY_FIELD][index]));
          random_change();
          // CHAIN_LIMIT rewritten with its value: a command to every slice that
          // answers at once, while field probes and chains are in flight, and that
          // changes no result
          repeat (4) begin
            repeat (pick(5, 30)) @(posedge clk);
            write_register(ADDR_CHAIN_LIMIT, 32'(model.chain_limit));
          end
        end
        drain();
      end
      set_config(24, 8);
      note($sformatf("hotspot slice %0d: most in flight %0d, errors seen %0d", s, most_in_flight,
                     error_seen));
      if (most_in_flight < WINDOW_SLOTS)
        fail($sformatf("hotspot on slice %0d filled %0d window slots, not %0d", s, most_in_flight,
                       WINDOW_SLOTS));
      if (most_in_flight > most) most = most_in_flight;
    end
    most_in_flight = most;
    model.spread = 1'b0;
    ready_percent = 100;
    if (error_seen == 0) fail("no lookup ended at the chain limit");
  endtask

  // CHAINS
  // Overflow entries first, then the bucket that points to them.
  task automatic set_chain(int slice, int array, int bucket, bit [63:0] entry, int steps,
                           int first);
    if (steps == 0) begin
      table_write(slice, array, bucket, entry);
      return;
    end
    table_write(slice, ARRAY_OVERFLOW, first + steps - 1, entry);
    for (int i = steps - 2; i >= 0; i--)
      table_write(slice, ARRAY_OVERFLOW, first + i, with_next(model.decoy(), 8'(first + i + 1)));
    table_write(slice, array, bucket, with_next(model.decoy(), 8'(first)));
  endtask

  // Sends the two lookups offset cycles apart, negative for A first, and returns how
  // far each exceeds its bound.
  task automatic send_pair(lookup_t lookup_a, lookup_t lookup_b, int offset, int bound_a,
                           int bound_b, output int extra_a, output int extra_b);
    longint accept_a;
    longint accept_b;
    longint valid_a;
    longint valid_b;
    longint limit_a;
    longint limit_b;
    lookup_a.gap = 0;
    lookup_b.gap = 0;
    if (offset > 0) begin
      lookup_a.gap = offset - 1;
      send_queue.push_back(lookup_b);
      send_queue.push_back(lookup_a);
    end else begin
      lookup_b.gap = -offset - 1;
      send_queue.push_back(lookup_a);
      send_queue.push_back(lookup_b);
    end
    drain();
    repeat (4) @(posedge clk);
    find_result(lookup_a.group, lookup_a.source, accept_a, valid_a);
    find_result(lookup_b.group, lookup_b.source, accept_b, valid_b);
    limit_a = accept_a + bound_a;
    limit_b = accept_b + bound_b;
    // Results leave in order, so the later one may wait for the earlier one.
    if (accept_a > accept_b && valid_b + 1 > limit_a) limit_a = valid_b + 1;
    if (accept_b > accept_a && valid_a + 1 > limit_b) limit_b = valid_a + 1;
    extra_a = int'(valid_a - limit_a);
    extra_b = int'(valid_b - limit_b);
  endtask

  // ARBITER ACROSS THE WRAP
  // The window's slots are taken in turn from rst_n on, so the bench knows the slot of
  // each lookup. The window is emptied with its next slot at first, then res_ready is
  // held low and 48 lookups fill it, so that the head stays near slot first. Some
  // lookups never use the slice's field link; every other one sends it a probe that
  // walks a two-step chain. The first sixteen of these fill the slice's FIFO and
  // walker, and the others wait for credits, below the head once the window has
  // wrapped, and must be granted one at a time, oldest first, while the oldest waiting
  // slot moves up through every span of the picker. Two layouts: slots 32 to 47 take
  // the credits and 0 to 31 wait; and 44 to 47 and every fourth slot from 0 on never
  // use the link, so that the waiting slots have gaps.
  task automatic arbiter_wrap(int slice);
    int firsts [2] = '{32, 44};
    int fasts [2] = '{0, 4};
    bit [31:0] slow;
    bit [31:0] fast;
    bit [31:0] group;
    int start;
    drain();
    builder.build_field_slice(slice, 2, 1'b1, slow, fast, group);
    load_writes();
    foreach (firsts[f]) begin
      ready_percent = 100;
      while (slot_tail != firsts[f]) begin
        send_queue.push_back(make_lookup(group, fast));
        drain();
      end
      start = result_count;
      ready_percent = 0;
      repeat (2) @(posedge clk);
      for (int j = 0; j < WINDOW_SLOTS; j++)
        send_queue.push_back(make_lookup(group, (j < fasts[f] || (f == 1 && j % 4 == 0)) ? fast : slow));
      repeat (350) @(posedge clk);
      if (flight.size() != WINDOW_SLOTS)
        fail($sformatf("arbiter test: %0d lookups in flight with res_ready low, not %0d",
                       flight.size(), WINDOW_SLOTS));
      ready_percent = 100;
      drain();
      if (result_count - start != WINDOW_SLOTS) fail("arbiter test: results missing");
    end
  endtask

  // FIELD WALKER RATE
  // A lookup offered every cycle, all three of its field probes in one slice, the
  // source probe walking a one-step chain and the group probes found in their
  // buckets, and its crossproduct probes in four other slices: the slice takes a
  // field probe every cycle, so the block accepts a lookup every three cycles. The
  // load then goes on while CHAIN_LIMIT is written twelve times with its value, each
  // a command answered in one cycle in which the walker's results wait, as bucket
  // and chain results finish together.
  task automatic walker_rate(int slice, output int rate);
    bit [31:0] slow;
    bit [31:0] fast;
    bit [31:0] group;
    longint start_count;
    drain();
    builder.build_field_slice(slice, 1, 1'b0, slow, fast, group);
    load_writes();
    ready_percent = 100;
    for (int j = 0; j < 900; j++) send_queue.push_back(make_lookup(group, slow));
    repeat (300) @(posedge clk);
    start_count = accepted_count;
    repeat (600) @(posedge clk);
    rate = int'((accepted_count - start_count) * 1000 / 600);
    repeat (12) write_register(ADDR_CHAIN_LIMIT, 32'(model.chain_limit));
    send_queue.delete();
    drain();
  endtask

  task automatic test_chains();
    chain_layout_t layout;
    lookup_t lookup_a;
    lookup_t lookup_b;
    lookup_t others[$];
    int alone_a [4];
    int alone_b [4];
    int bucket_a;
    int bucket_b;
    int s;
    int step;
    int figure;
    int extra_a;
    int extra_b;
    int worst_a;
    int worst_b;
    int best_offset;
    int best_overlap;
    int limits [4] = '{8, 3, 2, 0};
    int latency;
    result_t expect_a;
    result_t expect_b;
    bit [31:0] ignored;

    layout = builder.build_chains();
    load_writes();
    s = layout.slice;
    bucket_a = bucket_of(KIND_SOURCE, layout.source_a);
    bucket_b = bucket_of(KIND_STAR_GROUP, entry_key(layout.entry_b));

    // uncontended steps
    figure = 0;
    for (int k = 0; k <= 3; k++) begin
      set_chain(s, ARRAY_FIELD, bucket_a, layout.entry_a, k, 16);
      set_chain(s, ARRAY_CROSS, bucket_b, layout.entry_b, k, 32);
      lookup_a = make_lookup(layout.group_a, layout.source_a);
      lookup_b = make_lookup(layout.group_b, layout.source_b);
      send_alone(lookup_a, alone_a[k]);
      send_alone(lookup_b, alone_b[k]);
      note($sformatf("chain of %0d steps: field walk %0d cycles, crossproduct walk %0d cycles", k,
                     alone_a[k], alone_b[k]));
      if (k > 0) begin
        step = (alone_a[k] - alone_a[0] + k - 1) / k;
        if (step > figure) figure = step;
        step = (alone_b[k] - alone_b[0] + k - 1) / k;
        if (step > figure) figure = step;
      end
    end
    if (alone_a[3] <= alone_a[0] || alone_b[3] <= alone_b[0]) fail("chains did not lengthen the lookups");
    $display("FIGURE chain_step_cycles %0d", figure);
    if (figure > STEP_BOUND) fail($sformatf("chain step of %0d cycles, above %0d", figure, STEP_BOUND));

    // both walkers of the slice on the overflow array
    worst_a = -1000;
    worst_b = -1000;
    best_offset = 1;
    best_overlap = -1000;
    for (int offset = -8; offset <= 16; offset++) begin
      if (offset == 0) continue;
      lookup_a = make_lookup(layout.group_a, layout.source_a);
      lookup_b = make_lookup(layout.group_b, layout.source_b);
      send_pair(lookup_a, lookup_b, offset, alone_a[3] + 3 * (CONTENDED_STEP - STEP_BOUND),
                alone_b[3] + 3 * (CONTENDED_STEP - STEP_BOUND), extra_a, extra_b);
      if (extra_a > 0 || extra_b > 0)
        fail($sformatf("contended chains at offset %0d: %0d and %0d cycles over the bound", offset,
                       extra_a, extra_b));
      if (extra_a > worst_a) worst_a = extra_a;
      if (extra_b > worst_b) worst_b = extra_b;
      if (extra_a + extra_b > best_overlap) begin
        best_overlap = extra_a + extra_b;
        best_offset = offset;
      end
    end
    note($sformatf("contended chains: margins to the bound %0d (field walk) and %0d (crossproduct walk), least at offset %0d",
                   -worst_a, -worst_b, best_offset));

    // and a table command waiting for the overflow array, which now and then rewrites
    // the end of B's chain while B walks it
    for (int delay = 0; delay <= 40; delay += 4) begin
      int id;
      int index;
      bit [63:0] data;
      index = 224 + delay / 4;
      data = random_word();
      if (delay % 8 == 4) begin
        index = 34;
        data = model.entries[s][ARRAY_OVERFLOW][index];
        data[25:10] = 16'($urandom);
      end
      stage(s, ARRAY_OVERFLOW, index, data);
      issue(1'b1, ADDR_TABLE_CMD, 32'h1, id, CHANGE_WRITE, s, ARRAY_OVERFLOW, index, data);
      while (reg_req !== 1'b1) @(posedge reg_req);
      repeat (delay) @(posedge clk);
      lookup_a = make_lookup(layout.group_a, layout.source_a);
      lookup_b = make_lookup(layout.group_b, layout.source_b);
      send_pair(lookup_a, lookup_b, best_offset, 1000,
                alone_b[3] + 3 * (CONTENDED_STEP - STEP_BOUND) + 1, extra_a, extra_b);
      complete(id, ignored);
      if (extra_b > 0)
        fail($sformatf("crossproduct chain %0d cycles over the bound with a table write %0d cycles in",
                       extra_b, delay));
    end

    // chain limit
    // E's chain joins D's one step earlier and never reaches an entry of its own.
    set_chain(s, ARRAY_FIELD, bucket_of(KIND_SOURCE, layout.source_d), layout.entry_d, 8, 48);
    table_write(s, ARRAY_OVERFLOW, 47, with_next(model.decoy(), 8'd48));
    table_write(s, ARRAY_FIELD, bucket_of(KIND_SOURCE, layout.source_e),
                with_next(model.decoy(), 8'd47));
    others.push_back(make_lookup(layout.group_a, layout.source_a));
    others.push_back(make_lookup(layout.group_b, layout.source_b));
    others.push_back(make_lookup(layout.group_a, layout.source_d));
    others.push_back(make_lookup(layout.group_a, layout.source_e));
    others.push_back(make_lookup(layout.group_a, layout.source_f));
    expect_a = model.lookup(layout.group_a, layout.source_a, 10'd0, 24, 2);
    expect_b = model.lookup(layout.group_b, layout.source_b, 10'd0, 24, 2);
    if (!expect_a.error || expect_a.match != MATCH_STAR_GROUP || !expect_b.error ||
        expect_b.match != MATCH_STAR_PREFIX)
      fail("chain table does not give a route together with an error");
    foreach (limits[l]) begin
      write_register(ADDR_CHAIN_LIMIT, 32'(limits[l]));
      model.chain_limit = limits[l];
      foreach (others[o]) send_alone(others[o], latency);
    end
    write_register(ADDR_CHAIN_LIMIT, 32'd8);
    model.chain_limit = 8;
    if (error_seen == 0) fail("no lookup ended at the chain limit");

    arbiter_wrap(1);
    begin
      int rate;
      walker_rate(0, rate);
      note($sformatf("one-slice field load with one-step chains: %0d lookups per 1000 cycles",
                     rate));
      if (rate < SLICE_RATE_BOUND)
        fail($sformatf("one-slice field load: %0d lookups per 1000 cycles, below %0d", rate,
                       SLICE_RATE_BOUND));
    end
  endtask

  // CORE RESET
  task automatic reset_after_request(int offset);
    repeat (offset) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 1'b1;
  endtask

  // A read answered without abort was executed before rst_n fell, so it returns the
  // register's whole value even when reg_ack reaches the master after the fall.
  task automatic reset_during_read(bit [15:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    bit [31:0] port_status;
    longint ack_ps;
    int aborted;
    int answered;
    int late;
    int id;

    aborted = 0;
    answered = 0;
    late = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      issue(1'b0, address, 32'h0, id);
      while (reg_req !== 1'b1) @(posedge reg_req);
      reset_after_request(offset);
      complete(id, value);
      ack_ps = ack_rise_ps;
      wait_ready(1'b0);
      wait_port_settled();
      read_register(ADDR_PORT_STATUS, port_status);
      if (port_status[31:1] != 0)
        fail($sformatf("PORT_STATUS 0x%08h after a %s read", port_status, name));
      if (address == ADDR_STATUS && (!port_status[0] && value[31:2] != 0 || !port_status[0] && value[0]))
        fail($sformatf("STATUS read at offset %0d returned 0x%08h", offset, value));
      else if (!port_status[0] && value != expected)
        fail($sformatf("%s read at offset %0d answered without abort returned 0x%08h, expected 0x%08h",
                       name, offset, value, expected));
      if (!port_status[0])
        expect_reset_report($sformatf("after a %s read done before rst_n at offset %0d", name, offset));
      aborted += port_status[0];
      answered += !port_status[0];
      if (!port_status[0] && ack_ps > rst_fall_ps) late++;
    end
    note($sformatf("core reset during a %s read: %0d of 31 aborted, %0d answered with data (%0d acknowledged after rst_n fell)",
                   name, aborted, answered, late));
  endtask

  // DR-1: the write goes to index 0 of slice 0's field array, where a write from
  // staging registers cleared by the reset would also land.
  task automatic core_reset_accesses();
    bit [63:0] kept;
    bit [63:0] old_data;
    bit [63:0] new_data;
    bit [63:0] got;
    bit [31:0] status;
    bit [31:0] port_status;
    bit [31:0] low;
    bit [31:0] high;
    int aborted;
    int id;

    kept = 64'h0;
    table_read(0, ARRAY_FIELD, 0, kept);
    aborted = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      old_data = model.entries[0][ARRAY_FIELD][0];
      do new_data = random_word();
      while (new_data == old_data || new_data == 64'h0);
      stage(0, ARRAY_FIELD, 0, new_data);
      issue(1'b1, ADDR_TABLE_CMD, 32'h1, id);
      while (reg_req !== 1'b1) @(posedge reg_req);
      reset_after_request(offset);
      complete(id, status);
      wait_ready(1'b0);
      wait_port_settled();
      // TABLE_INDEX holds 0 whether or not rst_n clears it.
      staged_index = 32'h0;
      staged_known[0] = 1'b1;
      read_register(ADDR_PORT_STATUS, port_status);
      if (port_status[31:1] != 0) fail($sformatf("PORT_STATUS 0x%08h after a table write", port_status));
      if (!port_status[0])
        expect_reset_report($sformatf("after a table write done before rst_n at offset %0d", offset));
      if (offset % 5 == 0) begin
        read_register(ADDR_TABLE_RDATA_LO, low);
        read_register(ADDR_TABLE_RDATA_HI, high);
        if ({high, low} != kept)
          fail($sformatf("TABLE_RDATA 0x%016h after rst_n, expected 0x%016h", {high, low}, kept));
      end
      table_read(0, ARRAY_FIELD, 0, got);
      if (!port_status[0] && got != new_data)
        fail($sformatf("table write at offset %0d acknowledged as done, entry holds 0x%016h", offset, got));
      if (port_status[0] && got != new_data && got != old_data)
        fail($sformatf("aborted table write at offset %0d left 0x%016h", offset, got));
      model.entries[0][ARRAY_FIELD][0] = got;
      kept = got;
      aborted += port_status[0];
    end
    note($sformatf("core reset during a table write: %0d of 31 aborted", aborted));

    reset_during_read(ADDR_STATUS, 32'h2, "status");
    reset_during_read(ADDR_ID, ID_VALUE, "block ID");

    table_write(0, ARRAY_FIELD, 0, 64'h0, 1'b0);
    model.entries[0][ARRAY_FIELD][0] = 64'h0;
  endtask

  // STAGING THROUGH A CORE RESET
  // rst_n between accesses returns TABLE_INDEX and TABLE_WDATA to 0, so a TABLE_CMD
  // executed after it would write slice 0's field entry 0. A route runs through that
  // entry, and the entry staged before the reset is a second source of the route in
  // another slice. The command is answered as aborted, the route is kept, and the
  // entry is written once software stages it again and repeats the command.
  task automatic core_reset_staging();
    bit [11:0] source_class;
    bit [11:0] group_class;
    bit [31:0] source;
    bit [31:0] other;
    bit [31:0] group;
    bit [63:0] route_entry;
    bit [63:0] staged;
    bit [63:0] got;
    bit [31:0] ignored;
    int slice;
    int index;
    int id;
    int latency;

    drain();
    source_class = 12'hA51;
    group_class = 12'hA52;
    source = find_key(KIND_SOURCE, 0, 0, 32'h0B000000, 32'h00FFFFFF);
    group = builder.free_key(KIND_GROUP, -1, 32'hE8000000, 32'h00FFFFFF);
    void'(model.insert(field_entry(KIND_SOURCE, source, source_class)));
    void'(model.insert(field_entry(KIND_GROUP, group, group_class)));
    void'(model.insert(cross_entry(KIND_SG_GROUP, source_class, group_class, 10'(pick(0, 7)),
                                   16'($urandom))));
    load_writes();
    route_entry = model.entries[0][ARRAY_FIELD][0];
    slice = pick(1, 7);
    other = builder.free_key(KIND_SOURCE, slice, 32'h0B000000, 32'h00FFFFFF);
    index = bucket_of(KIND_SOURCE, other);
    staged = field_entry(KIND_SOURCE, other, source_class);

    // staging, each write executed
    write_register(ADDR_TABLE_INDEX, table_index(slice, ARRAY_FIELD, index));
    expect_register(ADDR_PORT_STATUS, 32'h0, "after TABLE_INDEX was staged");
    write_register(ADDR_TABLE_WDATA_LO, staged[31:0]);
    expect_register(ADDR_PORT_STATUS, 32'h0, "after TABLE_WDATA_LO was staged");
    write_register(ADDR_TABLE_WDATA_HI, staged[63:32]);
    expect_register(ADDR_PORT_STATUS, 32'h0, "after TABLE_WDATA_HI was staged");

    // rst_n low for 10 cycles with the port idle, the command 16 reg_clk cycles later
    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_pulse(10.0 * period_ns);
    wait_ready(1'b1);
    while (now_ps() < rst_rise_ps + longint'(16.0 * REG_PERIOD_NS * 1000.0)) @(posedge reg_clk);
    issue(1'b1, ADDR_TABLE_CMD, 32'h1, id);
    complete(id, ignored);
    expect_register(ADDR_PORT_STATUS, 32'h1, "TABLE_CMD after rst_n between accesses");
    table_read(0, ARRAY_FIELD, 0, got);
    if (got != route_entry)
      fail($sformatf("slice 0 field entry 0 reads 0x%016h after a TABLE_CMD that followed rst_n, expected 0x%016h",
                     got, route_entry));
    table_read(slice, ARRAY_FIELD, index, got);
    if (got != 64'h0 && got != staged)
      fail($sformatf("aborted TABLE_CMD left slice %0d field entry %0d at 0x%016h", slice, index, got));

    // staged again and repeated
    table_write(slice, ARRAY_FIELD, index, staged);
    expect_register(ADDR_PORT_STATUS, 32'h0, "TABLE_CMD repeated after the reset was reported");
    table_read(slice, ARRAY_FIELD, index, got);
    if (got != staged)
      fail($sformatf("slice %0d field entry %0d reads 0x%016h after the repeated TABLE_CMD, expected 0x%016h",
                     slice, index, got, staged));
    table_read(0, ARRAY_FIELD, 0, got);
    if (got != route_entry)
      fail($sformatf("slice 0 field entry 0 reads 0x%016h after the repeated TABLE_CMD, expected 0x%016h",
                     got, route_entry));

    // both sources resolve through the route, and later traffic uses them
    send_alone(make_lookup(group, source), latency);
    send_alone(make_lookup(group, other), latency);
    pool_source.push_back(source);
    pool_source.push_back(other);
    pool_group.push_back(group);
  endtask

  // rst_n between accesses also returns GROUP_LEN and CHAIN_LIMIT to 24 and 8. Two
  // PORT_STATUS reads after the reset find nothing to report, the GROUP_LEN read or
  // CHAIN_LIMIT write after them is answered as aborted, and software writes both
  // again before lookups resume.
  task automatic core_reset_config();
    bit [31:0] value;
    int length;
    int limit;
    for (int round = 0; round < 2; round++) begin
      length = pick(9, 23);
      limit = pick(1, 7);
      drain();
      set_config(length, limit);
      expect_register(ADDR_GROUP_LEN, 32'(length), "GROUP_LEN before rst_n");
      expect_register(ADDR_CHAIN_LIMIT, 32'(limit), "CHAIN_LIMIT before rst_n");
      @(posedge clk);
      #(0.3 * period_ns);
      core_reset_pulse(period_ns * real'(pick(1, 20)));
      wait_ready(1'b1);
      wait_port_settled();
      repeat (pick(0, 200)) @(posedge clk);
      expect_register(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after rst_n between accesses");
      expect_register(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS read again after rst_n");
      if (round == 0) begin
        read_register(ADDR_GROUP_LEN, value);
        expect_register(ADDR_PORT_STATUS, 32'h1, "GROUP_LEN read after rst_n between accesses");
      end else begin
        write_register(ADDR_CHAIN_LIMIT, 32'(limit));
        expect_register(ADDR_PORT_STATUS, 32'h1, "CHAIN_LIMIT write after rst_n between accesses");
      end
      set_config(length, limit);
      expect_register(ADDR_GROUP_LEN, 32'(length), "GROUP_LEN written again after rst_n");
      expect_register(ADDR_CHAIN_LIMIT, 32'(limit), "CHAIN_LIMIT written again after rst_n");
      expect_register(ADDR_PORT_STATUS, 32'h0, "configuration written again after rst_n");
      ready_percent = 100;
      gap_percent = 10;
      unknown_percent = 10;
      feed_remaining = 60;
      drain();
    end
    set_config(24, 8);
  endtask

  // DR-8
  // Every other phase also cuts a table write to an overflow entry that no chain
  // reaches, which must then hold its old or its new content.
  task automatic core_reset_phases();
    int lengths [3] = '{16, 20, 28};
    bit [63:0] old_data;
    bit [63:0] new_data;
    bit [63:0] got;
    bit [31:0] ignored;
    bit [31:0] port_status;
    int id;
    for (int k = 0; k < 10; k++) begin
      drain();
      set_config(lengths[pick(0, 2)], pick(1, 7));
      ready_percent = 70;
      gap_percent = 30;
      gap_max = 3;
      unknown_percent = 10;
      feed_remaining = 1000000;
      repeat (pick(60, 120)) @(posedge clk);
      if (k % 2 == 1) begin
        old_data = model.entries[k % 8][ARRAY_OVERFLOW][252];
        new_data = random_word();
        stage(k % 8, ARRAY_OVERFLOW, 252, new_data);
        issue(1'b1, ADDR_TABLE_CMD, 32'h1, id);
        while (reg_req !== 1'b1) @(posedge reg_req);
        repeat (3 * k + pick(0, 2)) @(posedge clk);
      end
      @(posedge clk);
      #(period_ns * (real'(k) + 0.5) / 10.0);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #(period_ns * 0.41);
      rst_n = 1'b1;
      wait_ready(k % 2 == 0);
      repeat (100) @(posedge clk);
      if (k % 2 == 1) begin
        complete(id, ignored);
        wait_port_settled();
        read_register(ADDR_PORT_STATUS, port_status);
        if (!port_status[0])
          expect_reset_report($sformatf("after a table write done before rst_n at phase %0d", k));
        table_read(k % 8, ARRAY_OVERFLOW, 252, got);
        if (got != old_data && got != new_data)
          fail($sformatf("table write cut by rst_n at phase %0d left 0x%016h", k, got));
        model.entries[k % 8][ARRAY_OVERFLOW][252] = got;
      end else begin
        expect_reset_report($sformatf("after rst_n at phase %0d", k));
      end
      expect_register(ADDR_GROUP_LEN, 32'd24, "GROUP_LEN after rst_n");
      expect_register(ADDR_CHAIN_LIMIT, 32'd8, "CHAIN_LIMIT after rst_n");
      feed_remaining = 0;
    end
    drain();
  endtask

  // DR-9
  task automatic core_reset_pulses();
    longint previous;
    ready_percent = 100;
    gap_percent = 0;
    unknown_percent = 0;
    feed_remaining = 1000000;
    for (int p = 0; p < 3; p++) begin
      repeat (300) @(posedge clk);
      @(posedge clk);
      #(period_ns * (0.2 + 0.3 * real'(p)));
      rst_n = 1'b0;
      #(period_ns);
      rst_n = 1'b1;
      wait_ready(1'b1);
      if (req_valid !== 1'b1) fail("no lookup offered when req_ready rose");
      previous = result_count;
      repeat (100) @(posedge clk);
      if (result_count == previous) fail("no result after a one-cycle rst_n pulse");
    end
    feed_remaining = 0;
    drain();
    expect_reset_report("after one-cycle rst_n pulses");
  endtask

  task automatic core_reset_first_access();
    string outcome;
    bit [31:0] ignored;
    bit [31:0] port_status;
    bit [31:0] value;
    for (int p = 0; p < 4; p++) begin
      drain();
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #(period_ns * (0.1 + 0.2 * real'(p)));
      rst_n = 1'b1;
      write_register(ADDR_GROUP_LEN, 32'(12 + p));
      read_register(ADDR_PORT_STATUS, port_status);
      wait_ready(1'b0);
      wait_port_settled();
      read_register(ADDR_GROUP_LEN, value);
      if (!port_status[0]) fail("access in the first reg_clk cycle after rst_n was not aborted");
      if (value != 32'(12 + p) && value != 32'd24)
        fail($sformatf("aborted GROUP_LEN write left %0d", value));
      outcome = port_status[0] ? "aborted" : "executed";
      note($sformatf("access in the first reg_clk cycle after rst_n: %s, GROUP_LEN %0d", outcome,
                     value));
      model.group_len = int'(value);
      ready_percent = 100;
      gap_percent = 0;
      feed_remaining = 40;
      drain();
    end
  endtask

  task automatic core_reset_clear();
    bit [31:0] ignored;
    int count;
    int id;
    drain();
    issue(1'b1, ADDR_CLEAR, 32'h1, id);
    count = 0;
    while (req_ready === 1'b1 && count < 200) begin
      @(posedge clk);
      count++;
    end
    if (req_ready === 1'b1) fail("CLEAR did not drop req_ready");
    repeat (60) @(posedge clk);
    table_unknown = 1'b1;
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    complete(id, ignored);
    wait_ready(1'b0);
    wait_port_settled();
    expect_register(ADDR_PORT_STATUS, 32'h3, "after a clear cut by rst_n");
    expect_register(ADDR_PORT_STATUS, 32'h2, "read again after a clear cut by rst_n");
    clear_tables();
    expect_register(ADDR_PORT_STATUS, 32'h0, "after the clear was repeated");
    ready_percent = 100;
    gap_percent = 10;
    unknown_percent = 0;
    feed_remaining = 60;
    drain();
  endtask

  // A GROUP_LEN write whose request rises 0 to 14 reg_clk cycles after rst_n, alone
  // or after a STATUS read made at the release. Alone, it is the first access after
  // the reset and is answered as aborted at any time. After the read, which the
  // reset aborts, it may be aborted only within the first 12 cycles. An aborted
  // write leaves either value.
  task automatic core_reset_abort_window();
    bit [31:0] port_status;
    bit [31:0] value;
    longint after_ps;
    int latest;
    int id;
    latest = -1;
    for (int offset = 0; offset <= ABORT_WINDOW + 2; offset++) begin
      for (int reported = 0; reported < 2; reported++) begin
        drain();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #(period_ns * (0.15 + 0.05 * real'(offset)));
        rst_n = 1'b1;
        if (reported) begin
          issue(1'b0, ADDR_STATUS, 32'h0, id);
          complete(id, value);
          while (now_ps() < rst_rise_ps + longint'(real'(offset) * REG_PERIOD_NS * 1000.0))
            @(posedge reg_clk);
        end else begin
          repeat (offset) @(posedge reg_clk);
        end
        write_register(ADDR_GROUP_LEN, 32'(9 + offset));
        after_ps = req_rise_ps - rst_rise_ps;
        read_register(ADDR_PORT_STATUS, port_status);
        wait_ready(1'b0);
        wait_port_settled();
        read_register(ADDR_GROUP_LEN, value);
        if (reported && port_status[0] && after_ps >= longint'(ABORT_WINDOW * REG_PERIOD_NS * 1000.0))
          fail($sformatf("access %0.1f ns after rst_n rose was aborted", real'(after_ps) / 1000.0));
        if (!reported && !port_status[0])
          fail($sformatf("first access after rst_n, %0.1f ns after it rose, was not aborted",
                         real'(after_ps) / 1000.0));
        if (port_status[0] && value != 32'(9 + offset) && value != 32'd24)
          fail($sformatf("aborted GROUP_LEN write left %0d", value));
        if (!port_status[0] && value != 32'(9 + offset))
          fail($sformatf("GROUP_LEN write %0.1f ns after rst_n rose, not aborted, left %0d",
                         real'(after_ps) / 1000.0, value));
        if (reported && port_status[0]) latest = offset;
        model.group_len = int'(value);
        ready_percent = 100;
        gap_percent = 0;
        feed_remaining = 20;
      end
    end
    drain();
    note($sformatf("abort window: last aborted access %0d reg_clk cycles after rst_n rose", latest));
    set_config(24, 8);
  endtask

  // test_mode hands both resets to the tester. The handshake outputs stay low while
  // each reset is low, as the checks above see at every edge, and after a reset in
  // functional mode and a clear the block resolves lookups again.
  task automatic core_reset_test_mode();
    drain();
    test_mode = 1'b1;
    #(period_ns * 0.4);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    if (req_ready !== 1'b0 || res_valid !== 1'b0 || reg_ack !== 1'b0)
      fail("handshake output high during a reset in test_mode");
    #(0.9);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    test_mode = 1'b0;
    #(1.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(1.1);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait_ready(1'b1);
    wait_port_settled();
    staged_known = 3'b000;
    expect_register(ADDR_PORT_STATUS, 32'h0, "after reg_rst_n");
    first_clear("after test_mode");
    ready_percent = 100;
    gap_percent = 10;
    unknown_percent = 0;
    feed_remaining = 40;
    drain();
    if (match_seen[MATCH_NONE] == 0) fail("no lookup missed after the clear");
  endtask

  // The reset empties the slice FIFOs: rst_n falls while one slice's crossproduct
  // FIFO and walker are full of probes that each read eight overflow entries and end
  // in error. Lookups are offered from the first cycle after the release and keep
  // every slot busy for 400 cycles, the time in which such leftovers would still be
  // walked, so a result of one of them would reach a slot in use and set its error.
  task automatic core_reset_stale(int slice);
    bit [31:0] keep_sources[$];
    bit [31:0] keep_groups[$];
    bit [31:0] stale_groups[$];
    int errors_before;
    drain();
    keep_sources = pool_source;
    keep_groups = pool_group;
    builder.build_stale(slice, 2, model.chain_limit, stale_groups);
    load_writes();
    pool_group = stale_groups;
    pool_source.delete();
    repeat (4) pool_source.push_back(find_key(KIND_SOURCE, -1, -1, 32'h0C000000, 32'h00FFFFFF));
    ready_percent = 100;
    gap_percent = 0;
    unknown_percent = 0;
    errors_before = error_seen;
    feed_remaining = 1000000;
    repeat (150) @(posedge clk);
    feed_remaining = 0;
    send_queue.delete();
    #(0.35 * period_ns);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    pool_source = keep_sources;
    pool_group = keep_groups;
    errors_before = error_seen - errors_before;
    feed_remaining = 400;
    drain();
    if (errors_before == 0) fail($sformatf("no lookup on slice %0d's long chains ended in error", slice));
    expect_reset_report("after rst_n cut full slice FIFOs");
  endtask

  // The first accesses after rst_n rises, STATUS reads back to back from the first
  // reg_clk cycle after the release, each followed by a PORT_STATUS read. The register
  // side answers as aborted until STATUS bit 1 is set, so the first STATUS read that
  // is executed reads 2. After a long reset and after a one-cycle pulse.
  task automatic core_reset_status();
    bit [31:0] status;
    bit [31:0] port_status;
    int status_id;
    int port_id;
    int aborted;
    for (int p = 0; p < 2; p++) begin
      drain();
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      repeat ((p == 0) ? 24 : 1) @(posedge clk);
      #(0.2 * period_ns);
      rst_n = 1'b1;
      aborted = 0;
      forever begin
        issue(1'b0, ADDR_STATUS, 32'h0, status_id);
        issue(1'b0, ADDR_PORT_STATUS, 32'h0, port_id);
        complete(status_id, status);
        complete(port_id, port_status);
        if (!port_status[0]) break;
        aborted++;
        if (aborted > 2 * ABORT_WINDOW) break;
      end
      note($sformatf("STATUS after rst_n: %0d reads aborted, then 0x%08h", aborted, status));
      if (aborted == 0) fail("first STATUS read after rst_n was not answered as aborted");
      if (port_status[0]) fail("STATUS reads after rst_n still aborted");
      else if (status != 32'h2)
        fail($sformatf("first STATUS read executed after rst_n returned 0x%08h", status));
    end
  endtask

  task automatic test_core_reset();
    core_reset_accesses();
    builder.build_pool(5, 5, 2, 3, 15, 10, pool_source, pool_group);
    load_writes();
    core_reset_staging();
    core_reset_config();
    core_reset_phases();
    core_reset_pulses();
    core_reset_stale(1);
    core_reset_status();
    core_reset_first_access();
    core_reset_abort_window();
    core_reset_clear();
    core_reset_test_mode();
  endtask

  // REGISTER PORT RESET
  task automatic port_reset(real delay_ns, real low_ns = REG_PERIOD_NS * 1.5);
    #(delay_ns);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(low_ns);
    reg_rst_n = 1'b1;
  endtask

  // A route that some pool lookup reports, with the lookup that reads it.
  task automatic pick_route(output int slice, output int array, output int index,
                            output lookup_t lookup);
    result_t route;
    bit [2:0] kind;
    probe_t source_probe;
    probe_t group_probe;
    probe_t prefix_probe;
    bit [11:0] source_class;
    bit [11:0] group_class;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      lookup = make_lookup(pool_group[pick(0, pool_group.size() - 1)],
                           pool_source[pick(0, pool_source.size() - 1)]);
      route = model.resolve(lookup.group, lookup.source, lookup.iif);
      if (route.match == MATCH_NONE || route.error) continue;
      source_probe = model.probe(KIND_SOURCE, lookup.source, model.chain_limit);
      group_probe = model.probe(KIND_GROUP, lookup.group, model.chain_limit);
      prefix_probe = model.probe(KIND_PREFIX, prefix(lookup.group, model.group_len), model.chain_limit);
      kind = 3'(8 - int'(route.match));
      source_class = kind[1] ? 12'h0 : source_probe.entry[27:16];
      group_class = kind[0] ? prefix_probe.entry[27:16] : group_probe.entry[27:16];
      if (model.locate(kind, cross_key(source_class, group_class), slice, array, index)) return;
    end
    fail("no route in the pool table");
  endtask

  // The port first takes a request at PORT_FIRST_EDGE after reg_rst_n rises, and a
  // PORT_STATUS read is answered at the edge that takes it. Requests first seen at the
  // edge before, at that edge and at the one after; the master raises reg_req 0.2 ns
  // after the edge at which it finds the access queued.
  task automatic reg_reset_release();
    bit [31:0] value;
    int id;
    int due;
    for (int first = PORT_FIRST_EDGE - 1; first <= PORT_FIRST_EDGE + 1; first++) begin
      @(posedge reg_clk);
      #(0.9);
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      #(1.3 + 0.4 * real'(first - PORT_FIRST_EDGE));
      reg_rst_n = 1'b1;
      repeat (first - 2) @(posedge reg_clk);
      #(1.0);
      issue(1'b0, ADDR_PORT_STATUS, 32'h0, id);
      complete(id, value);
      due = ((first > PORT_FIRST_EDGE) ? first : PORT_FIRST_EDGE) + 1;
      note($sformatf("reg_rst_n release: request first seen at reg_clk edge %0d, reg_ack at %0d",
                     port_req_edge, port_ack_edge));
      if (port_req_edge != first)
        fail($sformatf("release test: request first seen at edge %0d, not %0d", port_req_edge,
                       first));
      else if (port_ack_edge != due)
        fail($sformatf("PORT_STATUS read first seen at reg_clk edge %0d after reg_rst_n rose: reg_ack seen at edge %0d, expected %0d",
                       first, port_ack_edge, due));
      if (!access_acked_last || value != 32'h0)
        fail($sformatf("PORT_STATUS read after reg_rst_n gave 0x%08h", value));
    end
  endtask

  // CORE RESET REPORT THROUGH A PORT RESET
  // rst_n falls between accesses, and reg_rst_n falls either in the reg_clk cycle
  // after the port takes the next access, or in the cycle after the port answers it
  // as aborted, before the master samples reg_ack. Either way the master has seen no
  // answer, so the access that it repeats after the release must be answered as
  // aborted. The reset returns the staging registers to 0, so a TABLE_CMD executed in
  // its place would write 0 to slice 0's field entry 0, which holds a route.
  task automatic core_reset_report_round(bit read_id, real fall_periods, bit [11:0] source_class,
                                         bit [63:0] route_entry, output bit [31:0] other);
    bit [63:0] staged;
    bit [63:0] got;
    bit [31:0] value;
    bit [31:0] data;
    bit [15:0] address;
    string what;
    int slice;
    int index;
    int length;
    int limit;
    int id;

    slice = pick(1, 7);
    other = builder.free_key(KIND_SOURCE, slice, 32'h0D000000, 32'h00FFFFFF);
    index = bucket_of(KIND_SOURCE, other);
    staged = field_entry(KIND_SOURCE, other, source_class);
    address = read_id ? ADDR_ID : ADDR_TABLE_CMD;
    data = read_id ? 32'h0 : 32'h1;
    what = read_id ? "ID read" : "TABLE_CMD";
    what = $sformatf("%s, reg_rst_n %0.2f reg_clk periods after reg_req", what, fall_periods);

    // configuration and staging, each write executed
    if (read_id) begin
      length = pick(9, 23);
      limit = pick(1, 7);
      set_config(length, limit);
      expect_register(ADDR_GROUP_LEN, 32'(length), "GROUP_LEN before rst_n");
      expect_register(ADDR_CHAIN_LIMIT, 32'(limit), "CHAIN_LIMIT before rst_n");
    end
    write_register(ADDR_TABLE_INDEX, table_index(slice, ARRAY_FIELD, index));
    expect_register(ADDR_PORT_STATUS, 32'h0, "after TABLE_INDEX was staged");
    write_register(ADDR_TABLE_WDATA_LO, staged[31:0]);
    expect_register(ADDR_PORT_STATUS, 32'h0, "after TABLE_WDATA_LO was staged");
    write_register(ADDR_TABLE_WDATA_HI, staged[63:32]);
    expect_register(ADDR_PORT_STATUS, 32'h0, "after TABLE_WDATA_HI was staged");

    // rst_n with the port idle
    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_pulse(10.0 * period_ns);
    wait_ready(1'b1);
    repeat (20) @(posedge reg_clk);

    // access cut before the master sees an answer
    issue(!read_id, address, data, id);
    while (reg_req !== 1'b1) @(posedge reg_req);
    port_reset(fall_periods * REG_PERIOD_NS);
    if (ack_rise_ps > req_rise_ps)
      note($sformatf("%s: reg_ack rose %0.2f reg_clk periods after reg_req, before reg_rst_n fell",
                     what, real'(ack_rise_ps - req_rise_ps) / (REG_PERIOD_NS * 1000.0)));
    complete(id, value);
    if (access_acked_last) fail($sformatf("%s: access cut by reg_rst_n was acknowledged", what));

    // the master repeats it
    repeat (8) @(posedge reg_clk);
    issue(!read_id, address, data, id);
    complete(id, value);
    if (!access_acked_last) fail($sformatf("%s: access repeated after reg_rst_n was not acknowledged", what));
    read_register(ADDR_PORT_STATUS, value);
    if (!value[0])
      fail($sformatf("first access after a register port reset was not aborted, so the core reset that no access had reported went unseen (%s, PORT_STATUS 0x%08h)",
                     what, value));
    else if (value != 32'h1)
      fail($sformatf("PORT_STATUS 0x%08h after the access repeated after reg_rst_n (%s)", value, what));

    // what software finds after the report
    if (read_id) begin
      expect_register(ADDR_GROUP_LEN, 32'd24, $sformatf("GROUP_LEN after rst_n and reg_rst_n (%s)", what));
      expect_register(ADDR_CHAIN_LIMIT, 32'd8, $sformatf("CHAIN_LIMIT after rst_n and reg_rst_n (%s)", what));
    end
    table_read(0, ARRAY_FIELD, 0, got);
    if (got != route_entry) begin
      fail($sformatf("route lost: slice 0 field entry 0 reads 0x%016h after the access repeated after reg_rst_n, expected 0x%016h (%s)",
                     got, route_entry, what));
      model.entries[0][ARRAY_FIELD][0] = got;
      table_write(0, ARRAY_FIELD, 0, route_entry);
    end
    table_read(slice, ARRAY_FIELD, index, got);
    if (got != 64'h0) begin
      fail($sformatf("access repeated after reg_rst_n wrote slice %0d field entry %0d with 0x%016h (%s)",
                     slice, index, got, what));
      model.entries[slice][ARRAY_FIELD][index] = got;
    end

    // software writes again what the reset restored, and repeats
    if (read_id) begin
      expect_register(ADDR_ID, ID_VALUE, "ID read repeated after the core reset was reported");
      set_config(length, limit);
      expect_register(ADDR_GROUP_LEN, 32'(length), "GROUP_LEN written again after the report");
      expect_register(ADDR_CHAIN_LIMIT, 32'(limit), "CHAIN_LIMIT written again after the report");
    end
    table_write(slice, ARRAY_FIELD, index, staged);
    expect_register(ADDR_PORT_STATUS, 32'h0, "TABLE_CMD repeated after the core reset was reported");
    table_read(slice, ARRAY_FIELD, index, got);
    if (got != staged)
      fail($sformatf("slice %0d field entry %0d reads 0x%016h after the repeated TABLE_CMD, expected 0x%016h",
                     slice, index, got, staged));
    table_read(0, ARRAY_FIELD, 0, got);
    if (got != route_entry)
      fail($sformatf("slice 0 field entry 0 reads 0x%016h after the repeated TABLE_CMD, expected 0x%016h",
                     got, route_entry));
  endtask

  // Three fall positions spread over 1.25 to 1.75 periods and three over 2.1 to 2.8,
  // each with a TABLE_CMD and with an ID read as the cut access. reg_req rises 0.2 ns
  // after an edge, so the later ones fall 0.6 to 3.4 ns after the second edge from
  // there, and at least 0.6 ns before the third, since the port need not be in reset
  // at an edge less than 0.5 ns after the fall.
  task automatic core_reset_report_after_port_reset();
    bit [11:0] source_class;
    bit [11:0] group_class;
    bit [31:0] source;
    bit [31:0] group;
    bit [31:0] other;
    bit [31:0] others[$];
    bit [63:0] route_entry;
    real fall_periods;
    int latency;

    drain();
    source_class = 12'hB61;
    group_class = 12'hB62;
    source = find_key(KIND_SOURCE, 0, 0, 32'h0B000000, 32'h00FFFFFF);
    group = builder.free_key(KIND_GROUP, -1, 32'hE9000000, 32'h00FFFFFF);
    void'(model.insert(field_entry(KIND_SOURCE, source, source_class)));
    void'(model.insert(field_entry(KIND_GROUP, group, group_class)));
    void'(model.insert(cross_entry(KIND_SG_GROUP, source_class, group_class, 10'(pick(0, 7)),
                                   16'($urandom))));
    load_writes();
    route_entry = model.entries[0][ARRAY_FIELD][0];

    for (int point = 0; point < 6; point++) begin
      for (int read_id = 0; read_id < 2; read_id++) begin
        if (point < 3) fall_periods = 1.25 + 0.5 * (real'(point) + real'(pick(0, 999)) / 1000.0) / 3.0;
        else fall_periods = 2.1 + 0.7 * (real'(point - 3) + real'(pick(0, 999)) / 1000.0) / 3.0;
        core_reset_report_round(read_id[0], fall_periods, source_class, route_entry, other);
        others.push_back(other);
      end
    end
    set_config(24, 8);

    // every source resolves through the route
    send_alone(make_lookup(group, source), latency);
    foreach (others[o]) send_alone(make_lookup(group, others[o]), latency);
  endtask

  // CLEAR REQUESTED AS REG_RST_N FALLS
  // Decoys at free places of three slices, one in each array, and slice 0's field
  // entry 0, are read back after each round.
  task automatic mark_arrays(ref int places[$]);
    int slices [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int index;
    places.delete();
    slices.shuffle();
    for (int s = 0; s < 3; s++) begin
      for (int a = 0; a < 3; a++) begin
        index = (a == ARRAY_OVERFLOW) ? pick(200, 255) : pick(0, 255);
        while (model.entries[slices[s]][a][index] != 64'h0 ||
               (a == ARRAY_OVERFLOW && model.overflow_used[slices[s]][index]))
          index = (a == ARRAY_OVERFLOW) ? 200 + (index - 199) % 56 : (index + 1) % 256;
        table_write(slices[s], a, index, model.decoy());
        places.push_back(1024 * slices[s] + 256 * a + index);
      end
    end
    places.push_back(0);
  endtask

  // reg_req for a CLEAR rises just after an edge, and reg_rst_n falls before the next
  // one, at which reg_req is still high. The request is driven here rather than by the
  // master process, which would drop it at that edge itself. A port that takes the
  // request anyway sets PORT_STATUS bit 1, which only a completed clear removes, so
  // the tables are then cleared and marked again for the next round.
  task automatic clear_request_at_port_reset();
    int places[$];
    bit [63:0] got;
    bit [31:0] value;
    real fall_periods;
    real low_periods;
    int slice;
    int array;
    int index;

    drain();
    mark_arrays(places);
    for (int point = 0; point < 3; point++) begin
      expect_register(ADDR_PORT_STATUS, 32'h0, "before a CLEAR requested as reg_rst_n falls");
      fall_periods = 0.2 + 0.5 * (real'(point) + real'(pick(0, 999)) / 1000.0) / 3.0;
      low_periods = 2.5 + (real'(2 - point) + real'(pick(0, 999)) / 1000.0) / 3.0;

      @(posedge reg_clk);
      #(PORT_HOLD_NS);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_CLEAR;
      reg_wdata = 32'h1;
      register_accesses++;
      #(fall_periods * REG_PERIOD_NS);
      reg_rst_n = 1'b0;
      fork
        begin
          #(low_periods * REG_PERIOD_NS);
          reg_rst_n = 1'b1;
        end
        begin
          @(posedge reg_clk);
          #(PORT_HOLD_NS);
          reg_req = 1'b0;
        end
      join
      repeat (10) @(posedge reg_clk);

      read_register(ADDR_PORT_STATUS, value);
      if (value != 32'h0)
        fail($sformatf("PORT_STATUS bit 1 set by a CLEAR that the port never took: reads 0x%08h, expected 0 (reg_rst_n fell %0.2f reg_clk periods after reg_req, low %0.2f periods)",
                       value, fall_periods, low_periods));
      foreach (places[p]) begin
        slice = places[p] / 1024;
        array = (places[p] / 256) % 4;
        index = places[p] % 256;
        table_read(slice, array, index, got);
        if (got != model.entries[slice][array][index])
          fail($sformatf("slice %0d array %0d entry %0d reads 0x%016h after a CLEAR requested as reg_rst_n fell, expected 0x%016h",
                         slice, array, index, got, model.entries[slice][array][index]));
      end

      if (value[1]) begin
        clear_tables();
        mark_arrays(places);
      end
    end
  endtask

  // CLEAR PENDING THROUGH RESETS
  // Decoys in free field buckets of every slice, spread over the indices, so that a
  // clear cut part way leaves some of them.
  task automatic mark_tables(int per_slice, ref int places[$]);
    int index;
    places.delete();
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < per_slice; j++) begin
        index = 256 / per_slice * j + pick(0, 256 / per_slice - 1);
        while (model.entries[s][ARRAY_FIELD][index] != 64'h0) index = (index + 1) % 256;
        table_write(s, ARRAY_FIELD, index, model.decoy());
        places.push_back(256 * s + index);
      end
    end
  endtask

  // reg_rst_n cuts a clear that the core goes on with, and rst_n then cuts it in the
  // core, 100 cycles into the zeroing. Together, the two resets fall within 2 ns of
  // each other 20 to 100 cycles after req_ready falls, and fewer entries are marked to
  // keep the run short. No clear has completed, so PORT_STATUS bit 1 stays set
  // through both, and the tables keep their old or zeroed entries until the clear is
  // repeated.
  task automatic clear_cut_by_resets(bit together);
    int places[$];
    bit [63:0] kept[$];
    bit [63:0] got;
    bit [31:0] ignored;
    int cleared;
    int id;
    int delay;
    int core_low;
    real port_low_ns;
    real skew_ns;

    mark_tables(together ? 4 : 8, places);
    foreach (places[p]) kept.push_back(model.entries[places[p] / 256][ARRAY_FIELD][places[p] % 256]);
    drain();
    issue(1'b1, ADDR_CLEAR, 32'h1, id);
    while (req_ready === 1'b1) @(posedge clk);
    table_unknown = 1'b1;
    if (!together) begin
      repeat (20) @(posedge clk);
      port_reset(0.3);
      repeat (100) @(posedge clk);
      if (req_ready !== 1'b0) fail("clear done before the 256 zeroing cycles had passed");
      #(0.3 * period_ns);
      core_reset_pulse(5.0 * period_ns);
    end else begin
      delay = pick(20, 100);
      core_low = pick(5, 24);
      port_low_ns = REG_PERIOD_NS * (1.5 + 0.1 * real'(pick(0, 20)));
      skew_ns = 0.001 * real'(pick(-2000, 2000));
      note($sformatf("clear cut by both resets %0d cycles in: rst_n low %0d cycles, reg_rst_n low %0.1f ns, %0.3f ns later",
                     delay, core_low, port_low_ns, skew_ns));
      repeat (delay) @(posedge clk);
      #(0.3 * period_ns);
      fork
        begin
          if (skew_ns > 0.0) #(skew_ns);
          core_reset_pulse(real'(core_low) * period_ns);
        end
        begin
          if (skew_ns < 0.0) #(-skew_ns);
          port_reset(0.0, port_low_ns);
        end
      join
    end
    complete(id, ignored);
    if (access_acked_last) fail("CLEAR cut by reg_rst_n was acknowledged");
    wait_ready(1'b0);
    wait_port_settled();

    expect_register(ADDR_PORT_STATUS, 32'h2, "after reg_rst_n and rst_n cut a clear");
    expect_reset_report("after a clear cut by both resets", 1'b1);
    expect_register(ADDR_STATUS, 32'h2, "STATUS after a clear cut by rst_n");
    cleared = 0;
    foreach (places[p]) begin
      table_read(places[p] / 256, ARRAY_FIELD, places[p] % 256, got);
      if (got == 64'h0) cleared++;
      else if (got != kept[p])
        fail($sformatf("slice %0d field entry %0d reads 0x%016h after a cut clear, expected 0x%016h or 0",
                       places[p] / 256, places[p] % 256, got, kept[p]));
    end
    note($sformatf("clear cut by %s: %0d of %0d marked entries zeroed",
                   together ? "both resets" : "reg_rst_n, then rst_n", cleared, places.size()));
    expect_register(ADDR_PORT_STATUS, 32'h2, "clear still pending after table reads");

    clear_tables();
    expect_register(ADDR_PORT_STATUS, 32'h0, "after the cut clear was repeated");
    foreach (places[p]) begin
      table_read(places[p] / 256, ARRAY_FIELD, places[p] % 256, got);
      if (got != 64'h0)
        fail($sformatf("slice %0d field entry %0d reads 0x%016h after the repeated clear",
                       places[p] / 256, places[p] % 256, got));
    end
  endtask

  task automatic test_reg_reset();
    bit [31:0] ignored;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] status;
    bit [63:0] previous;
    bit [63:0] old_data;
    bit [63:0] new_data;
    bit [63:0] got;
    int slice;
    int array;
    int index;
    int id;
    lookup_t lookup;

    builder.build_pool(5, 5, 2, 3, 15, 10, pool_source, pool_group);
    load_writes();
    ready_percent = 80;
    gap_percent = 30;
    gap_max = 4;
    unknown_percent = 10;
    feed_remaining = 1000000;

    repeat (50) @(posedge clk);
    @(posedge reg_clk);
    port_reset(1.3);
    expect_register(ADDR_PORT_STATUS, 32'h0, "first access after reg_rst_n");

    // a table read cut by the reset, then at once a write to the same entry
    table_read(0, ARRAY_FIELD, 0, got);
    for (int k = 0; k < 8; k++) begin
      pick_route(slice, array, index, lookup);
      old_data = model.entries[slice][array][index];
      new_data = old_data;
      new_data[25:10] = ~old_data[25:10];
      read_register(ADDR_TABLE_RDATA_LO, low);
      read_register(ADDR_TABLE_RDATA_HI, high);
      previous = {high, low};
      stage(slice, array, index, new_data);
      issue(1'b0, ADDR_TABLE_CMD, 32'h0, id);
      while (reg_req !== 1'b1) @(posedge reg_req);
      repeat (k) @(posedge reg_clk);
      port_reset(0.4 + 0.45 * real'(k));
      issue(1'b1, ADDR_TABLE_CMD, 32'h1, id, CHANGE_WRITE, slice, array, index, new_data);
      complete(id, ignored);
      if (!access_acked_last) fail("write after reg_rst_n was not acknowledged");
      lookup.gap = 0;
      send_queue.push_front(lookup);
      expect_register(ADDR_PORT_STATUS, 32'h0, "after a write that followed reg_rst_n");
      read_register(ADDR_TABLE_RDATA_LO, low);
      read_register(ADDR_TABLE_RDATA_HI, high);
      if ({high, low} != previous && {high, low} != old_data)
        fail($sformatf("TABLE_RDATA 0x%016h after a read cut by reg_rst_n", {high, low}));
      table_read(slice, array, index, got);
      if (got != new_data) fail($sformatf("write after reg_rst_n left 0x%016h", got));
    end

    // a table write cut by the reset
    for (int k = 0; k < 4; k++) begin
      old_data = model.entries[k][ARRAY_OVERFLOW][240];
      new_data = random_word();
      stage(k, ARRAY_OVERFLOW, 240, new_data);
      issue(1'b1, ADDR_TABLE_CMD, 32'h1, id);
      while (reg_req !== 1'b1) @(posedge reg_req);
      repeat (k) @(posedge reg_clk);
      port_reset(0.7);
      table_read(k, ARRAY_OVERFLOW, 240, got);
      if (got != old_data && got != new_data)
        fail($sformatf("table write cut by reg_rst_n left 0x%016h", got));
      model.entries[k][ARRAY_OVERFLOW][240] = got;
    end

    // a clear cut by the reset still clears
    feed_remaining = 0;
    drain();
    issue(1'b1, ADDR_CLEAR, 32'h1, id);
    while (req_ready === 1'b1) @(posedge clk);
    repeat (40) @(posedge clk);
    port_reset(0.9);
    expect_register(ADDR_PORT_STATUS, 32'h2, "after reg_rst_n cut a clear");
    read_register(ADDR_STATUS, status);
    if (status[31:2] != 0) fail($sformatf("STATUS 0x%08h", status));
    wait_ready(1'b0);
    model.clear();
    ready_percent = 100;
    gap_percent = 0;
    unknown_percent = 0;
    feed_remaining = 60;
    drain();
    clear_tables();
    expect_register(ADDR_PORT_STATUS, 32'h0, "after the clear cut by reg_rst_n was repeated");

    // a register write cut by the reset at 21 times after its request, which the core
    // may have started or not: the value is old or new, PORT_STATUS reads 0 and the
    // port answers the next access
    for (int k = 0; k <= 20; k++) begin
      previous[31:0] = 32'(model.group_len);
      issue(1'b1, ADDR_GROUP_LEN, 32'(10 + k), id);
      while (reg_req !== 1'b1) @(posedge reg_req);
      port_reset(0.3 + 0.55 * real'(k));
      complete(id, ignored);
      expect_register(ADDR_PORT_STATUS, 32'h0, "after reg_rst_n cut a register write");
      read_register(ADDR_GROUP_LEN, status);
      if (status != 32'(10 + k) && status != previous[31:0])
        fail($sformatf("GROUP_LEN write cut by reg_rst_n left %0d", status));
      model.group_len = int'(status);
    end
    feed_remaining = 40;
    drain();
    set_config(24, 8);
    reg_reset_release();

    // a core reset reported through a port reset, and a CLEAR the port never takes
    core_reset_report_after_port_reset();
    clear_request_at_port_reset();

    // a clear cut by reg_rst_n and then by rst_n, and by both at once
    clear_cut_by_resets(1'b0);
    repeat (3) clear_cut_by_resets(1'b1);
    pool_source.delete();
    pool_group.delete();
    builder.build_pool(5, 5, 2, 3, 15, 10, pool_source, pool_group);
    load_writes();
    ready_percent = 100;
    gap_percent = 10;
    unknown_percent = 10;
    feed_remaining = 100;
    drain();
  endtask

  // REGISTERS
  task automatic test_regs();
    bit [15:0] unmapped [8] = '{16'h0014, 16'h001C, 16'h0038, 16'h00FC, 16'h0104, 16'h1008,
                                16'h8008, 16'hFFFC};
    bit [31:0] value;
    bit [31:0] ignored;
    bit [63:0] data;
    bit [63:0] got;
    bit [63:0] kept;
    longint start_ps;
    int group_lengths [4];
    int latency;

    // reset values, read after the first clear
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h2, "STATUS");
    expect_register(ADDR_GROUP_LEN, 32'd24, "GROUP_LEN");
    expect_register(ADDR_CHAIN_LIMIT, 32'd8, "CHAIN_LIMIT");
    expect_register(ADDR_CLEAR, 32'h0, "CLEAR");
    expect_register(ADDR_TABLE_INDEX, 32'h0, "TABLE_INDEX");
    expect_register(ADDR_TABLE_WDATA_LO, 32'h0, "TABLE_WDATA_LO");
    expect_register(ADDR_TABLE_WDATA_HI, 32'h0, "TABLE_WDATA_HI");
    expect_register(ADDR_TABLE_CMD, 32'h0, "TABLE_CMD");
    expect_register(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS");

    // read-only registers
    table_read(1, ARRAY_CROSS, 17, kept);
    write_register(ADDR_ID, 32'hFFFFFFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'h2, "STATUS after a write");
    write_register(ADDR_TABLE_RDATA_LO, 32'hFFFFFFFF);
    write_register(ADDR_TABLE_RDATA_HI, 32'hFFFFFFFF);
    expect_register(ADDR_TABLE_RDATA_LO, kept[31:0], "TABLE_RDATA_LO after a write");
    expect_register(ADDR_TABLE_RDATA_HI, kept[63:32], "TABLE_RDATA_HI after a write");
    write_register(ADDR_PORT_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after a write");

    // read-write registers
    for (int v = 0; v < 8; v += 3) begin
      write_register(ADDR_GROUP_LEN, 32'(v));
      expect_register(ADDR_GROUP_LEN, 32'd8, $sformatf("GROUP_LEN after writing %0d", v));
    end
    write_register(ADDR_GROUP_LEN, 32'd31);
    expect_register(ADDR_GROUP_LEN, 32'd31, "GROUP_LEN after writing 31");
    write_register(ADDR_GROUP_LEN, 32'hFFFFFFF0);
    expect_register(ADDR_GROUP_LEN, 32'd16, "GROUP_LEN after writing 0xFFFFFFF0");
    write_register(ADDR_GROUP_LEN, 32'd19);
    expect_register(ADDR_GROUP_LEN, 32'd19, "GROUP_LEN after writing 19");
    write_register(ADDR_CHAIN_LIMIT, 32'hFFFFFF05);
    expect_register(ADDR_CHAIN_LIMIT, 32'd5, "CHAIN_LIMIT after writing 0xFFFFFF05");
    write_register(ADDR_CHAIN_LIMIT, 32'h1FF);
    expect_register(ADDR_CHAIN_LIMIT, 32'hFF, "CHAIN_LIMIT after writing 0x1FF");
    write_register(ADDR_CHAIN_LIMIT, 32'h0);
    expect_register(ADDR_CHAIN_LIMIT, 32'h0, "CHAIN_LIMIT after writing 0");
    write_register(ADDR_TABLE_INDEX, 32'hFFFFFFFF);
    expect_register(ADDR_TABLE_INDEX, 32'h73FF, "TABLE_INDEX after writing all ones");
    write_register(ADDR_TABLE_WDATA_LO, 32'hA5A55A5A);
    write_register(ADDR_TABLE_WDATA_HI, 32'h3C3CC3C3);
    expect_register(ADDR_TABLE_WDATA_LO, 32'hA5A55A5A, "TABLE_WDATA_LO");
    expect_register(ADDR_TABLE_WDATA_HI, 32'h3C3CC3C3, "TABLE_WDATA_HI");
    staged_known = 3'b000;

    // unmapped addresses, and no alias of the registers above
    foreach (unmapped[u]) begin
      write_register(unmapped[u], 32'hFFFFFFFF);
      expect_register(unmapped[u], 32'h0, "unmapped address");
    end
    expect_register(ADDR_GROUP_LEN, 32'd19, "GROUP_LEN after unmapped writes");
    expect_register(ADDR_CHAIN_LIMIT, 32'h0, "CHAIN_LIMIT after unmapped writes");
    expect_register(ADDR_TABLE_INDEX, 32'h73FF, "TABLE_INDEX after unmapped writes");
    expect_register(ADDR_TABLE_WDATA_LO, 32'hA5A55A5A, "TABLE_WDATA_LO after unmapped writes");
    set_config(24, 8);

    // every array of some slices, and array 3
    for (int s = 1; s < 8; s += 5) begin
      for (int a = 0; a < 3; a++) begin
        data = random_word();
        table_write(s, a, 37 * s + a, data, 1'b0);
        model.entries[s][a][37 * s + a] = data;
        table_read(s, a, 37 * s + a, got);
        if (got != data) fail($sformatf("slice %0d array %0d reads 0x%016h, wrote 0x%016h", s, a, got, data));
      end
      table_write(s, 3, 37 * s, random_word(), 1'b0);
      table_read(s, 3, 37 * s, got);
      if (got != 64'h0) fail($sformatf("array 3 reads 0x%016h", got));
      for (int a = 0; a < 3; a++) begin
        table_read(s, a, 37 * s, got);
        if (got != model.entries[s][a][37 * s]) fail("a write to array 3 changed an entry");
      end
    end
    write_register(ADDR_TABLE_INDEX, 32'hFFFFFFFF);
    write_register(ADDR_TABLE_CMD, 32'hFFFFFFFF);
    staged_known = 3'b000;
    for (int a = 0; a < 3; a++) begin
      table_read(7, a, 255, got);
      if (got != model.entries[7][a][255]) fail("TABLE_CMD of all ones to array 3 changed an entry");
    end

    // PORT_STATUS after an access made during a core reset
    rst_n = 1'b0;
    read_register(ADDR_ID, value);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    expect_register(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after an access during rst_n");
    expect_register(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS read twice");
    wait_ready(1'b0);
    wait_port_settled();

    // TABLE_RDATA and the configuration through rst_n
    set_config(13, 3);
    table_read(3, ARRAY_OVERFLOW, 37 * 3 + 2, kept);
    write_register(ADDR_TABLE_WDATA_LO, 32'h12345678);
    write_register(ADDR_TABLE_WDATA_HI, 32'h9ABCDEF0);
    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_pulse(period_ns * 2.3);
    wait_ready(1'b1);
    wait_port_settled();
    expect_reset_report("after rst_n between accesses");
    expect_register(ADDR_TABLE_RDATA_LO, kept[31:0], "TABLE_RDATA_LO after rst_n");
    expect_register(ADDR_TABLE_RDATA_HI, kept[63:32], "TABLE_RDATA_HI after rst_n");
    expect_register(ADDR_GROUP_LEN, 32'd24, "GROUP_LEN after rst_n");
    expect_register(ADDR_CHAIN_LIMIT, 32'd8, "CHAIN_LIMIT after rst_n");
    expect_register(ADDR_TABLE_INDEX, 32'h0, "TABLE_INDEX after rst_n");
    expect_register(ADDR_TABLE_WDATA_LO, 32'h0, "TABLE_WDATA_LO after rst_n");
    expect_register(ADDR_TABLE_WDATA_HI, 32'h0, "TABLE_WDATA_HI after rst_n");
    expect_register(ADDR_STATUS, 32'h2, "STATUS after rst_n");
    expect_register(ADDR_ID, ID_VALUE, "ID after rst_n");

    // GROUP_LEN as the lookups see it, saturation included
    clear_tables();
    builder.build_pool(4, 4, 2, 3, 10, 10, pool_source, pool_group);
    foreach (pool_group[j]) begin
      if (!model.probe(KIND_PREFIX, prefix(pool_group[j], 8), 255).hit)
        void'(model.insert(field_entry(KIND_PREFIX, prefix(pool_group[j], 8), 12'(pick(1, 10)))));
    end
    load_writes();
    group_lengths = '{5, 8, 20, 31};
    foreach (group_lengths[l]) begin
      set_config(group_lengths[l], 8);
      gap_percent = 0;
      unknown_percent = 0;
      feed_remaining = 60;
      drain();
    end
    set_config(24, 8);

    // a clear with lookups in flight, and its duration
    gap_percent = 0;
    feed_remaining = 80;
    while (accepted_count < result_count + 20) @(posedge clk);
    start_ps = now_ps();
    clear_tables();
    note($sformatf("clear: req_ready low %0d cycles, acknowledged %0.1f ns after the request",
                   last_ready_low, real'(last_ack_ps - start_ps) / 1000.0));
    if (last_ready_low < CLEAR_CYCLES)
      fail($sformatf("req_ready low only %0d cycles during a clear", last_ready_low));
    expect_register(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS after a clear");
    drain();
    feed_remaining = 40;
    drain();
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 200.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (match_seen[m]) match_seen[m] = 0;
    model = new();
    builder = new(model);
    model_errors = self_test();
    if (model_errors != 0) fail($sformatf("reference model self test: %0d errors", model_errors));
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));

    power_up();
    case (test_name)
      "smoke": test_smoke();
      "throughput": test_throughput();
      "virus": test_virus();
      "random": test_random();
      "chains": test_chains();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    note($sformatf("lookups %0d results %0d most in flight %0d register accesses %0d core resets %0d, releases timed: core %0d port %0d",
                   accepted_count, result_count, most_in_flight, register_accesses, core_resets,
                   ready_checked, port_checked));
    note($sformatf("matches none %0d (*,G)/L %0d (*,G)/32 %0d (S,G)/L %0d (S,G)/32 %0d, rpf ok %0d fail %0d, error %0d",
                   match_seen[0], match_seen[1], match_seen[2], match_seen[3], match_seen[4],
                   rpf_ok_seen, rpf_fail_seen, error_seen));
    if (errors == 0 && result_count == 0) fail("no lookup was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
