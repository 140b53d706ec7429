// ============================================================================
// box_area.sv
// Surface-area key of one child box
// ============================================================================

// The box arrives twice: on box in cycle t, and on box_held in cycle t + 1
// from the ingress beat register. The exponent gaps are taken from box, the
// rest from box_held, and the key of the box is on key in cycle t + 5
// (spec 5.1). The pipeline runs in every cycle and has no valid.

module box_area (
  input  logic         clk,
  input  logic [191:0] box,
  input  logic [191:0] box_held,
  output logic [15:0]  key
);

  // Exponent gaps of each axis
  logic [2:0]      gap_hi_larger;
  logic [2:0][4:0] gap_amount;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [7:0] exp_lo;
      logic [7:0] exp_hi;
      logic [8:0] hi_minus_lo;
      logic [8:0] lo_minus_hi;
      logic [7:0] amount;

      exp_lo = (box[32*a + 23 +: 8] == 8'd0) ? 8'd1 : box[32*a + 23 +: 8];
      exp_hi = (box[96 + 32*a + 23 +: 8] == 8'd0) ? 8'd1 : box[96 + 32*a + 23 +: 8];
      hi_minus_lo = {1'b0, exp_hi} - {1'b0, exp_lo};
      lo_minus_hi = {1'b0, exp_lo} - {1'b0, exp_hi};
      amount = hi_minus_lo[8] ? lo_minus_hi[7:0] : hi_minus_lo[7:0];

      gap_hi_larger[a] <= !hi_minus_lo[8];
      gap_amount[a] <= (amount[7:5] != 3'd0) ? 5'd31 : amount[4:0];
    end
  end

  // Stage 1: align the smaller operand and form d = hi - lo
  // Each operand enters the sum with its own sign. When both enter negated,
  // d is never positive.
  logic [2:0][24:0] s1_extent;
  logic [2:0]       s1_negative;
  logic [2:0][7:0]  s1_exp;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [31:0] lo;
      logic [31:0] hi;
      logic [23:0] sig_lo;
      logic [23:0] sig_hi;
      logic [7:0]  exp_lo;
      logic [7:0]  exp_hi;
      logic [23:0] greater;
      logic [23:0] lesser;
      logic [23:0] aligned;
      logic        greater_minus;
      logic        lesser_minus;
      logic [24:0] sum;
      logic [24:0] extent;
      logic        negative;

      lo = box_held[32*a +: 32];
      hi = box_held[96 + 32*a +: 32];
      sig_lo = {lo[30:23] != 8'd0, lo[22:0]};
      sig_hi = {hi[30:23] != 8'd0, hi[22:0]};
      exp_lo = (lo[30:23] == 8'd0) ? 8'd1 : lo[30:23];
      exp_hi = (hi[30:23] == 8'd0) ? 8'd1 : hi[30:23];

      greater = gap_hi_larger[a] ? sig_hi : sig_lo;
      lesser = gap_hi_larger[a] ? sig_lo : sig_hi;
      aligned = lesser >> gap_amount[a];
      greater_minus = gap_hi_larger[a] ? hi[31] : !lo[31];
      lesser_minus = gap_hi_larger[a] ? !lo[31] : hi[31];

      // A difference carries 2^24 when it is not negative
      sum = {1'b0, greater ^ {24{greater_minus}}} + {1'b0, aligned ^ {24{lesser_minus}}} + 25'(greater_minus ^ lesser_minus);
      if (greater_minus == lesser_minus) begin
        extent = sum;
        negative = greater_minus;
      end else begin
        extent = {1'b0, sum[23:0]};
        negative = !sum[24];
      end

      s1_extent[a] <= extent;
      s1_negative[a] <= negative;
      s1_exp[a] <= gap_hi_larger[a] ? exp_hi : exp_lo;
    end
  end

  // Stage 2: leading one and eight-bit mantissa
  logic [2:0][7:0] s2_mantissa;
  logic [2:0][4:0] s2_position;
  logic [2:0]      s2_nonzero;
  logic [2:0][7:0] s2_exp;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [24:0] extent;
      logic [24:0] above;
      logic [24:0] lead;
      logic [7:0]  mantissa;
      logic [4:0]  position;

      extent = s1_extent[a];
      above[24] = 1'b0;
      for (int i = 23; i >= 0; i--) begin
        above[i] = above[i+1] | extent[i+1];
      end
      lead = extent & ~above;

      mantissa = 8'd0;
      for (int j = 0; j < 8; j++) begin
        for (int i = j; i < 25; i++) begin
          mantissa[7-j] = mantissa[7-j] | (lead[i] & extent[i-j]);
        end
      end

      position = 5'd0;
      for (int i = 0; i < 25; i++) begin
        position = position | ({5{lead[i]}} & 5'(i));
      end

      s2_mantissa[a] <= mantissa;
      s2_position[a] <= position;
      s2_nonzero[a] <= !s1_negative[a] && extent != 25'd0;
      s2_exp[a] <= s1_exp[a];
    end
  end

  // Stage 3: products of the axis pairs (x,y), (y,z), (z,x), the largest
  // term exponent and the alignment of each term
  logic [2:0][15:0] s3_product;
  logic [2:0][3:0]  s3_shift;
  logic [2:0]       s3_zero;
  logic [9:0]       s3_exp_max;
  logic             s3_any;

  always_ff @(posedge clk) begin
    logic [2:0][8:0]      axis_exp;
    logic [2:0][9:0]      term_exp;
    logic [2:0]           valid;
    logic [2:0][2:0][9:0] gap;
    logic [2:0]           wins;

    for (int a = 0; a < 3; a++) begin
      axis_exp[a] = {1'b0, s2_exp[a]} + {4'd0, s2_position[a]};
    end

    for (int t = 0; t < 3; t++) begin
      int b;

      b = (t + 1) % 3;
      term_exp[t] = {1'b0, axis_exp[t]} + {1'b0, axis_exp[b]};
      valid[t] = s2_nonzero[t] && s2_nonzero[b];
      s3_product[t] <= s2_mantissa[t] * s2_mantissa[b];
    end

    // Term exponent differences, as differences of the axis exponents
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        gap[i][j] = ({1'b0, axis_exp[i]} + {1'b0, axis_exp[(i+1)%3]}) -
                    ({1'b0, axis_exp[j]} + {1'b0, axis_exp[(j+1)%3]});
      end
    end

    wins[0] = valid[0] && (!valid[1] || !gap[0][1][9]) && (!valid[2] || !gap[0][2][9]);
    wins[1] = valid[1] && !wins[0] && (!valid[2] || !gap[1][2][9]);
    wins[2] = valid[2] && !wins[0] && !wins[1];

    for (int t = 0; t < 3; t++) begin
      logic [3:0] amount;
      logic       far;

      amount = 4'd0;
      far = 1'b0;
      for (int w = 0; w < 3; w++) begin
        amount = amount | ({4{wins[w]}} & gap[w][t][3:0]);
        far = far | (wins[w] && gap[w][t][9:4] != 6'd0);
      end
      s3_shift[t] <= amount;
      s3_zero[t] <= far || !valid[t];
    end

    s3_exp_max <= ({10{wins[0]}} & term_exp[0]) | ({10{wins[1]}} & term_exp[1]) | ({10{wins[2]}} & term_exp[2]);
    s3_any <= |valid;
  end

  // Stage 4: sum of the aligned terms and key
  // The unshifted largest term is at least 128 x 128, so the leading one of
  // the sum lies in bits 17 to 14.
  always_ff @(posedge clk) begin
    logic [2:0][15:0] term;
    logic [17:0]      sum;

    for (int t = 0; t < 3; t++) begin
      term[t] = s3_zero[t] ? 16'd0 : s3_product[t] >> s3_shift[t];
    end
    sum = 18'(term[0]) + 18'(term[1]) + 18'(term[2]);

    if (!s3_any) begin
      key <= 16'd0;
    end else if (sum[17]) begin
      key <= {s3_exp_max + 10'd17, sum[16:11]};
    end else if (sum[16]) begin
      key <= {s3_exp_max + 10'd16, sum[15:10]};
    end else if (sum[15]) begin
      key <= {s3_exp_max + 10'd15, sum[14:9]};
    end else begin
      key <= {s3_exp_max + 10'd14, sum[13:8]};
    end
  end

endmodule
