// ============================================================================
// vertex_scan.sv
// Vertex store, shared vertices and entry summaries
// ============================================================================

// The store keeps the vertices of every entry from its scan until the field
// sequence has read them for the last piece that uses them, in one ring of
// twelve entries, with the triangle records in a ring of eight. Vertices are
// compared one per cycle (spec 8.2, 11.2). Besides the entry's own widths and
// counts, the scan keeps those of the entry made of triangles k onwards for
// k = 1 to 3, so a split remainder needs no second scan.

module vertex_scan (
  input  logic          clk,
  input  logic          rst,

  // Triangle in the read register and its tags
  input  logic          in_valid,
  input  logic [319:0]  in_triangle,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [1:0]    in_index,
  input  logic          in_single,
  input  logic          in_sharing,
  input  logic [1:0]    in_minimum,
  output logic          waiting,
  output logic          entering,

  // Entry summary, held until taken
  output logic          scan_done,
  input  logic          scan_take,
  output logic [23:0]   sum_codes,
  output logic [39:0]   sum_counts,
  output logic [3:0]    sum_entry,
  output logic [2:0]    sum_record,

  // Store reads and release by the field sequence
  input  logic [3:0]    vertex_index,
  output logic [95:0]   vertex_data,
  output logic [1:0]    vertex_last,
  input  logic          vertex_free,
  input  logic [3:0]    free_index,

  // Record reads and release
  output logic [43:0]   record_data,
  input  logic [2:0]    walk_index,
  output logic [11:0]   walk_data,
  input  logic [2:0]    start_index,
  output logic [11:0]   start_data,
  input  logic [2:0]    base_index,
  output logic [3:0]    base_data,
  input  logic          record_pop
);

  localparam int ENTRIES = 12;
  localparam int RECORDS = 8;

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    return (entry == 4'(ENTRIES - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  // Width flags of one difference: nonzero, over 8 bits, over 16 bits per axis
  function automatic logic [8:0] range_flags(input logic [95:0] minuend, input logic [95:0] subtrahend);
    logic [8:0]  flags;
    logic [31:0] delta;
    for (int a = 0; a < 3; a++) begin
      delta = minuend[32*a +: 32] - subtrahend[32*a +: 32];
      flags[a] = delta != 32'd0;
      flags[3 + a] = !((&delta[31:7]) || !(|delta[31:7]));
      flags[6 + a] = !((&delta[31:15]) || !(|delta[31:15]));
    end
    return flags;
  endfunction

  // Width codes from flags, at least the minimum code
  function automatic logic [5:0] width_codes(input logic [8:0] flags, input logic [1:0] minimum);
    logic [5:0] codes;
    for (int a = 0; a < 3; a++) begin
      if (flags[6 + a]) begin
        codes[2*a +: 2] = 2'd3;
      end else if (flags[3 + a]) begin
        codes[2*a +: 2] = 2'd2;
      end else if (flags[a]) begin
        codes[2*a +: 2] = 2'd1;
      end else begin
        codes[2*a +: 2] = 2'd0;
      end
      if (minimum > codes[2*a +: 2]) begin
        codes[2*a +: 2] = minimum;
      end
    end
    return codes;
  endfunction

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The triangle stays in the read register until it enters the feed; the
  // read stage issues no read whose data could overwrite it.
  logic          wait_valid;
  logic          wait_first;
  logic          wait_last;
  logic [1:0]    wait_index;
  logic          wait_single;
  logic          wait_sharing;
  logic [1:0]    wait_minimum;

  logic          now_first;
  logic          now_last;
  logic [1:0]    now_index;
  logic          now_single;
  logic          now_sharing;
  logic [1:0]    now_minimum;
  logic [95:0]   arriving [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      arriving[i] = in_triangle[96*i +: 96];
    end
  end

  assign waiting = in_valid || wait_valid;
  assign now_first = in_valid ? in_first : wait_first;
  assign now_last = in_valid ? in_last : wait_last;
  assign now_index = in_valid ? in_index : wait_index;
  assign now_single = in_valid ? in_single : wait_single;
  assign now_sharing = in_valid ? in_sharing : wait_sharing;
  assign now_minimum = in_valid ? in_minimum : wait_minimum;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= waiting && !entering;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      wait_first <= in_first;
      wait_last <= in_last;
      wait_index <= in_index;
      wait_single <= in_single;
      wait_sharing <= in_sharing;
      wait_minimum <= in_minimum;
    end
  end

  // ==========================================================================
  // Feed
  // ==========================================================================

  // A triangle enters with vertex 0 going to the compare stage; vertices 1
  // and 2 follow from the holds. Vertex 0 of triangles 0 to 2 becomes the
  // base of its start as it enters.

  logic [95:0]   hold_first;
  logic [95:0]   hold_second;
  logic [31:0]   hold_primitive;
  logic [1:0]    feed_left;
  logic [1:0]    feed_index;
  logic          feed_last;
  logic          feed_sharing;
  logic          feed_fast;
  logic [95:0]   base [3];

  logic          step_valid;
  logic [95:0]   step_vertex;
  logic [1:0]    step_corner;
  logic [1:0]    step_index;
  logic          step_last;
  logic          step_sharing;
  logic          step_fast;

  logic          compare_go;
  logic          step_free;
  logic          feed_step;
  logic          scan_busy;
  logic [95:0]   feed_vertex;
  logic [1:0]    feed_corner;
  logic [1:0]    feed_vertex_index;
  logic [8:0]    inner_first;
  logic [8:0]    inner_second;
  logic          inner_one;
  logic          inner_two;
  logic [1:0]    single_count;
  logic          single_room;
  logic          fast;

  assign step_free = !step_valid || compare_go;
  assign entering = waiting
                    && feed_left == 2'd0
                    && step_free
                    && (!now_first || !scan_busy || scan_take);
  assign feed_step = step_free && feed_left != 2'd0;

  // The vertex offered to the compare stage depends only on the feed's own
  // state, so that the stall reaches the step register's enable alone
  always_comb begin
    if (feed_left == 2'd0) begin
      feed_vertex = arriving[0];
      feed_corner = 2'd0;
      feed_vertex_index = now_index;
    end else if (feed_left == 2'd2) begin
      feed_vertex = hold_first;
      feed_corner = 2'd1;
      feed_vertex_index = feed_index;
    end else begin
      feed_vertex = hold_second;
      feed_corner = 2'd2;
      feed_vertex_index = feed_index;
    end
  end

  // Inner differences of the entering triangle, and the one-triangle count
  assign inner_first = range_flags(arriving[1], arriving[0]);
  assign inner_second = range_flags(arriving[2], arriving[0]);
  assign inner_one = |inner_first[2:0];
  assign inner_two = |inner_second[2:0] && arriving[2] != arriving[1];
  assign single_count = now_sharing ? 2'd1 + 2'(inner_one) + 2'(inner_two) : 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_left <= 2'd0;
    end else if (entering || feed_step) begin
      feed_left <= entering ? 2'd2 : feed_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entering) begin
      hold_first <= arriving[1];
      hold_second <= arriving[2];
      hold_primitive <= in_triangle[319:288];
      feed_index <= now_index;
      feed_last <= now_last;
      feed_sharing <= now_sharing;
      feed_fast <= fast;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (entering && now_index == 2'(k)) begin
        base[k] <= arriving[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (step_free) begin
      step_valid <= entering || feed_step;
    end
  end

  always_ff @(posedge clk) begin
    if (entering || feed_step) begin
      step_vertex <= feed_vertex;
      step_corner <= feed_corner;
      step_index <= feed_vertex_index;
      step_last <= (entering ? now_last : feed_last) && feed_corner == 2'd2;
      step_sharing <= entering ? now_sharing : feed_sharing;
      step_fast <= entering ? fast : feed_fast;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [95:0]        entry_vertex [ENTRIES];
  logic [3:0]         entry_number [ENTRIES];
  logic [1:0]         entry_last   [ENTRIES];
  logic               entry_member [ENTRIES];
  logic               entry_done   [ENTRIES];
  logic [3:0]         tail;
  logic [3:0]         head;
  logic [4:0]         used;
  logic [3:0]         vertex_count;

  logic [ENTRIES-1:0] match;
  logic               fresh;
  logic [3:0]         match_number;
  logic [1:0]         match_last;
  logic [3:0]         step_result;
  logic               fresh_start [4];
  logic               release_head;

  logic [43:0]        record [RECORDS];
  logic [2:0]         record_tail;
  logic [2:0]         record_head;
  logic [3:0]         record_used;
  logic [3:0]         step_number [2];
  logic               done_at_head;

  always_comb begin
    match_number = 4'd0;
    match_last = 2'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_member[i] && entry_vertex[i] == step_vertex;
      if (match[i]) begin
        match_number = match_number | entry_number[i];
        match_last = match_last | entry_last[i];
      end
    end
  end

  // A vertex is new to start k when it is new to the entry or last appeared
  // before triangle k
  assign fresh = !step_sharing || !(|match);
  assign step_result = fresh ? vertex_count : match_number;

  always_comb begin
    fresh_start[0] = fresh;
    for (int k = 1; k < 4; k++) begin
      fresh_start[k] = fresh || match_last < 2'(k);
    end
  end

  // Every step writes the entry at the tail, and only a new vertex moves the
  // tail past it, so a step needs a free entry. The third vertex of a
  // triangle also needs a free record.
  assign compare_go = step_valid
                      && used != 5'(ENTRIES)
                      && (step_corner != 2'd2 || record_used != 4'(RECORDS));
  // Heads 12 to 15 never occur
  always_comb begin
    done_at_head = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      done_at_head = done_at_head | (entry_done[i] && head == 4'(i));
    end
  end

  // An entry read for its last use at the head leaves at once; one read
  // for its last use behind the head waits there as done
  assign release_head = done_at_head || (vertex_free && free_index == head);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 4'd0;
      head <= 4'd0;
      used <= 5'd0;
    end else begin
      if (compare_go && fresh) begin
        tail <= next_entry(tail);
      end
      if (release_head) begin
        head <= next_entry(head);
      end
      used <= used + 5'(compare_go && fresh) - 5'(release_head);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_member[i] <= 1'b0;
      end else if (entering && now_first) begin
        entry_member[i] <= 1'b0;
      end else if (compare_go && tail == 4'(i)) begin
        entry_member[i] <= fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_done[i] <= 1'b0;
      end else if ((vertex_free && free_index == 4'(i)) || (release_head && head == 4'(i))) begin
        entry_done[i] <= head != 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (compare_go && tail == 4'(i)) begin
        entry_vertex[i] <= step_vertex;
        entry_number[i] <= vertex_count;
      end
      if (compare_go && ((fresh && tail == 4'(i)) || (!fresh && match[i]))) begin
        entry_last[i] <= step_index;
      end
    end
  end

  // Reads through sixteen entries, so that every index selects one. Indices
  // 12 to 15 never occur and read entries 8 to 11.
  logic [95:0] read_vertex [16];
  logic [1:0]  read_last [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      read_vertex[i] = entry_vertex[(i < ENTRIES) ? i : i - 4];
      read_last[i] = entry_last[(i < ENTRIES) ? i : i - 4];
    end
  end

  // A one-triangle entry is placed before its last vertex is written. When
  // its vertex 1 repeats vertex 0, the vertex 2 under compare is the list's
  // second vertex and is read from the compare stage.
  logic bypass;

  assign bypass = step_valid && step_fast && step_corner == 2'd2 && vertex_index == tail;
  assign vertex_data = bypass ? step_vertex : read_vertex[vertex_index];
  assign vertex_last = bypass ? step_index : read_last[vertex_index];

  // ==========================================================================
  // Triangle records
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (compare_go && step_corner == 2'd0) begin
      step_number[0] <= step_result;
    end
    if (compare_go && step_corner == 2'd1) begin
      step_number[1] <= step_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_tail <= 3'd0;
      record_head <= 3'd0;
      record_used <= 4'd0;
    end else begin
      if (compare_go && step_corner == 2'd2) begin
        record_tail <= record_tail + 3'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 3'd1;
      end
      record_used <= record_used + 4'(compare_go && step_corner == 2'd2) - 4'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_go && step_corner == 2'd2) begin
      record[record_tail] <= {hold_primitive, step_result, step_number[1], step_number[0]};
    end
  end

  assign record_data = record[record_head];
  assign walk_data = record[walk_index][11:0];
  assign start_data = record[start_index][11:0];
  assign base_data = record[base_index][3:0];

  // ==========================================================================
  // Entry scan
  // ==========================================================================

  // Counts of distinct vertices of start k in triangles k to t, for each
  // start and each last triangle t >= k, and width flags of each start
  logic [3:0]    start_count [4];
  logic [3:0]    later_count [1:3];
  logic [3:0]    counts [4][4];
  logic [8:0]    flags [4];
  logic [3:0]    entry_start;
  logic [2:0]    record_start;
  logic          done_step;

  // A one-triangle entry summarized as it entered signals no second summary
  assign done_step = compare_go && step_last && !step_fast;

  always_ff @(posedge clk) begin
    if (entering && now_first) begin
      vertex_count <= 4'd0;
    end else if (compare_go && fresh) begin
      vertex_count <= vertex_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      if (entering && now_index == 2'(k)) begin
        later_count[k] <= 4'd0;
      end else if (compare_go && fresh_start[k] && step_index >= 2'(k)) begin
        later_count[k] <= later_count[k] + 4'd1;
      end
    end
  end

  always_comb begin
    start_count[0] = vertex_count;
    for (int k = 1; k < 4; k++) begin
      start_count[k] = later_count[k];
    end
  end

  // Counts of triangles past the entry's end are never read, but they are
  // reset so that the summary carries no unknown bits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 4; t++) begin
        if (rst) begin
          counts[k][t] <= 4'd0;
        end else if (compare_go && step_corner == 2'd2 && step_index == 2'(t) && t >= k) begin
          counts[k][t] <= start_count[k] + 4'(fresh_start[k]);
        end
      end
    end
  end

  // Flags gather each vertex at its compare, against the base of every
  // start whose triangles it lies in. Start 3 has no base register: its
  // flags are its triangle's inner differences, registered for one cycle
  // after the triangle enters since they follow a subtraction on the read
  // register. A start's flags restart as its triangle enters; the compare
  // stage then holds an earlier triangle, whose flags for that start are
  // zero.
  logic          inner_valid;
  logic [8:0]    inner_held [2];
  logic [8:0]    gathered [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_valid <= 1'b0;
    end else begin
      inner_valid <= entering && now_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (entering) begin
      inner_held[0] <= inner_first;
      inner_held[1] <= inner_second;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      gathered[k] = (compare_go && step_index >= 2'(k)) ? range_flags(step_vertex, base[k]) : 9'd0;
    end
    gathered[3] = inner_valid ? inner_held[0] | inner_held[1] : 9'd0;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        flags[k] <= 9'd0;
      end else if (entering && (now_first || (now_index == 2'(k) && k != 0))) begin
        flags[k] <= 9'd0;
      end else begin
        flags[k] <= flags[k] | gathered[k];
      end
    end
  end

  // ==========================================================================
  // One-triangle entries
  // ==========================================================================

  // An entry of one triangle is summarized as it enters, from its inner
  // differences, when the store and the records have room for all of it, so
  // that its vertices cannot wait in the compare stage behind the summary.
  logic          fast_valid;
  logic [3:0]    fast_count;
  logic [8:0]    fast_flags [2];
  logic [1:0]    entry_minimum;

  // The compare stage may claim an entry and a record in the same cycle
  assign single_room = used <= 5'(ENTRIES - 4) && record_used <= 4'(RECORDS - 2);
  assign fast = entering && now_first && now_single && single_room;

  always_ff @(posedge clk) begin
    if (fast) begin
      fast_count <= {2'd0, single_count};
      fast_flags[0] <= inner_first;
      fast_flags[1] <= inner_second;
    end
  end

  // ==========================================================================
  // Entry summary
  // ==========================================================================

  // The scan is busy from an entry's first triangle until its summary is
  // taken; the next entry's first triangle waits for that
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_busy <= 1'b0;
      scan_done <= 1'b0;
      fast_valid <= 1'b0;
    end else begin
      if (entering && now_first) begin
        scan_busy <= 1'b1;
      end else if (scan_take) begin
        scan_busy <= 1'b0;
      end
      if (fast || done_step) begin
        scan_done <= 1'b1;
      end else if (scan_take) begin
        scan_done <= 1'b0;
      end
      if (fast || scan_take) begin
        fast_valid <= fast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entering && now_first) begin
      entry_start <= (compare_go && fresh) ? next_entry(tail) : tail;
      record_start <= record_tail + 3'(compare_go && step_corner == 2'd2);
      entry_minimum <= now_minimum;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_codes[6*k +: 6] = width_codes((fast_valid && k == 0) ? fast_flags[0] | fast_flags[1] : flags[k], entry_minimum);
    end
    sum_counts = 40'd0;
    sum_counts[3:0] = fast_valid ? fast_count : counts[0][0];
    sum_counts[7:4] = counts[0][1];
    sum_counts[11:8] = counts[0][2];
    sum_counts[15:12] = counts[0][3];
    sum_counts[19:16] = counts[1][1];
    sum_counts[23:20] = counts[1][2];
    sum_counts[27:24] = counts[1][3];
    sum_counts[31:28] = counts[2][2];
    sum_counts[35:32] = counts[2][3];
    sum_counts[39:36] = counts[3][3];
  end

  assign sum_entry = entry_start;
  assign sum_record = record_start;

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
      assert (!(in_valid && wait_valid))
        else $error("vertex_scan: a triangle arrived over one still waiting");
      assert (used <= 5'(ENTRIES) && record_used <= 4'(RECORDS))
        else $error("vertex_scan: store over-claimed");
      assert (!(vertex_free && entry_done[free_index < 4'(ENTRIES) ? free_index : 4'd0]))
        else $error("vertex_scan: an entry released twice");
      assert (!(compare_go && step_last && step_fast) || vertex_count + 4'(fresh) == fast_count)
        else $error("vertex_scan: one-triangle summary differs from the scan");
    end
  end

endmodule
