`timescale 1ns/100fs

module xprop_tb;

  localparam realtime CLK_PERIOD = 1.111ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         ls_req_valid = 1'b0;
  logic         ls_req_store = 1'b0;
  logic [1:0]   ls_req_size = '0;
  logic         ls_req_signed = 1'b0;
  logic [11:0]  ls_req_offset = '0;
  logic [10:2]  ls_req_pc = '0;
  logic [3:0]   ls_req_id = '0;
  logic [63:0]  ls_req_wdata = '0;
  logic         ls_resp_ready = 1'b1;
  logic         tlb_valid = 1'b0;
  logic [27:0]  tlb_ppn = '0;
  logic         tlb_fault = 1'b0;
  logic         l2_req_credit = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic [255:0] l2_fill_data = '0;
  logic         l2_fill_id = 1'b0;
  logic         l2_fill_beat = 1'b0;
  logic         l2_evict_credit = 1'b0;
  logic         l2_inv_valid = 1'b0;
  logic [33:0]  l2_inv_addr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         ls_req_ready;
  logic         ls_resp_valid;
  logic [3:0]   ls_resp_id;
  logic [63:0]  ls_resp_data;
  logic         ls_resp_fault;
  logic         tlb_ready;
  logic         l2_req_valid;
  logic [39:0]  l2_req_payload;
  logic         l2_fill_credit;
  logic         l2_evict_valid;
  logic [33:0]  l2_evict_addr;
  logic         l2_evict_beat;
  logic [255:0] l2_evict_data;
  logic         l2_inv_credit;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  l1d dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  int cycle = 0;
  int release_cycle = -1;
  always @(posedge clk)
    cycle <= cycle + 1;

  // control outputs, and the fields that are read only with their valid
  localparam int CONTROLS = 13;
  string names [CONTROLS] = '{"ls_req_ready", "ls_resp_valid", "tlb_ready", "l2_req_valid", "l2_fill_credit",
                              "l2_evict_valid", "l2_inv_credit", "apb_pready", "apb_pslverr", "scan_out",
                              "ls_resp_id", "ls_resp_fault", "l2_evict_beat"};
  logic [15:0] controls [CONTROLS];
  logic        qualifiers [CONTROLS];
  assign controls = '{16'(ls_req_ready), 16'(ls_resp_valid), 16'(tlb_ready), 16'(l2_req_valid),
                      16'(l2_fill_credit), 16'(l2_evict_valid), 16'(l2_inv_credit), 16'(apb_pready),
                      16'(apb_pslverr), scan_out, 16'(ls_resp_id), 16'(ls_resp_fault), 16'(l2_evict_beat)};
  assign qualifiers = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
                        ls_resp_valid, ls_resp_valid, l2_evict_valid};

  bit checking = 1'b0;
  int unknown_count [CONTROLS];
  int idle_unknown_count [CONTROLS];
  int first_cycle [CONTROLS];
  int samples = 0;
  int failures = 0;

  // a field is checked whenever its valid is high or unknown
  task automatic sample();
    if (!checking)
      return;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (!$isunknown(controls[i]))
        continue;
      if (qualifiers[i] === 1'b0) begin
        idle_unknown_count[i]++;
        continue;
      end
      if (unknown_count[i] == 0) begin
        first_cycle[i] = cycle;
        $display("%t  cycle %0d: %s is %b", $realtime, cycle, names[i], controls[i]);
      end
      unknown_count[i]++;
    end
  endtask

  always @(negedge clk)
    sample();
  always @(negedge pclk)
    sample();

  // l2 credits, fills and writebacks
  int fill_credits = 0;
  int request_credits_owed = 0;
  int evict_credits_owed = 0;
  int responses = 0;
  logic [39:0] requests [$];

  always @(posedge clk) begin
    if (l2_fill_credit === 1'b1)
      fill_credits++;
    if (l2_req_valid === 1'b1) begin
      requests.push_back(l2_req_payload);
      request_credits_owed++;
    end
    if (l2_evict_valid === 1'b1)
      evict_credits_owed++;
    if (ls_resp_valid === 1'b1 && ls_resp_ready)
      responses++;
  end

  // one credit a cycle on each channel, the initial grant included
  always @(negedge clk) begin
    l2_req_credit = request_credits_owed > 0;
    l2_evict_credit = evict_credits_owed > 0;
    if (request_credits_owed > 0)
      request_credits_owed--;
    if (evict_credits_owed > 0)
      evict_credits_owed--;
  end

  // fills answer the requests in order, beat 1 first, eight cycles later
  logic [39:0] request;
  initial begin
    forever begin
      @(negedge clk);
      if (requests.size() > 0) begin
        request = requests.pop_front();
        repeat (8) @(negedge clk);
        for (int beat = 1; beat >= 0; beat--) begin
          while (fill_credits == 0)
            @(negedge clk);
          fill_credits--;
          l2_fill_valid = 1'b1;
          l2_fill_id = request[34];
          l2_fill_beat = beat[0];
          l2_fill_data = {8{request[31:0] ^ 32'(beat)}};
          @(negedge clk);
          l2_fill_valid = 1'b0;
        end
      end
    end
  end

  // load-store unit
  bit stuck = 1'b0;

  task automatic access(input logic store, input logic [1:0] size, input logic [11:0] offset,
                        input logic [8:0] pc, input logic [3:0] id, input logic [27:0] ppn,
                        input logic fault);
    int start = cycle;
    int answered = responses;
    if (stuck)
      return;
    @(negedge clk);
    ls_req_valid = 1'b1;
    ls_req_store = store;
    ls_req_size = size;
    ls_req_offset = offset;
    ls_req_pc = pc;
    ls_req_id = id;
    ls_req_wdata = {2{32'hc0de_0000 | 32'(id)}};
    do begin
      @(posedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        $display("%t  cycle %0d: access %0d was never accepted", $realtime, cycle, id);
        stuck = 1'b1;
        ls_req_valid = 1'b0;
        return;
      end
    end while (ls_req_ready !== 1'b1);
    @(negedge clk);
    $display("%t  cycle %0d: access %0d accepted", $realtime, cycle, id);
    ls_req_valid = 1'b0;
    tlb_valid = 1'b1;
    tlb_ppn = ppn;
    tlb_fault = fault;
    do
      @(posedge clk);
    while (tlb_ready !== 1'b1 && cycle - start <= TIMEOUT_CYCLES);
    @(negedge clk);
    tlb_valid = 1'b0;
    while (responses == answered && cycle - start <= TIMEOUT_CYCLES)
      @(negedge clk);
    if (responses == answered) begin
      $display("%t  cycle %0d: access %0d got no response", $realtime, cycle, id);
      stuck = 1'b1;
      return;
    end
    $display("%t  cycle %0d: access %0d answered after %0d cycles", $realtime, cycle, id, cycle - start);
  endtask

  // apb transfers
  task automatic apb_transfer(input logic write, input logic [11:0] address);
    int start = cycle;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1 && cycle - start <= TIMEOUT_CYCLES);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (cycle - start > TIMEOUT_CYCLES) begin
      $display("%t  cycle %0d: apb transfer to %h was never completed", $realtime, cycle, address);
      stuck = 1'b1;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      idle_unknown_count[i] = 0;
    end

    // Both resets fall from unknown before the first clock edge, so that the
    // synchronizers clear at once. With their outputs unknown at an edge, an if
    // takes its else branch and gives a register without a reset a known value.
    #0.1ns;
    rst_n = 1'b0;
    presetn = 1'b0;

    // check once each clock has seen its reset twice
    repeat (2) @(posedge pclk);
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("%t  cycle %0d: both resets asserted, checking from here", $realtime, cycle);

    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("%t  cycle %0d: both resets released", $realtime, cycle);

    // idle, then the l2's initial credits
    repeat (IDLE_CYCLES) @(posedge clk);
    request_credits_owed += 4;
    evict_credits_owed += 4;

    // registers
    apb_transfer(1'b0, 12'h000);
    apb_transfer(1'b0, 12'h008);
    apb_transfer(1'b1, 12'h000);

    // a miss, a store to the same line, a load of the stored word, a
    // misaligned load, a translation fault and a wrong color
    access(1'b0, 2'd3, 12'h040, 9'h005, 4'd1, 28'h0001234, 1'b0);
    access(1'b1, 2'd2, 12'h044, 9'h006, 4'd2, 28'h0001234, 1'b0);
    access(1'b0, 2'd2, 12'h044, 9'h007, 4'd3, 28'h0001234, 1'b0);
    access(1'b0, 2'd3, 12'h041, 9'h008, 4'd4, 28'h0001234, 1'b0);
    access(1'b0, 2'd3, 12'h080, 9'h009, 4'd5, 28'h0005678, 1'b1);
    access(1'b0, 2'd3, 12'h040, 9'h005, 4'd6, 28'h0001236, 1'b0);
    repeat (100) @(negedge clk);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i]) begin
        failures++;
        $display("%-15s unknown in %0d samples, first at cycle %0d (release at %0d)", names[i],
                 unknown_count[i], first_cycle[i], release_cycle);
      end else begin
        $display("%-15s known", names[i]);
      end
      if (idle_unknown_count[i])
        $display("%-15s unknown while its valid was low in %0d samples, not counted", names[i],
                 idle_unknown_count[i]);
    end
    $display("%0d clk cycles, %0d after release, %0d samples, %0d responses", cycle, cycle - release_cycle,
             samples, responses);
    if (stuck)
      $display("the stimulus did not complete");
    if (failures || stuck)
      $display("XPROP FAIL %0d control outputs unknown", failures);
    else
      $display("XPROP PASS %0d control outputs known", CONTROLS);
    $finish;
  end

endmodule
