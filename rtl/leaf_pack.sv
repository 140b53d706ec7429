// ============================================================================
// leaf_pack.sv
// Field append into 1,024-bit leaf blocks
// ============================================================================

// One field per cycle. In the cycle in which a field is in the field
// register, its bit offset is taken from the running offset and the field is
// shifted and merged into the line.

module leaf_pack (
  input  logic          clk,
  input  logic          rst,

  // Fields, each with its length and block marks
  input  logic          field_valid,
  output logic          field_ready,
  input  logic [127:0]  field_data,
  input  logic [7:0]    field_length,
  input  logic          field_first,
  input  logic [2:0]    field_slot,
  input  logic          field_close,
  input  logic          field_end_block,
  input  logic          field_blk_end,
  input  logic [6:0]    field_block,
  input  logic          field_treelet,

  // Leaf blocks
  output logic          blk_valid,
  input  logic          blk_low_taken,
  input  logic          blk_ready,
  output logic [1023:0] blk_data,
  output logic [6:0]    blk_index,
  output logic          blk_slot,
  output logic          blk_end
);

  logic advance;

  assign field_ready = advance;

  // ==========================================================================
  // Running offset
  // ==========================================================================

  // A piece starts on its slot, so the offset restarts there. The placement
  // has already checked that the whole piece fits in the block.

  logic [10:0]  offset;
  logic [9:0]   position;
  logic [10:0]  offset_next;

  assign position = field_first ? {field_slot, 7'd0} : offset[9:0];
  assign offset_next = {1'b0, position} + {3'd0, field_length};

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 11'd0;
    end else if (advance && field_valid) begin
      offset <= offset_next;
    end
  end

  // ==========================================================================
  // Shift and merge into the line
  // ==========================================================================

  // Every field is a whole number of bytes, so the field moves by bytes within
  // a 256-bit window, and the window is merged into two 128-bit words.
  //
  // The line is the block register. A complete line goes to the egress by
  // halves: the lower half is cleared in the cycle in which the egress takes
  // the first beat, and the upper half with the second. Fields of the next
  // block merge into a half from the cycle after it is cleared. A piece
  // moved to the next block closes the line in the cycle in which its
  // header enters the field register.

  logic [255:0]  window;
  logic [2:0]    word;
  logic [1023:0] placed;
  logic          high_held;
  logic          low_busy;
  logic          high_busy;
  logic          hold;
  logic          merge;

  assign window = {128'd0, field_data} << {position[6:3], 3'd0};
  assign word = position[9:7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      placed[128*i +: 128] = (word == 3'(i)) ? window[127:0] : 128'd0;
      if (i > 0 && word == 3'(i - 1)) begin
        placed[128*i +: 128] = placed[128*i +: 128] | window[255:128];
      end
    end
  end

  // The upper half still belongs to the block before from the close until
  // the egress has taken the second beat. The hold reads only registers, so
  // that the egress's ready does not reach the field sequence in the same
  // cycle. A field that starts below bit 384 ends below bit 512.
  logic upper;

  assign upper = position[9] || (position[8] && position[7]);
  assign low_busy = blk_valid;
  assign high_busy = blk_valid || high_held;
  assign hold = field_valid && (low_busy || (high_busy && upper));
  assign advance = !hold;
  assign merge = field_valid && !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_data <= 1024'd0;
    end else begin
      blk_data[511:0] <= (blk_low_taken ? 512'd0 : blk_data[511:0]) | (merge ? placed[511:0] : 512'd0);
      blk_data[1023:512] <= (blk_ready ? 512'd0 : blk_data[1023:512]) | (merge ? placed[1023:512] : 512'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      high_held <= 1'b0;
    end else begin
      if (merge && (field_end_block || field_close)) begin
        blk_valid <= 1'b1;
      end else if (!field_valid && field_close && !blk_valid) begin
        blk_valid <= 1'b1;
      end else if (blk_low_taken) begin
        blk_valid <= 1'b0;
      end
      if (blk_low_taken) begin
        high_held <= 1'b1;
      end else if (blk_ready) begin
        high_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_index <= 7'd0;
      blk_slot <= 1'b0;
      blk_end <= 1'b0;
    end else if (merge) begin
      blk_index <= field_block;
      blk_slot <= field_treelet;
      blk_end <= field_blk_end;
    end
  end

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
    if (!rst && reset_seen && advance && field_valid) begin
      assert (offset_next <= 11'd1024)
        else $error("leaf_pack: field passes the end of the block");
    end
    if (!rst && reset_seen && field_close) begin
      assert (!blk_valid || field_valid)
        else $error("leaf_pack: a moved piece finds a closed line");
    end
  end

endmodule
