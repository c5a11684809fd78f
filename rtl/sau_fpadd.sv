// Binary64 and packed binary32 adder

module sau_fpadd
  import sau_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_format,  // packed binary32 in final, unread in base
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic        out_valid,
  output logic [63:0] out_sum,
  output logic        out_invalid,
  output logic        out_overflow
);

  // operand registers
  logic        e1_valid;
  logic [63:0] e1_a;
  logic [63:0] e1_b;

  always_ff @(posedge clk) begin
    e1_valid <= in_valid;
    e1_a <= in_a;
    e1_b <= in_b;
  end

`ifdef SAU_REV_FINAL
  logic e1_format;

  always_ff @(posedge clk) begin
    e1_format <= in_format;
  end
`endif

  // E1 unpack and order

  logic [10:0] exp_a;
  logic [10:0] exp_b;
  logic        exp_a_zero;
  logic        exp_b_zero;
  logic        exp_a_max;
  logic        exp_b_max;
  logic        nan_a;
  logic        nan_b;
  logic        inf_a;
  logic        inf_b;
  logic        subtract;
  logic        swap;
  logic        same_magnitude;
  logic [10:0] scale_a;
  logic [10:0] scale_b;
  logic [10:0] distance_ab;
  logic [10:0] distance_ba;
  logic [10:0] distance;
  logic [5:0]  shift;
  logic [52:0] sig_a;
  logic [52:0] sig_b;
  logic [52:0] big_sig;
  logic [52:0] small_sig;
  logic [10:0] big_scale;
  logic        big_sign;
  logic        sum_sign;
  logic        special;
  logic        nan_result;
  logic        invalid;

`ifdef SAU_REV_FINAL
  logic fraction_a;
  logic fraction_b;
  logic high_less;
  logic high_equal;
  logic half_less;
  logic half_equal;
  logic low_less;
  logic low_equal;

  // In packed mode the high binary32 half takes the binary64 exponent path, widened to 11 bits.
  assign exp_a = e1_format ? {3'd0, e1_a[62:55]} : e1_a[62:52];
  assign exp_b = e1_format ? {3'd0, e1_b[62:55]} : e1_b[62:52];
  assign exp_a_zero = ~|exp_a;
  assign exp_b_zero = ~|exp_b;
  assign exp_a_max = e1_format ? &e1_a[62:55] : &e1_a[62:52];
  assign exp_b_max = e1_format ? &e1_b[62:55] : &e1_b[62:52];
  assign fraction_a = e1_format ? |e1_a[54:32] : |e1_a[51:0];
  assign fraction_b = e1_format ? |e1_b[54:32] : |e1_b[51:0];
  assign nan_a = exp_a_max & fraction_a;
  assign nan_b = exp_b_max & fraction_b;
  assign inf_a = exp_a_max & ~fraction_a;
  assign inf_b = exp_b_max & ~fraction_b;
  assign subtract = e1_a[63] ^ e1_b[63];

  // compare magnitudes, split at bit 31
  assign high_less = e1_a[62:32] < e1_b[62:32];
  assign high_equal = e1_a[62:32] == e1_b[62:32];
  assign half_less = e1_a[30:0] < e1_b[30:0];
  assign half_equal = e1_a[30:0] == e1_b[30:0];
  assign low_less = (~e1_a[31] & e1_b[31]) | (~(e1_a[31] ^ e1_b[31]) & half_less);
  assign low_equal = ~(e1_a[31] ^ e1_b[31]) & half_equal;
  assign swap = high_less | (high_equal & ~e1_format & low_less);
  assign same_magnitude = high_equal & (e1_format | low_equal);
`else
  // classify operands
  assign exp_a = e1_a[62:52];
  assign exp_b = e1_b[62:52];
  assign exp_a_zero = ~|exp_a;
  assign exp_b_zero = ~|exp_b;
  assign exp_a_max = &exp_a;
  assign exp_b_max = &exp_b;
  assign nan_a = exp_a_max & (|e1_a[51:0]);
  assign nan_b = exp_b_max & (|e1_b[51:0]);
  assign inf_a = exp_a_max & ~(|e1_a[51:0]);
  assign inf_b = exp_b_max & ~(|e1_b[51:0]);
  assign subtract = e1_a[63] ^ e1_b[63];

  // compare magnitudes
  assign swap = e1_a[62:0] < e1_b[62:0];
  assign same_magnitude = e1_a[62:0] == e1_b[62:0];
