// ============================================================================
// box_quant.sv
// Node origin, scale exponents and child offsets
// ============================================================================

module box_quant
  import bvh_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Nodes from collapse
  input  logic                    node_valid,
  output logic                    node_ready,
  input  logic                    node_slot,
  input  logic [4:0]              node_index,
  input  logic [4:0]              node_child_base,
  input  logic                    node_has_internal,
  input  logic [7:0]              node_mask,
  input  logic [7:0]              node_is_leaf,
  input  logic [39:0]             node_child_node,
  input  logic [7:0]              node_child_side,
  input  logic                    node_last,

  // Child box reads from treelet_buf, data three cycles after a grant
  output logic                    box_rd_valid,
  output logic                    box_rd_urgent,
  output logic [5:0]              box_rd_addr,
  input  logic                    box_rd_grant,
  input  logic                    box_rd_data_valid,
  input  logic [2*BOX_BITS-1:0]   box_rd_data,

  // Node heads to lane_egress
  input  logic                    quant_ready,
  output logic                    quant_head_valid,
  output logic                    quant_head_slot,
  output logic [4:0]              quant_head_index,
  output logic [4:0]              quant_head_child_base,
  output logic                    quant_head_has_internal,
  output logic [7:0]              quant_head_mask,
  output logic [7:0]              quant_head_is_leaf,
  output logic                    quant_head_last,
  output logic [95:0]             quant_head_origin,
  output logic [23:0]             quant_head_scale,

  // Child offsets to lane_egress, two per cycle in record order
  output logic                    quant_child_valid,
  output logic [2:0]              quant_child_slot,
  output logic [1:0]              quant_child_step,
  output logic                    quant_child_last,
  output logic [31:0]             quant_child_offsets,

  output logic                    quant_busy
);

  localparam int CONVERT_STAGES = 5;
  localparam int READ_LATENCY   = 3;

  // ==========================================================================
  // Node sequencing
  // ==========================================================================

  // The union pass works on collapse's node and reads each child box once.
  // At the head the node is taken from collapse, and the offset pass reads
  // each box again from its own copy of the child names, so the union pass
  // of the next node can run while the offsets of this one are formed.
  typedef enum logic [1:0] {
    UNION_IDLE,
    UNION_READ,
    UNION_WAIT,
    UNION_HEAD
  } union_state_t;

  union_state_t union_state;
  logic [2:0]   union_slot;
  logic [2:0]   last_slot;
  logic [1:0]   union_pending;
  logic         union_request;
  logic         union_grant;
  logic         union_arrival;

  logic         offset_running;
  logic         quant_head_slot_held;
  logic [2:0]   offset_slot;
  logic [2:0]   offset_last_slot;
  logic         offset_in_flight;
  logic [39:0]  offset_child_node;
  logic [7:0]   offset_child_side;
  logic         offset_request;
  logic         offset_grant;
  logic         offset_arrival;
  logic         offset_idle;

  logic         child_convert;
  logic [2:0]   child_slot;
  logic [1:0]   child_step;
  logic         child_last;

  // Candidates fill slots from 0 up, so the mask is a run of ones from slot 0
  always_comb begin
    last_slot = 3'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (node_mask[slot]) begin
        last_slot = 3'(slot);
      end
    end
  end

  assign union_request = union_state == UNION_READ;
  assign offset_request = offset_running && (!offset_in_flight || offset_arrival);
  assign offset_grant = box_rd_grant && offset_request;
  assign union_grant = box_rd_grant && !offset_request;

  // A new head replaces origin and scale, so the last conversion step of
  // the node before must be under way. The head is formed from registers
  // only, because node_ready goes back to collapse in the same cycle.
  assign offset_idle = !offset_running && !offset_in_flight && (!child_convert || child_step == 2'd2);

  assign quant_head_valid = union_state == UNION_HEAD && quant_ready && offset_idle;
  assign node_ready = quant_head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      union_state <= UNION_IDLE;
      union_pending <= 2'd0;
    end else begin
      union_pending <= union_pending + 2'(union_grant) - 2'(union_arrival);

      case (union_state)
        UNION_IDLE: begin
          if (node_valid) begin
            union_state <= UNION_READ;
          end
        end
        UNION_READ: begin
          if (union_grant) begin
            if (union_slot == last_slot) begin
              union_state <= UNION_WAIT;
            end
          end
        end
        UNION_WAIT: begin
          if (union_pending == 2'd0) begin
            union_state <= UNION_HEAD;
          end
        end
        default: begin
          if (quant_head_valid) begin
            union_state <= UNION_IDLE;
          end
        end
      endcase
    end
  end

  // Slot counters and the offset pass are written apart from the state
  // choices. A head and an offset grant are exclusive, and two exclusive
  // branches in one chain leave the equivalence reference a select with an
  // unknown default.
  always_ff @(posedge clk) begin
    if (rst || union_state == UNION_IDLE) begin
      union_slot <= 3'd0;
    end else if (union_request && union_grant) begin
      union_slot <= union_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || quant_head_valid) begin
      offset_slot <= 3'd0;
    end else if (offset_grant) begin
      offset_slot <= offset_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_running <= 1'b0;
      offset_in_flight <= 1'b0;
    end else begin
      if (quant_head_valid || (offset_grant && offset_slot == offset_last_slot)) begin
        offset_running <= quant_head_valid;
      end

      if (offset_grant) begin
        offset_in_flight <= 1'b1;
      end else if (offset_arrival) begin
        offset_in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quant_head_valid) begin
      offset_last_slot <= last_slot;
      offset_child_node <= node_child_node;
      offset_child_side <= node_child_side;
    end
  end

  // ==========================================================================
  // Child box reads
  // ==========================================================================

  // An offset read is urgent, because its box is due when the box before
  // has finished its three steps
  assign box_rd_valid = offset_request || union_request;
  assign box_rd_urgent = offset_request;
  assign box_rd_addr = offset_request ? {quant_head_slot_held, offset_child_node[5*offset_slot +: 5]}
                                      : {node_slot, node_child_node[5*union_slot +: 5]};

  // Read tags, in step with the treelet_buf read pipeline
  logic [READ_LATENCY-1:0]      tag_valid;
  logic [READ_LATENCY-1:0]      tag_offset;
  logic [READ_LATENCY-1:0]      tag_side;
  logic [READ_LATENCY-1:0][2:0] tag_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], box_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_offset <= {tag_offset[READ_LATENCY-2:0], offset_request};
    tag_side <= {tag_side[READ_LATENCY-2:0],
                 offset_request ? offset_child_side[offset_slot] : node_child_side[union_slot]};
    tag_slot <= {tag_slot[READ_LATENCY-2:0], offset_request ? offset_slot : union_slot};
    if (quant_head_valid) begin
      quant_head_slot_held <= node_slot;
    end
  end

  assign union_arrival = tag_valid[READ_LATENCY-1] && !tag_offset[READ_LATENCY-1];
  assign offset_arrival = tag_valid[READ_LATENCY-1] && tag_offset[READ_LATENCY-1];

  // The union pass takes a child's minimums and the sign and exponent of its
  // maximums straight from the read data.
  logic [BOX_BITS-1:0] arrival_box;
  logic [95:0]         child_coords;
  logic [2:0]          child_negative;
  logic [2:0]          child_high_sign;
  logic [7:0]          child_high_exp [3];
  logic                child_union;
  logic                child_union_first;

  assign arrival_box = tag_side[READ_LATENCY-1] ? box_rd_data[BOX_BITS +: BOX_BITS] : box_rd_data[0 +: BOX_BITS];
  assign child_union = union_arrival;
  assign child_union_first = tag_slot[READ_LATENCY-1] == 3'd0;
  assign child_coords = arrival_box[95:0];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [8:0] high;

      high = arrival_box[96 + 32*axis + 23 +: 9];
      child_negative[axis] = child_coords[32*axis+31] && (child_coords[32*axis +: 31] != 31'd0);
      child_high_sign[axis] = high[8];
      child_high_exp[axis] = (high[7:0] == 8'd0) ? 8'd1 : high[7:0];
    end
  end

  // The offset pass holds one box for its three steps and moves the next
  // pair of bounds down in each step.
  logic [BOX_BITS-1:0] child_box;

  always_ff @(posedge clk) begin
    child_box[191:128] <= arrival_box[191:128];
    child_box[127:0] <= offset_arrival ? arrival_box[127:0] : child_box[191:64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      child_convert <= 1'b0;
      child_step <= 2'd0;
    end else begin
      if (offset_arrival) begin
        child_convert <= 1'b1;
        child_step <= 2'd0;
      end else if (child_convert) begin
        child_convert <= child_step != 2'd2;
        child_step <= child_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offset_arrival) begin
      child_slot <= tag_slot[READ_LATENCY-1];
    end
  end

  assign child_last = child_step == 2'd2 && child_slot == offset_last_slot;

  // ==========================================================================
  // Union box, spec 7.1
  // ==========================================================================

  // Minimums compare as keys in which -0.0 and +0.0 are equal. A key is
  // {1, magnitude} for a value that is not negative and {0, ~magnitude} for
  // a negative one. The strict compare keeps the lower slot on equal keys.
  //
  // The child's key is compared both as a negative and as a non-negative
  // value, and the result chosen by its sign last, since the test of its
  // magnitude for zero would otherwise lead the compare. The compare
  // enables a clock gate, whose check comes early in the cycle.
  logic [31:0] low_value    [3];
  logic        low_negative [3];
  logic [31:0] low_key      [3];
  logic        below        [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic below_as_negative;
      logic below_as_positive;
      low_key[axis] = {!low_negative[axis],
                       low_value[axis][30:0] ^ {31{low_negative[axis]}}};
      below_as_negative = {1'b0, ~child_coords[32*axis +: 31]} < low_key[axis];
      below_as_positive = {1'b1, child_coords[32*axis +: 31]} < low_key[axis];
      below[axis] = child_negative[axis] ? below_as_negative : below_as_positive;
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (child_union && (child_union_first || below[axis])) begin
        low_value[axis]    <= child_coords[32*axis +: 32];
        low_negative[axis] <= child_negative[axis];
      end
    end
  end

  // Only the exponent of the largest maximum is needed, and only when some
  // maximum is not negative. Then it is the largest exponent of those. When
  // every maximum is negative, the union minimum has the larger exponent.
  logic [7:0] high_exp [3];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (child_union) begin
        if (child_union_first && child_high_sign[axis]) begin
          high_exp[axis] <= 8'd1;
        end
        else if (child_union_first || (!child_high_sign[axis] && (child_high_exp[axis] > high_exp[axis]))) begin
          high_exp[axis] <= child_high_exp[axis];
        end
      end
    end
  end

  // ==========================================================================
  // Origin and scale exponents
  // ==========================================================================

  // Origin and scale stay until the next head, so lane_egress reads them for
  // the record.
  logic [7:0]  low_exp    [3];
  logic [7:0]  larger_exp [3];
  logic [31:0] origin     [3];
  logic [7:0]  scale      [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      low_exp[axis]    = (low_value[axis][30:23] == 8'd0) ? 8'd1 : low_value[axis][30:23];
      larger_exp[axis] = (high_exp[axis] > low_exp[axis]) ? high_exp[axis] : low_exp[axis];
    end
  end

  // Exponent fields are at most 252 (spec 3.2), so the limit of 255 on S
  // never applies
  always_ff @(posedge clk) begin
    if (quant_head_valid) begin
      for (int axis = 0; axis < 3; axis++) begin
        origin[axis] <= low_value[axis];
        scale[axis]  <= larger_exp[axis] + 8'd2;
      end
    end
  end

  // ==========================================================================
  // Node head
  // ==========================================================================

  assign quant_head_slot         = node_slot;
  assign quant_head_index        = node_index;
  assign quant_head_child_base   = node_child_base;
  assign quant_head_has_internal = node_has_internal;
  assign quant_head_mask         = node_mask;
  assign quant_head_is_leaf      = node_is_leaf & node_mask;
  assign quant_head_last         = node_last;
  assign quant_head_origin       = {origin[2], origin[1], origin[0]};
  assign quant_head_scale        = {scale[2], scale[1], scale[0]};

  // ==========================================================================
  // Offset converters, spec 7.2 and 7.3
  // ==========================================================================

  // Step 0 takes minimum x and y, step 1 minimum z and maximum x, step 2
  // maximum y and z. Converter 0 gets the even bound and converter 1 the odd.
  logic [31:0]               convert_origin [2];
  logic [7:0]                convert_scale  [2];
  logic [1:0]                round_up;
  logic [CONVERT_STAGES-1:0] convert_valid;
  logic [2:0]                convert_slot [CONVERT_STAGES];
  logic [1:0]                convert_step [CONVERT_STAGES];
  logic [CONVERT_STAGES-1:0] convert_last;

  always_comb begin
    case (child_step)
      2'd0: begin
        convert_origin[0] = origin[0];
        convert_scale[0]  = scale[0];
        convert_origin[1] = origin[1];
        convert_scale[1]  = scale[1];
      end
      2'd1: begin
        convert_origin[0] = origin[2];
        convert_scale[0]  = scale[2];
        convert_origin[1] = origin[0];
        convert_scale[1]  = scale[0];
      end
      default: begin
        convert_origin[0] = origin[1];
        convert_scale[0]  = scale[1];
        convert_origin[1] = origin[2];
        convert_scale[1]  = scale[2];
      end
    endcase
  end

  assign round_up[0] = (convert_step[CONVERT_STAGES-1] == 2'd2);
  assign round_up[1] = (convert_step[CONVERT_STAGES-1] != 2'd0);

  for (genvar lane = 0; lane < 2; lane++) begin : gen_convert
    offset_round u_round (
      .clk      (clk),
      .coord    (child_box[32*lane +: 32]),
      .origin   (convert_origin[lane]),
      .scale    (convert_scale[lane]),
      .round_up (round_up[lane]),
      .offset   (quant_child_offsets[16*lane +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_valid <= '0;
    end
    else begin
      convert_valid <= {convert_valid[CONVERT_STAGES-2:0], child_convert};
    end
  end

  always_ff @(posedge clk) begin
    convert_slot[0] <= child_slot;
    convert_step[0] <= child_step;
    convert_last[0] <= child_last;
    for (int stage = 1; stage < CONVERT_STAGES; stage++) begin
      convert_slot[stage] <= convert_slot[stage-1];
      convert_step[stage] <= convert_step[stage-1];
      convert_last[stage] <= convert_last[stage-1];
    end
  end

  assign quant_child_valid = convert_valid[CONVERT_STAGES-1];
  assign quant_child_slot  = convert_slot[CONVERT_STAGES-1];
  assign quant_child_step  = convert_step[CONVERT_STAGES-1];
  assign quant_child_last  = convert_last[CONVERT_STAGES-1];

  assign quant_busy = union_state != UNION_IDLE || offset_running || offset_in_flight || tag_valid != '0 ||
                      child_convert || (convert_valid != '0);

endmodule
