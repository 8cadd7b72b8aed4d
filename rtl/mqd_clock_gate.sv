// ----------------------------------------------------------------------------
// mqd_clock_gate.sv  Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module mqd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's latch-based gate is instantiated so that netlist and RTL
  // simulation see the same latch behaviour at the clock edge.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
