// ============================================================================
// leaf_comp.sv
// Leaf reads, vertex scan, placement and field forming
// ============================================================================

// No triangle is kept after its scan. The vertex store holds the vertex
// lists of the pieces from the one whose fields are being formed to the one
// being scanned. A piece is placed as soon as it is scanned, before any of its
// fields is formed (spec 8.3). The rest of a split leaf is read again and
// scanned as a piece of its own.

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
  logic [6:0]    entry_first;
  logic [2:0]    entry_count;
  logic [2:0]    entry_format;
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

  // The fields that steer the placement are reset, since the placement
  // looks at entry 0 while the queue is empty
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
      if (push && push_position == 2'(i)) begin
        queue_slot[i] <= leaf_slot;
        queue_first[i] <= leaf_first;
        queue_format[i] <= leaf_format;
        queue_target[i] <= leaf_target;
      end else if (entry_release && i < QUEUE - 1) begin
        queue_slot[i] <= queue_slot[i+1];
        queue_first[i] <= queue_first[i+1];
        queue_format[i] <= queue_format[i+1];
        queue_target[i] <= queue_target[i+1];
      end
    end
  end

  assign entry_valid = queue_count != 2'd0;
  assign entry_link = queue_link[0];
  assign entry_end = queue_end[0];
  assign entry_slot = queue_slot[0];
  assign entry_first = queue_first[0];
  assign entry_count = queue_count_triangles[0];
  assign entry_format = queue_format[0];
  assign entry_target = queue_target[0];

  // ==========================================================================
  // Triangle reads
  // ==========================================================================

  // Reads of a piece are spaced so that each triangle arrives as the scan
  // takes the last vertex it needs from the one before: two cycles after a
  // piece's first triangle, three after any other, and four after a piece's
  // last. Each read claims three entries of the vertex store. Once the piece
  // at the head is read, the first piece of the next entry is read and
  // scanned ahead; a split of the head piece cancels that work.

  logic [1:0]    piece_start;
  logic [2:0]    read_next;
  logic [2:0]    ahead_next;
  logic [3:0]    claim;
  logic [3:0]    record_claim;
  logic [1:0]    gap;
  logic          request_valid;
  logic [7:0]    request_addr;
  logic          request_first;
  logic          request_last;
  logic [2:0]    request_format;
  logic          read_head;
  logic          read_ahead;
  logic          read_issue;
  logic          request_taken;
  logic          trim;

  assign read_head = entry_valid
                     && !entry_link
                     && read_next < entry_count;
  // The read-ahead takes the first entry after the head that is not a link
  logic [1:0]    ahead;
  logic          ahead_slot;
  logic [6:0]    ahead_first;
  logic [2:0]    ahead_count;
  logic [2:0]    ahead_format;

  always_comb begin
    if (queue_count >= 2'd2 && !queue_link[1]) begin
      ahead = 2'd1;
    end else if (queue_count == 2'd3 && !queue_link[2]) begin
      ahead = 2'd2;
    end else begin
      ahead = 2'd0;
    end
  end

  // The read-ahead fields are used only while ahead is 1 or 2
  assign ahead_slot = (ahead == 2'd2) ? queue_slot[2] : queue_slot[1];
  assign ahead_first = (ahead == 2'd2) ? queue_first[2] : queue_first[1];
  assign ahead_count = (ahead == 2'd2) ? queue_count_triangles[2] : queue_count_triangles[1];
  assign ahead_format = (ahead == 2'd2) ? queue_format[2] : queue_format[1];

  assign read_ahead = entry_valid
                      && !read_head
                      && ahead != 2'd0
                      && ahead_next < ahead_count;
  assign read_issue = (read_head || read_ahead)
                      && !trim
                      && !request_valid
                      && gap <= 2'd1
                      && claim <= 4'(ENTRIES - 3)
                      && record_claim <= 4'd7;
  assign request_taken = request_valid && tri_rd_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      gap <= 2'd0;
    end else begin
      if (read_issue) begin
        request_valid <= 1'b1;
      end else if (request_taken || trim) begin
        request_valid <= 1'b0;
      end
      if (request_taken) begin
        gap <= request_last ? 2'd3 : (request_first ? 2'd1 : 2'd2);
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_addr <= 8'd0;
    end else if (read_issue && read_head) begin
      request_addr <= {entry_slot, entry_first + 7'(read_next)};
    end else if (read_issue) begin
      request_addr <= {ahead_slot, ahead_first + 7'(ahead_next)};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue && read_head) begin
      request_first <= read_next[1:0] == piece_start;
      request_last <= read_next == entry_count - 3'd1;
      request_format <= entry_format;
    end else if (read_issue) begin
      request_first <= ahead_next == 3'd0;
      request_last <= ahead_next == ahead_count - 3'd1;
      request_format <= ahead_format;
    end
  end

  assign tri_rd_valid = request_valid;
  assign tri_rd_addr = request_addr;

  // Read tags, aligned with the data three cycles after the grant. A cancel
  // drops the tags, and the data of a dropped read is ignored.
  logic          tag_read  [3];
  logic          tag_valid [3];
  logic          tag_first [3];
  logic          tag_last  [3];
  logic [2:0]    tag_format [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        tag_read[i] <= 1'b0;
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_read[0] <= request_taken;
      tag_read[1] <= tag_read[0];
      tag_read[2] <= tag_read[1];
      tag_valid[0] <= request_taken && !trim;
      tag_valid[1] <= tag_valid[0] && !trim;
      tag_valid[2] <= tag_valid[1] && !trim;
    end
  end

  always_ff @(posedge clk) begin
    tag_first[0] <= request_first;
    tag_last[0] <= request_last;
    tag_format[0] <= request_format;
    for (int i = 1; i < 3; i++) begin
      tag_first[i] <= tag_first[i-1];
      tag_last[i] <= tag_last[i-1];
      tag_format[i] <= tag_format[i-1];
    end
  end

  // ==========================================================================
  // Vertex scan
  // ==========================================================================

  logic          step_shared;
  logic          shared_return;
  logic          scan_valid;
  logic [5:0]    scan_widths;
  logic [15:0]   scan_slots;
  logic [15:0]   scan_extra;
  logic [3:0]    vertex_head;
  logic [95:0]   vertex_data;
  logic [2:0]    record_head;
  logic [43:0]   record_data;
  logic [3:0]    scan_entry;
  logic [2:0]    scan_record;
  logic          out_take;
  logic [3:0]    trim_vertex_tail;
  logic [2:0]    trim_record_tail;

  vertex_scan u_vertex_scan (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (tag_valid[2]),
    .in_triangle      (tri_rd_data),
    .in_first         (tag_first[2]),
    .in_last          (tag_last[2]),
    .in_sharing       (tag_format[2][0]),
    .in_minimum       (tag_format[2][2:1]),
    .cancel           (trim),
    .step_shared      (step_shared),
    .out_valid        (scan_valid),
    .out_take         (out_take),
    .out_widths       (scan_widths),
    .out_slots        (scan_slots),
    .out_extra        (scan_extra),
    .out_entry        (scan_entry),
    .out_record       (scan_record),
    .vertex_head      (vertex_head),
    .vertex_data      (vertex_data),
    .record_head      (record_head),
    .record_data      (record_data),
    .trim             (trim),
    .trim_vertex_tail (trim_vertex_tail),
    .trim_record_tail (trim_record_tail)
  );

  // ==========================================================================
  // Placement
  // ==========================================================================

  // A piece is placed as soon as it is scanned and the piece ahead of it is
  // placed. One placed piece can wait for the field sequence; when the
  // sequence is idle the placed piece starts at once.

  logic [2:0]    slot_state;
  logic [6:0]    block_state;
  logic          advance;
  logic          sequence_active;
  logic          held_valid;
  logic          held_start;
  logic          direct_start;

  logic          piece_ready;
  logic          piece_opening;
  logic [2:0]    piece_count;
  logic [1:0]    piece_last;
  logic [3:0]    slots [4];
  logic [3:0]    extra [4];
  logic          fits_here [4];
  logic          fits_fresh [4];

  assign piece_ready = entry_valid && (entry_link || scan_valid);
  assign piece_opening = piece_start == 2'd0;
  assign piece_count = entry_count - {1'b0, piece_start};
  assign piece_last = 2'(piece_count - 3'd1);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slots[k] = scan_slots[4*k +: 4];
      extra[k] = scan_extra[4*k +: 4];
      fits_here[k] = {1'b0, slot_state} + {1'b0, slots[k]} <= 5'd8;
      fits_fresh[k] = slots[k] <= 4'd8;
    end
  end

  // Decision for the piece at the head of the entry (spec 8.3)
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
  assign out_take = place_go && !entry_link;

  logic [3:0]    take_extra;

  assign take_extra = extra[2'(place_take - 3'd1)];

  // Split: the store drops the vertices and triangles after the prefix, and
  // everything read ahead
  assign trim = place_go && !place_whole;
  assign trim_vertex_tail = ring_add(scan_entry, take_extra + 4'd1);
  assign trim_record_tail = scan_record + place_take;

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

  // Piece state of the entry at the head and of the read-ahead. The start of
  // the head piece has a block of its own: a release and a split are
  // exclusive, and two exclusive branches in one chain leave the equivalence
  // reference a select with an unknown default.
  always_ff @(posedge clk) begin
    if (rst || entry_release) begin
      piece_start <= 2'd0;
    end else if (trim) begin
      piece_start <= piece_start + 2'(place_take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_next <= 3'd0;
      ahead_next <= 3'd0;
    end else if (entry_release) begin
      if (ahead == 2'd1) begin
        read_next <= ahead_next + 3'(read_issue && read_ahead);
        ahead_next <= 3'd0;
      end else begin
        read_next <= 3'd0;
        ahead_next <= ahead_next + 3'(read_issue && read_ahead);
      end
    end else if (trim) begin
      read_next <= {1'b0, piece_start + 2'(place_take)};
      ahead_next <= 3'd0;
    end else if (read_issue && read_head) begin
      read_next <= read_next + 3'd1;
    end else if (read_issue) begin
      ahead_next <= ahead_next + 3'd1;
    end
  end

  // Placed piece waiting for the field sequence
  logic          held_link;
  logic [40:0]   held_target;
  logic [2:0]    held_take;
  logic [3:0]    held_extra;
  logic [5:0]    held_widths;
  logic          held_continued;
  logic [2:0]    held_slot;
  logic [6:0]    held_block;
  logic          held_move;
  logic          held_end_block;
  logic          held_blk_end;
  logic          held_treelet;

  assign held_start = held_valid && !sequence_active && advance;
  assign direct_start = place_go && !held_valid && !sequence_active && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (place_go && !direct_start) begin
      held_valid <= 1'b1;
    end else if (held_start) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (place_go && !direct_start) begin
      held_link <= entry_link;
      held_target <= entry_target;
      held_take <= place_take;
      held_extra <= take_extra;
      held_widths <= scan_widths;
      held_continued <= !place_whole;
      held_slot <= place_slot;
      held_block <= place_block;
      held_move <= place_move;
      held_end_block <= place_end_block;
      held_blk_end <= place_blk_end;
      held_treelet <= entry_slot;
    end
  end

  // ==========================================================================
  // Field sequence
  // ==========================================================================

  // The header or link field of a placed piece, then its deltas and its
  // triangles
  logic          start;
  logic          start_link;
  logic [40:0]   start_target;
  logic [2:0]    start_take;
  logic [3:0]    start_extra;
  logic [5:0]    start_widths;
  logic          start_continued;
  logic [2:0]    start_slot;
  logic [6:0]    start_block;
  logic          start_move;
  logic          start_end_block;
  logic          start_blk_end;
  logic          start_treelet;

  assign start = held_start || direct_start;
  assign start_link = held_valid ? held_link : entry_link;
  assign start_target = held_valid ? held_target : entry_target;
  assign start_take = held_valid ? held_take : place_take;
  assign start_extra = held_valid ? held_extra : take_extra;
  assign start_widths = held_valid ? held_widths : scan_widths;
  assign start_continued = held_valid ? held_continued : !place_whole;
  assign start_slot = held_valid ? held_slot : place_slot;
  assign start_block = held_valid ? held_block : place_block;
  assign start_move = held_valid ? held_move : place_move;
  assign start_end_block = held_valid ? held_end_block : place_end_block;
  assign start_blk_end = held_valid ? held_blk_end : place_blk_end;
  assign start_treelet = held_valid ? held_treelet : entry_slot;

  logic [3:0]    deltas_left;
  logic [2:0]    triangles_left;
  logic [5:0]    sequence_widths;
  logic [6:0]    sequence_block;
  logic          sequence_treelet;
  logic          sequence_end_block;
  logic          sequence_blk_end;
  logic          issue_delta;
  logic          issue_triangle;
  logic          issue_last;
  logic          header_go;
  logic          head_advance;

  assign header_go = start && !start_link;
  assign issue_delta = sequence_active && deltas_left != 4'd0;
  assign issue_triangle = sequence_active && deltas_left == 4'd0;
  assign issue_last = issue_triangle && triangles_left == 3'd1;
  assign head_advance = advance && (header_go || issue_delta);

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
      vertex_head <= 4'd0;
      record_head <= 3'd0;
    end else if (advance) begin
      if (header_go) begin
        sequence_active <= 1'b1;
      end else if (issue_last) begin
        sequence_active <= 1'b0;
      end
      if (header_go || issue_delta) begin
        vertex_head <= ring_add(vertex_head, 4'd1);
      end
      if (issue_triangle) begin
        record_head <= record_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      deltas_left <= header_go ? start_extra : deltas_left - 4'd1;
    end
    if (advance && (header_go || issue_triangle)) begin
      triangles_left <= header_go ? start_take : triangles_left - 3'd1;
    end
    if (advance && header_go) begin
      sequence_widths <= start_widths;
      sequence_block <= start_block;
      sequence_treelet <= start_treelet;
      sequence_end_block <= start_end_block;
      sequence_blk_end <= start_blk_end;
    end
  end

  // Store claims: three vertices and one triangle record per read, returned
  // by shared vertices and by fields. A split keeps the entries from the head
  // to the end of the prefix and drops the rest; at least the prefix's base
  // is kept, so a distance of zero means a full ring.
  logic [3:0]    kept;

  always_comb begin
    logic [4:0] distance;
    distance = {1'b0, trim_vertex_tail} - {1'b0, vertex_head};
    if (trim_vertex_tail <= vertex_head) begin
      distance = distance + 5'(ENTRIES);
    end
    kept = distance[3:0];
  end

  // A shared vertex returns its claim a cycle late, which only delays a read
  always_ff @(posedge clk) begin
    if (rst) begin
      shared_return <= 1'b0;
    end else begin
      shared_return <= step_shared && !trim;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim <= 4'd0;
      record_claim <= 4'd0;
    end else if (trim) begin
      claim <= kept - 4'(head_advance);
      record_claim <= {1'b0, trim_record_tail - record_head} - 4'(advance && issue_triangle);
    end else begin
      claim <= claim
               + (read_issue ? 4'd3 : 4'd0)
               - 4'(shared_return)
               - 4'(head_advance);
      record_claim <= record_claim
                      + 4'(read_issue)
                      - 4'(advance && issue_triangle);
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

  // Delta field packing
  logic [127:0]  delta_field;
  logic [7:0]    delta_length;

  always_comb begin
    logic [127:0] part_x;
    logic [127:0] part_y;
    logic [127:0] part_z;
    part_x = {96'd0, vertex_data[31:0] & width_mask(sequence_widths[1:0])};
    part_y = {96'd0, vertex_data[63:32] & width_mask(sequence_widths[3:2])};
    part_z = {96'd0, vertex_data[95:64] & width_mask(sequence_widths[5:4])};
    case (sequence_widths[1:0])
      2'd0: part_y = part_y;
      2'd1: part_y = part_y << 8;
      2'd2: part_y = part_y << 16;
      default: part_y = part_y << 32;
    endcase
    case (sequence_widths[3:0])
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
    delta_length = width_bits(sequence_widths[1:0])
                   + width_bits(sequence_widths[3:2])
                   + width_bits(sequence_widths[5:4]);
  end

  // Header and link fields (spec 8.1)
  logic [127:0]  header_field;

  always_comb begin
    if (start_link) begin
      header_field = {55'd0, start_target, 31'd0, 1'b1};
    end else begin
      header_field = {vertex_data,
                      18'd0,
                      start_continued,
                      start_widths,
                      start_extra,
                      2'(start_take - 3'd1),
                      1'b0};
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
      field_valid <= start || sequence_active;
    end
  end

  // A start and a field of the sequence are exclusive, so the register has
  // one enable and a two-way select, for the same reason as the piece start
  logic          field_load;
  logic [127:0]  sequence_data;
  logic [7:0]    sequence_length;

  assign field_load = start || (advance && sequence_active);
  assign sequence_data = issue_delta ? delta_field : {84'd0, record_data};
  assign sequence_length = issue_delta ? delta_length : 8'd48;

  always_ff @(posedge clk) begin
    if (field_load) begin
      field_data <= start ? header_field : sequence_data;
      field_length <= start ? 8'd128 : sequence_length;
      field_first <= start;
      field_end_block <= start ? start_link && start_end_block : issue_last && sequence_end_block;
      field_blk_end <= start ? start_link && start_blk_end : issue_last && sequence_blk_end;
      field_block <= start ? start_block : sequence_block;
      field_treelet <= start ? start_treelet : sequence_treelet;
    end
    if (start) begin
      field_slot <= start_slot;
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
    .field_close       (start && start_move),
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

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (tri_rd_data_valid == tag_read[2])
        else $error("leaf_comp: triangle data without a matching read");
      assert (!(leaf_valid && !leaf_link && (leaf_count == 3'd0 || leaf_count > 3'd4)))
        else $error("leaf_comp: leaf count outside 1 to 4");
      assert (claim <= 4'(ENTRIES) && record_claim <= 4'd8)
        else $error("leaf_comp: vertex store over-claimed");
    end
  end

endmodule
