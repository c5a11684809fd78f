// Merrick-SAU testbench

module merrick_sau_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int WORDS = 1024;
  localparam int BEATS = 256;
  localparam int TX_SLOTS = 1024;
  localparam int TAGS = 4096;
  localparam int MAX_PRINTED = 12;
  localparam int ERROR_LIMIT = 40;
  localparam int FILL_CYCLES = 128;
  localparam int QUIET_CYCLES = 120;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // binary64 values
  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] NEG_ZERO = 64'h8000_0000_0000_0000;
  localparam logic [63:0] MAX_FINITE = 64'h7FEF_FFFF_FFFF_FFFF;
  localparam logic [63:0] POS_INF = 64'h7FF0_0000_0000_0000;
  localparam logic [63:0] NEG_INF = 64'hFFF0_0000_0000_0000;
  localparam logic [63:0] ONE = 64'h3FF0_0000_0000_0000;
  localparam logic [63:0] TWO = 64'h4000_0000_0000_0000;
  localparam logic [63:0] TWO_POW_53 = 64'h4340_0000_0000_0000;
  localparam logic [63:0] MINUS_TWO_POW_53 = 64'hC340_0000_0000_0000;

  // binary32 values
  localparam logic [31:0] CANONICAL_NAN32 = 32'h7FC0_0000;
  localparam logic [30:0] INF32_MAGNITUDE = 31'h7F80_0000;
  localparam logic [63:0] ONE_PLUS_ONE_PACKED = 64'h4070_0000_0000_0000;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_UPD0_COUNT = 12'h010;
  localparam logic [11:0] REG_UPD1_COUNT = 12'h014;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h018;
  localparam logic [11:0] REG_DRAIN_COUNT = 12'h01C;

  // field codes
  localparam logic [1:0] ACCUMULATE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [3:0] ERR_INVALID = 4'b0001;
  localparam logic [3:0] ERR_OVERFLOW = 4'b0010;
  localparam logic [3:0] ERR_BAD_MODE = 4'b0100;
  localparam logic [3:0] ERR_BAD_ADDRESS = 4'b1000;

  // stimulus choices
  localparam int SRC_OFF = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_QUEUE = 2;
  localparam int IDX_UNIFORM = 0;
  localparam int IDX_BANKS = 1;
  localparam int IDX_HOT = 2;
  localparam int VAL_MIXED = 0;
  localparam int VAL_ORDER = 1;
  localparam int VAL_WILD = 2;
  localparam int VAL_SUBNORMAL = 3;
  localparam int VAL_PACKED = 4;
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_STALL = 3;
  localparam int TX_QUEUED = 0;
  localparam int TX_ISSUED = 1;
  localparam int TX_DONE = 2;
  localparam int TX_ABORTED = 3;

  // planned addition sets
  localparam int PLAN_STICKY = 0;
  localparam int PLAN_SHIFT = 1;
  localparam int PLAN_CANCEL = 2;
  localparam int PLAN_TIES = 3;
  localparam int PLAN_SUBNORMAL = 4;
  localparam int PLAN_OVERFLOW = 5;

  // random streams
  localparam int RS_TEST = 0;
  localparam int RS_LANE0 = 1;
  localparam int RS_LANE1 = 2;
  localparam int RS_LOAD = 3;
  localparam int RS_SINK = 4;
  localparam int RS_AXI = 5;

  typedef struct packed {
    logic [9:0] index;
    logic [63:0] value;
    logic [11:0] tag;
    logic [11:0] after;
  } lane_item_t;

  typedef struct packed {
    logic cod;
    logic left;
  } drain_entry_t;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk_en = 1'b0;
  logic [1:0] lane_valid = 2'b00;
  wire [1:0] lane_ready;
  logic [9:0] lane_index [2];
  logic [63:0] lane_value [2];
  logic sp_in_valid = 1'b0;
  wire sp_in_ready;
  logic [255:0] sp_in_data = '0;
  wire sp_out_valid;
  logic sp_out_ready = 1'b0;
  wire [255:0] sp_out_data;
  wire sp_out_last;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  merrick_sau dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_en(axi_clk_en),
    .upd0_valid(lane_valid[0]),
    .upd0_ready(lane_ready[0]),
    .upd0_index(lane_index[0]),
    .upd0_value(lane_value[0]),
    .upd1_valid(lane_valid[1]),
    .upd1_ready(lane_ready[1]),
    .upd1_index(lane_index[1]),
    .upd1_value(lane_value[1]),
    .sp_in_valid(sp_in_valid),
    .sp_in_ready(sp_in_ready),
    .sp_in_data(sp_in_data),
    .sp_out_valid(sp_out_valid),
    .sp_out_ready(sp_out_ready),
    .sp_out_data(sp_out_data),
    .sp_out_last(sp_out_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  bit log_on = 1'b0;
  real period_ns = 1.25;
  longint cycle = 0;
  int errors = 0;
  int mismatches = 0;
  bit finished = 1'b0;
  string fail_text [$];
  longint fail_cycle [$];
  longint watchdog_cycles = 200000;

  // random state
  longint unsigned rng [8];

  // reference model
  logic [63:0] image [WORDS];
  logic [3:0] exp_err = 4'b0000;
  logic [3:0] err_known = 4'b1111;
  longint err_event_edge [2];
  logic [31:0] exp_count [4];
  logic [31:0] count_history [64][4];
  longint last_core_reset_edge = 0;

  // register model
  logic [1:0] ctrl_mode = ACCUMULATE;
  bit ctrl_cod = 1'b0;
  logic [1:0] ctrl_format = 2'b00;
  longint format_window_start [2];
  longint format_window_end [2];
  bit final_rev = 1'b0;
  bit load_done_exp = 1'b0;
  bit load_done_known = 1'b1;
  bit drain_done_exp = 1'b0;
  bit drain_done_known = 1'b1;

  // port rules
  bit lanes_ok = 1'b1;
  bit load_ok = 1'b0;
  int close_port_at_b = -1;
  int close_port_tx = -1;

  // reset tracking
  int core_low_run = 0;
  longint core_release_edge = -100000;
  bit core_reset_seen = 1'b0;
  bit core_stop_noted = 1'b0;
  int core_axi_low_run = 0;
  int axi_low_run = 0;
  int axi_high_run = 0;
  bit axi_reset_seen = 1'b0;
  bit axi_en_q = 1'b0;
  bit axi_phase_run = 1'b1;
  longint axi_release_edge = -100000;
  longint axi_reset_edge = -100000;
  int early_writes = 0;
  int early_reads = 0;

  // lane traffic
  int lane_src [2];
  int lane_pct [2];
  int lane_idx_kind [2];
  int lane_val_kind [2];
  logic [3:0] lane_banks [2];
  int lane_wild_pct [2];
  logic [9:0] hot_list [16];
  int hot_count = 1;
  lane_item_t lane_queue0 [$];
  lane_item_t lane_queue1 [$];
  logic [11:0] lane_tag [2];
  longint tag_edge [TAGS];
  bit tag_format [TAGS];
  int next_tag = 1;

  // lane statistics
  longint acc_total = 0;
  longint acc_first = -1;
  longint acc_last = -1;
  realtime acc_first_ns = 0.0;
  realtime acc_last_ns = 0.0;
  longint lane_acc_count [2];
  longint lane_acc_first [2];
  longint lane_acc_last [2];
  longint window_start = -1;
  longint window_length = 0;
  longint window_count = 0;
  longint same_cycle_pairs = 0;
  longint mixed_pairs = 0;
  int watch_word = -1;
  longint watch_edges [$];
  int watch_lanes [$];

  // load stream
  logic [255:0] load_queue [$];
  int load_pct = 100;
  int load_random_left = 0;
  int load_random_kind [4];
  bit load_drop = 1'b0;
  int load_beat = 0;

  // drain stream
  int sink_mode = SINK_ALWAYS;
  int sink_pct = 100;
  int sink_run = 0;
  drain_entry_t drain_entries [$];
  bit drain_active = 1'b0;
  int drain_beat = 0;
  bit drain_cod = 1'b0;
  bit drain_left = 1'b0;
  longint drain_first_edge = 0;
  longint drain_start_edge = 0;
  longint drain_last_edge = 0;
  int drain_passes_full = 0;
  int drain_passes_ended = 0;
  int drain_delivered = 0;
  bit prev_out_valid = 1'b0;
  bit prev_out_ready = 1'b0;
  bit prev_out_last = 1'b0;
  logic [255:0] prev_out_data = '0;
  logic [63:0] drained [WORDS];
  logic [3:0] core_low_history = 4'b1111;

  // planned image, one addition per word
  logic [63:0] plan_sum [WORDS];
  logic [63:0] plan_addend [WORDS];
  int plan_ties = 0;
  int sticky_cases [$];

  // AXI master
  logic [11:0] tx_addr [TX_SLOTS];
  logic [31:0] tx_wdata [TX_SLOTS];
  logic [3:0] tx_strb [TX_SLOTS];
  logic [31:0] tx_rdata [TX_SLOTS];
  logic [1:0] tx_resp [TX_SLOTS];
  logic [1:0] tx_exp_resp [TX_SLOTS];
  logic [31:0] tx_exp_data [TX_SLOTS];
  logic [31:0] tx_exp_mask [TX_SLOTS];
  logic [31:0] tx_count_low [TX_SLOTS];
  bit tx_count_check [TX_SLOTS];
  bit tx_in_fill [TX_SLOTS];
  int tx_state [TX_SLOTS];
  longint tx_accept_edge [TX_SLOTS];
  longint tx_issue_edge [TX_SLOTS];
  int tx_next = 0;
  int write_queue [$];
  int read_queue [$];
  int w_current = -1;
  int w_outstanding = -1;
  int r_current = -1;
  int r_outstanding = -1;
  int bready_pct = 100;
  int rready_pct = 100;
  bit axi_write_pipeline = 1'b0;
  bit prev_bvalid = 1'b0;
  bit prev_bready = 1'b0;
  logic [1:0] prev_bresp = '0;
  bit prev_rvalid = 1'b0;
  bit prev_rready = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;
  logic [40:0] prev_axi_outputs = '0;
  logic [64:0] prev_axi_inputs = '0;
  longint axi_output_changes = 0;
  bit prev_edge_axi = 1'b0;
  bit prev_axi_known = 1'b0;

  // helpers

  function automatic void note(string text);
    if (!finished) $display("%s", text);
  endfunction

  // Queue a failure; the edge monitor prints it, so that each call stays small
  function automatic void fail(string text);
    fail_text.push_back(text);
    fail_cycle.push_back(cycle);
  endfunction

  function automatic void report_failures();
    while (fail_text.size() > 0) begin
      errors++;
      if (!finished && errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", fail_cycle[0], fail_text[0]);
      void'(fail_text.pop_front());
      void'(fail_cycle.pop_front());
      if (!finished && errors == ERROR_LIMIT) begin
        $display("ERROR limit of %0d reached, stopping", ERROR_LIMIT);
        $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
      end
    end
  endfunction

  function automatic longint unsigned rand64(int stream);
    longint unsigned x;
    x = rng[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng[stream] = x;
    return x;
  endfunction

  function automatic int rand_below(int stream, int limit);
    if (limit <= 1) return 0;
    return int'(rand64(stream) % longint'(limit));
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + rand_below(stream, high - low + 1);
  endfunction

  function automatic bit chance(int stream, int pct);
    if (pct >= 100) return 1'b1;
    if (pct <= 0) return 1'b0;
    return rand_below(stream, 100) < pct;
  endfunction

  function automatic bit is_nan(logic [63:0] x);
    return x[62:52] == 11'h7FF && x[51:0] != 0;
  endfunction

  function automatic bit is_finite(logic [63:0] x);
    return x[62:52] != 11'h7FF;
  endfunction

  function automatic bit is_inf(logic [63:0] x);
    return x[62:52] == 11'h7FF && x[51:0] == 0;
  endfunction

  // Add as the unit must: binary64, round to nearest even, canonical NaN
  function automatic logic [63:0] fp_add(logic [63:0] a, logic [63:0] b, output bit invalid, output bit overflow);
    logic [63:0] sum;
    sum = $realtobits($bitstoreal(a) + $bitstoreal(b));
    invalid = 1'b0;
    overflow = 1'b0;
    if (is_nan(sum)) begin
      invalid = !is_nan(a) && !is_nan(b);
      sum = CANONICAL_NAN;
    end else if (is_inf(sum) && is_finite(a) && is_finite(b)) begin
      overflow = 1'b1;
    end
    return sum;
  endfunction

  function automatic bit is_nan32(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit is_finite32(logic [31:0] x);
    return x[30:23] != 8'hFF;
  endfunction

  // Widen binary32 to binary64, exactly; a binary32 subnormal is a normal binary64 value
  function automatic logic [63:0] widen32(logic [31:0] x);
    logic [52:0] fraction;
    int top;
    if (x[30:23] == 8'hFF) return {x[31], 11'h7FF, x[22:0], 29'h0};
    if (x[30:23] != 8'h00) return {x[31], 11'(int'(x[30:23]) + 896), x[22:0], 29'h0};
    if (x[22:0] == 23'h0) return {x[31], 63'h0};
    top = 22;
    while (!x[top]) top--;
    fraction = 53'(x[22:0]) << (52 - top);
    return {x[31], 11'(874 + top), fraction[51:0]};
  endfunction

  // Round a binary64 value to binary32, nearest even, keeping subnormals and going to infinity past the largest finite
  function automatic logic [31:0] narrow64(logic [63:0] y);
    longint unsigned significand;
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;
    longint unsigned magnitude;
    longint base;
    int exponent;
    int shift;
    if (is_nan(y)) return CANONICAL_NAN32;
    if (is_inf(y)) return {y[63], INF32_MAGNITUDE};
    if (y[62:0] == 63'h0) return {y[63], 31'h0};
    significand = {11'h0, y[62:52] != 11'h0, y[51:0]};
    exponent = (y[62:52] == 11'h0 ? 1 : int'(y[62:52])) - 896;
    if (exponent >= 255) return {y[63], INF32_MAGNITUDE};

    // keep 24 bits, or fewer below the smallest normal exponent
    shift = exponent >= 1 ? 29 : 30 - exponent;
    base = exponent >= 1 ? longint'(exponent - 1) << 23 : 0;
    if (shift > 54) return {y[63], 31'h0};
    kept = significand >> shift;
    rest = significand - (kept << shift);
    half = 64'h1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) kept++;

    // a carry out of the fraction raises the exponent
    magnitude = longint'(base) + kept;
    if (magnitude >= 64'(INF32_MAGNITUDE)) return {y[63], INF32_MAGNITUDE};
    return {y[63], 31'(magnitude)};
  endfunction

  // Add two binary32 values: the binary64 sum of the widened operands, rounded once to binary32. Rounding
  // twice is harmless here because 53 >= 2 * 24 + 2.
  function automatic logic [31:0] fp_add32(logic [31:0] a, logic [31:0] b, output bit invalid, output bit overflow);
    logic [31:0] sum;
    sum = narrow64($realtobits($bitstoreal(widen32(a)) + $bitstoreal(widen32(b))));
    invalid = 1'b0;
    overflow = 1'b0;
    if (is_nan32(sum)) invalid = !is_nan32(a) && !is_nan32(b);
    else if (sum[30:0] == INF32_MAGNITUDE && is_finite32(a) && is_finite32(b)) overflow = 1'b1;
    return sum;
  endfunction

  // Add two packed binary32 pairs, high half in bits 63:32; the flags of the halves are ORed
  function automatic logic [63:0] fp_add_packed(logic [63:0] a, logic [63:0] b, output bit invalid, output bit overflow);
    logic [31:0] high;
    logic [31:0] low;
    bit high_invalid;
    bit high_overflow;
    bit low_invalid;
    bit low_overflow;
    high = fp_add32(a[63:32], b[63:32], high_invalid, high_overflow);
    low = fp_add32(a[31:0], b[31:0], low_invalid, low_overflow);
    invalid = high_invalid || low_invalid;
    overflow = high_overflow || low_overflow;
    return {high, low};
  endfunction

  function automatic logic [63:0] fp_add_format(bit packed_format, logic [63:0] a, logic [63:0] b, output bit invalid, output bit overflow);
    if (packed_format) return fp_add_packed(a, b, invalid, overflow);
    return fp_add(a, b, invalid, overflow);
  endfunction

  function automatic logic [63:0] make_double(bit sign, int exponent, logic [51:0] mantissa);
    return {sign, 11'(exponent), mantissa};
  endfunction

  function automatic logic [63:0] gen_value(int stream, int kind);
    logic [63:0] x;
    int pick;
    x = rand64(stream);
    case (kind)
      VAL_ORDER: begin
        pick = rand_below(stream, 8);
        if (pick < 3) return make_double(x[63], 1023 + 52 + rand_below(stream, 3), x[51:0] & 52'h0_0000_0000_000F);
        if (pick < 7) return make_double(x[63], 1023 + rand_below(stream, 4) - 1, x[51:0] & 52'hF_0000_0000_0000);
        return make_double(x[63], 1023 + rand_below(stream, 41) - 20, x[51:0]);
      end
      VAL_WILD: begin
        pick = rand_below(stream, 20);
        if (pick == 0) return {x[63], 11'h7FF, (rand_below(stream, 2) == 0) ? 52'h0 : x[51:0]};
        if (pick < 3) return {x[63], 11'h000, x[51:0]};
        if (pick < 5) return make_double(x[63], rand_range(stream, 1, 60), x[51:0]);
        if (pick < 7) return make_double(x[63], rand_range(stream, 1990, 2046), x[51:0]);
        return make_double(x[63], rand_range(stream, 1, 2046), x[51:0]);
      end
      VAL_PACKED: begin
        return {x[63], 8'(107 + rand_below(stream, 41)), x[54:32], x[31], 8'(107 + rand_below(stream, 41)), x[22:0]};
      end
      VAL_SUBNORMAL: begin
        pick = rand_below(stream, 4);
        if (pick < 2) return {x[63], 11'h000, x[51:0] >> rand_below(stream, 52)};
        if (pick == 2) return make_double(x[63], 1, x[51:0]);
        return make_double(x[63], rand_range(stream, 1, 4), x[51:0]);
      end
      default: return make_double(x[63], 1023 + rand_below(stream, 61) - 30, x[51:0]);
    endcase
  endfunction

  function automatic logic [9:0] gen_index(int stream, int lane);
    int bank;
    case (lane_idx_kind[lane])
      IDX_BANKS: begin
        do bank = rand_below(stream, 4); while (!lane_banks[lane][bank]);
        return {8'(rand_below(stream, 256)), 2'(bank)};
      end
      IDX_HOT: return hot_list[rand_below(stream, hot_count)];
      default: return 10'(rand_below(stream, WORDS));
    endcase
  endfunction

  function automatic string mode_name(logic [1:0] mode);
    case (mode)
      ACCUMULATE: return "ACCUMULATE";
      LOAD: return "LOAD";
      DRAIN: return "DRAIN";
      default: return "reserved";
    endcase
  endfunction

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag == TAGS - 1) ? 1 : next_tag + 1;
    tag_edge[tag] = -1;
    return tag;
  endfunction

  // model events

  function automatic void set_error(logic [3:0] bits);
    exp_err |= bits;
    err_known |= bits;
    if (bits[0]) err_event_edge[0] = cycle;
    if (bits[1]) err_event_edge[1] = cycle;
  endfunction

  // Clear flags by W1C; an adder event in flight leaves the bit undecided
  function automatic void clear_error(logic [3:0] bits);
    for (int b = 0; b < 4; b++) begin
      if (bits[b]) begin
        exp_err[b] = 1'b0;
        if (b < 2 && cycle - err_event_edge[b] < 100) err_known[b] = 1'b0;
        else err_known[b] = 1'b1;
      end
    end
  endfunction

  function automatic logic [1:0] effective_mode();
    return (core_axi_low_run > 0) ? ACCUMULATE : ctrl_mode;
  endfunction

  function automatic void leave_mode(logic [1:0] old_mode);
    if (old_mode == DRAIN) begin
      if (drain_active) drain_left = 1'b1;
      foreach (drain_entries[i]) drain_entries[i].left = 1'b1;
      if (drain_done_exp) drain_done_known = 1'b0;
    end
    if (old_mode == LOAD && load_done_exp) load_done_known = 1'b0;
  endfunction

  function automatic void enter_mode(logic [1:0] new_mode);
    drain_entry_t entry;
    if (new_mode == DRAIN) begin
      entry.cod = ctrl_cod;
      entry.left = 1'b0;
      drain_entries.push_back(entry);
      if (drain_done_exp) drain_done_known = 1'b0;
    end
    if (new_mode == LOAD) begin
      load_beat = 0;
      if (load_done_exp) load_done_known = 1'b0;
    end
    if (new_mode == ACCUMULATE) lanes_ok = 1'b1;
    if (new_mode == LOAD) load_ok = 1'b1;
  endfunction

  function automatic void log_mode();
    if (log_on) $display("LOG MODE %0d %0d %0d", cycle, ctrl_mode, ctrl_cod);
  endfunction

  // Change the model's format bits at the edge that accepts the write. The lanes are monitored
  // before the AXI step, so an update at that edge keeps the old format and later ones take the new.
  function automatic void set_formats(logic [1:0] formats);
    for (int l = 0; l < 2; l++)
      if (formats[l] != ctrl_format[l] && log_on) $display("LOG FORMAT %0d %0d %0d", cycle, l, formats[l]);
    ctrl_format = formats;
  endfunction

  // The AXI reset clears the format bits at an edge that the interface does not give, no later than AXI
  // edge 5. Until then an update on a lane whose bit may be set must give the same sum in both formats.
  function automatic void open_format_window(logic [1:0] lanes);
    for (int l = 0; l < 2; l++) begin
      if (lanes[l] && !format_unknown(l)) begin
        format_window_start[l] = cycle;
        format_window_end[l] = FOREVER;
      end
    end
  endfunction

  function automatic void close_format_window(longint last);
    for (int l = 0; l < 2; l++)
      if (format_window_end[l] == FOREVER) format_window_end[l] = last;
  endfunction

  function automatic bit format_unknown(int lane);
    return cycle >= format_window_start[lane] && cycle <= format_window_end[lane];
  endfunction

  // Return CTRL to its reset value from edge 5, when the logic is in reset. An AXI write taken at
  // edges 1 to 4 acts before that.
  function automatic void reset_core_model();
    for (int w = 0; w < WORDS; w++) image[w] = 64'h0;
    exp_err = 4'b0000;
    err_known = 4'b1111;
    for (int i = 0; i < 4; i++) exp_count[i] = 0;
    last_core_reset_edge = cycle;
    load_beat = 0;
    load_done_exp = 1'b0;
    load_done_known = 1'b1;
    drain_done_exp = 1'b0;
    drain_done_known = 1'b1;
    drain_active = 1'b0;
    drain_entries.delete();
    if (core_low_run >= 5 && (ctrl_mode != ACCUMULATE || ctrl_cod || ctrl_format != 2'b00)) begin
      ctrl_mode = ACCUMULATE;
      ctrl_cod = 1'b0;
      set_formats(2'b00);
      log_mode();
    end
    if (core_low_run >= 5) close_port_tx = -1;
    lanes_ok = 1'b1;
    load_ok = 1'b0;
  endfunction

  // edge monitor, checks and drivers

  logic [1:0] s_lane_valid;
  logic [1:0] s_lane_ready;
  logic [9:0] s_lane_index [2];
  logic [63:0] s_lane_value [2];
  bit s_in_valid;
  bit s_in_ready;
  logic [255:0] s_in_data;
  bit s_out_valid;
  bit s_out_ready;
  bit s_out_last;
  logic [255:0] s_out_data;
  bit s_rst_n;
  bit s_axi_rst_n;
  bit edge_axi;
  int core_low_before;

  function automatic bit core_filling();
    return s_rst_n && (cycle < core_release_edge + FILL_CYCLES);
  endfunction

  // Treat handshakes after the first low sample as lost to the reset
  function automatic bit core_in_reset();
    return !s_rst_n && core_low_before > 0;
  endfunction

  // Edges are counted from the first at which rst_n is sampled low
  function automatic void check_core_outputs();
    bit stopped;
    stopped = lane_ready == 2'b00 && !s_in_ready && !s_out_valid;
    assert (!(core_reset_seen && $isunknown({lane_ready, sp_in_ready, sp_out_valid, sp_out_last})))
    else fail("core control output unknown after reset");
    assert (!(core_low_run >= 5 && !stopped))
    else fail($sformatf("port still open at edge %0d after rst_n fell (upd ready %b, sp_in_ready %b, sp_out_valid %b)",
                        core_low_run, lane_ready, s_in_ready, s_out_valid));
    if (core_low_run == 1) core_stop_noted = 1'b0;
    if (core_low_run >= 1 && stopped && !core_stop_noted) begin
      core_stop_noted = 1'b1;
      if (core_low_run > 1 && core_reset_seen) note($sformatf("  core reset: every core port closed from edge %0d after rst_n fell", core_low_run));
    end
  endfunction

  function automatic void monitor_lane(int lane);
    bit invalid;
    bit overflow;
    bit other_invalid;
    bit other_overflow;
    logic [9:0] index;
    logic [63:0] old_sum;
    logic [63:0] other_sum;
    if (!(s_lane_valid[lane] && s_lane_ready[lane])) return;
    index = s_lane_index[lane];
    if (core_in_reset()) begin
      if (core_low_run >= 5) fail($sformatf("lane %0d accepted an update while the core is in reset", lane));
      return;
    end
    if (core_filling()) fail($sformatf("lane %0d accepted an update during the +0.0 fill", lane));
    else if (!lanes_ok) fail($sformatf("lane %0d accepted an update while its port is closed (CTRL mode %s)", lane, mode_name(ctrl_mode)));
    old_sum = image[index];
    image[index] = fp_add_format(ctrl_format[lane], old_sum, s_lane_value[lane], invalid, overflow);
    if (format_unknown(lane)) begin
      other_sum = fp_add_format(!ctrl_format[lane], old_sum, s_lane_value[lane], other_invalid, other_overflow);
      if (other_sum !== image[index] || other_invalid != invalid || other_overflow != overflow)
        fail($sformatf("bench rule: lane %0d took an update to word %0d during the AXI reset, and the sum depends on the format", lane, index));
    end
    if (index == watch_word) begin
      watch_edges.push_back(cycle);
      watch_lanes.push_back(lane);
    end
    if (invalid) set_error(ERR_INVALID);
    if (overflow) set_error(ERR_OVERFLOW);
    exp_count[lane]++;
    acc_total++;
    if (acc_first < 0) begin
      acc_first = cycle;
      acc_first_ns = $realtime;
    end
    acc_last = cycle;
    acc_last_ns = $realtime;
    lane_acc_count[lane]++;
    if (lane_acc_first[lane] < 0) lane_acc_first[lane] = cycle;
    lane_acc_last[lane] = cycle;
    if (window_start < 0 && window_length > 0) window_start = cycle;
    if (window_start >= 0 && cycle < window_start + window_length) window_count++;
    if (lane_tag[lane] != 0) begin
      tag_edge[lane_tag[lane]] = cycle;
      tag_format[lane_tag[lane]] = ctrl_format[lane];
    end
    if (log_on) $display("LOG UPD %0d %0d %0d %016h", cycle, lane, index, s_lane_value[lane]);
  endfunction

  function automatic void monitor_load();
    if (!(s_in_valid && s_in_ready)) return;
    if (core_in_reset()) begin
      if (core_low_run >= 5) fail("sp_in accepted a beat while the core is in reset");
      return;
    end
    if (core_filling()) fail("sp_in accepted a beat during the +0.0 fill");
    else if (!load_ok) fail($sformatf("sp_in accepted a beat while its port is closed (CTRL mode %s)", mode_name(ctrl_mode)));
    if (load_beat >= BEATS) begin
      fail("sp_in accepted more than 256 beats in one LOAD pass");
      return;
    end
    for (int b = 0; b < 4; b++) image[4 * load_beat + b] = s_in_data[64 * b +: 64];
    if (log_on) $display("LOG LOAD %0d %0d %064h", cycle, load_beat, s_in_data);
    load_beat++;
    exp_count[2]++;
    if (load_beat == BEATS) begin
      load_done_exp = 1'b1;
      load_done_known = 1'b1;
    end
  endfunction

  function automatic void monitor_drain();
    logic [63:0] expected;
    logic [63:0] got;
    drain_entry_t entry;
    bit recent_reset;
    recent_reset = core_low_history != 4'b0000 || !s_rst_n;

    // beats under backpressure
    if (core_reset_seen && prev_out_valid && !prev_out_ready && !recent_reset) begin
      if (!s_out_valid) fail($sformatf("sp_out beat %0d withdrawn under backpressure", drain_beat));
      else if (s_out_data != prev_out_data || s_out_last != prev_out_last)
        fail($sformatf("sp_out beat %0d changed under backpressure", drain_beat));
    end
    prev_out_valid = s_out_valid;
    prev_out_ready = s_out_ready;
    prev_out_data = s_out_data;
    prev_out_last = s_out_last;
    if (!s_out_valid || core_in_reset() || !core_reset_seen) return;

    // pass start
    if (!drain_active) begin
      if (drain_entries.size() == 0) begin
        if (s_out_ready) fail("sp_out delivered a beat outside any drain pass (stale beat)");
        else fail("sp_out presented a beat outside any drain pass (stale beat)");
        return;
      end
      entry = drain_entries.pop_front();
      drain_start_edge = cycle;
      drain_active = 1'b1;
      drain_beat = 0;
      drain_cod = entry.cod;
      drain_left = entry.left;
      drain_delivered = 0;
    end
    if (!s_out_ready) return;
    if (core_filling()) fail("sp_out delivered a beat during the +0.0 fill");

    // compare with the model
    if (drain_beat >= BEATS) begin
      fail("sp_out delivered more than 256 beats in one pass");
      drain_active = 1'b0;
      return;
    end
    for (int b = 0; b < 4; b++) begin
      expected = image[4 * drain_beat + b];
      got = s_out_data[64 * b +: 64];
      drained[4 * drain_beat + b] = got;
      if (got !== expected) begin
        mismatches++;
        if (mismatches <= MAX_PRINTED)
          fail($sformatf("drain mismatch word %0d (beat %0d): got %016h expected %016h", 4 * drain_beat + b, drain_beat, got, expected));
        else errors++;
      end
      if (drain_cod) image[4 * drain_beat + b] = 64'h0;
    end
    if (log_on) $display("LOG DRAIN %0d %0d %064h %0d", cycle, drain_beat, s_out_data, s_out_last);
    exp_count[3]++;
    if (drain_beat == 0) drain_first_edge = cycle;
    drain_last_edge = cycle;
    drain_delivered++;

    // pass end
    if (s_out_last) begin
      if (drain_beat != BEATS - 1 && !drain_left)
        fail($sformatf("sp_out_last on beat %0d of a drain pass that was not left", drain_beat));
      drain_active = 1'b0;
      drain_passes_ended++;
      if (drain_beat == BEATS - 1) begin
        if (!drain_left) begin
          drain_passes_full++;
          drain_done_exp = 1'b1;
          drain_done_known = 1'b1;
        end else if (!drain_done_exp) begin
          drain_done_known = 1'b0;
        end
      end
    end else if (drain_beat == BEATS - 1) begin
      fail("beat 255 delivered without sp_out_last");
      drain_active = 1'b0;
      drain_passes_ended++;
    end
    drain_beat++;
  endfunction

  // Compute what a read must return, at the edge that accepts it
  function automatic void accept_read(int id, inout logic [3:0] set_bits);
    logic [9:0] offset;
    offset = tx_addr[id][11:2];
    tx_exp_resp[id] = RESP_OKAY;
    tx_exp_mask[id] = 32'h0;
    tx_exp_data[id] = 32'h0;
    tx_count_check[id] = 1'b0;
    tx_in_fill[id] = core_filling();
    if (offset > 7) begin
      tx_exp_resp[id] = RESP_SLVERR;
      tx_exp_mask[id] = 32'hFFFF_FFFF;
      set_bits |= ERR_BAD_ADDRESS;
      return;
    end
    case (offset)
      0: begin
        tx_exp_mask[id] = 32'hFFFF_0000;
        tx_exp_data[id] = 32'h5341_0000;
      end
      1: begin
        tx_exp_mask[id] = 32'hFFFF_FFFF;
        tx_exp_data[id] = {22'h0, final_rev ? ctrl_format : 2'b00, 3'b000, ctrl_cod, 2'b00, ctrl_mode};
      end
      2: tx_exp_mask[id] = 32'hFFFF_FF0C;
      3: tx_exp_mask[id] = 32'hFFFF_FFF0;
      default: begin
        tx_count_check[id] = cycle - 32 > last_core_reset_edge;
        tx_count_low[id] = count_history[(cycle - 32) % 64][offset - 4];
      end
    endcase
  endfunction

  function automatic void accept_write(int id, inout logic [3:0] set_bits, inout logic [3:0] clear_bits);
    logic [9:0] offset;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] old_mode;
    offset = tx_addr[id][11:2];
    data = tx_wdata[id];
    strb = tx_strb[id];
    tx_exp_resp[id] = RESP_OKAY;
    if (offset > 7) begin
      tx_exp_resp[id] = RESP_SLVERR;
      set_bits |= ERR_BAD_ADDRESS;
      return;
    end
    if (offset == 1) begin
      if (strb[1] && final_rev) set_formats(data[9:8]);
      if (strb[0]) begin
        ctrl_cod = data[4];
        if (data[1:0] == 2'd3) begin
          set_bits |= ERR_BAD_MODE;
        end else if (data[1:0] != ctrl_mode) begin
          old_mode = ctrl_mode;
          ctrl_mode = data[1:0];
          leave_mode(old_mode);
          enter_mode(ctrl_mode);
          close_port_at_b = old_mode;
          close_port_tx = id;
        end
        log_mode();
      end
    end
    if (offset == 3 && strb[0]) clear_bits |= data[3:0];
  endfunction

  function automatic void close_port(int port);
    if (port == ACCUMULATE && ctrl_mode != ACCUMULATE) lanes_ok = 1'b0;
    if (port == LOAD && ctrl_mode != LOAD) load_ok = 1'b0;
  endfunction

  function automatic bit axi_blocked();
    if (axi_low_run >= 5) return 1'b1;
    if (axi_reset_seen && s_axi_rst_n && axi_high_run <= 2) return 1'b1;
    if (core_low_run >= 5) return 1'b1;
    if (s_rst_n && cycle - core_release_edge <= 1) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void abort_axi();
    if (w_current >= 0) tx_state[w_current] = TX_ABORTED;
    if (w_outstanding >= 0) tx_state[w_outstanding] = TX_ABORTED;
    if (r_current >= 0) tx_state[r_current] = TX_ABORTED;
    if (r_outstanding >= 0) tx_state[r_outstanding] = TX_ABORTED;
    w_current = -1;
    w_outstanding = -1;
    r_current = -1;
    r_outstanding = -1;
  endfunction

  task automatic axi_edge_step();
    logic [3:0] set_bits;
    logic [3:0] clear_bits;
    bit aw_taken;
    bit ar_taken;
    int id;
    set_bits = 4'b0000;
    clear_bits = 4'b0000;

    // reset phase
    if (!s_axi_rst_n) begin
      axi_low_run++;
      axi_high_run = 0;
      if (axi_low_run == 1) axi_reset_edge = cycle;
      if (axi_low_run == 1 && log_on) $display("LOG RESET %0d axi", cycle);
    end else begin
      if (axi_low_run > 0) axi_release_edge = cycle;
      axi_low_run = 0;
      axi_high_run++;
    end
    if (axi_low_run >= 5) axi_reset_seen = 1'b1;
    if (axi_low_run == 5) close_format_window(cycle);
    assert (!(axi_low_run >= 5 && (s_axi_bvalid || s_axi_rvalid)))
    else fail($sformatf("bvalid %b, rvalid %b at AXI edge %0d after axi_rst_n fell", s_axi_bvalid, s_axi_rvalid, axi_low_run));

    // response stability
    if (axi_reset_seen && s_axi_rst_n && axi_high_run > 1) begin
      if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp != prev_bresp)) fail("write response withdrawn or changed before bready");
      if (prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rdata != prev_rdata || s_axi_rresp != prev_rresp))
        fail("read data withdrawn or changed before rready");
    end
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rdata = s_axi_rdata;
    prev_rresp = s_axi_rresp;

    // write response
    if (s_axi_bvalid && s_axi_bready && axi_reset_seen) begin
      if (w_outstanding < 0) begin
        fail("write response with no write outstanding");
      end else begin
        id = w_outstanding;
        tx_resp[id] = s_axi_bresp;
        tx_state[id] = TX_DONE;
        if (s_axi_bresp != tx_exp_resp[id])
          fail($sformatf("write to 0x%03h: bresp %b, expected %b", tx_addr[id], s_axi_bresp, tx_exp_resp[id]));
        if (close_port_tx == id) begin
          close_port(close_port_at_b);
          close_port_tx = -1;
        end
        w_outstanding = -1;
      end
    end

    // read data
    if (s_axi_rvalid && s_axi_rready && axi_reset_seen) begin
      if (r_outstanding < 0) begin
        fail("read data with no read outstanding");
      end else begin
        id = r_outstanding;
        tx_rdata[id] = s_axi_rdata;
        tx_resp[id] = s_axi_rresp;
        tx_state[id] = TX_DONE;
        if (s_axi_rresp != tx_exp_resp[id])
          fail($sformatf("read of 0x%03h: rresp %b, expected %b", tx_addr[id], s_axi_rresp, tx_exp_resp[id]));
        if ((s_axi_rdata & tx_exp_mask[id]) != (tx_exp_data[id] & tx_exp_mask[id]))
          fail($sformatf("read of 0x%03h: got %08h, expected %08h under mask %08h", tx_addr[id], s_axi_rdata, tx_exp_data[id], tx_exp_mask[id]));
        if (tx_addr[id][11:2] == 2 && tx_in_fill[id] && s_axi_rdata[5])
          fail("STATUS.INIT_DONE read as 1 during the +0.0 fill");
        if (tx_count_check[id] && (s_axi_rdata > exp_count[tx_addr[id][11:2] - 4] || s_axi_rdata < tx_count_low[id]))
          fail($sformatf("count at 0x%03h read %0d, outside %0d to %0d", tx_addr[id], s_axi_rdata, tx_count_low[id], exp_count[tx_addr[id][11:2] - 4]));
        r_outstanding = -1;
      end
    end

    // address handshakes, read before write so that a same-cycle read sees the old value
    ar_taken = s_axi_arvalid && s_axi_arready;
    aw_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
    if (axi_reset_seen && s_axi_awready != s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if ((ar_taken || aw_taken) && axi_blocked()) fail("AXI transfer accepted while the port is in reset");
    if ((core_low_run >= 1 && core_low_run <= 4) || (axi_low_run >= 1 && axi_low_run <= 4)) begin
      early_writes += int'(aw_taken);
      early_reads += int'(ar_taken);
    end
    // An access taken while the AXI reset pin is low is lost with the reset. A format bit that it sets
    // may act until the reset clears it.
    if (!s_axi_rst_n && (ar_taken || aw_taken)) begin
      err_known[3:2] = 2'b00;
      if (aw_taken && w_current >= 0 && tx_addr[w_current][11:2] == 1 && tx_strb[w_current][1] && final_rev)
        open_format_window(tx_wdata[w_current][9:8]);
      ar_taken = 1'b0;
      aw_taken = 1'b0;
    end
    if (ar_taken && r_current >= 0) begin
      if (r_outstanding >= 0) fail("second read accepted while one is outstanding");
      id = r_current;
      accept_read(id, set_bits);
      tx_accept_edge[id] = cycle;
      r_outstanding = id;
      r_current = -1;
    end
    if (aw_taken && w_current >= 0) begin
      if (w_outstanding >= 0) fail("second write accepted while one is outstanding");
      id = w_current;
      accept_write(id, set_bits, clear_bits);
      tx_accept_edge[id] = cycle;
      w_outstanding = id;
      w_current = -1;
    end
    clear_error(clear_bits);
    if (set_bits != 0) set_error(set_bits);

    // master reset
    if (!s_axi_rst_n) begin
      abort_axi();
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
      return;
    end

    // next write
    if (w_current < 0 && write_queue.size() > 0 && (w_outstanding < 0 || axi_write_pipeline)) begin
      w_current = write_queue.pop_front();
      tx_state[w_current] = TX_ISSUED;
      tx_issue_edge[w_current] = cycle;
      s_axi_awvalid <= 1'b1;
      s_axi_wvalid <= 1'b1;
      s_axi_awaddr <= tx_addr[w_current];
      s_axi_wdata <= tx_wdata[w_current];
      s_axi_wstrb <= tx_strb[w_current];
    end else if (w_current < 0) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
    end

    // next read
    if (r_current < 0 && read_queue.size() > 0) begin
      r_current = read_queue.pop_front();
      tx_state[r_current] = TX_ISSUED;
      tx_issue_edge[r_current] = cycle;
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= tx_addr[r_current];
    end else if (r_current < 0) begin
      s_axi_arvalid <= 1'b0;
    end
    s_axi_bready <= chance(RS_AXI, bready_pct);
    s_axi_rready <= chance(RS_AXI, rready_pct);
  endtask

  task automatic drive_lane(int lane);
    lane_item_t item;
    bit take;
    int stream;
    stream = lane == 0 ? RS_LANE0 : RS_LANE1;
    if (s_lane_valid[lane] && !s_lane_ready[lane]) return;
    if (lane_src[lane] == SRC_QUEUE) begin
      take = 1'b0;
      if (lane == 0 && lane_queue0.size() > 0) begin
        item = lane_queue0[0];
        take = 1'b1;
      end
      if (lane == 1 && lane_queue1.size() > 0) begin
        item = lane_queue1[0];
        take = 1'b1;
      end
      if (take && item.after != 0 && tag_edge[item.after] < 0) take = 1'b0;
      if (take && chance(stream, lane_pct[lane])) begin
        if (lane == 0) void'(lane_queue0.pop_front());
        else void'(lane_queue1.pop_front());
        lane_valid[lane] <= 1'b1;
        lane_index[lane] <= item.index;
        lane_value[lane] <= item.value;
        lane_tag[lane] <= item.tag;
        return;
      end
    end else if (lane_src[lane] == SRC_RANDOM && chance(stream, lane_pct[lane])) begin
      lane_valid[lane] <= 1'b1;
      lane_index[lane] <= gen_index(stream, lane);
      lane_value[lane] <= chance(stream, lane_wild_pct[lane]) ? gen_value(stream, VAL_WILD) : gen_value(stream, lane_val_kind[lane]);
      lane_tag[lane] <= 12'h0;
      return;
    end
    lane_valid[lane] <= 1'b0;
    lane_tag[lane] <= 12'h0;
  endtask

  task automatic drive_load();
    logic [255:0] beat;
    if (s_in_valid && !s_in_ready && !load_drop) return;
    if (load_queue.size() == 0 && load_random_left > 0) begin
      for (int b = 0; b < 4; b++) beat[64 * b +: 64] = gen_value(RS_LOAD, load_random_kind[b]);
      load_queue.push_back(beat);
      load_random_left--;
    end
    if (load_queue.size() > 0 && chance(RS_LOAD, load_pct)) begin
      sp_in_valid <= 1'b1;
      sp_in_data <= load_queue.pop_front();
    end else begin
      sp_in_valid <= 1'b0;
    end
  endtask

  task automatic drive_sink();
    case (sink_mode)
      SINK_ALWAYS: sp_out_ready <= 1'b1;
      SINK_RANDOM: sp_out_ready <= chance(RS_SINK, sink_pct);
      SINK_BURSTS: begin
        if (sink_run <= 0) begin
          sink_run = rand_range(RS_SINK, 1, 24);
          sp_out_ready <= !sp_out_ready;
        end
        sink_run--;
      end
      default: sp_out_ready <= 1'b0;
    endcase
  endtask

  always @(posedge clk) begin
    logic [40:0] axi_outputs;
    logic [64:0] axi_inputs;
    cycle = cycle + 1;

    // sample pins before the edge
    edge_axi = axi_en_q;
    s_lane_valid = lane_valid;
    s_lane_ready = lane_ready;
    s_lane_index[0] = lane_index[0];
    s_lane_index[1] = lane_index[1];
    s_lane_value[0] = lane_value[0];
    s_lane_value[1] = lane_value[1];
    s_in_valid = sp_in_valid;
    s_in_ready = sp_in_ready;
    s_in_data = sp_in_data;
    s_out_valid = sp_out_valid;
    s_out_ready = sp_out_ready;
    s_out_last = sp_out_last;
    s_out_data = sp_out_data;
    s_rst_n = rst_n;
    s_axi_rst_n = axi_rst_n;

    // core reset phase
    core_low_before = core_low_run;
    if (!s_rst_n) begin
      core_low_run++;
    end else begin
      if (core_low_run > 0) core_release_edge = cycle;
      core_low_run = 0;
    end
    if (core_low_run >= 5) core_reset_seen = 1'b1;
    if (!s_axi_rst_n) begin
      core_axi_low_run++;
    end else begin
      if (core_axi_low_run > 0) close_format_window(cycle + 16);
      core_axi_low_run = 0;
    end
    check_core_outputs();

    // accepted traffic, lane 0 first
    monitor_lane(0);
    monitor_lane(1);
    if (s_lane_valid == 2'b11 && s_lane_ready == 2'b11 && s_lane_index[0] == s_lane_index[1]) begin
      same_cycle_pairs++;
      if (ctrl_format[0] != ctrl_format[1]) mixed_pairs++;
    end
    monitor_load();
    monitor_drain();

    // AXI reset seen by the core
    if (core_axi_low_run == 1 && ctrl_mode != ACCUMULATE) begin
      leave_mode(ctrl_mode);
      ctrl_mode = ACCUMULATE;
      enter_mode(ACCUMULATE);
      log_mode();
    end
    if (core_axi_low_run == 1) begin
      ctrl_cod = 1'b0;
      open_format_window(ctrl_format);
      set_formats(2'b00);
      close_port_tx = -1;
    end
    if (core_axi_low_run >= 5) load_ok = 1'b0;

    // core reset effects
    if (!s_rst_n) begin
      if (core_low_run == 1 && log_on) $display("LOG RESET %0d core", cycle);
      reset_core_model();
    end
    core_low_history = {core_low_history[2:0], !s_rst_n};

    // AXI edge
    if (edge_axi) axi_edge_step();

    // AXI outputs and the bench's own AXI inputs move only on AXI edges
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    axi_inputs = {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready};
    if (axi_reset_seen && prev_axi_known && axi_outputs != prev_axi_outputs && !prev_edge_axi)
      fail("an AXI output changed at a core edge that is not an AXI edge");
    if (axi_reset_seen && prev_axi_known && axi_outputs != prev_axi_outputs) axi_output_changes++;
    if (prev_axi_known && axi_inputs != prev_axi_inputs && !prev_edge_axi)
      fail("the bench changed an AXI input at a core edge that is not an AXI edge");
    prev_axi_inputs = axi_inputs;
    if (axi_reset_seen && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp}))
      fail("AXI control output unknown after reset");
    prev_axi_outputs = axi_outputs;
    prev_axi_known = axi_reset_seen;
    prev_edge_axi = edge_axi;

    // count history
    for (int i = 0; i < 4; i++) count_history[cycle % 64][i] = exp_count[i];

    // drive the next cycle
    drive_lane(0);
    drive_lane(1);
    drive_load();
    drive_sink();
    axi_clk_en <= axi_phase_run ? !axi_clk_en : 1'b0;

    // Sample axi_clk_en here and take the next core edge as an AXI edge, so that axi_clk_en high between
    // edges n and n+1 gives the AXI edge n+2, as in the unit. The unit's own axi_clk is never used.
    axi_en_q = axi_clk_en;
    report_failures();
  end

  // sequencing

  // Composite steps run in one service process, so that each is compiled once
  localparam int SVC_NONE = 0;
  localparam int SVC_POWER_ON = 1;
  localparam int SVC_READ_ID = 2;
  localparam int SVC_CHECK_REGISTERS = 3;
  localparam int SVC_CHECK_COUNTS = 4;
  localparam int SVC_CHECK_ERROR = 5;
  localparam int SVC_CHECK_STATUS = 6;
  localparam int SVC_LANES_IDLE = 7;
  localparam int SVC_DRAIN_PASS = 8;
  localparam int SVC_LOAD_PASS = 9;
  localparam int SVC_FINAL_DRAIN = 10;
  localparam int SVC_LEFT_DRAIN = 11;
  localparam int SVC_DROP_LOAD = 12;
  localparam int SVC_CLEAR_ERRORS = 13;
  localparam int SVC_LOAD_PLAN = 14;

  int svc_request = SVC_NONE;
  bit svc_flag = 1'b0;
  int svc_sink = SINK_ALWAYS;
  int svc_pct = 100;
  int svc_kind = VAL_MIXED;
  string svc_text = "";
  string stall_reason = "";
  bit test_done = 1'b0;
  bit test_known = 1'b0;

  // An AXI access that waits 3,000 cycles counts as a hang
  function automatic bit axi_stuck();
    longint oldest;
    oldest = -1;
    if (w_current >= 0) oldest = tx_issue_edge[w_current];
    if (w_outstanding >= 0) oldest = tx_issue_edge[w_outstanding];
    if (r_current >= 0 && (oldest < 0 || tx_issue_edge[r_current] < oldest)) oldest = tx_issue_edge[r_current];
    if (r_outstanding >= 0 && (oldest < 0 || tx_issue_edge[r_outstanding] < oldest)) oldest = tx_issue_edge[r_outstanding];
    return oldest >= 0 && cycle - oldest > 3000;
  endfunction

  task automatic tick(int n);
    repeat (n) @(negedge clk);
  endtask

  // Flag a hang; the watchdog process ends the run
  function automatic void timeout(string what);
    if (stall_reason == "") stall_reason = what;
  endfunction

  function automatic int tx_new(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int id;
    id = tx_next;
    tx_next = (tx_next + 1) % TX_SLOTS;
    tx_addr[id] = addr;
    tx_wdata[id] = data;
    tx_strb[id] = strb;
    tx_state[id] = TX_QUEUED;
    tx_accept_edge[id] = -1;
    if (write) write_queue.push_back(id);
    else read_queue.push_back(id);
    return id;
  endfunction

  task automatic tx_wait(int id);
    while (tx_state[id] < TX_DONE) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    int id;
    id = tx_new(1'b1, addr, data, strb);
    tx_wait(id);
    resp = tx_resp[id];
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = tx_new(1'b0, addr, 32'h0, 4'h0);
    tx_wait(id);
    data = tx_rdata[id];
    resp = tx_resp[id];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int id;
    id = tx_new(1'b1, addr, data, 4'hF);
    tx_wait(id);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = tx_new(1'b0, addr, 32'h0, 4'h0);
    tx_wait(id);
    data = tx_rdata[id];
  endtask

  task automatic set_mode(logic [1:0] mode, bit cod);
    reg_write(REG_CTRL, {22'h0, ctrl_format, 3'b000, cod, 2'b00, mode});
  endtask

  // Write the format bits with the lanes quiet, keeping the mode
  task automatic write_formats(logic [1:0] formats);
    reg_write(REG_CTRL, {22'h0, formats, 3'b000, ctrl_cod, 2'b00, ctrl_mode});
  endtask

  // Change the format bits with random traffic running, so that updates meet the change at any edge
  task automatic change_formats_live(logic [1:0] formats);
    int id;
    id = tx_new(1'b1, REG_CTRL, {22'h0, formats, 3'b000, ctrl_cod, 2'b00, ctrl_mode}, 4'hF);
    tx_wait(id);
    note($sformatf("  formats %02b from edge %0d, lanes valid %0d%% and %0d%%", ctrl_format, tx_accept_edge[id],
                   lane_src[0] == SRC_RANDOM ? lane_pct[0] : 0, lane_src[1] == SRC_RANDOM ? lane_pct[1] : 0));
  endtask

  // Stop random traffic and wait until both lanes have taken their last update
  task automatic lanes_quiet();
    longint start;
    lanes_off();
    start = cycle;
    while (lane_valid != 2'b00 && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 4000) timeout("the lanes to take their last update");
    end
  endtask

  task automatic release_reset(bit core);
    @(negedge clk);
    #(period_ns * (0.05 + 0.4 * real'(rand_below(RS_TEST, 100)) / 100.0));
    if (core) rst_n = 1'b1;
    else axi_rst_n = 1'b1;
  endtask

  task automatic assert_reset(bit core);
    @(negedge clk);
    #(period_ns * (0.05 + 0.4 * real'(rand_below(RS_TEST, 100)) / 100.0));
    if (core) rst_n = 1'b0;
    else axi_rst_n = 1'b0;
  endtask

  function automatic void lanes_off();
    lane_src[0] = SRC_OFF;
    lane_src[1] = SRC_OFF;
  endfunction

  function automatic void lanes_random(int idx_kind, int val_kind, int pct0, int pct1);
    for (int l = 0; l < 2; l++) begin
      lane_idx_kind[l] = idx_kind;
      lane_val_kind[l] = val_kind;
      lane_wild_pct[l] = 0;
    end
    lane_pct[0] = pct0;
    lane_pct[1] = pct1;
    lane_src[0] = pct0 > 0 ? SRC_RANDOM : SRC_OFF;
    lane_src[1] = pct1 > 0 ? SRC_RANDOM : SRC_OFF;
  endfunction

  function automatic void lanes_queue(int pct0, int pct1);
    lane_pct[0] = pct0;
    lane_pct[1] = pct1;
    lane_src[0] = SRC_QUEUE;
    lane_src[1] = SRC_QUEUE;
  endfunction

  function automatic void push_update(int lane, logic [9:0] index, logic [63:0] value, int tag, int after);
    lane_item_t item;
    item.index = index;
    item.value = value;
    item.tag = 12'(tag);
    item.after = 12'(after);
    if (lane == 0) lane_queue0.push_back(item);
    else lane_queue1.push_back(item);
  endfunction

  // Let the load driver make up random beats
  function automatic void push_random_beats(int count, int kind);
    load_random_left = count;
    for (int b = 0; b < 4; b++) load_random_kind[b] = kind;
  endfunction

  function automatic void reset_stats();
    acc_total = 0;
    acc_first = -1;
    acc_last = -1;
    for (int l = 0; l < 2; l++) begin
      lane_acc_count[l] = 0;
      lane_acc_first[l] = -1;
      lane_acc_last[l] = -1;
    end
    same_cycle_pairs = 0;
  endfunction

  task automatic service(int what);
    svc_request = what;
    while (svc_request != SVC_NONE) @(negedge clk);
  endtask

  task automatic power_on(bit late_phase);
    svc_flag = late_phase;
    service(SVC_POWER_ON);
  endtask

  task automatic read_id();
    service(SVC_READ_ID);
  endtask

  task automatic check_registers();
    service(SVC_CHECK_REGISTERS);
  endtask

  task automatic check_counts();
    service(SVC_CHECK_COUNTS);
  endtask

  task automatic check_error();
    service(SVC_CHECK_ERROR);
  endtask

  task automatic check_status();
    service(SVC_CHECK_STATUS);
  endtask

  task automatic wait_lanes_idle();
    service(SVC_LANES_IDLE);
  endtask

  task automatic drain_pass(bit cod, int sink, int pct, string what);
    svc_flag = cod;
    svc_sink = sink;
    svc_pct = pct;
    svc_text = what;
    service(SVC_DRAIN_PASS);
  endtask

  task automatic load_pass(int pct, int kind, string what);
    svc_pct = pct;
    svc_kind = kind;
    svc_text = what;
    service(SVC_LOAD_PASS);
  endtask

  task automatic final_drain(string what);
    svc_text = what;
    service(SVC_FINAL_DRAIN);
  endtask

  task automatic left_drain(bit by_axi_reset);
    svc_flag = by_axi_reset;
    service(SVC_LEFT_DRAIN);
  endtask

  task automatic drop_load();
    service(SVC_DROP_LOAD);
  endtask

  task automatic clear_errors();
    service(SVC_CLEAR_ERRORS);
  endtask

  task automatic load_plan();
    service(SVC_LOAD_PLAN);
  endtask

  // service steps

  // Wait until both lanes have nothing to send and the adders have settled
  task automatic do_lanes_idle();
    int n;
    n = 0;
    while (lane_valid != 2'b00 || lane_queue0.size() > 0 || lane_queue1.size() > 0
           || lane_src[0] == SRC_RANDOM || lane_src[1] == SRC_RANDOM) begin
      @(negedge clk);
      n++;
      if (n > 20000) timeout("the update lanes to go idle");
    end
    tick(QUIET_CYCLES);
  endtask

  task automatic do_read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h5341) fail($sformatf("ID[31:16] %04h, expected 5341", id[31:16]));
    if (id[15:8] != 8'h01 && id[15:8] != 8'h02) fail($sformatf("ID revision %02h is neither 01 nor 02", id[15:8]));
    if (id[7:0] < 2 || id[7:0] > 6) fail($sformatf("ID buffer entries %0d outside 2 to 6", id[7:0]));
    final_rev = id[15:8] == 8'h02;
    note($sformatf("  ID %08h: revision %0d, %0d buffer entries per bank", id, id[15:8], id[7:0]));
  endtask

  task automatic do_power_on(bit late_phase);
    logic [31:0] status;
    longint start;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    if (late_phase) begin
      note("power-on: both resets low, AXI phase held low, core released first");
      axi_phase_run = 1'b0;
      tick(10);
      release_reset(1'b1);
      return;
    end
    note("power-on: both resets low with the AXI phase running");
    axi_phase_run = 1'b1;
    tick(10 + rand_below(RS_TEST, 6));
    if (chance(RS_TEST, 50)) begin
      release_reset(1'b0);
      tick(rand_below(RS_TEST, 4));
      release_reset(1'b1);
    end else begin
      release_reset(1'b1);
      tick(rand_below(RS_TEST, 4));
      release_reset(1'b0);
    end

    // poll INIT_DONE
    start = cycle;
    do begin
      tick(8);
      reg_read(REG_STATUS, status);
      if (cycle - start > 600) timeout("STATUS.INIT_DONE");
    end while (!status[5] && stall_reason == "");
    note($sformatf("  INIT_DONE read %0d cycles after the core reset ended", cycle - core_release_edge));
    do_read_id();
  endtask

  task automatic do_check_counts();
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      reg_read(12'(REG_UPD0_COUNT + 4 * i), value);
      if (value != exp_count[i]) begin
        case (i)
          0: fail($sformatf("UPD0_COUNT reads %0d, expected %0d", value, exp_count[i]));
          1: fail($sformatf("UPD1_COUNT reads %0d, expected %0d", value, exp_count[i]));
          2: fail($sformatf("LOAD_COUNT reads %0d, expected %0d", value, exp_count[i]));
          default: fail($sformatf("DRAIN_COUNT reads %0d, expected %0d", value, exp_count[i]));
        endcase
      end
    end
  endtask

  task automatic do_check_error();
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    if ((value[3:0] & err_known) != (exp_err & err_known))
      fail($sformatf("ERROR reads %04b, expected %04b (bits compared %04b)", value[3:0], exp_err, err_known));
  endtask

  task automatic do_check_status();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[1:0] != ctrl_mode) fail($sformatf("STATUS.PORT_MODE %0d, expected %0d", value[1:0], ctrl_mode));
    if (value[4]) fail("STATUS.BUSY set while nothing is in flight");
    if (!value[5]) fail("STATUS.INIT_DONE clear");
    if (load_done_known && value[6] != load_done_exp) fail($sformatf("STATUS.LOAD_DONE %0d, expected %0d", value[6], load_done_exp));
    if (drain_done_known && value[7] != drain_done_exp) fail($sformatf("STATUS.DRAIN_DONE %0d, expected %0d", value[7], drain_done_exp));
  endtask

  // Drain all 256 beats in one pass and compare them with the model
  task automatic do_drain_pass(bit cod, int sink, int pct, string what);
    int ended;
    int full;
    longint start;
    ended = drain_passes_ended;
    full = drain_passes_full;
    sink_mode = sink;
    sink_pct = pct;
    start = cycle;
    set_mode(DRAIN, cod);
    while (drain_passes_ended == ended) begin
      @(negedge clk);
      if (cycle - start > 40 * BEATS + 400) timeout("a drain pass");
    end
    if (drain_start_edge - start > 40) fail($sformatf("first drain beat presented %0d cycles after the DRAIN write was issued", drain_start_edge - start));
    if (drain_passes_full != full + 1) fail($sformatf("drain pass (%s) ended early, after %0d beats", what, drain_delivered));
    note($sformatf("  drained 256 beats (%s), first to last %0d cycles", what, drain_last_edge - drain_first_edge + 1));
    tick(4);
    do_check_status();
    set_mode(ACCUMULATE, cod);
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic do_load_pass(int pct, int kind, string what);
    longint start;
    load_pct = pct;
    push_random_beats(BEATS, kind);
    start = cycle;
    set_mode(LOAD, ctrl_cod);
    while (load_beat < BEATS) begin
      @(negedge clk);
      if (cycle - start > 40 * BEATS + 400) timeout("a load pass");
    end
    note($sformatf("  loaded 256 beats (%s) in %0d cycles", what, cycle - start));
    tick(8);
    do_check_status();
    set_mode(ACCUMULATE, ctrl_cod);
  endtask

  // Load plan_sum into all 1,024 words, then return to ACCUMULATE
  task automatic do_load_plan();
    logic [255:0] beat;
    longint start;
    load_pct = 100;
    for (int k = 0; k < BEATS; k++) begin
      for (int b = 0; b < 4; b++) beat[64 * b +: 64] = plan_sum[4 * k + b];
      load_queue.push_back(beat);
    end
    set_mode(LOAD, 1'b0);
    start = cycle;
    while (load_beat < BEATS) begin
      @(negedge clk);
      if (cycle - start > 4 * BEATS + 400) timeout("a planned load");
    end
    tick(8);
    set_mode(ACCUMULATE, 1'b0);
  endtask

  // Withdraw a load beat that a closed port will never take
  task automatic do_drop_load();
    load_queue.delete();
    load_random_left = 0;
    load_drop = 1'b1;
    tick(2);
    load_drop = 1'b0;
  endtask

  // Leave a stalled drain with CLEAR_ON_DRAIN, by a CTRL write or by the AXI reset alone
  task automatic do_left_drain(bit by_axi_reset);
    int target;
    int ended;
    longint start;
    logic [31:0] value;
    target = rand_range(RS_TEST, 60, 120);
    ended = drain_passes_ended;
    sink_mode = SINK_RANDOM;
    sink_pct = 70;
    set_mode(DRAIN, 1'b1);
    start = cycle;
    while (!(drain_active && drain_delivered >= target)) begin
      @(negedge clk);
      if (cycle - start > 3000) timeout("drain progress");
    end
    sink_mode = SINK_STALL;
    tick(40);
    note($sformatf("  sink stalled after %0d beats", drain_delivered));
    if (by_axi_reset) begin
      assert_reset(1'b0);
      tick(12);
      release_reset(1'b0);
      tick(4);
      reg_read(REG_CTRL, value);
      if (value != 0) fail($sformatf("CTRL reads %08h after the AXI reset, expected 0", value));
    end else begin
      set_mode(ACCUMULATE, 1'b1);
    end
    tick(20);
    sink_mode = SINK_RANDOM;
    sink_pct = 50;
    start = cycle;
    while (drain_passes_ended == ended) begin
      @(negedge clk);
      if (cycle - start > 2000) timeout("the last beat of the left drain");
    end
    note($sformatf("  left drain ended after %0d beats, the last with sp_out_last", drain_delivered));
    tick(200);
    if (drain_active) fail("a beat appeared after the left drain ended");
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (svc_request != SVC_NONE) begin
        case (svc_request)
          SVC_POWER_ON: do_power_on(svc_flag);
          SVC_READ_ID: do_read_id();
          SVC_CHECK_REGISTERS: begin
            do_check_counts();
            do_check_error();
            do_check_status();
          end
          SVC_CHECK_COUNTS: do_check_counts();
          SVC_CHECK_ERROR: do_check_error();
          SVC_CHECK_STATUS: do_check_status();
          SVC_LANES_IDLE: do_lanes_idle();
          SVC_DRAIN_PASS: do_drain_pass(svc_flag, svc_sink, svc_pct, svc_text);
          SVC_LOAD_PASS: do_load_pass(svc_pct, svc_kind, svc_text);
          SVC_FINAL_DRAIN: begin
            do_lanes_idle();
            do_check_counts();
            do_check_error();
            do_check_status();
            do_drain_pass(1'b0, SINK_ALWAYS, 100, svc_text);
            do_check_counts();
          end
          SVC_LEFT_DRAIN: do_left_drain(svc_flag);
          SVC_DROP_LOAD: do_drop_load();
          SVC_CLEAR_ERRORS: reg_write(REG_ERROR, 32'hF);
          SVC_LOAD_PLAN: do_load_plan();
          default: fail("unknown service request");
        endcase
        svc_request = SVC_NONE;
      end
    end
  end

  // tests

  task automatic test_workload();
    real rate;
    realtime idle_start;
    int changes;
    power_on(1'b0);
    if (final_rev) begin
      note("workload: lane 1 packed binary32 and lane 0 binary64, lane 0 packed from 1,300 cycles, lane 1 binary64 from 2,600");
      write_formats(2'b10);
    end
    note("workload: uniformly random indices, finite values of mixed magnitude, both lanes always valid");
    reset_stats();
    lanes_random(IDX_UNIFORM, VAL_MIXED, 100, 100);
    if (final_rev) lane_val_kind[1] = VAL_PACKED;
    changes = 0;
    while (acc_first < 0 || cycle - acc_first < 4000) begin
      @(negedge clk);
      if (cycle > 20000) timeout("workload traffic");
      if (final_rev && acc_first >= 0 && changes == 0 && cycle - acc_first >= 1300) begin
        change_formats_live(2'b11);
        lane_val_kind[0] = VAL_PACKED;
        changes++;
      end
      if (final_rev && acc_first >= 0 && changes == 1 && cycle - acc_first >= 2600) begin
        change_formats_live(2'b01);
        lane_val_kind[1] = VAL_MIXED;
        changes++;
      end
    end
    lanes_off();
    while (lane_valid != 2'b00) @(negedge clk);
    rate = real'(acc_total) / real'(acc_last - acc_first + 1);
    note($sformatf("  %0d updates accepted over %0d cycles", acc_total, acc_last - acc_first + 1));
    $display("FIGURE sustained_updates_per_cycle %.4f", rate);
    $display("FIGURE load_start_ns %.3f", acc_first_ns);
    $display("FIGURE load_end_ns %.3f", acc_last_ns);
    if (rate < 1.8) fail($sformatf("sustained rate %.4f below the specified 1.8 updates per cycle", rate));

    // idle stretch with clocks running
    tick(64);
    idle_start = $realtime;
    note("workload: idle stretch of 2,000 cycles, clocks running, no traffic");
    $display("FIGURE idle_start_ns %.3f", idle_start);
    tick(2000);
    $display("FIGURE idle_end_ns %.3f", $realtime);

    note("workload: full drain compared with the model");
    final_drain("workload");
  endtask

  task automatic test_peak();
    real rate;
    longint start_count [2];
    longint shared [2];
    longint start_cycle;
    power_on(1'b0);
    note("peak: lane 0 on banks 0 and 1, lane 1 on banks 2 and 3, both always valid for 1,000 cycles");
    reset_stats();
    lane_banks[0] = 4'b0011;
    lane_banks[1] = 4'b1100;
    window_start = -1;
    window_count = 0;
    window_length = 1000;
    lanes_random(IDX_BANKS, VAL_MIXED, 100, 100);
    while (window_start < 0 || cycle < window_start + 1000) begin
      @(negedge clk);
      if (cycle > 20000) timeout("peak traffic");
    end
    lanes_off();
    rate = real'(window_count) / 1000.0;
    window_length = 0;
    note($sformatf("  %0d updates accepted in the 1,000 cycles from the first acceptance", window_count));
    $display("FIGURE peak_updates_per_cycle %.4f", rate);
    if (window_count < 2000) fail($sformatf("peak rate %.4f below the specified 2 updates per cycle", rate));
    wait_lanes_idle();

    // Both lanes on one bank take turns for its one free place
    note("peak: both lanes always valid on bank 2 alone for 1,000 cycles, the lanes must take turns");
    lane_banks[0] = 4'b0100;
    lane_banks[1] = 4'b0100;
    start_count[0] = lane_acc_count[0];
    start_count[1] = lane_acc_count[1];
    start_cycle = cycle;
    lanes_random(IDX_BANKS, VAL_MIXED, 100, 100);
    while (cycle < start_cycle + 1000) begin
      @(negedge clk);
    end
    lanes_off();
    shared[0] = lane_acc_count[0] - start_count[0];
    shared[1] = lane_acc_count[1] - start_count[1];
    note($sformatf("  lane 0 accepted %0d, lane 1 accepted %0d", shared[0], shared[1]));
    if (shared[0] + shared[1] < 800) fail($sformatf("one bank took only %0d updates in 1,000 cycles", shared[0] + shared[1]));
    if (shared[0] * 10 < (shared[0] + shared[1]) * 4 || shared[1] * 10 < (shared[0] + shared[1]) * 4)
      fail($sformatf("lanes did not take turns on one bank: %0d against %0d", shared[0], shared[1]));
    final_drain("peak");
  endtask

  task automatic test_drain();
    longint start;
    longint cycles;
    power_on(1'b0);
    note("drain: load a random image of 256 beats with a random valid pattern");
    load_pct = 70;
    push_random_beats(BEATS + 1, VAL_MIXED);
    set_mode(LOAD, 1'b0);
    start = cycle;
    while (load_beat < BEATS) begin
      @(negedge clk);
      if (cycle - start > 3000) timeout("the load pass");
    end
    note("drain: an extra beat stays offered for 300 cycles after the pass and must not be taken");
    tick(100);
    note("drain: LOAD written again while in LOAD starts no new pass");
    set_mode(LOAD, 1'b0);
    tick(200);
    check_status();
    set_mode(ACCUMULATE, 1'b0);
    drop_load();
    check_counts();

    note("drain: drain with the sink always ready");
    drain_pass(1'b0, SINK_ALWAYS, 100, "sink always ready");
    // drain_cycles counts the edges from the first delivered beat to the last, both included, so
    // 256 beats on consecutive cycles count 256
    cycles = drain_last_edge - drain_first_edge + 1;
    $display("FIGURE drain_cycles %0d", cycles);
    if (cycles != BEATS) fail($sformatf("full drain took %0d cycles, specified 256", cycles));

    note("drain: DRAIN written again while in DRAIN starts no new pass");
    begin
      int ended;
      ended = drain_passes_ended;
      set_mode(DRAIN, 1'b0);
      while (drain_passes_ended == ended) @(negedge clk);
      set_mode(DRAIN, 1'b0);
      tick(300);
      if (drain_active) fail("a second DRAIN write of the same mode started a new pass");
      set_mode(ACCUMULATE, 1'b0);
    end

    note("drain: add updates, then drain with random backpressure");
    lanes_random(IDX_UNIFORM, VAL_MIXED, 60, 60);
    tick(400);
    lanes_off();
    wait_lanes_idle();
    drain_pass(1'b0, SINK_RANDOM, 50, "random backpressure");
    drain_pass(1'b0, SINK_BURSTS, 50, "bursts of backpressure");
    drain_pass(1'b0, SINK_RANDOM, 10, "heavy backpressure");

    note("drain: drain with CLEAR_ON_DRAIN and random backpressure, then drain again");
    drain_pass(1'b1, SINK_RANDOM, 60, "clear on drain");
    for (int w = 0; w < WORDS; w++) if (image[w] != 64'h0) fail($sformatf("model word %0d not cleared", w));
    drain_pass(1'b0, SINK_BURSTS, 50, "after the clearing drain, all +0.0");
    drain_pass(1'b1, SINK_ALWAYS, 100, "clear on drain with the sink always ready");
    check_registers();
  endtask

  // DR-1: one lane blocked behind a credit-starved bank, the other lane on the same word
  task automatic order_blocked_case(int trial, int blocked, int hot_updates);
    int other;
    int tag_y;
    int tag_z;
    logic [9:0] word;
    logic [9:0] hot;
    other = 1 - blocked;
    word = 10'(4 * (16 + trial) + 1);
    hot = 10'(4 * (16 + trial) + 2);
    lanes_queue(100, 100);
    push_update(other, word, ONE, 0, 0);
    wait_lanes_idle();
    tag_y = new_tag();
    tag_z = new_tag();
    for (int i = 0; i < hot_updates; i++) push_update(blocked, hot, ONE, 0, 0);
    push_update(blocked, word, TWO_POW_53, tag_y, 0);
    push_update(other, word, MINUS_TWO_POW_53, tag_z, tag_y);
    wait_lanes_idle();
    if (image[word] != 64'h0) fail($sformatf("order case %0d: model word %0d is %016h, not +0.0", trial, word, image[word]));
    note($sformatf("  case %0d: lane %0d held %0d hot updates, y accepted at %0d, z on lane %0d at %0d",
                   trial, blocked, hot_updates, tag_edge[tag_y], other, tag_edge[tag_z]));
  endtask

  // Queue an update for an idle bank behind a head that waits for credit, both lanes on one hot word
  task automatic order_idle_bank_case(int trial, int lane, int bank, int extra);
    int tag_x;
    logic [9:0] word;
    logic [9:0] hot;
    word = 10'(4 * (200 + trial) + bank);
    hot = 10'(4 * (160 + trial) + (bank + 1 + trial / 8 % 3) % 4);
    wait_lanes_idle();
    tag_x = new_tag();
    lanes_queue(100, 100);
    for (int i = 0; i < 10 + extra; i++) push_update(lane, hot, ONE, 0, 0);
    push_update(lane, word, TWO, tag_x, 0);
    for (int i = 0; i < 5 - extra; i++) push_update(lane, hot, ONE, 0, 0);
    for (int i = 0; i < 16; i++) push_update(1 - lane, hot, ONE, 0, 0);
    wait_lanes_idle();
    if (image[word] != TWO) fail($sformatf("idle bank case %0d: model word %0d is %016h, not 2.0", trial, word, image[word]));
    note($sformatf("  case %0d: lane %0d, word %0d in bank %0d accepted at %0d behind word %0d in bank %0d",
                   trial, lane, word, bank, tag_edge[tag_x], hot, hot[1:0]));
  endtask

  task automatic test_order();
    int tag_go;
    int pairs;
    int trials;
    logic [9:0] word;
    logic [9:0] hot;
    power_on(1'b0);

    note("order: y on a lane blocked behind a credit-starved bank, z on the other lane a cycle later");
    for (int t = 0; t < 14; t++) order_blocked_case(t, t % 2, 2 + 2 * (t / 2));

    note("order: an update for an idle bank queued behind a head that waits for credit, every lane, bank and skid entry");
    for (int t = 0; t < 32; t++) order_idle_bank_case(t, t % 2, t / 2 % 4, t / 8 % 2);
    drain_pass(1'b0, SINK_ALWAYS, 100, "after the idle bank cases");

    note("order: both lanes send one word in the same cycle into a nearly full bank");
    pairs = 0;
    trials = 48;
    for (int t = 0; t < trials; t++) begin
      int k0;
      int k1;
      longint pairs_before;
      word = 10'(4 * (40 + t) + (t % 4));
      hot = 10'(4 * (100 + t) + (t % 4));
      lanes_queue(100, 100);
      push_update(t % 2, word, ONE, 0, 0);
      wait_lanes_idle();
      k0 = rand_below(RS_TEST, 9);
      k1 = rand_below(RS_TEST, 9);
      tag_go = new_tag();
      for (int i = 0; i < k0; i++) push_update(0, hot, ONE, 0, 0);
      for (int i = 0; i < k1; i++) push_update(1, hot, ONE, 0, 0);
      if (t % 2 == 0) begin
        push_update(0, word, TWO_POW_53, 0, tag_go);
        push_update(1, word, MINUS_TWO_POW_53, 0, tag_go);
      end else begin
        push_update(0, word, MINUS_TWO_POW_53, 0, tag_go);
        push_update(1, word, TWO_POW_53, 0, tag_go);
      end
      tick(rand_below(RS_TEST, 14));
      pairs_before = same_cycle_pairs;
      tag_edge[tag_go] = cycle;
      wait_lanes_idle();
      if (same_cycle_pairs > pairs_before) pairs++;
    end
    note($sformatf("  %0d of %0d same-word pairs were accepted in one cycle", pairs, trials));
    if (pairs == 0) fail("no same-word pair was accepted by both lanes in one cycle");

    note("order: random same-word traffic across lanes with order-sensitive values");
    for (int i = 0; i < 16; i++) hot_list[i] = 10'(600 + 23 * i);
    hot_count = 16;
    lanes_random(IDX_HOT, VAL_ORDER, 85, 85);
    tick(3000);
    hot_count = 5;
    lanes_random(IDX_HOT, VAL_ORDER, 100, 70);
    tick(2000);
    hot_count = 2;
    lanes_random(IDX_HOT, VAL_ORDER, 100, 100);
    tick(1000);
    lanes_off();
    note($sformatf("  %0d same-word pairs accepted in one cycle so far", same_cycle_pairs));
    final_drain("order");
  endtask

  // DR-2: hot words on one lane and on both
  task automatic test_hotword();
    real rate;
    power_on(1'b0);

    note("hotword: 150 updates to word 0 on lane 0 alone");
    reset_stats();
    lanes_queue(100, 100);
    for (int i = 0; i < 150; i++) push_update(0, 10'd0, gen_value(RS_TEST, VAL_ORDER), 0, 0);
    wait_lanes_idle();
    rate = real'(lane_acc_count[0] - 1) / real'(lane_acc_last[0] - lane_acc_first[0]);
    note($sformatf("  lane 0 alone: %.3f updates per cycle on one word", rate));
    if (rate < 0.19) fail($sformatf("hot word rate %.3f below one update every five cycles", rate));

    note("hotword: 150 updates each from both lanes to word 9");
    reset_stats();
    for (int i = 0; i < 150; i++) begin
      push_update(0, 10'd9, gen_value(RS_TEST, VAL_ORDER), 0, 0);
      push_update(1, 10'd9, gen_value(RS_TEST, VAL_ORDER), 0, 0);
    end
    wait_lanes_idle();
    rate = real'(acc_total - 1) / real'(acc_last - acc_first);
    note($sformatf("  both lanes: %.3f updates per cycle on one word", rate));
    if (rate < 0.19) fail($sformatf("hot word rate %.3f below one update every five cycles", rate));

    note("hotword: three hot words in bank 0, then five across the banks");
    hot_list[0] = 10'd4;
    hot_list[1] = 10'd8;
    hot_list[2] = 10'd12;
    hot_count = 3;
    lanes_random(IDX_HOT, VAL_ORDER, 100, 100);
    tick(1500);
    hot_list[3] = 10'd1;
    hot_list[4] = 10'd1023;
    hot_count = 5;
    lanes_random(IDX_HOT, VAL_ORDER, 90, 100);
    tick(1500);
    lanes_off();

    note("hotword: one hot word on lane 0 while lane 1 runs uniform traffic");
    lanes_random(IDX_UNIFORM, VAL_MIXED, 0, 100);
    lane_src[0] = SRC_QUEUE;
    lane_pct[0] = 100;
    for (int i = 0; i < 200; i++) push_update(0, 10'd2, gen_value(RS_TEST, VAL_ORDER), 0, 0);
    tick(1200);
    lanes_off();
    final_drain("hotword");
  endtask

  // DR-3: leaving DRAIN with beats read ahead, mode changes with traffic in flight
  // Leave a stalled drain and enter DRAIN again before the drain FIFO is empty
  task automatic restored_drain();
    logic [31:0] value;
    longint start;
    int ended;
    int full;
    int stall_at;
    int first_beats;
    lanes_random(IDX_UNIFORM, VAL_MIXED, 70, 70);
    tick(300);
    lanes_off();
    wait_lanes_idle();
    ended = drain_passes_ended;
    full = drain_passes_full;
    stall_at = rand_range(RS_TEST, 3, 8);
    sink_mode = SINK_ALWAYS;
    set_mode(DRAIN, 1'b1);
    start = cycle;
    while (!(drain_active && drain_delivered >= stall_at) && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 1000) timeout("drain progress");
    end
    sink_mode = SINK_STALL;
    tick(20);
    set_mode(ACCUMULATE, 1'b1);
    set_mode(DRAIN, 1'b1);
    if (drain_passes_ended != ended) fail("the stalled drain pass ended before the sink was released");
    note($sformatf("  sink stalled after %0d beats, ACCUMULATE and DRAIN written while it stalls", drain_delivered));

    // release the sink until the first pass ends
    sink_mode = SINK_ALWAYS;
    start = cycle;
    while (drain_passes_ended == ended && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 1000) timeout("the end of the left drain pass");
    end
    sink_mode = SINK_STALL;
    first_beats = drain_delivered;
    if (drain_passes_full != full) fail($sformatf("the drain pass left by a write of ACCUMULATE delivered all 256 beats"));
    else note($sformatf("  first pass ended with sp_out_last on beat %0d", first_beats - 1));
    reg_read(REG_STATUS, value);
    if (value[7]) fail("STATUS.DRAIN_DONE set by a drain pass cut short by a write of ACCUMULATE");

    // check the second pass
    sink_mode = SINK_RANDOM;
    sink_pct = 80;
    start = cycle;
    while (drain_passes_ended == ended + 1 && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 3000) timeout("the drain pass after DRAIN was written again");
    end
    if (drain_passes_full != full + 1) fail($sformatf("the drain pass after DRAIN was written again ended after %0d beats", drain_delivered));
    else note($sformatf("  second pass of 256 beats from beat 0, the %0d words of the first pass read +0.0", 4 * first_beats));
    tick(4);
    reg_read(REG_STATUS, value);
    if (!value[7]) fail("STATUS.DRAIN_DONE clear after the full second pass");
    sink_mode = SINK_ALWAYS;
    set_mode(ACCUMULATE, 1'b0);
  endtask

  // Leave LOAD and enter it again with the two writes back to back
  task automatic restored_load();
    logic [31:0] value;
    longint start;
    int leave_id;
    int enter_id;
    int stop_at;
    load_pct = 100;
    push_random_beats(BEATS + 80, VAL_MIXED);
    set_mode(LOAD, 1'b0);
    stop_at = rand_range(RS_TEST, 20, 60);
    start = cycle;
    while (load_beat < stop_at && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 1000) timeout("load progress");
    end
    axi_write_pipeline = 1'b1;
    leave_id = tx_new(1'b1, REG_CTRL, {30'h0, ACCUMULATE}, 4'hF);
    enter_id = tx_new(1'b1, REG_CTRL, {30'h0, LOAD}, 4'hF);
    tx_wait(leave_id);
    stop_at = load_beat;
    tx_wait(enter_id);
    axi_write_pipeline = 1'b0;
    note($sformatf("  LOAD left after %0d beats, the writes of ACCUMULATE and LOAD accepted %0d cycles apart",
                   stop_at, tx_accept_edge[enter_id] - tx_accept_edge[leave_id]));
    start = cycle;
    while (load_beat < BEATS && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 2000) timeout("the LOAD pass after LOAD was written again");
    end
    note("  new pass accepted 256 beats from beat 0");

    // offer more beats, which must not be taken
    tick(100);
    reg_read(REG_STATUS, value);
    if (!value[6]) fail("STATUS.LOAD_DONE clear after the restored LOAD pass");
    set_mode(ACCUMULATE, 1'b0);
    drop_load();
    drain_pass(1'b0, SINK_RANDOM, 70, "after the restored LOAD pass");
  endtask

  // Time the opening of LOAD after one update on each lane and bank, with the write of LOAD
  // landing while the update is still in the bank. Without contention every update reaches its
  // SRAM write nine cycles after it enters the skid, from either landing slot, so the port must
  // open the same number of cycles after the acceptance in all eight cases.
  task automatic opening_after_update();
    longint delay [2][4];
    longint start;
    int tag;
    int id;
    logic [9:0] word;
    lanes_queue(100, 100);
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        word = {8'(70 + 2 * bank + lane), 2'(bank)};
        tag = new_tag();
        push_update(lane, word, ONE, tag, 0);
        id = tx_new(1'b1, REG_CTRL, {30'h0, LOAD}, 4'hF);
        start = cycle;
        while (!sp_in_ready && stall_reason == "") begin
          @(negedge clk);
          if (cycle - start > 400) timeout("LOAD to open after one update");
        end
        delay[lane][bank] = cycle - tag_edge[tag];
        if (tag_edge[tag] < 0 || tag_edge[tag] > tx_accept_edge[id])
          fail($sformatf("update on lane %0d to bank %0d was not accepted before the write of LOAD", lane, bank));
        else if (delay[lane][bank] < 10)
          fail($sformatf("LOAD opened %0d cycles after an update on lane %0d to bank %0d, before its SRAM write",
                         delay[lane][bank], lane, bank));
        tx_wait(id);
        set_mode(ACCUMULATE, 1'b0);
        tick(40);
      end
    end

    // compare every case with lane 0 on bank 0
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (delay[lane][bank] != delay[0][0])
          fail($sformatf("LOAD opened %0d cycles after one update on lane %0d to bank %0d, but %0d cycles after one on lane 0 to bank 0",
                         delay[lane][bank], lane, bank, delay[0][0]));
      end
    end
    note($sformatf("  LOAD opened %0d cycles after the acceptance of one update, lanes 0/1 on banks 0 to 3: %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                   delay[0][0], delay[0][0], delay[1][0], delay[0][1], delay[1][1], delay[0][2], delay[1][2], delay[0][3], delay[1][3]));
    lanes_off();
  endtask

  task automatic test_modes();
    logic [31:0] status;
    longint start;
    int stop_at;
    int ended;
    power_on(1'b0);

    note("modes: LOAD written while one update is in the bank, each lane on each bank");
    opening_after_update();
    check_registers();

    note("modes: LOAD left early after a random number of beats");
    load_pct = 60;
    push_random_beats(BEATS, VAL_MIXED);
    set_mode(LOAD, 1'b0);
    start = cycle;
    stop_at = rand_range(RS_TEST, 60, 180);
    while (load_beat < stop_at) begin
      @(negedge clk);
      if (cycle - start > 3000) timeout("load progress");
    end
    set_mode(ACCUMULATE, 1'b0);
    drop_load();
    note($sformatf("  LOAD left after %0d beats", load_beat));
    tick(40);
    check_registers();

    note("modes: random updates, then a drain with a stalled sink left by a CTRL write of ACCUMULATE");
    lanes_random(IDX_UNIFORM, VAL_MIXED, 70, 70);
    tick(500);
    lanes_off();
    wait_lanes_idle();
    left_drain(1'b0);
    check_registers();
    note("modes: drain again, every word delivered and cleared or still holding its sum");
    drain_pass(1'b0, SINK_RANDOM, 70, "after the left drain");

    note("modes: mode changes with updates in flight");
    hot_list[0] = 10'd6;
    hot_count = 1;
    lanes_random(IDX_HOT, VAL_ORDER, 100, 100);
    tick(60);
    set_mode(LOAD, 1'b0);
    reg_read(REG_STATUS, status);
    if (status[4] && status[1:0] != ACCUMULATE) fail($sformatf("STATUS.PORT_MODE %0d while BUSY after the write of LOAD, expected the old mode", status[1:0]));
    if (!status[4]) fail("STATUS.BUSY clear right after a mode change with a hot-word backlog in flight");
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 1000) timeout("STATUS.BUSY to clear");
    end while (status[4] && stall_reason == "");
    note($sformatf("  BUSY cleared %0d cycles after the write", cycle - start));
    lanes_off();
    load_pct = 80;
    push_random_beats(40, VAL_MIXED);
    while (load_random_left > 0 || load_queue.size() > 0 || sp_in_valid) @(negedge clk);
    lanes_random(IDX_UNIFORM, VAL_MIXED, 100, 100);
    tick(20);
    set_mode(ACCUMULATE, 1'b0);
    tick(300);
    note("  DRAIN entered while both lanes still offer updates");
    sink_mode = SINK_BURSTS;
    ended = drain_passes_ended;
    set_mode(DRAIN, 1'b0);
    start = cycle;
    while (drain_passes_ended == ended) begin
      @(negedge clk);
      if (cycle - start > 5000) timeout("drain with lanes offering");
    end
    set_mode(ACCUMULATE, 1'b0);
    tick(300);
    note("  LOAD entered from ACCUMULATE and DRAIN entered from LOAD, lanes offering");
    load_pct = 90;
    push_random_beats(BEATS, VAL_MIXED);
    set_mode(LOAD, 1'b0);
    start = cycle;
    while (load_beat < 100) begin
      @(negedge clk);
      if (cycle - start > 3000) timeout("load progress");
    end
    ended = drain_passes_ended;
    set_mode(DRAIN, 1'b0);
    drop_load();
    while (drain_passes_ended == ended) begin
      @(negedge clk);
      if (cycle - start > 6000) timeout("drain after LOAD");
    end
    set_mode(ACCUMULATE, 1'b0);
    tick(300);
    lanes_off();
    wait_lanes_idle();
    check_registers();

    note("modes: DRAIN with CLEAR_ON_DRAIN stalled after a few beats, then ACCUMULATE and DRAIN written before the drain FIFO empties");
    restored_drain();
    note("modes: LOAD left by a write of ACCUMULATE and restored by a write of LOAD before the change completes");
    restored_load();

    note("modes: reload, then a stalled drain left by the AXI reset alone");
    load_pass(70, VAL_MIXED, "before the AXI reset");
    left_drain(1'b1);
    wait_lanes_idle();
    check_registers();
    drain_pass(1'b0, SINK_BURSTS, 50, "after the AXI reset");
    check_counts();
  endtask

  // Take a reset at a given core edge after an AXI write, with every port busy
  task automatic reset_edge_trial(bit core, int offset, logic [11:0] write_addr, bit in_load);
    int ids [$];
    int writes_before;
    int reads_before;
    int late_id;
    int lost;
    logic [31:0] value;
    longint start;
    longint release_edge;
    string what;
    string register_name;
    register_name = write_addr == REG_CTRL ? string'("CTRL") : string'("ERROR");
    what = $sformatf("%s reset %0d core edges after an AXI write, writes to %s", core ? string'("core") : string'("AXI"), offset,
                     register_name);

    // give CTRL and ERROR values that the reset or the writes must change
    if (in_load) begin
      load_pct = 100;
      push_random_beats(BEATS, VAL_MIXED);
      reg_write(REG_CTRL, 32'h0000_0011);
      start = cycle;
      while (load_beat < 20) begin
        @(negedge clk);
        if (cycle - start > 1000) timeout("load progress");
      end
    end else begin
      reg_write(REG_CTRL, 32'h0000_0010);
    end
    reg_read(12'h040, value);
    lanes_random(IDX_UNIFORM, VAL_MIXED, 100, 100);

    // Keep a write and a read presented in every AXI cycle. Every CTRL write sets CLEAR_ON_DRAIN, so a
    // write lost to the reset shows in CTRL afterwards. CTRL itself is read once, after the release.
    axi_write_pipeline = 1'b1;
    for (int i = 0; i < 10; i++) begin
      if (write_addr == REG_CTRL) ids.push_back(tx_new(1'b1, REG_CTRL, {27'h1, 2'b00, in_load ? LOAD : ACCUMULATE}, 4'hF));
      else ids.push_back(tx_new(1'b1, REG_ERROR, 32'h0000_0008, 4'hF));
      ids.push_back(tx_new(1'b0, 12'(4 * (2 + i % 3)), 32'h0, 4'h0));
    end

    // drive the pin low so that edge 1 falls offset core edges after an accepted write
    writes_before = early_writes;
    reads_before = early_reads;
    start = cycle;
    while (!(axi_en_q && s_axi_awready && s_axi_awvalid && s_axi_wvalid) && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 400) timeout("an AXI write to be accepted before the reset");
    end
    tick(offset);
    #(period_ns * 0.2);
    if (core) rst_n = 1'b0;
    else axi_rst_n = 1'b0;
    if (core) reset_stats();

    // Stop queueing at edge 5, so that at most one write is still presented when the reset ends
    start = cycle;
    while ((core ? core_low_run : axi_low_run) < 5 && stall_reason == "") begin
      @(negedge clk);
      if (cycle - start > 100) timeout("edge 5 of the reset");
    end
    write_queue.delete();
    if (!core) read_queue.delete();
    tick(rand_range(RS_TEST, 4, 12));
    release_reset(core);
    release_edge = cycle + 1;

    // check that every accepted access gets its response
    start = cycle;
    while ((w_current >= 0 || w_outstanding >= 0 || r_current >= 0 || r_outstanding >= 0 || read_queue.size() > 0)
           && cycle - start < 400) @(negedge clk);
    lost = 0;
    late_id = -1;
    foreach (ids[i]) begin
      if (tx_accept_edge[ids[i]] >= 0 && tx_state[ids[i]] != TX_DONE) begin
        lost++;
        fail($sformatf("%s: %s of 0x%03h accepted at cycle %0d got no response", what, tx_strb[ids[i]] != 0 ? "write" : "read",
                       tx_addr[ids[i]], tx_accept_edge[ids[i]]));
      end
      if (tx_strb[ids[i]] != 0 && tx_addr[ids[i]] == REG_CTRL && tx_accept_edge[ids[i]] >= release_edge) late_id = ids[i];
    end
    axi_write_pipeline = 1'b0;
    if (late_id >= 0) note($sformatf("  %s: %0d writes and %0d reads taken at edges 1 to 4, a CTRL write taken %0d cycles after the release",
                                     what, early_writes - writes_before, early_reads - reads_before, tx_accept_edge[late_id] - release_edge));
    else note($sformatf("  %s: %0d writes and %0d reads taken at edges 1 to 4, no CTRL write taken after the release",
                        what, early_writes - writes_before, early_reads - reads_before));

    // check CTRL, which holds its reset value unless a write was taken after the release
    reg_read(REG_CTRL, value);
    if (late_id < 0 && value != 32'h0) fail($sformatf("%s: CTRL reads %08h after the reset, expected 0", what, value));
    if (late_id >= 0 && value != tx_wdata[late_id]) begin
      fail($sformatf("%s: CTRL reads %08h, expected %08h from the write taken %0d cycles after the reset ended", what, value,
                     tx_wdata[late_id], tx_accept_edge[late_id] - release_edge));

      // Write the lost value again, before the fill ends, so that the rest of the run stays in step with the model
      reg_write(REG_CTRL, tx_wdata[late_id]);
    end

    // check the lanes after the fill
    if (core) begin
      while (cycle - core_release_edge < FILL_CYCLES + 40) @(negedge clk);
      if (ctrl_mode == ACCUMULATE && acc_first < 0) fail($sformatf("%s: lanes did not open after the fill", what));
      if (acc_first >= 0 && acc_first - core_release_edge > FILL_CYCLES + 24)
        fail($sformatf("%s: lanes opened %0d cycles after the reset ended", what, acc_first - core_release_edge));
    end
    lanes_off();
    if (ctrl_mode != ACCUMULATE || ctrl_cod) set_mode(ACCUMULATE, 1'b0);
    drop_load();
    wait_lanes_idle();
    check_registers();
    clear_errors();
  endtask

  // Take the core reset alone with the lanes offering, then check that no pass restarts
  task automatic core_reset_alone(string what);
    logic [31:0] value;
    longint start;
    int valid_cycles;
    int ready_cycles;
    lanes_random(IDX_UNIFORM, VAL_MIXED, 100, 100);
    assert_reset(1'b1);
    tick(rand_range(RS_TEST, 6, 20));
    reset_stats();
    release_reset(1'b1);

    // watch the stream port through the fill and well after it
    valid_cycles = 0;
    ready_cycles = 0;
    start = cycle;
    while (cycle - start < FILL_CYCLES + 300) begin
      @(negedge clk);
      if (sp_out_valid) valid_cycles++;
      if (sp_in_ready) ready_cycles++;
    end
    if (valid_cycles > 0) fail($sformatf("sp_out_valid high in %0d cycles after the core reset alone from %s", valid_cycles, what));
    if (ready_cycles > 0) fail($sformatf("sp_in_ready high in %0d cycles after the core reset alone from %s", ready_cycles, what));
    note($sformatf("  sp_in_ready and sp_out_valid low for the %0d cycles after the core reset ended", cycle - core_release_edge));
    if (acc_first < 0) fail($sformatf("lanes did not open after the core reset alone from %s", what));
    else if (acc_first - core_release_edge > FILL_CYCLES + 24) fail($sformatf("lanes opened %0d cycles after the core reset alone from %s", acc_first - core_release_edge, what));
    else note($sformatf("  lanes open %0d cycles after the reset ended, %0d updates accepted since", acc_first - core_release_edge, acc_total));
    lanes_off();

    // read CTRL directly, beside the register model
    reg_read(REG_CTRL, value);
    if (value != 32'h0) fail($sformatf("CTRL reads %08h after the core reset alone from %s, expected 0 (ACCUMULATE, CLEAR_ON_DRAIN and format bits clear)", value, what));
    else note("  CTRL reads 00000000 after the reset");
    wait_lanes_idle();
    check_registers();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int id;
    longint start;
    int full;
    int mismatches_seen;

    // DR-4: the AXI phase starts after the core reset has ended
    power_on(1'b1);
    note("resets: lanes offered from the first cycle after the core reset ends, AXI phase still held low");
    lanes_random(IDX_UNIFORM, VAL_MIXED, 100, 100);
    load_pct = 100;
    load_queue.push_back({4{ONE}});
    sink_mode = SINK_ALWAYS;
    reset_stats();
    tick(FILL_CYCLES + 80);
    if (acc_first < 0) fail("no update accepted after the fill while the AXI reset is still held");
    else note($sformatf("  first update accepted %0d cycles after the core reset ended", acc_first - core_release_edge));
    lanes_off();
    drop_load();
    note("resets: start the AXI phase, release the AXI reset, request in its first cycle");
    axi_phase_run = 1'b1;
    tick(10);
    id = tx_new(1'b0, REG_CTRL, 32'h0, 4'h0);
    release_reset(1'b0);
    tx_wait(id);
    if (tx_state[id] != TX_DONE) fail("first AXI read after the reset was lost");
    if (tx_accept_edge[id] - axi_release_edge > 16) fail($sformatf("first AXI read accepted %0d cycles after the AXI reset ended", tx_accept_edge[id] - axi_release_edge));
    note($sformatf("  first AXI read accepted %0d cycles after the AXI reset ended, CTRL %08h", tx_accept_edge[id] - axi_release_edge, tx_rdata[id]));
    wait_lanes_idle();
    read_id();
    check_registers();

    // DR-5: core reset alone in mid-traffic, ACCUMULATE
    note("resets: core reset alone in mid-traffic, requests held on every port");
    reg_read(12'h040, value);
    reg_write(REG_CTRL, 32'h0000_0013);
    set_mode(ACCUMULATE, 1'b1);
    lanes_random(IDX_UNIFORM, VAL_WILD, 100, 100);
    tick(300);
    assert_reset(1'b1);
    tick(2);
    lanes_random(IDX_UNIFORM, VAL_MIXED, 100, 100);
    id = tx_new(1'b0, REG_STATUS, 32'h0, 4'h0);
    tick(rand_range(RS_TEST, 6, 20));
    reset_stats();
    release_reset(1'b1);
    tx_wait(id);
    if (tx_accept_edge[id] - core_release_edge > 16) fail($sformatf("AXI read held over the core reset accepted %0d cycles after it ended", tx_accept_edge[id] - core_release_edge));
    note($sformatf("  AXI read accepted %0d cycles after the core reset ended", tx_accept_edge[id] - core_release_edge));
    tick(FILL_CYCLES + 40);
    if (acc_first < 0) fail("lanes did not open after the fill");
    else begin
      note($sformatf("  first update after the reset accepted %0d cycles after it ended", acc_first - core_release_edge));
      if (acc_first - core_release_edge > FILL_CYCLES + 24) fail("held update accepted late after the fill");
    end
    tick(300);
    lanes_off();
    wait_lanes_idle();
    check_registers();
    drain_pass(1'b0, SINK_RANDOM, 80, "after the core reset in ACCUMULATE");

    // core reset alone from LOAD, beats still offered
    note("resets: core reset alone in a LOAD pass, CTRL holding LOAD, CLEAR_ON_DRAIN and both format bits");
    load_pct = 100;
    push_random_beats(400, VAL_MIXED);
    reg_write(REG_CTRL, 32'h0000_0311);
    start = cycle;
    while (load_beat < 80) begin
      @(negedge clk);
      if (cycle - start > 2000) timeout("load progress");
    end
    core_reset_alone("a LOAD pass");
    drop_load();
    drain_pass(1'b0, SINK_RANDOM, 80, "updates after the core reset in LOAD");

    // core reset alone after a full drain, sink not ready
    note("resets: core reset alone after a full drain with CTRL still DRAIN and the sink not ready");
    lanes_random(IDX_UNIFORM, VAL_MIXED, 80, 80);
    tick(200);
    lanes_off();
    wait_lanes_idle();
    full = drain_passes_full;
    sink_mode = SINK_ALWAYS;
    set_mode(DRAIN, 1'b1);
    start = cycle;
    while (drain_passes_full == full) begin
      @(negedge clk);
      if (cycle - start > 2000) timeout("the full drain before the core reset");
    end
    sink_mode = SINK_STALL;
    tick(20);
    core_reset_alone("a finished DRAIN pass");
    sink_mode = SINK_ALWAYS;
    drain_pass(1'b0, SINK_RANDOM, 80, "updates after the core reset in a finished DRAIN");

    // core reset alone in a drain stalled mid-pass
    note("resets: core reset alone in a DRAIN pass cut short with the sink stalled");
    sink_mode = SINK_RANDOM;
    sink_pct = 80;
    set_mode(DRAIN, 1'b1);
    start = cycle;
    while (!(drain_active && drain_delivered > 50)) begin
      @(negedge clk);
      if (cycle - start > 2000) timeout("drain progress");
    end
    sink_mode = SINK_STALL;
    tick(20);
    note($sformatf("  sink stalled after %0d beats", drain_delivered));
    core_reset_alone("a stalled DRAIN pass");
    sink_mode = SINK_ALWAYS;
    drain_pass(1'b0, SINK_RANDOM, 80, "updates after the core reset in a stalled DRAIN");

    // AXI reset alone in mid-traffic
    note("resets: AXI reset alone in mid-traffic with AXI accesses running");
    lanes_random(IDX_UNIFORM, VAL_WILD, 100, 100);
    reg_write(REG_CTRL, 32'h0000_0013);
    reg_read(12'h100, value);
    tick(200);
    for (int i = 0; i < 6; i++) begin
      void'(tx_new(1'b0, 12'(REG_UPD0_COUNT + 4 * (i % 4)), 32'h0, 4'h0));
      void'(tx_new(1'b1, REG_CTRL, 32'h0000_0010, 4'h1));
    end
    tick(rand_range(RS_TEST, 4, 30));
    assert_reset(1'b0);
    tick(16);
    write_queue.delete();
    read_queue.delete();
    id = tx_new(1'b0, REG_CTRL, 32'h0, 4'h0);
    release_reset(1'b0);
    tx_wait(id);
    if (tx_accept_edge[id] - axi_release_edge > 16) fail("AXI read after the AXI reset accepted late");
    if (tx_rdata[id] != 0) fail($sformatf("CTRL reads %08h after the AXI reset alone, expected 0", tx_rdata[id]));
    note($sformatf("  first AXI read accepted %0d cycles after the AXI reset ended", tx_accept_edge[id] - axi_release_edge));
    tick(200);
    lanes_off();
    wait_lanes_idle();
    note("  counts and error flags kept over the AXI reset");
    check_registers();

    // AXI reset during LOAD
    note("resets: AXI reset alone during a LOAD pass, lanes offered");
    load_pct = 70;
    push_random_beats(300, VAL_MIXED);
    set_mode(LOAD, 1'b0);
    lanes_random(IDX_UNIFORM, VAL_MIXED, 50, 50);
    start = cycle;
    while (load_beat < 60) begin
      @(negedge clk);
      if (cycle - start > 2000) timeout("load progress");
    end
    assert_reset(1'b0);
    tick(12);
    release_reset(1'b0);
    tick(100);
    drop_load();
    lanes_off();
    wait_lanes_idle();
    check_registers();

    // sweep both resets across the AXI edges
    note("resets: core reset alone 0 to 7 core edges after an AXI write, a write and a read in every AXI cycle, lanes offering");
    for (int offset = 0; offset < 8; offset++) begin
      reset_edge_trial(1'b1, offset, REG_CTRL, 1'b0);
      reset_edge_trial(1'b1, offset, REG_ERROR, 1'b0);
    end
    note("resets: the same in a LOAD pass with sp_in_valid high");
    for (int offset = 0; offset < 4; offset++) reset_edge_trial(1'b1, offset, offset % 2 == 0 ? REG_ERROR : REG_CTRL, 1'b1);
    note("resets: AXI reset alone 0 to 7 core edges after an AXI write, a write and a read in every AXI cycle");
    for (int offset = 0; offset < 8; offset++) reset_edge_trial(1'b0, offset, offset % 2 == 0 ? REG_CTRL : REG_ERROR, 1'b0);

    // Repeat the fill with a DRAIN write presented during the reset, so that its pass reads the rows right after the fill
    for (int pass = 1; pass <= 2; pass++) begin
      if (pass == 1) note("resets: core reset alone over 1,024 distinct non-zero words");
      else note("resets: the same with a write of DRAIN presented during the core reset and accepted after it");
      for (int w = 0; w < WORDS; w++) plan_sum[w] = make_double(random_sign(), rand_range(RS_TEST, 0, 2046), {10'(w), 41'(rand64(RS_TEST)), 1'b1});
      load_plan();
      drain_pass(1'b0, SINK_ALWAYS, 100, "the non-zero image before the core reset");
      mismatches_seen = mismatches;
      full = drain_passes_full;
      assert_reset(1'b1);
      tick(rand_range(RS_TEST, 6, 40));
      if (pass == 2) id = tx_new(1'b1, REG_CTRL, {30'h0, DRAIN}, 4'hF);
      sink_mode = SINK_ALWAYS;
      release_reset(1'b1);
      for (int w = 0; w < WORDS; w++) if (image[w] !== 64'h0) fail($sformatf("model word %0d not +0.0 after the core reset", w));
      start = cycle;
      if (pass == 1) begin
        do begin
          tick(8);
          reg_read(REG_STATUS, value);
          if (cycle - start > 600) timeout("STATUS.INIT_DONE after the core reset");
        end while (!value[5] && stall_reason == "");
        note($sformatf("  INIT_DONE read %0d cycles after the core reset ended", cycle - core_release_edge));
        drain_pass(1'b0, SINK_RANDOM, 60, "every word after the +0.0 fill");
      end else begin
        tx_wait(id);
        note($sformatf("  DRAIN write accepted %0d cycles after the core reset ended", tx_accept_edge[id] - core_release_edge));
        reg_read(REG_CTRL, value);
        if (value[1:0] != DRAIN) begin
          fail($sformatf("CTRL reads %08h after a write of DRAIN accepted %0d cycles after the core reset ended", value, tx_accept_edge[id] - core_release_edge));
          reg_write(REG_CTRL, {30'h0, DRAIN});
        end
        while (drain_passes_full == full) begin
          @(negedge clk);
          if (cycle - start > 2000) timeout("the DRAIN pass after the +0.0 fill");
        end
        note($sformatf("  pass after the fill: first beat %0d cycles after the core reset ended, 256 beats", drain_first_edge - core_release_edge));
        set_mode(ACCUMULATE, 1'b0);
      end
      if (mismatches != mismatches_seen) fail($sformatf("%0d of 1,024 words not +0.0 after the fill that follows the core reset", mismatches - mismatches_seen));
      check_counts();
    end
    final_drain("resets");
  endtask

  // Queue a table of updates: lane, word and addend
  function automatic void push_table(logic [74:0] table_rows []);
    foreach (table_rows[i]) push_update(table_rows[i][74], table_rows[i][73:64], table_rows[i][63:0], 0, 0);
  endfunction

  // Compare model words with hand-computed sums, as a check of the model itself
  function automatic void expect_table(logic [73:0] table_rows []);
    foreach (table_rows[i]) begin
      if (image[table_rows[i][73:64]] !== table_rows[i][63:0])
        fail($sformatf("model check: word %0d is %016h, expected %016h", table_rows[i][73:64], image[table_rows[i][73:64]], table_rows[i][63:0]));
    end
  endfunction

  // Run AXI accesses one after the other: write flag, address, data and strobes
  task automatic run_accesses(logic [48:0] list []);
    int id;
    foreach (list[i]) begin
      id = tx_new(list[i][48], list[i][47:36], list[i][35:4], list[i][3:0]);
      tx_wait(id);
    end
  endtask

  task automatic fp_flags(logic [3:0] expected, string what);
    logic [31:0] value;
    wait_lanes_idle();
    reg_read(REG_ERROR, value);
    if (value[3:0] != expected) fail($sformatf("%s: ERROR reads %04b, expected %04b", what, value[3:0], expected));
    if (exp_err != expected) fail($sformatf("%s: model flags %04b, expected %04b", what, exp_err, expected));
    if (expected != 0) begin
      reg_write(REG_ERROR, {28'h0, expected});
      reg_read(REG_ERROR, value);
      if (value[3:0] != 0) fail($sformatf("%s: ERROR reads %04b after W1C", what, value[3:0]));
    end
  endtask

  // Give m * 2^(scale - 1075) for m below 2^53 and scale from 1 up, which is always exact
  function automatic logic [63:0] exact_value(bit sign, int scale, logic [52:0] m);
    int top;
    if (m == 53'h0) return 64'h0;
    top = 52;
    while (!m[top]) top--;
    if (scale + top - 52 >= 1) return {sign, 11'(scale + top - 52), 52'(m << (52 - top))};
    return {sign, 11'h000, 52'(m << (scale - 1))};
  endfunction

  // Tell a tie from the exact rounding error of the model's sum (two-sum), for the progress notes only
  function automatic bit rounding_tie(logic [63:0] a, logic [63:0] b);
    logic [63:0] sum;
    logic [63:0] error;
    real back;
    bit invalid;
    bit overflow;
    sum = fp_add(a, b, invalid, overflow);
    if (!is_finite(a) || !is_finite(b) || !is_finite(sum) || sum[62:52] < 3) return 1'b0;
    back = $bitstoreal(sum) - $bitstoreal(a);
    error = $realtobits(($bitstoreal(a) - ($bitstoreal(sum) - back)) + ($bitstoreal(b) - back));
    if (error[62:0] == exact_value(1'b0, sum[62:52] - 1, 53'h1)) return 1'b1;
    return sum[51:0] == 52'h0 && error[63] != sum[63] && error[62:0] == exact_value(1'b0, sum[62:52] - 2, 53'h1);
  endfunction

  function automatic bit random_sign();
    return rand_below(RS_TEST, 2) == 1;
  endfunction

  // Draw a fraction with a few set bits or with runs of ones
  function automatic logic [51:0] sparse_fraction();
    logic [51:0] fraction;
    fraction = 52'h0;
    case (rand_below(RS_TEST, 6))
      0: fraction = 52'h0;
      1: fraction = {52{1'b1}};
      2: fraction = {52{1'b1}} << rand_below(RS_TEST, 52);
      3: fraction = {52{1'b1}} >> rand_below(RS_TEST, 52);
      default: repeat (rand_range(RS_TEST, 1, 3)) fraction[rand_below(RS_TEST, 52)] = 1'b1;
    endcase
    return fraction;
  endfunction

  // Draw a fraction for the larger operand, often near a carry or a power of two
  function automatic logic [51:0] styled_fraction();
    case (rand_below(RS_TEST, 5))
      0: return {8'hFF, 44'(rand64(RS_TEST))};
      1: return {8'h00, 44'(rand64(RS_TEST))};
      2: return {52{1'b1}} ^ 52'(rand_below(RS_TEST, 4));
      3: return 52'(rand_below(RS_TEST, 4));
      default: return 52'(rand64(RS_TEST));
    endcase
  endfunction

  // Draw a value below 2^bits with its top bit set
  function automatic logic [52:0] random_bits(int bits);
    logic [52:0] value;
    if (bits <= 0) return 53'h0;
    value = 53'(rand64(RS_TEST)) & ((53'h1 << bits) - 53'h1);
    value[bits - 1] = 1'b1;
    return value;
  endfunction

  // List every shift with a half bit near the rounding point and one lone bit below it
  function automatic void make_sticky_cases();
    int half;
    int previous;
    sticky_cases.delete();
    for (int shift = 0; shift <= 72; shift++) begin
      previous = -1;
      for (int offset = -2; offset <= 0; offset++) begin
        half = shift + offset > 52 ? 52 : shift + offset;
        if (half < 0 || half == previous) continue;
        previous = half;
        for (int lone = -1; lone < half; lone++) sticky_cases.push_back((shift << 16) | (half << 8) | (lone + 1));
      end
    end
  endfunction

  // Set the smaller operand's half bit and lone bit, every case once as an addition and once as a subtraction
  function automatic void sticky_case(int index, output logic [63:0] first, output logic [63:0] second);
    int entry;
    int shift;
    int half;
    int lone;
    int exponent;
    bit sign;
    bit subtract;
    logic [51:0] fraction;
    entry = sticky_cases[index % sticky_cases.size()];
    subtract = (index / sticky_cases.size() + index) % 2 == 1;
    shift = entry >> 16;
    half = (entry >> 8) & 255;
    lone = (entry & 255) - 1;
    fraction = 52'h0;
    if (half < 52) fraction = ((52'(rand64(RS_TEST)) >> (half + 1)) << (half + 1)) | (52'h1 << half);
    if (lone >= 0) fraction[lone] = 1'b1;
    exponent = rand_range(RS_TEST, shift + 1, 2046);
    sign = random_sign();
    first = {sign, 11'(exponent), styled_fraction()};
    second = {sign ^ subtract, 11'(exponent - shift), fraction};
  endfunction

  // Sweep the exponent difference from 0 to 79, then far apart, with random and sparse fractions
  function automatic void shift_case(int index, output logic [63:0] first, output logic [63:0] second);
    int shift;
    int exponent;
    logic [51:0] fraction_a;
    logic [51:0] fraction_b;
    shift = index % 84;
    if (shift >= 80) shift = rand_range(RS_TEST, 80, 2045);
    fraction_a = chance(RS_TEST, 50) ? 52'(rand64(RS_TEST)) : sparse_fraction();
    fraction_b = chance(RS_TEST, 50) ? 52'(rand64(RS_TEST)) : sparse_fraction();
    exponent = rand_range(RS_TEST, shift + 1, 2046);
    first = {random_sign(), 11'(exponent), fraction_a};
    second = {random_sign(), 11'(exponent - shift), fraction_b};

    // take a subnormal as the smaller operand, which sits at the scale of exponent 1
    if (shift > 0 && chance(RS_TEST, 10)) begin
      first[62:52] = 11'(shift + 1);
      second[62:52] = 11'h000;
      second[0] = 1'b1;
    end
  endfunction

  // Cancel down to below, at or just above the smallest normal, checking the model against the exact difference
  function automatic void cancel_case(int index, output logic [63:0] first, output logic [63:0] second);
    int bits;
    int exponent;
    int pick;
    bit sign;
    bit invalid;
    bit overflow;
    logic [51:0] fraction_a;
    logic [51:0] fraction_b;
    logic [52:0] low;
    logic [63:0] exact;
    logic [63:0] sum;
    bits = rand_range(RS_TEST, 0, 53);
    pick = rand_below(RS_TEST, 10);
    if (pick < 6) exponent = 53 - bits + rand_range(RS_TEST, -4, 3);
    else if (pick < 8) exponent = rand_range(RS_TEST, 1, 4);
    else exponent = rand_range(RS_TEST, 1, 64);
    if (exponent < 1) exponent = 1;
    sign = random_sign();
    case (index % 3)
      0: begin
        // one exponent, fractions that differ below bit bits
        fraction_a = 52'(rand64(RS_TEST));
        fraction_b = fraction_a ^ 52'(random_bits(bits > 52 ? 52 : bits));
        first = {sign, 11'(exponent), fraction_a};
        second = {!sign, 11'(exponent), fraction_b};
        if (fraction_a >= fraction_b) exact = exact_value(sign, exponent, 53'(fraction_a - fraction_b));
        else exact = exact_value(!sign, exponent, 53'(fraction_b - fraction_a));
      end
      1: begin
        // exponents one apart, the smaller just below the larger's power of two
        if (exponent < 2) exponent = 2;
        fraction_a = 52'(random_bits(rand_range(RS_TEST, 0, bits < 2 ? 0 : (bits > 53 ? 51 : bits - 2))));
        low = random_bits(bits < 1 ? 0 : (bits > 52 ? 51 : bits - 1));
        fraction_b = {52{1'b1}} - 52'(low);
        first = {sign, 11'(exponent), fraction_a};
        second = {!sign, 11'(exponent - 1), fraction_b};
        exact = exact_value(sign, exponent - 1, {fraction_a, 1'b1} + low);
      end
      default: begin
        // smallest normal exponent against a subnormal
        fraction_a = 52'(random_bits(rand_range(RS_TEST, 0, bits > 51 ? 51 : bits)));
        low = random_bits(rand_range(RS_TEST, 0, bits > 51 ? 51 : bits));
        fraction_b = {52{1'b1}} - 52'(low);
        first = {sign, 11'h001, fraction_a};
        second = {!sign, 11'h000, fraction_b};
        exact = exact_value(sign, 1, 53'(fraction_a) + low + 53'h1);
      end
    endcase
    sum = fp_add(first, second, invalid, overflow);
    if (sum !== exact) fail($sformatf("model check: %016h + %016h gives %016h, exact difference %016h", first, second, sum, exact));
  endfunction

  // Put the smaller operand's lowest set bit just below, at or just above the rounding point
  function automatic void tie_case(int index, output logic [63:0] first, output logic [63:0] second);
    int shift;
    int lowest;
    int exponent;
    logic [51:0] fraction;
    shift = index % 57;
    lowest = shift - 2 + (index / 57) % 3;
    if (lowest < 0) lowest = 0;
    if (lowest > 52) lowest = 52;
    fraction = 52'h0;
    if (lowest < 52) fraction = ((52'(rand64(RS_TEST)) >> (lowest + 1)) << (lowest + 1)) | (52'h1 << lowest);
    exponent = rand_range(RS_TEST, shift + 1, 2046);
    first = {random_sign(), 11'(exponent), chance(RS_TEST, 50) ? styled_fraction() : 52'(rand64(RS_TEST))};
    second = {random_sign(), 11'(exponent - shift), fraction};
  endfunction

  // Add subnormals to each other and to small normals, often carrying into the normal range
  function automatic void subnormal_case(int index, output logic [63:0] first, output logic [63:0] second);
    bit sign;
    logic [51:0] fraction;
    sign = random_sign();
    fraction = 52'(rand64(RS_TEST));
    case (index % 5)
      0: begin
        // two subnormals whose sum reaches the smallest normal
        fraction[51] = 1'b1;
        first = {sign, 11'h000, fraction};
        second = {sign, 11'h000, 52'(53'h10_0000_0000_0000 - 53'(fraction) + 53'(rand64(RS_TEST) % longint'(fraction)))};
      end
      1: begin
        first = {sign, 11'h000, fraction >> rand_below(RS_TEST, 52)};
        second = {sign, 11'h000, 52'(rand64(RS_TEST)) >> rand_below(RS_TEST, 52)};
      end
      2: begin
        first = {sign, 11'h000, fraction};
        second = {!sign, 11'h000, fraction ^ 52'(random_bits(rand_range(RS_TEST, 0, 52)))};
      end
      3: begin
        first = {sign, 11'(rand_range(RS_TEST, 1, 2)), fraction};
        second = {random_sign(), 11'h000, 52'(rand64(RS_TEST)) >> rand_below(RS_TEST, 52)};
      end
      default: begin
        first = {sign, 11'(rand_range(RS_TEST, 1, 60)), chance(RS_TEST, 50) ? fraction : sparse_fraction()};
        second = {random_sign(), 11'h000, chance(RS_TEST, 50) ? 52'(rand64(RS_TEST)) >> rand_below(RS_TEST, 52) : sparse_fraction()};
      end
    endcase
  endfunction

  // Add to values at the largest finite value, stepping across the overflow boundary
  function automatic void overflow_case(int index, output logic [63:0] first, output logic [63:0] second);
    bit sign;
    logic [51:0] fraction;
    sign = random_sign();
    fraction = {52{1'b1}} ^ (52'(rand64(RS_TEST)) & ((52'h1 << rand_below(RS_TEST, 9)) - 52'h1));
    first = {sign, 11'd2046, fraction};
    second = {chance(RS_TEST, 75) ? sign : !sign, 11'(2046 - index % 61), chance(RS_TEST, 50) ? 52'(rand64(RS_TEST)) : sparse_fraction()};

    // largest finite plus half an ulp, just under half an ulp, one ulp, and the negative ulp
    first = index % WORDS < 4 ? MAX_FINITE : first;
    case (index % WORDS)
      0: second = make_double(1'b0, 1993, 52'h0);
      1: second = make_double(1'b0, 1992, {52{1'b1}});
      2: second = make_double(1'b0, 1994, 52'h0);
      3: begin
        first = {1'b1, MAX_FINITE[62:0]};
        second = make_double(1'b1, 1994, 52'h0);
      end
      default: ;
    endcase
  endfunction

  function automatic void plan_case(int plan, int index, output logic [63:0] first, output logic [63:0] second);
    case (plan)
      PLAN_STICKY: sticky_case(index, first, second);
      PLAN_SHIFT: shift_case(index, first, second);
      PLAN_CANCEL: cancel_case(index, first, second);
      PLAN_TIES: tie_case(index, first, second);
      PLAN_SUBNORMAL: subnormal_case(index, first, second);
      default: overflow_case(index, first, second);
    endcase
  endfunction

  // Load one running sum per word, add one update to each, then drain and compare every word
  task automatic fp_round(int plan, int round, string what);
    logic [63:0] first;
    logic [63:0] second;
    int subnormal;
    int zero;
    int infinite;
    plan_ties = 0;
    for (int w = 0; w < WORDS; w++) begin
      plan_case(plan, round * WORDS + w, first, second);
      plan_sum[w] = random_sign() ? first : second;
      plan_addend[w] = plan_sum[w] == first ? second : first;
      if (rounding_tie(first, second)) plan_ties++;
    end
    load_plan();

    // send banks 0 and 1 on one lane and banks 2 and 3 on the other, swapped every other round
    lanes_queue(100, 100);
    for (int w = 0; w < WORDS; w++) push_update((w / 2 % 2) ^ (round % 2), 10'(w), plan_addend[w], 0, 0);
    wait_lanes_idle();

    // count the kinds of sums in the model
    subnormal = 0;
    zero = 0;
    infinite = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (image[w][62:52] == 11'h000 && image[w][51:0] != 52'h0) subnormal++;
      if (image[w][62:0] == 63'h0) zero++;
      if (is_inf(image[w])) infinite++;
    end
    note($sformatf("  %s round %0d: %0d ties, %0d subnormal, %0d zero and %0d infinite sums", what, round, plan_ties, subnormal, zero, infinite));
    drain_pass(1'b0, SINK_ALWAYS, 100, $sformatf("%s round %0d", what, round));
    check_error();
    clear_errors();
  endtask

  task automatic test_fp();
    logic [78:0] bank_cases [24];
    logic [255:0] beat;
    logic [63:0] x;
    logic [63:0] half;
    int rounds;

    // flags, lane, word and addend, two updates per case on words 44 to 55, banks 0 to 3 in turn
    bank_cases = '{
      {ERR_OVERFLOW, 1'b0, 10'd44, MAX_FINITE},
      {ERR_OVERFLOW, 1'b1, 10'd44, MAX_FINITE},
      {ERR_OVERFLOW, 1'b1, 10'd45, 64'hFFEF_FFFF_FFFF_FFFF},
      {ERR_OVERFLOW, 1'b0, 10'd45, 64'hFFEF_FFFF_FFFF_FFFF},
      {ERR_OVERFLOW, 1'b0, 10'd46, MAX_FINITE},
      {ERR_OVERFLOW, 1'b0, 10'd46, 64'h7C90_0000_0000_0000},
      {ERR_OVERFLOW, 1'b1, 10'd47, 64'hFFEF_FFFF_FFFF_FFFF},
      {ERR_OVERFLOW, 1'b1, 10'd47, 64'hFCA0_0000_0000_0000},
      {ERR_INVALID, 1'b0, 10'd48, POS_INF},
      {ERR_INVALID, 1'b1, 10'd48, NEG_INF},
      {ERR_INVALID, 1'b1, 10'd49, NEG_INF},
      {ERR_INVALID, 1'b0, 10'd49, POS_INF},
      {ERR_INVALID, 1'b1, 10'd50, POS_INF},
      {ERR_INVALID, 1'b1, 10'd50, NEG_INF},
      {ERR_INVALID, 1'b0, 10'd51, NEG_INF},
      {ERR_INVALID, 1'b0, 10'd51, POS_INF},
      {4'b0000, 1'b0, 10'd52, NEG_INF},
      {4'b0000, 1'b1, 10'd52, 64'h7FF0_0000_0000_0001},
      {4'b0000, 1'b1, 10'd53, POS_INF},
      {4'b0000, 1'b0, 10'd53, 64'hFFF8_0000_0000_0001},
      {4'b0000, 1'b0, 10'd54, MAX_FINITE},
      {4'b0000, 1'b0, 10'd54, 64'h7FF4_0000_0000_0000},
      {4'b0000, 1'b1, 10'd55, 64'hFFEF_FFFF_FFFF_FFFF},
      {4'b0000, 1'b1, 10'd55, 64'hFFF8_0000_0000_0000}};
    power_on(1'b0);

    note("fp: load signed zeros, a largest subnormal and NaNs with payloads");
    load_pct = 100;
    for (int k = 0; k < BEATS; k++) begin
      beat = '0;
      if (k == 0) beat = {64'h0, NEG_ZERO, 64'h000F_FFFF_FFFF_FFFF, 64'h0};
      if (k == 1) beat = {64'h0, 64'h0, 64'h7FF8_0000_0000_0456, 64'h7FF4_0000_0000_0123};
      if (k == 2) beat = {64'h0, 64'h0, 64'h0, NEG_ZERO};
      load_queue.push_back(beat);
    end
    set_mode(LOAD, 1'b0);
    while (load_beat < BEATS) @(negedge clk);
    tick(8);
    set_mode(ACCUMULATE, 1'b0);
    lanes_queue(100, 100);

    note("fp: subnormal sums, signed zeros, x + -x, rounding ties");
    for (int i = 0; i < 10; i++) push_update(i % 2, 10'd0, 64'h0000_0000_0000_0001, 0, 0);
    push_table('{
      {1'b0, 10'd1, 64'h0000_0000_0000_0001},
      {1'b0, 10'd1, 64'h8000_0000_0000_0001},
      {1'b0, 10'd1, 64'h800F_FFFF_FFFF_FFFF},
      {1'b1, 10'd16, 64'h0018_0000_0000_0000},
      {1'b1, 10'd16, 64'h8014_0000_0000_0000},
      {1'b0, 10'd2, NEG_ZERO},
      {1'b1, 10'd8, 64'h0},
      {1'b0, 10'd17, NEG_ZERO},
      {1'b0, 10'd18, 64'hC01D_0000_0000_0000},
      {1'b0, 10'd18, 64'h401D_0000_0000_0000},
      {1'b1, 10'd19, 64'hC01D_0000_0000_0000},
      {1'b0, 10'd19, 64'h401D_0000_0000_0000},
      {1'b0, 10'd20, ONE},
      {1'b0, 10'd20, 64'h3CA0_0000_0000_0000},
      {1'b1, 10'd21, 64'h3FF0_0000_0000_0001},
      {1'b1, 10'd21, 64'h3CA0_0000_0000_0000},
      {1'b0, 10'd22, TWO_POW_53},
      {1'b0, 10'd22, ONE},
      {1'b1, 10'd23, 64'h4340_0000_0000_0001},
      {1'b1, 10'd23, ONE},
      {1'b0, 10'd24, 64'hBFF0_0000_0000_0000},
      {1'b0, 10'd24, 64'hBCA0_0000_0000_0000},
      {1'b1, 10'd25, 64'h3FF0_0000_0000_0001},
      {1'b1, 10'd25, 64'hBFF0_0000_0000_0000},
      {1'b0, 10'd26, 64'h7E37_E43C_8800_759C},
      {1'b1, 10'd26, 64'h01A5_6E1F_C2F8_F359}});
    for (int i = 0; i < 16; i++) begin
      x = gen_value(RS_TEST, VAL_MIXED);
      half = {rand_below(RS_TEST, 2) == 1 ? ~x[63] : x[63], x[62:52] - 11'd53, 52'h0};
      push_update(i % 2, 10'(64 + i), x, 0, 0);
      push_update((i + 1) % 2, 10'(64 + i), half, 0, 0);
      push_update(i % 2, 10'(80 + i), {x[63:1], 1'b1}, 0, 0);
      push_update((i + 1) % 2, 10'(80 + i), half, 0, 0);
    end
    for (int i = 0; i < 320; i++) push_update(rand_below(RS_TEST, 2), 10'(96 + rand_below(RS_TEST, 16)), gen_value(RS_TEST, VAL_SUBNORMAL), 0, 0);
    fp_flags(4'b0000, "finite sums");
    // ten smallest subnormals, largest subnormal up to normal and back to zero, normal minus
    // normal into the subnormal range, signed zeros, x + -x, ties to even, 1e300 + 1e-300
    expect_table('{
      {10'd0, 64'h0000_0000_0000_000A},
      {10'd1, 64'h0},
      {10'd16, 64'h0004_0000_0000_0000},
      {10'd2, NEG_ZERO},
      {10'd8, 64'h0},
      {10'd17, 64'h0},
      {10'd18, 64'h0},
      {10'd19, 64'h0},
      {10'd20, ONE},
      {10'd21, 64'h3FF0_0000_0000_0002},
      {10'd22, TWO_POW_53},
      {10'd23, 64'h4340_0000_0000_0002},
      {10'd24, 64'hBFF0_0000_0000_0000},
      {10'd25, 64'h3CB0_0000_0000_0000},
      {10'd26, 64'h7E37_E43C_8800_759C}});

    note("fp: overflow to both infinities and at the rounding boundary");
    push_table('{
      {1'b0, 10'd32, MAX_FINITE},
      {1'b1, 10'd32, MAX_FINITE},
      {1'b0, 10'd33, 64'hFFEF_FFFF_FFFF_FFFF},
      {1'b0, 10'd33, 64'hFFEF_FFFF_FFFF_FFFF},
      {1'b1, 10'd34, MAX_FINITE},
      {1'b1, 10'd34, 64'h7C90_0000_0000_0000},
      {1'b0, 10'd35, MAX_FINITE},
      {1'b0, 10'd35, 64'h7C8F_FFFF_FFFF_FFFF},
      {1'b1, 10'd36, MAX_FINITE},
      {1'b0, 10'd36, MAX_FINITE}});
    fp_flags(ERR_OVERFLOW, "overflow");

    // MAX + MAX, -MAX - MAX, MAX + half an ulp, MAX + less than half an ulp
    expect_table('{
      {10'd32, POS_INF},
      {10'd33, NEG_INF},
      {10'd34, POS_INF},
      {10'd35, MAX_FINITE}});

    note("fp: infinity plus finite, then infinity minus infinity");
    push_update(1, 10'd36, ONE, 0, 0);
    push_update(0, 10'd32, {1'b1, MAX_FINITE[62:0]}, 0, 0);
    fp_flags(4'b0000, "infinity plus finite");
    push_update(0, 10'd36, NEG_INF, 0, 0);
    fp_flags(ERR_INVALID, "infinity minus infinity");
    expect_table('{{10'd36, CANONICAL_NAN}});

    note("fp: overflow, infinity minus infinity and a NaN operand alone on a word of every bank");
    for (int i = 0; i < 24; i += 2) begin
      push_update(bank_cases[i][74], bank_cases[i][73:64], bank_cases[i][63:0], 0, 0);
      push_update(bank_cases[i + 1][74], bank_cases[i + 1][73:64], bank_cases[i + 1][63:0], 0, 0);
      fp_flags(bank_cases[i][78:75], $sformatf("word %0d on bank %0d", bank_cases[i][73:64], bank_cases[i][65:64]));
    end
    note("  words 44 to 55, one case at a time, ERROR read and cleared after each");

    // MAX + MAX, -MAX - MAX, MAX + half an ulp, -MAX - one ulp, infinity minus infinity,
    // and infinities and the largest finite value beside NaNs
    expect_table('{
      {10'd44, POS_INF},
      {10'd45, NEG_INF},
      {10'd46, POS_INF},
      {10'd47, NEG_INF},
      {10'd48, CANONICAL_NAN},
      {10'd49, CANONICAL_NAN},
      {10'd50, CANONICAL_NAN},
      {10'd51, CANONICAL_NAN},
      {10'd52, CANONICAL_NAN},
      {10'd53, CANONICAL_NAN},
      {10'd54, CANONICAL_NAN},
      {10'd55, CANONICAL_NAN}});

    note("fp: NaN operands with payloads");
    push_table('{
      {1'b0, 10'd40, ONE},
      {1'b0, 10'd40, 64'h7FF0_0000_0000_0001},
      {1'b1, 10'd41, 64'h4000_0000_0000_0000},
      {1'b1, 10'd41, 64'hFFF8_0000_00AB_CDEF},
      {1'b0, 10'd4, ONE},
      {1'b1, 10'd42, POS_INF},
      {1'b1, 10'd42, 64'h7FF8_0000_0000_0001},
      {1'b0, 10'd43, 64'hFFF0_0000_0000_0009},
      {1'b1, 10'd43, NEG_INF}});
    fp_flags(4'b0000, "NaN operands");

    // 1 + signalling NaN, 2 + negative quiet NaN with payload, loaded signalling NaN + 1,
    // inf + NaN, NaN + -inf, and a loaded NaN that is never added
    expect_table('{
      {10'd40, CANONICAL_NAN},
      {10'd41, CANONICAL_NAN},
      {10'd4, CANONICAL_NAN},
      {10'd42, CANONICAL_NAN},
      {10'd43, CANONICAL_NAN},
      {10'd5, 64'h7FF8_0000_0000_0456}});

    note("fp: random bit patterns over every exponent range");
    for (int i = 0; i < 1500; i++) push_update(rand_below(RS_TEST, 2), 10'(128 + rand_below(RS_TEST, 64)), gen_value(RS_TEST, VAL_WILD), 0, 0);
    for (int i = 0; i < 1500; i++) push_update(rand_below(RS_TEST, 2), 10'(256 + rand_below(RS_TEST, 256)), gen_value(RS_TEST, VAL_MIXED), 0, 0);
    for (int i = 0; i < 1500; i++) push_update(rand_below(RS_TEST, 2), 10'(512 + rand_below(RS_TEST, 128)), gen_value(RS_TEST, VAL_SUBNORMAL), 0, 0);
    wait_lanes_idle();
    check_error();
    clear_errors();
    final_drain("fp");

    // targeted additions, one per word, loaded and drained in bulk
    make_sticky_cases();
    rounds = (2 * sticky_cases.size() + WORDS - 1) / WORDS;
    note($sformatf("fp: half and lone bits of the smaller operand around the rounding point, %0d cases added and subtracted",
                   sticky_cases.size()));
    for (int r = 0; r < rounds; r++) fp_round(PLAN_STICKY, r, "sticky");
    note("fp: exponent difference 0 to 79 and far beyond, random and sparse fractions");
    for (int r = 0; r < 4; r++) fp_round(PLAN_SHIFT, r, "shift");
    note("fp: near cancellation into the subnormal range and just above it");
    for (int r = 0; r < 4; r++) fp_round(PLAN_CANCEL, r, "cancel");
    note("fp: ties to even at every shift");
    for (int r = 0; r < 3; r++) fp_round(PLAN_TIES, r, "ties");
    note("fp: subnormal sums, some carrying into the normal range");
    fp_round(PLAN_SUBNORMAL, 0, "subnormal");
    note("fp: sums at the largest finite value, rounding into overflow");
    fp_round(PLAN_OVERFLOW, 0, "overflow");
    check_registers();
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] resp;
    int wid;
    int rid;
    int same;
    int tag;
    logic [9:0] word;
    bit level [24];
    longint offset_edges [24];
    bit seen_clear;
    string pattern;
    power_on(1'b0);

    // The edge monitor checks every read and response below against the register model
    note("axi: ID, CTRL fields, unused bits and strobes");
    read_id();
    run_accesses('{
      {1'b1, REG_CTRL, 32'hFFFF_FFFC, 4'hF},
      {1'b0, REG_CTRL, 32'h0, 4'h0},
      {1'b1, REG_CTRL, 32'h0000_0010, 4'hF},
      {1'b0, REG_CTRL, 32'h0, 4'h0},
      {1'b1, REG_CTRL, 32'h0000_0300, 4'h2},
      {1'b0, REG_CTRL, 32'h0, 4'h0},
      {1'b1, REG_CTRL, 32'h0000_0000, 4'h0},
      {1'b0, REG_CTRL, 32'h0, 4'h0},
      {1'b1, REG_CTRL, 32'hFFFF_FC00, 4'hD},
      {1'b0, REG_CTRL, 32'h0, 4'h0},
      {1'b1, REG_CTRL, 32'h0000_0000, 4'h3},
      {1'b0, REG_CTRL, 32'h0, 4'h0}});

    note("axi: address bits 1:0 ignored");
    run_accesses('{
      {1'b1, 12'h007, 32'h0000_0010, 4'hF},
      {1'b0, 12'h005, 32'h0, 4'h0},
      {1'b0, 12'h006, 32'h0, 4'h0},
      {1'b0, 12'h01F, 32'h0, 4'h0},
      {1'b0, 12'h002, 32'h0, 4'h0},
      {1'b1, REG_CTRL, 32'h0, 4'hF}});

    note("axi: writes to read-only registers are ignored with OKAY");
    run_accesses('{
      {1'b1, REG_ID, 32'hFFFF_FFFF, 4'hF},
      {1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF},
      {1'b1, REG_UPD0_COUNT, 32'h1234_5678, 4'hF},
      {1'b1, REG_UPD1_COUNT, 32'h1234_5678, 4'hF},
      {1'b1, REG_LOAD_COUNT, 32'h1234_5678, 4'hF},
      {1'b1, REG_DRAIN_COUNT, 32'h1234_5678, 4'hF}});
    read_id();
    tick(10);
    check_registers();

    note("axi: MODE = 3 sets BAD_MODE, keeps MODE and writes the other fields");
    run_accesses('{
      {1'b1, REG_CTRL, 32'h0000_0013, 4'hF},
      {1'b0, REG_CTRL, 32'h0, 4'h0}});
    check_error();
    run_accesses('{
      {1'b1, REG_CTRL, 32'h0000_0003, 4'hF},
      {1'b0, REG_CTRL, 32'h0, 4'h0}});
    check_error();

    note("axi: offsets above 0x01C get SLVERR, read as 0 and change only BAD_ADDRESS");
    run_accesses('{
      {1'b0, 12'h020, 32'h0, 4'h0},
      {1'b0, 12'h024, 32'h0, 4'h0},
      {1'b0, 12'h7FC, 32'h0, 4'h0},
      {1'b0, 12'hFFF, 32'h0, 4'h0},
      {1'b1, 12'h020, 32'hFFFF_FFFF, 4'hF},
      {1'b1, 12'h800, 32'hFFFF_FFFF, 4'hF},
      {1'b1, 12'hFFC, 32'h0000_0001, 4'hF}});
    check_registers();
    reg_read(REG_CTRL, value);

    note("axi: W1C with partial strobes");
    run_accesses('{{1'b1, REG_ERROR, 32'hFFFF_FF00, 4'hE}});
    check_error();
    run_accesses('{{1'b1, REG_ERROR, 32'h0000_0008, 4'h1}});
    check_error();
    run_accesses('{{1'b1, REG_ERROR, 32'h0000_0004, 4'h1}});
    check_error();

    note("axi: a read and a write in the same cycle");
    same = 0;
    for (int i = 0; i < 8; i++) begin
      tick(rand_below(RS_TEST, 3));
      wid = tx_new(1'b1, REG_CTRL, {27'h0, i[0], 4'h0}, 4'hF);
      rid = tx_new(1'b0, REG_CTRL, 32'h0, 4'h0);
      tx_wait(wid);
      tx_wait(rid);
      if (tx_accept_edge[wid] == tx_accept_edge[rid]) same++;
    end
    note($sformatf("  %0d of 8 read and write pairs accepted in one cycle", same));
    if (same == 0) note("  NOTE the unit never accepted a read and a write in one cycle");

    note("axi: BAD_ADDRESS read in the same cycle as its W1C stays set");
    same = 0;
    for (int i = 0; i < 6; i++) begin
      reg_read(12'h040, value);
      tick(rand_below(RS_TEST, 3));
      wid = tx_new(1'b1, REG_ERROR, 32'h0000_0008, 4'h1);
      rid = tx_new(1'b0, 12'h044, 32'h0, 4'h0);
      tx_wait(wid);
      tx_wait(rid);
      reg_read(REG_ERROR, value);
      if (tx_accept_edge[wid] == tx_accept_edge[rid]) begin
        same++;
        if (!value[3]) fail("BAD_ADDRESS cleared by a W1C in the same cycle as the access that sets it");
      end
      check_error();
      clear_errors();
    end
    note($sformatf("  %0d of 6 W1C and unmapped read pairs accepted in one cycle", same));
    if (same == 0) note("  NOTE the same-cycle W1C race could not be produced");

    note("axi: OVERFLOW events running while W1C clears it");
    lanes_queue(100, 100);
    for (int i = 0; i < 300; i++) begin
      push_update(i % 2, 10'(2 * i), MAX_FINITE, 0, 0);
      push_update(i % 2, 10'(2 * i), MAX_FINITE, 0, 0);
    end
    tick(40);
    for (int i = 0; i < 8; i++) begin
      axi_write(REG_ERROR, 32'h2, 4'h1, resp);
      reg_read(REG_ERROR, value);
    end
    wait_lanes_idle();
    reg_read(REG_ERROR, value);
    if (!err_known[1]) note("  NOTE the overflow stream ended before the last W1C");
    else if (!value[1]) fail("OVERFLOW clear after events that followed the last W1C");
    check_error();
    clear_errors();
    check_error();

    note("axi: W1C of OVERFLOW swept across the cycle of one overflow event");
    for (int d = 0; d < 24; d++) begin
      word = 10'(700 + d);
      tag = new_tag();
      push_update(0, word, MAX_FINITE, 0, 0);
      wait_lanes_idle();
      clear_errors();
      push_update(1, word, MAX_FINITE, tag, 0);
      while (tag_edge[tag] < 0) @(negedge clk);
      tick(d);
      wid = tx_new(1'b1, REG_ERROR, 32'h2, 4'h1);
      tx_wait(wid);
      tick(60);
      reg_read(REG_ERROR, value);
      level[d] = value[1];
      offset_edges[d] = tx_accept_edge[wid] - tag_edge[tag];
    end
    seen_clear = 1'b0;
    pattern = "";
    for (int d = 0; d < 24; d++) begin
      pattern = {pattern, level[d] ? "1" : "0"};
      if (!level[d]) seen_clear = 1'b1;
      else if (seen_clear) fail($sformatf("OVERFLOW kept after a W1C %0d cycles after the update but cleared by an earlier one", offset_edges[d]));
    end
    note($sformatf("  OVERFLOW after W1C at %0d to %0d cycles past the update: %s", offset_edges[0], offset_edges[23], pattern));
    if (!seen_clear) fail("W1C never cleared OVERFLOW, even long after the event");
    if (!level[0]) fail("OVERFLOW lost when the W1C came before the addition finished");
    clear_errors();

    note("axi: back-pressured B and R with random accesses");
    bready_pct = 30;
    rready_pct = 30;
    for (int i = 0; i < 60; i++) begin
      case (rand_below(RS_TEST, 5))
        0: reg_write(REG_CTRL, {27'h0, rand_below(RS_TEST, 2) == 1, 4'h0});
        1: axi_read(12'(4 * rand_below(RS_TEST, 12)), value, resp);
        2: axi_write(REG_ERROR, 32'hC, 4'h1, resp);
        3: axi_read(REG_CTRL, value, resp);
        default: axi_write(12'(4 * rand_below(RS_TEST, 16)), 32'(rand64(RS_TEST)), 4'(rand_below(RS_TEST, 16)) & 4'hE, resp);
      endcase
    end
    note("axi: a second write offered while the first response is held back");
    bready_pct = 0;
    axi_write_pipeline = 1'b1;
    wid = tx_new(1'b1, REG_CTRL, 32'h10, 4'hF);
    rid = tx_new(1'b1, REG_CTRL, 32'h0, 4'hF);
    tick(40);
    bready_pct = 100;
    tx_wait(wid);
    tx_wait(rid);
    axi_write_pipeline = 1'b0;
    rready_pct = 100;
    reg_read(REG_CTRL, value);
    wait_lanes_idle();
    check_registers();
    note($sformatf("axi: %0d AXI output changes so far, each at an AXI edge taken as edge n+2 from axi_clk_en", axi_output_changes));
    if (axi_output_changes == 0) fail("no AXI output changed, so the AXI edge check never ran");
    final_drain("axi");
  endtask

  // formats

  function automatic logic [63:0] format_value(int lane);
    return gen_value(RS_TEST, ctrl_format[lane] ? VAL_PACKED : VAL_ORDER);
  endfunction

  // Count the lane 0 updates to the watched word accepted by edge taken that cannot be in E1 by edge
  // answered. Each update enters R a cycle after its acceptance at the earliest, and five cycles after the
  // previous update to the word.
  function automatic int chain_waiting(longint taken, longint answered);
    longint bound;
    int waiting;
    bound = -1000;
    waiting = 0;
    foreach (watch_edges[i]) begin
      bound = watch_edges[i] + 1 > bound + 5 ? watch_edges[i] + 1 : bound + 5;
      if (watch_lanes[i] == 0 && watch_edges[i] <= taken && bound + 1 > answered) waiting++;
    end
    return waiting;
  endfunction

  function automatic string format_name(int format);
    case (format)
      0: return "binary64";
      1: return "packed";
      default: return "neither";
    endcase
  endfunction

  // Keep one lane valid in every cycle while its format bit is written to 1 and back to 0. Every word
  // holds 1.0 and takes one update of 1.0, so its drained sum shows the format of that update.
  task automatic format_edge_trial(int lane);
    int tags [2][24];
    longint accepted [2];
    logic [2:0] covered;
    logic [1:0] formats;
    logic [9:0] word;
    logic [31:0] value;
    longint offset;
    longint start;
    int got;
    int id;
    string text;
    lanes_queue(100, 100);

    // preset the words to 1.0, which +0.0 plus 1.0 gives in both formats
    for (int i = 0; i < 48; i++) push_update(lane, 10'(64 * lane + i), ONE, 0, 0);
    wait_lanes_idle();

    // write the bit while the lane takes an update in every cycle
    for (int step = 0; step < 2; step++) begin
      for (int i = 0; i < 24; i++) begin
        tags[step][i] = new_tag();
        push_update(lane, 10'(64 * lane + 24 * step + i), ONE, tags[step][i], 0);
      end
      start = cycle;
      while (tag_edge[tags[step][5]] < 0 && stall_reason == "") begin
        @(negedge clk);
        if (cycle - start > 400) timeout("the start of an update burst");
      end
      formats = ctrl_format;
      formats[lane] = step == 0;
      id = tx_new(1'b1, REG_CTRL, {22'h0, formats, 3'b000, ctrl_cod, 2'b00, ctrl_mode}, 4'hF);
      tx_wait(id);
      accepted[step] = tx_accept_edge[id];

      // read CTRL back, compared with the model at acceptance
      reg_read(REG_CTRL, value);
      wait_lanes_idle();
    end
    drain_pass(1'b1, SINK_ALWAYS, 100, $sformatf("after the lane %0d edge trial, with clear", lane));

    // read each update's format from its drained sum
    for (int step = 0; step < 2; step++) begin
      text = "";
      covered = 3'b000;
      for (int i = 0; i < 24; i++) begin
        word = 10'(64 * lane + 24 * step + i);
        offset = tag_edge[tags[step][i]] - accepted[step];
        if (drained[word] === TWO) got = 0;
        else if (drained[word] === ONE_PLUS_ONE_PACKED) got = 1;
        else got = -1;
        if (offset >= -1 && offset <= 1) covered[offset + 1] = 1'b1;
        if (offset > 0 && offset <= 3) text = {text, $sformatf(" +%0d %s", offset, format_name(got))};
        else if (offset >= -3 && offset <= 0) text = {text, $sformatf(" %0d %s", offset, format_name(got))};
        if (got != int'(tag_format[tags[step][i]]))
          fail($sformatf("lane %0d, FORMAT%0d written %0d: update at edge offset %0d (word %0d, %016h) took %s, expected %s",
                         lane, lane, step == 0, offset, word, drained[word], format_name(got), format_name(tag_format[tags[step][i]])));
      end
      note($sformatf("  lane %0d, FORMAT%0d written %0d, accepted at edge %0d:%s", lane, lane, step == 0, accepted[step], text));
      if (covered != 3'b111)
        fail($sformatf("lane %0d, FORMAT%0d written %0d: no update accepted at every edge from offset -1 to +1 (seen %03b)", lane, lane, step == 0, covered));
    end
  endtask

  // Build a backlog on one word from lane 0 and flip FORMAT0 while it waits, first to packed, then back
  task automatic format_backlog_trial(int trial);
    logic [9:0] word;
    int count;
    int tag;
    int id;
    int waiting [2];
    longint gap [2];
    longint answer [2];
    longint start;
    bit lane1_streams;
    word = 10'(4 * (20 + 11 * trial) + trial % 4);
    lane1_streams = trial % 2 == 1;
    count = 6 + trial % 5;
    watch_word = word;
    watch_edges.delete();
    watch_lanes.delete();
    lanes_queue(100, 100);
    if (lane1_streams) for (int i = 0; i < 12 * count; i++) push_update(1, word, gen_value(RS_TEST, VAL_ORDER), 0, 0);
    for (int step = 0; step < 2; step++) begin
      for (int i = 0; i < count; i++) begin
        tag = new_tag();
        push_update(0, word, gen_value(RS_TEST, step == 0 ? VAL_ORDER : VAL_PACKED), tag, 0);
      end
      start = cycle;
      while (tag_edge[tag] < 0 && stall_reason == "") begin
        @(negedge clk);
        if (cycle - start > 2000) timeout("the lane 0 backlog to be accepted");
      end
      tick(3 * (trial % 4));

      // write the format with lane 0 quiet, its updates still waiting
      id = tx_new(1'b1, REG_CTRL, {22'h0, ctrl_format[1], step == 0, 3'b000, ctrl_cod, 2'b00, ctrl_mode}, 4'hF);
      tx_wait(id);
      gap[step] = tx_accept_edge[id] - tag_edge[tag];
      answer[step] = cycle - tx_accept_edge[id];
      waiting[step] = chain_waiting(tx_accept_edge[id], cycle);
      tick(3);
    end
    for (int i = 0; i < count; i++) push_update(0, word, gen_value(RS_TEST, VAL_ORDER), 0, 0);
    wait_lanes_idle();
    watch_word = -1;
    note($sformatf("  word %0d%s: %0d lane 0 updates before each write, FORMAT0 written %0d and %0d cycles after the last, answered %0d and %0d cycles later, at least %0d and %0d still waiting",
                   word, lane1_streams ? string'(" with lane 1 streaming binary64") : string'(""), count, gap[0], gap[1], answer[0], answer[1], waiting[0], waiting[1]));
    if (waiting[0] == 0 || waiting[1] == 0) fail($sformatf("word %0d: no lane 0 update was still waiting when its format changed", word));
  endtask

  // Send pairs of updates to one word in one cycle from lanes of different formats
  task automatic mixed_pair_round(logic [1:0] formats, int first_word, int trials);
    int tag_go;
    int k0;
    int k1;
    logic [9:0] word;
    logic [9:0] hot;
    longint pairs_before;
    lanes_quiet();
    write_formats(formats);
    lanes_queue(100, 100);
    pairs_before = mixed_pairs;
    for (int t = 0; t < trials; t++) begin
      word = 10'(4 * (first_word + t) + t % 4);
      hot = 10'(4 * (first_word + trials + t) + t % 4);
      push_update(t % 2, word, format_value(t % 2), 0, 0);
      wait_lanes_idle();

      // half the trials meet a nearly full bank
      k0 = t % 2 == 0 ? 0 : rand_below(RS_TEST, 7);
      k1 = t % 2 == 0 ? 0 : rand_below(RS_TEST, 7);
      tag_go = new_tag();
      for (int i = 0; i < k0; i++) push_update(0, hot, format_value(0), 0, 0);
      for (int i = 0; i < k1; i++) push_update(1, hot, format_value(1), 0, 0);
      for (int i = 0; i < 1 + t % 3; i++) begin
        push_update(0, word, format_value(0), 0, tag_go);
        push_update(1, word, format_value(1), 0, tag_go);
      end
      tick(rand_below(RS_TEST, 14));
      tag_edge[tag_go] = cycle;
    end
    wait_lanes_idle();
    note($sformatf("  formats %02b: %0d same-word pairs of different formats accepted in one cycle", ctrl_format, mixed_pairs - pairs_before));
    if (final_rev && mixed_pairs == pairs_before) fail($sformatf("formats %02b: no same-word pair of different formats was accepted in one cycle", formats));
  endtask

  // Follow an update on one lane by one of the other format on the other lane, 0 to 9 cycles later
  task automatic forward_gap_round(int first_lane, int first_word);
    int seen [12];
    int first_tag;
    int second_tag;
    int go;
    int gap;
    int previous;
    longint start;
    logic [9:0] word;
    string text;
    lanes_queue(100, 100);
    for (int c = 0; c < 40; c++) push_update(c % 2, 10'(first_word + c), format_value(c % 2), 0, 0);
    wait_lanes_idle();
    foreach (seen[i]) seen[i] = 0;
    for (int c = 0; c < 40; c++) begin
      gap = c % 10;
      word = 10'(first_word + c);
      first_tag = new_tag();
      second_tag = new_tag();
      go = new_tag();
      push_update(first_lane, word, format_value(first_lane), first_tag, gap == 0 ? go : 0);
      push_update(1 - first_lane, word, format_value(1 - first_lane), second_tag, gap == 1 ? first_tag : go);
      if (gap >= 2) begin
        while (tag_edge[first_tag] < 0 && stall_reason == "") @(negedge clk);
        tick(gap - 2);
      end
      tag_edge[go] = cycle;
      start = cycle;
      while (tag_edge[second_tag] < 0 && stall_reason == "") begin
        @(negedge clk);
        if (cycle - start > 400) timeout("the second update of a forwarding case");
      end
      gap = tag_edge[second_tag] - tag_edge[first_tag];
      seen[gap < 0 ? 11 : (gap > 10 ? 10 : gap)]++;
      tick(12);
    end

    // alternate the lanes on one word, each update offered as soon as the previous one is taken
    word = 10'(first_word + 40);
    previous = 0;
    for (int i = 0; i < 24; i++) begin
      first_tag = new_tag();
      push_update((first_lane + i) % 2, word, format_value((first_lane + i) % 2), first_tag, previous);
      previous = first_tag;
    end
    wait_lanes_idle();
    text = "";
    for (int i = 0; i < 10; i++) text = {text, $sformatf(" %0d", seen[i])};
    note($sformatf("  lane %0d first: cases with the second update 0 to 9 cycles later:%s", first_lane, text));
    for (int i = 0; i < 10; i++) if (seen[i] == 0) fail($sformatf("no forwarding case with the second update %0d cycles after the first", i));
  endtask

  // Add one group of packed special cases, one update per word, and compare the flags
  task automatic format_special_group(logic [201:0] rows [], logic [1:0] flags, string what);
    logic [31:0] value;
    logic [9:0] word;
    foreach (rows[i]) push_update(i % 2, rows[i][201:192], rows[i][127:64], 0, 0);
    wait_lanes_idle();
    if (final_rev) begin
      foreach (rows[i]) begin
        word = rows[i][201:192];
        if (image[word] !== rows[i][63:0]) fail($sformatf("model check: %s word %0d is %016h, expected %016h", what, word, image[word], rows[i][63:0]));
      end
      if (exp_err[1:0] != flags) fail($sformatf("model check: %s flags %02b, expected %02b", what, exp_err[1:0], flags));
    end
    reg_read(REG_ERROR, value);
    if (value[1:0] != exp_err[1:0]) fail($sformatf("%s: ERROR reads %04b, expected OVERFLOW and INVALID %02b", what, value[3:0], exp_err[1:0]));
    note($sformatf("  %s: words %0d to %0d, ERROR reads %04b", what, rows[0][201:192], rows[rows.size() - 1][201:192], value[3:0]));
    clear_errors();
  endtask

  // Add one packed case at a time, a word per row, with ERROR read before and read and cleared after each
  task automatic format_flag_cases(logic [201:0] rows [], int first_lane, logic [1:0] flags, string what);
    logic [31:0] value;
    logic [9:0] word;
    string text;
    text = "";
    foreach (rows[i]) begin
      word = rows[i][201:192];
      reg_read(REG_ERROR, value);
      if (value[3:0] != exp_err) fail($sformatf("%s, word %0d: ERROR reads %04b before the update, expected %04b", what, word, value[3:0], exp_err));
      push_update((first_lane + i) % 2, word, rows[i][127:64], 0, 0);
      wait_lanes_idle();
      if (final_rev) begin
        if (image[word] !== rows[i][63:0]) fail($sformatf("model check: %s word %0d is %016h, expected %016h", what, word, image[word], rows[i][63:0]));
        if (exp_err[1:0] != flags) fail($sformatf("model check: %s word %0d flags %02b, expected %02b", what, word, exp_err[1:0], flags));
      end
      reg_read(REG_ERROR, value);
      if (value[3:0] != exp_err) fail($sformatf("%s, word %0d on bank %0d: ERROR reads %04b, expected %04b", what, word, word[1:0], value[3:0], exp_err));
      text = {text, $sformatf(" %02b", value[1:0])};
      clear_errors();
      reg_read(REG_ERROR, value);
      if (value[3:0] != 4'b0000) fail($sformatf("%s, word %0d: ERROR reads %04b after W1C", what, word, value[3:0]));
    end
    note($sformatf("  %s: words %0d to %0d, banks 0 to 3, INVALID and OVERFLOW read%s", what, rows[0][201:192], rows[rows.size() - 1][201:192], text));
  endtask

  task automatic format_specials();
    logic [201:0] quiet [];
    logic [201:0] invalid [];
    logic [201:0] overflow [];
    logic [201:0] both [];
    logic [201:0] high_overflow [];
    logic [201:0] low_overflow [];
    logic [201:0] high_invalid [];
    logic [201:0] low_invalid [];
    logic [201:0] nan_operand [];

    // word, loaded sum, addend and packed result
    quiet = '{
      {10'd960, 64'h3FC00000_00000001, 64'h7F800001_00000001, 64'h7FC00000_00000002},
      {10'd961, 64'h7FC12345_3F800000, 64'h3F800000_40000000, 64'h7FC00000_40400000},
      {10'd962, 64'h7F800000_3F800000, 64'h3F800000_33800000, 64'h7F800000_3F800000},
      {10'd963, 64'h3F800001_FF800000, 64'h33800000_BF800000, 64'h3F800002_FF800000},
      {10'd964, 64'h00800000_00C00000, 64'h80000001_80A00000, 64'h007FFFFF_00200000},
      {10'd965, 64'h00400000_80000000, 64'h00400000_80000000, 64'h00800000_80000000},
      {10'd966, 64'h40490FDB_00000000, 64'hC0490FDB_80000000, 64'h00000000_00000000},
      {10'd967, 64'hFF800000_7F7FFFFF, 64'h3F800000_72FFFFFF, 64'hFF800000_7F7FFFFF},
      {10'd968, 64'h7FC00001_12345678, 64'hFF800001_12345678, 64'h7FC00000_12B45678},
      {10'd969, 64'h80000001_00000003, 64'h00000001_80000005, 64'h00000000_80000002},
      {10'd970, 64'h7F800000_00FFFFFF, 64'h7F800000_80800000, 64'h7F800000_007FFFFF}};
    invalid = '{
      {10'd972, 64'h7F800000_3FA00000, 64'hFF800000_40200000, 64'h7FC00000_40700000},
      {10'd973, 64'h3F800000_FF800000, 64'h3F800000_7F800000, 64'h40000000_7FC00000}};
    overflow = '{
      {10'd974, 64'h7F7FFFFF_3F800000, 64'h7F7FFFFF_3F800000, 64'h7F800000_40000000},
      {10'd975, 64'h3F800000_7F7FFFFF, 64'h3F800000_73000000, 64'h40000000_7F800000},
      {10'd976, 64'hFF7FFFFF_00000001, 64'hF3800000_00000001, 64'hFF800000_00000002}};
    both = '{
      {10'd978, 64'h7F800000_7F7FFFFF, 64'hFF800000_7F7FFFFF, 64'h7FC00000_7F800000},
      {10'd979, 64'h7F7FFFFF_FF800000, 64'h7F7FFFFF_7F800000, 64'h7F800000_7FC00000}};

    // one case per bank for each flag in each half alone, and for NaN operands
    high_overflow = '{
      {10'd980, 64'h7F7FFFFF_3F800000, 64'h7F7FFFFF_3F800000, 64'h7F800000_40000000},
      {10'd981, 64'hFF7FFFFF_40400000, 64'hF3800000_3F800000, 64'hFF800000_40800000},
      {10'd982, 64'h7F7FFFFF_BF800000, 64'h73000000_3F000000, 64'h7F800000_BF000000},
      {10'd983, 64'h7F000000_00000001, 64'h7F000000_00000001, 64'h7F800000_00000002}};
    low_overflow = '{
      {10'd984, 64'h3F800000_7F7FFFFF, 64'h3F800000_7F7FFFFF, 64'h40000000_7F800000},
      {10'd985, 64'h40400000_FF7FFFFF, 64'h3F800000_F3800000, 64'h40800000_FF800000},
      {10'd986, 64'hBF800000_7F7FFFFF, 64'h3F000000_73000000, 64'hBF000000_7F800000},
      {10'd987, 64'h00000001_FF000000, 64'h00000001_FF000000, 64'h00000002_FF800000}};
    high_invalid = '{
      {10'd988, 64'h7F800000_3F800000, 64'hFF800000_3F800000, 64'h7FC00000_40000000},
      {10'd989, 64'hFF800000_40000000, 64'h7F800000_C0400000, 64'h7FC00000_BF800000},
      {10'd990, 64'h7F800000_00800000, 64'hFF800000_80000001, 64'h7FC00000_007FFFFF},
      {10'd991, 64'hFF800000_C0000000, 64'h7F800000_40000000, 64'h7FC00000_00000000}};
    low_invalid = '{
      {10'd992, 64'h3F800000_7F800000, 64'h3F800000_FF800000, 64'h40000000_7FC00000},
      {10'd993, 64'h40000000_FF800000, 64'hC0400000_7F800000, 64'hBF800000_7FC00000},
      {10'd994, 64'h00800000_7F800000, 64'h80000001_FF800000, 64'h007FFFFF_7FC00000},
      {10'd995, 64'hC0000000_FF800000, 64'h40000000_7F800000, 64'h00000000_7FC00000}};
    nan_operand = '{
      {10'd996, 64'hFF800000_3F800000, 64'h7F800001_3F800000, 64'h7FC00000_40000000},
      {10'd997, 64'h3F800000_7F800000, 64'h40000000_FFC00001, 64'h40400000_7FC00000},
      {10'd998, 64'h7FC12345_7F7FFFFF, 64'h7F7FFFFF_FFA00000, 64'h7FC00000_7FC00000},
      {10'd999, 64'h7F800000_FF800000, 64'hFFC00000_7FC00000, 64'h7FC00000_7FC00000}};

    // load the running sums, keeping the other words
    for (int w = 0; w < WORDS; w++) plan_sum[w] = image[w];
    foreach (quiet[i]) plan_sum[quiet[i][201:192]] = quiet[i][191:128];
    foreach (invalid[i]) plan_sum[invalid[i][201:192]] = invalid[i][191:128];
    foreach (overflow[i]) plan_sum[overflow[i][201:192]] = overflow[i][191:128];
    foreach (both[i]) plan_sum[both[i][201:192]] = both[i][191:128];
    for (int b = 0; b < 4; b++) begin
      plan_sum[high_overflow[b][201:192]] = high_overflow[b][191:128];
      plan_sum[low_overflow[b][201:192]] = low_overflow[b][191:128];
      plan_sum[high_invalid[b][201:192]] = high_invalid[b][191:128];
      plan_sum[low_invalid[b][201:192]] = low_invalid[b][191:128];
      plan_sum[nan_operand[b][201:192]] = nan_operand[b][191:128];
    end
    load_plan();
    lanes_queue(100, 100);
    format_special_group(quiet, 2'b00, "NaN, infinity, ties and subnormal results beside finite halves");
    format_special_group(invalid, 2'b01, "infinity minus infinity in one half");
    format_special_group(overflow, 2'b10, "overflow in one half");
    format_special_group(both, 2'b11, "INVALID in one half and OVERFLOW in the other");
    format_flag_cases(high_overflow, 0, 2'b10, "overflow in the high half alone");
    format_flag_cases(low_overflow, 1, 2'b10, "overflow in the low half alone");
    format_flag_cases(high_invalid, 0, 2'b01, "infinity minus infinity in the high half alone");
    format_flag_cases(low_invalid, 1, 2'b01, "infinity minus infinity in the low half alone");
    format_flag_cases(nan_operand, 0, 2'b00, "NaN operands beside infinities and the largest finite value");
  endtask

  // Draw a binary32 half of any class, often at the ends of the range
  function automatic logic [31:0] plan_half();
    logic [31:0] x;
    x = 32'(rand64(RS_TEST));
    case (rand_below(RS_TEST, 12))
      0: return {x[31], 8'hFF, rand_below(RS_TEST, 2) == 0 ? 23'h0 : x[22:0]};
      1: return {x[31], 8'h00, x[22:0] >> rand_below(RS_TEST, 23)};
      2: return {x[31], 8'(rand_range(RS_TEST, 1, 3)), x[22:0]};
      3: return {x[31], 8'(rand_range(RS_TEST, 250, 254)), x[22:0]};
      4: return {x[31], 31'h0};
      default: return x;
    endcase
  endfunction

  // Draw the other half: near cancellation, a sparse value 0 to 29 binades lower, an exact tie, the same value or any
  function automatic logic [31:0] plan_partner(logic [31:0] a);
    logic [31:0] x;
    int exponent;
    x = 32'(rand64(RS_TEST));
    exponent = int'(a[30:23]);
    case (rand_below(RS_TEST, 8))
      0: return (a ^ 32'h8000_0000) + 32'(rand_range(RS_TEST, -4096, 4095));
      1: begin
        exponent = exponent - rand_below(RS_TEST, 30);
        case (rand_below(RS_TEST, 4))
          0: x[22:0] = 23'h0;
          1: x[22:0] = 23'h1 << rand_below(RS_TEST, 23);
          2: x[22:0] = 23'h7F_FFFF;
          default: ;
        endcase
        return {x[31], 8'(exponent < 0 ? 0 : exponent), x[22:0]};
      end
      2: return exponent > 24 ? {a[31], 8'(exponent - 24), 23'h0} : plan_half();
      3: return a;
      default: return plan_half();
    endcase
  endfunction

  // Load a packed sum into every word, add one packed update to each, then drain and compare
  task automatic packed_plan_round(int round);
    logic [31:0] first;
    logic [31:0] second;
    int counts [4];
    logic [31:0] half;
    for (int w = 0; w < WORDS; w++) begin
      for (int h = 0; h < 2; h++) begin
        first = plan_half();
        second = plan_partner(first);
        if (random_sign()) begin
          plan_sum[w][32 * h +: 32] = first;
          plan_addend[w][32 * h +: 32] = second;
        end else begin
          plan_sum[w][32 * h +: 32] = second;
          plan_addend[w][32 * h +: 32] = first;
        end
      end
    end
    load_plan();
    lanes_queue(100, 100);
    for (int w = 0; w < WORDS; w++) push_update((w / 2 % 2) ^ (round % 2), 10'(w), plan_addend[w], 0, 0);
    wait_lanes_idle();

    // count subnormal, zero, infinite and NaN halves in the model
    foreach (counts[i]) counts[i] = 0;
    for (int w = 0; w < WORDS; w++) begin
      for (int h = 0; h < 2; h++) begin
        half = image[w][32 * h +: 32];
        if (half[30:23] == 8'h00 && half[22:0] != 23'h0) counts[0]++;
        if (half[30:0] == 31'h0) counts[1]++;
        if (half[30:0] == INF32_MAGNITUDE) counts[2]++;
        if (is_nan32(half)) counts[3]++;
      end
    end
    note($sformatf("  packed round %0d: %0d subnormal, %0d zero, %0d infinite and %0d NaN halves", round, counts[0], counts[1], counts[2], counts[3]));
    drain_pass(1'b0, SINK_ALWAYS, 100, $sformatf("packed round %0d", round));
    check_error();
    clear_errors();
  endtask

  // Give m * 2^(exponent - 150) as binary32 for an exponent field from 1 and m below 2^24, which is always exact
  function automatic logic [31:0] exact_half(bit sign, int exponent, logic [23:0] m);
    if (m == 0) return 32'h0;
    while (!m[23] && exponent > 1) begin
      m = m << 1;
      exponent--;
    end
    return {sign, m[23] ? 8'(exponent) : 8'h00, m[22:0]};
  endfunction

  // Draw one half and its partner so that the sum cancels to 0 to 7 ulps, or to half an ulp across a binade
  function automatic void cancel_half(int kind, output logic [31:0] first, output logic [31:0] second, output logic [31:0] exact);
    bit sign;
    int exponent;
    int distance;
    logic [22:0] fraction;
    sign = random_sign();
    exponent = chance(RS_TEST, 80) ? rand_range(RS_TEST, 26, 254) : rand_range(RS_TEST, 2, 25);
    fraction = 23'(rand64(RS_TEST));
    case (kind)
      0: distance = 1;
      1: distance = 2;
      2: distance = 0;
      3: distance = rand_range(RS_TEST, 3, 7);
      default: distance = -1;
    endcase
    if (distance >= 0) begin
      // one exponent, fractions that differ by the distance in either direction
      if (fraction < 23'(distance)) fraction = 23'(distance);
      first = {sign, 8'(exponent), fraction};
      if (fraction != 23'h7F_FFFF && random_sign()) begin
        if (fraction > 23'h7F_FFFF - 23'(distance)) fraction = 23'h7F_FFFF - 23'(distance);
        first = {sign, 8'(exponent), fraction};
        second = {!sign, 8'(exponent), fraction + 23'(distance)};
        exact = exact_half(!sign, exponent, 24'(distance));
      end else begin
        second = {!sign, 8'(exponent), fraction - 23'(distance)};
        exact = exact_half(sign, exponent, 24'(distance));
      end
    end else begin
      // a power of two against the value one or two ulps below it
      distance = rand_range(RS_TEST, 1, 2);
      first = {sign, 8'(exponent), 23'h0};
      second = {!sign, 8'(exponent - 1), 23'h7F_FFFF - 23'(distance - 1)};
      exact = exact_half(sign, exponent - 1, 24'(distance));
    end
  endfunction

  // Load a packed sum into every word whose halves cancel deeply with the update, then drain and compare
  task automatic packed_cancel_round();
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] expected [WORDS];
    int kind;
    int deep;
    int exponent;
    for (int w = 0; w < WORDS; w++) begin
      for (int h = 0; h < 2; h++) begin
        // every kind in each half of each bank
        kind = (w / 4 + 2 * h) % 5;
        cancel_half(kind, first, second, expected[w][32 * h +: 32]);
        plan_sum[w][32 * h +: 32] = random_sign() ? first : second;
        plan_addend[w][32 * h +: 32] = plan_sum[w][32 * h +: 32] == first ? second : first;
      end
    end
    load_plan();
    lanes_queue(100, 100);
    for (int w = 0; w < WORDS; w++) push_update(w / 2 % 2, 10'(w), plan_addend[w], 0, 0);
    wait_lanes_idle();

    // check the model against the exact differences, and count normal results 23 or more binades down
    deep = 0;
    if (final_rev) begin
      for (int w = 0; w < WORDS; w++) begin
        if (image[w] !== expected[w]) fail($sformatf("model check: word %0d, %016h + %016h gives %016h, exact %016h", w, plan_sum[w], plan_addend[w], image[w], expected[w]));
        for (int h = 0; h < 2; h++) begin
          exponent = int'(expected[w][32 * h + 23 +: 8]);
          if (exponent != 0 && exponent + 23 <= int'(plan_sum[w][32 * h + 23 +: 8])) deep++;
        end
      end
      note($sformatf("  %0d of 2,048 halves give a normal result with its leading one 23 or more bits below the hidden bit", deep));
    end
    drain_pass(1'b0, SINK_ALWAYS, 100, "packed cancellation");
    check_error();
    clear_errors();
  endtask

  task automatic test_formats();
    power_on(1'b0);
    note($sformatf("formats: %s", final_rev ? string'("final revision, packed binary32 selected per lane") : string'("base revision, format bits ignored")));

    note("formats: one update in every cycle across each FORMATn write, a word per update");
    format_edge_trial(0);
    format_edge_trial(1);

    note("formats: lane 0 backlog on one word, FORMAT0 flipped while it waits");
    for (int t = 0; t < 8; t++) format_backlog_trial(t);
    drain_pass(1'b0, SINK_ALWAYS, 100, "after the backlog trials");

    note("formats: same-word pairs in one cycle, lane 0 packed and lane 1 binary64");
    mixed_pair_round(2'b01, 40, 40);
    note("formats: packed then binary64 on one word, and the reverse, 0 to 9 cycles apart");
    forward_gap_round(0, 400);
    forward_gap_round(1, 460);
    note("formats: same-word pairs in one cycle, lane 0 binary64 and lane 1 packed");
    mixed_pair_round(2'b10, 130, 40);
    forward_gap_round(0, 520);
    forward_gap_round(1, 580);
    drain_pass(1'b1, SINK_RANDOM, 70, "after the mixed pairs, with clear");

    note("formats: special values in one half beside a finite sum in the other, both lanes packed");
    lanes_quiet();
    write_formats(2'b11);
    check_error();
    clear_errors();
    format_specials();
    note("formats: one packed addition per word, near cancellation, ties, shifts of 0 to 29 and special halves");
    for (int r = 0; r < 3; r++) packed_plan_round(r);
    note("formats: packed cancellation to one, two and three to seven ulps, half an ulp and exactly zero in both halves of every bank");
    packed_cancel_round();

    note("formats: random traffic while the formats change");
    lanes_random(IDX_UNIFORM, VAL_MIXED, 90, 90);
    lane_val_kind[1] = VAL_PACKED;
    for (int i = 0; i < 6; i++) begin
      tick(300);
      change_formats_live(2'(i + 1));
      lane_val_kind[0] = ctrl_format[0] ? VAL_PACKED : VAL_MIXED;
      lane_val_kind[1] = ctrl_format[1] ? VAL_PACKED : VAL_MIXED;
    end
    lanes_quiet();
    final_drain("formats");
  endtask

  task automatic random_accumulate();
    int ended;
    int length;
    longint start;
    lanes_quiet();
    if (final_rev && chance(RS_TEST, 50)) write_formats(2'(rand_below(RS_TEST, 4)));
    lane_idx_kind[0] = rand_below(RS_TEST, 3);
    lane_idx_kind[1] = rand_below(RS_TEST, 3);
    for (int l = 0; l < 2; l++) begin
      lane_val_kind[l] = rand_below(RS_TEST, final_rev ? 3 : 2);
      if (lane_val_kind[l] == 2) lane_val_kind[l] = VAL_PACKED;
    end
    lane_banks[0] = 4'(rand_range(RS_TEST, 1, 15));
    lane_banks[1] = 4'(rand_range(RS_TEST, 1, 15));
    hot_count = rand_range(RS_TEST, 1, 8);
    for (int i = 0; i < hot_count; i++) hot_list[i] = 10'(rand_below(RS_TEST, WORDS));
    lane_pct[0] = rand_range(RS_TEST, 20, 100);
    lane_pct[1] = rand_range(RS_TEST, 20, 100);
    lane_wild_pct[0] = rand_below(RS_TEST, 4);
    lane_wild_pct[1] = rand_below(RS_TEST, 4);
    lane_src[0] = chance(RS_TEST, 90) ? SRC_RANDOM : SRC_OFF;
    lane_src[1] = chance(RS_TEST, 90) ? SRC_RANDOM : SRC_OFF;
    note($sformatf("  accumulate: index kinds %0d and %0d, valid %0d%% and %0d%%, formats %02b", lane_idx_kind[0], lane_idx_kind[1],
                   lane_pct[0], lane_pct[1], ctrl_format));
    length = rand_range(RS_TEST, 200, 1200);
    tick(length / 2);
    if (final_rev && chance(RS_TEST, 40)) change_formats_live(2'(rand_below(RS_TEST, 4)));
    tick(length - length / 2);
    if (chance(RS_TEST, 25)) begin
      note("  DRAIN entered with the lanes still offering");
      sink_mode = rand_below(RS_TEST, 3);
      sink_pct = rand_range(RS_TEST, 30, 100);
      ended = drain_passes_ended;
      set_mode(DRAIN, chance(RS_TEST, 50));
      start = cycle;
      while (drain_passes_ended == ended) begin
        @(negedge clk);
        if (cycle - start > 8000) timeout("a drain with the lanes offering");
      end
      set_mode(ACCUMULATE, ctrl_cod);
      tick(rand_range(RS_TEST, 20, 200));
    end
    lanes_quiet();
  endtask

  task automatic random_load();
    longint start;
    int stop_at;
    load_pct = rand_range(RS_TEST, 30, 100);
    stop_at = chance(RS_TEST, 70) ? BEATS : rand_range(RS_TEST, 1, 250);
    note($sformatf("  load: %0d beats, valid %0d%%", stop_at, load_pct));
    push_random_beats(BEATS, chance(RS_TEST, 50) ? VAL_MIXED : VAL_ORDER);
    load_random_kind[3] = VAL_SUBNORMAL;
    set_mode(LOAD, ctrl_cod);
    start = cycle;
    while (load_beat < stop_at) begin
      @(negedge clk);
      if (cycle - start > 6000) timeout("a random load");
    end
    set_mode(ACCUMULATE, ctrl_cod);
    drop_load();
  endtask

  task automatic random_drain();
    int stop_at;
    int ended;
    int how;
    longint start;
    string what;
    sink_mode = rand_below(RS_TEST, 3);
    sink_pct = rand_range(RS_TEST, 20, 100);
    how = rand_below(RS_TEST, 10);
    stop_at = how < 6 ? BEATS : rand_range(RS_TEST, 1, 250);
    if (how < 6) what = "full pass";
    else if (how < 9) what = "left by a CTRL write";
    else what = "left by the AXI reset";
    note($sformatf("  drain: sink mode %0d at %0d%%, %s", sink_mode, sink_pct, what));
    ended = drain_passes_ended;
    set_mode(DRAIN, chance(RS_TEST, 50));
    start = cycle;
    if (stop_at < BEATS) begin
      while (!(drain_active && drain_delivered >= stop_at) && drain_passes_ended == ended) begin
        @(negedge clk);
        if (cycle - start > 8000) timeout("random drain progress");
      end
      if (chance(RS_TEST, 50)) begin
        sink_mode = SINK_STALL;
        tick(rand_range(RS_TEST, 1, 30));
      end
      if (how == 9) begin
        assert_reset(1'b0);
        tick(rand_range(RS_TEST, 8, 16));
        release_reset(1'b0);
      end else begin
        set_mode(ACCUMULATE, ctrl_cod);
      end
      tick(rand_range(RS_TEST, 1, 20));
      sink_mode = SINK_RANDOM;
    end
    while (drain_passes_ended == ended || drain_active) begin
      @(negedge clk);
      if (cycle - start > 8000) timeout("a random drain");
    end
    if (ctrl_mode == DRAIN) set_mode(ACCUMULATE, ctrl_cod);
  endtask

  task automatic test_random();
    int phases;
    if (!$value$plusargs("phases=%d", phases)) phases = 80;
    power_on(1'b0);
    note($sformatf("random: %0d phases of mixed traffic, modes and backpressure", phases));
    for (int p = 0; p < phases; p++) begin
      case (rand_below(RS_TEST, 14))
        0, 1, 2, 3, 4, 5: random_accumulate();
        6, 7: random_load();
        8, 9, 10: random_drain();
        11, 12: begin
          note("  register check at rest");
          wait_lanes_idle();
          check_registers();
          if (chance(RS_TEST, 50)) clear_errors();
        end
        default: begin
          note("  core reset alone with traffic");
          lanes_random(IDX_UNIFORM, VAL_MIXED, 80, 80);
          tick(rand_range(RS_TEST, 10, 200));
          assert_reset(1'b1);
          tick(rand_range(RS_TEST, 5, 20));
          release_reset(1'b1);
          tick(FILL_CYCLES + 50);
          lanes_quiet();
        end
      endcase
    end
    final_drain("random");
  endtask

  // run

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    longint unsigned mix;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    log_on = $test$plusargs("log");
    for (int s = 0; s < 8; s++) begin
      mix = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) * 8 + s + 1);
      mix ^= mix >> 31;
      rng[s] = mix | 64'h1;
    end
    for (int t = 0; t < TAGS; t++) tag_edge[t] = -1;
    for (int w = 0; w < WORDS; w++) image[w] = 64'h0;
    for (int i = 0; i < 4; i++) exp_count[i] = 0;
    err_event_edge[0] = -1000;
    err_event_edge[1] = -1000;
    for (int l = 0; l < 2; l++) begin
      format_window_start[l] = -1;
      format_window_end[l] = -1;
    end
    for (int l = 0; l < 2; l++) begin
      lane_src[l] = SRC_OFF;
      lane_pct[l] = 100;
      lane_idx_kind[l] = IDX_UNIFORM;
      lane_val_kind[l] = VAL_MIXED;
      lane_banks[l] = 4'hF;
      lane_wild_pct[l] = 0;
      lane_tag[l] = 12'h0;
      lane_index[l] = 10'h0;
      lane_value[l] = 64'h0;
    end
    hot_list[0] = 10'd0;
    axi_clk_en = rng[RS_AXI][7];
    case (test_name)
      "workload", "peak": watchdog_cycles = 30000;
      default: watchdog_cycles = 300000;
    endcase
    test_known = test_name inside {"workload", "peak", "drain", "order", "hotword", "modes", "resets", "fp", "axi", "random", "formats"};
    note($sformatf("run %s, seed %0d, clock period %.3f ns", test_name, seed, period_ns));
  end

  // one process per test keeps each compiled coroutine small
  initial begin
    @(negedge clk);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "peak") begin
      test_peak();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "drain") begin
      test_drain();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "order") begin
      test_order();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "hotword") begin
      test_hotword();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "modes") begin
      test_modes();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "fp") begin
      test_fp();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "axi") begin
      test_axi();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    @(negedge clk);
    if (test_name == "formats") begin
      test_formats();
      test_done = 1'b1;
    end
  end

  // End the run: test finished, hang, watchdog or unknown test
  initial begin
    @(negedge clk);
    if (!test_known) fail($sformatf("unknown test %s", test_name));
    while (test_known && !test_done && stall_reason == "" && cycle < watchdog_cycles && !axi_stuck()) repeat (8) @(negedge clk);
    if (stall_reason != "") fail($sformatf("timed out waiting for %s", stall_reason));
    else if (test_known && !test_done) fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    if (w_current >= 0 || w_outstanding >= 0) fail($sformatf("AXI write to 0x%03h never completed", tx_addr[w_current >= 0 ? w_current : w_outstanding]));
    if (r_current >= 0 || r_outstanding >= 0) fail($sformatf("AXI read of 0x%03h never completed", tx_addr[r_current >= 0 ? r_current : r_outstanding]));
    report_failures();
    if (drain_active && drain_left) fail("a left drain pass never delivered its last beat");
    if (!finished) begin
      $display("run %s: %0d cycles, %0d updates, %0d load beats, %0d drain beats checked, %0d drain mismatches",
               test_name, cycle, exp_count[0] + exp_count[1], exp_count[2], exp_count[3], mismatches);
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
    end
    $finish;
  end

endmodule
