// ============================================================================
// clock_gate.sv
// Integrated clock gate with reset and test enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gated_clk
);

  logic cell_enable;

  // The gate stays open during reset so that the synchronous reset reaches
  // every flop behind it.
  assign cell_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // Open during reset
  always @(posedge clk) begin
    if (rst) begin
      assert (cell_enable);
    end
  end

endmodule
