// Drain with its job queue, look-ahead, segment reader, spill control and 8-line output buffer.
// The look-ahead walks the queued jobs one sequence number a cycle, claims each resident segment for
// the drain and requests a refill for each one in host memory, in drain order. The reader then takes
// those segments, spills and re-arm discards one at a time, reads their link words and lines into
// the output buffer, and the buffer offers a segment to the top only once all its lines are in.
module raq_drain
  import raq_pkg::*;
  import raq_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Configuration and levels
  input  logic                       spill_en,
  input  logic [7:0]                 low_wm,
  input  logic [7:0]                 high_wm,
  input  logic [AVAIL_BITS-1:0]      pairs_avail,

  // Jobs from segment completion
  input  logic                       job_promise,
  input  logic                       job_push,
  input  logic [LOCAL_FLOW_BITS-1:0] job_flow,
  input  logic [SEQ_BITS-1:0]        job_seq,
  input  logic [COUNT_BITS-1:0]      job_count,
  input  logic                       job_release,
  output logic                       jobs_ok,

  // Slot reuse check for the segment in the input register
  input  logic [LOCAL_FLOW_BITS-1:0] in_flow,
  input  logic [SEQ_BITS-1:0]        in_seq,
  input  logic                       decision_valid,
  input  logic [2:0]                 decision_kind,
  input  logic [LOCAL_FLOW_BITS-1:0] decision_flow,
  input  logic [REUSE_BITS-1:0]      decision_seq,
  input  logic                       c2_valid,
  input  logic                       c2_token,
  input  logic [LOCAL_FLOW_BITS-1:0] c2_flow,
  input  logic [REUSE_BITS-1:0]      c2_seq,
  input  logic                       c3_valid,
  input  logic                       c3_token,
  input  logic [LOCAL_FLOW_BITS-1:0] c3_flow,
  input  logic [REUSE_BITS-1:0]      c3_seq,
  output logic                       slot_busy,

  // Segment index
  output logic                       lookup_valid,
  output logic [LOCAL_FLOW_BITS-1:0] lookup_flow,
  output logic [SLOT_BITS-1:0]       lookup_slot,
  output logic                       lookup_claim,
  input  logic                       lookup_resident,
  input  logic                       lookup_claimed,
  input  logic                       lookup_spilling,
  input  logic                       lookup_any,
  input  logic [PAIR_BITS-1:0]       lookup_entry,
  output logic                       scan_en,
  input  logic                       victim_valid,
  output logic                       take_req,
  input  logic                       take_done,
  input  logic [PAIR_BITS-1:0]       take_entry,

  // Release of a segment's pairs and index entry
  output logic                       free_valid,
  output logic [PAIRS_PER_SEG*PAIR_BITS-1:0] free_pairs,
  output logic [NEED_BITS-1:0]       free_count,
  input  logic                       free_grant,

  // Link and data memory reads, after the stores of arriving lines
  input  logic                       link_busy,
  output logic                       link_re,
  output logic [PAIR_BITS:0]         link_raddr,
  input  logic [LINK_BITS-1:0]       link_rdata,
  input  logic                       data_busy,
  output logic                       data_re,
  output logic [PAIR_BITS:0]         data_raddr,
  input  logic [LINE_BITS-1:0]       data_rdata,

  // Write-through copy
  input  logic                       copy_begin,
  input  logic                       copy_line,
  input  logic                       copy_keep,
  input  logic                       copy_cancel,
  input  logic                       copy_possible,
  input  logic                       copy_last_take,
  input  logic [LINE_BITS-1:0]       in_data,
  input  logic [BYTES_BITS-1:0]      in_bytes,
  output logic                       drain_idle,

  // Re-arm flush
  input  logic                       flush_req,
  input  logic [LOCAL_FLOW_BITS-1:0] flush_flow,
  output logic                       flush_done,
  output logic                       jobs_idle,

  // Refill requests and spill acknowledgements
  output logic                       rfl_req_valid,
  input  logic                       rfl_req_ready,
  output logic [LOCAL_FLOW_BITS-1:0] rfl_req_flow,
  output logic [SEQ_BITS-1:0]        rfl_req_seq,
  input  logic                       ack_valid,
  input  logic [PAIR_BITS-1:0]       ack_entry,

  // Line output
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

  output logic                       event_seg_out,
  output logic                       event_spill,
  output logic                       idle,
  output logic                       active
);

  // Job queue

  logic [LOCAL_FLOW_BITS-1:0] job_q_flow [JOBS];
  logic [SEQ_BITS-1:0]        job_q_seq [JOBS];
  logic [COUNT_BITS-1:0]      job_q_count [JOBS];
  logic [JOB_BITS-1:0]        job_head;
  logic [JOB_BITS-1:0]        job_tail;
  logic [JOB_BITS:0]          job_used;
  logic [JOB_BITS:0]          job_credit;
  logic [JOBS-1:0]            job_live;
  logic                       head_step;
  logic                       head_done;
  logic                       head_pop;

  // The head job advances a cycle after its segment leaves the reader, to keep the reader off the
  // sequence incrementers. The slot reuse check then sees the old head for a cycle, which only delays
  // an arrival.
  assign head_pop = head_done & (job_q_count[job_head] == COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
      job_live <= '0;
    end else begin
      head_done <= head_step;
      for (int j = 0; j < JOBS; j++) begin
        if (job_push && job_tail == JOB_BITS'(j)) begin
          job_live[j] <= 1'b1;
        end else if (head_pop && job_head == JOB_BITS'(j)) begin
          job_live[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_used <= '0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + JOB_BITS'(1);
      end
      if (head_pop) begin
        job_head <= job_head + JOB_BITS'(1);
      end
      job_used <= job_used + (JOB_BITS+1)'(job_push) - (JOB_BITS+1)'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_q_flow[job_tail] <= job_flow;
    end
  end

  // The head job keeps the sequence number of its oldest segment still in the slice
  always_ff @(posedge clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (job_push && job_tail == JOB_BITS'(j)) begin
        job_q_seq[j] <= job_seq;
        job_q_count[j] <= job_count;
      end else if (head_done && !head_pop && job_head == JOB_BITS'(j)) begin
        job_q_seq[j] <= job_q_seq[j] + SEQ_BITS'(1);
        job_q_count[j] <= job_q_count[j] - COUNT_BITS'(1);
      end
    end
  end

  // Queue places not yet promised to a segment in the context pipeline
  logic [JOB_BITS:0] credit_next;

  assign credit_next = job_credit - (JOB_BITS+1)'(job_promise)
                     + (JOB_BITS+1)'(job_release) + (JOB_BITS+1)'(head_pop);
  assign jobs_ok = credit_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_credit <= (JOB_BITS+1)'(JOBS);
    end else begin
      job_credit <= credit_next;
    end
  end

  // An arrival must wait while a segment of its flow that is WINDOW or more behind it is still in a
  // job, because both would own one slot. The oldest such segment is less than 2 WINDOW behind, so a
  // few low bits of the distance are enough. Segments still in the context pipeline count as jobs
  // from their own sequence number until their decision is known.

  function automatic logic reuse(input logic [REUSE_BITS-1:0] arrival, input logic [REUSE_BITS-1:0] oldest);
    logic [REUSE_BITS-1:0] distance;
    distance = arrival - oldest;
    return (distance >= REUSE_BITS'(WINDOW)) & (distance < REUSE_BITS'(2 * WINDOW));
  endfunction

  always_comb begin
    slot_busy = (decision_valid & (decision_kind == DECIDE_ADVANCE) & (decision_flow == in_flow)
                 & reuse(in_seq[REUSE_BITS-1:0], decision_seq))
              | (c2_valid & ~c2_token & (c2_flow == in_flow) & reuse(in_seq[REUSE_BITS-1:0], c2_seq))
              | (c3_valid & ~c3_token & (c3_flow == in_flow) & reuse(in_seq[REUSE_BITS-1:0], c3_seq));
    for (int j = 0; j < JOBS; j++) begin
      if (job_live[j] && job_q_flow[j] == in_flow
          && reuse(in_seq[REUSE_BITS-1:0], job_q_seq[j][REUSE_BITS-1:0])) begin
        slot_busy = 1'b1;
      end
    end
  end

  // Look-ahead, with a lookup every second cycle that acts on the registered result

  logic [JOB_BITS-1:0]        ahead_job;
  logic [JOB_BITS:0]          ahead_todo;
  logic                       ahead_active;
  logic [LOCAL_FLOW_BITS-1:0] ahead_flow;
  logic [SEQ_BITS-1:0]        ahead_seq;
  logic [COUNT_BITS-1:0]      ahead_left;
  logic                       ahead_wait;
  logic                       ahead_load;
  logic                       ahead_step;
  logic                       ahead_lookup;
  logic                       ahead_result;
  logic                       ahead_push;
  logic                       ahead_miss;
  logic                       ahead_spilling;
  logic                       ahead_push_placeholder;
  logic                       ahead_room;
  logic                       refill_taken;
  logic                       refill_done;
  logic                       entry_freed;
  logic                       entry_freed_before;

  // Look-ahead queue of claimed entries and placeholders towards the reader
  logic                       fifo_placeholder [AHEAD_DEPTH];
  logic [PAIR_BITS-1:0]       fifo_entry [AHEAD_DEPTH];
  logic [AHEAD_BITS-1:0]      fifo_head;
  logic [AHEAD_BITS-1:0]      fifo_tail;
  logic [AHEAD_BITS:0]        fifo_used;
  logic                       fifo_pop;

  assign ahead_room = fifo_used != (AHEAD_BITS+1)'(AHEAD_DEPTH);
  assign ahead_load = ~ahead_active & (ahead_todo != '0);
  assign ahead_lookup = ahead_active & ~ahead_result & ~ahead_wait & ~rfl_req_valid & ~refill_done & ahead_room;
  assign ahead_push = ahead_result & lookup_resident;
  assign ahead_spilling = ahead_result & ~lookup_resident & lookup_spilling;
  assign ahead_miss = ahead_result & ~lookup_resident & ~lookup_spilling;
  // The request's transfer only clears the request and is acted on in the next cycle, which keeps
  // the ready input off the look-ahead state
  assign refill_taken = rfl_req_valid & rfl_req_ready;
  assign ahead_push_placeholder = refill_done;
  assign ahead_step = ahead_push | ahead_push_placeholder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_job <= '0;
      ahead_todo <= '0;
      ahead_active <= 1'b0;
      ahead_result <= 1'b0;
      ahead_wait <= 1'b0;
      refill_done <= 1'b0;
      entry_freed_before <= 1'b0;
      rfl_req_valid <= 1'b0;
    end else begin
      ahead_todo <= ahead_todo + (JOB_BITS+1)'(job_push) - (JOB_BITS+1)'(ahead_load);
      ahead_result <= ahead_lookup;
      refill_done <= refill_taken;
      entry_freed_before <= entry_freed;
      if (ahead_load) begin
        ahead_active <= 1'b1;
      end else if (ahead_step && ahead_left == COUNT_BITS'(1)) begin
        ahead_active <= 1'b0;
        ahead_job <= ahead_job + JOB_BITS'(1);
      end

      // A spilling segment stops the look-ahead until its acknowledgement frees an entry. A release
      // during the lookup itself may already have been that one, so the lookup is then repeated.
      if (ahead_spilling && !entry_freed && !entry_freed_before) begin
        ahead_wait <= 1'b1;
      end else if (entry_freed) begin
        ahead_wait <= 1'b0;
      end

      // A miss on a set bit is a segment in host memory
      if (ahead_miss) begin
        rfl_req_valid <= 1'b1;
      end else if (refill_taken) begin
        rfl_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_load) begin
      ahead_flow <= job_q_flow[ahead_job];
      ahead_seq <= job_q_seq[ahead_job];
      ahead_left <= job_q_count[ahead_job];
    end else if (ahead_step) begin
      ahead_seq <= ahead_seq + SEQ_BITS'(1);
      ahead_left <= ahead_left - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_miss) begin
      rfl_req_flow <= ahead_flow;
      rfl_req_seq <= ahead_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_used <= '0;
    end else begin
      if (ahead_step) begin
        fifo_tail <= fifo_tail + AHEAD_BITS'(1);
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + AHEAD_BITS'(1);
      end
      fifo_used <= fifo_used + (AHEAD_BITS+1)'(ahead_step) - (AHEAD_BITS+1)'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_step) begin
      fifo_placeholder[fifo_tail] <= ahead_push_placeholder;
      fifo_entry[fifo_tail] <= lookup_entry;
    end
  end

  // Reader position in the jobs, for the flow and sequence number of each look-ahead queue entry

  logic [JOB_BITS-1:0]        read_job;
  logic [JOB_BITS:0]          read_todo;
  logic                       read_active;
  logic [LOCAL_FLOW_BITS-1:0] read_flow;
  logic [SEQ_BITS-1:0]        read_seq;
  logic [COUNT_BITS-1:0]      read_left;
  logic                       read_load;

  assign read_load = ~read_active & (read_todo != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_job <= '0;
      read_todo <= '0;
      read_active <= 1'b0;
    end else begin
      read_todo <= read_todo + (JOB_BITS+1)'(job_push) - (JOB_BITS+1)'(read_load);
      if (read_load) begin
        read_active <= 1'b1;
      end else if (fifo_pop && read_left == COUNT_BITS'(1)) begin
        read_active <= 1'b0;
        read_job <= read_job + JOB_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_flow <= job_q_flow[read_job];
      read_seq <= job_q_seq[read_job];
      read_left <= job_q_count[read_job];
    end else if (fifo_pop) begin
      read_seq <= read_seq + SEQ_BITS'(1);
      read_left <= read_left - COUNT_BITS'(1);
    end
  end

  // Spill level, with pairs of unacknowledged spills counted as free

  logic [AVAIL_BITS-1:0] spill_pairs;
  logic [AVAIL_BITS:0]   level;
  logic                  spill_on;
  logic [SPILL_BITS:0]   spill_count;
  logic                  spill_want;
  logic                  copy_active;

  assign level = {1'b0, pairs_avail} + {1'b0, spill_pairs};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_on <= 1'b0;
    end else if (level < (AVAIL_BITS+1)'(low_wm)) begin
      spill_on <= 1'b1;
    end else if (level >= (AVAIL_BITS+1)'(high_wm)) begin
      spill_on <= 1'b0;
    end
  end

  // Spilling is allowed from last cycle's levels. One take may still be on its way into the count,
  // so the limit is one below the table size.
  logic spill_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_allowed <= 1'b0;
    end else begin
      spill_allowed <= spill_en & spill_on & (spill_count < (SPILL_BITS+1)'(SPILLS - 1)) & ~flush_req;
    end
  end

  assign spill_want = spill_allowed & ~copy_active & ~copy_possible;
  assign scan_en = spill_en & (level < (AVAIL_BITS+1)'(high_wm)) & (~victim_valid | spill_on);

  // Reader link stage, which picks the next segment and reads its two link words

  typedef enum logic [2:0] {
    LINK_IDLE,
    LINK_READ0,
    LINK_TAKE0,
    LINK_READ1,
    LINK_TAKE1,
    LINK_READY
  } link_state_t;

  link_state_t                link_state;
  logic [1:0]                 link_kind;
  logic [PAIR_BITS-1:0]       link_entry;
  logic [LOCAL_FLOW_BITS-1:0] link_flow;
  logic [SEQ_BITS-1:0]        link_seq;
  logic [BYTES_BITS-1:0]      link_bytes;
  logic [(PAIRS_PER_SEG-1)*PAIR_BITS-1:0] link_pairs;
  logic                       favour_spill;

  logic                       pick;
  logic                       drain_ready;
  logic                       flush_lookup;
  logic                       flush_result;
  logic                       take_wait;
  logic                       start_discard;
  logic                       start_drain;
  logic                       start_spill;
  logic                       data_take;

  // A spill take is answered in the next cycle, when the segment starts if the take succeeded
  assign pick = link_state == LINK_IDLE;
  assign drain_ready = pick & (fifo_used != '0) & read_active & ~flush_req;
  assign start_spill = pick & take_done;
  assign start_discard = pick & flush_result & lookup_claimed;
  assign take_req = pick & spill_want & ~take_wait & ~lookup_valid & ~(drain_ready & ~favour_spill);
  assign start_drain = drain_ready & ~take_req & ~start_spill;
  assign fifo_pop = start_drain;

  // Index lookups by the look-ahead, or during a re-arm by the flush search of the flow
  logic [SLOT_BITS-1:0] flush_slot;
  logic                 flush_clean;
  logic                 flush_passed;
  logic                 flush_advance;

  // The flush search starts a cycle after the request, so that the key select of the 128 tag
  // compares comes straight from a register
  logic flush_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_mode <= 1'b0;
    end else begin
      flush_mode <= flush_req;
    end
  end

  assign flush_lookup = flush_mode & flush_req & ~flush_result & ~ahead_active;
  assign lookup_valid = ahead_lookup | flush_lookup;
  assign lookup_flow = flush_mode ? flush_flow : ahead_flow;
  assign lookup_slot = flush_mode ? flush_slot : ahead_seq[SLOT_BITS-1:0];
  assign lookup_claim = ahead_lookup | (flush_lookup & pick);

  // The flush steps through every slot of the flow and repeats until a pass finds no entry
  assign flush_advance = flush_result & ~(lookup_resident & ~lookup_claimed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_wait <= 1'b0;
      flush_result <= 1'b0;
    end else begin
      take_wait <= take_req;
      flush_result <= flush_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !flush_req) begin
      flush_slot <= '0;
      flush_clean <= 1'b1;
      flush_passed <= 1'b0;
    end else if (flush_advance) begin
      flush_slot <= flush_slot + SLOT_BITS'(1);
      if (flush_slot == '1) begin
        flush_passed <= flush_clean & ~lookup_any;
        flush_clean <= 1'b1;
      end else begin
        flush_clean <= flush_clean & ~lookup_any;
      end
    end
  end

  logic link_read;

  assign link_read = ((link_state == LINK_READ0) | (link_state == LINK_TAKE0) | (link_state == LINK_READ1))
                   & ~link_busy;
  assign link_re = link_read;
  assign link_raddr = {link_entry, link_state != LINK_READ0};

  logic [NEED_BITS-1:0] link_need;

  assign link_need = link_rdata[LINK_BYTES_LSB+6 +: 3] + NEED_BITS'(|link_rdata[LINK_BYTES_LSB +: 6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_IDLE;
      favour_spill <= 1'b0;
      link_kind <= READ_DRAIN;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (start_discard) begin
            link_state <= LINK_READ0;
            link_kind <= READ_DISCARD;
          end else if (start_spill) begin
            link_state <= LINK_READ0;
            link_kind <= READ_SPILL;
            favour_spill <= 1'b0;
          end else if (start_drain) begin
            favour_spill <= spill_want;
            if (fifo_placeholder[fifo_head]) begin
              link_state <= LINK_READY;
              link_kind <= READ_PLACEHOLDER;
            end else begin
              link_state <= LINK_READ0;
              link_kind <= READ_DRAIN;
            end
          end
        end
        LINK_READ0: begin
          if (link_read) begin
            link_state <= LINK_TAKE0;
          end
        end
        // A drained segment of one pair needs nothing from the second word, because its flow
        // comes from the job, so it skips that word and is ready a cycle sooner
        LINK_TAKE0: begin
          if (link_kind == READ_DRAIN && link_need == NEED_BITS'(1)) begin
            link_state <= LINK_READY;
          end else if (link_read) begin
            link_state <= LINK_TAKE1;
          end else begin
            link_state <= LINK_READ1;
          end
        end
        LINK_READ1: begin
          if (link_read) begin
            link_state <= LINK_TAKE1;
          end
        end
        LINK_TAKE1: begin
          link_state <= LINK_READY;
        end
        default: begin
          if (data_take) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_discard) begin
      link_entry <= lookup_entry;
    end else if (start_spill) begin
      link_entry <= take_entry;
    end else if (start_drain) begin
      link_entry <= fifo_entry[fifo_head];
      link_flow <= read_flow;
      link_seq <= read_seq;
      link_bytes <= '0;
    end
    if (link_state == LINK_TAKE0 && link_kind != READ_DRAIN) begin
      link_seq <= link_rdata[LINK_SEQ_LSB +: SEQ_BITS];
    end
    if (link_state == LINK_TAKE0) begin
      link_bytes <= link_rdata[LINK_BYTES_LSB +: BYTES_BITS];
    end
    if (link_state == LINK_TAKE1) begin
      link_pairs <= link_rdata[(PAIRS_PER_SEG-1)*PAIR_BITS-1:0];
      if (link_kind != READ_DRAIN) begin
        link_flow <= link_rdata[LINK_FLOW_LSB +: LOCAL_FLOW_BITS];
      end
    end
  end

  // Reader data stage, which reads the lines of one segment into the output buffer

  logic                       data_valid;
  logic [1:0]                 data_kind;
  logic [PAIR_BITS-1:0]       data_entry;
  logic [(PAIRS_PER_SEG-1)*PAIR_BITS-1:0] data_pairs;
  logic [3:0]                 data_lines;
  logic [NEED_BITS-1:0]       data_need;
  logic [3:0]                 data_next;
  logic                       data_inflight;
  logic                       data_last;
  logic                       data_finish;
  logic                       data_line;
  logic                       room;
  logic                       free_ok;
  logic                       table_free;

  // Output buffer state used by the reader
  logic [3:0]                 buffer_count;
  logic                       held_room;

  assign room = (buffer_count + 4'(data_inflight)) < 4'(MAX_LINES);
  assign free_ok = ~free_valid | free_grant;
  assign data_last = data_next == data_lines - 4'd1;

  always_comb begin
    data_line = 1'b0;
    data_re = 1'b0;
    data_finish = 1'b0;
    case (data_kind)
      READ_DRAIN: begin
        data_re = data_valid & (data_next < data_lines) & ~data_busy & room & (~data_last | free_ok);
        data_line = data_re;
        data_finish = data_re & data_last;
      end
      READ_SPILL: begin
        data_re = data_valid & (data_next < data_lines) & ~data_busy & room;
        data_line = data_re;
        data_finish = data_re & data_last;
      end
      READ_PLACEHOLDER: begin
        data_line = data_valid & room;
        data_finish = data_line;
      end
      default: begin
        data_finish = data_valid & free_ok;
      end
    endcase
  end

  logic [PAIR_BITS-1:0] line_pair;

  always_comb begin
    line_pair = data_entry;
    for (int k = 1; k < PAIRS_PER_SEG; k++) begin
      if (data_next[2:1] == k[1:0]) begin
        line_pair = data_pairs[(k-1)*PAIR_BITS +: PAIR_BITS];
      end
    end
  end

  assign data_raddr = {line_pair, data_next[0]};
  assign data_take = (link_state == LINK_READY) & (~data_valid | data_finish)
                   & (held_room | (link_kind == READ_DISCARD));
  assign head_step = data_finish & ((data_kind == READ_DRAIN) | (data_kind == READ_PLACEHOLDER));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_kind <= READ_DRAIN;
      data_inflight <= 1'b0;
    end else begin
      data_inflight <= data_line;
      if (data_take) begin
        data_valid <= 1'b1;
        data_kind <= link_kind;
      end else if (data_finish) begin
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      data_entry <= link_entry;
      data_pairs <= link_pairs;
      data_lines <= (link_kind == READ_PLACEHOLDER) ? 4'd1 : link_bytes[8:5] + 4'(|link_bytes[4:0]);
      data_need <= link_bytes[8:6] + NEED_BITS'(|link_bytes[5:0]);
      data_next <= '0;
    end else if (data_line) begin
      data_next <= data_next + 4'd1;
    end
  end

  // Unacknowledged spills

  logic                                    spill_used [SPILLS];
  logic                                    spill_acked [SPILLS];
  logic [PAIR_BITS-1:0]                    spill_entry [SPILLS];
  logic [(PAIRS_PER_SEG-1)*PAIR_BITS-1:0]  spill_pairs_of [SPILLS];
  logic [NEED_BITS-1:0]                    spill_need [SPILLS];
  logic                                    spill_insert;
  logic [SPILL_BITS-1:0]                   insert_slot;
  logic [SPILL_BITS-1:0]                   release_slot;
  logic                                    release_any;
  logic                                    spill_release;
  logic                                    reader_spill;

  assign spill_insert = data_finish & (data_kind == READ_SPILL);

  always_comb begin
    insert_slot = '0;
    release_any = 1'b0;
    release_slot = '0;
    for (int s = SPILLS - 1; s >= 0; s--) begin
      if (!spill_used[s]) begin
        insert_slot = SPILL_BITS'(s);
      end
      if (spill_used[s] && spill_acked[s]) begin
        release_any = 1'b1;
        release_slot = SPILL_BITS'(s);
      end
    end
  end

  // Pairs are handed back at the acknowledgement, when the drain may take the refill path
  assign table_free = release_any
                    & ~(data_finish & ((data_kind == READ_DRAIN) | (data_kind == READ_DISCARD)));
  assign spill_release = table_free & free_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SPILLS; s++) begin
        spill_used[s] <= 1'b0;
        spill_acked[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SPILLS; s++) begin
        if (spill_insert && insert_slot == SPILL_BITS'(s)) begin
          spill_used[s] <= 1'b1;
          spill_acked[s] <= 1'b0;
        end else if (spill_release && release_slot == SPILL_BITS'(s)) begin
          spill_used[s] <= 1'b0;
          spill_acked[s] <= 1'b0;
        end else if (ack_valid && spill_used[s] && spill_entry[s] == ack_entry) begin
          spill_acked[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SPILLS; s++) begin
      if (spill_insert && insert_slot == SPILL_BITS'(s)) begin
        spill_entry[s] <= data_entry;
        spill_pairs_of[s] <= data_pairs;
        spill_need[s] <= data_need;
      end
    end
  end

  always_comb begin
    spill_count = '0;
    for (int s = 0; s < SPILLS; s++) begin
      spill_count = spill_count + (SPILL_BITS+1)'(spill_used[s]);
    end
    reader_spill = ((link_state != LINK_IDLE) & (link_kind == READ_SPILL))
                 | (data_valid & (data_kind == READ_SPILL));
    spill_count = spill_count + (SPILL_BITS+1)'(reader_spill);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_pairs <= '0;
    end else begin
      spill_pairs <= spill_pairs
                   + ((link_state == LINK_TAKE0 && link_kind == READ_SPILL) ? AVAIL_BITS'(link_need) : '0)
                   - (spill_release ? AVAIL_BITS'(spill_need[release_slot]) : '0);
    end
  end

  // Release register towards the allocator and the index

  logic                 load_reader;

  assign load_reader = data_finish & ((data_kind == READ_DRAIN) | (data_kind == READ_DISCARD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else if (load_reader || spill_release) begin
      free_valid <= 1'b1;
    end else if (free_grant) begin
      free_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_reader) begin
      free_pairs <= {data_pairs, data_entry};
      free_count <= data_need;
    end else if (spill_release) begin
      free_pairs <= {spill_pairs_of[release_slot], spill_entry[release_slot]};
      free_count <= spill_need[release_slot];
    end
  end

  assign entry_freed = free_valid & free_grant;
  assign event_spill = spill_release;

  // Output buffer of eight line registers in a ring, with the segments they belong to and an output
  // register that always holds the oldest line. The next state is worked out for both values of the
  // ready input, and the ready input then picks one, to keep it at the end of the cone.

  typedef struct packed {
    logic                       valid;
    logic                       copy;
    logic [1:0]                 kind;
    logic [LOCAL_FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]        seq;
    logic [BYTES_BITS-1:0]      bytes;
    logic [PAIR_BITS-1:0]       entry;
    logic [3:0]                 lines;
    logic [3:0]                 filled;
    logic [3:0]                 sent;
  } held_t;

  typedef struct packed {
    held_t [1:0] held;
    logic [3:0]  count;
    logic        offer;
    logic        first;
    logic        last;
  } buffer_state_t;

  logic [2:0]                 buffer_read;
  logic [2:0]                 buffer_write_at;
  held_t [1:0]                held;
  buffer_state_t              state_hold;
  buffer_state_t              state_send;
  buffer_state_t              state_next;

  logic                       send;
  logic                       buffer_write;
  logic [LINE_BITS-1:0]       buffer_wdata;
  logic                       push_reader;
  held_t                      copy_segment;
  held_t                      reader_segment;

  assign send = sout_valid & sout_ready;
  assign buffer_write = data_inflight | copy_line;
  // The reader's line and a write-through line never arrive in one cycle (a_one_writer), so the
  // data select is the reader's registered in-flight bit. Selecting on copy_line put the framing
  // logic behind the input register in front of 256 select loads, and the path from
  // u_in.in_valid_reg into the sout_data port registers missed setup at SS by 8.4 ps.
  assign buffer_wdata = data_inflight ? data_rdata : in_data;
  assign push_reader = data_take & (link_kind != READ_DISCARD);
  assign held_room = ~held[1].valid;

  // Segments entering the list
  always_comb begin
    copy_segment = '0;
    copy_segment.valid = 1'b1;
    copy_segment.copy = 1'b1;
    copy_segment.kind = KIND_DRAIN;
    copy_segment.flow = in_flow;
    copy_segment.seq = in_seq;
    copy_segment.bytes = in_bytes;
    copy_segment.lines = in_bytes[8:5] + 4'(|in_bytes[4:0]);

    reader_segment = '0;
    reader_segment.valid = 1'b1;
    reader_segment.kind = KIND_DRAIN;
    if (link_kind == READ_SPILL) begin
      reader_segment.kind = KIND_SPILL;
    end else if (link_kind == READ_PLACEHOLDER) begin
      reader_segment.kind = KIND_PLACEHOLDER;
    end
    reader_segment.flow = link_flow;
    reader_segment.seq = link_seq;
    reader_segment.bytes = link_bytes;
    reader_segment.entry = link_entry;
    reader_segment.lines = (link_kind == READ_PLACEHOLDER) ? 4'd1 : link_bytes[8:5] + 4'(|link_bytes[4:0]);
  end

  // Next state of the segment list, in the order send, write a line, add a segment. A write-through
  // segment is added before its first line, which arrives in the same cycle.
  function automatic buffer_state_t buffer_next(input logic sending);
    buffer_state_t next;
    logic          youngest;
    next.held = held;
    next.count = buffer_count;

    if (sending) begin
      next.count = next.count - 4'd1;
      if (held[0].sent == held[0].lines - 4'd1) begin
        next.held[0] = held[1];
        next.held[1].valid = 1'b0;
      end else begin
        next.held[0].sent = held[0].sent + 4'd1;
      end
    end

    if (copy_begin) begin
      next.held[0] = copy_segment;
    end

    // A line belongs to the oldest segment that is not yet complete
    if (buffer_write) begin
      next.count = next.count + 4'd1;
      if (next.held[0].valid && next.held[0].filled != next.held[0].lines) begin
        next.held[0].filled = next.held[0].filled + 4'd1;
      end else begin
        next.held[1].filled = next.held[1].filled + 4'd1;
      end
    end

    if (push_reader) begin
      youngest = next.held[0].valid;
      next.held[youngest] = reader_segment;
    end

    if (copy_keep) begin
      next.held[0].copy = 1'b0;
    end
    if (copy_cancel) begin
      next.held[0].valid = 1'b0;
      next.held[1].valid = 1'b0;
      next.count = '0;
    end

    next.offer = next.held[0].valid & ~next.held[0].copy & (next.held[0].filled == next.held[0].lines);
    next.first = next.held[0].sent == '0;
    next.last = next.held[0].sent == next.held[0].lines - 4'd1;
    return next;
  endfunction

  assign state_hold = buffer_next(1'b0);
  assign state_send = buffer_next(sout_valid);
  assign state_next = sout_ready ? state_send : state_hold;

  // A write-through segment is offered as its last line is taken at the slice input, one cycle
  // before that line reaches the buffer. The merge cannot take the segment's last line before
  // seven more cycles, and the copy is known to be kept once its context decision has come and the
  // end of segment falls on the expected line.
  logic copy_complete;

  assign copy_complete = copy_last_take & held[0].valid & held[0].copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        held[q].valid <= 1'b0;
        held[q].copy <= 1'b0;
        held[q].kind <= KIND_DRAIN;
        held[q].lines <= '0;
        held[q].filled <= '0;
        held[q].sent <= '0;
      end
      buffer_count <= '0;
      sout_valid <= 1'b0;
      sout_sop <= 1'b0;
      sout_eop <= 1'b0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        held[q].valid <= state_next.held[q].valid;
        held[q].kind <= state_next.held[q].kind;
        held[q].lines <= state_next.held[q].lines;
        held[q].filled <= state_next.held[q].filled;
      end
      // Only the first segment counts its lines sent and carries the copy flag. A segment takes
      // the second place only from the reader, with both zero, and moves to the first place
      // before either changes, so the second place's count and flag are zero after every reset.
      // They are written as constants: synthesis removed them as such, and the comparison of the
      // netlist with the RTL then read a free register in the RTL where the netlist had zero.
      held[0].copy <= state_next.held[0].copy;
      held[0].sent <= state_next.held[0].sent;
      held[1].copy <= 1'b0;
      held[1].sent <= '0;
      buffer_count <= state_next.count;
      sout_valid <= state_next.offer | copy_complete;
      sout_sop <= state_next.first;
      sout_eop <= state_next.last;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      held[q].flow <= state_next.held[q].flow;
      held[q].seq <= state_next.held[q].seq;
      held[q].bytes <= state_next.held[q].bytes;
      held[q].entry <= state_next.held[q].entry;
    end
  end

  // Line registers and output register
  always_ff @(posedge clk) begin
    if (!rst_n || copy_cancel) begin
      buffer_read <= '0;
      buffer_write_at <= '0;
    end else begin
      if (send) begin
        buffer_read <= buffer_read + 3'd1;
      end
      if (buffer_write) begin
        buffer_write_at <= buffer_write_at + 3'd1;
      end
    end
  end

  // One register of its own for each line, so that synthesis keeps eight 256-bit registers and
  // cannot take them for a memory and widen it (an array written here and read by constant index
  // came out as two words of 1,024 bits, whose flops the RTL comparison could not pair)
  for (genvar i = 0; i < MAX_LINES; i++) begin : g_line
    logic [LINE_BITS-1:0] line_q;

    always_ff @(posedge clk) begin
      if (buffer_write && buffer_write_at == 3'(i)) begin
        line_q <= buffer_wdata;
      end
    end
  end

  // The output register takes the line after the one it holds, or the line being written when the
  // buffer holds at most one. Its selects are registered one cycle ahead from the next state of the
  // count and read pointer, one copy for each group of OUT_GROUP_BITS data bits, so that each copy
  // can sit beside the registers it selects for instead of one count fanning out across the slice.
  // The keep attribute stops synthesis from merging the copies. a_out_selects checks them against
  // the count and pointer they stand for.
  localparam int OUT_GROUPS = 8;
  localparam int OUT_GROUP_BITS = LINE_BITS / OUT_GROUPS;

  logic [2:0] read_next;
  logic [2:0] read_after_next;

  assign read_next = copy_cancel ? 3'd0 : buffer_read + 3'(send);
  assign read_after_next = read_next + 3'd1;

  for (genvar g = 0; g < OUT_GROUPS; g++) begin : g_out
    logic                      from_wdata;
    logic                      count_zero;
    logic [MAX_LINES-1:0]      pick;
    logic                      load;
    logic [OUT_GROUP_BITS-1:0] line_part [MAX_LINES];
    logic [OUT_GROUP_BITS-1:0] line_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        from_wdata <= 1'b1;
        count_zero <= 1'b1;
        pick <= MAX_LINES'(2);
      end else begin
        from_wdata <= state_next.count <= 4'd1;
        count_zero <= state_next.count == '0;
        pick <= MAX_LINES'(1) << read_after_next;
      end
    end

    for (genvar i = 0; i < MAX_LINES; i++) begin : g_part
      assign line_part[i] = g_line[i].line_q[g*OUT_GROUP_BITS +: OUT_GROUP_BITS] & {OUT_GROUP_BITS{pick[i]}};
    end

    always_comb begin
      line_data = '0;
      for (int i = 0; i < MAX_LINES; i++) begin
        line_data |= line_part[i];
      end
    end

    assign load = send | (buffer_write & count_zero);

    always_ff @(posedge clk) begin
      if (load) begin
        sout_data[g*OUT_GROUP_BITS +: OUT_GROUP_BITS] <=
          from_wdata ? buffer_wdata[g*OUT_GROUP_BITS +: OUT_GROUP_BITS] : line_data;
      end
    end

    a_out_selects: assert property (@(posedge clk) disable iff (!rst_n)
      from_wdata == (buffer_count <= 4'd1) && count_zero == (buffer_count == '0)
      && pick == MAX_LINES'(MAX_LINES'(1) << (buffer_read + 3'd1)));
  end

  assign sout_kind = held[0].kind;
  assign sout_flow = held[0].flow;
  assign sout_seq = held[0].seq;
  assign sout_bytes = held[0].bytes;
  assign sout_entry = held[0].entry;

  assign event_seg_out = send & sout_eop & (held[0].kind != KIND_SPILL);

  // Write-through window and status

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
    end else if (copy_begin) begin
      copy_active <= 1'b1;
    end else if (copy_keep || copy_cancel) begin
      copy_active <= 1'b0;
    end
  end

  logic jobs_empty;
  logic reader_idle;
  logic buffer_empty;

  assign jobs_empty = (job_used == '0) & ~head_done & ~ahead_active & (fifo_used == '0) & ~rfl_req_valid & ~refill_done;
  assign reader_idle = (link_state == LINK_IDLE) & ~data_valid & ~data_inflight;
  assign buffer_empty = (buffer_count == '0) & ~held[0].valid;

  assign drain_idle = jobs_empty & reader_idle & buffer_empty & ~copy_active & ~take_wait & ~flush_req;
  assign jobs_idle = jobs_empty
                   & ~((link_state != LINK_IDLE)
                       & ((link_kind == READ_DRAIN) | (link_kind == READ_PLACEHOLDER)))
                   & ~(data_valid & ((data_kind == READ_DRAIN) | (data_kind == READ_PLACEHOLDER)));
  assign flush_done = flush_req & flush_passed;

  logic spills_empty;

  always_comb begin
    spills_empty = 1'b1;
    for (int s = 0; s < SPILLS; s++) begin
      if (spill_used[s]) begin
        spills_empty = 1'b0;
      end
    end
  end

  assign idle = jobs_empty & reader_idle & buffer_empty & spills_empty & ~free_valid & ~copy_active;
  assign active = ~idle | (spill_on & spill_en) | refill_done;

  // Assertions
  // The output buffer holds at most eight lines and two segments, a write-through copy only
  // starts in an empty buffer, and an offer stays unchanged until the top takes it
  logic [LINE_BITS+2+2+LOCAL_FLOW_BITS+SEQ_BITS+BYTES_BITS-1:0] offer_line;

  assign offer_line = {sout_kind, sout_sop, sout_eop, sout_flow, sout_seq, sout_bytes, sout_data};

  a_buffer_room: assert property (@(posedge clk) disable iff (!rst_n)
    (buffer_count <= 4'(MAX_LINES)) && !(buffer_write && !send && (buffer_count == 4'(MAX_LINES))));
  a_buffer_segments: assert property (@(posedge clk) disable iff (!rst_n) !push_reader || !held[1].valid);
  a_copy_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !copy_begin || (!held[0].valid && (buffer_count == '0)));
  a_offer_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(sout_valid && !sout_ready) || (sout_valid && (offer_line == $past(offer_line))));
  a_one_writer: assert property (@(posedge clk) disable iff (!rst_n) !(data_inflight && copy_line));
  a_copy_offered_kept: assert property (@(posedge clk) disable iff (!rst_n) !copy_cancel || !sout_valid);
  // What the second place's count and flag would take is zero, so writing them as constants
  // changes nothing
  a_second_unsent: assert property (@(posedge clk) disable iff (!rst_n)
    (state_next.held[1].sent == '0) && !state_next.held[1].copy);

endmodule
