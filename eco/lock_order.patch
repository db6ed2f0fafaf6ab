diff -ruN v11/design.json v12/design.json
--- v11/design.json	2026-12-25 03:44:18.723170389 +0000
+++ v12/design.json	2026-12-25 05:44:49.802337512 +0000
@@ -57,17 +57,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=virus",
-      "+test=hits",
       "+test=replay",
       "+test=stores",
       "+test=evict",
       "+test=invalidate",
-                  "+test=random +seed=1",
+      "+test=credits",
+      "+test=drain",
+      "+test=random +seed=1",
       "+test=reset_core",
       "+test=reset_apb",
       "+test=bist",
-      "+test=way_off_ctrl",
-      "+test=way_off_refused"
+      "+test=way_off_regs"
     ]
   },
   "spec": "doc/architecture.rst",
diff -ruN v11/rtl/l1d.sv v12/rtl/l1d.sv
--- v11/rtl/l1d.sv	2026-12-25 03:44:18.723503484 +0000
+++ v12/rtl/l1d.sv	2026-12-25 03:46:28.208050894 +0000
@@ -126,6 +126,7 @@
 
   // bist
   logic         bist_start;
+  logic         bist_request;
   logic [11:0]  bist_inject;
   logic         bist_busy;
   logic         bist_done;
@@ -306,6 +307,7 @@
     .data_addr_half0   (data_addr_half0),
     .data_addr_half1   (data_addr_half1),
     .bist_start        (bist_start),
+    .bist_request      (bist_request),
     .bist_busy         (bist_busy),
     .bist_addr         (bist_addr),
     .bist_we           (bist_we),
@@ -747,6 +749,7 @@
     .clk             (clk),
     .core_rst_sync_n (rst_sync_n),
     .bist_start      (bist_start),
+    .bist_request    (bist_request),
     .bist_inject     (bist_inject),
     .sweep_end       (sweep_end),
     .way_off         (way_off),
diff -ruN v11/rtl/l1d_apb_regs.sv v12/rtl/l1d_apb_regs.sv
--- v11/rtl/l1d_apb_regs.sv	2026-12-25 03:44:18.723913374 +0000
+++ v12/rtl/l1d_apb_regs.sv	2026-12-25 06:19:26.923601646 +0000
@@ -12,6 +12,7 @@
   input  logic        clk,
   input  logic        core_rst_sync_n,
   output logic        bist_start,
+  output logic        bist_request,
   output logic [11:0] bist_inject,
   input  logic        sweep_end,
   output logic [3:0]  way_off,
@@ -47,7 +48,7 @@
   logic        start_write;
   logic        way_off_write;
   logic [3:0]  way_off_pending;
-  logic        way_off_requested;
+  logic        way_off_written;
   logic [3:0]  way_off_read;
   logic [31:0] read_value;
 
@@ -55,11 +56,17 @@
   logic        run_request_sync;
   logic        run_request_seen;
   logic        run_begin;
+  logic        run_check;
   logic        result_ready;
   logic        result_done;
   logic [11:0] result_fail;
   logic        core_locked_q;
   logic        way_off_request_sync;
+  logic        way_off_seen;
+  logic        way_off_arrived;
+  logic        core_unlocked;
+  logic        way_off_staged_valid;
+  logic [3:0]  way_off_staged;
   logic        apb_reset_released;
 
   // address, direction and data are held from the setup phase, so they are taken there and the
@@ -161,14 +168,13 @@
     end
   end
 
-  // way disable: a written mask stays pending until the core takes it in the
-  // last cycle of its sweep. presetn cancels the request but leaves the value,
-  // so the bits that the core copies never change under a reset of pclk.
+  // way disable: an accepted write is announced to the core domain by a
+  // one-cycle pulse, which clk sees through u_way_off_request_sync
   always_ff @(posedge pclk) begin
     if (!preset_sync_n) begin
-      way_off_requested <= 1'b0;
-    end else if (way_off_write) begin
-      way_off_requested <= 1'b1;
+      way_off_written <= 1'b0;
+    end else begin
+      way_off_written <= way_off_write;
     end
   end
 
@@ -194,22 +200,31 @@
   // the request is tracked through a core reset, so that a request still high
   // when the reset ends is never taken as a new start. a request that meets
   // the reset is answered at once with result_done at 0.
