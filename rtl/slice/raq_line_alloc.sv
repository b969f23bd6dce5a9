// Line pair allocator: free bitmap with a prefetch queue, per-segment pair lists and link words.
// Pairs are promised to a segment at its first line and taken from the prefetch queue as its even
// lines arrive, so an allocation never waits for the bitmap search. In the link memory the first
// pair of a segment holds its header in one word and its other pairs and flow in the other.
module raq_line_alloc
  import raq_pkg::*;
  import raq_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Line store from the input register
  input  logic                       line_store,
  input  logic                       line_first,
  input  logic                       line_last,
  input  logic [LINE_IDX_BITS-1:0]   line_idx,
  input  logic                       line_list,
  input  logic                       promise_valid,
  input  logic [NEED_BITS-1:0]       promise_pairs,
  input  logic [LOCAL_FLOW_BITS-1:0] in_flow,
  input  logic [SEQ_BITS-1:0]        in_seq,
  input  logic [BYTES_BITS-1:0]      in_bytes,
  output logic [PAIR_BITS:0]         data_addr,
  output logic                       link_we,
  output logic [PAIR_BITS:0]         link_addr,
  output logic [LINK_BITS-1:0]       link_wdata,

  // Segment completion
  input  logic                       done_valid,
  input  logic                       done_list,
  input  logic                       done_free,
  output logic [PAIR_BITS-1:0]       done_entry,

  // Pairs released by the drain
  input  logic                       drain_free_valid,
  input  logic [PAIRS_PER_SEG*PAIR_BITS-1:0] drain_free_pairs,
  input  logic [NEED_BITS-1:0]       drain_free_count,
  output logic                       drain_free_grant,

  // Levels
  output logic [AVAIL_BITS-1:0]      pairs_avail,
  output logic                       pairs_ok,
  output logic                       reserve_low,
  output logic                       all_free,
  output logic                       active
);

  // Pair lists of the segment being stored and of the one being completed
  logic [PAIR_BITS-1:0] list_pair [2][PAIRS_PER_SEG];
  logic [NEED_BITS-1:0] list_count [2];
  logic [NEED_BITS-1:0] list_need [2];

  logic [PAIR_BITS-1:0] prefetch_pair;
  logic                 prefetch_valid;
  logic                 take;
  logic [1:0]           take_slot;

  assign take = line_store & ~line_idx[0];
  assign take_slot = line_idx[2:1];

  // Lists as they stand after this cycle's allocation
  logic [PAIR_BITS-1:0] cur_pair [2][PAIRS_PER_SEG];
  logic [NEED_BITS-1:0] cur_count [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cur_count[l] = list_count[l];
      if (take && line_list == l[0]) begin
        cur_count[l] = line_first ? NEED_BITS'(1) : list_count[l] + NEED_BITS'(1);
      end
      for (int k = 0; k < PAIRS_PER_SEG; k++) begin
        cur_pair[l][k] = list_pair[l][k];
        if (take && line_list == l[0] && take_slot == k[1:0]) begin
          cur_pair[l][k] = prefetch_pair;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count[0] <= '0;
      list_count[1] <= '0;
      list_need[0] <= '0;
      list_need[1] <= '0;
    end else begin
      if (take) begin
        list_count[line_list] <= cur_count[line_list];
      end
      if (promise_valid) begin
        list_need[line_list] <= promise_pairs;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      list_pair[line_list][take_slot] <= prefetch_pair;
    end
  end

  // Data and link addresses
  logic [PAIR_BITS-1:0] store_pair;

  assign store_pair = cur_pair[line_list][take_slot];
  assign data_addr = {store_pair, line_idx[0]};

  assign link_we = line_store & (line_first | line_last);
  assign link_addr = {cur_pair[line_list][0], line_last};

  always_comb begin
    link_wdata = '0;
    if (line_last) begin
      for (int k = 1; k < PAIRS_PER_SEG; k++) begin
        link_wdata[(k-1)*PAIR_BITS +: PAIR_BITS] = cur_pair[line_list][k];
      end
      link_wdata[LINK_FLOW_LSB +: LOCAL_FLOW_BITS] = in_flow;
    end else begin
      link_wdata[LINK_SEQ_LSB +: SEQ_BITS] = in_seq;
      link_wdata[LINK_BYTES_LSB +: BYTES_BITS] = in_bytes;
    end
  end

  // Release of up to four pairs, from a completed segment first and else from the drain
  logic                              own_free;
  logic                              free_valid;
  logic [PAIR_BITS-1:0]              free_pair [PAIRS_PER_SEG];
  logic [NEED_BITS-1:0]              free_count;
  logic [NEED_BITS-1:0]              refund;

  assign own_free = done_valid & done_free;
  assign drain_free_grant = ~own_free;
  assign free_valid = own_free | drain_free_valid;
  assign free_count = own_free ? cur_count[done_list] : drain_free_count;
  assign done_entry = cur_pair[done_list][0];
  assign refund = done_valid ? list_need[done_list] - cur_count[done_list] : '0;

  always_comb begin
    for (int k = 0; k < PAIRS_PER_SEG; k++) begin
      free_pair[k] = own_free ? cur_pair[done_list][k] : drain_free_pairs[k*PAIR_BITS +: PAIR_BITS];
    end
  end

  logic [PAIRS-1:0] free_mask;

  always_comb begin
    free_mask = '0;
    for (int k = 0; k < PAIRS_PER_SEG; k++) begin
      if (free_valid && free_count > NEED_BITS'(k)) begin
        free_mask[free_pair[k]] = 1'b1;
      end
    end
  end

  // Free bitmap and a two-entry prefetch queue. The bitmap is searched whenever the queue has a free
  // place at the start of the cycle, so the search never waits for this cycle's allocation. With at
  // most one allocation a cycle the queue head stays valid while pairs are free.
  logic [PAIRS-1:0]     free_map;
  logic                 load;
  logic [PAIR_BITS-1:0] first_free;
  logic                 any_free;
  logic [PAIR_BITS-1:0] prefetch_next;
  logic                 prefetch_next_valid;

  assign any_free = |free_map;
  assign first_free = first_one(free_map);
  assign load = ~prefetch_next_valid & any_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        if ((load && first_free == PAIR_BITS'(i)) || free_mask[i]) begin
          free_map[i] <= free_mask[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_next_valid <= 1'b0;
      prefetch_pair <= '0;
      prefetch_next <= '0;
    end else begin
      if (!prefetch_valid || take) begin
        prefetch_valid <= prefetch_next_valid | load;
        prefetch_pair <= prefetch_next_valid ? prefetch_next : first_free;
        prefetch_next_valid <= prefetch_next_valid & load;
        prefetch_next <= first_free;
      end else if (load) begin
        prefetch_next_valid <= 1'b1;
        prefetch_next <= first_free;
      end
    end
  end

  // Pairs neither free-listed for a segment nor promised. Promises, refunds and releases are counted
  // one cycle late, so the count is updated from registers only.
  logic [NEED_BITS-1:0]  promised;
  logic [NEED_BITS-1:0]  refunded;
  logic [NEED_BITS-1:0]  freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_avail <= AVAIL_BITS'(PAIRS);
      promised <= '0;
      refunded <= '0;
      freed <= '0;
    end else begin
      pairs_avail <= pairs_avail - AVAIL_BITS'(promised) + AVAIL_BITS'(refunded) + AVAIL_BITS'(freed);
      promised <= promise_valid ? promise_pairs : '0;
      refunded <= refund;
      freed <= free_valid ? free_count : '0;
    end
  end

  // Room for one more segment after this cycle. Releases and refunds are left out, and promises not
  // yet counted are taken at their largest, so the test needs no adder.
  logic [AVAIL_BITS-1:0] room_needed;

  always_comb begin
    room_needed = AVAIL_BITS'(PAIRS_PER_SEG);
    if (promise_valid) begin
      room_needed = room_needed + AVAIL_BITS'(PAIRS_PER_SEG);
    end
    if (promised != '0) begin
      room_needed = room_needed + AVAIL_BITS'(PAIRS_PER_SEG);
    end
  end

  assign pairs_ok = pairs_avail >= room_needed;
  assign reserve_low = pairs_avail < AVAIL_BITS'(RESERVE_PAIRS);
  assign all_free = pairs_avail == AVAIL_BITS'(PAIRS);
  assign active = (freed != '0) | (promised != '0) | (refunded != '0);

  // Lowest set bit as a tree of two-way choices
  function automatic logic [PAIR_BITS-1:0] first_one(input logic [PAIRS-1:0] vector);
    logic                 node_any [PAIRS];
    logic [PAIR_BITS-1:0] node_index [PAIRS];
    for (int i = 0; i < PAIRS; i++) begin
      node_any[i] = vector[i];
      node_index[i] = '0;
    end
    for (int level = 0; level < PAIR_BITS; level++) begin
      for (int n = 0; n < PAIRS / 2; n++) begin
        if (n < (PAIRS >> (level + 1))) begin
          node_index[n] = node_any[2*n] ? node_index[2*n] : (node_index[2*n+1] | PAIR_BITS'(1 << level));
          node_any[n] = node_any[2*n] | node_any[2*n+1];
        end
      end
    end
    return node_index[0];
  endfunction

  // Assertions
  // A released pair is neither in the free bitmap nor in the prefetch queue, and no pair is
  // released twice in one cycle. The queue head taken in this cycle already belongs to a segment.
  logic [PAIRS-1:0] unused_mask;

  always_comb begin
    unused_mask = free_map;
    if (prefetch_valid && !take) begin
      unused_mask[prefetch_pair] = 1'b1;
    end
    if (prefetch_next_valid) begin
      unused_mask[prefetch_next] = 1'b1;
    end
  end

  a_free_once: assert property (@(posedge clk) disable iff (!rst_n)
    !free_valid || (((free_mask & unused_mask) == '0) && ($countones(free_mask) == int'(free_count))));

endmodule
