// Spill engine: takes spill segments from the slices' output ports, one at a time, and writes each to
// its host slot as one INCR burst of a header beat and the data lines. Each write holds an entry of the
// outstanding write table, whose index is its AXI ID, until its response returns, so a refill or a
// re-arm can wait for it. Once the last line is taken the slot's index bit is set, and only then is the
// spill acknowledged to the slice. A failed write clears the bit again, so the slot's later refill
// ends as an error line.
module raq_spill_engine
  import raq_pkg::*;
#(
  localparam int KEY_BITS = 2 + LOCAL_FLOW_BITS + SLOT_BITS,
  localparam int WORD_BITS = 2 + LOCAL_FLOW_BITS,
  localparam int WRITE_IDS = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // configuration
  input  logic [63:9]                            spill_base,
  input  logic [63:9+KEY_BITS]                   spill_base_upper_inc,
  input  logic [3:0]                             awcache,
  input  logic [2:0]                             awprot,
  input  logic                                   hold,

  // slice output ports
  input  logic [SLICES-1:0]                      spill_offer,
  input  logic [SLICES-1:0][LINE_BITS-1:0]       sout_data,
  input  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] sout_flow,
  input  logic [SLICES-1:0][SEQ_BITS-1:0]        sout_seq,
  input  logic [SLICES-1:0][BYTES_BITS-1:0]      sout_bytes,
  input  logic [SLICES-1:0][PAIR_BITS-1:0]       sout_entry,
  output logic [SLICES-1:0]                      spill_ready_next,

  // spill acknowledge
  output logic [SLICES-1:0]                      rfl_ack_valid,
  output logic [PAIR_BITS-1:0]                   rfl_ack_entry,

  // spill index
  output logic                                   index_valid,
  input  logic                                   index_ready,
  output logic                                   index_clear,
  output logic [WORD_BITS-1:0]                   index_word,
  output logic [SLOT_BITS-1:0]                   index_slot,
  input  logic                                   index_done,

  // outstanding writes
  output logic [WRITE_IDS-1:0]                   write_busy,
  output logic [WRITE_IDS-1:0][KEY_BITS-1:0]     write_key,

  // AXI write channels
  output logic [3:0]                             m_axi_awid,
  output logic [63:0]                            m_axi_awaddr,
  output logic [7:0]                             m_axi_awlen,
  output logic [2:0]                             m_axi_awsize,
  output logic [1:0]                             m_axi_awburst,
  output logic [3:0]                             m_axi_awcache,
  output logic [2:0]                             m_axi_awprot,
  output logic                                   m_axi_awvalid,
  input  logic                                   m_axi_awready,
  output logic [LINE_BITS-1:0]                   m_axi_wdata,
  output logic [LINE_BITS/8-1:0]                 m_axi_wstrb,
  output logic                                   m_axi_wlast,
  output logic                                   m_axi_wvalid,
  input  logic                                   m_axi_wready,
  input  logic [3:0]                             m_axi_bid,
  input  logic [1:0]                             m_axi_bresp,
  input  logic                                   m_axi_bvalid,
  output logic                                   m_axi_bready,

  output logic                                   evt_axi_err
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_CANDIDATE,
    JOB_STREAM,
    JOB_SET,
    JOB_SET_WAIT
  } job_state_t;

  typedef struct packed {
    logic                   last;
    logic [LINE_BITS/8-1:0] strb;
    logic [LINE_BITS-1:0]   data;
  } beat_t;

  // Current spill
  job_state_t                 job;
  job_state_t                 job_next;
  logic [1:0]                 job_slice;
  logic [SLICES-1:0]          job_onehot;
  logic [LOCAL_FLOW_BITS-1:0] job_flow;
  logic [SEQ_BITS-1:0]        job_seq;
  logic [BYTES_BITS-1:0]      job_bytes;
  logic [PAIR_BITS-1:0]       job_entry;
  logic [KEY_BITS-1:0]        job_key;
  logic [3:0]                 lines_left;
  logic [3:0]                 lines_left_next;
  logic [1:0]                 pick_pointer;
  logic                       offer_any;
  logic [1:0]                 offer_slice;
  logic                       pick;
  logic                       grant;
  logic                       take;
  logic                       take_next;
  logic                       take_last;
  logic                       credit;

  // Outstanding write table
  logic [WRITE_IDS-1:0]                 table_busy;
  logic [WRITE_IDS-1:0][KEY_BITS-1:0]   table_key;
  logic [WRITE_IDS-1:0]                 table_match;
  logic                                 table_full;
  logic [3:0]                           free_id;
  logic [WRITE_IDS-1:0]                 table_alloc;
  logic [WRITE_IDS-1:0]                 table_release;

  // Address
  logic [KEY_BITS:0]                    slot_offset;
  logic [63:0]                          slot_address;

  // Write data queue: three beats, the count as a thermometer code
  beat_t                                push_beat;
  logic                                 push;
  beat_t                                beat_out;
  beat_t [2:0]                          beat_held;
  logic [2:0]                           held;
  logic [2:0]                           write_at;
  logic [2:0]                           read_at;
  logic                                 pop;
  logic [4:0]                           last_byte;

  // Gated clocks
  logic                                 job_clk;
  logic                                 aw_clk;
  logic [2:0]                           beat_load;
  logic [2:0]                           beat_clk;
  logic [WRITE_IDS-1:0]                 key_clk;

  // Write response
  logic                                 resp_valid;
  logic                                 resp_take;
  logic                                 resp_hold;
  logic [3:0]                           resp_id;
  logic                                 resp_error;
  logic                                 clear_issue;
  logic                                 resp_done;

  // Candidate pick, round robin over slices offering a spill
  always_comb begin
    offer_any = |spill_offer;
    offer_slice = pick_pointer;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (spill_offer[2'(pick_pointer + 2'(i))]) begin
        offer_slice = 2'(pick_pointer + 2'(i));
      end
    end
  end

  // Key and slot address
  assign job_key = {job_slice, job_flow, job_seq[SLOT_BITS-1:0]};
  assign slot_offset = {1'b0, job_key} + {1'b0, spill_base[9+KEY_BITS-1:9]};
  assign slot_address = {slot_offset[KEY_BITS] ? spill_base_upper_inc : spill_base[63:9+KEY_BITS],
                         slot_offset[KEY_BITS-1:0], 9'd0};

  // Free ID. A spill never meets a write still outstanding on its own host slot, because the slot is
  // used again only after a refill or a re-arm, and both wait for that write's response. The check
  // below holds this.
  always_comb begin
    for (int e = 0; e < WRITE_IDS; e++) begin
      table_match[e] = table_busy[e] && table_key[e] == job_key;
    end
    table_full = &table_busy;
    free_id = '0;
    for (int e = WRITE_IDS - 1; e >= 0; e--) begin
      if (!table_busy[e]) begin
        free_id = 4'(e);
      end
    end
  end

  // Grant: the write table, the AW register and places for the header and the first line in the
  // queue must be free. A word clear that waits for the table to empty holds new grants.
  assign pick = job == JOB_IDLE && offer_any;
  assign grant = job == JOB_CANDIDATE && !table_full && !hold && !m_axi_awvalid && !held[1];
  assign take_last = take && lines_left == 4'd1;

  always_comb begin
    job_next = job;
    case (job)
      JOB_IDLE: begin
        if (offer_any) begin
          job_next = JOB_CANDIDATE;
        end
      end
      JOB_CANDIDATE: begin
        if (grant) begin
          job_next = JOB_STREAM;
        end
      end
      JOB_STREAM: begin
        if (take_last) begin
          job_next = JOB_SET;
        end
      end
      JOB_SET: begin
        if (index_ready) begin
          job_next = JOB_SET_WAIT;
        end
      end
      JOB_SET_WAIT: begin
        if (index_done) begin
          job_next = JOB_IDLE;
        end
      end
      default: begin
        job_next = JOB_IDLE;
      end
    endcase
  end

  assign lines_left_next = grant ? 4'(job_bytes[8:5]) + 4'(|job_bytes[4:0]) : lines_left - 4'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job <= JOB_IDLE;
      pick_pointer <= '0;
      lines_left <= '0;
    end else begin
      job <= job_next;
      lines_left <= lines_left_next;
      if (pick) begin
        pick_pointer <= offer_slice + 2'd1;
      end
    end
  end

  // The offer stands until its lines are taken, so its header fields are captured at the pick
  raq_clock_gate u_job_gate (
    .clk     (clk),
    .en      (pick),
    .scan_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_slice <= offer_slice;
    job_onehot <= SLICES'(1) << offer_slice;
    job_flow <= sout_flow[offer_slice];
    job_seq <= sout_seq[offer_slice];
    job_bytes <= sout_bytes[offer_slice];
    job_entry <= sout_entry[offer_slice];
  end

  // Write data credit. A line requested now enters the queue in the next cycle. The credit counts
  // this cycle's push but not its pop, so that m_axi_wready stays out of the ready to the slices.
  // The third beat of depth keeps one line a cycle while wready is high.
  assign credit = !held[2] && !(held[1] && push);

  assign take_next = job_next == JOB_STREAM && lines_left_next != 4'd0 && credit;
  assign spill_ready_next = job_onehot & {SLICES{take_next}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= take_next;
    end
  end

  // Spill acknowledge once the index bit is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfl_ack_valid <= '0;
    end else begin
      rfl_ack_valid <= job_onehot & {SLICES{job == JOB_SET_WAIT && index_done}};
    end
  end

  always_ff @(posedge clk) begin
    if (job == JOB_SET_WAIT && index_done) begin
      rfl_ack_entry <= job_entry;
    end
  end

  // AW register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
    end else if (grant) begin
      m_axi_awvalid <= 1'b1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  raq_clock_gate u_aw_gate (
    .clk     (clk),
    .en      (grant),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    m_axi_awid <= free_id;
    m_axi_awaddr <= slot_address;
    m_axi_awlen <= 8'(lines_left_next);
    m_axi_awcache <= awcache;
    m_axi_awprot <= awprot;
  end

  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;

  // Beats. The header carries flow, sequence number and byte count in its low 16 bytes and is pushed
  // at the grant, when no line is taken, so it joins the line select as one more term.
  assign push = grant || take;
  assign last_byte = 5'(job_bytes - 9'd1);

  always_comb begin
    push_beat.data = '0;
    for (int s = 0; s < SLICES; s++) begin
      push_beat.data = push_beat.data | (sout_data[s] & {LINE_BITS{job_onehot[s] && take}});
    end
    if (grant) begin
      push_beat.data[FLOW_BITS-1:0] = {job_flow, job_slice};
      push_beat.data[32+SEQ_BITS-1:32] = job_seq;
      push_beat.data[64+BYTES_BITS-1:64] = job_bytes;
    end
    push_beat.last = take_last;
    for (int b = 0; b < LINE_BITS / 8; b++) begin
      push_beat.strb[b] = grant ? b < 16 : !take_last || 5'(b) <= last_byte;
    end
  end

  // Write data queue. A beat is written into the next of three registers in turn and stays there
  // until it is sent, so wready only moves the count and the read pointer and reaches no clock gate:
  // as the enable of the output register's gate, it missed setup by 60.6 ps, since a gate is clocked
  // ahead of its registers.
  assign pop = held[0] && m_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      write_at <= 3'b001;
      read_at <= 3'b001;
    end else begin
      if (push && !pop) begin
        held <= {held[1:0], 1'b1};
      end else if (pop && !push) begin
        held <= {1'b0, held[2:1]};
      end
      if (push) begin
        write_at <= {write_at[1:0], write_at[2]};
      end
      if (pop) begin
        read_at <= {read_at[1:0], read_at[2]};
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_beat
    assign beat_load[i] = push && write_at[i];

    raq_clock_gate u_gate (
      .clk     (clk),
      .en      (beat_load[i]),
      .scan_en (scan_en),
      .gclk    (beat_clk[i])
    );

    beat_t beat_q;

    always_ff @(posedge beat_clk[i]) begin
      beat_q <= push_beat;
    end

    assign beat_held[i] = beat_q;
  end

  always_comb begin
    beat_out = '0;
    for (int i = 0; i < 3; i++) begin
      beat_out = beat_out | (beat_held[i] & {$bits(beat_t){read_at[i]}});
    end
  end

  assign m_axi_wvalid = held[0];
  assign m_axi_wdata = beat_out.data;
  // Byte 0 is written in every beat, the header's and each data beat's, so its strobe is a
  // constant rather than a register that holds a constant
  assign m_axi_wstrb = {beat_out.strb[LINE_BITS/8-1:1], 1'b1};
  assign m_axi_wlast = beat_out.last;

  // Write responses, one at a time
  assign resp_take = m_axi_bvalid && m_axi_bready;
  assign resp_hold = resp_valid && !resp_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      m_axi_bready <= 1'b0;
      evt_axi_err <= 1'b0;
    end else begin
      resp_valid <= resp_take || resp_hold;
      m_axi_bready <= !(resp_take || resp_hold);
      evt_axi_err <= resp_take && m_axi_bresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (resp_take) begin
      resp_id <= m_axi_bid;
      resp_error <= m_axi_bresp[1];
    end
  end

  // A failed write clears its index bit, after its own set has been answered
  assign clear_issue = resp_valid && resp_error && job != JOB_SET && job != JOB_SET_WAIT;
  assign resp_done = resp_valid && (!resp_error || (clear_issue && index_ready));

  assign index_valid = job == JOB_SET || clear_issue;
  assign index_clear = clear_issue;
  assign index_word = clear_issue ? table_key[resp_id][KEY_BITS-1:SLOT_BITS] : job_key[KEY_BITS-1:SLOT_BITS];
  assign index_slot = clear_issue ? table_key[resp_id][SLOT_BITS-1:0] : job_key[SLOT_BITS-1:0];

  // Table entries
  always_comb begin
    table_alloc = '0;
    table_release = '0;
    if (grant) begin
      table_alloc[free_id] = 1'b1;
    end
    if (resp_done) begin
      table_release[resp_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= '0;
    end else begin
      table_busy <= (table_busy & ~table_release) | table_alloc;
    end
  end

  for (genvar e = 0; e < WRITE_IDS; e++) begin : g_key
    raq_clock_gate u_key_gate (
      .clk     (clk),
      .en      (table_alloc[e]),
      .scan_en (scan_en),
      .gclk    (key_clk[e])
    );

    logic [KEY_BITS-1:0] key;

    always_ff @(posedge key_clk[e]) begin
      key <= job_key;
    end

    assign table_key[e] = key;
  end

  assign write_busy = table_busy;
  assign write_key = table_key;

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr));
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(beat_out));
  // No beat is pushed into a full write data queue
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !held[2]);
  // A response only returns for a write in the table
  assert property (@(posedge clk) disable iff (!rst_n) resp_take |-> table_busy[m_axi_bid]);
  // No two writes in flight share a host slot
  assert property (@(posedge clk) disable iff (!rst_n) grant |-> !(|table_match));

endmodule
