// Egress merge: grants the slices' output ports one segment at a time in round robin and sends the lines
// through the merge register and the east register to out_. A placeholder is granted only once its
// staged segment is complete, and is replaced by the staged lines or by one error line, while spill
// segments are left to the spill engine. At most three lines are held from the merge register (or the
// staging macro's output) to the east register, and a source sends only while fewer are held, so
// out_valid never falls inside a segment. A slice's ready can fall inside a segment only while out_ready
// holds the east register.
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
  output logic                                   stage_claim_next,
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

  // Source of the current segment
  source_t               source;
  source_t               source_next;
  logic [1:0]            grant_slice;
  logic [1:0]            grant_slice_next;
  logic [SLICES-1:0]     grant_onehot;
  logic [1:0]            grant_pointer;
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
  logic                  finishing;
  logic                  grant;
  logic                  grant_stage;

  // Line movement
  logic                  slice_take;
  logic                  slice_last;
  logic                  read_last;
  logic                  error_issue;
  logic                  merge_load;
  logic                  credit;
  logic                  credit_next;
  logic [SLICES-1:0]     merge_ready_next;

  // Merge register and the staging macro's output
  line_t                 granted_line;
  line_t                 merge_line;
  line_t                 merge_next;
  logic                  merge_valid;
  logic                  merge_valid_next;
  logic                  read_valid;
  logic                  read_valid_next;
  logic                  read_sop;
  logic                  read_eop;

  // East register with its skid register
  line_t                 into_east;
  line_t                 east_line;
  line_t                 skid_line;
  logic                  east_valid;
  logic                  skid_valid;
  logic                  east_valid_next;
  logic                  skid_valid_next;
  logic                  pop;
  logic                  east_free;
  logic                  into_valid;
  logic                  into_move;
  logic [4:0]            last_byte;
  logic [2:0]            held_next;
  logic                  east_load;
  logic                  skid_load;
  logic                  merge_clk;
  logic                  east_clk;
  logic                  skid_clk;

  // Grant: round robin over slices that offer a drained segment or a placeholder whose staged segment
  // is complete. A slice whose line is being taken in this cycle waits for the next.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      eligible[s] = sout_valid[s] && !sout_ready[s]
                    && (sout_kind[s] == KIND_DRAIN || (sout_kind[s] == KIND_PLACEHOLDER && stage_valid[s]));
    end
    eligible_any = |eligible;
    eligible_slice = grant_pointer;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (eligible[2'(grant_pointer + 2'(i))]) begin
        eligible_slice = 2'(grant_pointer + 2'(i));
      end
    end
  end

  assign slice_take = source == SOURCE_SLICE && |(grant_onehot & sout_valid & sout_ready);
  assign slice_last = slice_take && |(grant_onehot & sout_eop);
  assign read_last = stage_read && stage_line == stage_last_line;
  assign error_issue = source == SOURCE_STAGE && !stage_wait && stage_error && credit;

  // A staged segment's last line must leave the macro's output before the next grant
  assign finishing = source == SOURCE_IDLE || slice_last || error_issue;
  assign grant = finishing && !read_valid_next && eligible_any;
  assign grant_stage = grant && sout_kind[eligible_slice] == KIND_PLACEHOLDER;

  always_comb begin
    source_next = source;
    grant_slice_next = grant_slice;
    stage_wait_next = 1'b0;
    if (grant) begin
      source_next = grant_stage ? SOURCE_STAGE : SOURCE_SLICE;
      grant_slice_next = eligible_slice;
      stage_wait_next = grant_stage;
    end else if (finishing || read_last) begin
      source_next = SOURCE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= SOURCE_IDLE;
      grant_slice <= '0;
      grant_onehot <= '0;
      grant_pointer <= '0;
      stage_wait <= 1'b0;
    end else begin
      source <= source_next;
      grant_slice <= grant_slice_next;
      grant_onehot <= SLICES'(1) << grant_slice_next;
      stage_wait <= stage_wait_next;
      if (grant) begin
        grant_pointer <= eligible_slice + 2'd1;
      end
    end
  end

  // The staged segment's byte count and error mark are looked up in the placeholder's cycle
  always_ff @(posedge clk) begin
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

  // Staging handshakes
  assign stage_take = grant_stage;
  assign stage_take_slice = eligible_slice;
  assign stage_release = read_last || error_issue;
  assign stage_release_slot = stage_slot_q;
  assign stage_release_slice = grant_slice;
  assign stage_claim_next = source_next == SOURCE_STAGE || read_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_refill <= 1'b0;
      evt_err <= 1'b0;
    end else begin
      evt_refill <= stage_wait && !stage_slot_err[stage_slot_q];
      evt_err <= stage_wait && stage_slot_err[stage_slot_q];
    end
  end

  // Sources send only against credit
  always_comb begin
    merge_ready_next = '0;
    merge_ready_next[grant_slice_next] = (source_next == SOURCE_SLICE && credit_next)
                                         || (source_next == SOURCE_STAGE && stage_wait_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sout_ready <= '0;
      stage_read <= 1'b0;
      credit <= 1'b0;
    end else begin
      sout_ready <= merge_ready_next | spill_ready_next;
      stage_read <= source_next == SOURCE_STAGE && !stage_wait_next && !stage_error_next && credit_next;
      credit <= credit_next;
    end
  end

  assign stage_error_next = stage_wait ? stage_slot_err[stage_slot_q] : stage_error;

  always_ff @(posedge clk) begin
    stage_read_addr <= {stage_slot_q, stage_line + 3'(stage_read)};
  end

  // Merge register: slice lines and error lines
  assign merge_load = slice_take || error_issue;

  // The granted port is selected by and-or on the one-hot grant
  always_comb begin
    granted_line = '0;
    for (int s = 0; s < SLICES; s++) begin
      granted_line.data = granted_line.data | (sout_data[s] & {LINE_BITS{grant_onehot[s]}});
      granted_line.sop = granted_line.sop | (sout_sop[s] && grant_onehot[s]);
      granted_line.eop = granted_line.eop | (sout_eop[s] && grant_onehot[s]);
      granted_line.flow = granted_line.flow | ({sout_flow[s], 2'(s)} & {FLOW_BITS{grant_onehot[s]}});
      granted_line.seq = granted_line.seq | (sout_seq[s] & {SEQ_BITS{grant_onehot[s]}});
      granted_line.bytes = granted_line.bytes | (sout_bytes[s] & {BYTES_BITS{grant_onehot[s]}});
    end
  end

  always_comb begin
    merge_next = granted_line;
    if (error_issue) begin
      merge_next.sop = 1'b1;
      merge_next.eop = 1'b1;
      merge_next.flow = stage_flow;
      merge_next.seq = stage_seq;
      merge_next.bytes = '0;
      merge_next.err = 1'b1;
    end
  end

  raq_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (merge_load),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_line <= merge_next;
  end

  always_ff @(posedge clk) begin
    if (stage_read) begin
      read_sop <= stage_line == 3'd0;
      read_eop <= read_last;
    end
  end

  // Into the east registers. Bytes past the segment's end in its last line are zeroed here, and so is
  // the whole of an error line.
  always_comb begin
    into_valid = merge_valid || read_valid;
    if (merge_valid) begin
      into_east = merge_line;
    end else begin
      into_east.data = stage_read_data;
      into_east.sop = read_sop;
      into_east.eop = read_eop;
      into_east.flow = stage_flow;
      into_east.seq = stage_seq;
      into_east.bytes = stage_bytes_q;
      into_east.err = 1'b0;
    end
    last_byte = 5'(into_east.bytes - 9'd1);
    for (int b = 0; b < LINE_BITS / 8; b++) begin
      if (into_east.err || (into_east.eop && 5'(b) > last_byte)) begin
        into_east.data[8*b +: 8] = 8'd0;
      end
    end
  end

  assign pop = east_valid && out_ready;
  assign east_free = !east_valid || pop;
  assign into_move = into_valid && (east_free || !skid_valid);

  always_comb begin
    if (east_free) begin
      east_valid_next = skid_valid || into_valid;
      skid_valid_next = skid_valid && into_valid;
    end else begin
      east_valid_next = 1'b1;
      skid_valid_next = skid_valid || into_valid;
    end
    merge_valid_next = merge_load || (merge_valid && !into_move);
    read_valid_next = stage_read || (read_valid && !into_move);
    held_next = 3'(east_valid_next) + 3'(skid_valid_next) + 3'(merge_valid_next) + 3'(read_valid_next);
    credit_next = held_next < 3'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      skid_valid <= 1'b0;
      merge_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      east_valid <= east_valid_next;
      skid_valid <= skid_valid_next;
      merge_valid <= merge_valid_next;
      read_valid <= read_valid_next;
    end
  end

  assign east_load = east_free && (skid_valid || into_valid);
  assign skid_load = into_move && (skid_valid || !east_free);

  raq_clock_gate u_east_gate (
    .clk     (clk),
    .en      (east_load),
    .scan_en (scan_en),
    .gclk    (east_clk)
  );

  raq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge east_clk) begin
    east_line <= skid_valid ? skid_line : into_east;
  end

  always_ff @(posedge skid_clk) begin
    skid_line <= into_east;
  end

  assign out_valid = east_valid && rst_n;
  assign out_data = east_line.data;
  assign out_sop = east_line.sop;
  assign out_eop = east_line.eop;
  assign out_flow = east_line.flow;
  assign out_seq = east_line.seq;
  assign out_bytes = east_line.bytes;
  assign out_err = east_line.err;

endmodule
