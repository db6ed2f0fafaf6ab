// Sign-off builds the bench on netlists without this file, so none of its twelve runs may read these
// counts. Results are checked at the ports as in every other run.
module l1d_probe;

  import l1d_ref_pkg::*;

  localparam logic [2:0] INV_CHECK  = 3'd1;
  localparam logic [2:0] INV_RESULT = 3'd3;
  localparam logic [2:0] INV_REMOVE = 3'd4;
  localparam logic [2:0] WAIT_INV   = 3'd4;

  logic       running;
  logic       invalidate_met;
  logic       met_before_lookup;
  logic       met_during_lookup;
  logic       met_during_removal;
  logic       victim_chosen;
  logic [3:0] head_reason;
  logic       head_store;
  logic       fill_slot_lost;
  logic       entry_skipped;
  logic [5:0] claim;
  logic [5:0] depth;
  logic       room_alone;

  initial
    probe_bound = 1'b1;

  assign running = u_pipe.rst_n & u_pipe.running;

  // p1: an invalidate of a line whose way is chosen as a victim before its removal
  assign met_before_lookup = u_l2_link.inv_state == INV_CHECK & u_l2_link.inv_victim_wait;
  assign met_during_lookup = u_l2_link.inv_state == INV_RESULT & u_l2_link.lookup_done & u_l2_link.inv_victim_wait;
  assign met_during_removal = u_l2_link.inv_state == INV_REMOVE & u_pipe.allocate & u_pipe.s2_line[7:0] == u_l2_link.inv_line[7:0];

  // p3: a store in S2 whose line became a victim while the store read the tags
  always @(posedge u_pipe.clk)
    victim_chosen <= u_pipe.rst_n & u_pipe.allocate & u_pipe.miss_victim & !u_pipe.tag_hit;

  // p4: the head of the park queue, a store that parked behind an invalidate
  assign head_reason = u_pipe.park_reason[u_pipe.park_head];
  assign head_store = u_pipe.park_store[u_pipe.park_head];

  // p5: a needed store-buffer entry kept out of the drain choice by a store in S2
  assign entry_skipped = |(u_store_buffer.match & u_store_buffer.needed & u_store_buffer.entry_valid & u_store_buffer.entry_dirty & ~u_store_buffer.drained) & u_store_buffer.s2_store_write;

  // p2_terms: the store-buffer reservation alone holds ready low
  assign claim = u_pipe.sb_claim_next;
  assign depth = 6'(u_pipe.STORE_BUFFER_ENTRIES);
  assign room_alone = u_pipe.phase == 2'd2 & !u_pipe.bist_busy & !u_pipe.bist_start & !u_pipe.announce
                    & (3'(u_pipe.win_count_base) + 3'(u_pipe.ready_q) < 3'd3)
                    & (u_pipe.park_count + 4'(u_pipe.win_count) + 4'(u_pipe.ready_q) < 4'd8)
                    & (u_pipe.resp_claim < (u_pipe.resp_pop ? 4'd7 : 4'd6))
                    & !u_pipe.sb_room_next;

  // a fill write chosen a cycle ahead whose slot goes to an access
  assign fill_slot_lost = running & u_pipe.fill_write_slot & !u_pipe.fill_write_grant;

  always @(posedge u_pipe.clk) begin
    if (!u_pipe.rst_n || u_l2_link.inv_state == 3'd0) begin
      invalidate_met <= 1'b0;
    end else if (met_before_lookup || met_during_lookup || met_during_removal) begin
      if (!invalidate_met)
        count_situation("p1_invalidate_meets_victim");
      if (met_before_lookup && !invalidate_met)
        count_situation("p1_victim_before_lookup");
      if (met_during_lookup)
        count_situation("p1_victim_during_lookup");
      if (met_during_removal)
        count_situation("p1_miss_during_removal");
      invalidate_met <= 1'b1;
    end

    if (u_pipe.rst_n && victim_chosen && u_pipe.live && u_pipe.s2_store && |u_pipe.victim_match &&
        !u_pipe.line_parked && !(|u_pipe.fill_match) && !u_pipe.s2_nofetch)
      count_situation("p3_store_on_new_victim");

    if (u_pipe.rst_n && u_pipe.grant_reissue && head_store && head_reason[3:1] == WAIT_INV && u_pipe.ready_q &&
        !u_pipe.ls_req_valid)
      count_situation("p4_store_after_invalidate_core_quiet");

    // p2: no room left by the store-buffer reservation
    if (u_pipe.rst_n && u_pipe.phase == 2'd2 && !u_pipe.sb_room_next)
      count_situation("p2_ready_held_by_reservation");

    // p2_terms: cycles in which ready would rise without one term of the count
    if (u_pipe.rst_n && room_alone) begin
      if (u_pipe.sb_used != 0 && claim - 6'(u_pipe.sb_used) < depth)
        count_situation("p2_term_used");
      if (u_pipe.s2_store_write && claim - 6'd1 < depth)
        count_situation("p2_term_s2");
      if (u_pipe.win_stores_base != 0 && claim - 6'(u_pipe.win_stores_base) < depth)
        count_situation("p2_term_window");
      if (u_pipe.ready_q && claim - 6'd1 < depth)
        count_situation("p2_term_request");
      if (claim == depth)
        count_situation("p2_term_next");
    end

    if (u_pipe.rst_n && entry_skipped)
      count_situation("p5_needed_entry_skipped");

    if (fill_slot_lost && u_pipe.replay)
      count_situation("fill_slot_taken_by_replay");
    if (fill_slot_lost && u_pipe.grant_window && u_pipe.win_tried[u_pipe.win_issue])
      count_situation("fill_slot_taken_by_late_page_number");
  end

endmodule

bind l1d l1d_probe u_probe ();
