// ============================================================================
// leaf_latency_tb.sv
// One-triangle leaf latency through the leaf unit
// ============================================================================

`timescale 1ns/1ps

module leaf_latency_tb;

  localparam real PERIOD_NS = 1.0;

  localparam int SLOTS         = 8;
  localparam int CASE_TIMEOUT  = 400;
  localparam int SETTLE_CYCLES = 8;

  // ==========================================================================
  // Clock, ports and the unit
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst = 1'b1;

  logic          leaf_valid = 1'b0;
  logic          leaf_ready;
  logic          leaf_slot = 1'b0;
  logic          leaf_link = 1'b0;
  logic [6:0]    leaf_first = '0;
  logic [2:0]    leaf_count = '0;
  logic [40:0]   leaf_target = '0;
  logic          leaf_end = 1'b0;
  logic [2:0]    leaf_format = 3'b001;

  logic          tri_rd_valid;
  logic [7:0]    tri_rd_addr;
  logic          tri_rd_data_valid = 1'b0;
  logic [319:0]  tri_rd_data = '0;

  logic          pos_valid;
  logic [9:0]    pos_value;

  logic          blk_valid;
  logic          blk_low_taken;
  logic          blk_ready;
  logic [1023:0] blk_data;
  logic [6:0]    blk_index;
  logic          blk_slot;
  logic          blk_end;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // No contention: the read port and the position port are always ready,
  // and the egress takes a block's two beats in the two cycles after it
  // closes, as lane_egress does with no node record waiting
  leaf_comp dut (
    .clk               (clk),
    .rst               (rst),
    .leaf_valid        (leaf_valid),
    .leaf_ready        (leaf_ready),
    .leaf_slot         (leaf_slot),
    .leaf_link         (leaf_link),
    .leaf_first        (leaf_first),
    .leaf_count        (leaf_count),
    .leaf_target       (leaf_target),
    .leaf_end          (leaf_end),
    .leaf_format       (leaf_format),
    .tri_rd_valid      (tri_rd_valid),
    .tri_rd_addr       (tri_rd_addr),
    .tri_rd_grant      (1'b1),
    .tri_rd_data_valid (tri_rd_data_valid),
    .tri_rd_data       (tri_rd_data),
    .pos_valid         (pos_valid),
    .pos_ready         (1'b1),
    .pos_value         (pos_value),
    .blk_valid         (blk_valid),
    .blk_low_taken     (blk_low_taken),
    .blk_ready         (blk_ready),
    .blk_data          (blk_data),
    .blk_index         (blk_index),
    .blk_slot          (blk_slot),
    .blk_end           (blk_end)
  );

  // Egress: the first beat takes the lower half, the second the upper half
  logic second_beat = 1'b0;

  assign blk_low_taken = !second_beat && blk_valid === 1'b1;
  assign blk_ready     = second_beat;

  always @(posedge clk) begin
    second_beat <= !rst && blk_low_taken;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    error_count = 0;
  string first_error = "";
  string case_name = "reset";

  function automatic void fail(input string message);
    if (error_count == 0) begin
      first_error = {case_name, ": ", message};
    end
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %s: %s", case_name, message);
    end
  endfunction

  // ==========================================================================
  // Triangle buffer
  // ==========================================================================

  // A granted read returns its word three cycles after the grant, with
  // tri_rd_data_valid for one cycle, and the word stays until the next read
  // returns, as in tri_buf.
  logic [319:0] triangle_word [256];
  logic         read_stage [2] = '{1'b0, 1'b0};
  logic [7:0]   read_addr_stage [2];

  always @(posedge clk) begin
    read_stage[0]      <= tri_rd_valid === 1'b1;
    read_addr_stage[0] <= tri_rd_addr;
    read_stage[1]      <= read_stage[0];
    read_addr_stage[1] <= read_addr_stage[0];
    tri_rd_data_valid  <= read_stage[1];
    if (read_stage[1]) begin
      tri_rd_data <= triangle_word[read_addr_stage[1]];
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  typedef struct {
    logic [1023:0] data;
    logic [6:0]    index;
    logic          slot;
    logic          last;
  } block_t;

  longint   cycle = 0;
  longint   read_cycle [$];
  int       read_addr [$];
  longint   merge_cycle [$];
  int       position [$];
  block_t   block [$];

  // The field merge point is leaf_pack's field handshake into the block
  // register, the end of the latency.
  wire field_merge = dut.u_leaf_pack.field_valid === 1'b1 && dut.u_leaf_pack.field_ready === 1'b1;

  block_t first_half;

  always @(posedge clk) begin
    block_t seen;
    cycle <= cycle + 1;
    if (!rst) begin
      if (tri_rd_valid === 1'b1) begin
        read_cycle.push_back(cycle);
        read_addr.push_back(int'(tri_rd_addr));
      end
      if (field_merge) begin
        merge_cycle.push_back(cycle);
      end
      if (pos_valid === 1'b1) begin
        position.push_back(int'(pos_value));
      end
      if (blk_low_taken) begin
        first_half.data  = blk_data;
        first_half.index = blk_index;
        first_half.slot  = blk_slot;
        first_half.last  = blk_end;
      end
      if (blk_ready) begin
        seen = first_half;
        seen.data[1023:512] = blk_data[1023:512];
        block.push_back(seen);
      end
      if ($isunknown({tri_rd_valid, pos_valid, blk_valid, leaf_ready})) begin
        fail("a control output is unknown");
      end
    end
  end

  function automatic void clear_monitor();
    read_cycle.delete();
    read_addr.delete();
    merge_cycle.delete();
    position.delete();
    block.delete();
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state = 64'h5851_f42d_4c95_7f2d;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(longint'(random32()) % (longint'(high) - longint'(low) + 1));
  endfunction

  function automatic logic [40:0] random_target();
    logic [63:0] bits;
    bits = {random32(), random32()};
    return bits[40:0];
  endfunction

  // ==========================================================================
  // Expected piece (specification, section 8)
  // ==========================================================================

  function automatic bit delta_fits(input logic [31:0] delta, input int code);
    case (code)
      0:       return delta == 32'd0;
      1:       return {{24{delta[7]}}, delta[7:0]} == delta;
      2:       return {{16{delta[15]}}, delta[15:0]} == delta;
      default: return 1'b1;
    endcase
  endfunction

  function automatic int code_bits(input int code);
    return (code == 0) ? 0 : 8 << (code - 1);
  endfunction

  // A delta of the bit patterns that needs exactly the given width code
  function automatic logic [31:0] delta_of_code(input int code);
    int magnitude;
    case (code)
      0:       return 32'd0;
      1:       magnitude = random_range(1, 127);
      2:       magnitude = random_range(129, 32767);
      default: magnitude = random_range(32769, 32'h00ff_ffff);
    endcase
    return random_range(0, 1) == 1 ? 32'(magnitude) : -32'(magnitude);
  endfunction

  // Bits of a one-triangle piece from its first bit, its length, and its
  // vertex count
  function automatic void piece_bits(input logic [319:0] triangle, input logic [2:0] format,
                                     output logic [1023:0] bits, output int length, output int vertices);
    logic [95:0]  list [3];
    int           index [3];
    int           code [3];
    int           at;
    logic [31:0]  delta;

    // Vertex list, with sharing when BLOCK_FORMAT bit 0 is set
    vertices = 0;
    for (int v = 0; v < 3; v++) begin
      index[v] = -1;
      if (format[0]) begin
        for (int u = 0; u < vertices; u++) begin
          if (list[u] == triangle[96*v +: 96]) begin
            index[v] = u;
          end
        end
      end
      if (index[v] < 0) begin
        list[vertices] = triangle[96*v +: 96];
        index[v] = vertices;
        vertices++;
      end
    end

    // Per-axis width codes, at least the minimum
    for (int axis = 0; axis < 3; axis++) begin
      code[axis] = int'(format[2:1]);
      for (int v = 1; v < vertices; v++) begin
        delta = list[v][32*axis +: 32] - list[0][32*axis +: 32];
        while (!delta_fits(delta, code[axis])) begin
          code[axis]++;
        end
      end
    end

    // Header, deltas, triangle
    bits = '0;
    bits[2:1]    = 2'd0;
    bits[6:3]    = 4'(vertices - 1);
    bits[8:7]    = 2'(code[0]);
    bits[10:9]   = 2'(code[1]);
    bits[12:11]  = 2'(code[2]);
    bits[127:32] = list[0];
    at = 128;
    for (int v = 1; v < vertices; v++) begin
      for (int axis = 0; axis < 3; axis++) begin
        delta = list[v][32*axis +: 32] - list[0][32*axis +: 32];
        for (int b = 0; b < code_bits(code[axis]); b++) begin
          bits[at + b] = delta[b];
        end
        at += code_bits(code[axis]);
      end
    end
    bits[at +: 48] = {4'd0, triangle[319:288], 4'(index[2]), 4'(index[1]), 4'(index[0])};
    length = at + 48;
  endfunction

  // ==========================================================================
  // One case
  // ==========================================================================

  // Entries enter on the falling edge and move on the rising edge that sees
  // leaf_ready
  task automatic push_entry(input bit link, input logic [40:0] target, input logic [6:0] first,
                            input bit treelet, input bit last, input logic [2:0] format);
    int waited;
    @(negedge clk);
    leaf_valid  = 1'b1;
    leaf_link   = link;
    leaf_target = target;
    leaf_first  = link ? target[6:0] : first;
    leaf_count  = link ? target[9:7] : 3'd1;
    leaf_slot   = treelet;
    leaf_end    = last;
    leaf_format = format;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (leaf_ready !== 1'b1 && waited < CASE_TIMEOUT);
    if (waited >= CASE_TIMEOUT) begin
      fail("leaf_ready stayed low");
    end
    @(negedge clk);
    leaf_valid  = 1'b0;
    leaf_link   = 1'b0;
    leaf_end    = 1'b0;
    leaf_target = random_target();
  endtask

  task automatic wait_merges(input int count);
    int waited;
    waited = 0;
    while (merge_cycle.size() < count && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
  endtask

  int worst_cycles = 0;
  int cases_run = 0;
  string worst_case = "";
  int worst_at_slot [SLOTS];
  int worst_by_vertices [4] = '{0, 0, 0, 0};
  string worst_fields = "";

  // Links fill the slots ahead of the leaf, and the unit drains them before
  // the leaf arrives, so that the leaf is alone in the unit.
  task automatic run_case(input int start_slot, input logic [2:0] format, input logic [319:0] triangle,
                          input string label);
    logic [40:0]   target [SLOTS];
    logic [1023:0] piece;
    logic [1023:0] expected [2];
    int            length;
    int            vertices;
    int            piece_slots;
    bit            moves;
    int            blocks;
    logic [6:0]    first;
    bit            treelet;
    int            link_merges;
    longint        granted;
    longint        merged;
    int            cycles;
    int            waited;

    case_name = $sformatf("slot %0d, format %03b, %s", start_slot, format, label);
    first   = 7'(random_range(0, 127));
    treelet = random_range(0, 1) == 1;
    triangle_word[{treelet, first}] = triangle;
    piece_bits(triangle, format, piece, length, vertices);
    piece_slots = (length + 127) / 128;
    moves = start_slot + piece_slots > SLOTS;

    clear_monitor();
    expected[0] = '0;
    expected[1] = '0;
    for (int s = 0; s < start_slot; s++) begin
      target[s] = random_target();
      expected[0][128*s +: 128] = {55'd0, target[s], 31'd0, 1'b1};
      push_entry(1'b1, target[s], '0, treelet, 1'b0, format);
    end
    wait_merges(start_slot);
    repeat (SETTLE_CYCLES) @(posedge clk);
    link_merges = merge_cycle.size();
    if (link_merges != start_slot || read_cycle.size() != 0) begin
      fail($sformatf("%0d link fields merged and %0d reads before the leaf", link_merges, read_cycle.size()));
    end

    // The leaf, then its block
    if (moves) begin
      for (int b = 0; b < length; b++) begin
        expected[1][b] = piece[b];
      end
      blocks = 2;
    end else begin
      for (int b = 0; b < length; b++) begin
        expected[0][128*start_slot + b] = piece[b];
      end
      blocks = 1;
    end
    push_entry(1'b0, '0, first, treelet, 1'b1, format);
    waited = 0;
    while (!(block.size() > 0 && block[$].last) && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    cases_run++;

    // Read, fields and latency
    if (read_cycle.size() != 1) begin
      fail($sformatf("%0d triangle reads for a one-triangle leaf", read_cycle.size()));
      return;
    end
    if (read_addr[0] != int'({treelet, first})) begin
      fail($sformatf("read of triangle 0x%02h, expected 0x%02h", read_addr[0], {treelet, first}));
    end
    if (merge_cycle.size() != link_merges + vertices + 1) begin
      fail($sformatf("%0d fields merged for the leaf, expected %0d", merge_cycle.size() - link_merges, vertices + 1));
      return;
    end
    granted = read_cycle[0];
    merged  = merge_cycle[$];
    if (merge_cycle[link_merges] <= granted) begin
      fail("a leaf field merged before its triangle was read");
    end
    cycles = int'(merged - granted) + 1;
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
      worst_case   = case_name;
      worst_fields = "";
      for (int f = link_merges; f < merge_cycle.size(); f++) begin
        worst_fields = {worst_fields, $sformatf(" %0d", merge_cycle[f] - granted + 1)};
      end
    end
    if (cycles > worst_by_vertices[vertices]) begin
      worst_by_vertices[vertices] = cycles;
    end
    if (cycles > worst_at_slot[start_slot]) begin
      worst_at_slot[start_slot] = cycles;
    end

    // Positions and blocks
    if (position.size() != start_slot + 1) begin
      fail($sformatf("%0d positions reported, expected %0d", position.size(), start_slot + 1));
    end else begin
      foreach (position[e]) begin
        if (position[e] != ((e < start_slot) ? e : (moves ? SLOTS : start_slot))) begin
          fail($sformatf("entry %0d at position %0d", e, position[e]));
        end
      end
    end
    if (block.size() != blocks) begin
      fail($sformatf("%0d blocks written, expected %0d", block.size(), blocks));
      return;
    end
    foreach (block[b]) begin
      if (block[b].index != 7'(b) || block[b].slot != treelet || block[b].last != (b == blocks - 1)) begin
        fail($sformatf("block %0d written as index %0d, treelet slot %0d, end %0d", b, block[b].index, block[b].slot,
                       block[b].last));
      end
      if (block[b].data !== expected[b]) begin
        for (int word = 0; word < 8; word++) begin
          if (block[b].data[128*word +: 128] !== expected[b][128*word +: 128]) begin
            fail($sformatf("block %0d slot %0d holds %h, expected %h", b, word, block[b].data[128*word +: 128],
                           expected[b][128*word +: 128]));
          end
        end
      end
    end
  endtask

  function automatic string list_text(input int values [$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // A triangle whose deltas need the given width code on each axis, with
  // vertex 1 at exactly the code and vertex 2 at or below it
  function automatic logic [319:0] width_triangle(input int code_x, input int code_y, input int code_z);
    logic [319:0] triangle;
    int           code [3];
    logic [31:0]  base;
    code = '{code_x, code_y, code_z};
    for (int axis = 0; axis < 3; axis++) begin
      base = random32();
      base[30:23] = 8'(random_range(100, 150));
      triangle[32*axis +: 32]       = base;
      triangle[96 + 32*axis +: 32]  = base + delta_of_code(code[axis]);
      triangle[192 + 32*axis +: 32] = base + delta_of_code(random_range(0, code[axis]));
    end
    triangle[319:288] = random32();
    return triangle;
  endfunction

  // Shared vertices: 0 all equal, 1 vertex 1 on vertex 0, 2 vertex 2 on
  // vertex 0, 3 vertex 2 on vertex 1
  function automatic logic [319:0] shared_triangle(input int pattern);
    logic [319:0] triangle;
    triangle = width_triangle(random_range(1, 3), random_range(0, 3), random_range(0, 3));
    case (pattern)
      0: begin
        triangle[191:96]  = triangle[95:0];
        triangle[287:192] = triangle[95:0];
      end
      1: triangle[191:96]  = triangle[95:0];
      2: triangle[287:192] = triangle[95:0];
      default: triangle[287:192] = triangle[191:96];
    endcase
    return triangle;
  endfunction

  initial begin
    int          limit;
    logic [2:0]  format;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 12;
    end
    foreach (worst_at_slot[s]) begin
      worst_at_slot[s] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    for (int start_slot = 0; start_slot < SLOTS; start_slot++) begin
      for (int sharing = 0; sharing < 2; sharing++) begin

        // Every width code on every axis, no minimum
        for (int codes = 0; codes < 64; codes++) begin
          format = {2'd0, sharing[0]};
          run_case(start_slot, format, width_triangle(codes % 4, (codes / 4) % 4, codes / 16),
                   $sformatf("width codes %0d %0d %0d", codes % 4, (codes / 4) % 4, codes / 16));
        end

        // Minimum width codes over random deltas
        for (int minimum = 1; minimum < 4; minimum++) begin
          for (int i = 0; i < 4; i++) begin
            format = {2'(minimum), sharing[0]};
            run_case(start_slot, format, width_triangle(random_range(0, 3), random_range(0, 3), random_range(0, 3)),
                     $sformatf("minimum code %0d", minimum));
          end
        end

        // Vertices that repeat
        for (int pattern = 0; pattern < 4; pattern++) begin
          format = {2'(random_range(0, 3)), sharing[0]};
          run_case(start_slot, format, shared_triangle(pattern), $sformatf("repeated vertices %0d", pattern));
        end
      end
    end

    case_name = "summary";
    $display("NOTE worst cycles by start slot 0 to 7:%s", list_text(worst_at_slot));
    $display("NOTE worst cycles by distinct vertices 1 to 3:%s", list_text(worst_by_vertices[1:3]));
    $display("NOTE %0d one-triangle leaves, the worst in %s, with its fields merged in cycles%s", cases_run, worst_case,
             worst_fields);
    $display("FIGURE one_triangle_leaf_cycles %0d", worst_cycles);
    if (cases_run == 0) begin
      fail("no case ran");
    end
    if (worst_cycles > limit) begin
      fail($sformatf("latency %0d cycles, over the limit of %0d", worst_cycles, limit));
    end
    if (error_count == 0) begin
      $display("LEAF LATENCY PASS: %0d cycles at most, limit %0d", worst_cycles, limit);
    end else begin
      $display("LEAF LATENCY FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0 * PERIOD_NS);
    fail("watchdog: the cases did not finish");
    $display("LEAF LATENCY FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
