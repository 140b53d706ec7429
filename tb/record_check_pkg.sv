// ============================================================================
// record_check_pkg.sv
// Model-free decoding of leaf blocks and node records
// ============================================================================

package record_check_pkg;

  import bench_util_pkg::*;
  import treelet_gen_pkg::*;

  // ==========================================================================
  // Decoded leaf pieces and entries
  // ==========================================================================

  class leaf_piece;
    int           block = 0;
    int           slot = 0;
    int           slots = 0;
    bit           link = 1'b0;
    logic [40:0]  target = '0;
    int           triangles = 0;
    bit           continued = 1'b0;
    logic [319:0] triangle [4];
  endclass

  class leaf_entry;
    int           position = 0;
    bit           link = 1'b0;
    logic [40:0]  target = '0;
    logic [319:0] triangle [$];
    int           external = -1;
    int           pieces = 0;
  endclass

  leaf_piece pieces [$];
  leaf_entry entries [$];
  int        entry_at_position [int];
  string     context_text;

  // Static methods keep one compiled copy of each check.
  class record_checker;

    static function void check_fail(input string message);
      fail($sformatf("%s: %s", context_text, message));
    endfunction

    // Bits [position + width - 1 : position] of a block, width at most 32
    static function logic [31:0] block_field(input logic [1023:0] data, input int position, input int width);
      logic [1023:0] shifted;
      logic [31:0]   value;
      if (width == 0) begin
        return '0;
      end
      shifted = data >> position;
      value   = shifted[31:0];
      if (width < 32) begin
        value = value & ((32'h1 << width) - 32'h1);
      end
      return value;
    endfunction

    static function int width_of_code(input logic [1:0] code);
      case (code)
        2'd0: return 0;
        2'd1: return 8;
        2'd2: return 16;
        default: return 32;
      endcase
    endfunction

    static function logic [31:0] sign_extend(input logic [31:0] value, input int width);
      case (width)
        0: return '0;
        8: return {{24{value[7]}}, value[7:0]};
        16: return {{16{value[15]}}, value[15:0]};
        default: return value;
      endcase
    endfunction

    static function logic [1:0] needed_code(input logic [31:0] delta);
      if (delta == 0) begin
        return 2'd0;
      end
      if (sign_extend(delta, 8) == delta) begin
        return 2'd1;
      end
      if (sign_extend(delta, 16) == delta) begin
        return 2'd2;
      end
      return 2'd3;
    endfunction

    static function bit bits_zero(input logic [1023:0] data, input int low, input int high);
      logic [1023:0] mask;
      if (high <= low) begin
        return 1'b1;
      end
      mask = '1;
      mask = mask << low;
      if (high < 1024) begin
        mask = mask & ~({1024{1'b1}} << high);
      end
      return (data & mask) == '0;
    endfunction

    // ==========================================================================
    // Leaf block decoder (spec 8.1 and 8.2), one block alone
    // ==========================================================================

    static function void decode_block(input int block, input logic [1023:0] data, input logic [2:0] format);
      int          slot;
      logic [127:0] header;
      leaf_piece   piece;
      int          vertices;
      int          width [3];
      logic [1:0]  code [3];
      logic [1:0]  need [3];
      int          length;
      int          position;
      logic [95:0] vertex [16];
      logic [31:0] delta;
      logic [47:0] field;
    logic [31:0] upper;
      int          index [3];
      int          seen;
      bit          repeated;
      slot = 0;
      while (slot < 8) begin
        header = data[128*slot +: 128];
        if (header == '0) begin
          if (!bits_zero(data, 128*slot, 1024)) begin
            check_fail($sformatf("leaf block %0d: empty slot %0d followed by data", block, slot));
          end
          break;
        end
        piece = new();
        piece.block = block;
        piece.slot  = slot;

        // Link field
        if (header[0]) begin
          piece.link   = 1'b1;
          piece.target = header[72:32];
          piece.slots  = 1;
          if (header[31:1] != '0 || header[127:73] != '0) begin
            check_fail($sformatf("leaf block %0d slot %0d: link field with nonzero spare bits", block, slot));
          end
          pieces.push_back(piece);
          slot++;
          continue;
        end

        // Triangle piece header
        piece.triangles = int'(header[2:1]) + 1;
        vertices        = int'(header[6:3]) + 1;
        code[0]         = header[8:7];
        code[1]         = header[10:9];
        code[2]         = header[12:11];
        piece.continued = header[13];
        for (int axis = 0; axis < 3; axis++) begin
          width[axis] = width_of_code(code[axis]);
          need[axis]  = format[2:1];
        end
        if (header[31:14] != '0) begin
          check_fail($sformatf("leaf block %0d slot %0d: header bits [31:14] not zero", block, slot));
        end
        if (vertices > 3 * piece.triangles) begin
          check_fail($sformatf("leaf block %0d slot %0d: %0d vertices for %0d triangles", block, slot, vertices,
                               piece.triangles));
        end
        length = 128 + (vertices - 1) * (width[0] + width[1] + width[2]) + 48 * piece.triangles;
        piece.slots = (length + 127) / 128;
        if (slot + piece.slots > 8) begin
          check_fail($sformatf("leaf block %0d slot %0d: piece of %0d bits runs past the block", block, slot, length));
          break;
        end

        // Vertex deltas
        vertex[0] = header[127:32];
        position  = 128 * slot + 128;
        for (int v = 1; v < vertices; v++) begin
          for (int axis = 0; axis < 3; axis++) begin
            delta = sign_extend(block_field(data, position, width[axis]), width[axis]);
            vertex[v][32*axis +: 32] = vertex[0][32*axis +: 32] + delta;
            if (needed_code(delta) > need[axis]) begin
              need[axis] = needed_code(delta);
            end
            position += width[axis];
          end
        end
        // A continued piece keeps the widths of its whole entry, so only the remainder is minimal
        for (int axis = 0; axis < 3; axis++) begin
          if (need[axis] > code[axis] || (need[axis] != code[axis] && !piece.continued)) begin
            check_fail($sformatf("leaf block %0d slot %0d: axis %0d width code %0d, smallest allowed %0d", block, slot,
                                 axis, code[axis], need[axis]));
          end
        end

        // Triangle fields and the vertex list rule of spec 8.2
        seen = 0;
        for (int j = 0; j < piece.triangles; j++) begin
          upper = block_field(data, position + 32, 16);
          field = {upper[15:0], block_field(data, position, 32)};
          position += 48;
          index[0] = int'(field[3:0]);
          index[1] = int'(field[7:4]);
          index[2] = int'(field[11:8]);
          if (field[47:44] != 4'b0) begin
            check_fail($sformatf("leaf block %0d slot %0d: triangle %0d bits [47:44] not zero", block, slot, j));
          end
          for (int corner = 0; corner < 3; corner++) begin
            if (index[corner] >= vertices) begin
              check_fail($sformatf("leaf block %0d slot %0d: triangle %0d index %0d of %0d vertices", block, slot, j,
                                   index[corner], vertices));
              index[corner] = 0;
            end
            if (format[0]) begin
              if (index[corner] == seen) begin
                repeated = 1'b0;
                for (int u = 0; u < seen; u++) begin
                  if (vertex[u] == vertex[seen]) begin
                    repeated = 1'b1;
                  end
                end
                if (repeated) begin
                  check_fail($sformatf("leaf block %0d slot %0d: vertex %0d repeats an earlier vertex", block, slot,
                                       seen));
                end
                seen++;
              end else if (index[corner] > seen) begin
                check_fail($sformatf("leaf block %0d slot %0d: triangle %0d names vertex %0d before vertex %0d", block,
                                     slot, j, index[corner], seen));
              end
            end else if (index[corner] != 3 * j + corner) begin
              check_fail($sformatf("leaf block %0d slot %0d: unshared triangle %0d corner %0d names vertex %0d", block,
                                   slot, j, corner, index[corner]));
            end
          end
          piece.triangle[j] = {field[43:12], vertex[index[2]], vertex[index[1]], vertex[index[0]]};
        end
        if (format[0] && seen != vertices) begin
          check_fail($sformatf("leaf block %0d slot %0d: %0d vertices listed, %0d used", block, slot, vertices, seen));
        end
        if (!format[0] && vertices != 3 * piece.triangles) begin
          check_fail($sformatf("leaf block %0d slot %0d: sharing off but %0d vertices", block, slot, vertices));
        end
        if (!bits_zero(data, position, 128 * (slot + piece.slots))) begin
          check_fail($sformatf("leaf block %0d slot %0d: padding after the piece not zero", block, slot));
        end
        pieces.push_back(piece);
        slot += piece.slots;
        if (piece.continued && !bits_zero(data, 128 * slot, 1024)) begin
          check_fail($sformatf("leaf block %0d slot %0d: data after a continued piece", block, piece.slot));
        end
      end
    endfunction

    // ==========================================================================
    // Entries from pieces (spec 8.3)
    // ==========================================================================

    static function void gather_entries();
      leaf_entry entry;
      int        previous_block;
      bit        pending;
      pending = 1'b0;
      previous_block = -1;
      foreach (pieces[i]) begin
        if (pending) begin
          if (pieces[i].slot != 0 || pieces[i].block != previous_block + 1 || pieces[i].link) begin
            check_fail($sformatf("continued leaf at position %0d not followed at slot 0 of block %0d", entry.position,
                                 previous_block + 1));
            pending = 1'b0;
          end
        end
        if (!pending) begin
          entry = new();
          entry.position = 8 * pieces[i].block + pieces[i].slot;
          entry.link     = pieces[i].link;
          entry.target   = pieces[i].target;
          entry.external = -1;
          entries.push_back(entry);
          entry_at_position[entry.position] = entries.size() - 1;
        end
        entry.pieces++;
        for (int j = 0; j < pieces[i].triangles && !pieces[i].link; j++) begin
          entry.triangle.push_back(pieces[i].triangle[j]);
        end
        pending = pieces[i].continued;
        previous_block = pieces[i].block;
      end
      if (pending) begin
        check_fail("last leaf piece is marked continued");
      end
    endfunction

    // Each entry must be exactly one external child of the treelet, as sent
    static function void match_entries(input treelet t, output int entry_of_external [MAX_EXTERNALS]);
      bit found;
      for (int e = 0; e < MAX_EXTERNALS; e++) begin
        entry_of_external[e] = -1;
      end
      foreach (entries[n]) begin
        found = 1'b0;
        foreach (t.external_node[e]) begin
          if (found || entry_of_external[e] >= 0 || entries[n].link != t.external_link[e]) begin
            continue;
          end
          if (entries[n].link) begin
            found = entries[n].target == t.external_target[e];
          end else begin
            found = entries[n].triangle.size() > 0 && entries[n].triangle[0] == t.triangle[t.external_first[e]];
          end
          if (found) begin
            entry_of_external[e] = n;
            entries[n].external  = e;
            if (!entries[n].link) begin
              if (entries[n].triangle.size() != t.external_count[e]) begin
                check_fail($sformatf("leaf at position %0d holds %0d triangles, sent %0d", entries[n].position,
                                     entries[n].triangle.size(), t.external_count[e]));
              end
              foreach (entries[n].triangle[j]) begin
                if (j < t.external_count[e] && entries[n].triangle[j] != t.triangle[t.external_first[e] + j]) begin
                  check_fail($sformatf("leaf at position %0d triangle %0d: decoded %h, sent %h", entries[n].position, j,
                                       entries[n].triangle[j], t.triangle[t.external_first[e] + j]));
                end
              end
            end
          end
        end
        if (!found) begin
          if (entries[n].link) begin
            check_fail($sformatf("link entry at position %0d targets %s, which no child of the treelet names",
                                 entries[n].position, hex_address(entries[n].target)));
          end else if (entries[n].triangle.size() > 0) begin
            check_fail($sformatf("leaf entry at position %0d starts with primitive %h, which starts no leaf sent",
                                 entries[n].position, entries[n].triangle[0][319:288]));
          end
        end
      end
      foreach (t.external_node[e]) begin
        if (entry_of_external[e] < 0) begin
          check_fail($sformatf("child %0d of node %0d (%s) has no leaf entry", t.external_side[e], t.external_node[e],
                               t.external_link[e] ? "link" : "leaf"));
        end
      end
    endfunction

    // ==========================================================================
    // Enclosure in exact arithmetic (spec 7)
    // ==========================================================================

    static function wide_t offset_to_wide(input logic [15:0] code, input logic [7:0] scale);
      wide_t value;
      int    exponent;
      value = '0;
      value[10:0] = code[10:0];
      exponent = int'(code[15:11]);
      if (exponent != 0) begin
        value[11] = 1'b1;
      end else begin
        exponent = 1;
      end
      return value <<< (exponent + int'(scale) + 1);
    endfunction

    static function logic [15:0] next_code(input logic [15:0] code);
      if (code[10:0] == 11'h7ff) begin
        return {code[15:11] + 5'd1, 11'h000};
      end
      return {code[15:11], code[10:0] + 11'd1};
    endfunction

    static function logic [15:0] previous_code(input logic [15:0] code);
      if (code[10:0] == 11'h000) begin
        return {code[15:11] - 5'd1, 11'h7ff};
      end
      return {code[15:11], code[10:0] - 11'd1};
    endfunction

    static function void check_enclosure(input int record, input int slot, input logic [1023:0] data,
                                            input logic [191:0] box);
      logic [31:0] origin;
      logic [7:0]  scale;
      logic [15:0] code;
      logic [31:0] bound;
      wide_t       origin_value;
      wide_t       bound_value;
      wide_t       decoded;
      string       where;
      for (int axis = 0; axis < 3; axis++) begin
        origin       = data[32*axis +: 32];
        scale        = data[96 + 8*axis +: 8];
        origin_value = f32_to_wide(origin);

        // Minimum: largest offset whose bound is at most the child minimum
        code        = data[256 + 96*slot + 16*axis +: 16];
        bound       = box[32*axis +: 32];
        bound_value = f32_to_wide(bound);
        decoded     = origin_value + offset_to_wide(code, scale);
        where = $sformatf("node record %0d slot %0d axis %0d", record, slot, axis);
        if (decoded > bound_value) begin
          check_fail($sformatf("%s: minimum offset %h above the child minimum %h (origin %h, scale %0d)", where, code,
                               bound, origin, scale));
        end else if (code != 16'hffff && origin_value + offset_to_wide(next_code(code), scale) <= bound_value) begin
          check_fail($sformatf("%s: minimum offset %h not the largest below %h (origin %h, scale %0d)", where, code,
                               bound, origin, scale));
        end

        // Maximum: smallest offset whose bound is at least the child maximum
        code        = data[256 + 96*slot + 48 + 16*axis +: 16];
        bound       = box[96 + 32*axis +: 32];
        bound_value = f32_to_wide(bound);
        decoded     = origin_value + offset_to_wide(code, scale);
        if (decoded < bound_value) begin
          check_fail($sformatf("%s: maximum offset %h below the child maximum %h (origin %h, scale %0d)", where, code,
                               bound, origin, scale));
        end else if (code != 16'h0000 && origin_value + offset_to_wide(previous_code(code), scale) >= bound_value) begin
          check_fail($sformatf("%s: maximum offset %h not the smallest above %h (origin %h, scale %0d)", where, code,
                               bound, origin, scale));
        end
      end
    endfunction

    static function int exponent_read(input logic [31:0] value);
      return (value[30:23] == 0) ? 1 : int'(value[30:23]);
    endfunction

    // Origin and scale of spec 7.1 from the true child boxes
    static function void check_origin(input int record, input logic [1023:0] data, input logic [191:0] boxes [8],
                                         input logic [7:0] mask);
      logic [31:0] low;
      logic [31:0] high;
      bit          first;
      int          scale;
      for (int axis = 0; axis < 3; axis++) begin
        first = 1'b1;
        for (int slot = 0; slot < 8; slot++) begin
          if (!mask[slot]) begin
            continue;
          end
          if (first || f32_less(boxes[slot][32*axis +: 32], low)) begin
            low = boxes[slot][32*axis +: 32];
          end
          if (first || f32_less(high, boxes[slot][96 + 32*axis +: 32])) begin
            high = boxes[slot][96 + 32*axis +: 32];
          end
          first = 1'b0;
        end
        scale = exponent_read(low);
        if (exponent_read(high) > scale) begin
          scale = exponent_read(high);
        end
        scale = scale + 2;
        if (scale > 255) begin
          scale = 255;
        end
        if (data[32*axis +: 32] != low) begin
          check_fail($sformatf("node record %0d axis %0d: origin %h, smallest child minimum %h", record, axis,
                               data[32*axis +: 32], low));
        end
        if (int'(data[96 + 8*axis +: 8]) != scale) begin
          check_fail($sformatf("node record %0d axis %0d: scale exponent %0d, expected %0d", record, axis,
                               data[96 + 8*axis +: 8], scale));
        end
      end
    endfunction

    // ==========================================================================
    // Whole treelet
    // ==========================================================================

    static function void check_treelet(input treelet t);
      int            block_count;
      int            record_count;
      logic [40:0]   offset;
      logic [1023:0] block_data [$];
      logic [1023:0] record_data [$];
      int            entry_of_external [MAX_EXTERNALS];
      logic [63:0]   node_set [MAX_BEAT_NODES];
      logic [63:0]   record_set [$];
      int            record_node [$];
      int            referenced [$];
      int            slot_record [32][8];
      int            slot_entry [32][8];
      logic [191:0]  slot_box [8];
      int            child;
      int            internal_seen;
      int            leaf_seen;
        longint        position;
      logic [7:0]    mask;
      logic [7:0]    meta;
      logic [31:0]   child_base;
      logic [31:0]   leaf_offset;
      int            node;
      int            side;
      int            e;

      context_text = t.describe();
      pieces.delete();
      entries.delete();
      entry_at_position.delete();

      // Records by kind and index
      block_count  = 0;
      record_count = 0;
      foreach (t.received[address]) begin
        if (t.received_leaf[address]) begin
          offset = address - t.leaf_base;
          if (offset >= 41'(2 * t.nodes + 3)) begin
            check_fail($sformatf("leaf block at %s beyond 2B + 3 blocks", hex_address(address)));
            return;
          end
          if (int'(offset) + 1 > block_count) begin
            block_count = int'(offset) + 1;
          end
        end else begin
          offset = address - t.node_base;
          if (offset >= 41'(t.nodes)) begin
            check_fail($sformatf("node record at %s beyond B records", hex_address(address)));
            return;
          end
          if (int'(offset) + 1 > record_count) begin
            record_count = int'(offset) + 1;
          end
        end
      end
      for (int b = 0; b < block_count; b++) begin
        if (!t.received.exists(t.leaf_base + 41'(b))) begin
          check_fail($sformatf("leaf block %0d missing below block %0d", b, block_count - 1));
          return;
        end
        block_data.push_back(t.received[t.leaf_base + 41'(b)]);
      end
      for (int k = 0; k < record_count; k++) begin
        if (!t.received.exists(t.node_base + 41'(k))) begin
          check_fail($sformatf("node record %0d missing below record %0d", k, record_count - 1));
          return;
        end
        record_data.push_back(t.received[t.node_base + 41'(k)]);
      end
      if (record_count == 0) begin
        check_fail("no node record");
        return;
      end

      // Leaf blocks alone
      foreach (block_data[b]) begin
        decode_block(b, block_data[b], t.format);
      end
      gather_entries();
      match_entries(t, entry_of_external);
      if (entries.size() > 64) begin
        check_fail($sformatf("%0d leaf entries", entries.size()));
        return;
      end

      // Node records: slots, bases and meta bytes (spec 6)
      for (int k = 0; k < record_count; k++) begin
        referenced.push_back(0);
      end
      for (int k = 0; k < record_count; k++) begin
        mask        = record_data[k][127:120];
        child_base  = record_data[k][159:128];
        leaf_offset = record_data[k][191:160];
        internal_seen  = 0;
        leaf_seen      = 0;
          if (mask != 8'h03 && mask != 8'h07 && mask != 8'h0f && mask != 8'h1f && mask != 8'h3f && mask != 8'h7f &&
            mask != 8'hff) begin
          check_fail($sformatf("node record %0d: valid-child mask %b", k, mask));
        end
        for (int slot = 0; slot < 8; slot++) begin
          meta = record_data[k][192 + 8*slot +: 8];
          slot_record[k][slot] = -1;
          slot_entry[k][slot]  = -1;
          if (!mask[slot]) begin
            if (meta != 0 || record_data[k][256 + 96*slot +: 96] != '0) begin
              check_fail($sformatf("node record %0d: empty slot %0d not zero", k, slot));
            end
            continue;
          end
          if (meta == 8'hff) begin
            child = k + int'($signed(child_base)) + internal_seen;
            internal_seen++;
            if (child <= k || child >= record_count) begin
              check_fail($sformatf("node record %0d slot %0d: internal child record %0d of %0d", k, slot, child,
                                   record_count));
              return;
            end
            slot_record[k][slot] = child;
            referenced[child]++;
          end else begin
            position = longint'({t.node_base + 41'(k), 3'b0}) + longint'($signed(leaf_offset)) + longint'(meta) -
                       longint'({t.leaf_base, 3'b0});
            if (leaf_seen == 0) begin
              if (meta != 0) begin
                check_fail($sformatf("node record %0d: first leaf slot %0d has meta %0d", k, slot, meta));
              end
            end
            leaf_seen++;
            if (position < 0 || position > 64000 || !entry_at_position.exists(int'(position))) begin
              check_fail($sformatf("node record %0d slot %0d: no leaf entry starts at position %0d", k, slot, position));
              return;
            end
            slot_entry[k][slot] = entry_at_position[int'(position)];
          end
        end
        if (internal_seen == 0 && child_base != 0) begin
          check_fail($sformatf("node record %0d: child node base %0d without internal children", k, $signed(child_base)));
        end
        if (leaf_seen == 0 && leaf_offset != 0) begin
          check_fail($sformatf("node record %0d: leaf base %0d without leaf children", k, $signed(leaf_offset)));
        end
      end
      for (int k = 0; k < record_count; k++) begin
        if (referenced[k] != (k == 0 ? 0 : 1)) begin
          check_fail($sformatf("node record %0d named %0d times", k, referenced[k]));
          return;
        end
      end

      // Subtree sets: which entries lie below each record and each binary node
      for (int k = 0; k < record_count; k++) begin
        record_set.push_back('0);
        record_node.push_back(-1);
      end
      for (int k = record_count - 1; k >= 0; k--) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (slot_record[k][slot] >= 0) begin
            if ((record_set[k] & record_set[slot_record[k][slot]]) != '0) begin
              check_fail($sformatf("node record %0d: children share leaf entries", k));
            end
            record_set[k] = record_set[k] | record_set[slot_record[k][slot]];
          end
          if (slot_entry[k][slot] >= 0) begin
            if (record_set[k][slot_entry[k][slot]]) begin
              check_fail($sformatf("node record %0d: leaf entry %0d named twice", k, slot_entry[k][slot]));
            end
            record_set[k][slot_entry[k][slot]] = 1'b1;
          end
        end
      end
      for (int i = t.creation_order.size() - 1; i >= 0; i--) begin
        node = t.creation_order[i];
        node_set[node] = '0;
        for (side = 0; side < 2; side++) begin
          if (t.reference[node][side][1:0] == KIND_INTERNAL) begin
            node_set[node] = node_set[node] | node_set[int'(t.reference[node][side][6:2])];
          end else begin
            e = t.external_index(node, side);
            if (e >= 0 && entry_of_external[e] >= 0) begin
              node_set[node][entry_of_external[e]] = 1'b1;
            end
          end
        end
      end
      if (record_set[0] != node_set[0]) begin
        check_fail($sformatf("root record reaches entries %h, the treelet has %h", record_set[0], node_set[0]));
        return;
      end
      for (int k = 0; k < record_count; k++) begin
        foreach (t.creation_order[i]) begin
          if (node_set[t.creation_order[i]] == record_set[k]) begin
            record_node[k] = t.creation_order[i];
          end
        end
        if (record_node[k] < 0) begin
          check_fail($sformatf("node record %0d matches no binary node", k));
          return;
        end
      end

      // Child boxes per slot, then origin, scale and enclosure
      for (int k = 0; k < record_count; k++) begin
        mask = record_data[k][127:120];
        for (int slot = 0; slot < 8; slot++) begin
          slot_box[slot] = '0;
          if (slot_record[k][slot] >= 0) begin
            node = record_node[slot_record[k][slot]];
            slot_box[slot] = t.box[t.parent_node[node]][t.parent_side[node]];
          end else if (slot_entry[k][slot] >= 0 && entries[slot_entry[k][slot]].external >= 0) begin
            e = entries[slot_entry[k][slot]].external;
            slot_box[slot] = t.box[t.external_node[e]][t.external_side[e]];
          end else begin
            mask[slot] = 1'b0;
          end
        end
        if (mask != 0) begin
          check_origin(k, record_data[k], slot_box, mask);
        end
        for (int slot = 0; slot < 8; slot++) begin
          if (mask[slot]) begin
            check_enclosure(k, slot, record_data[k], slot_box[slot]);
          end
        end
      end
    endfunction

  endclass

  function automatic void check_treelet(input treelet t);
    record_checker::check_treelet(t);
  endfunction

endpackage
