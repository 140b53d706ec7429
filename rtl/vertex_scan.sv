// ============================================================================
// vertex_scan.sv
// Vertex list, shared vertices and piece lengths
// ============================================================================

// The store keeps the vertex lists of the pieces being scanned and of the
// piece whose fields are being formed, in one ring of twelve entries. The
// first entry of a piece holds its base vertex and every later entry holds a
// delta to the base, so a vertex is compared as a delta and a delta field
// needs no subtraction. Vertices are compared one per cycle (spec 8.2).

module vertex_scan (
  input  logic          clk,
  input  logic          rst,

  // Triangles of the piece, in order
  input  logic          in_valid,
  input  logic [319:0]  in_triangle,
  input  logic          in_first,
  input  logic          in_last,
  input  logic          in_sharing,
  input  logic [1:0]    in_minimum,
  input  logic          cancel,

  // Scan results, held until the piece is placed
  output logic          step_shared,
  output logic          out_valid,
  input  logic          out_take,
  output logic [5:0]    out_widths,
  output logic [15:0]   out_slots,
  output logic [15:0]   out_extra,
  output logic [3:0]    out_entry,
  output logic [2:0]    out_record,

  // Reads by the field sequence, trim by the placement
  input  logic [3:0]    vertex_head,
  output logic [95:0]   vertex_data,
  input  logic [2:0]    record_head,
  output logic [43:0]   record_data,
  input  logic          trim,
  input  logic [3:0]    trim_vertex_tail,
  input  logic [2:0]    trim_record_tail
);

  localparam int ENTRIES = 12;

  function automatic logic [95:0] subtract(input logic [95:0] minuend, input logic [95:0] subtrahend);
    logic [95:0] difference;
    for (int a = 0; a < 3; a++) begin
      difference[32*a +: 32] = minuend[32*a +: 32] - subtrahend[32*a +: 32];
    end
    return difference;
  endfunction

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    return (entry == 4'(ENTRIES - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  // Width flags of one delta: nonzero, over 8 bits, over 16 bits per axis
  function automatic logic [8:0] range_flags(input logic [95:0] delta);
    logic [8:0] flags;
    for (int a = 0; a < 3; a++) begin
      flags[a] = delta[32*a +: 32] != 32'd0;
      flags[3 + a] = !((&delta[32*a + 7 +: 25]) || !(|delta[32*a + 7 +: 25]));
      flags[6 + a] = !((&delta[32*a + 15 +: 17]) || !(|delta[32*a + 15 +: 17]));
    end
    return flags;
  endfunction

  // ==========================================================================
  // Vertex feed
  // ==========================================================================

  // A piece's first triangle writes its base on arrival and feeds vertices 1
  // and 2. Any other triangle feeds vertices 0, 1 and 2. Each vertex enters
  // the compare stage as its delta to the base.

  logic [95:0]  arriving [3];
  logic [95:0]  base;
  logic [95:0]  hold_first;
  logic [95:0]  hold_second;
  logic [31:0]  hold_primitive;
  logic         sharing;
  logic [1:0]   minimum;
  logic [1:0]   triangle_count;

  logic         step_valid;
  logic [95:0]  step_delta;
  logic [1:0]   step_position;
  logic         step_last;
  logic [1:0]   step_triangle;
  logic [3:0]   step_index [2];

  logic         arrive_first;
  logic [95:0]  feed_minuend;
  logic [95:0]  feed_delta;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      arriving[i] = in_triangle[96*i +: 96];
    end
  end

  assign arrive_first = in_valid && in_first;

  always_comb begin
    if (in_valid) begin
      feed_minuend = in_first ? arriving[1] : arriving[0];
    end else if (step_position == 2'd0) begin
      feed_minuend = hold_first;
    end else begin
      feed_minuend = hold_second;
    end
    feed_delta = subtract(feed_minuend, arrive_first ? arriving[0] : base);
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      step_valid <= 1'b0;
    end else if (in_valid) begin
      step_valid <= 1'b1;
    end else if (step_valid && step_position == 2'd2) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      step_delta <= feed_delta;
      step_position <= in_first ? 2'd1 : 2'd0;
      step_last <= in_last;
      step_triangle <= in_first ? 2'd0 : triangle_count;
      triangle_count <= in_first ? 2'd1 : triangle_count + 2'd1;
      hold_first <= arriving[1];
      hold_second <= arriving[2];
      hold_primitive <= in_triangle[319:288];
      if (in_first) begin
        sharing <= in_sharing;
        minimum <= in_minimum;
      end
    end else if (step_valid && step_position != 2'd2) begin
      step_delta <= feed_delta;
      step_position <= step_position + 2'd1;
    end
    if (arrive_first) begin
      base <= arriving[0];
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [95:0]  entry_vertex [ENTRIES];
  logic [3:0]   entry_index  [ENTRIES];
  logic         entry_member [ENTRIES];
  logic [3:0]   tail;
  logic [3:0]   vertex_count;

  logic [ENTRIES-1:0] match;
  logic         equal_base;
  logic         fresh;
  logic [3:0]   match_index;
  logic [3:0]   step_result;

  always_comb begin
    match_index = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_member[i] && entry_vertex[i] == step_delta;
      if (match[i]) begin
        match_index = match_index | entry_index[i];
      end
    end
  end

  assign equal_base = step_delta == 96'd0;
  assign fresh = !sharing || !(equal_base || (|match));
  assign step_result = fresh ? vertex_count : match_index;
  assign step_shared = step_valid && !fresh;

  // ==========================================================================
  // Vertex ring
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 4'd0;
    end else if (trim) begin
      tail <= trim_vertex_tail;
    end else if (arrive_first || (step_valid && fresh)) begin
      tail <= next_entry(tail);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_first) begin
      vertex_count <= 4'd1;
    end else if (step_valid && fresh) begin
      vertex_count <= vertex_count + 4'd1;
    end
  end

  // The entry at the tail is written on every step; only a fresh vertex
  // moves the tail past it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_member[i] <= 1'b0;
      end else if (arrive_first) begin
        entry_member[i] <= 1'b0;
      end else if (step_valid && tail == 4'(i)) begin
        entry_member[i] <= fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if ((arrive_first || step_valid) && tail == 4'(i)) begin
        entry_vertex[i] <= arrive_first ? arriving[0] : step_delta;
        entry_index[i] <= arrive_first ? 4'd0 : vertex_count;
      end
    end
  end

  // Reads through sixteen entries, so that every head value selects one.
  // Heads 12 to 15 never occur and read entries 8 to 11.
  logic [95:0]  read_vertex [16];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_vertex[i] = entry_vertex[i];
    end
    for (int i = ENTRIES; i < 16; i++) begin
      read_vertex[i] = entry_vertex[i - 4];
    end
  end

  assign vertex_data = read_vertex[vertex_head];

  // ==========================================================================
  // Triangle records
  // ==========================================================================

  logic [43:0]  record [8];
  logic [2:0]   record_tail;
  logic         record_write;

  assign record_write = step_valid && step_position == 2'd2;

  always_ff @(posedge clk) begin
    if (arrive_first) begin
      step_index[0] <= 4'd0;
    end else if (step_valid && step_position != 2'd2) begin
      step_index[step_position[0]] <= step_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_tail <= 3'd0;
    end else if (trim) begin
      record_tail <= trim_record_tail;
    end else if (record_write) begin
      record_tail <= record_tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      record[record_tail] <= {hold_primitive, step_result, step_index[1], step_index[0]};
    end
  end

  assign record_data = record[record_head];

  // ==========================================================================
  // Piece summary
  // ==========================================================================

  logic [8:0]   flags;
  logic [3:0]   prefix_count [4];
  logic [3:0]   piece_entry;
  logic [2:0]   piece_record;
  logic         scanned;
  logic         summary_load;

  always_ff @(posedge clk) begin
    if (arrive_first) begin
      flags <= 9'd0;
    end else if (step_valid) begin
      flags <= flags | range_flags(step_delta);
    end
  end

  // The counts of triangles past the end of a piece still reach the slot
  // outputs, so they are reset
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        prefix_count[k] <= 4'd0;
      end else if (record_write && step_triangle == 2'(k)) begin
        prefix_count[k] <= vertex_count + 4'(fresh);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_first) begin
      piece_entry <= tail;
      piece_record <= record_tail;
    end
  end

  // A piece scanned ahead of the placement keeps its summary here until the
  // piece before it has been placed
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      scanned <= 1'b0;
    end else if (record_write && step_last) begin
      scanned <= 1'b1;
    end else if (summary_load) begin
      scanned <= 1'b0;
    end
  end

  assign summary_load = scanned && (!out_valid || out_take) && !cancel;

  // Width codes and the slot count of every prefix:
  // ceil((128 + 8 extra width_sum + 48 k) / 128) for k = 1 to 4
  logic [1:0]   code [3];
  logic [3:0]   width_sum;

  always_comb begin
    width_sum = 4'd0;
    for (int a = 0; a < 3; a++) begin
      if (flags[6 + a]) begin
        code[a] = 2'd3;
      end else if (flags[3 + a]) begin
        code[a] = 2'd2;
      end else if (flags[a]) begin
        code[a] = 2'd1;
      end else begin
        code[a] = 2'd0;
      end
      if (minimum > code[a]) begin
        code[a] = minimum;
      end
      case (code[a])
        2'd0: width_sum = width_sum;
        2'd1: width_sum = width_sum + 4'd1;
        2'd2: width_sum = width_sum + 4'd2;
        default: width_sum = width_sum + 4'd4;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (summary_load) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_entry <= 4'd0;
      out_record <= 3'd0;
      out_widths <= 6'd0;
      out_slots <= 16'd0;
      out_extra <= 16'd0;
    end else if (summary_load) begin
      out_entry <= piece_entry;
      out_record <= piece_record;
      out_widths <= {code[2], code[1], code[0]};
      for (int k = 0; k < 4; k++) begin
        logic [7:0] ceiling;
        ceiling = 8'd37 + 8'(6 * k) + 8'(prefix_count[k] - 4'd1) * 8'(width_sum);
        out_slots[4*k +: 4] <= ceiling[7:4];
        out_extra[4*k +: 4] <= prefix_count[k] - 4'd1;
      end
    end
  end

endmodule