+  //
+  // LOCKED on pclk lags the core by a few cycles, so the core decides again.
+  // ls_req_ready is held low from run_begin, and one cycle later BIST starts
+  // only if no access has been accepted since the reset, else the request is
+  // answered at once with result_done at 0, as in a reset.
+  assign bist_request = run_begin || run_check;
+
   always_ff @(posedge clk) begin
     run_request_seen <= run_request_sync;
     if (!core_rst_sync_n) begin
       bist_start <= 1'b0;
       bist_inject <= 12'd0;
+      run_check <= 1'b0;
       result_ready <= run_request_sync;
       if (!result_ready) begin
         result_done <= 1'b0;
       end
       core_locked_q <= 1'b1;
     end else begin
-      bist_start <= run_begin;
+      run_check <= run_begin;
+      bist_start <= run_check && !core_locked;
       if (run_begin) begin
         bist_inject <= run_inject;
       end
-      result_ready <= run_request_sync && (result_ready || bist_done);
+      result_ready <= run_request_sync && (result_ready || bist_done || (run_check && core_locked));
       if (run_begin) begin
         result_done <= 1'b0;
       end else if (bist_done) begin
@@ -224,7 +239,7 @@
   // at once, as at power-on, turns every way on.
   l1d_sync u_way_off_request_sync (
     .clk (clk),
-    .d   (way_off_requested),
+    .d   (way_off_written),
     .q   (way_off_request_sync)
   );
 
@@ -234,13 +249,37 @@
     .q   (apb_reset_released)
   );
 
-  // way_off_pending cannot change here: the pclk side has seen LOCKED high
-  // since the core reset began, and refuses writes
+  // The core keeps a written value only while it is unlocked itself, since
+  // LOCKED on pclk lags it. way_off_pending is copied in the first cycle of
+  // the synchronized pulse, and the next write comes two pclk cycles later
+  // at the earliest.
+  // presetn cancels a kept value.
+  always_ff @(posedge clk) begin
+    way_off_seen <= way_off_request_sync;
+  end
+
+  assign way_off_arrived = way_off_request_sync && !way_off_seen;
+  assign core_unlocked = core_rst_sync_n && !core_locked;
+
+  always_ff @(posedge clk) begin
+    if (!apb_reset_released) begin
+      way_off_staged_valid <= 1'b0;
+    end else if (way_off_arrived && core_unlocked) begin
+      way_off_staged_valid <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (way_off_arrived && core_unlocked) begin
+      way_off_staged <= way_off_pending;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!core_rst_sync_n && !apb_reset_released) begin
       way_off <= 4'd0;
-    end else if (sweep_end && way_off_request_sync) begin
-      way_off <= way_off_pending;
+    end else if (sweep_end && way_off_staged_valid) begin
+      way_off <= way_off_staged;
     end
   end
 
diff -ruN v11/rtl/l1d_pipe.sv v12/rtl/l1d_pipe.sv
--- v11/rtl/l1d_pipe.sv	2026-12-25 03:44:18.724242667 +0000
+++ v12/rtl/l1d_pipe.sv	2026-12-25 03:46:28.207751349 +0000
@@ -51,6 +51,7 @@
 
   // bist
   input  logic         bist_start,
+  input  logic         bist_request,
   input  logic         bist_busy,
   input  logic [7:0]   bist_addr,
   input  logic         bist_we,
@@ -1173,7 +1174,7 @@
   assign next_slot_free = !ready_q & !issue_next_ready;
   assign announce = owner_any & !(next_slot_free & !owner_many);
 
