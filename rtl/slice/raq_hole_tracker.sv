// Hole tracker, which judges an arrival against its flow's head and window and computes the new context.
// An arrival at the head sets bit 0, the run of set bits is found as the first zero of the inverted
// bitmap, and the window moves over that run, which becomes a drain job. The run length feeds both
// the log shifter and the head adder in one cycle, so the new bitmap depends only on the equality
// with the head and on a window test made of narrow compares. The full 24-bit offset is needed only
// for the late or out-of-window decision, which is registered.
module raq_hole_tracker
  import raq_pkg::*;
  import raq_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Stage 2 header, for values prepared a cycle early
  input  logic                       c2_valid,
  input  logic [SEQ_BITS-1:SLOT_BITS] c2_seq_high,

  // Stage 3 from the context memories
  input  logic                       c3_valid,
  input  logic                       c3_token,
  input  logic                       c3_rearm,
  input  logic [LOCAL_FLOW_BITS-1:0] c3_flow,
  input  logic [SEQ_BITS-1:0]        c3_seq,
  input  logic [SEQ_BITS-1:0]        c3_next_seq,
  input  logic [WINDOW-1:0]          c3_bitmap,
  input  logic                       reserve_low,

  // New context for the write buffer
  output logic                       result_write,
  output logic [SEQ_BITS-1:0]        result_next_seq,
  output logic [WINDOW-1:0]          result_bitmap,

  // Segment decision, held until the segment completes
  output logic                       decision_valid,
  output logic [2:0]                 decision_kind,
  output logic [COUNT_BITS-1:0]      decision_count,
  output logic [LOCAL_FLOW_BITS-1:0] decision_flow,
  output logic [SEQ_BITS-1:0]        decision_seq,
  output logic [SEQ_BITS-1:0]        decision_seq_next,
  input  logic                       decision_ack,

  // Register token result
  output logic                       token_done,
  output logic [SEQ_BITS-1:0]        token_next_seq,
  output logic                       token_empty
);

  localparam int MAP_BITS = 1 << SLOT_BITS;
  localparam int HIGH_BITS = SEQ_BITS - SLOT_BITS;

  // Upper arrival bits less one, for a head that is one slot block below, and the upper bits plus
  // one for the head adder, which then only adds the run to the low bits
  localparam int RUN_BITS = COUNT_BITS;
  localparam int TOP_BITS = SEQ_BITS - RUN_BITS;

  logic [HIGH_BITS-1:0] seq_high_less;
  logic [TOP_BITS-1:0]  seq_top_more;

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      seq_high_less <= c2_seq_high - HIGH_BITS'(1);
      seq_top_more <= c2_seq_high[SEQ_BITS-1:RUN_BITS] + TOP_BITS'(1);
    end
  end

  // Offset from the head, low bits by subtraction and the rest by equality
  logic [SLOT_BITS:0]   low_diff;
  logic [SLOT_BITS-1:0] offset_low;
  logic                 borrow;
  logic                 high_same;
  logic                 high_next;
  logic                 near;
  logic                 at_head;
  logic                 in_window;
  logic [SEQ_BITS-1:0]  offset;
  logic                 behind;

  assign low_diff = {1'b0, c3_seq[SLOT_BITS-1:0]} - {1'b0, c3_next_seq[SLOT_BITS-1:0]};
  assign offset_low = low_diff[SLOT_BITS-1:0];
  assign borrow = low_diff[SLOT_BITS];
  assign high_same = c3_seq[SEQ_BITS-1:SLOT_BITS] == c3_next_seq[SEQ_BITS-1:SLOT_BITS];
  assign high_next = seq_high_less == c3_next_seq[SEQ_BITS-1:SLOT_BITS];
  assign near = borrow ? high_next : high_same;
  assign at_head = c3_seq == c3_next_seq;
  // A window below a power of two also bounds the low offset bits
  logic low_inside;

  if (WINDOW == MAP_BITS) begin : g_full_window
    assign low_inside = 1'b1;
  end else begin : g_part_window
    assign low_inside = offset_low < SLOT_BITS'(WINDOW);
  end

  assign in_window = near & ~at_head & low_inside;
  assign offset = c3_seq - c3_next_seq;
  assign behind = offset[SEQ_BITS-1];

  // Marking an arrival whose bit is already set changes nothing, so the mark does not wait for
  // the duplicate test
  logic [MAP_BITS-1:0] map;
  logic                seen;
  logic                refuse;
  logic [WINDOW-1:0]   marked;

  assign map = MAP_BITS'(c3_bitmap);
  assign seen = map[offset_low];
  assign refuse = reserve_low;

  always_comb begin
    marked = c3_bitmap;
    if (in_window && !refuse) begin
      marked[offset_low] = 1'b1;
    end
  end

  // Run of arrivals from the head
  logic [SLOT_BITS-1:0]   zero_index;
  logic                   zero_found;
  logic [COUNT_BITS-1:0]  run;

  always_comb begin
    logic                 node_any [MAP_BITS];
    logic [SLOT_BITS-1:0] node_index [MAP_BITS];
    for (int i = 0; i < MAP_BITS; i++) begin
      node_any[i] = (i == 0) ? 1'b0 : ~map[i];
      node_index[i] = '0;
    end
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int n = 0; n < MAP_BITS / 2; n++) begin
        if (n < (MAP_BITS >> (level + 1))) begin
          node_index[n] = node_any[2*n] ? node_index[2*n] : (node_index[2*n+1] | SLOT_BITS'(1 << level));
          node_any[n] = node_any[2*n] | node_any[2*n+1];
        end
      end
    end
    zero_index = node_index[0];
    zero_found = node_any[0];
  end

  assign run = zero_found ? COUNT_BITS'(zero_index) : COUNT_BITS'(WINDOW);

  // Window shift, most significant stage first because the low run bits settle last
  logic [WINDOW-1:0] shifted;

  always_comb begin
    shifted = c3_bitmap;
    for (int k = COUNT_BITS - 1; k >= 0; k--) begin
      if (run[k]) begin
        shifted = shifted >> (1 << k);
      end
    end
  end

  // New head, with the run added to the low bits and their carry choosing the upper bits
  logic [RUN_BITS:0]   low_sum;
  logic [SEQ_BITS-1:0] head_after;

  assign low_sum = {1'b0, c3_seq[RUN_BITS-1:0]} + {1'b0, run};
  assign head_after = {low_sum[RUN_BITS] ? seq_top_more : c3_seq[SEQ_BITS-1:RUN_BITS], low_sum[RUN_BITS-1:0]};

  // New context. A segment always leaves a write, which waits for its format check.
  always_comb begin
    result_write = ~c3_token | c3_rearm;
    result_next_seq = c3_next_seq;
    result_bitmap = marked;
    if (c3_token) begin
      result_next_seq = c3_seq;
      result_bitmap = '0;
    end else if (at_head) begin
      result_next_seq = head_after;
      result_bitmap = shifted;
    end
  end

  // Decision
  logic [2:0] kind;

  always_comb begin
    if (at_head) begin
      kind = DECIDE_ADVANCE;
    end else if (!in_window) begin
      kind = behind ? DECIDE_LATE : DECIDE_WIN;
    end else if (seen) begin
      kind = DECIDE_DUP;
    end else if (refuse) begin
      kind = DECIDE_FULL;
    end else begin
      kind = DECIDE_STORE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      token_done <= 1'b0;
    end else begin
      if (c3_valid && !c3_token) begin
        decision_valid <= 1'b1;
      end else if (decision_ack) begin
        decision_valid <= 1'b0;
      end
      token_done <= c3_valid & c3_token;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid && !c3_token) begin
      decision_kind <= kind;
      decision_count <= run;
      decision_flow <= c3_flow;
      decision_seq <= c3_seq;
      decision_seq_next <= c3_seq + SEQ_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid && c3_token) begin
      token_next_seq <= c3_rearm ? c3_seq : c3_next_seq;
      token_empty <= c3_rearm | (c3_bitmap == '0);
    end
  end

endmodule
