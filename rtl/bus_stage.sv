// ============================================================================
// bus_stage.sv
// One register stage of the distribution bus
// ============================================================================

module bus_stage
  import bvh_pkg::*;
#(
  parameter int LANE_COUNT = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANE_COUNT-1:0] in_valid,
  input  logic                  in_last,
  input  logic                  in_good,
  input  logic [2:0]            in_format,
  input  logic [BEAT_BITS-1:0]  in_data,
  output logic [LANE_COUNT-1:0] out_valid,
  output logic                  out_last,
  output logic                  out_good,
  output logic [2:0]            out_format,
  output logic [BEAT_BITS-1:0]  out_data
);

  // Valid of each lane still ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  // Beat and sideband
  always_ff @(posedge clk) begin
    out_last   <= in_last;
    out_good   <= in_good;
    out_format <= in_format;
    out_data   <= in_data;
  end

endmodule
