// ============================================================================
// leaf_comp.sv
// Leaf reads, vertex scan, placement and field forming
// ============================================================================

// Every triangle is read and scanned once. The scan keeps what a split
// remainder needs, so pieces are placed from the entry's summary and emitted
// from the one copy of its vertices in the store (spec 8.3, 11.2). Reads run
// ahead into the next entries and are never cancelled.

module leaf_comp
  import bvh_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Leaf entries from collapse
  input  logic          leaf_valid,
  output logic          leaf_ready,
  input  logic          leaf_slot,
  input  logic          leaf_link,
  input  logic [6:0]    leaf_first,
  input  logic [2:0]    leaf_count,
  input  logic [40:0]   leaf_target,
  input  logic          leaf_end,
  input  logic [2:0]    leaf_format,

  // Triangle buffer read port
  output logic          tri_rd_valid,
  output logic [7:0]    tri_rd_addr,
  input  logic          tri_rd_grant,
  input  logic          tri_rd_data_valid,
  input  logic [319:0]  tri_rd_data,

  // Entry positions
  output logic          pos_valid,
  input  logic          pos_ready,
  output logic [9:0]    pos_value,

  // Leaf blocks
  output logic          blk_valid,
  input  logic          blk_low_taken,
  input  logic          blk_ready,
  output logic [1023:0] blk_data,
  output logic [6:0]    blk_index,
  output logic          blk_slot,
  output logic          blk_end
);

  localparam int ENTRIES = 12;

  function automatic logic [3:0] ring_add(input logic [3:0] entry, input logic [3:0] step);
    logic [4:0] sum;
    sum = {1'b0, entry} + {1'b0, step};
    return (sum >= 5'(ENTRIES)) ? 4'(sum - 5'(ENTRIES)) : sum[3:0];
  endfunction

  // Bytes of the three deltas of one vertex at the given width codes
  function automatic logic [3:0] width_bytes(input logic [5:0] codes);
    logic [3:0] bytes;
    bytes = 4'd0;
    for (int a = 0; a < 3; a++) begin
      case (codes[2*a +: 2])
        2'd0: bytes = bytes;
        2'd1: bytes = bytes + 4'd1;
        2'd2: bytes = bytes + 4'd2;
        default: bytes = bytes + 4'd4;
      endcase
    end
    return bytes;
  endfunction

  // Slots of a piece of j triangles and `count` vertices:
  // ceil((128 + 8 bytes (count - 1) + 48 j) / 128) (spec 8.2)
  function automatic logic [3:0] piece_slots_of(input logic [5:0] codes, input logic [3:0] count, input int j);
    logic [7:0] ceiling;
    ceiling = 8'd31 + 8'(6 * j) + 8'(count - 4'd1) * 8'(width_bytes(codes));
    return ceiling[7:4];
  endfunction

  // ==========================================================================
  // Entry queue
  // ==========================================================================

  // Three entries; entry 0 is the one being placed

  localparam int QUEUE = 3;

  logic [1:0]    queue_count;
  logic          queue_link   [QUEUE];
  logic          queue_end    [QUEUE];
  logic          queue_slot   [QUEUE];
  logic [6:0]    queue_first  [QUEUE];
  logic [2:0]    queue_count_triangles [QUEUE];
  logic [2:0]    queue_format [QUEUE];
  logic [40:0]   queue_target [QUEUE];

  logic          entry_valid;
  logic          entry_link;
  logic          entry_end;
  logic          entry_slot;
  logic [2:0]    entry_count;
  logic [40:0]   entry_target;

  logic          entry_release;
  logic          push;
  logic [1:0]    push_position;

  assign leaf_ready = queue_count != 2'(QUEUE);
  assign push = leaf_valid && leaf_ready;
  assign push_position = queue_count - 2'(entry_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(entry_release);
    end
  end

  // The fields that steer the reads and the placement are reset, since both
  // look at entries past the count
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (rst) begin
        queue_link[i] <= 1'b0;
        queue_end[i] <= 1'b0;
        queue_count_triangles[i] <= 3'd0;
      end else if (push && push_position == 2'(i)) begin
        queue_link[i] <= leaf_link;
        queue_end[i] <= leaf_end;
        queue_count_triangles[i] <= leaf_count;
      end else if (entry_release && i < QUEUE - 1) begin
        queue_link[i] <= queue_link[i+1];
        queue_end[i] <= queue_end[i+1];
        queue_count_triangles[i] <= queue_count_triangles[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (rst) begin
        queue_slot[i] <= 1'b0;
        queue_first[i] <= 7'd0;
        queue_format[i] <= 3'd0;
      end else if (push && push_position == 2'(i)) begin
        queue_slot[i] <= leaf_slot;
        queue_first[i] <= leaf_first;
        queue_format[i] <= leaf_format;
      end else if (entry_release && i < QUEUE - 1) begin
        queue_slot[i] <= queue_slot[i+1];
        queue_first[i] <= queue_first[i+1];
        queue_format[i] <= queue_format[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (push && push_position == 2'(i)) begin
        queue_target[i] <= leaf_target;
      end else if (entry_release && i < QUEUE - 1) begin
        queue_target[i] <= queue_target[i+1];
      end
    end
  end

  assign entry_valid = queue_count != 2'd0;
  assign entry_link = queue_link[0];
  assign entry_end = queue_end[0];
  assign entry_slot = queue_slot[0];
  assign entry_count = queue_count_triangles[0];
  assign entry_target = queue_target[0];

  // ==========================================================================
  // Triangle reads
  // ==========================================================================

  // The read stage walks the queued entries in order, skipping links. A read
  // is issued when none is in flight and the read register is empty or hands
  // its triangle to the feed in that cycle, so its data never lands on a
  // triangle still waiting there. The request goes straight to the buffer,
  // whose macro input registers take it.

  logic [1:0]    read_position;
  logic [1:0]    read_next;
  logic          read_exists;
  logic          read_link;
  logic          read_slot;
  logic [6:0]    read_first;
  logic [2:0]    read_count;
  logic [2:0]    read_format;
  logic          read_skip;
  logic          read_take;
  logic          read_done;
  logic          scan_waiting;
  logic          scan_entering;

  logic          tag_read  [3];
  logic          tag_first [3];
  logic          tag_last  [3];
  logic [1:0]    tag_index [3];
  logic          tag_single [3];
  logic [2:0]    tag_format [3];

  // Position 3 is past the queue and reads entry 0, whose fields then go
  // unused
  logic          at_second;
  logic          at_third;

  assign read_exists = 2'(read_position) < queue_count;
  assign at_second = read_position == 2'd1;
  assign at_third = read_position == 2'd2;
  assign read_link = at_third ? queue_link[2] : (at_second ? queue_link[1] : queue_link[0]);
  assign read_slot = at_third ? queue_slot[2] : (at_second ? queue_slot[1] : queue_slot[0]);
  assign read_first = at_third ? queue_first[2] : (at_second ? queue_first[1] : queue_first[0]);
  assign read_count = at_third ? queue_count_triangles[2]
                               : (at_second ? queue_count_triangles[1] : queue_count_triangles[0]);
  assign read_format = at_third ? queue_format[2] : (at_second ? queue_format[1] : queue_format[0]);

  assign read_skip = read_exists && read_link;
  assign tri_rd_valid = read_exists
                        && !read_link
                        && !tag_read[0]
                        && !tag_read[1]
                        && (!scan_waiting || scan_entering);
  assign tri_rd_addr = {read_slot, read_first + 7'(read_next)};
  assign read_take = tri_rd_valid && tri_rd_grant;
  assign read_done = read_take && {1'b0, read_next} == read_count - 3'd1;

  // A release shifts the queue under the read position
  logic [1:0]    read_moved;

  assign read_moved = read_position + 2'(read_skip || read_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_position <= 2'd0;
    end else if (read_skip || read_done || entry_release) begin
      read_position <= read_moved - 2'(entry_release && read_moved != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next <= 2'd0;
    end else if (read_take) begin
      read_next <= read_done ? 2'd0 : read_next + 2'd1;
    end
  end

  // Read tags, aligned with the data three cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        tag_read[i] <= 1'b0;
      end
    end else begin
      tag_read[0] <= read_take;
      tag_read[1] <= tag_read[0];
      tag_read[2] <= tag_read[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0] <= read_next == 2'd0;
    tag_last[0] <= {1'b0, read_next} == read_count - 3'd1;
    tag_index[0] <= read_next;
    tag_single[0] <= read_count == 3'd1;
    tag_format[0] <= read_format;
    for (int i = 1; i < 3; i++) begin
      tag_first[i] <= tag_first[i-1];
      tag_last[i] <= tag_last[i-1];
      tag_index[i] <= tag_index[i-1];
      tag_single[i] <= tag_single[i-1];
      tag_format[i] <= tag_format[i-1];
    end
  end

  // ==========================================================================
  // Vertex scan
  // ==========================================================================

  logic          scan_done;
  logic          scan_take;
  logic [23:0]   scan_codes;
  logic [39:0]   scan_counts;
  logic [3:0]    scan_entry;
  logic [2:0]    scan_record;
  logic [3:0]    vertex_index;
  logic [95:0]   vertex_data;
  logic [1:0]    vertex_last;
  logic          vertex_free;
  logic [43:0]   record_data;
  logic [2:0]    walk_index;
  logic [11:0]   walk_data;
  logic [2:0]    start_index;
  logic [11:0]   start_data;
  logic [2:0]    base_index;
  logic [3:0]    base_data;
  logic          record_pop;

  vertex_scan u_vertex_scan (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (tri_rd_data_valid),
    .in_triangle  (tri_rd_data),
    .in_first     (tag_first[2]),
    .in_last      (tag_last[2]),
    .in_index     (tag_index[2]),
    .in_single    (tag_single[2]),
    .in_sharing   (tag_format[2][0]),
    .in_minimum   (tag_format[2][2:1]),
    .waiting      (scan_waiting),
    .entering     (scan_entering),
    .scan_done    (scan_done),
    .scan_take    (scan_take),
    .sum_codes    (scan_codes),
    .sum_counts   (scan_counts),
    .sum_entry    (scan_entry),
    .sum_record   (scan_record),
    .vertex_index (vertex_index),
    .vertex_data  (vertex_data),
    .vertex_last  (vertex_last),
    .vertex_free  (vertex_free),
    .free_index   (vertex_index),
    .record_data  (record_data),
    .walk_index   (walk_index),
    .walk_data    (walk_data),
    .start_index  (start_index),
    .start_data   (start_data),
    .base_index   (base_index),
    .base_data    (base_data),
    .record_pop   (record_pop)
  );

  // ==========================================================================
  // Entry summary
  // ==========================================================================

  // The summary of the first entry that is not a link and not yet fully
  // placed. Counts are by start k and last triangle t >= k, in the order
  // (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3).
  logic          summary_valid;
  logic [23:0]   summary_codes;
  logic [39:0]   summary_counts;
  logic [3:0]    summary_entry;
  logic [2:0]    summary_record;

  // The ten counts by {start, last}; pairs with last < start never occur
  // and read zero
  logic [3:0]    pair_count [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_count[i] = 4'd0;
    end
    pair_count[0] = summary_counts[3:0];
    pair_count[1] = summary_counts[7:4];
    pair_count[2] = summary_counts[11:8];
    pair_count[3] = summary_counts[15:12];
    pair_count[5] = summary_counts[19:16];
    pair_count[6] = summary_counts[23:20];
    pair_count[7] = summary_counts[27:24];
    pair_count[10] = summary_counts[31:28];
    pair_count[11] = summary_counts[35:32];
    pair_count[15] = summary_counts[39:36];
  end

  assign scan_take = scan_done && !summary_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      summary_valid <= 1'b0;
    end else if (scan_take || (entry_release && !entry_link)) begin
      summary_valid <= scan_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      summary_codes <= 24'd0;
      summary_counts <= 40'd0;
      summary_entry <= 4'd0;
      summary_record <= 3'd0;
    end else if (scan_take) begin
      summary_codes <= scan_codes;
      summary_counts <= scan_counts;
      summary_entry <= scan_entry;
      summary_record <= scan_record;
    end
  end

  // ==========================================================================
  // Placement
  // ==========================================================================

  // The slot counts of the head piece's prefixes are registered: those of
  // start 0 as the summary is taken, and those of a remainder in the cycle
  // after its split.

  logic [2:0]    slot_state;
  logic [6:0]    block_state;
  logic          place_go;
  logic [2:0]    place_take;
  logic [2:0]    place_slot;
  logic [6:0]    place_block;
  logic          place_move;
  logic          place_whole;
  logic          place_end_block;
  logic          place_blk_end;
  logic [3:0]    place_after;
  logic [2:0]    slot_next;
  logic [6:0]    block_next;
  logic [1:0]    piece_start;
  logic          piece_opening;
  logic [2:0]    piece_count;
  logic [1:0]    piece_last;
  logic [3:0]    slots [4];
  logic          slots_valid;
  logic          slots_load;
  logic [3:0]    taken_slots [4];
  logic [5:0]    place_codes;
  logic [3:0]    start_slots [4];
  logic          fits_here [4];
  logic          fits_fresh [4];
  logic          piece_ready;
  logic          held_valid;
  logic          held_start;

  assign piece_opening = piece_start == 2'd0;
  assign piece_count = entry_count - {1'b0, piece_start};
  assign piece_last = 2'(piece_count - 3'd1);

  assign slots_load = scan_take || (summary_valid && !slots_valid);

  // Both candidates are formed in full and chosen last, since the take
  // arrives late in the cycle
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      taken_slots[j] = piece_slots_of(scan_codes[5:0], scan_counts[4*j +: 4], j + 1);
      start_slots[j] = piece_slots_of(place_codes, pair_count[{piece_start, piece_start + 2'(j)}], j + 1);
    end
  end

  // The slot counts belong to the summary's entry: a split or that entry's
  // release makes them stale, and a link's release leaves them
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_valid <= 1'b0;
    end else if (slots_load || (place_go && !place_whole) || (entry_release && !entry_link)) begin
      slots_valid <= slots_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rst) begin
        slots[j] <= 4'd0;
      end else if (slots_load) begin
        slots[j] <= scan_take ? taken_slots[j] : start_slots[j];
      end
    end
  end

  assign piece_ready = entry_valid && (entry_link || (summary_valid && slots_valid));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fits_here[k] = {1'b0, slot_state} + {1'b0, slots[k]} <= 5'd8;
      fits_fresh[k] = slots[k] <= 4'd8;
    end
  end

  // Decision for the piece at the head of the entry (spec 8.3)

  always_comb begin
    logic [2:0] split_here;
    logic [2:0] split_fresh;
    split_here = 3'd0;
    split_fresh = 3'd0;
    for (int k = 1; k < 4; k++) begin
      if (3'(k) < piece_count && fits_here[k-1]) begin
        split_here = 3'(k);
      end
      if (3'(k) < piece_count && fits_fresh[k-1]) begin
        split_fresh = 3'(k);
      end
    end

    place_move = 1'b0;
    place_slot = slot_state;
    place_block = block_state;
    if (entry_link) begin
      place_take = 3'd1;
      place_whole = 1'b1;
      place_after = {1'b0, slot_state} + 4'd1;
    end else if (fits_here[piece_last]) begin
      place_take = piece_count;
      place_whole = 1'b1;
      place_after = {1'b0, slot_state} + slots[piece_last];
    end else if (split_here != 3'd0) begin
      place_take = split_here;
      place_whole = 1'b0;
      place_after = 4'd8;
    end else begin
      place_move = 1'b1;
      place_slot = 3'd0;
      place_block = block_state + 7'd1;
      if (fits_fresh[piece_last]) begin
        place_take = piece_count;
        place_whole = 1'b1;
        place_after = slots[piece_last];
      end else begin
        place_take = split_fresh;
        place_whole = 1'b0;
        place_after = 4'd8;
      end
    end

    place_blk_end = place_whole && entry_end;
    place_end_block = !place_whole || place_after == 4'd8 || place_blk_end;
    if (place_blk_end) begin
      slot_next = 3'd0;
      block_next = 7'd0;
    end else if (place_end_block) begin
      slot_next = 3'd0;
      block_next = place_block + 7'd1;
    end else begin
      slot_next = place_after[2:0];
      block_next = place_block;
    end
  end

  assign place_go = piece_ready
                    && (!held_valid || held_start)
                    && (!piece_opening || !pos_valid || pos_ready);
  assign entry_release = place_go && place_whole;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= 3'd0;
      block_state <= 7'd0;
      pos_valid <= 1'b0;
    end else begin
      if (place_go) begin
        slot_state <= slot_next;
        block_state <= block_next;
      end
      if (place_go && piece_opening) begin
        pos_valid <= 1'b1;
      end else if (pos_ready) begin
        pos_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_value <= 10'd0;
    end else if (place_go && piece_opening) begin
      pos_value <= {place_block, place_slot};
    end
  end

  // A release and a split are exclusive, so the start has one enable and a
  // two-way select
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_start <= 2'd0;
    end else if (place_go) begin
      piece_start <= place_whole ? 2'd0 : piece_start + 2'(place_take);
    end
  end

  // Piece as placed: its vertex count, widths, and the list index of its
  // base vertex, vertex 0 of its first triangle
  logic [3:0]    place_count;
  logic [2:0]    place_end;
  logic [3:0]    place_base;
  logic [2:0]    place_record;

  assign place_end = {1'b0, piece_start} + place_take;
  assign place_count = pair_count[{piece_start, 2'(place_end - 3'd1)}];
  assign place_codes = summary_codes[6*piece_start +: 6];
  assign base_index = summary_record + 3'(piece_start);

  // First record and base index of the head piece: those of the entry as
  // its summary is taken, and those of a remainder in the cycle in which its
  // slot counts are loaded, the cycle before it can be placed
  always_ff @(posedge clk) begin
    if (rst) begin
      place_record <= 3'd0;
      place_base <= 4'd0;
    end else if (scan_take) begin
      place_record <= scan_record;
      place_base <= 4'd0;
    end else if (summary_valid && !slots_valid) begin
      place_record <= base_index;
      place_base <= base_data;
    end
  end

  // Placed piece waiting for the field sequence. Its header vertex may
  // already sit in the vertex register.
  logic          held_link;
  logic [40:0]   held_target;
  logic [2:0]    held_take;
  logic [1:0]    held_start_triangle;
  logic [2:0]    held_end;
  logic [3:0]    held_count;
  logic [5:0]    held_codes;
  logic          held_continued;
  logic [2:0]    held_slot;
  logic [6:0]    held_block;
  logic          held_move;
  logic          held_end_block;
  logic          held_blk_end;
  logic          held_treelet;
  logic [3:0]    held_entry;
  logic [2:0]    held_record;
  logic [3:0]    held_base;
  logic          held_read;

  logic          header_go;
  logic          direct_read;
  logic          held_read_now;

  // The held piece leaves when the field sequence forms its header
  assign held_start = header_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (place_go || held_start) begin
      held_valid <= place_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_link <= 1'b0;
      held_take <= 3'd1;
      held_start_triangle <= 2'd0;
      held_end <= 3'd1;
      held_count <= 4'd1;
      held_codes <= 6'd0;
      held_continued <= 1'b0;
      held_slot <= 3'd0;
      held_block <= 7'd0;
      held_move <= 1'b0;
      held_end_block <= 1'b0;
      held_blk_end <= 1'b0;
      held_treelet <= 1'b0;
      held_entry <= 4'd0;
      held_record <= 3'd0;
      held_base <= 4'd0;
    end else if (place_go) begin
      held_link <= entry_link;
      held_take <= place_take;
      held_start_triangle <= piece_start;
      held_end <= place_end;
      held_count <= place_count;
      held_codes <= place_codes;
      held_continued <= !place_whole;
      held_slot <= place_slot;
      held_block <= place_block;
      held_move <= place_move;
      held_end_block <= place_end_block;
      held_blk_end <= place_blk_end;
      held_treelet <= entry_slot;
      held_entry <= summary_entry;
      held_record <= place_record;
      held_base <= place_base;
    end
  end

  always_ff @(posedge clk) begin
    if (place_go) begin
      held_target <= entry_target;
    end
  end

  // ==========================================================================
  // Field sequence
  // ==========================================================================

  // Three stages: the walk picks the list index of the next delta vertex,
  // the vertex stage reads it from the store into the vertex register, and
  // the field stage forms the field. The vertex register holds one vertex in
  // field order: a piece's header vertex, then its delta vertices, then the
  // next piece's header vertex, which is read while the fields before it are
  // still being formed.

  logic          advance;

  // Field stage state of the piece whose fields are being formed
  logic          form_active;
  logic [3:0]    form_deltas;
  logic [2:0]    form_triangles;
  logic [5:0]    form_codes;
  logic [6:0]    form_block;
  logic          form_treelet;
  logic          form_end_block;
  logic          form_blk_end;
  logic          form_mapped;
  logic [95:0]   form_base;

  // Vertex register
  logic          vertex_valid;
  logic          vertex_header;
  logic [95:0]   vertex_value;

  // Delta source of the piece whose deltas are being read
  logic [3:0]    source_left;
  logic [3:0]    source_entry;
  logic [2:0]    source_end;
  logic          source_mapped;

  // Walk
  logic          pick_valid;
  logic [3:0]    pick_number;
  logic [2:0]    walk_record;
  logic [11:0]   seen;
  logic [3:0]    map [ENTRIES];
  logic [3:0]    map_next;

  logic          form_delta;
  logic          form_triangle;
  logic          form_last;
  logic          vertex_taken;
  logic          vertex_open;
  logic          delta_read;
  logic          header_read;
  logic          header_from_held;

  // Field stage choice
  assign form_delta = form_active && form_deltas != 4'd0;
  assign form_triangle = form_active && form_deltas == 4'd0;
  assign form_last = form_triangle && form_triangles == 3'd1;
  assign header_go = advance
                     && held_valid
                     && !form_active
                     && (held_link || (vertex_valid && vertex_header));
  assign vertex_taken = advance && vertex_valid && (header_go ? !held_link : (form_delta && !vertex_header));
  assign vertex_open = !vertex_valid || vertex_taken;

  // Vertex stage: the next delta of the piece being read, else the header of
  // the held piece or of one being placed into an empty hold. A piece that
  // maps its indices reads its header only once the field stage has no
  // other mapped piece to finish, so that the map is free.
  assign delta_read = advance && vertex_open && source_left != 4'd0 && pick_valid;
  assign held_read_now = held_valid && !held_read;
  assign direct_read = place_go && !held_valid;
  assign header_from_held = held_read_now;
  assign header_read = advance
                       && vertex_open
                       && source_left == 4'd0
                       && (held_read_now || direct_read)
                       && !(header_from_held ? held_link : entry_link)
                       && (!(header_from_held ? held_start_triangle != 2'd0 : !piece_opening)
                           || !(form_active && form_mapped) || form_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_read <= 1'b0;
    end else if (header_read || held_start || place_go) begin
      held_read <= header_read;
    end
  end

  assign vertex_index = delta_read ? ring_add(source_entry, pick_number)
                                   : ring_add(header_from_held ? held_entry : summary_entry,
                                              header_from_held ? held_base : place_base);
  assign vertex_free = (delta_read || header_read)
                       && {1'b0, vertex_last} < (delta_read ? source_end : (header_from_held ? held_end : place_end));

  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_valid <= 1'b0;
      vertex_header <= 1'b0;
    end else if (delta_read || header_read || vertex_taken) begin
      vertex_valid <= delta_read || header_read;
      vertex_header <= header_read;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_read || header_read) begin
      vertex_value <= vertex_data;
    end
  end

  // Delta source: loaded with a header read, counted down by delta reads
  always_ff @(posedge clk) begin
    if (rst) begin
      source_left <= 4'd0;
    end else if (header_read || delta_read) begin
      source_left <= header_read ? (header_from_held ? held_count : place_count) - 4'd1 : source_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_entry <= 4'd0;
      source_end <= 3'd1;
      source_mapped <= 1'b0;
    end else if (header_read) begin
      source_entry <= header_from_held ? held_entry : summary_entry;
      source_end <= header_from_held ? held_end : place_end;
      source_mapped <= header_from_held ? held_start_triangle != 2'd0 : !piece_opening;
    end
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  // A piece of start 0 takes its deltas in list order. A piece of a later
  // start takes them in the order in which they first appear from its first
  // triangle on: each cycle the walk takes the first position of the
  // current record whose vertex it has not seen, and moves to the next
  // record when none is left. The map gives each vertex's index in the
  // piece for its triangle fields.

  logic          walk_start;
  logic          walk_step;
  logic [2:0]    start_at;
  logic [11:0]   start_seen;
  logic [2:0]    walk_at;
  logic [11:0]   walk_seen;
  logic [3:0]    walk_count;
  logic [5:0]    start_choice;
  logic [5:0]    step_choice;
  logic          found;
  logic [3:0]    found_number;
  logic          more;
  logic [3:0]    pick_count;

  // First position of a record whose vertex is not yet seen, as
  // {found, more, number}, where more marks a further unseen vertex
  function automatic logic [5:0] walk_choice(input logic [11:0] data, input logic [11:0] seen_bits);
    logic [15:0] seen_read;
    logic [3:0]  position [3];
    logic        unseen [3];
    logic        any;
    logic [1:0]  at;
    logic [3:0]  number;
    logic        further;
    seen_read = {4'd0, seen_bits};
    for (int p = 0; p < 3; p++) begin
      position[p] = data[4*p +: 4];
      unseen[p] = position[p] < 4'(ENTRIES) && !seen_read[position[p]];
    end
    any = 1'b0;
    at = 2'd0;
    number = 4'd0;
    for (int p = 2; p >= 0; p--) begin
      if (unseen[p]) begin
        any = 1'b1;
        at = 2'(p);
        number = position[p];
      end
    end
    further = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (unseen[p] && 2'(p) > at && position[p] != number) begin
        further = 1'b1;
      end
    end
    return {any, further, number};
  endfunction

  // The choice at a piece's first record and the choice at the walk's own
  // record are formed side by side, since the header read that selects
  // between them comes late in the cycle
  assign walk_start = header_read;
  assign walk_step = !walk_start && (delta_read || !pick_valid) && source_left > 4'(delta_read) && source_mapped;
  assign start_at = header_from_held ? held_record : place_record;
  assign start_seen = 12'd1 << (header_from_held ? held_base : place_base);
  assign start_index = start_at;
  assign walk_index = walk_record;
  assign start_choice = walk_choice(start_data, start_seen);
  assign step_choice = walk_choice(walk_data, seen);
  assign walk_at = walk_start ? start_at : walk_record;
  assign walk_seen = walk_start ? start_seen : seen;
  assign walk_count = walk_start ? 4'd1 : pick_count;
  assign {found, more, found_number} = walk_start ? start_choice : step_choice;

  logic          walk_picks;
  logic          mapped_start;

  assign mapped_start = walk_start && (header_from_held ? held_start_triangle != 2'd0 : !piece_opening);
  // A mapped piece of one vertex finds nothing in its first record, so its
  // start needs no test of the piece's count
  assign walk_picks = mapped_start || walk_step;

  // Each register has one enable and one select: a start of the walk at
  // start 0 begins with list index 1, a pick takes the walk's choice, and a
  // delta read of a start-0 piece steps the index
  logic          pick_step;

  assign pick_step = walk_start || walk_picks || delta_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_number <= 4'd0;
    end else if (pick_step) begin
      pick_valid <= walk_picks ? found : (walk_start || pick_valid);
      pick_number <= walk_picks ? found_number : (walk_start ? 4'd1 : pick_number + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_record <= 3'd0;
      seen <= 12'd0;
      pick_count <= 4'd0;
    end else if (walk_picks) begin
      walk_record <= (found && more) ? walk_at : walk_at + 3'd1;
      seen <= walk_seen | (found ? 12'd1 << found_number : 12'd0);
      pick_count <= walk_count + 4'(found);
    end
  end

  assign map_next = walk_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        map[i] <= 4'd0;
      end else if (mapped_start && (header_from_held ? held_base : place_base) == 4'(i)) begin
        map[i] <= 4'd0;
      end else if (walk_picks && found && found_number == 4'(i)) begin
        map[i] <= map_next;
      end
    end
  end

  // ==========================================================================
  // Field forming
  // ==========================================================================

  function automatic logic [31:0] width_mask(input logic [1:0] code);
    case (code)
      2'd0: return 32'h0000_0000;
      2'd1: return 32'h0000_00ff;
      2'd2: return 32'h0000_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic logic [7:0] width_bits(input logic [1:0] code);
    case (code)
      2'd0: return 8'd0;
      2'd1: return 8'd8;
      2'd2: return 8'd16;
      default: return 8'd32;
    endcase
  endfunction

  // Indices 12 to 15 never occur and map to zero
  logic [3:0]    map_read [16];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      map_read[i] = map[i];
    end
    for (int i = ENTRIES; i < 16; i++) begin
      map_read[i] = 4'd0;
    end
  end

  // Delta field packing
  logic [95:0]   delta;
  logic [127:0]  delta_field;
  logic [7:0]    delta_length;

  always_comb begin
    logic [127:0] part_x;
    logic [127:0] part_y;
    logic [127:0] part_z;
    for (int a = 0; a < 3; a++) begin
      delta[32*a +: 32] = vertex_value[32*a +: 32] - form_base[32*a +: 32];
    end
    part_x = {96'd0, delta[31:0] & width_mask(form_codes[1:0])};
    part_y = {96'd0, delta[63:32] & width_mask(form_codes[3:2])};
    part_z = {96'd0, delta[95:64] & width_mask(form_codes[5:4])};
    case (form_codes[1:0])
      2'd0: part_y = part_y;
      2'd1: part_y = part_y << 8;
      2'd2: part_y = part_y << 16;
      default: part_y = part_y << 32;
    endcase
    case (form_codes[3:0])
      4'b0000: part_z = part_z;
      4'b0001, 4'b0100: part_z = part_z << 8;
      4'b0010, 4'b1000, 4'b0101: part_z = part_z << 16;
      4'b0110, 4'b1001: part_z = part_z << 24;
      4'b0011, 4'b1100, 4'b1010: part_z = part_z << 32;
      4'b0111, 4'b1101: part_z = part_z << 40;
      4'b1011, 4'b1110: part_z = part_z << 48;
      default: part_z = part_z << 64;
    endcase
    delta_field = part_x | part_y | part_z;
    delta_length = width_bits(form_codes[1:0])
                   + width_bits(form_codes[3:2])
                   + width_bits(form_codes[5:4]);
  end

  // Header and link fields (spec 8.1)
  logic [127:0]  header_field;

  always_comb begin
    if (held_link) begin
      header_field = {55'd0, held_target, 31'd0, 1'b1};
    end else begin
      header_field = {vertex_value,
                      18'd0,
                      held_continued,
                      held_codes,
                      held_count - 4'd1,
                      2'(held_take - 3'd1),
                      1'b0};
    end
  end

  // Triangle field, with the indices of a mapped piece taken through the map
  logic [127:0]  triangle_field;

  assign triangle_field = {84'd0,
                           record_data[43:12],
                           form_mapped ? map_read[record_data[11:8]] : record_data[11:8],
                           form_mapped ? map_read[record_data[7:4]] : record_data[7:4],
                           form_mapped ? map_read[record_data[3:0]] : record_data[3:0]};

  // Field stage state
  logic          form_go;

  assign form_go = advance && (header_go || (form_delta && vertex_valid && !vertex_header) || form_triangle);
  assign record_pop = advance && form_triangle;

  always_ff @(posedge clk) begin
    if (rst) begin
      form_active <= 1'b0;
    end else if (header_go || (form_go && form_triangle)) begin
      form_active <= header_go ? !held_link : !form_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      form_deltas <= 4'd0;
    end else if (header_go || (form_go && form_delta)) begin
      form_deltas <= header_go ? held_count - 4'd1 : form_deltas - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      form_triangles <= 3'd0;
    end else if (header_go || (form_go && form_triangle)) begin
      form_triangles <= header_go ? held_take : form_triangles - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      form_codes <= 6'd0;
      form_block <= 7'd0;
      form_treelet <= 1'b0;
      form_end_block <= 1'b0;
      form_blk_end <= 1'b0;
      form_mapped <= 1'b0;
    end else if (header_go) begin
      form_codes <= held_codes;
      form_block <= held_block;
      form_treelet <= held_treelet;
      form_end_block <= held_end_block;
      form_blk_end <= held_blk_end;
      form_mapped <= held_start_triangle != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_go && !held_link) begin
      form_base <= vertex_value;
    end
  end

  // Field register
  logic          field_valid;
  logic [127:0]  field_data;
  logic [7:0]    field_length;
  logic          field_first;
  logic [2:0]    field_slot;
  logic          field_end_block;
  logic          field_blk_end;
  logic [6:0]    field_block;
  logic          field_treelet;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
    end else if (advance) begin
      field_valid <= form_go;
    end
  end

  always_ff @(posedge clk) begin
    if (form_go) begin
      if (header_go) begin
        field_data <= header_field;
        field_length <= 8'd128;
        field_end_block <= held_link && held_end_block;
        field_blk_end <= held_link && held_blk_end;
        field_block <= held_block;
        field_treelet <= held_treelet;
      end else begin
        field_data <= form_delta ? delta_field : triangle_field;
        field_length <= form_delta ? delta_length : 8'd48;
        field_end_block <= form_last && form_end_block;
        field_blk_end <= form_last && form_blk_end;
        field_block <= form_block;
        field_treelet <= form_treelet;
      end
      field_first <= header_go;
    end
    if (header_go) begin
      field_slot <= held_slot;
    end
  end

  // ==========================================================================
  // Block packing
  // ==========================================================================

  leaf_pack u_leaf_pack (
    .clk               (clk),
    .rst               (rst),
    .field_valid       (field_valid),
    .field_ready       (advance),
    .field_data        (field_data),
    .field_length      (field_length),
    .field_first       (field_first),
    .field_slot        (field_slot),
    .field_close       (header_go && held_move),
    .field_end_block   (field_end_block),
    .field_blk_end     (field_blk_end),
    .field_block       (field_block),
    .field_treelet     (field_treelet),
    .blk_valid         (blk_valid),
    .blk_low_taken     (blk_low_taken),
    .blk_ready         (blk_ready),
    .blk_data          (blk_data),
    .blk_index         (blk_index),
    .blk_slot          (blk_slot),
    .blk_end           (blk_end)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Reset seen
  // The flag is of a two-state type, so it starts at 0 even from a random
  // start state. Only the checks read it, so synthesis drops it.
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (tri_rd_data_valid == tag_read[2])
        else $error("leaf_comp: triangle data without a matching read");
      assert (!(leaf_valid && !leaf_link && (leaf_count == 3'd0 || leaf_count > 3'd4)))
        else $error("leaf_comp: leaf count outside 1 to 4");
    end
  end

  // A lone one-triangle leaf, read with the unit otherwise empty, merges its
  // last field by the 12th cycle counted from its read grant (spec 11.5)
  // unless contention meets it: a read waiting for the port, a position not
  // taken, or a field held by the line. Its last field is its only triangle
  // field, the first formed after the read. The counter lives in the check's
  // own code, which synthesis drops, and it is kept free of branches.
  logic lone_read;
  logic lone_quiet;

  assign lone_read = tri_rd_valid && tri_rd_grant
                     && queue_count == 2'd1 && !entry_link && entry_count == 3'd1 && read_next == 2'd0
                     && !summary_valid && !scan_done && !held_valid && !form_active && !vertex_valid
                     && source_left == 4'd0;
  assign lone_quiet = (!tri_rd_valid || tri_rd_grant)
                      && (!pos_valid || pos_ready)
                      && (!field_valid || advance);

  always @(posedge clk) begin : lone_latency
    int unsigned age;
    bit          formed;
    bit          follow;
    follow = !rst && lone_quiet && !(formed && field_valid && advance) && (lone_read || age != 0);
    age = int'(follow) * (int'(lone_read) + int'(!lone_read) * (age + 1));
    formed = follow && !lone_read && (formed || record_pop);
    assert (!reset_seen || age < 12)
      else $error("leaf_comp: lone one-triangle leaf over 12 cycles");
  end

endmodule
