// Tile top level: reset synchronizers, ingress, egress merge, spill and refill engines, spill index,
// register path, the three top SRAMs and the four slices.
module raq_top
  import raq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fab,
  input  logic                  rst_core_n,
  input  logic                  rst_fab_n,
  input  logic                  scan_en,
  input  logic [39:0]           scan_in,
  output logic [39:0]           scan_out,

  // ingress
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [LINE_BITS-1:0]  in_data,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [FLOW_BITS-1:0]  in_flow,
  input  logic [SEQ_BITS-1:0]   in_seq,
  input  logic [BYTES_BITS-1:0] in_bytes,

  // egress
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [LINE_BITS-1:0]  out_data,
  output logic                  out_sop,
  output logic                  out_eop,
  output logic [FLOW_BITS-1:0]  out_flow,
  output logic [SEQ_BITS-1:0]   out_seq,
  output logic [BYTES_BITS-1:0] out_bytes,
  output logic                  out_err,

  // host memory
  output logic [3:0]            m_axi_awid,
  output logic [63:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic [3:0]            m_axi_awcache,
  output logic [2:0]            m_axi_awprot,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [255:0]          m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [3:0]            m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  output logic [3:0]            m_axi_arid,
  output logic [63:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic [3:0]            m_axi_arcache,
  output logic [2:0]            m_axi_arprot,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [3:0]            m_axi_rid,
  input  logic [255:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,

  // registers
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata
);

  localparam int KEY_BITS = 2 + LOCAL_FLOW_BITS + SLOT_BITS;
  localparam int WORD_BITS = 2 + LOCAL_FLOW_BITS;
  localparam int WRITE_IDS = 16;

  // Resets
  logic                                   core_rst_n;
  logic                                   fab_rst_n;
  logic [SLICES-1:0]                      slice_rst_n;

  // Slice input ports
  logic [SLICES-1:0]                      sin_valid;
  logic [SLICES-1:0]                      sin_ready;
  logic [LINE_BITS-1:0]                   sin_data;
  logic                                   sin_sop;
  logic                                   sin_eop;
  logic [LOCAL_FLOW_BITS-1:0]             sin_flow;
  logic [SEQ_BITS-1:0]                    sin_seq;
  logic [BYTES_BITS-1:0]                  sin_bytes;

  // Slice output ports
  logic [SLICES-1:0]                      sout_valid;
  logic [SLICES-1:0]                      sout_ready;
  logic [SLICES-1:0][1:0]                 sout_kind;
  logic [SLICES-1:0][LINE_BITS-1:0]       sout_data;
  logic [SLICES-1:0]                      sout_sop;
  logic [SLICES-1:0]                      sout_eop;
  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] sout_flow;
  logic [SLICES-1:0][SEQ_BITS-1:0]        sout_seq;
  logic [SLICES-1:0][BYTES_BITS-1:0]      sout_bytes;
  logic [SLICES-1:0][PAIR_BITS-1:0]       sout_entry;
  logic [SLICES-1:0]                      spill_offer;
  logic [SLICES-1:0]                      spill_ready_next;

  // Slice refill ports
  logic [SLICES-1:0]                      rfl_req_valid;
  logic [SLICES-1:0]                      rfl_req_ready;
  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] rfl_req_flow;
  logic [SLICES-1:0][SEQ_BITS-1:0]        rfl_req_seq;
  logic [SLICES-1:0]                      rfl_ack_valid;
  logic [PAIR_BITS-1:0]                   rfl_ack_entry;
  logic [SLICES-1:0]                      rfl_clear_valid;
  logic [SLICES-1:0][LOCAL_FLOW_BITS-1:0] rfl_clear_flow;
  logic [SLICES-1:0]                      rfl_clear_done;

  // Slice register, configuration and event ports
  logic [SLICES-1:0]                      reg_req_valid;
  logic [1:0]                             reg_req_op;
  logic [LOCAL_FLOW_BITS-1:0]             reg_req_flow;
  logic [SEQ_BITS-1:0]                    reg_req_seq;
  logic [SLICES-1:0]                      reg_rsp_valid;
  logic [SLICES-1:0][31:0]                reg_rsp_data;
  logic [SLICES-1:0]                      reg_init_done;
  logic [SLICES-1:0]                      reg_idle;
  logic [SLICES-1:0]                      host_empty;
  logic                                   cfg_spill_en;
  logic [7:0]                             cfg_low_wm;
  logic [7:0]                             cfg_high_wm;
  logic [SLICES-1:0]                      evt_seg_in;
  logic [SLICES-1:0]                      evt_seg_out;
  logic [SLICES-1:0]                      evt_drop_late;
  logic [SLICES-1:0]                      evt_drop_dup;
  logic [SLICES-1:0]                      evt_drop_win;
  logic [SLICES-1:0]                      evt_drop_full;
  logic [SLICES-1:0]                      evt_drop_fmt;
  logic [SLICES-1:0]                      evt_spill;

  // Configuration
  logic                                   ingress_open;
  logic [63:9]                            spill_base;
  logic [63:9+KEY_BITS]                   spill_base_upper_inc;
  logic [3:0]                             awcache;
  logic [3:0]                             arcache;
  logic [2:0]                             awprot;
  logic [2:0]                             arprot;

  // Staging
  logic [SLICES-1:0]                      stage_valid;
  logic [SLICES-1:0][2:0]                 stage_slot;
  logic [7:0][BYTES_BITS-1:0]             stage_slot_bytes;
  logic [7:0]                             stage_slot_err;
  logic                                   stage_take;
  logic [1:0]                             stage_take_slice;
  logic                                   stage_release;
  logic [2:0]                             stage_release_slot;
  logic [1:0]                             stage_release_slice;
  logic                                   stage_busy;
  logic                                   stage_read;
  logic [5:0]                             stage_read_addr;
  logic                                   stage_ce;
  logic                                   stage_we;
  logic [5:0]                             stage_addr;
  logic [LINE_BITS-1:0]                   stage_wdata;
  logic [LINE_BITS-1:0]                   stage_rdata;

  // Spill index
  logic                                   spill_index_valid;
  logic                                   spill_index_ready;
  logic                                   spill_index_clear;
  logic [WORD_BITS-1:0]                   spill_index_word;
  logic [SLOT_BITS-1:0]                   spill_index_slot;
  logic                                   spill_index_done;
  logic                                   spill_hold;
  logic                                   refill_index_valid;
  logic                                   refill_index_ready;
  logic [WORD_BITS-1:0]                   refill_index_word;
  logic [SLOT_BITS-1:0]                   refill_index_slot;
  logic [2:0]                             refill_index_tag;
  logic                                   refill_index_done;
  logic [2:0]                             refill_index_done_tag;
  logic                                   refill_index_done_set;
  logic [WRITE_IDS-1:0]                   write_busy;
  logic [WRITE_IDS-1:0][KEY_BITS-1:0]     write_key;
  logic [1:0]                             index_ce;
  logic [1:0]                             index_we;
  logic [1:0][7:0]                        index_addr;
  logic [63:0]                            index_wdata;
  logic [1:0][63:0]                       index_rdata;

  // Register path
  logic                                   ahb_access_start;
  logic                                   ahb_access_write;
  logic [11:2]                            ahb_access_addr;
  logic [31:0]                            ahb_access_wdata;
  logic                                   ahb_access_done;
  logic                                   ahb_access_error;
  logic [31:0]                            ahb_access_rdata;
  logic                                   reg_access;
  logic                                   reg_access_write;
  logic [11:2]                            reg_access_addr;
  logic [31:0]                            reg_access_wdata;
  logic [31:0]                            reg_access_rdata;
  logic                                   reg_access_error;

  // Top events
  logic                                   evt_refill;
  logic                                   evt_err;
  logic                                   evt_axi_err_write;
  logic                                   evt_axi_err_read;

  // Resets
  raq_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  raq_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .rst_out_n (fab_rst_n)
  );

  // One copy of the core reset for each slice, placed next to it. The keep attribute stops synthesis
  // from merging the copies.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    logic copy_n;

    (* keep *)
    always_ff @(posedge clk_core) begin
      copy_n <= core_rst_n;
    end

    assign slice_rst_n[s] = copy_n;
  end

  // Top scan chains are stitched after placement
  assign scan_out[7:0] = '0;

  // Ingress
  logic [SLICES-1:0] seg_steered;
  logic [SLICES-1:0] seg_gone;

  assign seg_gone = evt_drop_late | evt_drop_dup | evt_drop_win | evt_drop_full | evt_drop_fmt | evt_spill;

  raq_ingress u_ingress (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .open      (ingress_open),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_flow   (in_flow),
    .in_seq    (in_seq),
    .in_bytes  (in_bytes),
    .sin_valid (sin_valid),
    .sin_ready (sin_ready),
    .sin_data  (sin_data),
    .sin_sop   (sin_sop),
    .sin_eop   (sin_eop),
    .sin_flow  (sin_flow),
    .sin_seq   (sin_seq),
    .sin_bytes (sin_bytes),
    .seg_steered (seg_steered)
  );

  // Egress
  raq_egress_merge u_egress_merge (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .sout_valid          (sout_valid),
    .sout_ready          (sout_ready),
    .sout_kind           (sout_kind),
    .sout_data           (sout_data),
    .sout_sop            (sout_sop),
    .sout_eop            (sout_eop),
    .sout_flow           (sout_flow),
    .sout_seq            (sout_seq),
    .sout_bytes          (sout_bytes),
    .seg_steered         (seg_steered),
    .seg_gone            (seg_gone),
    .slice_idle          (reg_idle),
    .spill_offer         (spill_offer),
    .spill_ready_next    (spill_ready_next),
    .stage_valid         (stage_valid),
    .stage_slot          (stage_slot),
    .stage_slot_bytes    (stage_slot_bytes),
    .stage_slot_err      (stage_slot_err),
    .stage_take          (stage_take),
    .stage_take_slice    (stage_take_slice),
    .stage_release       (stage_release),
    .stage_release_slot  (stage_release_slot),
    .stage_release_slice (stage_release_slice),
    .stage_busy          (stage_busy),
    .stage_read          (stage_read),
    .stage_read_addr     (stage_read_addr),
    .stage_read_data     (stage_rdata),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_sop             (out_sop),
    .out_eop             (out_eop),
    .out_flow            (out_flow),
    .out_seq             (out_seq),
    .out_bytes           (out_bytes),
    .out_err             (out_err),
    .evt_refill          (evt_refill),
    .evt_err             (evt_err)
  );

  // Spill
  raq_spill_engine u_spill_engine (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .spill_base           (spill_base),
    .spill_base_upper_inc (spill_base_upper_inc),
    .awcache              (awcache),
    .awprot               (awprot),
    .hold                 (spill_hold),
    .spill_offer          (spill_offer),
    .sout_data            (sout_data),
    .sout_flow            (sout_flow),
    .sout_seq             (sout_seq),
    .sout_bytes           (sout_bytes),
    .sout_entry           (sout_entry),
    .spill_ready_next     (spill_ready_next),
    .rfl_ack_valid        (rfl_ack_valid),
    .rfl_ack_entry        (rfl_ack_entry),
    .index_valid          (spill_index_valid),
    .index_ready          (spill_index_ready),
    .index_clear          (spill_index_clear),
    .index_word           (spill_index_word),
    .index_slot           (spill_index_slot),
    .index_done           (spill_index_done),
    .write_busy           (write_busy),
    .write_key            (write_key),
    .m_axi_awid           (m_axi_awid),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_awlen          (m_axi_awlen),
    .m_axi_awsize         (m_axi_awsize),
    .m_axi_awburst        (m_axi_awburst),
    .m_axi_awcache        (m_axi_awcache),
    .m_axi_awprot         (m_axi_awprot),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_wlast          (m_axi_wlast),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_bid            (m_axi_bid),
    .m_axi_bresp          (m_axi_bresp),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .evt_axi_err          (evt_axi_err_write)
  );

  // Refill
  raq_refill_engine u_refill_engine (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .spill_base           (spill_base),
    .spill_base_upper_inc (spill_base_upper_inc),
    .arcache              (arcache),
    .arprot               (arprot),
    .rfl_req_valid        (rfl_req_valid),
    .rfl_req_ready        (rfl_req_ready),
    .rfl_req_flow         (rfl_req_flow),
    .rfl_req_seq          (rfl_req_seq),
    .write_busy           (write_busy),
    .write_key            (write_key),
    .index_valid          (refill_index_valid),
    .index_ready          (refill_index_ready),
    .index_word           (refill_index_word),
    .index_slot           (refill_index_slot),
    .index_tag            (refill_index_tag),
    .index_done           (refill_index_done),
    .index_done_tag       (refill_index_done_tag),
    .index_done_set       (refill_index_done_set),
    .stage_valid          (stage_valid),
    .stage_slot           (stage_slot),
    .stage_slot_bytes     (stage_slot_bytes),
    .stage_slot_err       (stage_slot_err),
    .stage_take           (stage_take),
    .stage_take_slice     (stage_take_slice),
    .stage_release        (stage_release),
    .stage_release_slot   (stage_release_slot),
    .stage_release_slice  (stage_release_slice),
    .stage_busy           (stage_busy),
    .stage_read           (stage_read),
    .stage_read_addr      (stage_read_addr),
    .ram_ce               (stage_ce),
    .ram_we               (stage_we),
    .ram_addr             (stage_addr),
    .ram_wdata            (stage_wdata),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_arcache        (m_axi_arcache),
    .m_axi_arprot         (m_axi_arprot),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .evt_axi_err          (evt_axi_err_read)
  );

  raq_sram_64x256 u_refill_stage (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (stage_ce),
    .we      (stage_we),
    .addr    (stage_addr),
    .wdata   (stage_wdata),
    .rdata   (stage_rdata)
  );

  // Spill index
  raq_spill_index u_spill_index (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .spill_valid     (spill_index_valid),
    .spill_ready     (spill_index_ready),
    .spill_clear     (spill_index_clear),
    .spill_word      (spill_index_word),
    .spill_slot      (spill_index_slot),
    .spill_done      (spill_index_done),
    .refill_valid    (refill_index_valid),
    .refill_ready    (refill_index_ready),
    .refill_word     (refill_index_word),
    .refill_slot     (refill_index_slot),
    .refill_tag      (refill_index_tag),
    .refill_done     (refill_index_done),
    .refill_done_tag (refill_index_done_tag),
    .refill_done_set (refill_index_done_set),
    .write_busy      (write_busy),
    .spill_hold      (spill_hold),
    .rfl_clear_valid (rfl_clear_valid),
    .rfl_clear_flow  (rfl_clear_flow),
    .rfl_clear_done  (rfl_clear_done),
    .host_empty      (host_empty),
    .ram_ce          (index_ce),
    .ram_we          (index_we),
    .ram_addr        (index_addr),
    .ram_wdata       (index_wdata),
    .ram_rdata       (index_rdata)
  );

  raq_sram_256x64 u_spill_idx0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (index_ce[0]),
    .we      (index_we[0]),
    .addr    (index_addr[0]),
    .wdata   (index_wdata),
    .rdata   (index_rdata[0])
  );

  raq_sram_256x64 u_spill_idx1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (index_ce[1]),
    .we      (index_we[1]),
    .addr    (index_addr[1]),
    .wdata   (index_wdata),
    .rdata   (index_rdata[1])
  );

  // Register path
  raq_ahb_slave u_ahb_slave (
    .clk           (clk_fab),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .access_start  (ahb_access_start),
    .access_write  (ahb_access_write),
    .access_addr   (ahb_access_addr),
    .access_wdata  (ahb_access_wdata),
    .access_done   (ahb_access_done),
    .access_error  (ahb_access_error),
    .access_rdata  (ahb_access_rdata)
  );

  raq_reg_bridge u_reg_bridge (
    .clk_fab     (clk_fab),
    .fab_rst_n   (fab_rst_n),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .fab_start   (ahb_access_start),
    .fab_write   (ahb_access_write),
    .fab_addr    (ahb_access_addr),
    .fab_wdata   (ahb_access_wdata),
    .fab_done    (ahb_access_done),
    .fab_error   (ahb_access_error),
    .fab_rdata   (ahb_access_rdata),
    .core_access (reg_access),
    .core_write  (reg_access_write),
    .core_addr   (reg_access_addr),
    .core_wdata  (reg_access_wdata),
    .core_rdata  (reg_access_rdata),
    .core_error  (reg_access_error)
  );

  raq_regs u_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .access               (reg_access),
    .access_write         (reg_access_write),
    .access_addr          (reg_access_addr),
    .access_wdata         (reg_access_wdata),
    .access_rdata         (reg_access_rdata),
    .access_error         (reg_access_error),
    .reg_init_done        (reg_init_done),
    .reg_idle             (reg_idle & host_empty),
    .reg_req_valid        (reg_req_valid),
    .reg_req_op           (reg_req_op),
    .reg_req_flow         (reg_req_flow),
    .reg_req_seq          (reg_req_seq),
    .reg_rsp_valid        (reg_rsp_valid),
    .reg_rsp_data         (reg_rsp_data),
    .cfg_spill_en         (cfg_spill_en),
    .cfg_low_wm           (cfg_low_wm),
    .cfg_high_wm          (cfg_high_wm),
    .evt_seg_in           (evt_seg_in),
    .evt_seg_out          (evt_seg_out),
    .evt_drop_late        (evt_drop_late),
    .evt_drop_dup         (evt_drop_dup),
    .evt_drop_win         (evt_drop_win),
    .evt_drop_full        (evt_drop_full),
    .evt_drop_fmt         (evt_drop_fmt),
    .evt_spill            (evt_spill),
    .evt_refill           (evt_refill),
    .evt_err              (evt_err),
    .evt_axi_err_write    (evt_axi_err_write),
    .evt_axi_err_read     (evt_axi_err_read),
    .ingress_open         (ingress_open),
    .spill_base           (spill_base),
    .spill_base_upper_inc (spill_base_upper_inc),
    .awcache              (awcache),
    .arcache              (arcache),
    .awprot               (awprot),
    .arprot               (arprot)
  );

  // Slices
  raq_slice u_slice0 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .sin_valid       (sin_valid[0]),
    .sin_ready       (sin_ready[0]),
    .sin_data        (sin_data),
    .sin_sop         (sin_sop),
    .sin_eop         (sin_eop),
    .sin_flow        (sin_flow),
    .sin_seq         (sin_seq),
    .sin_bytes       (sin_bytes),
    .sout_valid      (sout_valid[0]),
    .sout_ready      (sout_ready[0]),
    .sout_kind       (sout_kind[0]),
    .sout_data       (sout_data[0]),
    .sout_sop        (sout_sop[0]),
    .sout_eop        (sout_eop[0]),
    .sout_flow       (sout_flow[0]),
    .sout_seq        (sout_seq[0]),
    .sout_bytes      (sout_bytes[0]),
    .sout_entry      (sout_entry[0]),
    .rfl_req_valid   (rfl_req_valid[0]),
    .rfl_req_ready   (rfl_req_ready[0]),
    .rfl_req_flow    (rfl_req_flow[0]),
    .rfl_req_seq     (rfl_req_seq[0]),
    .rfl_ack_valid   (rfl_ack_valid[0]),
    .rfl_ack_entry   (rfl_ack_entry),
    .rfl_clear_valid (rfl_clear_valid[0]),
    .rfl_clear_flow  (rfl_clear_flow[0]),
    .rfl_clear_done  (rfl_clear_done[0]),
    .reg_req_valid   (reg_req_valid[0]),
    .reg_req_op      (reg_req_op),
    .reg_req_flow    (reg_req_flow),
    .reg_req_seq     (reg_req_seq),
    .reg_rsp_valid   (reg_rsp_valid[0]),
    .reg_rsp_data    (reg_rsp_data[0]),
    .reg_init_done   (reg_init_done[0]),
    .reg_idle        (reg_idle[0]),
    .cfg_spill_en    (cfg_spill_en),
    .cfg_low_wm      (cfg_low_wm),
    .cfg_high_wm     (cfg_high_wm),
    .evt_seg_in      (evt_seg_in[0]),
    .evt_seg_out     (evt_seg_out[0]),
    .evt_drop_late   (evt_drop_late[0]),
    .evt_drop_dup    (evt_drop_dup[0]),
    .evt_drop_win    (evt_drop_win[0]),
    .evt_drop_full   (evt_drop_full[0]),
    .evt_drop_fmt    (evt_drop_fmt[0]),
    .evt_spill       (evt_spill[0])
  );

  raq_slice u_slice1 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .sin_valid       (sin_valid[1]),
    .sin_ready       (sin_ready[1]),
    .sin_data        (sin_data),
    .sin_sop         (sin_sop),
    .sin_eop         (sin_eop),
    .sin_flow        (sin_flow),
    .sin_seq         (sin_seq),
    .sin_bytes       (sin_bytes),
    .sout_valid      (sout_valid[1]),
    .sout_ready      (sout_ready[1]),
    .sout_kind       (sout_kind[1]),
    .sout_data       (sout_data[1]),
    .sout_sop        (sout_sop[1]),
    .sout_eop        (sout_eop[1]),
    .sout_flow       (sout_flow[1]),
    .sout_seq        (sout_seq[1]),
    .sout_bytes      (sout_bytes[1]),
    .sout_entry      (sout_entry[1]),
    .rfl_req_valid   (rfl_req_valid[1]),
    .rfl_req_ready   (rfl_req_ready[1]),
    .rfl_req_flow    (rfl_req_flow[1]),
    .rfl_req_seq     (rfl_req_seq[1]),
    .rfl_ack_valid   (rfl_ack_valid[1]),
    .rfl_ack_entry   (rfl_ack_entry),
    .rfl_clear_valid (rfl_clear_valid[1]),
    .rfl_clear_flow  (rfl_clear_flow[1]),
    .rfl_clear_done  (rfl_clear_done[1]),
    .reg_req_valid   (reg_req_valid[1]),
    .reg_req_op      (reg_req_op),
    .reg_req_flow    (reg_req_flow),
    .reg_req_seq     (reg_req_seq),
    .reg_rsp_valid   (reg_rsp_valid[1]),
    .reg_rsp_data    (reg_rsp_data[1]),
    .reg_init_done   (reg_init_done[1]),
    .reg_idle        (reg_idle[1]),
    .cfg_spill_en    (cfg_spill_en),
    .cfg_low_wm      (cfg_low_wm),
    .cfg_high_wm     (cfg_high_wm),
    .evt_seg_in      (evt_seg_in[1]),
    .evt_seg_out     (evt_seg_out[1]),
    .evt_drop_late   (evt_drop_late[1]),
    .evt_drop_dup    (evt_drop_dup[1]),
    .evt_drop_win    (evt_drop_win[1]),
    .evt_drop_full   (evt_drop_full[1]),
    .evt_drop_fmt    (evt_drop_fmt[1]),
    .evt_spill       (evt_spill[1])
  );

  raq_slice u_slice2 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .sin_valid       (sin_valid[2]),
    .sin_ready       (sin_ready[2]),
    .sin_data        (sin_data),
    .sin_sop         (sin_sop),
    .sin_eop         (sin_eop),
    .sin_flow        (sin_flow),
    .sin_seq         (sin_seq),
    .sin_bytes       (sin_bytes),
    .sout_valid      (sout_valid[2]),
    .sout_ready      (sout_ready[2]),
    .sout_kind       (sout_kind[2]),
    .sout_data       (sout_data[2]),
    .sout_sop        (sout_sop[2]),
    .sout_eop        (sout_eop[2]),
    .sout_flow       (sout_flow[2]),
    .sout_seq        (sout_seq[2]),
    .sout_bytes      (sout_bytes[2]),
    .sout_entry      (sout_entry[2]),
    .rfl_req_valid   (rfl_req_valid[2]),
    .rfl_req_ready   (rfl_req_ready[2]),
    .rfl_req_flow    (rfl_req_flow[2]),
    .rfl_req_seq     (rfl_req_seq[2]),
    .rfl_ack_valid   (rfl_ack_valid[2]),
    .rfl_ack_entry   (rfl_ack_entry),
    .rfl_clear_valid (rfl_clear_valid[2]),
    .rfl_clear_flow  (rfl_clear_flow[2]),
    .rfl_clear_done  (rfl_clear_done[2]),
    .reg_req_valid   (reg_req_valid[2]),
    .reg_req_op      (reg_req_op),
    .reg_req_flow    (reg_req_flow),
    .reg_req_seq     (reg_req_seq),
    .reg_rsp_valid   (reg_rsp_valid[2]),
    .reg_rsp_data    (reg_rsp_data[2]),
    .reg_init_done   (reg_init_done[2]),
    .reg_idle        (reg_idle[2]),
    .cfg_spill_en    (cfg_spill_en),
    .cfg_low_wm      (cfg_low_wm),
    .cfg_high_wm     (cfg_high_wm),
    .evt_seg_in      (evt_seg_in[2]),
    .evt_seg_out     (evt_seg_out[2]),
    .evt_drop_late   (evt_drop_late[2]),
    .evt_drop_dup    (evt_drop_dup[2]),
    .evt_drop_win    (evt_drop_win[2]),
    .evt_drop_full   (evt_drop_full[2]),
    .evt_drop_fmt    (evt_drop_fmt[2]),
    .evt_spill       (evt_spill[2])
  );

  raq_slice u_slice3 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .sin_valid       (sin_valid[3]),
    .sin_ready       (sin_ready[3]),
    .sin_data        (sin_data),
    .sin_sop         (sin_sop),
    .sin_eop         (sin_eop),
    .sin_flow        (sin_flow),
    .sin_seq         (sin_seq),
    .sin_bytes       (sin_bytes),
    .sout_valid      (sout_valid[3]),
    .sout_ready      (sout_ready[3]),
    .sout_kind       (sout_kind[3]),
    .sout_data       (sout_data[3]),
    .sout_sop        (sout_sop[3]),
    .sout_eop        (sout_eop[3]),
    .sout_flow       (sout_flow[3]),
    .sout_seq        (sout_seq[3]),
    .sout_bytes      (sout_bytes[3]),
    .sout_entry      (sout_entry[3]),
    .rfl_req_valid   (rfl_req_valid[3]),
    .rfl_req_ready   (rfl_req_ready[3]),
    .rfl_req_flow    (rfl_req_flow[3]),
    .rfl_req_seq     (rfl_req_seq[3]),
    .rfl_ack_valid   (rfl_ack_valid[3]),
    .rfl_ack_entry   (rfl_ack_entry),
    .rfl_clear_valid (rfl_clear_valid[3]),
    .rfl_clear_flow  (rfl_clear_flow[3]),
    .rfl_clear_done  (rfl_clear_done[3]),
    .reg_req_valid   (reg_req_valid[3]),
    .reg_req_op      (reg_req_op),
    .reg_req_flow    (reg_req_flow),
    .reg_req_seq     (reg_req_seq),
    .reg_rsp_valid   (reg_rsp_valid[3]),
    .reg_rsp_data    (reg_rsp_data[3]),
    .reg_init_done   (reg_init_done[3]),
    .reg_idle        (reg_idle[3]),
    .cfg_spill_en    (cfg_spill_en),
    .cfg_low_wm      (cfg_low_wm),
    .cfg_high_wm     (cfg_high_wm),
    .evt_seg_in      (evt_seg_in[3]),
    .evt_seg_out     (evt_seg_out[3]),
    .evt_drop_late   (evt_drop_late[3]),
    .evt_drop_dup    (evt_drop_dup[3]),
    .evt_drop_win    (evt_drop_win[3]),
    .evt_drop_full   (evt_drop_full[3]),
    .evt_drop_fmt    (evt_drop_fmt[3]),
    .evt_spill       (evt_spill[3])
  );

endmodule
