// ============================================================================
// lane_ingress.sv
// Lane beat decode, node checks and buffer writes
// ============================================================================

module lane_ingress
  import bvh_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic [511:0]         in_data,
  input  logic                 in_last,
  input  logic                 in_good,
  input  logic [2:0]           in_format,

  output logic                 low_we,
  output logic [5:0]           low_addr,
  output logic [255:0]         low_data,
  output logic                 high_we,
  output logic [5:0]           high_addr,
  output logic [255:0]         high_data,

  output logic                 tri_wr_valid,
  output logic [7:0]           tri_wr_addr,
  output logic [319:0]         tri_wr_data,

  output logic                 header_taken,
  output logic [1:0]           slot_ready_set,
  output logic                 drop_freed,
  output logic                 drop_error,

  output logic [1:0][40:0]     slot_node_base,
  output logic [1:0][40:0]     slot_leaf_base,
  output logic [1:0][2:0]      slot_format,

  output logic                 busy
);

  // Key latency of box_area, and the node bits that wait for the keys
  localparam int AREA_LATENCY = 5;
  localparam int HIGH_BITS    = 214;

  // Beat decode
  logic       marker;
  logic       beat;
  logic       is_header;
  logic       is_node;
  logic       is_triangle;
  logic [1:0] beat_type;

  assign beat_type = in_data[511:510];
  assign marker = in_valid && in_last && !in_good;
  assign beat = in_valid && !marker;
  assign is_header = beat && beat_type == BEAT_HEADER;
  assign is_node = beat && beat_type == BEAT_NODE;
  assign is_triangle = beat && beat_type == BEAT_TRIANGLE;

  // Current treelet
  logic        current_slot;
  logic        free_slot;
  logic        header_slot;
  logic [5:0]  current_nodes;
  logic [7:0]  current_triangles;
  logic [4:0]  node_count;
  logic [6:0]  triangle_count;
  logic [31:0] referenced;
  logic        error_seen;

  // Node beat checks (spec 3.2)
  logic [1:0]       ref_bad;
  logic [1:0]       ref_internal;
  logic [1:0][4:0]  ref_index;
  logic [1:0][31:0] ref_mask;
  logic             exponent_bad;
  logic             repeat_bad;
  logic             beat_error;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [42:0] reference;
      logic [1:0]  kind;
      logic [6:0]  first;
      logic [2:0]  count;

      reference = in_data[NODE_REF0_LSB + REFERENCE_BITS*r +: REFERENCE_BITS];
      kind = reference[1:0];
      first = reference[8:2];
      count = reference[11:9];
      ref_index[r] = reference[6:2];
      ref_internal[r] = kind == CHILD_INTERNAL;
      ref_mask[r] = ref_internal[r] ? 32'd1 << ref_index[r] : 32'd0;

      case (kind)
        CHILD_INTERNAL: ref_bad[r] = ref_index[r] == 5'd0 || {1'b0, ref_index[r]} >= current_nodes;
        CHILD_LEAF:     ref_bad[r] = count == 3'd0 || count > 3'd4 || {1'b0, first} + {5'd0, count} > current_triangles;
        CHILD_LINK:     ref_bad[r] = 1'b0;
        default:        ref_bad[r] = 1'b1;
      endcase
    end

    exponent_bad = 1'b0;
    for (int c = 0; c < 12; c++) begin
      logic [7:0] exponent;

      exponent = in_data[32*c + 23 +: 8];
      exponent_bad = exponent_bad | (exponent > 8'd252);
    end

    repeat_bad = (ref_internal[0] && ref_internal[1] && ref_index[0] == ref_index[1]) ||
                 ((referenced & (ref_mask[0] | ref_mask[1])) != 32'd0);
    beat_error = is_node && (ref_bad[0] || ref_bad[1] || exponent_bad || repeat_bad);
  end

  // End of a treelet: the drop decision is taken one cycle after the last
  // beat. A header in that same cycle takes its slot from the decision.
  logic end_q;
  logic end_good_q;
  logic end_slot_q;
  logic drop;

  assign drop = !end_good_q || error_seen;
  assign header_slot = end_q ? (drop ? end_slot_q : !end_slot_q) : free_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_q <= 1'b0;
      end_good_q <= 1'b0;
      end_slot_q <= 1'b0;
      free_slot <= 1'b0;
      current_slot <= 1'b0;
      current_nodes <= 6'd0;
      current_triangles <= 8'd0;
      node_count <= 5'd0;
      triangle_count <= 7'd0;
      referenced <= 32'd0;
      error_seen <= 1'b0;
      header_taken <= 1'b0;
      drop_freed <= 1'b0;
      drop_error <= 1'b0;
    end else begin
      end_q <= in_valid && in_last;
      end_good_q <= in_good;
      end_slot_q <= current_slot;
      header_taken <= is_header;
      drop_freed <= end_q && drop;
      drop_error <= end_q && end_good_q && error_seen;

      if (end_q) begin
        free_slot <= drop ? end_slot_q : !end_slot_q;
      end

      if (is_header) begin
        current_slot <= header_slot;
        current_nodes <= in_data[HEADER_NODES_LSB +: 6];
        current_triangles <= in_data[HEADER_TRIANGLES_LSB +: 8];
        node_count <= 5'd0;
        triangle_count <= 7'd0;
        referenced <= 32'd0;
        error_seen <= 1'b0;
      end else begin
        if (is_node) begin
          node_count <= node_count + 5'd1;
          referenced <= referenced | ref_mask[0] | ref_mask[1];
        end
        if (is_triangle) begin
          triangle_count <= triangle_count + 7'd1;
        end
        error_seen <= error_seen || beat_error;
      end
    end
  end

  // Per-slot header registers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_node_base <= '0;
      slot_leaf_base <= '0;
      slot_format <= '0;
    end else if (is_header) begin
      slot_node_base[header_slot] <= in_data[HEADER_NODE_BASE_LSB +: ADDR_BITS];
      slot_leaf_base[header_slot] <= in_data[HEADER_LEAF_BASE_LSB +: ADDR_BITS];
      slot_format[header_slot] <= in_format;
    end
  end

  // Beat register. It drives the write data of the low treelet macro and of
  // the triangle macros, and starts the delay of the high half.
  logic [469:0] beat_held;

  always_ff @(posedge clk) begin
    beat_held <= in_data[469:0];
  end

  // Immediate writes: low half of a node, whole triangle. The request is
  // taken into the buffer's macro input registers in the same edge as the
  // beat into beat_held.
  assign low_we = is_node;
  assign low_addr = {current_slot, node_count};
  assign low_data = beat_held[255:0];
  assign tri_wr_valid = is_triangle;
  assign tri_wr_addr = {current_slot, triangle_count};
  assign tri_wr_data = beat_held[TRIANGLE_BITS-1:0];

  // Keys of both children
  logic [15:0] key_0;
  logic [15:0] key_1;

  box_area u_area_0 (
    .clk      (clk),
    .box      (in_data[NODE_BOX0_LSB +: BOX_BITS]),
    .box_held (beat_held[NODE_BOX0_LSB +: BOX_BITS]),
    .key      (key_0)
  );

  box_area u_area_1 (
    .clk      (clk),
    .box      (in_data[NODE_BOX1_LSB +: BOX_BITS]),
    .box_held (beat_held[NODE_BOX1_LSB +: BOX_BITS]),
    .key      (key_1)
  );

  // High half of a node waits for its keys. The request leaves one cycle
  // ahead of the data, which the last delay stage and the key registers
  // hold in the cycle of the macro write.
  logic [AREA_LATENCY-2:0]                delay_valid;
  logic [AREA_LATENCY-2:0][5:0]           delay_addr;
  logic [AREA_LATENCY-2:0][HIGH_BITS-1:0] delay_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[AREA_LATENCY-3:0], is_node};
    end
  end

  always_ff @(posedge clk) begin
    delay_addr <= {delay_addr[AREA_LATENCY-3:0], low_addr};
    delay_data <= {delay_data[AREA_LATENCY-3:0], beat_held[256 +: HIGH_BITS]};
  end

  assign high_we = delay_valid[AREA_LATENCY-2];
  assign high_addr = delay_addr[AREA_LATENCY-2];
  assign high_data = {10'd0, key_1, key_0, delay_data[AREA_LATENCY-2]};

  // A good treelet is handed on when its last high write is issued
  logic [AREA_LATENCY-2:0] ready_valid;
  logic [AREA_LATENCY-2:0] ready_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_valid <= '0;
      ready_slot <= '0;
    end else begin
      ready_valid <= {ready_valid[AREA_LATENCY-3:0], end_q && !drop};
      ready_slot <= {ready_slot[AREA_LATENCY-3:0], end_slot_q};
    end
  end

  assign slot_ready_set[0] = ready_valid[AREA_LATENCY-2] && !ready_slot[AREA_LATENCY-2];
  assign slot_ready_set[1] = ready_valid[AREA_LATENCY-2] && ready_slot[AREA_LATENCY-2];

  assign busy = end_q || header_taken || drop_freed || drop_error || (delay_valid != '0) || (ready_valid != '0);

endmodule
