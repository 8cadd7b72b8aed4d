// ----------------------------------------------------------------------------
// quote_store_tb.sv  Quote store error injection and write-back
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module quote_store_tb;

  import mqd_pkg::*;

  localparam int LANES = 2;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic                               sweep_active = 1'b0;
  logic [7:0]                         sweep_row = '0;
  logic [LANES-1:0]                   issue_valid = '0;
  entry_t [LANES-1:0]                 issue_entry = '0;
  limits_t [LANES-1:0]                issue_limits = '0;
  logic [LANES-1:0][WINDOW*LANES-1:0] issue_forward = '0;
  logic                               issue_descriptor_valid = 1'b0;
  descriptor_t                        issue_descriptor = '0;
  logic [63:0]                        issue_expected = '0;
  logic [LANES-1:0]                   result_valid;
  expanded_t [LANES-1:0]              result_entry;
  logic                               result_descriptor_valid;
  logic [255:0]                       result_descriptor;
  logic [1:0]                         event_accepted;
  logic [1:0]                         event_rejected;
  logic [1:0]                         event_corrected;
  logic [1:0]                         event_uncorrectable;

  mqd_apply #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .*
  );

  // --------------------------------------------------------------------------
  // Reference code
  // --------------------------------------------------------------------------

  // Written from the code definition, not from the RTL: columns of weight 3,
  // 5 and 7 in ascending order, check bits 127:120
  function automatic logic [7:0] check_bits(input logic [119:0] data);
    int count;
    int weight;
    count      = 0;
    check_bits = '0;
    for (int target = 3; target <= 7; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target) begin
          if (data[count]) begin
            check_bits ^= value[7:0];
          end
          count++;
        end
      end
    end
  endfunction

  function automatic logic [127:0] code_word(input quote_t quote);
    code_word = {check_bits(quote[119:0]), quote[119:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  function automatic logic [127:0] peek(input logic [SERIES_BITS-1:0] series);
    logic [7:0] row;
    row = series[10:3];
    case (series[2:0])
      3'd0:    peek = dut.u_store.g_bank[0].u_bank.u_macro.memory[row];
      3'd1:    peek = dut.u_store.g_bank[1].u_bank.u_macro.memory[row];
      3'd2:    peek = dut.u_store.g_bank[2].u_bank.u_macro.memory[row];
      3'd3:    peek = dut.u_store.g_bank[3].u_bank.u_macro.memory[row];
      3'd4:    peek = dut.u_store.g_bank[4].u_bank.u_macro.memory[row];
      3'd5:    peek = dut.u_store.g_bank[5].u_bank.u_macro.memory[row];
      3'd6:    peek = dut.u_store.g_bank[6].u_bank.u_macro.memory[row];
      default: peek = dut.u_store.g_bank[7].u_bank.u_macro.memory[row];
    endcase
  endfunction

  // Errors are injected by flipping bits of the model's storage between
  // clock edges, as a particle strike on the array would.
  task automatic flip(input logic [SERIES_BITS-1:0] series, input logic [127:0] mask);
    logic [7:0] row;
    row = series[10:3];
    @(negedge clk);
    case (series[2:0])
      3'd0:    dut.u_store.g_bank[0].u_bank.u_macro.memory[row] ^= mask;
      3'd1:    dut.u_store.g_bank[1].u_bank.u_macro.memory[row] ^= mask;
      3'd2:    dut.u_store.g_bank[2].u_bank.u_macro.memory[row] ^= mask;
      3'd3:    dut.u_store.g_bank[3].u_bank.u_macro.memory[row] ^= mask;
      3'd4:    dut.u_store.g_bank[4].u_bank.u_macro.memory[row] ^= mask;
      3'd5:    dut.u_store.g_bank[5].u_bank.u_macro.memory[row] ^= mask;
      3'd6:    dut.u_store.g_bank[6].u_bank.u_macro.memory[row] ^= mask;
      default: dut.u_store.g_bank[7].u_bank.u_macro.memory[row] ^= mask;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Results and events
  // --------------------------------------------------------------------------

  expanded_t results [$];
  int        accepted_count;
  int        rejected_count;
  int        corrected_count;
  int        uncorrectable_count;
  int        failures;
  int        checks;

  always @(posedge clk) begin
    if (reset) begin
      accepted_count      <= 0;
      rejected_count      <= 0;
      corrected_count     <= 0;
      uncorrectable_count <= 0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane]) begin
          results.push_back(result_entry[lane]);
        end
      end
      accepted_count      <= accepted_count + int'(event_accepted);
      rejected_count      <= rejected_count + int'(event_rejected);
      corrected_count     <= corrected_count + int'(event_corrected);
      uncorrectable_count <= uncorrectable_count + int'(event_uncorrectable);
    end
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  localparam logic [15:0] TICK = 16'd5;

  function automatic limits_t class_limits(input logic enable);
    class_limits          = '0;
    class_limits.enable   = enable;
    class_limits.max_size = 24'd1000;
    class_limits.band     = 16'd100;
    class_limits.tick     = TICK;
  endfunction

  function automatic entry_t make_entry(input logic [SERIES_BITS-1:0] series, input logic opening,
                                        input int bid, input int ask, input int bid_size, input int ask_size);
    make_entry           = '0;
    make_entry.series    = series;
    make_entry.opening   = opening;
    make_entry.last      = 1'b1;
    make_entry.bid_delta = 32'(bid);
    make_entry.ask_delta = 32'(ask);
    make_entry.bid_size  = 32'(bid_size);
    make_entry.ask_size  = 32'(ask_size);
  endfunction

  function automatic quote_t make_quote(input int bid, input int ask, input int bid_size, input int ask_size);
    make_quote          = '0;
    make_quote.quoted   = 1'b1;
    make_quote.bid      = 32'(bid);
    make_quote.ask      = 32'(ask);
    make_quote.bid_size = 24'(bid_size);
    make_quote.ask_size = 24'(ask_size);
  endfunction

  // One issue cycle with up to one entry per lane. The forward select names
  // the entry whose result is the base: age 0 is the previous issue cycle.
  // Inputs change on the falling edge, clear of the edge that samples them.
  task automatic issue(input logic [LANES-1:0] valid, input entry_t entry_0, input entry_t entry_1,
                       input logic [LANES-1:0] enable,
                       input logic [WINDOW*LANES-1:0] forward_0, input logic [WINDOW*LANES-1:0] forward_1);
    @(negedge clk);
    issue_valid   <= valid;
    issue_entry   <= {entry_1, entry_0};
    issue_limits  <= {class_limits(enable[1]), class_limits(enable[0])};
    issue_forward <= {forward_1, forward_0};
  endtask

  task automatic idle();
    @(negedge clk);
    issue_valid <= '0;
  endtask

  task automatic issue_one(input entry_t entry, input logic enable, input logic [WINDOW*LANES-1:0] forward);
    issue(2'b01, entry, '0, {1'b1, enable}, forward, '0);
    idle();
  endtask

  task automatic issue_next(input entry_t entry, input logic [WINDOW*LANES-1:0] forward);
    issue(2'b01, entry, '0, 2'b11, forward, '0);
  endtask

  // Waits until the bank has been written and the result has left Q5
  task automatic settle();
    repeat (8) @(posedge clk);
  endtask

  task automatic expect_result(input logic [SERIES_BITS-1:0] series, input logic [2:0] status,
                               input quote_t quote, input string name);
    expanded_t result;
    check(results.size() != 0, {name, ": no result"});
    if (results.size() != 0) begin
      result = results.pop_front();
      check(result.valid && (result.series == series), {name, ": wrong series"});
      check(result.status == status, $sformatf("%s: status %0d, expected %0d", name, result.status, status));
      check({result.ask_size, result.bid_size, result.ask, result.bid} == quote[111:0],
            $sformatf("%s: record %h, expected %h", name, {result.ask_size, result.bid_size, result.ask, result.bid},
                      quote[111:0]));
    end
  endtask

  task automatic expect_stored(input logic [SERIES_BITS-1:0] series, input quote_t quote, input string name);
    check(peek(series) == code_word(quote),
          $sformatf("%s: bank holds %h, expected %h", name, peek(series), code_word(quote)));
  endtask

  // Opening quote at bid and ask ticks, accepted and stored
  task automatic open_quote(input logic [SERIES_BITS-1:0] series, input int bid, input int ask,
                            input int bid_size, input int ask_size);
    quote_t quote;
    quote = make_quote(bid * int'(TICK), ask * int'(TICK), bid_size, ask_size);
    issue_one(make_entry(series, 1'b1, bid, ask, bid_size, ask_size), 1'b1, '0);
    settle();
    expect_result(series, ST_ACCEPTED, quote, "open");
    expect_stored(series, quote, "open");
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  localparam logic [SERIES_BITS-1:0] SERIES = 11'd1234;
  localparam logic [SERIES_BITS-1:0] OTHER  = 11'd1235;

  task automatic sweep_case();
    int rows_bad;
    rows_bad = 0;
    for (int series = 0; series < 2048; series++) begin
      if (peek(SERIES_BITS'(series)) != '0) begin
        rows_bad++;
      end
    end
    check(rows_bad == 0, $sformatf("sweep left %0d rows not 'no quote'", rows_bad));
    check(check_bits('0) == 8'd0, "all-zero word is not a code word");
  endtask

  // Every single-bit position: a rejected entry writes the corrected record
  task automatic single_case();
    quote_t quote;
    int     corrected_before;
    open_quote(SERIES, 100, 110, 10, 20);
    quote            = make_quote(500, 550, 10, 20);
    corrected_before = corrected_count;
    for (int position = 0; position < 128; position++) begin
      flip(SERIES, 128'(1) << position);
      issue_one(make_entry(SERIES, 1'b0, 1, 1, 10, 20), 1'b0, '0);
      settle();
      expect_result(SERIES, ST_DISABLED, quote, $sformatf("single error at bit %0d", position));
      expect_stored(SERIES, quote, $sformatf("scrub of bit %0d", position));
    end
    check(corrected_count - corrected_before == 128,
          $sformatf("%0d corrections counted, expected 128", corrected_count - corrected_before));
  endtask

  // A corrected base is used for an accepted delta entry
  task automatic delta_case();
    quote_t quote;
    flip(SERIES, 128'(1) << 17);
    issue_one(make_entry(SERIES, 1'b0, 2, 3, 11, 21), 1'b1, '0);
    settle();
    quote = make_quote(510, 565, 11, 21);
    expect_result(SERIES, ST_ACCEPTED, quote, "delta on corrected base");
    expect_stored(SERIES, quote, "delta on corrected base");
  endtask

  // A double error rejects the entry and writes "no quote"
  task automatic double_case(input int first, input int second, input logic opening);
    int uncorrectable_before;
    open_quote(SERIES, 100, 110, 10, 20);
    uncorrectable_before = uncorrectable_count;
    flip(SERIES, (128'(1) << first) | (128'(1) << second));
    issue_one(make_entry(SERIES, opening, 1, 2, 10, 20), 1'b1, '0);
    settle();
    expect_result(SERIES, ST_UNCORRECTABLE, '0, $sformatf("double error at bits %0d and %0d", first, second));
    expect_stored(SERIES, '0, $sformatf("no quote after bits %0d and %0d", first, second));
    check(uncorrectable_count - uncorrectable_before == 1, "uncorrectable error not counted once");
  endtask

  // After a double error, later delta entries see "no quote", read from the
  // bank or forwarded from the entry in flight, and an opening entry restores
  // the series
  task automatic no_quote_case();
    open_quote(SERIES, 100, 110, 10, 20);
    flip(SERIES, (128'(1) << 3) | (128'(1) << 126));
    issue_next(make_entry(SERIES, 1'b0, 1, 1, 10, 20), '0);
    idle();
    issue_next(make_entry(SERIES, 1'b0, 1, 1, 10, 20), (WINDOW * LANES)'(1) << (1 * LANES + 0));
    issue_next(make_entry(SERIES, 1'b1, 200, 210, 12, 22), (WINDOW * LANES)'(1) << (0 * LANES + 0));
    idle();
    settle();
    expect_result(SERIES, ST_UNCORRECTABLE, '0, "read of a double error");
    expect_result(SERIES, ST_NO_QUOTE, '0, "delta forwarded from a lost base");
    expect_result(SERIES, ST_ACCEPTED, make_quote(1000, 1050, 12, 22), "opening after a lost base");
    expect_stored(SERIES, make_quote(1000, 1050, 12, 22), "opening after a lost base");
    flip(SERIES, (128'(1) << 40) | (128'(1) << 41));
    issue_one(make_entry(SERIES, 1'b0, 1, 1, 10, 20), 1'b1, '0);
    settle();
    issue_one(make_entry(SERIES, 1'b0, 1, 1, 10, 20), 1'b1, '0);
    settle();
    expect_result(SERIES, ST_UNCORRECTABLE, '0, "second double error");
    expect_result(SERIES, ST_NO_QUOTE, '0, "delta read from a 'no quote' row");
    expect_stored(SERIES, '0, "row stays 'no quote'");
  endtask

  // Both lanes reach every bank, and a same-cycle pair in two banks keeps
  // both results
  task automatic crossbar_case();
    for (int bank = 0; bank < 8; bank++) begin
      logic [SERIES_BITS-1:0] first;
      logic [SERIES_BITS-1:0] second;
      first  = SERIES_BITS'(8 * (40 + bank) + bank);
      second = SERIES_BITS'(8 * (90 + bank) + ((bank + 3) % 8));
      issue(2'b11, make_entry(first, 1'b1, 10 + bank, 20 + bank, 1, 2),
            make_entry(second, 1'b1, 30 + bank, 40 + bank, 3, 4), 2'b11, '0, '0);
      idle();
      settle();
      expect_result(first, ST_ACCEPTED, make_quote(5 * (10 + bank), 5 * (20 + bank), 1, 2), "lane 0 write");
      expect_result(second, ST_ACCEPTED, make_quote(5 * (30 + bank), 5 * (40 + bank), 3, 4), "lane 1 write");
      flip(second, 128'(1) << (bank * 13));
      issue(2'b11, make_entry(second, 1'b0, 1, 1, 3, 4), make_entry(first, 1'b0, 1, 1, 1, 2), 2'b11, '0, '0);
      idle();
      settle();
      expect_result(second, ST_ACCEPTED, make_quote(5 * (31 + bank), 5 * (41 + bank), 3, 4), "lane 0 read");
      expect_result(first, ST_ACCEPTED, make_quote(5 * (11 + bank), 5 * (21 + bank), 1, 2), "lane 1 read");
      expect_stored(second, make_quote(5 * (31 + bank), 5 * (41 + bank), 3, 4), "lane 0 write-back");
      expect_stored(first, make_quote(5 * (11 + bank), 5 * (21 + bank), 1, 2), "lane 1 write-back");
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    failures = 0;
    checks   = 0;
    repeat (4) @(negedge clk);
    reset        <= 1'b0;
    sweep_active <= 1'b1;
    for (int row = 0; row < 256; row++) begin
      sweep_row <= 8'(row);
      @(negedge clk);
    end
    sweep_active <= 1'b0;
    @(negedge clk);

    sweep_case();
    single_case();
    delta_case();
    for (int pair = 0; pair < 64; pair++) begin
      double_case((pair * 37) % 128, (pair * 37 + 1 + pair % 126) % 128, pair[0]);
    end
    no_quote_case();
    crossbar_case();
    settle();

    check(results.size() == 0, $sformatf("%0d results left over", results.size()));
    $display("accepted %0d, rejected %0d, corrected %0d, uncorrectable %0d",
             accepted_count, rejected_count, corrected_count, uncorrectable_count);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
