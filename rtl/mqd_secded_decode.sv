// ----------------------------------------------------------------------------
// mqd_secded_decode.sv  SEC-DED check and correction of a quote record
// ----------------------------------------------------------------------------

module mqd_secded_decode (
  input  logic [127:0] code,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // Same column order as mqd_secded_encode
  function automatic logic [119:0][7:0] columns();
    int count;
    int weight;
    count   = 0;
    columns = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target) begin
          columns[count] = value[7:0];
          count++;
        end
      end
    end
  endfunction

  localparam logic [119:0][7:0] COLUMN = columns();

  logic [7:0] recomputed;
  logic [7:0] syndrome;

  mqd_secded_encode u_encode (
    .data  (code[119:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ code[127:120];

  // Every odd syndrome names exactly one bit. A check-bit error leaves the
  // data as it is.
  for (genvar i = 0; i < 120; i++) begin : g_correct
    assign data[i] = code[i] ^ (syndrome == COLUMN[i]);
  end

  assign corrected     = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
