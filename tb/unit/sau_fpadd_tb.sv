// Adder unit testbench

module sau_fpadd_tb;
  import sau_pkg::*;

  localparam longint LATENCY = 5;
  localparam int CLASS_VECTORS = 15000;
  localparam int BUBBLE_CYCLES = 10000;
  localparam int CLASSES = 16;
  localparam int HALF_CLASSES = 13;
  localparam int PACKED_VECTORS = 12000;
  localparam int ALTERNATE_CYCLES = 30000;
  localparam longint MAX_REPORTS = 10;
  localparam logic [31:0] CANONICAL_NAN32 = 32'h7FC0_0000;

  typedef struct {
    logic        format;
    logic        two_halves;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] sum;
    logic        invalid;
    logic        overflow;
    int          ties;
    int          line;
    longint      cycle;
  } expect_t;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_format = 1'b0;
  logic [63:0] in_a = '0;
  logic [63:0] in_b = '0;
  logic        out_valid;
  logic [63:0] out_sum;
  logic        out_invalid;
  logic        out_overflow;

  longint  cycle = 0;
  longint  vectors = 0;
  longint  checked = 0;
  longint  errors = 0;
  longint  invalid_seen = 0;
  longint  overflow_seen = 0;
  longint  subnormal_results = 0;
  longint  positive_zeros = 0;
  longint  negative_zeros = 0;
  longint  nan_results = 0;
  longint  ties = 0;
  longint  half_results = 0;
  longint  half_ties = 0;
  longint  half_subnormals = 0;
  longint  half_positive_zeros = 0;
  longint  half_negative_zeros = 0;
  longint  half_nans = 0;
  longint  half_infinities = 0;
  int      log_file = 0;
  expect_t pending[$];
  expect_t cases[$];

  sau_fpadd u_dut (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_format   (in_format),
    .in_a        (in_a),
    .in_b        (in_b),
    .out_valid   (out_valid),
    .out_sum     (out_sum),
    .out_invalid (out_invalid),
    .out_overflow(out_overflow)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // field helpers

  function automatic logic [63:0] make(logic sign, logic [10:0] exponent, logic [51:0] fraction);
    return {sign, exponent, fraction};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [51:0] uniform_fraction();
    logic [63:0] bits;
    bits = random64();
    return bits[51:0];
  endfunction

  // draw a fraction that is uniform, sparse, dense or a run of ones
  function automatic logic [51:0] mixed_fraction();
    logic [51:0] low_mask;
    logic [51:0] high_mask;
    case ($urandom_range(3, 0))
      0: return uniform_fraction();
      1: return uniform_fraction() & uniform_fraction() & uniform_fraction();
      2: return uniform_fraction() | uniform_fraction() | uniform_fraction();
      default: begin
        low_mask = '1;
        high_mask = '1;
        low_mask = low_mask << $urandom_range(51, 0);
        high_mask = high_mask >> $urandom_range(51, 0);
        return low_mask & high_mask;
      end
    endcase
  endfunction

  function automatic logic random_sign();
    return 1'($urandom_range(1, 0));
  endfunction

  function automatic logic [10:0] clamp_exponent(int value);
    if (value < 0) begin
      return 11'd0;
    end
    if (value > 2046) begin
      return 11'd2046;
    end
    return 11'(value);
  endfunction

  function automatic logic [63:0] random_finite();
    return make(random_sign(), 11'($urandom_range(2046, 0)), mixed_fraction());
  endfunction

  function automatic logic [63:0] random_nan();
    logic [51:0] payload;
    payload = mixed_fraction();
    if ($urandom_range(1, 0) == 1) begin
      payload[51] = 1'b1;
    end else begin
      payload[51] = 1'b0;
      if (payload[50:0] == '0) begin
        payload[$urandom_range(50, 0)] = 1'b1;
      end
    end
    return make(random_sign(), 11'h7FF, payload);
  endfunction

  function automatic logic [63:0] random_any();
    case ($urandom_range(7, 0))
      0: return make(random_sign(), 11'h000, 52'd0);
      1: return make(random_sign(), 11'h7FF, 52'd0);
      2: return random_nan();
      3: return make(random_sign(), 11'h000, mixed_fraction());
      default: return random_finite();
    endcase
  endfunction

  // operand pairs, one class per call

  task automatic make_pair(int kind, output logic [63:0] a, output logic [63:0] b);
    int          exponent;
    int          distance;
    int          bits;
    logic [52:0] significand;
    logic [51:0] fraction;
    logic [51:0] mask;
    case (kind)
      // uniform bit patterns
      0: begin
        a = random64();
        b = random64();
      end
      // finite operands, exponents up to 64 apart
      1: begin
        exponent = $urandom_range(2046, 0);
        distance = $urandom_range(64, 0);
        a = make(random_sign(), 11'(exponent), mixed_fraction());
        b = make(random_sign(), clamp_exponent(exponent - distance), mixed_fraction());
      end
      // close exponents, opposite signs, shared leading bits
      2: begin
        exponent = $urandom_range(2046, 1);
        fraction = mixed_fraction();
        mask = '1;
        mask = mask >> $urandom_range(52, 0);
        a = make(random_sign(), 11'(exponent), fraction);
        b = make(~a[63], clamp_exponent(exponent + $urandom_range(2, 0) - 1), (fraction & ~mask) | (uniform_fraction() & mask));
      end
      // equal magnitudes, mostly opposite signs
      3: begin
        a = random_finite();
        if ($urandom_range(3, 0) == 0) begin
          a[62:52] = 11'h000;
        end
        b = a;
        b[63] = ($urandom_range(3, 0) == 0) ? a[63] : ~a[63];
      end
      // subnormal and subnormal
      4: begin
        a = make(random_sign(), 11'h000, mixed_fraction());
        b = make(random_sign(), 11'h000, mixed_fraction());
      end
      // subnormal and small normal
      5: begin
        a = make(random_sign(), 11'h000, mixed_fraction());
        b = make(random_sign(), 11'($urandom_range(64, 1)), mixed_fraction());
      end
      // differences that fall into the subnormal range
      6: begin
        exponent = ($urandom_range(1, 0) == 1) ? $urandom_range(4, 1) : $urandom_range(60, 1);
        fraction = mixed_fraction();
        mask = '1;
        mask = mask >> $urandom_range(52, 0);
        a = make(random_sign(), 11'(exponent), fraction);
        b = make(~a[63], clamp_exponent(exponent - $urandom_range(1, 0)), (fraction & ~mask) | (uniform_fraction() & mask));
      end
      // sums that leave or just reach the subnormal range
      7: begin
        fraction = mixed_fraction();
        fraction[51] = 1'b1;
        a = make(random_sign(), 11'h000, fraction);
        if ($urandom_range(1, 0) == 1) begin
          fraction = mixed_fraction();
          fraction[51] = 1'b1;
          b = make(a[63], 11'h000, fraction);
        end else begin
          b = make(random_sign(), 11'($urandom_range(2, 1)), mixed_fraction());
        end
      end
      // exact ties and their neighbours
      8: begin
        distance = $urandom_range(55, 1);
        exponent = ($urandom_range(3, 0) == 0) ? $urandom_range(distance + 2, 1) : $urandom_range(2046, distance + 1);
        a = make(random_sign(), 11'(exponent), uniform_fraction());
        significand = {1'b1, uniform_fraction()};
        bits = (distance > 53) ? 53 : distance;
        for (int k = 0; k < bits; k++) begin
          significand[k] = (k == distance - 1);
        end
        b = make(random_sign(), clamp_exponent(exponent - distance), significand[51:0]);
        case ($urandom_range(3, 0))
          0: b = b + 64'd1;
          1: b = b - 64'd1;
          default: ;
        endcase
      end
      // overflow at the largest finite value
      9: begin
        fraction = ~(uniform_fraction() & uniform_fraction() & uniform_fraction());
        if ($urandom_range(3, 0) == 0) begin
          fraction = '1;
        end
        a = make(random_sign(), 11'd2046, fraction);
        distance = $urandom_range(60, 0);
        b = make(($urandom_range(7, 0) == 0) ? ~a[63] : a[63], 11'(2046 - distance), mixed_fraction());
        if ($urandom_range(3, 0) == 0) begin
          b = make(a[63], 11'(2046 - 53 - $urandom_range(1, 0)), ($urandom_range(1, 0) == 1) ? 52'd0 : '1);
        end
      end
      // infinities
      10: begin
        a = make(random_sign(), 11'h7FF, 52'd0);
        b = random_any();
      end
      // quiet and signalling NaNs with payloads
      11: begin
        a = random_nan();
        b = random_any();
      end
      // signed zeros
      12: begin
        a = make(random_sign(), 11'h000, 52'd0);
        b = ($urandom_range(1, 0) == 1) ? make(random_sign(), 11'h000, 52'd0) : random_any();
      end
      // alignment beyond the datapath
      13: begin
        exponent = $urandom_range(2046, 1);
        distance = $urandom_range(80, 50);
        a = make(random_sign(), 11'(exponent), mixed_fraction());
        b = make(random_sign(), clamp_exponent(exponent - distance), mixed_fraction());
      end
      // massive cancellation
      14: begin
        exponent = $urandom_range(2046, 1);
        fraction = uniform_fraction();
        a = make(random_sign(), 11'(exponent), fraction);
        mask = '1;
        mask = mask >> $urandom_range(51, 0);
        b = make(~a[63], clamp_exponent(exponent - $urandom_range(1, 0)), fraction ^ (uniform_fraction() & mask));
      end
      // sparse significands near each other
      default: begin
        exponent = $urandom_range(2036, 10);
        a = make(random_sign(), 11'(exponent), uniform_fraction() & uniform_fraction() & uniform_fraction() & uniform_fraction());
        b = make(random_sign(), clamp_exponent(exponent + $urandom_range(20, 0) - 10), uniform_fraction() & uniform_fraction() & uniform_fraction() & uniform_fraction());
      end
    endcase
    if ($urandom_range(1, 0) == 1) begin
      {a, b} = {b, a};
    end
  endtask

  // binary32 halves

  function automatic logic [31:0] make_single(logic sign, logic [7:0] exponent, logic [22:0] fraction);
    return {sign, exponent, fraction};
  endfunction

  function automatic logic [22:0] mixed_fraction_single();
    logic [51:0] fraction;
    fraction = mixed_fraction();
    return ($urandom_range(1, 0) == 1) ? fraction[51:29] : fraction[22:0];
  endfunction

  function automatic logic [22:0] uniform_fraction_single();
    return 23'($urandom());
  endfunction

  function automatic logic [7:0] clamp_exponent_single(int value);
    if (value < 0) begin
      return 8'd0;
    end
    if (value > 254) begin
      return 8'd254;
    end
    return 8'(value);
  endfunction

  function automatic logic [31:0] random_single_nan();
    logic [22:0] payload;
    payload = mixed_fraction_single();
    if ($urandom_range(1, 0) == 1) begin
      payload[22] = 1'b1;
    end else begin
      payload[22] = 1'b0;
      if (payload[21:0] == '0) begin
        payload[$urandom_range(21, 0)] = 1'b1;
      end
    end
    return make_single(random_sign(), 8'hFF, payload);
  endfunction

  function automatic logic [31:0] random_single_any();
    case ($urandom_range(7, 0))
      0: return make_single(random_sign(), 8'h00, 23'd0);
      1: return make_single(random_sign(), 8'hFF, 23'd0);
      2: return random_single_nan();
      3: return make_single(random_sign(), 8'h00, mixed_fraction_single());
      default: return make_single(random_sign(), 8'($urandom_range(254, 0)), mixed_fraction_single());
    endcase
  endfunction

  // one half's operands, one class per call
  task automatic make_half(int kind, output logic [31:0] a, output logic [31:0] b);
    int          exponent;
    int          distance;
    logic [23:0] significand;
    logic [22:0] fraction;
    logic [22:0] mask;
    case (kind)
      // uniform bit patterns
      0: begin
        a = $urandom();
        b = $urandom();
      end
      // finite operands, exponents up to 30 apart
      1: begin
        exponent = $urandom_range(254, 0);
        distance = $urandom_range(30, 0);
        a = make_single(random_sign(), 8'(exponent), mixed_fraction_single());
        b = make_single(random_sign(), clamp_exponent_single(exponent - distance), mixed_fraction_single());
      end
      // near cancellation, opposite signs and shared leading bits
      2: begin
        exponent = $urandom_range(254, 1);
        fraction = mixed_fraction_single();
        mask = '1;
        mask = mask >> $urandom_range(23, 0);
        a = make_single(random_sign(), 8'(exponent), fraction);
        b = make_single(~a[31], clamp_exponent_single(exponent + $urandom_range(2, 0) - 1),
                        (fraction & ~mask) | (uniform_fraction_single() & mask));
      end
      // equal magnitudes, mostly opposite signs
      3: begin
        a = make_single(random_sign(), 8'($urandom_range(254, 0)), mixed_fraction_single());
        if ($urandom_range(3, 0) == 0) begin
          a[30:23] = 8'h00;
        end
        b = a;
        b[31] = ($urandom_range(3, 0) == 0) ? a[31] : ~a[31];
      end
      // subnormal and subnormal
      4: begin
        a = make_single(random_sign(), 8'h00, mixed_fraction_single());
        b = make_single(random_sign(), 8'h00, mixed_fraction_single());
        if ($urandom_range(1, 0) == 1) begin
          a[22] = 1'b1;
          b[22] = 1'b1;
          b[31] = a[31];
        end
      end
      // subnormal and small normal
      5: begin
        a = make_single(random_sign(), 8'h00, mixed_fraction_single());
        b = make_single(random_sign(), 8'($urandom_range(26, 1)), mixed_fraction_single());
      end
      // differences that fall into the subnormal range
      6: begin
        exponent = ($urandom_range(1, 0) == 1) ? $urandom_range(4, 1) : $urandom_range(30, 1);
        fraction = mixed_fraction_single();
        mask = '1;
        mask = mask >> $urandom_range(23, 0);
        a = make_single(random_sign(), 8'(exponent), fraction);
        b = make_single(~a[31], clamp_exponent_single(exponent - $urandom_range(1, 0)),
                        (fraction & ~mask) | (uniform_fraction_single() & mask));
      end
      // exact ties and their neighbours
      7: begin
        distance = $urandom_range(26, 1);
        exponent = ($urandom_range(3, 0) == 0) ? $urandom_range(distance + 2, 1) : $urandom_range(254, distance + 1);
        a = make_single(random_sign(), 8'(exponent), uniform_fraction_single());
        significand = {1'b1, uniform_fraction_single()};
        for (int k = 0; k < 24 && k < distance; k++) begin
          significand[k] = (k == distance - 1);
        end
        b = make_single(random_sign(), clamp_exponent_single(exponent - distance), significand[22:0]);
        case ($urandom_range(3, 0))
          0: b = b + 32'd1;
          1: b = b - 32'd1;
          default: ;
        endcase
      end
      // overflow at the largest finite value
      8: begin
        fraction = ~(uniform_fraction_single() & uniform_fraction_single() & uniform_fraction_single());
        if ($urandom_range(3, 0) == 0) begin
          fraction = '1;
        end
        a = make_single(random_sign(), 8'd254, fraction);
        distance = $urandom_range(30, 0);
        b = make_single(($urandom_range(7, 0) == 0) ? ~a[31] : a[31], 8'(254 - distance), mixed_fraction_single());
        if ($urandom_range(3, 0) == 0) begin
          b = make_single(a[31], 8'(254 - 24 - $urandom_range(1, 0)), ($urandom_range(1, 0) == 1) ? 23'd0 : '1);
        end
      end
      // alignment beyond the significand
      9: begin
        exponent = $urandom_range(254, 1);
        distance = $urandom_range(60, 22);
        a = make_single(random_sign(), 8'(exponent), mixed_fraction_single());
        b = make_single(random_sign(), clamp_exponent_single(exponent - distance), mixed_fraction_single());
      end
      // infinities and NaNs
      10: begin
        a = ($urandom_range(1, 0) == 1) ? make_single(random_sign(), 8'hFF, 23'd0) : random_single_nan();
        b = random_single_any();
      end
      // signed zeros
      11: begin
        a = make_single(random_sign(), 8'h00, 23'd0);
        b = ($urandom_range(1, 0) == 1) ? make_single(random_sign(), 8'h00, 23'd0) : random_single_any();
      end
      // carries into the exponent
      default: begin
        exponent = $urandom_range(254, 0);
        fraction = ~(uniform_fraction_single() & uniform_fraction_single() & uniform_fraction_single());
        if ($urandom_range(1, 0) == 1) begin
          fraction = '1;
        end
        a = make_single(random_sign(), 8'(exponent), fraction);
        b = make_single(a[31], clamp_exponent_single(exponent - $urandom_range(25, 0)), mixed_fraction_single());
      end
    endcase
    if ($urandom_range(1, 0) == 1) begin
      {a, b} = {b, a};
    end
  endtask

  // packed pair, the class in one half or both, any class in the other
  task automatic make_packed(int kind, output logic [63:0] a, output logic [63:0] b);
    logic [31:0] high_a;
    logic [31:0] high_b;
    logic [31:0] low_a;
    logic [31:0] low_b;
    int          place;
    place = $urandom_range(2, 0);
    make_half((place == 1) ? $urandom_range(HALF_CLASSES - 1, 0) : kind, high_a, high_b);
    make_half((place == 0) ? $urandom_range(HALF_CLASSES - 1, 0) : kind, low_a, low_b);
    a = {high_a, low_a};
    b = {high_b, low_b};
  endtask

  // reference model on the host's binary64

  function automatic logic is_nan(logic [63:0] value);
    return (value[62:52] == 11'h7FF) && (value[51:0] != '0);
  endfunction

  function automatic logic is_inf(logic [63:0] value);
    return (value[62:52] == 11'h7FF) && (value[51:0] == '0);
  endfunction

  // find exact ties with the rounding error of the host's sum
  function automatic logic is_tie(logic [63:0] a, logic [63:0] b, logic [63:0] sum);
    real         x;
    real         y;
    real         total;
    real         error;
    logic        away;
    logic [63:0] neighbour;
    if (a[62:52] == 11'h7FF || b[62:52] == 11'h7FF || sum[62:52] == 11'h7FF) begin
      return 1'b0;
    end
    x = $bitstoreal(a);
    y = $bitstoreal(b);
    total = $bitstoreal(sum);
    error = (x - (total - (total - x))) + (y - (total - x));
    if (error == 0.0) begin
      return 1'b0;
    end
    away = (error > 0.0) == (sum[63] == 1'b0);
    neighbour = away ? sum + 64'd1 : sum - 64'd1;
    return (2.0 * error) == ($bitstoreal(neighbour) - total);
  endfunction

  // binary32 halves, added on the host's binary64 and rounded once

  function automatic real single_value(logic [31:0] value);
    real magnitude;
    if (value[30:23] == 8'hFF) begin
      return $bitstoreal({value[31], 11'h7FF, value[22:0], 29'd0});
    end
    if (value[30:23] == 8'h00) begin
      magnitude = real'(value[22:0]) * $bitstoreal(64'h36A0_0000_0000_0000);
      return value[31] ? -magnitude : magnitude;
    end
    return $bitstoreal({value[31], 11'(value[30:23]) + 11'd896, value[22:0], 29'd0});
  endfunction

  // round to nearest even at 24 bits, or at the subnormal quantum 2^-149
  function automatic logic [31:0] round_single(real total, output logic tie);
    logic [63:0] bits;
    logic [63:0] significand;
    logic [63:0] rest;
    logic [63:0] half_unit;
    logic [63:0] magnitude;
    int          exponent;
    int          shift;
    bits = $realtobits(total);
    tie = 1'b0;
    if (bits[62:52] == 11'h7FF) begin
      return (bits[51:0] != '0) ? CANONICAL_NAN32 : {bits[63], 31'h7F80_0000};
    end
    if (bits[62:0] == '0) begin
      return {bits[63], 31'd0};
    end

    exponent = int'(bits[62:52]) - 1023;
    significand = {11'd0, 1'b1, bits[51:0]};
    shift = (exponent < -126) ? 29 - 126 - exponent : 29;
    if (shift > 54) begin
      shift = 54;
    end
    rest = significand & ((64'd1 << shift) - 64'd1);
    half_unit = 64'd1 << (shift - 1);
    significand = significand >> shift;
    tie = rest == half_unit;
    if (rest > half_unit || (tie && significand[0])) begin
      significand = significand + 64'd1;
    end

    // a rounding carry moves into the exponent field by itself
    magnitude = (exponent < -126) ? significand : (64'(exponent + 126) << 23) + significand;
    if (magnitude >= 64'h7F80_0000) begin
      magnitude = 64'h7F80_0000;
    end
    return {bits[63], magnitude[30:0]};
  endfunction

  function automatic logic is_nan_single(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != '0);
  endfunction

  function automatic void add_single(logic [31:0] a, logic [31:0] b, output logic [31:0] sum, output logic invalid,
                                     output logic overflow, output logic tie);
    sum = round_single(single_value(a) + single_value(b), tie);
    invalid = (sum == CANONICAL_NAN32) && !is_nan_single(a) && !is_nan_single(b);
    overflow = (sum[30:0] == 31'h7F80_0000) && (a[30:23] != 8'hFF) && (b[30:23] != 8'hFF);
  endfunction

  // the base revision reads every pair as binary64, whatever the format bit
  function automatic expect_t reference(logic format, logic [63:0] a, logic [63:0] b);
    expect_t entry;
    real     exact;
    logic    high_invalid;
    logic    high_overflow;
    logic    high_tie;
    logic    low_invalid;
    logic    low_overflow;
    logic    low_tie;
    entry.format = format;
    entry.two_halves = format && REV_FINAL;
    entry.a = a;
    entry.b = b;
    entry.ties = 0;
    entry.line = 0;
    entry.cycle = 0;
    if (entry.two_halves) begin
      add_single(a[63:32], b[63:32], entry.sum[63:32], high_invalid, high_overflow, high_tie);
      add_single(a[31:0], b[31:0], entry.sum[31:0], low_invalid, low_overflow, low_tie);
      entry.invalid = high_invalid || low_invalid;
      entry.overflow = high_overflow || low_overflow;
      entry.ties = int'(high_tie) + int'(low_tie);
      return entry;
    end
    exact = $bitstoreal(a) + $bitstoreal(b);
    entry.sum = $realtobits(exact);
    if (is_nan(entry.sum)) begin
      entry.sum = CANONICAL_NAN;
    end
    entry.invalid = is_nan(entry.sum) && !is_nan(a) && !is_nan(b);
    entry.overflow = is_inf(entry.sum) && !is_nan(a) && !is_nan(b) && !is_inf(a) && !is_inf(b);
    entry.ties = int'(is_tie(a, b, entry.sum));
    return entry;
  endfunction

  // compare the result register against the oldest expectation
  task automatic check_outputs();
    expect_t entry;
    if (pending.size() != 0 && pending[0].cycle + LATENCY < cycle) begin
      entry = pending.pop_front();
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH no result for format %0b a=%016h b=%016h issued in cycle %0d", entry.format, entry.a, entry.b,
                 entry.cycle);
      end
    end
    if (!out_valid) begin
      return;
    end
    if (pending.size() == 0 || pending[0].cycle + LATENCY != cycle) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH unexpected out_valid in cycle %0d", cycle);
      end
      return;
    end
    entry = pending.pop_front();
    checked++;
    count_result(entry);
    if (out_sum !== entry.sum || out_invalid !== entry.invalid || out_overflow !== entry.overflow) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH%s format %0b a=%016h b=%016h got %016h invalid %0b overflow %0b, expected %016h invalid %0b overflow %0b",
                 (entry.line != 0) ? $sformatf(" case line %0d", entry.line) : "", entry.format, entry.a, entry.b,
                 out_sum, out_invalid, out_overflow, entry.sum, entry.invalid, entry.overflow);
      end
    end
  endtask

  task automatic count_result(expect_t entry);
    logic [31:0] half;
    invalid_seen += longint'(out_invalid);
    overflow_seen += longint'(out_overflow);
    if (!entry.two_halves) begin
      subnormal_results += longint'(entry.sum[62:52] == 11'h000 && entry.sum[51:0] != '0);
      positive_zeros += longint'(entry.sum == 64'h0000_0000_0000_0000);
      negative_zeros += longint'(entry.sum == 64'h8000_0000_0000_0000);
      nan_results += longint'(entry.sum == CANONICAL_NAN);
      ties += longint'(entry.ties);
      return;
    end
    half_ties += longint'(entry.ties);
    for (int k = 0; k < 2; k++) begin
      half = (k == 0) ? entry.sum[31:0] : entry.sum[63:32];
      half_results++;
      half_subnormals += longint'(half[30:23] == 8'h00 && half[22:0] != '0);
      half_positive_zeros += longint'(half == 32'h0000_0000);
      half_negative_zeros += longint'(half == 32'h8000_0000);
      half_nans += longint'(half == CANONICAL_NAN32);
      half_infinities += longint'(half[30:0] == 31'h7F80_0000);
    end
  endtask

  // present one pair, or a bubble
  task automatic issue(logic valid, expect_t entry);
    @(negedge clk);
    check_outputs();
    in_valid = valid;
    in_format = entry.format;
    in_a = entry.a;
    in_b = entry.b;
    if (valid) begin
      entry.cycle = cycle;
      pending.push_back(entry);
      vectors++;
      if (log_file != 0) begin
        $fdisplay(log_file, "%0b %016h %016h %016h %0b %0b", entry.two_halves, entry.a, entry.b, entry.sum,
                  entry.invalid, entry.overflow);
      end
    end
  endtask

  task automatic step(logic valid, logic format, logic [63:0] a, logic [63:0] b);
    issue(valid, reference(format, a, b));
  endtask

  // read the binary32 cases, one packed addition a line
  task automatic read_cases(string path);
    int          file;
    int          line;
    string       text;
    string       first;
    logic [31:0] field [8];
    expect_t     entry;
    file = $fopen(path, "r");
    if (file == 0) begin
      errors++;
      $display("MISMATCH cannot open the case file %s", path);
      return;
    end
    line = 0;
    while ($fgets(text, file) != 0) begin
      line++;
      if ($sscanf(text, "%s", first) != 1 || first.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(text, "%h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5],
                  field[6], field[7]) != 8 || field[6] > 1 || field[7] > 1) begin
        errors++;
        $display("MISMATCH case line %0d is malformed", line);
        continue;
      end
      entry = reference(1'b1, {field[0], field[1]}, {field[2], field[3]});
      entry.line = line;

      // compare the bench model with the worked result, then expect the worked result
      if (REV_FINAL) begin
        if (entry.sum != {field[4], field[5]} || entry.invalid != field[6][0] || entry.overflow != field[7][0]) begin
          errors++;
          $display("MISMATCH case line %0d: the bench model gives %016h invalid %0b overflow %0b", line, entry.sum,
                   entry.invalid, entry.overflow);
        end
        entry.sum = {field[4], field[5]};
        entry.invalid = field[6][0];
        entry.overflow = field[7][0];
      end
      cases.push_back(entry);
    end
    $fclose(file);
  endtask

  localparam int DIRECTED = 48;

  logic [63:0] directed [DIRECTED] = '{
    64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000,
    64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000,
    64'h0000_0000_0000_0000, 64'h8000_0000_0000_0000,
    64'h3FF0_0000_0000_0000, 64'hBFF0_0000_0000_0000,
    64'h7FEF_FFFF_FFFF_FFFF, 64'h7FEF_FFFF_FFFF_FFFF,
    64'h7FEF_FFFF_FFFF_FFFF, 64'h7C90_0000_0000_0000,
    64'h7FEF_FFFF_FFFF_FFFF, 64'h7C8F_FFFF_FFFF_FFFF,
    64'hFFEF_FFFF_FFFF_FFFF, 64'hFC90_0000_0000_0000,
    64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000,
    64'h7FF0_0000_0000_0000, 64'h7FF0_0000_0000_0000,
    64'hFFF0_0000_0000_0000, 64'h3FF0_0000_0000_0000,
    64'h7FF0_0000_0000_0001, 64'h3FF0_0000_0000_0000,
    64'hFFF8_0000_0000_1234, 64'h7FF0_0000_0000_0000,
    64'h7FF4_0000_0000_0000, 64'hFFF0_0000_0000_0000,
    64'h0000_0000_0000_0001, 64'h0000_0000_0000_0001,
    64'h000F_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0001,
    64'h0010_0000_0000_0000, 64'h8000_0000_0000_0001,
    64'h0010_0000_0000_0000, 64'h800F_FFFF_FFFF_FFFF,
    64'h0010_0000_0000_0001, 64'h8010_0000_0000_0000,
    64'h3FF0_0000_0000_0000, 64'h3CA0_0000_0000_0000,
    64'h3FF0_0000_0000_0001, 64'h3CA0_0000_0000_0000,
    64'h3FF0_0000_0000_0000, 64'hBC90_0000_0000_0000,
    64'h4340_0000_0000_0000, 64'hC340_0000_0000_0000,
    64'h3FF0_0000_0000_0000, 64'h4340_0000_0000_0000
  };

  initial begin
    int unsigned seed;
    string       revision;
    string       case_path;
    string       log_path;
    logic [63:0] a;
    logic [63:0] b;
    logic        format;
    longint      class_start;
    logic        half_coverage;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    revision = REV_FINAL ? "final" : "base";
    $display("sau_fpadd unit bench, %s revision, seed %0d, latency %0d", revision, seed, LATENCY);
    if ($value$plusargs("log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
      if (log_file == 0) begin
        errors++;
        $display("MISMATCH cannot write the vector log %s", log_path);
      end
    end

    // flush the valid chain
    repeat (8) begin
      step(1'b0, 1'b0, '0, '0);
    end

    // directed pairs, both orders
    for (int i = 0; i < DIRECTED; i += 2) begin
      step(1'b1, 1'b0, directed[i], directed[i+1]);
      step(1'b1, 1'b0, directed[i+1], directed[i]);
    end
    $display("directed: %0d vectors issued, %0d errors so far", DIRECTED, errors);

    // run the binary32 cases in both orders, which the base revision adds as binary64
    if (!$value$plusargs("cases=%s", case_path)) begin
      case_path = "tests/cases/fpadd_binary32.txt";
    end
    read_cases(case_path);
    class_start = vectors;
    foreach (cases[i]) begin
      issue(1'b1, cases[i]);
      {cases[i].a, cases[i].b} = {cases[i].b, cases[i].a};
      issue(1'b1, cases[i]);
    end
    $display("binary32 cases: %0d read from %s, %0d vectors issued, %0d errors so far", cases.size(), case_path,
             vectors - class_start, errors);
    if (cases.size() == 0) begin
      errors++;
      $display("MISMATCH no binary32 case was read");
    end

    // one class after another, one pair every cycle
    for (int kind = 0; kind < CLASSES; kind++) begin
      class_start = vectors;
      for (int i = 0; i < CLASS_VECTORS; i++) begin
        make_pair(kind, a, b);
        step(1'b1, 1'b0, a, b);
      end
      $display("class %0d: %0d vectors issued, %0d errors so far", kind, vectors - class_start, errors);
    end

    // run each packed class in the high half, the low half or both
    for (int kind = 0; kind < HALF_CLASSES; kind++) begin
      class_start = vectors;
      for (int i = 0; i < PACKED_VECTORS; i++) begin
        make_packed(kind, a, b);
        step(1'b1, 1'b1, a, b);
      end
      $display("packed class %0d: %0d vectors issued, %0d errors so far", kind, vectors - class_start, errors);
    end

    // alternate binary64 and packed pairs, so that both formats are in flight together
    class_start = vectors;
    for (int i = 0; i < ALTERNATE_CYCLES; i++) begin
      format = 1'(i % 2);
      if (format) begin
        make_packed($urandom_range(HALF_CLASSES - 1, 0), a, b);
      end else begin
        make_pair($urandom_range(CLASSES - 1, 0), a, b);
      end
      step(1'b1, format, a, b);
    end
    $display("alternating formats: %0d vectors issued, %0d errors so far", vectors - class_start, errors);

    // mix random formats and bubbles between mixed classes
    class_start = vectors;
    for (int i = 0; i < BUBBLE_CYCLES; i++) begin
      format = 1'($urandom_range(1, 0));
      if (format) begin
        make_packed($urandom_range(HALF_CLASSES - 1, 0), a, b);
      end else begin
        make_pair($urandom_range(CLASSES - 1, 0), a, b);
      end
      step(1'($urandom_range(1, 0)), format, a, b);
    end
    $display("bubbles: %0d vectors issued, %0d errors so far", vectors - class_start, errors);

    // drain the pipeline
    repeat (8) begin
      step(1'b0, 1'b0, '0, '0);
    end
    if (pending.size() != 0) begin
      errors += longint'(pending.size());
      $display("MISMATCH %0d results never came out", pending.size());
    end
    if (log_file != 0) begin
      $fclose(log_file);
    end

    // report the outcomes, and fail a final run that missed a binary32 half outcome
    $display("binary64 results: %0d ties, %0d subnormal, %0d +0, %0d -0, %0d NaN", ties, subnormal_results,
             positive_zeros, negative_zeros, nan_results);
    $display("binary32 halves: %0d results, %0d ties, %0d subnormal, %0d +0, %0d -0, %0d NaN, %0d inf", half_results,
             half_ties, half_subnormals, half_positive_zeros, half_negative_zeros, half_nans, half_infinities);
    $display("flags: %0d invalid, %0d overflow", invalid_seen, overflow_seen);
    half_coverage = !REV_FINAL || (half_ties != 0 && half_subnormals != 0 && half_positive_zeros != 0 &&
                                   half_negative_zeros != 0 && half_nans != 0 && half_infinities != 0);
    if (!half_coverage) begin
      $display("MISMATCH a binary32 half outcome was never met");
    end
    $display("checked %0d of %0d vectors, %0d errors", checked, vectors, errors);
    if (errors == 0 && checked == vectors && checked >= 200000 && half_coverage) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish(0);
  end

endmodule
