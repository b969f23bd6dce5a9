// Shared state of the raq_top testbench: stimulus queues, scoreboard and knobs
package raq_tb_pkg;

  import raq_pkg::*;

  localparam int FLOWS = 1 << FLOW_BITS;
  localparam int HALF_SEQ = 1 << (SEQ_BITS - 1);

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WATERMARK = 12'h00C;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h010;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h014;
  localparam logic [11:0] REG_AXI_ATTR = 12'h018;
  localparam logic [11:0] REG_FLOW_CMD = 12'h020;
  localparam logic [11:0] REG_FLOW_SEQ = 12'h024;
  localparam logic [11:0] REG_FLOW_RESULT = 12'h028;
  localparam logic [11:0] REG_CNT_BASE = 12'h040;

  localparam int CNT_SEG_IN = 0;
  localparam int CNT_SEG_OUT = 1;
  localparam int CNT_DROP_LATE = 2;
  localparam int CNT_DROP_DUP = 3;
  localparam int CNT_DROP_WIN = 4;
  localparam int CNT_DROP_FULL = 5;
  localparam int CNT_DROP_FMT = 6;
  localparam int CNT_SPILL = 7;
  localparam int CNT_REFILL = 8;
  localparam int CNT_ERR = 9;
  localparam int CNT_AXI_ERR = 10;
  localparam int COUNTERS = 11;

  localparam logic [31:0] ID_VALUE = 32'h52410100;
  localparam logic [31:0] WATERMARK_RESET = 32'h00002010;
  localparam logic [31:0] AXI_ATTR_RESET = 32'h00000033;

  // Wait bound for one AHB access, in clk_fab cycles
  localparam int AHB_WAIT_LIMIT = 32;

  // Cycles from the end of a configuration write on AHB to the first spill's AW on an idle slice that
  // the write puts below LOW. The write reaches the slice's copy two cycles after the register. One pass
  // of the victim search over the 128 index entries takes 16 cycles at eight entries a cycle, and three
  // more to compare. The victim's link words and eight line reads into the output buffer take about the
  // nine cycles of an 8-line segment's slice latency, and the top's spill engine a few more. That is
  // about 40 cycles, and the core-side write comes before the AHB response, so 48 leaves some margin.
  localparam int CONFIG_SPILL_LIMIT = 48;

  // Lines held on the way: the top's two west-edge entries and steering register, a slice's output ring
  // and output register, and the top's merge, east-edge and skid registers
  localparam int INGRESS_LINES = 3;
  localparam int OUT_BUFFER_LINES = 9;
  localparam int EGRESS_LINES = 3;

  // Spill region of one tile: {slice, local flow, slot} << 9
  localparam longint unsigned SPILL_REGION = longint'(1) << (2 + LOCAL_FLOW_BITS + SLOT_BITS + 9);

  typedef struct {
    logic [8:0] flow;
    logic [23:0] seq;
    logic [8:0] bytes;
    int lines;
    int unsigned tag;
    bit retx;
    int gap;
  } send_t;

  typedef struct {
    logic [8:0] bytes;
    int unsigned tag;
    bit maybe;
    bit err;
    longint t_in;
    int held;
  } expect_t;

  // Run state
  int errors = 0;
  longint cycle = 0;
  int unsigned rng_state = 32'h1234_5678;

  // Stimulus
  send_t send_queue[$];
  int in_gap_pct = 0;
  int out_stall_pct = 0;
  bit out_hold = 0;

  // Scoreboard
  expect_t expected[longint];
  logic [23:0] model_next[FLOWS];
  logic [WINDOW-1:0] model_bits[FLOWS];
  logic [23:0] out_next[FLOWS];
  bit rearm_open[FLOWS];
  bit rearm_pending[FLOWS];
  logic [23:0] rearm_seq[FLOWS];
  logic [23:0] old_end[FLOWS];
  int unsigned exp_cnt[COUNTERS];
  // Copies judged late or duplicate while their segment had not left. The slice may have dropped
  // that segment for want of pairs, which the ports do not show, and then judged the copy otherwise.
  int unsigned copies_in_doubt = 0;
  int unsigned tag_count = 0;
  int segments_in = 0;
  int segments_out = 0;
  int lines_in = 0;
  int lines_out = 0;
  int slice_segments_out[SLICES];
  longint slice_max_latency[SLICES];

  // AXI slave knobs and tallies
  int axi_aw_ready_pct = 100;
  int axi_w_ready_pct = 100;
  int axi_ar_ready_pct = 100;
  int axi_r_gap_pct = 0;
  int axi_b_latency = 4;
  int axi_r_latency = 20;
  bit axi_reorder = 0;
  bit axi_interleave = 0;
  bit axi_hold_w = 0;
  int axi_inject_b = 0;
  int axi_inject_r = 0;
  int axi_inject_r_beat = 0;
  int axi_inject_r_count = 1;
  int axi_inject_r_skip = 0;
  bit axi_inject_header = 0;
  int axi_header_stall = 0;
  int axi_writes = 0;
  int axi_reads = 0;
  int axi_read_errors = 0;
  int axi_outstanding = 0;
  int axi_w_back_to_back = 0;
  longint unsigned spill_base = 0;
  logic [31:0] axi_attr = AXI_ATTR_RESET;
  longint spill_seen[longint];
  longint aw_seen[longint unsigned];
  longint wlast_seen[longint unsigned];
  longint ar_seen[longint unsigned];
  int aw_count = 0;

  // Stored segments of each slice in arrival order, kept while the spill age watch is on
  bit age_watch = 0;
  longint resident[SLICES][$];

  // Segments that a retransmission showed to have been dropped for want of pairs
  bit dropped_full[longint];

  // Cycles of the W beats taken since the core reset, and for each spill written the cycle of the beat
  // three ahead of its last. The spill engine queues three beats, so the slice sees the acknowledgement
  // of a spill only after that beat.
  longint w_beat_cycles[$];
  int w_beats_matched = 0;
  longint spill_ack_after[longint];

  // Pairs that a slice may hold: a segment counts from its acceptance until it leaves on egress, is
  // discarded by a re-arm or has its spill written. The count is taken at the last line, so it can miss
  // a few releases since the decision and the promises of the segments behind. A drop for want of pairs
  // is wrong when the count leaves DROP_MARGIN pairs beyond the reserve free.
  localparam int DROP_MARGIN = 16;
  int slice_held[SLICES];
  int holding[longint];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // Random numbers
  function automatic int unsigned random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random() % 100) < percent;
  endfunction

  function automatic void seed(int unsigned value);
    rng_state = value ^ 32'h9e37_79b9;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    repeat (4) void'(random());
  endfunction

  // Segment data
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb_352d;
    x ^= x >> 15;
    x *= 32'h846c_a68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [255:0] line_data(int unsigned tag, int index);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*32 +: 32] = mix(tag * 32'h9e37_79b9 + 32'(index * 8 + word));
    end
    return data;
  endfunction

  function automatic int lines_of(int bytes);
    return (bytes + 31) / 32;
  endfunction

  // Egress view of a line: bytes past the segment end are zero
  function automatic logic [255:0] out_line(int unsigned tag, int index, int bytes);
    logic [255:0] data;
    int valid;
    data = line_data(tag, index);
    valid = bytes - index * 32;
    for (int b = 0; b < 32; b++) begin
      if (b >= valid) begin
        data[b*8 +: 8] = 8'h00;
      end
    end
    return data;
  endfunction

  function automatic longint key_of(logic [8:0] flow, logic [23:0] seq);
    return longint'({flow, seq});
  endfunction

  function automatic int slice_of(logic [8:0] flow);
    return int'(flow[1:0]);
  endfunction

  function automatic longint unsigned slot_address(logic [8:0] flow, logic [23:0] seq);
    logic [SLOT_BITS-1:0] slot;
    slot = seq[SLOT_BITS-1:0];
    return spill_base + (longint'({flow[1:0], flow[8:2], slot}) << 9);
  endfunction

  // Stimulus tasks
  function automatic send_t make_segment(logic [8:0] flow, logic [23:0] seq, int bytes);
    send_t s;
    s.flow = flow;
    s.seq = seq;
    s.bytes = 9'(bytes);
    s.lines = lines_of(bytes);
    tag_count++;
    s.tag = mix(tag_count) ^ 32'(tag_count);
    s.retx = 0;
    s.gap = 0;
    return s;
  endfunction

  function automatic void send(logic [8:0] flow, logic [23:0] seq, int bytes, int gap = 0);
    send_t s;
    s = make_segment(flow, seq, bytes);
    s.gap = gap;
    send_queue.push_back(s);
  endfunction

  // Scoreboard
  function automatic void sb_reset();
    expected.delete();
    for (int f = 0; f < FLOWS; f++) begin
      model_next[f] = '0;
      model_bits[f] = '0;
      out_next[f] = '0;
      rearm_open[f] = 0;
      rearm_pending[f] = 0;
      rearm_seq[f] = '0;
      old_end[f] = '0;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      exp_cnt[c] = 0;
    end
    copies_in_doubt = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      resident[slice].delete();
      slice_held[slice] = 0;
    end
    dropped_full.delete();
    holding.delete();
  endfunction

  function automatic string seg_name(logic [8:0] flow, logic [23:0] seq);
    return $sformatf("flow %0d seq %0d", flow, seq);
  endfunction

  // Decide a segment taken at ingress, as the window rules give it
  function automatic void sb_ingress(send_t s);
    int expected_lines;
    logic [23:0] offset;
    expect_t e;
    int f;
    f = int'(s.flow);
    exp_cnt[CNT_SEG_IN]++;
    segments_in++;
    expected_lines = lines_of(int'(s.bytes));
    $display("TRACE IN %0d %0d %0d %0d %0d %0d %0d", cycle, s.flow, s.seq, s.bytes, s.lines, s.retx, rearm_open[f]);
    if (s.retx) begin
      if (!expected.exists(key_of(s.flow, s.seq))) begin
        fail($sformatf("bench: retransmission of %s that is not pending", seg_name(s.flow, s.seq)));
      end
      return;
    end
    if (s.bytes < 64 || s.bytes > 256 || s.lines != expected_lines) begin
      exp_cnt[CNT_DROP_FMT]++;
      return;
    end
    offset = s.seq - model_next[f];
    if (offset >= 24'(HALF_SEQ)) begin
      exp_cnt[CNT_DROP_LATE]++;
      copies_in_doubt += int'(expected.exists(key_of(s.flow, s.seq)));
      return;
    end
    if (offset >= 24'(WINDOW)) begin
      exp_cnt[CNT_DROP_WIN]++;
      return;
    end
    if (model_bits[f][offset[SLOT_BITS-1:0]]) begin
      exp_cnt[CNT_DROP_DUP]++;
      copies_in_doubt += int'(expected.exists(key_of(s.flow, s.seq)));
      return;
    end
    if (expected.exists(key_of(s.flow, s.seq))) begin
      fail($sformatf("bench: %s is accepted twice", seg_name(s.flow, s.seq)));
    end
    e.bytes = s.bytes;
    e.tag = s.tag;
    e.maybe = rearm_open[f];
    e.err = 0;
    e.t_in = cycle;
    e.held = slice_held[slice_of(s.flow)];
    holding[key_of(s.flow, s.seq)] = (expected_lines + 1) / 2;
    slice_held[slice_of(s.flow)] += (expected_lines + 1) / 2;
    expected[key_of(s.flow, s.seq)] = e;
    model_bits[f][offset[SLOT_BITS-1:0]] = 1'b1;
    if (age_watch && offset != 0) begin
      resident[slice_of(s.flow)].push_back(key_of(s.flow, s.seq));
    end
    while (model_bits[f][0]) begin
      if (age_watch) begin
        forget_resident(key_of(s.flow, model_next[f]));
      end
      model_bits[f] = model_bits[f] >> 1;
      model_next[f] = model_next[f] + 24'd1;
    end
  endfunction

  function automatic void release_pairs(longint k);
    if (holding.exists(k)) begin
      slice_held[slice_of(9'(k >> 24))] -= holding[k];
      holding.delete(k);
    end
  endfunction

  function automatic void forget_resident(longint k);
    int slice;
    slice = slice_of(9'(k >> 24));
    foreach (resident[slice][i]) begin
      if (resident[slice][i] == k) begin
        resident[slice].delete(i);
        return;
      end
    end
  endfunction

  // The old segments of a re-armed flow that never left were judged late
  function automatic void sb_settle_rearm(int f);
    logic [23:0] s;
    s = out_next[f];
    while (s != old_end[f]) begin
      longint k;
      k = key_of(9'(f), s);
      if (expected.exists(k)) begin
        if (expected[k].maybe) begin
          exp_cnt[CNT_DROP_LATE]++;
        end else begin
          fail($sformatf("%s was queued before the re-arm and never left", seg_name(9'(f), s)));
        end
        expected.delete(k);
        release_pairs(k);
      end
      s = s + 24'd1;
    end
    out_next[f] = rearm_seq[f];
    rearm_pending[f] = 0;
  endfunction

  // Check a segment's first line at egress and return what it should carry
  function automatic bit sb_egress(logic [8:0] flow, logic [23:0] seq, logic [8:0] bytes, logic err, output expect_t e);
    longint k;
    int f;
    f = int'(flow);
    k = key_of(flow, seq);
    exp_cnt[CNT_SEG_OUT]++;
    segments_out++;
    $display("TRACE OUT %0d %0d %0d %0d %0d", cycle, flow, seq, bytes, err);
    if (rearm_pending[f] && (out_next[f] == old_end[f] || (seq != out_next[f] && seq == rearm_seq[f]))) begin
      sb_settle_rearm(f);
    end
    if (seq != out_next[f]) begin
      fail($sformatf("egress order: flow %0d sent seq %0d, expected seq %0d", flow, seq, out_next[f]));
      if (!expected.exists(k)) begin
        return 0;
      end
    end
    if (!expected.exists(k)) begin
      fail($sformatf("egress: %s was not expected (dropped, never sent or sent twice)", seg_name(flow, seq)));
      out_next[f] = seq + 24'd1;
      return 0;
    end
    e = expected[k];
    expected.delete(k);
    release_pairs(k);
    out_next[f] = seq + 24'd1;
    if (e.err != err) begin
      fail($sformatf("egress: %s has out_err %0d, expected %0d", seg_name(flow, seq), err, e.err));
    end
    if (err) begin
      exp_cnt[CNT_ERR]++;
      if (bytes != 0) begin
        fail($sformatf("egress: error line of %s has out_bytes %0d", seg_name(flow, seq), bytes));
      end
    end else if (bytes != e.bytes) begin
      fail($sformatf("egress: %s has out_bytes %0d, expected %0d", seg_name(flow, seq), bytes, e.bytes));
    end
    if (cycle - e.t_in > slice_max_latency[slice_of(flow)]) begin
      slice_max_latency[slice_of(flow)] = cycle - e.t_in;
    end
    slice_segments_out[slice_of(flow)]++;
    return 1;
  endfunction

  // Re-arm bookkeeping. Segments of the flow sent between begin and end may fall on either side of the
  // command, so they either leave in order or count as late.
  function automatic void sb_rearm_begin(int f);
    rearm_open[f] = 1;
  endfunction

  function automatic void sb_rearm_end(int f, logic [23:0] new_seq);
    logic [23:0] s;
    if (rearm_pending[f]) begin
      sb_settle_rearm(f);
    end
    rearm_open[f] = 0;
    // resident segments behind a hole are flushed
    for (int d = 1; d < WINDOW; d++) begin
      s = model_next[f] + 24'(d);
      if (model_bits[f][d]) begin
        expected.delete(key_of(9'(f), s));
        release_pairs(key_of(9'(f), s));
        if (age_watch) begin
          forget_resident(key_of(9'(f), s));
        end
      end
    end
    if (out_next[f] == model_next[f]) begin
      out_next[f] = new_seq;
    end else begin
      rearm_pending[f] = 1;
      rearm_seq[f] = new_seq;
      old_end[f] = model_next[f];
    end
    model_next[f] = new_seq;
    model_bits[f] = '0;
    $display("TRACE REARM %0d %0d %0d", cycle, f, new_seq);
  endfunction

  // A pending segment that the slice dropped for want of pairs, about to be sent again
  function automatic void sb_retransmit(logic [8:0] flow, logic [23:0] seq);
    send_t s;
    longint k;
    k = key_of(flow, seq);
    if (!expected.exists(k)) begin
      fail($sformatf("bench: %s is not pending", seg_name(flow, seq)));
      return;
    end
    exp_cnt[CNT_DROP_FULL]++;
    dropped_full[k] = 1;
    if (expected[k].held + (lines_of(int'(expected[k].bytes)) + 1) / 2 + DROP_MARGIN <= PAIRS - RESERVE_PAIRS) begin
      fail($sformatf("%s was dropped for want of pairs with at most %0d pairs held in its slice",
                     seg_name(flow, seq), expected[k].held));
    end
    s.flow = flow;
    s.seq = seq;
    s.bytes = expected[k].bytes;
    s.lines = lines_of(int'(s.bytes));
    s.tag = expected[k].tag;
    s.retx = 1;
    s.gap = 0;
    send_queue.push_back(s);
    $display("TRACE RETX %0d %0d %0d", cycle, flow, seq);
  endfunction

  // The AXI slave marks a segment whose host slot saw an error, with the number of error responses
  function automatic void sb_mark_error(logic [8:0] flow, logic [23:0] seq, int responses, bit read);
    longint k;
    k = key_of(flow, seq);
    if (!expected.exists(k)) begin
      fail($sformatf("AXI: error injected on %s, which is not pending", seg_name(flow, seq)));
      return;
    end
    expected[k].err = 1;
    $display("TRACE AXIERR %0d %0d %0d %0d %0d", cycle, flow, seq, responses, read);
  endfunction

  function automatic bit sb_lookup(logic [8:0] flow, logic [23:0] seq, output expect_t e);
    longint k;
    k = key_of(flow, seq);
    if (!expected.exists(k)) begin
      return 0;
    end
    e = expected[k];
    return 1;
  endfunction

  function automatic int sb_pending();
    return expected.size();
  endfunction

  // The next sequence number due to leave on a flow, and whether it is pending
  function automatic bit sb_head(int f, output logic [23:0] seq);
    seq = out_next[f];
    return expected.exists(key_of(9'(f), seq));
  endfunction

  function automatic void sb_report_pending(int limit);
    int shown;
    shown = 0;
    foreach (expected[k]) begin
      if (shown < limit) begin
        fail($sformatf("never left: %s", seg_name(9'(k >> 24), 24'(k))));
      end
      shown++;
    end
    if (shown > limit) begin
      fail($sformatf("%0d more segments never left", shown - limit));
    end
  endfunction

endpackage
