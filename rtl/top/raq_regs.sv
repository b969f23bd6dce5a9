// Register block in clk_core: control, spill base, AXI attributes, flow commands, status and counters.
// An access from the bridge is decoded and answered in the cycle it is presented. A flow command is
// held as a level request to its slice until the slice's one-cycle reply.
module raq_regs
  import raq_pkg::*;
#(
  localparam int KEY_BITS = 2 + LOCAL_FLOW_BITS + SLOT_BITS,
  localparam int COUNTERS = 11
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // access from the bridge
  input  logic                              access,
  input  logic                              access_write,
  input  logic [11:2]                       access_addr,
  input  logic [31:0]                       access_wdata,
  output logic [31:0]                       access_rdata,
  output logic                              access_error,

  // slice register ports
  input  logic [SLICES-1:0]                 reg_init_done,
  input  logic [SLICES-1:0]                 reg_idle,
  output logic [SLICES-1:0]                 reg_req_valid,
  output logic [1:0]                        reg_req_op,
  output logic [LOCAL_FLOW_BITS-1:0]        reg_req_flow,
  output logic [SEQ_BITS-1:0]               reg_req_seq,
  input  logic [SLICES-1:0]                 reg_rsp_valid,
  input  logic [SLICES-1:0][31:0]           reg_rsp_data,
  output logic                              cfg_spill_en,
  output logic [7:0]                        cfg_low_wm,
  output logic [7:0]                        cfg_high_wm,

  // slice events
  input  logic [SLICES-1:0]                 evt_seg_in,
  input  logic [SLICES-1:0]                 evt_seg_out,
  input  logic [SLICES-1:0]                 evt_drop_late,
  input  logic [SLICES-1:0]                 evt_drop_dup,
  input  logic [SLICES-1:0]                 evt_drop_win,
  input  logic [SLICES-1:0]                 evt_drop_full,
  input  logic [SLICES-1:0]                 evt_drop_fmt,
  input  logic [SLICES-1:0]                 evt_spill,

  // top events
  input  logic                              evt_refill,
  input  logic                              evt_err,
  input  logic                              evt_axi_err_write,
  input  logic                              evt_axi_err_read,

  // top configuration
  output logic                              ingress_open,
  output logic [63:9]                       spill_base,
  output logic [63:9+KEY_BITS]              spill_base_upper_inc,
  output logic [3:0]                        awcache,
  output logic [3:0]                        arcache,
  output logic [2:0]                        awprot,
  output logic [2:0]                        arprot
);

  // Word addresses
  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_CTRL = 10'h001;
  localparam logic [11:2] ADDR_STATUS = 10'h002;
  localparam logic [11:2] ADDR_WATERMARK = 10'h003;
  localparam logic [11:2] ADDR_SPILL_BASE_LO = 10'h004;
  localparam logic [11:2] ADDR_SPILL_BASE_HI = 10'h005;
  localparam logic [11:2] ADDR_AXI_ATTR = 10'h006;
  localparam logic [11:2] ADDR_FLOW_CMD = 10'h008;
  localparam logic [11:2] ADDR_FLOW_SEQ = 10'h009;
  localparam logic [11:2] ADDR_FLOW_RESULT = 10'h00a;
  localparam logic [11:2] ADDR_COUNTER = 10'h010;

  localparam logic [31:0] BLOCK_ID = 32'h5241_0100;

  // Registers
  logic                               enable;
  logic                               spill_en;
  logic [7:0]                         low_mark;
  logic [7:0]                         high_mark;
  logic [8:0]                         cmd_flow;
  logic [1:0]                         cmd_op;
  logic [SEQ_BITS-1:0]                flow_seq;
  logic                               cmd_busy;
  logic                               result_done;
  logic [24:0]                        result;
  logic [SLICES-1:0]                  init_q;
  logic [SLICES-1:0]                  idle_q;
  logic [COUNTERS-1:0][31:0]          count;
  logic [7:0][SLICES-1:0]             slice_events;
  logic [COUNTERS-1:0][SLICES-1:0]    events;
  logic [COUNTERS-1:0]                count_clear;
  logic [COUNTERS-1:0]                count_load;
  logic [COUNTERS-1:0]                count_clk;

  // Decode
  logic write;
  logic is_counter;
  logic cmd_start;
  logic [3:0] counter_index;
  logic [SLICES-1:0] reply;

  assign write = access && access_write && !access_error;
  assign is_counter = access_addr[11:6] == ADDR_COUNTER[11:6] && access_addr[5:2] < 4'(COUNTERS);
  assign counter_index = access_addr[5:2];
  assign cmd_start = write && access_addr == ADDR_FLOW_CMD;

  // Errors: unmapped, read-only, a command while one is busy, or an unknown command
  always_comb begin
    access_error = 1'b0;
    case (access_addr)
      ADDR_ID, ADDR_STATUS, ADDR_FLOW_RESULT: begin
        access_error = access_write;
      end
      ADDR_CTRL, ADDR_WATERMARK, ADDR_SPILL_BASE_LO, ADDR_SPILL_BASE_HI, ADDR_AXI_ATTR, ADDR_FLOW_SEQ: begin
        access_error = 1'b0;
      end
      ADDR_FLOW_CMD: begin
        access_error = access_write && (cmd_busy || access_wdata[13]);
      end
      default: begin
        access_error = !is_counter;
      end
    endcase
  end

  // Read data
  always_comb begin
    case (access_addr)
      ADDR_ID: access_rdata = BLOCK_ID;
      ADDR_CTRL: access_rdata = {30'd0, spill_en, enable};
      ADDR_STATUS: access_rdata = {20'd0, idle_q, init_q, 2'd0, cmd_busy, &init_q};
      ADDR_WATERMARK: access_rdata = {16'd0, high_mark, low_mark};
      ADDR_SPILL_BASE_LO: access_rdata = {spill_base[31:9], 9'd0};
      ADDR_SPILL_BASE_HI: access_rdata = spill_base[63:32];
      ADDR_AXI_ATTR: access_rdata = {17'd0, arprot, 1'b0, awprot, arcache, awcache};
      ADDR_FLOW_CMD: access_rdata = {18'd0, cmd_op, 3'd0, cmd_flow};
      ADDR_FLOW_SEQ: access_rdata = {8'd0, flow_seq};
      ADDR_FLOW_RESULT: access_rdata = {result_done, 6'd0, result};
      default: access_rdata = is_counter ? count[counter_index] : 32'd0;
    endcase
  end

  // Control and configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      spill_en <= 1'b0;
      low_mark <= 8'h10;
      high_mark <= 8'h20;
      spill_base <= '0;
      awcache <= 4'h3;
      arcache <= 4'h3;
      awprot <= '0;
      arprot <= '0;
      flow_seq <= '0;
    end else if (write) begin
      case (access_addr)
        ADDR_CTRL: begin
          enable <= access_wdata[0];
          spill_en <= access_wdata[1];
        end
        ADDR_WATERMARK: begin
          low_mark <= access_wdata[7:0];
          high_mark <= access_wdata[15:8];
        end
        ADDR_SPILL_BASE_LO: begin
          spill_base[31:9] <= access_wdata[31:9];
        end
        ADDR_SPILL_BASE_HI: begin
          spill_base[63:32] <= access_wdata;
        end
        ADDR_AXI_ATTR: begin
          awcache <= access_wdata[3:0];
          arcache <= access_wdata[7:4];
          awprot <= access_wdata[10:8];
          arprot <= access_wdata[14:12];
        end
        ADDR_FLOW_SEQ: begin
          flow_seq <= access_wdata[SEQ_BITS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Slice configuration and derived values, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_spill_en <= 1'b0;
      cfg_low_wm <= 8'h10;
      cfg_high_wm <= 8'h20;
      ingress_open <= 1'b0;
      init_q <= '0;
      idle_q <= '0;
    end else begin
      cfg_spill_en <= spill_en && |spill_base;
      cfg_low_wm <= low_mark;
      cfg_high_wm <= high_mark;
      ingress_open <= enable && &init_q;
      init_q <= reg_init_done;
      idle_q <= reg_idle;
    end
  end

  // The base above the slot index, plus one, for a slot address whose index add carries. The increment
  // is split over two cycles to keep it short, so it settles two cycles after a write of SPILL_BASE.
  // A base that changes while spills are written gives undefined addresses anyway, because its two
  // halves are written by separate accesses.
  localparam int UPPER_BITS = 64 - 9 - KEY_BITS;
  localparam int UPPER_LOW_BITS = UPPER_BITS / 2;

  logic [UPPER_LOW_BITS:0] upper_low_inc;

  always_ff @(posedge clk) begin
    upper_low_inc <= {1'b0, spill_base[9+KEY_BITS +: UPPER_LOW_BITS]} + 1'b1;
  end

  always_ff @(posedge clk) begin
    spill_base_upper_inc <= {spill_base[63:9+KEY_BITS+UPPER_LOW_BITS] + (UPPER_BITS-UPPER_LOW_BITS)'(upper_low_inc[UPPER_LOW_BITS]),
                             upper_low_inc[UPPER_LOW_BITS-1:0]};
  end

  // Flow commands
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      reply[s] = reg_req_valid[s] && reg_rsp_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_flow <= '0;
      cmd_op <= '0;
      cmd_busy <= 1'b0;
      result_done <= 1'b0;
      result <= '0;
      reg_req_valid <= '0;
    end else begin
      if (cmd_start) begin
        cmd_flow <= access_wdata[8:0];
        cmd_op <= access_wdata[13:12];
        cmd_busy <= 1'b1;
        result_done <= 1'b0;
        reg_req_valid[access_wdata[1:0]] <= 1'b1;
      end else if (|reply) begin
        cmd_busy <= 1'b0;
        result_done <= 1'b1;
        result <= reg_rsp_data[cmd_flow[1:0]][24:0];
        reg_req_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      reg_req_op <= access_wdata[13:12];
      reg_req_flow <= access_wdata[8:2];
      reg_req_seq <= flow_seq;
    end
  end

  // Counters. The slices' event pulses are registered first, and each adds one, so a counter can gain
  // four in a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_events <= '0;
    end else begin
      slice_events <= {evt_spill, evt_drop_fmt, evt_drop_full, evt_drop_win, evt_drop_dup, evt_drop_late,
                       evt_seg_out, evt_seg_in};
    end
  end

  assign events[7:0] = slice_events;
  assign events[8] = {3'd0, evt_refill};
  assign events[9] = {3'd0, evt_err};
  assign events[10] = {2'd0, evt_axi_err_read, evt_axi_err_write};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      count_clear[k] = write && is_counter && counter_index == 4'(k);
    end
  end

  // Each counter's clock runs only in a cycle that changes it, and in reset
  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    logic [31:0] value;
    logic [2:0]  increment;

    assign increment = 3'(events[k][0]) + 3'(events[k][1]) + 3'(events[k][2]) + 3'(events[k][3]);
    assign count_load[k] = !rst_n || count_clear[k] || |events[k];

    raq_clock_gate u_count_gate (
      .clk     (clk),
      .en      (count_load[k]),
      .scan_en (scan_en),
      .gclk    (count_clk[k])
    );

    always_ff @(posedge count_clk[k]) begin
      if (!rst_n || count_clear[k]) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment);
      end
    end

    assign count[k] = value;
  end

endmodule
