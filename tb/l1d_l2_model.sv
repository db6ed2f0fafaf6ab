package l1d_l2_pkg;

  import l1d_ref_pkg::*;

  typedef struct {
    bit         req_valid;
    bit [39:0]  req_payload;
    bit         fill_credit;
    bit         evict_valid;
    bit [33:0]  evict_addr;
    bit         evict_beat;
    bit [255:0] evict_data;
    bit         inv_credit;
  } l2_sample_t;

  typedef struct {
    bit         req_credit;
    bit         fill_valid;
    bit [255:0] fill_data;
    bit         fill_id;
    bit         fill_beat;
    bit         evict_credit;
    bit         inv_valid;
    bit [33:0]  inv_addr;
  } l2_drive_t;

  typedef struct {
    bit [33:0] line;
    bit        buffer;
    bit        for_store;
    bit        half;
    longint    ready_cycle;
  } l2_request_t;

  typedef struct {
    bit         active;
    bit [33:0]  line;
    bit         for_store;
    bit [511:0] data;
    bit [1:0]   sent;
    bit         first_beat;
  } l2_fill_t;

  typedef struct {
    bit [33:0]  line;
    bit         other_write;
    bit [511:0] data;
    bit [63:0]  mask;
    int         after_tag;
    int         gap;
    longint     sent_cycle;
  } l2_invalidate_t;

  typedef struct {
    bit [33:0]  line;
    bit         beat;
    bit [255:0] data;
    longint     due;
  } l2_beat_t;

  localparam byte ABSENT = 0;
  localparam byte SHARED = 1;
  localparam byte OWNED  = 2;

  class l1d_l2_model;

    l1d_ref_model model;

    // policy
    int  request_credits = 8;
    int  evict_credits = 8;
    int  grant_wait = 4;
    int  credit_delay_min = 1;
    int  credit_delay_max = 3;
    bit  hold_request_credits;
    bit  hold_evict_credits;
    int  fill_delay_min = 6;
    int  fill_delay_max = 12;
    int  beat_gap_percent;
    int  slow_lines[bit [33:0]];
    bit  stalled_lines[bit [33:0]];
    int  invalidate_per_mille;
    int  other_write_percent;
    bit  checks_on;
    int  writeback_delay;
    int  fill_grant = 4;
    int  beat_plan[$];
    bit  credit_before_writeback;
    bit  serve_during_invalidate;

    // link state
    bit             in_reset = 1;
    longint         release_cycle;
    int             request_grants_left;
    int             evict_grants_left;
    longint         request_returns[$];
    longint         evict_returns[$];
    bit             request_credit_driven;
    bit             evict_credit_driven;
    int             request_credits_at_cache;
    int             evict_credits_at_cache;
    int             fill_credits;
    int             invalidate_credits;
    longint         fill_credit_pulses;
    longint         fill_beats_sent;
    longint         invalidate_credit_pulses;
    longint         invalidates_sent;
    l2_request_t    requests[$];
    l2_fill_t       fills[2];
    l2_invalidate_t invalidate_queue[$];
    l2_invalidate_t invalidates_out[$];
    bit             writeback_open;
    bit [33:0]      writeback_line;
    l2_beat_t       writeback_queue[$];
    byte            directory[bit [33:0]];
    l2_drive_t      drive;

    // for the tests
    int             reads_seen[bit [33:0]];
    int             reads_for_store_seen[bit [33:0]];
    int             writebacks_seen[bit [33:0]];
    longint         last_read_cycle[bit [33:0]];
    longint         last_writeback_cycle[bit [33:0]];
    bit [33:0]      writeback_log[$];
    longint         invalidates_done;
    longint         last_invalidate_done_cycle;
    longint         last_invalidate_latency;
    longint         requests_total;
    longint         writeback_beats_total;
    longint         lost_fills;
    longint         writebacks_before_credit;

    function new(l1d_ref_model model);
      this.model = model;
    endfunction

    function void reset_state();
      in_reset = 1;
      request_returns.delete();
      evict_returns.delete();
      request_credit_driven = 0;
      evict_credit_driven = 0;
      request_credits_at_cache = 0;
      evict_credits_at_cache = 0;
      fill_credits = 0;
      invalidate_credits = 0;
      fill_credit_pulses = 0;
      fill_beats_sent = 0;
      invalidate_credit_pulses = 0;
      invalidates_sent = 0;
      requests.delete();
      fills[0].active = 0;
      fills[1].active = 0;
      foreach (invalidates_out[k])
        if (invalidates_out[k].other_write)
          model.unlock_line(invalidates_out[k].line);
      foreach (invalidate_queue[k])
        if (invalidate_queue[k].other_write)
          model.unlock_line(invalidate_queue[k].line);
      invalidates_out.delete();
      invalidate_queue.delete();
      writeback_open = 0;
      writeback_queue.delete();
      directory.delete();
      drive = '{default: '0};
    endfunction

    function bit line_busy(bit [33:0] line);
      if (!serve_during_invalidate)
        foreach (invalidates_out[k])
          if (invalidates_out[k].line == line)
            return 1;
      foreach (writeback_queue[k])
        if (writeback_queue[k].line == line)
          return 1;
      return stalled_lines.exists(line);
    endfunction

    function bit line_filling(bit [33:0] line);
      foreach (fills[b])
        if (fills[b].active && fills[b].line == line)
          return 1;
      return 0;
    endfunction

    function bit line_requested(bit [33:0] line);
      foreach (requests[k])
        if (requests[k].line == line)
          return 1;
      return line_filling(line);
    endfunction

    function bit invalidate_waiting(bit [33:0] line);
      foreach (invalidate_queue[k])
        if (invalidate_queue[k].line == line)
          return 1;
      foreach (invalidates_out[k])
        if (invalidates_out[k].line == line)
          return 1;
      return 0;
    endfunction

    function longint credit_time();
      return cycle + random_range(credit_delay_min, credit_delay_max);
    endfunction

    // invalidate requests from the tests
    function void invalidate(bit [33:0] line, bit other_write, int after_tag = -1, int gap = 0);
      l2_invalidate_t entry;
      entry.line = line;
      entry.other_write = other_write;
      entry.after_tag = after_tag;
      entry.gap = gap;
      entry.mask = '0;
      if (other_write) begin
        for (int word = 0; word < 8; word++)
          entry.data[64*word +: 64] = random64();
        entry.mask = random64();
        if (entry.mask == 0)
          entry.mask = 64'h1;
      end
      if (other_write)
        model.lock_line(line);
      invalidate_queue.push_back(entry);
    endfunction

    function void flush_all();
      foreach (directory[line])
        if (directory[line] != ABSENT && !invalidate_waiting(line))
          invalidate(line, 0);
    endfunction

    function bit quiet();
      return invalidate_queue.size() == 0 && invalidates_out.size() == 0 && requests.size() == 0 &&
             !fills[0].active && !fills[1].active && !writeback_open && writeback_queue.size() == 0;
    endfunction

    // credits owed at the end of a run
    function void check_credits_home();
      if (fill_credit_pulses != 4 + fill_beats_sent)
        bench_fail($sformatf("fill credits returned %0d, expected 4 plus %0d beats", fill_credit_pulses,
                             fill_beats_sent));
      if (invalidate_credit_pulses != 2 + invalidates_sent)
        bench_fail($sformatf("invalidate credits returned %0d, expected 2 plus %0d invalidates",
                             invalidate_credit_pulses, invalidates_sent));
    endfunction

    function void random_invalidate();
      bit [33:0] candidates[$];
      bit [33:0] line;
      foreach (directory[l])
        if (directory[l] != ABSENT)
          candidates.push_back(l);
      if (candidates.size() == 0)
        return;
      line = candidates[random_range(0, candidates.size() - 1)];
      if (invalidate_waiting(line) || invalidate_queue.size() > 2)
        return;
      invalidate(line, random_percent(other_write_percent));
    endfunction

    function l2_drive_t step(l2_sample_t sample, bit reset_low, bit reset_seen);
      if (reset_low || reset_seen) begin
        if (reset_low && checks_on) begin
          if (sample.req_valid)
            bench_fail("l2_req_valid high while the core domain is in reset");
          if (sample.evict_valid)
            bench_fail("l2_evict_valid high while the core domain is in reset");
          if (sample.fill_credit)
            bench_fail("l2_fill_credit returned while the core domain is in reset");
          if (sample.inv_credit)
            bench_fail("l2_inv_credit returned while the core domain is in reset");
        end
        reset_state();
        return drive;
      end
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        request_grants_left = request_credits;
        evict_grants_left = evict_credits;
      end

      // transfers completed at this edge
      if (drive.fill_valid)
        fill_beats_sent++;
      if (drive.inv_valid)
        invalidates_sent++;

      apply_writebacks(0);

      // a grant below 4 keeps the first credits of the reset grant back
      if (sample.fill_credit) begin
        fill_credit_pulses++;
        if (fill_credit_pulses > 4 - fill_grant)
          fill_credits++;
        if (fill_credit_pulses > 4 + fill_beats_sent)
          bench_fail($sformatf("fill credit %0d returned for %0d beats sent (4 granted at reset)", fill_credit_pulses,
                               fill_beats_sent));
      end

      if (sample.inv_credit) begin
        invalidate_credit_pulses++;
        if (invalidate_credit_pulses > 2 + invalidates_sent)
          bench_fail($sformatf("invalidate credit %0d returned for %0d invalidates sent (2 granted at reset)",
                               invalidate_credit_pulses, invalidates_sent));
        else
          invalidate_credits++;
        if (invalidate_credit_pulses > 2 && invalidates_out.size() > 0) begin
          if (!credit_before_writeback)
            apply_writebacks(1);
          complete_invalidate();
        end
      end

      if (sample.req_valid)
        take_request(sample.req_payload);
      if (request_credit_driven)
        request_credits_at_cache++;

      if (sample.evict_valid)
        take_writeback(sample);
      if (evict_credit_driven)
        evict_credits_at_cache++;

      // next cycle
      drive = '{default: '0};
      request_credit_driven = 0;
      evict_credit_driven = 0;
      if (cycle >= release_cycle + grant_wait) begin
        if (request_grants_left > 0) begin
          request_grants_left--;
          request_credit_driven = 1;
        end else if (!hold_request_credits && request_returns.size() > 0 && request_returns[0] <= cycle) begin
          void'(request_returns.pop_front());
          request_credit_driven = 1;
        end
        if (evict_grants_left > 0) begin
          evict_grants_left--;
          evict_credit_driven = 1;
        end else if (!hold_evict_credits && evict_returns.size() > 0 && evict_returns[0] <= cycle) begin
          void'(evict_returns.pop_front());
          evict_credit_driven = 1;
        end
      end
      drive.req_credit = request_credit_driven;
      drive.evict_credit = evict_credit_driven;

      start_fills();
      send_beat();
      if (invalidate_per_mille > 0 && random_range(0, 999) < invalidate_per_mille)
        random_invalidate();
      send_invalidate();
      return drive;
    endfunction

    function void take_request(bit [39:0] payload);
      l2_request_t request;
      request.line = payload[33:0];
      request.buffer = payload[34];
      request.for_store = payload[35];
      request.half = payload[36];
      requests_total++;

      if (request_credits_at_cache <= 0)
        bench_fail($sformatf("request for line %h sent without a request credit", request.line));
      else
        request_credits_at_cache--;
      request_returns.push_back(credit_time());

      if (payload[39:37] != 0)
        bench_fail($sformatf("request for line %h has reserved bits %b", request.line, payload[39:37]));
      foreach (requests[k])
        if (requests[k].buffer == request.buffer)
          bench_fail($sformatf("request for line %h names fill buffer %0d, which waits for line %h", request.line,
                               request.buffer, requests[k].line));
      if (fills[request.buffer].active)
        bench_fail($sformatf("request for line %h names fill buffer %0d, which is being filled with line %h",
                             request.line, request.buffer, fills[request.buffer].line));
      if (line_requested(request.line))
        bench_fail($sformatf("second request for line %h while its fill is outstanding", request.line));
      if (model.dirty_lines.exists(request.line))
        bench_fail($sformatf("request for line %h leaves before the writeback of that line", request.line));

      if (request.for_store)
        reads_for_store_seen[request.line] = reads_for_store_seen.exists(request.line) ?
                                             reads_for_store_seen[request.line] + 1 : 1;
      else
        reads_seen[request.line] = reads_seen.exists(request.line) ? reads_seen[request.line] + 1 : 1;
      last_read_cycle[request.line] = cycle;

      request.ready_cycle = cycle + (slow_lines.exists(request.line) ? slow_lines[request.line] :
                                     random_range(fill_delay_min, fill_delay_max));
      requests.push_back(request);
    endfunction

    function void take_writeback(l2_sample_t sample);
      writeback_beats_total++;
      if (evict_credits_at_cache <= 0)
        bench_fail($sformatf("writeback beat of line %h sent without an eviction credit", sample.evict_addr));
      else
        evict_credits_at_cache--;
      evict_returns.push_back(credit_time());

      if (!writeback_open) begin
        if (sample.evict_beat != 0)
          bench_fail($sformatf("writeback of line %h starts with beat 1", sample.evict_addr));
        if (!directory.exists(sample.evict_addr) || directory[sample.evict_addr] != OWNED)
          bench_fail($sformatf("writeback of line %h, which the cache does not hold with write permission",
                               sample.evict_addr));
        writeback_open = sample.evict_beat == 0;
        writeback_line = sample.evict_addr;
      end else begin
        if (sample.evict_beat != 1 || sample.evict_addr != writeback_line)
          bench_fail($sformatf("writeback beat %0d of line %h while beat 1 of line %h is owed", sample.evict_beat,
                               sample.evict_addr, writeback_line));
        writeback_open = 0;
      end
      if (writeback_delay == 0)
        model.l2_write_half(sample.evict_addr, sample.evict_beat, sample.evict_data);
      else
        writeback_queue.push_back('{sample.evict_addr, sample.evict_beat, sample.evict_data, cycle + writeback_delay});

      if (sample.evict_beat == 1) begin
        directory[sample.evict_addr] = ABSENT;
        model.dirty_lines.delete(sample.evict_addr);
        model.writeback_cycle[sample.evict_addr] = cycle;
        writebacks_seen[sample.evict_addr] = writebacks_seen.exists(sample.evict_addr) ?
                                             writebacks_seen[sample.evict_addr] + 1 : 1;
        last_writeback_cycle[sample.evict_addr] = cycle;
        writeback_log.push_back(sample.evict_addr);
      end
    endfunction

    // beats received but not yet written into the L2 image
    function void apply_writebacks(bit all);
      while (writeback_queue.size() > 0 && (all || writeback_queue[0].due <= cycle)) begin
        l2_beat_t entry = writeback_queue.pop_front();
        model.l2_write_half(entry.line, entry.beat, entry.data);
      end
    endfunction

    function void complete_invalidate();
      l2_invalidate_t entry = invalidates_out.pop_front();
      if (writeback_open && writeback_line == entry.line)
        bench_fail($sformatf("invalidate of line %h completed between its writeback beats", entry.line));
      foreach (writeback_queue[k])
        if (writeback_queue[k].line == entry.line) begin
          bench_fail($sformatf("L2 acts on the invalidate credit of line %h before applying its writeback beat %0d",
                               entry.line, writeback_queue[k].beat));
          break;
        end
      if (model.writeback_cycle.exists(entry.line) && model.writeback_cycle[entry.line] >= entry.sent_cycle)
        writebacks_before_credit++;
      directory[entry.line] = ABSENT;
      if (entry.other_write) begin
        model.other_core_write(entry.line, entry.data, entry.mask);
        model.unlock_line(entry.line);
        model.other_owned.delete(entry.line);
      end
      invalidates_done++;
      last_invalidate_done_cycle = cycle;
      last_invalidate_latency = cycle - entry.sent_cycle;
    endfunction

    function void start_fills();
      foreach (requests[k]) begin
        if (requests[k].ready_cycle <= cycle && !fills[requests[k].buffer].active && !line_busy(requests[k].line)) begin
          l2_fill_t fill;
          fill.active = 1;
          fill.line = requests[k].line;
          fill.for_store = requests[k].for_store;
          fill.data = model.l2_line(requests[k].line);
          fill.sent = '0;
          fill.first_beat = random_percent(50) ? requests[k].half : !requests[k].half;
          fills[requests[k].buffer] = fill;
          requests.delete(k);
          return;
        end
      end
    endfunction

    function void send_beat();
      int buffer;
      bit beat;
      if (fill_credits == 0 || (beat_gap_percent > 0 && random_percent(beat_gap_percent)))
        return;

      // a planned order of buffers, set once both fills have started
      if (beat_plan.size() > 0) begin
        buffer = beat_plan[0];
        if (!fills[buffer].active)
          return;
        void'(beat_plan.pop_front());
      end else if (fills[0].active && fills[1].active)
        buffer = random_range(0, 1);
      else if (fills[0].active)
        buffer = 0;
      else if (fills[1].active)
        buffer = 1;
      else
        return;
      beat = fills[buffer].sent == 0 ? fills[buffer].first_beat : !fills[buffer].first_beat;
      drive.fill_valid = 1;
      drive.fill_id = buffer[0];
      drive.fill_beat = beat;
      drive.fill_data = fills[buffer].data[256*beat +: 256];
      fill_credits--;
      fills[buffer].sent[beat] = 1;
      if (fills[buffer].sent == 2'b11) begin
        fills[buffer].active = 0;
        if (fills[buffer].for_store)
          directory[fills[buffer].line] = OWNED;
        else if (!directory.exists(fills[buffer].line) || directory[fills[buffer].line] == ABSENT)
          directory[fills[buffer].line] = SHARED;
      end
    endfunction

    function void send_invalidate();
      l2_invalidate_t entry;
      if (invalidate_queue.size() == 0 || invalidate_credits == 0 || invalidate_credit_pulses < 2)
        return;
      entry = invalidate_queue[0];
      if (line_filling(entry.line))
        return;
      if (entry.other_write && model.store_pending(entry.line))
        return;
      if (entry.after_tag >= 0) begin
        if (!model.tag_accept_cycle.exists(entry.after_tag))
          return;
        if (cycle + 1 < model.tag_accept_cycle[entry.after_tag] + entry.gap)
          return;
      end
      void'(invalidate_queue.pop_front());
      if (entry.other_write)
        model.other_owned[entry.line] = 1;
      entry.sent_cycle = cycle + 1;
      invalidates_out.push_back(entry);
      invalidate_credits--;
      drive.inv_valid = 1;
      drive.inv_addr = entry.line;
    endfunction

  endclass

endpackage
