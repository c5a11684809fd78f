// Bank unit testbench

module sau_bank_tb;
  import sau_pkg::*;

  localparam int MAX_CREDITS = CB_ENTRIES + 2;
  localparam int LATENCY = 9;
  localparam int WORDS = 256;

  typedef enum int {
    PHASE_IGNORE,
    PHASE_FILL,
    PHASE_UPDATE,
    PHASE_PORT
  } phase_t;

  typedef enum int {
    MIX_CLEAN,
    MIX_WILD
  } mix_t;

  typedef struct packed {
    int          tick;
    logic [7:0]  word;
    logic [63:0] data;
  } port_event_t;

  // bank ports
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        upd0_grant;
  logic        upd1_grant;
  logic        upd1_older;
  logic [7:0]  upd0_word;
  logic [63:0] upd0_value;
  logic        upd0_format;
  logic [7:0]  upd1_word;
  logic [63:0] upd1_value;
  logic        upd1_format;
  logic        credit_return;
  logic        load_valid;
  logic [7:0]  load_word;
  logic [63:0] load_data;
  logic        drain_valid;
  logic [7:0]  drain_word;
  logic        drain_clear;
  logic        drain_data_valid;
  logic [63:0] drain_data;
  logic        init_done;
  logic        busy;
  logic        err_invalid;
  logic        err_overflow;
  logic [1:0]  scan_out;

  always #5 clk = ~clk;

  sau_bank dut (
    .clk              (clk),
    .rst              (rst),
    .upd0_grant       (upd0_grant),
    .upd1_grant       (upd1_grant),
    .upd1_older       (upd1_older),
    .upd0_word        (upd0_word),
    .upd0_value       (upd0_value),
    .upd0_format      (upd0_format),
    .upd1_word        (upd1_word),
    .upd1_value       (upd1_value),
    .upd1_format      (upd1_format),
    .credit_return    (credit_return),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .drain_valid      (drain_valid),
    .drain_word       (drain_word),
    .drain_clear      (drain_clear),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .init_done        (init_done),
    .busy             (busy),
    .err_invalid      (err_invalid),
    .err_overflow     (err_overflow),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // reference state
  logic [63:0] model [WORDS];
  logic [63:0] pending_value [WORDS][$];
  int          pending_tick [WORDS][$];
  bit          pending_format [WORDS][$];
  bit          pending_alone [WORDS][$];
  int          pending_count;
  port_event_t expected_writes [$];
  port_event_t expected_drains [$];

  // issue stage, per word in order of acceptance
  logic [63:0] issue_value_expected [WORDS][$];
  bit          issue_format_expected [WORDS][$];
  int          issue_grant_tick [WORDS][$];

  // lane streams
  logic [7:0]  lane_word [2][$];
  logic [63:0] lane_value [2][$];
  bit          lane_format [2][$];

  // bench state
  phase_t      phase = PHASE_IGNORE;
  int          tick;
  int          errors;
  int          credits;
  bit          credit_seen;
  bit          round_robin;
  bit          alone;
  int          alone_credit_tick;
  bit          invalid_now;
  bit          overflow_now;
  bit          invalid_next;
  bit          overflow_next;
  int          fill_rows;
  int          fill_start;
  int          init_tick;
  bit [7:0]    format_history;
  bit [7:0]    read_history;
  int          updates_written;
  int          latency_min;
  int          latency_max;
  int          phase_latency_max;
  int          forward_result;
  int          forward_held;
  int          slot_waits;
  int          pairs_same_lane0_older;
  int          pairs_same_lane1_older;
  int          invalid_events;
  int          overflow_events;
  bit          idle_format;
  int          issues_checked;
  int          issues_waited;
  int          issue_wait_max;
  int          format_pairs;

  // Check the grants against the landing slots
  always @(posedge clk) begin
    if (!rst && phase == PHASE_UPDATE) begin
      slot_overrun: assert (!((upd0_grant && upd1_grant && (|dut.u_front.slot_stay))
                            || ((upd0_grant || upd1_grant) && (&dut.u_front.slot_stay))))
        else begin
          $error("tick %0d: grant lands on a full landing slot", tick);
          errors++;
        end
      slot_written: assert (!(|(dut.u_front.slot_write & dut.u_front.slot_stay))
                            && (32'(dut.u_front.slot_write[0]) + 32'(dut.u_front.slot_write[1])
                                == 32'(upd0_grant) + 32'(upd1_grant)))
        else begin
          $error("tick %0d: landing slot written while full or grant dropped", tick);
          errors++;
        end
    end
  end

  function automatic bit is_nan(input logic [63:0] v);
    return (v[62:52] == 11'h7ff) && (v[51:0] != 0);
  endfunction

  function automatic bit is_inf(input logic [63:0] v);
    return (v[62:52] == 11'h7ff) && (v[51:0] == 0);
  endfunction

  // Add in binary64 with a canonical NaN
  function automatic logic [63:0] fp_add(input logic [63:0] a, input logic [63:0] b,
                                         output bit invalid, output bit overflow);
    logic [63:0] sum;
    sum = $realtobits($bitstoreal(a) + $bitstoreal(b));
    invalid = 1'b0;
    overflow = 1'b0;
    if (is_nan(sum)) begin
      sum = CANONICAL_NAN;
      invalid = !is_nan(a) && !is_nan(b);
    end else if (is_inf(sum)) begin
      overflow = !is_nan(a) && !is_nan(b) && !is_inf(a) && !is_inf(b);
    end
    return sum;
  endfunction

  // Draw an addend
  function automatic logic [63:0] random_value(input mix_t mix);
    logic [63:0] bits;
    int          kind;
    bits = {$urandom, $urandom};
    kind = (mix == MIX_CLEAN) ? $urandom_range(0, 64) : $urandom_range(0, 99);
    if (kind < 40) begin
      bits[62:52] = 11'(1023 + $urandom_range(0, 8) - 4);
    end else if (kind < 50) begin
      bits[62:52] = 11'(1023 + $urandom_range(50, 54));
      bits[51:0] = '0;
    end else if (kind < 60) begin
      bits[62:52] = '0;
    end else if (kind < 65) begin
      bits[62:0] = '0;
    end else if (kind < 70) begin
      bits[62:0] = {11'h7ff, 52'd0};
    end else if (kind < 75) begin
      bits[62:52] = 11'h7ff;
      bits[51] = $urandom_range(0, 1) == 1;
      bits[0] = 1'b1;
    end else if (kind < 85) begin
      bits[62:52] = 11'h7fe - 11'($urandom_range(0, 1));
    end
    return bits;
  endfunction

  // Account one write on the SRAM port
  task automatic check_write(input int sram, input logic [6:0] row, input logic [63:0] data);
    logic [7:0]  word;
    logic [63:0] addend;
    logic [63:0] expected;
    port_event_t event_head;
    int          granted;
    int          cycles;
    bit          format;
    bit          solo;
    bit          invalid;
    bit          overflow;
    word = {row, 1'(sram)};
    case (phase)
      PHASE_FILL: begin
        if (data != 64'd0 || 32'(row) != fill_rows || tick != fill_start + fill_rows) begin
          $error("tick %0d: fill write sram %0d row %0d data %h", tick, sram, row, data);
          errors++;
        end
      end
      PHASE_UPDATE: begin
        if (pending_value[word].size() == 0) begin
          $error("tick %0d: write to word %0d with no update pending", tick, word);
          errors++;
        end else begin
          addend = pending_value[word].pop_front();
          granted = pending_tick[word].pop_front();
          format = pending_format[word].pop_front();
          solo = pending_alone[word].pop_front();
          pending_count--;
          updates_written++;
          expected = fp_add(model[word], addend, invalid, overflow);
          if (data !== expected) begin
            $error("tick %0d: word %0d sum %h, expected %h (%h + %h)",
                   tick, word, data, expected, model[word], addend);
            errors++;
          end
          model[word] = expected;
          invalid_next = invalid_next | invalid;
          overflow_next = overflow_next | overflow;
          invalid_events += int'(invalid);
          overflow_events += int'(overflow);
          cycles = tick - granted + 1;
          if (cycles < latency_min) begin
            latency_min = cycles;
          end
          if (cycles > latency_max) begin
            latency_max = cycles;
          end
          if (cycles > phase_latency_max) begin
            phase_latency_max = cycles;
          end
          if (cycles < LATENCY || (solo && cycles != LATENCY)) begin
            $error("tick %0d: word %0d written in cycle %0d counting its grant as cycle 1", tick, word, cycles);
            errors++;
          end
          if (!read_history[5] || format_history[5] != format) begin
            $error("tick %0d: word %0d format or R stage misaligned", tick, word);
            errors++;
          end
        end
      end
      PHASE_PORT: begin
        if (expected_writes.size() == 0) begin
          $error("tick %0d: unexpected write to word %0d", tick, word);
          errors++;
        end else begin
          event_head = expected_writes.pop_front();
          if (event_head.tick != tick || event_head.word != word || event_head.data != data) begin
            $error("tick %0d: write word %0d data %h, expected tick %0d word %0d data %h",
                   tick, word, data, event_head.tick, event_head.word, event_head.data);
            errors++;
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // Match an update in I with the oldest one accepted for its word
  task automatic check_issue(input logic [7:0] word, input logic [63:0] value, input bit format);
    logic [63:0] value_expected;
    bit          format_expected;
    int          waited;
    if (issue_value_expected[word].size() == 0) begin
      $error("tick %0d: word %0d issued with no update accepted for it", tick, word);
      errors++;
      return;
    end
    value_expected = issue_value_expected[word].pop_front();
    format_expected = issue_format_expected[word].pop_front();
    waited = tick - issue_grant_tick[word].pop_front() - 2;
    issues_checked++;
    if (waited > 0) begin
      issues_waited++;
    end
    if (waited > issue_wait_max) begin
      issue_wait_max = waited;
    end
    if (value !== value_expected || format !== format_expected) begin
      $error("tick %0d: word %0d issued value %h format %0d, expected value %h format %0d", tick, word, value, format,
             value_expected, format_expected);
      errors++;
    end
  endtask

  // Check the outputs of this cycle
  task automatic monitor();
    port_event_t event_head;
    bit          write0;
    bit          write1;
    format_history = {format_history[6:0], dut.u_fpadd.in_format};
    read_history = {read_history[6:0], dut.u_fpadd.in_valid};
    if (phase == PHASE_IGNORE) begin
      return;
    end

    // Check each issued update against its own value and format bit
    if (dut.u_front.issue_valid) begin
      check_issue(dut.u_front.issue_word, dut.u_front.issue_value, dut.u_front.issue_format);
    end

    // Check busy against work still owed
    if ((pending_count > 0 || expected_writes.size() > 0 || expected_drains.size() > 0) && !busy) begin
      $error("tick %0d: busy low with work pending", tick);
      errors++;
    end
    if (phase == PHASE_FILL && !busy) begin
      $error("tick %0d: busy low during the fill", tick);
      errors++;
    end

    // Check the error pulses of the previous write
    if (err_invalid !== invalid_now || err_overflow !== overflow_now) begin
      $error("tick %0d: error flags %b %b, expected %b %b", tick, err_invalid, err_overflow,
             invalid_now, overflow_now);
      errors++;
    end

    // Check the credit return
    if (credit_return && alone && tick != alone_credit_tick) begin
      $error("tick %0d: credit returned, expected at tick %0d", tick, alone_credit_tick);
      errors++;
    end
    if (credits > MAX_CREDITS) begin
      $error("tick %0d: %0d credits exceed %0d", tick, credits, MAX_CREDITS);
      errors++;
    end

    // Count forwarding and waiting slots
    if (dut.u_fpadd.in_valid) begin
      forward_result += int'(dut.u_hazard.operand_select[2]);
      forward_held += int'(dut.u_hazard.operand_select[3]);
    end
    slot_waits += int'(|dut.u_front.slot_stay);

    // Check the SRAM ports
    if (dut.u_store.u_sram0.u_macro.ren_in && dut.u_store.u_sram1.u_macro.ren_in) begin
      $error("tick %0d: both SRAMs read in one cycle", tick);
      errors++;
    end
    write0 = dut.u_store.u_sram0.u_macro.wen_in;
    write1 = dut.u_store.u_sram1.u_macro.wen_in;
    if (phase == PHASE_FILL && write0 != write1) begin
      $error("tick %0d: fill writes one SRAM only", tick);
      errors++;
    end
    if (write0) begin
      check_write(0, dut.u_store.u_sram0.u_macro.waddr_in, dut.u_store.u_sram0.u_macro.wdata_in);
    end
    if (write1) begin
      check_write(1, dut.u_store.u_sram1.u_macro.waddr_in, dut.u_store.u_sram1.u_macro.wdata_in);
    end
    if (phase == PHASE_FILL && write0) begin
      fill_rows++;
    end
    if (phase == PHASE_FILL && init_done && init_tick < 0) begin
      init_tick = tick;
    end
    invalid_now = invalid_next;
    overflow_now = overflow_next;
    invalid_next = 1'b0;
    overflow_next = 1'b0;

    // Check drain data
    if (drain_data_valid) begin
      if (expected_drains.size() == 0) begin
        $error("tick %0d: unexpected drain data", tick);
        errors++;
      end else begin
        event_head = expected_drains.pop_front();
        if (event_head.tick != tick || event_head.data !== drain_data) begin
          $error("tick %0d: drain word %0d data %h, expected tick %0d data %h",
                 tick, event_head.word, drain_data, event_head.tick, event_head.data);
          errors++;
        end
      end
    end else if (expected_drains.size() > 0 && expected_drains[0].tick <= tick) begin
      $error("tick %0d: drain data for word %0d missing", tick, expected_drains[0].word);
      errors++;
      void'(expected_drains.pop_front());
    end
  endtask

  // Advance to the next cycle and drive idle inputs
  task automatic next_cycle();
    @(negedge clk);
    tick++;
    credits += int'(credit_seen);
    credit_seen = credit_return;
    monitor();
    upd0_grant = 1'b0;
    upd1_grant = 1'b0;
    upd1_older = $urandom_range(0, 1) == 1;
    upd0_word = 8'($urandom);
    upd0_value = {$urandom, $urandom};
    idle_format = !idle_format;
    upd0_format = idle_format;
    upd1_word = 8'($urandom);
    upd1_value = {$urandom, $urandom};
    upd1_format = !idle_format;
    load_valid = 1'b0;
    load_word = 8'($urandom);
    load_data = {$urandom, $urandom};
    drain_valid = 1'b0;
    drain_word = 8'($urandom);
    drain_clear = $urandom_range(0, 1) == 1;
  endtask

  task automatic accept(input int lane);
    logic [7:0] word;
    word = lane_word[lane][0];
    pending_value[word].push_back(lane_value[lane][0]);
    pending_tick[word].push_back(tick);
    pending_format[word].push_back(lane_format[lane][0]);
    pending_alone[word].push_back(alone);
    pending_count++;
    issue_value_expected[word].push_back(lane_value[lane][0]);
    issue_format_expected[word].push_back(lane_format[lane][0]);
    issue_grant_tick[word].push_back(tick);
  endtask

  // Grant the lane heads against credits
  // order: 0 random age for a same-cycle pair, 1 lane 0 older, 2 lane 1 older
  task automatic run_lanes(input int rate0, input int rate1, input int order);
    bit want0;
    bit want1;
    bit grant0;
    bit grant1;
    while (lane_word[0].size() > 0 || lane_word[1].size() > 0) begin
      next_cycle();
      want0 = lane_word[0].size() > 0 && $urandom_range(1, 100) <= rate0;
      want1 = lane_word[1].size() > 0 && $urandom_range(1, 100) <= rate1;
      grant0 = 1'b0;
      grant1 = 1'b0;
      if (want0 && want1 && credits >= 2) begin
        grant0 = 1'b1;
        grant1 = 1'b1;
      end else if (want0 && want1 && credits == 1) begin
        grant0 = !round_robin;
        grant1 = round_robin;
        round_robin = !round_robin;
      end else if (credits >= 1) begin
        grant0 = want0;
        grant1 = want1;
      end
      if (order != 0) begin
        upd1_older = order == 2;
      end
      if (grant0) begin
        upd0_grant = 1'b1;
        upd0_word = lane_word[0][0];
        upd0_value = lane_value[0][0];
        upd0_format = lane_format[0][0];
      end
      if (grant1) begin
        upd1_grant = 1'b1;
        upd1_word = lane_word[1][0];
        upd1_value = lane_value[1][0];
        upd1_format = lane_format[1][0];
      end
      if (grant0 && grant1 && upd0_format != upd1_format) begin
        format_pairs++;
      end
      if (grant0 && grant1 && upd0_word == upd1_word) begin
        pairs_same_lane0_older += int'(!upd1_older);
        pairs_same_lane1_older += int'(upd1_older);
      end
      if (grant0 && grant1 && upd1_older) begin
        accept(1);
        accept(0);
      end else begin
        if (grant0) begin
          accept(0);
        end
        if (grant1) begin
          accept(1);
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane == 0 ? grant0 : grant1) begin
          void'(lane_word[lane].pop_front());
          void'(lane_value[lane].pop_front());
          void'(lane_format[lane].pop_front());
        end
      end
      credits -= int'(grant0) + int'(grant1);
    end
  endtask

  task automatic queue_update(input int lane, input logic [7:0] word, input logic [63:0] value);
    lane_word[lane].push_back(word);
    lane_value[lane].push_back(value);
    lane_format[lane].push_back($urandom_range(0, 1) == 1);
  endtask

  task automatic queue_update_format(input int lane, input logic [7:0] word, input logic [63:0] value, input bit format);
    lane_word[lane].push_back(word);
    lane_value[lane].push_back(value);
    lane_format[lane].push_back(format);
  endtask

  // Wait until the bank has nothing in flight
  task automatic wait_idle(input string name);
    int waited;
    waited = 0;
    while (busy || pending_count > 0 || expected_writes.size() > 0 || expected_drains.size() > 0) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        $error("%s: bank still busy after %0d cycles (%0d updates pending)", name, waited, pending_count);
        errors++;
        $fatal(1, "UNIT FAIL");
      end
    end
    for (int i = 0; i < 3; i++) begin
      next_cycle();
      if (busy) begin
        $error("%s: busy high while idle", name);
        errors++;
      end
    end
    if (credits != MAX_CREDITS) begin
      $error("%s: %0d credits back, expected %0d", name, credits, MAX_CREDITS);
      errors++;
    end
    $display("  %s done at cycle %0d, %0d errors so far", name, tick, errors);
  endtask

  // Load one word
  task automatic load(input logic [7:0] word, input logic [63:0] data);
    port_event_t write_event;
    load_valid = 1'b1;
    load_word = word;
    load_data = data;
    write_event.tick = tick + 1;
    write_event.word = word;
    write_event.data = data;
    expected_writes.push_back(write_event);
    model[word] = data;
  endtask

  // Drain one word, optionally clearing it
  task automatic drain(input logic [7:0] word, input bit clear);
    port_event_t drain_event;
    port_event_t write_event;
    drain_valid = 1'b1;
    drain_word = word;
    drain_clear = clear;
    drain_event.tick = tick + DRAIN_LATENCY;
    drain_event.word = word;
    drain_event.data = model[word];
    expected_drains.push_back(drain_event);
    if (clear) begin
      write_event.tick = tick + 2;
      write_event.word = word;
      write_event.data = 64'd0;
      expected_writes.push_back(write_event);
      model[word] = 64'd0;
    end
  endtask

  // Drain every word in order, one per cycle
  task automatic drain_all(input int clear_percent, input string name);
    phase = PHASE_PORT;
    for (int w = 0; w < WORDS; w++) begin
      next_cycle();
      drain(8'(w), $urandom_range(1, 100) <= clear_percent);
    end
    wait_idle(name);
  endtask

  // Reset the bank and check the fill
  task automatic reset_bank(input int cycles);
    phase = PHASE_IGNORE;
    rst = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      next_cycle();
      if (i > 0 && (dut.u_store.u_sram0.u_macro.wen_in || dut.u_store.u_sram1.u_macro.wen_in)) begin
        $error("tick %0d: SRAM written during reset", tick);
        errors++;
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      model[w] = 64'd0;
      pending_value[w].delete();
      pending_tick[w].delete();
      pending_format[w].delete();
      pending_alone[w].delete();
      issue_value_expected[w].delete();
      issue_format_expected[w].delete();
      issue_grant_tick[w].delete();
    end
    for (int lane = 0; lane < 2; lane++) begin
      lane_word[lane].delete();
      lane_value[lane].delete();
      lane_format[lane].delete();
    end
    pending_count = 0;
    expected_writes.delete();
    expected_drains.delete();
    credits = MAX_CREDITS;
    credit_seen = 1'b0;
    invalid_now = 1'b0;
    overflow_now = 1'b0;
    invalid_next = 1'b0;
    overflow_next = 1'b0;
    next_cycle();
    rst = 1'b0;
    fill_rows = 0;
    fill_start = tick + 1;
    init_tick = -1;
    phase = PHASE_FILL;
    while (init_tick < 0) begin
      next_cycle();
      if (tick > fill_start + 200) begin
        $error("init_done not set");
        errors++;
        $fatal(1, "UNIT FAIL");
      end
    end
    if (fill_rows != 128 || init_tick != fill_start + 128) begin
      $error("fill wrote %0d rows, init_done at cycle %0d of the fill", fill_rows, init_tick - fill_start);
      errors++;
    end
    phase = PHASE_UPDATE;
    wait_idle("reset and fill");
  endtask

  initial begin
    logic [7:0] hot;
    logic [7:0] other;
    logic [7:0] few [4];
    int         first;
    int         count;
    int         lane;

    tick = 0;
    errors = 0;
    idle_format = 1'b0;
    issues_checked = 0;
    latency_min = 1000;
    latency_max = 0;
    upd0_grant = 1'b0;
    upd1_grant = 1'b0;
    load_valid = 1'b0;
    drain_valid = 1'b0;
    $display("sau_bank unit test, CB_ENTRIES = %0d", CB_ENTRIES);

    // Fill the SRAMs with garbage so that the fill is seen
    for (int r = 0; r < 128; r++) begin
      dut.u_store.u_sram0.u_macro.mem[r] = {$urandom, $urandom};
      dut.u_store.u_sram1.u_macro.mem[r] = {$urandom, $urandom};
    end

    $display("reset and fill");
    reset_bank(6);
    drain_all(0, "drain after fill");

    $display("isolated updates, nine-cycle latency");
    phase = PHASE_UPDATE;
    alone = 1'b1;
    for (int i = 0; i < 24; i++) begin
      lane = $urandom_range(0, 1);
      queue_update(lane, 8'($urandom), random_value(MIX_CLEAN));
      alone_credit_tick = tick + 3;
      run_lanes(100, 100, 0);
      for (int j = 0; j < 12; j++) begin
        next_cycle();
      end
    end
    alone = 1'b0;
    wait_idle("isolated updates");

    $display("hot word, lane 0");
    hot = 8'($urandom);
    for (int i = 0; i < 64; i++) begin
      queue_update(0, hot, random_value(MIX_CLEAN));
    end
    first = tick;
    run_lanes(100, 0, 0);
    wait_idle("hot word, lane 0");
    $display("  %0d updates in %0d cycles", 64, tick - first);

    $display("hot word, both lanes");
    hot = 8'($urandom);
    for (int i = 0; i < 64; i++) begin
      queue_update(0, hot, random_value(MIX_CLEAN));
      queue_update(1, hot, random_value(MIX_CLEAN));
    end
    run_lanes(100, 100, 0);
    wait_idle("hot word, both lanes");

    $display("two hot words in both SRAMs, both lanes");
    hot = 8'($urandom);
    other = hot ^ 8'h01;
    for (int i = 0; i < 96; i++) begin
      queue_update(0, ($urandom_range(0, 1) == 1) ? hot : other, random_value(MIX_CLEAN));
      queue_update(1, ($urandom_range(0, 1) == 1) ? hot : other, random_value(MIX_CLEAN));
    end
    run_lanes(80, 90, 0);
    wait_idle("two hot words");

    $display("same-cycle pairs, lane 0 older");
    for (int i = 0; i < 48; i++) begin
      hot = 8'($urandom);
      queue_update(0, hot, random_value(MIX_CLEAN));
      queue_update(1, ($urandom_range(0, 3) == 0) ? 8'($urandom) : hot, random_value(MIX_CLEAN));
    end
    run_lanes(100, 100, 1);
    wait_idle("pairs, lane 0 older");

    $display("same-cycle pairs, lane 1 older");
    for (int i = 0; i < 48; i++) begin
      hot = 8'($urandom);
      queue_update(0, hot, random_value(MIX_CLEAN));
      queue_update(1, ($urandom_range(0, 3) == 0) ? 8'($urandom) : hot, random_value(MIX_CLEAN));
    end
    run_lanes(100, 100, 2);
    wait_idle("pairs, lane 1 older");

    $display("ordering check, 2^53 + 1 - 2^53 on one word");
    hot = 8'($urandom);
    for (int i = 0; i < 16; i++) begin
      queue_update(i % 2, hot, 64'h4340_0000_0000_0000);
      queue_update(1 - i % 2, hot, 64'h3FF0_0000_0000_0000);
      queue_update(i % 2, hot, 64'hC340_0000_0000_0000);
    end
    run_lanes(100, 100, 0);
    wait_idle("ordering check");

    $display("format bits: both lanes in one cycle with different bits");
    format_pairs = 0;
    for (int i = 0; i < 32; i++) begin
      hot = 8'($urandom);
      queue_update_format(0, hot, random_value(MIX_CLEAN), i[0]);
      queue_update_format(1, (i % 4 < 2) ? hot : 8'($urandom), random_value(MIX_CLEAN), !i[0]);
      run_lanes(100, 100, i % 3);
      for (int j = 0; j < 12; j++) begin
        next_cycle();
      end
    end
    wait_idle("format pairs");
    $display("  %0d of 32 pairs granted in one cycle with different format bits", format_pairs);
    if (format_pairs != 32) begin
      $error("only %0d of 32 pairs with different format bits were granted in one cycle", format_pairs);
      errors++;
    end

    $display("format bits: hot word waiting in the window, idle format inputs toggling");
    hot = 8'($urandom);
    issues_waited = 0;
    issue_wait_max = 0;
    for (int i = 0; i < 48; i++) begin
      queue_update(0, hot, random_value(MIX_CLEAN));
      queue_update(1, hot, random_value(MIX_CLEAN));
    end
    run_lanes(100, 100, 0);
    wait_idle("format, hot word");
    $display("  %0d updates waited before issue, the longest %0d cycles", issues_waited, issue_wait_max);
    if (issues_waited == 0) begin
      $error("no update of the hot word waited in the window");
      errors++;
    end

    $display("four words, random rates (forwarding)");
    for (int k = 0; k < 4; k++) begin
      few[k] = 8'($urandom);
    end
    for (int i = 0; i < 600; i++) begin
      queue_update(0, few[$urandom_range(0, 3)], random_value(MIX_CLEAN));
      queue_update(1, few[$urandom_range(0, 3)], random_value(MIX_CLEAN));
    end
    run_lanes(60, 70, 0);
    wait_idle("four words");

    $display("eight words, full rate");
    for (int i = 0; i < 800; i++) begin
      queue_update(0, 8'($urandom_range(0, 7)) * 8'd29, random_value(MIX_CLEAN));
      queue_update(1, 8'($urandom_range(0, 7)) * 8'd29, random_value(MIX_CLEAN));
    end
    run_lanes(100, 100, 0);
    wait_idle("eight words");

    $display("random words, full rate, special values");
    for (int i = 0; i < 4000; i++) begin
      queue_update(0, 8'($urandom), random_value(MIX_WILD));
      queue_update(1, 8'($urandom), random_value(MIX_WILD));
    end
    first = tick;
    count = 8000;
    phase_latency_max = 0;
    run_lanes(100, 100, 0);
    $display("  %0d updates granted in %0d cycles", count, tick - first);
    wait_idle("random words, full rate");
    $display("  longest grant to write %0d cycles", phase_latency_max);

    // Oldest-first issue keeps every wait short here, while a fixed priority starves an entry for
    // hundreds of cycles.
    if (phase_latency_max > 64) begin
      $error("an update waited %0d cycles under random traffic", phase_latency_max);
      errors++;
    end

    $display("random words, random rates");
    for (int i = 0; i < 3000; i++) begin
      queue_update(0, 8'($urandom), random_value(MIX_CLEAN));
      queue_update(1, 8'($urandom), random_value(MIX_CLEAN));
    end
    run_lanes(45, 55, 0);
    wait_idle("random words, random rates");

    $display("drain with and without clear");
    drain_all(50, "drain, half cleared");
    drain_all(0, "drain after clear");

    $display("load every word");
    phase = PHASE_PORT;
    for (int w = 0; w < WORDS; w++) begin
      next_cycle();
      load(8'(w), random_value(MIX_CLEAN));
      if ($urandom_range(0, 7) == 0) begin
        next_cycle();
      end
    end
    wait_idle("load");
    drain_all(0, "drain after load");

    $display("updates on loaded words");
    phase = PHASE_UPDATE;
    for (int i = 0; i < 1000; i++) begin
      queue_update(0, 8'($urandom), random_value(MIX_CLEAN));
      queue_update(1, 8'($urandom), random_value(MIX_CLEAN));
    end
    run_lanes(90, 90, 0);
    wait_idle("updates on loaded words");

    $display("random loads and drains with gaps");
    phase = PHASE_PORT;
    for (int i = 0; i < 200; i++) begin
      next_cycle();
      load(8'($urandom), random_value(MIX_WILD));
    end
    wait_idle("random loads");
    for (int i = 0; i < 300; i++) begin
      next_cycle();
      if ($urandom_range(0, 2) != 0) begin
        drain(8'(i % WORDS), $urandom_range(0, 1) == 1);
      end
    end
    wait_idle("random drains");
    drain_all(100, "drain, all cleared");
    drain_all(0, "drain after full clear");

    $display("reset in mid-traffic");
    phase = PHASE_UPDATE;
    for (int i = 0; i < 400; i++) begin
      queue_update(0, 8'($urandom), random_value(MIX_CLEAN));
      queue_update(1, 8'($urandom), random_value(MIX_CLEAN));
    end
    fork
      run_lanes(100, 100, 0);
      begin
        repeat (60) @(negedge clk);
        rst = 1'b1;
      end
    join_any
    disable fork;
    reset_bank(4);
    drain_all(0, "drain after reset");

    $display("grant to write: %0d to %0d cycles, grant cycle included; %0d updates written", latency_min,
             latency_max, updates_written);
    $display("forwarded from W %0d times, from the register after W %0d times", forward_result,
             forward_held);
    $display("same-word pairs: %0d lane 0 older, %0d lane 1 older; %0d cycles with a slot waiting",
             pairs_same_lane0_older, pairs_same_lane1_older, slot_waits);
    $display("invalid results %0d, overflows %0d", invalid_events, overflow_events);
    $display("%0d issued updates checked for value and format bit", issues_checked);
    if (forward_result == 0 || forward_held == 0 || pairs_same_lane0_older == 0
        || pairs_same_lane1_older == 0 || slot_waits == 0 || invalid_events == 0
        || overflow_events == 0 || issues_checked == 0) begin
      $error("a planned case was not reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
