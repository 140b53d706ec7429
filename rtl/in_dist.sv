// ============================================================================
// in_dist.sv
// Input register, treelet checks and lane distribution
// ============================================================================

module in_dist
  import bvh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Build-unit input
  input  logic                 bu_valid,
  output logic                 bu_ready,
  input  logic                 bu_last,
  input  logic [BEAT_BITS-1:0] bu_data,

  // Registers
  input  logic [LANES-1:0]     lane_enable,
  input  logic [2:0]           block_format,
  output logic                 treelet_event,
  output logic                 error_event,
  output logic                 hunting,

  // Lanes
  input  logic [LANES-1:0]     slot_freed,
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_last,
  output logic [LANES-1:0]     lane_good,
  output logic [2:0]           lane_format [LANES],
  output logic [BEAT_BITS-1:0] lane_data [LANES]
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  // Captured in every cycle. A beat was taken when bu_ready was high in the
  // cycle that presented it, so bu_ready is copied beside the beat. The
  // block format is copied beside each beat too, since a treelet takes the
  // format that was current when its header moved on bu_ (interface 5).
  logic                 port_valid;
  logic                 port_last;
  logic [2:0]           port_format;
  logic [BEAT_BITS-1:0] port_data;
  logic                 port_taken;
  logic                 ready_q;

  always_ff @(posedge clk) begin
    port_valid  <= bu_valid;
    port_last   <= bu_last;
    port_format <= block_format;
    port_data   <= bu_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken <= 1'b0;
    end
    else begin
      port_taken <= ready_q;
    end
  end

  assign bu_ready = ready_q;

  logic beat_valid;

  assign beat_valid = port_valid & port_taken;

  // Header count check (spec 3.2)
  logic [5:0] header_nodes;
  logic [7:0] header_triangles;
  logic [8:0] triangle_limit;
  logic       beat_header_ok;

  assign header_nodes     = port_data[HEADER_NODES_LSB +: 6];
  assign header_triangles = port_data[HEADER_TRIANGLES_LSB +: 8];
  assign triangle_limit   = {3'b000, header_nodes} + 9'd1;

  assign beat_header_ok = (header_nodes != 6'd0)
                        & (header_nodes <= 6'(MAX_NODES))
                        & (header_triangles <= 8'(MAX_TRIANGLES))
                        & ({1'b0, header_triangles} <= {triangle_limit[6:0], 2'b00});

  // --------------------------------------------------------------------------
  // Skid
  // --------------------------------------------------------------------------

  // The head of the skid is the current beat. Every beat goes through it, so
  // the boundary register, the two entries and the bus stages are the only
  // copies of a beat.
  logic [1:0]           skid_valid;
  logic                 skid_last [2];
  logic                 skid_header_ok [2];
  logic [2:0]           skid_format [2];
  logic [BEAT_BITS-1:0] skid_data [2];

  logic                 cur_valid;
  logic                 cur_last;
  logic                 cur_header_ok;
  logic [2:0]           cur_format;
  logic [BEAT_BITS-1:0] cur_data;
  logic                 cur_consumed;

  assign cur_valid     = skid_valid[0];
  assign cur_last      = skid_last[0];
  assign cur_header_ok = skid_header_ok[0];
  assign cur_format    = skid_format[0];
  assign cur_data      = skid_data[0];

  logic       skid_pop;
  logic       head_valid_after_pop;
  logic       tail_valid_after_pop;
  logic [1:0] skid_valid_next;

  assign skid_pop             = skid_valid[0] & cur_consumed;
  assign head_valid_after_pop = skid_pop ? skid_valid[1] : skid_valid[0];
  assign tail_valid_after_pop = skid_pop ? 1'b0 : skid_valid[1];

  always_comb begin
    skid_valid_next = {tail_valid_after_pop, head_valid_after_pop};
    if (beat_valid) begin
      if (head_valid_after_pop) begin
        skid_valid_next[1] = 1'b1;
      end
      else begin
        skid_valid_next[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0]      <= skid_data[1];
      skid_last[0]      <= skid_last[1];
      skid_header_ok[0] <= skid_header_ok[1];
      skid_format[0]    <= skid_format[1];
    end
    if (beat_valid & ~head_valid_after_pop) begin
      skid_data[0]      <= port_data;
      skid_last[0]      <= port_last;
      skid_header_ok[0] <= beat_header_ok;
      skid_format[0]    <= port_format;
    end
    if (beat_valid & head_valid_after_pop) begin
      skid_data[1]      <= port_data;
      skid_last[1]      <= port_last;
      skid_header_ok[1] <= beat_header_ok;
      skid_format[1]    <= port_format;
    end
  end

  // Next head
  logic [1:0] next_code;
  logic       next_last;
  logic       next_header_ok;

  always_comb begin
    if (~head_valid_after_pop) begin
      next_code      = port_data[BEAT_BITS-1 -: 2];
      next_last      = port_last;
      next_header_ok = beat_header_ok;
    end
    else if (skid_pop) begin
      next_code      = skid_data[1][BEAT_BITS-1 -: 2];
      next_last      = skid_last[1];
      next_header_ok = skid_header_ok[1];
    end
    else begin
      next_code      = skid_data[0][BEAT_BITS-1 -: 2];
      next_last      = skid_last[0];
      next_header_ok = skid_header_ok[0];
    end
  end

  // --------------------------------------------------------------------------
  // Lane credits and choice
  // --------------------------------------------------------------------------

  logic [1:0]           credit [LANES];
  logic [LANES-1:0]     credit_return;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick_found;
  logic [LANE_BITS-1:0] pick_lane_q;
  logic                 pick_found_q;
  logic                 header_sent_q;
  logic [LANES-1:0]     candidate;

  // Credit return, delayed as far as the bus
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_return
    localparam int DEPTH = BUS_TAP[lane];

    logic [DEPTH:0] freed_delay;

    assign freed_delay[0] = slot_freed[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        freed_delay[DEPTH:1] <= '0;
      end
      else begin
        freed_delay[DEPTH:1] <= freed_delay[DEPTH-1:0];
      end
    end

    assign credit_return[lane] = freed_delay[DEPTH];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = lane_enable[lane] & (credit[lane] != 2'd0);
    end
  end

  // Round robin from the lane after the last chosen. Each lane is matched
  // by its own number, so no index reads past the candidates.
  always_comb begin
    logic [LANE_BITS:0] index;
    index      = '0;
    pick_found = 1'b0;
    pick_lane  = '0;
    for (int offset = LANES; offset >= 1; offset--) begin
      index = {1'b0, last_lane} + (LANE_BITS + 1)'(offset);
      if (index >= (LANE_BITS + 1)'(LANES)) begin
        index = index - (LANE_BITS + 1)'(LANES);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (candidate[lane] & (index == (LANE_BITS + 1)'(lane))) begin
          pick_found = 1'b1;
          pick_lane  = LANE_BITS'(lane);
        end
      end
    end
  end

  // The choice is registered. A header is never steered in the cycle after
  // another, so the registered choice always reflects the last credit taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_found_q <= 1'b0;
      pick_lane_q  <= '0;
    end
    else begin
      pick_found_q <= pick_found;
      pick_lane_q  <= pick_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Treelet checks and dispatch
  // --------------------------------------------------------------------------

  logic                 in_treelet;
  logic [LANE_BITS-1:0] treelet_lane;
  logic [2:0]           treelet_format;
  logic [5:0]           nodes_left;
  logic [7:0]           beats_left;
  logic                 expect_node;
  logic                 expect_last;

  logic [1:0] cur_code;
  logic [1:0] expected_code;
  logic       cur_is_header;
  logic       beat_in_order;
  logic       lane_ready;

  assign cur_code      = cur_data[BEAT_BITS-1 -: 2];
  assign cur_is_header = (cur_code == BEAT_HEADER);
  assign expected_code = expect_node ? BEAT_NODE : BEAT_TRIANGLE;
  assign beat_in_order = (cur_code == expected_code) & (cur_last == expect_last);
  assign lane_ready    = pick_found_q & ~header_sent_q;

  // Triangle beat rests
  // A lane's triangle writes take the only port of its triangle buffer, so
  // every third cycle carries no triangle beat, and the lane's leaf unit
  // reads its other slot then. The phase is fixed, so a gap in the input
  // only adds free cycles and never moves the rest.
  logic [1:0] phase;
  logic       triangle_rest;

  assign triangle_rest = phase == 2'd2;

  logic                 send;
  logic                 send_last;
  logic                 send_good;
  logic [LANE_BITS-1:0] send_lane;
  logic                 send_header;
  logic                 send_beat;
  logic                 order_error;
  logic                 header_error;
  logic                 stray_beat;
  logic                 treelet_done;

  always_comb begin
    cur_consumed = 1'b0;
    send         = 1'b0;
    send_last    = 1'b0;
    send_good    = 1'b0;
    send_lane    = treelet_lane;
    send_header  = 1'b0;
    send_beat    = 1'b0;
    order_error  = 1'b0;
    header_error = 1'b0;
    stray_beat   = 1'b0;
    treelet_done = 1'b0;
    if (cur_valid) begin
      if (in_treelet && beat_in_order && !expect_node && triangle_rest) begin
        send = 1'b0;
      end
      else if (in_treelet) begin
        send = 1'b1;
        if (beat_in_order) begin
          // Next beat of the treelet
          cur_consumed = 1'b1;
          send_beat    = 1'b1;
          send_last    = expect_last;
          send_good    = expect_last;
          treelet_done = expect_last;
        end
        else begin
          // Abort marker. A header that breaks the order starts the next
          // treelet, so it stays for another cycle.
          send_last    = 1'b1;
          order_error  = 1'b1;
          cur_consumed = ~cur_is_header;
        end
      end
      else if (cur_is_header) begin
        if (~cur_header_ok | cur_last) begin
          header_error = 1'b1;
          cur_consumed = 1'b1;
        end
        else if (lane_ready) begin
          send         = 1'b1;
          send_header  = 1'b1;
          send_lane    = pick_lane_q;
          cur_consumed = 1'b1;
        end
      end
      else begin
        // Beat outside a treelet
        stray_beat   = 1'b1;
        cur_consumed = 1'b1;
      end
    end
  end

  // Treelet state
  logic in_treelet_next;

  always_comb begin
    in_treelet_next = in_treelet;
    if (send_header) begin
      in_treelet_next = 1'b1;
    end
    if (treelet_done | order_error) begin
      in_treelet_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end
    else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_treelet    <= 1'b0;
      hunting       <= 1'b1;
      header_sent_q <= 1'b0;
      last_lane     <= '0;
      treelet_lane  <= '0;
    end
    else begin
      in_treelet    <= in_treelet_next;
      header_sent_q <= send_header;
      if (send_header) begin
        hunting      <= 1'b0;
        last_lane    <= pick_lane_q;
        treelet_lane <= pick_lane_q;
      end
      if (order_error) begin
        hunting <= ~cur_is_header;
      end
      if (header_error) begin
        hunting <= 1'b1;
      end
      if (stray_beat) begin
        hunting <= 1'b1;
      end
    end
  end

  // Beat counts
  logic [5:0] nodes_next;
  logic [7:0] beats_next;

  always_comb begin
    nodes_next = nodes_left;
    beats_next = beats_left;
    if (send_header) begin
      nodes_next = cur_data[HEADER_NODES_LSB +: 6];
      beats_next = {2'b00, cur_data[HEADER_NODES_LSB +: 6]} + cur_data[HEADER_TRIANGLES_LSB +: 8];
    end
    else if (send_beat) begin
      if (expect_node) begin
        nodes_next = nodes_left - 6'd1;
      end
      beats_next = beats_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nodes_left  <= '0;
      beats_left  <= '0;
      expect_node <= 1'b0;
      expect_last <= 1'b0;
    end
    else begin
      nodes_left  <= nodes_next;
      beats_left  <= beats_next;
      expect_node <= (nodes_next != 6'd0);
      expect_last <= (beats_next == 8'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------

  // The beat in the boundary register and the one that may be taken at this
  // edge both need an entry. bu_ready stays high with one entry in use only
  // when the next head surely leaves in the next cycle: every beat but a
  // header or a triangle beat that meets a rest does, and so does a header
  // outside a treelet that is dropped or finds a lane ready.
  logic [1:0] fill;
  logic       next_rest;
  logic       next_leaves;

  assign fill        = 2'(skid_valid_next[0]) + 2'(skid_valid_next[1]) + 2'(ready_q);
  assign next_rest   = phase == 2'd1;
  assign next_leaves = ((next_code != BEAT_HEADER) & ~((next_code == BEAT_TRIANGLE) & next_rest))
                     | (~in_treelet_next & (~next_header_ok | next_last | (pick_found & ~send_header)));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 2'b00;
      ready_q    <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid_next;
      ready_q    <= (fill <= 2'd1) | ((fill == 2'd2) & next_leaves);
    end
  end

  // Reset seen
  // The flag is of a two-state type, so it starts at 0 even from a random
  // start state. Only the checks read it, so synthesis drops it.
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Skid never overflows
  always @(posedge clk) begin
    if (~rst & reset_seen) begin
      assert (~(beat_valid & tail_valid_after_pop));
    end
  end

  // Block format of the treelet
  always_ff @(posedge clk) begin
    if (rst) begin
      treelet_format <= '0;
    end
    else if (send_header) begin
      treelet_format <= cur_format;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= 2'd2;
      end
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((send_header & (pick_lane_q == LANE_BITS'(lane))) ^ credit_return[lane]) begin
          credit[lane] <= credit_return[lane] ? credit[lane] + 2'd1 : credit[lane] - 2'd1;
        end
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      treelet_event <= 1'b0;
      error_event   <= 1'b0;
    end
    else begin
      treelet_event <= treelet_done;
      error_event   <= order_error | header_error | (stray_beat & ~hunting);
    end
  end

  // --------------------------------------------------------------------------
  // Distribution bus
  // --------------------------------------------------------------------------

  // One bus passes the lanes in lane order. Stage k carries the beat and the
  // valid bits of the lanes that read stage k or a later one; each lane reads
  // the stage that BUS_TAP names.
  localparam int STAGES = BUS_TAP[LANES-1];

  function automatic int first_lane(int stage);
    int first;
    first = LANES;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (BUS_TAP[lane] >= stage) begin
        first = lane;
      end
    end
    return first;
  endfunction

  logic [LANES-1:0]     bus_valid  [STAGES+1];
  logic                 bus_last   [STAGES+1];
  logic                 bus_good   [STAGES+1];
  logic [2:0]           bus_format [STAGES+1];
  logic [BEAT_BITS-1:0] bus_data   [STAGES+1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bus_valid[0][lane] = send & (send_lane == LANE_BITS'(lane));
    end
  end

  assign bus_last[0]   = send_last;
  assign bus_good[0]   = send_good;
  assign bus_format[0] = send_header ? cur_format : treelet_format;
  assign bus_data[0]   = cur_data;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_stage
    localparam int FIRST = first_lane(stage);

    bus_stage #(
      .LANE_COUNT (LANES - FIRST)
    ) u_stage (
      .clk        (clk),
      .rst        (rst),
      .in_valid   (bus_valid[stage-1][LANES-1:FIRST]),
      .in_last    (bus_last[stage-1]),
      .in_good    (bus_good[stage-1]),
      .in_format  (bus_format[stage-1]),
      .in_data    (bus_data[stage-1]),
      .out_valid  (bus_valid[stage][LANES-1:FIRST]),
      .out_last   (bus_last[stage]),
      .out_good   (bus_good[stage]),
      .out_format (bus_format[stage]),
      .out_data   (bus_data[stage])
    );

    // Lanes already passed
    if (FIRST > 0) begin : gen_passed
      assign bus_valid[stage][FIRST-1:0] = '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tap
    assign lane_valid[lane]  = bus_valid[BUS_TAP[lane]][lane];
    assign lane_last[lane]   = bus_last[BUS_TAP[lane]];
    assign lane_good[lane]   = bus_good[BUS_TAP[lane]];
    assign lane_format[lane] = bus_format[BUS_TAP[lane]];
    assign lane_data[lane]   = bus_data[BUS_TAP[lane]];
  end

endmodule
