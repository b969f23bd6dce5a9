`timescale 1ns/1ps

// Testbench of raq_top. Segments go in on in_, the registers are driven over AHB-Lite and a host memory
// model answers the AXI master. A scoreboard in raq_tb_pkg follows every segment to out_, and every run
// prints its trace for the reference model and ends with BENCH PASS or BENCH FAIL.
module raq_tb;

  import raq_pkg::*;
  import raq_tb_pkg::*;

  // Clocks and resets
  real period_ns = 1.111;
  real fab_period_ns = 2.5;
  logic clk_core = 0;
  logic clk_fab = 0;
  logic rst_core_n = 1;
  logic rst_fab_n = 1;
  logic checking = 0;
  longint watchdog_cycles = 200000;

  // Power-on reset falls just after time zero, so that the reset synchronizers see an edge
  // and clear before the first clock edge, whatever state the flops start in
  initial begin
    #0.01;
    rst_core_n = 0;
    rst_fab_n = 0;
  end

  // The design's own assertions judge nothing before reset has acted: a slice's reset passes
  // the top's register copy and the slice's own register, which hold their power-on state until
  // clock edges reach them, so the assertions start after eight edges of the power-on reset
  initial begin
    $assertoff;
    repeat (8) @(posedge clk_core);
    $asserton;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_fab starts at an odd phase so the two clocks never line up
  initial begin
    #0.37;
    forever begin
      #(fab_period_ns / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic         in_valid = 0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_sop = 0;
  logic         in_eop = 0;
  logic [8:0]   in_flow = '0;
  logic [23:0]  in_seq = '0;
  logic [8:0]   in_bytes = '0;
  logic         out_valid;
  logic         out_ready = 0;
  logic [255:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [8:0]   out_flow;
  logic [23:0]  out_seq;
  logic [8:0]   out_bytes;
  logic         out_err;
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [39:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  raq_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_flow       (in_flow),
    .in_seq        (in_seq),
    .in_bytes      (in_bytes),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_flow      (out_flow),
    .out_seq       (out_seq),
    .out_bytes     (out_bytes),
    .out_err       (out_err),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  raq_tb_axi_slave u_host (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .checking (checking),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .awcache  (m_axi_awcache),
    .awprot   (m_axi_awprot),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  // Ingress driver
  send_t current;
  bit sending = 0;
  bit offered = 0;
  int line_index = 0;
  int gap_left = 0;
  longint first_line_cycle = 0;
  longint last_in_cycle = 0;
  bit enable_allowed = 0;
  int core_reset_cycles = 0;

  // Segments taken, with the place of their first line among the lines taken
  typedef struct {
    longint key;
    int first_index;
    int pairs;
  } arrival_t;

  bit arrival_log_on = 0;
  arrival_t arrival_log[$];
  longint line_log[$];
  int first_line_index = 0;

  // One gap of split_cycles inside the next segment sent, before its line split_line
  int split_line = 0;
  int split_cycles = 0;

  function automatic bit driver_idle();
    return !sending && send_queue.size() == 0;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      sending = 0;
      offered = 0;
      line_index = 0;
    end else if (offered && in_ready) begin
      if (line_index == 0) begin
        first_line_cycle = cycle;
        first_line_index = line_log.size();
      end
      if (arrival_log_on) begin
        line_log.push_back(cycle);
      end
      last_in_cycle = cycle;
      lines_in++;
      offered = 0;
      line_index++;
      if (line_index == current.lines) begin
        sb_ingress(current);
        if (arrival_log_on) begin
          arrival_t a;
          a.key = key_of(current.flow, current.seq);
          a.first_index = first_line_index;
          a.pairs = (current.lines + 1) / 2;
          arrival_log.push_back(a);
        end
        sending = 0;
      end
    end
  end

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      in_valid <= 0;
    end else if (!offered) begin
      if (!sending && send_queue.size() > 0) begin
        current = send_queue.pop_front();
        // A copy of a segment that has not left carries that segment's content, as a sender's
        // retransmission would, since the slice may have dropped the first for want of pairs
        if (!current.retx && current.bytes >= 64 && current.bytes <= 256
            && expected.exists(key_of(current.flow, current.seq))) begin
          current.bytes = expected[key_of(current.flow, current.seq)].bytes;
          current.lines = lines_of(int'(current.bytes));
          current.tag = expected[key_of(current.flow, current.seq)].tag;
        end
        sending = 1;
        line_index = 0;
        gap_left = current.gap;
      end
      if (sending && split_cycles > 0 && line_index == split_line) begin
        gap_left = split_cycles;
        split_cycles = 0;
      end
      if (sending && gap_left > 0) begin
        gap_left--;
      end else if (sending && line_index > 0 && chance(in_gap_pct)) begin
        gap_left = 0;
      end else if (sending) begin
        offered = 1;
      end
      in_valid <= offered;
      in_data <= line_data(current.tag, line_index);
      in_sop <= line_index == 0;
      in_eop <= line_index == current.lines - 1;
      in_flow <= current.flow;
      in_seq <= current.seq;
      in_bytes <= current.bytes;
    end
  end

  // Egress monitor
  bit in_segment = 0;
  bit segment_known = 0;
  expect_t segment;
  int out_index = 0;
  logic [8:0] segment_flow = '0;
  logic [23:0] segment_seq = '0;
  logic [8:0] segment_bytes = '0;
  logic segment_err = 0;
  bit out_waiting = 0;
  logic [255:0] held_data = '0;
  logic [44:0] held_header = '0;
  logic [8:0] watch_flow = '0;
  logic [23:0] watch_seq = '0;
  bit watch_armed = 0;
  longint watch_cycle = 0;
  longint last_out_cycle = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (checking && core_reset_cycles > 4 && (out_valid || in_ready)) begin
        fail("in_ready or out_valid high during rst_core_n");
      end
      in_segment = 0;
      out_waiting = 0;
    end else if (checking) begin
      core_reset_cycles = 0;

      if (in_ready && !enable_allowed) begin
        fail("in_ready high while CTRL.ENABLE is zero");
      end

      if (out_waiting && (!out_valid || out_data != held_data
                          || {out_sop, out_eop, out_flow, out_seq, out_bytes, out_err} != held_header)) begin
        fail("egress: valid or payload changed before out_ready");
      end
      if (in_segment && !out_valid) begin
        fail($sformatf("egress: out_valid dropped inside %s", seg_name(segment_flow, segment_seq)));
      end
      if (watch_armed && out_valid && out_sop && out_flow == watch_flow && out_seq == watch_seq) begin
        watch_armed = 0;
        watch_cycle = cycle;
      end
      out_waiting = out_valid && !out_ready;
      held_data = out_data;
      held_header = {out_sop, out_eop, out_flow, out_seq, out_bytes, out_err};

      if (out_valid && out_ready) begin
        last_out_cycle = cycle;
        lines_out++;
        if (out_sop) begin
          if (in_segment) begin
            fail($sformatf("egress: sop inside %s", seg_name(segment_flow, segment_seq)));
          end
          in_segment = 1;
          out_index = 0;
          segment_flow = out_flow;
          segment_seq = out_seq;
          segment_bytes = out_bytes;
          segment_err = out_err;
          segment_known = sb_egress(out_flow, out_seq, out_bytes, out_err, segment);
        end else if (!in_segment) begin
          fail("egress: line without sop");
        end
        if (in_segment) begin
          if (out_flow != segment_flow || out_seq != segment_seq || out_bytes != segment_bytes || out_err != segment_err) begin
            fail($sformatf("egress: header changed inside %s on line %0d: flow %0d seq %0d bytes %0d err %0d, first line bytes %0d err %0d",
                           seg_name(segment_flow, segment_seq), out_index, out_flow, out_seq, out_bytes, out_err,
                           segment_bytes, segment_err));
          end
          if (segment_err) begin
            if (!out_sop || !out_eop || out_data != '0) begin
              fail($sformatf("egress: error line of %s is not one zero line", seg_name(segment_flow, segment_seq)));
            end
          end else if (segment_known && out_data != out_line(segment.tag, out_index, int'(segment.bytes))) begin
            fail($sformatf("egress: line %0d of %s has wrong data", out_index, seg_name(segment_flow, segment_seq)));
          end
          out_index++;
          if (out_eop) begin
            if (segment_known && !segment_err && out_index != lines_of(int'(segment.bytes))) begin
              fail($sformatf("egress: %s ended after %0d lines", seg_name(segment_flow, segment_seq), out_index));
            end
            in_segment = 0;
          end else if (segment_err || out_index >= MAX_LINES) begin
            fail($sformatf("egress: %s runs past its last line", seg_name(segment_flow, segment_seq)));
            in_segment = 0;
          end
        end
      end
    end
  end

  always @(negedge clk_core) begin
    out_ready <= rst_core_n && !out_hold && !chance(out_stall_pct);
  end

  // Slot reuse watch
  // The arrival on a reused slot may already sit in the top's ingress registers, so after its last line
  // the tile may take up to INGRESS_LINES more lines before in_ready falls. It then takes no line while the
  // earlier segment of the slot can still be in the slice. A spilled segment counts as gone once its
  // placeholder is in the slice's output buffer, which the ports show only by the job ahead of it having
  // left: at most OUT_BUFFER_LINES - 1 of its lines fit beside the placeholder, and EGRESS_LINES in the top.
  typedef enum int {REUSE_OFF, REUSE_ARRIVAL, REUSE_FALL, REUSE_HELD, REUSE_DONE} reuse_state_t;
  reuse_state_t reuse_state = REUSE_OFF;
  logic [8:0] reuse_flow = '0;
  logic [23:0] reuse_seq = '0;
  logic [23:0] reuse_first = '0;
  logic [23:0] reuse_earlier = '0;
  int reuse_min_out = 0;
  int reuse_ahead_out = 0;
  int reuse_extra_lines = 0;
  longint reuse_fall_cycle = 0;
  longint reuse_resume_cycle = 0;

  task automatic reuse_watch(logic [8:0] flow, logic [23:0] seq, logic [23:0] first, logic [23:0] earlier,
                             int lines_ahead);
    reuse_flow = flow;
    reuse_seq = seq;
    reuse_first = first;
    reuse_earlier = earlier;
    reuse_min_out = lines_ahead - (OUT_BUFFER_LINES - 1 + EGRESS_LINES);
    reuse_ahead_out = 0;
    reuse_extra_lines = 0;
    reuse_fall_cycle = 0;
    reuse_resume_cycle = 0;
    reuse_state = REUSE_ARRIVAL;
  endtask

  always @(posedge clk_core) begin
    bit taken;
    bit released;
    taken = in_valid && in_ready;
    if (out_valid && out_ready && out_flow == reuse_flow && out_seq - reuse_first < reuse_earlier - reuse_first) begin
      reuse_ahead_out++;
    end
    released = reuse_ahead_out >= reuse_min_out;
    if (!rst_core_n) begin
      reuse_state = REUSE_OFF;
    end else begin
      case (reuse_state)
        REUSE_ARRIVAL: begin
          if (taken && in_eop && in_flow == reuse_flow && in_seq == reuse_seq) begin
            reuse_state = REUSE_FALL;
          end
        end
        REUSE_FALL: begin
          if (!in_ready) begin
            reuse_fall_cycle = cycle;
            reuse_state = REUSE_HELD;
          end else if (taken) begin
            reuse_extra_lines++;
            if (reuse_extra_lines > INGRESS_LINES && !released) begin
              fail($sformatf("slot reuse: %0d lines taken behind %s while seq %0d of its slot could still be in the slice",
                             reuse_extra_lines, seg_name(reuse_flow, reuse_seq), reuse_earlier));
              reuse_state = REUSE_DONE;
            end
          end
        end
        REUSE_HELD: begin
          if (taken && !released) begin
            fail($sformatf("slot reuse: flow %0d seq %0d was taken behind %s when %0d lines ahead of seq %0d had left, %0d needed",
                           in_flow, in_seq, seg_name(reuse_flow, reuse_seq), reuse_ahead_out, reuse_earlier, reuse_min_out));
            reuse_state = REUSE_DONE;
          end else if (taken) begin
            reuse_resume_cycle = cycle;
            reuse_state = REUSE_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // Spill age watch, against the stored segments of the slice in arrival order
  always @(posedge clk_core) begin
    if (rst_core_n && age_watch && m_axi_awvalid && m_axi_awready) begin
      longint unsigned index;
      int slice;
      int place;
      index = (m_axi_awaddr - spill_base) >> 9;
      slice = int'(index >> (SLOT_BITS + LOCAL_FLOW_BITS)) % SLICES;
      place = -1;
      foreach (resident[slice][i]) begin
        if (place < 0 && slot_address(9'(resident[slice][i] >> 24), 24'(resident[slice][i])) == m_axi_awaddr) begin
          place = i;
        end
      end
      if (place < 0) begin
        fail($sformatf("spill age: AW %h of slice %0d is no stored segment of the slice", m_axi_awaddr, slice));
      end else begin
        if (place > 0) begin
          fail($sformatf("spill age: slice %0d spilled %s, stored segment %0d in arrival order, while %s arrived first and is still resident",
                         slice, seg_name(9'(resident[slice][place] >> 24), 24'(resident[slice][place])), place,
                         seg_name(9'(resident[slice][0] >> 24), 24'(resident[slice][0]))));
        end
        resident[slice].delete(place);
      end
    end
  end

  // AHB-Lite bus checks outside the master's own transfers
  int fab_reset_cycles = 0;
  bit ahb_active = 0;

  // Rising clk_fab edges since rst_fab_n rose. The slave takes no transfer at the first two, so the master
  // puts its first address on the bus for the third unless a test asks for an early one.
  int fab_edges = 0;
  bit ahb_early = 0;
  int ahb_first_edge = 0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_edges <= 0;
    end else if (fab_edges < 1000) begin
      fab_edges <= fab_edges + 1;
    end
  end

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_reset_cycles++;
      if (checking && fab_reset_cycles > 3 && (!ahb_hreadyout || ahb_hresp)) begin
        fail("AHB: hreadyout low or hresp high during rst_fab_n");
      end
    end else begin
      fab_reset_cycles = 0;
      if (checking && !ahb_active && (!ahb_hreadyout || ahb_hresp)) begin
        fail("AHB: hreadyout low or hresp high with the bus idle");
      end
    end
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    bit sel;
    logic [1:0] trans;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    int fab_edge;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  int ahb_max_waits = 0;

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] addr, logic [31:0] wdata = '0, logic [2:0] size = 3'd2,
                                     bit sel = 1, logic [1:0] trans = 2'b10);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.size = size;
    op.sel = sel;
    op.trans = trans;
    op.rdata = '0;
    op.error = 0;
    op.done = 0;
    op.waits = 0;
    op.fab_edge = 0;
    return op;
  endfunction

  task automatic ahb_drive_address(int index);
    if (index < ahb_ops.size()) begin
      ahb_hsel = ahb_ops[index].sel;
      ahb_haddr = ahb_ops[index].addr;
      ahb_htrans = ahb_ops[index].trans;
      ahb_hwrite = ahb_ops[index].write;
      ahb_hsize = ahb_ops[index].size;
    end else begin
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 0;
    end
  endtask

  // Runs ahb_ops as one pipelined sequence: each address phase overlaps the previous data phase
  task automatic ahb_run();
    int address_index;
    int data_index;
    int waits;
    bit error_cycle;
    address_index = 0;
    data_index = -1;
    waits = 0;
    error_cycle = 0;
    @(negedge clk_fab);
    while (rst_fab_n && !ahb_early && fab_edges < 2) begin
      @(negedge clk_fab);
    end
    if (!rst_fab_n) begin
      return;
    end
    ahb_active = 1;
    ahb_drive_address(0);
    forever begin
      @(posedge clk_fab);
      if (address_index == 0) begin
        ahb_first_edge = fab_edges + 1;
      end
      if (!rst_fab_n) begin
        if (data_index >= 0) begin
          $display("TRACE AHB_CUT %0d %0d %h %0d %h", cycle, ahb_ops[data_index].write, ahb_ops[data_index].addr,
                   ahb_ops[data_index].size, ahb_ops[data_index].wdata);
        end
        break;
      end
      if (ahb_hreadyout) begin
        if (data_index >= 0) begin
          ahb_ops[data_index].rdata = ahb_hrdata;
          ahb_ops[data_index].error = ahb_hresp;
          ahb_ops[data_index].done = 1;
          ahb_ops[data_index].waits = waits;
          $display("TRACE %s %0d %0d %h %0d %h %0d", ahb_ops[data_index].fab_edge < 3 ? "AHB_EARLY" : "AHB", cycle,
                   ahb_ops[data_index].write, ahb_ops[data_index].addr, ahb_ops[data_index].size,
                   ahb_ops[data_index].write ? ahb_ops[data_index].wdata : ahb_hrdata, ahb_hresp);
          if (ahb_hresp && !error_cycle) begin
            fail("AHB: ERROR response without its first cycle");
          end
          if (!ahb_hresp && error_cycle) begin
            fail("AHB: hresp fell in the second cycle of an ERROR response");
          end
        end
        data_index = -1;
        if (address_index < ahb_ops.size()) begin
          ahb_ops[address_index].fab_edge = fab_edges + 1;
          if (ahb_ops[address_index].sel && ahb_ops[address_index].trans[1]) begin
            data_index = address_index;
          end else begin
            ahb_ops[address_index].done = 1;
          end
          address_index++;
        end
        waits = 0;
        error_cycle = 0;
        if (data_index < 0 && address_index >= ahb_ops.size()) begin
          break;
        end
      end else begin
        if (data_index < 0) begin
          fail("AHB: hreadyout low with no transfer");
        end
        if (error_cycle) begin
          fail("AHB: ERROR response longer than two cycles");
        end
        error_cycle = ahb_hresp;
        waits++;
        if (waits > ahb_max_waits) begin
          ahb_max_waits = waits;
        end
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB: hreadyout low for more than %0d cycles at address %h", AHB_WAIT_LIMIT, ahb_haddr));
          break;
        end
      end
      @(negedge clk_fab);
      if (data_index >= 0) begin
        ahb_hwdata = ahb_ops[data_index].wdata;
      end
      ahb_drive_address(address_index);
    end
    @(negedge clk_fab);
    ahb_drive_address(ahb_ops.size());
    ahb_active = 0;
  endtask

  // Shadows that the checkers need
  task automatic note_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CTRL: begin
        if (!data[0]) begin
          enable_allowed = 0;
        end
      end
      REG_SPILL_BASE_LO: spill_base = {spill_base[63:32], data[31:9], 9'd0};
      REG_SPILL_BASE_HI: spill_base = {data, spill_base[31:0]};
      REG_AXI_ATTR: axi_attr = data & 32'h0000_77ff;
      default: ;
    endcase
  endtask

  // Every register access runs in this one process. Verilator copies a task into each of its callers, and
  // a few hundred copies of the AHB master made the bench slow to compile.
  bit reg_request = 0;
  bit reg_is_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [2:0] reg_size = 3'd2;
  bit reg_check = 0;
  bit reg_want_error = 0;
  logic [31:0] reg_rdata = '0;
  bit reg_error = 0;
  bit reg_done = 0;
  bit reg_raw = 0;

  initial begin
    forever begin
      wait (reg_request);
      if (reg_raw) begin
        ahb_run();
        reg_raw = 0;
        reg_request = 0;
        continue;
      end
      if (reg_is_write && reg_addr == REG_CTRL && reg_wdata[0]) begin
        enable_allowed = 1;
      end
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(reg_is_write, reg_addr, reg_wdata, reg_size));
      ahb_run();
      reg_rdata = ahb_ops[0].rdata;
      reg_error = ahb_ops[0].error;
      reg_done = ahb_ops[0].done;
      if (reg_done && !reg_error && reg_is_write) begin
        note_write(reg_addr, reg_wdata);
      end
      if (reg_check && !reg_done) begin
        fail($sformatf("AHB: %s of %h did not complete", reg_is_write ? "write" : "read", reg_addr));
      end else if (reg_check && reg_error != reg_want_error) begin
        fail($sformatf("AHB: %s of %h gave %s", reg_is_write ? "write" : "read", reg_addr, reg_error ? "ERROR" : "OKAY"));
      end
      reg_request = 0;
    end
  end

  // Runs the sequence already in ahb_ops
  task automatic ahb_sequence();
    reg_raw = 1;
    reg_request = 1;
    wait (!reg_request);
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit done, input logic [2:0] size = 3'd2);
    reg_is_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_size = size;
    reg_check = 0;
    reg_request = 1;
    wait (!reg_request);
    rdata = reg_rdata;
    error = reg_error;
    done = reg_done;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    reg_is_write = 1;
    reg_addr = addr;
    reg_wdata = data;
    reg_size = 3'd2;
    reg_check = 1;
    reg_want_error = expect_error;
    reg_request = 1;
    wait (!reg_request);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    reg_is_write = 0;
    reg_addr = addr;
    reg_wdata = '0;
    reg_size = 3'd2;
    reg_check = 1;
    reg_want_error = expect_error;
    reg_request = 1;
    wait (!reg_request);
    data = reg_rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
    end
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent();
    while (!driver_idle()) begin
      @(posedge clk_core);
    end
  endtask

  // Wait until every expected segment has left, the host model is quiet and every slice reports idle.
  // Like the register accesses, this and the counter check run in a process of their own.
  bit drain_request = 0;
  int drain_limit = 0;
  bit drain_idle = 0;

  initial begin
    forever begin
      wait (drain_request);
      drain_body(drain_limit, drain_idle);
      drain_request = 0;
    end
  end

  // A slice drops a stored segment for want of pairs whenever it would take the reserve, spilling or
  // not. Once nothing has moved for a while, the head of every flow that is still due is sent again.
  longint last_resend = 0;

  function automatic void resend_dropped();
    if (driver_idle() && axi_outstanding == 0 && !out_hold && cycle - last_out_cycle >= 300
        && cycle - last_in_cycle >= 300 && cycle - last_resend >= 300) begin
      last_resend = cycle;
      for (int f = 0; f < FLOWS; f++) begin
        logic [23:0] head;
        if (sb_head(f, head)) begin
          sb_retransmit(9'(f), head);
        end
      end
    end
  endfunction

  task automatic drain_body(int limit = 20000, bit expect_idle = 1);
    longint start;
    logic [31:0] status;
    start = cycle;
    wait_sent();
    while ((sb_pending() > 0 || axi_outstanding > 0) && cycle - start < limit) begin
      @(posedge clk_core);
      resend_dropped();
    end
    if (sb_pending() > 0 || axi_outstanding > 0) begin
      fail($sformatf("drain: %0d segments and %0d AXI bursts still pending after %0d cycles",
                     sb_pending(), axi_outstanding, limit));
      sb_report_pending(8);
      return;
    end
    wait_cycles(40);
    if (expect_idle) begin
      reg_read(REG_STATUS, status);
      if (status[11:8] != 4'hf || status[1]) begin
        fail($sformatf("drain: STATUS %h does not show every slice idle", status));
      end
    end
  endtask

  task automatic drain(int limit = 20000, bit expect_idle = 1);
    drain_limit = limit;
    drain_idle = expect_idle;
    drain_request = 1;
    wait (!drain_request);
  endtask

  // Wait until only the given number of segments is pending and the host model is quiet
  task automatic wait_quiet_but(int left, int limit = 20000);
    longint start;
    start = cycle;
    wait_sent();
    while ((sb_pending() > left || axi_outstanding > 0) && cycle - start < limit) begin
      @(posedge clk_core);
      resend_dropped();
    end
    if (sb_pending() > left || axi_outstanding > 0) begin
      fail($sformatf("%0d segments still pending after %0d cycles", sb_pending(), limit));
    end
    wait_cycles(40);
  endtask

  // Wait until egress has been silent for a while
  task automatic settle(int quiet = 200, int limit = 20000);
    longint start;
    wait_sent();
    start = cycle;
    while ((cycle - last_out_cycle < quiet || cycle - start < quiet) && cycle - start < limit) begin
      @(posedge clk_core);
    end
  endtask

  // Counters: read them all, compare with the scoreboard and clear them
  bit check_counters_request = 0;
  bit clear_from_top = 0;

  initial begin
    forever begin
      wait (check_counters_request);
      check_counters_body();
      check_counters_request = 0;
    end
  end

  task automatic check_counters_body();
    logic [31:0] value;
    int unsigned want [COUNTERS];
    string names [COUNTERS];
    names = '{"SEG_IN", "SEG_OUT", "DROP_LATE", "DROP_DUP", "DROP_WIN", "DROP_FULL", "DROP_FMT",
              "SPILL", "REFILL", "ERR", "AXI_ERR"};
    for (int c = 0; c < COUNTERS; c++) begin
      want[c] = exp_cnt[c];
    end
    // Each copy in doubt may move one count between the late, duplicate and full drops, whose sum
    // stays exact
    if (copies_in_doubt > 0) begin
      logic [31:0] late;
      logic [31:0] dup;
      logic [31:0] full;
      int moved;
      reg_read(REG_CNT_BASE + 12'(4 * CNT_DROP_LATE), late);
      reg_read(REG_CNT_BASE + 12'(4 * CNT_DROP_DUP), dup);
      reg_read(REG_CNT_BASE + 12'(4 * CNT_DROP_FULL), full);
      moved = int'(late > want[CNT_DROP_LATE] ? late - want[CNT_DROP_LATE] : want[CNT_DROP_LATE] - late)
            + int'(dup > want[CNT_DROP_DUP] ? dup - want[CNT_DROP_DUP] : want[CNT_DROP_DUP] - dup)
            + int'(full > want[CNT_DROP_FULL] ? full - want[CNT_DROP_FULL] : want[CNT_DROP_FULL] - full);
      if (late + dup + full == want[CNT_DROP_LATE] + want[CNT_DROP_DUP] + want[CNT_DROP_FULL]
          && moved <= 2 * int'(copies_in_doubt)) begin
        note($sformatf("counters: %0d of %0d copies in doubt judged otherwise", moved / 2, copies_in_doubt));
        want[CNT_DROP_LATE] = late;
        want[CNT_DROP_DUP] = dup;
        want[CNT_DROP_FULL] = full;
      end
    end
    // a refill that ends as an error line is not counted as read back
    want[CNT_SPILL] = axi_writes;
    want[CNT_REFILL] = axi_reads - axi_read_errors;
    for (int c = 0; c < COUNTERS; c++) begin
      reg_read(REG_CNT_BASE + 12'(4 * c), value);
      if (value != want[c]) begin
        fail($sformatf("CNT_%s reads %0d, expected %0d", names[c], value, want[c]));
      end
    end
    // Clear one counter first, from either end in turn, and read the others back, so that a write which
    // clears more than its own counter shows. Then clear the rest.
    begin
      int first;
      logic [31:0] seen [COUNTERS];
      for (int c = 0; c < COUNTERS; c++) begin
        seen[c] = want[c];
      end
      first = clear_from_top ? COUNTERS - 1 : 0;
      clear_from_top = !clear_from_top;
      reg_write(REG_CNT_BASE + 12'(4 * first), 32'hffff_ffff);
      for (int c = 0; c < COUNTERS; c++) begin
        if (c != first) begin
          reg_read(REG_CNT_BASE + 12'(4 * c), value);
          if (value != seen[c]) begin
            fail($sformatf("CNT_%s went from %0d to %0d on a write to CNT_%s", names[c], seen[c], value, names[first]));
          end
        end
      end
    end
    for (int c = 0; c < COUNTERS; c++) begin
      reg_write(REG_CNT_BASE + 12'(4 * c), 32'hffff_ffff);
      exp_cnt[c] = 0;
    end
    copies_in_doubt = 0;
    axi_writes = 0;
    axi_reads = 0;
    axi_read_errors = 0;
    $display("TRACE CLEAR %0d", cycle);
  endtask

  task automatic check_counters();
    check_counters_request = 1;
    wait (!check_counters_request);
  endtask

  // Resets
  logic [23:0] next_send [FLOWS];
  logic [8:0] holes_flow[$];
  logic [23:0] holes_seq[$];
  int filler_turn [SLICES];

  function automatic void forget_state();
    sb_reset();
    send_queue.delete();
    enable_allowed = 0;
    spill_base = 0;
    axi_attr = AXI_ATTR_RESET;
    axi_writes = 0;
    axi_reads = 0;
    axi_read_errors = 0;
    spill_seen.delete();
    spill_ack_after.delete();
    holes_flow.delete();
    holes_seq.delete();
    for (int f = 0; f < FLOWS; f++) begin
      next_send[f] = '0;
    end
    $display("TRACE RESET %0d", cycle);
  endfunction

  // Assert the chosen resets for their minimum length: 16 clk_core and 8 clk_fab cycles
  task automatic reset_pulse(bit core, bit fab, int extra_core_cycles = 0);
    if (core) begin
      rst_core_n = 0;
      forget_state();
    end
    if (fab) begin
      rst_fab_n = 0;
    end
    fork
      repeat (16 + extra_core_cycles) @(posedge clk_core);
      repeat (8) @(posedge clk_fab);
    join
    #0.05;
    if (core) begin
      rst_core_n = 1;
    end
    if (fab) begin
      rst_fab_n = 1;
    end
    $display("TRACE RESET_END %0d %0d %0d", cycle, core, fab);
  endtask

  bit wait_init_request = 0;

  initial begin
    forever begin
      wait (wait_init_request);
      wait_init_body();
      wait_init_request = 0;
    end
  end

  task automatic wait_init_body();
    logic [31:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (!status[0] && cycle - start < 3000) begin
      bit error;
      bit done;
      reg_access(0, REG_STATUS, '0, status, error, done);
      if (error || !done) begin
        status = '0;
      end
    end
    if (!status[0]) begin
      fail("STATUS.INIT_DONE did not rise");
    end else if (status[7:4] != 4'hf) begin
      fail($sformatf("STATUS %h: INIT_DONE without every slice initialised", status));
    end
  endtask

  task automatic wait_init();
    wait_init_request = 1;
    wait (!wait_init_request);
  endtask

  // Open ingress, with spilling to a base above 4 GB when asked
  task automatic start(bit spill, int low = 16, int high = 32);
    wait_init();
    if (spill) begin
      reg_write(REG_WATERMARK, 32'((high << 8) | low));
      reg_write(REG_SPILL_BASE_LO, 32'h3400_0000);
      reg_write(REG_SPILL_BASE_HI, 32'h0000_0012);
    end
    reg_write(REG_CTRL, {30'd0, spill, 1'b1});
    $display("TRACE CFG %0d spill %0d", cycle, spill);
  endtask

  // Stimulus tasks
  function automatic logic [8:0] flow_id(int slice, int local_flow);
    return 9'({local_flow[6:0], slice[1:0]});
  endfunction

  function automatic void send_next(logic [8:0] flow, int bytes, int gap = 0);
    send(flow, next_send[flow], bytes, gap);
    next_send[flow] = next_send[flow] + 24'd1;
  endfunction

  // A 256-byte segment that stays resident: d = 1 on a filler flow, whose hole is filled later
  function automatic void send_filler(int slice, int bytes = 256, int gap = 0);
    logic [8:0] flow;
    flow = flow_id(slice, 64 + filler_turn[slice]);
    filler_turn[slice] = (filler_turn[slice] + 1) % 64;
    holes_flow.push_back(flow);
    holes_seq.push_back(next_send[flow]);
    send(flow, next_send[flow] + 24'd1, bytes, gap);
    next_send[flow] = next_send[flow] + 24'd2;
  endfunction

  function automatic void fill_holes();
    while (holes_flow.size() > 0) begin
      send(holes_flow.pop_front(), holes_seq.pop_front(), 128);
    end
  endfunction

  // Add fillers to the segment's slice until its spill has been written to host memory
  task automatic force_spill(logic [8:0] flow, logic [23:0] seq, int fast = 16, int limit = 80);
    int count;
    count = 0;
    repeat (fast) begin
      send_filler(slice_of(flow));
      count++;
    end
    wait_sent();
    while (!spill_seen.exists(key_of(flow, seq)) && count < limit) begin
      send_filler(slice_of(flow));
      count++;
      wait_sent();
      wait_cycles(30);
    end
    if (!spill_seen.exists(key_of(flow, seq))) begin
      fail($sformatf("%s was not spilled after %0d fillers", seg_name(flow, seq), count));
    end
  endtask

  task automatic wait_left(logic [8:0] flow, logic [23:0] seq, int limit = 20000);
    longint start;
    start = cycle;
    while (expected.exists(key_of(flow, seq)) && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (expected.exists(key_of(flow, seq))) begin
      fail($sformatf("%s did not leave within %0d cycles", seg_name(flow, seq), limit));
    end
  endtask

  // Flow commands
  bit flow_command_request = 0;
  int flow_command_op = 0;
  logic [8:0] flow_command_flow = '0;
  logic [31:0] flow_command_result = '0;
  int flow_command_limit = 0;

  initial begin
    forever begin
      wait (flow_command_request);
      flow_command_body(flow_command_op, flow_command_flow, flow_command_result, flow_command_limit);
      flow_command_request = 0;
    end
  end

  task automatic flow_command_body(int op, logic [8:0] flow, output logic [31:0] result, input int limit = 4000);
    longint start;
    logic [31:0] status;
    reg_write(REG_FLOW_CMD, 32'((op << 12) | int'(flow)));
    start = cycle;
    result = '0;
    while (!result[31] && cycle - start < limit) begin
      reg_read(REG_FLOW_RESULT, result);
    end
    if (!result[31]) begin
      fail($sformatf("flow command %0d on flow %0d did not finish", op, flow));
      return;
    end
    reg_read(REG_STATUS, status);
    if (status[1]) begin
      fail("STATUS.CMD_BUSY high after FLOW_RESULT.DONE");
    end
  endtask

  task automatic flow_command(int op, logic [8:0] flow, output logic [31:0] result, input int limit = 4000);
    flow_command_op = op;
    flow_command_flow = flow;
    flow_command_limit = limit;
    flow_command_request = 1;
    wait (!flow_command_request);
    result = flow_command_result;
  endtask

  task automatic flow_status(logic [8:0] flow, logic [23:0] next, bit empty);
    logic [31:0] result;
    flow_command(0, flow, result);
    if (result[23:0] != next || result[24] != empty) begin
      fail($sformatf("status read of flow %0d: NEXT_SEQ %0d WINDOW_EMPTY %0d, expected %0d and %0d",
                     flow, result[23:0], result[24], next, empty));
    end
  endtask

  // Re-arm of a quiet flow
  task automatic rearm(logic [8:0] flow, logic [23:0] seq);
    logic [31:0] result;
    reg_write(REG_FLOW_SEQ, {8'd0, seq});
    sb_rearm_begin(int'(flow));
    flow_command(1, flow, result, 20000);
    if (result[23:0] != seq || !result[24]) begin
      fail($sformatf("re-arm of flow %0d: FLOW_RESULT %h", flow, result));
    end
    sb_rearm_end(int'(flow), seq);
    next_send[flow] = seq;
  endtask

  // Background traffic: in-sequence segments over the chosen slices until stopped
  bit background_on = 0;
  bit [SLICES-1:0] background_slices = '0;
  int background_bytes = 128;

  task automatic background();
    int turn;
    turn = 0;
    while (background_on) begin
      if (send_queue.size() < 4) begin
        int slice;
        slice = turn % SLICES;
        turn++;
        if (background_slices[slice]) begin
          send_next(flow_id(slice, 32 + (turn / SLICES) % 8), background_bytes);
        end
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // Nothing may move on any port during the idle tail
  bit idle_watch = 0;

  always @(posedge clk_core) begin
    if (idle_watch && (in_valid || !in_ready || out_valid || !out_ready || m_axi_awvalid || m_axi_wvalid
                       || m_axi_arvalid || m_axi_bvalid || m_axi_rvalid || ahb_htrans[1])) begin
      fail("activity on a port during the idle tail");
    end
  end

  // Tests

  // Sustained load at line rate, then an idle tail. Every segment is the next in sequence of a flow
  // drawn uniformly from all FLOWS, so runs of segments to one slice come as often as the flow IDs
  // give them. Throughput is taken over a fixed window after a warm-up.
  task automatic test_workload();
    longint window_start;
    int lines_in_start;
    int lines_out_start;
    int warmup = 3000;
    int window = 40000;
    int min_bytes = 64;
    int max_bytes = 256;
    real ingress_gbps;
    real egress_gbps;
    void'($value$plusargs("min_bytes=%d", min_bytes));
    void'($value$plusargs("max_bytes=%d", max_bytes));
    watchdog_cycles = longint'(warmup + window) + 6000;
    start(0);
    window_start = 0;
    lines_in_start = 0;
    lines_out_start = 0;
    fork
      begin
        wait_cycles(warmup);
        window_start = cycle;
        lines_in_start = lines_in;
        lines_out_start = lines_out;
        $display("FIGURE load_start_ns %0.1f", $realtime);
        wait_cycles(window);
        ingress_gbps = 256.0 * real'(lines_in - lines_in_start) / (real'(window) * period_ns);
        egress_gbps = 256.0 * real'(lines_out - lines_out_start) / (real'(window) * period_ns);
        $display("FIGURE load_end_ns %0.1f", $realtime);
        note($sformatf("window of %0d cycles after %0d: lines in flight %0d at its start, %0d at its end",
                       window, warmup, lines_in_start - lines_out_start, lines_in - lines_out));
      end
      begin
        while (window_start == 0 || cycle < window_start + window + 200) begin
          if (send_queue.size() < 8) begin
            send_next(9'(range(0, FLOWS - 1)), range(min_bytes, max_bytes));
          end else begin
            @(posedge clk_core);
          end
        end
      end
    join
    drain();
    note($sformatf("random flows over all %0d, %0d to %0d bytes, in sequence, out_ready high, no spill",
                   FLOWS, min_bytes, max_bytes));
    $display("FIGURE ingress_gbps %0.1f", ingress_gbps);
    $display("FIGURE egress_gbps %0.1f", egress_gbps);
    if (ingress_gbps < 230.0 || egress_gbps < 230.0) begin
      fail($sformatf("throughput %0.1f Gb/s in and %0.1f out, under the 230 of the target", ingress_gbps, egress_gbps));
    end
    note($sformatf("%0d segments in, %0d out", segments_in, segments_out));
    check_counters();

    // idle tail for the power comparison: links up, clocks running, no segments and no register traffic
    wait_cycles(50);
    idle_watch = 1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(2500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    idle_watch = 0;
  endtask

  // First-line latency of an in-sequence segment to an empty flow, back to back and with one gap in
  // in_valid inside the segment
  task automatic test_latency();
    int worst;
    int sizes [2];
    int back_to_back [2];
    int gaps [3];
    watchdog_cycles = 5000;
    sizes = '{256, 64};
    gaps = '{1, 2, 3};
    worst = 0;
    start(0);
    for (int s = 0; s < SLICES; s++) begin
      foreach (sizes[i]) begin
        logic [8:0] flow;
        int latency;
        flow = flow_id(s, 10 + i);
        watch_flow = flow;
        watch_seq = next_send[flow];
        watch_armed = 1;
        send_next(flow, sizes[i]);
        drain();
        latency = int'(watch_cycle - first_line_cycle);
        note($sformatf("first line latency %0d cycles, %0d bytes, slice %0d", latency, sizes[i], s));
        if (latency > worst) begin
          worst = latency;
        end
        if (s == 0) begin
          back_to_back[i] = latency;
        end
      end
    end
    $display("FIGURE first_line_latency_cycles %0d", worst);

    // gaps before the last line of each size on slice 0
    foreach (sizes[i]) begin
      foreach (gaps[g]) begin
        logic [8:0] flow;
        int latency;
        flow = flow_id(0, 10 + i);
        watch_flow = flow;
        watch_seq = next_send[flow];
        watch_armed = 1;
        split_line = sizes[i] / 32 - 1;
        split_cycles = gaps[g];
        send_next(flow, sizes[i]);
        drain();
        latency = int'(watch_cycle - first_line_cycle);
        note($sformatf("first line latency %0d cycles, %0d bytes with a gap of %0d cycles before line %0d",
                       latency, sizes[i], gaps[g], split_line));
        if (latency > back_to_back[i] + gaps[g] || (sizes[i] == 256 && latency != back_to_back[i] + gaps[g])) begin
          fail($sformatf("first line latency %0d cycles with a gap of %0d cycles in a %0d-byte segment, %0d back to back",
                         latency, gaps[g], sizes[i], back_to_back[i]));
        end
      end
    end
    check_counters();
  endtask

  // Window edges, wrap of the sequence space, late, duplicate and format drops
  task automatic test_window();
    logic [8:0] a;
    logic [8:0] b;
    logic [8:0] c;
    logic [8:0] d;
    watchdog_cycles = 30000;
    start(0);
    a = flow_id(0, 3);
    b = flow_id(1, 5);
    c = flow_id(2, 7);
    d = flow_id(3, 9);

    // d = WINDOW - 1 accepted, d = WINDOW dropped, then the gap filled
    send(a, 24'(WINDOW - 1), 64);
    send(a, 24'(WINDOW), 64);
    send(a, 24'(HALF_SEQ - 1), 96);
    send(a, 24'(HALF_SEQ), 96);
    for (int i = 0; i < WINDOW - 1; i++) begin
      send(a, 24'(i), range(64, 256));
    end
    next_send[a] = 24'(WINDOW);

    // late and duplicate
    send(a, 24'd10, 64);
    send(a, 24'(WINDOW - 1), 64);
    send(a, 24'(WINDOW + 6), 200);
    send(a, 24'(WINDOW + 6), 200);
    send(a, 24'(WINDOW + 2), 64);
    for (int i = 0; i < 6; i++) begin
      send(a, 24'(WINDOW + i), 160);
    end
    send(a, 24'(WINDOW + 2), 64);
    drain();

    // wrap of 2^24 with reordering across it
    rearm(b, 24'hfffff0);
    send(b, 24'h00002f, 64);
    send(b, 24'h000030, 64);
    send(b, 24'hffffef, 64);
    send(b, 24'h000001, 256);
    send(b, 24'h000000, 128);
    for (int i = 0; i < 16; i++) begin
      send(b, 24'hfffff0 + 24'(i), range(64, 256));
    end
    for (int i = 2; i < 16'h2f; i++) begin
      send(b, 24'(i), 64);
    end
    send(b, 24'hfffffe, 64);
    drain();

    // format drops, each followed by a good segment of the same flow, and a malformed gap filler that must
    // not move the window, on every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      int bytes_list [8];
      int lines_list [8];
      c = flow_id(slice, 7);
      d = flow_id(slice, 9);
      bytes_list = '{63, 257, 0, 511, 100, 100, 64, 256};
      lines_list = '{2, 9, 1, 16, 3, 5, 1, 9};
      foreach (bytes_list[i]) begin
        send_t s;
        s = make_segment(c, next_send[c], bytes_list[i]);
        s.lines = lines_list[i];
        send_queue.push_back(s);
        send_next(c, range(64, 256));
      end
      drain();

      send(d, 24'd1, 96);
      begin
        send_t s;
        s = make_segment(d, 24'd0, 96);
        s.lines = 4;
        send_queue.push_back(s);
      end
      send(d, 24'd2, 96);
      wait_sent();
      wait_cycles(100);
      flow_status(d, 24'd0, 0);
      send(d, 24'd0, 96);
      next_send[d] = 24'd3;
      drain();
      flow_status(d, 24'd3, 1);
    end

    // find-first-zero at every position: on one flow of each slice the head's run of set bits grows from
    // 1 to WINDOW - 1 segments
    for (int k = 1; k < WINDOW; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [8:0] f;
        f = flow_id(slice, 30);
        for (int i = k - 1; i >= 1; i--) begin
          send(f, next_send[f] + 24'(i), 64);
        end
        send(f, next_send[f], 64);
        next_send[f] = next_send[f] + 24'(k);
      end
    end
    drain();
    check_counters();
  endtask

  // Spill races: a gap fill against a spill start, an index set meeting a refill's index test on one
  // word, a spill whose acknowledgement is held back, victim order, look-ahead reaching spills that
  // wait for the spill engine, and a stored victim whose entry is reused while the search is held
  task automatic test_spill();
    logic [8:0] victim;
    int calibrated;
    watchdog_cycles = 90000;
    start(1, 16, 20);
    reg_write(REG_AXI_ATTR, 32'h0000_5a6f);

    // gap fill 0 to 10 cycles after the spill of next_seq + 1 starts
    calibrated = 0;
    for (int k = -1; k <= 10; k++) begin
      logic [8:0] b;
      logic [23:0] n;
      int count;
      b = flow_id(1, 2);
      n = next_send[b];
      send(b, n + 24'd1, 256);
      count = 0;
      if (k < 0) begin
        while (!spill_seen.exists(key_of(b, n + 24'd1)) && count < 80) begin
          send_filler(1);
          count++;
          wait_sent();
          wait_cycles(40);
        end
        calibrated = count;
        note($sformatf("spill of flow %0d seq %0d started by filler %0d", b, n + 24'd1, count));
        if (count >= 80) begin
          fail("calibration filler count ran out");
          calibrated = 30;
        end
      end else begin
        repeat (calibrated) begin
          send_filler(1);
        end
      end
      send(b, n, 256, k < 0 ? 0 : k);
      next_send[b] = n + 24'd2;
      fill_holes();
      drain();
    end
    check_counters();

    // spill set and refill test on one flow's index word. The gap fill n starts a job whose look-ahead
    // asks for the refill of n + 5 while n + 1 to n + 4 are read out, and the F-th filler starts the spill
    // of n + 7, the oldest resident segment. The spill's write is held on W, and W is let go a tuned
    // number of cycles after the gap fill is sent. A refill tests and clears its index bit five cycles
    // before its AR, and a spill sets its bit a cycle after its last W beat, so with the AR seven cycles
    // after the last W beat the test comes in the cycle after the set and must take the set's word. One
    // release is measured, and the releases that follow walk a few cycles either side of the one that
    // should give that distance. A re-arm first wipes the flow's index word, because a bit still set from
    // power-up would hide a lost set.
    rearm(flow_id(2, 3), 24'd0);
    begin
      int aim;
      int base;
      int fillers;
      int release_after;
      int closest;
      int offsets [9];
      offsets = '{0, 0, 0, -1, 1, -2, 2, -3, 3};
      aim = 7;
      base = 0;
      fillers = 0;
      release_after = 0;
      closest = 1 << 30;
      foreach (offsets[k]) begin
        logic [8:0] c;
        logic [23:0] n;
        longint unsigned slot_refill;
        longint unsigned slot_spill;
        int delta;
        c = flow_id(2, 3);
        n = next_send[c];
        slot_refill = slot_address(c, n + 24'd5);
        slot_spill = slot_address(c, n + 24'd7);
        send(c, n + 24'd5, 256);
        force_spill(c, n + 24'd5);
        fill_holes();
        wait_quiet_but(1);
        send(c, n + 24'd7, 256);
        aw_seen.delete(slot_spill);
        wlast_seen.delete(slot_spill);
        ar_seen.delete(slot_refill);
        if (k == 0) begin
          while (!aw_seen.exists(slot_spill) && fillers < 60) begin
            send_filler(2);
            fillers++;
            wait_sent();
            wait_cycles(30);
          end
          note($sformatf("spill of the oldest segment started by filler %0d", fillers));
          for (int i = 1; i <= 4; i++) begin
            send(c, n + 24'(i), 64);
          end
          send(c, n, 64);
        end else begin
          // The first write granted may be a filler's, with the spill of n + 7 taken behind it. n + 1 to
          // n + 4 come only now, so that they are younger than the fillers and no spill takes them.
          int writes;
          writes = aw_count;
          axi_hold_w = 1;
          repeat (fillers) begin
            send_filler(2);
          end
          wait_sent();
          for (int extra = 0; extra < 20 && aw_count == writes; extra++) begin
            wait_cycles(300);
            if (aw_count == writes) begin
              send_filler(2);
              fillers++;
            end
          end
          for (int i = 1; i <= 4; i++) begin
            send(c, n + 24'(i), 64);
          end
          wait_sent();
          if (release_after < 0) begin
            axi_hold_w = 0;
            wait_cycles(-release_after);
            send(c, n, 64);
          end else begin
            send(c, n, 64);
            wait_cycles(release_after);
            axi_hold_w = 0;
          end
        end
        wait_sent();
        begin
          longint start_cycle;
          start_cycle = cycle;
          while (!(wlast_seen.exists(slot_spill) && ar_seen.exists(slot_refill)) && cycle - start_cycle < 4000) begin
            @(posedge clk_core);
          end
        end
        if (!(wlast_seen.exists(slot_spill) && ar_seen.exists(slot_refill))) begin
          fail($sformatf("spill and refill race: no write of %s or no read of %s", seg_name(c, n + 24'd7),
                         seg_name(c, n + 24'd5)));
          axi_hold_w = 0;
        end
        delta = int'(ar_seen[slot_refill] - wlast_seen[slot_spill]) - aim;
        if (k > 0) begin
          note($sformatf("W released %0d cycles after the gap fill: refill of seq %0d read %0d cycles after the last W beat of seq %0d",
                         release_after, n + 24'd5, delta + aim, n + 24'd7));
          if ((delta < 0 ? -delta : delta) < (closest < 0 ? -closest : closest)) begin
            closest = delta;
          end
          if (k == 1) begin
            base = release_after + delta;
          end
          if (k + 1 < $size(offsets)) begin
            release_after = base + offsets[k + 1];
          end
        end
        send(c, n + 24'd6, 64);
        next_send[c] = n + 24'd8;
        fill_holes();
        drain();
      end
      if (closest != 0) begin
        fail($sformatf("spill and refill race: the refill's AR came no closer than %0d cycles to %0d cycles after the spill's last W beat",
                       closest, aim));
      end
    end
    axi_r_latency = 30;
    check_counters();

    // a spilled segment's entry is not reused before its acknowledgement: W is held while arrivals need pairs
    victim = flow_id(0, 9);
    axi_hold_w = 0;
    axi_w_ready_pct = 100;
    send(victim, 24'd1, 256);
    repeat (27) begin
      send_filler(0);
    end
    wait_sent();
    axi_hold_w = 1;
    for (int i = 0; i < 4; i++) begin
      send_filler(0);
    end
    send(victim, 24'd2, 256);
    wait_cycles(300);
    if (!aw_seen.exists(slot_address(victim, 24'd1))) begin
      fail("entry reuse case: the spill did not start while W was held");
    end
    axi_hold_w = 0;
    wait_sent();
    send(victim, 24'd0, 64);
    next_send[victim] = 24'd3;
    fill_holes();
    drain();
    check_counters();

    // spill victims are the oldest resident segments: with nothing draining, the spilled fillers of a
    // slice must be its earliest arrivals, in arrival order
    for (int slice = 0; slice < SLICES; slice++) begin
      longint arrivals [$];
      int spilled;
      longint last_spill;
      arrivals.delete();
      for (int i = 0; i < 40; i++) begin
        logic [8:0] flow;
        flow = flow_id(slice, 64 + filler_turn[slice]);
        arrivals.push_back(key_of(flow, next_send[flow] + 24'd1));
        send_filler(slice);
      end
      wait_sent();
      wait_cycles(300);
      spilled = 0;
      last_spill = 0;
      foreach (arrivals[i]) begin
        if (spill_seen.exists(arrivals[i])) begin
          if (i != spilled || spill_seen[arrivals[i]] < last_spill) begin
            fail($sformatf("spill victim: %s, filler %0d of slice %0d, was spilled out of arrival order",
                           seg_name(9'(arrivals[i] >> 24), 24'(arrivals[i])), i, slice));
          end
          spilled++;
          last_spill = spill_seen[arrivals[i]];
        end
      end
      if (spilled == 0) begin
        fail($sformatf("spill victim: no filler of slice %0d was spilled", slice));
      end
      fill_holes();
      drain();
    end
    check_counters();

    // look-ahead reaching a segment whose spill has not yet been granted, once at each of three places
    // in the pair space: the start of a scan group's upper half, the end of a lower half, the end of a
    // group
    spill_behind_held_write(76);
    spill_behind_held_write(83);
    spill_behind_held_write(95);
    check_counters();

    stale_victim();
    neighbour_victims();
    check_counters();
  endtask

  // A spill of slice 1 holds the spill engine while W is held. Slice 0 is then pushed below LOW, so its
  // three oldest segments, all one pair long, are taken for spilling and wait in the slice without a
  // write of their own. The gap fill in front of the oldest one starts a job whose look-ahead meets it
  // there and must wait for the acknowledgement: a refill request now would find no write outstanding
  // and the index bit clear. Once W is released, the third spill is read into the slice while the
  // first one's acknowledgement arrives. A reset first has the allocator hand out pairs from pair 0,
  // so that the segments sent ahead of the victim put its first pair at the place asked for.
  task automatic spill_behind_held_write(int place);
    logic [8:0] victim;
    logic [8:0] blocker;
    logic [23:0] blocker_seq;
    int count;
    reset_pulse(1, 1);
    start(1, 16, 20);
    axi_r_latency = 4;

    // pairs ahead of the victim, freed again before the spill
    repeat (place / 4) begin
      send_filler(0);
    end
    repeat (place % 4) begin
      send_filler(0, 64);
    end
    victim = flow_id(0, 11);
    send(victim, 24'd1, 64);
    fill_holes();
    wait_quiet_but(1);

    // slice 1 spills its oldest filler and the spill engine stalls on W
    axi_hold_w = 1;
    blocker = flow_id(1, 64 + filler_turn[1]);
    blocker_seq = next_send[blocker] + 24'd1;
    aw_seen.delete(slot_address(blocker, blocker_seq));
    repeat (24) begin
      send_filler(1);
    end
    count = 24;
    wait_sent();
    while (!aw_seen.exists(slot_address(blocker, blocker_seq)) && count < 40) begin
      send_filler(1);
      count++;
      wait_sent();
      wait_cycles(30);
    end
    if (!aw_seen.exists(slot_address(blocker, blocker_seq))) begin
      fail($sformatf("held spill engine: %s was not spilled after %0d fillers", seg_name(blocker, blocker_seq), count));
    end

    // slice 0 below LOW behind two more short segments
    send_filler(0, 64);
    send_filler(0, 64);
    repeat (28) begin
      send_filler(0);
    end
    wait_sent();
    wait_cycles(200);
    send(victim, 24'd0, 64);
    next_send[victim] = 24'd2;
    wait_sent();
    wait_cycles(300);
    axi_hold_w = 0;
    axi_r_latency = 30;
    fill_holes();
    drain();
  endtask

  // Slice 0 is taken below HIGH, so the victim search stores its oldest filler and stops while the
  // level stays above LOW. That filler is then drained and its first pair reused by the third of six
  // younger one-pair fillers, since the allocator hands out the lowest free pair behind its two-entry
  // queue. The slice is then pushed below LOW, and every spill that follows must still take the oldest
  // resident segments in arrival order, never the younger segment on the stored victim's entry.
  task automatic stale_victim();
    logic [8:0] oldest_flow;
    logic [23:0] oldest_seq;
    longint arrivals [$];
    int spilled;
    longint last_spill;
    reset_pulse(1, 1);
    start(1, 16, 40);

    // victim stored below HIGH
    arrivals.delete();
    repeat (23) begin
      logic [8:0] flow;
      flow = flow_id(0, 64 + filler_turn[0]);
      arrivals.push_back(key_of(flow, next_send[flow] + 24'd1));
      send_filler(0);
    end
    wait_sent();
    wait_cycles(100);

    // the stored victim drained and its entry reused
    oldest_flow = holes_flow.pop_front();
    oldest_seq = holes_seq.pop_front();
    send(oldest_flow, oldest_seq, 64);
    wait_left(oldest_flow, oldest_seq + 24'd1);
    void'(arrivals.pop_front());
    wait_cycles(40);
    repeat (6) begin
      logic [8:0] flow;
      flow = flow_id(0, 64 + filler_turn[0]);
      arrivals.push_back(key_of(flow, next_send[flow] + 24'd1));
      send_filler(0, 64);
    end
    wait_sent();
    wait_cycles(100);

    // below LOW
    repeat (6) begin
      logic [8:0] flow;
      flow = flow_id(0, 64 + filler_turn[0]);
      arrivals.push_back(key_of(flow, next_send[flow] + 24'd1));
      send_filler(0);
    end
    wait_sent();
    wait_cycles(400);
    spilled = 0;
    last_spill = 0;
    foreach (arrivals[i]) begin
      if (spill_seen.exists(arrivals[i])) begin
        if (i != spilled || spill_seen[arrivals[i]] < last_spill) begin
          fail($sformatf("stale victim: %s, resident segment %0d of slice 0 in arrival order, was spilled after the pause ahead of older ones",
                         seg_name(9'(arrivals[i] >> 24), 24'(arrivals[i])), i));
        end
        spilled++;
        last_spill = spill_seen[arrivals[i]];
      end
    end
    if (spilled == 0) begin
      fail("stale victim: nothing was spilled below LOW");
    end
    note($sformatf("stale victim case: %0d segments spilled after the pause", spilled));
    fill_holes();
    drain();
  endtask

  // Two segments one arrival apart whose first pairs share a group of four in reverse order. After a
  // reset a 256-byte filler takes pairs 0 to 3 and an in-sequence segment passes through pair 4, so
  // that a 128-byte segment then takes pairs 5 and 6 and the next one-pair segment takes pair 4.
  // Odd-numbered fillers follow, and a watermark write puts every slice below LOW with no arrival
  // during the search, so the 128-byte segment's age is odd when it is compared with its neighbour's.
  // The spills must take the 256-byte filler, the 128-byte segment, its neighbour and then the
  // fillers, in arrival order.
  task automatic neighbour_victims();
    longint arrivals [SLICES][$];
    reset_pulse(1, 1);
    start(1, 16, 20);
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [8:0] flow;
      flow = flow_id(slice, 64 + filler_turn[slice]);
      arrivals[slice].delete();
      arrivals[slice].push_back(key_of(flow, next_send[flow] + 24'd1));
      send_filler(slice);
    end
    wait_quiet_but(SLICES);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_next(flow_id(slice, 20), 64);
    end
    wait_quiet_but(SLICES);
    for (int i = 0; i < 25; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [8:0] flow;
        flow = flow_id(slice, 64 + filler_turn[slice]);
        arrivals[slice].push_back(key_of(flow, next_send[flow] + 24'd1));
        send_filler(slice, i == 0 ? 128 : (i == 1 ? 64 : 256));
      end
    end
    wait_sent();
    wait_cycles(100);
    reg_write(REG_WATERMARK, 32'h0000_3028);
    wait_cycles(600);
    for (int slice = 0; slice < SLICES; slice++) begin
      int spilled;
      longint last_spill;
      spilled = 0;
      last_spill = 0;
      foreach (arrivals[slice][i]) begin
        if (spill_seen.exists(arrivals[slice][i])) begin
          if (i != spilled || spill_seen[arrivals[slice][i]] < last_spill) begin
            fail($sformatf("neighbour victims: %s, resident segment %0d of slice %0d in arrival order, was spilled ahead of older ones",
                           seg_name(9'(arrivals[slice][i] >> 24), 24'(arrivals[slice][i])), i, slice));
          end
          spilled++;
          last_spill = spill_seen[arrivals[slice][i]];
        end
      end
      if (spilled < 3) begin
        fail($sformatf("neighbour victims: %0d segments of slice %0d spilled below LOW", spilled, slice));
      end
    end
    reg_write(REG_WATERMARK, 32'h0000_1410);
    fill_holes();
    drain();
  endtask

  // The search that starts at the first line of a segment runs while that segment is inserted, and
  // the oldest stored segment must still win it against the one that arrived next. With spilling off,
  // a one-pair segment takes pair 0 and 29 fillers take pairs 1 to 116. Once the first segment has
  // drained, two in-sequence segments use up the allocator's prefetched pairs, so the oldest segment
  // is put on pair 0 and the next arrival on pair 117, and the fillers are drained. With spilling on,
  // younger fillers leave exactly HIGH pairs free, one 256-byte filler starts the search, and four
  // more take the slice below LOW.
  task automatic victim_in_pass();
    logic [8:0] early;
    logic [8:0] through;
    logic [8:0] oldest;
    logic [8:0] second;
    int writes;
    reset_pulse(1, 1);
    start(0);
    age_watch = 1;

    // pair 0 and pairs 1 to 116
    early = flow_id(0, 30);
    send(early, 24'd1, 64);
    repeat (29) begin
      send_filler(0);
    end
    wait_sent();

    // pair 0 freed, the prefetched pairs used
    send(early, 24'd0, 64);
    next_send[early] = 24'd2;
    wait_left(early, 24'd1);
    through = flow_id(0, 31);
    send_next(through, 64);
    send_next(through, 64);
    wait_left(through, 24'd1);

    // the two oldest stored segments, one arrival apart
    oldest = flow_id(0, 32);
    second = flow_id(0, 33);
    send(oldest, 24'd1, 64);
    send(second, 24'd1, 64);
    wait_sent();
    fill_holes();
    wait_quiet_but(2);

    // spilling on, HIGH pairs free
    reg_write(REG_SPILL_BASE_LO, 32'h3400_0000);
    reg_write(REG_SPILL_BASE_HI, 32'h0000_0012);
    reg_write(REG_CTRL, 32'h3);
    $display("TRACE CFG %0d spill 1", cycle);
    writes = aw_count;
    repeat (23) begin
      send_filler(0);
    end
    send_filler(0, 64);
    send_filler(0, 64);
    wait_sent();
    wait_cycles(100);

    // search started, then below LOW
    send_filler(0);
    wait_sent();
    wait_cycles(100);
    repeat (4) begin
      send_filler(0);
    end
    wait_sent();
    wait_cycles(600);
    if (aw_count - writes < 2) begin
      fail($sformatf("victim in pass: %0d spills below LOW", aw_count - writes));
    end
    age_watch = 0;
    send(oldest, 24'd0, 64);
    send(second, 24'd0, 64);
    fill_holes();
    drain();
  endtask

  // Spill victims against arrival order: ranks after the index has churned, a search that runs while
  // its first arrival is inserted, a segment that stays stored while more than 256 later ones arrive,
  // and two segments that both stay stored through more than 128 later ones
  task automatic test_victim_age();
    watchdog_cycles = 150000;
    for (int episode = 0; episode < 8; episode++) begin
      victims_after_churn(episode);
    end
    victim_in_pass();
    foreach (wrap_positions[i]) begin
      victim_after_wrap(wrap_positions[i]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      victims_both_long(slice);
    end
    check_counters();
  endtask

  // Each episode churns the index while one-pair keepers are stored between in-sequence segments of
  // the same slices, with the egress stalled in most cycles, so that entries wait claimed for the drain
  // while later segments are inserted. Spilling is then switched on, and younger one-pair segments keep
  // each slice below LOW until every keeper has been spilled, each spill taking the oldest one left. The
  // reset of the next episode discards the stored and spilled segments, since refills are judged
  // elsewhere and would double the run.
  task automatic victims_after_churn(int episode);
    longint keepers [SLICES][$];
    int writes;
    int aw_last;
    longint since;
    bit spilled;
    reset_pulse(1, 1);
    start(0);
    age_watch = 1;
    out_stall_pct = 80;

    // Churn with keepers. An out-of-order segment that would take the reserve is dropped and would
    // stay on the age watch's list, so no slice is given more while it holds over 100 pairs.
    for (int round = 0; round < 32; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        while (slice_held[slice] > 100) begin
          @(posedge clk_core);
        end
        for (int n = 0; n < 2; n++) begin
          send_next(flow_id(slice, (2 * round + n) % 16), chance(25) ? 64 * range(2, 4) : 64);
        end
        repeat (2) begin
          logic [8:0] flow;
          flow = flow_id(slice, 64 + filler_turn[slice]);
          keepers[slice].push_back(key_of(flow, next_send[flow] + 24'd1));
          send_filler(slice, 64);
        end
      end
      wait_sent();
    end
    out_stall_pct = 0;
    wait_quiet_but(keepers[0].size() * SLICES);

    // Spilling through every keeper. Spills go on until 64 pairs are free, so 72 younger segments
    // take out the 64 keepers and the 8 oldest of themselves.
    reg_write(REG_WATERMARK, 32'h0000_4030);
    reg_write(REG_SPILL_BASE_LO, 32'h3400_0000);
    reg_write(REG_SPILL_BASE_HI, 32'h0000_0012);
    reg_write(REG_CTRL, 32'h3);
    $display("TRACE CFG %0d spill 1", cycle);
    writes = axi_writes;
    repeat (72) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        while (slice_held[slice] > 112) begin
          @(posedge clk_core);
        end
        send_filler(slice, 64);
      end
    end
    wait_sent();
    since = cycle;
    spilled = 0;
    while (!spilled && cycle - since < 20000) begin
      @(posedge clk_core);
      spilled = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        spilled &= spill_seen.exists(keepers[slice][$]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (keepers[slice][i]) begin
        if (!spill_seen.exists(keepers[slice][i])) begin
          fail($sformatf("victims after churn: keeper %s of slice %0d was not spilled",
                         seg_name(9'(keepers[slice][i] >> 24), 24'(keepers[slice][i])), slice));
        end
      end
    end
    age_watch = 0;

    // spills ended
    since = cycle;
    aw_last = aw_count;
    while (cycle - since < 200 || axi_outstanding > 0) begin
      @(posedge clk_core);
      if (aw_count != aw_last) begin
        aw_last = aw_count;
        since = cycle;
      end
    end
    note($sformatf("churn episode %0d: %0d spills", episode, axi_writes - writes));
  endtask

  // Stores of one-pair segments of other flows of the slice, discarded by re-arms, 80 at a time so
  // that the slice stays above HIGH; batch counts the batches of flows used so far
  task automatic discarded_stores(int slice, int count, ref int batch);
    int stored;
    stored = 0;
    while (stored < count) begin
      logic [8:0] batch_flows [2];
      for (int k = 0; k < 2; k++) begin
        batch_flows[k] = flow_id(slice, 32 + 2 * batch + k);
        for (int n = 1; n <= 40 && stored < count; n++) begin
          send(batch_flows[k], 24'(n), 64);
          stored++;
        end
      end
      wait_sent();
      for (int k = 0; k < 2; k++) begin
        rearm(batch_flows[k], 24'd64);
      end
      wait_cycles(100);
      batch++;
    end
  endtask

  // One-pair segment A, 100 discarded stores, one-pair segment B, 180 discarded stores, and 28
  // fillers that take the slice below LOW: A has been stored through about 282 later arrivals and B
  // through about 181, and A must be spilled first, then B
  task automatic victims_both_long(int slice);
    logic [8:0] first;
    logic [8:0] second;
    int batch;
    int writes;
    reset_pulse(1, 1);
    start(1, 16, 32);
    age_watch = 1;
    first = flow_id(slice, 30);
    second = flow_id(slice, 31);
    batch = 0;
    send(first, 24'd1, 64);
    wait_sent();
    discarded_stores(slice, 100, batch);
    send(second, 24'd1, 64);
    wait_sent();
    discarded_stores(slice, 180, batch);

    // below LOW
    writes = aw_count;
    repeat (28) begin
      send_filler(slice);
    end
    wait_sent();
    wait_cycles(600);
    if (aw_count - writes < 2) begin
      fail($sformatf("victims both long: %0d spills of slice %0d below LOW", aw_count - writes, slice));
    end
    age_watch = 0;
    send(first, 24'd0, 64);
    next_send[first] = 24'd2;
    send(second, 24'd0, 64);
    next_send[second] = 24'd2;
    fill_holes();
    drain();
  endtask

  // A one-pair segment stays stored while 242 one-pair segments of other flows are stored and discarded
  // by re-arms, 80 at a time so that the slice stays above HIGH, and 28 fillers then take the slice
  // below LOW. More than 256 arrivals have passed the first segment, which must still be spilled first.
  // The first segment is placed on pair position, behind segments that are then discarded, so the
  // wrap is seen on entries across the index
  int wrap_positions [4] = '{0, 41, 82, 123};

  task automatic victim_after_wrap(int position);
    logic [8:0] first;
    int batch;
    int writes;
    reset_pulse(1, 1);
    start(0);
    age_watch = 1;
    first = flow_id(1, 30);
    for (int n = 0; n < position; n++) begin
      send(flow_id(1, 20 + n / 60), 24'(1 + n % 60), 64);
    end
    send(first, 24'd1, 64);
    wait_sent();
    for (int k = 0; k * 60 < position; k++) begin
      rearm(flow_id(1, 20 + k), 24'd64);
    end
    start(1, 16, 32);

    // batches of two flows of 40 segments, discarded
    batch = 0;
    discarded_stores(1, 242, batch);

    // below LOW
    writes = aw_count;
    repeat (28) begin
      send_filler(1);
    end
    wait_sent();
    wait_cycles(600);
    if (aw_count == writes) begin
      fail("victim after wrap: nothing was spilled below LOW");
    end
    age_watch = 0;
    send(first, 24'd0, 64);
    next_send[first] = 24'd2;
    fill_holes();
    drain();
  endtask

  function automatic longint max3(longint x, longint y, longint z);
    longint m;
    m = x > y ? x : y;
    return m > z ? m : z;
  endfunction

  // AXI error responses and corrupt headers become error lines in their place
  task automatic test_axi_faults();
    logic [8:0] e;
    watchdog_cycles = 25000;
    start(1, 16, 20);
    e = flow_id(1, 4);

    // write response error
    axi_inject_b = 1;
    send(e, 24'd1, 256);
    force_spill(e, 24'd1);
    send(e, 24'd0, 64);
    next_send[e] = 24'd2;
    fill_holes();
    drain();

    // read errors on a middle beat, on the header beat and on four beats of one burst, and a corrupt header
    for (int i = 0; i < 4; i++) begin
      logic [23:0] n;
      n = next_send[e];
      send(e, n + 24'd1, 192);
      force_spill(e, n + 24'd1);
      if (i < 3) begin
        axi_inject_r = 1;
        axi_inject_r_beat = i == 0 ? 3 : i == 1 ? 0 : 2;
        axi_inject_r_count = i == 2 ? 4 : 1;
      end else begin
        axi_inject_header = 1;
      end
      send(e, n, 64);
      next_send[e] = n + 24'd2;
      fill_holes();
      drain();
      axi_inject_r_count = 1;
    end
    check_counters();

    // an error in the middle of a spilled job keeps the order
    begin
      logic [23:0] n;
      n = next_send[e];
      for (int i = 1; i <= 4; i++) begin
        send(e, n + 24'(i), 224);
      end
      force_spill(e, n + 24'd4);
      axi_inject_r = 1;
      axi_inject_r_skip = 2;
      axi_inject_r_beat = 8;
      axi_reorder = 1;
      send(e, n, 64);
      next_send[e] = n + 24'd5;
      fill_holes();
      drain();
      axi_reorder = 0;
    end
    check_counters();

    // slot reuse while a refill read of the slot is in flight: the segment a window later is taken once
    // the placeholder is in the output buffer, and spilled to the same host slot. Its write must wait for
    // the read, and its own refill must find the index bit set. Once with a slow read, once with a corrupt
    // header whose other beats are held back.
    for (int corrupt = 0; corrupt < 2; corrupt++) begin
      logic [8:0] h;
      logic [23:0] n;
      h = flow_id(1, 8);
      n = next_send[h];
      send(h, n + 24'd1, 256);
      force_spill(h, n + 24'd1);
      fill_holes();
      wait_quiet_but(1);
      if (corrupt) begin
        axi_inject_header = 1;
        axi_header_stall = 800;
      end else begin
        axi_r_latency = 800;
      end
      send(h, n, 64);
      wait_cycles(60);
      send(h, n + 24'(WINDOW + 1), 256);
      repeat (28) begin
        send_filler(1);
      end
      for (int i = 2; i <= WINDOW; i++) begin
        send(h, n + 24'(i), 64);
      end
      next_send[h] = n + 24'(WINDOW + 2);
      wait_sent();
      wait_left(h, n + 24'(WINDOW + 1), 6000);
      axi_header_stall = 0;
      axi_r_latency = 20;
      fill_holes();
      drain();
      note($sformatf("slot reuse under a refill read: seq %0d %s spilled", n + 24'(WINDOW + 1),
                     spill_seen.exists(key_of(h, n + 24'(WINDOW + 1))) ? "was" : "was not"));
    end
    check_counters();
  endtask

  // Buffer full: 64 flows with d = 1 and d = 2 before their gap fillers, spill disabled, then random
  // reordering under pressure with spill off and on
  task automatic retransmit_stuck(int rounds = 20);
    wait_sent();
    for (int r = 0; r < rounds && sb_pending() > 0; r++) begin
      settle(300);
      for (int f = 0; f < FLOWS; f++) begin
        logic [23:0] head;
        if (sb_head(f, head)) begin
          sb_retransmit(9'(f), head);
        end
      end
      wait_sent();
    end
  endtask

  task automatic pressure(int rounds, int flows_per_slice, int block);
    for (int r = 0; r < rounds; r++) begin
      logic [23:0] order [$];
      for (int i = 0; i < flows_per_slice * 2; i++) begin
        logic [8:0] f;
        f = flow_id(i % 2, 20 + i / 2);
        order.delete();
        for (int j = 0; j < block; j++) begin
          order.push_back(next_send[f] + 24'(j));
        end
        order.shuffle();
        foreach (order[j]) begin
          send(f, order[j], range(64, 256));
        end
        next_send[f] = next_send[f] + 24'(block);
      end
      retransmit_stuck();
      drain(20000, 0);
    end
  endtask

  task automatic test_full();
    int dropped;
    watchdog_cycles = 80000;
    start(0);

    // 64 flows of slice 0 get d = 1 and d = 2, then their gap fillers
    for (int i = 0; i < 64; i++) begin
      send(flow_id(0, i), 24'd1, 64);
      send(flow_id(0, i), 24'd2, 64);
    end
    wait_sent();
    wait_cycles(50);
    for (int i = 0; i < 64; i++) begin
      send(flow_id(0, i), 24'd0, 64);
      next_send[flow_id(0, i)] = 24'd3;
    end
    retransmit_stuck();
    dropped = int'(exp_cnt[CNT_DROP_FULL]);
    if (dropped != 128 - (PAIRS - RESERVE_PAIRS)) begin
      fail($sformatf("buffer full case: %0d segments dropped for want of pairs, expected %0d", dropped, 128 - (PAIRS - RESERVE_PAIRS)));
    end
    drain();
    check_counters();

    // random reordering under pressure, spill disabled
    out_stall_pct = 30;
    pressure(3, 8, 16);
    out_stall_pct = 0;
    drain();
    check_counters();

    // configuration writes to an idle slice: spilling switched on, then LOW and HIGH raised
    reg_write(REG_WATERMARK, 32'h0000_1410);
    reg_write(REG_SPILL_BASE_LO, 32'h8000_0000);
    reg_write(REG_SPILL_BASE_HI, 32'h0000_0000);
    spill_after_config(30, REG_CTRL, 32'h3, "CTRL.SPILL_EN set");
    spill_after_config(26, REG_WATERMARK, 32'h0000_2820, "LOW 16 to 32 and HIGH 20 to 40");
    check_counters();

    // the same with spill enabled
    reg_write(REG_WATERMARK, 32'h0000_1410);
    reg_write(REG_SPILL_BASE_LO, 32'h8000_0000);
    reg_write(REG_SPILL_BASE_HI, 32'h0000_0000);
    reg_write(REG_CTRL, 32'h3);
    $display("TRACE CFG %0d spill 1", cycle);
    out_stall_pct = 30;
    axi_reorder = 1;
    axi_interleave = 1;
    axi_r_gap_pct = 20;
    axi_w_ready_pct = 70;
    axi_aw_ready_pct = 60;
    axi_b_latency = 40;
    pressure(3, 8, 16);
    note($sformatf("pressure with spill enabled: %0d segments dropped for want of pairs", exp_cnt[CNT_DROP_FULL]));
    out_stall_pct = 0;
    drain();
    check_counters();

    top_entries();
    check_counters();
  endtask

  // With spilling off, 256-byte fillers hold pairs 0 to 119 of every slice, four one-pair segments
  // take pairs 120 to 123 behind them, and the fillers are drained again. Spilling is then switched
  // on and one-pair fillers take each slice below LOW, so the four segments on the top entries are
  // the oldest and must each be spilled first and exactly once. The forty fillers sent ahead of all
  // this move the arrival stamps on, so that the filler on pair 77 gets a stamp with bit 7 set, fewer
  // than 128 arrivals after the oldest segment.
  task automatic top_entries();
    longint arrivals [SLICES][$];
    logic [8:0] early_flow [$];
    logic [23:0] early_seq [$];
    int writes;
    int spilled_all;
    reset_pulse(1, 1);
    start(0);

    // arrival stamps moved on
    repeat (40) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send_filler(slice, 64);
      end
    end
    fill_holes();
    drain();

    // pairs 0 to 119, then the four segments on the top entries
    repeat (30) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send_filler(slice);
      end
    end
    early_flow = holes_flow;
    early_seq = holes_seq;
    holes_flow.delete();
    holes_seq.delete();
    for (int i = 0; i < 4; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [8:0] flow;
        flow = flow_id(slice, 64 + filler_turn[slice]);
        arrivals[slice].push_back(key_of(flow, next_send[flow] + 24'd1));
        send_filler(slice, 64);
      end
    end
    while (early_flow.size() > 0) begin
      send(early_flow.pop_front(), early_seq.pop_front(), 128);
    end
    wait_quiet_but(4 * SLICES);

    // spilling on, and each slice below LOW
    reg_write(REG_WATERMARK, 32'h0000_1410);
    reg_write(REG_SPILL_BASE_LO, 32'h3400_0000);
    reg_write(REG_SPILL_BASE_HI, 32'h0000_0012);
    reg_write(REG_CTRL, 32'h3);
    $display("TRACE CFG %0d spill 1", cycle);
    writes = axi_writes;
    repeat (112) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [8:0] flow;
        flow = flow_id(slice, 64 + filler_turn[slice]);
        arrivals[slice].push_back(key_of(flow, next_send[flow] + 24'd1));
        send_filler(slice, 64);
      end
    end
    wait_sent();
    wait_cycles(600);

    spilled_all = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      int spilled;
      longint last_spill;
      spilled = 0;
      last_spill = 0;
      foreach (arrivals[slice][i]) begin
        if (spill_seen.exists(arrivals[slice][i])) begin
          if (i != spilled || spill_seen[arrivals[slice][i]] < last_spill) begin
            fail($sformatf("top entries: %s, resident segment %0d of slice %0d in arrival order, was spilled ahead of older ones",
                           seg_name(9'(arrivals[slice][i] >> 24), 24'(arrivals[slice][i])), i, slice));
          end
          spilled++;
          last_spill = spill_seen[arrivals[slice][i]];
        end
      end
      if (spilled < 4) begin
        fail($sformatf("top entries: %0d segments of slice %0d spilled below LOW, expected the four on pairs 120 to 123 and more",
                       spilled, slice));
      end
      spilled_all += spilled;
    end
    if (axi_writes - writes != spilled_all) begin
      fail($sformatf("top entries: %0d spill writes for %0d spilled segments", axi_writes - writes, spilled_all));
    end
    fill_holes();
    drain(40000);
  endtask

  // Out-of-order segments of 24 flows of slice 2, about 400 pairs, arrive back to back while the host
  // takes write data in 40% of cycles, so the spills fall behind, or while it takes none until SPILL_EN
  // is cleared. SPILL_EN is cleared once in_ready has been low for two cycles with a line offered, the
  // given number of times, and nothing more is offered but the segment on the wire and later the missing
  // heads. No spill can free a pair from then on, so the segment on the wire and the heads must enter on
  // the pairs that no stored segment may take.
  task automatic spill_clear(int hold, bit stall_writes);
    logic [8:0] flows [24];
    int pairs;
    int low_cycles;
    int holds;
    string how;
    longint cleared;
    longint heads_start;
    int worst;
    int drops;
    reset_pulse(1, 1);
    start(1, 16, 32);
    out_stall_pct = 0;
    axi_aw_ready_pct = 100;
    axi_w_ready_pct = 40;
    axi_hold_w = stall_writes;
    axi_b_latency = 4;
    axi_reorder = 0;
    axi_interleave = 0;
    axi_r_gap_pct = 0;
    arrival_log.delete();
    line_log.delete();
    arrival_log_on = 1;

    // heads missing
    for (int i = 0; i < 24; i++) begin
      flows[i] = flow_id(2, 40 + i);
      next_send[flows[i]] = 24'd1;
    end
    pairs = 0;
    while (pairs < 400) begin
      int bytes;
      bytes = range(64, 256);
      send_next(flows[range(0, 23)], bytes);
      pairs += (lines_of(bytes) + 1) / 2;
    end

    // SPILL_EN cleared behind the segment on the wire, at the latest once in_ready has stayed low for
    // 1000 cycles
    low_cycles = 0;
    holds = 0;
    while (holds < hold && low_cycles < 1000 && !driver_idle()) begin
      @(posedge clk_core);
      low_cycles = (in_valid && !in_ready) ? low_cycles + 1 : 0;
      if (low_cycles == 2) begin
        holds++;
      end
    end
    how = holds == hold ? $sformatf("at hold %0d of in_ready with a line offered", hold)
        : low_cycles >= 1000 ? $sformatf("after in_ready stayed low for 1000 cycles at hold %0d", holds)
        : "after the last segment";
    if (stall_writes) begin
      how = {how, " with W held until then"};
    end
    while (send_queue.size() > 0) begin
      send_t unsent;
      unsent = send_queue.pop_back();
      next_send[unsent.flow] = unsent.seq;
    end
    reg_write(REG_CTRL, 32'h1);
    cleared = cycle;
    $display("TRACE CFG %0d spill 0", cycle);
    axi_hold_w = 0;
    note($sformatf("SPILL_EN cleared %s, %s on the wire", how, sending ? seg_name(current.flow, current.seq) : "nothing"));

    // the segment on the wire enters without a spill
    while (!driver_idle() && cycle - cleared < 4000) begin
      @(posedge clk_core);
    end
    if (!driver_idle()) begin
      fail($sformatf("SPILL_EN cleared: %s waits at line %0d of %0d with in_ready low for %0d cycles",
                     seg_name(current.flow, current.seq), line_index, current.lines, cycle - cleared));
      reg_write(REG_CTRL, 32'h3);
      $display("TRACE CFG %0d spill 1", cycle);
      wait_sent();
    end
    arrival_log_on = 0;

    // the missing heads enter and every flow drains
    wait_cycles(200);
    heads_start = cycle;
    for (int i = 0; i < 24; i++) begin
      if (next_send[flows[i]] > 24'd1) begin
        send(flows[i], 24'd0, 64);
      end
    end
    while (!driver_idle() && cycle - heads_start < 4000) begin
      @(posedge clk_core);
    end
    if (!driver_idle()) begin
      fail($sformatf("SPILL_EN cleared: the heads did not enter within 4000 cycles, %s at line %0d of %0d",
                     seg_name(current.flow, current.seq), line_index, current.lines));
      reg_write(REG_CTRL, 32'h3);
      $display("TRACE CFG %0d spill 1", cycle);
    end
    retransmit_stuck();
    drain(40000);

    // Pairs in use when each kept segment was decided, which counts every earlier kept segment of the
    // slice unless its spill may have been acknowledged. A segment's header enters the slice before the
    // input takes the fourth line behind it, and its decision follows within eight cycles. The figure
    // can only be low.
    worst = 0;
    drops = 0;
    foreach (arrival_log[i]) begin
      if (dropped_full.exists(arrival_log[i].key)) begin
        drops++;
      end else begin
        int used;
        int behind;
        longint decided;
        behind = arrival_log[i].first_index + INGRESS_LINES + 1;
        decided = behind < line_log.size() ? line_log[behind] + 8 : cycle;
        used = arrival_log[i].pairs;
        for (int j = 0; j < i; j++) begin
          if (!dropped_full.exists(arrival_log[j].key)
              && !(spill_ack_after.exists(arrival_log[j].key) && spill_ack_after[arrival_log[j].key] <= decided)) begin
            used += arrival_log[j].pairs;
          end
        end
        if (used > worst) begin
          worst = used;
        end
        if (used > PAIRS - RESERVE_PAIRS) begin
          fail($sformatf("reserve: %s was stored with at least %0d of %0d pairs in use",
                         seg_name(9'(arrival_log[i].key >> 24), 24'(arrival_log[i].key)), used, PAIRS));
        end
      end
    end
    note($sformatf("SPILL_EN cleared: %0d segments dropped for want of pairs, at least %0d pairs in use at the fullest store",
                   drops, worst));
    axi_w_ready_pct = 100;
  endtask

  task automatic test_spill_clear();
    watchdog_cycles = 80000;
    for (int hold = 1; hold <= 8; hold++) begin
      spill_clear(hold, 0);
      check_counters();
    end
    for (int hold = 1; hold <= 2; hold++) begin
      spill_clear(hold, 1);
      check_counters();
    end
  endtask

  // Slice 0 is given its fillers, which leave it below the LOW that the write sets or with spilling off
  // until the write, and then every port stays quiet long enough for all slice clocks to stop. The write
  // alone must start a spill, with no arrival behind it, because a slice whose root clock stays stopped
  // keeps its old copy of the configuration. The order of the spilled fillers is printed.
  task automatic spill_after_config(int fillers, logic [11:0] addr, logic [31:0] data, string change);
    longint arrivals [$];
    longint written;
    longint first_aw;
    int writes;
    string order;
    arrivals.delete();
    repeat (fillers) begin
      logic [8:0] flow;
      flow = flow_id(0, 64 + filler_turn[0]);
      arrivals.push_back(key_of(flow, next_send[flow] + 24'd1));
      aw_seen.delete(slot_address(flow, next_send[flow] + 24'd1));
      send_filler(0);
    end
    wait_quiet_but(fillers);

    // quiet ports, then the write
    writes = aw_count;
    idle_watch = 1;
    wait_cycles(200);
    idle_watch = 0;
    reg_write(addr, data);
    written = cycle;
    while (aw_count == writes && cycle - written < 10 * CONFIG_SPILL_LIMIT) begin
      @(posedge clk_core);
    end
    wait_cycles(4 * CONFIG_SPILL_LIMIT);

    // spilled fillers by arrival
    first_aw = 0;
    order = "";
    foreach (arrivals[i]) begin
      longint unsigned address;
      address = slot_address(9'(arrivals[i] >> 24), 24'(arrivals[i]));
      if (aw_seen.exists(address)) begin
        order = {order, $sformatf(" %0d", i)};
        if (first_aw == 0 || aw_seen[address] < first_aw) begin
          first_aw = aw_seen[address];
        end
      end
    end
    if (first_aw == 0) begin
      fail($sformatf("%s on an idle slice below LOW: no spill within %0d cycles of the write",
                     change, 10 * CONFIG_SPILL_LIMIT));
    end else if (first_aw - written > CONFIG_SPILL_LIMIT) begin
      fail($sformatf("%s on an idle slice below LOW: first spill AW %0d cycles after the write, limit %0d",
                     change, first_aw - written, CONFIG_SPILL_LIMIT));
    end else begin
      note($sformatf("%s on an idle slice: first spill AW %0d cycles after the write, fillers spilled by arrival:%s",
                     change, first_aw - written, order));
    end
    fill_holes();
    drain();
  endtask

  // Registers: reset values, masks, read-only, unmapped and badly sized accesses, back-to-back transfers
  // and the RC counters
  bit stream_on = 0;
  logic [8:0] stream_flow = '0;

  task automatic stream();
    while (stream_on) begin
      if (send_queue.size() < 2) begin
        send_next(stream_flow, 64);
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  task automatic test_regs();
    logic [11:0] rw_addr [6];
    logic [31:0] rw_mask [6];
    logic [31:0] rw_reset [6];
    logic [31:0] value;
    logic [8:0] x;
    watchdog_cycles = 8000;

    // reset values
    wait_init();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0000_0ff1);
    reg_expect(REG_WATERMARK, WATERMARK_RESET);
    reg_expect(REG_SPILL_BASE_LO, 32'h0);
    reg_expect(REG_SPILL_BASE_HI, 32'h0);
    reg_expect(REG_AXI_ATTR, AXI_ATTR_RESET);
    reg_expect(REG_FLOW_CMD, 32'h0);
    reg_expect(REG_FLOW_SEQ, 32'h0);
    reg_expect(REG_FLOW_RESULT, 32'h0);
    for (int c = 0; c < COUNTERS; c++) begin
      reg_expect(REG_CNT_BASE + 12'(4 * c), 32'h0);
    end

    // read and write patterns of the RW registers
    rw_addr = '{REG_CTRL, REG_WATERMARK, REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_AXI_ATTR, REG_FLOW_SEQ};
    rw_mask = '{32'h0000_0003, 32'h0000_ffff, 32'hffff_fe00, 32'hffff_ffff, 32'h0000_77ff, 32'h00ff_ffff};
    rw_reset = '{32'h0, WATERMARK_RESET, 32'h0, 32'h0, AXI_ATTR_RESET, 32'h0};
    foreach (rw_addr[i]) begin
      logic [31:0] patterns [4];
      patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5};
      foreach (patterns[p]) begin
        reg_write(rw_addr[i], patterns[p]);
        reg_expect(rw_addr[i], patterns[p] & rw_mask[i]);
      end
      reg_write(rw_addr[i], rw_reset[i]);
    end

    // read-only, unmapped and badly sized accesses end with ERROR and change nothing
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'hffff_ffff, 1);
    reg_write(REG_FLOW_RESULT, 32'hffff_ffff, 1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_FLOW_RESULT, 32'h0);
    begin
      logic [11:0] holes [7];
      holes = '{12'h01c, 12'h02c, 12'h030, 12'h03c, 12'h06c, 12'h100, 12'hffc};
      foreach (holes[i]) begin
        reg_read(holes[i], value, 1);
        reg_write(holes[i], 32'hffff_ffff, 1);
      end
    end
    begin
      bit error;
      bit done;
      reg_access(0, REG_ID, '0, value, error, done, 3'd0);
      if (!error) begin
        fail("byte read of ID did not end with ERROR");
      end
      reg_access(1, REG_WATERMARK, 32'h0000_3018, value, error, done, 3'd1);
      if (!error) begin
        fail("halfword write of WATERMARK did not end with ERROR");
      end
      reg_expect(REG_WATERMARK, WATERMARK_RESET);
    end

    // word accesses to addresses not aligned to 4 bytes end with ERROR and change nothing
    begin
      logic [11:0] unaligned [6];
      unaligned = '{12'h001, 12'h006, 12'h00d, 12'h00e, 12'h027, 12'h041};
      foreach (unaligned[i]) begin
        reg_read(unaligned[i], value, 1);
        reg_write(unaligned[i], 32'h0000_1234, 1);
      end
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_WATERMARK, WATERMARK_RESET);
      reg_expect(REG_FLOW_SEQ, 32'h0);
    end

    // FLOW_CMD with OP 2 or 3 ends with ERROR and starts nothing
    reg_write(REG_FLOW_CMD, 32'h0000_2000 | 32'(flow_id(1, 3)), 1);
    reg_write(REG_FLOW_CMD, 32'h0000_3000 | 32'(flow_id(2, 4)), 1);
    reg_expect(REG_STATUS, 32'h0, 32'h2);
    reg_expect(REG_FLOW_CMD, 32'h0);
    reg_expect(REG_FLOW_RESULT, 32'h0);

    // transfers that are not selected, idle or busy are ignored
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_FLOW_SEQ, 32'h0012_3456, 3'd2, 0, 2'b10));
    ahb_ops.push_back(ahb_op(1, REG_FLOW_SEQ, 32'h0065_4321, 3'd2, 1, 2'b00));
    ahb_ops.push_back(ahb_op(1, REG_FLOW_SEQ, 32'h0011_1111, 3'd2, 1, 2'b01));
    ahb_sequence();
    reg_expect(REG_FLOW_SEQ, 32'h0);

    // back-to-back transfers with an ERROR among them
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_FLOW_SEQ, 32'h00ab_cdef));
    ahb_ops.push_back(ahb_op(0, REG_FLOW_SEQ));
    ahb_ops.push_back(ahb_op(1, REG_SPILL_BASE_HI, 32'h1234_5678));
    ahb_ops.push_back(ahb_op(0, 12'h030));
    ahb_ops.push_back(ahb_op(0, REG_SPILL_BASE_HI));
    ahb_ops.push_back(ahb_op(0, REG_ID));
    ahb_ops.push_back(ahb_op(1, REG_SPILL_BASE_HI, 32'h0));
    ahb_ops.push_back(ahb_op(0, REG_SPILL_BASE_HI));
    ahb_sequence();
    begin
      logic [31:0] want [8];
      bit fails [8];
      want = '{32'h0, 32'h00ab_cdef, 32'h0, 32'h0, 32'h1234_5678, ID_VALUE, 32'h0, 32'h0};
      fails = '{0, 0, 0, 1, 0, 0, 0, 0};
      foreach (want[i]) begin
        if (!ahb_ops[i].done || ahb_ops[i].error != fails[i] || (!ahb_ops[i].write && !fails[i] && ahb_ops[i].rdata != want[i])) begin
          fail($sformatf("back-to-back transfer %0d: done %0d error %0d data %h", i, ahb_ops[i].done, ahb_ops[i].error,
                         ahb_ops[i].rdata));
        end
      end
    end
    reg_write(REG_FLOW_SEQ, 32'h0);

    // counters count, hold on read and clear on any write
    start(0);
    x = flow_id(2, 12);
    send(x, 24'd0, 64);
    send(x, 24'd0, 64);
    send(x, 24'd1, 64);
    send(x, 24'd1, 64);
    send(x, 24'd200, 64);
    next_send[x] = 24'd2;
    drain();
    reg_expect(REG_CNT_BASE + 12'(4 * CNT_SEG_IN), 32'd5);
    reg_expect(REG_CNT_BASE + 12'(4 * CNT_SEG_IN), 32'd5);
    reg_write(REG_CNT_BASE + 12'(4 * CNT_SEG_IN), 32'h0);
    reg_expect(REG_CNT_BASE + 12'(4 * CNT_SEG_IN), 32'd0);
    exp_cnt[CNT_SEG_IN] = 0;
    check_counters();
  endtask

  // Flow commands: status reads, a status read and a re-arm under line-rate traffic of the flow, a
  // command while busy, and a re-arm over resident segments followed by new ones on their slots
  task automatic test_flow_cmd();
    logic [8:0] x;
    logic [8:0] y;
    logic [8:0] z;
    logic [8:0] c;
    watchdog_cycles = 20000;
    start(1, 16, 32);
    x = flow_id(2, 12);

    // status reads of a flow with a hole and of an empty one
    for (int i = 0; i < 5; i++) begin
      send_next(x, 96);
    end
    send(x, next_send[x] + 24'd2, 96);
    wait_sent();
    wait_cycles(60);
    flow_status(x, next_send[x], 0);
    flow_status(flow_id(3, 100), 24'd0, 1);
    send_next(x, 96);
    send_next(x, 96);
    next_send[x] = next_send[x] + 24'd1;
    drain();
    flow_status(x, next_send[x], 1);
    begin
      logic [31:0] result;
      reg_read(REG_FLOW_RESULT, result);
      reg_write(REG_FLOW_CMD, 32'h0000_3000 | 32'(x), 1);
      reg_expect(REG_STATUS, 32'h0, 32'h2);
      reg_expect(REG_FLOW_RESULT, result);
      reg_expect(REG_FLOW_CMD, 32'(x), 32'h0000_31ff);
    end

    // status read and re-arm of a flow under line-rate 64-byte traffic
    y = flow_id(1, 40);
    stream_flow = y;
    stream_on = 1;
    fork
      stream();
    join_none
    wait_cycles(300);
    begin
      logic [23:0] low;
      logic [23:0] high;
      logic [31:0] result;
      longint issued;
      low = next_send[y] - 24'd3;
      issued = cycle;
      flow_command(0, y, result);
      high = next_send[y];
      note($sformatf("status read under load finished %0d cycles after its write", cycle - issued));
      if (cycle - issued > 150) begin
        fail("status read under load took over 150 cycles");
      end
      if (result[23:0] - low > high - low) begin
        fail($sformatf("status read under load: NEXT_SEQ %0d outside %0d to %0d", result[23:0], low, high));
      end
      if (!result[24]) begin
        fail("status read under load: in-sequence flow shows a non-empty window");
      end
    end
    begin
      logic [23:0] fresh;
      logic [31:0] result;
      fresh = next_send[y] + 24'h40_0000;
      reg_write(REG_FLOW_SEQ, {8'd0, fresh});
      sb_rearm_begin(int'(y));
      flow_command(1, y, result, 20000);
      stream_on = 0;
      wait_sent();
      if (result[23:0] != fresh) begin
        fail($sformatf("re-arm under load: FLOW_RESULT %h", result));
      end
      sb_rearm_end(int'(y), fresh);
      next_send[y] = fresh;
    end
    stream_on = 1;
    fork
      stream();
    join_none
    wait_cycles(400);
    stream_on = 0;
    drain();
    check_counters();

    // a command while another is busy ends with ERROR and starts nothing
    z = flow_id(0, 50);
    out_hold = 1;
    for (int i = 0; i < 6; i++) begin
      send_next(z, 256);
    end
    wait_sent();
    wait_cycles(50);
    reg_write(REG_FLOW_SEQ, 32'h0000_0100);
    sb_rearm_begin(int'(z));
    reg_write(REG_FLOW_CMD, 32'h0000_1000 | 32'(z));
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    reg_write(REG_FLOW_CMD, 32'h0000_1000 | 32'(x), 1);
    reg_expect(REG_FLOW_CMD, 32'h0000_1000 | 32'(z), 32'h0000_31ff);
    out_hold = 0;
    begin
      logic [31:0] result;
      longint start_cycle;
      start_cycle = cycle;
      result = '0;
      while (!result[31] && cycle - start_cycle < 20000) begin
        reg_read(REG_FLOW_RESULT, result);
      end
      if (result[23:0] != 24'h100 || !result[31]) begin
        fail($sformatf("re-arm after a refused command: FLOW_RESULT %h", result));
      end
    end
    sb_rearm_end(int'(z), 24'h100);
    next_send[z] = 24'h100;
    flow_status(x, next_send[x], 1);
    send_next(z, 64);
    send_next(x, 64);
    drain();

    // a status read that waits behind an arrival held for slot reuse keeps CMD_BUSY through rst_fab_n
    // at its minimum length, a FLOW_CMD written after the reset ends with ERROR, and once egress moves
    // the read ends with the result of its own flow
    begin
      logic [8:0] held;
      logic [8:0] quiet;
      logic [23:0] first;
      logic [31:0] result;
      longint start_cycle;
      held = flow_id(0, 51);
      quiet = flow_id(0, 52);
      first = next_send[held];
      out_hold = 1;
      for (int i = 0; i < 6; i++) begin
        send_next(held, 256);
      end
      send(held, first + 24'd5 + 24'(WINDOW), 64);
      wait_cycles(150);
      reg_write(REG_FLOW_CMD, 32'(quiet));
      wait_cycles(100);
      reg_expect(REG_STATUS, 32'h2, 32'h2);
      reset_pulse(0, 1);
      reg_write(REG_FLOW_CMD, 32'(held), 1);
      reg_expect(REG_STATUS, 32'h2, 32'h2);
      reg_expect(REG_FLOW_RESULT, 32'h0, 32'h8000_0000);
      reg_expect(REG_FLOW_CMD, 32'(quiet), 32'h0000_31ff);
      out_hold = 0;
      start_cycle = cycle;
      result = '0;
      while (!result[31] && cycle - start_cycle < 4000) begin
        reg_read(REG_FLOW_RESULT, result);
      end
      if (result != 32'h8100_0000) begin
        fail($sformatf("status read held across rst_fab_n: FLOW_RESULT %h, expected 81000000", result));
      end
      reg_expect(REG_STATUS, 32'h0, 32'h2);
      next_send[held] = first + 24'd6;
      for (int i = 6; i < 5 + WINDOW; i++) begin
        send_next(held, 64);
      end
      next_send[held] = first + 24'd6 + 24'(WINDOW);
      drain();
      flow_status(held, next_send[held], 1);
    end

    // re-arm of local flow 5 with seq 37 resident and seq 45 in host memory behind a gap, then new
    // segments on those slots
    c = flow_id(1, 5);
    rearm(c, 24'd30);
    send(c, 24'd45, 256);
    force_spill(c, 24'd45);
    send(c, 24'd37, 256);
    send(c, 24'd40, 96);
    fill_holes();
    wait_quiet_but(3);
    rearm(c, 24'd37);
    send(c, 24'd37, 160);
    for (int i = 46; i > 38; i--) begin
      send(c, 24'(i), range(64, 256));
    end
    send(c, 24'd38, 64);
    next_send[c] = 24'd47;
    drain();
    check_counters();

    // re-arm while the slice is spilling, once in each slice: six resident segments of the flow behind a
    // gap, fillers that push the slice below LOW, and the re-arm written at a different point each time,
    // then new segments on the same slots
    for (int k = 0; k < 4; k++) begin
      logic [8:0] r;
      logic [23:0] n;
      logic [23:0] fresh;
      r = flow_id(k, 21);
      n = next_send[r];
      for (int i = 1; i <= 6; i++) begin
        send(r, n + 24'(i), 256);
      end
      wait_sent();
      repeat (24) begin
        send_filler(k);
      end
      wait_cycles(60 + 50 * k);
      fresh = n + 24'(2 * WINDOW);
      rearm(r, fresh);
      for (int i = 0; i <= 6; i++) begin
        send(r, fresh + 24'(i), range(64, 256));
      end
      next_send[r] = fresh + 24'd7;
      fill_holes();
      drain();
    end
    note($sformatf("longest AHB wait %0d clk_fab cycles", ahb_max_waits));
    check_counters();
  endtask

  // Resets: each alone in mid-traffic, both together, at minimum length, and in each cycle of a register
  // transfer
  bit traffic_on = 0;

  task automatic traffic();
    while (traffic_on) begin
      if (send_queue.size() < 4) begin
        logic [8:0] flow;
        flow = flow_id(range(0, 3), range(0, 5));
        if (chance(15) && next_send[flow] > 0) begin
          send(flow, next_send[flow] - 24'd1, 64);
        end else begin
          send_next(flow, range(64, 256));
        end
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // Writes and reads of FLOW_SEQ back to back from the first cycle in which the master may start, checked
  // in order against the value that every write ending OKAY leaves. A transfer put on the bus in the first
  // two clk_fab cycles after rst_fab_n must end OKAY and change nothing. After rst_core_n the leading ones
  // may end with ERROR until the reset state has crossed, and none may after the first OKAY.
  task automatic first_accesses(bit core_was_reset, logic [31:0] flow_seq_before, bit early = 0);
    logic [31:0] value;
    bit seen_okay;
    bit seen_early;
    ahb_ops.delete();
    for (int i = 0; i < 6; i++) begin
      ahb_ops.push_back(ahb_op(1, REG_FLOW_SEQ, 32'h00a0_0000 + 32'(i)));
      ahb_ops.push_back(ahb_op(0, REG_FLOW_SEQ));
    end
    ahb_ops.push_back(ahb_op(0, REG_ID));
    ahb_early = early;
    ahb_sequence();
    ahb_early = 0;
    value = core_was_reset ? 32'h0 : flow_seq_before;
    seen_okay = 0;
    seen_early = 0;
    foreach (ahb_ops[i]) begin
      string what;
      what = $sformatf("access %0d after the reset (%s of %h at clk_fab edge %0d)", i,
                       ahb_ops[i].write ? "write" : "read", ahb_ops[i].addr, ahb_ops[i].fab_edge);
      if (!ahb_ops[i].done) begin
        fail($sformatf("%s did not complete", what));
      end else if (ahb_ops[i].fab_edge < 3) begin
        seen_early = 1;
        if (ahb_ops[i].error || ahb_ops[i].waits != 0) begin
          fail($sformatf("%s: %0d wait states and hresp %0d, expected none and OKAY", what, ahb_ops[i].waits,
                         ahb_ops[i].error));
        end
      end else if (ahb_ops[i].error) begin
        if (!core_was_reset || seen_okay) begin
          fail($sformatf("%s ended with ERROR", what));
        end
      end else begin
        seen_okay = 1;
        if (ahb_ops[i].write) begin
          value = ahb_ops[i].wdata & 32'h00ff_ffff;
        end else if (ahb_ops[i].rdata != (ahb_ops[i].addr == REG_ID ? ID_VALUE : value)) begin
          fail($sformatf("%s returned %h, expected %h", what, ahb_ops[i].rdata,
                         ahb_ops[i].addr == REG_ID ? ID_VALUE : value));
        end
      end
    end
    if (!seen_okay) begin
      fail($sformatf("no register access ended OKAY in the %0d after the reset", ahb_ops.size()));
    end
    if (early && !seen_early) begin
      fail("bench: no transfer was put on the bus in the first two clk_fab cycles after rst_fab_n");
    end
    reg_write(REG_FLOW_SEQ, flow_seq_before);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    watchdog_cycles = 25000;
    axi_r_latency = 60;
    axi_b_latency = 20;
    start(1, 16, 24);

    // rst_fab_n alone in mid-traffic: the data path carries on
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_cycles(range(300, 600));
    #(real'(range(0, 999)) / 1000.0);
    reset_pulse(0, 1);
    first_accesses(0, 32'h0, 1);
    reg_expect(REG_CTRL, 32'h3);
    wait_cycles(300);
    traffic_on = 0;
    drain();
    check_counters();

    // rst_core_n alone in mid-traffic, then every port in the first cycle after it
    for (int both = 0; both < 2; both++) begin
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_cycles(range(400, 900));
      #(real'(range(0, 999)) / 1000.0);
      traffic_on = 0;
      reset_pulse(1, both == 1);
      send_next(flow_id(2, 1), 256);
      first_accesses(1, 32'h0);
      wait_init();
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_SPILL_BASE_LO, 32'h0);
      reg_expect(REG_CNT_BASE, 32'h0);
      start(1, 16, 24);
      drain();
      check_counters();
    end

    // a core reset longer than the crossing: accesses end with ERROR meanwhile
    rst_core_n = 0;
    forget_state();
    repeat (4) @(posedge clk_fab);
    begin
      bit error;
      bit done;
      reg_access(0, REG_ID, '0, value, error, done);
      if (!error) begin
        fail("AHB read during rst_core_n did not end with ERROR");
      end
      reg_access(1, REG_FLOW_SEQ, 32'h55, value, error, done);
      if (!error) begin
        fail("AHB write during rst_core_n did not end with ERROR");
      end
    end
    repeat (8) @(posedge clk_fab);
    rst_core_n = 1;
    $display("TRACE RESET_END %0d 1 0", cycle);
    wait_init();
    reg_expect(REG_FLOW_SEQ, 32'h0);

    // each reset asserted in each cycle of a register write
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 14; k++) begin
        logic [31:0] old;
        logic [31:0] fresh;
        bit core;
        bit fab;
        core = kind != 0;
        fab = kind != 1;
        reg_read(REG_SPILL_BASE_HI, old);
        fresh = 32'h1000_0000 + 32'(kind * 256 + k);
        fork
          begin
            logic [31:0] rdata;
            bit error;
            bit done;
            reg_access(1, REG_SPILL_BASE_HI, fresh, rdata, error, done);
          end
          begin
            repeat (k) @(posedge clk_fab);
            #0.6;
            reset_pulse(core, fab);
          end
        join
        if (core) begin
          // the first accesses after a core reset may still see the reset crossing
          logic [31:0] data;
          bit error;
          bit done;
          error = 1;
          for (int tries = 0; tries < 8 && error; tries++) begin
            reg_access(1, REG_FLOW_SEQ, 32'(k + 1), data, error, done);
          end
          if (error) begin
            fail("register writes still end with ERROR well after rst_core_n");
          end
          reg_expect(REG_SPILL_BASE_HI, 32'h0);
        end else begin
          reg_write(REG_FLOW_SEQ, 32'(k + 1), 0);
          reg_read(REG_SPILL_BASE_HI, value);
          if (value != old && value != fresh) begin
            fail($sformatf("write cut by rst_fab_n in cycle %0d left %h (old %h, new %h)", k, value, old, fresh));
          end
        end
        reg_expect(REG_FLOW_SEQ, 32'(k + 1));
        reg_write(REG_SPILL_BASE_HI, 32'h0);
      end
    end

    // resets at minimum length alone and together, then traffic again
    reset_pulse(1, 0);
    first_accesses(1, 32'h0);
    reg_write(REG_FLOW_SEQ, 32'h0000_0077);
    reset_pulse(0, 1);
    first_accesses(0, 32'h0000_0077);
    reset_pulse(1, 1);
    first_accesses(1, 32'h0);
    start(0);
    for (int i = 0; i < 16; i++) begin
      send_next(flow_id(i % 4, i), range(64, 256));
    end
    drain();
    check_counters();
  endtask

  // Refill: a long spilled job with slow reads while the other slices carry traffic, a job with a
  // spilled tail under stalled egress, and reads returning long after the slice went idle
  // Slot addresses whose add of the slot index carries into the base's upper bits. SPILL_BASE is
  // 0x1234_5fff_ff80_0000: its index field (bits 9 to 23) holds 0x4000, so the keys of slices 2
  // and 3 carry out of it and those of slices 0 and 1 do not, and bits 24 to 43 are all ones, so
  // the carry runs through both halves of the base's upper increment into bit 44. On each slice a
  // run of ten segments of one flow waits behind a hole until its last segment is spilled, and the
  // hole's fill takes the spilled segments back by refill. The AXI slave checks every AW and AR
  // address against SPILL_BASE + key x 512; the test fails unless spills were written both with
  // the carry and without it.
  task automatic test_spill_carry();
    int carried;
    int plain;
    longint first_cycle;
    watchdog_cycles = 60000;
    first_cycle = cycle;
    wait_init();
    reg_write(REG_WATERMARK, 32'h0000_1410);
    reg_write(REG_SPILL_BASE_LO, 32'hff80_0000);
    reg_write(REG_SPILL_BASE_HI, 32'h1234_5fff);
    reg_write(REG_CTRL, 32'h3);
    $display("TRACE CFG %0d spill 1", cycle);
    for (int s = 0; s < SLICES; s++) begin
      logic [8:0] a;
      a = flow_id(s, 1);
      for (int i = 1; i <= 10; i++) begin
        send(a, 24'(i), 256);
      end
      next_send[a] = 24'd11;
      force_spill(a, 24'd10, 20, 120);
      send(a, 24'd0, 256);
      wait_left(a, 24'd10);
      fill_holes();
      drain();
    end
    carried = 0;
    plain = 0;
    foreach (aw_seen[address]) begin
      if (aw_seen[address] < first_cycle) begin
        continue;
      end
      if (address[63:44] != spill_base[63:44]) begin
        carried++;
      end else if (address[63:24] == spill_base[63:24]) begin
        plain++;
      end
    end
    if (carried == 0 || plain == 0) begin
      fail($sformatf("spill base carry: %0d spill writes with the index carry and %0d without, each needs one",
                     carried, plain));
    end else begin
      note($sformatf("spill base carry: %0d spill writes with the index carry, %0d without", carried, plain));
    end
    check_counters();
  endtask

  task automatic test_refill();
    logic [8:0] a;
    logic [8:0] d;
    longint job_start;
    watchdog_cycles = 50000;
    start(1, 16, 20);
    reg_write(REG_AXI_ATTR, 32'h0000_5a6f);

    // ten spilled segments drained with 450-cycle reads while slices 1 to 3 carry traffic
    a = flow_id(0, 1);
    for (int i = 1; i <= 10; i++) begin
      send(a, 24'(i), 256);
    end
    next_send[a] = 24'd11;
    force_spill(a, 24'd10, 20, 120);
    wait_sent();
    axi_r_latency = 450;
    background_slices = 4'b1110;
    background_bytes = 128;
    background_on = 1;
    fork
      background();
    join_none
    wait_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      slice_max_latency[s] = 0;
      slice_segments_out[s] = 0;
    end
    job_start = cycle;
    send(a, 24'd0, 256);
    wait_left(a, 24'd10);
    background_on = 0;
    note($sformatf("spilled job of ten left after %0d cycles; other slices sent %0d, %0d, %0d segments, worst latency %0d cycles",
                   cycle - job_start, slice_segments_out[1], slice_segments_out[2], slice_segments_out[3],
                   max3(slice_max_latency[1], slice_max_latency[2], slice_max_latency[3])));
    if (cycle - job_start < 450) begin
      fail("the spilled job left before its reads returned");
    end
    for (int s = 1; s < SLICES; s++) begin
      if (slice_max_latency[s] > 200 || slice_segments_out[s] < (cycle - job_start) / 24) begin
        fail($sformatf("slice %0d lost its share while slice 0 waited for refills", s));
      end
    end
    axi_r_latency = 30;
    fill_holes();
    drain();
    check_counters();

    // job 10..16 with 12..16 spilled and 11 resident, egress stalled while arrivals cross LOW
    d = flow_id(3, 5);
    rearm(d, 24'd10);
    for (int s = 12; s <= 16; s++) begin
      send(d, 24'(s), 256);
    end
    force_spill(d, 24'd16);
    send(d, 24'd11, 256);
    wait_sent();
    out_hold = 1;
    send(d, 24'd10, 256);
    repeat (24) begin
      send_filler(3);
    end
    wait_cycles(600);
    out_hold = 0;
    next_send[d] = 24'd17;
    fill_holes();
    drain();

    check_counters();

    // refill data 1,000 cycles after the slice went idle, three times
    for (int round = 0; round < 3; round++) begin
      logic [8:0] f;
      logic [23:0] n;
      logic [31:0] idle_count [COUNTERS];
      logic [31:0] value;
      f = flow_id(3, 6);
      n = next_send[f];
      send(f, n + 24'd1, 256);
      force_spill(f, n + 24'd1);
      fill_holes();
      wait_quiet_but(1);
      axi_r_latency = 1000;
      send(f, n, 64);
      next_send[f] = n + 24'd2;
      wait_left(f, n + 24'd1, 5000);
      axi_r_latency = 30;
      drain();
      for (int c = 0; c < COUNTERS; c++) begin
        reg_read(REG_CNT_BASE + 12'(4 * c), idle_count[c]);
      end
      wait_cycles(1000);
      for (int c = 0; c < COUNTERS; c++) begin
        reg_read(REG_CNT_BASE + 12'(4 * c), value);
        if (value != idle_count[c]) begin
          fail($sformatf("counter %0d moved at idle: %0d then %0d", c, idle_count[c], value));
        end
      end
    end

    // staging credit is whole again: a job of eight spilled segments
    begin
      logic [8:0] f;
      logic [23:0] n;
      f = flow_id(3, 6);
      n = next_send[f];
      for (int i = 1; i <= 8; i++) begin
        send(f, n + 24'(i), 256);
      end
      force_spill(f, n + 24'd8);
      send(f, n, 64);
      next_send[f] = n + 24'd9;
      fill_holes();
      drain();
    end
    check_counters();

    // spilled jobs in all four slices released together, so the shared staging places go round the
    // slices and each slice's credit must fall as soon as its request is taken
    begin
      logic [8:0] f [SLICES];
      logic [23:0] n [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        f[s] = flow_id(s, 9);
        n[s] = next_send[f[s]];
        for (int i = 1; i <= 6; i++) begin
          send(f[s], n[s] + 24'(i), 256);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        force_spill(f[s], n[s] + 24'd6);
      end
      wait_sent();
      axi_r_latency = 200;
      axi_reorder = 1;
      for (int s = 0; s < SLICES; s++) begin
        send(f[s], n[s], 64);
        next_send[f[s]] = n[s] + 24'd7;
      end
      for (int s = 0; s < SLICES; s++) begin
        wait_left(f[s], n[s] + 24'd6, 8000);
      end
      axi_r_latency = 30;
      axi_reorder = 0;
      fill_holes();
      drain();
    end
    check_counters();

    // spill pressure just behind the refill look-ahead: a job of two spilled segments and six resident
    // ones, with the slice pushed below LOW while the refills are still on their way
    begin
      logic [8:0] g;
      logic [23:0] n;
      g = flow_id(2, 11);
      n = next_send[g];
      send(g, n + 24'd1, 256);
      send(g, n + 24'd2, 256);
      force_spill(g, n + 24'd2);
      fill_holes();
      wait_quiet_but(2);
      for (int i = 3; i <= 8; i++) begin
        send(g, n + 24'(i), 256);
      end
      wait_sent();
      axi_r_latency = 300;
      send(g, n, 64);
      repeat (26) begin
        send_filler(2);
      end
      next_send[g] = n + 24'd9;
      wait_left(g, n + 24'd8, 8000);
      axi_r_latency = 30;
      fill_holes();
      drain();
    end
    check_counters();

    // an arrival one window after a segment of a queued job waits until that segment has left: job n to
    // n + 16 held by stalled egress, with n + 12 in host memory, and n + 12 + WINDOW offered right behind
    // the gap fill and then 100 cycles later, with the rest of the window queued behind it
    for (int spacing = 0; spacing <= 100; spacing += 100) begin
      logic [8:0] q;
      logic [23:0] n;
      logic [23:0] reuse;
      q = flow_id(3, 12);
      n = next_send[q];
      send(q, n + 24'd12, 256);
      force_spill(q, n + 24'd12);
      fill_holes();
      wait_quiet_but(1);
      for (int i = 1; i <= 16; i++) begin
        if (i != 12) begin
          send(q, n + 24'(i), 64);
        end
      end
      wait_sent();
      out_hold = 1;
      send(q, n, 64);
      reuse = n + 24'(WINDOW + 12);
      reuse_watch(q, reuse, n, n + 24'd12, 24);
      send(q, reuse, 64, spacing);
      for (int i = 17; i < WINDOW + 12; i++) begin
        send(q, n + 24'(i), 64);
      end
      next_send[q] = reuse + 24'd1;
      wait_cycles(500 + spacing);
      out_hold = 0;
      wait_sent();
      wait_left(q, reuse, 8000);
      if (reuse_state != REUSE_DONE || reuse_fall_cycle == 0) begin
        fail($sformatf("slot reuse watch: %s ended in state %s, in_ready low from cycle %0d",
                       seg_name(q, reuse), reuse_state.name(), reuse_fall_cycle));
      end else if (reuse_resume_cycle != 0) begin
        note($sformatf("slot reuse: %s sent %0d cycles after the gap fill, %0d lines behind it, in_ready low from cycle %0d to %0d, when %0d lines ahead of seq %0d had left",
                       seg_name(q, reuse), spacing, reuse_extra_lines, reuse_fall_cycle, reuse_resume_cycle,
                       reuse_ahead_out, n + 24'd12));
      end
      reuse_state = REUSE_OFF;
      fill_holes();
      drain();
    end
    check_counters();
  endtask

  // Slice idle in STATUS
  int host_idle_polls = 0;

  task automatic wait_slice_idle(int slice, int limit, output bit seen);
    longint begin_cycle;
    logic [31:0] status;
    begin_cycle = cycle;
    seen = 0;
    host_idle_polls = 0;
    while (!seen && cycle - begin_cycle < limit) begin
      reg_read(REG_STATUS, status);
      host_idle_polls++;
      seen = status[8 + slice];
    end
  endtask

  task automatic expect_host_busy(int slice, int in_host, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[8 + slice]) begin
      fail($sformatf("STATUS %h reads slice %0d idle with %0d of its segments in host memory (%s)", status, slice,
                     in_host, what));
    end
  endtask

  // STATUS idle while segments sit in host memory. Eight flows of slice 1 get seq 1 to 6 and, 500 cycles
  // later, eight more flows seq 1 to 3, all of 256 bytes, so the slice spills every one of the older 48.
  // Once the younger flows have drained, all the slice holds is in host memory and it must not read idle,
  // because software changes SPILL_BASE only once every slice does.
  task automatic test_host_idle();
    logic [8:0] older [8];
    logic [8:0] younger [8];
    logic [8:0] single;
    int in_host;
    bit seen;
    watchdog_cycles = 60000;
    start(1, 16, 64);

    // 48 older segments, then 24 younger ones that take the slice below LOW. Each is sent once the
    // one before it has gone in and the spills have had time to keep up, since an out-of-order
    // segment that would take the reserve is dropped.
    for (int f = 0; f < 8; f++) begin
      older[f] = flow_id(1, f);
      younger[f] = flow_id(1, 8 + f);
      for (int s = 1; s <= 6; s++) begin
        send(older[f], 24'(s), 256);
        wait_sent();
        wait_cycles(40);
      end
    end
    wait_cycles(500);
    for (int f = 0; f < 8; f++) begin
      for (int s = 1; s <= 3; s++) begin
        send(younger[f], 24'(s), 256);
        wait_sent();
        wait_cycles(40);
      end
    end
    wait_quiet_but(72);

    // the younger flows drain, and the older 48 stay in host memory
    for (int f = 0; f < 8; f++) begin
      send(younger[f], 24'd0, 64);
    end
    wait_quiet_but(48);
    in_host = 0;
    for (int f = 0; f < 8; f++) begin
      for (int s = 1; s <= 6; s++) begin
        in_host += int'(spill_seen.exists(key_of(older[f], 24'(s))));
      end
    end
    if (in_host != 48) begin
      fail($sformatf("bench: %0d of the 48 older segments were spilled, expected all", in_host));
    end
    expect_host_busy(1, in_host, "after the younger flows drained");

    // The start-up procedure for a new base: SPILL_EN clear, then wait for every slice idle. The slice
    // must stay busy, and if it does read idle the new base loses the spilled segments.
    reg_write(REG_CTRL, 32'h1);
    wait_slice_idle(1, 2000, seen);
    if (seen) begin
      fail($sformatf("STATUS reads slice 1 idle after %0d polls with %0d of its segments in host memory",
                     host_idle_polls, in_host));
      reg_write(REG_SPILL_BASE_LO, 32'h5600_0000);
      reg_write(REG_CTRL, 32'h3);
    end
    for (int f = 0; f < 8; f++) begin
      send(older[f], 24'd0, 64);
    end
    drain();

    // a new base once the slice is idle, then a single segment left in host memory
    reg_write(REG_SPILL_BASE_LO, 32'h5600_0000);
    reg_write(REG_CTRL, 32'h3);
    single = flow_id(1, 20);
    send(single, 24'd1, 256);
    force_spill(single, 24'd1);
    fill_holes();
    wait_quiet_but(1);
    expect_host_busy(1, 1, "a single segment");
    reg_write(REG_CTRL, 32'h1);
    wait_slice_idle(1, 600, seen);
    if (seen) begin
      fail("STATUS reads slice 1 idle with a single segment in host memory");
    end
    send(single, 24'd0, 64);
    drain();
    check_counters();
  endtask

  // Register bridge under a core reset. A refused FLOW_CMD write, and a read of CTRL, with rst_core_n
  // asserted at sub-cycle offsets after the address phase, each offset from a fresh start. The write must
  // end with ERROR, and the read with ERROR or with OKAY and the value that the core served.
  task automatic test_bridge_reset();
    logic [8:0] busy_flow;
    logic [8:0] other_flow;
    int okay_count;
    string what;
    watchdog_cycles = 150000;
    busy_flow = flow_id(0, 5);
    other_flow = flow_id(1, 7);
    for (int kind = 0; kind < 2; kind++) begin
      okay_count = 0;
      for (int step = 0; step < 60; step++) begin
        real offset;
        offset = 2.0 + 0.4 * real'(step);
        wait_init();
        start(0);
        if (kind == 0) begin
          // one drain job of ten segments held behind egress keeps a re-arm of its flow busy
          out_hold = 1;
          for (int s = 1; s <= 9; s++) begin
            send(busy_flow, 24'(s), 256);
          end
          send(busy_flow, 24'd0, 256);
          wait_sent();
          wait_cycles(60);
          reg_write(REG_FLOW_SEQ, 32'd100);
          reg_write(REG_FLOW_CMD, 32'h1000 | 32'(busy_flow));
          reg_expect(REG_STATUS, 32'h2, 32'h2);
          what = "refused FLOW_CMD write";
        end else begin
          what = "read of CTRL";
        end
        ahb_ops.delete();
        ahb_ops.push_back(kind == 0 ? ahb_op(1, REG_FLOW_CMD, 32'(other_flow)) : ahb_op(0, REG_CTRL));
        fork
          ahb_sequence();
          begin
            @(posedge clk_fab iff (ahb_hsel && ahb_htrans[1] && ahb_hready));
            #(offset);
            reset_pulse(1, 0);
          end
        join
        out_hold = 0;
        if (!ahb_ops[0].done) begin
          fail($sformatf("%s with rst_core_n %.1f ns after its address phase did not complete", what, offset));
        end else if (kind == 0 && !ahb_ops[0].error) begin
          fail($sformatf("%s with rst_core_n %.1f ns after its address phase ended OKAY", what, offset));
        end else if (kind == 1 && !ahb_ops[0].error && ahb_ops[0].rdata != 32'h1) begin
          fail($sformatf("%s with rst_core_n %.1f ns after its address phase ended OKAY with %h, expected 1",
                         what, offset, ahb_ops[0].rdata));
        end
        okay_count += int'(!ahb_ops[0].error);
      end
      note($sformatf("%s: %0d of 60 offsets ended OKAY", what, okay_count));
    end

    // traffic and registers as usual afterwards
    wait_init();
    start(0);
    for (int i = 0; i < 16; i++) begin
      send_next(flow_id(i % 4, i), range(64, 256));
    end
    drain();
    check_counters();
  endtask

  // Random mix of everything, on a seed
  task automatic test_random();
    watchdog_cycles = 20000;
    start(1, 16, range(20, 40));
    out_stall_pct = range(0, 30);
    in_gap_pct = range(0, 20);
    axi_reorder = chance(50);
    axi_interleave = chance(50);
    axi_r_gap_pct = range(0, 30);
    axi_aw_ready_pct = range(50, 100);
    axi_w_ready_pct = range(50, 100);
    axi_ar_ready_pct = range(50, 100);
    axi_r_latency = range(10, 200);
    axi_b_latency = range(2, 100);
    for (int round = 0; round < 6; round++) begin
      logic [23:0] order [$];
      for (int i = 0; i < 24; i++) begin
        logic [8:0] f;
        int block;
        f = flow_id(range(0, 3), range(0, 11));
        block = range(1, 12);
        order.delete();
        for (int j = 0; j < block; j++) begin
          order.push_back(next_send[f] + 24'(j));
        end
        if (chance(60)) begin
          order.shuffle();
        end
        foreach (order[j]) begin
          send(f, order[j], range(64, 256));
          if (chance(3)) begin
            send(f, order[j], 64);
          end
        end
        if (chance(10)) begin
          send(f, next_send[f] - 24'd1 - 24'(range(0, 3)), 64);
        end
        next_send[f] = next_send[f] + 24'(block);
      end
      wait_sent();
    end
    drain(40000, 1);
    check_counters();
  endtask

  // Watchdog, counted from the start of each test
  longint test_start_cycle = 0;

  always @(posedge clk_core) begin
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic finish_run();
    note($sformatf("AXI W: %0d beats followed a burst's beat in the next cycle with wready held high", axi_w_back_to_back));
    $display("RESULT %0d errors, %0d segments in, %0d out, %0d cycles", errors, segments_in, segments_out, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    string test;
    string tests [$];
    int unsigned seed_value;
    for (int f = 0; f < FLOWS; f++) begin
      next_send[f] = '0;
    end
    for (int s = 0; s < SLICES; s++) begin
      filler_turn[s] = 0;
      slice_segments_out[s] = 0;
      slice_max_latency[s] = 0;
    end
    sb_reset();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed(seed_value);
    $display("TRACE RUN %s %0d", test, seed_value);

    // power-on reset: both resets from time zero, held past their minimum length
    rst_core_n = 0;
    rst_fab_n = 0;
    repeat (4) @(posedge clk_core);
    checking = 1;
    reset_pulse(1, 1);

    // A run may name several tests, separated by commas, each after a reset of both domains
    tests.delete();
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          tests.push_back(test.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    foreach (tests[i]) begin
      if (i > 0) begin
        reset_pulse(1, 1);
      end
      test_start_cycle = cycle;
      case (tests[i])
        "workload": test_workload();
        "latency": test_latency();
        "window": test_window();
        "spill": test_spill();
        "axi_faults": test_axi_faults();
        "full": test_full();
        "regs": test_regs();
        "reset": test_reset();
        "refill": test_refill();
        "flow_cmd": test_flow_cmd();
        "random": test_random();
        "host_idle": test_host_idle();
        "bridge_reset": test_bridge_reset();
        "spill_clear": test_spill_clear();
        "victim_age": test_victim_age();
        "spill_carry": test_spill_carry();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

endmodule
