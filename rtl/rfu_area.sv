// Surface area of one box, four register stages
//
// Stage 1 forms each extent on two paths: a far path (alignment shift, then
// add or subtract) and a near path (subtraction of nearly equal values,
// leading-zero count, normalize shift), on which the exponent comparisons
// pick results rather than operands. Both give 11 bits and a round-up bit.
// Stage 2 picks the path and multiplies the extents, with the round-up bits
// as extra rows of the carry-save tree. Stage 3 rounds the products and forms
// s1, and stage 4 adds the third product and rounds straight to bfloat16.
// Exponent differences are computed one stage ahead of the significands that
// need them.
module rfu_area (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [191:0] in_box,
  output logic         out_valid,
  output logic [15:0]  out_area
);

  // Leading zeros of a nonzero 32-bit word, as a tree of halves so that the
  // count is five multiplexer levels deep
  function automatic logic [4:0] leading_zeros32(input logic [31:0] value);
    logic [15:0] zero1;
    logic [15:0] count1;
    logic [7:0]  zero2;
    logic [1:0]  count2 [8];
    logic [3:0]  zero3;
    logic [2:0]  count3 [4];
    logic [1:0]  zero4;
    logic [3:0]  count4 [2];
    for (int group = 0; group < 16; group++) begin
      zero1[group] = ~(value[2 * group + 1] | value[2 * group]);
      count1[group] = ~value[2 * group + 1];
    end
    for (int group = 0; group < 8; group++) begin
      zero2[group] = zero1[2 * group + 1] & zero1[2 * group];
      count2[group] = zero1[2 * group + 1] ? {1'b1, count1[2 * group]} : {1'b0, count1[2 * group + 1]};
    end
    for (int group = 0; group < 4; group++) begin
      zero3[group] = zero2[2 * group + 1] & zero2[2 * group];
      count3[group] = zero2[2 * group + 1] ? {1'b1, count2[2 * group]} : {1'b0, count2[2 * group + 1]};
    end
    for (int group = 0; group < 2; group++) begin
      zero4[group] = zero3[2 * group + 1] & zero3[2 * group];
      count4[group] = zero3[2 * group + 1] ? {1'b1, count3[2 * group]} : {1'b0, count3[2 * group + 1]};
    end
    return zero4[1] ? {1'b1, count4[0]} : {1'b0, count4[1]};
  endfunction

  // Ones below the value stop the count at its width when it is zero
  function automatic logic [4:0] leading_zeros25(input logic [24:0] value);
    return leading_zeros32({value, 7'h7f});
  endfunction

  function automatic logic [4:0] trailing_zeros25(input logic [24:0] value);
    return leading_zeros32({{<<{value}}, 7'h7f});
  endfunction

  function automatic logic [4:0] trailing_zeros24(input logic [23:0] value);
    return leading_zeros32({{<<{value}}, 8'hff});
  endfunction

  // Low bits of x + y + carry_in all zero, per bit and without the carry
  // chain: bit i of the sum is zero exactly when x[i] ^ y[i] equals the
  // carry that zero bits below it pass on, which is x[i-1] | y[i-1].
  function automatic logic [15:0] sum_zero_bits(input logic [15:0] x, input logic [15:0] y, input logic carry_in);
    logic [15:0] carry;
    carry = {x[14:0] | y[14:0], carry_in};
    return ~(x ^ y ^ carry);
  endfunction

  // Largest step first, since the high bits of a leading-zero count are
  // known before its low bits
  function automatic logic [24:0] shift_left25(input logic [24:0] value, input logic [4:0] amount);
    logic [24:0] shifted;
    shifted = value;
    for (int stage = 4; stage >= 0; stage--) begin
      if (amount[stage]) begin
        shifted = shifted << (1 << stage);
      end
    end
    return shifted;
  endfunction

  // Right shift of a 12-bit significand, sticky of the lost bits in bit 12
  function automatic logic [12:0] shift_sticky12(input logic [11:0] value, input logic [7:0] amount);
    logic [11:0] shifted;
    logic lost;
    shifted = value;
    lost = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (amount[stage]) begin
        lost = lost | (|(shifted & ((12'd1 << (1 << stage)) - 12'd1)));
        shifted = shifted >> (1 << stage);
      end
    end
    if (|amount[7:4]) begin
      lost = |value;
      shifted = '0;
    end
    return {lost, shifted};
  endfunction


  // Sum and carry of three rows
  function automatic logic [47:0] compress(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Carry-select sums: the upper half is added for both carries out of the
  // lower half, which then picks one, so no carry runs the full width
  function automatic logic [28:0] add_select29(input logic [28:0] x, input logic [28:0] y, input logic carry_in);
    logic [15:0] low;
    logic [13:0] high0;
    logic [13:0] high1;
    low = {1'b0, x[14:0]} + {1'b0, y[14:0]} + {15'd0, carry_in};
    high0 = x[28:15] + y[28:15];
    high1 = x[28:15] + y[28:15] + 14'd1;
    return {low[15] ? high1 : high0, low[14:0]};
  endfunction

  function automatic logic [23:0] add_select24(input logic [23:0] x, input logic [23:0] y);
    logic [12:0] low;
    logic [11:0] high0;
    logic [11:0] high1;
    low = {1'b0, x[11:0]} + {1'b0, y[11:0]};
    high0 = x[23:12] + y[23:12];
    high1 = x[23:12] + y[23:12] + 12'd1;
    return {low[12] ? high1 : high0, low[11:0]};
  endfunction

  // Three-operand sum as one carry-save level and one adder
  function automatic logic [13:0] sum3_14(input logic [13:0] x, input logic [13:0] y, input logic [13:0] z);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return sum + carry;
  endfunction

  // (a + a_up)(b + b_up) for 11-bit a and b, through five levels of 3:2
  // compressors and one adder. The round-up bits enter as two more rows, and
  // a_up b_up takes the empty bit 0 of row 1. Thirteen rows is the tallest
  // column (bit 10), so no level can be saved by another arrangement.
  function automatic logic [22:0] multiply11(input logic [10:0] a, input logic a_up,
                                             input logic [10:0] b, input logic b_up);
    logic [23:0] rows [13];
    logic [47:0] level1 [4];
    logic [47:0] level2 [3];
    logic [47:0] level3 [2];
    logic [47:0] level4;
    logic [47:0] level5;
    logic [23:0] product;
    for (int row = 0; row < 11; row++) begin
      rows[row] = {13'd0, a & {11{b[row]}}} << row;
    end
    rows[1][0] = a_up & b_up;
    rows[11] = {13'd0, a & {11{b_up}}};
    rows[12] = {13'd0, b & {11{a_up}}};
    for (int group = 0; group < 4; group++) begin
      level1[group] = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level2[0] = compress(level1[0][23:0], level1[0][47:24], level1[1][23:0]);
    level2[1] = compress(level1[1][47:24], level1[2][23:0], level1[2][47:24]);
    level2[2] = compress(level1[3][23:0], level1[3][47:24], rows[12]);
    level3[0] = compress(level2[0][23:0], level2[0][47:24], level2[1][23:0]);
    level3[1] = compress(level2[1][47:24], level2[2][23:0], level2[2][47:24]);
    level4 = compress(level3[0][23:0], level3[0][47:24], level3[1][23:0]);
    level5 = compress(level4[23:0], level4[47:24], level3[1][47:24]);
    product = add_select24(level5[23:0], level5[47:24]);
    return product[22:0];
  endfunction

  // Stage valids
  logic valid1;
  logic valid2;
  logic valid3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      out_valid <= valid3;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: extents

  logic [2:0] field_nan;
  logic [2:0] axis_inverted;

  logic [11:0] far_window_d [3];
  logic        far_lost_d   [3];
  logic [8:0]  far_exp_lo_d [3];
  logic [8:0]  far_exp_hi_d [3];
  logic [10:0] near_man_d  [3];
  logic        near_up_d   [3];
  logic [9:0]  near_exp_d  [3];
  logic        pick_near_d [3];
  logic        pick_hi_d   [3];
  logic        pick_lo_d   [3];
  logic        ext_zero_d  [3];
  logic        ext_inf_d   [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_extent
    logic [31:0] low;
    logic [31:0] high;
    logic        low_sign;
    logic        high_sign;
    logic [7:0]  low_exp;
    logic [7:0]  high_exp;
    logic        low_zero;
    logic        high_zero;
    logic        low_inf;
    logic        high_inf;
    logic [23:0] low_man;
    logic [23:0] high_man;
    logic [23:0] low_significand;
    logic [23:0] high_significand;
    logic [7:0]  low_scale;
    logic [7:0]  high_scale;
    logic        mag_below;
    logic        mag_above;
    logic        subtract;
    logic [8:0]  high_minus_low;
    logic [8:0]  low_minus_high;
    logic        high_one_above;
    logic        low_one_above;
    logic        low_is_big;
    logic [23:0] big_man;
    logic [7:0]  big_scale;
    logic [8:0]  big_scale_down;
    logic [8:0]  big_scale_up;
    logic [27:0] low_source;
    logic [27:0] high_source;
    logic [7:0]  lost_offset;
    logic [26:0] low_shifted;
    logic [26:0] high_shifted;
    logic        low_lost;
    logic        high_lost;
    logic        small_lost;
    logic [26:0] small_shifted;
    logic [26:0] small_aligned;
    logic [28:0] far_a;
    logic [28:0] far_b;
    logic [28:0] far_sum;
    logic [23:0] near_big;
    logic [23:0] near_small;
    logic [7:0]  near_scale;
    logic        near_one;
    logic [24:0] near_diff_even;
    logic [24:0] near_diff_odd;
    logic [24:0] near_diff;
    logic [4:0]  near_low_zeros_even;
    logic [4:0]  near_low_zeros_odd;
    logic [4:0]  near_zeros;
    logic [24:0] near_norm;
    logic        near_lost;
    logic [4:0]  near_low_zeros;
    logic        near_tiny;
    logic        use_near;
    logic        far_edge;
    logic [15:0] far_zero;
    logic        unused_low_bits;

    assign unused_low_bits = ^{far_sum[28:27], far_zero[15]};
    assign low = in_box[axis*32 +: 32];
    assign high = in_box[(axis+3)*32 +: 32];

    // Field decode. For the far path a subnormal significand is shifted up one
    // place, so that the raw exponent field serves as the scale of every
    // value. The near path takes the significand as stored, with a subnormal
    // at scale 1, so that only the hidden bit waits for the exponent test.
    always_comb begin
      low_sign = low[31];
      high_sign = high[31];
      low_exp = low[30:23];
      high_exp = high[30:23];
      low_zero = low[30:0] == 31'd0;
      high_zero = high[30:0] == 31'd0;
      low_inf = low_exp == 8'hff;
      high_inf = high_exp == 8'hff;
      low_man = (low_exp == 8'd0) ? {low[22:0], 1'b0} : {1'b1, low[22:0]};
      high_man = (high_exp == 8'd0) ? {high[22:0], 1'b0} : {1'b1, high[22:0]};
      low_significand = {low_exp != 8'd0, low[22:0]};
      high_significand = {high_exp != 8'd0, high[22:0]};
      low_scale = {low_exp[7:1], low_exp[0] | (low_exp == 8'd0)};
      high_scale = {high_exp[7:1], high_exp[0] | (high_exp == 8'd0)};
    end

    // Order and special cases
    always_comb begin
      mag_below = high[30:0] < low[30:0];
      mag_above = high[30:0] > low[30:0];
      field_nan[axis] = (low_inf & (low[22:0] != 23'd0)) | (high_inf & (high[22:0] != 23'd0));
      axis_inverted[axis] = (high_sign & ~low_sign & ~(low_zero & high_zero))
                          | (~high_sign & ~low_sign & mag_below)
                          | (high_sign & low_sign & mag_above);
      ext_zero_d[axis] = (high == low) | (low_zero & high_zero);
      ext_inf_d[axis] = low_inf | high_inf;
    end

    // Operand order. With equal signs the larger magnitude is known from the
    // sign alone, because an inverted axis is discarded. Scales one apart are
    // found without a carry chain, as a difference less one that is zero.
    always_comb begin
      subtract = high_sign == low_sign;
      high_minus_low = {1'b0, high_exp} - {1'b0, low_exp};
      low_minus_high = {1'b0, low_exp} - {1'b0, high_exp};
      high_one_above = &sum_zero_bits({8'd0, high_scale}, ~{8'd0, low_scale}, 1'b0);
      low_one_above = &sum_zero_bits({8'd0, low_scale}, ~{8'd0, high_scale}, 1'b0);
      low_is_big = subtract ? high_sign : high_minus_low[8];
      big_man = low_is_big ? low_man : high_man;
      big_scale = low_is_big ? low_exp : high_exp;
      big_scale_down = {1'b0, big_scale} - 9'd1;
      big_scale_up = {1'b0, big_scale} + 9'd1;
    end

    // Far path. For a subtraction the smaller operand is inverted before the
    // shift, which then fills with ones. An addition sits one place lower, so
    // that the window is the same sum bits for both. Each operand is aligned
    // as if it were the smaller one, by its own exponent difference, and the
    // operand order only picks one of the two results, so that it stays off
    // the shifter's path. The bits shifted out are jammed into bit 0, and
    // whether there are any is decided from the trailing zeros, beside the
    // shifter. The window holds the twelve bits from the upper leading
    // position down, and far_lost whether any bit below the lower position's
    // last place is set. Stage 2 takes the upper or lower eleven bits by the
    // window's top bit. The round-up itself happens in the multiplier, so a
    // carry into the next binade leaves a significand of 2048 at the lower
    // scale.
    always_comb begin
      low_source = subtract ? {1'b1, ~low_man, 3'b111} : {2'b00, low_man, 2'b00};
      high_source = subtract ? {1'b1, ~high_man, 3'b111} : {2'b00, high_man, 2'b00};
      lost_offset = subtract ? 8'd3 : 8'd2;
      low_shifted = 27'($signed(low_source) >>> high_minus_low[7:0]);
      high_shifted = 27'($signed(high_source) >>> low_minus_high[7:0]);
      low_lost = ~low_zero & ~high_minus_low[8] & ({3'd0, trailing_zeros24(low_man)} + lost_offset < high_minus_low[7:0]);
      high_lost = ~high_zero & ~low_minus_high[8] & ({3'd0, trailing_zeros24(high_man)} + lost_offset < low_minus_high[7:0]);
      small_shifted = low_is_big ? high_shifted : low_shifted;
      small_lost = low_is_big ? high_lost : low_lost;
      small_aligned = {small_shifted[26:1], subtract ? (small_shifted[0] & ~small_lost) : (small_shifted[0] | small_lost)};
      far_a = subtract ? {2'd0, big_man, 3'd0} : {3'd0, big_man, 2'd0};
      far_b = {{2{subtract}}, small_aligned};
      far_sum = add_select29(far_a, far_b, subtract);
      far_zero = sum_zero_bits(far_a[15:0], far_b[15:0], subtract);
      far_window_d[axis] = far_sum[26:15];
      far_lost_d[axis] = ~&far_zero[14:0];
      if (subtract) begin
        far_exp_lo_d[axis] = big_scale_down;
        far_exp_hi_d[axis] = {1'b0, big_scale};
      end else begin
        far_exp_lo_d[axis] = {1'b0, big_scale};
        far_exp_hi_d[axis] = big_scale_up;
      end
      far_edge = big_scale == {7'd0, subtract};
    end

    // Near path: equal signs and scales at most one apart. The lowest set bit
    // of the difference is the lowest bit where its operands differ, so the
    // round-up bit (a set bit below the eleven kept after normalizing) is
    // known from the leading-zero count alone. Both alignments are
    // subtracted, and the exponent test only picks a difference.
    always_comb begin
      near_big = high_sign ? low_significand : high_significand;
      near_small = high_sign ? high_significand : low_significand;
      near_scale = high_sign ? low_scale : high_scale;
      near_one = high_sign ? low_one_above : high_one_above;
      near_diff_even = {near_big, 1'b0} - {near_small, 1'b0};
      near_diff_odd = {near_big, 1'b0} - {1'b0, near_small};
      near_low_zeros_even = trailing_zeros25({near_big, 1'b0} ^ {near_small, 1'b0});
      near_low_zeros_odd = trailing_zeros25({near_big, 1'b0} ^ {1'b0, near_small});
      near_diff = near_one ? near_diff_odd : near_diff_even;
      near_zeros = leading_zeros25(near_diff);
      near_norm = shift_left25(near_diff, near_zeros);
      near_low_zeros = near_one ? near_low_zeros_odd : near_low_zeros_even;
      near_lost = (near_low_zeros < 5'd14) & (near_zeros < 5'd14 - near_low_zeros);
      near_man_d[axis] = near_norm[24:14];
      near_up_d[axis] = near_lost;
      near_exp_d[axis] = {2'd0, near_scale} - {5'd0, near_zeros};
      near_tiny = (near_scale[7:5] == 3'd0) & (near_scale[4:0] <= near_zeros);
      use_near = subtract & ((high_sign ? low_minus_high[7:1] : high_minus_low[7:1]) == 7'd0);
    end

    // Extent source for stage 2, one-hot with the tiny case left over
    always_comb begin
      pick_near_d[axis] = use_near & ~near_tiny;
      pick_hi_d[axis] = ~use_near & far_window_d[axis][11];
      pick_lo_d[axis] = ~use_near & ~far_window_d[axis][11] & ~far_edge;
    end
  end

  logic        box_nan1;
  logic        box_empty1;
  logic [11:0] far_window [3];
  logic        far_lost   [3];
  logic [8:0]  far_exp_lo [3];
  logic [8:0]  far_exp_hi [3];
  logic [10:0] near_man [3];
  logic        near_up [3];
  logic [9:0]  near_exp [3];
  logic        pick_near [3];
  logic        pick_hi   [3];
  logic        pick_lo   [3];
  logic        ext_zero [3];
  logic        ext_inf  [3];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      box_nan1 <= |field_nan;
      box_empty1 <= |axis_inverted;
      for (int axis = 0; axis < 3; axis++) begin
        far_window[axis] <= far_window_d[axis];
        far_lost[axis] <= far_lost_d[axis];
        far_exp_lo[axis] <= far_exp_lo_d[axis];
        far_exp_hi[axis] <= far_exp_hi_d[axis];
        near_man[axis] <= near_man_d[axis];
        near_up[axis] <= near_up_d[axis];
        near_exp[axis] <= near_exp_d[axis];
        pick_near[axis] <= pick_near_d[axis];
        pick_hi[axis] <= pick_hi_d[axis];
        pick_lo[axis] <= pick_lo_d[axis];
        ext_zero[axis] <= ext_zero_d[axis];
        ext_inf[axis] <= ext_inf_d[axis];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: path select, products xy, yz, zx

  // Extent as significand in [1024, 2048] and exponent. The four sources
  // are picked with a one-hot select from flops. An extent is its truncated
  // significand plus the round-up bit extent_up.
  logic [10:0] extent_man [3];
  logic        extent_up  [3];
  logic [7:0]  extent_exp [3];
  logic        extent_inf [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic pick_tiny;
      logic [9:0] exp_wide;
      logic extent_top;
      pick_tiny = ~(pick_near[axis] | pick_hi[axis] | pick_lo[axis]);
      extent_man[axis] = ({11{pick_near[axis]}} & near_man[axis]) | ({11{pick_hi[axis]}} & far_window[axis][11:1])
                       | ({11{pick_lo[axis]}} & far_window[axis][10:0]) | {pick_tiny, 10'd0};
      extent_up[axis] = (pick_near[axis] & near_up[axis]) | (pick_hi[axis] & (far_lost[axis] | far_window[axis][0]))
                      | (pick_lo[axis] & far_lost[axis]);
      extent_top = extent_up[axis] & (&extent_man[axis]);
      exp_wide = ({10{pick_near[axis]}} & near_exp[axis]) | ({10{pick_hi[axis]}} & {1'b0, far_exp_hi[axis]})
               | ({10{pick_lo[axis]}} & {1'b0, far_exp_lo[axis]}) | {9'd0, pick_tiny};
      extent_exp[axis] = exp_wide[7:0];
      extent_inf[axis] = ~ext_zero[axis]
                       & (ext_inf[axis] | (exp_wide > 10'd254) | ((exp_wide == 10'd254) & extent_top));
    end
  end

  logic [22:0] prod_d      [3];
  logic        prod_zero_d [3];
  logic        prod_inf_d  [3];
  logic [7:0]  term_exp0_d [3];
  logic [7:0]  term_exp1_d [3];
  logic        term_big0_d [3];
  logic        term_big1_d [3];
  logic        term_tiny0_d [3];
  logic        term_tiny1_d [3];

  always_comb begin
    for (int first = 0; first < 3; first++) begin
      logic [1:0] second;
      logic [9:0] raw;
      logic [9:0] raw_next;
      second = (first == 2) ? 2'd0 : 2'(first + 1);
      prod_d[first] = multiply11(extent_man[first], extent_up[first], extent_man[second], extent_up[second]);
      prod_zero_d[first] = ext_zero[first] | ext_zero[second];
      prod_inf_d[first] = ~prod_zero_d[first] & (extent_inf[first] | extent_inf[second]);
      raw = {2'd0, extent_exp[first]} + {2'd0, extent_exp[second]} - 10'd127;
      raw_next = raw + 10'd1;
      // Exponent for an unshifted and a shifted product, zero as scale 0
      term_exp0_d[first] = prod_zero_d[first] ? 8'd0 : (raw[9] | (raw == 10'd0)) ? 8'd1 : raw[7:0];
      term_exp1_d[first] = prod_zero_d[first] ? 8'd0 : (raw_next[9] | (raw_next == 10'd0)) ? 8'd1 : raw_next[7:0];
      term_big0_d[first] = ~prod_zero_d[first] & ~raw[9] & (raw > 10'd254);
      term_big1_d[first] = ~prod_zero_d[first] & ~raw_next[9] & (raw_next > 10'd254);
      term_tiny0_d[first] = raw[9] | (raw == 10'd0);
      term_tiny1_d[first] = raw_next[9] | (raw_next == 10'd0);
    end
  end

  // Alignment of xy and yz for each pair of product shifts
  logic       pair_swap_d     [4];
  logic [7:0] pair_distance_d [4];

  always_comb begin
    for (int shifts = 0; shifts < 4; shifts++) begin
      logic [7:0] exp_xy;
      logic [7:0] exp_yz;
      logic [8:0] xy_minus_yz;
      logic [7:0] yz_minus_xy;
      exp_xy = shifts[0] ? term_exp1_d[0] : term_exp0_d[0];
      exp_yz = shifts[1] ? term_exp1_d[1] : term_exp0_d[1];
      xy_minus_yz = {1'b0, exp_xy} - {1'b0, exp_yz};
      yz_minus_xy = exp_yz - exp_xy;
      pair_swap_d[shifts] = xy_minus_yz[8];
      pair_distance_d[shifts] = xy_minus_yz[8] ? yz_minus_xy : xy_minus_yz[7:0];
    end
  end

  logic        box_nan2;
  logic        box_empty2;
  logic [22:0] prod       [3];
  logic        prod_zero  [3];
  logic        prod_inf   [3];
  logic [7:0]  term_exp0  [3];
  logic [7:0]  term_exp1  [3];
  logic        term_big0  [3];
  logic        term_big1  [3];
  logic        term_tiny0 [3];
  logic        term_tiny1 [3];
  logic        pair_swap  [4];
  logic [7:0]  pair_distance [4];

  always_ff @(posedge clk) begin
    if (valid1) begin
      box_nan2 <= box_nan1;
      box_empty2 <= box_empty1;
      for (int index = 0; index < 3; index++) begin
        prod[index] <= prod_d[index];
        prod_zero[index] <= prod_zero_d[index];
        prod_inf[index] <= prod_inf_d[index];
        term_exp0[index] <= term_exp0_d[index];
        term_exp1[index] <= term_exp1_d[index];
        term_big0[index] <= term_big0_d[index];
        term_big1[index] <= term_big1_d[index];
        term_tiny0[index] <= term_tiny0_d[index];
        term_tiny1[index] <= term_tiny1_d[index];
      end
      for (int shifts = 0; shifts < 4; shifts++) begin
        pair_swap[shifts] <= pair_swap_d[shifts];
        pair_distance[shifts] <= pair_distance_d[shifts];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: product rounding, first sum

  logic [11:0] term_man [3];
  logic [7:0]  term_exp [3];
  logic        term_inf [3];
  logic        term_shift [3];

  // Rounded products: significand in [1024, 2048], zero as 0 with scale 0
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      logic [11:0] kept;
      logic lost;
      term_shift[index] = prod[index][22] | prod[index][21];
      kept = term_shift[index] ? prod[index][22:11] : prod[index][21:10];
      lost = term_shift[index] ? |prod[index][10:0] : |prod[index][9:0];
      term_exp[index] = term_shift[index] ? term_exp1[index] : term_exp0[index];
      if (prod_zero[index]) begin
        term_man[index] = 12'd0;
      end else if (term_shift[index] ? term_tiny1[index] : term_tiny0[index]) begin
        term_man[index] = 12'h400;
      end else begin
        term_man[index] = kept + {11'd0, lost};
      end
      term_inf[index] = prod_inf[index] | (term_shift[index] ? term_big1[index] : term_big0[index])
                      | (~prod_zero[index] & (term_exp[index] == 8'd254) & term_man[index][11]);
    end
  end

  // s1 = RU11(xy + yz). Both roundings of the sum are formed, and the carry
  // of the bit-0 rounding picks one.
  logic        sum_swap;
  logic [7:0]  sum_distance;
  logic [11:0] sum_big;
  logic [7:0]  sum_big_exp;
  logic [12:0] sum_small;
  logic [12:0] sum_round0;
  logic [12:0] sum_round1;
  logic        sum_carry;
  logic [11:0] first_man_d;
  logic [7:0]  first_exp_d;
  logic        first_inf_d;

  always_comb begin
    sum_swap = pair_swap[{term_shift[1], term_shift[0]}];
    sum_distance = pair_distance[{term_shift[1], term_shift[0]}];
    sum_big = sum_swap ? term_man[1] : term_man[0];
    sum_big_exp = sum_swap ? term_exp[1] : term_exp[0];
    sum_small = shift_sticky12(sum_swap ? term_man[0] : term_man[1], sum_distance);
    sum_round0 = 13'(sum3_14({2'd0, sum_big}, {2'd0, sum_small[11:0]}, {13'd0, sum_small[12]}));
    sum_round1 = 13'(sum3_14({2'd0, sum_big}, {2'd0, sum_small[11:0]}, {12'd0, sum_small[12], ~sum_small[12]}));
    sum_carry = sum_round0[12] | sum_round0[11];
    first_man_d = sum_carry ? sum_round1[12:1] : sum_round0[11:0];
    first_exp_d = sum_big_exp + {7'd0, sum_carry};
    first_inf_d = term_inf[0] | term_inf[1]
                | (sum_carry & ((sum_big_exp == 8'd254) | ((sum_big_exp == 8'd253) & sum_round1[12])));
  end

  // Exponent difference s1 - zx for stage 4, for either carry
  logic [8:0] s1_minus_zx;
  logic [7:0] zx_minus_s1;
  logic [8:0] s1_next_minus_zx;
  logic [7:0] zx_minus_s1_next;
  logic       last_swap_d;
  logic [7:0] last_distance_d;

  always_comb begin
    s1_minus_zx = {1'b0, sum_big_exp} - {1'b0, term_exp[2]};
    zx_minus_s1 = term_exp[2] - sum_big_exp;
    s1_next_minus_zx = {1'b0, sum_big_exp} + 9'd1 - {1'b0, term_exp[2]};
    zx_minus_s1_next = term_exp[2] - sum_big_exp - 8'd1;
    if (sum_carry) begin
      last_swap_d = s1_next_minus_zx[8];
      last_distance_d = s1_next_minus_zx[8] ? zx_minus_s1_next : s1_next_minus_zx[7:0];
    end else begin
      last_swap_d = s1_minus_zx[8];
      last_distance_d = s1_minus_zx[8] ? zx_minus_s1 : s1_minus_zx[7:0];
    end
  end

  logic        box_nan3;
  logic        box_empty3;
  logic        box_zero3;
  logic [11:0] first_man;
  logic [7:0]  first_exp;
  logic        first_inf;
  logic [11:0] third_man;
  logic [7:0]  third_exp;
  logic        third_inf;
  logic        last_swap;
  logic [7:0]  last_distance;

  always_ff @(posedge clk) begin
    if (valid2) begin
      box_nan3 <= box_nan2;
      box_empty3 <= box_empty2;
      box_zero3 <= prod_zero[0] & prod_zero[1] & prod_zero[2];
      first_man <= first_man_d;
      first_exp <= first_exp_d;
      first_inf <= first_inf_d;
      third_man <= term_man[2];
      third_exp <= term_exp[2];
      third_inf <= term_inf[2];
      last_swap <= last_swap_d;
      last_distance <= last_distance_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: second sum, doubling and bfloat16 rounding. RU8 of the exact sum
  // equals RU8 of its RU11, since the coarser grid is a subset of the finer.
  // The rounding constant for each leading position has its own adder.

  logic [11:0] last_big;
  logic [7:0]  last_big_exp;
  logic [12:0] last_small;
  logic [13:0] last_round3;
  logic [13:0] last_round4;
  logic [13:0] last_round5;
  logic [8:0]  last_kept;
  logic [1:0]  last_lead;
  logic [7:0]  last_exp;
  logic        last_over;
  logic [7:0]  exp_step [4];
  logic [3:0]  over_step;
  logic [15:0] area_d;

  always_comb begin
    last_big = last_swap ? third_man : first_man;
    last_big_exp = last_swap ? third_exp : first_exp;
    last_small = shift_sticky12(last_swap ? first_man : third_man, last_distance);
    last_round3 = sum3_14({2'd0, last_big}, {2'd0, last_small[11:0]}, 14'd7 + {13'd0, last_small[12]});
    last_round4 = sum3_14({2'd0, last_big}, {2'd0, last_small[11:0]}, 14'd15 + {13'd0, last_small[12]});
    last_round5 = sum3_14({2'd0, last_big}, {2'd0, last_small[11:0]}, 14'd31 + {13'd0, last_small[12]});
    if (last_round4[12]) begin
      last_kept = last_round5[13:5];
      last_lead = 2'd2;
    end else if (last_round3[11]) begin
      last_kept = last_round4[12:4];
      last_lead = 2'd1;
    end else begin
      last_kept = last_round3[11:3];
      last_lead = 2'd0;
    end

    // The result exponent is big + 1 + lead + kept[8]. All four are formed
    // beside the adders, so the late carries only pick one.
    for (int step = 0; step < 4; step++) begin
      logic [9:0] stepped;
      stepped = {2'd0, last_big_exp} + 10'(step + 1);
      exp_step[step] = stepped[7:0];
      over_step[step] = stepped > 10'd254;
    end
    last_exp = exp_step[{1'b0, last_kept[8]} + last_lead];
    last_over = over_step[{1'b0, last_kept[8]} + last_lead];
    if (box_nan3) begin
      area_d = rfu_pkg::AREA_NAN;
    end else if (box_empty3) begin
      area_d = 16'h0000;
    end else if (first_inf | third_inf | last_over) begin
      area_d = rfu_pkg::AREA_INF;
    end else if (box_zero3) begin
      area_d = 16'h0000;
    end else begin
      area_d = {1'b0, last_exp, last_kept[8] ? 7'd0 : last_kept[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      out_area <= area_d;
    end
  end

  // Carries only
  logic unused_round_bits;

  assign unused_round_bits = ^{sum_round1[0], last_round3[13:12], last_round3[2:0], last_round4[13],
                               last_round4[3:0], last_round5[4:0], last_kept[7]};

endmodule
