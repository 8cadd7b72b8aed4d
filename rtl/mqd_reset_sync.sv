// ----------------------------------------------------------------------------
// mqd_reset_sync.sv  Reset synchronizer with synchronous assertion
// ----------------------------------------------------------------------------

module mqd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic clear
);

  logic [1:0] meta_n;
  logic [1:0] retime;

  // Asynchronous stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_n <= 2'b00;
    end else begin
      meta_n <= {meta_n[0], 1'b1};
    end
  end

  // Two plain stages so that assertion also reaches every register at one
  // clock edge. The asynchronous stages alone would clear some bits of a
  // register ahead of others within a cycle.
  always_ff @(posedge clk) begin
    retime <= {retime[0], ~meta_n[1]};
  end

  assign reset = retime[1];

  // Low from the asynchronous assertion until the retimed reset has been
  // released, to hold off a port while its logic is about to be reset
  assign clear = meta_n[1] & ~retime[0] & ~retime[1];

endmodule
