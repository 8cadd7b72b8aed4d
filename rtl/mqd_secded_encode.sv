// ----------------------------------------------------------------------------
// mqd_secded_encode.sv  SEC-DED check bits of a quote record
// ----------------------------------------------------------------------------

module mqd_secded_encode (
  input  logic [119:0] data,
  output logic [7:0]   check
);

  // Hsiao code. The data columns are every 8-bit pattern of weight 3, 5 and
  // 7 in ascending order, so each check bit covers 63 data bits and the
  // all-zero word is a code word.
  function automatic logic [7:0][119:0] rows();
    int count;
    int weight;
    count = 0;
    rows  = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target) begin
          for (int row = 0; row < 8; row++) begin
            rows[row][count] = value[row];
          end
          count++;
        end
      end
    end
  endfunction

  localparam logic [7:0][119:0] ROW = rows();

  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check[row] = ^(data & ROW[row]);
  end

endmodule
