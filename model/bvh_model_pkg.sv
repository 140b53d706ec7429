// ============================================================================
// bvh_model_pkg.sv
// Transaction-level reference model of the node encoder
// ============================================================================

package bvh_model_pkg;

  // Record and beat types
  typedef struct packed {
    logic [40:0]   addr;
    logic          kind;
    logic [1023:0] data;
  } record_t;

  typedef logic [511:0] beat_t;

  // Exact values in units of 2^-170, wide enough for every FP32 value
  // and every decoded offset (spec 7).
  typedef logic signed [319:0] fixed_t;

  // One collapse candidate and one leaf-stream entry
  typedef struct packed {
    logic [42:0]  child_ref;
    logic [191:0] box;
    logic [15:0]  key;
  } candidate_t;

  typedef struct packed {
    logic        link;
    logic [40:0] target;
    logic [6:0]  first;
    logic [2:0]  count;
  } entry_t;

  localparam logic [1:0] KIND_INTERNAL = 2'b00;
  localparam logic [1:0] KIND_LEAF     = 2'b01;
  localparam logic [1:0] KIND_LINK     = 2'b10;
  localparam logic [1:0] KIND_INVALID  = 2'b11;

  // ==========================================================================
  // Exact arithmetic
  // ==========================================================================

  function automatic fixed_t fp_fixed(input logic [31:0] value);
    fixed_t magnitude;
    magnitude = '0;
    if (value[30:23] == 8'd0) begin
      magnitude[22:0] = value[22:0];
      magnitude = magnitude << 21;
    end
    else begin
      magnitude[23:0] = {1'b1, value[22:0]};
      magnitude = magnitude << (int'(value[30:23]) + 20);
    end
    if (value[31]) begin
      magnitude = -magnitude;
    end
    return magnitude;
  endfunction

  // Offset code times the scale 2^(S - 127), spec 7.2
  function automatic fixed_t offset_fixed(input logic [7:0] scale, input logic [15:0] code);
    fixed_t value;
    int     exponent;
    value = '0;
    exponent = int'(code[15:11]);
    value[10:0] = code[10:0];
    if (exponent != 0) begin
      value[11] = 1'b1;
    end
    else begin
      exponent = 1;
    end
    return value << (exponent + int'(scale) + 1);
  endfunction

  // Minimum: the largest code that decodes at or below c. Maximum: the
  // smallest code that decodes at or above c (spec 7.3). Codes decode in
  // increasing order, so a binary search over all 65,536 codes is exact.
  function automatic logic [15:0] quantize(input logic [31:0] origin, input logic [7:0] scale,
                                           input logic [31:0] c, input bit round_up);
    fixed_t difference;
    int     low;
    int     high;
    int     middle;
    difference = fp_fixed(c) - fp_fixed(origin);
    low = 0;
    high = 65535;

    if (!round_up) begin
      if (difference < 0) begin
        return 16'h0000;
      end
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (offset_fixed(scale, 16'(middle)) <= difference) begin
          low = middle;
        end
        else begin
          high = middle - 1;
        end
      end
      return 16'(low);
    end

    if (difference <= 0) begin
      return 16'h0000;
    end
    if (offset_fixed(scale, 16'hffff) < difference) begin
      return 16'hffff;
    end
    while (low < high) begin
      middle = (low + high) / 2;
      if (offset_fixed(scale, 16'(middle)) >= difference) begin
        high = middle;
      end
      else begin
        low = middle + 1;
      end
    end
    return 16'(high);
  endfunction

  function automatic int exponent_read(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return 1;
    end
    return int'(value[30:23]);
  endfunction

  // Scale exponent, spec 7.1
  function automatic logic [7:0] scale_exponent(input logic [31:0] lo, input logic [31:0] hi);
    int exponent;
    exponent = exponent_read(lo);
    if (exponent_read(hi) > exponent) begin
      exponent = exponent_read(hi);
    end
    exponent = exponent + 2;
    if (exponent > 255) begin
      exponent = 255;
    end
    return 8'(exponent);
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = -1;
    for (int i = 0; i < 63; i++) begin
      if (value[i]) begin
        position = i;
      end
    end
    return position;
  endfunction

  // ==========================================================================
  // Surface-area key, spec 5.1
  // ==========================================================================

  function automatic void axis_extent(input logic [31:0] lo, input logic [31:0] hi,
                                      output bit zero, output int mantissa, output int exponent);
    int     exponent_lo;
    int     exponent_hi;
    int     top;
    longint aligned_lo;
    longint aligned_hi;
    longint difference;
    int     position;

    // Align both significands to the larger exponent
    exponent_lo = exponent_read(lo);
    exponent_hi = exponent_read(hi);
    top = (exponent_lo > exponent_hi) ? exponent_lo : exponent_hi;
    aligned_lo = longint'({lo[30:23] != 8'd0, lo[22:0]});
    aligned_hi = longint'({hi[30:23] != 8'd0, hi[22:0]});
    aligned_lo = (top - exponent_lo >= 25) ? 64'sd0 : (aligned_lo >>> (top - exponent_lo));
    aligned_hi = (top - exponent_hi >= 25) ? 64'sd0 : (aligned_hi >>> (top - exponent_hi));
    if (lo[31]) begin
      aligned_lo = -aligned_lo;
    end
    if (hi[31]) begin
      aligned_hi = -aligned_hi;
    end

    // Eight-bit mantissa from the leading one
    difference = aligned_hi - aligned_lo;
    zero = (difference <= 0);
    mantissa = 0;
    exponent = 0;
    if (!zero) begin
      position = leading_one(difference);
      if (position >= 7) begin
        mantissa = int'((difference >> (position - 7)) & 64'd255);
      end
      else begin
        mantissa = int'((difference << (7 - position)) & 64'd255);
      end
      exponent = top + position;
    end
  endfunction

  function automatic logic [15:0] area_key(input logic [191:0] box);
    bit     zero [3];
    int     mantissa [3];
    int     exponent [3];
    bit     present [3];
    longint product [3];
    int     power [3];
    int     power_max;
    longint sum;
    int     position;
    int     first;
    int     second;
    int     key_exponent;
    longint key_mantissa;

    for (int axis = 0; axis < 3; axis++) begin
      axis_extent(box[32 * axis +: 32], box[96 + 32 * axis +: 32], zero[axis], mantissa[axis], exponent[axis]);
    end

    // Product terms of (x, y), (y, z), (z, x)
    power_max = -1;
    for (int pair = 0; pair < 3; pair++) begin
      first = pair;
      second = (pair + 1) % 3;
      present[pair] = !zero[first] && !zero[second];
      product[pair] = longint'(mantissa[first]) * longint'(mantissa[second]);
      power[pair] = exponent[first] + exponent[second];
      if (present[pair] && power[pair] > power_max) begin
        power_max = power[pair];
      end
    end
    if (power_max < 0) begin
      return 16'h0000;
    end

    // Truncating alignment and sum
    sum = 0;
    for (int pair = 0; pair < 3; pair++) begin
      if (present[pair] && power_max - power[pair] < 32) begin
        sum = sum + (product[pair] >> (power_max - power[pair]));
      end
    end
    position = leading_one(sum);
    key_exponent = power_max + position;
    if (position >= 6) begin
      key_mantissa = (sum >> (position - 6)) & 64'd63;
    end
    else begin
      key_mantissa = (sum << (6 - position)) & 64'd63;
    end
    return {10'(key_exponent), 6'(key_mantissa)};
  endfunction

  // ==========================================================================
  // Treelet checks, spec 3.2
  // ==========================================================================

  function automatic bit treelet_well_formed(input beat_t beats[$]);
    int          nodes;
    int          triangles;
    bit          named [32];
    logic [42:0] child_ref;
    int          index;

    // Header counts and beat list
    if (beats.size() < 1) begin
      return 1'b0;
    end
    if (beats[0][511:510] !== 2'b01) begin
      return 1'b0;
    end
    nodes = int'(beats[0][5:0]);
    triangles = int'(beats[0][15:8]);
    if (nodes < 1 || nodes > 32 || triangles > 128 || triangles > 4 * (nodes + 1)) begin
      return 1'b0;
    end
    if (beats.size() != 1 + nodes + triangles) begin
      return 1'b0;
    end
    for (int i = 1; i < beats.size(); i++) begin
      if (beats[i][511:510] !== ((i <= nodes) ? 2'b10 : 2'b11)) begin
        return 1'b0;
      end
    end

    // Node beats
    for (int i = 0; i < 32; i++) begin
      named[i] = 1'b0;
    end
    for (int node = 0; node < nodes; node++) begin
      for (int child = 0; child < 2; child++) begin
        child_ref = beats[1 + node][384 + 43 * child +: 43];
        case (child_ref[1:0])
          KIND_INTERNAL: begin
            index = int'(child_ref[6:2]);
            if (index < 1 || index > nodes - 1 || named[index]) begin
              return 1'b0;
            end
            named[index] = 1'b1;
          end
          KIND_LEAF: begin
            if (child_ref[11:9] < 3'd1 || child_ref[11:9] > 3'd4) begin
              return 1'b0;
            end
            if (int'(child_ref[8:2]) + int'(child_ref[11:9]) > triangles) begin
              return 1'b0;
            end
          end
          KIND_LINK: begin
          end
          default: begin
            return 1'b0;
          end
        endcase
        for (int coordinate = 0; coordinate < 6; coordinate++) begin
          if (beats[1 + node][192 * child + 32 * coordinate + 23 +: 8] > 8'd252) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Leaf pieces, spec 8.1 and 8.2
  // ==========================================================================

  function automatic logic [1:0] delta_width(input logic [31:0] delta);
    if (delta == 32'd0) begin
      return 2'd0;
    end
    if ({{24{delta[7]}}, delta[7:0]} == delta) begin
      return 2'd1;
    end
    if ({{16{delta[15]}}, delta[15:0]} == delta) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic int width_bits(input logic [1:0] code);
    case (code)
      2'd0: return 0;
      2'd1: return 8;
      2'd2: return 16;
      default: return 32;
    endcase
  endfunction

  // Vertex scan of count triangles starting at list position start.
  // prefix_vertices[k] is the number of distinct vertices among the first k.
  function automatic void scan_entry(input logic [319:0] triangle_list [4], input int start, input int count,
                                     input logic [2:0] format,
                                     output logic [95:0] vertices [12], output int vertex_total,
                                     output logic [3:0] index [4][3], output int prefix_vertices [5],
                                     output logic [1:0] width [3]);
    logic [95:0] vertex;
    int          found;
    logic [31:0] delta;
    logic [1:0]  code;

    for (int i = 0; i < 12; i++) begin
      vertices[i] = '0;
    end
    for (int t = 0; t < 4; t++) begin
      for (int corner = 0; corner < 3; corner++) begin
        index[t][corner] = 4'd0;
      end
    end
    for (int k = 0; k < 5; k++) begin
      prefix_vertices[k] = 0;
    end
    vertex_total = 0;

    // First-appearance vertex list
    for (int t = 0; t < count; t++) begin
      for (int corner = 0; corner < 3; corner++) begin
        vertex = triangle_list[start + t][96 * corner +: 96];
        found = -1;
        if (format[0]) begin
          for (int i = vertex_total - 1; i >= 0; i--) begin
            if (vertices[i] == vertex) begin
              found = i;
            end
          end
        end
        if (found < 0) begin
          vertices[vertex_total] = vertex;
          found = vertex_total;
          vertex_total++;
        end
        index[t][corner] = 4'(found);
      end
      prefix_vertices[t + 1] = vertex_total;
    end

    // Per-axis widths over the whole entry
    for (int axis = 0; axis < 3; axis++) begin
      width[axis] = format[2:1];
      for (int i = 1; i < vertex_total; i++) begin
        delta = vertices[i][32 * axis +: 32] - vertices[0][32 * axis +: 32];
        code = delta_width(delta);
        if (code > width[axis]) begin
          width[axis] = code;
        end
      end
    end
  endfunction

  function automatic int piece_length(input int vertex_count, input logic [1:0] width [3], input int triangles);
    return 128 + (vertex_count - 1) * (width_bits(width[0]) + width_bits(width[1]) + width_bits(width[2]))
           + 48 * triangles;
  endfunction

  function automatic int piece_slots(input int vertex_count, input logic [1:0] width [3], input int triangles);
    return (piece_length(vertex_count, width, triangles) + 127) / 128;
  endfunction

  // Piece of the first k triangles of a scanned entry
  function automatic logic [1023:0] piece_bits(input logic [319:0] triangle_list [4], input int start,
                                               input logic [95:0] vertices [12], input int vertex_count,
                                               input logic [3:0] index [4][3], input int triangles,
                                               input logic [1:0] width [3], input bit continued);
    logic [1023:0] piece;
    logic [1023:0] field;
    logic [31:0]   delta;
    logic [319:0]  triangle;
    int            offset;
    int            bits;

    // Header
    piece = '0;
    piece[0] = 1'b0;
    piece[2:1] = 2'(triangles - 1);
    piece[6:3] = 4'(vertex_count - 1);
    piece[8:7] = width[0];
    piece[10:9] = width[1];
    piece[12:11] = width[2];
    piece[13] = continued;
    piece[127:32] = vertices[0];
    offset = 128;

    // Vertex deltas
    for (int i = 1; i < vertex_count; i++) begin
      for (int axis = 0; axis < 3; axis++) begin
        bits = width_bits(width[axis]);
        delta = vertices[i][32 * axis +: 32] - vertices[0][32 * axis +: 32];
        field = '0;
        field[31:0] = delta;
        if (bits < 32) begin
          field[31:0] = delta & ((32'd1 << bits) - 32'd1);
        end
        piece = piece | (field << offset);
        offset = offset + bits;
      end
    end

    // Triangles
    for (int t = 0; t < triangles; t++) begin
      triangle = triangle_list[start + t];
      field = '0;
      field[47:0] = {4'd0, triangle[319:288], index[t][2], index[t][1], index[t][0]};
      piece = piece | (field << offset);
      offset = offset + 48;
    end
    return piece;
  endfunction

  // ==========================================================================
  // Leaf placement, spec 8.3 and 8.4
  // ==========================================================================

  function automatic void place_leaves(input entry_t stream [$], input logic [319:0] triangles [128],
                                       input logic [2:0] format,
                                       output int positions [$], output logic [1023:0] blocks [$]);
    logic [1023:0] block;
    logic [1023:0] piece;
    logic [319:0]  triangle_list [4];
    logic [95:0]   vertices [12];
    logic [3:0]    index [4][3];
    logic [1:0]    width [3];
    int            prefix_vertices [5];
    int            vertex_total;
    int            slot;
    int            start;
    int            remaining;
    int            split;
    int            slots;
    bit            first_piece;

    positions = {};
    blocks = {};
    block = '0;
    slot = 0;

    foreach (stream[e]) begin
      // Link entry, one slot
      if (stream[e].link) begin
        positions.push_back(8 * blocks.size() + slot);
        piece = '0;
        piece[0] = 1'b1;
        piece[72:32] = stream[e].target;
        block = block | (piece << (128 * slot));
        slot++;
        if (slot == 8) begin
          blocks.push_back(block);
          block = '0;
          slot = 0;
        end
      end

      // Triangle entry, cut into pieces as needed
      remaining = stream[e].link ? 0 : int'(stream[e].count);
      for (int t = 0; t < 4; t++) begin
        triangle_list[t] = '0;
        if (t < remaining) begin
          triangle_list[t] = triangles[int'(stream[e].first) + t];
        end
      end
      start = 0;
      first_piece = 1'b1;
      while (remaining > 0) begin
        scan_entry(triangle_list, start, remaining, format, vertices, vertex_total, index, prefix_vertices, width);

        // Whole entry fits
        slots = piece_slots(vertex_total, width, remaining);
        if (slots <= 8 - slot) begin
          if (first_piece) begin
            positions.push_back(8 * blocks.size() + slot);
          end
          piece = piece_bits(triangle_list, start, vertices, vertex_total, index, remaining, width, 1'b0);
          block = block | (piece << (128 * slot));
          slot = slot + slots;
          if (slot == 8) begin
            blocks.push_back(block);
            block = '0;
            slot = 0;
          end
          remaining = 0;
        end

        // Longest prefix that fits, else close the block and retry
        else begin
          split = 0;
          for (int k = 1; k < remaining; k++) begin
            if (piece_slots(prefix_vertices[k], width, k) <= 8 - slot) begin
              split = k;
            end
          end
          if (split > 0) begin
            if (first_piece) begin
              positions.push_back(8 * blocks.size() + slot);
            end
            first_piece = 1'b0;
            piece = piece_bits(triangle_list, start, vertices, prefix_vertices[split], index, split, width, 1'b1);
            block = block | (piece << (128 * slot));
            start = start + split;
            remaining = remaining - split;
          end
          blocks.push_back(block);
          block = '0;
          slot = 0;
        end
      end
    end

    // Stream end
    if (slot > 0) begin
      blocks.push_back(block);
    end
  endfunction

  // ==========================================================================
  // Treelet encoder
  // ==========================================================================

  function automatic candidate_t make_candidate(input beat_t node_beat, input int child);
    candidate_t candidate;
    candidate.child_ref = node_beat[384 + 43 * child +: 43];
    candidate.box = node_beat[192 * child +: 192];
    candidate.key = area_key(candidate.box);
    return candidate;
  endfunction

  // Node records come first in index order, then leaf blocks in block order.
  // A treelet that breaks a check of spec 3.2 gives ok = 0 and no records.
  function automatic void encode_treelet(input beat_t beats [$], input logic [2:0] format,
                                         output bit ok, output record_t records [$]);
    int            nodes;
    int            triangle_count;
    logic [40:0]   node_base;
    logic [40:0]   leaf_base;
    logic [319:0]  triangles [128];
    int            binary_node [$];
    candidate_t    list [$];
    candidate_t    wide_children [32][8];
    int            wide_size [32];
    int            wide_child_base [32];
    int            wide_first_entry [32];
    int            wide_entry_count [32];
    entry_t        stream [$];
    entry_t        entry;
    int            positions [$];
    logic [1023:0] blocks [$];
    int            best;
    int            node;
    int            entry_slot;
    record_t       record;
    logic [31:0]   lo [3];
    logic [31:0]   hi [3];
    logic [7:0]    scale [3];
    logic [7:0]    mask;
    logic [63:0]   leaf_offset;
    logic [191:0]  box;

    ok = 1'b0;
    records = {};
    if (!treelet_well_formed(beats)) begin
      return;
    end
    ok = 1'b1;

    // Header and triangles
    nodes = int'(beats[0][5:0]);
    triangle_count = int'(beats[0][15:8]);
    node_base = beats[0][104:64];
    leaf_base = beats[0][168:128];
    for (int t = 0; t < 128; t++) begin
      triangles[t] = '0;
      if (t < triangle_count) begin
        triangles[t] = beats[1 + nodes + t][319:0];
      end
    end

    // Collapse, spec 5
    binary_node.push_back(0);
    for (int k = 0; k < binary_node.size(); k++) begin
      list = {};
      list.push_back(make_candidate(beats[1 + binary_node[k]], 0));
      list.push_back(make_candidate(beats[1 + binary_node[k]], 1));
      while (list.size() < 8) begin
        best = -1;
        foreach (list[i]) begin
          if (list[i].child_ref[1:0] == KIND_INTERNAL) begin
            if (best < 0 || list[i].key > list[best].key) begin
              best = i;
            end
          end
        end
        if (best < 0) begin
          break;
        end
        node = int'(list[best].child_ref[6:2]);
        list[best] = make_candidate(beats[1 + node], 0);
        list.push_back(make_candidate(beats[1 + node], 1));
      end

      // Children in slot order
      wide_size[k] = list.size();
      wide_child_base[k] = 0;
      wide_first_entry[k] = stream.size();
      wide_entry_count[k] = 0;
      foreach (list[i]) begin
        wide_children[k][i] = list[i];
        if (list[i].child_ref[1:0] == KIND_INTERNAL) begin
          if (wide_child_base[k] == 0) begin
            wide_child_base[k] = binary_node.size() - k;
          end
          binary_node.push_back(int'(list[i].child_ref[6:2]));
        end
        else begin
          entry.link = (list[i].child_ref[1:0] == KIND_LINK);
          entry.target = list[i].child_ref[42:2];
          entry.first = list[i].child_ref[8:2];
          entry.count = list[i].child_ref[11:9];
          stream.push_back(entry);
          wide_entry_count[k]++;
        end
      end
    end

    // Leaf blocks and positions, spec 8
    place_leaves(stream, triangles, format, positions, blocks);

    // Node records, spec 6 and 7
    foreach (binary_node[k]) begin
      record.addr = node_base + 41'(k);
      record.kind = 1'b0;
      record.data = '0;

      // Origin and scale
      for (int axis = 0; axis < 3; axis++) begin
        lo[axis] = wide_children[k][0].box[32 * axis +: 32];
        hi[axis] = wide_children[k][0].box[96 + 32 * axis +: 32];
        for (int i = 1; i < wide_size[k]; i++) begin
          box = wide_children[k][i].box;
          if (fp_fixed(box[32 * axis +: 32]) < fp_fixed(lo[axis])) begin
            lo[axis] = box[32 * axis +: 32];
          end
          if (fp_fixed(box[96 + 32 * axis +: 32]) > fp_fixed(hi[axis])) begin
            hi[axis] = box[96 + 32 * axis +: 32];
          end
        end
        scale[axis] = scale_exponent(lo[axis], hi[axis]);
        record.data[32 * axis +: 32] = lo[axis];
        record.data[96 + 8 * axis +: 8] = scale[axis];
      end

      // Mask and bases
      mask = '0;
      for (int i = 0; i < wide_size[k]; i++) begin
        mask[i] = 1'b1;
      end
      record.data[127:120] = mask;
      record.data[159:128] = 32'(wide_child_base[k]);
      if (wide_entry_count[k] > 0) begin
        leaf_offset = 64'(leaf_base) * 64'd8 + 64'(positions[wide_first_entry[k]])
                      - 64'(record.addr) * 64'd8;
        record.data[191:160] = leaf_offset[31:0];
      end

      // Meta bytes and offsets
      entry_slot = wide_first_entry[k];
      for (int i = 0; i < wide_size[k]; i++) begin
        box = wide_children[k][i].box;
        if (wide_children[k][i].child_ref[1:0] == KIND_INTERNAL) begin
          record.data[192 + 8 * i +: 8] = 8'hff;
        end
        else begin
          record.data[192 + 8 * i +: 8] = 8'(positions[entry_slot] - positions[wide_first_entry[k]]);
          entry_slot++;
        end
        for (int axis = 0; axis < 3; axis++) begin
          record.data[256 + 96 * i + 16 * axis +: 16] =
            quantize(lo[axis], scale[axis], box[32 * axis +: 32], 1'b0);
          record.data[256 + 96 * i + 16 * (axis + 3) +: 16] =
            quantize(lo[axis], scale[axis], box[96 + 32 * axis +: 32], 1'b1);
        end
      end
      records.push_back(record);
    end

    // Leaf block records
    foreach (blocks[b]) begin
      record.addr = leaf_base + 41'(b);
      record.kind = 1'b1;
      record.data = blocks[b];
      records.push_back(record);
    end
  endfunction

  // Leaf blocks that the build unit reserves, spec 8.4
  function automatic int unsigned leaf_blocks_bound(input int nodes);
    return 2 * nodes + 3;
  endfunction

endpackage
