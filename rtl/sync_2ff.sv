// ============================================================================
// sync_2ff.sv
// Two-flop synchronizer for signals from another clock
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_0;
  logic [WIDTH-1:0] stage_1;

  always_ff @(posedge clk) begin
    stage_0 <= d;
    stage_1 <= stage_0;
  end

  assign q = stage_1;

endmodule
