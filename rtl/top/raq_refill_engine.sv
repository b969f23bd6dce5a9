// Refill engine: takes the slices' refill requests against staging credit, gives each one of eight
// 8-line slots of the staging macro, and waits for any write still outstanding on its host slot. It then
// tests and clears the slot's index bit. A clear bit ends the refill as an error line without a read,
// otherwise the slot is read as a nine-beat burst, beat 0 is checked against the request and the data
// beats are written to the macro. Staged segments go to the merge in each slice's request order.
module raq_refill_engine
  import raq_pkg::*;
#(
  localparam int KEY_BITS = 2 + LOCAL_FLOW_BITS + SLOT_BITS,
  localparam int WORD_BITS = 2 + LOCAL_FLOW_BITS,
  localparam int WRITE_IDS = 16,
  localparam int STAGE_SLOTS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // configuration
  input  logic [63:9]                            spill_base,
  input  logic [63:9+KEY_BITS]                   spill_base_upper_inc,
  input  logic [3:0]                             arcache,
  input  logic [2:0]                             arprot,

  // slice refill requests
  input  logic [SLICES-1:0]                      rfl_req_valid,
  output logic [SLICES-1:0]                      rfl_req_ready,
  input  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] rfl_req_flow,
  input  logic [SLICES-1:0][SEQ_BITS-1:0]        rfl_req_seq,

  // outstanding writes
  input  logic [WRITE_IDS-1:0]                   write_busy,
  input  logic [WRITE_IDS-1:0][KEY_BITS-1:0]     write_key,

  // spill index
  output logic                                   index_valid,
  input  logic                                   index_ready,
  output logic [WORD_BITS-1:0]                   index_word,
  output logic [SLOT_BITS-1:0]                   index_slot,
  output logic [2:0]                             index_tag,
  input  logic                                   index_done,
  input  logic [2:0]                             index_done_tag,
  input  logic                                   index_done_set,

  // merge
  output logic [SLICES-1:0]                      stage_valid,
  output logic [SLICES-1:0][2:0]                 stage_slot,
  output logic [STAGE_SLOTS-1:0][BYTES_BITS-1:0] stage_slot_bytes,
  output logic [STAGE_SLOTS-1:0]                 stage_slot_err,
  input  logic                                   stage_take,
  input  logic [1:0]                             stage_take_slice,
  input  logic                                   stage_release,
  input  logic [2:0]                             stage_release_slot,
  input  logic [1:0]                             stage_release_slice,
  input  logic                                   stage_busy,
  input  logic                                   stage_read,
  input  logic [5:0]                             stage_read_addr,

  // staging macro
  output logic                                   ram_ce,
  output logic                                   ram_we,
  output logic [5:0]                             ram_addr,
  output logic [LINE_BITS-1:0]                   ram_wdata,

  // AXI read channels
  output logic [3:0]                             m_axi_arid,
  output logic [63:0]                            m_axi_araddr,
  output logic [7:0]                             m_axi_arlen,
  output logic [2:0]                             m_axi_arsize,
  output logic [1:0]                             m_axi_arburst,
  output logic [3:0]                             m_axi_arcache,
  output logic [2:0]                             m_axi_arprot,
  output logic                                   m_axi_arvalid,
  input  logic                                   m_axi_arready,
  input  logic [3:0]                             m_axi_rid,
  input  logic [LINE_BITS-1:0]                   m_axi_rdata,
  input  logic [1:0]                             m_axi_rresp,
  input  logic                                   m_axi_rlast,
  input  logic                                   m_axi_rvalid,
  output logic                                   m_axi_rready,

  output logic                                   evt_axi_err
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_NEW,
    SLOT_WAIT,
    SLOT_TEST,
    SLOT_TESTING,
    SLOT_QUEUED,
    SLOT_READ,
    SLOT_DONE
  } slot_state_t;

  // Staging slots
  slot_state_t [STAGE_SLOTS-1:0]                      slot_state;
  logic [STAGE_SLOTS-1:0][1:0]                        slot_slice;
  logic [STAGE_SLOTS-1:0][LOCAL_FLOW_BITS-1:0]        slot_flow;
  logic [STAGE_SLOTS-1:0][SEQ_BITS-1:0]               slot_seq;
  logic [STAGE_SLOTS-1:0][BYTES_BITS-1:0]             slot_bytes;
  logic [STAGE_SLOTS-1:0]                             slot_err;
  logic [STAGE_SLOTS-1:0][3:0]                        slot_beats;
  logic [STAGE_SLOTS-1:0][3:0]                        slot_wait_id;

  // Intake, one request per slice
  logic [SLICES-1:0]                                  intake_valid;
  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0]             intake_flow;
  logic [SLICES-1:0][SEQ_BITS-1:0]                    intake_seq;
  logic [SLICES-1:0]                                  intake_take;
  logic [SLICES-1:0]                                  intake_done;
  logic [SLICES-1:0]                                  intake_stay;
  logic [1:0]                                         intake_pointer;
  logic                                               intake_any;
  logic [1:0]                                         intake_slice;
  logic [2:0]                                         free_slot;

  // New slot, checked against the write table in the next cycle
  logic                                               new_valid;
  logic [2:0]                                         new_slot;
  logic [KEY_BITS-1:0]                                new_key;
  logic [WRITE_IDS-1:0]                               new_match;
  logic [3:0]                                         new_match_id;

  // Credit
  logic [SLICES-1:0][3:0]                             held;
  logic [SLICES-1:0][3:0]                             held_next;
  logic [SLICES-1:0][3:0]                             claimed;
  logic [3:0]                                         claimed_total;
  logic [2:0]                                         zero_count;
  logic                                               spare;
  logic [1:0]                                         token;

  // Per-slice order of staged segments
  logic [SLICES-1:0][STAGE_SLOTS-1:0][2:0]            order_slot;
  logic [SLICES-1:0][3:0]                             order_head;
  logic [SLICES-1:0][3:0]                             order_tail;
  logic [SLICES-1:0][2:0]                             head_slot;

  // Read address
  logic                                               pick_valid;
  logic                                               pick_load;
  logic [2:0]                                         pick_slot;
  logic [KEY_BITS-1:0]                                pick_key;
  logic                                               queued_any;
  logic [2:0]                                         queued_slot;
  logic [KEY_BITS:0]                                  slot_offset;

  // Read data
  logic                                               beat_valid;
  logic [3:0]                                         beat_id;
  logic [LINE_BITS-1:0]                               beat_data;
  logic                                               beat_error;
  logic                                               beat_last;
  logic [2:0]                                         beat_slot;
  logic                                               beat_active;
  logic [3:0]                                         beat_count;
  logic                                               beat_header;
  logic                                               beat_store;
  logic                                               header_bad;
  logic [BYTES_BITS-1:0]                              header_bytes;

  // Gated clocks
  logic [SLICES-1:0]                                  intake_clk;
  logic [STAGE_SLOTS-1:0]                             slot_load;
  logic [STAGE_SLOTS-1:0]                             slot_clk;
  logic                                               ar_load;
  logic                                               ar_clk;
  logic                                               beat_take;
  logic                                               beat_clk;

  // Index test
  logic                                               test_valid;
  logic [2:0]                                         test_slot;
  logic                                               testing_any;
  logic [2:0]                                         testing_slot;

  // Intake: a request is taken into the slice's own register, then given a slot
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      intake_take[s] = rfl_req_valid[s] && rfl_req_ready[s];
    end
    intake_any = |intake_valid;
    intake_slice = intake_pointer;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (intake_valid[2'(intake_pointer + 2'(i))]) begin
        intake_slice = 2'(intake_pointer + 2'(i));
      end
    end
    intake_done = '0;
    intake_done[intake_slice] = intake_any;
    intake_stay = intake_valid & ~intake_done;
    free_slot = '0;
    for (int f = STAGE_SLOTS - 1; f >= 0; f--) begin
      if (slot_state[f] == SLOT_FREE) begin
        free_slot = 3'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= '0;
      intake_pointer <= '0;
    end else begin
      intake_valid <= intake_stay | intake_take;
      if (intake_any) begin
        intake_pointer <= intake_slice + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_intake
    raq_clock_gate u_intake_gate (
      .clk     (clk),
      .en      (intake_take[s]),
      .scan_en (scan_en),
      .gclk    (intake_clk[s])
    );

    logic [LOCAL_FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]        seq;

    always_ff @(posedge intake_clk[s]) begin
      flow <= rfl_req_flow[s];
      seq <= rfl_req_seq[s];
    end

    assign intake_flow[s] = flow;
    assign intake_seq[s] = seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= intake_any;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_any) begin
      new_slot <= free_slot;
      new_key <= {intake_slice, intake_flow[intake_slice], intake_seq[intake_slice][SLOT_BITS-1:0]};
    end
  end

  always_comb begin
    for (int e = 0; e < WRITE_IDS; e++) begin
      new_match[e] = write_busy[e] && write_key[e] == new_key;
    end
    new_match_id = '0;
    for (int e = WRITE_IDS - 1; e >= 0; e--) begin
      if (new_match[e]) begin
        new_match_id = 4'(e);
      end
    end
  end

  // Credit: a slice claiming no slot may always take one, and the slots beyond one for every such slice
  // go to one slice at a time, chosen by a rotating token. A request in the intake counts as claimed.
  // The requests taken in this cycle are not yet known, so a slice whose ready is high counts as having
  // taken one, which costs no reserved slot: a slice with none claimed stays ready while it has no
  // request, and the request input only clears ready through the final gate.
  always_comb begin
    claimed_total = '0;
    zero_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      held_next[s] = held[s] + 4'(intake_done[s]) - 4'(stage_release && stage_release_slice == 2'(s));
      claimed[s] = held_next[s] + 4'(intake_stay[s]);
      claimed_total = claimed_total + claimed[s] + 4'(rfl_req_ready[s]);
      zero_count = zero_count + 3'(claimed[s] == 4'd0 && !rfl_req_ready[s]);
    end
    spare = 4'(STAGE_SLOTS) - claimed_total > 4'(zero_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      token <= '0;
      rfl_req_ready <= '0;
    end else begin
      held <= held_next;
      token <= token + 2'd1;
      for (int s = 0; s < SLICES; s++) begin
        rfl_req_ready[s] <= !intake_take[s] && !intake_stay[s]
                            && (claimed[s] == 4'd0 || (spare && token + 2'd1 == 2'(s)));
      end
    end
  end

  // Order of staged segments per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_slot[s] = order_slot[s][order_head[s][2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (intake_any && intake_slice == 2'(s)) begin
          order_tail[s] <= order_tail[s] + 4'd1;
        end
        if (stage_take && stage_take_slice == 2'(s)) begin
          order_head[s] <= order_head[s] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_any) begin
      order_slot[intake_slice][order_tail[intake_slice][2:0]] <= free_slot;
    end
  end

  // Staged segments offered to the merge, one cycle after they complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        stage_valid[s] <= order_head[s] != order_tail[s] && slot_state[head_slot[s]] == SLOT_DONE
                          && !(stage_take && stage_take_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= head_slot;
  end

  assign stage_slot_bytes = slot_bytes;
  assign stage_slot_err = slot_err;

  // Index test and clear: one slot at a time
  always_comb begin
    testing_any = 1'b0;
    testing_slot = '0;
    for (int f = STAGE_SLOTS - 1; f >= 0; f--) begin
      if (slot_state[f] == SLOT_TEST) begin
        testing_any = 1'b1;
        testing_slot = 3'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else if (!test_valid || index_ready) begin
      test_valid <= testing_any && !(test_valid && test_slot == testing_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!test_valid || index_ready) begin
      test_slot <= testing_slot;
    end
  end

  assign index_valid = test_valid;
  assign index_word = {slot_slice[test_slot], slot_flow[test_slot]};
  assign index_slot = slot_seq[test_slot][SLOT_BITS-1:0];
  assign index_tag = test_slot;

  // Read address: pick a queued slot, then form its address
  always_comb begin
    queued_any = 1'b0;
    queued_slot = '0;
    for (int f = STAGE_SLOTS - 1; f >= 0; f--) begin
      if (slot_state[f] == SLOT_QUEUED) begin
        queued_any = 1'b1;
        queued_slot = 3'(f);
      end
    end
  end

  assign pick_load = !pick_valid || !m_axi_arvalid;
  assign ar_load = pick_valid && !m_axi_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= queued_any;
      end
      if (ar_load) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot <= queued_slot;
      pick_key <= {slot_slice[queued_slot], slot_flow[queued_slot], slot_seq[queued_slot][SLOT_BITS-1:0]};
    end
  end

  assign slot_offset = {1'b0, pick_key} + {1'b0, spill_base[9+KEY_BITS-1:9]};

  raq_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (ar_load),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    m_axi_arid <= {1'b0, pick_slot};
    m_axi_araddr <= {slot_offset[KEY_BITS] ? spill_base_upper_inc : spill_base[63:9+KEY_BITS],
                     slot_offset[KEY_BITS-1:0], 9'd0};
    m_axi_arcache <= arcache;
    m_axi_arprot <= arprot;
  end

  assign m_axi_arlen = 8'd8;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // Read data: a beat is taken only while the merge leaves the staging macro alone, so it is written in
  // the next cycle without waiting
  assign beat_take = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      evt_axi_err <= 1'b0;
    end else begin
      m_axi_rready <= !stage_busy;
      beat_valid <= beat_take;
      evt_axi_err <= beat_take && m_axi_rresp[1];
    end
  end

  raq_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (beat_take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id <= m_axi_rid;
    beat_data <= m_axi_rdata;
    beat_error <= m_axi_rresp[1];
    beat_last <= m_axi_rlast;
  end

  assign beat_slot = beat_id[2:0];
  assign beat_active = beat_valid && !beat_id[3] && slot_state[beat_slot] == SLOT_READ;
  assign beat_count = slot_beats[beat_slot];
  assign beat_header = beat_count == 4'd0;
  assign beat_store = beat_active && !beat_header && beat_count <= 4'd8;
  assign header_bytes = beat_data[64+BYTES_BITS-1:64];
  assign header_bad = beat_data[FLOW_BITS-1:0] != {slot_flow[beat_slot], slot_slice[beat_slot]}
                      || beat_data[32+SEQ_BITS-1:32] != slot_seq[beat_slot]
                      || header_bytes < 9'd64 || header_bytes > 9'd256;

  // Staging macro: beats are written, the merge reads
  assign ram_we = beat_store;
  assign ram_ce = beat_store || stage_read;
  assign ram_addr = beat_store ? {beat_slot, 3'(beat_count - 4'd1)} : stage_read_addr;
  assign ram_wdata = beat_data;

  // Slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < STAGE_SLOTS; f++) begin
        slot_state[f] <= SLOT_FREE;
      end
    end else begin
      for (int f = 0; f < STAGE_SLOTS; f++) begin
        case (slot_state[f])
          SLOT_FREE: begin
            if (intake_any && free_slot == 3'(f)) begin
              slot_state[f] <= SLOT_NEW;
            end
          end
          SLOT_NEW: begin
            if (new_valid && new_slot == 3'(f)) begin
              slot_state[f] <= |new_match ? SLOT_WAIT : SLOT_TEST;
            end
          end
          SLOT_WAIT: begin
            if (!write_busy[slot_wait_id[f]]) begin
              slot_state[f] <= SLOT_TEST;
            end
          end
          SLOT_TEST: begin
            if (test_valid && index_ready && test_slot == 3'(f)) begin
              slot_state[f] <= SLOT_TESTING;
            end
          end
          SLOT_TESTING: begin
            if (index_done && index_done_tag == 3'(f)) begin
              slot_state[f] <= index_done_set ? SLOT_QUEUED : SLOT_DONE;
            end
          end
          SLOT_QUEUED: begin
            if (pick_load && queued_slot == 3'(f)) begin
              slot_state[f] <= SLOT_READ;
            end
          end
          SLOT_READ: begin
            if (beat_active && beat_slot == 3'(f) && beat_last) begin
              slot_state[f] <= SLOT_DONE;
            end
          end
          default: begin
            if (stage_release && stage_release_slot == 3'(f)) begin
              slot_state[f] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  // Slot contents: the request fields are written once, when the slot is given out
  for (genvar f = 0; f < STAGE_SLOTS; f++) begin : g_slot
    assign slot_load[f] = intake_any && free_slot == 3'(f) && slot_state[f] == SLOT_FREE;

    raq_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load[f]),
      .scan_en (scan_en),
      .gclk    (slot_clk[f])
    );

    logic [1:0]                 slice;
    logic [LOCAL_FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0]        seq;

    always_ff @(posedge slot_clk[f]) begin
      slice <= intake_slice;
      flow <= intake_flow[intake_slice];
      seq <= intake_seq[intake_slice];
    end

    assign slot_slice[f] = slice;
    assign slot_flow[f] = flow;
    assign slot_seq[f] = seq;
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < STAGE_SLOTS; f++) begin
      if (slot_load[f]) begin
        slot_err[f] <= 1'b0;
        slot_beats[f] <= '0;
      end else begin
        if (beat_active && beat_slot == 3'(f)) begin
          slot_beats[f] <= beat_count + 4'd1;
          if (beat_error || (beat_header && header_bad) || (beat_last && beat_count != 4'd8)) begin
            slot_err[f] <= 1'b1;
          end
        end
        if (slot_state[f] == SLOT_TESTING && index_done && index_done_tag == 3'(f) && !index_done_set) begin
          slot_err[f] <= 1'b1;
        end
      end
      if (beat_active && beat_slot == 3'(f) && beat_header) begin
        slot_bytes[f] <= header_bytes;
      end
      if (new_valid && new_slot == 3'(f)) begin
        slot_wait_id[f] <= new_match_id;
      end
    end
  end

  // Protocol checks
  // Staging is never promised beyond its eight slots
  assert property (@(posedge clk) disable iff (!rst_n)
                   32'(held[0]) + 32'(held[1]) + 32'(held[2]) + 32'(held[3]) + 32'($countones(intake_valid)) <= STAGE_SLOTS);
  // A staged segment is offered only once its index clear has been written (the clear is made before
  // the read, so a later spill of the slot always finds it done)
  assert property (@(posedge clk) disable iff (!rst_n) stage_take |-> slot_state[stage_slot[stage_take_slice]] == SLOT_DONE);
  // No slot is read while a write to it is outstanding
  logic [WRITE_IDS-1:0] pick_match;

  always_comb begin
    for (int e = 0; e < WRITE_IDS; e++) begin
      pick_match[e] = write_busy[e] && write_key[e] == pick_key;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) ar_load |-> pick_match == '0);
  // The staging macro's port is never wanted by a beat and a merge read at once
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_store && stage_read));
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr));

endmodule
