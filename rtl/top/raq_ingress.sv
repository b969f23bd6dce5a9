// Ingress: a two-entry west-edge buffer loaded straight from the in_ port, then one steering register
// across the west channel that offers each line to the slice named by its flow's low two bits.
// in_ready is a flop, set when an entry will still be free after a line taken in this cycle, so the
// port inputs only reach load enables and the final select of a few flags. The slice's sin_ready is
// used the same way: it frees the steering register and selects the next state of the buffer flags.
module raq_ingress
  import raq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       open,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [LINE_BITS-1:0]       in_data,
  input  logic                       in_sop,
  input  logic                       in_eop,
  input  logic [FLOW_BITS-1:0]       in_flow,
  input  logic [SEQ_BITS-1:0]        in_seq,
  input  logic [BYTES_BITS-1:0]      in_bytes,

  output logic [SLICES-1:0]          sin_valid,
  input  logic [SLICES-1:0]          sin_ready,
  output logic [LINE_BITS-1:0]       sin_data,
  output logic                       sin_sop,
  output logic                       sin_eop,
  output logic [LOCAL_FLOW_BITS-1:0] sin_flow,
  output logic [SEQ_BITS-1:0]        sin_seq,
  output logic [BYTES_BITS-1:0]      sin_bytes,
  output logic [SLICES-1:0]          seg_steered
);

  typedef struct packed {
    logic [BYTES_BITS-1:0] bytes;
    logic [SEQ_BITS-1:0]   seq;
    logic [FLOW_BITS-1:0]  flow;
    logic                  eop;
    logic                  sop;
    logic [LINE_BITS-1:0]  data;
  } line_t;

  line_t             in_line;
  line_t             entry [2];
  line_t             head_line;
  logic [1:0]        entry_valid;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic              write_pointer;
  logic              read_pointer;
  logic              take;
  logic              head_valid;
  logic              steer_valid;
  logic              steer_taken;
  logic              steer_free;
  logic              move;
  logic              full_after;
  logic [SLICES-1:0] head_target;
  logic              steer_clk;

  assign in_line = '{bytes: in_bytes, seq: in_seq, flow: in_flow, eop: in_eop, sop: in_sop, data: in_data};
  assign take = in_valid && in_ready;

  // West-edge buffer
  for (genvar k = 0; k < 2; k++) begin : g_entry
    assign entry_load[k] = take && write_pointer == 1'(k);

    raq_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_load[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    line_t stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= in_line;
    end

    assign entry[k] = stored;
  end

  assign head_line = entry[read_pointer];
  assign head_valid = entry_valid[read_pointer];

  // Steering register moves on when empty or when its slice takes the line
  assign steer_taken = |(sin_valid & sin_ready);
  assign steer_free = !steer_valid || steer_taken;
  assign move = head_valid && steer_free;

  // Both entries are full after this cycle unless the head moves on
  assign full_after = (&entry_valid || (|entry_valid && take)) && !move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (entry_load[k]) begin
          entry_valid[k] <= 1'b1;
        end else if (move && read_pointer == 1'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ move;
      in_ready <= open && !full_after;
    end
  end

  // Steering register
  always_comb begin
    head_target = '0;
    head_target[head_line.flow[1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sin_valid <= '0;
      steer_valid <= 1'b0;
    end else if (steer_free) begin
      sin_valid <= head_valid ? head_target : '0;
      steer_valid <= head_valid;
    end
  end

  raq_clock_gate u_steer_gate (
    .clk     (clk),
    .en      (move),
    .scan_en (scan_en),
    .gclk    (steer_clk)
  );

  // Framing flags are reset, unlike the payload, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sin_sop <= 1'b0;
      sin_eop <= 1'b0;
    end else if (move) begin
      sin_sop <= head_line.sop;
      sin_eop <= head_line.eop;
    end
  end

  always_ff @(posedge steer_clk) begin
    sin_data <= head_line.data;
    sin_flow <= head_line.flow[FLOW_BITS-1:2];
    sin_seq <= head_line.seq;
    sin_bytes <= head_line.bytes;
  end

  // Segments taken by each slice, for the egress merge's backlog counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_steered <= '0;
    end else begin
      seg_steered <= sin_valid & sin_ready & {SLICES{sin_sop}};
    end
  end

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(sin_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(take && &entry_valid));
  assert property (@(posedge clk) disable iff (!rst_n) |(sin_valid & ~sin_ready) |=> $stable(sin_valid) && $stable(sin_data));

endmodule
