`timescale 1ns/1ps

package mcl_tb_tables;
  import mcl_model::*;

  localparam int FAMILY_SIZE = 3;

  typedef struct {
    int slice;
    bit [31:0] source_a;
    bit [31:0] group_a;
    bit [31:0] source_b;
    bit [31:0] group_b;
    bit [31:0] source_d;
    bit [31:0] source_e;
    bit [31:0] source_f;
    bit [63:0] entry_a;
    bit [63:0] entry_b;
    bit [63:0] entry_d;
  } chain_layout_t;

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic bit [11:0] random_class();
    return 12'(pick(1, 4095));
  endfunction

  function automatic bit [7:0] slice_bit(bit [2:0] kind, bit [31:0] key);
    return 8'h1 << slice_of(kind, key);
  endfunction

  function automatic bit [63:0] route(bit [2:0] kind, bit [11:0] source_class,
                                      bit [11:0] group_class);
    return cross_entry(kind, source_class, group_class, 10'($urandom), 16'($urandom));
  endfunction

  class table_builder;
    route_model model;

    function new(route_model model);
      this.model = model;
    endfunction

    // KEY SEARCH
    function bit [31:0] free_key(bit [2:0] kind, int slice, bit [31:0] base,
                                 bit [31:0] free_bits);
      bit [31:0] key;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        key = find_key(kind, slice, -1, base, free_bits);
        if (model.bucket_free(kind, key)) return key;
      end
      $fatal(1, "no free bucket for kind %0d in slice %0d", kind, slice);
      return 0;
    endfunction

    // The group's /32 and /L probes land in the slices that the masks allow.
    function bit [31:0] group_key(bit [7:0] group_slices, bit [7:0] prefix_slices, int length,
                                  bit [31:0] base, bit [31:0] free_bits, bit group_bucket,
                                  bit prefix_bucket);
      bit [31:0] group;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        group = (base & ~free_bits) | ($urandom & free_bits);
        if (!group_slices[slice_of(KIND_GROUP, group)]) continue;
        if (!prefix_slices[slice_of(KIND_PREFIX, prefix(group, length))]) continue;
        if (group_bucket && !model.bucket_free(KIND_GROUP, group)) continue;
        if (prefix_bucket && !model.bucket_free(KIND_PREFIX, prefix(group, length))) continue;
        return group;
      end
      $fatal(1, "no group key for slices %b and %b", group_slices, prefix_slices);
      return 0;
    endfunction

    // True when the probes sit in distinct slices and the entries to be written find
    // free buckets of their own.
    function bit probes_apart(bit [2:0] kinds[$], bit [31:0] keys[$], bit present[$]);
      bit [7:0] used;
      bit [10:0] places[$];
      bit [10:0] place;
      used = 8'h0;
      foreach (kinds[p]) begin
        if (used & slice_bit(kinds[p], keys[p])) return 1'b0;
        used |= slice_bit(kinds[p], keys[p]);
        if (!present[p]) continue;
        if (!model.bucket_free(kinds[p], keys[p])) return 1'b0;
        place = {3'(slice_of(kinds[p], keys[p])), 8'(bucket_of(kinds[p], keys[p]))};
        foreach (places[q]) if (places[q] == place) return 1'b0;
        places.push_back(place);
      end
      return 1'b1;
    endfunction

    // The hash is affine, so the slices of an (S,G) probe and of the (*,G) probe of
    // the same group class differ by a constant that depends on the source class
    // alone. A source class whose constant is zero can never put them apart.
    function bit [11:0] source_class_apart();
      bit [11:0] source_class;
      do source_class = random_class();
      while (slice_of(KIND_SG_GROUP, cross_key(source_class, 12'h0)) ==
             slice_of(KIND_STAR_GROUP, cross_key(12'h0, 12'h0)) ||
             slice_of(KIND_SG_PREFIX, cross_key(source_class, 12'h0)) ==
             slice_of(KIND_STAR_PREFIX, cross_key(12'h0, 12'h0)));
      return source_class;
    endfunction

    // SMOKE
    // One source, with a second source that is never written, and a group for each
    // combination of field and crossproduct entries. Every probe of a lookup lands in
    // its own slice.
    function void build_smoke(ref bit [31:0] groups[$], ref bit [31:0] sources[$]);
      bit has_group [8] = '{1, 1, 1, 1, 1, 0, 0, 1};
      bit has_prefix [8] = '{1, 1, 1, 1, 1, 0, 1, 0};
      bit [3:0] has_route [8] = '{4'b1111, 4'b1110, 4'b1100, 4'b1000, 4'b0000, 4'b0000, 4'b1010,
                                  4'b0101};
      int source_slice;
      bit [31:0] source;
      bit [31:0] missing;
      bit [11:0] source_class;
      bit [31:0] group;
      bit [11:0] group_class;
      bit [11:0] prefix_class;
      bit [2:0] kinds[$];
      bit [31:0] keys[$];
      bit present[$];

      source_slice = pick(0, 7);
      source = free_key(KIND_SOURCE, source_slice, 32'h0A000000, 32'h00FFFFFF);
      do missing = find_key(KIND_SOURCE, source_slice, -1, 32'h0A000000, 32'h00FFFFFF);
      while (missing == source);
      source_class = source_class_apart();
      void'(model.insert(field_entry(KIND_SOURCE, source, source_class)));

      for (int c = 0; c < 8; c++) begin
        bit placed;
        group = group_key(~(8'h1 << source_slice), ~(8'h1 << source_slice), 24,
                          32'hE0000000, 32'h0FFFFFFF, has_group[c], has_prefix[c]);
        while (slice_of(KIND_GROUP, group) == slice_of(KIND_PREFIX, prefix(group, 24)))
          group = group_key(~(8'h1 << source_slice), ~(8'h1 << source_slice), 24,
                            32'hE0000000, 32'h0FFFFFFF, has_group[c], has_prefix[c]);
        placed = 1'b0;
        for (int attempt = 0; attempt < 10000 && !placed; attempt++) begin
          group_class = random_class();
          prefix_class = random_class();
          kinds.delete();
          keys.delete();
          present.delete();
          if (has_group[c]) begin
            kinds.push_back(KIND_SG_GROUP);
            keys.push_back(cross_key(source_class, group_class));
            present.push_back(has_route[c][0]);
            kinds.push_back(KIND_STAR_GROUP);
            keys.push_back(cross_key(12'h0, group_class));
            present.push_back(has_route[c][2]);
          end
          if (has_prefix[c]) begin
            kinds.push_back(KIND_SG_PREFIX);
            keys.push_back(cross_key(source_class, prefix_class));
            present.push_back(has_route[c][1]);
            kinds.push_back(KIND_STAR_PREFIX);
            keys.push_back(cross_key(12'h0, prefix_class));
            present.push_back(has_route[c][3]);
          end
          placed = probes_apart(kinds, keys, present);
        end
        if (!placed) $fatal(1, "smoke table: no classes for case %0d", c);

        if (has_group[c]) void'(model.insert(field_entry(KIND_GROUP, group, group_class)));
        if (has_prefix[c])
          void'(model.insert(field_entry(KIND_PREFIX, prefix(group, 24), prefix_class)));
        if (has_route[c][0]) void'(model.insert(route(KIND_SG_GROUP, source_class, group_class)));
        if (has_route[c][1]) void'(model.insert(route(KIND_SG_PREFIX, source_class, prefix_class)));
        if (has_route[c][2]) void'(model.insert(route(KIND_STAR_GROUP, 12'h0, group_class)));
        if (has_route[c][3]) void'(model.insert(route(KIND_STAR_PREFIX, 12'h0, prefix_class)));
        groups.push_back(group);
        sources.push_back(source);
        groups.push_back(group);
        sources.push_back(missing);
      end
    endfunction

    // THROUGHPUT
    // Eight sources and eight groups, with one source, one group /32 and one group /L
    // entry in every slice. The sources share a class ID, so each group needs four
    // routes, and the routes of one kind also land one in every slice. No two entries
    // share a bucket.
    function void build_throughput(ref bit [31:0] sources[$], ref bit [31:0] groups[$]);
      int order [8];
      bit [11:0] source_class;
      bit [11:0] group_class;
      bit [11:0] prefix_class;
      bit [7:0] used [4:7];
      bit [31:0] group;

      for (int i = 0; i < 8; i++) order[i] = i;
      order.shuffle();
      source_class = random_class();
      for (int i = 0; i < 8; i++) begin
        sources.push_back(free_key(KIND_SOURCE, i, 32'h0, 32'hFFFFFFFF));
        void'(model.insert(field_entry(KIND_SOURCE, sources[i], source_class)));
      end
      for (int kind = 4; kind <= 7; kind++) used[kind] = 8'h0;

      for (int j = 0; j < 8; j++) begin
        group = group_key(8'h1 << j, 8'h1 << order[j], 24, 32'h0, 32'hFFFFFFFF, 1'b1, 1'b1);
        groups.push_back(group);
        forever begin
          group_class = random_class();
          if (used[4] & slice_bit(KIND_SG_GROUP, cross_key(source_class, group_class))) continue;
          if (used[6] & slice_bit(KIND_STAR_GROUP, cross_key(12'h0, group_class))) continue;
          if (!model.bucket_free(KIND_SG_GROUP, cross_key(source_class, group_class))) continue;
          if (!model.bucket_free(KIND_STAR_GROUP, cross_key(12'h0, group_class))) continue;
          break;
        end
        forever begin
          prefix_class = random_class();
          if (used[5] & slice_bit(KIND_SG_PREFIX, cross_key(source_class, prefix_class))) continue;
          if (used[7] & slice_bit(KIND_STAR_PREFIX, cross_key(12'h0, prefix_class))) continue;
          if (!model.bucket_free(KIND_SG_PREFIX, cross_key(source_class, prefix_class))) continue;
          if (!model.bucket_free(KIND_STAR_PREFIX, cross_key(12'h0, prefix_class))) continue;
          break;
        end
        used[4] |= slice_bit(KIND_SG_GROUP, cross_key(source_class, group_class));
        used[5] |= slice_bit(KIND_SG_PREFIX, cross_key(source_class, prefix_class));
        used[6] |= slice_bit(KIND_STAR_GROUP, cross_key(12'h0, group_class));
        used[7] |= slice_bit(KIND_STAR_PREFIX, cross_key(12'h0, prefix_class));
        void'(model.insert(field_entry(KIND_GROUP, group, group_class)));
        void'(model.insert(field_entry(KIND_PREFIX, prefix(group, 24), prefix_class)));
        void'(model.insert(route(KIND_SG_GROUP, source_class, group_class)));
        void'(model.insert(route(KIND_SG_PREFIX, source_class, prefix_class)));
        void'(model.insert(route(KIND_STAR_GROUP, 12'h0, group_class)));
        void'(model.insert(route(KIND_STAR_PREFIX, 12'h0, prefix_class)));
      end
    endfunction

    // VIRUS
    // Two families of three sources and three groups, with keys near 0x5555_5555 and
    // 0xAAAA_AAAA, and one source class per family. Within a family every lookup sends
    // its field probes to three slices and its routes to four slices of its own. The
    // routes of the first group of each family sit behind a decoy, and routes of other
    // groups join them until every slice walks a one-step chain.
    function void build_virus(ref bit [31:0] sources[2 * FAMILY_SIZE],
                              ref bit [31:0] groups[2 * FAMILY_SIZE]);
      bit [7:0] source_slices [2] = '{8'b0000_0011, 8'b0011_0000};
      bit [7:0] group_slices [2] = '{8'b0001_1100, 8'b1100_0001};
      bit [7:0] prefix_slices [2] = '{8'b1110_0000, 8'b0000_1110};
      bit [31:0] pattern;
      bit [11:0] source_class [2];
      bit [2:0] kinds [2 * FAMILY_SIZE][4];
      bit [31:0] keys [2 * FAMILY_SIZE][4];
      bit [2:0] lookup_kinds[$];
      bit [31:0] lookup_keys[$];
      bit present[$];
      bit [7:0] chained;
      bit [63:0] entry;
      bit placed;
      int slice;

      chained = 8'h0;
      for (int family = 0; family < 2; family++) begin
        pattern = family ? 32'hAAAAAAAA : 32'h55555555;
        source_class[family] = source_class_apart();
        for (int i = FAMILY_SIZE * family; i < FAMILY_SIZE * family + FAMILY_SIZE; i++) begin
          do slice = pick(0, 7);
          while (!source_slices[family][slice]);
          sources[i] = free_key(KIND_SOURCE, slice, pattern, 32'h00000FFF);
          void'(model.insert(field_entry(KIND_SOURCE, sources[i], source_class[family])));
        end
        for (int j = FAMILY_SIZE * family; j < FAMILY_SIZE * family + FAMILY_SIZE; j++) begin
          bit [11:0] group_class;
          bit [11:0] prefix_class;
          groups[j] = group_key(group_slices[family], prefix_slices[family], 24, pattern,
                                32'h0000FF0F, 1'b1, 1'b1);
          placed = 1'b0;
          for (int attempt = 0; attempt < 100000 && !placed; attempt++) begin
            group_class = random_class();
            prefix_class = random_class();
            lookup_kinds = '{KIND_SG_GROUP, KIND_SG_PREFIX, KIND_STAR_GROUP, KIND_STAR_PREFIX};
            lookup_keys = '{cross_key(source_class[family], group_class),
                            cross_key(source_class[family], prefix_class),
                            cross_key(12'h0, group_class), cross_key(12'h0, prefix_class)};
            present = '{1'b1, 1'b1, 1'b1, 1'b1};
            placed = probes_apart(lookup_kinds, lookup_keys, present);
          end
          if (!placed) $fatal(1, "virus table: no classes for group %0d", j);
          void'(model.insert(field_entry(KIND_GROUP, groups[j], group_class)));
          void'(model.insert(field_entry(KIND_PREFIX, prefix(groups[j], 24), prefix_class)));
          for (int p = 0; p < 4; p++) begin
            kinds[j][p] = lookup_kinds[p];
            keys[j][p] = lookup_keys[p];
            if (j % FAMILY_SIZE == 0) chained |= slice_bit(kinds[j][p], keys[j][p]);
            void'(model.insert(route(kinds[j][p], keys[j][p][23:12], keys[j][p][11:0]),
                               (j % FAMILY_SIZE == 0) ? 1 : 0));
          end
        end
      end

      for (int j = 1; j < 2 * FAMILY_SIZE && chained != 8'hFF; j++) begin
        for (int p = 0; p < 4 && j % FAMILY_SIZE != 0; p++) begin
          slice = slice_of(kinds[j][p], keys[j][p]);
          if (chained[slice]) continue;
          entry = model.probe(kinds[j][p], keys[j][p], 0).entry;
          model.entries[slice][ARRAY_CROSS][bucket_of(kinds[j][p], keys[j][p])] = 64'h0;
          void'(model.insert(entry, 1));
          chained[slice] = 1'b1;
        end
      end
    endfunction

    // POOL
    // Random sources and groups with /L entries at two lengths, few class IDs so that
    // routes are shared, real bucket collisions and decoys for chains, and reserved bits
    // set now and then.
    function void build_pool(int source_count, int group_count, int source_classes,
                             int group_classes, int decoy_percent, int collide_percent,
                             ref bit [31:0] sources[$], ref bit [31:0] groups[$]);
      int lengths [2] = '{16, 24};
      bit [31:0] key;
      bit [31:0] other;
      bit [63:0] entry;

      for (int i = 0; i < source_count; i++) begin
        key = 32'h0A000000 | ($urandom & 32'h00FFFFFF);
        if (i > 0 && chance(collide_percent)) begin
          other = sources[pick(0, i - 1)];
          key = find_key(KIND_SOURCE, slice_of(KIND_SOURCE, other), bucket_of(KIND_SOURCE, other),
                         32'h0A000000, 32'h00FFFFFF);
        end
        sources.push_back(key);
        if (!chance(80) || model.probe(KIND_SOURCE, key, 255).hit) continue;
        entry = field_entry(KIND_SOURCE, key, 12'(pick(1, source_classes)));
        if (chance(20)) entry[15:9] = 7'($urandom);
        void'(model.insert(entry, chance(decoy_percent) ? pick(1, 3) : 0));
      end

      for (int j = 0; j < group_count; j++) begin
        key = 32'hE0000000 | ($urandom & 32'h0FFFFFFF);
        if (j > 0 && chance(collide_percent)) begin
          other = groups[pick(0, j - 1)];
          key = find_key(KIND_GROUP, slice_of(KIND_GROUP, other), bucket_of(KIND_GROUP, other),
                         32'hE0000000, 32'h0FFFFFFF);
        end
        groups.push_back(key);
        if (!chance(80) || model.probe(KIND_GROUP, key, 255).hit) continue;
        entry = field_entry(KIND_GROUP, key, 12'(pick(1, group_classes)));
        if (chance(20)) entry[15:9] = 7'($urandom);
        void'(model.insert(entry, chance(decoy_percent) ? pick(1, 3) : 0));
      end

      foreach (groups[j]) begin
        foreach (lengths[l]) begin
          key = prefix(groups[j], lengths[l]);
          if (!chance(60) || model.probe(KIND_PREFIX, key, 255).hit) continue;
          void'(model.insert(field_entry(KIND_PREFIX, key, 12'(pick(1, group_classes))),
                             chance(decoy_percent) ? pick(1, 2) : 0));
        end
      end

      for (int source_class = 1; source_class <= source_classes; source_class++) begin
        for (int group_class = 1; group_class <= group_classes; group_class++) begin
          for (int kind = 4; kind <= 5; kind++) begin
            if (!chance(45)) continue;
            entry = cross_entry(3'(kind), 12'(source_class), 12'(group_class), 10'(pick(0, 7)),
                                16'($urandom));
            if (chance(20)) entry[9] = 1'b1;
            void'(model.insert(entry, chance(decoy_percent) ? pick(1, 2) : 0));
          end
        end
      end
      for (int group_class = 1; group_class <= group_classes; group_class++) begin
        for (int kind = 6; kind <= 7; kind++) begin
          if (!chance(60)) continue;
          entry = cross_entry(3'(kind), 12'h0, 12'(group_class), 10'(pick(0, 7)), 16'($urandom));
          void'(model.insert(entry, chance(decoy_percent) ? pick(1, 2) : 0));
        end
      end

      // one (S,G) /32 route that always resolves
      if (!model.probe(KIND_SOURCE, sources[0], 255).hit)
        void'(model.insert(field_entry(KIND_SOURCE, sources[0], 12'h1)));
      if (!model.probe(KIND_GROUP, groups[0], 255).hit)
        void'(model.insert(field_entry(KIND_GROUP, groups[0], 12'h1)));
      key = cross_key(model.probe(KIND_SOURCE, sources[0], 255).entry[27:16],
                      model.probe(KIND_GROUP, groups[0], 255).entry[27:16]);
      if (!model.probe(KIND_SG_GROUP, key, 255).hit)
        void'(model.insert(cross_entry(KIND_SG_GROUP, key[23:12], key[11:0], 10'(pick(0, 7)),
                                       16'($urandom))));
    endfunction

    // HOTSPOT
    // Sources and groups whose three field probes all land in one slice, with classes
    // whose (*,G) probes land there too, and source classes that put one (S,G) kind
    // there as well. The first source and group find their field entries in the bucket,
    // and their (*,G) /32 and (S,G) /32 routes sit one decoy deep and the (*,G) /L route
    // two, so every chain limit from 0 on ends some probe of both walkers in the slice.
    // The other field entries sit two to four decoys deep, which slows the field
    // walker until the window backs up, and about half of the other routes one or two,
    // all in overflow entries spread over the whole array. Then as many sources and
    // groups whose field probes all go to other slices, so that the slots waiting for
    // the slice are scattered over the window.
    function void build_hotspot(int slice, int count, ref bit [31:0] sources[$],
                                ref bit [31:0] groups[$]);
      bit [11:0] source_class [$];
      bit [11:0] group_class [$];
      bit [11:0] prefix_class [$];
      bit [11:0] class_id;
      bit [31:0] key;
      bit [63:0] entry;
      int decoys;
      sources.delete();
      groups.delete();
      for (int j = 0; j < count; j++) begin
        groups.push_back(group_key(8'h1 << slice, 8'h1 << slice, 24, 32'hE0000000, 32'h0FFFFFFF,
                                   1'b1, 1'b1));
        do class_id = random_class();
        while (slice_of(KIND_STAR_GROUP, cross_key(12'h0, class_id)) != slice);
        group_class.push_back(class_id);
        do class_id = random_class();
        while (slice_of(KIND_STAR_PREFIX, cross_key(12'h0, class_id)) != slice);
        prefix_class.push_back(class_id);
        void'(model.insert(field_entry(KIND_GROUP, groups[j], group_class[j]),
                           (j > 0) ? pick(2, 4) : 0));
        void'(model.insert(field_entry(KIND_PREFIX, prefix(groups[j], 24), prefix_class[j]),
                           (j > 0) ? pick(2, 4) : 0));
      end
      for (int i = 0; i < count; i++) begin
        sources.push_back(free_key(KIND_SOURCE, slice, 32'h0A000000, 32'h00FFFFFF));
        do class_id = random_class();
        while ((i % 2 == 0 &&
                slice_of(KIND_SG_GROUP, cross_key(class_id, group_class[0])) != slice) ||
               (i % 2 == 1 &&
                slice_of(KIND_SG_PREFIX, cross_key(class_id, prefix_class[0])) != slice));
        source_class.push_back(class_id);
        void'(model.insert(field_entry(KIND_SOURCE, sources[i], source_class[i]),
                           (i > 0) ? pick(2, 4) : 0));
      end
      void'(model.insert(route(KIND_STAR_GROUP, 12'h0, group_class[0]), 1));
      void'(model.insert(route(KIND_STAR_PREFIX, 12'h0, prefix_class[0]), 2));
      void'(model.insert(route(KIND_SG_GROUP, source_class[0], group_class[0]), 1));
      for (int j = 0; j < count; j++) begin
        if (j > 0 && chance(70))
          void'(model.insert(route(KIND_STAR_GROUP, 12'h0, group_class[j]),
                             chance(50) ? pick(1, 2) : 0));
        if (j > 0 && chance(70))
          void'(model.insert(route(KIND_STAR_PREFIX, 12'h0, prefix_class[j]),
                             chance(50) ? pick(1, 2) : 0));
        for (int i = 0; i < count; i++) begin
          for (int kind = 4; kind <= 5; kind++) begin
            key = cross_key(source_class[i], (kind == 4) ? group_class[j] : prefix_class[j]);
            if (!chance(50) || model.probe(3'(kind), key, 255).hit) continue;
            entry = route(3'(kind), key[23:12], key[11:0]);
            void'(model.insert(entry, chance(50) ? pick(1, 2) : 0));
          end
        end
      end
      for (int i = 0; i < count; i++) begin
        do key = find_key(KIND_SOURCE, -1, -1, 32'h0A000000, 32'h00FFFFFF);
        while (slice_of(KIND_SOURCE, key) == slice);
        sources.push_back(key);
        groups.push_back(group_key(~(8'h1 << slice), ~(8'h1 << slice), 24, 32'hE0000000,
                                   32'h0FFFFFFF, 1'b0, 1'b0));
      end
    endfunction

    // STALE PROBES
    // Groups whose group /32 entries lie outside the slice and whose (*,G) /32 routes
    // sit in it behind one decoy more than the chain limit allows, so that each such
    // probe reads limit overflow entries and ends in error.
    function void build_stale(int slice, int count, int limit, ref bit [31:0] groups[$]);
      bit [11:0] class_id;
      groups.delete();
      for (int j = 0; j < count; j++) begin
        groups.push_back(group_key(~(8'h1 << slice), 8'hFF, 24, 32'hE8000000, 32'h07FFFFFF, 1'b1,
                                   1'b0));
        do class_id = random_class();
        while (slice_of(KIND_STAR_GROUP, cross_key(12'h0, class_id)) != slice ||
               !model.bucket_free(KIND_STAR_GROUP, cross_key(12'h0, class_id)));
        void'(model.insert(field_entry(KIND_GROUP, groups[j], class_id)));
        void'(model.insert(route(KIND_STAR_GROUP, 12'h0, class_id), limit + 1));
      end
    endfunction

    // ONE SLICE
    // For the directed loads of one slice's field link: a source whose source probe
    // lands in the slice and walks a chain of the given steps, a source whose probe
    // lands elsewhere and is not written, and a group whose /32 and /L probes land
    // elsewhere (away) or in the slice (!away), found in their buckets. The four
    // crossproduct probes of the group with the first source land in four slices, and
    // only the (*,G) /32 route is written, in its bucket.
    function void build_field_slice(int slice, int steps, bit away, output bit [31:0] slow,
                                    output bit [31:0] fast, output bit [31:0] group);
      bit [7:0] slices;
      bit [11:0] source_class;
      bit [11:0] group_class;
      bit [11:0] prefix_class;
      bit [2:0] kinds[$];
      bit [31:0] keys[$];
      bit present[$];
      bit placed;
      slices = away ? ~(8'h1 << slice) : (8'h1 << slice);
      slow = free_key(KIND_SOURCE, slice, 32'h0A000000, 32'h00FFFFFF);
      do fast = find_key(KIND_SOURCE, -1, -1, 32'h0B000000, 32'h00FFFFFF);
      while (slice_of(KIND_SOURCE, fast) == slice || model.probe(KIND_SOURCE, fast, 255).hit);
      group = group_key(slices, slices, 24, 32'hE0000000, 32'h0FFFFFFF, 1'b1, 1'b1);
      placed = 1'b0;
      for (int attempt = 0; attempt < 10000 && !placed; attempt++) begin
        source_class = random_class();
        group_class = random_class();
        prefix_class = random_class();
        kinds = '{KIND_SG_GROUP, KIND_SG_PREFIX, KIND_STAR_GROUP, KIND_STAR_PREFIX};
        keys = '{cross_key(source_class, group_class), cross_key(source_class, prefix_class),
                 cross_key(12'h0, group_class), cross_key(12'h0, prefix_class)};
        present = '{1'b0, 1'b0, 1'b1, 1'b0};
        placed = probes_apart(kinds, keys, present);
      end
      if (!placed) $fatal(1, "one-slice table: no classes for slice %0d", slice);
      void'(model.insert(field_entry(KIND_SOURCE, slow, source_class), steps));
      void'(model.insert(field_entry(KIND_GROUP, group, group_class)));
      void'(model.insert(field_entry(KIND_PREFIX, prefix(group, 24), prefix_class)));
      void'(model.insert(route(KIND_STAR_GROUP, 12'h0, group_class)));
    endfunction

    // CHAINS
    // Lookup A walks its source probe in the chosen slice, and lookup B walks its
    // (*,G) /32 probe there. Every other probe of A and B has a slice to itself, so the
    // two can only meet on the overflow array. The chained entries are written by the
    // bench, which also sets their length.
    function chain_layout_t build_chains();
      chain_layout_t layout;
      int order [8];
      int s;
      bit [11:0] class_a;
      bit [11:0] group_class_a;
      bit [11:0] group_class_b;
      bit [11:0] prefix_class_b;

      for (int i = 0; i < 8; i++) order[i] = i;
      order.shuffle();
      s = order[0];
      layout.slice = s;

      // field slices: A on s, order[1], order[2]; B on order[3] to order[5]
      layout.source_a = free_key(KIND_SOURCE, s, 32'h0A000000, 32'h00FFFFFF);
      layout.group_a = group_key(8'h1 << order[1], 8'h1 << order[2], 24, 32'hE0000000,
                                 32'h0FFFFFFF, 1'b1, 1'b0);
      layout.source_b = find_key(KIND_SOURCE, order[3], -1, 32'h0A000000, 32'h00FFFFFF);
      layout.group_b = group_key(8'h1 << order[4], 8'h1 << order[5], 24, 32'hE0000000,
                                 32'h0FFFFFFF, 1'b1, 1'b1);

      // route slices: B's (*,G) /32 on s, B's (*,G) /L and A's two routes elsewhere
      do group_class_b = random_class();
      while (slice_of(KIND_STAR_GROUP, cross_key(12'h0, group_class_b)) != s ||
             !model.bucket_free(KIND_STAR_GROUP, cross_key(12'h0, group_class_b)));
      do prefix_class_b = random_class();
      while (slice_of(KIND_STAR_PREFIX, cross_key(12'h0, prefix_class_b)) == s ||
             !model.bucket_free(KIND_STAR_PREFIX, cross_key(12'h0, prefix_class_b)));
      forever begin
        bit [7:0] used;
        group_class_a = random_class();
        class_a = random_class();
        used = slice_bit(KIND_STAR_GROUP, cross_key(12'h0, group_class_b)) |
               slice_bit(KIND_STAR_PREFIX, cross_key(12'h0, prefix_class_b));
        if (used & slice_bit(KIND_STAR_GROUP, cross_key(12'h0, group_class_a))) continue;
        used |= slice_bit(KIND_STAR_GROUP, cross_key(12'h0, group_class_a));
        if (used & slice_bit(KIND_SG_GROUP, cross_key(class_a, group_class_a))) continue;
        if (!model.bucket_free(KIND_STAR_GROUP, cross_key(12'h0, group_class_a))) continue;
        if (!model.bucket_free(KIND_SG_GROUP, cross_key(class_a, group_class_a))) continue;
        break;
      end

      void'(model.insert(field_entry(KIND_GROUP, layout.group_a, group_class_a)));
      void'(model.insert(field_entry(KIND_GROUP, layout.group_b, group_class_b)));
      void'(model.insert(field_entry(KIND_PREFIX, prefix(layout.group_b, 24), prefix_class_b)));
      void'(model.insert(route(KIND_SG_GROUP, class_a, group_class_a)));
      void'(model.insert(route(KIND_STAR_GROUP, 12'h0, group_class_a)));
      void'(model.insert(route(KIND_STAR_PREFIX, 12'h0, prefix_class_b)));

      layout.entry_a = field_entry(KIND_SOURCE, layout.source_a, class_a);
      layout.entry_b = route(KIND_STAR_GROUP, 12'h0, group_class_b);

      // D and E share A's class for chains of eight and nine steps; F sits in its bucket
      do layout.source_d = free_key(KIND_SOURCE, s, 32'h0A000000, 32'h00FFFFFF);
      while (bucket_of(KIND_SOURCE, layout.source_d) == bucket_of(KIND_SOURCE, layout.source_a));
      do layout.source_e = free_key(KIND_SOURCE, s, 32'h0A000000, 32'h00FFFFFF);
      while (bucket_of(KIND_SOURCE, layout.source_e) == bucket_of(KIND_SOURCE, layout.source_a) ||
             bucket_of(KIND_SOURCE, layout.source_e) == bucket_of(KIND_SOURCE, layout.source_d));
      layout.entry_d = field_entry(KIND_SOURCE, layout.source_d, class_a);
      do layout.source_f = free_key(KIND_SOURCE, -1, 32'h0A000000, 32'h00FFFFFF);
      while (slice_of(KIND_SOURCE, layout.source_f) == s);
      void'(model.insert(field_entry(KIND_SOURCE, layout.source_f, class_a)));
      return layout;
    endfunction
  endclass

endpackage
