// ============================================================================
// lane_egress.sv
// Node record assembly and record beats to the arbiter
// ============================================================================

module lane_egress
  import bvh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Node heads and offsets from box_quant
  output logic                      quant_ready,
  input  logic                      quant_head_valid,
  input  logic                      quant_head_slot,
  input  logic [4:0]                quant_head_index,
  input  logic [4:0]                quant_head_child_base,
  input  logic                      quant_head_has_internal,
  input  logic [7:0]                quant_head_mask,
  input  logic [7:0]                quant_head_is_leaf,
  input  logic                      quant_head_last,
  input  logic [95:0]               quant_head_origin,
  input  logic [23:0]               quant_head_scale,
  input  logic                      quant_child_valid,
  input  logic [2:0]                quant_child_slot,
  input  logic [1:0]                quant_child_step,
  input  logic                      quant_child_last,
  input  logic [31:0]               quant_child_offsets,

  // Leaf positions and blocks from leaf_comp
  input  logic                      pos_valid,
  output logic                      pos_ready,
  input  logic [9:0]                pos_value,
  input  logic                      blk_valid,
  output logic                      blk_low_taken,
  output logic                      blk_ready,
  input  logic [RECORD_BITS-1:0]    blk_data,
  input  logic [6:0]                blk_index,
  input  logic                      blk_slot,
  input  logic                      blk_end,

  // Treelet bases per slot, held until the slot is freed
  input  logic [ADDR_BITS-1:0]      hdr_node_base [2],
  input  logic [ADDR_BITS-1:0]      hdr_leaf_base [2],

  // Record beats to out_arb
  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [BEAT_BITS-1:0]      rec_data,
  output logic [BEAT_ADDR_BITS-1:0] rec_addr,
  output logic                      rec_kind,
  output logic                      rec_last,

  output logic                      slot_freed,
  output logic                      egress_busy
);

  // ==========================================================================
  // Node record store
  // ==========================================================================

  // One node record is held from its head until its second beat is loaded.
  // Origin and scale stay in box_quant, which starts no other head
  // meanwhile.
  logic        record_busy;
  logic        record_slot;
  logic [4:0]  record_index;
  logic [5:0]  record_child_base;
  logic [7:0]  record_mask;
  logic [7:0]  record_is_leaf;
  logic        record_last;
  logic        record_offsets_done;
  logic [95:0] record_offsets [8];
  logic [7:0]  record_meta    [8];
  logic [7:0]  record_waiting;
  logic [9:0]  record_pos_first;
  logic        node_second;

  assign quant_ready = !record_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_busy         <= 1'b0;
      record_offsets_done <= 1'b0;
    end
    else begin
      if (quant_head_valid) begin
        record_busy         <= 1'b1;
        record_offsets_done <= 1'b0;
      end
      else if (node_second) begin
        record_busy <= 1'b0;
      end
      if (quant_child_valid && quant_child_last) begin
        record_offsets_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quant_head_valid) begin
      record_slot    <= quant_head_slot;
      record_index   <= quant_head_index;
      record_mask    <= quant_head_mask;
      record_is_leaf <= quant_head_is_leaf;
      record_last    <= quant_head_last;
      if (quant_head_has_internal) begin
        record_child_base <= {1'b0, quant_head_child_base} - {1'b0, quant_head_index};
      end
      else begin
        record_child_base <= 6'd0;
      end
    end
    // Constant part-selects per step. Yosys, which reads the RTL for the
    // mutation check, writes only the first part of a variable part-select
    // into an array word.
    if (quant_child_valid) begin
      case (quant_child_step)
        2'd0:    record_offsets[quant_child_slot][31:0]  <= quant_child_offsets;
        2'd1:    record_offsets[quant_child_slot][63:32] <= quant_child_offsets;
        default: record_offsets[quant_child_slot][95:64] <= quant_child_offsets;
      endcase
    end
  end

  // ==========================================================================
  // Leaf positions, spec 6
  // ==========================================================================

  // Positions arrive in leaf-stream order, which is slot order within a node
  // and node order across nodes
  logic [2:0]  pos_slot;
  logic        pos_is_first;

  always_comb begin
    pos_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (record_waiting[slot]) begin
        pos_slot = 3'(slot);
      end
    end
  end

  assign pos_is_first = (record_waiting == record_is_leaf);
  assign pos_ready    = record_busy && (record_waiting != 8'd0);

  always_ff @(posedge clk) begin
    if (quant_head_valid) begin
      record_waiting <= quant_head_is_leaf;
    end
    else if (pos_valid && pos_ready) begin
      record_waiting[pos_slot] <= 1'b0;
    end
    if (pos_valid && pos_ready) begin
      record_meta[pos_slot] <= pos_is_first ? 8'd0 : 8'(pos_value - record_pos_first);
      if (pos_is_first) begin
        record_pos_first <= pos_value;
      end
    end
  end

  // ==========================================================================
  // Leaf base, spec 6
  // ==========================================================================

  typedef enum logic [1:0] {
    FINAL_ADDR,
    FINAL_DIFF,
    FINAL_BASE,
    FINAL_READY
  } final_t;

  final_t               final_step;
  logic [ADDR_BITS-1:0] record_addr;
  logic [31:0]          record_leaf_base;
  logic        node_sendable;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_step <= FINAL_ADDR;
    end
    else begin
      case (final_step)
        FINAL_ADDR: begin
          if (record_busy) begin
            final_step <= FINAL_DIFF;
          end
        end
        FINAL_DIFF: begin
          final_step <= FINAL_BASE;
        end
        FINAL_BASE: begin
          if ((record_is_leaf == 8'd0) || (record_waiting != record_is_leaf)) begin
            final_step <= FINAL_READY;
          end
        end
        FINAL_READY: begin
          if (node_second) begin
            final_step <= FINAL_ADDR;
          end
        end
        default: begin
          final_step <= FINAL_ADDR;
        end
      endcase
    end
  end

  // Leaf base (leaf block base + 16 pos - record address) / 16 modulo 2^32
  always_ff @(posedge clk) begin
    if (final_step == FINAL_ADDR) begin
      record_addr <= hdr_node_base[record_slot] + {36'd0, record_index};
    end
    if (final_step == FINAL_DIFF) begin
      record_leaf_base <= {hdr_leaf_base[record_slot][28:0] - record_addr[28:0], 3'd0};
    end
    if (final_step == FINAL_BASE) begin
      if (record_is_leaf == 8'd0) begin
        record_leaf_base <= 32'd0;
      end
      else if (record_waiting != record_is_leaf) begin
        record_leaf_base <= {record_leaf_base[31:3] + {22'd0, record_pos_first[9:3]}, record_pos_first[2:0]};
      end
    end
  end

  // ==========================================================================
  // Node record layout, spec 6
  // ==========================================================================

  logic [RECORD_BITS-1:0] node_record;

  always_comb begin
    node_record[95:0]    = quant_head_origin;
    node_record[119:96]  = quant_head_scale;
    node_record[127:120] = record_mask;
    node_record[159:128] = {{26{record_child_base[5]}}, record_child_base};
    node_record[191:160] = record_leaf_base;
    for (int slot = 0; slot < 8; slot++) begin
      if (!record_mask[slot]) begin
        node_record[192+8*slot +: 8] = 8'h00;
      end
      else if (record_is_leaf[slot]) begin
        node_record[192+8*slot +: 8] = record_meta[slot];
      end
      else begin
        node_record[192+8*slot +: 8] = 8'hff;
      end
      node_record[256+96*slot +: 96] = record_offsets[slot] & {96{record_mask[slot]}};
    end
  end

  // ==========================================================================
  // Record beats
  // ==========================================================================

  typedef enum logic [1:0] {
    OUT_FIRST,
    OUT_NODE_SECOND,
    OUT_BLOCK_SECOND
  } out_t;

  out_t                 out_state;
  logic                 prefer_block;
  logic                 out_load;
  logic                 node_first;
  logic                 block_first;
  logic                 block_second;
  logic [ADDR_BITS-1:0] block_addr;
  logic                 rec_treelet_end;
  logic                 rec_slot;

  // Both beats of a record go in a row, and node records and leaf blocks
  // take turns when both are waiting
  assign out_load     = !rec_valid || rec_ready;
  assign node_first   = (out_state == OUT_FIRST) && out_load && node_sendable && (!blk_valid || !prefer_block);
  assign block_first  = (out_state == OUT_FIRST) && out_load && blk_valid && (!node_sendable || prefer_block);
  assign node_second  = (out_state == OUT_NODE_SECOND) && out_load;
  assign block_second = (out_state == OUT_BLOCK_SECOND) && out_load;

  // Registered, because it selects the load of every output register
  always_ff @(posedge clk) begin
    if (rst) begin
      node_sendable <= 1'b0;
    end
    else begin
      node_sendable <= (final_step == FINAL_READY) && record_offsets_done && (record_waiting == 8'd0) &&
                       !node_first && (out_state != OUT_NODE_SECOND);
    end
  end

  // Both beats of a block come straight from leaf_comp's line. Its lower
  // half may take the next block's fields once the first beat is taken, and
  // its upper half once blk_ready.
  assign blk_low_taken = block_first;
  assign blk_ready     = block_second;

  assign block_addr = hdr_leaf_base[blk_slot] + {34'd0, blk_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_state    <= OUT_FIRST;
      prefer_block <= 1'b0;
      rec_valid    <= 1'b0;
      rec_kind     <= 1'b0;
      rec_last     <= 1'b0;
    end
    else begin
      if (node_first) begin
        out_state    <= OUT_NODE_SECOND;
        prefer_block <= 1'b1;
      end
      if (block_first) begin
        out_state    <= OUT_BLOCK_SECOND;
        prefer_block <= 1'b0;
      end
      if (node_second || block_second) begin
        out_state <= OUT_FIRST;
      end
      if (node_first || block_first || node_second || block_second) begin
        rec_valid <= 1'b1;
        rec_kind  <= block_first || block_second;
        rec_last  <= node_second || block_second;
      end
      else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_first) begin
      rec_data <= node_record[BEAT_BITS-1:0];
      rec_addr <= {record_addr, 1'b0};
    end
    if (block_first) begin
      rec_data        <= blk_data[BEAT_BITS-1:0];
      rec_addr        <= {block_addr, 1'b0};
      rec_treelet_end <= blk_end;
      rec_slot        <= blk_slot;
    end
    if (node_second) begin
      rec_data        <= node_record[RECORD_BITS-1:BEAT_BITS];
      rec_addr[0]     <= 1'b1;
      rec_treelet_end <= record_last;
      rec_slot        <= record_slot;
    end
    if (block_second) begin
      rec_data    <= blk_data[RECORD_BITS-1:BEAT_BITS];
      rec_addr[0] <= 1'b1;
    end
  end

  // ==========================================================================
  // Treelet slot release
  // ==========================================================================

  // A slot is freed when the second beat of its last node record and of its
  // last leaf block have both moved to out_arb, in either order
  logic       retire;
  logic       retire_node;
  logic       retire_block;
  logic [1:0] node_done;
  logic [1:0] block_done;

  assign retire       = rec_valid && rec_ready && rec_last && rec_treelet_end;
  assign retire_node  = retire && !rec_kind;
  assign retire_block = retire && rec_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_done  <= 2'd0;
      block_done <= 2'd0;
      slot_freed <= 1'b0;
    end
    else begin
      slot_freed <= (retire_node && block_done[rec_slot]) || (retire_block && node_done[rec_slot]);
      if (retire_node) begin
        node_done[rec_slot]  <= !block_done[rec_slot];
        block_done[rec_slot] <= 1'b0;
      end
      if (retire_block) begin
        block_done[rec_slot] <= !node_done[rec_slot];
        node_done[rec_slot]  <= 1'b0;
      end
    end
  end

  assign egress_busy = record_busy || rec_valid || (out_state != OUT_FIRST) ||
                       (node_done != 2'd0) || (block_done != 2'd0) || slot_freed;

endmodule
