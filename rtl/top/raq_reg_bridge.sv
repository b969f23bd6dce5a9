// Register access crossing between clk_fab and clk_core, a four-phase request and acknowledge. The
// fabric side raises the request only while it sees the acknowledge low, and the core side drops the
// acknowledge whenever it sees the request low, so neither reset can leave a stale acknowledge behind.
// The core reset state is synchronized into clk_fab: an access that finds the core in reset, or sees it
// enter reset while waiting, ends with an error and drops its request. The reply registers are loaded
// with the acknowledge and hold through a core reset until the next access.
module raq_reg_bridge (
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  // fabric side
  input  logic        fab_start,
  input  logic        fab_write,
  input  logic [11:2] fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic        fab_error,
  output logic [31:0] fab_rdata,

  // core side
  output logic        core_access,
  output logic        core_write,
  output logic [11:2] core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_PENDING,
    FAB_REQUEST
  } fab_state_t;

  fab_state_t  fab_state;
  logic        request;
  logic        ack_fab;
  logic        core_up_fab;
  logic        request_core;
  logic        ack;
  logic [31:0] rdata_q;
  logic        error_q;

  // Fabric side
  raq_sync u_ack_sync (
    .clk (clk_fab),
    .d   (ack),
    .q   (ack_fab)
  );

  raq_sync u_core_reset_sync (
    .clk (clk_fab),
    .d   (core_rst_n),
    .q   (core_up_fab)
  );

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      fab_state <= FAB_IDLE;
      request <= 1'b0;
    end else begin
      case (fab_state)
        FAB_IDLE: begin
          if (fab_start) begin
            fab_state <= FAB_PENDING;
          end
        end
        FAB_PENDING: begin
          if (!core_up_fab) begin
            fab_state <= FAB_IDLE;
          end else if (!ack_fab) begin
            fab_state <= FAB_REQUEST;
            request <= 1'b1;
          end
        end
        default: begin
          if (!core_up_fab || ack_fab) begin
            fab_state <= FAB_IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  assign fab_done = (fab_state == FAB_PENDING && !core_up_fab) || (fab_state == FAB_REQUEST && (!core_up_fab || ack_fab));
  assign fab_error = !core_up_fab || error_q;
  assign fab_rdata = rdata_q;

  // Core side: one access for each rise of the request
  raq_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  assign core_access = request_core && !ack;
  assign core_write = fab_write;
  assign core_addr = fab_addr;
  assign core_wdata = fab_wdata;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_core;
    end
  end

  // The reply is taken only outside reset. In reset the acknowledge is low while the request may still
  // be up, and the fabric side can still see the acknowledge of the access that was served, so a reload
  // here would end that access with the reset values instead of the core's reply.
  always_ff @(posedge clk_core) begin
    if (core_access && core_rst_n) begin
      rdata_q <= core_rdata;
      error_q <= core_error;
    end
  end

endmodule
