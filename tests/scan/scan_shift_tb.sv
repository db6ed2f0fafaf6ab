`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 160;
  localparam time PERIOD = 10ns;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  int lengths [CHAINS];
  int inverted [CHAINS];
  int on_pclk [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];
  int longest = 0;
  string clock_names [2] = '{"clk", "pclk"};
  int failures = 0;

  l1d dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ls_req_valid    (1'b0),
    .ls_req_ready    (),
    .ls_req_store    (1'b0),
    .ls_req_size     (2'd0),
    .ls_req_signed   (1'b0),
    .ls_req_offset   (12'd0),
    .ls_req_pc       (9'd0),
    .ls_req_id       (4'd0),
    .ls_req_wdata    (64'd0),
    .ls_resp_valid   (),
    .ls_resp_ready   (1'b0),
    .ls_resp_id      (),
    .ls_resp_data    (),
    .ls_resp_fault   (),
    .tlb_valid       (1'b0),
    .tlb_ready       (),
    .tlb_ppn         (28'd0),
    .tlb_fault       (1'b0),
    .l2_req_valid    (),
    .l2_req_payload  (),
    .l2_req_credit   (1'b0),
    .l2_fill_valid   (1'b0),
    .l2_fill_data    (256'd0),
    .l2_fill_id      (1'b0),
    .l2_fill_beat    (1'b0),
    .l2_fill_credit  (),
    .l2_evict_valid  (),
    .l2_evict_addr   (),
    .l2_evict_beat   (),
    .l2_evict_data   (),
    .l2_evict_credit (1'b0),
    .l2_inv_valid    (1'b0),
    .l2_inv_addr     (34'd0),
    .l2_inv_credit   (),
    .pclk            (pclk),
    .presetn         (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // 0011 0101 eight times, then a run of ones and a run of zeros
  function automatic logic pattern(int position);
    int index = position % PATTERN_BITS;
    logic [7:0] byte_pattern = 8'b0011_0101;
    if (index < 64)
      return byte_pattern[7 - index % 8];
    return index < 112;
  endfunction

  // pclk is offset from clk because the two clocks are asynchronous
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #3ns;
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // The bit driven before edge k is pattern(k - 1). After n rising edges, a
  // chain of length L shows the bit taken at edge n - L + 1, and nothing known
  // before L edges.
  task automatic shift(input int domain);
    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      if (domain)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (on_pclk[i] != domain)
          continue;
        if (edges < lengths[i]) begin
          if (!$isunknown(scan_out[i]))
            early[i]++;
        end else begin
          checked[i]++;
          if (scan_out[i] !== (pattern(edges - lengths[i]) ^ inverted[i][0])) begin
            if (mismatches[i] == 0)
              first_bad[i] = edges;
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern(edges);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int length;
      int inversion;
      int clock;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", i), inversion)
          || !$value$plusargs($sformatf("pclk%0d=%%d", i), clock)) begin
        $display("SCAN FAIL chain %0d has no length, inversion or clock given", i);
        $finish;
      end
      lengths[i] = length;
      inverted[i] = inversion;
      on_pclk[i] = clock;
      longest = lengths[i] > longest ? lengths[i] : longest;
      checked[i] = 0;
      mismatches[i] = 0;
      early[i] = 0;
      first_bad[i] = -1;
    end

    scan_in = {CHAINS{pattern(0)}};
    fork
      shift(0);
      shift(1);
    join

    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] || early[i] || checked[i] < PATTERN_BITS)
        failures++;
      $display("chain %2d  clock %-4s  length %4d  inverted %0d  bits checked %4d  mismatches %4d  known early %0d",
               i, clock_names[on_pclk[i]], lengths[i], inverted[i], checked[i], mismatches[i], early[i]);
      if (mismatches[i])
        $display("chain %2d  first mismatch after %0d edges", i, first_bad[i]);
    end
    if (failures)
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
