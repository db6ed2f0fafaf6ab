module l1d #(
  parameter int STORE_BUFFER_ENTRIES = 8
) (
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // load-store request
  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic         ls_req_store,
  input  logic [1:0]   ls_req_size,
  input  logic         ls_req_signed,
  input  logic [11:0]  ls_req_offset,
  input  logic [10:2]  ls_req_pc,
  input  logic [3:0]   ls_req_id,
  input  logic [63:0]  ls_req_wdata,

  // load data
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

  // l2 miss request
  output logic         l2_req_valid,
  output logic [39:0]  l2_req_payload,
  input  logic         l2_req_credit,

  // l2 fill
  input  logic         l2_fill_valid,
  input  logic [255:0] l2_fill_data,
  input  logic         l2_fill_id,
  input  logic         l2_fill_beat,
  output logic         l2_fill_credit,

  // l2 eviction
  output logic         l2_evict_valid,
  output logic [33:0]  l2_evict_addr,
  output logic         l2_evict_beat,
  output logic [255:0] l2_evict_data,
  input  logic         l2_evict_credit,

  // l2 invalidate
  input  logic         l2_inv_valid,
  input  logic [33:0]  l2_inv_addr,
  output logic         l2_inv_credit,

  // apb
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);


  // resets
  logic rst_sync_n;
  logic preset_sync_n;

  l1d_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  l1d_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (preset_sync_n)
  );

  // scan chains are inserted by the flow
  assign scan_out = 16'd0;

  // predictor
  logic [1:0]   predicted_color;
  logic         train_valid;
  logic [8:0]   train_index;
  logic [1:0]   train_color;
  logic         predictor_clear;
  logic [7:0]   predictor_clear_pair;

  // macro pins
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [7:0]   tag_addr;
  logic [31:0]  tag_wdata;
  logic [31:0]  tag_rdata_way0;
  logic [31:0]  tag_rdata_way1;
  logic [31:0]  tag_rdata_way2;
  logic [31:0]  tag_rdata_way3;
  logic [7:0]   data_ce;
  logic [7:0]   data_we;
  logic [7:0]   data_addr_half0;
  logic [7:0]   data_addr_half1;
  logic [255:0] write_data_half0;
  logic [255:0] write_data_half1;
  logic [255:0] data_rdata_w0_h0;
  logic [255:0] data_rdata_w0_h1;
  logic [255:0] data_rdata_w1_h0;
  logic [255:0] data_rdata_w1_h1;
  logic [255:0] data_rdata_w2_h0;
  logic [255:0] data_rdata_w2_h1;
  logic [255:0] data_rdata_w3_h0;
  logic [255:0] data_rdata_w3_h1;

  // bist
  logic         bist_start;
  logic [11:0]  bist_inject;
  logic         bist_busy;
  logic         bist_done;
  logic [11:0]  bist_fail;
  logic [7:0]   bist_addr;
  logic         bist_we;
  logic         bist_wbit;
  logic         bist_compare;
  logic         bist_expect;
  logic [3:0]   tag_mismatch;
  logic [3:0]   data_mismatch_half0;
  logic [3:0]   data_mismatch_half1;
  logic [11:0]  bist_mismatch;
  logic         core_locked;

  // tag match
  logic [25:0]  s2_tag;
  logic [7:0]   s2_set;
  logic         s2_lookup;
  logic         s2_evict;
  logic [1:0]   s2_evict_way;
  logic [3:0]   way_select;
  logic         tag_hit;
  logic [1:0]   tag_hit_way;
  logic         tag_hit_writable;
  logic         tag_hit_dirty;
  logic [3:0]   way_blocked;
  logic         victim_found;
  logic [1:0]   victim_way;
  logic         victim_valid;
  logic         victim_dirty;
  logic [25:0]  victim_tag;
  logic         state_update;
  logic         state_touch;
  logic         state_dirty_set;
  logic         state_dirty_clear;
  logic         state_clear;
  logic [1:0]   state_way;

  // read path
  logic [1:0]   s2_read_half;
  logic         s3_half;
  logic [1:0]   s3_word;
  logic [2:0]   s3_byte;
  logic         s3_zero;
  logic         s3_forward;
  logic [1:0]   s3_size;
  logic         s3_signed;
  logic [255:0] half_line_half0;
  logic [255:0] half_line_half1;
  logic [63:0]  word_half0;
  logic [63:0]  word_half1;
  logic [63:0]  s4_data;

  // store buffer
  logic [33:0]  s2_line;
  logic         s2_half;
  logic         s2_store_write;
  logic         sb_match_urgent;
  logic [3:0]   sb_set_ways;
  logic [4:0]   sb_used;
  logic         sb_urgent_pending;
  logic         sb_write;
  logic [1:0]   sb_write_way;
  logic         sb_urgent_set;
  logic [63:0]  s3_wdata;
  logic [7:0]   s3_byte_enable;
  logic [63:0]  forward_data;
  logic [7:0]   forward_mask;
  logic         access_half;
  logic [1:0]   drain_half_free;
  logic         drain_cancel;
  logic         drain_valid;
  logic         drain_force;
  logic [7:0]   drain_set;
  logic [1:0]   drain_way;
  logic         drain_half;
  logic [255:0] drain_data;

  // l2 link
  logic         link_start;
  logic         link_ready;
  logic [1:0]   fill_match;
  logic [1:0]   victim_match;
  logic [1:0]   evict_match;
  logic         inv_match;
  logic [3:0]   way_reserved;
  logic         fill_available;
  logic         fill_alloc_id;
  logic         miss_alloc;
  logic         miss_store;
  logic [1:0]   miss_way;
  logic         miss_victim;
  logic         miss_victim_dirty;
  logic [25:0]  miss_victim_tag;
  logic [1:0]   fill_busy;
  logic [1:0]   victim_pending;
  logic [1:0]   evict_busy;
  logic         inv_busy;
  logic         next_slot_free;
  logic         fill_write_req;
  logic         fill_write_slot;
  logic         fill_write_id;
  logic [1:0]   fill_write_way;
  logic [7:0]   fill_write_set;
  logic [31:0]  fill_write_tag;
  logic         fill_write_grant;
  logic         evict_pending;
  logic         evict_blocked;
  logic         evict_req;
  logic [1:0]   evict_way;
  logic [7:0]   evict_set;
  logic         evict_dirty;
  logic         evict_grant;
  logic         lookup_req;
  logic [33:0]  lookup_line;
  logic         lookup_grant;
  logic         lookup_done;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic         lookup_dirty;
  logic         evict_captured;
  logic         evict_beat_sent;

  // predictor
  l1d_color_pred u_color_pred (
    .clk         (clk),
    .read_index  (ls_req_pc),
    .read_color  (predicted_color),
    .train_valid (train_valid),
    .train_index (train_index),
    .train_color (train_color),
    .clear_valid (predictor_clear),
    .clear_pair  (predictor_clear_pair)
  );

  // pipeline control
  l1d_pipe #(
    .STORE_BUFFER_ENTRIES (STORE_BUFFER_ENTRIES)
  ) u_pipe (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .core_locked       (core_locked),
    .ls_req_valid      (ls_req_valid),
    .ls_req_ready      (ls_req_ready),
    .ls_req_store      (ls_req_store),
    .ls_req_size       (ls_req_size),
    .ls_req_signed     (ls_req_signed),
    .ls_req_offset     (ls_req_offset),
    .ls_req_pc         (ls_req_pc),
    .ls_req_id         (ls_req_id),
    .ls_req_wdata      (ls_req_wdata),
    .predicted_color   (predicted_color),
    .ls_resp_valid     (ls_resp_valid),
    .ls_resp_ready     (ls_resp_ready),
    .ls_resp_id        (ls_resp_id),
    .ls_resp_data      (ls_resp_data),
    .ls_resp_fault     (ls_resp_fault),
    .tlb_valid         (tlb_valid),
    .tlb_ready         (tlb_ready),
    .tlb_ppn           (tlb_ppn),
    .tlb_fault         (tlb_fault),
    .train_valid       (train_valid),
    .train_index       (train_index),
    .train_color       (train_color),
    .predictor_clear   (predictor_clear),
    .predictor_clear_pair (predictor_clear_pair),
    .tag_ce            (tag_ce),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata         (tag_wdata),
    .data_ce           (data_ce),
    .data_we           (data_we),
    .data_addr_half0   (data_addr_half0),
    .data_addr_half1   (data_addr_half1),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_addr         (bist_addr),
    .bist_we           (bist_we),
    .bist_wbit         (bist_wbit),
    .s2_tag            (s2_tag),
    .s2_set            (s2_set),
    .s2_lookup         (s2_lookup),
    .s2_evict          (s2_evict),
    .s2_evict_way      (s2_evict_way),
    .tag_hit           (tag_hit),
    .tag_hit_way       (tag_hit_way),
    .tag_hit_writable  (tag_hit_writable),
    .tag_hit_dirty     (tag_hit_dirty),
    .way_blocked       (way_blocked),
    .victim_found      (victim_found),
    .victim_way        (victim_way),
    .victim_valid      (victim_valid),
    .victim_dirty      (victim_dirty),
    .victim_tag        (victim_tag),
    .state_update      (state_update),
    .state_touch       (state_touch),
    .state_dirty_set   (state_dirty_set),
    .state_dirty_clear (state_dirty_clear),
    .state_clear       (state_clear),
    .state_way         (state_way),
    .s2_read_half      (s2_read_half),
    .s3_half           (s3_half),
    .s3_word           (s3_word),
    .s3_byte           (s3_byte),
    .s3_zero           (s3_zero),
    .s3_forward        (s3_forward),
    .s3_size           (s3_size),
    .s3_signed         (s3_signed),
    .s4_data           (s4_data),
    .s2_line           (s2_line),
    .s2_half           (s2_half),
    .s2_store_write    (s2_store_write),
    .sb_match_urgent   (sb_match_urgent),
    .sb_set_ways       (sb_set_ways),
    .sb_used           (sb_used),
    .sb_urgent_pending (sb_urgent_pending),
    .sb_write          (sb_write),
    .sb_write_way      (sb_write_way),
    .sb_urgent_set     (sb_urgent_set),
    .s3_wdata          (s3_wdata),
    .s3_byte_enable    (s3_byte_enable),
    .access_half       (access_half),
    .drain_half_free   (drain_half_free),
    .drain_cancel      (drain_cancel),
    .drain_valid       (drain_valid),
    .drain_force       (drain_force),
    .drain_set         (drain_set),
    .drain_way         (drain_way),
    .drain_half        (drain_half),
    .link_start        (link_start),
    .link_ready        (link_ready),
    .fill_match        (fill_match),
    .victim_match      (victim_match),
    .evict_match       (evict_match),
    .inv_match         (inv_match),
    .way_reserved      (way_reserved),
    .fill_available    (fill_available),
    .fill_alloc_id     (fill_alloc_id),
    .miss_alloc        (miss_alloc),
    .miss_store        (miss_store),
    .miss_way          (miss_way),
    .miss_victim       (miss_victim),
    .miss_victim_dirty (miss_victim_dirty),
    .miss_victim_tag   (miss_victim_tag),
    .fill_busy         (fill_busy),
    .victim_pending    (victim_pending),
    .evict_busy        (evict_busy),
    .inv_busy          (inv_busy),
    .next_slot_free    (next_slot_free),
    .fill_write_req    (fill_write_req),
    .fill_write_slot   (fill_write_slot),
    .fill_write_way    (fill_write_way),
    .fill_write_set    (fill_write_set),
    .fill_write_tag    (fill_write_tag),
    .fill_write_grant  (fill_write_grant),
    .evict_req         (evict_req),
    .evict_way         (evict_way),
    .evict_set         (evict_set),
    .evict_dirty       (evict_dirty),
    .evict_grant       (evict_grant),
    .lookup_req        (lookup_req),
    .lookup_line       (lookup_line),
    .lookup_grant      (lookup_grant),
    .lookup_done       (lookup_done),
    .lookup_hit        (lookup_hit),
    .lookup_way        (lookup_way),
    .lookup_dirty      (lookup_dirty),
    .evict_captured    (evict_captured)
  );

  // tag macros
  l1d_sram_tag u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we[0]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata_way0)
  );

  l1d_sram_tag u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we[1]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata_way1)
  );

  l1d_sram_tag u_tag2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we[2]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata_way2)
  );

  l1d_sram_tag u_tag3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we[3]),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata_way3)
  );

  // tag compare, replacement and dirty state
  l1d_tag_match u_tag_match (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .rdata_way0         (tag_rdata_way0),
    .rdata_way1         (tag_rdata_way1),
    .rdata_way2         (tag_rdata_way2),
    .rdata_way3         (tag_rdata_way3),
    .s2_tag             (s2_tag),
    .s2_set             (s2_set),
    .s2_lookup          (s2_lookup),
    .s2_evict           (s2_evict),
    .s2_evict_way       (s2_evict_way),
    .way_select         (way_select),
    .hit                (tag_hit),
    .hit_way            (tag_hit_way),
    .hit_writable       (tag_hit_writable),
    .hit_dirty          (tag_hit_dirty),
    .way_blocked        (way_blocked),
    .victim_found       (victim_found),
    .victim_way         (victim_way),
    .victim_valid       (victim_valid),
    .victim_dirty       (victim_dirty),
    .victim_tag         (victim_tag),
    .update             (state_update),
    .update_touch       (state_touch),
    .update_dirty_set   (state_dirty_set),
    .update_dirty_clear (state_dirty_clear),
    .update_clear       (state_clear),
    .update_way         (state_way),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .bist_mismatch      (tag_mismatch)
  );

  // data macros, one per way and half

  l1d_sram_data u_data_w0_h0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr_half0),
    .wdata (write_data_half0),
    .rdata (data_rdata_w0_h0)
  );

  l1d_sram_data u_data_w0_h1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr_half1),
    .wdata (write_data_half1),
    .rdata (data_rdata_w0_h1)
  );

  l1d_sram_data u_data_w1_h0 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr_half0),
    .wdata (write_data_half0),
    .rdata (data_rdata_w1_h0)
  );

  l1d_sram_data u_data_w1_h1 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr_half1),
    .wdata (write_data_half1),
    .rdata (data_rdata_w1_h1)
  );

  l1d_sram_data u_data_w2_h0 (
    .clk   (clk),
    .ce    (data_ce[4]),
    .we    (data_we[4]),
    .addr  (data_addr_half0),
    .wdata (write_data_half0),
    .rdata (data_rdata_w2_h0)
  );

  l1d_sram_data u_data_w2_h1 (
    .clk   (clk),
    .ce    (data_ce[5]),
    .we    (data_we[5]),
    .addr  (data_addr_half1),
    .wdata (write_data_half1),
    .rdata (data_rdata_w2_h1)
  );

  l1d_sram_data u_data_w3_h0 (
    .clk   (clk),
    .ce    (data_ce[6]),
    .we    (data_we[6]),
    .addr  (data_addr_half0),
    .wdata (write_data_half0),
    .rdata (data_rdata_w3_h0)
  );

  l1d_sram_data u_data_w3_h1 (
    .clk   (clk),
    .ce    (data_ce[7]),
    .we    (data_we[7]),
    .addr  (data_addr_half1),
    .wdata (write_data_half1),
    .rdata (data_rdata_w3_h1)
  );

  // way mux of half 0, spine A
  l1d_way_mux u_way_mux_h0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .rdata_way0    (data_rdata_w0_h0),
    .rdata_way1    (data_rdata_w1_h0),
    .rdata_way2    (data_rdata_w2_h0),
    .rdata_way3    (data_rdata_w3_h0),
    .capture       (s2_read_half[0]),
    .way_select    (way_select),
    .half_line     (half_line_half0),
    .word          (s3_word),
    .word_data     (word_half0),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (data_mismatch_half0)
  );

  // way mux of half 1, spine B
  l1d_way_mux u_way_mux_h1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .rdata_way0    (data_rdata_w0_h1),
    .rdata_way1    (data_rdata_w1_h1),
    .rdata_way2    (data_rdata_w2_h1),
    .rdata_way3    (data_rdata_w3_h1),
    .capture       (s2_read_half[1]),
    .way_select    (way_select),
    .half_line     (half_line_half1),
    .word          (s3_word),
    .word_data     (word_half1),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (data_mismatch_half1)
  );

  // load alignment
  l1d_load_align u_load_align (
    .clk          (clk),
    .word_half0   (word_half0),
    .word_half1   (word_half1),
    .s3_half      (s3_half),
    .s3_forward   (s3_forward),
    .forward_data (forward_data),
    .forward_mask (forward_mask),
    .s3_zero      (s3_zero),
    .s3_size      (s3_size),
    .s3_signed    (s3_signed),
    .s3_byte      (s3_byte),
    .s4_data      (s4_data)
  );

  // store buffer
  l1d_store_buffer #(
    .ENTRIES (STORE_BUFFER_ENTRIES)
  ) u_store_buffer (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .s2_line         (s2_line),
    .s2_half         (s2_half),
    .s2_store_write  (s2_store_write),
    .s2_match_urgent (sb_match_urgent),
    .s2_set_ways     (sb_set_ways),
    .used            (sb_used),
    .urgent_pending  (sb_urgent_pending),
    .s2_write        (sb_write),
    .s2_write_way    (sb_write_way),
    .s2_urgent_set   (sb_urgent_set),
    .s3_half         (s3_half),
    .s3_word         (s3_word),
    .s3_wdata        (s3_wdata),
    .s3_byte_enable  (s3_byte_enable),
    .half_line_half0 (half_line_half0),
    .half_line_half1 (half_line_half1),
    .forward_data    (forward_data),
    .forward_mask    (forward_mask),
    .evict_pending   (evict_pending),
    .evict_set       (evict_set),
    .evict_way       (evict_way),
    .evict_blocked   (evict_blocked),
    .access_half     (access_half),
    .drain_half_free (drain_half_free),
    .drain_cancel    (drain_cancel),
    .drain_valid     (drain_valid),
    .drain_force     (drain_force),
    .drain_set       (drain_set),
    .drain_way       (drain_way),
    .drain_half      (drain_half),
    .drain_data      (drain_data)
  );

  // fill and eviction line buffers, data write buses
  l1d_line_buffers u_line_buffers (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_mode        (test_mode),
    .fill_valid       (l2_fill_valid),
    .fill_id          (l2_fill_id),
    .fill_beat        (l2_fill_beat),
    .fill_data        (l2_fill_data),
    .write_fill       (fill_write_slot),
    .write_fill_id    (fill_write_id),
    .bist_busy        (bist_busy),
    .bist_wbit        (bist_wbit),
    .drain_data       (drain_data),
    .write_data_half0 (write_data_half0),
    .write_data_half1 (write_data_half1),
    .evict_capture    (evict_captured),
    .half_line_half0  (half_line_half0),
    .half_line_half1  (half_line_half1),
    .evict_beat_sent  (evict_beat_sent),
    .evict_data       (l2_evict_data)
  );

  // l2 links
  l1d_l2_link u_l2_link (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_mode         (test_mode),
    .l2_req_valid      (l2_req_valid),
    .l2_req_payload    (l2_req_payload),
    .l2_req_credit     (l2_req_credit),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_credit    (l2_fill_credit),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_addr     (l2_evict_addr),
    .l2_evict_beat     (l2_evict_beat),
    .l2_evict_credit   (l2_evict_credit),
    .l2_inv_valid      (l2_inv_valid),
    .l2_inv_addr       (l2_inv_addr),
    .l2_inv_credit     (l2_inv_credit),
    .link_start        (link_start),
    .link_ready        (link_ready),
    .s2_line           (s2_line),
    .s2_half           (s2_half),
    .fill_match        (fill_match),
    .victim_match      (victim_match),
    .evict_match       (evict_match),
    .inv_match         (inv_match),
    .way_reserved      (way_reserved),
    .fill_available    (fill_available),
    .fill_alloc_id     (fill_alloc_id),
    .miss_alloc        (miss_alloc),
    .miss_store        (miss_store),
    .miss_way          (miss_way),
    .miss_victim       (miss_victim),
    .miss_victim_dirty (miss_victim_dirty),
    .miss_victim_tag   (miss_victim_tag),
    .fill_busy         (fill_busy),
    .victim_pending    (victim_pending),
    .evict_busy        (evict_busy),
    .inv_busy          (inv_busy),
    .next_slot_free    (next_slot_free),
    .fill_write_req    (fill_write_req),
    .fill_write_slot   (fill_write_slot),
    .fill_write_id     (fill_write_id),
    .fill_write_way    (fill_write_way),
    .fill_write_set    (fill_write_set),
    .fill_write_tag    (fill_write_tag),
    .fill_write_grant  (fill_write_grant),
    .evict_pending     (evict_pending),
    .evict_req         (evict_req),
    .evict_way         (evict_way),
    .evict_set         (evict_set),
    .evict_dirty       (evict_dirty),
    .evict_blocked     (evict_blocked),
    .evict_grant       (evict_grant),
    .lookup_req        (lookup_req),
    .lookup_line       (lookup_line),
    .lookup_grant      (lookup_grant),
    .lookup_done       (lookup_done),
    .lookup_hit        (lookup_hit),
    .lookup_way        (lookup_way),
    .lookup_dirty      (lookup_dirty),
    .evict_captured    (evict_captured),
    .evict_beat_sent   (evict_beat_sent)
  );

  // registers and bist
  l1d_apb_regs u_apb_regs (
    .pclk            (pclk),
    .preset_sync_n   (preset_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_rst_sync_n (rst_sync_n),
    .bist_start      (bist_start),
    .bist_inject     (bist_inject),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .core_locked     (core_locked)
  );

  l1d_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .start      (bist_start),
    .inject     (bist_inject),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .macro_addr (bist_addr),
    .macro_we   (bist_we),
    .macro_wbit (bist_wbit),
    .compare    (bist_compare),
    .expect_bit (bist_expect),
    .mismatch   (bist_mismatch)
  );

  // macro numbering: tags 0 to 3, data 4 + 2 * way + half
  assign bist_mismatch = {data_mismatch_half1[3], data_mismatch_half0[3],
                          data_mismatch_half1[2], data_mismatch_half0[2],
                          data_mismatch_half1[1], data_mismatch_half0[1],
                          data_mismatch_half1[0], data_mismatch_half0[0],
                          tag_mismatch};

endmodule
