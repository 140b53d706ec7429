// ============================================================================
// bvh_encoder.sv
// Top level of the BVH node encoder
// ============================================================================

module bvh_encoder
  import bvh_pkg::*;
(
  // Clocks and resets
  input  logic                      core_clk,
  input  logic                      reg_clk,
  input  logic                      core_rst_n,
  input  logic                      reg_rst_n,

  // Build-unit input
  input  logic                      bu_valid,
  output logic                      bu_ready,
  input  logic                      bu_last,
  input  logic [BEAT_BITS-1:0]      bu_data,

  // L2 write output
  output logic                      l2_valid,
  input  logic                      l2_ready,
  output logic [47:6]               l2_addr,
  output logic [BEAT_BITS-1:0]      l2_data,

  // Register port
  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [9:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic reg_rst;

  rst_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  rst_sync u_reg_rst (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (reg_rst)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input distributor
  // --------------------------------------------------------------------------

  logic [LANES-1:0]     lane_enable;
  logic [2:0]           block_format;
  logic                 treelet_event;
  logic                 error_event;
  logic                 hunting;
  logic [LANES-1:0]     slot_freed;
  logic [LANES-1:0]     lane_in_valid;
  logic [LANES-1:0]     lane_in_last;
  logic [LANES-1:0]     lane_in_good;
  logic [2:0]           lane_in_format [LANES];
  logic [BEAT_BITS-1:0] lane_in_data [LANES];

  in_dist u_in_dist (
    .clk           (core_clk),
    .rst           (core_rst),
    .bu_valid      (bu_valid),
    .bu_ready      (bu_ready),
    .bu_last       (bu_last),
    .bu_data       (bu_data),
    .lane_enable   (lane_enable),
    .block_format  (block_format),
    .treelet_event (treelet_event),
    .error_event   (error_event),
    .hunting       (hunting),
    .slot_freed    (slot_freed),
    .lane_valid    (lane_in_valid),
    .lane_last     (lane_in_last),
    .lane_good     (lane_in_good),
    .lane_format   (lane_in_format),
    .lane_data     (lane_in_data)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]          lane_busy;
  logic [LANES-1:0]          lane_error;
  logic [LANES-1:0]          rec_valid;
  logic [LANES-1:0]          rec_ready;
  logic [BEAT_BITS-1:0]      rec_data [LANES];
  logic [BEAT_ADDR_BITS-1:0] rec_addr [LANES];
  logic [LANES-1:0]          rec_kind;
  logic [LANES-1:0]          rec_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_in_valid[lane] | lane_busy[lane]),
      .test_enable (scan_en),
      .rst         (core_rst),
      .gated_clk   (lane_clk)
    );

    enc_lane u_lane (
      .clk        (lane_clk),
      .rst        (core_rst),
      .in_valid   (lane_in_valid[lane]),
      .in_data    (lane_in_data[lane]),
      .in_last    (lane_in_last[lane]),
      .in_good    (lane_in_good[lane]),
      .in_format  (lane_in_format[lane]),
      .slot_freed (slot_freed[lane]),
      .lane_busy  (lane_busy[lane]),
      .lane_error (lane_error[lane]),
      .rec_valid  (rec_valid[lane]),
      .rec_ready  (rec_ready[lane]),
      .rec_data   (rec_data[lane]),
      .rec_addr   (rec_addr[lane]),
      .rec_kind   (rec_kind[lane]),
      .rec_last   (rec_last[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Output arbiter
  // --------------------------------------------------------------------------

  logic arb_clk;
  logic arb_busy;
  logic node_event;
  logic block_event;
  logic stall_event;
  logic fifo_busy;

  clock_gate u_arb_gate (
    .clk         (core_clk),
    .enable      ((rec_valid != '0) | arb_busy),
    .test_enable (scan_en),
    .rst         (core_rst),
    .gated_clk   (arb_clk)
  );

  out_arb u_out_arb (
    .clk         (arb_clk),
    .rst         (core_rst),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_addr    (rec_addr),
    .rec_kind    (rec_kind),
    .rec_last    (rec_last),
    .l2_valid    (l2_valid),
    .l2_ready    (l2_ready),
    .l2_addr     (l2_addr),
    .l2_data     (l2_data),
    .node_event  (node_event),
    .block_event (block_event),
    .stall_event (stall_event),
    .fifo_busy   (fifo_busy),
    .busy        (arb_busy)
  );

  // --------------------------------------------------------------------------
  // Register port and registers
  // --------------------------------------------------------------------------

  logic        bridge_req;
  logic        bridge_we;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  reg_if u_reg_if (
    .clk          (reg_clk),
    .rst          (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata)
  );

  csr u_csr (
    .clk           (core_clk),
    .rst           (core_rst),
    .bridge_req    (bridge_req),
    .bridge_we     (bridge_we),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .lane_enable   (lane_enable),
    .block_format  (block_format),
    .treelet_event (treelet_event),
    .error_event   (error_event),
    .lane_error    (lane_error),
    .node_event    (node_event),
    .block_event   (block_event),
    .stall_event   (stall_event),
    .lane_busy     (lane_busy),
    .fifo_busy     (fifo_busy),
    .hunting       (hunting)
  );

endmodule
