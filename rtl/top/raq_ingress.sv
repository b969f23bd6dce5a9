// Ingress: the west-edge register with a skid register behind in_ready, then one steering register
// across the west channel that offers each line to the slice named by its flow's low two bits.
// in_ready is a flop, so a line that arrives while the steering register is held waits in the skid
// register, and in_ready stays low until that is empty.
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
  output logic [BYTES_BITS-1:0]      sin_bytes
);

  typedef struct packed {
    logic [BYTES_BITS-1:0] bytes;
    logic [SEQ_BITS-1:0]   seq;
    logic [FLOW_BITS-1:0]  flow;
    logic                  eop;
    logic                  sop;
    logic [LINE_BITS-1:0]  data;
  } line_t;

  line_t in_line;
  line_t edge_line;
  line_t skid_line;
  logic  ready_q;
  logic  take;
  logic  edge_valid;
  logic  skid_valid;
  logic  edge_free;
  logic  skid_valid_next;
  logic  steer_free;
  logic  edge_load;
  logic  skid_load;
  logic  steer_load;
  logic  edge_clk;
  logic  skid_clk;
  logic  steer_clk;

  assign in_line = '{bytes: in_bytes, seq: in_seq, flow: in_flow, eop: in_eop, sop: in_sop, data: in_data};
  assign take = in_valid && ready_q;

  // Steering register moves on when empty or when its slice takes the line
  assign steer_free = !(|sin_valid) || |(sin_valid & sin_ready);
  assign edge_free = !edge_valid || steer_free;

  // West-edge and skid registers
  assign skid_valid_next = edge_free ? 1'b0 : skid_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (edge_free) begin
        edge_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      ready_q <= open && !skid_valid_next;
    end
  end

  assign edge_load = edge_free && (skid_valid || take);
  assign skid_load = take && !edge_free;

  raq_clock_gate u_edge_gate (
    .clk     (clk),
    .en      (edge_load),
    .scan_en (scan_en),
    .gclk    (edge_clk)
  );

  raq_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_line <= skid_valid ? skid_line : in_line;
  end

  always_ff @(posedge skid_clk) begin
    skid_line <= in_line;
  end

  assign in_ready = ready_q && rst_n;

  // Steering register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sin_valid <= '0;
    end else if (steer_free) begin
      sin_valid <= '0;
      if (edge_valid) begin
        sin_valid[edge_line.flow[1:0]] <= 1'b1;
      end
    end
  end

  assign steer_load = steer_free && edge_valid;

  raq_clock_gate u_steer_gate (
    .clk     (clk),
    .en      (steer_load),
    .scan_en (scan_en),
    .gclk    (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    sin_data <= edge_line.data;
    sin_sop <= edge_line.sop;
    sin_eop <= edge_line.eop;
    sin_flow <= edge_line.flow[FLOW_BITS-1:2];
    sin_seq <= edge_line.seq;
    sin_bytes <= edge_line.bytes;
  end

endmodule
