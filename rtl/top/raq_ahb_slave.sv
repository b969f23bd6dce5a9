// AHB-Lite slave in clk_fab. It takes one transfer at a time, holds hreadyout low while the access
// crosses to clk_core and back, and ends a refused access with the two-cycle ERROR response.
module raq_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // access to the bridge
  output logic        access_start,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_DATA,
    AHB_WAIT,
    AHB_ERROR_FIRST,
    AHB_ERROR_LAST
  } ahb_state_t;

  ahb_state_t state;
  logic       transfer;
  logic       accepting;
  logic       take;
  logic [2:0] size_q;
  logic [1:0] offset_q;
  logic       refused;

  // Address phase, accepted whenever the previous transfer has ended
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign accepting = state == AHB_IDLE || state == AHB_ERROR_LAST;
  assign take = transfer && accepting;
  assign refused = size_q != 3'd2 || offset_q != 2'd0;

  // The outputs are flops, so in reset they reach ready and OKAY at the next clk_fab edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= AHB_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        AHB_DATA: begin
          if (refused) begin
            state <= AHB_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state <= AHB_WAIT;
          end
        end
        AHB_WAIT: begin
          if (access_done && access_error) begin
            state <= AHB_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (access_done) begin
            state <= AHB_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        AHB_ERROR_FIRST: begin
          state <= AHB_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            state <= AHB_DATA;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= AHB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
      size_q <= ahb_hsize;
      offset_q <= ahb_haddr[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == AHB_DATA && access_write) begin
      access_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == AHB_WAIT && access_done && !access_error) begin
      ahb_hrdata <= access_rdata;
    end
  end

  assign access_start = state == AHB_DATA && !refused;

  // Protocol checks
  assert property (@(posedge clk) disable iff (!rst_n) ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
  assert property (@(posedge clk) disable iff (!rst_n) (state == AHB_IDLE) |-> ahb_hreadyout && !ahb_hresp);

endmodule
