// ----------------------------------------------------------------------------
// mqd_scale.sv  Delta times tick, band and size checks
// ----------------------------------------------------------------------------

module mqd_scale (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        first_valid,
  input  logic        second_valid,
  input  logic        opening,
  input  logic [31:0] bid_delta,
  input  logic [31:0] ask_delta,
  input  logic [31:0] bid_size,
  input  logic [31:0] ask_size,
  input  logic [15:0] tick,
  input  logic [15:0] band,
  input  logic [23:0] max_size,
  input  logic        enable,
  output logic [47:0] bid_product,
  output logic [47:0] ask_product,
  output logic [33:0] bid_less_one,
  output logic [33:0] ask_less_one,
  output logic [47:0] spread,
  output logic        disabled,
  output logic        band_fail,
  output logic        size_fail
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Carry of a 3:2 compressor, already weighted
  function automatic logic [47:0] majority(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    majority = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sum and weighted carry of a 3:2 compressor
  function automatic logic [1:0][47:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = majority(a, b, c);
  endfunction

  // Sixteen sign-extended multiples of the delta reduced to a sum and a
  // carry by six levels of 3:2 compressors. The final add is in the second
  // stage.
  function automatic logic [1:0][47:0] reduce(input logic [31:0] delta, input logic [15:0] multiplier);
    logic [15:0][47:0] level0;
    logic [10:0][47:0] level1;
    logic [7:0][47:0]  level2;
    logic [5:0][47:0]  level3;
    logic [3:0][47:0]  level4;
    logic [2:0][47:0]  level5;
    for (int i = 0; i < 16; i++) begin
      level0[i] = ({{16{delta[31]}}, delta} << i) & {48{multiplier[i]}};
    end
    for (int g = 0; g < 5; g++) begin
      level1[2*g +: 2] = compress(level0[3*g], level0[3*g+1], level0[3*g+2]);
    end
    level1[10] = level0[15];
    for (int g = 0; g < 3; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[7:6] = level1[10:9];
    for (int g = 0; g < 2; g++) begin
      level3[2*g +: 2] = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[5:4] = level2[7:6];
    for (int g = 0; g < 2; g++) begin
      level4[2*g +: 2] = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];
    reduce      = compress(level5[0], level5[1], level5[2]);
  endfunction

  // Magnitude above the band, without forming the magnitude
  function automatic logic above_band(input logic [31:0] delta, input logic [15:0] limit);
    logic [32:0] value;
    logic [32:0] bound;
    value      = {delta[31], delta};
    bound      = {17'd0, limit};
    above_band = ($signed(value) > $signed(bound)) | ($signed(value) < -$signed(bound));
  endfunction

  function automatic logic above_size(input logic [31:0] size, input logic [23:0] maximum);
    above_size = (size[31:24] != 8'd0) | (size[23:0] > maximum);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  logic             first_clk;
  logic [1:0][47:0] bid_partial;
  logic [1:0][47:0] ask_partial;
  logic             first_disabled;
  logic             first_band;
  logic             first_size;

  mqd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    bid_partial    <= reduce(bid_delta, tick);
    ask_partial    <= reduce(ask_delta, tick);
    first_disabled <= ~enable;
    first_band     <= ~opening & (above_band(bid_delta, band) | above_band(ask_delta, band));
    first_size     <= above_size(bid_size, max_size) | above_size(ask_size, max_size);
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  // Besides the products, the loop operands that depend on them alone are
  // formed here from the carry-save pairs: each product less one, and the
  // bid product less the ask product plus one. The constant 3 of the last
  // goes into the free low bits of the carry vectors. It needs 49 bits in
  // general, but it is only used when both products are valid prices.
  logic [1:0][47:0] bid_decrement;
  logic [1:0][47:0] ask_decrement;
  logic [1:0][47:0] spread_first;
  logic [1:0][47:0] spread_second;

  always_comb begin
    bid_decrement = compress(bid_partial[0], bid_partial[1], '1);
    ask_decrement = compress(ask_partial[0], ask_partial[1], '1);
    spread_first  = compress(bid_partial[0], bid_partial[1] | 48'd1, ~ask_partial[0]);
    spread_second = compress(spread_first[0], spread_first[1] | 48'd1, ~ask_partial[1]);
  end

  logic second_clk;

  mqd_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    bid_product  <= bid_partial[0] + bid_partial[1];
    ask_product  <= ask_partial[0] + ask_partial[1];
    bid_less_one <= bid_decrement[0][33:0] + bid_decrement[1][33:0];
    ask_less_one <= ask_decrement[0][33:0] + ask_decrement[1][33:0];
    spread       <= spread_second[0] + (spread_second[1] | 48'd1);
    disabled     <= first_disabled;
    band_fail    <= first_band;
    size_fail    <= first_size;
  end

endmodule
