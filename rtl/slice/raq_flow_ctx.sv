// Flow context and hole bitmap memories with their read, posted write and bypass.
// A segment header or a register token reads both memories in stage 1. In stage 2 the read data, or
// the write buffer when it holds the same flow, is registered, and the hole tracker computes the new
// context from that register in stage 3. Reads are at least two cycles apart, so no result can
// reach the write buffer between stages 2 and 3, and the buffer is written back in a cycle without
// a read before the next result arrives.
module raq_flow_ctx
  import raq_pkg::*;
  import raq_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Segment header
  input  logic                       seg_c1_want,
  input  logic                       seg_c1_req,
  input  logic [LOCAL_FLOW_BITS-1:0] in_flow,
  input  logic [SEQ_BITS-1:0]        in_seq,
  output logic                       seg_c1_grant,

  // Register token
  input  logic                       token_req,
  input  logic                       token_rearm,
  input  logic [LOCAL_FLOW_BITS-1:0] token_flow,
  input  logic [SEQ_BITS-1:0]        token_seq,
  output logic                       token_grant,

  // Stage 2 header and stage 3 towards the hole tracker
  output logic                       c2_valid,
  output logic                       c2_token,
  output logic [LOCAL_FLOW_BITS-1:0] c2_flow,
  output logic [SEQ_BITS-1:0]        c2_seq,
  output logic                       ctx_free,
  output logic                       c3_valid,
  output logic                       c3_token,
  output logic                       c3_rearm,
  output logic [LOCAL_FLOW_BITS-1:0] c3_flow,
  output logic [SEQ_BITS-1:0]        c3_seq,
  output logic [SEQ_BITS-1:0]        c3_next_seq,
  output logic [WINDOW-1:0]          c3_bitmap,
  input  logic                       result_write,
  input  logic [SEQ_BITS-1:0]        result_next_seq,
  input  logic [WINDOW-1:0]          result_bitmap,

  // Format of the segment whose result is written back
  input  logic                       format_known,
  input  logic                       format_ok,
  input  logic                       format_close,

  // u_ctx and u_holes, driven together
  output logic                       mem_ce,
  output logic                       mem_we,
  output logic [LOCAL_FLOW_BITS-1:0] mem_addr,
  output logic [63:0]                ctx_wdata,
  output logic [63:0]                holes_wdata,
  input  logic [63:0]                ctx_rdata,
  input  logic [63:0]                holes_rdata,

  output logic                       init_done,
  output logic                       quiet,
  output logic                       active
);

  // Initialisation of every flow
  logic [LOCAL_FLOW_BITS-1:0] init_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_flow <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_flow <= init_flow + LOCAL_FLOW_BITS'(1);
      if (init_flow == LOCAL_FLOW_BITS'(LOCAL_FLOWS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // Stage 1
  logic                       c1_port;
  logic                       c1_read;
  logic [LOCAL_FLOW_BITS-1:0] c1_flow;
  logic                       c2_rearm;

  assign ctx_free = init_done & ~c2_valid;
  // The memory port goes to a waiting header even while the slot reuse check holds it back, and
  // the read is then not used. This keeps that check off the memory pins and their clock gate, at
  // the cost of idle reads during a slot reuse wait.
  assign c1_port = (seg_c1_want | token_req) & init_done & ~c2_valid;
  assign seg_c1_grant = seg_c1_req & init_done & ~c2_valid;
  assign token_grant = token_req & ~seg_c1_want & init_done & ~c2_valid;
  assign c1_read = seg_c1_grant | token_grant;
  assign c1_flow = seg_c1_want ? in_flow : token_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_token <= 1'b0;
      c2_rearm <= 1'b0;
    end else begin
      c2_valid <= c1_read;
      c2_token <= token_grant;
      c2_rearm <= token_grant & token_rearm;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_port) begin
      c2_flow <= c1_flow;
      c2_seq <= seg_c1_want ? in_seq : token_seq;
    end
  end

  // Write buffer
  logic                       write_valid;
  logic                       write_pending;
  logic                       write_dirty;
  logic [LOCAL_FLOW_BITS-1:0] write_flow;
  logic [SEQ_BITS-1:0]        write_next_seq;
  logic [WINDOW-1:0]          write_bitmap;
  logic                       write_back;
  logic                       ctx_commit;
  logic                       ctx_cancel;

  assign write_back = write_dirty & ~c1_port & init_done;

  // Stage 2 registers the read data or the write buffer. Only a cancel can change what the buffer
  // holds in this cycle.
  logic bypass;

  assign bypass = write_valid & ~ctx_cancel & (write_flow == c2_flow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_token <= 1'b0;
      c3_rearm <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_token <= c2_token;
      c3_rearm <= c2_rearm;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_flow <= c2_flow;
      c3_seq <= c2_seq;
      c3_next_seq <= bypass ? write_next_seq : ctx_rdata[SEQ_BITS-1:0];
      c3_bitmap <= bypass ? write_bitmap : holes_rdata[WINDOW-1:0];
    end
  end

  // A segment result waits in the buffer until its last line has passed the format check. A segment
  // already known to be bad leaves the buffer as it is.
  logic write_load;

  assign write_load = c3_valid & result_write & (c3_token | ~format_known | format_ok);
  assign ctx_commit = write_pending & format_close & format_ok;
  assign ctx_cancel = write_pending & format_close & ~format_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pending <= 1'b0;
      write_dirty <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
      write_pending <= ~c3_token & ~format_known;
      write_dirty <= c3_token | format_known;
    end else begin
      if (ctx_cancel) begin
        write_valid <= 1'b0;
        write_pending <= 1'b0;
      end else if (ctx_commit) begin
        write_pending <= 1'b0;
        write_dirty <= 1'b1;
      end else if (write_back) begin
        write_dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_flow <= c3_flow;
      write_next_seq <= result_next_seq;
      write_bitmap <= result_bitmap;
    end
  end

  // Memory port, with stage 1 reads ahead of write-back after the initialisation
  always_comb begin
    mem_ce = 1'b1;
    mem_we = 1'b1;
    mem_addr = init_flow;
    ctx_wdata = '0;
    holes_wdata = '0;
    if (init_done) begin
      mem_ce = c1_port | write_back;
      mem_we = ~c1_port;
      mem_addr = c1_port ? c1_flow : write_flow;
      ctx_wdata[SEQ_BITS-1:0] = write_next_seq;
      holes_wdata[WINDOW-1:0] = write_bitmap;
    end
  end

  assign quiet = ~c2_valid & ~c3_valid & ~write_pending;
  assign active = ~init_done | c2_valid | c3_valid | write_dirty | write_pending;

endmodule
