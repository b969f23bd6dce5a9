// Sizes and codes shared by the slices and the top
package raq_pkg;

  // Reassembly window in segments per flow (32 to 64)
  localparam int WINDOW = 64;
  localparam int SLOT_BITS = $clog2(WINDOW);

  localparam int SLICES = 4;
  localparam int LOCAL_FLOWS = 128;
  localparam int LOCAL_FLOW_BITS = 7;
  localparam int FLOW_BITS = 9;
  localparam int SEQ_BITS = 24;
  localparam int BYTES_BITS = 9;
  localparam int LINE_BITS = 256;
  localparam int MAX_LINES = 8;

  // Line pairs and segment index entries per slice
  localparam int PAIRS = 128;
  localparam int PAIR_BITS = 7;
  localparam int RESERVE_PAIRS = 4;

  // Slice output line kinds
  localparam logic [1:0] KIND_DRAIN = 2'd0;
  localparam logic [1:0] KIND_SPILL = 2'd1;
  localparam logic [1:0] KIND_PLACEHOLDER = 2'd2;

  // Flow command operations
  localparam logic [1:0] OP_STATUS = 2'd0;
  localparam logic [1:0] OP_REARM = 2'd1;

endpackage
