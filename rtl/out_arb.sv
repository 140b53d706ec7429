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

  always_comb begin
    take      = 1'b0;
    take_data = '0;
    take_addr = '0;
    take_kind = 1'b0;
    take_last = 1'b0;
    take_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      take      = take | (rec_ready[lane] & rec_valid[lane]);
      take_data = take_data | ({BEAT_BITS{rec_ready[lane]}} & rec_data[lane]);
      take_addr = take_addr | ({BEAT_ADDR_BITS{rec_ready[lane]}} & rec_addr[lane]);
      take_kind = take_kind | (rec_ready[lane] & rec_kind[lane]);
      take_last = take_last | (rec_ready[lane] & rec_last[lane]);
      take_lane = take_lane | ({LANE_BITS{rec_ready[lane]}} & LANE_BITS'(lane));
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
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick_valid;

  assign locked_next    = take ? ~take_last : locked;
  assign lock_lane_next = take ? take_lane : lock_lane;

  always_comb begin
    logic [LANE_BITS:0] index;
    index      = '0;
    pick_valid = 1'b0;
    pick_lane  = lock_lane_next;
    if (locked_next) begin
      pick_valid = 1'b1;
    end
    else begin
      for (int offset = LANES; offset >= 1; offset--) begin
        index = {1'b0, last_grant} + (LANE_BITS + 1)'(offset);
        if (index >= (LANE_BITS + 1)'(LANES)) begin
          index = index - (LANE_BITS + 1)'(LANES);
        end
        if (rec_valid[index[LANE_BITS-1:0]]) begin
          pick_valid = 1'b1;
          pick_lane  = index[LANE_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked     <= 1'b0;
      lock_lane  <= '0;
      last_grant <= '0;
      rec_ready  <= '0;
    end
    else begin
      locked    <= locked_next;
      lock_lane <= lock_lane_next;
      if (take & ~take_last) begin
        last_grant <= take_lane;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        rec_ready[lane] <= ~spare_valid_next & pick_valid & (pick_lane == LANE_BITS'(lane));
      end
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
  logic [BEAT_BITS-1:0]      hold_data [2];
  logic [BEAT_ADDR_BITS-1:0] hold_addr [2];
  logic                      hold_kind [2];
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
  // the cycle, and l2_ready drives no more than the valid bits, the select
  // and the counter events.
  logic hold_load;
  logic l2_move;

  assign hold_load = fifo_take | (bypass & hold_free);
  assign l2_move   = l2_valid & l2_ready;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (hold_load & (hold_load_sel == 1'(entry))) begin
        if (read_valid) begin
          hold_data[entry] <= read_data;
          hold_addr[entry] <= read_addr;
          hold_kind[entry] <= read_kind;
        end
        else begin
          hold_data[entry] <= arb_data;
          hold_addr[entry] <= arb_addr;
          hold_kind[entry] <= arb_kind;
        end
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

  assign l2_data = hold_data[hold_out_sel];
  assign l2_addr = hold_addr[hold_out_sel];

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
      node_event  <= l2_move & l2_addr[0] & ~hold_kind[hold_out_sel];
      block_event <= l2_move & l2_addr[0] & hold_kind[hold_out_sel];
      stall_event <= l2_valid & ~l2_ready;
    end
  end

  assign fifo_busy = ~fifo_empty;

  assign busy = arb_valid | spare_valid | fifo_any | (hold_valid != 2'b00)
              | node_event | block_event | stall_event;

  // Grant and paths
  always @(posedge clk) begin
    if (~rst) begin
      assert ((rec_ready & (rec_ready - 1'b1)) == '0);
      assert (~(take & spare_valid));
      assert (~(read_valid & bypass));
      assert (~(locked & take & (take_lane != lock_lane)));
    end
  end

endmodule
