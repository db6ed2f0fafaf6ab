package l1d_ref_pkg;

  // bench state shared by every model
  longint unsigned cycle;
  int unsigned     bench_errors;
  int unsigned     error_print_limit = 40;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= error_print_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
    end
  endfunction

  // situations of the directed cases, counted inside the RTL by l1d_probe (tb/l1d_probe.sv), which tb/run.sh binds
  // into l1d. A netlist build has no probe, so these counts stay at 0 there.
  bit     probe_bound;
  longint situation_hits[string];

  function automatic void count_situation(string name);
    situation_hits[name] = situation_hits.exists(name) ? situation_hits[name] + 1 : 1;
  endfunction

  function automatic longint situation_count(string name);
    return situation_hits.exists(name) ? situation_hits[name] : 0;
  endfunction

  // a stuck cell that the bench plants in one macro model of tb/models. Each of those models sets its bit in
  // fault_models at time 0, and other macro models (sign-off's, a netlist's) set none, so a run can tell.
  int        fault_macro = -1;
  bit [7:0]  fault_address;
  int        fault_bit;
  bit        fault_value;
  bit [11:0] fault_models;

  // macro number from the instance path: u_tagN is N, u_data_wW_hH is 4 + 2W + H, anything else -1
  function automatic int macro_number(string path);
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_tag" && path[i + 5] inside {["0":"3"]})
        return path[i + 5] - "0";
      if (i + 11 < path.len() && path.substr(i, i + 7) == "u_data_w" && path.substr(i + 9, i + 10) == "_h" &&
          path[i + 8] inside {["0":"3"]} && path[i + 11] inside {["0":"1"]})
        return 4 + 2 * (path[i + 8] - "0") + (path[i + 11] - "0");
    end
    return -1;
  endfunction

  function automatic void bench_note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // xorshift64* generator, so that a seed gives the same run on every simulator
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5bd1_e995, seed};
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random64());
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + int'(random64() % (64'(high) - 64'(low) + 1));
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  // one access as the core model offers it
  typedef struct {
    bit        store;
    bit [1:0]  size;
    bit        sign;
    bit [39:0] pa;
    bit [8:0]  pc;
    bit [63:0] wdata;
    bit        tlb_fault;
    int        tlb_delay;
    int        gap;
    bit        measure;
    int        tag;
  } access_t;

  typedef struct {
    access_t   access;
    int        id;
    longint    accept_cycle;
    longint    ppn_cycle;
    longint    response_cycle;
    bit        misaligned;
    bit        expect_fault;
    bit [63:0] expect_data;
    int        color_class;
    bit        may_be_held;
  } record_t;

  typedef struct {
    longint   first;
    longint   last;
    bit [1:0] color;
    bit       optional;
  } training_t;

  localparam int COLOR_RIGHT   = 0;
  localparam int COLOR_WRONG   = 1;
  localparam int COLOR_UNKNOWN = 2;

  localparam int HIT_CYCLES   = 5;
  localparam int HIT_LIMIT    = 6;
  localparam int REPLAY_LIMIT = 7;

  function automatic bit [33:0] line_of(bit [39:0] pa);
    return pa[39:6];
  endfunction

  function automatic bit is_misaligned(bit [39:0] pa, bit [1:0] size);
    case (size)
      2'd1:    return pa[0] != 1'b0;
      2'd2:    return pa[1:0] != 2'b0;
      2'd3:    return pa[2:0] != 3'b0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit [63:0] load_value(bit [511:0] data, bit [5:0] offset, bit [1:0] size, bit sign);
    int        bytes = 1 << size;
    bit [63:0] value = '0;
    for (int i = 0; i < bytes; i++)
      value[8*i +: 8] = data[8*(int'(offset) + i) +: 8];
    if (sign && size != 2'd3 && value[8*bytes-1])
      for (int i = bytes; i < 8; i++)
        value[8*i +: 8] = 8'hff;
    return value;
  endfunction

  function automatic bit [511:0] store_value(bit [511:0] data, bit [5:0] offset, bit [1:0] size, bit [63:0] wdata);
    int bytes = 1 << size;
    for (int i = 0; i < bytes; i++)
      data[8*(int'(offset) + i) +: 8] = wdata[8*(int'(offset[2:0]) + i) +: 8];
    return data;
  endfunction

  class l1d_ref_model;

    // 0: hashed contents, 1: alternating bits by set parity (power virus)
    int pattern;

    bit [511:0] l2_memory[bit [33:0]];
    bit [511:0] core_view[bit [33:0]];

    record_t    records[longint];
    bit [63:0]  alternates[longint][$];
    longint     id_owner[16];
    bit         id_busy[16];
    longint     next_sequence;
    longint     ppn_waiting[$];
    longint     line_order[bit [33:0]][$];
    int         stores_in_flight[bit [33:0]];
    int         store_locks[bit [33:0]];
    longint     tag_accept_cycle[int];
    longint     tag_response_cycle[int];
    bit         dirty_lines[bit [33:0]];
    bit         other_owned[bit [33:0]];
    longint     writeback_cycle[bit [33:0]];
    bit         presented_store;
    bit [33:0]  presented_line;

    // the sweep after a core reset leaves color 0 with the hysteresis bit clear in every entry
    localparam bit [7:0] PREDICTOR_CLEARED = 8'h01;
    bit [7:0]   predictor_states[512];
    training_t  trainings[512][$];

    // latency
    longint     last_resp_ready_low;
    longint     last_replay_candidate;
    int         hit_latency_max;
    int         replay_latency_max;
    int         hit_count;
    int         replay_count;
    int         unknown_count;
    int         latency_histogram[16];

    // totals
    longint     accepted;
    longint     responded;
    longint     loads_checked;
    longint     alternate_matches;

    function new();
      pattern = 0;
      next_sequence = 1;
      hit_latency_max = -1;
      replay_latency_max = -1;
      last_resp_ready_low = -1;
      last_replay_candidate = -10;
      foreach (predictor_states[i])
        predictor_states[i] = PREDICTOR_CLEARED;
    endfunction

    // memories
    function bit [511:0] initial_line(bit [33:0] line);
      bit [511:0] data;
      if (pattern == 1) begin
        data = line[0] ? {64{8'haa}} : {64{8'h55}};
      end else begin
        for (int word = 0; word < 8; word++)
          data[64*word +: 64] = mix64({27'h5a3c0f1, line, word[2:0]});
      end
      return data;
    endfunction

    function bit [511:0] l2_line(bit [33:0] line);
      if (!l2_memory.exists(line))
        l2_memory[line] = initial_line(line);
      return l2_memory[line];
    endfunction

    function void l2_write_half(bit [33:0] line, bit half, bit [255:0] data);
      bit [511:0] value = l2_line(line);
      value[256*half +: 256] = data;
      l2_memory[line] = value;
    endfunction

    function bit [511:0] view_line(bit [33:0] line);
      if (!core_view.exists(line))
        core_view[line] = l2_line(line);
      return core_view[line];
    endfunction

    // request handshake
    function longint accept(access_t access, int id);
      record_t    record;
      bit [33:0]  line = line_of(access.pa);
      bit [511:0] data;
      longint     sequence_no = next_sequence++;

      if (id_busy[id])
        bench_fail($sformatf("bench: id %0d offered while still in flight", id));
      id_busy[id] = 1;
      id_owner[id] = sequence_no;

      record.access = access;
      record.id = id;
      record.accept_cycle = cycle;
      record.ppn_cycle = -1;
      record.response_cycle = -1;
      record.misaligned = is_misaligned(access.pa, access.size);
      record.expect_fault = record.misaligned || access.tlb_fault;
      record.expect_data = '0;
      record.color_class = predict_class(access.pc, access.pa[13:12]);

      // a replay of either of the two accesses ahead holds this one for a cycle
      record.may_be_held = last_replay_candidate >= longint'(cycle) - 2;
      if (record.color_class != COLOR_RIGHT || record.expect_fault)
        last_replay_candidate = cycle;

      if (!record.expect_fault) begin
        data = view_line(line);
        if (access.store) begin
          core_view[line] = store_value(data, access.pa[5:0], access.size, access.wdata);
          stores_in_flight[line] = stores_in_flight.exists(line) ? stores_in_flight[line] + 1 : 1;
          if (other_owned.exists(line))
            bench_fail($sformatf("bench: store to line %h accepted while the other core owns it", line));
        end else begin
          record.expect_data = load_value(data, access.pa[5:0], access.size, access.sign);
        end
        line_order[line].push_back(sequence_no);
      end

      records[sequence_no] = record;
      ppn_waiting.push_back(sequence_no);
      tag_accept_cycle[access.tag] = cycle;
      accepted++;
      return sequence_no;
    endfunction

    // page number handshake, always for the oldest access without one
    function void ppn_taken(bit [27:0] ppn, bit fault);
      longint    sequence_no;
      training_t training;
      if (ppn_waiting.size() == 0) begin
        bench_fail("page number taken with no access waiting for one");
        return;
      end
      sequence_no = ppn_waiting.pop_front();
      if (!records.exists(sequence_no))
        return;
      if (records[sequence_no].access.pa[39:12] != ppn || records[sequence_no].access.tlb_fault != fault)
        bench_fail("bench: page number queue out of step with the accesses");
      records[sequence_no].ppn_cycle = cycle;
      training.first = max64(records[sequence_no].accept_cycle + 2, cycle + 1);
      training.last = max64(records[sequence_no].accept_cycle + 3, cycle + 3) + 1;
      training.color = ppn[1:0];
      training.optional = records[sequence_no].expect_fault;
      trainings[records[sequence_no].access.pc].push_back(training);
      retire(sequence_no);
    endfunction

    function int pending_ppn();
      return ppn_waiting.size();
    endfunction

    function longint max64(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // response handshake
    function void check_response(int id, bit [63:0] data, bit fault);
      longint    sequence_no;
      record_t   record;
      bit [33:0] line;
      bit        matched;
      int        latency;
      bit [63:0] options[$];
      longint    order[$];

      if (!id_busy[id]) begin
        bench_fail($sformatf("response with id %0d, which has no access in flight", id));
        return;
      end
      sequence_no = id_owner[id];
      record = records[sequence_no];
      line = line_of(record.access.pa);
      id_busy[id] = 0;
      responded++;

      if (record.ppn_cycle < 0 && !record.misaligned)
        bench_fail($sformatf("id %0d answered before its page number was taken", id));

      if (fault != record.expect_fault)
        bench_fail($sformatf("id %0d pa %h %s size %0d: fault %0d, expected %0d", id, record.access.pa,
                             record.access.store ? "store" : "load", record.access.size, fault, record.expect_fault));

      matched = data == record.expect_data;
      if (!matched && !record.expect_fault && !record.access.store && alternates.exists(sequence_no)) begin
        options = alternates[sequence_no];
        foreach (options[k])
          if (options[k] == data) begin
            matched = 1;
            alternate_matches++;
          end
      end
      if (!matched)
        bench_fail($sformatf("id %0d pa %h %s size %0d signed %0d: data %h, expected %h", id, record.access.pa,
                             record.access.store ? "store" : "load", record.access.size, record.access.sign,
                             data, record.expect_data));
      if (!record.expect_fault && !record.access.store)
        loads_checked++;

      if (!record.expect_fault) begin
        if (line_order.exists(line))
          order = line_order[line];
        if (order.size() == 0 || order[0] != sequence_no)
          bench_fail($sformatf("id %0d (accepted in cycle %0d) answered ahead of id %0d (accepted in cycle %0d) on line %h",
                               id, record.accept_cycle, order.size() > 0 ? records[order[0]].id : -1,
                               order.size() > 0 ? records[order[0]].accept_cycle : -1, line));
        foreach (order[k])
          if (order[k] == sequence_no) begin
            order.delete(k);
            break;
          end
        if (order.size() == 0)
          line_order.delete(line);
        else
          line_order[line] = order;
        if (record.access.store) begin
          if (!writeback_cycle.exists(line) || writeback_cycle[line] < record.accept_cycle)
            dirty_lines[line] = 1;
          stores_in_flight[line]--;
          if (stores_in_flight[line] == 0)
            stores_in_flight.delete(line);
        end
      end

      if (record.access.measure) begin
        latency = int'(cycle - record.accept_cycle);
        if (record.ppn_cycle == record.accept_cycle + 1 && last_resp_ready_low <= record.accept_cycle && !fault)
          count_latency(record, latency);
      end

      tag_response_cycle[record.access.tag] = cycle;
      records[sequence_no].response_cycle = cycle;
      retire(sequence_no);
    endfunction

    function void count_latency(record_t record, int latency);
      latency_histogram[latency > 15 ? 15 : latency]++;
      case (record.color_class)
        COLOR_RIGHT: begin
          hit_count++;
          if (latency > hit_latency_max)
            hit_latency_max = latency;
          if (latency > HIT_LIMIT)
            bench_fail($sformatf("hit on pa %h took %0d cycles, limit %0d", record.access.pa, latency, HIT_LIMIT));
          else if (latency != HIT_CYCLES && !(record.may_be_held && latency == HIT_CYCLES + 1))
            bench_fail($sformatf("hit on pa %h with its color predicted right took %0d cycles, expected %0d%s",
                                 record.access.pa, latency, HIT_CYCLES,
                                 record.may_be_held ? " or one more behind a replay" : ""));
        end
        COLOR_WRONG: begin
          replay_count++;
          if (latency > replay_latency_max)
            replay_latency_max = latency;
          if (latency > REPLAY_LIMIT)
            bench_fail($sformatf("replayed hit on pa %h took %0d cycles, limit %0d", record.access.pa, latency,
                                 REPLAY_LIMIT));
          else if (latency != HIT_CYCLES + 1 && !(record.may_be_held && latency == HIT_CYCLES))
            bench_fail($sformatf("hit on pa %h with its color predicted wrong took %0d cycles, expected %0d%s",
                                 record.access.pa, latency, HIT_CYCLES + 1,
                                 record.may_be_held ? " or one less behind a replay" : ""));
        end
        default: begin
          unknown_count++;
          if (latency != HIT_CYCLES && latency != HIT_CYCLES + 1)
            bench_fail($sformatf("hit on pa %h took %0d cycles, expected %0d or %0d", record.access.pa, latency,
                                 HIT_CYCLES, HIT_CYCLES + 1));
        end
      endcase
    endfunction

    function void retire(longint sequence_no);
      if (records[sequence_no].response_cycle >= 0 && records[sequence_no].ppn_cycle >= 0) begin
        records.delete(sequence_no);
        if (alternates.exists(sequence_no))
          alternates.delete(sequence_no);
      end
    endfunction

    function int in_flight();
      int count = 0;
      foreach (id_busy[i])
        count += id_busy[i];
      return count;
    endfunction

    function bit id_free(int id);
      return !id_busy[id];
    endfunction

    // other core, after its invalidate completed: new data for the masked bytes
    function void other_core_write(bit [33:0] line, bit [511:0] data, bit [63:0] mask);
      bit [511:0] value = l2_line(line);
      for (int i = 0; i < 64; i++)
        if (mask[i])
          value[8*i +: 8] = data[8*i +: 8];
      l2_memory[line] = value;
      core_view[line] = value;
      foreach (records[sequence_no]) begin
        if (records[sequence_no].response_cycle < 0 && !records[sequence_no].expect_fault &&
            !records[sequence_no].access.store && line_of(records[sequence_no].access.pa) == line)
          alternates[sequence_no].push_back(load_value(value, records[sequence_no].access.pa[5:0],
                                                       records[sequence_no].access.size,
                                                       records[sequence_no].access.sign));
      end
    endfunction

    function bit store_pending(bit [33:0] line);
      return stores_in_flight.exists(line) || (presented_store && presented_line == line);
    endfunction

    function void lock_line(bit [33:0] line);
      store_locks[line] = store_locks.exists(line) ? store_locks[line] + 1 : 1;
    endfunction

    function void unlock_line(bit [33:0] line);
      if (!store_locks.exists(line))
        return;
      store_locks[line]--;
      if (store_locks[line] == 0)
        store_locks.delete(line);
    endfunction

    function bit line_locked(bit [33:0] line);
      return store_locks.exists(line);
    endfunction

    // core reset: accesses, store-buffer entries and dirty lines are gone
    function void core_reset();
      records.delete();
      alternates.delete();
      ppn_waiting.delete();
      line_order.delete();
      stores_in_flight.delete();
      store_locks.delete();
      other_owned.delete();
      dirty_lines.delete();
      core_view.delete();
      foreach (id_busy[i])
        id_busy[i] = 0;
      foreach (predictor_states[i]) begin
        predictor_states[i] = PREDICTOR_CLEARED;
        trainings[i].delete();
      end
      replacement_reset();
    endfunction

    // predictor: each entry is tracked as the set of {color, hysteresis} states it may hold
    function bit [7:0] train(bit [7:0] states, bit [1:0] color);
      bit [7:0] result = '0;
      for (int state = 0; state < 8; state++) begin
        if (states[state]) begin
          if (state[2:1] == color)
            result[{color, 1'b1}] = 1;
          else if (state[0])
            result[{state[2:1], 1'b0}] = 1;
          else
            result[{color, 1'b0}] = 1;
        end
      end
      return result;
    endfunction

    function bit [7:0] apply_training(bit [7:0] states, training_t training);
      return training.optional ? states | train(states, training.color) : train(states, training.color);
    endfunction

    // a read in the cycle before edge 'cycle' sees every write made at earlier edges
    function int predict_class(bit [8:0] pc, bit [1:0] color);
      bit [7:0] states;
      bit [7:0] possible;
      bit [3:0] colors = '0;

      while (trainings[pc].size() > 0 && trainings[pc][0].last <= longint'(cycle) - 1) begin
        predictor_states[pc] = apply_training(predictor_states[pc], trainings[pc][0]);
        void'(trainings[pc].pop_front());
      end
      states = predictor_states[pc];
      possible = states;
      foreach (trainings[pc][k]) begin
        if (trainings[pc][k].first > longint'(cycle) - 1)
          break;
        states = apply_training(states, trainings[pc][k]);
        possible |= states;
      end
      for (int state = 0; state < 8; state++)
        if (possible[state])
          colors[state[2:1]] = 1;
      if (colors == (4'b1 << color))
        return COLOR_RIGHT;
      if (!colors[color])
        return COLOR_WRONG;
      return COLOR_UNKNOWN;
    endfunction

    // replacement: the lines of each set by way, and the tree pseudo-lru as the last way touched in each pair
    // and the pair touched last. Only runs that keep every way of a set unblocked at each miss may use it.
    bit [33:0]  replacement_line[bit [7:0]][4];
    bit [3:0]   replacement_valid[bit [7:0]];
    bit [1:0]   replacement_last_pair[bit [7:0]];
    bit [1:0]   replacement_last_way[bit [7:0]][2];

    function void replacement_reset();
      replacement_line.delete();
      replacement_valid.delete();
      replacement_last_pair.delete();
      replacement_last_way.delete();
    endfunction

    function void replacement_touch(bit [7:0] set, int way);
      replacement_last_pair[set] = 2'(way / 2);
      replacement_last_way[set][way / 2] = 2'(way);
    endfunction

    // the first invalid way, else the way that the pseudo-lru tree points to
    function int replacement_victim(bit [7:0] set);
      int pair;
      if (!replacement_valid.exists(set))
        replacement_valid[set] = '0;
      for (int way = 0; way < 4; way++)
        if (!replacement_valid[set][way])
          return way;
      pair = 1 - int'(replacement_last_pair[set]);
      return 2 * pair + (replacement_last_way[set][pair] == 2 * pair ? 1 : 0);
    endfunction

    // one access that passed S2 alone in its set; returns 1 with the line it evicts when it misses on a full set
    function bit replacement_access(bit [33:0] line, output bit [33:0] evicted);
      bit [7:0] set = line[7:0];
      int       way;
      if (!replacement_valid.exists(set))
        replacement_valid[set] = '0;
      for (way = 0; way < 4; way++)
        if (replacement_valid[set][way] && replacement_line[set][way] == line) begin
          replacement_touch(set, way);
          return 0;
        end
      way = replacement_victim(set);
      replacement_access = replacement_valid[set][way];
      evicted = replacement_line[set][way];
      replacement_line[set][way] = line;
      replacement_valid[set][way] = 1'b1;
      replacement_touch(set, way);
    endfunction

    // final state: after the flush every line the core touched is in the L2
    function void compare_memories();
      int differences = 0;
      foreach (core_view[line]) begin
        if (l2_line(line) != core_view[line]) begin
          differences++;
          if (differences <= 8)
            bench_fail($sformatf("line %h in the L2 after the flush differs from the stores: l2 %h expected %h", line,
                                 l2_line(line), core_view[line]));
        end
      end
      if (differences > 8)
        bench_fail($sformatf("%0d lines differ after the flush", differences));
    endfunction

  endclass

endpackage
