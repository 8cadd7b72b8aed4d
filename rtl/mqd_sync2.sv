// ----------------------------------------------------------------------------
// mqd_sync2.sv  Two-flop level synchronizer
// ----------------------------------------------------------------------------

module mqd_sync2 (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else begin
      meta <= d;
      q    <= meta;
    end
  end

endmodule
