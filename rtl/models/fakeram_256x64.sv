// ----------------------------------------------------------------------------
// fakeram_256x64.sv  Behavioural model of the 256x64 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Read data is the old word on a write, and unknown after an idle cycle,
  // as in the kit's view of the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
