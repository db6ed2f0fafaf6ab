`timescale 1ns/1ps

module l1d_tb;

  import l1d_ref_pkg::*;
  import l1d_l2_pkg::*;
  import l1d_core_pkg::*;
  import l1d_traffic_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;

  logic         ls_req_valid = '0;
  logic         ls_req_ready;
  logic         ls_req_store = '0;
  logic [1:0]   ls_req_size = '0;
  logic         ls_req_signed = '0;
  logic [11:0]  ls_req_offset = '0;
  logic [10:2]  ls_req_pc = '0;
  logic [3:0]   ls_req_id = '0;
  logic [63:0]  ls_req_wdata = '0;
  logic         ls_resp_valid;
  logic         ls_resp_ready = '0;
  logic [3:0]   ls_resp_id;
  logic [63:0]  ls_resp_data;
  logic         ls_resp_fault;
  logic         tlb_valid = '0;
  logic         tlb_ready;
  logic [27:0]  tlb_ppn = '0;
  logic         tlb_fault = '0;
  logic         l2_req_valid;
  logic [39:0]  l2_req_payload;
  logic         l2_req_credit = '0;
  logic         l2_fill_valid = '0;
  logic [255:0] l2_fill_data = '0;
  logic         l2_fill_id = '0;
  logic         l2_fill_beat = '0;
  logic         l2_fill_credit;
  logic         l2_evict_valid;
  logic [33:0]  l2_evict_addr;
  logic         l2_evict_beat;
  logic [255:0] l2_evict_data;
  logic         l2_evict_credit = '0;
  logic         l2_inv_valid = '0;
  logic [33:0]  l2_inv_addr = '0;
  logic         l2_inv_credit;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  l1d dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ls_req_valid    (ls_req_valid),
    .ls_req_ready    (ls_req_ready),
    .ls_req_store    (ls_req_store),
    .ls_req_size     (ls_req_size),
    .ls_req_signed   (ls_req_signed),
    .ls_req_offset   (ls_req_offset),
    .ls_req_pc       (ls_req_pc),
    .ls_req_id       (ls_req_id),
    .ls_req_wdata    (ls_req_wdata),
    .ls_resp_valid   (ls_resp_valid),
    .ls_resp_ready   (ls_resp_ready),
    .ls_resp_id      (ls_resp_id),
    .ls_resp_data    (ls_resp_data),
    .ls_resp_fault   (ls_resp_fault),
    .tlb_valid       (tlb_valid),
    .tlb_ready       (tlb_ready),
    .tlb_ppn         (tlb_ppn),
    .tlb_fault       (tlb_fault),
    .l2_req_valid    (l2_req_valid),
    .l2_req_payload  (l2_req_payload),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_credit  (l2_fill_credit),
    .l2_evict_valid  (l2_evict_valid),
    .l2_evict_addr   (l2_evict_addr),
    .l2_evict_beat   (l2_evict_beat),
    .l2_evict_data   (l2_evict_data),
    .l2_evict_credit (l2_evict_credit),
    .l2_inv_valid    (l2_inv_valid),
    .l2_inv_addr     (l2_inv_addr),
    .l2_inv_credit   (l2_inv_credit),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // run settings
  real          period_ns = 1.111;
  real          skew_ns;
  string        test_name = "random";
  int unsigned  seed = 1;
  longint       cycle_limit = 120000;
  int           stall_limit = 4000;

  l1d_ref_model  model;
  l1d_l2_model   l2;
  l1d_core_model core;

  core_drive_t  core_next;
  l2_drive_t    l2_next;
  bit           started;
  bit           reset_fell;
  longint       last_progress;
  longint       progress_marker;

  // transfer trace for debugging, +trace
  bit trace;

  task automatic print_trace();
    if (!rst_n)
      $display("%0d reset", cycle);
    if (ls_req_valid && ls_req_ready)
      $display("%0d req id %0d %s size %0d offset %h pc %h data %h", cycle, ls_req_id, ls_req_store ? "st" : "ld",
               ls_req_size, ls_req_offset, ls_req_pc, ls_req_wdata);
    if (tlb_valid && tlb_ready)
      $display("%0d tlb ppn %h fault %0d", cycle, tlb_ppn, tlb_fault);
    if (ls_resp_valid && ls_resp_ready)
      $display("%0d resp id %0d data %h fault %0d", cycle, ls_resp_id, ls_resp_data, ls_resp_fault);
    if (l2_req_valid)
      $display("%0d l2 req %h", cycle, l2_req_payload);
    if (l2_fill_valid)
      $display("%0d l2 fill id %0d beat %0d", cycle, l2_fill_id, l2_fill_beat);
    if (l2_evict_valid)
      $display("%0d l2 evict %h beat %0d", cycle, l2_evict_addr, l2_evict_beat);
    if (l2_inv_valid)
      $display("%0d l2 inv %h", cycle, l2_inv_addr);
    if (l2_inv_credit || l2_fill_credit || l2_req_credit || l2_evict_credit)
      $display("%0d credits inv %0d fill %0d req %0d evict %0d", cycle, l2_inv_credit, l2_fill_credit, l2_req_credit,
               l2_evict_credit);
  endtask

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    skew_ns = period_ns / 8.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // models step once per clock edge, in a fixed order: core side, then L2 side
  always @(negedge rst_n)
    reset_fell = 1'b1;

  always @(posedge clk) begin
    core_sample_t core_sample;
    l2_sample_t   l2_sample;
    bit           reset_low;
    bit           reset_seen;

    cycle++;
    if (started) begin
      reset_low = !rst_n;
      reset_seen = reset_fell;
      reset_fell = 1'b0;

      core_sample.req_ready = ls_req_ready;
      core_sample.resp_valid = ls_resp_valid;
      core_sample.resp_id = ls_resp_id;
      core_sample.resp_data = ls_resp_data;
      core_sample.resp_fault = ls_resp_fault;
      core_sample.tlb_ready = tlb_ready;

      l2_sample.req_valid = l2_req_valid;
      l2_sample.req_payload = l2_req_payload;
      l2_sample.fill_credit = l2_fill_credit;
      l2_sample.evict_valid = l2_evict_valid;
      l2_sample.evict_addr = l2_evict_addr;
      l2_sample.evict_beat = l2_evict_beat;
      l2_sample.evict_data = l2_evict_data;
      l2_sample.inv_credit = l2_inv_credit;

      if (trace)
        print_trace();
      core_next = core.step(core_sample, reset_low, reset_seen);
      l2_next = l2.step(l2_sample, reset_low, reset_seen);

      if (core.first_ready && core.checks_on) begin
        if (l2.fill_credit_pulses != 4 || l2.invalidate_credit_pulses != 2)
          bench_fail($sformatf("ls_req_ready rose with %0d fill and %0d invalidate credits granted, expected 4 and 2",
                               l2.fill_credit_pulses, l2.invalidate_credit_pulses));
      end

      // watchdogs
      if (model.accepted + model.responded != progress_marker || model.in_flight() == 0) begin
        progress_marker = model.accepted + model.responded;
        last_progress = cycle;
      end
      if (cycle - last_progress > stall_limit) begin
        bench_fail($sformatf("no access accepted or answered for %0d cycles with %0d in flight", stall_limit,
                             model.in_flight()));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        bench_fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  always @(posedge clk) begin
    #(skew_ns);
    ls_req_valid = core_next.req_valid;
    ls_req_store = core_next.store;
    ls_req_size = core_next.size;
    ls_req_signed = core_next.sign;
    ls_req_offset = core_next.offset;
    ls_req_pc = core_next.pc;
    ls_req_id = core_next.id;
    ls_req_wdata = core_next.wdata;
    ls_resp_ready = core_next.resp_ready;
    tlb_valid = core_next.tlb_valid;
    tlb_ppn = core_next.ppn;
    tlb_fault = core_next.tlb_fault;
    l2_req_credit = l2_next.req_credit & rst_n;
    l2_fill_valid = l2_next.fill_valid & rst_n;
    l2_fill_data = l2_next.fill_data;
    l2_fill_id = l2_next.fill_id;
    l2_fill_beat = l2_next.fill_beat;
    l2_evict_credit = l2_next.evict_credit & rst_n;
    l2_inv_valid = l2_next.inv_valid & rst_n;
    l2_inv_addr = l2_next.inv_addr;
  end

  // the L2's link logic shares the core reset, so its outputs fall with it
  always @(negedge rst_n) begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_evict_credit = 1'b0;
    l2_inv_valid = 1'b0;
  end

  // apb master
  bit     apb_checks_on;
  realtime apb_release_time = 0.0;
  int     apb_transfers;
  longint apb_start_cycle;

  always @(posedge presetn)
    apb_release_time = $realtime;

  always @(posedge pclk)
    if (apb_checks_on && !presetn && apb_pready)
      bench_fail("apb_pready high while the APB domain is in reset");

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    int      waits = 0;
    realtime begin_time;
    @(posedge pclk);
    #1.0;
    begin_time = $realtime;
    apb_start_cycle = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 40) begin
        bench_fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (waits != 1 && begin_time - apb_release_time > 40.0)
      bench_fail($sformatf("APB %s of 0x%03h took %0d wait states, expected 1", write ? "write" : "read", address,
                           waits));
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_transfers++;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error);
    bit [31:0] rdata;
    bit        error;
    apb_transfer(1'b1, address, data, rdata, error);
    if (error != expect_error)
      bench_fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, error,
                           expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error != expect_error)
      bench_fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                           expected, mask));
  endtask

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [31:0] ID_VALUE = 32'h4C31_4430;
  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_DONE = 32'h2;
  localparam bit [31:0] STATUS_PASS = 32'h4;
  localparam bit [31:0] STATUS_LOCKED = 32'h8;
  localparam bit [31:0] STATUS_FAIL = 32'h0fff_0000;
  localparam int        BIST_CYCLES = 10 * 256 + 4;
  localparam int        P5_INVALIDATE_LIMIT = 28;

  // helpers
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit [8:0] default_pc(bit [39:0] pa);
    return steady_pc(int'(pa[20:14]), pa[13:12]);
  endfunction

  function automatic access_t load(bit [39:0] pa, bit [1:0] size = 2'd3, bit sign = 1'b0, int gap = 0,
                                   bit measure = 1'b0);
    access_t access = '{default: '0};
    access.pa = pa;
    access.size = size;
    access.sign = sign;
    access.gap = gap;
    access.measure = measure;
    access.pc = default_pc(pa);
    access.wdata = random_data();
    access.tag = -1;
    return access;
  endfunction

  function automatic access_t store(bit [39:0] pa, bit [1:0] size, bit [63:0] data, int gap = 0,
                                    bit measure = 1'b0);
    access_t access = load(pa, size, 1'b0, gap, measure);
    access.store = 1'b1;
    access.wdata = data;
    return access;
  endfunction

  int next_tag = 1;

  function automatic int issue(access_t access);
    if (access.tag < 0) begin
      access.tag = next_tag;
      next_tag++;
    end
    core.push(access);
    return access.tag;
  endfunction

  task automatic wait_idle(string what, int limit = 20000);
    int waited = 0;
    while (!core.idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: accesses still in flight after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_l2_quiet(string what, int limit = 20000);
    int waited = 0;
    while (!l2.quiet()) begin
      tick();
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: L2 transfers still open after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int tag, string what, int limit = 5000);
    int waited = 0;
    while (!model.tag_accept_cycle.exists(tag)) begin
      tick();
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: access never accepted", what));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(string what, int limit = 2000);
    int waited = 0;
    tick();
    while (core.awaiting_ready || core.in_reset) begin
      tick();
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("%s: ls_req_ready still low %0d cycles after reset", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic random_phase();
    #(period_ns * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0));
  endtask

  task automatic reset_both();
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    started = 1'b1;
    tick(3);
    core.checks_on = 1'b1;
    l2.checks_on = 1'b1;
    apb_checks_on = 1'b1;
    tick(5);
    @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    @(posedge clk);
    random_phase();
    rst_n = 1'b1;
    wait_ready("initial reset");
  endtask

  task automatic core_reset_pulse(int hold_cycles);
    @(posedge clk);
    random_phase();
    rst_n = 1'b0;
    tick(hold_cycles);
    @(posedge clk);
    random_phase();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(int hold_pclk);
    @(posedge pclk);
    #(0.5 + 9.0 * real'(random_range(0, 1000)) / 1000.0);
    presetn = 1'b0;
    repeat (hold_pclk) @(posedge pclk);
    #(0.5 + 9.0 * real'(random_range(0, 1000)) / 1000.0);
    presetn = 1'b1;
  endtask

  // lines resident in the cache for the latency runs: two per set, so no hit line is ever chosen as a victim
  bit [33:0] resident[$];

  function automatic bit [33:0] resident_line(int color, int index, int way);
    return {26'(10 + way), 2'(color), 6'(5 + 17 * index)};
  endfunction

  task automatic warm_resident(int sets_per_color);
    resident.delete();
    for (int color = 0; color < 4; color++)
      for (int index = 0; index < sets_per_color; index++)
        for (int way = 0; way < 2; way++)
          resident.push_back(resident_line(color, index, way));
    foreach (resident[k])
      void'(issue(store({resident[k], 6'(8 * random_range(0, 7))}, 2'd3, random_data())));
    wait_idle("resident lines");
    for (int round = 0; round < 3; round++)
      foreach (resident[k])
        void'(issue(load({resident[k], 6'(8 * random_range(0, 7))}, 2'd3, 1'b0, 3)));
    wait_idle("predictor training");
  endtask

  function automatic bit [39:0] aligned_pa(bit [33:0] line, bit [1:0] size);
    bit [5:0] offset = 6'(random_range(0, 63));
    return {line, offset & ~((6'd1 << size) - 6'd1)};
  endfunction

  // end of every run: drain, flush the cache through invalidates, compare memories
  task automatic finish_test();
    core.source = null;
    wait_idle("end of run");
    l2.invalidate_per_mille = 0;
    l2.hold_request_credits = 1'b0;
    l2.hold_evict_credits = 1'b0;
    l2.stalled_lines.delete();
    wait_l2_quiet("end of run");
    l2.flush_all();
    wait_l2_quiet("flush", 60000);
    tick(50);
    if (!core.idle())
      bench_fail("accesses in flight after the flush");
    model.compare_memories();
    l2.check_credits_home();
    $display("summary: %0d accepted, %0d answered, %0d loads checked, %0d answered with the other core's data, %0d L2 requests, %0d writeback beats, %0d invalidates, %0d cycles",
             model.accepted, model.responded, model.loads_checked, model.alternate_matches, l2.requests_total,
             l2.writeback_beats_total, l2.invalidates_done, cycle);
    finish_run();
  endtask

  task automatic print_latency(bit with_replay);
    $display("latency: %0d hits predicted right, %0d predicted wrong, %0d undecided; histogram %p", model.hit_count,
             model.replay_count, model.unknown_count, model.latency_histogram);
    if (model.hit_count == 0)
      bench_fail("no hit with a rightly predicted color was measured");
    else
      $display("FIGURE hit_latency_cycles %0d", model.hit_latency_max);
    if (with_replay) begin
      if (model.replay_count == 0)
        bench_fail("no replayed hit was measured");
      else
        $display("FIGURE replay_latency_cycles %0d", model.replay_latency_max);
    end
  endtask

  task automatic finish_run();
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
  endtask

  // power virus and sustained workload
  task automatic test_virus();
    l1d_virus_source virus;
    longint          first_cycle;
    longint          last_cycle;
    longint          accepted_before;
    real             rate;
    realtime         start_time;
    realtime         end_time;

    model.pattern = 1;
    l2.request_credits = 12;
    l2.evict_credits = 12;
    l2.fill_delay_min = 3;
    l2.fill_delay_max = 5;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 2;
    cycle_limit = 70000;
    reset_both();

    virus = new(model, l2);
    virus.limit = 1024;
    core.source = virus;
    while (virus.index < virus.limit)
      tick();
    core.source = null;
    wait_idle("virus warm-up");

    l2.fill_delay_min = 8;
    l2.fill_delay_max = 12;
    virus.warmup = 0;
    virus.index = 0;
    virus.limit = 20480;
    accepted_before = core.accepted;
    first_cycle = cycle + 1;
    start_time = $realtime;
    core.source = virus;
    while (virus.index < virus.limit || core.presenting || core.gap_loaded)
      tick();
    last_cycle = core.last_accept_cycle;
    end_time = $realtime;
    core.source = null;
    rate = real'(core.accepted - accepted_before) / real'(last_cycle - first_cycle + 1);
    $display("virus: %0d accesses in %0d cycles, %0d new lines, %0d refills", core.accepted - accepted_before,
             last_cycle - first_cycle + 1, virus.new_lines, virus.refills);
    $display("FIGURE accesses_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", last_cycle - first_cycle + 1);
    $display("FIGURE virus_start_ns %0.1f", start_time);
    $display("FIGURE virus_end_ns %0.1f", end_time);
    wait_idle("virus");
    finish_test();
  endtask

  // hit latency and store-to-load forwarding
  task automatic test_hits();
    cycle_limit = 30000;
    reset_both();
    warm_resident(2);

    for (int k = 0; k < 600; k++) begin
      bit [33:0] line = resident[random_range(0, resident.size() - 1)];
      bit [1:0]  size = 2'(random_range(0, 3));
      if (random_percent(30))
        void'(issue(store(aligned_pa(line, size), size, random_data(), 0, 1'b1)));
      else
        void'(issue(load(aligned_pa(line, size), size, random_percent(50), 0, 1'b1)));
    end
    wait_idle("back-to-back hits");

    // every store size and place, then every load size and place in the same doubleword
    for (int store_size = 0; store_size < 4; store_size++)
      for (int store_place = 0; store_place < 8; store_place += (1 << store_size))
        for (int load_size = 0; load_size < 4; load_size++)
          for (int load_place = 0; load_place < 8; load_place += (1 << load_size))
            for (int sign = 0; sign < 2; sign++) begin
              bit [33:0] line = resident[random_range(0, resident.size() - 1)];
              bit [4:0]  word = 5'(8 * random_range(0, 3));
              bit [5:0]  half = 6'(32 * random_range(0, 1));
              void'(issue(store({line, half | 6'(word) | 6'(store_place)}, 2'(store_size), random_data(), 0, 1'b1)));
              void'(issue(load({line, half | 6'(word) | 6'(load_place)}, 2'(load_size), sign[0],
                               random_range(0, 2), 1'b1)));
            end
    wait_idle("forwarding");
    print_latency(1'b0);
    finish_test();
  endtask

  // forced wrong colors and the delay cases
  task automatic test_replay();
    bit [8:0]  trained_pc;
    bit [33:0] line;
    int        tag;

    cycle_limit = 40000;
    l2.fill_delay_min = 10;
    l2.fill_delay_max = 10;
    reset_both();
    warm_resident(2);

    // 2, 3 and 8 loads from one pc onto a page of a new color, each followed by hits
    for (int round = 0; round < 12; round++) begin
      int count = round % 3 == 0 ? 2 : round % 3 == 1 ? 3 : 8;
      int color_a = round % 4;
      int color_b = (round + 1 + round / 4) % 4;
      if (color_b == color_a)
        color_b = (color_a + 1) % 4;
      trained_pc = 9'(9'h180 + round);
      for (int k = 0; k < 3; k++) begin
        access_t access = load(aligned_pa(resident_line(color_a, k % 2, 0), 2'd3));
        access.pc = trained_pc;
        access.gap = 6;
        void'(issue(access));
      end
      wait_idle("pc training");
      tick(4);
      for (int k = 0; k < count; k++) begin
        access_t access = load(aligned_pa(resident_line(color_b, k % 2, k / 2 % 2), 2'(random_range(0, 3))), 2'd3,
                               1'b0, 0, 1'b1);
        access.pc = trained_pc;
        void'(issue(access));
      end
      for (int k = 0; k < 3; k++)
        void'(issue(load(aligned_pa(resident[random_range(0, resident.size() - 1)], 2'd3), 2'd3, 1'b0, 0, 1'b1)));
      wait_idle("recolored page");
    end

    // a wrong color next to a fill write, swept over the fill's arrival
    for (int delay = 0; delay < 24; delay++) begin
      trained_pc = 9'(9'h1a0 + delay);
      for (int k = 0; k < 3; k++) begin
        access_t access = load(aligned_pa(resident_line(1, k % 2, 1), 2'd3));
        access.pc = trained_pc;
        access.gap = 6;
        void'(issue(access));
      end
      wait_idle("pc training");
      tick(4);
      line = {26'(300 + delay), 2'd3, 6'd60};
      void'(issue(load({line, 6'd0})));
      begin
        access_t access = load(aligned_pa(resident_line(2, delay % 2, 0), 2'd3), 2'd3, 1'b0, delay, 1'b1);
        access.pc = trained_pc;
        void'(issue(access));
      end
      void'(issue(load(aligned_pa(resident_line(0, delay % 2, 1), 2'd3), 2'd3, 1'b0, 0, 1'b1)));
      void'(issue(load(aligned_pa(resident_line(3, delay % 2, 0), 2'd3), 2'd3, 1'b0, 0, 1'b1)));
      wait_idle("wrong color beside a fill");
    end

    // loads behind stores to the same half
    for (int round = 0; round < 16; round++) begin
      bit half = round[0];
      trained_pc = 9'(9'h1c0 + round);
      for (int k = 0; k < 3; k++) begin
        access_t access = load(aligned_pa(resident_line(round % 4, 0, 0), 2'd3));
        access.pc = trained_pc;
        access.gap = 6;
        void'(issue(access));
      end
      wait_idle("pc training");
      tick(4);
      for (int k = 0; k < 3; k++)
        void'(issue(store({resident_line(k, 1, 1), half, 5'(8 * k)}, 2'd3, random_data(), 0, 1'b1)));
      begin
        access_t access = load({resident_line((round + 2) % 4, 0, 1), half, 5'(8 * random_range(0, 3))}, 2'd3, 1'b0,
                               0, 1'b1);
        access.pc = trained_pc;
        void'(issue(access));
      end
      for (int k = 0; k < 3; k++)
        void'(issue(load({resident_line(k, 0, 0), half, 5'(8 * random_range(0, 3))}, 2'd3, 1'b0, 0, 1'b1)));
      wait_idle("loads behind same-half stores");
    end

    // every predictor entry: three trainings to color a, four to b and three to a again, eight pcs in turn.
    // Loads are three cycles apart, so that none is held behind a replay and every one has an exact latency.
    for (int group = 0; group < 64; group++)
      for (int step = 0; step < 10; step++)
        for (int k = 0; k < 8; k++) begin
          int      pc = 8 * group + (k + step) % 8;
          int      color_a = pc % 4;
          int      color_b = (color_a + 1 + pc / 4 % 3) % 4;
          int      color = step < 3 || step > 6 ? color_a : color_b;
          access_t access = load(aligned_pa(resident_line(color, step % 2, k % 2), 2'd3), 2'd3, 1'b0, 2, 1'b1);
          access.pc = 9'(pc);
          void'(issue(access));
        end
    wait_idle("predictor sweep");

    print_latency(1'b1);
    finish_test();
  endtask

  // a line filled by a plain read, stored to, evicted dirty and loaded again
  task automatic load_store_evict_reload(int tag, int other_tags, bit [7:0] set);
    bit [33:0]  line = {26'(tag), set};
    bit [63:0]  data = random_data();
    bit [511:0] written;
    void'(issue(load({line, 6'd16})));
    wait_idle("R2 load");
    void'(issue(store({line, 6'd16}, 2'd3, data)));
    wait_idle("R2 store");
    tick(40);
    void'(issue(load({line, 6'd16})));
    wait_idle("R2 reload before eviction");
    if (!l2.reads_seen.exists(line) || l2.reads_seen[line] != 1 || !l2.reads_for_store_seen.exists(line) ||
        l2.reads_for_store_seen[line] != 1)
      bench_fail($sformatf("line %h: L2 saw %0d reads and %0d reads for store, expected one of each", line,
                           l2.reads_seen.exists(line) ? l2.reads_seen[line] : 0,
                           l2.reads_for_store_seen.exists(line) ? l2.reads_for_store_seen[line] : 0));
    for (int k = 0; k < 8; k++)
      void'(issue(load({26'(other_tags + k), set, 6'd0})));
    wait_idle("R2 evictions");
    written = model.l2_line(line);
    if (!l2.writebacks_seen.exists(line))
      bench_fail($sformatf("line %h: no writeback after eight other lines of its set were loaded", line));
    else if (written[8*16 +: 64] != data)
      bench_fail($sformatf("line %h: writeback carries %h, the store wrote %h", line, written[8*16 +: 64], data));
    void'(issue(load({line, 6'd16})));
    wait_idle("R2 reload");
  endtask

  // store ordering inside one half-line
  task automatic test_stores();
    bit [33:0] line;
    bit [63:0] data;
    int        tag;

    cycle_limit = 40000;
    reset_both();
    warm_resident(1);

    // two stores to different bytes of one half-line at every gap, then loads once the buffer is empty
    for (int gap = 1; gap <= 6; gap++)
      for (int variant = 0; variant < 4; variant++) begin
        bit [4:0] first = 5'(random_range(0, 31));
        bit [4:0] second = 5'(random_range(0, 31));
        bit       half = 1'(random_range(0, 1));
        if (second == first)
          second = first ^ 5'd9;
        if (variant == 2)
          second = {first[4:3], 3'(first[2:0] ^ 3'd5)};
        line = variant == 3 ? {26'(400 + gap), 2'(gap % 4), 6'(20 + gap)} : resident[random_range(0, resident.size() - 1)];
        void'(issue(store({line, half, first}, 2'd0, random_data())));
        if (variant == 1)
          void'(issue(load({resident[0], !half, 5'd0}, 2'd3, 1'b0, 0)));
        void'(issue(store({line, half, second}, 2'd0, random_data(), variant == 1 ? gap - 2 : gap - 1)));
        wait_idle("store pair");
        tick(60);
        void'(issue(load({line, half, first}, 2'd0)));
        void'(issue(load({line, half, second}, 2'd0)));
        void'(issue(load({line, half, first[4:3], 3'd0}, 2'd3)));
        void'(issue(load({line, half, second[4:3], 3'd0}, 2'd3)));
        wait_idle("store pair loads");
      end

    // merges into pending entries. Each half-line takes the four doublewords in turn and then a byte, so
    // every byte holds a store that a later merge of other bytes must keep. Either 1 to 8 half-lines are
    // stored in turn, or 0 to 7 half-lines take one store each and the next takes all five at once, so
    // that its entry is the last one taken.
    for (int round = 0; round < 16; round++) begin
      int       count = round % 8 + 1;
      bit       half = round[0];
      bit [1:0] first = 2'(random_range(0, 3));
      for (int step = 0; step < 5; step++)
        for (int k = 0; k < count; k++) begin
          if (round >= 8 && k < count - 1 && step > 0)
            continue;
          if (step < 4)
            void'(issue(store({resident[k], half, 2'(first + step), 3'd0}, 2'd3, random_data())));
          else
            void'(issue(store({resident[k], half, first, 3'(random_range(0, 7))}, 2'd0, random_data())));
        end
      for (int k = 0; k < 16; k++)
        void'(issue(load({resident[k % resident.size()], half, 5'(8 * (k % 4))}, 2'd3)));
      wait_idle("merges into pending entries");
      tick(40);
      for (int k = 0; k < count; k++)
        for (int word = 0; word < 4; word++)
          void'(issue(load({resident[k], half, 5'(8 * word)}, 2'd3)));
      wait_idle("merged entries reload");
    end

    // coalescing, then the merged half-line through a writeback
    for (int round = 0; round < 6; round++) begin
      bit half = round[0];
      line = resident[round % resident.size()];
      for (int k = 0; k < 14; k++) begin
        bit [1:0] size = 2'(random_range(0, 3));
        bit [4:0] place = 5'(random_range(0, 31)) & ~((5'd1 << size) - 5'd1);
        if (k % 5 == 4)
          place = 5'd8;
        void'(issue(store({line, half, place}, size, random_data())));
      end
      for (int word = 0; word < 4; word++)
        void'(issue(load({line, half, 5'(8 * word)}, 2'd3)));
      wait_idle("coalescing");
      l2.invalidate(line, 1'b0);
      wait_l2_quiet("coalesced line invalidate");
      for (int word = 0; word < 8; word++)
        void'(issue(load({line, 6'(8 * word)}, 2'd3)));
      void'(issue(store({line, 6'd0}, 2'd3, random_data())));
      wait_idle("coalesced line reload");
    end

    // load X, store X, evict X, reload X
    for (int round = 0; round < 4; round++)
      load_store_evict_reload(500 + round, 600 + 8 * round, 8'(100 + 9 * round));

    finish_test();
  endtask

  // dirty evictions, S2, S5 and victims with pending entries
  task automatic test_evict();
    bit [33:0] line;
    bit [33:0] victims[4];
    bit [33:0] missing;

    cycle_limit = 40000;
    reset_both();
    warm_resident(1);

    // the victim skips a way with a pending store. The stored line is touched first and then
    // each other line in turn as the first touch after it, so that in one trial it is the LRU way.
    // In the second twelve trials seven stores to other lines of the same half come first, so that
    // the store takes the last entry of the buffer. An other-half run of stores would drain them
    // early and leave the stored line's entry to drain in a bubble before the miss.
    for (int trial = 0; trial < 24; trial++) begin
      bit [7:0]  set = 8'(10 + trial);
      bit [33:0] lines[4];
      bit [33:0] stored;
      bit [33:0] order[$];
      order.delete();
      for (int k = 0; k < 4; k++) begin
        lines[k] = {26'(2000 + k), set};
        void'(issue(store({lines[k], 6'd0}, 2'd3, random_data())));
      end
      wait_idle("victim trial set");
      tick(40);
      stored = lines[trial % 12 / 3];
      for (int k = 0; k < 4; k++)
        if (k != trial % 12 / 3)
          order.push_back(lines[k]);
      order = {order[trial % 3], order[(trial + 1) % 3], order[(trial + 2) % 3]};
      if (trial >= 12)
        for (int k = 0; k < 7; k++)
          void'(issue(store({resident[k], 6'(8 * (k % 4))}, 2'd3, random_data())));
      void'(issue(store({stored, 6'd8}, 2'd3, random_data())));
      foreach (order[k])
        void'(issue(load({order[k], 6'd16})));
      void'(issue(load({26'(2100 + trial), set, 6'd0})));
      for (int k = 0; k < 8; k++)
        void'(issue(load({resident[k % resident.size()], 6'd24})));
      wait_idle("victim trial miss");
      tick(40);
      void'(issue(load({stored, 6'd8})));
      wait_idle("victim trial reload");
      if (l2.reads_seen.exists(stored) || !l2.reads_for_store_seen.exists(stored) ||
          l2.reads_for_store_seen[stored] != 1)
        bench_fail($sformatf("line %h with a pending store was chosen as a victim: L2 saw %0d reads and %0d reads for store",
                             stored, l2.reads_seen.exists(stored) ? l2.reads_seen[stored] : 0,
                             l2.reads_for_store_seen.exists(stored) ? l2.reads_for_store_seen[stored] : 0));
    end

    // dirty evictions
    for (int round = 0; round < 6; round++) begin
      bit [7:0] set = 8'(30 + 37 * round);
      for (int k = 0; k < 8; k++)
        void'(issue(store({26'(700 + k), set, 6'(8 * random_range(0, 7))}, 2'd3, random_data(), k < 4 ? 0 : 2)));
      wait_idle("dirty evictions");
      for (int k = 0; k < 8; k++)
        for (int word = 0; word < 8; word += 3)
          void'(issue(load({26'(700 + k), set, 6'(8 * word)})));
      wait_idle("reload of evicted lines");
    end

    for (int round = 0; round < 2; round++)
      load_store_evict_reload(1500 + round, 1510 + 8 * round, 8'(200 + 7 * round));

    // S2: a store and a load of the evicted line while the fill that evicts it is far away
    for (int round = 0; round < 4; round++) begin
      bit [7:0] set = 8'(50 + 41 * round);
      for (int k = 0; k < 4; k++) begin
        victims[k] = {26'(800 + k), set};
        void'(issue(store({victims[k], 6'd0}, 2'd3, random_data())));
        void'(issue(store({victims[k], 6'd40}, 2'd3, random_data())));
      end
      wait_idle("S2 set");
      missing = {26'(900 + round), set};
      l2.slow_lines[missing] = 250;
      void'(issue(load({missing, 6'd8})));
      tick(12 + 3 * round);
      for (int k = 0; k < 4; k++) begin
        void'(issue(store({victims[k], 6'(8 * (round % 4))}, 2'd3, random_data(), round % 2)));
        void'(issue(load({victims[k], 6'(8 * (round % 4))}, 2'd3, 1'b0, 0)));
        void'(issue(load({victims[k], 6'd40})));
      end
      wait_idle("S2 window", 2000);
      for (int k = 0; k < 4; k++)
        void'(issue(load({victims[k], 6'(8 * (round % 4))})));
      void'(issue(load({missing, 6'd8})));
      wait_idle("S2 after");
    end

    // S5: a store to a line held without write permission refills the same way
    for (int round = 0; round < 4; round++) begin
      bit [7:0]  set = 8'(70 + 43 * round);
      bit [63:0] before_reads;
      for (int k = 0; k < 3; k++)
        void'(issue(load({26'(1000 + 8 * round + k), set, 6'd0})));
      line = {26'(1100 + round), set};
      void'(issue(load({line, 6'd24})));
      wait_idle("S5 load");
      void'(issue(store({line, 6'd24}, 2'(round % 4), random_data())));
      wait_idle("S5 store");
      tick(60);
      for (int k = 0; k < 6; k++)
        void'(issue(load({line, 6'd24}, 2'(round % 4), 1'b0, 4)));
      for (int k = 0; k < 3; k++)
        void'(issue(load({26'(1000 + 8 * round + k), set, 6'd0})));
      wait_idle("S5 reloads");
      if (!l2.reads_seen.exists(line) || l2.reads_seen[line] != 1 || !l2.reads_for_store_seen.exists(line) ||
          l2.reads_for_store_seen[line] != 1)
        bench_fail($sformatf("line %h: L2 saw %0d reads and %0d reads for store, expected one of each", line,
                             l2.reads_seen.exists(line) ? l2.reads_seen[line] : 0,
                             l2.reads_for_store_seen.exists(line) ? l2.reads_for_store_seen[line] : 0));
    end

    // a miss while a store to one of the set's lines is still in the buffer; same-half loads keep drains out
    for (int round = 0; round < 8; round++) begin
      bit [7:0] set = 8'(90 + 13 * round);
      bit       half = round[0];
      for (int k = 0; k < 4; k++) begin
        victims[k] = {26'(1200 + k), set};
        void'(issue(store({victims[k], half, 5'd0}, 2'd3, random_data())));
      end
      wait_idle("pending-entry set");
      tick(30);
      for (int k = 0; k < 4; k++) begin
        void'(issue(store({victims[(k + round) % 4], half, 5'(8 * (k % 4))}, 2'd3, random_data())));
        void'(issue(load({resident[k % resident.size()], half, 5'd0})));
        void'(issue(load({26'(1300 + 4 * round + k), set, half, 5'd0})));
        void'(issue(load({resident[(k + 1) % resident.size()], half, 5'd8})));
        void'(issue(load({resident[(k + 2) % resident.size()], half, 5'd16})));
      end
      wait_idle("victim choice");
      for (int k = 0; k < 4; k++)
        for (int word = 0; word < 4; word++)
          void'(issue(load({victims[k], half, 5'(8 * word)})));
      wait_idle("victim choice reload");
    end

    // a miss with pending stores in all four ways of its set, then a store stream to one of those lines.
    // The stream must not hold the miss back, since a core that keeps storing would starve it.
    for (int round = 0; round < 2; round++) begin
      bit [7:0] set = 8'(236 + round);
      bit       half = round[0];
      int       miss_tag;
      int       last_tag;
      for (int k = 0; k < 4; k++) begin
        victims[k] = {26'(1400 + k), set};
        void'(issue(store({victims[k], 6'd0}, 2'd3, random_data())));
        void'(issue(store({victims[k], 6'd32}, 2'd3, random_data())));
      end
      wait_idle("stream set");
      tick(40);
      for (int k = 0; k < 4; k++)
        void'(issue(store({victims[k], half, 5'(8 * k)}, 2'd3, random_data())));
      miss_tag = issue(load({26'(1450 + round), set, half, 5'd0}));
      for (int k = 0; k < 300; k++)
        last_tag = issue(store({victims[round], half, 5'(8 * (k % 4))}, 2'd3, random_data()));
      wait_idle("store stream");
      if (!model.tag_response_cycle.exists(miss_tag) || !model.tag_accept_cycle.exists(last_tag))
        bench_fail("store stream: miss or last store not seen");
      else if (model.tag_response_cycle[miss_tag] > model.tag_accept_cycle[last_tag])
        bench_fail($sformatf("miss to set %0d answered at cycle %0d, after a 300-store stream to another line of the set ended at %0d",
                             set, model.tag_response_cycle[miss_tag], model.tag_accept_cycle[last_tag]));
      else
        $display("store stream: miss to set %0d answered after %0d cycles, stream ended at +%0d", set,
                 model.tag_response_cycle[miss_tag] - model.tag_accept_cycle[miss_tag],
                 model.tag_accept_cycle[last_tag] - model.tag_accept_cycle[miss_tag]);
    end

    finish_test();
  endtask

  // invalidates meeting stores, drains and fills
  task automatic test_invalidate();
    bit [33:0] line;
    bit [33:0] other;
    int        tag;
    longint    done_before;

    cycle_limit = 60000;
    reset_both();
    warm_resident(1);

    // R3: store, then an invalidate of its line 1 to 8 cycles later
    for (int gap = 1; gap <= 8; gap++)
      for (int variant = 0; variant < 3; variant++) begin
        line = {26'(1400 + 3 * gap + variant), 2'(variant), 6'(3 * gap)};
        if (variant == 0)
          void'(issue(store({line, 6'd0}, 2'd3, random_data())));
        else
          void'(issue(load({line, 6'd0})));
        wait_idle("R3 setup");
        tag = issue(store({line, 6'(8 * (gap % 8))}, 2'(variant), random_data()));
        l2.invalidate(line, 1'b0, tag, gap);
        wait_idle("R3 store");
        wait_l2_quiet("R3 invalidate");
        void'(issue(load({line, 6'(8 * (gap % 8))})));
        void'(issue(load({line, 6'd0})));
        wait_idle("R3 reload");
      end

    // an invalidate of a line whose store sits behind 0 to 7 other pending entries; same-half loads keep drains out
    for (int round = 0; round < 16; round++) begin
      int ahead = round % 8;
      line = {26'(2200 + round), 2'(round % 4), 6'(20 + round % 8)};
      void'(issue(store({line, 6'd0}, 2'd3, random_data())));
      wait_idle("pending-entry invalidate setup");
      tick(40);
      for (int k = 0; k < ahead; k++)
        void'(issue(store({resident[k], 6'(8 * (k % 4))}, 2'd3, random_data())));
      tag = issue(store({line, 6'd16}, 2'd3, random_data()));
      l2.invalidate(line, 1'b0, tag, 1 + round / 8);
      for (int k = 0; k < 48; k++)
        void'(issue(load({resident[k % resident.size()], 1'b0, 5'(8 * (k % 4))})));
      wait_idle("pending-entry invalidate");
      wait_l2_quiet("pending-entry invalidate");
      void'(issue(load({line, 6'd16})));
      void'(issue(load({line, 6'd0})));
      wait_idle("pending-entry invalidate reload");
    end

    // S1: one store to A in half 0, then B in half 0 polled every cycle; the invalidate of A must finish
    for (int round = 0; round < 4; round++) begin
      bit [33:0] polled = resident[round % resident.size()];
      line = {26'(1500 + round), 2'(round), 6'(40 + round)};
      void'(issue(store({line, 6'd0}, 2'd3, random_data())));
      wait_idle("S1 setup");
      tick(20);
      done_before = l2.invalidates_done;
      tag = issue(store({line, 6'd8}, 2'd3, random_data()));
      l2.invalidate(line, 1'b0, tag, 2);
      for (int k = 0; k < 160; k++)
        void'(issue(load({polled, 1'b0, 5'(8 * (k % 4))})));
      wait_accepted(tag, "S1 store");
      while (l2.invalidates_done == done_before && core.planned.size() > 0)
        tick();
      if (l2.invalidates_done == done_before)
        bench_fail($sformatf("S1: invalidate of line %h did not complete while half 0 was polled", line));
      else if (l2.last_invalidate_latency > 64)
        bench_fail($sformatf("S1: invalidate of line %h took %0d cycles, bound 64", line,
                             l2.last_invalidate_latency));
      wait_idle("S1 polling");
      void'(issue(load({line, 6'd0})));
      void'(issue(load({line, 6'd8})));
      wait_idle("S1 reload");
    end

    // S4: an invalidate meets a fill whose victim waits for an eviction buffer
    begin
      bit [7:0]  sets[7];
      bit [33:0] fill_line;
      longint    done_cycle;
      for (int k = 0; k < 7; k++)
        sets[k] = 8'(130 + 11 * k);
      for (int k = 0; k < 7; k++)
        for (int way = 0; way < 4; way++)
          void'(issue(store({26'(1600 + way), sets[k], 6'd0}, 2'd3, random_data())));
      wait_idle("S4 dirty sets");
      l2.hold_evict_credits = 1'b1;
      for (int k = 0; k < 4; k++)
        void'(issue(store({26'(1700 + k), sets[k], 6'd0}, 2'd3, random_data())));
      wait_idle("S4 credits used");
      tick(40);
      for (int k = 4; k < 6; k++)
        void'(issue(load({26'(1700 + k), sets[k], 6'd0})));
      tick(60);
      fill_line = {26'(1800), sets[6]};
      void'(issue(load({fill_line, 6'd0})));
      tick(30);
      l2.invalidate(fill_line, 1'b1);
      tick(150);
      l2.hold_evict_credits = 1'b0;
      wait_idle("S4 misses");
      wait_l2_quiet("S4 invalidate");
      done_cycle = l2.last_invalidate_done_cycle;
      void'(issue(load({fill_line, 6'd0})));
      void'(issue(load({fill_line, 6'd32})));
      wait_idle("S4 reload");
      if (!l2.last_read_cycle.exists(fill_line) || l2.last_read_cycle[fill_line] < done_cycle)
        bench_fail($sformatf("S4: line %h was not read again after its invalidate completed", fill_line));
    end

    // invalidates with the other core's writes, loads of the line in flight
    for (int round = 0; round < 40; round++) begin
      line = resident[round % resident.size()];
      other = {26'(1900 + round % 5), 2'(round % 4), 6'(50 + round % 3)};
      l2.invalidate(random_percent(70) ? line : other, 1'(random_range(0, 1)));
      for (int k = 0; k < 12; k++)
        void'(issue(load(aligned_pa(random_percent(70) ? line : other, 2'(random_range(0, 3))), 2'(random_range(0, 3)),
                         random_percent(50), random_range(0, 2))));
      wait_idle("invalidate with loads");
      wait_l2_quiet("invalidate with loads");
      for (int k = 0; k < 4; k++)
        void'(issue(store(aligned_pa(line, 2'd2), 2'd2, random_data())));
      wait_idle("stores after invalidate");
    end

    finish_test();
  endtask

  // credits held low on every channel
  task automatic test_credits();
    l1d_random_source traffic;
    bit [33:0]        lines[$];
    bit [33:0]        victim;

    cycle_limit = 60000;
    l2.request_credits = 1;
    l2.evict_credits = 1;
    l2.credit_delay_min = 4;
    l2.credit_delay_max = 20;
    l2.fill_delay_min = 2;
    l2.fill_delay_max = 30;
    l2.beat_gap_percent = 20;
    reset_both();

    l2.invalidate_per_mille = 15;
    l2.other_write_percent = 30;
    traffic = new(model);
    for (int set = 0; set < 6; set++)
      for (int way = 0; way < 8; way++)
        traffic.lines.push_back({26'(2000 + way), 8'(20 + 40 * set)});
    traffic.remaining = 2500;
    traffic.misaligned_percent = 0;
    traffic.fault_percent = 0;
    core.source = traffic;
    core.resp_ready_percent = 85;
    while (traffic.remaining > 0)
      tick();
    core.source = null;
    wait_idle("credit-starved traffic");
    l2.invalidate_per_mille = 0;
    wait_l2_quiet("credit-starved traffic");
    core.resp_ready_percent = 100;

    // invalidates queued faster than their credits return, under stores to the same lines
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++)
        void'(issue(store(aligned_pa(traffic.lines[8 * round + k], 2'd3), 2'd3, random_data())));
      wait_idle("lines for the invalidate burst");
      for (int k = 0; k < 8; k++)
        l2.invalidate(traffic.lines[8 * round + k], 1'(k % 2));
      for (int k = 0; k < 16; k++)
        void'(issue(load(aligned_pa(traffic.lines[8 * round + k % 8], 2'd3))));
      wait_idle("invalidate burst");
      wait_l2_quiet("invalidate burst");
    end

    // S3: the read of an evicted line waits for its writeback, with no eviction credit
    for (int round = 0; round < 3; round++) begin
      bit [7:0] set = 8'(7 + 60 * round);
      for (int way = 0; way < 4; way++)
        void'(issue(store({26'(2100 + way), set, 6'd0}, 2'd3, random_data())));
      wait_idle("S3 dirty set");
      tick(40);
      l2.hold_evict_credits = 1'b1;
      for (int k = 0; k < 3; k++)
        void'(issue(store({26'(2200 + 4 * round + k), set, 6'd0}, 2'd3, random_data())));
      tick(80);
      for (int way = 0; way < 4; way++)
        void'(issue(load({26'(2100 + way), set, 6'd0})));
      tick(200);
      l2.hold_evict_credits = 1'b0;
      wait_idle("S3 release", 4000);
      wait_l2_quiet("S3 release");
    end

    // R7: the L2 holds reads of a line while it invalidates it, and the invalidate still completes
    for (int round = 0; round < 4; round++) begin
      bit [33:0] busy = {26'(2300 + round), 8'(33 + round)};
      bit [33:0] held = {26'(2400 + round), 8'(77 + round)};
      void'(issue(store({busy, 6'd0}, 2'd3, random_data())));
      wait_idle("R7 setup");
      l2.stalled_lines[held] = 1'b1;
      void'(issue(load({held, 6'd0})));
      tick(20);
      l2.hold_request_credits = 1'b1;
      l2.invalidate(busy, 1'b1);
      for (int k = 0; k < 6; k++)
        void'(issue(load({busy, 6'(8 * k)}, 2'd3, 1'b0, 2)));
      tick(300);
      if (l2.invalidate_queue.size() != 0 || l2.invalidates_out.size() != 0)
        bench_fail($sformatf("R7: invalidate of line %h did not complete while the L2 held a read", busy));
      l2.hold_request_credits = 1'b0;
      l2.stalled_lines.delete(held);
      wait_idle("R7 release", 4000);
      wait_l2_quiet("R7 release");
    end

    finish_test();
  endtask

  // all traffic in one half: forced drains
  task automatic test_drain();
    l1d_random_source traffic;
    longint           start_cycle;
    longint           accepted_before;

    cycle_limit = 40000;
    reset_both();
    warm_resident(2);

    for (int round = 0; round < 4; round++) begin
      bit half = round[0];
      accepted_before = core.accepted;
      start_cycle = cycle;
      for (int k = 0; k < 600; k++) begin
        bit [33:0] line = resident[random_range(0, resident.size() - 1)];
        bit [1:0]  size = 2'(random_range(0, 3));
        bit [39:0] pa = aligned_pa(line, size);
        bit [5:0]  offset = {half, pa[4:0]};
        if (random_percent(60))
          void'(issue(store({line, offset}, size, random_data(), 0, 1'b1)));
        else
          void'(issue(load({line, offset}, size, random_percent(50), 0, 1'b1)));
      end
      wait_idle("one-half traffic");
      $display("drain: half %0d, %0d accesses in %0d cycles", half, core.accepted - accepted_before,
               cycle - start_cycle);
      for (int k = 0; k < 24; k++)
        void'(issue(store({26'(2500 + k), 2'(k % 4), 6'(40 + k / 4), half, 5'(8 * (k % 4))}, 2'd3, random_data())));
      foreach (resident[k])
        for (int word = 0; word < 4; word++)
          void'(issue(load({resident[k], half, 5'(8 * word)})));
      for (int k = 0; k < 24; k++)
        void'(issue(load({26'(2500 + k), 2'(k % 4), 6'(40 + k / 4), half, 5'(8 * (k % 4))})));
      wait_idle("one-half check");
    end

    print_latency(1'b0);
    finish_test();
  endtask

  // random mix
  task automatic test_random();
    l1d_random_source traffic;

    cycle_limit = 90000;
    l2.request_credits = random_range(2, 8);
    l2.evict_credits = random_range(2, 8);
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 8;
    l2.fill_delay_min = 4;
    l2.fill_delay_max = 24;
    l2.beat_gap_percent = 10;
    reset_both();

    l2.invalidate_per_mille = 8;
    l2.other_write_percent = 50;
    traffic = new(model);
    for (int set = 0; set < 24; set++)
      for (int way = 0; way < 5; way++)
        traffic.lines.push_back({26'(3000 + way + (set % 3)), 2'(set % 4), 6'(7 * set)});
    traffic.remaining = 8000;
    core.source = traffic;
    core.resp_ready_percent = 80;
    while (traffic.remaining > 0) begin
      tick(random_range(100, 400));
      l2.hold_evict_credits = random_percent(10);
      l2.hold_request_credits = random_percent(5);
    end
    l2.hold_evict_credits = 1'b0;
    l2.hold_request_credits = 1'b0;
    finish_test();
  endtask

  // core reset alone, in the middle of traffic, with ls_req_valid held high
  task automatic test_reset_core();
    l1d_random_source traffic;
    bit [31:0]        status;

    cycle_limit = 60000;
    reset_both();
    traffic = new(model);
    for (int set = 0; set < 12; set++)
      for (int way = 0; way < 5; way++)
        traffic.lines.push_back({26'(4000 + way), 8'(11 + 19 * set)});
    traffic.gap_percent = 0;
    traffic.late_percent = 5;
    l2.invalidate_per_mille = 5;
    l2.other_write_percent = 30;
    core.resp_ready_percent = 90;

    for (int round = 0; round < 6; round++) begin
      traffic.remaining = 100000;
      core.source = traffic;
      tick(random_range(300, 900));
      if (!core.presenting)
        tick(1);
      if (round == 2) begin
        fork
          core_reset_pulse(60);
          begin
            tick(8);
            apb_read(REG_STATUS, status);
            if (!(status & STATUS_LOCKED))
              bench_fail("STATUS.LOCKED is 0 while the core domain is in reset");
          end
        join
      end else begin
        core_reset_pulse(random_range(1, 25));
      end
      wait_ready($sformatf("core reset %0d", round));
      if (!core.first_ready_took)
        bench_fail($sformatf("core reset %0d: the held access was not taken in the first ready cycle", round));
      tick(random_range(100, 300));
    end
    traffic.remaining = 0;
    core.source = null;
    wait_idle("traffic after resets");
    wait_l2_quiet("traffic after resets");
    l2.invalidate_per_mille = 0;

    // a core reset abandons a BIST in progress
    core_reset_pulse(4);
    wait_ready("reset before BIST");
    tick(40);
    apb_expect(REG_STATUS, 32'h0, STATUS_LOCKED | STATUS_BUSY, "idle after reset");
    apb_write(REG_CTRL, 32'h1, 1'b0);
    tick(600);
    apb_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "BIST running");
    core_reset_pulse(5);
    wait_ready("reset during BIST");
    tick(40);
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, "BIST abandoned by a core reset");
    traffic.remaining = 800;
    core.source = traffic;
    while (traffic.remaining > 0)
      tick();
    finish_test();
  endtask

  // APB reset alone, during a BIST and during traffic
  task automatic test_reset_apb();
    l1d_random_source traffic;
    longint           start_cycle;
    longint           accepted_before;
    bit [31:0]        status;
    int               tag;
    int               waited;

    cycle_limit = 60000;
    reset_both();
    tick(40);
    apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    apb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after reset");
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE | STATUS_LOCKED | STATUS_FAIL, "STATUS after reset");

    apb_write(REG_CTRL, 32'h0000_0001, 1'b0);
    start_cycle = apb_start_cycle;
    tag = issue(load({26'(5000), 8'd9, 6'd0}));
    tick(900);
    apb_reset_pulse(3);
    apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID right after an APB reset");
    apb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after an APB reset during BIST");
    apb_expect(REG_STATUS, 32'h0, STATUS_DONE | STATUS_FAIL, "STATUS after an APB reset during BIST");
    wait_accepted(tag, "load behind BIST", 6000);
    if (model.tag_accept_cycle[tag] < start_cycle + BIST_CYCLES ||
        model.tag_accept_cycle[tag] > start_cycle + BIST_CYCLES + 200)
      bench_fail($sformatf("access accepted %0d cycles after the START write began, BIST takes %0d",
                           model.tag_accept_cycle[tag] - start_cycle, BIST_CYCLES));
    waited = 0;
    do begin
      apb_read(REG_STATUS, status);
      waited++;
    end while ((status & STATUS_BUSY) && waited < 200);
    if (status & (STATUS_DONE | STATUS_FAIL))
      bench_fail($sformatf("BIST result 0x%08h survived an APB reset", status));
    wait_idle("load behind BIST");

    traffic = new(model);
    for (int set = 0; set < 10; set++)
      for (int way = 0; way < 4; way++)
        traffic.lines.push_back({26'(5100 + way), 8'(15 + 23 * set)});
    foreach (traffic.lines[k])
      void'(issue(store({traffic.lines[k], 6'd0}, 2'd3, random_data())));
    wait_idle("lines for the APB resets");
    traffic.remaining = 6000;
    traffic.gap_percent = 0;
    core.source = traffic;
    for (int round = 0; round < 3; round++) begin
      tick(random_range(200, 600));
      apb_write(REG_CTRL, 32'h0abc_0000, 1'b0);
      apb_expect(REG_CTRL, 32'h0abc_0000, 32'hffff_ffff, "CTRL.INJECT written while LOCKED");
      accepted_before = core.accepted;
      apb_reset_pulse(10 + 4 * round);
      if (core.accepted - accepted_before < 20)
        bench_fail("the cache stopped taking accesses during an APB reset");
      apb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after an APB reset");
      apb_expect(REG_STATUS, STATUS_LOCKED, STATUS_LOCKED | STATUS_DONE | STATUS_FAIL | STATUS_BUSY,
                 "STATUS after an APB reset in traffic");
      apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after an APB reset in traffic");
    end
    while (traffic.remaining > 0)
      tick();
    finish_test();
  endtask

  task automatic run_bist(bit [11:0] inject, string what);
    run_bist_expect(inject, inject, what);
  endtask

  task automatic run_bist_expect(bit [11:0] inject, bit [11:0] expected, string what);
    bit [31:0] status;
    bit [31:0] control;
    int        polls = 0;
    bit        busy_seen = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while ((status & STATUS_LOCKED) && polls < 20);
    if (status & STATUS_LOCKED)
      bench_fail({what, ": LOCKED still 1 long after the previous BIST"});
    polls = 0;
    apb_write(REG_CTRL, {4'h0, inject, 16'h0001}, 1'b0);
    apb_expect(REG_CTRL, {4'h0, inject, 16'h0000}, 32'hffff_ffff, {what, ": CTRL"});
    do begin
      apb_read(REG_STATUS, status);
      busy_seen |= status[0];
      polls++;
    end while (!(status & STATUS_DONE) && polls < 300);
    if (!(status & STATUS_DONE))
      bench_fail({what, ": BIST never set DONE"});
    if (!busy_seen)
      bench_fail({what, ": BUSY never read as 1"});
    if (status[27:16] != expected)
      bench_fail($sformatf("%s: FAIL 0x%03h, expected 0x%03h", what, status[27:16], expected));
    if (status[2] != (expected == 0))
      bench_fail($sformatf("%s: PASS %0d with FAIL 0x%03h", what, status[2], status[27:16]));
    if (status[0])
      bench_fail({what, ": BUSY still 1 with DONE"});
  endtask

  // BIST from APB
  task automatic test_bist();
    l1d_random_source traffic;
    bit [31:0]        status;
    longint           start_cycle;
    int               tag;
    int               polls;

    cycle_limit = 80000;
    reset_both();
    tick(40);
    apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    apb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after reset");
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE | STATUS_LOCKED | STATUS_FAIL, "STATUS after reset");
    apb_write(REG_ID, 32'h1234_5678, 1'b1);
    apb_write(REG_STATUS, 32'hffff_ffff, 1'b1);
    apb_write(12'h00c, 32'h1, 1'b1);
    apb_read(12'h010, status, 1'b1);
    apb_read(12'h800, status, 1'b1);
    apb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after refused writes");
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_DONE, "STATUS after refused writes");

    // a pass, with an access waiting behind it
    apb_write(REG_CTRL, 32'h0000_0001, 1'b0);
    start_cycle = apb_start_cycle;
    tag = issue(load({26'(6000), 8'd77, 6'd16}));
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!(status & STATUS_BUSY) && polls < 10);
    if ((status & (STATUS_BUSY | STATUS_LOCKED)) != (STATUS_BUSY | STATUS_LOCKED))
      bench_fail($sformatf("STATUS 0x%08h after START, expected BUSY and LOCKED", status));
    apb_write(REG_CTRL, 32'h0000_0001, 1'b1);
    wait_accepted(tag, "load behind BIST", 6000);
    if (model.tag_accept_cycle[tag] < start_cycle + BIST_CYCLES ||
        model.tag_accept_cycle[tag] > start_cycle + BIST_CYCLES + 200)
      bench_fail($sformatf("access accepted %0d cycles after the START write began, BIST takes %0d",
                           model.tag_accept_cycle[tag] - start_cycle, BIST_CYCLES));
    wait_idle("load behind BIST");
    apb_expect(REG_STATUS, STATUS_DONE | STATUS_PASS | STATUS_LOCKED,
               STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_LOCKED | STATUS_FAIL, "STATUS after BIST and an access");

    // refused once an access was taken
    apb_write(REG_CTRL, 32'h0000_0001, 1'b1);
    tick(100);
    apb_expect(REG_STATUS, STATUS_DONE | STATUS_PASS | STATUS_LOCKED,
               STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_LOCKED | STATUS_FAIL, "STATUS after a refused START");

    // a core reset unlocks it and keeps the result
    core_reset_pulse(6);
    wait_ready("core reset after BIST");
    tick(40);
    apb_expect(REG_STATUS, STATUS_DONE | STATUS_PASS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_LOCKED,
               "STATUS after a core reset");

    for (int macro = 0; macro < 12; macro++)
      run_bist(12'(1 << macro), $sformatf("inject macro %0d", macro));
    run_bist(12'hfff, "inject all");
    run_bist(12'h000, "pass after injection");

    traffic = new(model);
    for (int set = 0; set < 8; set++)
      for (int way = 0; way < 5; way++)
        traffic.lines.push_back({26'(6100 + way), 8'(5 + 31 * set)});
    traffic.remaining = 1500;
    core.source = traffic;
    while (traffic.remaining > 0)
      tick();
    finish_test();
  endtask

  // BIST with a stuck cell in one macro model at a time, which only the models of tb/models can take
  task automatic test_bist_fault();
    l1d_random_source traffic;
    bit [11:0]        inject;

    cycle_limit = 120000;
    reset_both();
    tick(40);
    if (fault_models != 12'hfff) begin
      bench_fail($sformatf("a stuck cell can be planted only in macros 0x%03h, so the run cannot test BIST on a faulty macro",
                           fault_models));
      finish_run();
    end

    for (int macro = 0; macro < 12; macro++) begin
      fault_macro = macro;
      fault_address = 8'(random_range(0, 255));
      fault_bit = random_range(0, macro < 4 ? 31 : 255);
      fault_value = 1'(macro);
      run_bist_expect(12'h000, 12'(1 << macro),
                      $sformatf("macro %0d stuck at %0d in bit %0d of word %0d", macro, fault_value, fault_bit,
                                fault_address));

      // INJECT inverts the check of every read, and the reads of the good cells then fail
      inject = macro % 2 == 0 ? 12'(1 << macro) : 12'(1 << (macro + 1) % 12);
      run_bist_expect(inject, inject | 12'(1 << macro),
                      $sformatf("macro %0d stuck, INJECT 0x%03h", macro, inject));
    end

    fault_macro = -1;
    run_bist(12'h000, "pass after the fault is removed");

    traffic = new(model);
    for (int set = 0; set < 8; set++)
      for (int way = 0; way < 5; way++)
        traffic.lines.push_back({26'(6200 + way), 8'(9 + 29 * set)});
    traffic.remaining = 400;
    core.source = traffic;
    while (traffic.remaining > 0)
      tick();
    finish_test();
  endtask

  // victim choice against the pseudo-lru of the reference model. Each wave offers at most one access to each set
  // and ends with the store buffer drained, so that no way is blocked when a set misses. Every line is stored to,
  // so each eviction shows its victim as a writeback.
  bit [7:0] victim_sets[$];

  task automatic victim_wave(bit [33:0] lines[$], bit store_all, string what);
    bit [33:0] expected[bit [33:0]];
    bit [33:0] evicted;
    int        logged;
    int        seen[bit [33:0]];

    logged = l2.writeback_log.size();
    foreach (lines[k]) begin
      if (model.replacement_access(lines[k], evicted))
        expected[evicted] = lines[k];
      if (store_all || random_percent(50))
        void'(issue(store({lines[k], 6'(8 * random_range(0, 7))}, 2'd3, random_data())));
      else
        void'(issue(load({lines[k], 6'(8 * random_range(0, 7))})));
    end
    wait_idle(what);
    wait_l2_quiet(what);
    tick(30);

    // every predicted victim written back once, and no other line
    for (int k = logged; k < l2.writeback_log.size(); k++) begin
      bit [33:0] line = l2.writeback_log[k];
      seen[line] = seen.exists(line) ? seen[line] + 1 : 1;
      if (!expected.exists(line))
        bench_fail($sformatf("%s: line %h of set %0d written back, the pseudo-LRU victim is another line", what,
                             line, line[7:0]));
    end
    foreach (expected[line])
      if (!seen.exists(line))
        bench_fail($sformatf("%s: miss on line %h did not evict line %h, the pseudo-LRU victim of set %0d", what,
                             expected[line], line, line[7:0]));
      else if (seen[line] > 1)
        bench_fail($sformatf("%s: line %h written back %0d times", what, line, seen[line]));
  endtask

  task automatic test_victim();
    bit [33:0] lines[$];
    bit [25:0] next_line_tag[bit [7:0]];
    int        order[4];

    cycle_limit = 90000;
    l2.fill_delay_min = 4;
    l2.fill_delay_max = 12;
    reset_both();

    // two neighbouring sets of every group of 16, so that back-to-back updates meet in one group register
    victim_sets.delete();
    for (int group = 0; group < 16; group++) begin
      victim_sets.push_back(8'(16 * group + 5));
      victim_sets.push_back(8'(16 * group + 6));
    end
    foreach (victim_sets[k])
      next_line_tag[victim_sets[k]] = 26'(7000);

    // fill the four ways of each set in turn
    for (int way = 0; way < 4; way++) begin
      lines.delete();
      foreach (victim_sets[k]) begin
        lines.push_back({next_line_tag[victim_sets[k]], victim_sets[k]});
        next_line_tag[victim_sets[k]]++;
      end
      victim_wave(lines, 1'b1, $sformatf("fill of way %0d", way));
    end

    // touch resident lines in a random order, then miss once in every set
    for (int round = 0; round < 12; round++) begin
      int touches = random_range(1, 4);
      for (int touch = 0; touch < touches; touch++) begin
        lines.delete();
        foreach (victim_sets[k]) begin
          bit [7:0] set = victim_sets[k];
          int       way = random_range(0, 3);
          lines.push_back(model.replacement_line[set][way]);
        end
        victim_wave(lines, 1'b0, $sformatf("round %0d touch %0d", round, touch));
      end
      lines.delete();
      foreach (victim_sets[k]) begin
        lines.push_back({next_line_tag[victim_sets[k]], victim_sets[k]});
        next_line_tag[victim_sets[k]]++;
      end
      victim_wave(lines, 1'b1, $sformatf("round %0d miss", round));
    end

    // every order of touches over the four ways of one pair of sets, then a miss
    for (int permutation = 0; permutation < 24; permutation++) begin
      int rest[$] = '{0, 1, 2, 3};
      int pick = permutation;
      for (int k = 4; k > 0; k--) begin
        order[4 - k] = rest[pick % k];
        rest.delete(pick % k);
        pick /= k;
      end
      for (int k = 0; k < 4; k++) begin
        lines.delete();
        for (int set = 0; set < 2; set++)
          lines.push_back(model.replacement_line[victim_sets[set]][order[k]]);
        victim_wave(lines, 1'b0, $sformatf("order %0d touch %0d", permutation, k));
      end
      lines.delete();
      for (int set = 0; set < 2; set++) begin
        lines.push_back({next_line_tag[victim_sets[set]], victim_sets[set]});
        next_line_tag[victim_sets[set]]++;
      end
      victim_wave(lines, 1'b1, $sformatf("order %0d miss", permutation));
    end
    finish_test();
  endtask

  // predictor after the reset sweep: pcs trained before a core reset must read as color 0 without hysteresis
  task automatic test_predictor_reset();
    bit [33:0] lines[4];
    bit [8:0]  pc;

    cycle_limit = 40000;
    reset_both();

    // every tested pc trained twice to color 2, which sets its hysteresis bit
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < 64; index++) begin
        access_t access = load({26'(7500), 2'd2, 6'(index % 32), 6'd0});
        access.pc = 9'(256 + index);
        access.gap = 2;
        void'(issue(access));
      end
    wait_idle("training before the reset");
    wait_l2_quiet("training before the reset");
    tick(20);

    core_reset_pulse(8);
    wait_ready("core reset after training");

    // resident lines of every color, loaded from one pc outside the tested range
    for (int color = 0; color < 4; color++) begin
      lines[color] = {26'(7600), 2'(color), 6'd33};
      begin
        access_t access = load({lines[color], 6'd0});
        access.pc = 9'h0ff;
        void'(issue(access));
      end
    end
    wait_idle("lines after the reset");
    tick(20);

    // first access of each pc since the reset, spaced so that none is held behind a replay
    for (int index = 0; index < 64; index++) begin
      access_t access = load({lines[index % 4], 6'(8 * (index % 8))}, 2'd3, 1'b0, 3, 1'b1);
      access.pc = 9'(256 + index);
      void'(issue(access));
    end
    wait_idle("first accesses after the reset");
    if (model.unknown_count != 0)
      bench_fail($sformatf("%0d accesses after the sweep had no predicted color", model.unknown_count));
    print_latency(1'b1);
    finish_test();
  endtask


  // port monitor for the directed cases
  bit [33:0] watch_request_line[2];
  int        watch_beats[2];
  bit [33:0] watch_invalidates[$];
  longint    watch_invalidate_sent[$];
  longint    watch_credit_pulses;
  longint    watch_last_credit_cycle;
  longint    watch_last_invalidate_cycle;
  int        hits_held_read;
  int        hits_interleaved;
  int        hits_overlap;

  always @(posedge clk) begin
    if (started && rst_n) begin
      if (l2_req_valid) begin
        watch_request_line[l2_req_payload[34]] = l2_req_payload[33:0];
        watch_beats[l2_req_payload[34]] = 0;
      end
      if (l2_fill_valid) begin
        foreach (watch_invalidates[k])
          if (watch_invalidates[k] == watch_request_line[l2_fill_id])
            bench_fail($sformatf("fill beat of line %h sent while its invalidate waits for its credit",
                                 watch_invalidates[k]));
        if (watch_beats[l2_fill_id] == 0 && watch_beats[!l2_fill_id] == 1)
          hits_interleaved++;
        watch_beats[l2_fill_id]++;
      end
      if (l2_inv_credit) begin
        watch_credit_pulses++;
        watch_last_credit_cycle = cycle;
        if (watch_credit_pulses > 2 && watch_invalidates.size() > 0) begin
          foreach (l2.requests[k])
            if (l2.requests[k].line == watch_invalidates[0] && l2.requests[k].ready_cycle < cycle)
              hits_held_read++;
          void'(watch_invalidates.pop_front());
          void'(watch_invalidate_sent.pop_front());
        end
      end
      if (l2_inv_valid) begin
        if (watch_credit_pulses > 2 && cycle - watch_last_credit_cycle <= 1 && watch_last_credit_cycle > watch_last_invalidate_cycle)
          hits_overlap++;
        watch_invalidates.push_back(l2_inv_addr);
        watch_invalidate_sent.push_back(cycle);
        watch_last_invalidate_cycle = cycle;
      end
    end
  end

  task automatic report_hits(string situation, longint hits, longint needed = 1);
    $display("FIGURE %s %0d", situation, hits);
    if (hits < needed)
      bench_fail($sformatf("%s reached %0d times, expected at least %0d", situation, hits, needed));
  endtask

  // four dirty lines in a fresh set, A in way 0 and touched first, so that A is the pseudo-LRU victim
  task automatic fill_set(bit [7:0] set, int tag, bit dirty);
    for (int way = 0; way < 4; way++)
      if (dirty || way == 0)
        void'(issue(store({26'(tag + way), set, 6'(8 * way)}, 2'd3, random_data())));
      else
        void'(issue(load({26'(tag + way), set, 6'd0})));
    wait_idle("set fill");
    tick(40);
  endtask

  // M1: an invalidate meets a writeback that the L2 has received but not applied
  task automatic test_m1();
    bit [33:0] line;
    bit [33:0] missing;

    cycle_limit = 30000;
    l2.writeback_delay = 12;
    l2.evict_credits = 1;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 1;
    reset_both();

    for (int round = 0; round < 8; round++) begin
      bit [7:0] set = 8'(20 + 7 * round);
      fill_set(set, 3000 + 8 * round, 1'b1);
      line = {26'(3000 + 8 * round), set};
      for (int way = 1; way < 4; way++)
        void'(issue(load({26'(3000 + 8 * round + way), set, 6'd0})));
      wait_idle("M1 touch");
      missing = {26'(3100 + round), set};

      // beat 1 waits for the credit of beat 0, and the invalidate goes out in between
      l2.hold_evict_credits = 1'b1;
      void'(issue(load({missing, 6'd0})));
      while (!l2.writeback_open || l2.writeback_line != line)
        tick();
      l2.invalidate(line, 1'(round % 2));
      tick(2 + round % 3);
      l2.hold_evict_credits = 1'b0;
      wait_idle("M1 miss");
      wait_l2_quiet("M1 invalidate");
      if (!l2.writebacks_seen.exists(line) || l2.writebacks_seen[line] != 1)
        bench_fail($sformatf("M1: line %h was not written back exactly once", line));
      for (int word = 0; word < 8; word++)
        void'(issue(load({line, 6'(8 * word)})));
      wait_idle("M1 reload");
    end
    report_hits("m1_credit_behind_queued_writeback", l2.writebacks_before_credit, 8);
    finish_test();
  endtask

  // M2: a read for store held by the L2 while it invalidates the read-only copy
  task automatic test_m2();
    bit [33:0] line;

    cycle_limit = 30000;
    reset_both();

    for (int round = 0; round < 8; round++) begin
      line = {26'(3200 + round), 8'(40 + 5 * round)};
      void'(issue(load({line, 6'd0})));
      wait_idle("M2 load");
      l2.slow_lines[line] = 3;
      void'(issue(store({line, 6'(8 * (round % 8))}, 2'd3, random_data())));
      while (!l2.reads_for_store_seen.exists(line))
        tick();
      l2.invalidate(line, 1'b0);
      wait_idle("M2 store");
      wait_l2_quiet("M2 invalidate");
      l2.slow_lines.delete(line);
      for (int word = 0; word < 8; word++)
        void'(issue(load({line, 6'(8 * word)})));
      wait_idle("M2 reload");
      if (!l2.reads_for_store_seen.exists(line) || l2.reads_for_store_seen[line] != 1)
        bench_fail($sformatf("M2: line %h was read for store %0d times, expected once", line,
                             l2.reads_for_store_seen[line]));
    end
    report_hits("m2_read_held_by_invalidate", hits_held_read, 8);
    finish_test();
  endtask

  // M3: the first beats of both fill buffers before either second beat, at the specified grant
  task automatic test_m3();
    int orders[4][4] = '{'{0, 1, 0, 1}, '{1, 0, 1, 0}, '{0, 1, 1, 0}, '{1, 0, 0, 1}};

    cycle_limit = 20000;
    reset_both();

    for (int round = 0; round < 8; round++) begin
      bit [7:0] set = 8'(60 + 3 * round);
      l2.beat_gap_percent = 100;
      void'(issue(load({26'(3300 + round), set, 6'd0})));
      void'(issue(load({26'(3400 + round), 8'(set + 1), 6'd32})));
      while (!l2.fills[0].active || !l2.fills[1].active)
        tick();
      foreach (orders[round % 4][k])
        l2.beat_plan.push_back(orders[round % 4][k]);
      l2.beat_gap_percent = 0;
      wait_idle("M3 fills");
      tick(10);
      if (l2.fill_credit_pulses != 4 + l2.fill_beats_sent)
        bench_fail($sformatf("M3: %0d fill credits returned after %0d beats, expected 4 more", l2.fill_credit_pulses,
                             l2.fill_beats_sent));
    end
    report_hits("m3_interleaved_first_beats", hits_interleaved, 8);
    finish_test();
  endtask

  // P2: back-to-back stores to one half of more half-lines than the store buffer holds
  task automatic test_p2();
    bit [33:0] lines[16];
    int        stalls;
    int        run;
    int        longest;

    cycle_limit = 30000;
    reset_both();
    warm_resident(4);

    for (int round = 0; round < 6; round++) begin
      bit half = round[0];
      for (int k = 0; k < 16; k++)
        lines[k] = resident[(k + 5 * round) % resident.size()];
      tick(60);

      // B h0, then A h0, A h0, A h1, then one store per half-line
      void'(issue(store({lines[0], half, 5'd0}, 2'd3, random_data())));
      void'(issue(store({lines[1], half, 5'd8}, 2'd3, random_data())));
      void'(issue(store({lines[1], half, 5'd16}, 2'd3, random_data())));
      void'(issue(store({lines[1], !half, 5'd0}, 2'd3, random_data())));
      for (int k = 2; k < 8 + round; k++)
        void'(issue(store({lines[k], half, 5'd24}, 2'd3, random_data())));

      // count the stores that take a new entry in this half; the merge at 16 and the other half take none
      run = 0;
      while (!core.idle()) begin
        tick();
        if (ls_req_valid && !ls_req_ready && ls_req_store)
          stalls++;
        if (!ls_req_valid || !ls_req_ready)
          run = 0;
        else if (ls_req_offset[5] == half && ls_req_offset[4:0] != 5'd16)
          run++;
        if (run > longest)
          longest = run;
      end
      for (int k = 0; k < 8 + round; k++)
        for (int word = 0; word < 4; word++)
          void'(issue(load({lines[k], half, 5'(8 * word)})));
      void'(issue(load({lines[1], !half, 5'd0})));
      wait_idle("P2 reload");
    end
    $display("p2: longest run of accepted stores %0d", longest);
    // one entry can drain beside the other-half store, so nine new entries fit in one run
    if (longest > 9)
      bench_fail($sformatf("P2: %0d stores accepted back to back, more than the store buffer holds", longest));
    report_hits("p2_store_held_by_reservation", stalls, 6);
    report_situation("p2_ready_held_by_reservation", 12);
    finish_test();
  endtask

  // P2 terms: PCs 256 to 383 are left to stores that must miss their color, each trained only by those stores
  bit [1:0] wrong_pc_color[int];
  int       wrong_pc_next;

  function automatic bit [8:0] wrong_pc(bit [1:0] color);
    for (int attempt = 0; attempt < 128; attempt++) begin
      int pc = 256 + wrong_pc_next % 128;
      wrong_pc_next++;
      if ((wrong_pc_color.exists(pc) ? wrong_pc_color[pc] : 2'd0) != color) begin
        wrong_pc_color[pc] = color;
        return 9'(pc);
      end
    end
    return 9'd256;
  endfunction

  // P2 terms: back-to-back stores to one half of distinct resident half-lines, so that none merges, with wrong
  // colors and late page numbers mixed in, so that replays keep stores in S2 and the window while the buffer fills
  task automatic test_p2_terms();
    int        wrong_percent[3] = '{0, 30, 60};
    int        late_percent[3] = '{0, 20, 50};
    bit [33:0] lines[$];
    bit        half;
    access_t   access;

    cycle_limit = 60000;
    reset_both();
    warm_resident(8);

    for (int round = 0; round < 90; round++) begin
      half = 1'(random_range(0, 1));
      lines = resident;
      for (int k = lines.size() - 1; k > 0; k--) begin
        int        other = random_range(0, k);
        bit [33:0] line = lines[k];
        lines[k] = lines[other];
        lines[other] = line;
      end
      tick(40);
      for (int k = 0; k < 14; k++) begin
        access = store({lines[k], half, 5'(8 * random_range(0, 3))}, 2'd3, random_data());
        if (random_percent(wrong_percent[round % 3]))
          access.pc = wrong_pc(lines[k][7:6]);
        if (random_percent(late_percent[(round / 3) % 3]))
          access.tlb_delay = random_range(1, 3);
        void'(issue(access));
      end
      wait_idle("P2 terms stores");

      // a store lost in a full buffer shows in these loads
      for (int k = 0; k < 14; k++)
        for (int word = 0; word < 4; word++)
          void'(issue(load({lines[k], half, 5'(8 * word)})));
      wait_idle("P2 terms reload");
    end
    report_situation("p2_term_used", 100);
    report_situation("p2_term_s2", 50);
    report_situation("p2_term_window", 50);
    report_situation("p2_term_request", 20);
    report_situation("p2_term_next", 100);
    finish_test();
  endtask

  // an invalidate that arrives in the cycle in which the one before it completes
  task automatic test_invalidate_overlap();
    bit [33:0] first;
    bit [33:0] second;

    cycle_limit = 30000;
    reset_both();

    for (int offset = 0; offset < 24; offset++) begin
      first = {26'(3500 + offset), 8'(80 + offset)};
      second = {26'(3600 + offset), 8'(120 + offset)};
      void'(issue(store({first, 6'd0}, 2'd3, random_data())));
      if (offset % 3 == 0)
        void'(issue(load({second, 6'd8})));
      else
        void'(issue(store({second, 6'd8}, 2'd3, random_data())));
      wait_idle("overlap lines");
      tick(40);
      l2.invalidate(first, 1'(offset % 2));
      tick(offset);
      l2.invalidate(second, 1'(offset % 2));
      wait_l2_quiet("overlap invalidates");
      void'(issue(load({first, 6'd0})));
      void'(issue(load({second, 6'd8})));
      wait_idle("overlap reload");
      if (l2.reads_seen[first] != 1 || !l2.reads_seen.exists(second))
        bench_fail($sformatf("overlap: lines %h and %h were not read again after their invalidates", first, second));
    end
    report_hits("invalidate_at_completion", hits_overlap, 2);
    finish_test();
  endtask

  // situations counted by the probe that tb/run.sh binds into l1d
  task automatic report_situation(string situation, longint needed);
    if (!probe_bound)
      bench_fail($sformatf("%s: the situation probe is not bound into l1d, so the case cannot count", situation));
    report_hits(situation, situation_count(situation), needed);
  endtask

  // four dirty lines in a fresh set with A in way 0 as the pseudo-LRU victim
  task automatic victim_set(bit [7:0] set, int tag, string what);
    fill_set(set, tag, 1'b1);
    for (int way = 1; way < 4; way++)
      void'(issue(load({26'(tag + way), set, 6'd0})));
    wait_idle(what);
    tick(20);
  endtask

  task automatic reload_line(bit [33:0] line, string what);
    for (int word = 0; word < 8; word++)
      void'(issue(load({line, 6'(8 * word)})));
    wait_idle(what);
  endtask

  // P1: an invalidate of A meets the choice of A's way as the victim of a store miss on B
  task automatic test_p1();
    bit [33:0] line;
    bit [33:0] other;
    int        tag;

    cycle_limit = 60000;
    reset_both();

    for (int round = 0; round < 40; round++) begin
      bit [7:0] set = 8'(9 + 7 * round);
      int       offset = round % 10 < 6 ? round % 10 : round % 10 - 6;
      tag = 4000 + 8 * round;
      victim_set(set, tag, "P1 set");
      line = {26'(tag), set};
      other = {26'(tag + 5), set};

      // invalidate first and the miss 0 to 5 cycles later, then the miss first and the invalidate 0 to 3 cycles later
      if (round % 10 < 6) begin
        access_t access = store({other, 6'(8 * (round % 8))}, 2'd3, random_data(), offset);
        l2.invalidate(line, 1'(round % 2));
        void'(issue(access));
      end else begin
        int miss = issue(store({other, 6'(8 * (round % 8))}, 2'd3, random_data()));
        l2.invalidate(line, 1'(round % 2), miss, offset);
      end
      wait_idle("P1 miss");
      wait_l2_quiet("P1 invalidate");
      if (!l2.writebacks_seen.exists(line) || l2.writebacks_seen[line] != 1)
        bench_fail($sformatf("P1: line %h was not written back exactly once", line));
      reload_line(line, "P1 reload");
      reload_line(other, "P1 reload");
    end
    report_situation("p1_victim_before_lookup", 6);
    report_situation("p1_victim_during_lookup", 6);
    report_situation("p1_miss_during_removal", 6);
    report_situation("p1_invalidate_meets_victim", 30);
    finish_test();
  endtask

  // P3: a store to A reads the tags in the cycle in which A's way becomes the victim of a miss on B
  task automatic test_p3();
    bit [33:0] line;
    bit [33:0] other;
    int        tag;

    cycle_limit = 60000;
    reset_both();

    for (int round = 0; round < 32; round++) begin
      bit [7:0] set = 8'(11 + 7 * round);
      tag = 4400 + 8 * round;
      victim_set(set, tag, "P3 set");
      line = {26'(tag), set};
      other = {26'(tag + 5), set};

      // nothing follows the store, so that the eviction read can take the next free slot
      if (round % 2 == 0)
        void'(issue(load({other, 6'd0})));
      else
        void'(issue(store({other, 6'd16}, 2'd3, random_data())));
      void'(issue(store({line, 6'(8 * (round % 8))}, 2'(round % 4), random_data(), round / 2 % 4)));
      wait_idle("P3 store");
      wait_l2_quiet("P3 writeback");
      if (!l2.writebacks_seen.exists(line) || l2.writebacks_seen[line] != 1)
        bench_fail($sformatf("P3: line %h was not written back exactly once", line));
      if (!l2.reads_for_store_seen.exists(line))
        bench_fail($sformatf("P3: the store to line %h did not fetch the line again", line));
      reload_line(line, "P3 reload");
      reload_line(other, "P3 reload");
    end
    report_situation("p3_store_on_new_victim", 8);
    finish_test();
  endtask

  // P4: stores parked behind an invalidate are reissued after the core has gone quiet
  task automatic test_p4();
    bit [33:0] line;
    int        sent;
    int        last;

    cycle_limit = 60000;
    l2.evict_credits = 1;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 1;
    reset_both();
    warm_resident(2);

    for (int round = 0; round < 16; round++) begin
      line = {26'(4800 + round), 8'(30 + 9 * round)};
      void'(issue(store({line, 6'd0}, 2'd3, random_data())));
      wait_idle("P4 line");
      tick(40);

      // a pending entry of the line, and its writeback held at beat 1 so that the invalidate stays open
      void'(issue(store({line, 6'(32 * (round % 2) + 8)}, 2'd3, random_data())));
      wait_idle("P4 pending store");
      l2.hold_evict_credits = 1'b1;
      sent = l2.invalidates_sent;
      l2.invalidate(line, 1'b0);
      while (l2.invalidates_sent == sent)
        tick();

      // stores to the line park, and stores to resident lines fill the buffer
      for (int k = 0; k < 6; k++) begin
        if (k % 2 == 0)
          last = issue(store({line, 6'(8 * random_range(0, 7))}, 2'(random_range(0, 3)), random_data()));
        else
          last = issue(store(aligned_pa(resident[random_range(0, resident.size() - 1)], 2'd3), 2'd3, random_data()));
      end
      wait_accepted(last, "P4 stores");
      tick(20 + round);
      l2.hold_evict_credits = 1'b0;
      wait_idle("P4 reissue");
      wait_l2_quiet("P4 invalidate");
      reload_line(line, "P4 reload");
    end
    report_situation("p4_store_after_invalidate_core_quiet", 12);
    finish_test();
  endtask

  // P5: a needed entry of A half 1 while loads and stores of A half 1 take every slot
  task automatic test_p5();
    bit [33:0] line;
    int        first;
    int        every;
    longint    worst;

    cycle_limit = 60000;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 1;
    reset_both();

    for (int round = 0; round < 12; round++) begin
      line = {26'(5200 + round), 8'(50 + 11 * round)};
      every = round % 3 == 0 ? 1 : round % 3 == 1 ? 3 : 16;
      void'(issue(store({line, 6'd0}, 2'd3, random_data())));
      wait_idle("P5 line");
      tick(40);

      first = issue(store({line, 1'b1, 5'(8 * (round % 4))}, 2'd3, random_data()));
      l2.invalidate(line, 1'b0, first, 2 + round % 4);
      for (int k = 0; k < 120; k++)
        if (k % every == every - 1)
          void'(issue(store({line, 1'b1, 5'(8 * random_range(0, 3))}, 2'(random_range(0, 3)),
                            random_data())));
        else
          void'(issue(load({line, 1'b1, 5'(8 * random_range(0, 3))})));
      wait_idle("P5 stream");
      wait_l2_quiet("P5 invalidate");
      if (l2.last_invalidate_latency > worst)
        worst = l2.last_invalidate_latency;
      reload_line(line, "P5 reload");
    end
    $display("FIGURE p5_invalidate_cycles %0d", worst);
    if (worst > P5_INVALIDATE_LIMIT)
      bench_fail($sformatf("P5: an invalidate took %0d cycles under same-half traffic, limit %0d", worst,
                           P5_INVALIDATE_LIMIT));
    report_situation("p5_needed_entry_skipped", 12);
    finish_test();
  endtask

  // a fill write chosen for a slot that a replay or a late page number then takes
  task automatic test_fill_slot();
    bit [33:0] line;
    bit [33:0] target;

    cycle_limit = 60000;
    l2.fill_delay_min = 8;
    l2.fill_delay_max = 8;
    reset_both();
    warm_resident(2);

    for (int round = 0; round < 180; round++) begin
      int      gap = 9 + round % 9;
      int      variant = round / 9 % 4;
      access_t access;
      line = {26'(8192 + round), 2'd0, 6'(40 + round % 16)};
      target = resident_line(1 + round % 3, round % 2, round / 2 % 2);
      void'(issue(load({line, 6'd0})));

      // variant 0 comes from an untrained pc, which predicts color 0, variants 1 to 3 bring their page number late
      access = load(aligned_pa(target, 2'd3), 2'd3, 1'b0, gap);
      if (variant == 0)
        access.pc = 9'(9'h180 + round);
      else
        access.tlb_delay = variant;
      void'(issue(access));
      void'(issue(load(aligned_pa(resident[random_range(0, resident.size() - 1)], 2'd3))));
      wait_idle("fill slot");
      if (l2.reads_seen[line] != 1)
        bench_fail($sformatf("fill slot: line %h read %0d times, expected once", line, l2.reads_seen[line]));
      reload_line(line, "fill slot reload");
    end
    report_situation("fill_slot_taken_by_replay", 4);
    report_situation("fill_slot_taken_by_late_page_number", 10);
    finish_test();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_seed(seed);
    model = new();
    l2 = new(model);
    core = new(model);
    core_next = core.drive;
    l2_next = l2.drive;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // deliberately broken L2 settings, to show that the directed cases fail
    l2.credit_before_writeback = $test$plusargs("l2_credit_before_writeback");
    l2.serve_during_invalidate = $test$plusargs("l2_serve_during_invalidate");
    void'($value$plusargs("l2_fill_grant=%d", l2.fill_grant));

    case (test_name)
      "virus":      test_virus();
      "hits":       test_hits();
      "replay":     test_replay();
      "stores":     test_stores();
      "evict":      test_evict();
      "invalidate": test_invalidate();
      "credits":    test_credits();
      "drain":      test_drain();
      "random":     test_random();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "bist":       test_bist();
      "m1":         test_m1();
      "m2":         test_m2();
      "m3":         test_m3();
      "p2":         test_p2();
      "invalidate_overlap": test_invalidate_overlap();
      "victim":     test_victim();
      "predictor_reset": test_predictor_reset();
      "p1":         test_p1();
      "p3":         test_p3();
      "p4":         test_p4();
      "p5":         test_p5();
      "fill_slot":  test_fill_slot();
      "p2_terms":   test_p2_terms();
      "bist_fault": test_bist_fault();
      default: begin
        bench_fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
