// Slice input: line register, segment framing and format checks, admission and segment completion.
// A segment starts with the first line after an end of segment, and its header enters the context
// pipeline from the input register while its lines are stored as they arrive. A segment completes
// when both its context decision and its last line are in. It is then inserted in the index, its
// drain job is queued, or its line pairs are freed.
module raq_slice_in
  import raq_pkg::*;
  import raq_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Slice input port
  input  logic                       sin_valid,
  output logic                       sin_ready,
  input  logic [LINE_BITS-1:0]       sin_data,
  input  logic                       sin_sop,
  input  logic                       sin_eop,
  input  logic [LOCAL_FLOW_BITS-1:0] sin_flow,
  input  logic [SEQ_BITS-1:0]        sin_seq,
  input  logic [BYTES_BITS-1:0]      sin_bytes,

  // Admission
  input  logic                       init_done,
  input  logic                       hold,
  input  logic                       pairs_ok,
  input  logic                       jobs_ok,
  input  logic                       drain_idle,

  // Input register towards the context pipeline and the stores
  output logic [LINE_BITS-1:0]       in_data,
  output logic [LOCAL_FLOW_BITS-1:0] in_flow,
  output logic [SEQ_BITS-1:0]        in_seq,
  output logic [BYTES_BITS-1:0]      in_bytes,
  output logic                       seg_c1_want,
  output logic                       seg_c1_req,
  input  logic                       seg_c1_grant,
  input  logic                       slot_busy,
  input  logic                       ctx_free,

  // Line store
  output logic                       line_store,
  output logic                       line_first,
  output logic                       line_last,
  output logic [LINE_IDX_BITS-1:0]   line_idx,
  output logic                       line_list,
  output logic                       promise_valid,
  output logic [NEED_BITS-1:0]       promise_pairs,

  // Context decision
  input  logic                       decision_valid,
  input  logic [2:0]                 decision_kind,
  input  logic [COUNT_BITS-1:0]      decision_count,
  input  logic [LOCAL_FLOW_BITS-1:0] decision_flow,
  input  logic [SEQ_BITS-1:0]        decision_seq,
  input  logic [SEQ_BITS-1:0]        decision_seq_next,
  output logic                       decision_ack,

  // Format of the oldest segment in the context pipeline, for its write-back
  output logic                       format_known,
  output logic                       format_ok,
  output logic                       format_close,

  // Completion
  output logic                       done_valid,
  output logic                       done_list,
  output logic                       done_insert,
  output logic                       done_free,
  output logic                       job_push,
  output logic [LOCAL_FLOW_BITS-1:0] job_flow,
  output logic [SEQ_BITS-1:0]        job_seq,
  output logic [COUNT_BITS-1:0]      job_count,
  output logic                       job_release,

  // Write-through copy into the output buffer
  output logic                       copy_begin,
  output logic                       copy_line,
  output logic                       copy_keep,
  output logic                       copy_cancel,
  output logic                       copy_possible,
  output logic                       copy_last_take,

  // Events and status
  output logic                       event_seg_in,
  output logic                       event_drop_late,
  output logic                       event_drop_dup,
  output logic                       event_drop_win,
  output logic                       event_drop_full,
  output logic                       event_drop_fmt,
  output logic                       quiet,
  output logic                       active
);

  // Input register
  logic       in_valid;
  logic       in_sop;
  logic       in_eop;
  logic       sin_take;

  assign sin_take = sin_valid & sin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sin_take;
    end
  end

  always_ff @(posedge clk) begin
    if (sin_take) begin
      in_data <= sin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (sin_take) begin
      in_sop <= sin_sop;
      in_eop <= sin_eop;
      in_flow <= sin_flow;
      in_seq <= sin_seq;
      in_bytes <= sin_bytes;
    end
  end

  // Open segment state
  logic                     mid_seg;
  logic [3:0]               line_count;
  logic                     seg_good;
  logic [3:0]               seg_lines;
  logic                     seg_decided;
  logic                     seg_copy;
  logic                     seg_list;
  logic                     next_list;
  logic                     header_wait;

  // Segment closed and waiting for its decision
  logic                     wait_valid;
  logic                     wait_format_ok;
  logic                     wait_copy;
  logic                     wait_list;

  logic [1:0]               format_pending;

  // Framing of the line in the input register
  logic                     first;
  logic [3:0]               idx;
  logic                     bytes_ok;
  logic [3:0]               lines_now;
  logic [NEED_BITS-1:0]     need_now;
  logic                     good_start;
  logic                     good;
  logic [3:0]               lines;
  logic                     close_now;
  logic                     close_decided;
  logic                     close_format_ok;
  logic                     line_copy;

  assign first = in_valid & ~mid_seg;
  assign idx = first ? 4'd0 : line_count;
  assign bytes_ok = (in_bytes >= 9'd64) & (in_bytes <= 9'd256);
  assign lines_now = in_bytes[8:5] + {3'd0, |in_bytes[4:0]};
  assign need_now = in_bytes[8:6] + {2'd0, |in_bytes[5:0]};
  assign good_start = in_sop & ~in_eop & bytes_ok;
  assign good = first ? good_start : seg_good;
  assign lines = first ? lines_now : seg_lines;

  // A good first line is always stored, which keeps the byte count decode off this path
  assign line_store = in_valid & (first ? good_start : (seg_good & (line_count < seg_lines)));
  assign line_first = first & good_start;
  assign line_last = line_store & in_eop;
  assign line_idx = idx[LINE_IDX_BITS-1:0];
  assign line_list = first ? next_list : seg_list;
  assign promise_valid = first & good_start;
  assign promise_pairs = need_now;

  assign close_now = in_valid & in_eop;
  assign close_decided = ~first & seg_decided;
  assign close_format_ok = ~first & seg_good & (line_count == seg_lines - 4'd1);

  // Context pipeline entry
  logic c1_need;
  logic header_wait_next;

  assign c1_need = (first & good_start) | header_wait;
  assign seg_c1_want = c1_need;
  assign seg_c1_req = c1_need & ~slot_busy;
  assign header_wait_next = c1_need & ~seg_c1_grant;

  // Write-through starts only when nothing else can reach the output buffer before the decision. With
  // the drain idle no job can hold the slot, so the context read is granted whenever stage 2 is free.
  logic copy_start;

  assign copy_start = first & good_start & ctx_free & drain_idle & ~wait_valid & ~decision_valid;
  assign copy_possible = first & good_start;
  assign line_copy = first ? copy_start : seg_copy;
  assign copy_begin = copy_start;
  assign copy_line = line_store & line_copy;

  // The line taken at the port in this cycle closes a write-through copy that will be kept: its
  // decision is an advance, and the line is the segment's expected last line
  logic       copy_closing;
  logic       next_mid;
  logic       next_copy;
  logic       next_good;
  logic [3:0] next_count;
  logic [3:0] next_lines;

  assign next_mid = in_valid ? ~in_eop : mid_seg;
  assign next_copy = in_valid ? line_copy : seg_copy;
  assign next_good = in_valid ? good : seg_good;
  assign next_count = in_valid ? idx + 4'd1 : line_count;
  assign next_lines = in_valid ? lines : seg_lines;
  assign copy_closing = sin_ready & next_mid & next_copy & next_good & (next_count == next_lines - 4'd1)
                      & decision_valid & (decision_kind == DECIDE_ADVANCE);
  assign copy_last_take = sin_valid & sin_eop & copy_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_seg <= 1'b0;
      line_count <= 4'd0;
      seg_good <= 1'b0;
      seg_lines <= 4'd0;
      seg_decided <= 1'b0;
      seg_copy <= 1'b0;
      seg_list <= 1'b0;
      next_list <= 1'b0;
      header_wait <= 1'b0;
    end else begin
      header_wait <= header_wait_next;
      if (in_valid) begin
        mid_seg <= ~in_eop;
        if (line_count != 4'd15 || first) begin
          line_count <= idx + 4'd1;
        end
        seg_good <= good;
        seg_lines <= lines;
        seg_decided <= first ? good_start : seg_decided;
        seg_copy <= line_copy;
        seg_list <= line_list;
        if (first && good_start) begin
          next_list <= ~next_list;
        end
      end
    end
  end

  // Completion
  logic                     done_now;
  logic                     done_format_ok;
  logic                     done_copy;
  logic                     kept;
  logic                     advance;
  logic                     keep_copy;

  // A segment with a decision never closes on its first line, so its flags come from registers
  assign done_now = decision_valid & (wait_valid | (close_now & close_decided));
  assign done_format_ok = wait_valid ? wait_format_ok : close_format_ok;
  assign done_copy = wait_valid ? wait_copy : seg_copy;
  assign done_list = wait_valid ? wait_list : seg_list;

  assign advance = decision_kind == DECIDE_ADVANCE;
  assign kept = done_format_ok & ((decision_kind == DECIDE_STORE) | advance);
  assign keep_copy = kept & done_copy & advance;

  assign decision_ack = done_now;
  assign done_valid = done_now;

  // Every decision leaves the context as it should be written, so only a bad format stops the write
  assign format_known = wait_valid | (close_now & close_decided);
  assign format_ok = wait_valid ? wait_format_ok : close_format_ok;
  assign format_close = close_now & close_decided;
  assign done_insert = done_now & kept & ~keep_copy;
  assign done_free = done_now & (~kept | keep_copy);

  // A kept copy has already left, so its job starts at the next sequence number
  assign job_push = done_now & kept & advance & ~(keep_copy & (decision_count == COUNT_BITS'(1)));
  assign job_flow = decision_flow;
  assign job_seq = keep_copy ? decision_seq_next : decision_seq;
  assign job_count = keep_copy ? decision_count - COUNT_BITS'(1) : decision_count;
  assign job_release = done_now & ~job_push;

  assign copy_keep = done_now & done_copy & keep_copy;
  assign copy_cancel = done_now & done_copy & ~keep_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_format_ok <= 1'b0;
      wait_copy <= 1'b0;
      wait_list <= 1'b0;
    end else begin
      if (close_now && close_decided && !(done_now && !wait_valid)) begin
        wait_valid <= 1'b1;
        wait_format_ok <= close_format_ok;
        wait_copy <= seg_copy;
        wait_list <= seg_list;
      end else if (done_now) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // Events
  logic format_now;
  logic format_undecided;

  assign format_now = done_now & ~done_format_ok;
  assign format_undecided = close_now & ~close_decided;

  // Every segment is counted once at its last line, dropped ones included
  assign event_seg_in = close_now;
  assign event_drop_late = done_now & done_format_ok & (decision_kind == DECIDE_LATE);
  assign event_drop_dup = done_now & done_format_ok & (decision_kind == DECIDE_DUP);
  assign event_drop_win = done_now & done_format_ok & (decision_kind == DECIDE_WIN);
  assign event_drop_full = done_now & done_format_ok & (decision_kind == DECIDE_FULL);

  // Segments that never reach the context pipeline are counted in a free event cycle
  logic format_emit;

  assign format_emit = (format_pending != 2'd0) & ~format_now;
  assign event_drop_fmt = format_now | format_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_pending <= 2'd0;
    end else if (format_undecided && !format_emit) begin
      if (format_pending != 2'd3) begin
        format_pending <= format_pending + 2'd1;
      end
    end else if (!format_undecided && format_emit) begin
      format_pending <= format_pending - 2'd1;
    end
  end

  // Ready for the next line. The line taken in this cycle is not yet decoded, so a new segment is
  // admitted only when it could follow any line now in flight.
  logic seg_credit;
  logic ready_next;

  assign seg_credit = init_done & ~hold & pairs_ok & jobs_ok & ~header_wait_next & (format_pending != 2'd3);
  assign ready_next = sin_ready ? seg_credit : (next_mid | seg_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sin_ready <= 1'b0;
    end else begin
      sin_ready <= ready_next;
    end
  end

  assign quiet = ~sin_ready & ~in_valid & ~mid_seg & ~header_wait & ~wait_valid & ~decision_valid;
  assign active = in_valid | mid_seg | header_wait | wait_valid | (format_pending != 2'd0);

endmodule
