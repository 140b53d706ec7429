// ============================================================================
// scoreboard_pkg.sv
// Expected records by address and treelet bookkeeping
// ============================================================================

package scoreboard_pkg;

  import bench_util_pkg::*;
  import treelet_gen_pkg::*;

  // Treelets and the records that the model expects of them
  treelet        by_id [int unsigned];
  int unsigned   owner [logic [40:0]];
  logic [1023:0] expected_data [logic [40:0]];
  bit            expected_leaf [logic [40:0]];
  bit            written [logic [40:0]];
  longint unsigned written_cycle [logic [40:0]];
  bit            independent_checks = 1'b1;

  // Beat pairing on the L2 port
  bit            half_pending = 1'b0;
  logic [40:0]   half_address = '0;
  logic [511:0]  half_data;

  // Events since the counters were last cleared
  int unsigned   nodes_written = 0;
  int unsigned   blocks_written = 0;
  int unsigned   treelets_counted = 0;
  int unsigned   errors_expected = 0;

  // Totals of the run
  longint unsigned beats_accepted = 0;
  longint unsigned last_accept_cycle = 0;
  longint unsigned records_written = 0;
  longint unsigned header_cycle [$];
  longint unsigned header_beats [$];
  int unsigned     treelets_checked = 0;
  // The block powers up in a core reset, whose outputs are free until it
  // reaches the flops.
  bit              core_in_reset = 1'b1;
  bit              powered_up = 1'b0;
  int unsigned     last_accepted_id = 0;
  int              last_accepted_index = -1;

  // BLOCK_FORMAT on the core side. A write is in force from the edge after
  // its access edge, and a treelet takes the value in force when its header
  // moves on bu_ (interface, section 5).
  logic [2:0]      format_base = 3'b001;
  longint unsigned format_edges [$];
  logic [2:0]      format_values [$];

  // ==========================================================================
  // Treelets
  // ==========================================================================

  // The model runs inside a static method, so that it is compiled once
  class model_port;

    // Format is BLOCK_FORMAT[2:0] as the bench expects it at the header's
    // move on bu_. beat_accepted registers the treelet again if it differs.
    static function void register(input treelet t, input logic [2:0] format);
      bit                     ok;
      bvh_model_pkg::record_t records [$];
      int                     limit;
      t.format     = format;
      t.registered = 1'b1;
      by_id[t.id]  = t;
      if (t.input_drop) begin
        return;
      end
      bvh_model_pkg::encode_treelet(t.beats, format, ok, records);
      t.model_ok = ok;
      if (t.expect_drop) begin
        if (ok) begin
          note($sformatf("the model accepts malformed %s", t.describe()));
        end
        return;
      end
      if (!ok) begin
        fail($sformatf("the model rejects well-formed %s", t.describe()));
        return;
      end
      limit = 2 * t.nodes + 3;
      foreach (records[i]) begin
        if (owner.exists(records[i].addr)) begin
          fail($sformatf("bench: %s and treelet %0d share record address %s", t.describe(), owner[records[i].addr],
                         hex_address(records[i].addr)));
          continue;
        end
        owner[records[i].addr]         = t.id;
        expected_data[records[i].addr] = records[i].data;
        expected_leaf[records[i].addr] = records[i].kind;
        if (records[i].kind) begin
          t.expected_leaf_blocks++;
        end else begin
          t.expected_node_records++;
        end
        t.outstanding++;
      end
      if (t.expected_leaf_blocks > limit) begin
        fail($sformatf("%s: %0d leaf blocks expected, bound 2B + 3 = %0d", t.describe(), t.expected_leaf_blocks, limit));
      end
    endfunction

    // Expected records of a treelet taken back
    static function void unregister(input treelet t);
      logic [40:0] addresses [$];
      foreach (owner[address]) begin
        if (owner[address] == t.id) begin
          addresses.push_back(address);
        end
      end
      foreach (addresses[i]) begin
        owner.delete(addresses[i]);
        expected_data.delete(addresses[i]);
        expected_leaf.delete(addresses[i]);
      end
      t.model_ok              = 1'b0;
      t.expected_node_records = 0;
      t.expected_leaf_blocks  = 0;
      t.outstanding           = 0;
    endfunction

  endclass

  function automatic void register(input treelet t, input logic [2:0] format);
    model_port::register(t, format);
  endfunction

  // Block format history
  function automatic void format_known(input logic [2:0] format);
    format_base = format;
    format_edges.delete();
    format_values.delete();
  endfunction

  function automatic void format_written(input longint unsigned access_edge, input logic [2:0] format);
    format_edges.push_back(access_edge);
    format_values.push_back(format);
  endfunction

  // Headers move in cycle order, so writes in force are folded into the base
  function automatic logic [2:0] format_at(input longint unsigned cycle);
    while (format_edges.size() > 0 && format_edges[0] < cycle) begin
      format_base = format_values.pop_front();
      void'(format_edges.pop_front());
    end
    return format_base;
  endfunction

  // Called by the driver for every beat that moves
  function automatic void beat_accepted(input int unsigned id, input int index, input bit final_beat);
    treelet     t;
    logic [2:0] format;
    beats_accepted++;
    last_accept_cycle   = core_cycle;
    last_accepted_id    = id;
    last_accepted_index = index;
    if (!by_id.exists(id)) begin
      return;
    end
    t = by_id[id];
    if (index == 0) begin
      t.started      = 1'b1;
      t.header_cycle = core_cycle;
      header_cycle.push_back(core_cycle);
      header_beats.push_back(beats_accepted - 1);

      // Format at the header's move
      format = format_at(core_cycle);
      if (t.registered && format !== t.format) begin
        model_port::unregister(t);
        model_port::register(t, format);
      end
    end
    if (final_beat) begin
      t.last_accepted = 1'b1;
      t.last_cycle    = core_cycle;
      if (!t.input_drop) begin
        treelets_counted++;
      end
      if (t.expect_drop) begin
        errors_expected++;
      end
    end
  endfunction

  function automatic void withdraw(input int unsigned id);
    if (by_id.exists(id)) begin
      by_id[id].killed = 1'b1;
    end
  endfunction

  function automatic bit live(input treelet t);
    return t.registered && !t.expect_drop && !t.killed && t.outstanding > 0;
  endfunction

  function automatic bit all_finished();
    foreach (by_id[id]) begin
      if (live(by_id[id])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int unsigned outstanding_records();
    int unsigned total;
    total = 0;
    foreach (by_id[id]) begin
      if (live(by_id[id])) begin
        total += by_id[id].outstanding;
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // L2 beats
  // ==========================================================================

  // Differing 32-bit words of a record, the first four of them in full
  function automatic string first_difference(input logic [1023:0] expected, input logic [1023:0] got);
    int    differing;
    string text;
    differing = 0;
    text      = "";
    for (int word = 0; word < 32; word++) begin
      if (expected[32*word +: 32] !== got[32*word +: 32]) begin
        differing++;
        if (differing <= 4) begin
          text = {text, $sformatf("; bytes %0d..%0d expected %h got %h", 4*word, 4*word + 3, expected[32*word +: 32],
                                  got[32*word +: 32])};
        end
      end
    end
    return $sformatf("%0d words differ%s", differing, text);
  endfunction

  function automatic void record_arrived(input logic [40:0] address, input logic [1023:0] data);
    treelet t;
    string  what;
    records_written++;
    if (!owner.exists(address)) begin
      fail($sformatf("write outside expected addresses: record at %s", hex_address(address)));
      return;
    end
    t = by_id[owner[address]];
    what = $sformatf("%s %0d of %s at %s", expected_leaf[address] ? "leaf block" : "node record",
                     int'(address - (expected_leaf[address] ? t.leaf_base : t.node_base)), t.describe(),
                     hex_address(address));
    if (written.exists(address)) begin
      fail($sformatf("%s written twice", what));
      return;
    end
    if (t.killed && !core_in_reset) begin
      fail($sformatf("%s written after the core reset that dropped it", what));
    end
    written[address] = 1'b1;
    written_cycle[address] = core_cycle;
    if (expected_leaf[address]) begin
      blocks_written++;
    end else begin
      nodes_written++;
    end
    if (data !== expected_data[address]) begin
      fail($sformatf("%s differs from the model: %s", what, first_difference(expected_data[address], data)));
    end
    t.received[address]      = data;
    t.received_leaf[address] = expected_leaf[address];
    t.outstanding--;
    if (t.outstanding == 0) begin
      t.finished  = 1'b1;
      t.done_cycle = core_cycle;
      if (!t.killed && independent_checks) begin
        record_check_pkg::check_treelet(t);
        treelets_checked++;
      end
    end
  endfunction

  // Called by the L2 sink for every beat that moves
  function automatic void l2_beat(input logic [41:0] address, input logic [511:0] data);
    // Beats before the power-up reset first ends carry start values
    if (!powered_up) begin
      return;
    end
    if (!address[0]) begin
      if (half_pending && !core_in_reset) begin
        fail($sformatf("first beat of the record at %s followed by the first beat at %s", hex_address(half_address),
                       hex_address(address[41:1])));
      end
      half_pending = 1'b1;
      half_address = address[41:1];
      half_data    = data;
      return;
    end
    // A record cut by a core reset may lose either beat
    if (!half_pending || half_address != address[41:1]) begin
      if (!core_in_reset) begin
        fail($sformatf("second beat at %s without its first beat just before", hex_address(address[41:1])));
      end
      half_pending = 1'b0;
      return;
    end
    half_pending = 1'b0;
    record_arrived(address[41:1], {data, half_data});
  endfunction

  // ==========================================================================
  // Resets and counters
  // ==========================================================================

  function automatic void core_reset_fall();
    core_in_reset = 1'b1;
    foreach (by_id[id]) begin
      if (by_id[id].started && !by_id[id].finished && by_id[id].registered) begin
        by_id[id].killed = 1'b1;
      end
    end
  endfunction

  function automatic void core_reset_rise();
    core_in_reset = 1'b0;
    powered_up    = 1'b1;
    half_pending  = 1'b0;
    format_known(3'b001);
    clear_counts();
  endfunction

  function automatic void clear_counts();
    nodes_written    = 0;
    blocks_written   = 0;
    treelets_counted = 0;
    errors_expected  = 0;
  endfunction

  // Every live treelet's records must have come out
  function automatic void check_complete();
    int reported;
    reported = 0;
    foreach (by_id[id]) begin
      if (live(by_id[id]) && reported < 5) begin
        reported++;
        foreach (owner[address]) begin
          if (owner[address] == id && !written.exists(address)) begin
            fail($sformatf("%s: %0d records never written, the first at %s", by_id[id].describe(),
                           by_id[id].outstanding, hex_address(address)));
            break;
          end
        end
      end
    end
  endfunction

  // Input beats per cycle from the header of the n-th treelet to the last accepted beat
  function automatic real input_rate(input int from_header);
    longint unsigned beats;
    longint unsigned cycles;
    if (from_header >= header_cycle.size()) begin
      return 0.0;
    end
    beats  = beats_accepted - header_beats[from_header];
    cycles = last_accept_cycle - header_cycle[from_header] + 1;
    return real'(beats) / real'(cycles);
  endfunction

endpackage
