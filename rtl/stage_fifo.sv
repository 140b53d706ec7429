// ============================================================================
// stage_fifo.sv
// Staging FIFO of record beats with address tags
// ============================================================================

module stage_fifo
  import bvh_pkg::*;
#(
  parameter int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                      clk,
  input  logic                      rst,

  // Tail
  input  logic                      write,
  input  logic [BEAT_BITS-1:0]      write_data,
  input  logic                      write_first,
  input  logic [LANE_BITS-1:0]      write_lane,
  input  logic                      write_kind,
  input  logic [ADDR_BITS-1:0]      write_record,

  // Head
  input  logic                      read,
  input  logic                      take,
  output logic                      read_valid,
  output logic [BEAT_BITS-1:0]      read_data,
  output logic [BEAT_ADDR_BITS-1:0] read_addr,
  output logic                      read_kind,

  // State
  output logic                      empty,
  output logic                      waiting,
  output logic                      full,
  output logic                      record_full,
  output logic                      base_full,
  output logic                      busy
);

  localparam int DEPTH       = 256;
  localparam int RECORDS     = DEPTH / 2;
  localparam int BASE_DEPTH  = 16;
  localparam int STREAMS     = 2 * LANES;
  localparam int STREAM_BITS = LANE_BITS + 1;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // Reads are issued ahead of room at the head. A read word that lands when
  // take is low is dropped together with every read behind it, and issuing
  // starts again from the oldest word not taken. count holds every word not
  // yet taken, so it also covers the reads in flight.
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [7:0] issue_ptr;
  logic [8:0] count;
  logic [1:0] pending;
  logic       drop;

  assign drop = read_valid & ~take;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      issue_ptr <= '0;
      count     <= '0;
      pending   <= '0;
    end
    else begin
      if (write) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 8'd1;
      end
      if (drop) begin
        issue_ptr <= read_ptr;
      end
      else if (read) begin
        issue_ptr <= issue_ptr + 8'd1;
      end
      if (write ^ take) begin
        count <= write ? count + 9'd1 : count - 9'd1;
      end
      if (drop) begin
        pending <= 2'd0;
      end
      else begin
        pending <= pending + 2'(read) - 2'(take);
      end
    end
  end

  assign empty   = (count == 9'd0);
  assign waiting = (count != {7'd0, pending});
  assign full    = (count == 9'(DEPTH));

  // A new record also needs its tag free, and the tag of a record whose first
  // beat has been taken is still in use until its second beat is taken.
  assign record_full = (count >= 9'(DEPTH - 1));

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  // Each cycle either reads or writes. The inputs come straight from these
  // registers and the read word goes straight into read_data.
  logic                 ram_ce;
  logic                 ram_we;
  logic [7:0]           ram_addr;
  logic [BEAT_BITS-1:0] ram_wdata;
  logic [BEAT_BITS-1:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
    else begin
      ram_ce <= read | write;
      ram_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= read ? issue_ptr : write_ptr;
    ram_wdata <= write_data;
  end

  sram_256x256 u_ram_0 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[255:0]),
    .rdata (ram_rdata[255:0])
  );

  sram_256x256 u_ram_1 (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[511:256]),
    .rdata (ram_rdata[511:256])
  );

  // --------------------------------------------------------------------------
  // Record tags and base store
  // --------------------------------------------------------------------------

  // Records are written as two beats in a row from an even slot, so one tag
  // serves both beats. A record that follows the previous stored record of
  // its lane and kind by 128 bytes needs no base entry.
  logic [LANE_BITS-1:0] tag_lane   [RECORDS];
  logic                 tag_kind   [RECORDS];
  logic                 tag_follow [RECORDS];

  logic [ADDR_BITS-1:0] next_in  [STREAMS];
  logic [ADDR_BITS-1:0] next_out [STREAMS];
  logic [ADDR_BITS-1:0] base     [BASE_DEPTH];
  logic [3:0]           base_write_ptr;
  logic [3:0]           base_read_ptr;
  logic [4:0]           base_count;

  logic [STREAM_BITS-1:0] write_stream;
  logic                   write_follow;
  logic                   write_record_start;
  logic                   base_push;
  logic                   base_pop;

  assign write_stream       = {write_lane, write_kind};
  assign write_follow       = (write_record == next_in[write_stream]);
  assign write_record_start = write & write_first;
  assign base_push          = write_record_start & ~write_follow;

  always_ff @(posedge clk) begin
    if (write_record_start) begin
      tag_lane[write_ptr[7:1]]   <= write_lane;
      tag_kind[write_ptr[7:1]]   <= write_kind;
      tag_follow[write_ptr[7:1]] <= write_follow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        next_in[stream] <= '0;
      end
    end
    else if (write_record_start) begin
      next_in[write_stream] <= write_record + ADDR_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (base_push) begin
      base[base_write_ptr] <= write_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_write_ptr <= '0;
      base_read_ptr  <= '0;
      base_count     <= '0;
    end
    else begin
      if (base_push) begin
        base_write_ptr <= base_write_ptr + 4'd1;
      end
      if (base_pop) begin
        base_read_ptr <= base_read_ptr + 4'd1;
      end
      if (base_push ^ base_pop) begin
        base_count <= base_push ? base_count + 5'd1 : base_count - 5'd1;
      end
    end
  end

  assign base_full = (base_count == 5'(BASE_DEPTH));

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Tag, beside the macro access
  logic                   tag_valid;
  logic                   tag_first;
  logic [STREAM_BITS-1:0] tag_stream;
  logic                   tag_read_follow;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end
    else begin
      tag_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    tag_first       <= ~issue_ptr[0];
    tag_stream      <= {tag_lane[issue_ptr[7:1]], tag_kind[issue_ptr[7:1]]};
    tag_read_follow <= tag_follow[issue_ptr[7:1]];
  end

  // Macro output
  logic                   out_valid;
  logic                   out_first;
  logic [STREAM_BITS-1:0] out_stream;
  logic                   out_follow;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= tag_valid & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    out_first  <= tag_first;
    out_stream <= tag_stream;
    out_follow <= tag_read_follow;
  end

  // Record address of a first beat. The word ahead of a first beat is a
  // second beat, which moves no address state, and the one before that has
  // been taken or dropped by now, so the tables are already final here.
  logic [ADDR_BITS-1:0] out_record;

  assign out_record = out_follow ? next_out[out_stream] : base[base_read_ptr];

  // Read word
  logic                   read_first;
  logic [STREAM_BITS-1:0] read_stream;
  logic                   read_follow;
  logic [ADDR_BITS-1:0]   read_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= out_valid & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    read_data   <= ram_rdata;
    read_first  <= out_first;
    read_stream <= out_stream;
    read_follow <= out_follow;
    read_record <= out_record;
  end

  // --------------------------------------------------------------------------
  // Record address of the word taken
  // --------------------------------------------------------------------------

  // The address state moves only when a word is taken, so a dropped read
  // leaves nothing to undo.
  logic [ADDR_BITS-1:0] record_held;

  assign base_pop = take & read_first & ~read_follow;

  always_ff @(posedge clk) begin
    if (take & read_first) begin
      record_held <= read_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        next_out[stream] <= '0;
      end
    end
    else if (take & read_first) begin
      next_out[read_stream] <= read_record + ADDR_BITS'(1);
    end
  end

  assign read_addr = read_first ? {read_record, 1'b0} : {record_held, 1'b1};
  assign read_kind = read_stream[0];

  assign busy = ~empty | ram_ce;

  // Reset seen
  // The flag is of a two-state type, so it starts at 0 even from a random
  // start state. Only the checks read it, so synthesis drops it.
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Port use
  always @(posedge clk) begin
    if (~rst & reset_seen) begin
      assert (~(read & write));
      assert (~(read & ~waiting));
      assert (~(read & drop));
      assert (~(take & ~read_valid));
      assert (~(write & full));
      assert (~(write_record_start & record_full));
      assert (~(base_push & base_full));
      assert (~(read & (pending == 2'd3) & ~take));
    end
  end

endmodule
