// Host memory model on the AXI4 master port, with latency, backpressure, reordering and error injection
module raq_tb_axi_slave
  import raq_pkg::*;
  import raq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,

  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [3:0] id;
    longint unsigned addr;
    int len;
  } address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } beat_t;

  typedef struct {
    logic [3:0] id;
    longint unsigned addr;
    longint ready;
    logic [1:0] resp;
  } response_t;

  typedef struct {
    logic [3:0] id;
    longint unsigned addr;
    longint ready;
    int beat;
    int error_beat;
    int error_count;
    logic [1:0] error_resp;
    bit corrupt;
    int stall;
  } read_t;

  logic [255:0] memory [longint unsigned];
  int unsigned writing [longint unsigned];
  int unsigned reading [longint unsigned];
  bit failed [longint unsigned];
  address_t aw_queue[$];
  beat_t w_queue[$];
  beat_t burst[$];
  response_t b_queue[$];
  read_t r_queue[$];

  bit b_busy = 0;
  int b_index = 0;
  bit r_busy = 0;
  int r_index = 0;
  int reset_cycles = 0;
  int error_toggle = 0;

  logic aw_wait = 0;
  logic [3:0] aw_id_seen = '0;
  logic [63:0] aw_addr_seen = '0;
  logic [7:0] aw_len_seen = '0;
  logic w_wait = 0;
  logic [255:0] w_data_seen = '0;
  logic [31:0] w_strb_seen = '0;
  logic w_last_seen = 0;
  logic ar_wait = 0;
  logic w_streaming = 0;
  logic [3:0] ar_id_seen = '0;
  logic [63:0] ar_addr_seen = '0;

  initial begin
    awready = 0;
    wready = 0;
    bid = '0;
    bresp = '0;
    bvalid = 0;
    arready = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    rvalid = 0;
  end

  function automatic logic [1:0] next_error();
    error_toggle++;
    return error_toggle[0] ? 2'b10 : 2'b11;
  endfunction

  function automatic bit in_region(longint unsigned addr);
    return addr >= spill_base && addr < spill_base + SPILL_REGION && addr[8:0] == 0;
  endfunction

  // One whole write burst: header, address, strobes and data against the scoreboard
  function automatic void finish_write(address_t aw);
    logic [255:0] header;
    logic [8:0] flow;
    logic [23:0] seq;
    logic [8:0] bytes;
    int lines;
    expect_t e;
    response_t b;
    header = burst[0].data;
    flow = header[8:0];
    seq = header[55:32];
    bytes = header[72:64];
    lines = lines_of(int'(bytes));
    if (header[31:9] != 0 || header[63:56] != 0 || header[127:73] != 0) begin
      fail($sformatf("AXI W: header beat of %s has stray bits", seg_name(flow, seq)));
    end
    if (burst[0].strb != 32'h0000ffff) begin
      fail($sformatf("AXI W: header strobes %h", burst[0].strb));
    end
    if (aw.addr != slot_address(flow, seq)) begin
      fail($sformatf("AXI AW: address %h for %s, expected %h", aw.addr, seg_name(flow, seq), slot_address(flow, seq)));
    end
    if (aw.len != lines) begin
      fail($sformatf("AXI AW: awlen %0d for %s of %0d bytes", aw.len, seg_name(flow, seq), bytes));
    end
    if (!sb_lookup(flow, seq, e)) begin
      fail($sformatf("AXI W: spilled %s is not a pending segment", seg_name(flow, seq)));
    end else begin
      if (e.bytes != bytes) begin
        fail($sformatf("AXI W: header of %s gives %0d bytes, expected %0d", seg_name(flow, seq), bytes, e.bytes));
      end
      for (int i = 1; i < burst.size() && i <= lines; i++) begin
        logic [31:0] strobes;
        logic [255:0] want;
        int valid;
        valid = int'(bytes) - (i - 1) * 32;
        strobes = valid >= 32 ? 32'hffffffff : (32'h1 << valid) - 32'h1;
        if (burst[i].strb != strobes) begin
          fail($sformatf("AXI W: beat %0d of %s has strobes %h, expected %h", i, seg_name(flow, seq), burst[i].strb, strobes));
        end
        want = line_data(e.tag, i - 1);
        for (int b = 0; b < 32; b++) begin
          if (strobes[b] && burst[i].data[b*8 +: 8] != want[b*8 +: 8]) begin
            fail($sformatf("AXI W: beat %0d of %s has wrong data", i, seg_name(flow, seq)));
            break;
          end
        end
      end
    end
    for (int i = 0; i < burst.size(); i++) begin
      longint unsigned line;
      logic [255:0] old;
      line = (aw.addr >> 5) + longint'(i);
      old = '0;
      if (memory.exists(line)) begin
        old = memory[line];
      end
      for (int b = 0; b < 32; b++) begin
        if (burst[i].strb[b]) begin
          old[b*8 +: 8] = burst[i].data[b*8 +: 8];
        end
      end
      memory[line] = old;
    end
    b.id = aw.id;
    b.addr = aw.addr;
    b.ready = cycle + longint'(axi_b_latency);
    b.resp = 2'b00;
    failed.delete(aw.addr);
    if (axi_inject_b > 0) begin
      axi_inject_b--;
      b.resp = next_error();
      exp_cnt[CNT_AXI_ERR]++;
      sb_mark_error(flow, seq, 1, 0);
      failed[aw.addr] = 1;
    end
    b_queue.push_back(b);
    wlast_seen[aw.addr] = cycle;
    axi_writes++;
    spill_seen[key_of(flow, seq)] = cycle;
    spill_ack_after[key_of(flow, seq)] = w_beats_matched > 3 ? w_beat_cycles[w_beats_matched - 4] : 0;
    release_pairs(key_of(flow, seq));
  endfunction

  function automatic void take_read(logic [3:0] id, longint unsigned addr);
    read_t r;
    logic [255:0] header;
    r.id = id;
    r.addr = addr;
    r.ready = cycle + longint'(axi_r_latency);
    r.beat = 0;
    r.error_beat = -1;
    r.error_count = 0;
    r.error_resp = 2'b00;
    r.corrupt = 0;
    r.stall = 0;
    if (writing.exists(addr)) begin
      fail($sformatf("AXI AR: read of %h while its write is outstanding", addr));
    end
    // the slot's index bit was cleared by the write error, so its refill must not read
    if (failed.exists(addr)) begin
      fail($sformatf("AXI AR: read of %h, whose write ended with an error response", addr));
      axi_read_errors++;
    end
    if (!memory.exists(addr >> 5)) begin
      fail($sformatf("AXI AR: read of slot %h, which was never written", addr));
    end else begin
      header = memory[addr >> 5];
      if (axi_inject_r > 0 && axi_inject_r_skip > 0) begin
        axi_inject_r_skip--;
      end else if (axi_inject_r > 0) begin
        axi_inject_r--;
        r.error_beat = axi_inject_r_beat;
        r.error_count = axi_inject_r_count;
        if (r.error_beat + r.error_count > 9) begin
          r.error_count = 9 - r.error_beat;
        end
        r.error_resp = next_error();
        exp_cnt[CNT_AXI_ERR] += r.error_count;
        axi_read_errors++;
        sb_mark_error(header[8:0], header[55:32], r.error_count, 1);
      end else if (axi_inject_header) begin
        axi_inject_header = 0;
        r.corrupt = 1;
        r.stall = axi_header_stall;
        axi_read_errors++;
        sb_mark_error(header[8:0], header[55:32], 0, 1);
      end
    end
    r_queue.push_back(r);
    if (reading.exists(addr)) begin
      reading[addr]++;
    end else begin
      reading[addr] = 1;
    end
    axi_reads++;
  endfunction

  // An entry may answer when it is due and no older entry of its ID is waiting
  function automatic bit b_eligible(int index);
    if (b_queue[index].ready > cycle) begin
      return 0;
    end
    for (int i = 0; i < index; i++) begin
      if (b_queue[i].id == b_queue[index].id) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit r_eligible(int index);
    if (r_queue[index].ready > cycle) begin
      return 0;
    end
    for (int i = 0; i < index; i++) begin
      if (r_queue[i].id == r_queue[index].id) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Sample handshakes at the rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (checking && reset_cycles > 4 && (awvalid || wvalid || arvalid || bready || rready)) begin
        fail("AXI: a valid or ready output is high during rst_core_n");
      end
      aw_queue.delete();
      w_queue.delete();
      w_beat_cycles.delete();
      w_beats_matched = 0;
      b_queue.delete();
      r_queue.delete();
      writing.delete();
      reading.delete();
      b_busy = 0;
      r_busy = 0;
      aw_wait = 0;
      w_wait = 0;
      w_streaming = 0;
      ar_wait = 0;
      axi_outstanding = 0;
    end else begin
      reset_cycles = 0;

      // address and data stability while waiting
      if (aw_wait && (!awvalid || awid != aw_id_seen || awaddr != aw_addr_seen || awlen != aw_len_seen)) begin
        fail("AXI AW: valid or payload changed before awready");
      end
      if (w_wait && (!wvalid || wdata != w_data_seen || wstrb != w_strb_seen || wlast != w_last_seen)) begin
        fail("AXI W: valid or payload changed before wready");
      end
      if (ar_wait && (!arvalid || arid != ar_id_seen || araddr != ar_addr_seen)) begin
        fail("AXI AR: valid or payload changed before arready");
      end
      aw_wait = awvalid && !awready;
      aw_id_seen = awid;
      aw_addr_seen = awaddr;
      aw_len_seen = awlen;
      w_wait = wvalid && !wready;
      w_data_seen = wdata;
      w_strb_seen = wstrb;
      w_last_seen = wlast;
      ar_wait = arvalid && !arready;
      ar_id_seen = arid;
      ar_addr_seen = araddr;

      // write address
      if (awvalid && awready) begin
        address_t aw;
        aw.id = awid;
        aw.addr = awaddr;
        aw.len = int'(awlen);
        if (awsize != 3'd5 || awburst != 2'd1) begin
          fail($sformatf("AXI AW: size %0d burst %0d", awsize, awburst));
        end
        if (!in_region(awaddr)) begin
          fail($sformatf("AXI AW: address %h outside the spill region at %h", awaddr, spill_base));
        end
        if (awlen < 2 || awlen > 8) begin
          fail($sformatf("AXI AW: awlen %0d", awlen));
        end
        if (awcache != axi_attr[3:0] || awprot != axi_attr[10:8]) begin
          fail($sformatf("AXI AW: cache %h prot %h, AXI_ATTR %h", awcache, awprot, axi_attr));
        end
        // a later spill of a slot waits until the slot's refill read has returned its last beat
        if (reading.exists(awaddr)) begin
          fail($sformatf("AXI AW: write of %h while a read of that slot is outstanding", awaddr));
        end
        aw_queue.push_back(aw);
        if (writing.exists(awaddr)) begin
          writing[awaddr]++;
        end else begin
          writing[awaddr] = 1;
        end
        axi_outstanding++;
        aw_seen[awaddr] = cycle;
        aw_count++;
        $display("TRACE AW %0d %h %0d", cycle, awaddr, awlen);
      end

      // full rate: with wready held high, a burst's beats come in consecutive cycles
      if (w_streaming) begin
        if (wvalid) begin
          axi_w_back_to_back++;
        end else begin
          fail("AXI W: no beat in the cycle after a beat inside a burst while wready is held high");
        end
      end
      w_streaming = wvalid && wready && !wlast && axi_w_ready_pct == 100 && !axi_hold_w;

      // write data, in the order of the addresses
      if (wvalid && wready) begin
        beat_t w;
        w.data = wdata;
        w.strb = wstrb;
        w.last = wlast;
        w_queue.push_back(w);
        w_beat_cycles.push_back(cycle);
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        beat_t w;
        w = w_queue.pop_front();
        w_beats_matched++;
        burst.push_back(w);
        if (w.last != (burst.size() == aw_queue[0].len + 1)) begin
          fail($sformatf("AXI W: wlast %0d on beat %0d of a burst with awlen %0d", w.last, burst.size() - 1, aw_queue[0].len));
        end
        if (burst.size() == aw_queue[0].len + 1) begin
          finish_write(aw_queue.pop_front());
          burst.delete();
        end
      end

      // write response
      if (bvalid && bready) begin
        longint unsigned addr;
        addr = b_queue[b_index].addr;
        b_queue.delete(b_index);
        b_busy = 0;
        if (writing.exists(addr)) begin
          writing[addr]--;
          if (writing[addr] == 0) begin
            writing.delete(addr);
          end
        end
        axi_outstanding--;
      end

      // read address
      if (arvalid && arready) begin
        if (arsize != 3'd5 || arburst != 2'd1 || arlen != 8'd8) begin
          fail($sformatf("AXI AR: size %0d burst %0d len %0d", arsize, arburst, arlen));
        end
        if (!in_region(araddr)) begin
          fail($sformatf("AXI AR: address %h outside the spill region at %h", araddr, spill_base));
        end
        if (arcache != axi_attr[7:4] || arprot != axi_attr[14:12]) begin
          fail($sformatf("AXI AR: cache %h prot %h, AXI_ATTR %h", arcache, arprot, axi_attr));
        end
        axi_outstanding++;
        ar_seen[araddr] = cycle;
        take_read(arid, araddr);
        $display("TRACE AR %0d %h", cycle, araddr);
      end

      // read data
      if (rvalid && rready) begin
        r_queue[r_index].beat++;
        r_busy = 0;
        // the rest of a burst with a corrupt header may be held back
        if (r_queue[r_index].beat == 1 && r_queue[r_index].stall > 0) begin
          r_queue[r_index].ready = cycle + longint'(r_queue[r_index].stall);
        end
        if (r_queue[r_index].beat == 9) begin
          reading[r_queue[r_index].addr]--;
          if (reading[r_queue[r_index].addr] == 0) begin
            reading.delete(r_queue[r_index].addr);
          end
          r_queue.delete(r_index);
          axi_outstanding--;
        end
      end
    end
  end

  // Drive the responses away from the edge
  always @(negedge clk) begin
    if (!rst_n) begin
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      awready <= chance(axi_aw_ready_pct);
      wready <= !axi_hold_w && chance(axi_w_ready_pct);
      arready <= chance(axi_ar_ready_pct);

      if (!b_busy) begin
        int pick;
        int count;
        pick = -1;
        count = 0;
        foreach (b_queue[i]) begin
          if (b_eligible(i)) begin
            count++;
            if (pick < 0 || (axi_reorder && chance(50))) begin
              pick = i;
            end
          end
          if (!axi_reorder && pick >= 0) begin
            break;
          end
        end
        if (pick >= 0) begin
          b_busy = 1;
          b_index = pick;
        end
      end
      bvalid <= b_busy;
      bid <= b_busy ? b_queue[b_index].id : '0;
      bresp <= b_busy ? b_queue[b_index].resp : 2'b00;

      if (!r_busy && !chance(axi_r_gap_pct)) begin
        int pick;
        pick = -1;
        // a burst under way keeps the bus unless beats may interleave
        foreach (r_queue[i]) begin
          if (!axi_interleave && r_queue[i].beat > 0) begin
            pick = r_eligible(i) ? i : -2;
            break;
          end
        end
        if (pick == -1) begin
          foreach (r_queue[i]) begin
            if (r_eligible(i) && (pick < 0 || ((axi_reorder || axi_interleave) && chance(50)))) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          r_busy = 1;
          r_index = pick;
        end
      end
      if (r_busy) begin
        read_t r;
        logic [255:0] data;
        longint unsigned line;
        r = r_queue[r_index];
        line = (r.addr >> 5) + longint'(r.beat);
        data = '0;
        if (memory.exists(line)) begin
          data = memory[line];
        end
        if (r.beat == 0 && r.corrupt) begin
          data[32] = ~data[32];
        end
        rvalid <= 1;
        rid <= r.id;
        rdata <= data;
        // error beats alternate between the two error codes
        if (r.beat >= r.error_beat && r.beat < r.error_beat + r.error_count) begin
          rresp <= (r.beat - r.error_beat) % 2 == 0 ? r.error_resp : r.error_resp ^ 2'b01;
        end else begin
          rresp <= 2'b00;
        end
        rlast <= r.beat == 8;
      end else begin
        rvalid <= 0;
        rlast <= 0;
        rdata <= '0;
      end
    end
  end

endmodule