-  assign ready_kept = (phase == PHASE_RUN) & !bist_busy & !bist_start
+  assign ready_kept = (phase == PHASE_RUN) & !bist_busy & !bist_start & !bist_request
                     & (3'(win_count_base) + 3'(ready_q) < 3'(WINDOW))
                     & (park_count + 4'(win_count) + 4'(ready_q) < 4'(PARK))
                     & sb_room_next
diff -ruN v11/tb/l1d_tb.sv v12/tb/l1d_tb.sv
--- v11/tb/l1d_tb.sv	2026-12-25 03:44:18.725621874 +0000
+++ v12/tb/l1d_tb.sv	2026-12-25 06:19:18.514580098 +0000
@@ -177,9 +177,12 @@
     end
   end
 
+  // runs may change the half period of pclk, which takes effect after the next edge
+  real pclk_half_ns = 5.0;
+
   initial begin
     #3.7;
-    forever #5.0 pclk = ~pclk;
+    forever #(pclk_half_ns) pclk = ~pclk;
   end
 
   // models step once per clock edge, in a fixed order: core side, then L2 side
@@ -295,10 +298,27 @@
 
   task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit error);
-    int      waits = 0;
-    realtime begin_time;
     @(posedge pclk);
     #1.0;
+    apb_phases(write, address, wdata, rdata, error);
+  endtask
+
+  // a transfer whose setup phase begins at setup_edge, a rising edge of pclk, with psel raised just after it
+  task automatic apb_transfer_at(input realtime setup_edge, input bit write, input bit [11:0] address,
+                                 input bit [31:0] wdata, output bit [31:0] rdata, output bit error);
+    if (setup_edge < $realtime)
+      bench_fail($sformatf("bench: APB transfer planned at %0.3f ns, which has passed", setup_edge));
+    else
+      #(setup_edge - $realtime);
+    #0.2;
+    apb_phases(write, address, wdata, rdata, error);
+  endtask
+
+  // setup and access phases, from just after a rising edge of pclk
+  task automatic apb_phases(input bit write, input bit [11:0] address, input bit [31:0] wdata,
+                            output bit [31:0] rdata, output bit error);
+    int      waits = 0;
+    realtime begin_time;
     begin_time = $realtime;
     apb_start_cycle = cycle;
     apb_psel = 1'b1;
@@ -529,6 +549,12 @@
 
   // end of every run: drain, flush the cache through invalidates, compare memories
   task automatic finish_test();
+    settle_test();
+    finish_run();
+  endtask
+
+  // traffic drained, the L2 flushed and both memories compared
+  task automatic settle_test();
     core.source = null;
     wait_idle("end of run");
     l2.invalidate_per_mille = 0;
@@ -546,7 +572,6 @@
     $display("summary: %0d accepted, %0d answered, %0d loads checked, %0d answered with the other core's data, %0d L2 requests, %0d writeback beats, %0d invalidates, %0d cycles",
              model.accepted, model.responded, model.loads_checked, model.alternate_matches, l2.requests_total,
              l2.writeback_beats_total, l2.invalidates_done, cycle);
-    finish_run();
   endtask
 
   task automatic print_latency(bit with_replay);
@@ -2513,7 +2538,7 @@
   endtask
 
   // refused while LOCKED and with all four ways off, and the mask and pending value unchanged after
-  task automatic test_way_off_refused();
+  task automatic test_way_off_refused(bit finish = 1'b1);
     bit [33:0] lines[$];
     bit [31:0] status;
     int        polls;
@@ -2575,14 +2600,17 @@
     add_set_lines(lines, 8'd77, 11200, 6);
     add_set_lines(lines, 8'd78, 11200, 6);
     way_off_traffic(lines, 800);
-    finish_test();
+    if (finish)
+      finish_test();
+    else
+      settle_test();
   endtask
 
   // boot code starts BIST with a CTRL write of 0x1 after a repair; the mask survives it and the core resets
   task automatic test_way_off_ctrl();
     bit [33:0] lines[$];
 
-    cycle_limit = 120000;
+    cycle_limit = cycle + 120000;
     l2.fill_delay_min = 4;
     l2.fill_delay_max = 12;
     reset_both();
@@ -2809,6 +2837,447 @@
     finish_test();
   endtask
 
+  // requests that meet the first access or a core reset
+
+  localparam bit [63:0] MEET_STORE_DATA = 64'h0123_4567_89ab_cdef;
+  localparam int        START_REFUSED = 0;
+  localparam int        START_RAN = 1;
+  localparam int        START_ANSWERED = 2;
+  localparam int        BIST_READY_LOW = 1000;
+  localparam int        START_WAIT_LIMIT = 8;
+  localparam int        BUSY_FALL_PCLK = 12;
+
+  realtime clk_rise_time;
+  realtime pclk_rise_time;
+  longint  sweep_last_cycle = -1;
+  bit      ready_watch;
+  int      ready_low_run;
+  int      ready_low_longest;
+
+  // DONE, PASS and FAIL as the last START left them
+  bit [31:0] start_status;
+
+  // edge times and monitors
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  always @(posedge pclk)
+    pclk_rise_time = $realtime;
+
+  always @(negedge clk) begin
+    if (ready_watch) begin
+      ready_low_run = ls_req_ready ? 0 : ready_low_run + 1;
+      if (ready_low_run > ready_low_longest)
+        ready_low_longest = ready_low_run;
+    end
+    #0.1;
+    if (sweep_position == 255)
+      sweep_last_cycle = cycle;
+  end
+
+  function automatic realtime pclk_rise_after(realtime after);
+    realtime rise = pclk_rise_time;
+    while (rise <= after)
+      rise += 2.0 * pclk_half_ns;
+    return rise;
+  endfunction
+
+  // time from the last rising edge of clk before at
+  function automatic real clk_lead(realtime at);
+    real since = at - clk_rise_time;
+    return since - period_ns * $floor(since / period_ns);
+  endfunction
+
+  // cycle number of the rising edge of clk at time at
+  function automatic longint clk_cycle_at(realtime at);
+    return longint'(cycle) + longint'($rtoi((at - clk_rise_time) / period_ns + 0.5));
+  endfunction
+
+  // a rising edge of pclk at least four clk cycles ahead that comes low to high ns after a rising edge of clk
+  function automatic realtime pclk_edge_with_lead(real low, real high);
+    realtime rise = pclk_rise_after($realtime + 4.0 * period_ns);
+    for (int k = 0; k < 5000; k++) begin
+      if (clk_lead(rise) >= low && clk_lead(rise) <= high)
+        return rise;
+      rise += 2.0 * pclk_half_ns;
+    end
+    bench_fail($sformatf("bench: no rising edge of pclk found %0.2f to %0.2f ns after one of clk", low, high));
+    return rise;
+  endfunction
+
+  task automatic set_pclk_half(real half_ns);
+    pclk_half_ns = half_ns;
+    repeat (2)
+      @(posedge pclk);
+  endtask
+
+  // the first access since the core reset, a doubleword store to an uncached line, meets an APB write whose
+  // setup phase begins at a rising edge of pclk. With step -1 that edge is the first after the store's
+  // handshake, else the store is offered for the (step + 1)th rising edge of clk after it.
+  task automatic store_meets_write(int step, bit [33:0] line, bit [11:0] address, bit [31:0] data,
+                                   output int tag, output longint handshake, output longint setup_cycle,
+                                   output real handshake_ns, output bit error);
+    bit [31:0] rdata;
+    realtime   setup_edge;
+
+    tick();
+    if (step < 0)
+      setup_edge = pclk_edge_with_lead(0.15, 0.95);
+    else
+      setup_edge = pclk_edge_with_lead(0.05, period_ns - 0.05);
+    setup_cycle = clk_cycle_at(setup_edge - clk_lead(setup_edge));
+    handshake = step < 0 ? setup_cycle : setup_cycle + step + 1;
+    handshake_ns = (handshake - setup_cycle) * period_ns - clk_lead(setup_edge);
+    ready_low_run = 0;
+    ready_low_longest = 0;
+    ready_watch = 1'b1;
+    fork
+      begin
+        while (cycle < handshake - 2)
+          tick();
+        tag = issue(store({line, 6'd8}, 2'd3, MEET_STORE_DATA));
+      end
+      apb_transfer_at(setup_edge, 1'b1, address, data, rdata, error);
+    join
+  endtask
+
+  // a START against the first access: refused, run with the access held until BIST ends, or answered at once
+  // without BIST, and then ls_req_ready watched for watch_cycles from the setup edge. The store must reach the
+  // load in every case.
+  task automatic start_meets_store(int step, bit [33:0] line, int watch_cycles, int low_limit, string what,
+                                   output int outcome);
+    bit [31:0] status;
+    longint    handshake;
+    longint    setup_cycle;
+    longint    accepted_at;
+    realtime   written;
+    real       handshake_ns;
+    string     result;
+    bit        error;
+    int        tag;
+    int        reads;
+
+    store_meets_write(step, line, REG_CTRL, 32'h0000_0001, tag, handshake, setup_cycle, handshake_ns, error);
+    written = $realtime;
+    if (error) begin
+      outcome = START_REFUSED;
+      apb_expect(REG_STATUS, start_status, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_FAIL,
+                 {what, ": STATUS after a refused START"});
+    end else begin
+      reads = 0;
+      do begin
+        apb_read(REG_STATUS, status);
+        reads++;
+      end while ((status & STATUS_BUSY) && reads < 400);
+      if (status & STATUS_BUSY) begin
+        bench_fail({what, ": BUSY never fell after the START"});
+        finish_run();
+      end
+      if (status & STATUS_DONE) begin
+        outcome = START_RAN;
+        if (!(status & STATUS_PASS) || (status & STATUS_FAIL))
+          bench_fail($sformatf("%s: STATUS 0x%08h after BIST, expected PASS", what, status));
+        start_status = STATUS_DONE | STATUS_PASS;
+        model.replacement_reset();
+      end else begin
+        outcome = START_ANSWERED;
+        if ($realtime - written > BUSY_FALL_PCLK * 2.0 * pclk_half_ns)
+          bench_fail($sformatf("%s: BUSY fell %0.1f ns after a START that did not run BIST, expected within %0d pclk cycles",
+                               what, $realtime - written, BUSY_FALL_PCLK));
+        if (status & (STATUS_PASS | STATUS_FAIL))
+          bench_fail($sformatf("%s: STATUS 0x%08h after a START that did not run BIST", what, status));
+        start_status = 32'h0;
+      end
+    end
+
+    wait_accepted(tag, what, 8000);
+    accepted_at = longint'(model.tag_accept_cycle[tag]);
+    if (outcome == START_RAN) begin
+      if (step < 0)
+        bench_fail($sformatf("%s: BIST ran although the store was accepted at cycle %0d, before the START began", what,
+                             accepted_at));
+      else if (accepted_at < setup_cycle + BIST_CYCLES)
+        bench_fail($sformatf("%s: BIST ran over the store accepted %0d cycles after the START began", what,
+                             accepted_at - setup_cycle));
+    end else if (step < 0 && accepted_at != handshake) begin
+      bench_fail($sformatf("bench: %s: store accepted at cycle %0d, planned for %0d", what, accepted_at, handshake));
+    end else if (accepted_at > handshake + START_WAIT_LIMIT) begin
+      bench_fail($sformatf("%s: store waited %0d cycles for a START that did not run BIST", what,
+                           accepted_at - handshake));
+    end
+
+    void'(issue(load({line, 6'd8})));
+    wait_idle(what);
+    if (outcome != START_RAN) begin
+      while (cycle < setup_cycle + watch_cycles)
+        tick();
+      if (ready_low_longest >= low_limit)
+        bench_fail($sformatf("%s: ls_req_ready low for %0d cycles in a row after a START that did not run BIST", what,
+                             ready_low_longest));
+      apb_expect(REG_STATUS, start_status, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_FAIL,
+                 {what, ": STATUS at the end of the watch"});
+    end
+    ready_watch = 1'b0;
+    result = outcome == START_RAN ? "BIST ran" : outcome == START_REFUSED ? "refused" : "answered without BIST";
+    $display("%s: handshake planned %0.3f ns after the setup edge, accepted %0d cycles after it, pslverr %0d, %s",
+             what, handshake_ns, accepted_at - handshake, error, result);
+  endtask
+
+  task automatic test_start_after_access();
+    int outcome;
+
+    cycle_limit = 30000;
+    l2.fill_delay_min = 0;
+    l2.fill_delay_max = 0;
+    reset_both();
+    tick(40);
+    start_status = 32'h0;
+    apb_expect(REG_STATUS, 32'h0, STATUS_LOCKED, "LOCKED after power-on");
+    start_meets_store(-1, {26'(9100), 8'd21}, BIST_CYCLES + 200, BIST_READY_LOW, "START after the first access",
+                      outcome);
+    finish_test();
+  endtask
+
+  task automatic test_start_before_access();
+    int counts[3];
+    int outcome;
+
+    cycle_limit = 150000;
+    l2.fill_delay_min = 0;
+    l2.fill_delay_max = 0;
+    reset_both();
+    tick(40);
+    start_status = 32'h0;
+
+    // steps 0 to 17 span the two pclk cycles before the handshake, and the later ones reach the core's decision.
+    // A BIST begun by the request would hold ls_req_ready low through the 600-cycle watch.
+    for (int step = 0; step < 24; step++) begin
+      if (step > 0)
+        core_reset_quiet($sformatf("START step %0d", step));
+      wait_unlocked($sformatf("START step %0d", step));
+      start_meets_store(step, {26'(9200 + step), 8'(30 + step)}, 600, 100, $sformatf("START step %0d", step),
+                        outcome);
+      counts[outcome]++;
+    end
+    $display("FIGURE start_before_access_bist_runs %0d", counts[START_RAN]);
+    $display("FIGURE start_before_access_refused %0d", counts[START_REFUSED]);
+    $display("FIGURE start_before_access_answered %0d", counts[START_ANSWERED]);
+    finish_test();
+  endtask
+
+  task automatic test_way_off_after_access();
+    bit [3:0]  expected;
+    bit [33:0] line;
+    longint    handshake;
+    longint    setup_cycle;
+    real       handshake_ns;
+    bit        error;
+    int        tag;
+
+    cycle_limit = 30000;
+    l2.fill_delay_min = 0;
+    l2.fill_delay_max = 0;
+    for (int round = 0; round < 2; round++) begin
+      string what = round == 0 ? "WAY_OFF after the first access, 0x1 pending" : "WAY_OFF after the first access";
+      expected = round == 0 ? 4'h1 : 4'h0;
+      line = {26'(9400 + round), 8'(60 + round)};
+      reset_both();
+      tick(40);
+      apb_expect(REG_STATUS, 32'h0, STATUS_LOCKED, {what, ": LOCKED after power-on"});
+      if (round == 0)
+        write_way_off(4'h1, 1'b0);
+      store_meets_write(-1, line, REG_WAY_OFF, 32'h3, tag, handshake, setup_cycle, handshake_ns, error);
+      ready_watch = 1'b0;
+      wait_accepted(tag, what);
+      if (model.tag_accept_cycle[tag] != handshake)
+        bench_fail($sformatf("bench: %s: store accepted at cycle %0d, planned for %0d", what,
+                             model.tag_accept_cycle[tag], handshake));
+      $display("%s: pslverr %0d", what, error);
+      void'(issue(load({line, 6'd8})));
+      wait_idle(what);
+      core_reset_quiet(what);
+      repeat (4)
+        @(posedge pclk);
+      if (model.way_off != expected)
+        bench_fail($sformatf("bench: %s: model expects ways %b off, the case expects %b", what, model.way_off,
+                             expected));
+      apb_expect(REG_WAY_OFF, 32'(expected), 32'hffff_ffff, {what, ": WAY_OFF after the next sweep"});
+    end
+    finish_test();
+  endtask
+
+  function automatic bit [3:0] other_mask(bit [3:0] mask);
+    return (mask ^ 4'h9) == 4'hf ? mask ^ 4'h5 : mask ^ 4'h9;
+  endfunction
+
+  // rst_n falls 0.1 ns before the rising edge of pclk that begins a WAY_OFF write's setup phase. It rises as in
+  // core_reset_pulse when release_cycle is negative, else 0.3 ns after the rising edge of clk of that cycle.
+  task automatic reset_meets_way_off(realtime setup_edge, longint release_cycle, bit [3:0] mask, string what);
+    bit [31:0] rdata;
+    bit        error;
+
+    fork
+      begin
+        #(setup_edge - 0.1 - $realtime);
+        rst_n = 1'b0;
+        if (release_cycle < 0) begin
+          tick(4);
+          @(posedge clk);
+          random_phase();
+        end else begin
+          while (cycle < release_cycle - 1)
+            tick();
+          @(posedge clk);
+          #0.3;
+        end
+        rst_n = 1'b1;
+      end
+      apb_transfer_at(setup_edge, 1'b1, REG_WAY_OFF, 32'(mask), rdata, error);
+    join
+    wait_ready(what);
+    $display("%s: pslverr %0d", what, error);
+  endtask
+
+  // the mask after the sweep, and again after one more core reset, which takes a value left pending
+  // the mask in force after the sweep, then the pending value taken at one more core reset
+  task automatic expect_way_off_pending(bit [3:0] in_force, bit [3:0] pending, string what);
+    repeat (4)
+      @(posedge pclk);
+    apb_expect(REG_WAY_OFF, 32'(in_force), 32'hffff_ffff, {what, ": WAY_OFF after the sweep"});
+    core_reset_quiet(what);
+    if (model.way_off != pending)
+      bench_fail($sformatf("bench: %s: model expects ways %b off, the case expects %b", what, model.way_off, pending));
+    repeat (4)
+      @(posedge pclk);
+    apb_expect(REG_WAY_OFF, 32'(pending), 32'hffff_ffff, {what, ": written value after one more core reset"});
+  endtask
+
+  // either outcome, the same at both reads; the model follows the one that occurred
+  task automatic expect_way_off_either(bit [3:0] in_force, bit [3:0] pending, string what);
+    bit [31:0] data;
+    repeat (4)
+      @(posedge pclk);
+    apb_expect(REG_WAY_OFF, 32'(in_force), 32'hffff_ffff, {what, ": WAY_OFF after the sweep"});
+    core_reset_quiet(what);
+    repeat (4)
+      @(posedge pclk);
+    apb_read(REG_WAY_OFF, data);
+    if (data != 32'(in_force) && data != 32'(pending))
+      bench_fail($sformatf("%s: WAY_OFF reads 0x%08h after one more core reset, expected 0x%0h or 0x%0h", what, data,
+                           in_force, pending));
+    if (data == 32'(pending)) begin
+      way_off_pending = pending;
+      way_off_requested = 1'b1;
+      model.way_off = pending;
+      $display("%s: written value pending", what);
+    end else begin
+      $display("%s: no effect", what);
+    end
+  endtask
+
+  task automatic expect_way_off_twice(bit [3:0] expected, string what);
+    if (model.way_off != expected)
+      bench_fail($sformatf("bench: %s: model expects ways %b off, the case expects %b", what, model.way_off, expected));
+    repeat (4)
+      @(posedge pclk);
+    apb_expect(REG_WAY_OFF, 32'(expected), 32'hffff_ffff, {what, ": WAY_OFF after the sweep"});
+    core_reset_quiet(what);
+    repeat (4)
+      @(posedge pclk);
+    apb_expect(REG_WAY_OFF, 32'(expected), 32'hffff_ffff, {what, ": WAY_OFF after one more core reset"});
+  endtask
+
+  task automatic test_way_off_at_reset();
+    bit [3:0] pendings[$] = '{4'h4, 4'h1, 4'h6, 4'h8, 4'h2};
+    int       edges[$] = '{2, 2, 2, 2, 2, 2, 3, 3, 2, 2, 2, 2, 0};
+    int       offsets[$] = '{-16, -8, -4, -2, -1, 0, -4, 0, 2, 4, 6, 12, 0};
+    bit [3:0] expected;
+    bit [3:0] written;
+    longint   ready_gap;
+    longint   release_to_sweep;
+    longint   release_cycle;
+    longint   decision_cycle;
+    realtime  setup_edge;
+    realtime  target;
+    string    what;
+
+    cycle_limit = 80000;
+    reset_both();
+    tick(40);
+    if (!probe_bound) begin
+      bench_fail("the sweep position comes from the probe, which is not bound into l1d");
+      finish_run();
+    end
+
+    // pclk at 10 ns, with and without a pending value
+    for (int round = 0; round < 2; round++) begin
+      what = round == 0 ? "WAY_OFF at the core reset" : "WAY_OFF at the core reset, 0x2 pending";
+      wait_unlocked(what);
+      if (round == 1)
+        write_way_off(4'h2, 1'b0);
+      expected = round == 0 ? 4'h0 : 4'h2;
+      setup_edge = pclk_edge_with_lead(0.15, 0.95);
+      reset_meets_way_off(setup_edge, -1, 4'h8, what);
+      expect_way_off_twice(expected, what);
+    end
+
+    // cycles from the release of rst_n to the last cycle of the sweep
+    tick();
+    rst_n = 1'b0;
+    tick(4);
+    @(posedge clk);
+    #0.3;
+    rst_n = 1'b1;
+    release_cycle = longint'(cycle);
+    wait_ready("sweep timing");
+    release_to_sweep = sweep_last_cycle - release_cycle;
+
+    // pclk at 200 ns. The write's second or third rising edge of pclk (the first in the access phase, or the
+    // one that ends the transfer) falls at the given offset from the last cycle of the sweep. The last trial
+    // releases rst_n as a normal core reset does, which ends the sweep inside the access phase.
+    foreach (edges[k]) begin
+      if (edges[k] == 0)
+        what = "WAY_OFF at the core reset, pclk 200 ns, normal reset";
+      else
+        what = $sformatf("WAY_OFF at the core reset, pclk 200 ns, edge %0d at sweep end %0d", edges[k], offsets[k]);
+      wait_unlocked(what);
+      expected = model.way_off;
+      if (k % 2 == 0) begin
+        write_way_off(pendings[k / 2 % pendings.size()], 1'b0);
+        expected = pendings[k / 2 % pendings.size()];
+      end
+      set_pclk_half(100.0);
+      tick();
+      setup_edge = pclk_edge_with_lead(0.15, 0.95);
+      target = setup_edge + 2 * 2.0 * pclk_half_ns;
+      decision_cycle = clk_cycle_at(target - clk_lead(target));
+      release_cycle = -1;
+      if (edges[k] != 0) begin
+        target = setup_edge + edges[k] * 2.0 * pclk_half_ns;
+        release_cycle = clk_cycle_at(target - clk_lead(target)) - offsets[k] - release_to_sweep;
+      end
+      written = other_mask(expected);
+      reset_meets_way_off(setup_edge, release_cycle, written, what);
+      ready_gap = longint'(core.first_ready_cycle) - decision_cycle;
+      $display("%s: first access-phase edge of pclk %0d cycles after the last sweep cycle, %0d before ls_req_ready rose",
+               what, decision_cycle - sweep_last_cycle, ready_gap);
+      set_pclk_half(5.0);
+
+      // a write decided once the core is unlocked counts as made after the sweep and is pending; one decided in
+      // the sweep or the credit grants has no effect, and the cycles between may go either way
+      if (ready_gap <= 0) begin
+        way_off_pending = written;
+        way_off_requested = 1'b1;
+        expect_way_off_pending(expected, written, what);
+      end else if (ready_gap >= 6) begin
+        expect_way_off_twice(expected, what);
+      end else begin
+        expect_way_off_either(expected, written, what);
+      end
+    end
+    finish_test();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2859,9 +3328,17 @@
       "ways_off":   test_ways_off();
       "way_off_refused": test_way_off_refused();
       "way_off_ctrl": test_way_off_ctrl();
+      "way_off_regs": begin
+        test_way_off_refused(1'b0);
+        test_way_off_ctrl();
+      end
       "way_off_presetn": test_way_off_presetn();
       "way_off_reset_order": test_way_off_reset_order();
       "virus_way_off": test_virus(4'h4);
+      "start_after_access": test_start_after_access();
+      "start_before_access": test_start_before_access();
+      "way_off_after_access": test_way_off_after_access();
+      "way_off_at_reset": test_way_off_at_reset();
       default: begin
         bench_fail($sformatf("unknown test %s", test_name));
         finish_run();
diff -ruN v11/tb/run.sh v12/tb/run.sh
--- v11/tb/run.sh	2026-12-25 03:44:18.726931363 +0000
+++ v12/tb/run.sh	2026-12-25 05:44:49.801707499 +0000
@@ -18,7 +18,7 @@
   exit 1
 fi
 
-runs=${L1D_TB_RUNS:-"virus hits replay stores evict invalidate credits drain random:1 reset_core reset_apb bist m1 m2 m3 p2 invalidate_overlap victim predictor_reset p1 p3 p4 p5 fill_slot p2_terms bist_fault repair_data repair_tag ways_off way_off_refused way_off_ctrl way_off_presetn way_off_reset_order virus_way_off"}
+runs=${L1D_TB_RUNS:-"virus hits replay stores evict invalidate credits drain random:1 reset_core reset_apb bist m1 m2 m3 p2 invalidate_overlap victim predictor_reset p1 p3 p4 p5 fill_slot p2_terms bist_fault repair_data repair_tag ways_off way_off_refused way_off_ctrl way_off_presetn way_off_reset_order virus_way_off way_off_regs start_after_access start_before_access way_off_after_access way_off_at_reset"}
 # runs that fail and are listed as misses, each with its reason; a listed run
 # that passes is an error, so that its row goes
 listed() {
