// ============================================================================
// offset_round.sv
// One child bound to a directed-rounded 16-bit offset
// ============================================================================

module offset_round (
  input  logic        clk,
  input  logic [31:0] coord,
  input  logic [31:0] origin,
  input  logic [7:0]  scale,
  input  logic        round_up,
  output logic [15:0] offset
);

  // The offset leaves five cycles after its coordinate, without an output
  // register. round_up belongs to the value that is leaving, so the caller
  // delays it by five cycles. origin and scale must hold for the whole pass.

  // ==========================================================================
  // Stage 1: operand order and exponent gap
  // ==========================================================================

  logic [7:0]        coord_exp;
  logic [7:0]        origin_exp;
  logic [23:0]       coord_sig;
  logic [23:0]       origin_sig;
  logic [8:0]        gap_coord;
  logic [8:0]        gap_origin;
  logic              effective_add;
  logic              big_is_coord;
  logic [8:0]        gap;
  logic signed [9:0] floor_coord;
  logic signed [9:0] floor_origin;

  logic [23:0]       s1_big;
  logic [23:0]       s1_small;
  logic [4:0]        s1_gap;
  logic              s1_add;
  logic signed [9:0] s1_floor;

  assign coord_exp  = (coord[30:23] == 8'd0) ? 8'd1 : coord[30:23];
  assign origin_exp = (origin[30:23] == 8'd0) ? 8'd1 : origin[30:23];
  assign coord_sig  = {coord[30:23] != 8'd0, coord[22:0]};
  assign origin_sig = {origin[30:23] != 8'd0, origin[22:0]};

  assign gap_coord  = {1'b0, coord_exp} - {1'b0, origin_exp};
  assign gap_origin = {1'b0, origin_exp} - {1'b0, coord_exp};

  // With equal signs coord >= origin fixes the larger magnitude by sign
  assign effective_add = coord[31] ^ origin[31];
  assign big_is_coord  = effective_add ? !gap_coord[8] : !coord[31];
  assign gap           = big_is_coord ? gap_coord : gap_origin;

  // Quantum floor 2^-41 of the scale as a shift of the sum, S - E'big - 17
  assign floor_coord  = signed'({2'b00, scale}) - signed'({2'b00, coord_exp}) - 10'sd17;
  assign floor_origin = signed'({2'b00, scale}) - signed'({2'b00, origin_exp}) - 10'sd17;

  always_ff @(posedge clk) begin
    s1_big   <= big_is_coord ? coord_sig : origin_sig;
    s1_small <= big_is_coord ? origin_sig : coord_sig;
    s1_gap   <= (gap[7:5] != 3'd0) ? 5'd31 : gap[4:0];
    s1_add   <= effective_add;
    s1_floor <= big_is_coord ? floor_coord : floor_origin;
  end

  // ==========================================================================
  // Stage 2: alignment with sticky
  // ==========================================================================

  logic [24:0]       small_field;
  logic [24:0]       lost_mask;

  logic [23:0]       s2_big;
  logic [24:0]       s2_aligned;
  logic              s2_sticky;
  logic              s2_add;
  logic signed [9:0] s2_floor;

  assign small_field = {s1_small, 1'b0};

  always_comb begin
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      lost_mask[bit_index] = (5'(bit_index) < s1_gap);
    end
  end

  always_ff @(posedge clk) begin
    s2_big     <= s1_big;
    s2_aligned <= small_field >> s1_gap;
    s2_sticky  <= |(small_field & lost_mask);
    s2_add     <= s1_add;
    s2_floor   <= s1_floor;
  end

  // ==========================================================================
  // Stage 3: exact floor of the difference
  // ==========================================================================

  logic [25:0]       addend;
  logic              carry_in;

  logic [25:0]       s3_sum;
  logic              s3_sticky;
  logic signed [9:0] s3_floor;
  logic [4:0]        s3_exp_bias;

  // A subtraction takes the sticky as a borrow, so the sum is the exact floor
  // of coord - origin at its LSB and the sticky is the exact remainder flag
  assign addend   = s2_add ? {1'b0, s2_aligned} : ~{1'b0, s2_aligned};
  assign carry_in = !s2_add && !s2_sticky;

  always_ff @(posedge clk) begin
    s3_sum      <= {1'b0, s2_big, 1'b0} + addend + {25'd0, carry_in};
    s3_sticky   <= s2_sticky;
    s3_floor    <= s2_floor;
    s3_exp_bias <= 5'(-s2_floor - 10'sd10);
  end

  // ==========================================================================
  // Stage 4: leading one and quantum
  // ==========================================================================

  logic [4:0]        lead;
  logic              sum_zero;
  logic signed [9:0] norm_shift;
  logic              use_floor;
  logic              floor_left;
  logic [4:0]        floor_right;
  logic              norm_left;
  logic [4:0]        norm_right;

  logic [25:0]       s4_sum;
  logic              s4_sticky;
  logic              s4_left;
  logic [3:0]        s4_left_amount;
  logic [4:0]        s4_right_amount;
  logic              s4_floor;
  logic [4:0]        s4_exp;

  always_comb begin
    lead = 5'd0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (s3_sum[bit_index]) begin
        lead = 5'(bit_index);
      end
    end
  end

  // The quantum is 2^-41 of the scale or 2^-11 of the leading one, whichever
  // is larger
  assign sum_zero   = (s3_sum == 26'd0);
  assign norm_shift = signed'({5'd0, lead}) - 10'sd11;
  assign use_floor  = sum_zero || (s3_floor >= norm_shift);

  // Both shift candidates are decoded before the choice. A left shift
  // happens only for an exact sum, at most 11 places.
  assign floor_left  = s3_floor < 0;
  assign floor_right = (s3_floor > 10'sd31) ? 5'd31 : 5'(s3_floor);
  assign norm_left   = lead < 5'd11;
  assign norm_right  = lead - 5'd11;

  always_ff @(posedge clk) begin
    s4_sum          <= s3_sum;
    s4_sticky       <= s3_sticky;
    s4_left         <= use_floor ? floor_left : norm_left;
    s4_left_amount  <= use_floor ? 4'(-s3_floor) : 4'(5'd11 - lead);
    s4_right_amount <= use_floor ? floor_right : norm_right;
    s4_floor        <= use_floor;
    s4_exp          <= lead + s3_exp_bias;
  end

  // ==========================================================================
  // Stage 5: cut at the quantum
  // ==========================================================================

  logic [25:0]       cut_mask;
  logic [25:0]       shifted;

  logic [11:0]       s5_value;
  logic              s5_sticky;
  logic              s5_floor;
  logic [4:0]        s5_exp;

  always_comb begin
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      cut_mask[bit_index] = !s4_left && (5'(bit_index) < s4_right_amount);
    end
  end

  assign shifted = s4_left ? (s4_sum << s4_left_amount) : (s4_sum >> s4_right_amount);

  always_ff @(posedge clk) begin
    s5_value  <= shifted[11:0];
    s5_sticky <= s4_sticky || ((s4_sum & cut_mask) != 26'd0);
    s5_floor  <= s4_floor;
    s5_exp    <= s4_exp;
  end

  // ==========================================================================
  // Directed rounding and packing
  // ==========================================================================

  logic [12:0]       rounded;
  logic [4:0]        floor_exp;
  logic [4:0]        out_exp;

  assign rounded   = {1'b0, s5_value} + {12'd0, round_up && s5_sticky};
  assign floor_exp = rounded[12] ? 5'd2 : {4'd0, rounded[11]};

  always_comb begin
    if (s5_floor) begin
      out_exp = floor_exp;
    end
    else if (rounded[12]) begin
      out_exp = s5_exp + 5'd1;
    end
    else begin
      out_exp = s5_exp;
    end
  end

  assign offset = {out_exp, rounded[12] ? 11'd0 : rounded[10:0]};

endmodule
