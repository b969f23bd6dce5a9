// Spill index: owns every read-modify-write of the two index macros, which hold one 64-bit word per
// {slice, local flow} with one bit per window slot. An operation reads its word in one cycle, modifies
// it in the next and writes it in the third. A read may go ahead while the other macro is written, and
// an operation whose word is in the write stage takes the new word from there instead of the macro.
// The word clear of a re-arm waits until no spill write is outstanding, and holds new spills meanwhile.
// Both macros are cleared after reset, so a count of each slice's words with a bit set tells exactly
// whether any of its segments is in host memory.
module raq_spill_index
  import raq_pkg::*;
#(
  localparam int WORD_BITS = 2 + LOCAL_FLOW_BITS,
  localparam int WRITE_IDS = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // spill engine: set on spill acceptance, clear after a failed write
  input  logic                                   spill_valid,
  output logic                                   spill_ready,
  input  logic                                   spill_clear,
  input  logic [WORD_BITS-1:0]                   spill_word,
  input  logic [SLOT_BITS-1:0]                   spill_slot,
  output logic                                   spill_done,

  // refill engine: test and clear at the end of a refill
  input  logic                                   refill_valid,
  output logic                                   refill_ready,
  input  logic [WORD_BITS-1:0]                   refill_word,
  input  logic [SLOT_BITS-1:0]                   refill_slot,
  input  logic [2:0]                             refill_tag,
  output logic                                   refill_done,
  output logic [2:0]                             refill_done_tag,
  output logic                                   refill_done_set,

  // outstanding spill writes
  input  logic [WRITE_IDS-1:0]                   write_busy,
  output logic                                   spill_hold,

  // slices: word clear at the end of a re-arm
  input  logic [SLICES-1:0]                      rfl_clear_valid,
  input  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] rfl_clear_flow,
  output logic [SLICES-1:0]                      rfl_clear_done,

  // no index bit of the slice is set
  output logic [SLICES-1:0]                      host_empty,

  // index macros
  output logic [1:0]                             ram_ce,
  output logic [1:0]                             ram_we,
  output logic [1:0][7:0]                        ram_addr,
  output logic [63:0]                            ram_wdata,
  input  logic [1:0][63:0]                       ram_rdata
);

  typedef enum logic [1:0] {
    OP_SET,
    OP_CLEAR,
    OP_TEST,
    OP_WIPE
  } index_op_t;

  // Pending word clears and the one waiting to issue
  logic [SLICES-1:0]                      wipe_pending;
  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] wipe_flow;
  logic [SLICES-1:0]                      wipe_take;
  logic [1:0]                             wipe_pick;
  logic                                   wipe_active;
  logic [1:0]                             wipe_slice;
  logic [WORD_BITS-1:0]                   wipe_word;
  logic                                   wipe_blocked;
  logic                                   wipe_any;

  // Issue stage
  logic                 issue_valid;
  index_op_t            issue_op;
  logic [WORD_BITS-1:0] issue_word;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [2:0]           issue_tag;
  logic                 issue_fire;
  logic                 issue_load;

  // Modify stage
  logic                 modify_valid;
  index_op_t            modify_op;
  logic [WORD_BITS-1:0] modify_word;
  logic [SLOT_BITS-1:0] modify_slot;
  logic [2:0]           modify_tag;
  logic                 modify_bypass;
  logic [63:0]          old_word;
  logic [63:0]          new_word;
  logic [63:0]          slot_mask;

  // Write stage
  logic                 write_valid;
  logic [WORD_BITS-1:0] write_word;
  logic [63:0]          write_data;
  logic                 write_clk;
  logic                 write_was_set;
  logic                 write_is_set;

  // Macro clear after reset
  logic                 init_active;
  logic [7:0]           init_addr;

  // Words with a bit set, for each slice
  logic [SLICES-1:0][LOCAL_FLOW_BITS:0] set_words;

  // Word clear requests. One at a time is taken into the wait register, and it issues once the spill
  // engine's write table is empty, because a re-armed flow could otherwise spill to a host slot whose
  // earlier write has not yet completed. A re-arm is rare, so the clear waits for every write rather than
  // only its own flow's, and new spills are held meanwhile so that the table does empty.
  always_comb begin
    wipe_pick = 2'd0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (wipe_pending[s]) begin
        wipe_pick = 2'(s);
      end
    end
  end

  assign wipe_blocked = |write_busy;
  assign spill_hold = wipe_active;

  assign wipe_any = wipe_active && !wipe_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wipe_pending <= '0;
      wipe_active <= 1'b0;
    end else begin
      wipe_pending <= (wipe_pending & ~wipe_take) | rfl_clear_valid;
      if (!wipe_active && |wipe_pending) begin
        wipe_active <= 1'b1;
      end else if (|wipe_take) begin
        wipe_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rfl_clear_valid[s]) begin
        wipe_flow[s] <= rfl_clear_flow[s];
      end
    end
    if (!wipe_active) begin
      wipe_slice <= wipe_pick;
      wipe_word <= {wipe_pick, wipe_flow[wipe_pick]};
    end
  end

  // Issue: a read waits only while its own macro is being written, and nothing issues before the clear
  assign issue_fire = issue_valid && !(write_valid && write_word[WORD_BITS-1] == issue_word[WORD_BITS-1]);
  assign issue_load = (!issue_valid || issue_fire) && !init_active;

  always_comb begin
    wipe_take = '0;
    refill_ready = 1'b0;
    spill_ready = 1'b0;
    if (issue_load) begin
      if (wipe_any) begin
        wipe_take[wipe_slice] = 1'b1;
      end else if (refill_valid) begin
        refill_ready = 1'b1;
      end else begin
        spill_ready = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= wipe_any || refill_valid || spill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      if (wipe_any) begin
        issue_op <= OP_WIPE;
        issue_word <= wipe_word;
        issue_slot <= '0;
        issue_tag <= {1'b0, wipe_slice};
      end else if (refill_valid) begin
        issue_op <= OP_TEST;
        issue_word <= refill_word;
        issue_slot <= refill_slot;
        issue_tag <= refill_tag;
      end else begin
        issue_op <= spill_clear ? OP_CLEAR : OP_SET;
        issue_word <= spill_word;
        issue_slot <= spill_slot;
        issue_tag <= '0;
      end
    end
  end

  // Macro clear, one word of each macro a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // Macro ports: the clear or the write stage has the port, a read takes it otherwise
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_we[m] = init_active || (write_valid && write_word[WORD_BITS-1] == 1'(m));
      ram_ce[m] = ram_we[m] || (issue_fire && issue_word[WORD_BITS-1] == 1'(m));
      ram_addr[m] = init_active ? init_addr : ram_we[m] ? write_word[7:0] : issue_word[7:0];
    end
  end

  assign ram_wdata = write_data & {64{!init_active}};

  // Modify, with the bypass from the write stage. The operation in the modify stage when this one
  // fires is the one it will find in the write stage, so the word compare is made here, a cycle
  // ahead, to keep it off the macro's read path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      modify_op <= issue_op;
      modify_word <= issue_word;
      modify_slot <= issue_slot;
      modify_tag <= issue_tag;
      modify_bypass <= modify_valid && modify_word == issue_word;
    end
  end

  assign slot_mask = 64'd1 << modify_slot;

  always_comb begin
    if (modify_bypass) begin
      old_word = write_data;
    end else begin
      old_word = ram_rdata[modify_word[WORD_BITS-1]];
    end
    case (modify_op)
      OP_SET:  new_word = old_word | slot_mask;
      OP_WIPE: new_word = '0;
      default: new_word = old_word & ~slot_mask;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= modify_valid;
    end
  end

  raq_clock_gate u_write_gate (
    .clk     (clk),
    .en      (modify_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= modify_word;
    write_data <= new_word;
  end

  // Replies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_done <= 1'b0;
      refill_done <= 1'b0;
      rfl_clear_done <= '0;
    end else begin
      spill_done <= modify_valid && modify_op == OP_SET;
      refill_done <= modify_valid && modify_op == OP_TEST;
      for (int s = 0; s < SLICES; s++) begin
        rfl_clear_done[s] <= modify_valid && modify_op == OP_WIPE && modify_tag[1:0] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      refill_done_tag <= modify_tag;
      refill_done_set <= |(old_word & slot_mask);
      write_was_set <= |old_word;
    end
  end

  // Words with a bit set: an operation that takes a word of the slice from zero counts up, one that
  // takes it to zero counts down
  assign write_is_set = |write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_words <= '0;
    end else if (write_valid && write_is_set != write_was_set) begin
      if (write_is_set) begin
        set_words[write_word[WORD_BITS-1 -: 2]] <= set_words[write_word[WORD_BITS-1 -: 2]] + 1'b1;
      end else begin
        set_words[write_word[WORD_BITS-1 -: 2]] <= set_words[write_word[WORD_BITS-1 -: 2]] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      host_empty[s] = set_words[s] == '0;
    end
  end

  // Protocol checks
  // A read never meets a write of its own macro, and a read of a word still being modified takes the
  // bypass, so no update is lost between an operation's read and its write
  assert property (@(posedge clk) disable iff (!rst_n)
                   issue_fire |-> !(write_valid && write_word[WORD_BITS-1] == issue_word[WORD_BITS-1]));
  assert property (@(posedge clk) disable iff (!rst_n)
                   issue_fire && modify_valid && modify_word == issue_word |=> modify_bypass);
  // A word clear issues only with none of its flow's writes outstanding
  assert property (@(posedge clk) disable iff (!rst_n) |wipe_take |-> !wipe_blocked);
  // A slice's count of set words never goes below zero
  assert property (@(posedge clk) disable iff (!rst_n)
                   write_valid && write_was_set && !write_is_set |-> set_words[write_word[WORD_BITS-1 -: 2]] != '0);

endmodule
