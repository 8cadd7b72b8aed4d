// ----------------------------------------------------------------------------
// mqd_passthru.sv  Two-stage pass-through of the execution-report bus
// ----------------------------------------------------------------------------

module mqd_passthru (
  input  logic         clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  // Neither reset nor gated: the bus is not interpreted and its latency is
  // fixed at two cycles from the first edge after power-up.
  logic [287:0] north;
  logic [287:0] south;

  always_ff @(posedge clk) begin
    north <= pt_in;
    south <= north;
  end

  assign pt_out = south;

endmodule
