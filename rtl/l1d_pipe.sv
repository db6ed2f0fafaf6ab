module l1d_pipe #(
  parameter int STORE_BUFFER_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         core_locked,

  // load-store request
  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic         ls_req_store,
  input  logic [1:0]   ls_req_size,
  input  logic         ls_req_signed,
  input  logic [11:0]  ls_req_offset,
  input  logic [8:0]   ls_req_pc,
  input  logic [3:0]   ls_req_id,
  input  logic [63:0]  ls_req_wdata,
  input  logic [1:0]   predicted_color,

  // response
  output logic         ls_resp_valid,
  input  logic         ls_resp_ready,
  output logic [3:0]   ls_resp_id,
  output logic [63:0]  ls_resp_data,
  output logic         ls_resp_fault,

  // tlb
  input  logic         tlb_valid,
  output logic         tlb_ready,
  input  logic [27:0]  tlb_ppn,
  input  logic         tlb_fault,

  // predictor training
  output logic         train_valid,
  output logic [8:0]   train_index,
  output logic [1:0]   train_color,
  output logic         predictor_clear,
  output logic [7:0]   predictor_clear_pair,

  // macro control, S1
  output logic [3:0]   tag_ce,
  output logic [3:0]   tag_we,
  output logic [7:0]   tag_addr,
  output logic [31:0]  tag_wdata,
  output logic [7:0]   data_ce,
  output logic [7:0]   data_we,
  output logic [7:0]   data_addr_half0,
  output logic [7:0]   data_addr_half1,

  // bist
  input  logic         bist_start,
  input  logic         bist_busy,
  input  logic [7:0]   bist_addr,
  input  logic         bist_we,
  input  logic         bist_wbit,

  // tag match, S2
  output logic [25:0]  s2_tag,
  output logic [7:0]   s2_set,
  output logic         s2_lookup,
  output logic         s2_evict,
  output logic [1:0]   s2_evict_way,
  input  logic         tag_hit,
  input  logic [1:0]   tag_hit_way,
  input  logic         tag_hit_writable,
  input  logic         tag_hit_dirty,
  output logic [3:0]   way_blocked,
  input  logic         victim_found,
  input  logic [1:0]   victim_way,
  input  logic         victim_valid,
  input  logic         victim_dirty,
  input  logic [25:0]  victim_tag,
  output logic         state_update,
  output logic         state_touch,
  output logic         state_dirty_set,
  output logic         state_dirty_clear,
  output logic         state_clear,
  output logic [1:0]   state_way,

  // way muxes and load alignment
  output logic [1:0]   s2_read_half,
  output logic         s3_half,
  output logic [1:0]   s3_word,
  output logic [2:0]   s3_byte,
  output logic         s3_zero,
  output logic         s3_forward,
  output logic [1:0]   s3_size,
  output logic         s3_signed,
  input  logic [63:0]  s4_data,

  // store buffer
  output logic [33:0]  s2_line,
  output logic         s2_half,
  output logic         s2_store_write,
  input  logic         sb_match_urgent,
  input  logic [3:0]   sb_set_ways,
  input  logic [4:0]   sb_used,
  input  logic         sb_urgent_pending,
  output logic         sb_write,
  output logic [1:0]   sb_write_way,
  output logic         sb_urgent_set,
  output logic [63:0]  s3_wdata,
  output logic [7:0]   s3_byte_enable,
  output logic         access_half,
  output logic [1:0]   drain_half_free,
  output logic         drain_cancel,
  input  logic         drain_valid,
  input  logic         drain_force,
  input  logic [7:0]   drain_set,
  input  logic [1:0]   drain_way,
  input  logic         drain_half,

  // l2 link: start-up
  output logic         link_start,
  input  logic         link_ready,

  // l2 link: line state seen by S2
  input  logic [1:0]   fill_match,
  input  logic [1:0]   victim_match,
  input  logic [1:0]   evict_match,
  input  logic         inv_match,
  input  logic [3:0]   way_reserved,
  input  logic         fill_available,
  input  logic         fill_alloc_id,
  output logic         miss_alloc,
  output logic         miss_store,
  output logic [1:0]   miss_way,
  output logic         miss_victim,
  output logic         miss_victim_dirty,
  output logic [25:0]  miss_victim_tag,

  // l2 link: wake-up state of parked accesses
  input  logic [1:0]   fill_busy,
  input  logic [1:0]   victim_pending,
  input  logic [1:0]   evict_busy,
  input  logic         inv_busy,

  // l2 link: slot owners
  output logic         next_slot_free,
  input  logic         fill_write_req,
  input  logic         fill_write_slot,
  input  logic [1:0]   fill_write_way,
  input  logic [7:0]   fill_write_set,
  input  logic [31:0]  fill_write_tag,
  output logic         fill_write_grant,
  input  logic         evict_req,
  input  logic [1:0]   evict_way,
  input  logic [7:0]   evict_set,
  input  logic         evict_dirty,
  output logic         evict_grant,
  input  logic         lookup_req,
  input  logic [33:0]  lookup_line,
  output logic         lookup_grant,
  output logic         lookup_done,
  output logic         lookup_hit,
  output logic [1:0]   lookup_way,
  output logic         lookup_dirty,
  output logic         evict_captured
);

  localparam int WINDOW = 3;
  localparam int PARK = 8;
  localparam int RESPONSES = 6;
  localparam int BODY = RESPONSES - 1;

  localparam logic [1:0] PHASE_SWEEP = 2'd0;
  localparam logic [1:0] PHASE_LINK  = 2'd1;
  localparam logic [1:0] PHASE_RUN   = 2'd2;

  // reasons a parked access waits, with a buffer index in bit 0
  localparam logic [2:0] WAIT_LINE      = 3'd0;
  localparam logic [2:0] WAIT_FILL      = 3'd1;
  localparam logic [2:0] WAIT_VICTIM    = 3'd2;
  localparam logic [2:0] WAIT_EVICT     = 3'd3;
  localparam logic [2:0] WAIT_INV       = 3'd4;
  localparam logic [2:0] WAIT_FILL_FREE = 3'd5;
  localparam logic [2:0] WAIT_WAYS      = 3'd6;

  function automatic logic [1:0] window_next(input logic [1:0] slot);
    window_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [2:0] body_next(input logic [2:0] slot);
    body_next = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic misaligned(input logic [1:0] size, input logic [2:0] offset);
    case (size)
      2'd0: misaligned = 1'b0;
      2'd1: misaligned = offset[0];
      2'd2: misaligned = |offset[1:0];
      default: misaligned = |offset[2:0];
    endcase
  endfunction

  function automatic logic [7:0] byte_enable(input logic [1:0] size, input logic [2:0] offset);
    case (size)
      2'd0: byte_enable = 8'b0000_0001 << offset;
      2'd1: byte_enable = 8'b0000_0011 << offset;
      2'd2: byte_enable = 8'b0000_1111 << offset;
      default: byte_enable = 8'b1111_1111;
    endcase
  endfunction

  function automatic logic [7:0] half_macros(input logic half);
    half_macros = half ? 8'b1010_1010 : 8'b0101_0101;
  endfunction

  function automatic logic [7:0] way_macros(input logic [1:0] way);
    way_macros = 8'b0000_0011 << {way, 1'b0};
  endfunction

  function automatic logic [3:0] way_onehot(input logic [1:0] way);
    way_onehot = 4'b0001 << way;
  endfunction

  // declarations

  logic [1:0]  phase;
  logic [7:0]  sweep_count;
  logic        running;
  logic        accessed;

  logic        ready_q;
  logic        tlb_ready_q;
  logic        accept;
  logic        tlb_fire;

  logic [WINDOW-1:0] win_valid;
  logic [WINDOW-1:0] win_pending;
  logic [WINDOW-1:0] win_tried;
  logic [WINDOW-1:0] win_ppn_valid;
  logic [WINDOW-1:0] win_valid_base;
  logic [WINDOW-1:0] win_pending_base;
  logic [WINDOW-1:0] win_tried_base;
  logic [WINDOW-1:0] win_valid_next;
  logic [WINDOW-1:0] win_pending_next;
  logic [WINDOW-1:0] win_tried_next;
  logic [WINDOW-1:0] win_ppn_valid_next;
  logic [WINDOW-1:0] win_waiting;
  logic [1:0]  win_head;
  logic [1:0]  win_issue;
  logic [1:0]  win_tlb;
  logic [1:0]  win_tail;
  logic [1:0]  win_head_next;
  logic [1:0]  win_issue_next;
  logic [1:0]  win_tlb_next;
  logic [1:0]  win_tail_next;
  logic [1:0]  win_count;
  logic [1:0]  win_count_base;
  logic        issue_next_ready;

  logic        win_store [WINDOW];
  logic [1:0]  win_size [WINDOW];
  logic        win_signed [WINDOW];
  logic [11:0] win_offset [WINDOW];
  logic [8:0]  win_pc [WINDOW];
  logic [3:0]  win_id [WINDOW];
  logic [63:0] win_wdata [WINDOW];
  logic [1:0]  win_color [WINDOW];
  logic [27:0] win_ppn [WINDOW];
  logic        win_fault [WINDOW];

  logic        issue_ready;
  logic [1:0]  issue_color;
  logic        issue_half;
  logic        tlb_capture;
  logic        s2_ppn_valid_kept;
  logic [27:0] s2_ppn_kept;
  logic        s2_fault_kept;

  logic        s2_window;
  logic        s2_reissue;
  logic        s2_fill;
  logic        s2_lookup_op;
  logic        s2_sweep;
  logic        s2_ppn_valid;
  logic [27:0] s2_ppn;
  logic        s2_fault;
  logic        s2_misaligned;
  logic [1:0]  s2_color;
  logic [11:0] s2_offset;
  logic        s2_store;
  logic [1:0]  s2_size;
  logic        s2_signed;
  logic [3:0]  s2_id;
  logic [63:0] s2_wdata;
  logic [8:0]  s2_pc;
  logic        s2_trained;
  logic [1:0]  s2_way;
  logic        s2_evict_dirty;

  logic        s2_nofetch;
  logic        s2_stall;
  logic        owner_request;
  logic        owner_waiting;
  logic        replay;
  logic        recirculate;
  logic        drop;
  logic        take;
  logic        live;
  logic        window_done;
  logic [7:0]  replay_set;

  logic        slot_window;
  logic        slot_open;
  logic        slot_fill;
  logic        slot_evict;
  logic        slot_lookup;
  logic        slot_reissue;
  logic        grant_window;
  logic        grant_reissue;
  logic [1:0]  uses_half;

  logic [7:0]  plan_set;
  logic [3:0]  plan_tag_ce;
  logic [3:0]  plan_tag_we;
  logic [31:0] plan_tag_wdata;
  logic [7:0]  plan_data_ce;
  logic [7:0]  plan_data_we;
  logic [7:0]  drain_macro;
  logic [1:0]  read_half_next;

  logic [PARK-1:0] park_valid;
  logic [2:0]  park_head;
  logic [2:0]  park_tail;
  logic [3:0]  park_count;
  logic [3:0]  park_count_next;
  logic        reissue_busy;
  logic [27:0] park_ppn [PARK];
  logic [11:0] park_offset [PARK];
  logic        park_store [PARK];
  logic [1:0]  park_size [PARK];
  logic        park_signed [PARK];
  logic [3:0]  park_id [PARK];
  logic [63:0] park_wdata [PARK];
  logic        park_fault [PARK];
  logic [3:0]  park_reason [PARK];
  logic [PARK-1:0] park_line_match;
  logic [3:0]  head_reason;
  logic        head_wake;
  logic        reissue_ready;
  logic        head_half;

  logic        line_parked;
  logic        park_now;
  logic [3:0]  park_reason_now;
  logic        park_push;
  logic        park_pop;
  logic        respond;
  logic        respond_load;
  logic        store_write;
  logic        head_store_ok;
  logic        allocate;
  logic        early_decided;
  logic        early_park;
  logic [3:0]  early_reason;
  logic        fetch_ok;
  logic [3:0]  fetch_reason;
  logic        hit_store_ok;
  logic        hit_park;
  logic [3:0]  hit_reason;
  logic        hit_allocate;
  logic [3:0]  miss_reason;
  logic        miss_allocate;
  logic        decide;

  logic [2:0]  resp_count;
  logic [2:0]  resp_count_kept;
  logic [3:0]  resp_claim;
  logic [WINDOW-1:0] win_store_base;
  logic [1:0]  win_stores_base;
  logic        reissue_store_next;
  logic [5:0]  sb_claim_next;
  logic        sb_room_next;
  logic        sb_room_reissue;
  logic [4:0]  owner_open;
  logic        owner_any;
  logic        owner_many;
  logic        announce;
  logic        ready_kept;

  logic        s3_valid;
  logic [3:0]  s3_id;
  logic        s3_fault;
  logic        s3_evict;
  logic        s4_valid;
  logic [3:0]  s4_id;
  logic        s4_fault;

  logic        resp_valid_q;
  logic [3:0]  resp_id_q;
  logic [63:0] resp_data_q;
  logic        resp_fault_q;
  logic [2:0]  body_head;
  logic [2:0]  body_tail;
  logic [2:0]  body_count;
  logic [3:0]  body_id [BODY];
  logic [63:0] body_data [BODY];
  logic        body_fault [BODY];
  logic        resp_pop;
  logic        head_from_body;
  logic        head_from_pipe;
  logic        body_push;

  // start-up: tag sweep, credit grants, then run

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_SWEEP;
      sweep_count <= 8'd0;
    end else begin
      if (phase == PHASE_SWEEP) begin
        sweep_count <= sweep_count + 8'd1;
        if (sweep_count == 8'hff) begin
          phase <= PHASE_LINK;
        end
      end
      if (phase == PHASE_LINK && link_ready) begin
        phase <= PHASE_RUN;
      end
    end
  end

  assign link_start = phase == PHASE_LINK;

  // the predictor is cleared two entries a cycle during the tag sweep
  assign predictor_clear = phase == PHASE_SWEEP;
  assign predictor_clear_pair = sweep_count;
  assign running = (phase == PHASE_RUN) & !bist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_waiting <= 1'b0;
    end else begin
      owner_waiting <= owner_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessed <= 1'b0;
      core_locked <= 1'b1;
    end else begin
      accessed <= accessed | accept;
      core_locked <= (phase != PHASE_RUN) | accessed | accept | bist_busy;
    end
  end

  // S0: request and page-number handshakes

  assign accept = ls_req_valid & ready_q & rst_n;
  assign tlb_fire = tlb_valid & tlb_ready_q & rst_n;

  // window of accepted accesses, in request order, until they leave S2
  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    logic        request_clk;
    logic        translation_clk;
    logic        request_load;
    logic        translation_load;
    logic        store;
    logic [1:0]  size;
    logic        signed_load;
    logic [11:0] offset;
    logic [8:0]  pc;
    logic [3:0]  id;
    logic [63:0] wdata;
    logic [1:0]  color;
    logic [27:0] ppn;
    logic        fault;

    assign request_load = accept && win_tail == i;
    assign translation_load = tlb_fire && win_tlb == i;

    l1d_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (request_load),
      .test_mode (test_mode),
      .gated_clk (request_clk)
    );

    l1d_clock_gate u_translation_gate (
      .clk       (clk),
      .enable    (translation_load),
      .test_mode (test_mode),
      .gated_clk (translation_clk)
    );

    always_ff @(posedge request_clk) begin
      store <= ls_req_store;
      size <= ls_req_size;
      signed_load <= ls_req_signed;
      offset <= ls_req_offset;
      pc <= ls_req_pc;
      id <= ls_req_id;
      wdata <= ls_req_wdata;
      color <= predicted_color;
    end

    always_ff @(posedge translation_clk) begin
      ppn <= tlb_ppn;
      fault <= tlb_fault;
    end

    assign win_store[i] = store;
    assign win_size[i] = size;
    assign win_signed[i] = signed_load;
    assign win_offset[i] = offset;
    assign win_pc[i] = pc;
    assign win_id[i] = id;
    assign win_wdata[i] = wdata;
    assign win_color[i] = color;
    assign win_ppn[i] = ppn;
    assign win_fault[i] = fault;
  end

  // an access that has been issued once issues again only with its own page number
  assign issue_ready = win_pending[win_issue] & (!win_tried[win_issue] | win_ppn_valid[win_issue]);
  assign issue_color = win_ppn_valid[win_issue] ? win_ppn[win_issue][1:0] : win_color[win_issue];
  // window state after this cycle's issue, drop and retirement
  always_comb begin
    win_valid_base = win_valid;
    win_pending_base = win_pending;
    win_tried_base = win_tried;
    win_head_next = win_head;
    win_issue_next = win_issue;

    if (grant_window) begin
      win_pending_base[win_issue] = 1'b0;
      win_tried_base[win_issue] = 1'b1;
      win_issue_next = window_next(win_issue);
    end

    if (drop) begin
      win_pending_base[win_head] = 1'b1;
      win_issue_next = win_head;
    end

    if (window_done) begin
      win_valid_base[win_head] = 1'b0;
      win_head_next = window_next(win_head);
    end
  end

  // the two handshakes come last, so that the ports see only a mux in front of the registers
  always_comb begin
    win_valid_next = win_valid_base;
    win_pending_next = win_pending_base;
    win_tried_next = win_tried_base;
    win_ppn_valid_next = win_ppn_valid;
    win_tlb_next = win_tlb;
    win_tail_next = win_tail;

    if (tlb_fire) begin
      win_ppn_valid_next[win_tlb] = 1'b1;
      win_tlb_next = window_next(win_tlb);
    end

    if (accept) begin
      win_valid_next[win_tail] = 1'b1;
      win_pending_next[win_tail] = 1'b1;
      win_tried_next[win_tail] = 1'b0;
      win_ppn_valid_next[win_tail] = 1'b0;
      win_tail_next = window_next(win_tail);
    end
  end

  assign win_count = 2'(win_valid[0]) + 2'(win_valid[1]) + 2'(win_valid[2]);
  assign win_count_base = 2'(win_valid_base[0]) + 2'(win_valid_base[1]) + 2'(win_valid_base[2]);

  // half of the entry at the issue pointer, registered because the drain choice and the slot logic
  // need it early
  always_ff @(posedge clk) begin
    if (accept && win_tail == win_issue_next) begin
      issue_half <= ls_req_offset[5];
    end else begin
      issue_half <= win_offset[win_issue_next][5];
    end
  end

  // the entry that S1 would take in the next cycle, without a request or page number of this one
  assign issue_next_ready = win_pending_base[win_issue_next] & (!win_tried_base[win_issue_next] | win_ppn_valid[win_issue_next]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= '0;
      win_pending <= '0;
      win_tried <= '0;
      win_ppn_valid <= '0;
      win_head <= 2'd0;
      win_issue <= 2'd0;
      win_tlb <= 2'd0;
      win_tail <= 2'd0;
    end else begin
      win_valid <= win_valid_next;
      win_pending <= win_pending_next;
      win_tried <= win_tried_next;
      win_ppn_valid <= win_ppn_valid_next;
      win_head <= win_head_next;
      win_issue <= win_issue_next;
      win_tlb <= win_tlb_next;
      win_tail <= win_tail_next;
    end
  end

  // S1: slot owner and macro control

  // the color check, replay select and macro address form the loop that sets the clock
  assign s2_nofetch = s2_fault | s2_misaligned;
  assign replay = s2_window & s2_ppn_valid & !s2_nofetch & (s2_color != s2_ppn[1:0]);
  assign s2_stall = s2_window & !s2_ppn_valid;
  assign owner_request = fill_write_req | evict_req | lookup_req | drain_force | reissue_ready;

  // an access still waiting for its page number gives way to the cache's own operations. The
  // request is taken from a register to keep the owner logic out of the replay loop.
  assign recirculate = s2_stall & !owner_waiting;
  assign drop = s2_stall & owner_waiting;
  assign take = replay | recirculate;
  assign replay_set = {s2_ppn_valid ? s2_ppn[1:0] : s2_color, s2_offset[11:6]};

  assign slot_window = running & issue_ready & !s2_stall;
  assign slot_open = running & !slot_window & !recirculate;
  assign slot_fill = slot_open & fill_write_slot;
  assign slot_evict = slot_open & !fill_write_req & evict_req;
  assign slot_lookup = slot_open & !fill_write_req & !evict_req & lookup_req;
  assign slot_reissue = slot_open & !fill_write_req & !evict_req & !lookup_req & !drain_force & reissue_ready;

  assign grant_window = slot_window & !replay;
  assign fill_write_grant = slot_fill & !replay;
  assign evict_grant = slot_evict & !replay;
  assign lookup_grant = slot_lookup & !replay;
  assign grant_reissue = slot_reissue & !replay;

  // data macros that the planned owner leaves free for a drain
  assign head_half = park_offset[park_head][5];
  // a drain runs only beside an access to the other half or in a slot without an owner
  assign uses_half[0] = (slot_window & !issue_half) | (slot_reissue & !head_half) | slot_fill | slot_evict | slot_lookup;
  assign uses_half[1] = (slot_window & issue_half) | (slot_reissue & head_half) | slot_fill | slot_evict | slot_lookup;
  // the write buses carry fill data whenever a fill write expects the slot
  assign drain_half_free = {2{running & !recirculate & !fill_write_slot}} & ~uses_half;
  assign drain_cancel = replay;
  assign access_half = issue_half;
  assign drain_macro = drain_valid ? (8'b0000_0001 << {drain_way, drain_half}) : 8'd0;

  always_comb begin
    plan_set = 8'd0;
    plan_tag_ce = 4'd0;
    plan_tag_we = 4'd0;
    plan_tag_wdata = 32'd0;
    plan_data_ce = 8'd0;
    plan_data_we = 8'd0;
    if (bist_busy) begin
      plan_set = bist_addr;
      plan_tag_ce = 4'hf;
      plan_tag_we = {4{bist_we}};
      plan_tag_wdata = {32{bist_wbit}};
      plan_data_ce = 8'hff;
      plan_data_we = {8{bist_we}};
    end else if (phase == PHASE_SWEEP) begin
      plan_set = sweep_count;
      plan_tag_ce = 4'hf;
      plan_tag_we = 4'hf;
    end else if (slot_window) begin
      plan_set = {issue_color, win_offset[win_issue][11:6]};
      plan_tag_ce = 4'hf;
      plan_data_ce = half_macros(issue_half);
    end else if (slot_fill) begin
      plan_set = fill_write_set;
      plan_tag_ce = way_onehot(fill_write_way);
      plan_tag_we = way_onehot(fill_write_way);
      plan_tag_wdata = fill_write_tag;
      plan_data_ce = way_macros(fill_write_way);
      plan_data_we = way_macros(fill_write_way);
    end else if (slot_evict) begin
      plan_set = evict_set;
      plan_tag_ce = way_onehot(evict_way);
      plan_tag_we = way_onehot(evict_way);
      plan_data_ce = evict_dirty ? way_macros(evict_way) : 8'd0;
    end else if (slot_lookup) begin
      plan_set = lookup_line[7:0];
      plan_tag_ce = 4'hf;
    end else if (slot_reissue) begin
      plan_set = {park_ppn[park_head][1:0], park_offset[park_head][11:6]};
      plan_tag_ce = 4'hf;
      plan_data_ce = half_macros(head_half);
    end
  end

  assign tag_addr = take ? replay_set : plan_set;
  assign tag_ce = take ? 4'hf : plan_tag_ce;
  assign tag_we = take ? 4'h0 : plan_tag_we;
  assign tag_wdata = plan_tag_wdata;
  assign data_addr_half0 = take ? replay_set : ((drain_valid & !drain_half) ? drain_set : plan_set);
  assign data_addr_half1 = take ? replay_set : ((drain_valid & drain_half) ? drain_set : plan_set);
  assign data_ce = take ? half_macros(s2_offset[5]) : (plan_data_ce | drain_macro);
  assign data_we = take ? 8'h00 : (plan_data_we | drain_macro);

  always_comb begin
    read_half_next = 2'b00;
    if (take) begin
      read_half_next = s2_offset[5] ? 2'b10 : 2'b01;
    end else if (grant_window) begin
      read_half_next = issue_half ? 2'b10 : 2'b01;
    end else if (grant_reissue) begin
      read_half_next = head_half ? 2'b10 : 2'b01;
    end else if (evict_grant & evict_dirty) begin
      read_half_next = 2'b11;
    end
  end

  // S2 registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_window <= 1'b0;
      s2_reissue <= 1'b0;
      s2_fill <= 1'b0;
      s2_evict <= 1'b0;
      s2_lookup_op <= 1'b0;
      s2_sweep <= 1'b0;
      s2_ppn_valid <= 1'b0;
      s2_read_half <= 2'b00;
    end else begin
      s2_window <= take | grant_window;
      s2_reissue <= grant_reissue;
      s2_fill <= fill_write_grant;
      s2_evict <= evict_grant;
      s2_lookup_op <= lookup_grant;
      s2_sweep <= !bist_busy & (phase == PHASE_SWEEP);
      s2_read_half <= read_half_next;
      if (tlb_capture) begin
        s2_ppn_valid <= 1'b1;
      end else begin
        s2_ppn_valid <= s2_ppn_valid_kept;
      end
    end
  end

  // a page number that arrives for the access entering S2 is taken straight from the port
  assign tlb_capture = tlb_fire & ((recirculate & (win_tlb == win_head)) | (grant_window & (win_tlb == win_issue)));

  always_comb begin
    s2_ppn_valid_kept = grant_reissue | lookup_grant;
    s2_ppn_kept = s2_ppn;
    s2_fault_kept = s2_fault;
    if (take) begin
      s2_ppn_valid_kept = s2_ppn_valid;
    end else if (grant_window) begin
      s2_ppn_valid_kept = win_ppn_valid[win_issue];
      s2_ppn_kept = win_ppn[win_issue];
      s2_fault_kept = win_fault[win_issue];
    end else if (grant_reissue) begin
      s2_ppn_kept = park_ppn[park_head];
      s2_fault_kept = park_fault[park_head];
    end else if (lookup_grant) begin
      s2_ppn_kept = lookup_line[33:6];
    end
  end

  always_ff @(posedge clk) begin
    if (tlb_capture) begin
      s2_ppn <= tlb_ppn;
      s2_fault <= tlb_fault;
    end else begin
      s2_ppn <= s2_ppn_kept;
      s2_fault <= s2_fault_kept;
    end
  end

  // payload of the access or operation in S2
  always_ff @(posedge clk) begin
    s2_set <= tag_addr;
    if (take) begin
      if (replay) begin
        s2_color <= s2_ppn[1:0];
        s2_trained <= 1'b1;
      end
    end else if (grant_window) begin
      s2_color <= issue_color;
      s2_offset <= win_offset[win_issue];
      s2_store <= win_store[win_issue];
      s2_size <= win_size[win_issue];
      s2_signed <= win_signed[win_issue];
      s2_id <= win_id[win_issue];
      s2_wdata <= win_wdata[win_issue];
      s2_pc <= win_pc[win_issue];
      s2_misaligned <= misaligned(win_size[win_issue], win_offset[win_issue][2:0]);
      s2_trained <= 1'b0;
    end else if (grant_reissue) begin
      s2_color <= park_ppn[park_head][1:0];
      s2_offset <= park_offset[park_head];
      s2_store <= park_store[park_head];
      s2_size <= park_size[park_head];
      s2_signed <= park_signed[park_head];
      s2_id <= park_id[park_head];
      s2_wdata <= park_wdata[park_head];
      s2_misaligned <= misaligned(park_size[park_head], park_offset[park_head][2:0]);
      s2_trained <= 1'b1;
    end else if (lookup_grant) begin
      s2_offset <= {lookup_line[5:0], 6'd0};
    end
    if (fill_write_grant) begin
      s2_way <= fill_write_way;
    end else begin
      s2_way <= evict_way;
    end
    s2_evict_dirty <= evict_dirty;
  end

  // S2: classification

  assign s2_tag = s2_ppn[27:2];
  assign s2_lookup = s2_window | s2_reissue | s2_lookup_op;
  assign s2_evict_way = s2_way;
  assign s2_line = {s2_ppn, s2_offset[11:6]};
  assign s2_half = s2_offset[5];
  assign way_blocked = way_reserved | sb_set_ways;

  assign live = (s2_window & s2_ppn_valid & !replay) | s2_reissue;
  assign window_done = s2_window & s2_ppn_valid & !replay;

  // training, once per access, at its first checked page number
  assign train_valid = s2_window & s2_ppn_valid & !s2_fault & !s2_trained;
  assign train_index = s2_pc;
  assign train_color = s2_ppn[1:0];

  for (genvar i = 0; i < PARK; i++) begin : g_park_match
    assign park_line_match[i] = park_valid[i] & (park_ppn[i] == s2_ppn) & (park_offset[i][11:6] == s2_offset[11:6]);
  end

  // a reissued access is the oldest of its line, so it ignores the queue
  assign line_parked = |park_line_match & !s2_reissue;

  // the rows that need no tag result are decided first, and the tag hit selects between the hit
  // and miss rows at the end, because it is the last input to arrive.
  always_comb begin
    early_decided = 1'b1;
    early_park = 1'b1;
    early_reason = {WAIT_LINE, 1'b0};
    if (line_parked) begin
      early_reason = {WAIT_LINE, 1'b0};
    end else if (|fill_match) begin
      early_reason = {WAIT_FILL, fill_match[1]};
    end else if (s2_nofetch) begin
      early_park = 1'b0;
    end else if (s2_store & |victim_match) begin
      early_reason = {WAIT_VICTIM, victim_match[1]};
    end else if (s2_store & inv_match) begin
      early_reason = {WAIT_INV, 1'b0};
    end else begin
      early_decided = 1'b0;
    end
  end

  // a miss, or a store to a read-only line, which refills that line's way
  assign fetch_ok = !(|evict_match) & fill_available;

  always_comb begin
    if (|evict_match) begin
      fetch_reason = {WAIT_EVICT, evict_match[1]};
    end else if (!fill_available) begin
      fetch_reason = {WAIT_FILL_FREE, 1'b0};
    end else begin
      fetch_reason = {WAIT_FILL, fill_alloc_id};
    end
  end

  assign hit_store_ok = tag_hit_writable & !sb_match_urgent;
  assign hit_park = s2_store & !hit_store_ok;
  assign hit_reason = tag_hit_writable ? {WAIT_WAYS, 1'b0} : fetch_reason;
  assign hit_allocate = s2_store & !tag_hit_writable & fetch_ok;
  assign miss_reason = (fetch_ok & !victim_found) ? {WAIT_WAYS, 1'b0} : fetch_reason;
  assign miss_allocate = fetch_ok & victim_found;
  assign decide = live & !early_decided;

  assign park_now = live & (early_decided ? early_park : (!tag_hit | hit_park));
  assign park_reason_now = early_decided ? early_reason : (tag_hit ? hit_reason : miss_reason);
  assign respond = live & (early_decided ? !early_park : (tag_hit & !hit_park));
  assign respond_load = decide & tag_hit & !s2_store;
  assign store_write = decide & tag_hit & s2_store & hit_store_ok;
  assign allocate = decide & (tag_hit ? hit_allocate : miss_allocate);
  assign sb_urgent_set = decide & !tag_hit & fetch_ok & !victim_found;

  // miss request
  assign miss_alloc = allocate;
  assign miss_store = s2_store;
  // a store to a read-only line refills that way, whose copy is then cleared like any victim
  assign miss_way = tag_hit ? tag_hit_way : victim_way;
  assign miss_victim = tag_hit | victim_valid;
  assign miss_victim_dirty = !tag_hit & victim_dirty;
  assign miss_victim_tag = tag_hit ? s2_tag : victim_tag;

  // store-buffer write
  assign sb_write = store_write;
  assign sb_write_way = tag_hit_way;

  // invalidate lookup result
  assign lookup_done = s2_lookup_op;
  assign lookup_hit = tag_hit;
  assign lookup_way = tag_hit_way;
  assign lookup_dirty = tag_hit_dirty;

  // replacement and dirty state of the set in S2
  assign state_update = s2_window | s2_reissue | s2_fill | s2_evict | s2_sweep;
  assign state_touch = s2_fill | (decide & (tag_hit ? !hit_park | hit_allocate : miss_allocate));
  assign state_dirty_set = store_write;
  assign state_dirty_clear = s2_fill | s2_evict;
  assign state_clear = s2_sweep;

  assign state_way = (s2_fill | s2_evict) ? s2_way : miss_way;

  // park queue: misses and accesses behind them, reissued from the head in order

  assign park_push = s2_window & live & park_now;
  assign park_pop = s2_reissue & !park_now;

  for (genvar i = 0; i < PARK; i++) begin : g_park
    logic        entry_clk;
    logic        entry_load;
    logic [27:0] ppn;
    logic [11:0] offset;
    logic        store;
    logic [1:0]  size;
    logic        signed_load;
    logic [3:0]  id;
    logic [63:0] wdata;
    logic        fault;
    logic [3:0]  reason;

    assign entry_load = park_push && park_tail == i;

    l1d_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ppn <= s2_ppn;
      offset <= s2_offset;
      store <= s2_store;
      size <= s2_size;
      signed_load <= s2_signed;
      id <= s2_id;
      wdata <= s2_wdata;
      fault <= s2_fault;
    end

    // written whenever S2 may park into the entry, which is free or being reissued at that time
    always_ff @(posedge clk) begin
      if ((s2_window && !park_valid[i] && park_tail == i) || (s2_reissue && park_head == i)) begin
        reason <= park_reason_now;
      end
    end

    assign park_ppn[i] = ppn;
    assign park_offset[i] = offset;
    assign park_store[i] = store;
    assign park_size[i] = size;
    assign park_signed[i] = signed_load;
    assign park_id[i] = id;
    assign park_wdata[i] = wdata;
    assign park_fault[i] = fault;
    assign park_reason[i] = reason;
  end

  assign head_reason = park_reason[park_head];

  always_comb begin
    case (head_reason[3:1])
      WAIT_LINE: head_wake = 1'b1;
      WAIT_FILL: head_wake = !fill_busy[head_reason[0]];
      WAIT_VICTIM: head_wake = !victim_pending[head_reason[0]];
      WAIT_EVICT: head_wake = !evict_busy[head_reason[0]];
      WAIT_INV: head_wake = !inv_busy;
      WAIT_FILL_FREE: head_wake = !(&fill_busy);
      default: head_wake = !sb_urgent_pending;
    endcase
  end

  // one reissue in flight, with room for its response and, for a store, a store-buffer entry
  assign head_store_ok = !park_store[park_head] | sb_room_reissue;
  assign reissue_ready = park_valid[park_head] & !reissue_busy & head_wake & head_store_ok & ({1'b0, resp_count} + {3'd0, ready_q} < 4'(RESPONSES));
  assign park_count_next = park_push ? park_count + 4'd1 : park_count - 4'(park_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
      park_head <= 3'd0;
      park_tail <= 3'd0;
      park_count <= 4'd0;
      reissue_busy <= 1'b0;
    end else begin
      if (park_push) begin
        park_valid[park_tail] <= 1'b1;
        park_tail <= park_tail + 3'd1;
      end
      if (park_pop) begin
        park_valid[park_head] <= 1'b0;
        park_head <= park_head + 3'd1;
      end
      park_count <= park_count_next;
      reissue_busy <= grant_reissue | (reissue_busy & !s2_reissue);
    end
  end

  // S3 and S4

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_evict <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= respond;
      s3_evict <= s2_evict & s2_evict_dirty;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_id <= s2_id;
    s3_fault <= s2_nofetch;
    s3_zero <= s2_store | s2_nofetch;
    s3_forward <= respond_load;
    s3_size <= s2_size;
    s3_signed <= s2_signed;
    s3_half <= s2_offset[5];
    s3_word <= s2_offset[4:3];
    s3_byte <= s2_offset[2:0];
    s3_wdata <= s2_wdata;
    s3_byte_enable <= byte_enable(s2_size, s2_offset[2:0]);
    s4_id <= s3_id;
    s4_fault <= s3_fault;
  end

  assign evict_captured = s3_evict;

  // response queue: head register on the port, body behind it

  assign resp_pop = resp_valid_q & ls_resp_ready;
  assign head_from_body = (body_count != 3'd0) & (!resp_valid_q | resp_pop);
  assign head_from_pipe = s4_valid & (body_count == 3'd0) & (!resp_valid_q | resp_pop);
  assign body_push = s4_valid & !head_from_pipe;

  for (genvar i = 0; i < BODY; i++) begin : g_body
    logic        entry_clk;
    logic        entry_load;
    logic [3:0]  id;
    logic [63:0] data;
    logic        fault;

    assign entry_load = body_push && body_tail == i;

    l1d_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= s4_id;
      data <= s4_data;
      fault <= s4_fault;
    end

    assign body_id[i] = id;
    assign body_data[i] = data;
    assign body_fault[i] = fault;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
      body_head <= 3'd0;
      body_tail <= 3'd0;
      body_count <= 3'd0;
    end else begin
      if (head_from_body | head_from_pipe) begin
        resp_valid_q <= 1'b1;
      end else if (resp_pop) begin
        resp_valid_q <= 1'b0;
      end
      if (head_from_body) begin
        body_head <= body_next(body_head);
      end
      if (body_push) begin
        body_tail <= body_next(body_tail);
      end
      case ({body_push, head_from_body})
        2'b10: body_count <= body_count + 3'd1;
        2'b01: body_count <= body_count - 3'd1;
        default: body_count <= body_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_body) begin
      resp_id_q <= body_id[body_head];
      resp_data_q <= body_data[body_head];
      resp_fault_q <= body_fault[body_head];
    end else if (head_from_pipe) begin
      resp_id_q <= s4_id;
      resp_data_q <= s4_data;
      resp_fault_q <= s4_fault;
    end
  end

  assign ls_resp_valid = resp_valid_q & rst_n;
  assign ls_resp_id = resp_id_q;
  assign ls_resp_data = resp_data_q;
  assign ls_resp_fault = resp_fault_q;

  // ready: room in the window, the response queue and the park queue, and no slot to announce

  // the count is exact, with the handshakes and the park of this cycle selecting at the end
  assign resp_count_kept = resp_count + 3'(grant_reissue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_count <= 3'd0;
    end else begin
      case ({accept, resp_pop, park_now})
        3'b100: resp_count <= resp_count_kept + 3'd1;
        3'b010, 3'b001, 3'b111: resp_count <= resp_count_kept - 3'd1;
        3'b011: resp_count <= resp_count_kept - 3'd2;
        default: resp_count <= resp_count_kept;
      endcase
    end
  end

  // ready is decided from state only. A request is assumed in every cycle with ready high and taken
  // to be a store, and an access that parks in this cycle still counts. This can only lower ready,
  // and it keeps ls_req_valid and ls_req_store out of the decision.
  assign resp_claim = 4'(resp_count) + 4'(ready_q) + 4'(grant_reissue);

  // store-buffer reservation: entries in use plus every store that may still take one stay within the depth
  for (genvar i = 0; i < WINDOW; i++) begin : g_window_store
    assign win_store_base[i] = win_valid_base[i] & win_store[i];
  end

  assign win_stores_base = 2'(win_store_base[0]) + 2'(win_store_base[1]) + 2'(win_store_base[2]);
  assign reissue_store_next = (grant_reissue | (reissue_busy & !s2_reissue)) & park_store[park_head];
  assign s2_store_write = s2_store & (s2_window | s2_reissue);

  // entries freed in this cycle are not counted back until the next
  assign sb_claim_next = 6'(sb_used) + 6'(s2_store_write) + 6'(win_stores_base) + 6'(ready_q) + 6'(reissue_store_next);
  assign sb_room_next = sb_claim_next < 6'(STORE_BUFFER_ENTRIES);

  // room for a reissued store, from the previous cycle's count plus a possible request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_room_reissue <= 1'b0;
    end else begin
      sb_room_reissue <= sb_claim_next + 6'd1 < 6'(STORE_BUFFER_ENTRIES);
    end
  end

  // a cache operation needs ls_req_ready low one cycle ahead of its slot
  assign owner_open[0] = fill_write_req & !fill_write_grant;
  assign owner_open[1] = evict_req & !evict_grant;
  assign owner_open[2] = lookup_req & !lookup_grant;
  assign owner_open[3] = drain_force & !(drain_valid & !drain_cancel);
  assign owner_open[4] = reissue_ready & !grant_reissue;
  assign owner_any = |owner_open;
  assign owner_many = (owner_open & (owner_open - 5'd1)) != 5'd0;
  assign next_slot_free = !ready_q & !issue_next_ready;
  assign announce = owner_any & !(next_slot_free & !owner_many);

  assign ready_kept = (phase == PHASE_RUN) & !bist_busy & !bist_start
                    & (3'(win_count_base) + 3'(ready_q) < 3'(WINDOW))
                    & (park_count + 4'(win_count) + 4'(ready_q) < 4'(PARK))
                    & sb_room_next
                    & !announce;

  // a page number goes to the oldest waiting entry, and a new request always waits for one
  assign win_waiting = win_valid & ~win_ppn_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      tlb_ready_q <= 1'b0;
    end else begin
      if (resp_pop) begin
        ready_q <= ready_kept & (resp_claim < 4'(RESPONSES + 1));
      end else begin
        ready_q <= ready_kept & (resp_claim < 4'(RESPONSES));
      end
      if (accept) begin
        tlb_ready_q <= 1'b1;
      end else if (tlb_fire) begin
        tlb_ready_q <= |(win_waiting & ~(3'b001 << win_tlb));
      end else begin
        tlb_ready_q <= |win_waiting;
      end
    end
  end

  assign ls_req_ready = ready_q & rst_n;
  assign tlb_ready = tlb_ready_q & rst_n;

endmodule
