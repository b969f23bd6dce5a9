// Egress merge: grants the slices' output ports one segment at a time in round robin and sends the lines
// into two output slots written in turn, which drive out_. Grants are made from registered
// copies of each slice's offer, and the merge counts a segment's lines itself, because a slice holds its
// offer until every line has been taken. A placeholder is granted only once its staged segment is
// complete, and is replaced by the staged lines, read from the macro, or by one error line.
module raq_egress_merge
  import raq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // slice output ports
  input  logic [SLICES-1:0]                      sout_valid,
  output logic [SLICES-1:0]                      sout_ready,
  input  logic [SLICES-1:0][1:0]                 sout_kind,
  input  logic [SLICES-1:0][LINE_BITS-1:0]       sout_data,
  input  logic [SLICES-1:0]                      sout_sop,
  input  logic [SLICES-1:0]                      sout_eop,
  input  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] sout_flow,
  input  logic [SLICES-1:0][SEQ_BITS-1:0]        sout_seq,
  input  logic [SLICES-1:0][BYTES_BITS-1:0]      sout_bytes,

  // segments entering and leaving each slice other than by the merge
  input  logic [SLICES-1:0]                      seg_steered,
  input  logic [SLICES-1:0]                      seg_gone,
  input  logic [SLICES-1:0]                      slice_idle,

  // spill engine
  output logic [SLICES-1:0]                      spill_offer,
  input  logic [SLICES-1:0]                      spill_ready_next,

  // staged segments
  input  logic [SLICES-1:0]                      stage_valid,
  input  logic [SLICES-1:0][2:0]                 stage_slot,
  input  logic [7:0][BYTES_BITS-1:0]             stage_slot_bytes,
  input  logic [7:0]                             stage_slot_err,
  output logic                                   stage_take,
  output logic [1:0]                             stage_take_slice,
  output logic                                   stage_release,
  output logic [2:0]                             stage_release_slot,
  output logic [1:0]                             stage_release_slice,
  output logic                                   stage_busy,
  output logic                                   stage_read,
  output logic [5:0]                             stage_read_addr,
  input  logic [LINE_BITS-1:0]                   stage_read_data,

  // egress
  output logic                                   out_valid,
  input  logic                                   out_ready,
  output logic [LINE_BITS-1:0]                   out_data,
  output logic                                   out_sop,
  output logic                                   out_eop,
  output logic [FLOW_BITS-1:0]                   out_flow,
  output logic [SEQ_BITS-1:0]                    out_seq,
  output logic [BYTES_BITS-1:0]                  out_bytes,
  output logic                                   out_err,

  output logic                                   evt_refill,
  output logic                                   evt_err
);

  localparam int BACKLOG_BITS = 5;

  typedef struct packed {
    logic                  err;
    logic [BYTES_BITS-1:0] bytes;
    logic [SEQ_BITS-1:0]   seq;
    logic [FLOW_BITS-1:0]  flow;
    logic                  eop;
    logic                  sop;
    logic [LINE_BITS-1:0]  data;
  } line_t;

  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_SLICE,
    SOURCE_STAGE
  } source_t;

  // Registered offers
  logic [SLICES-1:0]                  offer_valid;
  logic [SLICES-1:0][1:0]             offer_kind;
  logic [SLICES-1:0][BYTES_BITS-1:0]  offer_bytes;
  logic [SLICES-1:0]                  touched;
  logic [SLICES-1:0]                  untouched;

  // Source of the current segment
  source_t               source;
  source_t               source_next;
  logic [1:0]            grant_slice;
  logic [1:0]            grant_slice_next;
  logic [SLICES-1:0]     grant_onehot;
  logic [1:0]            grant_pointer;
  logic [3:0]            lines_left;
  logic [3:0]            lines_left_next;
  logic                  stage_wait;
  logic                  stage_wait_next;
  logic                  stage_error;
  logic                  stage_error_next;
  logic [2:0]            stage_line;
  logic [2:0]            stage_last_line;
  logic [2:0]            stage_slot_q;
  logic [BYTES_BITS-1:0] stage_bytes_q;
  logic [FLOW_BITS-1:0]  stage_flow;
  logic [SEQ_BITS-1:0]   stage_seq;

  // Grant
  logic [SLICES-1:0]     eligible;
  logic                  eligible_any;
  logic [1:0]            eligible_slice;
  logic [3:0]            eligible_lines;
  logic                  read_last;
  logic                  last_issue;
  logic                  grant;
  logic                  grant_stage;

  // Issue flags of the current cycle and their next values
  logic                  slice_issue;
  logic                  error_issue;
  logic                  want_slice;
  logic                  want_read;
  logic                  want_error;
  logic [1:0]            credit_merge;
  logic [1:0]            credit_read;
  logic                  slice_issue_next;
  logic                  error_issue_next;
  logic                  stage_read_next;
  logic [SLICES-1:0]     merge_ready_next;

  // Line into the output slots: a slice's line, an error line or the staging macro's output
  logic [BYTES_BITS-1:0] seg_bytes;
  logic [LINE_BITS/8-1:0] slice_mask;
  logic [LINE_BITS/8-1:0] read_mask;
  logic                  read_valid;
  logic                  read_move;
  logic                  read_sop;
  logic                  read_eop;
  line_t                 into_east;

  // Output slots
  line_t [1:0]           slot_line;
  logic [1:0]            slot_sop;
  logic [1:0]            slot_eop;
  logic [1:0]            slot_err;
  logic [1:0]            slot_full;
  logic [1:0]            slot_load;
  logic [1:0]            slot_clk;
  logic                  write_slot;
  logic                  read_slot;
  logic                  pop;
  logic                  into_valid;
  logic                  into_move;

  // Registered offers. An offer is only trusted while the port was not served in this cycle or the last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      touched <= '0;
    end else begin
      offer_valid <= sout_valid;
      touched <= sout_ready;
    end
  end

  always_ff @(posedge clk) begin
    offer_kind <= sout_kind;
    offer_bytes <= sout_bytes;
  end

  assign untouched = ~touched & ~sout_ready;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      spill_offer[s] = offer_valid[s] && untouched[s] && offer_kind[s] == KIND_SPILL;
    end
  end

  // Backlog of each slice in segments, counted from its input and the merge's grants. The merge
  // serves the fullest slice first when it offers, because in round robin a slice's backlog takes
  // a walk without drift under random flows and soon reaches its job limit, which stops ingress
  // for every slice. The counts only steer the grant, so drops, spills and discards need only keep
  // them roughly right, and an idle slice clears its count. Grants are counted a cycle late to
  // keep the counters off the grant path.
  logic [SLICES-1:0][BACKLOG_BITS-1:0] backlog;
  logic [SLICES-1:0]                   drained;
  logic [1:0]                          fullest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        drained[s] <= grant && eligible_slice == 2'(s) && offer_kind[s] == KIND_DRAIN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic gone;
        gone = drained[s] || seg_gone[s];
        if (slice_idle[s] && !seg_steered[s]) begin
          backlog[s] <= '0;
        end else if (seg_steered[s] && !gone && backlog[s] != '1) begin
          backlog[s] <= backlog[s] + BACKLOG_BITS'(1);
        end else if (!seg_steered[s] && gone && backlog[s] != '0) begin
          backlog[s] <= backlog[s] - BACKLOG_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] low_pick;
    logic [1:0] high_pick;
    low_pick = backlog[1] > backlog[0] ? 2'd1 : 2'd0;
    high_pick = backlog[3] > backlog[2] ? 2'd3 : 2'd2;
    if (!rst_n) begin
      fullest <= '0;
    end else begin
      fullest <= backlog[high_pick] > backlog[low_pick] ? high_pick : low_pick;
    end
  end

  // Grant: round robin over slices that offer a drained segment or a placeholder whose staged segment
  // is complete
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      eligible[s] = offer_valid[s] && untouched[s]
                    && (offer_kind[s] == KIND_DRAIN || (offer_kind[s] == KIND_PLACEHOLDER && stage_valid[s]));
    end
    eligible_any = |eligible;
    eligible_slice = grant_pointer;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (eligible[2'(grant_pointer + 2'(i))]) begin
        eligible_slice = 2'(grant_pointer + 2'(i));
      end
    end
    if (eligible[fullest]) begin
      eligible_slice = fullest;
    end
    eligible_lines = offer_bytes[eligible_slice][8:5] + 4'(|offer_bytes[eligible_slice][4:0]);
  end

  assign read_last = stage_read && stage_line == stage_last_line;
  assign last_issue = (slice_issue && lines_left == 4'd1) || read_last || error_issue;

  // A staged segment's lines take their header from the stage registers, so a placeholder is granted
  // only once the last staged line has left the macro's output
  assign grant = (source == SOURCE_IDLE || last_issue) && eligible_any
                 && !(offer_kind[eligible_slice] == KIND_PLACEHOLDER && (read_valid || stage_read));
  assign grant_stage = grant && offer_kind[eligible_slice] == KIND_PLACEHOLDER;

  always_comb begin
    source_next = source;
    grant_slice_next = grant_slice;
    lines_left_next = lines_left - 4'(slice_issue);
    if (grant) begin
      source_next = grant_stage ? SOURCE_STAGE : SOURCE_SLICE;
      grant_slice_next = eligible_slice;
      lines_left_next = grant_stage ? 4'd0 : eligible_lines;
    end else if (last_issue) begin
      source_next = SOURCE_IDLE;
    end
  end

  assign stage_wait_next = grant_stage;
  assign stage_error_next = stage_wait ? stage_slot_err[stage_slot_q] : stage_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= SOURCE_IDLE;
      grant_slice <= '0;
      grant_onehot <= '0;
      grant_pointer <= '0;
      lines_left <= '0;
      stage_wait <= 1'b0;
    end else begin
      source <= source_next;
      grant_slice <= grant_slice_next;
      grant_onehot <= SLICES'(1) << grant_slice_next;
      lines_left <= lines_left_next;
      stage_wait <= stage_wait_next;
      if (grant) begin
        grant_pointer <= eligible_slice + 2'd1;
      end
    end
  end

  // The staged segment's byte count and error mark are looked up in the placeholder's cycle
  always_ff @(posedge clk) begin
    if (grant) begin
      seg_bytes <= offer_bytes[eligible_slice];
    end
    if (grant_stage) begin
      stage_slot_q <= stage_slot[eligible_slice];
      stage_flow <= {sout_flow[eligible_slice], eligible_slice};
      stage_seq <= sout_seq[eligible_slice];
    end
    if (stage_wait) begin
      stage_error <= stage_slot_err[stage_slot_q];
      stage_bytes_q <= stage_slot_bytes[stage_slot_q];
      stage_last_line <= 3'((stage_slot_bytes[stage_slot_q] - 9'd1) >> 5);
    end
    if (grant_stage) begin
      stage_line <= '0;
    end else if (stage_read) begin
      stage_line <= stage_line + 3'd1;
    end
  end

  // Staging handshakes. The macro's write port is kept free while a staged segment is being read or
  // its last line still waits on the macro's output.
  assign stage_take = grant_stage;
  assign stage_take_slice = eligible_slice;
  assign stage_release = read_last || error_issue;
  assign stage_release_slot = stage_slot_q;
  assign stage_release_slice = grant_slice;
  assign stage_busy = source_next == SOURCE_STAGE || source == SOURCE_STAGE || read_valid || stage_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_refill <= 1'b0;
      evt_err <= 1'b0;
    end else begin
      evt_refill <= stage_wait && !stage_slot_err[stage_slot_q];
      evt_err <= stage_wait && stage_slot_err[stage_slot_q];
    end
  end

  // Credit. A slice or error line issued in the next cycle goes straight into an output slot at its
  // end, so at most one slot may be full after this cycle, and a staged line may wait on the macro's
  // output as a third place. The counts are formed for both values of out_ready, which then only
  // selects between them. A source also waits while the macro's output holds a line of the other, so
  // that segments keep their order.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic       leaving;
      logic       both_after;
      logic       read_after;
      leaving = slot_full[read_slot] && p == 1;
      both_after = into_move ? (slot_full != 2'b00) && !leaving : (slot_full == 2'b11) && !leaving;
      read_after = stage_read || (read_valid && !read_move);
      credit_merge[p] = !both_after && !read_after;
      credit_read[p] = !(both_after && read_after);
    end
  end

  assign want_slice = source_next == SOURCE_SLICE && lines_left_next != 4'd0;
  assign want_read = source_next == SOURCE_STAGE && !stage_wait_next && !stage_error_next;
  assign want_error = source_next == SOURCE_STAGE && !stage_wait_next && stage_error_next;

  assign slice_issue_next = want_slice && credit_merge[out_ready];
  assign error_issue_next = want_error && credit_merge[out_ready];
  assign stage_read_next = want_read && credit_read[out_ready];

  always_comb begin
    merge_ready_next = '0;
    merge_ready_next[grant_slice_next] = slice_issue_next || stage_wait_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sout_ready <= '0;
      slice_issue <= 1'b0;
      error_issue <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      sout_ready <= merge_ready_next | spill_ready_next;
      slice_issue <= slice_issue_next;
      error_issue <= error_issue_next;
      stage_read <= stage_read_next;
    end
  end

  always_ff @(posedge clk) begin
    stage_read_addr <= {stage_slot_q, stage_line + 3'(stage_read)};
  end

  always_ff @(posedge clk) begin
    if (stage_read) begin
      read_sop <= stage_line == 3'd0;
      read_eop <= read_last;
    end
  end

  // Byte masks. Bytes past a segment's end in its last line are zeroed on the way into the output
  // slots. The masks come from flops only, so they are ready before the slice's line arrives.
  always_comb begin
    logic [4:0] slice_last_byte;
    logic [4:0] read_last_byte;
    slice_last_byte = 5'(seg_bytes - 9'd1);
    read_last_byte = 5'(stage_bytes_q - 9'd1);
    for (int b = 0; b < LINE_BITS / 8; b++) begin
      slice_mask[b] = slice_issue && !(lines_left == 4'd1 && 5'(b) > slice_last_byte);
      read_mask[b] = !slice_issue && !error_issue && !(read_eop && 5'(b) > read_last_byte);
    end
  end

  // The line entering the output slots is an and-or over the one-hot sources, so a slice's line and
  // the macro's output each pass two cells before a slot's register
  always_comb begin
    into_east = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < LINE_BITS / 8; b++) begin
        into_east.data[8*b +: 8] = into_east.data[8*b +: 8] | (sout_data[s][8*b +: 8] & {8{grant_onehot[s] && slice_mask[b]}});
      end
      if (grant_onehot[s] && slice_issue) begin
        into_east.sop = into_east.sop | sout_sop[s];
        into_east.eop = into_east.eop | sout_eop[s];
        into_east.flow = into_east.flow | {sout_flow[s], 2'(s)};
        into_east.seq = into_east.seq | sout_seq[s];
        into_east.bytes = into_east.bytes | sout_bytes[s];
      end
    end
    for (int b = 0; b < LINE_BITS / 8; b++) begin
      into_east.data[8*b +: 8] = into_east.data[8*b +: 8] | (stage_read_data[8*b +: 8] & {8{read_mask[b]}});
    end
    if (!slice_issue) begin
      into_east.sop = error_issue || read_sop;
      into_east.eop = error_issue || read_eop;
      into_east.flow = stage_flow;
      into_east.seq = stage_seq;
      into_east.bytes = error_issue ? '0 : stage_bytes_q;
      into_east.err = error_issue;
    end
  end

  // out_ready only moves the read side. A line enters the slot behind the one on the port, and only
  // while that slot is empty, so the slots' clock gates see flops alone and out_ready reaches only
  // the pointers and flags. A slice or error line always finds a place, and the macro's output waits
  // when both slots are full.
  assign into_valid = slice_issue || error_issue || read_valid;
  assign pop = slot_full[read_slot] && out_ready;
  assign into_move = into_valid && !slot_full[write_slot];
  assign read_move = into_move && !slice_issue && !error_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (into_move) begin
        slot_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (pop) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
      read_valid <= stage_read || (read_valid && !read_move);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    assign slot_load[k] = into_move && write_slot == 1'(k);

    raq_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load[k]),
      .scan_en (scan_en),
      .gclk    (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot_line[k] <= into_east;
    end

    // Framing flags are reset, unlike the payload, so that no control output is unknown after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_sop[k] <= 1'b0;
        slot_eop[k] <= 1'b0;
        slot_err[k] <= 1'b0;
      end else if (slot_load[k]) begin
        slot_sop[k] <= into_east.sop;
        slot_eop[k] <= into_east.eop;
        slot_err[k] <= into_east.err;
      end
    end
  end

  assign out_valid = slot_full[read_slot];
  assign out_data = slot_line[read_slot].data;
  assign out_sop = slot_sop[read_slot];
  assign out_eop = slot_eop[read_slot];
  assign out_flow = slot_line[read_slot].flow;
  assign out_seq = slot_line[read_slot].seq;
  assign out_bytes = slot_line[read_slot].bytes;
  assign out_err = slot_err[read_slot];

  // Protocol checks
  // A line is requested only from a slice that offers one, since the merge counts lines itself
  assert property (@(posedge clk) disable iff (!rst_n) (sout_ready & ~sout_valid) == '0);
  // out_valid never falls inside a segment, and a waiting line holds still
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && !(out_ready && out_eop) |=> out_valid);
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && !out_ready |=> $stable({out_data, out_flow, out_seq, out_bytes, out_sop, out_eop, out_err}));
  // A slice or error line always finds the write slot empty
  assert property (@(posedge clk) disable iff (!rst_n) slice_issue || error_issue |-> !slot_full[write_slot]);
  // The merge and the spill engine never serve one slice at once
  assert property (@(posedge clk) disable iff (!rst_n) (merge_ready_next & spill_ready_next) == '0);
  // Only one source enters the output slots in a cycle
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({slice_issue, error_issue, read_valid}));

endmodule
