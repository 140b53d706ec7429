// ============================================================================
// out_arb.sv
// Record arbiter, staging FIFO and L2 output registers
// ============================================================================

module out_arb
  import bvh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Lanes
  input  logic [LANES-1:0]          rec_valid,
  output logic [LANES-1:0]          rec_ready,
  input  logic [BEAT_BITS-1:0]      rec_data [LANES],
  input  logic [BEAT_ADDR_BITS-1:0] rec_addr [LANES],
  input  logic [LANES-1:0]          rec_kind,
  input  logic [LANES-1:0]          rec_last,

  // L2 write
  output logic                      l2_valid,
  input  logic                      l2_ready,
  output logic [BEAT_ADDR_BITS-1:0] l2_addr,
  output logic [BEAT_BITS-1:0]      l2_data,

  // Registers and clock gate
  output logic                      node_event,
  output logic                      block_event,
  output logic                      stall_event,
  output logic                      fifo_busy,
  output logic                      busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // --------------------------------------------------------------------------
  // Granted beat
  // --------------------------------------------------------------------------

  // rec_ready is a registered grant to at most one lane: in a cycle with
  // rec_ready high, the lane's beat moves if its rec_valid is high. The
  // lane's outputs are registers that hold until taken, so the granted beat
  // is selected straight from them.
  logic                      take;
  logic [BEAT_BITS-1:0]      take_data;
  logic [BEAT_ADDR_BITS-1:0] take_addr;
  logic                      take_kind;
  logic                      take_last;
  logic [LANE_BITS-1:0]      take_lane;

  // grant is a copy of rec_ready for the beat select, so that the ports to
  // the lanes drive no more than their wires.
  logic [LANES-1:0]          grant;

  always_comb begin
    take      = 1'b0;
    take_data = '0;
    take_addr = '0;
    take_kind = 1'b0;
    take_last = 1'b0;
    take_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      take      = take | (grant[lane] & rec_valid[lane]);
      take_data = take_data | ({BEAT_BITS{grant[lane]}} & rec_data[lane]);
      take_addr = take_addr | ({BEAT_ADDR_BITS{grant[lane]}} & rec_addr[lane]);
      take_kind = take_kind | (grant[lane] & rec_kind[lane]);
      take_last = take_last | (grant[lane] & rec_last[lane]);
      take_lane = take_lane | ({LANE_BITS{grant[lane]}} & LANE_BITS'(lane));
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter register and spare
  // --------------------------------------------------------------------------

  // The grant is given only while the spare will be empty, so a granted beat
  // always has a register even when the arbiter register cannot leave. The
  // second beat of a bypassing record waits for the output pair, whose room
  // is known only one cycle after l2_ready, so the spare cannot be saved.
  logic                      arb_valid;
  logic [BEAT_BITS-1:0]      arb_data;
  logic [BEAT_ADDR_BITS-1:0] arb_addr;
  logic                      arb_kind;
  logic                      arb_last;
  logic [LANE_BITS-1:0]      arb_lane;
  logic                      arb_leave;
  logic                      arb_load;

  logic                      spare_valid;
  logic                      spare_valid_next;
  logic [BEAT_BITS-1:0]      spare_data;
  logic [BEAT_ADDR_BITS-1:0] spare_addr;
  logic                      spare_kind;
  logic                      spare_last;
  logic [LANE_BITS-1:0]      spare_lane;

  assign arb_load         = ~arb_valid | arb_leave;
  assign spare_valid_next = ~arb_load & (spare_valid | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      arb_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (arb_load) begin
        arb_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arb_load) begin
      if (spare_valid) begin
        arb_data <= spare_data;
        arb_addr <= spare_addr;
        arb_kind <= spare_kind;
        arb_last <= spare_last;
        arb_lane <= spare_lane;
      end
      else begin
        arb_data <= take_data;
        arb_addr <= take_addr;
        arb_kind <= take_kind;
        arb_last <= take_last;
        arb_lane <= take_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~arb_load & ~spare_valid) begin
      spare_data <= take_data;
      spare_addr <= take_addr;
      spare_kind <= take_kind;
      spare_last <= take_last;
      spare_lane <= take_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  // Round robin by whole record: a lane keeps the grant from its first beat
  // to its second. Among the other lanes, the one after the lane that started
  // the last record comes first.
  logic                 locked;
  logic                 locked_next;
  logic [LANE_BITS-1:0] lock_lane;
  logic [LANE_BITS-1:0] lock_lane_next;
  logic [LANE_BITS-1:0] last_grant;

  assign locked_next    = take ? ~take_last : locked;
  assign lock_lane_next = take ? take_lane : lock_lane;

  // The next grant is formed for each lane that may hold the grant now, and
  // for no grant, and then chosen by grant. This keeps the loop from
  // rec_ready through take to rec_ready down to one select.
  logic [LANES:0][LANES-1:0] ready_case;
  logic [LANES-1:0]          rec_ready_next;

  always_comb begin
    for (int held = 0; held <= LANES; held++) begin
      logic                 took;
      logic                 took_last;
      logic                 case_spare;
      logic                 case_locked;
      logic [LANE_BITS-1:0] case_lock_lane;
      logic [LANE_BITS:0]   index;
      logic                 case_pick_valid;
      logic [LANE_BITS-1:0] case_pick_lane;

      took      = (held < LANES) ? rec_valid[held % LANES] : 1'b0;
      took_last = rec_last[held % LANES];

      case_spare     = ~arb_load & (spare_valid | took);
      case_locked    = took ? ~took_last : locked;
      case_lock_lane = took ? LANE_BITS'(held % LANES) : lock_lane;

      index           = '0;
      case_pick_valid = 1'b0;
      case_pick_lane  = case_lock_lane;
      if (case_locked) begin
        case_pick_valid = 1'b1;
      end
      else begin
        // Each lane is matched by its own number, so no index reads past
        // the valid bits
        for (int offset = LANES; offset >= 1; offset--) begin
          index = {1'b0, last_grant} + (LANE_BITS + 1)'(offset);
          if (index >= (LANE_BITS + 1)'(LANES)) begin
            index = index - (LANE_BITS + 1)'(LANES);
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (rec_valid[lane] & (index == (LANE_BITS + 1)'(lane))) begin
              case_pick_valid = 1'b1;
              case_pick_lane  = LANE_BITS'(lane);
            end
          end
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        ready_case[held][lane] = ~case_spare & case_pick_valid & (case_pick_lane == LANE_BITS'(lane));
      end
    end

    rec_ready_next = {LANES{~|grant}} & ready_case[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      rec_ready_next = rec_ready_next | ({LANES{grant[lane]}} & ready_case[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked     <= 1'b0;
      lock_lane  <= '0;
      last_grant <= '0;
      rec_ready  <= '0;
      grant      <= '0;
    end
    else begin
      locked    <= locked_next;
      lock_lane <= lock_lane_next;
      if (take & ~take_last) begin
        last_grant <= take_lane;
      end
      rec_ready <= rec_ready_next;
      grant     <= rec_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Staging FIFO
  // --------------------------------------------------------------------------

  logic                      fifo_write;
  logic                      fifo_read;
  logic                      fifo_take;
  logic                      fifo_empty;
  logic                      fifo_waiting;
  logic                      fifo_full;
  logic                      fifo_record_full;
  logic                      fifo_base_full;
  logic                      fifo_any;
  logic                      read_valid;
  logic [BEAT_BITS-1:0]      read_data;
  logic [BEAT_ADDR_BITS-1:0] read_addr;
  logic                      read_kind;

  stage_fifo #(
    .LANE_BITS (LANE_BITS)
  ) u_stage_fifo (
    .clk          (clk),
    .rst          (rst),
    .write        (fifo_write),
    .write_data   (arb_data),
    .write_first  (~arb_last),
    .write_lane   (arb_lane),
    .write_kind   (arb_kind),
    .write_record (arb_addr[BEAT_ADDR_BITS-1:1]),
    .read         (fifo_read),
    .take         (fifo_take),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_addr    (read_addr),
    .read_kind    (read_kind),
    .empty        (fifo_empty),
    .waiting      (fifo_waiting),
    .full         (fifo_full),
    .record_full  (fifo_record_full),
    .base_full    (fifo_base_full),
    .busy         (fifo_any)
  );

  // --------------------------------------------------------------------------
  // Output pair state
  // --------------------------------------------------------------------------

  logic [1:0]                hold_valid;
  logic [BEAT_BITS-1:0]      head_data;
  logic [BEAT_ADDR_BITS-1:0] head_addr;
  logic [BEAT_BITS-1:0]      tail_data;
  logic [BEAT_ADDR_BITS-1:0] tail_addr;
  logic                      hold_kind [2];
  logic                      hold_second [2];
  logic                      hold_load_sel;
  logic                      hold_out_sel;
  logic                      hold_free;

  // The pair is filled in order, so the entry to load is free only while
  // the pair is not full.
  assign hold_free = ~hold_valid[hold_load_sel];

  // --------------------------------------------------------------------------
  // Bypass, write and read choice
  // --------------------------------------------------------------------------

  // Reads come first. They are issued while the output pair has room and
  // land in it three cycles later; a word that finds the pair full goes back
  // to the FIFO (see stage_fifo). A record takes one path for both beats,
  // chosen at its first beat. While the FIFO holds only reads in flight, the
  // first beat waits for them to land and then bypasses, instead of going
  // through the FIFO behind them. Only a stalled output pair sends it into
  // an empty FIFO.
  logic       record_bypass;
  logic       bypass;
  logic [1:0] full_run;
  logic       output_stalled;

  assign fifo_read = fifo_waiting & hold_free;
  assign fifo_take = read_valid & hold_free;

  // A first beat goes into an empty FIFO only once the output pair has been
  // full for three cycles. A shorter stall costs less waiting than the trip
  // through the FIFO.
  assign output_stalled = (full_run == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      full_run <= '0;
    end
    else if (hold_free) begin
      full_run <= '0;
    end
    else if (~output_stalled) begin
      full_run <= full_run + 2'd1;
    end
  end

  always_comb begin
    bypass     = 1'b0;
    fifo_write = 1'b0;
    if (arb_valid) begin
      if (~arb_last) begin
        if (fifo_empty & hold_free) begin
          bypass = 1'b1;
        end
        else if (fifo_waiting | (~hold_free & output_stalled)) begin
          fifo_write = ~fifo_read & ~fifo_record_full & ~fifo_base_full;
        end
      end
      else if (record_bypass) begin
        bypass = hold_free;
      end
      else begin
        fifo_write = ~fifo_read & ~fifo_full;
      end
    end
  end

  assign arb_leave = bypass | fifo_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_bypass <= 1'b0;
    end
    else if (arb_valid & ~arb_last & arb_leave) begin
      record_bypass <= bypass;
    end
  end

  // --------------------------------------------------------------------------
  // Output pair
  // --------------------------------------------------------------------------

  // The pair is loaded only into a register that was free at the start of
  // the cycle. The data of the entry at hold_out_sel is kept in the head
  // register and that of the other entry in the tail register, so l2_data
  // and l2_addr come straight from registers.
  logic                      hold_load;
  logic                      l2_move;
  logic                      load_head;
  logic                      load_tail;
  logic [BEAT_BITS-1:0]      load_data;
  logic [BEAT_ADDR_BITS-1:0] load_addr;

  assign hold_load = fifo_take | (bypass & hold_free);
  assign l2_move   = l2_valid & l2_ready;
  assign load_head = hold_load & (hold_load_sel == hold_out_sel);
  assign load_tail = hold_load & (hold_load_sel != hold_out_sel);
  assign load_data = read_valid ? read_data : arb_data;
  assign load_addr = read_valid ? read_addr : arb_addr;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (hold_load & (hold_load_sel == 1'(entry))) begin
        hold_kind[entry] <= read_valid ? read_kind : arb_kind;
        hold_second[entry] <= load_addr[0];
      end
    end
  end

  // The events read their own copy of address bit 0, which keeps the port
  // registers free of other loads.

  // Head and tail swap places on a move
  always_ff @(posedge clk) begin
    if (l2_move) begin
      head_data <= load_tail ? load_data : tail_data;
      head_addr <= load_tail ? load_addr : tail_addr;
      tail_data <= load_head ? load_data : head_data;
      tail_addr <= load_head ? load_addr : head_addr;
    end
    else begin
      if (load_head) begin
        head_data <= load_data;
        head_addr <= load_addr;
      end
      if (load_tail) begin
        tail_data <= load_data;
        tail_addr <= load_addr;
      end
    end
  end

  logic [1:0] hold_valid_next;
  logic       hold_out_sel_next;

  always_comb begin
    hold_valid_next = hold_valid;
    if (l2_move) begin
      hold_valid_next[hold_out_sel] = 1'b0;
    end
    if (hold_load) begin
      hold_valid_next[hold_load_sel] = 1'b1;
    end
  end

  assign hold_out_sel_next = hold_out_sel ^ l2_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid    <= 2'b00;
      hold_load_sel <= 1'b0;
      hold_out_sel  <= 1'b0;
      l2_valid      <= 1'b0;
    end
    else begin
      hold_valid    <= hold_valid_next;
      hold_load_sel <= hold_load_sel ^ hold_load;
      hold_out_sel  <= hold_out_sel_next;
      l2_valid      <= hold_valid_next[hold_out_sel_next];
    end
  end

  assign l2_data = head_data;
  assign l2_addr = head_addr;

  // --------------------------------------------------------------------------
  // Events and state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      node_event  <= 1'b0;
      block_event <= 1'b0;
      stall_event <= 1'b0;
    end
    else begin
      node_event  <= l2_move & hold_second[hold_out_sel] & ~hold_kind[hold_out_sel];
      block_event <= l2_move & hold_second[hold_out_sel] & hold_kind[hold_out_sel];
      stall_event <= l2_valid & ~l2_ready;
    end
  end

  assign fifo_busy = ~fifo_empty;

  assign busy = arb_valid | spare_valid | fifo_any | (hold_valid != 2'b00)
              | node_event | block_event | stall_event;

  // Reset seen
  // The flag is of a two-state type, so it starts at 0 even from a random
  // start state. Only the checks read it, so synthesis drops it.
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Grant and paths
  always @(posedge clk) begin
    if (~rst & reset_seen) begin
      assert ((rec_ready & (rec_ready - 1'b1)) == '0);
      assert (grant == rec_ready);
      assert (~(take & spare_valid));
      assert (~(read_valid & bypass));
      assert (~(locked & take & (take_lane != lock_lane)));
    end
  end

endmodule
