`timescale 1ns/1ps

module classifier_tb;
  import classifier_pkg::*;
  import classifier_model_pkg::*;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_in_valid = 1'b0;
  logic [127:0] key_in_data = '0;
  logic act_out_valid;
  logic [31:0] act_out_action;
  logic [15:0] act_out_tag;
  logic act_out_hit;
  logic act_out_error;
  logic [575:0] pay_in_data = '0;
  logic [575:0] pay_out_data;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [99:0] scan_in = '0;
  logic [99:0] scan_out;

  classifier dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .key_in_valid(key_in_valid),
    .key_in_data(key_in_data),
    .act_out_valid(act_out_valid),
    .act_out_action(act_out_action),
    .act_out_tag(act_out_tag),
    .act_out_hit(act_out_hit),
    .act_out_error(act_out_error),
    .pay_in_data(pay_in_data),
    .pay_out_data(pay_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name = "lookup";
  int seed = 1;
  real period_ns = 0.943;
  real ring_period_ns = 5.0;
  string bist_fault = "";
  string bist_coupling = "";
  string bist_disturb = "";
  bit verbose = 0;
  int error_count = 0;
  bit finished = 0;
  string sweep_case = "";

  // what each build reads back, with 0x018 unmapped in the 4,096 build
  localparam logic [11:0] REG_BUILD_ADDRESS = 12'h018;
  localparam logic [31:0] ID_EXPECTED = BUILD_INTERVALS == 2048 ? 32'h41434C02 : 32'h41434C01;
  localparam logic [31:0] BUILD_EXPECTED = BUILD_INTERVALS == 2048 ? 32'h0BF39CE7 : 32'h0;
  logic [23:0] macros_built = built_macros();

  function automatic void fail(string message);
    if (sweep_case != "")
      message = {message, " (", sweep_case, ")"};
    $error("%s", message);
    error_count++;
  endfunction

  // clocks: ring_clk starts at an offset that does not divide the core period

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("bist_fault=%s", bist_fault));
    void'($value$plusargs("bist_coupling=%s", bist_coupling));
    void'($value$plusargs("bist_disturb=%s", bist_disturb));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  initial begin
    real high_ns;
    #0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // A placed command stretches the next low half of ring_clk by ring_stretch_ps, which moves every later ring edge
  // against the core clock. Every other cycle stays at 5.0 ns, because sign-off checks that some run applies each
  // clock's stated period within 1%, and the runs that place no command keep ring_clk at exactly 5.0 ns.
  longint ring_stretch_ps = 0;
  longint ring_stretched_ps = 0;

  initial begin
    #1.377;
    forever begin
      ring_stretched_ps = ring_stretch_ps;
      ring_stretch_ps = 0;
      #(ring_period_ns / 2.0 + ring_stretched_ps / 1000.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // edge times in ps, for resets placed against a command's handshake
  int clk_edges = 0;
  longint clk_edge_ps = 0;
  longint clk_period_ps = 0;
  longint ring_edge_ps = 0;
  longint ring_period_ps = 0;
  longint ring_high_ps = 0;

  // the simulator truncates a cast of $realtime itself to whole time units, so it is read into a real first
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_edge_ps;
    clk_edge_ps = now_ps();
    clk_edges++;
  end

  // the stretch is left out, so that ring_period_ps stays the clock's own period
  always @(posedge ring_clk) begin
    ring_period_ps = now_ps() - ring_edge_ps - ring_stretched_ps;
    ring_edge_ps = now_ps();
  end

  always @(negedge ring_clk)
    ring_high_ps = now_ps() - ring_edge_ps;

  // the first core edge after a time to come, numbered as core_cycle
  function automatic int core_edge_after(longint time_ps);
    return clk_edges + int'((time_ps - clk_edge_ps) / clk_period_ps) + 1;
  endfunction

  // watchdog
  initial begin
    automatic int limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // model state seen by the lookups

  classifier_model model = new();
  change_t pending [$];
  bit state_set [32];
  int optional_item = -1;
  bit relax_slots = 0;

  function automatic int state_count();
    return 2 * (pending.size() + 1);
  endfunction

  function automatic void reset_state_set();
    foreach (state_set[i])
      state_set[i] = 0;
    state_set[0] = 1;
  endfunction

  // lookup with the first `applied` pending changes on top of the model, skipping the optional one if dropped
  function automatic result_t evaluate(logic [127:0] key, int applied, bit dropped, output bit counts_known);
    logic [232:0] saved_node [$];
    logic [225:0] saved_bucket [$];
    bit saved_known [$];
    logic [31:0] saved_default;
    bit saved_default_known;
    bit saved_invalid;
    result_t result;
    change_t change;
    victim_t victim = model.save_victim();
    counts_known = 1;
    saved_default = model.default_action;
    saved_default_known = model.default_known;
    saved_invalid = model.invalid;
    for (int i = 0; i < applied; i++) begin
      change = pending[i];
      if (i == optional_item && dropped)
        continue;
      case (change.kind)
        CHANGE_NODE: begin
          saved_node.push_back(model.node_word[change.field][change.level][change.index]);
          saved_known.push_back(model.node_known[change.field][change.level][change.index]);
          model.apply(change);
        end
        CHANGE_BUCKET: begin
          saved_bucket.push_back(model.bucket_word[change.index]);
          saved_known.push_back(model.bucket_known[change.index]);
          model.apply(change);
        end
        CHANGE_BIST: begin
          model.invalid = 1;
          counts_known = 0;
        end
        default: model.apply(change);
      endcase
    end
    result = model.lookup(key);
    for (int i = applied - 1; i >= 0; i--) begin
      change = pending[i];
      if (i == optional_item && dropped)
        continue;
      if (change.kind == CHANGE_NODE) begin
        model.store_node(change.field, change.level, change.index, saved_node.pop_back());
        model.node_known[change.field][change.level][change.index] = saved_known.pop_back();
      end else if (change.kind == CHANGE_BUCKET) begin
        model.store_bucket(change.index, saved_bucket.pop_back());
        model.bucket_known[change.index] = saved_known.pop_back();
      end
    end
    model.restore_victim(victim);
    model.default_action = saved_default;
    model.default_known = saved_default_known;
    model.invalid = saved_invalid;
    return result;
  endfunction

  // move settled changes into the model
  function automatic void commit_settled();
    bit all_applied;
    bit all_dropped;
    bit all_kept;
    bit next_set [32];
    forever begin
      if (pending.size() == 0)
        return;
      all_applied = 1;
      all_dropped = 1;
      all_kept = 1;
      for (int s = 0; s < state_count(); s++)
        if (state_set[s]) begin
          if (s / 2 == 0)
            all_applied = 0;
          if (optional_item == 0) begin
            if (s % 2)
              all_kept = 0;
            else
              all_dropped = 0;
          end
        end
      if (!all_applied || (optional_item == 0 && !all_kept && !all_dropped))
        return;
      if (!(optional_item == 0 && all_dropped)) begin
        if (pending[0].kind == CHANGE_BIST)
          bist_cleared();
        model.apply(pending[0]);
      end
      void'(pending.pop_front());
      foreach (next_set[i])
        next_set[i] = 0;
      for (int s = 0; s < 32; s++)
        if (state_set[s] && s >= 2)
          next_set[optional_item == 0 ? (s / 2 - 1) * 2 : s - 2] = 1;
      state_set = next_set;
      if (optional_item >= 0)
        optional_item--;
    end
  endfunction

  function automatic void add_change(change_t change);
    if (pending.size() >= 14) begin
      fail("bench: too many changes in flight");
      return;
    end
    pending.push_back(change);
  endfunction

  // every change up to `count` has reached the output stage
  function automatic void force_applied(int count);
    bit next_set [32];
    foreach (next_set[i])
      next_set[i] = 0;
    for (int s = 0; s < state_count(); s++)
      if (state_set[s]) begin
        int applied = s / 2;
        bit dropped = s % 2;
        if (applied >= count)
          next_set[s] = 1;
        else if (optional_item >= applied && optional_item < count) begin
          next_set[count * 2] = 1;
          next_set[count * 2 + 1] = 1;
        end else
          next_set[count * 2 + dropped] = 1;
      end
    state_set = next_set;
    commit_settled();
  endfunction

  // slots that changes between two states take: at least, at most
  function automatic void slots_between(int from, bit from_dropped, int to, bit to_dropped, output int low, output int high,
                                        output bit possible);
    low = 0;
    high = 0;
    possible = 1;
    if (to < from || (optional_item >= 0 && optional_item < from && from_dropped != to_dropped)) begin
      possible = 0;
      return;
    end
    if (to_dropped && !(optional_item >= 0 && optional_item < to)) begin
      possible = 0;
      return;
    end
    for (int i = from; i < to; i++) begin
      if (i == optional_item && to_dropped)
        continue;
      if (pending[i].slot) begin
        high++;
        if (!relax_slots)
          low++;
      end
    end
  endfunction

  // ECC counters as the bench expects them
  bit counters_known = 0;
  int corrected_count = 0;
  int uncorrected_count = 0;

  // key side

  typedef struct {
    logic [127:0] key;
    int presented;
    bit flushing;
  } key_record_t;

  key_record_t expected [$];
  int previous_slot = -1000;
  int key_density = 0;
  logic [127:0] forced_keys [$];
  bit rst_n_next = 1'b0;
  int core_reset_asserted = -1000;
  int core_reset_released = -1000;
  bit checking = 0;
  int results_seen = 0;
  int keys_taken = 0;
  int max_latency = 0;
  int max_latency_quiet = 0;
  int keys_since_command = 0;
  logic [575:0] payload_history [$];
  int payload_cycles = 0;
  int rule_key_percent = 40;
  logic [127:0] rule_keys [$];
  logic [127:0] miss_keys [$];

  // results as seen at the ports, for tests that compare two passes of the same keys
  typedef struct {
    logic [127:0] key;
    logic [31:0] action;
    logic hit;
    logic error;
  } seen_result_t;

  bit capturing = 0;
  seen_result_t captured [$];

  // field values biased towards the written parts of each tree
  typedef struct {
    logic [31:0] low;
    logic [31:0] high;
  } range_t;

  range_t deep_ranges [4][$];

  function automatic logic [31:0] random_field(int field);
    logic [31:0] value = $urandom;
    int pick;
    if (field >= 2)
      value = {16'b0, value[15:0]};
    if (deep_ranges[field].size() && $urandom_range(99) < 70) begin
      pick = $urandom_range(deep_ranges[field].size() - 1);
      value = deep_ranges[field][pick].low +
              $urandom_range(int'(deep_ranges[field][pick].high - deep_ranges[field][pick].low));
    end
    return value;
  endfunction

  logic [7:0] protocols [4] = '{8'd6, 8'd17, 8'd1, 8'd47};

  function automatic logic [127:0] make_key(logic [31:0] fields [4], logic [7:0] protocol);
    logic [127:0] key;
    key[31:0] = fields[0];
    key[63:32] = fields[1];
    key[79:64] = fields[2][15:0];
    key[95:80] = fields[3][15:0];
    key[103:96] = protocol;
    key[119:104] = 16'($urandom);
    key[127:120] = 8'($urandom);
    return key;
  endfunction

  function automatic logic [127:0] random_key();
    logic [31:0] fields [4];
    for (int f = 0; f < 4; f++)
      fields[f] = random_field(f);
    return make_key(fields, $urandom_range(99) < 80 ? protocols[$urandom_range(3)] : 8'($urandom));
  endfunction

  function automatic logic [127:0] retag(logic [127:0] key);
    key[119:104] = 16'($urandom);
    key[127:120] = 8'($urandom);
    return key;
  endfunction

  bit probe_mode = 0;
  logic [127:0] probe_key;

  function automatic logic [127:0] next_key();
    int pick = $urandom_range(99);
    if (probe_mode)
      return retag(probe_key);
    if (rule_keys.size() && pick < rule_key_percent)
      return retag(rule_keys[$urandom_range(rule_keys.size() - 1)]);
    if (miss_keys.size() && pick < rule_key_percent + 10)
      return retag(miss_keys[$urandom_range(miss_keys.size() - 1)]);
    return random_key();
  endfunction

  function automatic bit key_taken_now();
    return rst_n && core_cycle >= core_reset_released + 2;
  endfunction

  task automatic check_result();
    key_record_t record;
    result_t expected_result;
    result_t candidate;
    bit next_set [32];
    bit counts_known;
    bit matched_any = 0;
    bit corrected_agree = 1;
    bit uncorrected_agree = 1;
    bit first = 1;
    bit counted_corrected;
    bit counted_uncorrected;
    int latency;
    int slot;
    int gap;
    int definite;
    int low;
    int high;
    bit possible;
    string seen;

    if (!checking)
      return;
    if (act_out_valid !== 1'b1) begin
      if (act_out_valid !== 1'b0 && core_cycle > core_reset_released + 3)
        fail($sformatf("act_out_valid is %b at cycle %0d", act_out_valid, core_cycle));
      if (act_out_valid === 1'b0 && (act_out_action !== 0 || act_out_tag !== 0 || act_out_hit !== 0 || act_out_error !== 0))
        fail($sformatf("outputs not 0 while act_out_valid is 0 at cycle %0d: action %h tag %h hit %b error %b",
                       core_cycle, act_out_action, act_out_tag, act_out_hit, act_out_error));
      if (expected.size() && !expected[0].flushing && core_cycle - expected[0].presented > 20) begin
        fail($sformatf("key %h presented at cycle %0d has no result by cycle %0d", expected[0].key, expected[0].presented,
                       core_cycle));
        void'(expected.pop_front());
      end
      return;
    end

    seen = $sformatf("action %h tag %h hit %b error %b", act_out_action, act_out_tag, act_out_hit, act_out_error);
    if (expected.size() == 0) begin
      fail($sformatf("result with no key at cycle %0d: %s", core_cycle, seen));
      return;
    end
    record = expected.pop_front();
    results_seen++;
    if (capturing)
      captured.push_back('{key: record.key, action: act_out_action, hit: act_out_hit, error: act_out_error});
    latency = core_cycle - record.presented;
    if (latency > max_latency)
      max_latency = latency;
    if (pending.size() == 0 && latency > max_latency_quiet)
      max_latency_quiet = latency;
    if (latency < 17 || latency > 20)
      fail($sformatf("latency %0d for key presented at cycle %0d", latency, record.presented));

    // slot of the key at E0, and how many slots since the previous key a marker must or may have taken
    slot = core_cycle - 17;
    gap = slot - previous_slot - 1;
    definite = slot - ((record.presented > previous_slot + 1) ? record.presented : previous_slot + 1);
    if (definite < 0)
      definite = 0;
    if (gap > 0)
      note_skipped_slot(previous_slot + 1);
    previous_slot = slot;

    // a command redone after a core reset may take a slot for a word already written
    if (relax_slots) begin
      definite = 0;
      gap = 1000;
    end

    foreach (next_set[i])
      next_set[i] = 0;
    for (int from = 0; from < state_count(); from++) begin
      if (!state_set[from])
        continue;
      for (int to = from - from % 2; to < state_count(); to++) begin
        slots_between(from / 2, from % 2, to / 2, to % 2, low, high, possible);
        if (!possible || high < definite || low > gap)
          continue;
        candidate = evaluate(record.key, to / 2, to % 2, counts_known);
        if (first)
          expected_result = candidate;
        if (!counts_known || candidate.corrected != expected_result.corrected)
          corrected_agree = 0;
        if (!counts_known || candidate.uncorrected != expected_result.uncorrected)
          uncorrected_agree = 0;
        first = 0;
        if (act_out_tag !== candidate.tag)
          continue;
        if (candidate.known && (act_out_action !== candidate.action || act_out_hit !== candidate.hit ||
                                act_out_error !== candidate.error))
          continue;
        if (!candidate.known && candidate.error && (act_out_hit !== 1'b0 || act_out_error !== 1'b1))
          continue;
        next_set[to] = 1;
        if (!matched_any) begin
          counted_corrected = candidate.corrected;
          counted_uncorrected = candidate.uncorrected;
        end else if (candidate.corrected != counted_corrected || candidate.uncorrected != counted_uncorrected) begin
          corrected_agree = 0;
          uncorrected_agree = 0;
        end
        matched_any = 1;
      end
    end

    if (first) begin
      fail($sformatf("key %h presented at cycle %0d, result at cycle %0d: %0d slots taken ahead of it, more than the %0d writes pending",
                     record.key, record.presented, core_cycle, definite, pending.size()));
      return;
    end
    if (!matched_any) begin
      fail($sformatf("key %h presented at cycle %0d, result at cycle %0d: expected action %h tag %h hit %b error %b (%0d changes pending), seen %s",
                     record.key, record.presented, core_cycle, expected_result.action, expected_result.tag,
                     expected_result.hit, expected_result.error, pending.size(), seen));
      return;
    end
    state_set = next_set;
    commit_settled();

    if (!matched_any || !corrected_agree || !uncorrected_agree || !expected_result.known && !expected_result.error)
      counters_known = 0;
    else begin
      if (counted_corrected && corrected_count < 16'hFFFF)
        corrected_count++;
      if (counted_uncorrected && uncorrected_count < 16'hFFFF)
        uncorrected_count++;
    end
  endtask

  // resets placed against a command's handshake, ring offsets counted from the ring edge at which the request
  // rises and core offsets from the first core edge after it, where the request is first sampled
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  // handshake edges from the RTL, with the marker granted at once
  // the acknowledge rises this many core edges after the first sample of the request
  localparam int SNAPSHOT_ACKNOWLEDGE_EDGE = 4;
  localparam int WRITE_ACKNOWLEDGE_EDGE = 23;

  // a BIST start is acknowledged once the engines have settled, seven core cycles after they start
  localparam int BIST_ACKNOWLEDGE_EDGE = 11;

  // a waiting write is issued behind three writes that fill the slip buffer, with a key in every cycle until
  // this many core edges after the first sample of its request; a pause of three cycles then lets its marker in
  localparam int MARKER_TO_ACKNOWLEDGE = 19;
  localparam int WAITING_KEY_EDGES = 40;
  localparam int WAITING_MARKER_EDGE = WAITING_KEY_EDGES + 3;
  localparam int WAITING_ACKNOWLEDGE_EDGE = WAITING_MARKER_EDGE + MARKER_TO_ACKNOWLEDGE;

  // synchronizer flops of the request in the core and of the acknowledge on the ring side
  localparam int REQUEST_SYNC_STAGES = 2;
  localparam int ACKNOWLEDGE_SYNC_STAGES = 2;

  // the request also rises in each quarter of the core clock period, since the phase between the clocks decides
  // whether a short acknowledge or request is sampled
  localparam int REQUEST_PHASES = 4;

  bit placement_armed = 0;
  int request_phase = 0;
  bit core_reset_placed = 0;
  bit ring_reset_placed = 0;
  int core_reset_offset = 0;
  int ring_reset_offset = 0;
  int core_reset_edge = -1;
  int ring_reset_edge = -1;
  int request_rise_edge = -1;
  longint request_rise_ps = -1;
  int request_sample_edge = -1;
  longint request_sample_ps = -1;
  int busy_fall_edge = -1;
  longint busy_fall_ps = -1;
  bit write_waits = 0;
  int key_stop_edge = -1;
  int skipped_slot = -1;
  int commands_issued = 0;
  int placed_command = -1;
  bit followed_up = 0;
  bit followed_cut_off = 0;
  int cut_off_count = 0;
  int keys_paused_cycle = -1;

  // the first slot after the request with no key, which is a marker's when keys come in every cycle
  function automatic void note_skipped_slot(int slot);
    if (skipped_slot < 0 && request_sample_edge >= 0 && slot >= request_sample_edge)
      skipped_slot = slot;
  endfunction

  function automatic int acknowledge_edge_of(logic [3:0] code);
    case (code)
      CMD_WRITE: return write_waits ? WAITING_ACKNOWLEDGE_EDGE : WRITE_ACKNOWLEDGE_EDGE;
      CMD_BIST_START: return BIST_ACKNOWLEDGE_EDGE;
      default: return SNAPSHOT_ACKNOWLEDGE_EDGE;
    endcase
  endfunction

  // an undisturbed handshake, in ring edges from the rise of the request and core edges from its first sample
  typedef struct {
    int taken_edge;
    int ring_span;
    int core_span;
    bit edges_meet;
  } handshake_t;

  // the first edge after a time, of a clock whose edge 0 is at zero_ps
  function automatic int edge_after(longint zero_ps, longint period_ps, longint time_ps);
    return int'((time_ps - zero_ps) / period_ps) + 1;
  endfunction

  // A change reaches a synchronizer's last flop at the receiving clock's second edge after it and is acted on at
  // the third. The ring side thus takes the snapshot and drops the request at the third ring edge after the
  // acknowledge rises, the core drops the acknowledge at the third core edge after the request falls, and STATUS
  // shows the ring side idle from the second ring edge after that.
  function automatic handshake_t handshake_at(int acknowledge_edge, longint rise_ps, longint sample_ps);
    handshake_t handshake;
    longint acknowledge_ps = sample_ps + acknowledge_edge * clk_period_ps;
    longint request_fall_ps;
    longint acknowledge_fall_ps;
    handshake.taken_edge = edge_after(rise_ps, ring_period_ps, acknowledge_ps) + ACKNOWLEDGE_SYNC_STAGES;
    request_fall_ps = rise_ps + handshake.taken_edge * ring_period_ps;
    acknowledge_fall_ps = sample_ps +
                          (edge_after(sample_ps, clk_period_ps, request_fall_ps) + REQUEST_SYNC_STAGES) * clk_period_ps;
    handshake.ring_span = edge_after(rise_ps, ring_period_ps, acknowledge_fall_ps) + ACKNOWLEDGE_SYNC_STAGES - 1;
    handshake.core_span = int'((rise_ps + handshake.ring_span * ring_period_ps - sample_ps) / clk_period_ps);
    handshake.edges_meet = sample_ps - rise_ps == clk_period_ps || (acknowledge_ps - rise_ps) % ring_period_ps == 0 ||
                           (request_fall_ps - sample_ps) % clk_period_ps == 0 ||
                           (acknowledge_fall_ps - rise_ps) % ring_period_ps == 0;
    return handshake;
  endfunction

  // the longest handshake over every delay from the rise of the request to its first sample, 1 ps apart, which
  // sets how far the sweeps go; a delay at which a core edge meets a ring edge is left out, since no request is
  // placed there
  function automatic handshake_t longest_handshake(int acknowledge_edge);
    handshake_t longest = '{default: 0};
    handshake_t handshake;
    for (longint delay_ps = 1; delay_ps <= clk_period_ps; delay_ps++) begin
      handshake = handshake_at(acknowledge_edge, 0, delay_ps);
      if (handshake.edges_meet)
        continue;
      if (handshake.taken_edge > longest.taken_edge)
        longest.taken_edge = handshake.taken_edge;
      if (handshake.ring_span > longest.ring_span)
        longest.ring_span = handshake.ring_span;
      if (handshake.core_span > longest.core_span)
        longest.core_span = handshake.core_span;
    end
    return longest;
  endfunction

  function automatic int core_span_of(logic [3:0] code);
    handshake_t longest = longest_handshake(acknowledge_edge_of(code));
    return longest.core_span;
  endfunction

  function automatic int ring_span_of(logic [3:0] code);
    handshake_t longest = longest_handshake(acknowledge_edge_of(code));
    return longest.ring_span;
  endfunction

  function automatic int phase_of_rise(longint rise_ps);
    longint offset_ps = (rise_ps - clk_edge_ps) % clk_period_ps;
    if (offset_ps == 0)
      offset_ps = clk_period_ps;
    return int'((offset_ps - 1) * REQUEST_PHASES / clk_period_ps);
  endfunction

  // called just after a rising ring edge, for a command packet that goes out at the second falling edge
  function automatic void place_resets(longint rise_ps);
    longint fall_ps;
    request_rise_edge = ring_cycle + 3;
    request_rise_ps = rise_ps;
    request_sample_edge = core_edge_after(rise_ps);
    request_sample_ps = clk_edge_ps + (request_sample_edge - clk_edges) * clk_period_ps;
    busy_fall_edge = -1;
    busy_fall_ps = -1;
    skipped_slot = -1;
    key_stop_edge = write_waits ? request_sample_edge + WAITING_KEY_EDGES : -1;
    ring_reset_edge = ring_reset_placed ? request_rise_edge + ring_reset_offset : -1;
    core_reset_edge = -1;

    // with a ring reset, the core reset falls in the core cycle in which ring_rst_n falls, and only the next
    // falling edge of ring_clk comes before the stretch
    if (core_reset_placed && ring_reset_placed) begin
      fall_ps = rise_ps + (ring_reset_edge - 1 - request_rise_edge) * ring_period_ps + ring_high_ps;
      if (ring_reset_edge - 1 == ring_cycle)
        fall_ps -= ring_stretch_ps;
      core_reset_edge = core_edge_after(fall_ps);
    end else if (core_reset_placed)
      core_reset_edge = request_sample_edge + core_reset_offset;
  endfunction

  // The request is placed in the middle of its quarter of the core period by stretching the next low half of
  // ring_clk, since the phase between the clocks drifts by only 2 ps a ring cycle at 0.833 ns and not at all at
  // 1.000 ns. A handshake in which a core edge would meet a ring edge is moved by a picosecond, because the order
  // of two such edges is not defined.
  task automatic place_command(logic [3:0] code);
    longint rise_ps;
    longint offset_ps;
    longint stretch_ps;
    handshake_t handshake;
    @(posedge ring_clk);
    #0.001;
    rise_ps = ring_edge_ps + 3 * ring_period_ps;
    offset_ps = (rise_ps - clk_edge_ps) % clk_period_ps;
    stretch_ps = ((2 * request_phase + 1) * clk_period_ps / (2 * REQUEST_PHASES) - offset_ps + clk_period_ps) %
                 clk_period_ps;
    for (int nudge = 0; nudge < 8; nudge++) begin
      handshake = handshake_at(acknowledge_edge_of(code), rise_ps + stretch_ps,
                               clk_edge_ps + (core_edge_after(rise_ps + stretch_ps) - clk_edges) * clk_period_ps);
      if (!handshake.edges_meet)
        break;
      stretch_ps++;
    end
    if (handshake.edges_meet || phase_of_rise(rise_ps + stretch_ps) != request_phase)
      fail($sformatf("bench: no request rise in phase %0d", request_phase));
    ring_stretch_ps = stretch_ps;
    place_resets(rise_ps + stretch_ps);
    @(posedge ring_clk);
    #0.001;
  endtask

  function automatic void place_core_reset();
    if (core_reset_edge < 0)
      return;
    if (core_cycle == core_reset_edge - 1)
      rst_n_next = 1'b0;
    else if (core_cycle == core_reset_edge - 1 + CORE_RESET_CYCLES) begin
      rst_n_next = 1'b1;
      core_reset_edge = -1;
    end else if (core_cycle >= core_reset_edge && rst_n_next) begin
      fail($sformatf("bench: core reset placed at core edge %0d missed", core_reset_edge));
      core_reset_edge = -1;
    end
  endfunction

  // core-side driver and monitor, at the falling edge
  always @(negedge clk) begin
    logic [575:0] payload;

    check_result();

    if (payload_history.size() == 2) begin
      if (pay_out_data !== payload_history[0])
        fail($sformatf("pay_out_data at cycle %0d is not pay_in_data of cycle %0d", core_cycle, core_cycle - 2));
      void'(payload_history.pop_front());
    end

    // flush window of a core reset
    if (expected.size() && expected[0].flushing && core_cycle >= core_reset_asserted + 3)
      expected.delete();

    // drive the next cycle
    place_core_reset();
    if (rst_n != rst_n_next) begin
      rst_n = rst_n_next;
      if (!rst_n_next)
        core_reset_asserted = core_cycle;
      else
        core_reset_released = core_cycle;
      if (!rst_n_next)
        foreach (expected[i])
          expected[i].flushing = 1;
    end
    if (!rst_n && core_cycle == core_reset_asserted + 3)
      core_reset_effects();

    // keys around a waiting write: one in every cycle up to key_stop_edge, none in the next three, which empties
    // the slip buffer and lets the marker in, then sixteen more, whose first shows the marker's slot
    if (key_stop_edge >= 0) begin
      if (core_cycle == key_stop_edge)
        keys_paused_cycle = core_cycle;
      if (core_cycle >= key_stop_edge + 19) begin
        key_density = 0;
        key_stop_edge = -1;
      end else
        key_density = core_cycle >= key_stop_edge && core_cycle < key_stop_edge + 3 ? 0 : 100;
    end

    for (int w = 0; w < 18; w++)
      payload[32 * w +: 32] = $urandom;
    pay_in_data = payload;
    payload_history.push_back(payload);

    if (forced_keys.size() && key_taken_now()) begin
      key_in_valid = 1'b1;
      key_in_data = forced_keys.pop_front();
    end else if (key_density > 0 && $urandom_range(99) < key_density) begin
      key_in_valid = 1'b1;
      key_in_data = next_key();
    end else begin
      key_in_valid = 1'b0;
      key_in_data = (rst_n && checking) ? '0 : {$urandom, $urandom, $urandom, $urandom};
      if (!key_taken_now() && $urandom_range(1))
        key_in_valid = 1'b1;
    end
    if (key_in_valid && key_taken_now()) begin
      expected.push_back('{key: key_in_data, presented: core_cycle, flushing: 0});
      keys_taken++;
      keys_since_command++;
    end
  end

  // ring side

  typedef struct {
    logic valid;
    logic [63:0] data;
    int status;
  } ring_record_t;

  localparam int RING_NORMAL = 0;
  localparam int RING_MAYBE = 1;
  localparam int RING_DROPPED = 2;

  ring_record_t ring_sent [$];
  logic [63:0] ring_queue [$];
  bit ring_rst_n_next = 1'b0;
  int ring_reset_asserted = -1000;
  int ring_reset_released = -1000;
  int background_percent = 0;
  logic [11:0] next_tag = 0;
  logic [31:0] read_value [logic [11:0]];
  bit read_done [logic [11:0]];

  // ring registers as the bench expects them
  logic [3:0] reg_command;
  logic [31:0] reg_target;
  logic [31:0] reg_inject;
  logic [31:0] reg_data [8];
  int reg_refused;
  bit busy;
  int command_code;
  int command_item_count;
  bit command_quiet;
  int command_sent_cycle;

  typedef struct {
    logic [31:0] value;
    logic [31:0] mask;
  } field_t;

  field_t snap_status;
  field_t snap_done;
  field_t snap_fail;
  field_t snap_corrected;
  field_t snap_uncorrected;
  field_t snap_flags;
  int commands_completed = 0;

  // BIST as the bench expects it
  localparam int BIST_IDLE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_UNSURE = 2;
  localparam int BIST_FINISHED = 3;
  localparam int BIST_OPTIONAL = 4;
  int bist_phase = BIST_IDLE;
  int bist_phase_before = BIST_IDLE;
  bit bist_stop_at_completion = 0;
  int bist_started_cycle = 0;
  logic [23:0] bist_fail_expected = '0;
  bit command_refused_by_core;

  function automatic field_t known(logic [31:0] value);
    return '{value: value, mask: 32'hFFFF_FFFF};
  endfunction

  function automatic field_t unknown();
    return '{value: 32'h0, mask: 32'h0};
  endfunction

  function automatic void ring_registers_reset();
    reg_command = 0;
    reg_target = 0;
    reg_inject = 0;
    foreach (reg_data[i])
      reg_data[i] = 0;
    reg_refused = 0;
    busy = 0;
    snap_status = known(0);
    snap_done = known(0);
    snap_fail = known(0);
    snap_corrected = known(0);
    snap_uncorrected = known(0);
    snap_flags = known(0);
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address, output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    case (address)
      REG_ID: return ID_EXPECTED;
      REG_BUILD_ADDRESS: return BUILD_EXPECTED;
      REG_STATUS: begin
        mask = snap_status.mask | 32'h1;
        return snap_status.value | 32'(busy);
      end
      REG_COMMAND: return 32'(reg_command);
      REG_REFUSED: return 32'(reg_refused);
      REG_TARGET: return reg_target;
      REG_INJECT: return reg_inject;
      REG_BIST_DONE: begin
        mask = snap_done.mask;
        return snap_done.value;
      end
      REG_BIST_FAIL: begin
        mask = snap_fail.mask;
        return snap_fail.value;
      end
      REG_ECC_CORRECTED: begin
        mask = snap_corrected.mask;
        return snap_corrected.value;
      end
      REG_ECC_UNCORRECTED: begin
        mask = snap_uncorrected.mask;
        return snap_uncorrected.value;
      end
      REG_CORE_FLAGS: begin
        mask = snap_flags.mask;
        return snap_flags.value;
      end
      default: begin
        if (address >= REG_DATA0 && address < REG_DATA0 + 8)
          return reg_data[address - REG_DATA0];
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit guarded(logic [11:0] address);
    return address == REG_COMMAND || address == REG_TARGET || address == REG_INJECT ||
           (address >= REG_DATA0 && address < REG_DATA0 + 8);
  endfunction

  // the command has been acknowledged: snapshot as the core had it at completion
  function automatic void command_completed();
    bit invalid;
    bit invalid_known = 1;
    busy = 0;
    commands_completed++;
    if (verbose)
      $display("%0t cycle %0d: command %0d completed", $time, core_cycle, command_code);

    // tables-invalid is read after the pending changes are applied, because a BIST start or a clear that no
    // lookup has settled yet is already in the snapshot
    force_applied(pending.size());
    invalid = model.invalid;
    if (optional_item >= 0)
      invalid_known = 0;
    foreach (pending[i]) begin
      if (pending[i].kind == CHANGE_BIST)
        invalid = 1;
      if (pending[i].kind == CHANGE_CLEAR_INVALID)
        invalid = 0;
    end
    snap_status = known({20'b0, 4'(command_code), 6'b0, command_refused_by_core, 1'b0});
    snap_status.mask = 32'hFFFF_FFFE;
    if (bist_phase == BIST_IDLE) begin
      snap_done = known(0);
      snap_fail = known(0);
    end else if (bist_phase == BIST_FINISHED) begin
      snap_done = known(32'(macros_built));
      snap_fail = known(32'(bist_fail_expected));
    end else begin
      snap_done = unknown();
      snap_fail = unknown();
    end
    if (command_quiet && keys_since_command == 0 && counters_known) begin
      snap_corrected = known(corrected_count);
      snap_uncorrected = known(uncorrected_count);
    end else begin
      snap_corrected = unknown();
      snap_uncorrected = unknown();
    end
    snap_flags = known({30'b0, bist_phase == BIST_RUNNING, invalid});
    if (bist_phase == BIST_UNSURE || bist_phase == BIST_OPTIONAL)
      snap_flags.mask = 32'h1;
    if (!invalid_known)
      snap_flags.mask &= 32'hFFFF_FFFE;

    // a BIST start acknowledged before a core reset: its snapshot shows the BIST running, which the reset stopped
    if (bist_stop_at_completion)
      bist_stopped();
  endfunction

  // a snapshot read while its mask is open tells the bench what the core had
  function automatic void learn_bist(logic [11:0] address, logic [31:0] value);
    if (address == REG_CORE_FLAGS && bist_phase == BIST_UNSURE && !value[1] && !busy) begin
      bist_phase = BIST_FINISHED;
      snap_done = known(32'(macros_built));
      snap_fail = known(32'(bist_fail_expected));
      snap_flags.mask = 32'hFFFF_FFFF;
    end
  endfunction

  function automatic logic [63:0] expected_packet(logic [63:0] packet, logic [63:0] seen, output logic [63:0] mask);
    logic [1:0] kind = packet[63:62];
    logic [5:0] hops = packet[61:56];
    logic [11:0] address = packet[55:44];
    logic [11:0] tag = packet[43:32];
    logic [31:0] data = packet[31:0];
    logic [31:0] value;
    logic [31:0] value_mask;
    bit refused;
    mask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (kind == KIND_RESPONSE || kind == 2'd3)
      return packet;
    if (hops != 0)
      return {kind, hops - 6'd1, packet[55:0]};

    if (kind == KIND_READ) begin
      if (busy && address == REG_STATUS && !seen[0]) begin
        busy_fall_edge = ring_cycle - 1;
        busy_fall_ps = ring_edge_ps - ring_period_ps;
        command_completed();
      end
      value = register_value(address, value_mask);
      mask[31:0] = value_mask;
      if (busy && address == REG_STATUS)
        mask[31:1] = 0;
      if (busy && address >= REG_BIST_DONE && address <= REG_CORE_FLAGS)
        mask[31:0] = 0;
      read_value[tag] = seen[31:0];
      read_done[tag] = 1;
      learn_bist(address, seen[31:0]);
      return {KIND_RESPONSE, 6'd0, address, tag, value};
    end

    // write request
    refused = guarded(address) && busy;
    if (refused && !seen[56] && seen[63:62] == KIND_RESPONSE) begin
      command_completed();
      refused = 0;
    end
    if (refused) begin
      if (reg_refused < 16'hFFFF)
        reg_refused++;
    end else begin
      case (address)
        REG_COMMAND: begin
          reg_command = data[3:0];
          issue_command(data[3:0]);
        end
        REG_TARGET: reg_target = data;
        REG_INJECT: reg_inject = data;
        default: if (address >= REG_DATA0 && address < REG_DATA0 + 8)
          reg_data[address - REG_DATA0] = data;
      endcase
    end
    read_done[tag] = 1;
    return {KIND_RESPONSE, 5'd0, refused, address, tag, data};
  endfunction

  // what the core will do with a command
  function automatic void issue_command(logic [3:0] code);
    change_t change;
    busy = 1;
    command_code = code;
    commands_issued++;
    bist_phase_before = bist_phase;
    if (verbose)
      $display("%0t cycle %0d: command %0d issued, target %h", $time, core_cycle, code, reg_target);
    command_quiet = expected.size() == 0 && key_density == 0 && forced_keys.size() == 0;
    keys_since_command = 0;
    command_sent_cycle = core_cycle;
    command_refused_by_core = !(code >= CMD_WRITE && code <= CMD_CLEAR_COUNTERS);
    if (code == CMD_WRITE && outside_build(int'(reg_target[2:0]), int'(reg_target[5:4]), int'(reg_target[25:16]), reg_data))
      command_refused_by_core = 1;
    if (code >= CMD_WRITE && code <= CMD_CLEAR_INVALID) begin
      if (bist_phase == BIST_UNSURE)
        fail("bench: a command that BIST refuses was sent while the BIST state is unknown");
      if (bist_phase == BIST_RUNNING)
        command_refused_by_core = 1;
    end
    if (command_refused_by_core)
      return;
    case (code)
      CMD_WRITE: begin
        if (reg_target[2:0] == TABLE_RULE)
          change = model.bucket_change(int'(reg_target[25:16]), reg_data, reg_inject);
        else
          change = model.node_change(int'(reg_target[2:0]), int'(reg_target[5:4]), int'(reg_target[25:16]), reg_data,
                                     reg_inject);
        add_change(change);
      end
      CMD_WRITE_DEFAULT: begin
        change.kind = CHANGE_DEFAULT;
        change.action = reg_data[0];
        change.slot = 1;
        change.optional = 0;
        add_change(change);
      end
      CMD_BIST_START: begin
        change.kind = CHANGE_BIST;
        change.slot = 0;
        change.optional = 0;
        add_change(change);
        bist_phase = BIST_RUNNING;
        bist_started_cycle = core_cycle;
      end
      CMD_CLEAR_INVALID: begin
        change.kind = CHANGE_CLEAR_INVALID;
        change.slot = 0;
        change.optional = 0;
        add_change(change);
      end
      CMD_CLEAR_COUNTERS: begin
        if (command_quiet) begin
          counters_known = 1;
          corrected_count = 0;
          uncorrected_count = 0;
        end else
          counters_known = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void bist_cleared();
    counters_known = 0;
  endfunction

  function automatic logic [63:0] random_background();
    logic [63:0] packet = {$urandom, $urandom};
    if (packet[63:62] <= KIND_WRITE && packet[61:56] == 0)
      packet[61:56] = 6'd1 + 6'($urandom_range(62));
    return packet;
  endfunction

  // packets that may reach the block while its ring side goes into reset: no command writes
  function automatic logic [63:0] harmless_packet();
    logic [63:0] packet = random_background();
    if ($urandom_range(1)) begin
      packet[61:56] = 0;
      packet[55:44] = $urandom_range(1) ? REG_STATUS : REG_DATA0 + 12'($urandom_range(7));
      packet[63:62] = $urandom_range(1) ? KIND_READ : KIND_WRITE;
      if (packet[55:44] == REG_STATUS)
        packet[63:62] = KIND_READ;
    end
    return packet;
  endfunction

  function automatic void place_ring_reset();
    if (ring_reset_edge < 0)
      return;
    if (ring_cycle == ring_reset_edge - 1)
      ring_rst_n_next = 1'b0;
    else if (ring_cycle == ring_reset_edge - 1 + RING_RESET_CYCLES) begin
      ring_rst_n_next = 1'b1;
      ring_reset_edge = -1;
    end else if (ring_cycle >= ring_reset_edge && ring_rst_n_next) begin
      fail($sformatf("bench: ring reset placed at ring edge %0d missed", ring_reset_edge));
      ring_reset_edge = -1;
    end
  endfunction

  function automatic bit ring_taken_now();
    return ring_rst_n && ring_cycle >= ring_reset_released + 2;
  endfunction

  always @(negedge ring_clk) begin
    ring_record_t record;
    logic [63:0] expected_data;
    logic [63:0] mask;

    // check the packet that left this cycle
    if (ring_sent.size() == 2) begin
      record = ring_sent.pop_front();
      if (checking) begin
        if (!record.valid || record.status == RING_DROPPED ||
            record.status == RING_MAYBE && ring_out_valid !== 1'b1) begin
          if (ring_out_valid !== 1'b0 || ring_out_data !== 64'b0)
            fail($sformatf("ring cycle %0d: ring_out %b %h, expected nothing", ring_cycle, ring_out_valid, ring_out_data));
        end else if (ring_out_valid !== 1'b1)
          fail($sformatf("ring cycle %0d: packet %h sent two cycles earlier did not leave", ring_cycle, record.data));
        else begin
          expected_data = expected_packet(record.data, ring_out_data, mask);
          if ((ring_out_data & mask) !== (expected_data & mask))
            fail($sformatf("ring cycle %0d: packet %h left as %h, expected %h (mask %h)", ring_cycle, record.data,
                           ring_out_data, expected_data, mask));
        end
      end
    end

    if (ring_cycle == ring_reset_asserted + 4)
      ring_reset_effects();

    // drive the next cycle
    place_ring_reset();
    if (ring_rst_n != ring_rst_n_next) begin
      ring_rst_n = ring_rst_n_next;
      if (!ring_rst_n_next) begin
        ring_reset_asserted = ring_cycle;
        foreach (ring_sent[i])
          ring_sent[i].status = ring_sent[i].valid ? RING_MAYBE : RING_DROPPED;
      end else
        ring_reset_released = ring_cycle;
    end

    record.status = RING_NORMAL;
    if (!ring_taken_now())
      record.status = (ring_cycle <= ring_reset_asserted + 1 && ring_rst_n == 1'b0) ? RING_MAYBE : RING_DROPPED;
    // a placed command goes out even in the first two cycles of a ring reset, and its response tells whether it
    // was taken
    if ((ring_taken_now() || placement_armed && record.status == RING_MAYBE) && ring_queue.size()) begin
      record.valid = 1'b1;
      record.data = ring_queue.pop_front();
      if (placement_armed && record.data[63:56] == {KIND_WRITE, 6'd0} && record.data[55:44] == REG_COMMAND) begin
        placement_armed = 0;
        placed_command = commands_issued + 1;
        if (ring_cycle + 2 != request_rise_edge)
          fail("bench: the placed command went out late");
      end
    end else if (!ring_taken_now()) begin
      record.valid = $urandom_range(1);
      record.data = harmless_packet();
      if (record.status == RING_DROPPED && ring_rst_n)
        record.data = {$urandom, $urandom};
      if (record.data[63:62] == KIND_WRITE && record.data[61:56] == 0 && record.data[55:44] == REG_COMMAND)
        record.data[63:62] = KIND_READ;
    end else if ($urandom_range(99) < background_percent) begin
      record.valid = 1'b1;
      record.data = random_background();
    end else begin
      record.valid = 1'b0;
      record.data = '0;
    end
    if (!record.valid && record.status != RING_DROPPED)
      record.data = '0;
    ring_in_valid = record.valid;
    ring_in_data = record.valid ? record.data : (ring_taken_now() ? 64'b0 : {$urandom, $urandom});
    ring_sent.push_back(record);
  end

  // a ring reset clears the ring side; a command it cut off may or may not have reached the core
  function automatic void ring_reset_effects();
    if (busy && pending.size()) begin
      if (optional_item >= 0 && optional_item != pending.size() - 1)
        fail("bench: two unresolved commands");
      optional_item = pending.size() - 1;
      cut_off_count++;
    end
    if (busy && command_code == CMD_BIST_START && !command_refused_by_core)
      bist_phase = BIST_OPTIONAL;
    if (busy && command_code == CMD_CLEAR_COUNTERS)
      counters_known = 0;
    ring_registers_reset();
  endfunction

  // a core reset flushes the pipeline, clears the BIST, the counters and the core's copy of the command
  function automatic void core_reset_effects();
    change_t change;
    commit_settled();
    model.invalid = 1;
    counters_known = 1;
    corrected_count = 0;
    uncorrected_count = 0;
    previous_slot = -1000;

    // a BIST start that the core has not acknowledged runs again from its first element after the reset; one that
    // it has, and a BIST still running after its command, stops where it is
    if (busy && command_code == CMD_BIST_START && !command_refused_by_core) begin
      if (placed_command != commands_issued)
        fail("bench: core reset with a BIST start in flight that was not placed");
      else if (core_reset_asserted + 3 <= request_sample_edge + BIST_ACKNOWLEDGE_EDGE) begin
        bist_phase = BIST_RUNNING;
        bist_started_cycle = core_reset_asserted + CORE_RESET_CYCLES + 3;
      end else
        bist_stop_at_completion = 1;
    end else if (bist_phase == BIST_RUNNING || bist_phase == BIST_UNSURE) begin
      if (busy && command_refused_by_core && command_code inside {CMD_WRITE, CMD_WRITE_DEFAULT, CMD_BIST_START,
                                                                  CMD_CLEAR_INVALID})
        fail("bench: core reset with a command in flight that the BIST refused");
      bist_stopped();
    end else
      bist_phase = BIST_IDLE;
    if (busy) begin
      relax_slots = 1;
      if (command_code == CMD_CLEAR_INVALID && !command_refused_by_core && pending.size() == 0) begin
        change.kind = CHANGE_CLEAR_INVALID;
        change.slot = 0;
        change.optional = 0;
        add_change(change);
      end
      if (command_code == CMD_CLEAR_COUNTERS)
        counters_known = 0;
    end
  endfunction

  // a BIST stopped by a core reset leaves its macros part written, with words of all ones among the zeros
  function automatic void bist_stopped();
    for (int f = 0; f < 4; f++)
      for (int level = 2; level < 4; level++)
        for (int i = 0; i < 512; i++)
          model.node_known[f][level][i] = 0;
    foreach (model.bucket_known[b])
      model.bucket_known[b] = 0;
    bist_phase = BIST_IDLE;
    bist_stop_at_completion = 0;
    counters_known = 0;
  endfunction

  // ring tasks

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [63:0] request(logic [1:0] kind, logic [11:0] address, logic [31:0] data, output logic [11:0] tag);
    tag = next_tag;
    next_tag++;
    read_done.delete(tag);
    return {kind, 6'd0, address, tag, data};
  endfunction

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] tag;
    ring_queue.push_back(request(KIND_WRITE, address, data, tag));
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] data);
    logic [11:0] tag;
    int waited = 0;
    ring_queue.push_back(request(KIND_READ, address, 32'h0, tag));
    while (!read_done.exists(tag) && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!read_done.exists(tag)) begin
      fail($sformatf("no response to the read of %h", address));
      data = 'x;
    end else
      data = read_value[tag];
  endtask

  task automatic wait_ring_drained();
    while (ring_queue.size())
      @(posedge ring_clk);
    ring_cycles(3);
  endtask

  // staging writes that change something
  task automatic stage(int index, logic [31:0] value);
    if (reg_data[index] !== value)
      ring_write(REG_DATA0 + 12'(index), value);
  endtask

  task automatic wait_command(int limit_cycles = 3000);
    int waited = 0;
    while (busy && waited < limit_cycles) begin
      if (ring_queue.size() == 0)
        ring_write_read_status();
      @(posedge ring_clk);
      waited++;
    end
    if (busy)
      fail($sformatf("command %0d not completed after %0d ring cycles", command_code, limit_cycles));
    wait_ring_drained();
  endtask

  task automatic ring_write_read_status();
    logic [11:0] tag;
    ring_queue.push_back(request(KIND_READ, REG_STATUS, 32'h0, tag));
  endtask

  task automatic command(logic [3:0] code, bit wait_done = 1);
    wait_ring_drained();
    if (busy)
      wait_command();
    if (placement_armed)
      place_command(code);
    ring_write(REG_COMMAND, 32'(code));
    if (wait_done) begin
      ring_cycles(3);
      wait_command();
    end
  endtask

  task automatic set_inject(logic [31:0] value);
    if (reg_inject !== value)
      ring_write(REG_INJECT, value);
  endtask

  task automatic set_target(int table_number, int level, int index);
    logic [31:0] value = {6'b0, 10'(index), 10'b0, 2'(level), 1'b0, 3'(table_number)};
    if (reg_target !== value)
      ring_write(REG_TARGET, value);
  endtask

  task automatic write_node(int field, int level, int index, boundary_list_t boundaries, logic [31:0] inject = 0,
                            bit wait_done = 1);
    wait_ring_drained();
    set_target(field, level, index);
    set_inject(inject);
    for (int j = 0; j < 7; j++)
      stage(j, boundaries[j]);
    command(CMD_WRITE, wait_done);
  endtask

  entry_t bucket_entries [1024][2];
  bit bucket_dirty [1024];

  task automatic write_bucket(int address, logic [31:0] inject = 0, bit wait_done = 1, int level = 0);
    logic [31:0] staging [8];
    wait_ring_drained();
    bucket_staging(bucket_entries[address][0], bucket_entries[address][1], staging);
    set_target(TABLE_RULE, level, address);
    set_inject(inject);
    for (int j = 0; j < 8; j++)
      stage(j, staging[j]);
    command(CMD_WRITE, wait_done);
    bucket_dirty[address] = 0;
  endtask

  task automatic write_default(logic [31:0] action, bit wait_done = 1);
    wait_ring_drained();
    stage(0, action);
    command(CMD_WRITE_DEFAULT, wait_done);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected_value, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected_value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected_value));
  endtask

  // snapshot of the core, with the BIST state learned from it
  task automatic snapshot();
    logic [31:0] value;
    command(CMD_SNAPSHOT);
    ring_read(REG_CORE_FLAGS, value);
    ring_read(REG_BIST_DONE, value);
    ring_read(REG_BIST_FAIL, value);
    ring_read(REG_ECC_CORRECTED, value);
    ring_read(REG_ECC_UNCORRECTED, value);
    ring_read(REG_STATUS, value);
  endtask

  task automatic wait_bist_done();
    int polls = 0;
    while (bist_phase != BIST_FINISHED && polls < 40) begin
      core_cycles(400);
      if (bist_phase == BIST_RUNNING && core_cycle - bist_started_cycle > 1200)
        bist_phase = BIST_UNSURE;
      if (bist_phase == BIST_UNSURE)
        snapshot();
      polls++;
    end
    if (bist_phase != BIST_FINISHED)
      fail("BIST did not finish");
  endtask

  // resets

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n_next = 1'b0;
    @(negedge clk);
    core_cycles(cycles);
    rst_n_next = 1'b1;
    @(negedge clk);
    @(posedge clk);
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    ring_rst_n_next = 1'b0;
    @(negedge ring_clk);
    ring_cycles(cycles);
    ring_rst_n_next = 1'b1;
    @(negedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_keys_drained();
    int waited = 0;
    while ((expected.size() || forced_keys.size()) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    core_cycles(2);
  endtask

  task automatic stop_keys();
    key_density = 0;
    wait_keys_drained();
  endtask

  // tables

  logic [31:0] sorted_values [4][$];
  bit node_selected [4][4][512];
  logic [31:0] tree_boundaries [4][4][512][7];

  function automatic void make_sorted(int field, int count);
    logic [31:0] span = field >= 2 ? 32'hFFFF : 32'hFFFF_FFFF;
    logic [31:0] values [$];
    logic [31:0] value;
    sorted_values[field].delete();
    for (int i = 0; i < count; i++) begin
      value = 1 + ($urandom % span);
      values.push_back(value);
    end
    values.sort();
    sorted_values[field].push_back(0);
    foreach (values[i])
      if (values[i] != sorted_values[field][$])
        sorted_values[field].push_back(values[i]);
  endfunction

  // select nodes: levels 0 and 1 always, and some level-2 nodes with some of their children
  function automatic void select_nodes(int field, int level2_count, int level3_per_node, bit full);
    int node;
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 512; i++)
        node_selected[field][l][i] = full || l < 2;
    if (full)
      return;
    for (int n = 0; n < level2_count; n++) begin
      node = $urandom_range(63);
      node_selected[field][2][node] = 1;
      for (int c = 0; c < level3_per_node; c++)
        node_selected[field][3][node * 8 + $urandom_range(7)] = 1;
    end
  endfunction

  task automatic load_tree(int field);
    boundary_list_t boundaries;
    bit nonzero;
    deep_ranges[field].delete();
    for (int level = 0; level < 4; level++)
      for (int node = 0; node < level_nodes(level); node++) begin
        nonzero = 0;
        for (int j = 0; j < 7; j++) begin
          boundaries[j] = node_selected[field][level][node] ? fill_boundary(sorted_values[field], level, node, j) : 0;
          tree_boundaries[field][level][node][j] = boundaries[j];
          nonzero |= boundaries[j] != 0;
        end
        if (level < 2 || nonzero || model.node_known[field][level][node] == 0 ||
            model.node_read[field][level][node].data[223:0] != 0)
          write_node(field, level, node, boundaries);
        if (level == 3 && nonzero)
          deep_ranges[field].push_back('{low: boundaries[0] - 1, high: boundaries[6] == 0 ? boundaries[0] + 1 : boundaries[6]});
      end
  endtask

  function automatic void clear_rules();
    foreach (bucket_entries[b, e]) begin
      bucket_entries[b][e] = '{default: 0};
    end
    foreach (bucket_dirty[b])
      bucket_dirty[b] = 0;
    rule_keys.delete();
    miss_keys.delete();
  endfunction

  function automatic entry_t make_entry(logic [127:0] key, logic [11:0] labels [4], logic [15:0] priority_value,
                                        logic [31:0] action);
    entry_t entry;
    entry.action = action;
    entry.priority_value = priority_value;
    entry.protocol = key[103:96];
    entry.labels = labels;
    entry.valid = 1;
    return entry;
  endfunction

  // rules for a key: entries in both of its buckets, with ties when `tie` is set
  function automatic bit add_rules(logic [127:0] key, int style);
    result_t result = model.lookup(key);
    logic [55:0] tuple = hash_tuple(result.labels, key[103:96]);
    int address [2];
    logic [15:0] priority_value [4];
    logic [11:0] other [4];
    address[0] = bucket_address(0, tuple);
    address[1] = bucket_address(1, tuple);
    for (int w = 0; w < 2; w++)
      for (int e = 0; e < 2; e++)
        if (bucket_entries[address[w]][e].valid)
          return 0;
    case (style)
      0: priority_value = '{16'd7, 16'd7, 16'd7, 16'd7};
      1: priority_value = '{16'd3, 16'd9, 16'd9, 16'd2};
      2: priority_value = '{16'd1, 16'd2, 16'd3, 16'd40};
      default: for (int i = 0; i < 4; i++)
        priority_value[i] = 16'($urandom_range(3));
    endcase
    for (int w = 0; w < 2; w++)
      for (int e = 0; e < 2; e++) begin
        bucket_entries[address[w]][e] = make_entry(key, result.labels, priority_value[2 * w + e], $urandom);
        bucket_dirty[address[w]] = 1;
      end
    // near misses in some entries: another protocol, another label, or not valid
    if (style == 3) begin
      other = result.labels;
      other[$urandom_range(3)] ^= 12'h1;
      bucket_entries[address[0]][1].labels = other;
      bucket_entries[address[1]][0].protocol ^= 8'h1;
      bucket_entries[address[1]][1].valid = 0;
    end
    rule_keys.push_back(key);
    return 1;
  endfunction

  task automatic write_dirty_buckets();
    foreach (bucket_dirty[b])
      if (bucket_dirty[b])
        write_bucket(b);
  endtask

  task automatic make_rules(int count);
    logic [127:0] key;
    int added = 0;
    int tries = 0;
    while (added < count && tries < 20 * count) begin
      key = random_key();
      if (add_rules(key, added % 4))
        added++;
      tries++;
    end
    // keys whose rules differ only in protocol
    for (int i = 0; i < count / 4 && i < rule_keys.size(); i++) begin
      key = rule_keys[i];
      key[103:96] ^= 8'h80;
      miss_keys.push_back(key);
    end
  endtask

  // start-up: resets, BIST to clear the macros, default action, trees and rules
  task automatic start_up();
    checking = 0;
    rst_n_next = 1'b0;
    ring_rst_n_next = 1'b0;
    ring_registers_reset();
    core_cycles(4);
    ring_cycles(5);
    checking = 1;
    rst_n_next = 1'b1;
    ring_rst_n_next = 1'b1;
    ring_cycles(4);
    core_reset_effects();
    relax_slots = 0;
    read_check(REG_ID, ID_EXPECTED, "ID after reset");
    read_check(REG_BUILD_ADDRESS, BUILD_EXPECTED, "build register after reset");
    snapshot();
    if (snap_flags.value[0] !== 1'b1)
      fail("tables-invalid is not set after reset");
    write_default($urandom);
    command(CMD_BIST_START);
    wait_bist_done();
    read_check(REG_BIST_DONE, 32'(macros_built), "BIST_DONE after the first BIST");
    read_check(REG_BIST_FAIL, 32'(bist_fail_expected), "BIST_FAIL after the first BIST");
  endtask

  task automatic load_tables(int level2_count, int level3_per_node, int rule_count, bit full = 0);
    for (int f = 0; f < 4; f++) begin
      make_sorted(f, BUILD_INTERVALS - 1);
      select_nodes(f, level2_count, level3_per_node, full);
      load_tree(f);
    end
    clear_rules();
    make_rules(rule_count);
    write_dirty_buckets();
    command(CMD_CLEAR_INVALID);
    command(CMD_CLEAR_COUNTERS);
  endtask

  // checks of the counters, in a quiet window
  task automatic check_counters(string what);
    logic [31:0] value;
    wait_keys_drained();
    snapshot();
    if (!counters_known)
      fail($sformatf("bench: counters unknown at %s", what));
  endtask

  task automatic run_keys(int cycles, int density);
    key_density = density;
    core_cycles(cycles);
    stop_keys();
  endtask

  // placed resets

  function automatic bit placed_resets_over();
    return !placement_armed && core_reset_edge < 0 && ring_reset_edge < 0 && rst_n && ring_rst_n &&
           ring_cycle > request_rise_edge;
  endfunction

  // three writes among keys in every cycle leave the slip buffer full, so that the next write waits for a cycle
  // with no key
  task automatic fill_slip_buffer();
    key_density = 100;
    core_cycles(30);
    for (int i = 0; i < 3; i++)
      write_node(i, 1, 3, tree_boundaries[i][1][3]);
  endtask

  // STATUS is read every ring cycle from the command until twelve cycles after it is seen done, so that a later
  // acknowledge shows as busy
  task automatic issue_swept(logic [3:0] code);
    int waited = 0;
    int idle = 0;
    int completed_before = 0;
    int followed_done = -1;
    followed_up = 0;
    followed_cut_off = 0;
    if (write_waits)
      fill_slip_buffer();
    placement_armed = 1;
    if (code == CMD_WRITE)
      issue_free_write(0);
    else
      command(code, 0);
    while (idle < 12 && waited < 100) begin
      // keys go on through a ring reset that comes while the write waits, and once the reset is over the next
      // command goes in behind the cut-off write, with keys for a while more so that the core sees its request
      // before the old marker has its slot
      if (write_waits && ring_reset_placed && core_cycle < key_stop_edge && !ring_rst_n)
        key_stop_edge = core_cycle + 40;
      if (write_waits && ring_reset_placed && !followed_up && core_cycle < key_stop_edge && ring_reset_edge < 0 &&
          ring_taken_now() && !busy && !placement_armed) begin
        followed_cut_off = optional_item >= 0;
        completed_before = commands_completed;
        key_stop_edge = core_cycle + 40;
        ring_write(REG_COMMAND, 32'(CMD_SNAPSHOT));
        followed_up = 1;
      end
      if (ring_queue.size() == 0)
        ring_write_read_status();
      @(posedge ring_clk);
      waited++;
      if (followed_up && followed_done < 0 && commands_completed > completed_before)
        followed_done = core_cycle;
      if (placed_resets_over() && !busy)
        idle++;
    end
    if (idle < 12)
      fail($sformatf("command %0d not done 100 ring cycles after it was sent", code));
    if (followed_cut_off && followed_done <= keys_paused_cycle + 3)
      fail("the command after a ring reset completed before the cut-off write had its slot");
    wait_ring_drained();
  endtask

  // an undisturbed handshake, its end taken from STATUS polled every ring cycle, must end within the sweeps and
  // exactly where the RTL's edges put it at the request's phase
  task automatic check_span(logic [3:0] code);
    int core_span;
    int ring_span;
    handshake_t longest = longest_handshake(acknowledge_edge_of(code));
    handshake_t expected;
    int core_end = longest.core_span;
    int ring_end = longest.ring_span;
    $display("note: command %0d at %0d ps a core cycle and %0d ps a ring cycle: acknowledged at core edge %0d, taken by ring edge %0d, the handshake over by ring edge %0d and core edge %0d",
             code, clk_period_ps, ring_period_ps, acknowledge_edge_of(code), longest.taken_edge, ring_end, core_end);
    key_density = 0;
    core_reset_placed = 0;
    ring_reset_placed = 0;
    for (request_phase = 0; request_phase < REQUEST_PHASES; request_phase++) begin
      if (code == CMD_WRITE)
        prepare_free_write(0);
      issue_swept(code);
      if (busy_fall_edge < 0) begin
        fail($sformatf("bench: handshake of command %0d not measured", code));
        continue;
      end
      core_span = int'((busy_fall_ps - request_sample_ps) / clk_period_ps);
      ring_span = busy_fall_edge - request_rise_edge;
      $display("note: command %0d, phase %0d: the handshake ends %0d core edges after the first sample of the request, %0d ring edges after its rise",
               code, request_phase, core_span, ring_span);
      if (core_span > core_end || ring_span > ring_end)
        fail($sformatf("command %0d handshake ends %0d core and %0d ring edges in, past the sweeps (%0d and %0d)",
                       code, core_span, ring_span, core_end, ring_end));
      expected = handshake_at(acknowledge_edge_of(code), request_rise_ps, request_sample_ps);
      if (core_span != expected.core_span || ring_span != expected.ring_span)
        fail($sformatf("command %0d handshake ends %0d core and %0d ring edges in, not %0d and %0d as the RTL's edges give %0d ps after the request's rise",
                       code, core_span, ring_span, expected.core_span, expected.ring_span,
                       request_sample_ps - request_rise_ps));

      // a write that keys hold back: its marker must take the slot at the end of the pause
      if (write_waits) begin
        $display("note: phase %0d: the waiting write's marker takes the slot of core edge %0d after the first sample of the request, %0d cycles later than with no keys",
                 request_phase, skipped_slot - request_sample_edge,
                 skipped_slot - request_sample_edge - (WRITE_ACKNOWLEDGE_EDGE - MARKER_TO_ACKNOWLEDGE));
        if (skipped_slot - request_sample_edge != WAITING_MARKER_EDGE)
          fail($sformatf("bench: the waiting write's marker took core edge %0d, not %0d",
                         skipped_slot - request_sample_edge, WAITING_MARKER_EDGE));
      end
      if (code == CMD_BIST_START)
        wait_bist_done();
    end
  endtask

  task automatic probe_free_word();
    for (int i = 0; i < 4; i++)
      forced_keys.push_back(retag(free_probe));
    wait_keys_drained();
  endtask

  // what a ring reset clears
  task automatic check_ring_cleared(string what);
    if (!followed_up) begin
      read_check(REG_STATUS, 0, {"STATUS after ", what});
      read_check(REG_CORE_FLAGS, 0, {"snapshot after ", what});
    end else
      read_check(REG_STATUS, {20'b0, CMD_SNAPSHOT, 8'b0}, {"STATUS of the next command after ", what});
    read_check(REG_REFUSED, 0, {"REFUSED after ", what});
    read_check(REG_TARGET, 0, {"TARGET after ", what});
    read_check(REG_DATA0, 0, {"DATA0 after ", what});
  endtask

  // rst_n from two core edges before the first sample of the request to one edge past the end, keys flowing
  task automatic sweep_core_reset(logic [3:0] code);
    int last_offset = core_span_of(code) + 1;
    int acknowledge_edge = acknowledge_edge_of(code);
    handshake_t handshake;
    logic [31:0] value;
    bit invalid_before;
    longint reset_ps;
    check_span(code);
    core_reset_placed = 1;
    for (int step = 0; step < (last_offset + 3) * REQUEST_PHASES; step++) begin
      core_reset_offset = step / REQUEST_PHASES - 2;
      request_phase = step % REQUEST_PHASES;
      sweep_case = $sformatf("command %0d, rst_n first sampled at core edge %0d, phase %0d", code, core_reset_offset,
                             request_phase);
      if (code == CMD_WRITE)
        prepare_free_write(1);
      invalid_before = model.invalid;
      key_density = 80;
      issue_swept(code);

      // the snapshot is the rerun's when the reset acts by the acknowledge's edge, and the first run's when it
      // acts after the ring side has taken it
      reset_ps = request_sample_ps + (core_reset_offset + 2) * clk_period_ps;
      handshake = handshake_at(acknowledge_edge, request_rise_ps, request_sample_ps);
      snap_flags.mask[0] = 1'b0;
      ring_read(REG_CORE_FLAGS, value);
      if (core_reset_offset + 2 <= acknowledge_edge && value[0] !== 1'b1)
        fail("the acknowledge came from the run before the reset");
      if (reset_ps > request_rise_ps + handshake.taken_edge * ring_period_ps && value[0] !== invalid_before)
        fail("the snapshot that the ring side took changed");

      // staging as written, tables invalid
      read_check(REG_STATUS, {20'b0, code, 8'b0}, "STATUS after a core reset");
      read_check(REG_COMMAND, 32'(code), "COMMAND after a core reset");
      read_check(REG_TARGET, reg_target, "TARGET after a core reset");
      read_check(REG_INJECT, reg_inject, "INJECT after a core reset");
      for (int i = 0; i < 8; i++)
        read_check(REG_DATA0 + 12'(i), reg_data[i], "staging after a core reset");
      stop_keys();
      snapshot();
      read_check(REG_CORE_FLAGS, 32'h1, "flags after a core reset");

      // the written word is seen, and lookups are right once the tables are valid again
      command(CMD_CLEAR_INVALID);
      relax_slots = 0;
      if (code == CMD_WRITE)
        probe_free_word();
      run_keys(100, 100);
    end
    core_reset_placed = 0;
    sweep_case = "";
  endtask

  // ring_rst_n from two ring edges before the request's rise (a request that never rises) to five past the end
  // of a write, or of the handshake where that is longer, no keys but those that hold back a waiting write
  task automatic sweep_ring_reset(logic [3:0] code);
    handshake_t plain_write = longest_handshake(WRITE_ACKNOWLEDGE_EDGE);
    int last_offset = (ring_span_of(code) > plain_write.ring_span ? ring_span_of(code) : plain_write.ring_span) + 5;
    int followed = 0;
    check_span(code);
    cut_off_count = 0;
    ring_reset_placed = 1;
    for (int step = 0; step < (last_offset + 3) * REQUEST_PHASES; step++) begin
      ring_reset_offset = step / REQUEST_PHASES - 2;
      request_phase = step % REQUEST_PHASES;
      sweep_case = $sformatf("command %0d, ring_rst_n first sampled at ring edge %0d, phase %0d", code,
                             ring_reset_offset, request_phase);
      key_density = 0;
      if (code == CMD_WRITE)
        prepare_free_write(1);
      issue_swept(code);
      followed += followed_cut_off;
      if (write_waits)
        stop_keys();
      core_cycles(80);
      check_ring_cleared("a ring reset");
      if (code == CMD_BIST_START) begin
        resolve_bist_start();
        wait_bist_done();
      end
      resolve_with_probes();
      snapshot();
    end
    $display("note: command %0d ring reset sweep: %0d cases, %0d cut off before the acknowledge was taken", code,
             (last_offset + 3) * REQUEST_PHASES, cut_off_count);
    if (write_waits)
      $display("note: the next command went in while keys held back the cut-off write in %0d cases", followed);
    ring_reset_placed = 0;
    sweep_case = "";
  endtask

  // A ring reset can cut off a BIST start before or after the core copies it, and Interface does not say what
  // becomes of one it copied. The bench takes it that the BIST runs to its end unacknowledged, as a copied write
  // completes, and that the core has copied the command whenever its write response came back, since the request
  // then stays high for a ring cycle. The running bit of a new snapshot tells which happened.
  task automatic resolve_bist_start();
    logic [31:0] value;
    bit ran;
    if (optional_item < 0 || pending[optional_item].kind != CHANGE_BIST)
      return;
    command(CMD_SNAPSHOT);
    ring_read(REG_CORE_FLAGS, value);
    ran = value[1];
    if (!ran)
      fail("a BIST start whose write response came back before a ring reset did not run");
    for (int s = 0; s < 32; s++)
      if (s % 2 == ran)
        state_set[s] = 0;
    commit_settled();
    bist_phase = ran ? BIST_RUNNING : bist_phase_before;
    read_check(REG_STATUS, {20'b0, CMD_SNAPSHOT, 8'b0}, "STATUS after a BIST start cut off by a ring reset");
  endtask

  // rst_n from two core edges before the first sample of a BIST start's request to one edge past the end of its
  // handshake, keys flowing. A reset by the acknowledge's edge runs the BIST again from its start, and a later
  // one stops it where it is. A stopped BIST leaves part of every macro written, which Interface does not describe,
  // so the bench takes the macros as unknown until a whole BIST has run again.
  task automatic sweep_core_reset_bist();
    int last_offset = core_span_of(CMD_BIST_START) + 1;
    int reruns = 0;
    bit rerun;
    check_span(CMD_BIST_START);
    core_reset_placed = 1;
    for (int step = 0; step < (last_offset + 3) * REQUEST_PHASES; step++) begin
      core_reset_offset = step / REQUEST_PHASES - 2;
      request_phase = step % REQUEST_PHASES;
      sweep_case = $sformatf("BIST start, rst_n first sampled at core edge %0d, phase %0d", core_reset_offset,
                             request_phase);
      key_density = 80;
      issue_swept(CMD_BIST_START);
      rerun = core_reset_offset + 2 <= BIST_ACKNOWLEDGE_EDGE;
      reruns += rerun;

      // the snapshot of the acknowledge shows the BIST started, whichever run gave it
      read_check(REG_STATUS, {20'b0, CMD_BIST_START, 8'b0}, "STATUS after a core reset");
      read_check(REG_COMMAND, 32'(CMD_BIST_START), "COMMAND after a core reset");
      read_check(REG_CORE_FLAGS, 32'h3, "flags of the BIST start after a core reset");
      read_check(REG_BIST_DONE, 0, "done bits of the BIST start after a core reset");

      // a rerun BIST runs to its end, a stopped one has cleared its done and fail bits
      stop_keys();
      snapshot();
      if (rerun)
        read_check(REG_CORE_FLAGS, 32'h3, "flags after a BIST start run again");
      else begin
        read_check(REG_CORE_FLAGS, 32'h1, "flags after a BIST stopped by a core reset");
        read_check(REG_BIST_DONE, 0, "done bits after a BIST stopped by a core reset");
        read_check(REG_BIST_FAIL, 0, "fail bits after a BIST stopped by a core reset");
        command(CMD_BIST_START);
      end
      wait_bist_done();
      read_check(REG_BIST_DONE, 32'(macros_built), "done bits after the BIST");
      read_check(REG_BIST_FAIL, 32'(bist_fail_expected), "fail bits after the BIST");

      // lookups are right once the tables are valid again
      command(CMD_CLEAR_INVALID);
      relax_slots = 0;
      run_keys(100, 100);
    end
    $display("note: BIST start core reset sweep: %0d cases, the BIST ran again in %0d and stopped in %0d",
             (last_offset + 3) * REQUEST_PHASES, reruns, (last_offset + 3) * REQUEST_PHASES - reruns);
    core_reset_placed = 0;
    sweep_case = "";
  endtask

  // both resets at their minimum lengths, falling in the same core cycle, from two ring edges before the
  // request's rise to one past the end
  task automatic sweep_both_resets(logic [3:0] code);
    int last_offset = ring_span_of(code) + 1;
    check_span(code);
    core_reset_placed = 1;
    ring_reset_placed = 1;
    for (int step = 0; step < (last_offset + 3) * REQUEST_PHASES; step++) begin
      ring_reset_offset = step / REQUEST_PHASES - 2;
      request_phase = step % REQUEST_PHASES;
      sweep_case = $sformatf("command %0d, both resets, ring_rst_n first sampled at ring edge %0d, phase %0d", code,
                             ring_reset_offset, request_phase);
      if (code == CMD_WRITE)
        prepare_free_write(1);
      key_density = 50;
      issue_swept(code);
      ring_cycles(2);
      stop_keys();
      check_ring_cleared("both resets");
      snapshot();
      read_check(REG_CORE_FLAGS, 32'h1, "flags after both resets");
      command(CMD_CLEAR_INVALID);
      relax_slots = 0;
      resolve_with_probes();
      run_keys(100, 100);
    end
    core_reset_placed = 0;
    ring_reset_placed = 0;
    sweep_case = "";
  endtask

  // tests

  task automatic test_lookup();
    start_up();
    load_tables(10, 4, 48);
    background_percent = 20;
    run_keys(1500, 100);
    run_keys(800, 60);
    check_counters("lookup");
  endtask

  function automatic logic [31:0] field_of(logic [127:0] key, int field);
    return field < 2 ? key[32 * field +: 32] : {16'b0, key[64 + 16 * (field - 2) +: 16]};
  endfunction

  // a node on the key's path and new boundaries that send the key to child 1, or 2 when it was at 1,
  // so that the old word, the new word and an all-zero word give three labels; rules for the new label go in first
  task automatic prepare_tree_write(logic [127:0] key, int field, int level, output int node,
                                    output boundary_list_t boundaries, input bit with_rules = 1);
    result_t current = model.lookup(key);
    logic [31:0] value = field_of(key, field);
    int child = int'(current.labels[field][11 - 3 * level -: 3]);
    logic [232:0] saved;
    bit saved_known;
    victim_t victim;
    node = 0;
    for (int l = 0; l < level; l++)
      node = node * 8 + int'(current.labels[field][11 - 3 * l -: 3]);
    for (int j = 0; j < 7; j++)
      boundaries[j] = j >= node_boundaries(level) ? 0 : child == 1 ? value - 1 + j : value + j;
    if (with_rules) begin
      victim = model.save_victim();
      saved = model.node_word[field][level][node];
      saved_known = model.node_known[field][level][node];
      model.store_node(field, level, node, node_encode(node_data(boundaries)));
      void'(add_rules(key, 2));
      model.store_node(field, level, node, saved);
      model.node_known[field][level][node] = saved_known;
      model.restore_victim(victim);
      write_dirty_buckets();
    end
    tree_boundaries[field][level][node] = boundaries;
  endtask

  // a rule key that hits, with field values away from the ends of their range
  function automatic logic [127:0] hitting_key();
    logic [127:0] key;
    int tries = 0;
    do begin
      key = retag(rule_keys[$urandom_range(rule_keys.size() - 1)]);
      tries++;
    end while (tries < 100 && (model.lookup(key).hit == 0 || field_of(key, 0) < 8 || field_of(key, 1) < 8 ||
                               field_of(key, 2) < 8 || field_of(key, 3) < 8 || field_of(key, 0) > 32'hFFFF_FFF0 ||
                               field_of(key, 1) > 32'hFFFF_FFF0));
    return key;
  endfunction

  // a write at each level with back-to-back probes of the word it changes
  task automatic probe_write(int kind, int field, int level);
    result_t old_result;
    result_t new_result;
    boundary_list_t boundaries;
    int node;
    int address;

    stop_keys();
    probe_key = hitting_key();
    old_result = model.lookup(probe_key);
    if (kind == 0)
      prepare_tree_write(probe_key, field, level, node, boundaries);

    probe_mode = 1;
    key_density = 100;
    case (kind)
      0: write_node(field, level, node, boundaries);
      1: begin
        address = bucket_address($urandom_range(1), hash_tuple(old_result.labels, probe_key[103:96]));
        for (int e = 0; e < 2; e++)
          if (bucket_entries[address][e].valid)
            bucket_entries[address][e].action ^= 32'h5A5A_0001;
        write_bucket(address);
      end
      default: write_default(model.default_action ^ 32'h0F0F_1234);
    endcase
    core_cycles(8);
    stop_keys();
    probe_mode = 0;
    new_result = model.lookup(probe_key);
    if (new_result.action == old_result.action && new_result.hit == old_result.hit && kind != 1)
      $display("note: write kind %0d at level %0d left the probe's result as it was", kind, level);
  endtask

  task automatic test_writes();
    logic [31:0] value;
    int refused_before;
    start_up();
    load_tables(8, 4, 24);
    background_percent = 10;

    // a write at every level, a bucket and the default, each behind back-to-back probes
    for (int field = 0; field < 4; field++)
      for (int level = 0; level < 4; level++)
        probe_write(0, field, level);
    for (int i = 0; i < 4; i++)
      probe_write(1, 0, 0);
    probe_write(2, 0, 0);
    probe_write(2, 0, 0);

    // writes among random back-to-back keys: three fill the slip buffer, the fourth waits for an idle cycle
    key_density = 100;
    core_cycles(30);
    for (int i = 0; i < 3; i++)
      probe_free_write(1, 0);
    probe_free_write(0, 0);
    core_cycles(200);
    if (!busy)
      fail("a write completed while the slip buffer was full and keys came every cycle");
    key_density = 0;
    wait_command();
    stop_keys();

    // staging write and second command while busy are refused and counted
    ring_read(REG_REFUSED, value);
    refused_before = value;
    key_density = 100;
    set_target(1, 2, 5);
    for (int j = 0; j < 7; j++)
      stage(j, 32'h1000 * (j + 1));
    ring_write(REG_COMMAND, CMD_WRITE);
    ring_write(REG_DATA0 + 3, 32'hDEAD_0003);
    ring_write(REG_COMMAND, CMD_WRITE);
    ring_write(REG_TARGET, 32'h4);
    ring_write(REG_INJECT, 32'h101);
    ring_cycles(3);
    wait_command();
    stop_keys();
    read_check(REG_REFUSED, refused_before + 4, "refused count");
    read_check(REG_DATA0 + 3, 32'h4000, "refused staging write");
    read_check(REG_INJECT, 32'h0, "refused inject write");
    run_keys(300, 100);
    run_keys(300, 50);
  endtask

  // a tree write that changes the result of a known key, kept for probes
  logic [127:0] free_probe;
  int planned_field;
  int planned_level;
  int planned_node;
  boundary_list_t planned_boundaries;

  task automatic prepare_free_write(bit with_rules);
    planned_field = $urandom_range(3);
    planned_level = $urandom_range(3);
    free_probe = hitting_key();
    prepare_tree_write(free_probe, planned_field, planned_level, planned_node, planned_boundaries, with_rules);
  endtask

  task automatic issue_free_write(bit wait_done);
    write_node(planned_field, planned_level, planned_node, planned_boundaries, 0, wait_done);
  endtask

  task automatic probe_free_write(bit wait_done = 1, bit with_rules = 1);
    prepare_free_write(with_rules);
    issue_free_write(wait_done);
  endtask

  // inject into the word that a probe reads, check the result and the counters, then rewrite it clean
  task automatic inject_case(int field, int level, bit double_error, int half, int bank);
    logic [127:0] probe;
    result_t base;
    boundary_list_t boundaries;
    logic [31:0] inject;
    int node = 0;
    int position_a;
    int position_b;
    int tries = 0;
    int address;
    int width = level < 4 ? 233 : 226;

    // a probe that reaches the wanted level-3 bank
    do begin
      probe = tries < 20 ? retag(rule_keys[$urandom_range(rule_keys.size() - 1)]) : random_key();
      base = model.lookup(probe);
      tries++;
    end while (tries < 400 && level == 3 && int'(base.labels[field][11]) != bank);
    if (level == 3 && int'(base.labels[field][11]) != bank)
      fail($sformatf("bench: no probe reaches bank %0d of field %0d", bank, field));

    if (level < 4)
      for (int l = 0; l < level; l++)
        node = node * 8 + int'(base.labels[field][11 - 3 * l -: 3]);
    else
      address = bucket_address(bank, hash_tuple(base.labels, probe[103:96]));

    // level 3 halves are the low and high macro, rule halves the two entries
    if (level == 3)
      position_a = half ? $urandom_range(232, 128) : $urandom_range(127);
    else if (level == 4)
      position_a = half ? $urandom_range(225, 113) : $urandom_range(112);
    else
      position_a = $urandom_range(232);
    do position_b = $urandom_range(width - 1); while (position_b == position_a);
    inject = {7'b0, double_error, 8'(position_b), 7'b0, 1'b1, 8'(position_a)};

    command(CMD_CLEAR_COUNTERS);
    if (level < 4) begin
      for (int j = 0; j < 7; j++)
        boundaries[j] = tree_boundaries[field][level][node][j];
      write_node(field, level, node, boundaries, inject);
    end else
      write_bucket(address, inject);
    for (int i = 0; i < 12; i++)
      forced_keys.push_back(retag(probe));
    wait_keys_drained();
    run_keys(60, 100);
    check_counters($sformatf("inject field %0d level %0d", field, level));

    if (level < 4)
      write_node(field, level, node, boundaries, 0);
    else
      write_bucket(address, 0);
  endtask

  task automatic test_ecc();
    start_up();
    load_tables(6, 3, 24);
    for (int field = 0; field < 4; field++)
      for (int level = 0; level < 4; level++)
        for (int double_error = 0; double_error < 2; double_error++)
          for (int bank = 0; bank < (level == 3 ? LEVEL3_BANKS : 1); bank++)
            for (int half = 0; half < (level == 3 ? 2 : 1); half++)
              inject_case(field, level, double_error, half, bank);
    for (int way = 0; way < 2; way++)
      for (int double_error = 0; double_error < 2; double_error++)
        for (int half = 0; half < 2; half++)
          inject_case(0, 4, double_error, half, way);

    // positions past the end, the parity bit and a check bit
    inject_positions();

    // a single error at every position
    for (int level = 3; level >= 0; level--)
      sweep_node(level);
    sweep_bucket();
  endtask

  function automatic logic [127:0] with_field0(logic [127:0] key, logic [31:0] value);
    key[31:0] = value;
    return retag(key);
  endfunction

  // a rule for the key's labels, under another protocol where its buckets are taken
  function automatic logic [127:0] cover_key(logic [127:0] key);
    for (int tries = 0; tries < 8 && !has_rule(key); tries++)
      if (!add_rules(key, 0))
        key[103:96] = 8'($urandom);
    if (!has_rule(key))
      fail($sformatf("bench: no rule for sweep key %h", key));
    return key;
  endfunction

  // a valid entry for the key among the bucket entries the bench has planned
  function automatic bit has_rule(logic [127:0] key);
    result_t result = model.lookup(key);
    logic [55:0] tuple = hash_tuple(result.labels, key[103:96]);
    entry_t entry;
    for (int way = 0; way < 2; way++)
      for (int e = 0; e < 2; e++) begin
        entry = bucket_entries[bucket_address(way, tuple)][e];
        if (entry.valid && entry.protocol == key[103:96] && entry.labels[0] == result.labels[0] &&
            entry.labels[1] == result.labels[1] && entry.labels[2] == result.labels[2] && entry.labels[3] == result.labels[3])
          return 1;
      end
    return 0;
  endfunction

  // every codeword position of one field 0 node: each key sits on the boundary that holds the injected data bit,
  // on the side where a wrong correction moves the child count, and hits a rule, so that a wrong label shows
  task automatic sweep_node(int level);
    logic [127:0] base = hitting_key();
    logic [127:0] keys [7][2];
    logic [127:0] key;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] step;
    boundary_list_t boundaries;
    result_t start = model.lookup(base);
    int used = node_boundaries(level);
    int node = 0;
    int j;
    for (int l = 0; l < level; l++)
      node = node * 8 + int'(start.labels[0][11 - 3 * l -: 3]);
    if (!node_range(0, level, node, low, high) || high - low < 64) begin
      fail($sformatf("bench: level %0d node %0d of field 0 has no room for a sweep", level, node));
      return;
    end

    // boundaries spread over the node's range, none a power of two, with rules on both sides of each
    step = (high - low) / (used + 1);
    for (j = 0; j < 7; j++) begin
      boundaries[j] = j < used ? low + step * (j + 1) : 0;
      if (j < used && (boundaries[j] & (boundaries[j] - 1)) == 0)
        boundaries[j]++;
    end
    tree_boundaries[0][level][node] = boundaries;
    write_node(0, level, node, boundaries);
    for (j = 0; j < used; j++)
      for (int side = 0; side < 2; side++) begin
        keys[j][side] = cover_key(with_field0(base, boundaries[j] - side));
      end
    write_dirty_buckets();

    command(CMD_CLEAR_COUNTERS);
    for (int position = 0; position < 233; position++) begin
      write_node(0, level, node, boundaries, {23'b0, 1'b1, 8'(position)});
      key = keys[0][0];
      if (position < 32 * used)
        key = keys[position / 32][boundaries[position / 32][position % 32]];
      forced_keys.push_back(retag(key));
      wait_keys_drained();
    end
    write_node(0, level, node, boundaries);
    check_counters($sformatf("sweep of level %0d", level));
  endtask

  // every position of both entries of a key's bucket in each way: the entry under test wins, and a wrong bit in it
  // changes the action or lets the other entry win. entry 1 loses ties, so for its priority bits both priorities
  // are 0 and a wrong bit makes it win
  task automatic sweep_bucket();
    logic [127:0] key = hitting_key();
    result_t start = model.lookup(key);
    logic [55:0] tuple = hash_tuple(start.labels, key[103:96]);
    int address [2];
    entry_t tested;
    entry_t other;
    bit priority_bit;
    address[0] = bucket_address(0, tuple);
    address[1] = bucket_address(1, tuple);
    tested = make_entry(key, start.labels, 16'hFFFF, 32'h7E57_0001);
    other = make_entry(key, start.labels, 16'hFFFF, 32'h0BE5_0002);

    command(CMD_CLEAR_COUNTERS);
    for (int way = 0; way < 2; way++) begin
      bucket_entries[address[1 - way]][0].valid = 0;
      bucket_entries[address[1 - way]][1].valid = 0;
      write_bucket(address[1 - way]);
      for (int entry = 0; entry < 2; entry++)
        for (int position = 0; position < 113; position++) begin
          priority_bit = position >= 32 && position < 48;
          tested.priority_value = entry == 0 ? 16'hFFFF : (priority_bit ? 16'h0 : 16'h1);
          other.priority_value = entry == 0 ? 16'hFFFF : 16'h0;
          bucket_entries[address[way]][entry] = tested;
          bucket_entries[address[way]][1 - entry] = other;
          write_bucket(address[way], {23'b0, 1'b1, 8'(113 * entry + position)});
          forced_keys.push_back(retag(key));
          wait_keys_drained();
        end
      write_bucket(address[way]);
    end
    check_counters("sweep of rule entries");
  endtask

  task automatic inject_positions();
    logic [127:0] probe = retag(rule_keys[0]);
    result_t base = model.lookup(probe);
    boundary_list_t boundaries;
    int node = int'(base.labels[1][11:9]);
    int address = bucket_address(0, hash_tuple(base.labels, probe[103:96]));
    logic [31:0] injects [4] = '{32'h0000_01F0, 32'h0000_01E8, 32'h0000_01E0, 32'h01FF_01E9};
    for (int j = 0; j < 7; j++)
      boundaries[j] = tree_boundaries[1][1][node][j];
    foreach (injects[i]) begin
      command(CMD_CLEAR_COUNTERS);
      write_node(1, 1, node, boundaries, injects[i]);
      write_bucket(address, injects[i]);
      run_keys(80, 100);
      for (int k = 0; k < 8; k++)
        forced_keys.push_back(retag(probe));
      check_counters("inject positions");
    end
    write_node(1, 1, node, boundaries, 0);
    write_bucket(address, 0);
  endtask

  // macros that a +bist_* list names: each name picks every macro whose instance path ends with it
  function automatic logic [23:0] named_macros(string plusarg, string list);
    string paths [24];
    string banks [5] = '{"u_level2", "u_level3_bank0.u_sram_low", "u_level3_bank0.u_sram_high",
                         "g_bank1.u_level3_bank1.u_sram_low", "g_bank1.u_level3_bank1.u_sram_high"};
    string name;
    string suffix;
    logic [23:0] macros = '0;
    int start = 0;
    int found;
    for (int f = 0; f < 4; f++)
      for (int m = 0; m < 5; m++)
        paths[5 * f + m] = macro_built(5 * f + m) ? $sformatf("dut.u_field_%0d.%s", f, banks[m]) : "";
    for (int r = 0; r < 4; r++)
      paths[20 + r] = $sformatf("dut.u_rule.u_rule_ram%0d", r);
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",")
        continue;
      name = list.substr(start, i - 1);
      start = i + 1;
      if (name.len() == 0)
        continue;
      found = 0;
      foreach (paths[m]) begin
        if (paths[m].len() < name.len())
          continue;
        suffix = paths[m].substr(paths[m].len() - name.len(), paths[m].len() - 1);
        if (suffix == name && (paths[m].len() == name.len() || paths[m][paths[m].len() - name.len() - 1] == ".")) begin
          macros[m] = 1'b1;
          found++;
        end
      end
      if (found == 0)
        fail($sformatf("+%s: %s names no macro", plusarg, name));
    end
    return macros;
  endfunction

  // faults that the macro models take from the same plusargs
  function automatic void set_faults();
    model.stuck_macros = named_macros("bist_fault", bist_fault);
    model.coupled_macros = named_macros("bist_coupling", bist_coupling);
    model.disturbed_macros = named_macros("bist_disturb", bist_disturb);
    bist_fail_expected = model.stuck_macros | model.coupled_macros;
  endfunction

  // a 1 written to bit 0 of each coupled macro's row 6, then keys through the row 5 word it sets
  task automatic exercise_coupling();
    for (int m = 0; m < 24; m++)
      if (model.coupled_macros[m])
        couple(m);
  endtask

  task automatic couple(int macro);
    logic [127:0] probe;
    logic [31:0] value;
    boundary_list_t boundaries;
    int field;
    int level;
    int index;
    int position;
    model.macro_place(macro, 6, field, level, index, position);
    command(CMD_CLEAR_COUNTERS);
    if (level == 4) begin
      bucket_entries[index][0].action[0] = 1'b1;
      write_bucket(index);
      run_keys(300, 100);
    end else begin
      boundaries = tree_boundaries[field][level][index];
      boundaries[position / 32][0] = 1'b1;
      tree_boundaries[field][level][index] = boundaries;
      write_node(field, level, index, boundaries);
      for (int i = 0; i < 16; i++) begin
        probe = retag(rule_keys[$urandom_range(rule_keys.size() - 1)]);
        if (value_through(field, level, index - 1, value)) begin
          if (field < 2)
            probe[32 * field +: 32] = value;
          else
            probe[64 + 16 * (field - 2) +: 16] = value[15:0];
        end
        forced_keys.push_back(probe);
      end
      wait_keys_drained();
    end
    check_counters("coupled write");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    start_up();
    load_tables(6, 3, 24);
    run_keys(200, 100);

    // BIST during traffic; table, default, clear and second start are refused
    key_density = 100;
    background_percent = 20;
    core_cycles(40);
    command(CMD_BIST_START);
    write_node(0, 1, 2, '{32'h10, 32'h20, 0, 0, 0, 0, 0});
    if (snap_status.value[1] !== 1'b1)
      fail("bench: write during BIST was not expected to be refused");
    write_default(32'h1234_5678);
    command(CMD_CLEAR_INVALID);
    command(CMD_BIST_START);
    write_bucket(7);
    command(CMD_CLEAR_COUNTERS);
    command(CMD_SNAPSHOT);
    read_check(REG_STATUS, {20'b0, 4'(CMD_SNAPSHOT), 8'b0}, "snapshot during BIST");
    ring_read(REG_CORE_FLAGS, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("CORE_FLAGS during BIST is %h", value));
    key_density = 0;
    wait_keys_drained();
    wait_bist_done();
    $display("note: macros built %h, stuck %h, coupled %h, disturbed %h", macros_built, model.stuck_macros,
             model.coupled_macros, model.disturbed_macros);
    read_check(REG_BIST_DONE, 32'(macros_built), "BIST_DONE after the BIST");
    read_check(REG_BIST_FAIL, 32'(bist_fail_expected), "BIST_FAIL after the BIST");
    run_keys(300, 100);

    // errors stay until the tables are reloaded and cleared
    key_density = 70;
    for (int f = 0; f < 4; f++)
      load_tree(f);
    foreach (bucket_entries[b])
      if (bucket_entries[b][0].valid || bucket_entries[b][1].valid)
        bucket_dirty[b] = 1;
    write_dirty_buckets();
    write_default(32'hCAFE_0001);
    run_keys(200, 100);
    key_density = 100;
    command(CMD_CLEAR_INVALID);
    core_cycles(100);
    stop_keys();
    command(CMD_CLEAR_COUNTERS);
    run_keys(600, 100);
    check_counters("after BIST");
    exercise_coupling();
    for (int m = 0; m < 20; m++)
      if (model.stuck_macros[m])
        triple_error(m);
  endtask

  function automatic int code_index(int position, int data_bits);
    for (int i = 0; (1 << i) <= position; i++)
      if (position == (1 << i))
        return data_bits + i;
    for (int j = 0; j < data_bits; j++)
      if (data_position(j) == position)
        return j;
    return -1;
  endfunction

  // the stuck bit and two injected errors give odd parity with a syndrome over 232, which must read as uncorrectable,
  // and no pattern of INJECT alone does that
  task automatic triple_error(int macro);
    logic [127:0] probe;
    logic [31:0] value;
    boundary_list_t boundaries;
    int field;
    int level;
    int index;
    int position;
    int stuck;
    int first;
    int second = 0;
    int node;
    model.macro_place(macro, 5, field, level, index, position);

    // nodes on the path
    for (int l = 2; l <= level; l++) begin
      node = index >> (3 * (level - l));
      if (l == level || tree_boundaries[field][l][node][0] == 0) begin
        for (int j = 0; j < 7; j++)
          boundaries[j] = fill_boundary(sorted_values[field], l, node, j);
        if (l == level) begin
          boundaries[position / 32][0] = 1'b0;
          if (boundaries[position / 32] == 0)
            boundaries[position / 32] = 2;
        end
        tree_boundaries[field][l][node] = boundaries;
        write_node(field, l, node, boundaries);
      end
    end

    stuck = data_position(position);
    for (first = 1; first <= 232; first++) begin
      second = 255 ^ stuck ^ first;
      if (first != stuck && second != stuck && second != first && second >= 1 && second <= 232)
        break;
    end
    command(CMD_CLEAR_COUNTERS);
    write_node(field, level, index, boundaries, {7'b0, 1'b1, 8'(code_index(second, 224)), 7'b0, 1'b1,
                                                 8'(code_index(first, 224))});
    for (int i = 0; i < 8; i++) begin
      probe = retag(rule_keys[$urandom_range(rule_keys.size() - 1)]);
      if (!value_through(field, level, index, value))
        fail($sformatf("bench: no key reaches level %0d node %0d of field %0d", level, index, field));
      if (field < 2)
        probe[32 * field +: 32] = value;
      else
        probe[64 + 16 * (field - 2) +: 16] = value[15:0];
      forced_keys.push_back(probe);
    end
    wait_keys_drained();
    write_node(field, level, index, boundaries);
    check_counters($sformatf("three errors in macro %0d", macro));
  endtask

  task automatic test_edges();
    logic [31:0] fields [4];
    logic [127:0] key;
    int counts [4] = '{37, 300, 1000, 0};
    start_up();

    // partly filled trees from sorted lists, unused boundaries at zero
    for (int f = 0; f < 4; f++) begin
      make_sorted(f, counts[f] > 0 ? counts[f] : 1);
      if (counts[f] == 0)
        sorted_values[f] = '{0};
      load_tree_sparse(f);
    end
    clear_rules();

    // rules for the extreme keys and for boundaries
    for (int i = 0; i < 2; i++) begin
      for (int f = 0; f < 4; f++)
        fields[f] = i ? 32'hFFFF_FFFF : 32'h0;
      key = make_key(fields, protocols[i]);
      void'(add_rules(key, 0));
    end
    for (int i = 0; i < 16; i++) begin
      for (int f = 0; f < 4; f++)
        fields[f] = edge_value(f);
      void'(add_rules(make_key(fields, protocols[i % 4]), i % 4));
    end
    write_dirty_buckets();
    command(CMD_CLEAR_INVALID);
    command(CMD_CLEAR_COUNTERS);

    // each boundary and one below it, all zeros and all ones
    for (int f = 0; f < 4; f++)
      for (int i = 1; i < sorted_values[f].size(); i += (f == 2 ? 7 : 1)) begin
        for (int g = 0; g < 4; g++)
          fields[g] = edge_value(g);
        fields[f] = sorted_values[f][i] - (i % 2);
        forced_keys.push_back(make_key(fields, protocols[i % 4]));
        fields[f] = sorted_values[f][i] - 1 + (i % 2);
        forced_keys.push_back(make_key(fields, protocols[i % 4]));
      end
    for (int i = 0; i < 2; i++) begin
      for (int f = 0; f < 4; f++)
        fields[f] = i ? 32'hFFFF_FFFF : 32'h0;
      forced_keys.push_back(make_key(fields, protocols[i]));
      forced_keys.push_back({8'hFF, 16'hFFFF, 8'hFF, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF});
      forced_keys.push_back('0);
    end
    wait_keys_drained();
    run_keys(400, 100);
    check_counters("edges");
  endtask

  function automatic logic [31:0] edge_value(int field);
    int count = sorted_values[field].size();
    logic [31:0] value;
    if (count <= 1)
      return $urandom;
    value = sorted_values[field][$urandom_range(count - 1, 1)] - $urandom_range(1);
    return field >= 2 ? {16'b0, value[15:0]} : value;
  endfunction

  // write only the nodes that hold a boundary, plus levels 0 and 1
  task automatic load_tree_sparse(int field);
    boundary_list_t boundaries;
    bit nonzero;
    for (int level = 0; level < 4; level++)
      for (int node = 0; node < level_nodes(level); node++) begin
        nonzero = 0;
        for (int j = 0; j < 7; j++) begin
          boundaries[j] = fill_boundary(sorted_values[field], level, node, j);
          tree_boundaries[field][level][node][j] = boundaries[j];
          nonzero |= boundaries[j] != 0;
        end
        if (level < 2 || nonzero)
          write_node(field, level, node, boundaries);
      end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    start_up();
    load_tables(6, 3, 24);

    // reset alone in mid-traffic, a key in the first cycle after it
    key_density = 100;
    core_cycles(100);
    core_reset(8);
    core_cycles(300);
    key_density = 0;
    wait_keys_drained();
    snapshot();
    if (snap_flags.value[0] !== 1'b1)
      fail("tables-invalid not set after core reset");
    command(CMD_CLEAR_INVALID);
    run_keys(300, 100);

    // reset during commands, at several points of the handshake
    for (int delay = 0; delay < 60; delay += 7) begin
      key_density = 80;
      probe_free_write(0);
      core_cycles(delay);
      core_reset(8);
      core_cycles(20);
      wait_command();
      stop_keys();
      command(CMD_CLEAR_INVALID);
      relax_slots = 0;
      run_keys(150, 100);
    end
    snapshot();
    read_check(REG_BIST_DONE, 0, "BIST done after core reset");
    check_counters("core reset");

    sweep_core_reset(CMD_WRITE);
    check_counters("core reset sweep");
  endtask

  task automatic test_core_reset_snapshot();
    start_up();
    load_tables(6, 3, 24);
    sweep_core_reset(CMD_SNAPSHOT);
    check_counters("core reset sweep");
  endtask

  task automatic test_core_reset_bist();
    start_up();
    sweep_core_reset_bist();
    command(CMD_CLEAR_COUNTERS);
    check_counters("BIST core reset sweep");
  endtask

  task automatic test_core_reset_waiting_write();
    start_up();
    load_tables(6, 3, 24);
    write_waits = 1;
    sweep_core_reset(CMD_WRITE);
    write_waits = 0;
    check_counters("waiting write core reset sweep");
  endtask

  task automatic test_ring_reset_bist();
    start_up();
    sweep_ring_reset(CMD_BIST_START);
    command(CMD_CLEAR_INVALID);
    run_keys(300, 100);
    command(CMD_CLEAR_COUNTERS);
    check_counters("BIST ring reset sweep");
  endtask

  task automatic test_ring_reset_waiting_write();
    start_up();
    load_tables(6, 3, 24);
    background_percent = 30;
    write_waits = 1;
    sweep_ring_reset(CMD_WRITE);
    write_waits = 0;
    check_counters("waiting write ring reset sweep");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] default_before;
    start_up();
    load_tables(6, 3, 24);
    background_percent = 30;

    // ring reset alone in mid-traffic, a packet in the first cycle after it
    key_density = 100;
    stage(5, 32'h5555_0005);
    ring_cycles(20);
    wait_ring_drained();
    default_before = model.default_action;
    ring_reset(4);
    read_check(REG_DATA0 + 5, 0, "staging after ring reset");
    read_check(REG_REFUSED, 0, "REFUSED after ring reset");
    read_check(REG_STATUS, 0, "STATUS after ring reset");
    read_check(REG_CORE_FLAGS, 0, "snapshot after ring reset");
    stop_keys();
    if (model.default_action !== default_before)
      fail("bench: default action moved");
    run_keys(200, 100);

    // ring reset at each ring edge of a write and of a snapshot handshake
    sweep_ring_reset(CMD_WRITE);
    sweep_ring_reset(CMD_SNAPSHOT);

    // a write waiting behind back-to-back keys is cut off; the next command must not take its acknowledge
    prepare_free_write(1);
    key_density = 100;
    core_cycles(30);
    for (int i = 0; i < 3; i++)
      write_node(i, 1, 3, tree_boundaries[i][1][3]);
    issue_free_write(0);
    ring_cycles(10);
    ring_reset(4);
    ring_cycles(2);
    write_default(model.default_action ^ 32'h0000_FF00, 0);
    core_cycles(300);
    if (!busy)
      fail("the command after a ring reset completed while the earlier write was still waiting for a slot");
    key_density = 0;
    wait_command();
    stop_keys();
    resolve_with_probes();
    run_keys(200, 100);
    snapshot();
  endtask

  // a field value whose search passes the node, from the words the model holds
  function automatic bit value_through(int field, int level, int index, output logic [31:0] value);
    logic [31:0] low;
    logic [31:0] high;
    if (!node_range(field, level, index, low, high))
      return 0;
    value = low + $urandom_range(int'(high - low));
    return 1;
  endfunction

  // the field values whose search passes the node
  function automatic bit node_range(int field, int level, int index, output logic [31:0] low, output logic [31:0] high);
    logic [31:0] used [$];
    logic [31:0] boundary;
    int node = 0;
    int child;
    low = 0;
    high = field >= 2 ? 32'hFFFF : 32'hFFFF_FFFF;
    for (int l = 0; l < level; l++) begin
      child = (index >> (3 * (level - 1 - l))) & 7;
      used.delete();
      for (int j = 0; j < node_boundaries(l); j++) begin
        boundary = model.node_read[field][l][node].data[32 * j +: 32];
        if (boundary != 0)
          used.push_back(boundary);
      end
      if (child > used.size())
        return 0;
      if (child > 0 && used[child - 1] > low)
        low = used[child - 1];
      if (child < used.size() && used[child] - 1 < high)
        high = used[child] - 1;
      node = node * 8 + child;
    end
    return low <= high;
  endfunction

  // keys through a word that a cut-off write may or may not have changed, until one tells which
  task automatic resolve_with_probes();
    change_t change;
    logic [127:0] probe;
    logic [31:0] value;
    boundary_list_t boundaries;
    int tries = 0;
    while (optional_item >= 0 && tries < 10) begin
      change = pending[optional_item];
      probe = tries < 2 ? retag(free_probe) : random_key();
      if (tries >= 2 && change.kind == CHANGE_NODE && value_through(change.field, change.level, change.index, value)) begin
        if (change.field < 2)
          probe[32 * change.field +: 32] = value;
        else
          probe[64 + 16 * (change.field - 2) +: 16] = value[15:0];
      end
      for (int i = 0; i < 4; i++) begin
        forced_keys.push_back(probe);
        probe[31:0] = probe[31:0] + 1;
      end
      wait_keys_drained();
      tries++;
    end

    // a word that no key tells apart is written again, and both outcomes then agree
    if (optional_item >= 0) begin
      change = pending[optional_item];
      $display("note: a write cut off by a ring reset is written again, no probe told its outcome");
      if (change.kind == CHANGE_NODE) begin
        for (int j = 0; j < 7; j++)
          boundaries[j] = change.node_word[32 * j +: 32];
        write_node(change.field, change.level, change.index, boundaries);
      end
      for (int s = 0; s < 32; s++)
        if (s % 2)
          state_set[s - 1] |= state_set[s];
      for (int s = 1; s < 32; s += 2)
        state_set[s] = 0;
      commit_settled();
    end
  endtask

  task automatic test_both_resets();
    start_up();
    load_tables(6, 3, 24);
    background_percent = 30;
    for (int round = 0; round < 6; round++) begin
      int core_length = 8 + (round % 2 ? $urandom_range(20) : 0);
      int ring_length = 4 + (round % 2 ? $urandom_range(5) : 0);
      key_density = $urandom_range(100);
      core_cycles($urandom_range(300, 50));
      if (round % 3 == 1)
        probe_free_write(0);
      core_cycles($urandom_range(40));
      fork
        begin
          if (round % 3 == 2)
            ring_cycles($urandom_range(3));
          core_reset(core_length);
        end
        begin
          if (round % 3 == 0)
            core_cycles($urandom_range(30));
          ring_reset(ring_length);
        end
      join
      ring_cycles(2);
      stop_keys();
      snapshot();
      if (snap_flags.value[0] !== 1'b1)
        fail("tables-invalid not set after both resets");
      command(CMD_CLEAR_INVALID);
      relax_slots = 0;
      resolve_with_probes();
      run_keys(200, 100);
    end

    sweep_both_resets(CMD_WRITE);
    sweep_both_resets(CMD_SNAPSHOT);
  endtask

  task automatic test_handshake();
    logic [31:0] value;
    logic [31:0] miss_action;
    start_up();
    load_tables(4, 2, 16);
    background_percent = 40;

    // default action changed in a stream of misses
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 60; k++)
        forced_keys.push_back(miss_keys.size() ? retag(miss_keys[k % miss_keys.size()]) : random_key());
      core_cycles(5);
      write_default(32'hD000_0000 + i, 0);
      wait_command();
      wait_keys_drained();
    end

    // A ring reset leaves the default action as it is. The last default write may still be in flight, because
    // wait_command returns at once until the write's response is back, and it must complete before the reset.
    wait_command();
    key_density = 100;
    miss_action = model.default_action;
    ring_reset(4);
    core_cycles(100);
    stop_keys();
    if (model.default_action !== miss_action)
      fail("default action changed by a ring reset");
    run_keys(100, 100);

    // two writes to one word are carried out in command order
    write_default(32'hAAAA_0001);
    write_default(32'hBBBB_0002);
    run_keys(60, 100);

    // every command code; the invalid ones are refused by the core
    for (int code = 0; code < 16; code++) begin
      if (code == CMD_BIST_START || code == CMD_WRITE)
        continue;
      command(4'(code));
      read_check(REG_STATUS, {20'b0, 4'(code), 6'b0, !(code >= CMD_WRITE && code <= CMD_CLEAR_COUNTERS), 1'b0},
                 $sformatf("status after command %0d", code));
      read_check(REG_COMMAND, code, "command readback");
    end

    // every register, unlisted addresses read 0 and ignore writes, with staging words that are not 0
    for (int j = 0; j < 8; j++)
      stage(j, 32'hDA7A_0000 + j);
    for (int address = 0; address < 32; address++) begin
      ring_write(12'(address) | 12'h040, 32'hFFFF_FFFF);
      ring_read(12'(address), value);
    end
    ring_write(REG_ID, 32'h0);
    read_check(REG_ID, ID_EXPECTED, "ID after a write");
    ring_write(REG_BUILD_ADDRESS, ~BUILD_EXPECTED);
    read_check(REG_BUILD_ADDRESS, BUILD_EXPECTED, "build register after a write");
    read_check(12'hFFF, 0, "unlisted address");

    // pass-through packets on a busy ring
    background_percent = 90;
    run_keys(300, 100);
  endtask

  // exactly `count` distinct boundaries, which fill every node of the tree
  function automatic void make_full_sorted(int field, int count);
    logic [31:0] span = field >= 2 ? 32'hFFFF : 32'hFFFF_FFFF;
    bit taken [logic [31:0]];
    logic [31:0] values [$];
    logic [31:0] value;
    while (values.size() < count) begin
      value = 1 + ($urandom % span);
      if (!taken.exists(value)) begin
        taken[value] = 1;
        values.push_back(value);
      end
    end
    values.sort();
    sorted_values[field] = '{32'h0};
    foreach (values[i])
      sorted_values[field].push_back(values[i]);
  endfunction

  task automatic test_full_tree();
    logic [31:0] fields [4];
    logic [127:0] keys [$];
    logic [127:0] key;
    logic [11:0] label;
    bit uncorrectable;
    bit corrected;
    bit known;
    int count = BUILD_INTERVALS - 1;
    start_up();

    // every node written, the last leaf's b6 the last boundary
    for (int f = 0; f < 4; f++) begin
      make_full_sorted(f, count);
      select_nodes(f, 0, 0, 1);
      load_tree(f);
      if (tree_boundaries[f][3][LEVEL3_NODES - 1][6] != sorted_values[f][count])
        fail($sformatf("bench: the tree of field %0d is not full", f));
    end

    // the fill gives every boundary's rank as its label, and label bit 11 is 0 in the derivative
    for (int f = 0; f < 4; f++)
      for (int i = 1; i <= count; i++)
        for (int below = 0; below < 2; below++) begin
          model.search(f, sorted_values[f][i] - below, label, uncorrectable, corrected, known);
          if (!known || uncorrectable || int'(label) != i - below)
            fail($sformatf("bench: field %0d value %h has label %0d, not its rank %0d", f, sorted_values[f][i] - below,
                           label, i - below));
        end

    // rules for keys at and beside each root boundary, and for all zeros and all ones
    clear_rules();
    for (int f = 0; f < 4; f++)
      for (int j = 0; j < ROOT_BOUNDARIES; j++)
        for (int delta = -1; delta <= 1; delta++) begin
          for (int g = 0; g < 4; g++)
            fields[g] = edge_value(g);
          fields[f] = tree_boundaries[f][0][0][j] + delta;
          key = make_key(fields, protocols[(j + delta + 1) % 4]);
          void'(add_rules(key, (j + delta + 1) % 4));
          keys.push_back(key);
        end
    for (int i = 0; i < 2; i++) begin
      for (int f = 0; f < 4; f++)
        fields[f] = i ? 32'hFFFF_FFFF : 32'h0;
      key = make_key(fields, protocols[i]);
      void'(add_rules(key, 0));
      keys.push_back(key);
    end
    for (int f = 0; f < 4; f++) begin
      model.search(f, f < 2 ? 32'hFFFF_FFFF : 32'hFFFF, label, uncorrectable, corrected, known);
      if (int'(label) != count)
        fail($sformatf("bench: the all-ones key has label %0d in field %0d", label, f));
    end
    make_rules(24);
    write_dirty_buckets();
    command(CMD_CLEAR_INVALID);
    command(CMD_CLEAR_COUNTERS);

    foreach (keys[i])
      for (int k = 0; k < 2; k++)
        forced_keys.push_back(retag(keys[i]));
    forced_keys.push_back({8'hFF, 16'hFFFF, 8'hFF, 96'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF});
    forced_keys.push_back('0);
    wait_keys_drained();
    run_keys(600, 100);
    check_counters("full trees");
  endtask

  // the same keys before and after a command, with the results seen at the ports
  task automatic probe_results(logic [127:0] keys [$], output seen_result_t results [$]);
    wait_keys_drained();
    captured.delete();
    capturing = 1;
    foreach (keys[i])
      forced_keys.push_back(keys[i]);
    wait_keys_drained();
    capturing = 0;
    results = captured;
  endtask

  function automatic logic [127:0] probe_keys(logic [127:0] first, int count, ref logic [127:0] keys [$]);
    keys.delete();
    keys.push_back(first);
    for (int i = 1; i < count; i++)
      keys.push_back(hitting_key());
    return first;
  endfunction

  // a tree write that the derivative refuses, with STATUS bit 1 and the same results before and after it;
  // the 4,096 build takes it
  task automatic outside_write(int field, int level, int index, boundary_list_t boundaries, logic [127:0] keys [$],
                               string what);
    seen_result_t earlier [$];
    seen_result_t later [$];
    bit refused = LEVEL3_BANKS == 1;
    probe_results(keys, earlier);
    write_node(field, level, index, boundaries);
    read_check(REG_STATUS, {20'b0, CMD_WRITE, 6'b0, refused, 1'b0}, {"STATUS after ", what});
    probe_results(keys, later);
    if (!refused)
      return;
    if (later.size() != earlier.size() || later.size() != keys.size())
      fail($sformatf("%s: %0d results before, %0d after, for %0d keys", what, earlier.size(), later.size(), keys.size()));
    else
      foreach (earlier[i])
        if (later[i].key !== earlier[i].key || later[i].action !== earlier[i].action || later[i].hit !== earlier[i].hit ||
            later[i].error !== earlier[i].error)
          fail($sformatf("%s: key %h gave action %h hit %b error %b before, action %h hit %b error %b after", what,
                         keys[i], earlier[i].action, earlier[i].hit, earlier[i].error, later[i].action, later[i].hit,
                         later[i].error));
  endtask

  task automatic test_build();
    logic [127:0] keys [$];
    logic [127:0] probe;
    seen_result_t results [$];
    result_t result;
    boundary_list_t root;
    boundary_list_t boundaries;
    boundary_list_t saved_path;
    boundary_list_t saved_high;
    logic [31:0] high_words [4] = '{32'h0000_0001, 32'h0001_0000, 32'h0000_8000, 32'h8000_0000};
    int node;
    int address;
    int first;
    int second;
    start_up();
    load_tables(6, 3, 24);

    // ID and the build register ignore writes
    ring_write(REG_ID, 32'h0);
    ring_write(REG_BUILD_ADDRESS, ~BUILD_EXPECTED);
    read_check(REG_ID, ID_EXPECTED, "ID after a write");
    read_check(REG_BUILD_ADDRESS, BUILD_EXPECTED, "build register after a write");

    // root words with one of b3 to b6 nonzero (bit 96, 144, 175 or 223), each with b0 to b2 that move a probe
    for (int f = 0; f < 4; f++) begin
      probe = probe_keys(hitting_key(), 8, keys);
      root = tree_boundaries[f][0][0];
      prepare_tree_write(probe, f, 0, node, boundaries);
      boundaries[3 + f] = high_words[f];
      outside_write(f, 0, 0, boundaries, keys, $sformatf("a root write of field %0d with b%0d nonzero", f, 3 + f));
      tree_boundaries[f][0][0] = root;
      if (LEVEL3_BANKS > 1)
        write_node(f, 0, 0, root);
    end

    // a level-3 node of bank 1 whose row in bank 0 is on the probe's path
    for (int f = 0; f < 4; f++) begin
      probe = probe_keys(hitting_key(), 8, keys);
      node = int'(model.lookup(probe).labels[f][11:3]);
      saved_path = tree_boundaries[f][3][node];
      saved_high = tree_boundaries[f][3][node | 256];
      prepare_tree_write(probe, f, 3, node, boundaries);
      outside_write(f, 3, node | 256, boundaries, keys, $sformatf("a bank-1 write of field %0d, node %0d", f, node | 256));
      tree_boundaries[f][3][node] = saved_path;
      tree_boundaries[f][3][node | 256] = saved_high;
      if (LEVEL3_BANKS > 1)
        write_node(f, 3, node | 256, saved_high);
    end

    // writes beside those are taken in both builds: the root with index bit 8 set, a bucket with a level-3 target
    // and index bit 8 set, and the default action with tree targets and staging words 3 to 6 nonzero
    probe = probe_keys(hitting_key(), 4, keys);
    root = tree_boundaries[1][0][0];
    prepare_tree_write(probe, 1, 0, node, boundaries);
    write_node(1, 0, 256, boundaries);
    read_check(REG_STATUS, {20'b0, CMD_WRITE, 8'b0}, "STATUS after a root write with index bit 8 set");
    probe_results(keys, results);
    tree_boundaries[1][0][0] = root;
    write_node(1, 0, 0, root);

    address = -1;
    for (int tries = 0; tries < 200 && address < 0; tries++) begin
      probe = hitting_key();
      result = model.lookup(probe);
      for (int way = 0; way < 2; way++)
        if (bucket_address(way, hash_tuple(result.labels, probe[103:96])) & 256)
          address = bucket_address(way, hash_tuple(result.labels, probe[103:96]));
    end
    if (address < 0)
      fail("bench: no rule key has a bucket with address bit 8 set");
    else begin
      for (int e = 0; e < 2; e++)
        if (bucket_entries[address][e].valid)
          bucket_entries[address][e].action ^= 32'h00A5_0100;
      write_bucket(address, 0, 1, 3);
      read_check(REG_STATUS, {20'b0, CMD_WRITE, 8'b0}, "STATUS after a bucket write with a level-3 target");
      void'(probe_keys(probe, 4, keys));
      probe_results(keys, results);
    end

    for (int i = 0; i < 2; i++) begin
      set_target(i, 3 * i, 256 * i);
      for (int j = 3; j < 7; j++)
        stage(j, 32'hF00D_0000 + j);
      write_default(model.default_action ^ 32'h0300_0030);
      read_check(REG_STATUS, {20'b0, CMD_WRITE_DEFAULT, 8'b0}, "STATUS after a default write with a tree target");
      for (int k = 0; k < 8; k++)
        forced_keys.push_back(miss_keys.size() ? retag(miss_keys[k % miss_keys.size()]) : random_key());
      wait_keys_drained();
    end

    // two errors planted in b3 to b6 of a root word make every lookup an error, and one is corrected
    for (int f = 0; f < 4; f += 3) begin
      root = tree_boundaries[f][0][0];
      first = $urandom_range(223, 96);
      do second = $urandom_range(223, 96); while (second == first);
      command(CMD_CLEAR_COUNTERS);
      write_node(f, 0, 0, root, {7'b0, 1'b1, 8'(second), 7'b0, 1'b1, 8'(first)});
      void'(probe_keys(hitting_key(), 12, keys));
      probe_results(keys, results);
      foreach (results[i])
        if (results[i].error !== 1'b1 || results[i].hit !== 1'b0)
          fail($sformatf("key %h after two errors at root bits %0d and %0d of field %0d: hit %b error %b", results[i].key,
                         first, second, f, results[i].hit, results[i].error));
      run_keys(60, 100);
      check_counters($sformatf("two errors in the root of field %0d", f));
      write_node(f, 0, 0, root, {23'b0, 1'b1, 8'(first)});
      run_keys(100, 100);
      check_counters($sformatf("one error in the root of field %0d", f));
      write_node(f, 0, 0, root);
    end
    run_keys(300, 100);
  endtask

  task automatic test_workload();
    int window_start;
    int results_start;
    int window_cycles = 4000;
    real per_cycle;
    real window_from_ns;
    real window_to_ns;
    start_up();
    load_tables(0, 0, 480, 1);
    rule_key_percent = 50;

    // back-to-back keys with no write pending
    key_density = 100;
    core_cycles(200);
    if (pending.size() || busy)
      fail("bench: a write is pending in the measured window");
    max_latency_quiet = 0;
    window_start = core_cycle;
    window_from_ns = $realtime;
    results_start = results_seen;
    core_cycles(window_cycles);
    window_to_ns = $realtime;
    per_cycle = real'(results_seen - results_start) / real'(core_cycle - window_start);
    stop_keys();
    $display("FIGURE lookups_per_cycle %.3f", per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency_quiet);
    // the peak window for the power check: simulation times in ns of its first and last clock edge
    $display("FIGURE peak_from_ns %.3f", window_from_ns);
    $display("FIGURE peak_to_ns %.3f", window_to_ns);
    if (per_cycle < 0.999)
      fail($sformatf("throughput %.3f results per cycle with a key every cycle", per_cycle));
  endtask

  initial begin
    int start_time;
    #0;
    reset_state_set();
    ring_registers_reset();
    set_faults();
    if (LEAF_INTERVALS != BUILD_INTERVALS || (BUILD_EXPECTED != 0 && BUILD_EXPECTED[23:0] != macros_built))
      fail($sformatf("bench: built for %0d leaf intervals and macros %h, the RTL for %0d", BUILD_INTERVALS, macros_built,
                     LEAF_INTERVALS));
    case (test_name)
      "lookup": test_lookup();
      "writes": test_writes();
      "ecc": test_ecc();
      "bist": test_bist();
      "edges": test_edges();
      "core_reset": test_core_reset();
      "core_reset_snapshot": test_core_reset_snapshot();
      "core_reset_bist": test_core_reset_bist();
      "core_reset_waiting_write": test_core_reset_waiting_write();
      "ring_reset_bist": test_ring_reset_bist();
      "ring_reset_waiting_write": test_ring_reset_waiting_write();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "handshake": test_handshake();
      "workload": test_workload();
      "full_tree": test_full_tree();
      "build": test_build();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    key_density = 0;
    background_percent = 0;
    wait_keys_drained();
    wait_ring_drained();
    if (busy)
      wait_command();
    if (expected.size())
      fail($sformatf("%0d keys without results at the end", expected.size()));
    if (pending.size())
      $display("note: %0d changes never seen by a lookup", pending.size());
    $display("%s: %0d keys, %0d results, %0d commands, largest latency %0d, %0d errors", test_name, keys_taken,
             results_seen, commands_completed, max_latency, error_count);
    if (error_count == 0 && keys_taken > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // port rules

  a_idle_outputs_zero: assert property (@(posedge clk) disable iff (!checking)
    !act_out_valid |-> act_out_action == 0 && act_out_tag == 0 && !act_out_hit && !act_out_error);

  a_hit_without_error: assert property (@(posedge clk) disable iff (!checking)
    act_out_valid && act_out_hit |-> !act_out_error);

  a_payload_two_cycles: assert property (@(posedge clk) disable iff (!checking)
    pay_out_data == $past(pay_in_data, 2));

  a_ring_idle_zero: assert property (@(posedge ring_clk) disable iff (!checking)
    !ring_out_valid |-> ring_out_data == 0);

  a_ring_response_kind: assert property (@(posedge ring_clk) disable iff (!checking)
    ring_out_valid && ring_rst_n && $past(ring_rst_n, 1) && $past(ring_rst_n, 2) && $past(ring_rst_n, 3) &&
      $past(ring_rst_n, 4) && $past(ring_in_valid, 2) && !$past(ring_in_data[63], 2) && $past(ring_in_data[61:56], 2) == 0
      |-> ring_out_data[63:62] == KIND_RESPONSE);

endmodule