`endif

  // give subnormals the scale of the smallest normal
  assign scale_a = {exp_a[10:1], exp_a[0] | exp_a_zero};
  assign scale_b = {exp_b[10:1], exp_b[0] | exp_b_zero};
`ifdef SAU_REV_FINAL
  logic low_exp_a_zero;
  logic low_exp_b_zero;

  // Packed significands sit in bits 52:29 (high) and 23:0 (low), bits 28:24 clear.
  assign low_exp_a_zero = ~|e1_a[30:23];
  assign low_exp_b_zero = ~|e1_b[30:23];
  assign sig_a = e1_format ? {~exp_a_zero, e1_a[54:32], 5'd0, ~low_exp_a_zero, e1_a[22:0]} : {~exp_a_zero, e1_a[51:0]};
  assign sig_b = e1_format ? {~exp_b_zero, e1_b[54:32], 5'd0, ~low_exp_b_zero, e1_b[22:0]} : {~exp_b_zero, e1_b[51:0]};
`else
  assign sig_a = {~exp_a_zero, e1_a[51:0]};
  assign sig_b = {~exp_b_zero, e1_b[51:0]};
`endif

  // measure the alignment shift, saturating past the datapath
  assign distance_ab = scale_a - scale_b;
  assign distance_ba = scale_b - scale_a;
  assign distance = swap ? distance_ba : distance_ab;
  assign shift = (|distance[10:6]) ? 6'd63 : distance[5:0];

  // steer the larger operand to the fixed side
`ifdef SAU_REV_FINAL
  logic low_swap;
  logic low_select;
  logic [52:0] big_pick;

  // Bit 25 of the larger significand is the adder's bit 28, where the halves meet. In packed mode it
  // carries the high half's subtract bit, so the low half's carry stops there and the high half
  // gets its own carry in.
  assign low_select = e1_format ? low_swap : swap;
  assign big_pick = {swap ? sig_b[52:24] : sig_a[52:24], low_select ? sig_b[23:0] : sig_a[23:0]};
  assign big_sig = {big_pick[52:26], e1_format ? subtract : big_pick[25], big_pick[24:0]};
  assign small_sig = {swap ? sig_a[52:24] : sig_b[52:24], low_select ? sig_a[23:0] : sig_b[23:0]};
`else
  assign big_sig = swap ? sig_b : sig_a;
  assign small_sig = swap ? sig_a : sig_b;
`endif
  assign big_scale = swap ? scale_b : scale_a;
  assign big_sign = swap ? e1_b[63] : e1_a[63];

  // An exact cancellation rounds to +0, and equal magnitudes are the only way to get one.
  assign sum_sign = big_sign & ~(subtract & same_magnitude);

  // detect special results
  assign special = exp_a_max | exp_b_max;
  assign invalid = inf_a & inf_b & subtract;
  assign nan_result = nan_a | nan_b | invalid;

`ifdef SAU_REV_FINAL
  // E1 low binary32 half

  logic [7:0] low_exp_a;
  logic [7:0] low_exp_b;
  logic       low_exp_a_max;
  logic       low_exp_b_max;
  logic       low_nan_a;
  logic       low_nan_b;
  logic       low_inf_a;
  logic       low_inf_b;
  logic       low_subtract;
  logic [7:0] low_scale_a;
  logic [7:0] low_scale_b;
  logic [7:0] low_distance_ab;
  logic [7:0] low_distance_ba;
  logic [7:0] low_distance;
  logic [4:0] low_shift;
  logic [7:0] low_big_scale;
  logic       low_sum_sign;
  logic       low_special;
  logic       low_invalid;
  logic       low_nan_result;

  // classify the low halves
  assign low_exp_a = e1_a[30:23];
  assign low_exp_b = e1_b[30:23];
  assign low_exp_a_max = &low_exp_a;
  assign low_exp_b_max = &low_exp_b;
  assign low_nan_a = low_exp_a_max & (|e1_a[22:0]);
  assign low_nan_b = low_exp_b_max & (|e1_b[22:0]);
  assign low_inf_a = low_exp_a_max & ~(|e1_a[22:0]);
  assign low_inf_b = low_exp_b_max & ~(|e1_b[22:0]);
  assign low_subtract = e1_a[31] ^ e1_b[31];
  assign low_swap = half_less;

  // measure the low half's shift, saturating past its 27 bits
  assign low_scale_a = {low_exp_a[7:1], low_exp_a[0] | low_exp_a_zero};
  assign low_scale_b = {low_exp_b[7:1], low_exp_b[0] | low_exp_b_zero};
  assign low_distance_ab = low_scale_a - low_scale_b;
  assign low_distance_ba = low_scale_b - low_scale_a;
  assign low_distance = low_swap ? low_distance_ba : low_distance_ab;
  assign low_shift = (|low_distance[7:5]) ? 5'd31 : low_distance[4:0];
  assign low_big_scale = low_swap ? low_scale_b : low_scale_a;

  // sign and special results as for binary64
  assign low_sum_sign = (low_swap ? e1_b[31] : e1_a[31]) & ~(low_subtract & half_equal);
  assign low_special = low_exp_a_max | low_exp_b_max;
  assign low_invalid = low_inf_a & low_inf_b & low_subtract;
  assign low_nan_result = low_nan_a | low_nan_b | low_invalid;
`endif

  // E2 registers
  logic        e2_valid;
  logic        e2_sign;
  logic        e2_subtract;
  logic [10:0] e2_scale;
  logic [52:0] e2_big;
  logic [52:0] e2_small;
  logic [5:0]  e2_shift;
  logic        e2_special;
  logic        e2_nan;
  logic        e2_invalid;

  always_ff @(posedge clk) begin
    e2_valid <= e1_valid;
    e2_sign <= sum_sign;
    e2_subtract <= subtract;
    e2_scale <= big_scale;
    e2_big <= big_sig;
    e2_small <= small_sig;
    e2_shift <= shift;
    e2_special <= special;
    e2_nan <= nan_result;
    e2_invalid <= invalid;
  end

`ifdef SAU_REV_FINAL
  logic       e2_format;
  logic       e2_low_sign;
  logic       e2_low_subtract;
  logic [7:0] e2_low_scale;
  logic [4:0] e2_low_shift;
  logic       e2_low_special;
  logic       e2_low_nan;
  logic       e2_low_invalid;

  always_ff @(posedge clk) begin
    e2_format <= e1_format;
    e2_low_sign <= low_sum_sign;
    e2_low_subtract <= low_subtract;
    e2_low_scale <= low_big_scale;
    e2_low_shift <= low_shift;
    e2_low_special <= low_special;
    e2_low_nan <= low_nan_result;
    e2_low_invalid <= low_invalid;
  end
`endif

  // E2 align

  logic [55:0] small_wide;
  logic [55:0] small_shifted;
  logic [52:0] sticky_bits;
  logic        sticky;
  logic [55:0] aligned;
  logic [55:0] addend;

`ifdef SAU_REV_FINAL
  logic [5:0]  low_amount;
  logic [55:0] align_level;
  logic        align_bit;
  logic        low_subtract_bit;
  logic        sticky_high;
  logic        sticky_low;

  // shift right into guard, round and sticky
  assign small_wide = {e2_small, 3'b000};

  // Bits 55:29 shift by the high half's amount and bits 28:0 by the low half's. In packed mode no
  // bit moves from the high half into the low one.
  assign low_amount = e2_format ? {1'b0, e2_low_shift} : e2_shift;

  always_comb begin
    small_shifted = small_wide;
    for (int level = 0; level < 6; level++) begin
      align_level = small_shifted;
      for (int k = 0; k < 56; k++) begin
        align_bit = (k + (1 << level) < 56) ? align_level[(k + (1 << level)) % 56] : 1'b0;
        if (e2_format && k < 29 && k + (1 << level) >= 29) begin
          align_bit = 1'b0;
        end
        if (k >= 29 ? e2_shift[level] : low_amount[level]) begin
          small_shifted[k] = align_bit;
        end
      end
    end
  end

  // collect bits shifted to or past sticky, by half in packed mode
  always_comb begin
    for (int k = 0; k < 53; k++) begin
      if (k >= 29) begin
        sticky_bits[k] = e2_small[k] & (e2_format ? e2_shift >= 6'(k - 26) : e2_shift >= 6'(k + 3));
      end else begin
        sticky_bits[k] = e2_small[k] & (low_amount >= 6'(k + 3));
      end
    end
  end

  assign sticky = |sticky_bits;
  assign sticky_high = |sticky_bits[52:29];
  assign sticky_low = |sticky_bits[23:0];
  assign aligned = e2_format ? {small_shifted[55:30], sticky_high, small_shifted[28:1], sticky_low} : {small_shifted[55:1], sticky};

  // complement for subtraction, each half by its own sign
  assign low_subtract_bit = e2_format ? e2_low_subtract : e2_subtract;
  assign addend = aligned ^ {{28{e2_subtract}}, {28{low_subtract_bit}}};
`else
  // shift right into guard, round and sticky
  assign small_wide = {e2_small, 3'b000};
  assign small_shifted = small_wide >> e2_shift;

  // collect bits shifted to or past sticky
  always_comb begin
    for (int k = 0; k < 53; k++) begin
      sticky_bits[k] = e2_small[k] & (e2_shift >= 6'(k + 3));
    end
  end

  assign sticky = |sticky_bits;
  assign aligned = {small_shifted[55:1], sticky};

  // complement for subtraction
  assign addend = aligned ^ {56{e2_subtract}};
`endif

  // E3 registers
  logic        e3_valid;
  logic        e3_sign;
  logic        e3_subtract;
  logic [10:0] e3_scale;
  logic [52:0] e3_big;
  logic [55:0] e3_addend;
  logic        e3_special;
  logic        e3_nan;
  logic        e3_invalid;

  always_ff @(posedge clk) begin
    e3_valid <= e2_valid;
    e3_sign <= e2_sign;
    e3_subtract <= e2_subtract;
    e3_scale <= e2_scale;
    e3_big <= e2_big;
    e3_addend <= addend;
    e3_special <= e2_special;
    e3_nan <= e2_nan;
    e3_invalid <= e2_invalid;
  end

`ifdef SAU_REV_FINAL
  logic       e3_format;
  logic       e3_low_sign;
  logic       e3_low_subtract;
  logic [7:0] e3_low_scale;
  logic       e3_low_special;
  logic       e3_low_nan;
  logic       e3_low_invalid;

  always_ff @(posedge clk) begin
    e3_format <= e2_format;
    e3_low_sign <= e2_low_sign;
    e3_low_subtract <= low_subtract_bit;
    e3_low_scale <= e2_low_scale;
    e3_low_special <= e2_low_special;
    e3_low_nan <= e2_low_nan;
    e3_low_invalid <= e2_low_invalid;
  end
`endif

  // E3 add and count

  logic [57:0] total;
  logic [56:0] sum;
  logic [56:0] floor_mark;
  logic [63:0] count_in;
  logic [5:0]  lead_zeros;

  // add, carrying in one for subtraction
`ifdef SAU_REV_FINAL
  assign total = {1'b0, e3_big, 3'b000, 1'b1} + {e3_subtract, e3_addend, e3_low_subtract};
`else
  assign total = {1'b0, e3_big, 3'b000, 1'b1} + {e3_subtract, e3_addend, e3_subtract};
`endif
  assign sum = total[57:1];

  // Mark the position of the smallest normal so that the count, and with it the left shift,
  // stops there and the result comes out subnormal.
  always_comb begin
    for (int p = 0; p < 57; p++) begin
      floor_mark[p] = e3_scale == 11'(56 - p);
    end
  end

`ifdef SAU_REV_FINAL
  logic [27:0] low_floor_mark;
  logic [31:0] low_count_in;
  logic [4:0]  low_lead_zeros;

  // In packed mode the high half's count sees ones below it, and the low half has its own count.
  assign count_in = {sum[56:29] | floor_mark[56:29], e3_format ? 29'h1FFF_FFFF : sum[28:0] | floor_mark[28:0], 7'h7F};

  // mark the low half's smallest normal
  always_comb begin
    for (int p = 0; p < 28; p++) begin
      low_floor_mark[p] = e3_low_scale == 8'(27 - p);
    end
  end

  assign low_count_in = {sum[27:0] | low_floor_mark, 4'hF};

  sau_lzc #(
    .LEVELS(5)
  ) u_low_lzc (
    .data (low_count_in),
    .count(low_lead_zeros)
  );
`else
  assign count_in = {sum | floor_mark, 7'h7F};
`endif

  sau_lzc #(
    .LEVELS(6)
  ) u_lzc (
    .data (count_in),
    .count(lead_zeros)
  );

  // E4 registers
  logic        e4_valid;
  logic        e4_sign;
  logic [10:0] e4_scale;
  logic [56:0] e4_sum;
  logic [5:0]  e4_shift;
  logic        e4_special;
  logic        e4_nan;
  logic        e4_invalid;

  always_ff @(posedge clk) begin
    e4_valid <= e3_valid;
    e4_sign <= e3_sign;
    e4_scale <= e3_scale;
    e4_sum <= sum;
    e4_shift <= lead_zeros;
    e4_special <= e3_special;
    e4_nan <= e3_nan;
    e4_invalid <= e3_invalid;
  end

`ifdef SAU_REV_FINAL
  logic       e4_format;
  logic       e4_low_sign;
  logic [7:0] e4_low_scale;
  logic [4:0] e4_low_shift;
  logic       e4_low_special;
  logic       e4_low_nan;
  logic       e4_low_invalid;

  always_ff @(posedge clk) begin
    e4_format <= e3_format;
    e4_low_sign <= e3_low_sign;
    e4_low_scale <= e3_low_scale;
    e4_low_shift <= low_lead_zeros;
    e4_low_special <= e3_low_special;
    e4_low_nan <= e3_low_nan;
    e4_low_invalid <= e3_low_invalid;
  end
`endif

  // E4 normalise and round

  logic [56:0] normal;
  logic        hidden;
  logic        round_up;
  logic [10:0] exp_adjusted;
  logic [10:0] exp_field;
  logic        huge;
  logic [62:0] rounded;
  logic        rounded_max;
  logic [63:0] result;
  logic        overflow;

`ifdef SAU_REV_FINAL
  logic [5:0]  low_left;
  logic [56:0] normal_level;
  logic        normal_bit;
  logic        round_up_high;
  logic        low_hidden;
  logic [7:0]  low_exp_adjusted;
  logic [7:0]  low_exp_field;
  logic        low_huge;
  logic [62:0] round_in;
  logic        low_rounded_max;
  logic        low_overflow;

  // Shift each half's leading one to its hidden position, bits 56:29 by the high half's count and
  // bits 28:0 by the low half's. In packed mode no bit moves from the low half into the high one.
  assign low_left = e4_format ? {1'b0, e4_low_shift} : e4_shift;

  always_comb begin
    normal = e4_sum;
    for (int level = 0; level < 6; level++) begin
      normal_level = normal;
      for (int k = 0; k < 57; k++) begin
        normal_bit = (k >= (1 << level)) ? normal_level[(k + 57 - (1 << level)) % 57] : 1'b0;
        if (e4_format && k >= 29 && k - (1 << level) < 29) begin
          normal_bit = 1'b0;
        end
        if (k >= 29 ? e4_shift[level] : low_left[level]) begin
          normal[k] = normal_bit;
        end
      end
    end
  end

  assign hidden = normal[56];
  assign low_hidden = normal[27];

  // round to nearest, ties to even, at each half's guard bit
  assign round_up = normal[3] & (normal[4] | (|normal[2:0]));
  assign round_up_high = normal[32] & (normal[33] | (|normal[31:29]));

  // adjust the exponents, zero for subnormal results
  assign exp_adjusted = e4_scale + 11'd1 - {5'd0, e4_shift};
  assign exp_field = hidden ? exp_adjusted : 11'd0;
  assign huge = hidden & (e4_format ? &exp_adjusted[7:0] : &exp_adjusted);
  assign low_exp_adjusted = e4_low_scale + 8'd1 - {3'd0, e4_low_shift};
  assign low_exp_field = low_hidden ? low_exp_adjusted : 8'd0;
  assign low_huge = low_hidden & (&low_exp_adjusted);

  // Increment exponent and fraction together, so a carry out of the fraction
  // raises the exponent and a carry into the top exponent gives infinity. In packed
  // mode bit 31 is clear, so the low half's carry never reaches the high half.
  assign round_in = e4_format ? {exp_field[7:0], normal[55:33], 1'b0, low_exp_field, normal[26:4]} : {exp_field, normal[55:4]};
  assign rounded = round_in + {30'd0, e4_format & round_up_high, 31'd0, round_up};
  assign rounded_max = e4_format ? &rounded[62:55] : &rounded[62:52];
  assign low_rounded_max = &rounded[30:23];

  // select the result
  always_comb begin
    if (e4_format) begin
      if (e4_nan) begin
        result[63:32] = CANONICAL_NAN32;
      end else if (e4_special | huge) begin
        result[63:32] = {e4_sign, 8'hFF, 23'd0};
      end else begin
        result[63:32] = {e4_sign, rounded[62:32]};
      end
      if (e4_low_nan) begin
        result[31:0] = CANONICAL_NAN32;
      end else if (e4_low_special | low_huge) begin
        result[31:0] = {e4_low_sign, 8'hFF, 23'd0};
      end else begin
        result[31:0] = {e4_low_sign, rounded[30:0]};
      end
    end else if (e4_nan) begin
      result = CANONICAL_NAN;
    end else if (e4_special | huge) begin
      result = {e4_sign, 11'h7FF, 52'd0};
    end else begin
      result = {e4_sign, rounded};
    end
  end

  assign overflow = ~e4_special & (huge | rounded_max);
  assign low_overflow = e4_format & ~e4_low_special & (low_huge | low_rounded_max);

  // result register
  always_ff @(posedge clk) begin
    out_valid <= e4_valid;
    out_sum <= result;
    out_invalid <= e4_valid & (e4_invalid | (e4_format & e4_low_invalid));
    out_overflow <= e4_valid & (overflow | low_overflow);
  end
`else
  // shift the leading one to the hidden position
  assign normal = e4_sum << e4_shift;
  assign hidden = normal[56];

  // round to nearest, ties to even
  assign round_up = normal[3] & (normal[4] | (|normal[2:0]));

  // adjust the exponent, zero for subnormal results
  assign exp_adjusted = e4_scale + 11'd1 - {5'd0, e4_shift};
  assign exp_field = hidden ? exp_adjusted : 11'd0;
  assign huge = hidden & (&exp_adjusted);

  // Increment exponent and fraction together, so a carry out of the fraction
  // raises the exponent and a carry into the top exponent gives infinity.
  assign rounded = {exp_field, normal[55:4]} + {62'd0, round_up};
  assign rounded_max = &rounded[62:52];

  // select the result
  always_comb begin
    if (e4_nan) begin
      result = CANONICAL_NAN;
    end else if (e4_special | huge) begin
      result = {e4_sign, 11'h7FF, 52'd0};
    end else begin
      result = {e4_sign, rounded};
    end
  end

  assign overflow = ~e4_special & (huge | rounded_max);

  // result register
  always_ff @(posedge clk) begin
    out_valid <= e4_valid;
    out_sum <= result;
    out_invalid <= e4_valid & e4_invalid;
    out_overflow <= e4_valid & overflow;
  end
`endif

endmodule
