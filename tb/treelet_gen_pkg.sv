// ============================================================================
// treelet_gen_pkg.sv
// Treelet stimulus: reference mix, directed and malformed cases
// ============================================================================

package treelet_gen_pkg;

  import bench_util_pkg::*;

  typedef logic [511:0] beat_t;

  localparam int MAX_BEAT_NODES     = 64;
  localparam int MAX_BEAT_TRIANGLES = 256;
  localparam int MAX_EXTERNALS      = 66;

  localparam logic [1:0] KIND_INTERNAL = 2'b00;
  localparam logic [1:0] KIND_LEAF     = 2'b01;
  localparam logic [1:0] KIND_LINK     = 2'b10;
  localparam logic [1:0] KIND_INVALID  = 2'b11;

  // Leaf geometry: strips share two vertices per triangle, the others share none
  typedef enum int {
    GEOMETRY_STRIP,
    GEOMETRY_UNSHARED
  } geometry_t;

  // Delta width classes of a leaf's vertices around its first vertex
  localparam int DELTA_NARROW = 0;
  localparam int DELTA_MEDIUM = 1;
  localparam int DELTA_WIDE   = 2;
  localparam int DELTA_MIXED  = 3;
  localparam int DELTA_FULL   = 4;

  int unsigned     next_treelet_id = 1;
  longint unsigned next_primitive  = 1;
  logic [40:0]     next_address    = 41'h0000_0010_000;

  // ==========================================================================
  // Treelet
  // ==========================================================================

  class treelet;

    // Header
    int unsigned  id;
    string        label;
    int           nodes;
    int           triangles;
    logic [40:0]  node_base;
    logic [40:0]  leaf_base;
    logic [2:0]   format;

    // Binary nodes and triangles
    logic [191:0] box [MAX_BEAT_NODES][2];
    logic [42:0]  reference [MAX_BEAT_NODES][2];
    logic [319:0] triangle [MAX_BEAT_TRIANGLES];
    int           creation_order [$];
    int           parent_node [MAX_BEAT_NODES];
    int           parent_side [MAX_BEAT_NODES];

    // External children, in the order that the shape lists them
    int           external_node [$];
    int           external_side [$];
    bit           external_link [MAX_EXTERNALS];
    int           external_count [MAX_EXTERNALS];
    int           external_first [MAX_EXTERNALS];
    logic [40:0]  external_target [MAX_EXTERNALS];
    geometry_t    external_geometry [MAX_EXTERNALS];
    int           external_delta [MAX_EXTERNALS];

    // Beats as sent
    beat_t        beats [$];
    bit           lasts [$];
    bit           junk;

    // Expected outcome
    bit           expect_drop;
    bit           input_drop;
    bit           model_ok;

    // Scoreboard state
    bit           registered;
    bit           started;
    bit           last_accepted;
    bit           killed;
    bit           finished;
    int           outstanding;
    int           expected_node_records;
    int           expected_leaf_blocks;
    logic [1023:0] received [logic [40:0]];
    bit           received_leaf [logic [40:0]];
    longint unsigned header_cycle;
    longint unsigned last_cycle;
    longint unsigned done_cycle;

    function new();
      id        = next_treelet_id;
      next_treelet_id++;
      label     = "";
      nodes     = 0;
      triangles = 0;
      format    = 3'b001;
      expect_drop   = 1'b0;
      input_drop    = 1'b0;
      model_ok      = 1'b0;
      registered    = 1'b0;
      started       = 1'b0;
      last_accepted = 1'b0;
      killed        = 1'b0;
      finished      = 1'b0;
      outstanding   = 0;
      expected_node_records = 0;
      expected_leaf_blocks  = 0;
      header_cycle  = 0;
      last_cycle    = 0;
      done_cycle    = 0;
      junk      = 1'b1;
      node_base = '0;
      leaf_base = '0;
      for (int i = 0; i < MAX_BEAT_NODES; i++) begin
        parent_node[i] = -1;
        parent_side[i] = 0;
        box[i][0] = '0;
        box[i][1] = '0;
        reference[i][0] = {41'b0, KIND_INVALID};
        reference[i][1] = {41'b0, KIND_INVALID};
      end
      for (int i = 0; i < MAX_EXTERNALS; i++) begin
        external_link[i]     = 1'b0;
        external_count[i]    = 1;
        external_first[i]    = 0;
        external_target[i]   = '0;
        external_geometry[i] = GEOMETRY_STRIP;
        external_delta[i]    = DELTA_MIXED;
      end
    endfunction

    function string describe();
      return $sformatf("treelet %0d (%s, B=%0d T=%0d node base %s leaf base %s)", id, label, nodes, triangles,
                       hex_address(node_base), hex_address(leaf_base));
    endfunction

    function int beat_count();
      return beats.size();
    endfunction

    // Index of the external child (node, side), or -1
    function int external_index(input int node, input int side);
      foreach (external_node[k]) begin
        if (external_node[k] == node && external_side[k] == side) begin
          return k;
        end
      end
      return -1;
    endfunction

  endclass

  // Generators are static methods, so that a simulator that inlines package
  // functions at every call keeps one copy of each.
  class generator;

    // ==========================================================================
    // Child references
    // ==========================================================================

    static function logic [42:0] reference_internal(input int index, input bit junk);
      logic [63:0] bits;
      logic [42:0] value;
      bits  = random64();
      value = junk ? bits[42:0] : '0;
      value[1:0] = KIND_INTERNAL;
      value[6:2] = index[4:0];
      return value;
    endfunction

    static function logic [42:0] reference_leaf(input int first, input int count, input bit junk);
      logic [63:0] bits;
      logic [42:0] value;
      bits  = random64();
      value = junk ? bits[42:0] : '0;
      value[1:0]  = KIND_LEAF;
      value[8:2]  = first[6:0];
      value[11:9] = count[2:0];
      return value;
    endfunction

    static function logic [42:0] reference_link(input logic [40:0] target);
      return {target, KIND_LINK};
    endfunction

    static function logic [40:0] random_target();
      logic [63:0] bits;
      logic [40:0] value;
      bits  = random64();
      value = bits[40:0];
      case (random_range(0, 9))
        0: value = '0;
        1: value = '1;
        2: value[40:36] = 5'h1f;
        default: ;
      endcase
      return value;
    endfunction

    // ==========================================================================
    // Shapes
    // ==========================================================================

    // Random well-formed tree of b nodes with shuffled node indices
    static function void shape_random(input treelet t, input int b);
      int open_node [$];
      int open_side [$];
      int index_order [$];
      int pick;
      int node;
      int side;
      int child;
      t.nodes = b;
      t.creation_order.delete();
      t.creation_order.push_back(0);
      for (int i = 1; i < b; i++) begin
        index_order.push_back(i);
      end
      index_order.shuffle();
      open_node.push_back(0);
      open_side.push_back(0);
      open_node.push_back(0);
      open_side.push_back(1);
      for (int created = 1; created < b; created++) begin
        pick  = random_range(0, open_node.size() - 1);
        node  = open_node[pick];
        side  = open_side[pick];
        open_node.delete(pick);
        open_side.delete(pick);
        child = index_order[created - 1];
        t.reference[node][side] = reference_internal(child, t.junk);
        t.parent_node[child] = node;
        t.parent_side[child] = side;
        t.creation_order.push_back(child);
        open_node.push_back(child);
        open_side.push_back(0);
        open_node.push_back(child);
        open_side.push_back(1);
      end
      t.external_node = open_node;
      t.external_side = open_side;
    endfunction

    // Left-deep chain: node i has node i+1 as child 0. With b <= 7 every node
    // opens into the root record, so the leaf stream follows the external list.
    static function void shape_chain(input treelet t, input int b);
      t.nodes = b;
      t.creation_order.delete();
      for (int i = 0; i < b; i++) begin
        t.creation_order.push_back(i);
        if (i + 1 < b) begin
          t.reference[i][0] = reference_internal(i + 1, t.junk);
          t.parent_node[i + 1] = i;
          t.parent_side[i + 1] = 0;
        end
      end
      t.external_node.delete();
      t.external_side.delete();
      t.external_node.push_back(b - 1);
      t.external_side.push_back(0);
      for (int i = 0; i < b; i++) begin
        t.external_node.push_back(i);
        t.external_side.push_back(1);
      end
    endfunction

    // ==========================================================================
    // Geometry
    // ==========================================================================

    static function logic [31:0] random_coordinate(input real limit);
      return real_to_f32(random_real(-limit, limit));
    endfunction

    // A coordinate near another, by a delta of its bit pattern of the given class
    static function logic [31:0] near_coordinate(input logic [31:0] base, input int delta_class);
      logic [31:0] value;
      int          delta;
      for (int attempt = 0; attempt < 8; attempt++) begin
        case (delta_class)
          DELTA_NARROW: delta = random_range(-120, 120);
          DELTA_MEDIUM: delta = random_range(-30000, 30000);
          default:      delta = 0;
        endcase
        if (delta_class == DELTA_WIDE) begin
          value = random_coordinate(64.0);
        end else begin
          value = base + 32'(delta);
        end
        if (value[30:0] <= 31'h4280_0000 && (delta_class == DELTA_WIDE || value[31] == base[31])) begin
          return value;
        end
      end
      return base;
    endfunction

    static function int pick_delta_class(input int delta);
      int roll;
      if (delta != DELTA_MIXED) begin
        return delta;
      end
      roll = random_range(0, 99);
      if (roll < 45) begin
        return DELTA_NARROW;
      end
      if (roll < 80) begin
        return DELTA_MEDIUM;
      end
      return DELTA_WIDE;
    endfunction

    static function logic [31:0] next_primitive_id();
      logic [31:0] value;
      value = 32'(next_primitive * 64'h9e37_79b1);
      next_primitive++;
      return value;
    endfunction

    // Vertices whose bit patterns differ pairwise by at least 2^21 - 2^16
    // on every axis, so that every delta of the leaf, from any base, needs
    // 32 bits (spec 8.1). Magnitudes stay in [1, 16).
    static function void spread_vertices(input int vertex_total, output logic [95:0] vertex [12]);
      int          order [12];
      int          pick;
      int          swap;
      logic [31:0] start;
      logic [31:0] value;
      for (int axis = 0; axis < 3; axis++) begin
        for (int v = 0; v < 12; v++) begin
          order[v] = v;
        end
        for (int v = 11; v > 0; v--) begin
          pick = random_range(0, v);
          swap = order[v];
          order[v] = order[pick];
          order[pick] = swap;
        end
        start = 32'h3f80_0000 + (random32() & 32'h007f_ffff);
        for (int v = 0; v < vertex_total; v++) begin
          value = start + (32'(order[v]) << 21) + (random32() & 32'h0000_ffff);
          value[31] = chance(50);
          vertex[v][32*axis +: 32] = value;
        end
      end
    endfunction

    // True when every pair of the given vertices differs on every axis by a
    // delta that needs 32 bits
    static function bit deltas_full(input logic [95:0] vertex [$]);
      logic [31:0] delta;
      foreach (vertex[u]) begin
        for (int v = u + 1; v < vertex.size(); v++) begin
          for (int axis = 0; axis < 3; axis++) begin
            delta = vertex[v][32*axis +: 32] - vertex[u][32*axis +: 32];
            if ({{16{delta[15]}}, delta[15:0]} == delta) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    // Triangles of one leaf, written from index first
    static function void make_leaf_triangles(input treelet t, input int first, input int count,
                                                input geometry_t geometry, input int delta);
      logic [95:0] vertex [12];
      int          vertex_total;
      int          axis_class [3];
      bit          unique_vertex;
      vertex_total = (geometry == GEOMETRY_STRIP) ? count + 2 : 3 * count;
      if (delta == DELTA_FULL) begin
        spread_vertices(vertex_total, vertex);
      end else begin
        for (int axis = 0; axis < 3; axis++) begin
          axis_class[axis] = pick_delta_class(delta);
          vertex[0][32*axis +: 32] = random_coordinate(60.0);
        end
        for (int v = 1; v < vertex_total; v++) begin
          for (int attempt = 0; attempt < 16; attempt++) begin
            for (int axis = 0; axis < 3; axis++) begin
              vertex[v][32*axis +: 32] = near_coordinate(vertex[0][32*axis +: 32], axis_class[axis]);
            end
            unique_vertex = 1'b1;
            for (int u = 0; u < v; u++) begin
              if (vertex[u] == vertex[v]) begin
                unique_vertex = 1'b0;
              end
            end
            if (unique_vertex) begin
              break;
            end
            if (attempt == 15) begin
              vertex[v][31:0] = vertex[v][31:0] + 32'(v);
            end
          end
        end
      end
      for (int j = 0; j < count; j++) begin
        if (geometry == GEOMETRY_STRIP) begin
          t.triangle[first + j] = {next_primitive_id(), vertex[j + 2], vertex[j + 1], vertex[j]};
        end else begin
          t.triangle[first + j] = {next_primitive_id(), vertex[3*j + 2], vertex[3*j + 1], vertex[3*j]};
        end
      end
    endfunction

    // A bit-pattern delta that needs exactly the given width code, either at
    // an end of the code's range or inside it (spec 8.1)
    static function logic [31:0] delta_of_code(input logic [1:0] code, input bit extreme);
      int pick;
      int magnitude;
      pick = random_range(0, 3);
      case (code)
        2'd0: return 32'd0;
        2'd1: begin
          if (extreme) begin
            return pick[0] ? 32'd127 : -32'sd128;
          end
          magnitude = random_range(1, 127);
        end
        2'd2: begin
          if (extreme) begin
            case (pick)
              0:       return 32'd128;
              1:       return -32'sd129;
              2:       return 32'd32767;
              default: return -32'sd32768;
            endcase
          end
          magnitude = random_range(129, 32767);
        end
        default: begin
          if (extreme) begin
            case (pick)
              0:       return 32'd32768;
              1:       return -32'sd32769;
              default: return 32'h8000_0000;
            endcase
          end
          magnitude = random_range(32769, 32'h00ff_ffff);
        end
      endcase
      return chance(50) ? 32'(magnitude) : -32'(magnitude);
    endfunction

    // Triangles of one leaf whose vertex 1 sets each axis to the width code
    // of codes (x in bits [1:0]) and whose other vertices stay within it.
    // Bases of 1 to 60 in magnitude keep every vertex finite.
    static function void make_width_triangles(input treelet t, input int first, input int count,
                                              input geometry_t geometry, input logic [5:0] codes);
      logic [95:0] vertex [12];
      logic [31:0] base;
      logic [1:0]  code;
      int          vertex_total;
      vertex_total = (geometry == GEOMETRY_STRIP) ? count + 2 : 3 * count;
      for (int axis = 0; axis < 3; axis++) begin
        code = codes[2*axis +: 2];
        base = real_to_f32(random_real(1.0, 60.0));
        base[31] = chance(50);
        vertex[0][32*axis +: 32] = base;
        vertex[1][32*axis +: 32] = base + delta_of_code(code, 1'b1);
        for (int v = 2; v < vertex_total; v++) begin
          vertex[v][32*axis +: 32] = base + delta_of_code(2'(random_range(0, int'(code))), chance(30));
        end
      end
      for (int j = 0; j < count; j++) begin
        if (geometry == GEOMETRY_STRIP) begin
          t.triangle[first + j] = {next_primitive_id(), vertex[j + 2], vertex[j + 1], vertex[j]};
        end else begin
          t.triangle[first + j] = {next_primitive_id(), vertex[3*j + 2], vertex[3*j + 1], vertex[3*j]};
        end
      end
    endfunction

    static function logic [191:0] triangles_box(input treelet t, input int first, input int count);
      logic [31:0] low [3];
      logic [31:0] high [3];
      logic [31:0] value;
      for (int axis = 0; axis < 3; axis++) begin
        low[axis]  = t.triangle[first][32*axis +: 32];
        high[axis] = low[axis];
      end
      for (int j = first; j < first + count; j++) begin
        for (int v = 0; v < 3; v++) begin
          for (int axis = 0; axis < 3; axis++) begin
            value = t.triangle[j][96*v + 32*axis +: 32];
            if (f32_less(value, low[axis])) begin
              low[axis] = value;
            end
            if (f32_less(high[axis], value)) begin
              high[axis] = value;
            end
          end
        end
      end
      return {high[2], high[1], high[0], low[2], low[1], low[0]};
    endfunction

    static function logic [191:0] random_box(input real limit);
      logic [31:0] a;
      logic [31:0] b;
      logic [191:0] value;
      for (int axis = 0; axis < 3; axis++) begin
        a = random_coordinate(limit);
        b = random_coordinate(limit);
        if (f32_less(b, a)) begin
          value[32*axis +: 32]      = b;
          value[96 + 32*axis +: 32] = a;
        end else begin
          value[32*axis +: 32]      = a;
          value[96 + 32*axis +: 32] = b;
        end
      end
      return value;
    endfunction

    static function logic [191:0] box_union(input logic [191:0] a, input logic [191:0] b);
      logic [191:0] value;
      value = a;
      for (int axis = 0; axis < 3; axis++) begin
        if (f32_less(b[32*axis +: 32], a[32*axis +: 32])) begin
          value[32*axis +: 32] = b[32*axis +: 32];
        end
        if (f32_less(a[96 + 32*axis +: 32], b[96 + 32*axis +: 32])) begin
          value[96 + 32*axis +: 32] = b[96 + 32*axis +: 32];
        end
      end
      return value;
    endfunction

    // ==========================================================================
    // Completion
    // ==========================================================================

    // Random external kinds of the reference mix (spec 12)
    static function void mix_externals(input treelet t, input int link_percent);
      int total;
      int k;
      total = 0;
      foreach (t.external_node[e]) begin
        t.external_link[e]     = chance(link_percent);
        t.external_count[e]    = random_range(1, 4);
        t.external_target[e]   = random_target();
        t.external_geometry[e] = GEOMETRY_STRIP;
        t.external_delta[e]    = DELTA_MIXED;
        if (!t.external_link[e]) begin
          total += t.external_count[e];
        end
      end
      while (total > 128) begin
        k = random_range(0, t.external_node.size() - 1);
        if (!t.external_link[k] && t.external_count[k] > 1) begin
          t.external_count[k]--;
          total--;
        end
      end
    endfunction

    // Triangle ranges, triangles, references, boxes and beats
    static function void complete(input treelet t, input bit shuffle_ranges);
      int order [$];
      int next_first;
      int node;
      int side;
      // Link targets differ within a treelet, so that each link entry names one child
      foreach (t.external_node[e]) begin
        for (int other = 0; other < e; other++) begin
          if (t.external_link[e] && t.external_link[other] && t.external_target[other] == t.external_target[e]) begin
            t.external_target[e] = t.external_target[e] ^ 41'(e + 1) << 7;
            other = -1;
          end
        end
      end
      foreach (t.external_node[e]) begin
        order.push_back(e);
      end
      if (shuffle_ranges) begin
        order.shuffle();
      end
      next_first = 0;
      foreach (order[i]) begin
        if (!t.external_link[order[i]]) begin
          t.external_first[order[i]] = next_first;
          next_first += t.external_count[order[i]];
        end
      end
      t.triangles = next_first;
      foreach (t.external_node[e]) begin
        node = t.external_node[e];
        side = t.external_side[e];
        if (t.external_link[e]) begin
          t.reference[node][side] = reference_link(t.external_target[e]);
          t.box[node][side] = random_box(64.0);
        end else begin
          make_leaf_triangles(t, t.external_first[e], t.external_count[e], t.external_geometry[e],
                              t.external_delta[e]);
          t.reference[node][side] = reference_leaf(t.external_first[e], t.external_count[e], t.junk);
          t.box[node][side] = triangles_box(t, t.external_first[e], t.external_count[e]);
        end
      end
      internal_boxes(t);
      build_beats(t);
    endfunction

    // Each internal child's box is the union of its own two child boxes
    static function void internal_boxes(input treelet t);
      int node;
      for (int i = t.creation_order.size() - 1; i > 0; i--) begin
        node = t.creation_order[i];
        t.box[t.parent_node[node]][t.parent_side[node]] = box_union(t.box[node][0], t.box[node][1]);
      end
    endfunction

    // Leaf boxes again from the triangles, after a triangle was changed
    static function void leaf_boxes(input treelet t);
      foreach (t.external_node[e]) begin
        if (!t.external_link[e]) begin
          t.box[t.external_node[e]][t.external_side[e]] = triangles_box(t, t.external_first[e], t.external_count[e]);
        end
      end
      internal_boxes(t);
    endfunction

    static function void build_beats(input treelet t);
      beat_t beat;
      t.beats.delete();
      t.lasts.delete();
      beat = t.junk ? random512() : '0;
      beat[511:510] = 2'b01;
      beat[5:0]     = t.nodes[5:0];
      beat[15:8]    = t.triangles[7:0];
      beat[104:64]  = t.node_base;
      beat[168:128] = t.leaf_base;
      t.beats.push_back(beat);
      for (int i = 0; i < t.nodes; i++) begin
        beat = t.junk ? random512() : '0;
        beat[511:510] = 2'b10;
        beat[191:0]   = t.box[i][0];
        beat[383:192] = t.box[i][1];
        beat[426:384] = t.reference[i][0];
        beat[469:427] = t.reference[i][1];
        t.beats.push_back(beat);
      end
      for (int j = 0; j < t.triangles; j++) begin
        beat = t.junk ? random512() : '0;
        beat[511:510] = 2'b11;
        beat[319:0]   = t.triangle[j];
        t.beats.push_back(beat);
      end
      foreach (t.beats[i]) begin
        t.lasts.push_back(i == t.beats.size() - 1);
      end
    endfunction

    // ==========================================================================
    // Addresses
    // ==========================================================================

    // Node region of 128B bytes and leaf region of 128(2B + 3) bytes, with a gap
    static function void place_next(input treelet t);
      t.node_base  = next_address;
      next_address = next_address + 41'(t.nodes) + 41'(random_range(1, 7));
      t.leaf_base  = next_address;
      next_address = next_address + 41'(2 * t.nodes + 3) + 41'(random_range(1, 7));
    endfunction

    static function void place_at(input treelet t, input logic [40:0] node_base, input logic [40:0] leaf_base);
      t.node_base = node_base;
      t.leaf_base = leaf_base;
    endfunction

    // ==========================================================================
    // Generators
    // ==========================================================================

    // Reference mix of spec 12
    static function treelet reference_mix(input int b);
      treelet t;
      t = new();
      t.label = "mix";
      shape_random(t, b);
      mix_externals(t, 12);
      place_next(t);
      complete(t, 1'b1);
      return t;
    endfunction

    static function treelet random_mix();
      return reference_mix(random_range(8, 32));
    endfunction

    // Chain whose leaf stream holds the given entries in order: count 0 is a link
    static function treelet chain_stream(input int counts [$], input geometry_t geometry [$], input int delta [$]);
      treelet t;
      t = new();
      t.label = "chain";
      shape_chain(t, counts.size() - 1);
      foreach (counts[e]) begin
        t.external_link[e]     = (counts[e] == 0);
        t.external_count[e]    = (counts[e] == 0) ? 1 : counts[e];
        t.external_target[e]   = random_target();
        t.external_geometry[e] = geometry[e];
        t.external_delta[e]    = delta[e];
      end
      place_next(t);
      complete(t, 1'b0);
      return t;
    endfunction

    // Tree of unshared leaves: 32 nodes, 32 leaves of four triangles and one link
    static function treelet unshared_full();
      treelet t;
      int link_index;
      t = new();
      t.label = "unshared";
      shape_random(t, 32);
      link_index = random_range(0, 32);
      foreach (t.external_node[e]) begin
        t.external_link[e]     = (e == link_index);
        t.external_count[e]    = 4;
        t.external_target[e]   = random_target();
        t.external_geometry[e] = GEOMETRY_UNSHARED;
        t.external_delta[e]    = DELTA_FULL;
      end
      place_next(t);
      complete(t, 1'b1);
      return t;
    endfunction

    // The unshared stream's treelet as defined for the unshared_rate run:
    // 32 nodes, one link, 32 leaves of four triangles without a shared
    // vertex, and 32-bit deltas between any two vertices of a leaf on every
    // axis, so that every leaf splits
    static function bit unshared_as_defined(input treelet t);
      logic [95:0] vertex [$];
      int          links;
      int          leaves;
      if (t.nodes != 32 || t.triangles != 128 || t.external_node.size() != 33) begin
        return 1'b0;
      end
      links  = 0;
      leaves = 0;
      foreach (t.external_node[e]) begin
        if (t.external_link[e]) begin
          links++;
          continue;
        end
        leaves++;
        if (t.external_count[e] != 4) begin
          return 1'b0;
        end
        vertex.delete();
        for (int j = t.external_first[e]; j < t.external_first[e] + 4; j++) begin
          for (int v = 0; v < 3; v++) begin
            vertex.push_back(t.triangle[j][96*v +: 96]);
          end
        end
        if (!deltas_full(vertex)) begin
          return 1'b0;
        end
      end
      return links == 1 && leaves == 32;
    endfunction

    // One node with a one-triangle leaf and a link, built without a random
    // draw, so that the treelets generated after it stay the same
    static function treelet fixed_single(input logic [40:0] node_base, input logic [40:0] leaf_base);
      treelet t;
      t = new();
      t.label = "fixed single node";
      t.junk  = 1'b0;
      shape_chain(t, 1);
      t.external_link[0]   = 1'b0;
      t.external_count[0]  = 1;
      t.external_first[0]  = 0;
      t.external_link[1]   = 1'b1;
      t.external_target[1] = node_base + 41'h100;
      t.triangles   = 1;
      t.triangle[0] = {32'h0000_0001, 32'h3f80_0000, 32'h4000_0000, 32'h3f80_0000, 32'h3f80_0000, 32'h3f80_0000,
                       32'h4000_0000, 32'h3f80_0000, 32'h3f80_0000, 32'h3f80_0000};
      t.reference[0][0] = {31'd0, 3'd1, 7'd0, KIND_LEAF};
      t.reference[0][1] = reference_link(t.external_target[1]);
      t.box[0][0] = triangles_box(t, 0, 1);
      t.box[0][1] = {32'h4040_0000, 32'h4040_0000, 32'h4040_0000, 32'h4000_0000, 32'h4000_0000, 32'h4000_0000};
      place_at(t, node_base, leaf_base);
      build_beats(t);
      return t;
    endfunction

    // A treelet of the same nodes, boxes and triangles at fresh addresses
    static function treelet replica(input treelet source);
      treelet t;
      t = new();
      t.label             = source.label;
      t.nodes             = source.nodes;
      t.triangles         = source.triangles;
      t.junk              = source.junk;
      t.box               = source.box;
      t.reference         = source.reference;
      t.triangle          = source.triangle;
      t.creation_order    = source.creation_order;
      t.parent_node       = source.parent_node;
      t.parent_side       = source.parent_side;
      t.external_node     = source.external_node;
      t.external_side     = source.external_side;
      t.external_link     = source.external_link;
      t.external_count    = source.external_count;
      t.external_first    = source.external_first;
      t.external_target   = source.external_target;
      t.external_geometry = source.external_geometry;
      t.external_delta    = source.external_delta;
      place_next(t);
      build_beats(t);
      return t;
    endfunction

    // One leaf of 1 to 4 triangles per entry of codes, each with the per-axis
    // delta width codes of its entry, on a chain of codes.size() - 1 nodes
    static function treelet delta_widths(input logic [5:0] codes [$]);
      int        counts [$];
      geometry_t geometry [$];
      int        delta [$];
      treelet    t;
      foreach (codes[e]) begin
        counts.push_back(random_range(1, 4));
        geometry.push_back(chance(50) ? GEOMETRY_STRIP : GEOMETRY_UNSHARED);
        delta.push_back(DELTA_MIXED);
      end
      t = chain_stream(counts, geometry, delta);
      t.label = "set delta widths";
      foreach (codes[e]) begin
        make_width_triangles(t, t.external_first[e], t.external_count[e], t.external_geometry[e], codes[e]);
      end
      leaf_boxes(t);
      build_beats(t);
      return t;
    endfunction

    // Four nodes and 20 triangles whose triangle 0 reads as a header of 3 nodes and
    // 16 triangles if its type code is ignored; that header would end on bu_last.
    static function treelet header_lookalike(input logic [40:0] fake_node_base, input logic [40:0] fake_leaf_base);
      treelet t;
      logic [319:0] crafted;
      logic [63:0]  bits;
      t = new();
      t.label = "header look-alike";
      shape_random(t, 4);
      foreach (t.external_node[e]) begin
        t.external_link[e]     = 1'b0;
        t.external_count[e]    = 4;
        t.external_geometry[e] = GEOMETRY_STRIP;
        t.external_delta[e]    = DELTA_NARROW;
      end
      place_next(t);
      complete(t, 1'b0);
      bits    = random64();
      crafted = t.triangle[0];
      crafted[31:0]    = {16'h3f80, 8'd16, 2'b00, 6'd3};
      crafted[95:64]   = fake_node_base[31:0];
      crafted[127:96]  = {1'b0, 8'd127, bits[13:0], fake_node_base[40:32]};
      crafted[159:128] = fake_leaf_base[31:0];
      crafted[191:160] = {1'b0, 8'd128, bits[27:14], fake_leaf_base[40:32]};
      t.triangle[0] = crafted;
      leaf_boxes(t);
      build_beats(t);
      return t;
    endfunction

    // ==========================================================================
    // Boxes for the enclosure cases
    // ==========================================================================

    // sign_mode 0 positive, 1 negative, 2 mixed
    static function logic [31:0] special_value(input int base_exponent, input int gap, input int sign_mode);
      logic [31:0] value;
      int          exponent;
      int          roll;
      value = random32();
      roll  = random_range(0, 99);
      if (roll < 8) begin
        value[30:0] = '0;
      end else if (roll < 16) begin
        value[30:23] = 8'h00;
      end else begin
        exponent = base_exponent - random_range(0, gap);
        if (exponent < 1) begin
          exponent = 1;
        end
        if (exponent > 252) begin
          exponent = 252;
        end
        value[30:23] = exponent[7:0];
        if (chance(10)) begin
          value[22:0] = '0;
        end else if (chance(10)) begin
          value[22:0] = '1;
        end
      end
      case (sign_mode)
        0: value[31] = 1'b0;
        1: value[31] = 1'b1;
        default: ;
      endcase
      return value;
    endfunction

    static function logic [191:0] special_box(input int base_exponent, input int gap, input int sign_mode);
      logic [31:0] a;
      logic [31:0] b;
      logic [191:0] value;
      for (int axis = 0; axis < 3; axis++) begin
        a = special_value(base_exponent, gap, sign_mode);
        b = chance(10) ? a : special_value(base_exponent, gap, sign_mode);
        if (f32_less(b, a)) begin
          value[32*axis +: 32]      = b;
          value[96 + 32*axis +: 32] = a;
        end else begin
          value[32*axis +: 32]      = a;
          value[96 + 32*axis +: 32] = b;
        end
      end
      return value;
    endfunction

    // Every child box replaced; the boxes need not hold the triangles (spec 3.2)
    static function treelet enclosure_random(input int gap);
      treelet t;
      int     base_exponent;
      int     sign_mode;
      t = new();
      t.label = $sformatf("enclosure gap %0d", gap);
      shape_random(t, random_range(1, 12));
      mix_externals(t, 12);
      place_next(t);
      complete(t, 1'b1);
      base_exponent = random_range(1, 252);
      if (chance(30)) begin
        base_exponent = random_range(100, 160);
      end
      sign_mode = random_range(0, 2);
      for (int i = 0; i < t.nodes; i++) begin
        for (int side = 0; side < 2; side++) begin
          t.box[i][side] = special_box(base_exponent, gap, sign_mode);
        end
      end
      build_beats(t);
      return t;
    endfunction

    // One node with two leaf children whose boxes are given
    static function treelet two_boxes(input logic [191:0] box0, input logic [191:0] box1, input string label);
      int counts [$];
      geometry_t geometry [$];
      int delta [$];
      treelet t;
      counts = '{1, 1};
      geometry = '{GEOMETRY_STRIP, GEOMETRY_STRIP};
      delta = '{DELTA_NARROW, DELTA_NARROW};
      t = chain_stream(counts, geometry, delta);
      t.label = label;
      t.box[0][0] = box0;
      t.box[0][1] = box1;
      build_beats(t);
      return t;
    endfunction

    // Magnitude of the given exponent and upper fraction, with random bits 0 to 7
    static function logic [30:0] low_bits_magnitude(input int exponent, input logic [14:0] upper);
      logic [7:0] low;
      low = 8'(random32());
      return {exponent[7:0], upper, low};
    endfunction

    // Leaf boxes whose minima, and whose maxima, differ only in fraction
    // bits 0 to 7, so that the union compare decides on those bits alone.
    // The sign mode of axis a is digit a of signs in base 3: 0 positive,
    // 1 negative, 2 mixed (spec 7.1).
    static function treelet union_low_bits(input int b, input int signs);
      treelet      t;
      int          sign_mode [3];
      int          exponent [3];
      logic [14:0] upper [3];
      logic [14:0] upper_high [3];
      bit          high_negative [3];
      bit          negative;
      logic [191:0] value;
      t = new();
      shape_random(t, b);
      mix_externals(t, 12);
      place_next(t);
      complete(t, 1'b1);
      for (int axis = 0; axis < 3; axis++) begin
        sign_mode[axis]     = (signs / (axis == 0 ? 1 : axis == 1 ? 3 : 9)) % 3;
        exponent[axis]      = random_range(100, 150);
        upper[axis]         = 15'(random32());
        upper_high[axis]    = 15'(random32());
        high_negative[axis] = sign_mode[axis] == 1 && chance(50);
      end
      t.label = $sformatf("union low bits, signs %0d %0d %0d", sign_mode[0], sign_mode[1], sign_mode[2]);

      // A negative maximum has a smaller magnitude than any negative minimum
      foreach (t.external_node[e]) begin
        for (int axis = 0; axis < 3; axis++) begin
          negative = sign_mode[axis] == 1 || (sign_mode[axis] == 2 && chance(50));
          value[32*axis +: 32] = {negative, low_bits_magnitude(exponent[axis], upper[axis])};
          if (high_negative[axis]) begin
            value[96 + 32*axis +: 32] = {1'b1, low_bits_magnitude(exponent[axis] - 2, upper_high[axis])};
          end else begin
            value[96 + 32*axis +: 32] = {1'b0, low_bits_magnitude(exponent[axis] + 2, upper_high[axis])};
          end
        end
        t.box[t.external_node[e]][t.external_side[e]] = value;
      end
      internal_boxes(t);
      build_beats(t);
      return t;
    endfunction

    // ==========================================================================
    // Malformed treelets (spec 3.2)
    // ==========================================================================

    // Header counts outside the bounds, with B node beats and T triangle beats
    static function treelet bad_counts(input int b, input int count);
      treelet t;
      t = new();
      t.label       = $sformatf("counts (%0d,%0d)", b, count);
      t.nodes       = b;
      t.triangles   = count;
      t.expect_drop = 1'b1;
      t.input_drop  = 1'b1;
      place_next(t);
      for (int i = 0; i < b && i < MAX_BEAT_NODES; i++) begin
        t.box[i][0] = random_box(64.0);
        t.box[i][1] = random_box(64.0);
        t.reference[i][0] = reference_leaf(0, 1, t.junk);
        t.reference[i][1] = reference_link(random_target());
      end
      for (int j = 0; j < count && j < MAX_BEAT_TRIANGLES; j++) begin
        t.triangle[j] = {next_primitive_id(), random32(), random64(), random32(), random64(), random32(), random64()};
      end
      build_beats(t);
      return t;
    endfunction

    // A small good treelet, to be broken by the caller
    static function treelet small_good(input int b);
      treelet t;
      t = new();
      shape_random(t, b);
      mix_externals(t, 0);
      place_next(t);
      complete(t, 1'b1);
      return t;
    endfunction

    static function int first_leaf_external(input treelet t);
      foreach (t.external_node[e]) begin
        if (!t.external_link[e]) begin
          return e;
        end
      end
      return 0;
    endfunction

    // Node-beat faults found by the lane
    static function treelet bad_node(input int fault);
      treelet t;
      logic [63:0] bits;
      int     e;
      int     node;
      int     side;
      t = small_good(4);
      e = first_leaf_external(t);
      node = t.external_node[e];
      side = t.external_side[e];
      t.expect_drop = 1'b1;
      bits = random64();
      case (fault)
        0: begin
          t.label = "child index equal to B";
          t.reference[node][side] = reference_internal(t.nodes, t.junk);
        end
        1: begin
          t.label = "child index 0";
          t.reference[node][side] = reference_internal(0, t.junk);
        end
        2: begin
          t.label = "leaf count 0";
          t.reference[node][side] = reference_leaf(t.external_first[e], 0, t.junk);
        end
        3: begin
          t.label = "leaf count 5";
          t.reference[node][side] = reference_leaf(0, 5, t.junk);
        end
        4: begin
          t.label = "first + count > T";
          t.reference[node][side] = reference_leaf(t.triangles - 1, 2, t.junk);
        end
        5: begin
          t.label = "invalid kind";
          t.reference[node][side] = {bits[40:0], KIND_INVALID};
        end
        6: begin
          t.label = "exponent field 253";
          t.box[node][side][128 +: 32] = {1'b0, 8'd253, bits[22:0]};
        end
        7: begin
          t.label = "exponent field 255";
          t.box[node][side][32 +: 32] = {1'b1, 8'd255, 23'b0};
        end
        8: begin
          t.label = "node named twice";
          for (int i = 0; i < t.nodes; i++) begin
            for (int s = 0; s < 2; s++) begin
              if (t.reference[i][s][1:0] == KIND_INTERNAL) begin
                t.reference[node][side] = t.reference[i][s];
              end
            end
          end
        end
        default: begin
          t.label = "self-loop";
          t.nodes = 1;
          t.triangles = 2;
          t.reference[0][0] = reference_internal(0, t.junk);
          t.reference[0][1] = reference_leaf(0, 2, t.junk);
        end
      endcase
      build_beats(t);
      return t;
    endfunction

    // Stream faults found by the input: 0 early bu_last, 1 late bu_last,
    // 2 reserved code, 3 triangle beat in place of a node beat, 4 bu_last on the header
    static function treelet bad_stream(input int fault);
      treelet t;
      beat_t  extra;
      int     position;
      t = small_good(5);
      t.expect_drop = 1'b1;
      t.input_drop  = 1'b1;
      position = random_range(1, t.beats.size() - 2);
      case (fault)
        0: begin
          t.label = $sformatf("early bu_last at beat %0d", position);
          t.lasts[position] = 1'b1;
        end
        1: begin
          t.label = "late bu_last";
          t.lasts[t.lasts.size() - 1] = 1'b0;
          extra = random512();
          extra[511:510] = 2'b11;
          t.beats.push_back(extra);
          t.lasts.push_back(1'b1);
        end
        2: begin
          t.label = $sformatf("reserved code at beat %0d", position);
          t.beats[position][511:510] = 2'b00;
        end
        3: begin
          t.label = "triangle code on a node beat";
          t.beats[2][511:510] = 2'b11;
        end
        default: begin
          t.label = "bu_last on the header";
          t.lasts[0] = 1'b1;
        end
      endcase
      return t;
    endfunction

  endclass

endpackage
