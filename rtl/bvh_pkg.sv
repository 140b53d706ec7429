// ============================================================================
// bvh_pkg.sv
// Encoder parameters, beat fields and record layout
// ============================================================================

package bvh_pkg;

  // Sizing
  localparam int LANES          = 2;
  localparam int BEAT_BITS      = 512;
  localparam int RECORD_BITS    = 1024;
  localparam int ADDR_BITS      = 41;   // record address [47:7]
  localparam int BEAT_ADDR_BITS = 42;   // beat address [47:6]
  localparam int MAX_NODES      = 32;
  localparam int MAX_TRIANGLES  = 128;
  localparam int SCAN_CHAINS    = 16;

  // Distribution bus stage that feeds each lane. The bus passes the lanes in
  // lane order, so the entries never decrease. Lane 1 sits in the far arm
  // past the notch, two stages along the bus.
  localparam int BUS_TAP [5] = '{1, 2, 3, 3, 3};

  // Beat type codes
  localparam logic [1:0] BEAT_RESERVED = 2'b00;
  localparam logic [1:0] BEAT_HEADER   = 2'b01;
  localparam logic [1:0] BEAT_NODE     = 2'b10;
  localparam logic [1:0] BEAT_TRIANGLE = 2'b11;

  // Child reference kinds
  localparam logic [1:0] CHILD_INTERNAL = 2'b00;
  localparam logic [1:0] CHILD_LEAF     = 2'b01;
  localparam logic [1:0] CHILD_LINK     = 2'b10;
  localparam logic [1:0] CHILD_INVALID  = 2'b11;

  // Header beat fields
  localparam int HEADER_NODES_LSB     = 0;    // [5:0]
  localparam int HEADER_TRIANGLES_LSB = 8;    // [15:8]
  localparam int HEADER_NODE_BASE_LSB = 64;   // [104:64]
  localparam int HEADER_LEAF_BASE_LSB = 128;  // [168:128]

  // Node beat fields
  localparam int BOX_BITS        = 192;
  localparam int REFERENCE_BITS  = 43;
  localparam int NODE_BOX0_LSB   = 0;
  localparam int NODE_BOX1_LSB   = 192;
  localparam int NODE_REF0_LSB   = 384;
  localparam int NODE_REF1_LSB   = 427;

  // Triangle beat fields
  localparam int TRIANGLE_BITS   = 320;       // three vertices and the primitive ID
  localparam int VERTEX_BITS     = 96;

  // Register addresses
  localparam logic [9:0] REG_LANE_COUNT    = 10'h000;
  localparam logic [9:0] REG_LANE_ENABLE   = 10'h001;
  localparam logic [9:0] REG_BLOCK_FORMAT  = 10'h002;
  localparam logic [9:0] REG_STATUS        = 10'h003;
  localparam logic [9:0] REG_TREELET_COUNT = 10'h004;
  localparam logic [9:0] REG_NODE_COUNT    = 10'h005;
  localparam logic [9:0] REG_BLOCK_COUNT   = 10'h006;
  localparam logic [9:0] REG_ERROR_COUNT   = 10'h007;
  localparam logic [9:0] REG_STALL_COUNT   = 10'h008;

endpackage
