// ============================================================================
// enc_lane.sv
// One encoder lane from input beats to record beats
// ============================================================================

// The lane runs on a gated clock enabled by in_valid | lane_busy | rst, so
// lane_busy is registered from everything that can still change state, and
// stays high in every cycle in which a pulse output or rec_valid is 1.

module enc_lane
  import bvh_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic [BEAT_BITS-1:0]      in_data,
  input  logic                      in_last,
  input  logic                      in_good,
  input  logic [2:0]                in_format,

  output logic                      slot_freed,
  output logic                      lane_busy,
  output logic                      lane_error,

  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [BEAT_BITS-1:0]      rec_data,
  output logic [BEAT_ADDR_BITS-1:0] rec_addr,
  output logic                      rec_kind,
  output logic                      rec_last
);

  // Ingress and buffers
  logic             low_we;
  logic [5:0]       low_addr;
  logic [255:0]     low_data;
  logic             high_we;
  logic [5:0]       high_addr;
  logic [255:0]     high_data;
  logic             tri_wr_valid;
  logic [7:0]       tri_wr_addr;
  logic [319:0]     tri_wr_data;
  logic             header_taken;
  logic [1:0]       slot_ready_set;
  logic             drop_freed;
  logic             drop_error;
  logic [1:0][40:0] slot_node_base;
  logic [1:0][40:0] slot_leaf_base;
  logic [1:0][2:0]  slot_format;
  logic             ingress_busy;
  logic             treelet_busy;
  logic             triangle_busy;

  lane_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_good        (in_good),
    .in_format      (in_format),
    .low_we         (low_we),
    .low_addr       (low_addr),
    .low_data       (low_data),
    .high_we        (high_we),
    .high_addr      (high_addr),
    .high_data      (high_data),
    .tri_wr_valid   (tri_wr_valid),
    .tri_wr_addr    (tri_wr_addr),
    .tri_wr_data    (tri_wr_data),
    .header_taken   (header_taken),
    .slot_ready_set (slot_ready_set),
    .drop_freed     (drop_freed),
    .drop_error     (drop_error),
    .slot_node_base (slot_node_base),
    .slot_leaf_base (slot_leaf_base),
    .slot_format    (slot_format),
    .busy           (ingress_busy)
  );

  logic         node_rd_valid;
  logic [5:0]   node_rd_addr;
  logic         node_rd_grant;
  logic         node_rd_data_valid;
  logic [117:0] node_rd_data;
  logic         box_rd_valid;
  logic         box_rd_urgent;
  logic [5:0]   box_rd_addr;
  logic         box_rd_grant;
  logic         box_rd_data_valid;
  logic [383:0] box_rd_data;

  treelet_buf u_treelet_buf (
    .clk               (clk),
    .rst               (rst),
    .low_we            (low_we),
    .low_addr          (low_addr),
    .low_data          (low_data),
    .high_we           (high_we),
    .high_addr         (high_addr),
    .high_data         (high_data),
    .rd_valid          (node_rd_valid),
    .rd_addr           (node_rd_addr),
    .rd_grant          (node_rd_grant),
    .rd_data_valid     (node_rd_data_valid),
    .rd_data           (node_rd_data),
    .box_rd_valid      (box_rd_valid),
    .box_rd_urgent     (box_rd_urgent),
    .box_rd_addr       (box_rd_addr),
    .box_rd_grant      (box_rd_grant),
    .box_rd_data_valid (box_rd_data_valid),
    .box_rd_data       (box_rd_data),
    .busy              (treelet_busy)
  );

  logic         tri_rd_valid;
  logic [7:0]   tri_rd_addr;
  logic         tri_rd_grant;
  logic         tri_rd_data_valid;
  logic [319:0] tri_rd_data;

  tri_buf u_tri_buf (
    .clk               (clk),
    .rst               (rst),
    .wr_valid          (tri_wr_valid),
    .wr_addr           (tri_wr_addr),
    .wr_data           (tri_wr_data),
    .tri_rd_valid      (tri_rd_valid),
    .tri_rd_addr       (tri_rd_addr),
    .tri_rd_grant      (tri_rd_grant),
    .tri_rd_data_valid (tri_rd_data_valid),
    .tri_rd_data       (tri_rd_data),
    .busy              (triangle_busy)
  );

  // Collapse
  logic                  leaf_valid;
  logic                  leaf_ready;
  logic                  leaf_slot;
  logic                  leaf_link;
  logic [6:0]            leaf_first;
  logic [2:0]            leaf_count;
  logic [40:0]           leaf_target;
  logic                  leaf_end;
  logic [2:0]            leaf_format;
  logic                  node_valid;
  logic                  node_ready;
  logic                  node_slot;
  logic [4:0]            node_index;
  logic [4:0]            node_child_base;
  logic                  node_has_internal;
  logic [7:0]            node_mask;
  logic [7:0]            node_is_leaf;
  logic [39:0]           node_child_node;
  logic [7:0]            node_child_side;
  logic                  node_last;
  logic                  collapse_busy;

  collapse u_collapse (
    .clk               (clk),
    .rst               (rst),
    .slot_ready_set    (slot_ready_set),
    .slot_format       (slot_format),
    .rd_valid          (node_rd_valid),
    .rd_addr           (node_rd_addr),
    .rd_grant          (node_rd_grant),
    .rd_data_valid     (node_rd_data_valid),
    .rd_data           (node_rd_data),
    .leaf_valid        (leaf_valid),
    .leaf_ready        (leaf_ready),
    .leaf_slot         (leaf_slot),
    .leaf_link         (leaf_link),
    .leaf_first        (leaf_first),
    .leaf_count        (leaf_count),
    .leaf_target       (leaf_target),
    .leaf_end          (leaf_end),
    .leaf_format       (leaf_format),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_slot         (node_slot),
    .node_index        (node_index),
    .node_child_base   (node_child_base),
    .node_has_internal (node_has_internal),
    .node_mask         (node_mask),
    .node_is_leaf      (node_is_leaf),
    .node_child_node   (node_child_node),
    .node_child_side   (node_child_side),
    .node_last         (node_last),
    .busy              (collapse_busy)
  );

  // Box quantizer
  logic        quant_ready;
  logic        quant_head_valid;
  logic        quant_head_slot;
  logic [4:0]  quant_head_index;
  logic [4:0]  quant_head_child_base;
  logic        quant_head_has_internal;
  logic [7:0]  quant_head_mask;
  logic [7:0]  quant_head_is_leaf;
  logic        quant_head_last;
  logic [95:0] quant_head_origin;
  logic [23:0] quant_head_scale;
  logic        quant_child_valid;
  logic [2:0]  quant_child_slot;
  logic [1:0]  quant_child_step;
  logic        quant_child_last;
  logic [31:0] quant_child_offsets;
  logic        quant_busy;

  box_quant u_box_quant (
    .clk                     (clk),
    .rst                     (rst),
    .node_valid              (node_valid),
    .node_ready              (node_ready),
    .node_slot               (node_slot),
    .node_index              (node_index),
    .node_child_base         (node_child_base),
    .node_has_internal       (node_has_internal),
    .node_mask               (node_mask),
    .node_is_leaf            (node_is_leaf),
    .node_child_node         (node_child_node),
    .node_child_side         (node_child_side),
    .node_last               (node_last),
    .box_rd_valid            (box_rd_valid),
    .box_rd_urgent           (box_rd_urgent),
    .box_rd_addr             (box_rd_addr),
    .box_rd_grant            (box_rd_grant),
    .box_rd_data_valid       (box_rd_data_valid),
    .box_rd_data             (box_rd_data),
    .quant_ready             (quant_ready),
    .quant_head_valid        (quant_head_valid),
    .quant_head_slot         (quant_head_slot),
    .quant_head_index        (quant_head_index),
    .quant_head_child_base   (quant_head_child_base),
    .quant_head_has_internal (quant_head_has_internal),
    .quant_head_mask         (quant_head_mask),
    .quant_head_is_leaf      (quant_head_is_leaf),
    .quant_head_last         (quant_head_last),
    .quant_head_origin       (quant_head_origin),
    .quant_head_scale        (quant_head_scale),
    .quant_child_valid       (quant_child_valid),
    .quant_child_slot        (quant_child_slot),
    .quant_child_step        (quant_child_step),
    .quant_child_last        (quant_child_last),
    .quant_child_offsets     (quant_child_offsets),
    .quant_busy              (quant_busy)
  );

  // Leaf compressor
  logic                   pos_valid;
  logic                   pos_ready;
  logic [9:0]             pos_value;
  logic                   blk_valid;
  logic                   blk_low_taken;
  logic                   blk_ready;
  logic [RECORD_BITS-1:0] blk_data;
  logic [6:0]             blk_index;
  logic                   blk_slot;
  logic                   blk_end;

  leaf_comp u_leaf_comp (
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
    .tri_rd_grant      (tri_rd_grant),
    .tri_rd_data_valid (tri_rd_data_valid),
    .tri_rd_data       (tri_rd_data),
    .pos_valid         (pos_valid),
    .pos_ready         (pos_ready),
    .pos_value         (pos_value),
    .blk_valid         (blk_valid),
    .blk_low_taken     (blk_low_taken),
    .blk_ready         (blk_ready),
    .blk_data          (blk_data),
    .blk_index         (blk_index),
    .blk_slot          (blk_slot),
    .blk_end           (blk_end)
  );

  // Egress
  logic [ADDR_BITS-1:0] hdr_node_base [2];
  logic [ADDR_BITS-1:0] hdr_leaf_base [2];
  logic                 egress_freed;
  logic                 egress_busy;

  assign hdr_node_base[0] = slot_node_base[0];
  assign hdr_node_base[1] = slot_node_base[1];
  assign hdr_leaf_base[0] = slot_leaf_base[0];
  assign hdr_leaf_base[1] = slot_leaf_base[1];

  lane_egress u_egress (
    .clk                     (clk),
    .rst                     (rst),
    .quant_ready             (quant_ready),
    .quant_head_valid        (quant_head_valid),
    .quant_head_slot         (quant_head_slot),
    .quant_head_index        (quant_head_index),
    .quant_head_child_base   (quant_head_child_base),
    .quant_head_has_internal (quant_head_has_internal),
    .quant_head_mask         (quant_head_mask),
    .quant_head_is_leaf      (quant_head_is_leaf),
    .quant_head_last         (quant_head_last),
    .quant_head_origin       (quant_head_origin),
    .quant_head_scale        (quant_head_scale),
    .quant_child_valid       (quant_child_valid),
    .quant_child_slot        (quant_child_slot),
    .quant_child_step        (quant_child_step),
    .quant_child_last        (quant_child_last),
    .quant_child_offsets     (quant_child_offsets),
    .pos_valid               (pos_valid),
    .pos_ready               (pos_ready),
    .pos_value               (pos_value),
    .blk_valid               (blk_valid),
    .blk_low_taken           (blk_low_taken),
    .blk_ready               (blk_ready),
    .blk_data                (blk_data),
    .blk_index               (blk_index),
    .blk_slot                (blk_slot),
    .blk_end                 (blk_end),
    .hdr_node_base           (hdr_node_base),
    .hdr_leaf_base           (hdr_leaf_base),
    .rec_valid               (rec_valid),
    .rec_ready               (rec_ready),
    .rec_data                (rec_data),
    .rec_addr                (rec_addr),
    .rec_kind                (rec_kind),
    .rec_last                (rec_last),
    .slot_freed              (egress_freed),
    .egress_busy             (egress_busy)
  );

  // Slot release: a drop and an egress release can meet in one cycle, and
  // each one is returned to in_dist as its own pulse.
  logic [1:0] free_pending;
  logic [1:0] free_total;
  logic [1:0] occupancy;

  assign free_total = free_pending + {1'b0, drop_freed} + {1'b0, egress_freed};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pending <= 2'd0;
      slot_freed <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      slot_freed <= free_total != 2'd0;
      free_pending <= (free_total != 2'd0) ? free_total - 2'd1 : 2'd0;
      occupancy <= occupancy + {1'b0, header_taken} - {1'b0, slot_freed};
    end
  end

  assign lane_error = drop_error;

  // Lane activity
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= in_valid ||
                   occupancy != 2'd0 ||
                   free_pending != 2'd0 ||
                   slot_freed ||
                   ingress_busy ||
                   treelet_busy ||
                   triangle_busy ||
                   collapse_busy ||
                   quant_busy ||
                   egress_busy;
    end
  end

endmodule
