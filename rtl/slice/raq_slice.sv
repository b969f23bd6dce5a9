// Reassembly slice partition for 128 local flows, with their context, window, line buffer and drain
module raq_slice
  import raq_pkg::*;
  import raq_slice_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out,

  input  logic                       sin_valid,
  output logic                       sin_ready,
  input  logic [LINE_BITS-1:0]       sin_data,
  input  logic                       sin_sop,
  input  logic                       sin_eop,
  input  logic [LOCAL_FLOW_BITS-1:0] sin_flow,
  input  logic [SEQ_BITS-1:0]        sin_seq,
  input  logic [BYTES_BITS-1:0]      sin_bytes,

  output logic                       sout_valid,
  input  logic                       sout_ready,
  output logic [1:0]                 sout_kind,
  output logic [LINE_BITS-1:0]       sout_data,
  output logic                       sout_sop,
  output logic                       sout_eop,
  output logic [LOCAL_FLOW_BITS-1:0] sout_flow,
  output logic [SEQ_BITS-1:0]        sout_seq,
  output logic [BYTES_BITS-1:0]      sout_bytes,
  output logic [PAIR_BITS-1:0]       sout_entry,

  output logic                       rfl_req_valid,
  input  logic                       rfl_req_ready,
  output logic [LOCAL_FLOW_BITS-1:0] rfl_req_flow,
  output logic [SEQ_BITS-1:0]        rfl_req_seq,
  input  logic                       rfl_ack_valid,
  input  logic [PAIR_BITS-1:0]       rfl_ack_entry,
  output logic                       rfl_clear_valid,
  output logic [LOCAL_FLOW_BITS-1:0] rfl_clear_flow,
  input  logic                       rfl_clear_done,

  input  logic                       reg_req_valid,
  input  logic [1:0]                 reg_req_op,
  input  logic [LOCAL_FLOW_BITS-1:0] reg_req_flow,
  input  logic [SEQ_BITS-1:0]        reg_req_seq,
  output logic                       reg_rsp_valid,
  output logic [31:0]                reg_rsp_data,
  output logic                       reg_init_done,
  output logic                       reg_idle,

  input  logic                       cfg_spill_en,
  input  logic [7:0]                 cfg_low_wm,
  input  logic [7:0]                 cfg_high_wm,

  output logic                       evt_seg_in,
  output logic                       evt_seg_out,
  output logic                       evt_drop_late,
  output logic                       evt_drop_dup,
  output logic                       evt_drop_win,
  output logic                       evt_drop_full,
  output logic                       evt_drop_fmt,
  output logic                       evt_spill
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset copy on the ungated clock, so that a reset reaches a slice whose clock is stopped
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Configuration enters on the ungated clock too, so that a write reaches a stopped slice
  // and its comparison with the slice's copy starts from a register
  logic       config_spill_en;
  logic [7:0] config_low_wm;
  logic [7:0] config_high_wm;

  always_ff @(posedge clk_core) begin
    config_spill_en <= cfg_spill_en;
    config_low_wm <= cfg_low_wm;
    config_high_wm <= cfg_high_wm;
  end

  // Root clock gate
  logic clk;
  logic clk_en;
  logic in_active;
  logic alloc_active;
  logic ctx_active;
  logic index_active;
  logic drain_active;
  logic regs_active;

  // The clock runs one cycle past the last activity, so that status levels and ready settle
  logic busy;
  logic busy_tail;

  assign busy = in_active | alloc_active | ctx_active | index_active | drain_active | regs_active;
  assign clk_en = ~rst_core_n | ~rst_n | sin_valid | reg_req_valid | busy | busy_tail;

  always_ff @(posedge clk) begin
    busy_tail <= busy;
  end

  raq_clock_gate u_root_cg (
    .clk     (clk_core),
    .en      (clk_en),
    .scan_en (scan_en),
    .gclk    (clk)
  );

  // Spill acknowledgements enter through a register
  logic                 ack_valid;
  logic [PAIR_BITS-1:0] ack_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= rfl_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry <= rfl_ack_entry;
  end

  // Interconnect
  logic                       init_done;
  logic                       hold;
  logic                       pairs_ok;
  logic                       jobs_ok;
  logic                       drain_idle;
  logic [LINE_BITS-1:0]       in_data;
  logic [LOCAL_FLOW_BITS-1:0] in_flow;
  logic [SEQ_BITS-1:0]        in_seq;
  logic [BYTES_BITS-1:0]      in_bytes;
  logic                       seg_c1_want;
  logic                       seg_c1_req;
  logic                       seg_c1_grant;
  logic                       slot_busy;
  logic                       line_store;
  logic                       line_first;
  logic                       line_last;
  logic [LINE_IDX_BITS-1:0]   line_idx;
  logic                       line_list;
  logic                       promise_valid;
  logic [NEED_BITS-1:0]       promise_pairs;
  logic                       decision_valid;
  logic [2:0]                 decision_kind;
  logic [COUNT_BITS-1:0]      decision_count;
  logic [LOCAL_FLOW_BITS-1:0] decision_flow;
  logic [SEQ_BITS-1:0]        decision_seq;
  logic [SEQ_BITS-1:0]        decision_seq_next;
  logic                       decision_ack;
  logic                       format_known;
  logic                       format_ok;
  logic                       format_close;
  logic                       done_valid;
  logic                       done_list;
  logic                       done_insert;
  logic                       done_free;
  logic [PAIR_BITS-1:0]       done_entry;
  logic                       job_push;
  logic [LOCAL_FLOW_BITS-1:0] job_flow;
  logic [SEQ_BITS-1:0]        job_seq;
  logic [COUNT_BITS-1:0]      job_count;
  logic                       job_release;
  logic                       copy_begin;
  logic                       copy_line;
  logic                       copy_keep;
  logic                       copy_cancel;
  logic                       copy_last_take;
  logic                       event_seg_in;
  logic                       event_seg_out;
  logic                       event_drop_late;
  logic                       event_drop_dup;
  logic                       event_drop_win;
  logic                       event_drop_full;
  logic                       event_drop_fmt;
  logic                       event_spill;
  logic                       in_quiet;
  logic                       ctx_quiet;

  logic [PAIR_BITS:0]         store_addr;
  logic                       link_we;
  logic [PAIR_BITS:0]         link_waddr;
  logic [LINK_BITS-1:0]       link_wdata;
  logic                       link_re;
  logic [PAIR_BITS:0]         link_raddr;
  logic [LINK_BITS-1:0]       link_rdata;
  logic                       data_re;
  logic [PAIR_BITS:0]         data_raddr;
  logic [LINE_BITS-1:0]       data_rdata;

  logic                       free_valid;
  logic [PAIRS_PER_SEG*PAIR_BITS-1:0] free_pairs;
  logic [NEED_BITS-1:0]       free_count;
  logic                       free_grant;
  logic [AVAIL_BITS-1:0]      pairs_avail;
  logic                       reserve_low;
  logic                       all_free;

  logic                       token_req;
  logic                       token_rearm;
  logic [LOCAL_FLOW_BITS-1:0] token_flow;
  logic [SEQ_BITS-1:0]        token_seq;
  logic                       token_grant;
  logic                       token_done;
  logic [SEQ_BITS-1:0]        token_next_seq;
  logic                       token_empty;

  logic                       c2_valid;
  logic                       c2_token;
  logic [LOCAL_FLOW_BITS-1:0] c2_flow;
  logic [SEQ_BITS-1:0]        c2_seq;
  logic                       ctx_free;
  logic                       copy_possible;
  logic                       c3_valid;
  logic                       c3_token;
  logic                       c3_rearm;
  logic [LOCAL_FLOW_BITS-1:0] c3_flow;
  logic [SEQ_BITS-1:0]        c3_seq;
  logic [SEQ_BITS-1:0]        c3_next_seq;
  logic [WINDOW-1:0]          c3_bitmap;
  logic                       result_write;
  logic [SEQ_BITS-1:0]        result_next_seq;
  logic [WINDOW-1:0]          result_bitmap;

  logic                       mem_ce;
  logic                       mem_we;
  logic [LOCAL_FLOW_BITS-1:0] mem_addr;
  logic [63:0]                ctx_wdata;
  logic [63:0]                holes_wdata;
  logic [63:0]                ctx_rdata;
  logic [63:0]                holes_rdata;

  logic                       lookup_valid;
  logic [LOCAL_FLOW_BITS-1:0] lookup_flow;
  logic [SLOT_BITS-1:0]       lookup_slot;
  logic                       lookup_claim;
  logic                       lookup_resident;
  logic                       lookup_claimed;
  logic                       lookup_spilling;
  logic                       lookup_any;
  logic [PAIR_BITS-1:0]       lookup_entry;
  logic                       scan_enable;
  logic                       victim_valid;
  logic                       take_req;
  logic                       take_done;
  logic [PAIR_BITS-1:0]       take_entry;
  logic                       index_empty;

  logic                       spill_en;
  logic [7:0]                 low_wm;
  logic [7:0]                 high_wm;
  logic                       flush_req;
  logic                       flush_done;
  logic                       jobs_idle;
  logic                       drain_all_idle;

  raq_slice_in u_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .sin_valid         (sin_valid),
    .sin_ready         (sin_ready),
    .sin_data          (sin_data),
    .sin_sop           (sin_sop),
    .sin_eop           (sin_eop),
    .sin_flow          (sin_flow),
    .sin_seq           (sin_seq),
    .sin_bytes         (sin_bytes),
    .init_done         (init_done),
    .hold              (hold),
    .pairs_ok          (pairs_ok),
    .jobs_ok           (jobs_ok),
    .drain_idle        (drain_idle),
    .in_data           (in_data),
    .in_flow           (in_flow),
    .in_seq            (in_seq),
    .in_bytes          (in_bytes),
    .seg_c1_want       (seg_c1_want),
    .seg_c1_req        (seg_c1_req),
    .seg_c1_grant      (seg_c1_grant),
    .slot_busy         (slot_busy),
    .ctx_free          (ctx_free),
    .line_store        (line_store),
    .line_first        (line_first),
    .line_last         (line_last),
    .line_idx          (line_idx),
    .line_list         (line_list),
    .promise_valid     (promise_valid),
    .promise_pairs     (promise_pairs),
    .decision_valid    (decision_valid),
    .decision_kind     (decision_kind),
    .decision_count    (decision_count),
    .decision_flow     (decision_flow),
    .decision_seq      (decision_seq),
    .decision_seq_next (decision_seq_next),
    .decision_ack      (decision_ack),
    .format_known      (format_known),
    .format_ok         (format_ok),
    .format_close      (format_close),
    .done_valid        (done_valid),
    .done_list         (done_list),
    .done_insert       (done_insert),
    .done_free         (done_free),
    .job_push          (job_push),
    .job_flow          (job_flow),
    .job_seq           (job_seq),
    .job_count         (job_count),
    .job_release       (job_release),
    .copy_begin        (copy_begin),
    .copy_line         (copy_line),
    .copy_keep         (copy_keep),
    .copy_cancel       (copy_cancel),
    .copy_possible     (copy_possible),
    .copy_last_take    (copy_last_take),
    .event_seg_in      (event_seg_in),
    .event_drop_late   (event_drop_late),
    .event_drop_dup    (event_drop_dup),
    .event_drop_win    (event_drop_win),
    .event_drop_full   (event_drop_full),
    .event_drop_fmt    (event_drop_fmt),
    .quiet             (in_quiet),
    .active            (in_active)
  );

  raq_line_alloc u_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_store       (line_store),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_idx         (line_idx),
    .line_list        (line_list),
    .promise_valid    (promise_valid),
    .promise_pairs    (promise_pairs),
    .in_flow          (in_flow),
    .in_seq           (in_seq),
    .in_bytes         (in_bytes),
    .data_addr        (store_addr),
    .link_we          (link_we),
    .link_addr        (link_waddr),
    .link_wdata       (link_wdata),
    .done_valid       (done_valid),
    .done_list        (done_list),
    .done_free        (done_free),
    .done_entry       (done_entry),
    .drain_free_valid (free_valid),
    .drain_free_pairs (free_pairs),
    .drain_free_count (free_count),
    .drain_free_grant (free_grant),
    .pairs_avail      (pairs_avail),
    .pairs_ok         (pairs_ok),
    .reserve_low      (reserve_low),
    .all_free         (all_free),
    .active           (alloc_active)
  );

  raq_flow_ctx u_flow_ctx (
    .clk             (clk),
    .rst_n           (rst_n),
    .seg_c1_want     (seg_c1_want),
    .seg_c1_req      (seg_c1_req),
    .in_flow         (in_flow),
    .in_seq          (in_seq),
    .seg_c1_grant    (seg_c1_grant),
    .token_req       (token_req),
    .token_rearm     (token_rearm),
    .token_flow      (token_flow),
    .token_seq       (token_seq),
    .token_grant     (token_grant),
    .c2_valid        (c2_valid),
    .c2_token        (c2_token),
    .c2_flow         (c2_flow),
    .c2_seq          (c2_seq),
    .ctx_free        (ctx_free),
    .c3_valid        (c3_valid),
    .c3_token        (c3_token),
    .c3_rearm        (c3_rearm),
    .c3_flow         (c3_flow),
    .c3_seq          (c3_seq),
    .c3_next_seq     (c3_next_seq),
    .c3_bitmap       (c3_bitmap),
    .result_write    (result_write),
    .result_next_seq (result_next_seq),
    .result_bitmap   (result_bitmap),
    .format_known    (format_known),
    .format_ok       (format_ok),
    .format_close    (format_close),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .ctx_wdata       (ctx_wdata),
    .holes_wdata     (holes_wdata),
    .ctx_rdata       (ctx_rdata),
    .holes_rdata     (holes_rdata),
    .init_done       (init_done),
    .quiet           (ctx_quiet),
    .active          (ctx_active)
  );

  raq_hole_tracker u_holes_track (
    .clk               (clk),
    .rst_n             (rst_n),
    .c2_valid          (c2_valid),
    .c2_seq_high       (c2_seq[SEQ_BITS-1:SLOT_BITS]),
    .c3_valid          (c3_valid),
    .c3_token          (c3_token),
    .c3_rearm          (c3_rearm),
    .c3_flow           (c3_flow),
    .c3_seq            (c3_seq),
    .c3_next_seq       (c3_next_seq),
    .c3_bitmap         (c3_bitmap),
    .reserve_low       (reserve_low),
    .result_write      (result_write),
    .result_next_seq   (result_next_seq),
    .result_bitmap     (result_bitmap),
    .decision_valid    (decision_valid),
    .decision_kind     (decision_kind),
    .decision_count    (decision_count),
    .decision_flow     (decision_flow),
    .decision_seq      (decision_seq),
    .decision_seq_next (decision_seq_next),
    .decision_ack      (decision_ack),
    .token_done        (token_done),
    .token_next_seq    (token_next_seq),
    .token_empty       (token_empty)
  );

  raq_seg_index u_index (
    .clk             (clk),
    .rst_n           (rst_n),
    .ins_valid       (done_insert),
    .ins_entry       (done_entry),
    .ins_flow        (decision_flow),
    .ins_slot        (decision_seq[SLOT_BITS-1:0]),
    .lookup_valid    (lookup_valid),
    .lookup_flow     (lookup_flow),
    .lookup_slot     (lookup_slot),
    .lookup_claim    (lookup_claim),
    .lookup_resident (lookup_resident),
    .lookup_claimed  (lookup_claimed),
    .lookup_spilling (lookup_spilling),
    .lookup_any      (lookup_any),
    .lookup_entry    (lookup_entry),
    .free_valid      (free_valid & free_grant),
    .free_entry      (free_pairs[PAIR_BITS-1:0]),
    .scan_en         (scan_enable),
    .victim_valid    (victim_valid),
    .take_req        (take_req),
    .take_done       (take_done),
    .take_entry      (take_entry),
    .empty           (index_empty),
    .active          (index_active)
  );

  raq_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .spill_en        (spill_en),
    .low_wm          (low_wm),
    .high_wm         (high_wm),
    .pairs_avail     (pairs_avail),
    .job_promise     (promise_valid),
    .job_push        (job_push),
    .job_flow        (job_flow),
    .job_seq         (job_seq),
    .job_count       (job_count),
    .job_release     (job_release),
    .jobs_ok         (jobs_ok),
    .in_flow         (in_flow),
    .in_seq          (in_seq),
    .decision_valid  (decision_valid),
    .decision_kind   (decision_kind),
    .decision_flow   (decision_flow),
    .decision_seq    (decision_seq[REUSE_BITS-1:0]),
    .c2_valid        (c2_valid),
    .c2_token        (c2_token),
    .c2_flow         (c2_flow),
    .c2_seq          (c2_seq[REUSE_BITS-1:0]),
    .c3_valid        (c3_valid),
    .c3_token        (c3_token),
    .c3_flow         (c3_flow),
    .c3_seq          (c3_seq[REUSE_BITS-1:0]),
    .slot_busy       (slot_busy),
    .lookup_valid    (lookup_valid),
    .lookup_flow     (lookup_flow),
    .lookup_slot     (lookup_slot),
    .lookup_claim    (lookup_claim),
    .lookup_resident (lookup_resident),
    .lookup_claimed  (lookup_claimed),
    .lookup_spilling (lookup_spilling),
    .lookup_any      (lookup_any),
    .lookup_entry    (lookup_entry),
    .scan_en         (scan_enable),
    .victim_valid    (victim_valid),
    .take_req        (take_req),
    .take_done       (take_done),
    .take_entry      (take_entry),
    .free_valid      (free_valid),
    .free_pairs      (free_pairs),
    .free_count      (free_count),
    .free_grant      (free_grant),
    .link_busy       (link_we),
    .link_re         (link_re),
    .link_raddr      (link_raddr),
    .link_rdata      (link_rdata),
    .data_busy       (line_store),
    .data_re         (data_re),
    .data_raddr      (data_raddr),
    .data_rdata      (data_rdata),
    .copy_begin      (copy_begin),
    .copy_line       (copy_line),
    .copy_keep       (copy_keep),
    .copy_cancel     (copy_cancel),
    .copy_possible   (copy_possible),
    .copy_last_take  (copy_last_take),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .drain_idle      (drain_idle),
    .flush_req       (flush_req),
    .flush_flow      (token_flow),
    .flush_done      (flush_done),
    .jobs_idle       (jobs_idle),
    .rfl_req_valid   (rfl_req_valid),
    .rfl_req_ready   (rfl_req_ready),
    .rfl_req_flow    (rfl_req_flow),
    .rfl_req_seq     (rfl_req_seq),
    .ack_valid       (ack_valid),
    .ack_entry       (ack_entry),
    .sout_valid      (sout_valid),
    .sout_ready      (sout_ready),
    .sout_kind       (sout_kind),
    .sout_data       (sout_data),
    .sout_sop        (sout_sop),
    .sout_eop        (sout_eop),
    .sout_flow       (sout_flow),
    .sout_seq        (sout_seq),
    .sout_bytes      (sout_bytes),
    .sout_entry      (sout_entry),
    .event_seg_out   (event_seg_out),
    .event_spill     (event_spill),
    .idle            (drain_all_idle),
    .active          (drain_active)
  );

  raq_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_req_valid   (reg_req_valid),
    .reg_req_op      (reg_req_op),
    .reg_req_flow    (reg_req_flow),
    .reg_req_seq     (reg_req_seq),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_data    (reg_rsp_data),
    .reg_init_done   (reg_init_done),
    .reg_idle        (reg_idle),
    .cfg_spill_en    (config_spill_en),
    .cfg_low_wm      (config_low_wm),
    .cfg_high_wm     (config_high_wm),
    .spill_en        (spill_en),
    .low_wm          (low_wm),
    .high_wm         (high_wm),
    .hold            (hold),
    .in_quiet        (in_quiet & ctx_quiet),
    .token_req       (token_req),
    .token_rearm     (token_rearm),
    .token_flow      (token_flow),
    .token_seq       (token_seq),
    .token_grant     (token_grant),
    .token_done      (token_done),
    .token_next_seq  (token_next_seq),
    .token_empty     (token_empty),
    .jobs_idle       (jobs_idle),
    .flush_req       (flush_req),
    .flush_done      (flush_done),
    .rfl_clear_valid (rfl_clear_valid),
    .rfl_clear_flow  (rfl_clear_flow),
    .rfl_clear_done  (rfl_clear_done),
    .init_done       (init_done),
    .slice_idle      (index_empty & drain_all_idle & all_free),
    .event_seg_in    (event_seg_in),
    .event_seg_out   (event_seg_out),
    .event_drop_late (event_drop_late),
    .event_drop_dup  (event_drop_dup),
    .event_drop_win  (event_drop_win),
    .event_drop_full (event_drop_full),
    .event_drop_fmt  (event_drop_fmt),
    .event_spill     (event_spill),
    .evt_seg_in      (evt_seg_in),
    .evt_seg_out     (evt_seg_out),
    .evt_drop_late   (evt_drop_late),
    .evt_drop_dup    (evt_drop_dup),
    .evt_drop_win    (evt_drop_win),
    .evt_drop_full   (evt_drop_full),
    .evt_drop_fmt    (evt_drop_fmt),
    .evt_spill       (evt_spill),
    .active          (regs_active)
  );

  // Memories
  logic data_ce;
  logic [PAIR_BITS:0] data_addr;

  assign data_ce = line_store | data_re;
  assign data_addr = line_store ? store_addr : data_raddr;

  raq_sram_256x128 u_data_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_ce),
    .we      (line_store),
    .addr    (data_addr),
    .wdata   (in_data[LINE_BITS/2-1:0]),
    .rdata   (data_rdata[LINE_BITS/2-1:0])
  );

  raq_sram_256x128 u_data_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_ce),
    .we      (line_store),
    .addr    (data_addr),
    .wdata   (in_data[LINE_BITS-1:LINE_BITS/2]),
    .rdata   (data_rdata[LINE_BITS-1:LINE_BITS/2])
  );

  raq_sram_256x34 u_link (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (link_we | link_re),
    .we      (link_we),
    .addr    (link_we ? link_waddr : link_raddr),
    .wdata   (link_wdata),
    .rdata   (link_rdata)
  );

  raq_sram_128x64 u_ctx (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (ctx_wdata),
    .rdata   (ctx_rdata)
  );

  raq_sram_128x64 u_holes (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (holes_wdata),
    .rdata   (holes_rdata)
  );

endmodule
