`timescale 1ns/1ps

package mcl_model;

  // PROBE KINDS
  localparam bit [2:0] KIND_SOURCE = 3'd0;
  localparam bit [2:0] KIND_GROUP = 3'd1;
  localparam bit [2:0] KIND_PREFIX = 3'd2;
  localparam bit [2:0] KIND_SG_GROUP = 3'd4;
  localparam bit [2:0] KIND_SG_PREFIX = 3'd5;
  localparam bit [2:0] KIND_STAR_GROUP = 3'd6;
  localparam bit [2:0] KIND_STAR_PREFIX = 3'd7;

  // ARRAYS
  localparam int ARRAY_FIELD = 0;
  localparam int ARRAY_CROSS = 1;
  localparam int ARRAY_OVERFLOW = 2;

  // MATCH CODES
  localparam bit [2:0] MATCH_NONE = 3'd0;
  localparam bit [2:0] MATCH_STAR_PREFIX = 3'd1;
  localparam bit [2:0] MATCH_STAR_GROUP = 3'd2;
  localparam bit [2:0] MATCH_SG_PREFIX = 3'd3;
  localparam bit [2:0] MATCH_SG_GROUP = 3'd4;

  // DEFAULTS
  localparam int GROUP_LEN_RESET = 24;
  localparam int CHAIN_LIMIT_RESET = 8;

  // RESET RELEASE
  // req_ready is first high at the later of these rising clk edges, counted from the
  // first edge after rst_n rises and after it falls (Resets, Core reset alone).
  localparam int READY_AFTER_RISE = 21;
  localparam int READY_AFTER_FALL = 35;
  // The register port first takes a request at this rising reg_clk edge after
  // reg_rst_n rises, and answers a PORT_STATUS access at the edge that takes it
  // (Resets, Register port reset alone).
  localparam int PORT_FIRST_EDGE = 4;

  // Rising clk edge, counted like the two above, at which req_ready is first high.
  function automatic longint ready_edge(longint fall_edge, longint rise_edge);
    longint after_rise;
    longint after_fall;
    after_rise = rise_edge + READY_AFTER_RISE;
    after_fall = fall_edge + READY_AFTER_FALL;
    return (after_rise > after_fall) ? after_rise : after_fall;
  endfunction

  typedef struct {
    bit hit;
    bit error;
    bit [63:0] entry;
    int steps;
  } probe_t;

  typedef struct {
    bit [2:0] match;
    bit rpf_ok;
    bit [9:0] rpf_iif;
    bit [15:0] index;
    bit error;
  } result_t;

  typedef struct {
    int slice;
    int array;
    int index;
    bit [63:0] data;
  } write_t;

  typedef struct {
    int id;
    bit clear;
    int slice;
    int array;
    int index;
    bit [63:0] old_data;
    bit [63:0] new_data;
    longint requested;
    longint acknowledged;
  } change_t;

  // HASH
  // The hash and the key search stay out of line in Verilator, whose inlining of the
  // unrolled CRC loop at every call made the bench too large to compile quickly.
  function automatic bit [15:0] crc16_step(bit [15:0] crc, bit data);
    bit feedback;
    feedback = crc[15] ^ data;
    crc = {crc[14:0], 1'b0};
    if (feedback) crc = crc ^ 16'h1021;
    return crc;
  endfunction

  function automatic bit [15:0] probe_hash(bit [2:0] kind, bit [31:0] key);
    // verilator no_inline_task
    bit [39:0] message;
    bit [15:0] crc;
    message = {kind, 5'b00000, key};
    crc = 16'hFFFF;
    for (int i = 39; i >= 0; i--) crc = crc16_step(crc, message[i]);
    return crc;
  endfunction

  function automatic int slice_of(bit [2:0] kind, bit [31:0] key);
    // verilator no_inline_task
    bit [15:0] hash;
    hash = probe_hash(kind, key);
    return int'(hash[10:8]);
  endfunction

  function automatic int bucket_of(bit [2:0] kind, bit [31:0] key);
    // verilator no_inline_task
    bit [15:0] hash;
    hash = probe_hash(kind, key);
    return int'(hash[7:0]);
  endfunction

  function automatic int array_of(bit [2:0] kind);
    return kind[2] ? ARRAY_CROSS : ARRAY_FIELD;
  endfunction

  // KEYS
  function automatic bit [31:0] prefix_mask(int length);
    return ~((32'h1 << (32 - length)) - 32'h1);
  endfunction

  function automatic bit [31:0] prefix(bit [31:0] group, int length);
    return group & prefix_mask(length);
  endfunction

  function automatic int stored_group_len(bit [31:0] data);
    return (data[4:0] < 5'd8) ? 8 : int'(data[4:0]);
  endfunction

  function automatic bit [31:0] cross_key(bit [11:0] source_class, bit [11:0] group_class);
    return {8'h00, source_class, group_class};
  endfunction

  // Bits of base outside free_bits are kept. A bucket of -1 takes any bucket.
  function automatic bit [31:0] find_key(bit [2:0] kind, int slice, int bucket, bit [31:0] base,
                                         bit [31:0] free_bits);
    // verilator no_inline_task
    bit [31:0] key;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      key = (base & ~free_bits) | ($urandom & free_bits);
      if (slice >= 0 && slice_of(kind, key) != slice) continue;
      if (bucket >= 0 && bucket_of(kind, key) != bucket) continue;
      return key;
    end
    $fatal(1, "find_key: no key of kind %0d for slice %0d bucket %0d", kind, slice, bucket);
    return 0;
  endfunction

  // ENTRIES
  function automatic bit [63:0] field_entry(bit [2:0] kind, bit [31:0] key, bit [11:0] class_id);
    bit [63:0] entry;
    entry = 64'h0;
    entry[63] = 1'b1;
    entry[62:60] = kind;
    entry[59:28] = key;
    entry[27:16] = class_id;
    return entry;
  endfunction

  function automatic bit [63:0] cross_entry(bit [2:0] kind, bit [11:0] source_class,
                                            bit [11:0] group_class, bit [9:0] rpf_iif,
                                            bit [15:0] index);
    bit [63:0] entry;
    entry = 64'h0;
    entry[63] = 1'b1;
    entry[62:60] = kind;
    entry[59:48] = source_class;
    entry[47:36] = group_class;
    entry[35:26] = rpf_iif;
    entry[25:10] = index;
    return entry;
  endfunction

  function automatic bit [63:0] with_next(bit [63:0] entry, bit [7:0] next);
    entry[8] = 1'b1;
    entry[7:0] = next;
    return entry;
  endfunction

  function automatic bit [2:0] entry_kind(bit [63:0] entry);
    return entry[62:60];
  endfunction

  function automatic bit [31:0] entry_key(bit [63:0] entry);
    return entry[62] ? {8'h00, entry[59:36]} : entry[59:28];
  endfunction

  function automatic bit entry_hits(bit [63:0] entry, bit [2:0] kind, bit [31:0] key);
    if (!entry[63] || entry[62:60] != kind) return 1'b0;
    if (kind[2]) return entry[59:36] == key[23:0];
    return entry[59:28] == key;
  endfunction

  function automatic bit same_result(result_t a, result_t b);
    return a.match == b.match && a.rpf_ok == b.rpf_ok && a.rpf_iif == b.rpf_iif &&
           a.index == b.index && a.error == b.error;
  endfunction

  function automatic string result_text(result_t r);
    return $sformatf("match %0d rpf_ok %0d rpf_iif %0d index 0x%04h error %0d", r.match, r.rpf_ok,
                     r.rpf_iif, r.index, r.error);
  endfunction

  class route_model;
    bit [63:0] entries [8][3][256];
    bit [63:0] clear_snapshot [8][3][256];
    bit [63:0] saved_entries [8][3][256];
    bit overflow_used [8][256];
    int group_len;
    int chain_limit;
    bit spread;                 // overflow entries at random free indices, not the lowest
    write_t writes[$];
    change_t changes[$];
    int next_change;

    function new();
      next_change = 0;
      spread = 1'b0;
      clear();
      reset_config();
    endfunction

    function void clear();
      foreach (entries[s, a, i]) entries[s][a][i] = 64'h0;
      foreach (overflow_used[s, i]) overflow_used[s][i] = 1'b0;
    endfunction

    // Element loops, because a whole-array assignment is unrolled by some simulators.
    function void copy_table(route_model other);
      foreach (entries[s, a, i]) entries[s][a][i] = other.entries[s][a][i];
      foreach (overflow_used[s, i]) overflow_used[s][i] = other.overflow_used[s][i];
    endfunction

    function void reset_config();
      group_len = GROUP_LEN_RESET;
      chain_limit = CHAIN_LIMIT_RESET;
    endfunction

    // LOOKUP
    function probe_t probe(bit [2:0] kind, bit [31:0] key, int limit);
      probe_t result;
      int slice;
      bit [63:0] entry;
      slice = slice_of(kind, key);
      entry = entries[slice][array_of(kind)][bucket_of(kind, key)];
      result.hit = 1'b0;
      result.error = 1'b0;
      result.entry = 64'h0;
      result.steps = 0;
      forever begin
        if (entry_hits(entry, kind, key)) begin
          result.hit = 1'b1;
          result.entry = entry;
          return result;
        end
        if (!entry[8]) return result;
        if (result.steps >= limit) begin
          result.error = 1'b1;
          return result;
        end
        result.steps++;
        entry = entries[slice][ARRAY_OVERFLOW][entry[7:0]];
      end
    endfunction

    // Where the probe finds its entry, for tests that rewrite it.
    function bit locate(bit [2:0] kind, bit [31:0] key, output int slice, output int array,
                        output int index);
      bit [63:0] entry;
      slice = slice_of(kind, key);
      array = array_of(kind);
      index = bucket_of(kind, key);
      for (int step = 0; step < 256; step++) begin
        entry = entries[slice][array][index];
        if (entry_hits(entry, kind, key)) return 1'b1;
        if (!entry[8]) return 1'b0;
        array = ARRAY_OVERFLOW;
        index = int'(entry[7:0]);
      end
      return 1'b0;
    endfunction

    function result_t lookup(bit [31:0] group, bit [31:0] source, bit [9:0] iif, int length,
                             int limit);
      result_t result;
      probe_t source_probe;
      probe_t group_probe;
      probe_t prefix_probe;
      probe_t pair [4:7];
      bit [11:0] source_class;
      bit [11:0] group_class;
      bit [11:0] prefix_class;
      bit [63:0] route;

      source_probe = probe(KIND_SOURCE, source, limit);
      group_probe = probe(KIND_GROUP, group, limit);
      prefix_probe = probe(KIND_PREFIX, prefix(group, length), limit);
      source_class = source_probe.entry[27:16];
      group_class = group_probe.entry[27:16];
      prefix_class = prefix_probe.entry[27:16];
      result.error = source_probe.error | group_probe.error | prefix_probe.error;
      for (int kind = 4; kind <= 7; kind++) pair[kind] = '{default: 0};

      if (source_probe.hit && group_probe.hit)
        pair[4] = probe(KIND_SG_GROUP, cross_key(source_class, group_class), limit);
      if (source_probe.hit && prefix_probe.hit)
        pair[5] = probe(KIND_SG_PREFIX, cross_key(source_class, prefix_class), limit);
      if (group_probe.hit)
        pair[6] = probe(KIND_STAR_GROUP, cross_key(12'h000, group_class), limit);
      if (prefix_probe.hit)
        pair[7] = probe(KIND_STAR_PREFIX, cross_key(12'h000, prefix_class), limit);
      for (int kind = 4; kind <= 7; kind++) result.error |= pair[kind].error;

      result.match = MATCH_NONE;
      route = 64'h0;
      if (pair[4].hit) begin
        result.match = MATCH_SG_GROUP;
        route = pair[4].entry;
      end else if (pair[5].hit) begin
        result.match = MATCH_SG_PREFIX;
        route = pair[5].entry;
      end else if (pair[6].hit) begin
        result.match = MATCH_STAR_GROUP;
        route = pair[6].entry;
      end else if (pair[7].hit) begin
        result.match = MATCH_STAR_PREFIX;
        route = pair[7].entry;
      end
      result.rpf_iif = route[35:26];
      result.index = route[25:10];
      result.rpf_ok = (result.match != MATCH_NONE) && (route[35:26] == iif);
      return result;
    endfunction

    function result_t resolve(bit [31:0] group, bit [31:0] source, bit [9:0] iif);
      return lookup(group, source, iif, group_len, chain_limit);
    endfunction

    // TABLE BUILDING
    function void write(int slice, int array, int index, bit [63:0] data);
      write_t item;
      entries[slice][array][index] = data;
      if (array == ARRAY_OVERFLOW) overflow_used[slice][index] = 1'b1;
      item.slice = slice;
      item.array = array;
      item.index = index;
      item.data = data;
      writes.push_back(item);
    endfunction

    // Random indices reach every bit of a next pointer; the lowest free one keeps the
    // upper entries free for tests that write entries no chain reaches.
    function int allocate(int slice);
      int index;
      if (spread) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          index = int'($urandom % 256);
          if (!overflow_used[slice][index]) begin
            overflow_used[slice][index] = 1'b1;
            return index;
          end
        end
      end
      for (int i = 0; i < 256; i++) begin
        if (!overflow_used[slice][i]) begin
          overflow_used[slice][i] = 1'b1;
          return i;
        end
      end
      $fatal(1, "overflow array of slice %0d is full", slice);
      return 0;
    endfunction

    // Kind 3 is never probed, so a decoy is never hit.
    function bit [63:0] decoy();
      bit [63:0] entry;
      entry = {$urandom, $urandom};
      entry[62:60] = 3'd3;
      entry[8] = 1'b0;
      return entry;
    endfunction

    // The overflow entry is written before the pointer to it, as software must do
    // while lookups run. Returns the overflow reads that a probe needs to reach it.
    function int insert(bit [63:0] entry, int decoys = 0);
      bit [2:0] kind;
      bit [31:0] key;
      int slice;
      int array;
      int index;
      int steps;
      int free;
      kind = entry_kind(entry);
      key = entry_key(entry);
      slice = slice_of(kind, key);
      array = array_of(kind);
      index = bucket_of(kind, key);
      steps = 0;
      entry[8] = 1'b0;
      if (entries[slice][array][index] == 64'h0) begin
        if (decoys == 0) begin
          write(slice, array, index, entry);
          return 0;
        end
        write(slice, array, index, decoy());
        decoys--;
      end
      while (entries[slice][array][index][8]) begin
        index = entries[slice][array][index][7:0];
        array = ARRAY_OVERFLOW;
        steps++;
      end
      repeat (decoys) begin
        free = allocate(slice);
        write(slice, ARRAY_OVERFLOW, free, decoy());
        write(slice, array, index, with_next(entries[slice][array][index], 8'(free)));
        array = ARRAY_OVERFLOW;
        index = free;
        steps++;
      end
      free = allocate(slice);
      write(slice, ARRAY_OVERFLOW, free, entry);
      write(slice, array, index, with_next(entries[slice][array][index], 8'(free)));
      return steps + 1;
    endfunction

    function bit bucket_free(bit [2:0] kind, bit [31:0] key);
      return entries[slice_of(kind, key)][array_of(kind)][bucket_of(kind, key)] == 64'h0;
    endfunction

    // CHANGE LOG
    // A lookup in flight while a table command executes may see either content of an
    // entry that it changes, so the scoreboard keeps each change until no lookup that
    // could have seen the old content is left.
    function bit referenced(int slice, int index);
      foreach (changes[c]) if (changes[c].clear) return 1'b1;
      for (int a = 0; a < 3; a++)
        for (int i = 0; i < 256; i++)
          if (entries[slice][a][i][8] && entries[slice][a][i][7:0] == 8'(index)) return 1'b1;
      foreach (changes[c])
        if (changes[c].slice == slice &&
            ((changes[c].old_data[8] && changes[c].old_data[7:0] == 8'(index)) ||
             (changes[c].new_data[8] && changes[c].new_data[7:0] == 8'(index))))
          return 1'b1;
      return 1'b0;
    endfunction

    function int record_write(int slice, int array, int index, bit [63:0] data, longint now);
      change_t change;
      if (array > ARRAY_OVERFLOW) return -1;
      if (array == ARRAY_OVERFLOW) overflow_used[slice][index] = 1'b1;
      if (entries[slice][array][index] == data) return -1;
      if (array == ARRAY_OVERFLOW && !referenced(slice, index)) begin
        entries[slice][array][index] = data;
        return -1;
      end
      change.id = next_change++;
      change.clear = 1'b0;
      change.slice = slice;
      change.array = array;
      change.index = index;
      change.old_data = entries[slice][array][index];
      change.new_data = data;
      change.requested = now;
      change.acknowledged = -1;
      changes.push_back(change);
      entries[slice][array][index] = data;
      return change.id;
    endfunction

    function int record_clear(longint now);
      change_t change;
      foreach (changes[c])
        if (changes[c].clear) $fatal(1, "a second clear while the first is still tracked");
      foreach (entries[s, a, i]) clear_snapshot[s][a][i] = entries[s][a][i];
      change = '{default: 0};
      change.id = next_change++;
      change.clear = 1'b1;
      change.requested = now;
      change.acknowledged = -1;
      changes.push_back(change);
      clear();
      return change.id;
    endfunction

    function void record_ack(int id, longint now);
      foreach (changes[c]) if (changes[c].id == id) changes[c].acknowledged = now;
    endfunction

    function void forget(int id);
      foreach (changes[c]) begin
        if (changes[c].id == id) begin
          changes.delete(c);
          return;
        end
      end
    endfunction

    function void prune(longint oldest);
      for (int c = changes.size() - 1; c >= 0; c--)
        if (changes[c].acknowledged >= 0 && changes[c].acknowledged < oldest) changes.delete(c);
    endfunction

    function void expected(bit [31:0] group, bit [31:0] source, bit [9:0] iif, int length,
                           int limit, longint accepted, ref result_t options[$]);
      int revert[$];
      int maybe[$];
      bit [63:0] current[$];
      bit has_clear;
      result_t result;
      bit known;
      options.delete();
      has_clear = 1'b0;
      foreach (changes[c]) begin
        if (changes[c].clear) begin
          has_clear = 1'b1;
          if (accepted < changes[c].requested) revert.push_back(c);
          else if (changes[c].acknowledged < 0 || accepted < changes[c].acknowledged)
            maybe.push_back(c);
        end else if (changes[c].acknowledged < 0 || accepted < changes[c].acknowledged) begin
          maybe.push_back(c);
        end
      end
      if (maybe.size() > 8) $fatal(1, "%0d table changes overlap one lookup", maybe.size());
      if (revert.size() == 0 && maybe.size() == 0) begin
        options.push_back(lookup(group, source, iif, length, limit));
        return;
      end
      if (has_clear) foreach (entries[s, a, i]) saved_entries[s][a][i] = entries[s][a][i];
      foreach (changes[c])
        current.push_back(entries[changes[c].slice][changes[c].array][changes[c].index]);
      for (int mask = 0; mask < (1 << maybe.size()); mask++) begin
        for (int c = changes.size() - 1; c >= 0; c--) begin
          bit undo;
          undo = 1'b0;
          foreach (revert[r]) if (revert[r] == c) undo = 1'b1;
          foreach (maybe[m]) if (maybe[m] == c && mask[m]) undo = 1'b1;
          if (!undo) continue;
          if (changes[c].clear) begin
            foreach (entries[s, a, i]) entries[s][a][i] = clear_snapshot[s][a][i];
          end else begin
            entries[changes[c].slice][changes[c].array][changes[c].index] = changes[c].old_data;
          end
        end
        result = lookup(group, source, iif, length, limit);
        if (has_clear) begin
          foreach (entries[s, a, i]) entries[s][a][i] = saved_entries[s][a][i];
        end else begin
          foreach (changes[c])
            entries[changes[c].slice][changes[c].array][changes[c].index] = current[c];
        end
        known = 1'b0;
        foreach (options[o]) if (same_result(options[o], result)) known = 1'b1;
        if (!known) options.push_back(result);
      end
    endfunction
  endclass

  // SELF TEST
  function automatic void check(bit ok, string what, ref int errors);
    if (!ok) begin
      $display("model self test: %s failed", what);
      errors++;
    end
  endfunction

  function automatic int self_test();
    route_model model;
    int errors;
    bit [15:0] crc;
    result_t result;
    bit [31:0] source;
    bit [31:0] group;
    int steps;
    errors = 0;

    // hash against the CRC-16 check value and values computed apart
    crc = 16'hFFFF;
    for (int i = 0; i < 9; i++)
      for (int b = 7; b >= 0; b--) crc = crc16_step(crc, 1'((32'h31 + i) >> b));
    check(crc == 16'h29B1, "check value", errors);
    check(probe_hash(3'd0, 32'h00000000) == 16'h110C, "hash 1", errors);
    check(probe_hash(3'd0, 32'hFFFFFFFF) == 16'h88C3, "hash 2", errors);
    check(probe_hash(3'd1, 32'hE0000001) == 16'h8D73, "hash 3", errors);
    check(probe_hash(3'd2, 32'hE0010000) == 16'hB3BE, "hash 4", errors);
    check(probe_hash(3'd4, 32'h00123456) == 16'hEDBD, "hash 5", errors);
    check(probe_hash(3'd7, 32'h00000ABC) == 16'hA39C, "hash 6", errors);
    check(slice_of(3'd6, 32'h5A5A5A5A) == 4 && bucket_of(3'd6, 32'h5A5A5A5A) == 224, "slice",
          errors);
    check(prefix(32'hE0123456, 24) == 32'hE0123400, "prefix 24", errors);
    check(prefix(32'hE0123457, 31) == 32'hE0123456, "prefix 31", errors);
    check(stored_group_len(32'h3) == 8 && stored_group_len(32'hFFFFFFF0) == 16, "group length",
          errors);

    // each match code
    model = new();
    source = 32'h0A000001;
    group = 32'hE0010203;
    result = model.resolve(group, source, 10'd5);
    check(result.match == MATCH_NONE && !result.error, "empty table", errors);
    void'(model.insert(field_entry(KIND_SOURCE, source, 12'h011)));
    void'(model.insert(field_entry(KIND_GROUP, group, 12'h022)));
    void'(model.insert(field_entry(KIND_PREFIX, prefix(group, 24), 12'h033)));
    void'(model.insert(cross_entry(KIND_STAR_PREFIX, 12'h000, 12'h033, 10'd7, 16'h0007)));
    result = model.resolve(group, source, 10'd7);
    check(result.match == MATCH_STAR_PREFIX && result.rpf_ok && result.index == 16'h0007,
          "(*,G) /L", errors);
    void'(model.insert(cross_entry(KIND_STAR_GROUP, 12'h000, 12'h022, 10'd6, 16'h0006)));
    result = model.resolve(group, source, 10'd7);
    check(result.match == MATCH_STAR_GROUP && !result.rpf_ok && result.rpf_iif == 10'd6,
          "(*,G) /32", errors);
    void'(model.insert(cross_entry(KIND_SG_PREFIX, 12'h011, 12'h033, 10'd5, 16'h0005)));
    result = model.resolve(group, source, 10'd5);
    check(result.match == MATCH_SG_PREFIX && result.rpf_ok && result.index == 16'h0005,
          "(S,G) /L", errors);
    steps = model.insert(cross_entry(KIND_SG_GROUP, 12'h011, 12'h022, 10'd4, 16'h0004), 3);
    check(steps == 3, "chain insert", errors);
    result = model.resolve(group, source, 10'd4);
    check(result.match == MATCH_SG_GROUP && result.rpf_ok && result.index == 16'h0004,
          "(S,G) /32", errors);

    // chain limit
    result = model.lookup(group, source, 10'd4, 24, 2);
    check(result.match == MATCH_SG_PREFIX && result.error, "limit 2", errors);
    result = model.lookup(group, source, 10'd4, 24, 3);
    check(result.match == MATCH_SG_GROUP && !result.error, "limit 3", errors);
    result = model.lookup(group, source, 10'd4, 24, 0);
    check(result.match == MATCH_SG_PREFIX && result.error, "limit 0", errors);
    result = model.lookup(group, source, 10'd4, 16, 2);
    check(result.match == MATCH_STAR_GROUP && result.error, "length 16", errors);

    // source miss leaves (*,G), no group hit leaves nothing
    result = model.resolve(group, source ^ 32'h1, 10'd6);
    check(result.match == MATCH_STAR_GROUP && result.rpf_ok, "source miss", errors);
    result = model.resolve(32'hE0FF0000, source, 10'd6);
    check(result.match == MATCH_NONE && result.rpf_iif == 0 && result.index == 0, "group miss",
          errors);

    // reserved bits take no part
    model.entries[slice_of(KIND_SOURCE, source)][ARRAY_FIELD][bucket_of(KIND_SOURCE, source)][15:9]
      = 7'h7F;
    result = model.resolve(group, source, 10'd4);
    check(result.match == MATCH_SG_GROUP, "reserved bits", errors);
    return errors;
  endfunction

endpackage
