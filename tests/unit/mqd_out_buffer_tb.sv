// ----------------------------------------------------------------------------
// mqd_out_buffer_tb.sv  Output buffer unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mqd_out_buffer_tb
  import mqd_pkg::*;
#(
  parameter int LANES = 2
);

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  // Words in flight that the sequencer's credits allow
  localparam int CREDITS = 128;

  // Cycles from O1 to the port: C11 by bypass, C13 through the buffer, and
  // the bound of C14
  localparam int BYPASS_CYCLES  = 1;
  localparam int BOUND_CYCLES   = 4;

  // A word taken this many edges ago can be in the out register through
  // the buffer, so out_tvalid low then is a lost cycle
  localparam int THROUGH_BUFFER = 2;

  localparam int FILL_EXTRA     = 50;
  localparam int SETTLED_SPAN   = 300;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic clk   = 1'b0;
  logic reset = 1'b1;

  always #0.6206 clk = ~clk;

  logic [LANES-1:0]      result_valid            = '0;
  expanded_t [LANES-1:0] result_entry            = '0;
  logic                  result_descriptor_valid = 1'b0;
  logic [255:0]          result_descriptor       = '0;
  logic [255:0]          out_tdata;
  logic                  out_tvalid;
  logic                  out_tready              = 1'b0;
  logic                  credit_return;

  mqd_out_buffer #(
    .LANES (LANES)
  ) dut (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (1'b0),
    .result_valid            (result_valid),
    .result_entry            (result_entry),
    .result_descriptor_valid (result_descriptor_valid),
    .result_descriptor       (result_descriptor),
    .out_tdata               (out_tdata),
    .out_tvalid              (out_tvalid),
    .out_tready              (out_tready),
    .credit_return           (credit_return)
  );

  // ==========================================================================
  // Expected stream
  // ==========================================================================

  logic [255:0] expected [$];
  longint       arrival  [$];

  longint    cycle        = 0;
  int        buffered       = 0;
  int        errors       = 0;
  int        sent_words   = 0;
  int        left_words   = 0;
  bit        spare_valid  = 1'b0;
  expanded_t spare;
  int        serial       = 0;

  // Statistics of one phase
  bit     measuring      = 1'b0;
  bit     stalled_before = 1'b0;
  int     idle_cycles    = 0;
  int     stall_periods  = 0;
  longint settled_from   = -1;
  int     settled_worst  = 0;
  int     settled_words  = 0;
  int     worst_latency  = 0;

  task automatic error(input string text);
    if (errors < 10) begin
      $display("ERROR: %s (cycle %0d, LANES %0d)", text, cycle, LANES);
    end
    errors++;
  endtask

  function automatic expanded_t new_entry(input bit last);
    expanded_t entry;
    entry          = '0;
    entry.valid    = 1'b1;
    entry.status   = 3'($urandom_range(0, 7));
    entry.last     = last;
    entry.series   = SERIES_BITS'(serial);
    entry.bid      = $urandom;
    entry.ask      = $urandom;
    entry.bid_size = 24'($urandom);
    entry.ask_size = 24'(serial);
    serial++;
    return entry;
  endfunction

  function automatic logic [255:0] new_descriptor();
    logic [255:0] word;
    word          = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[127]     = 1'b0;
    word[7:0]     = 8'd1;
    word[15:8]    = MASS_QUOTE;
    word[95:32]   = 64'(serial);
    word[255:192] = '0;
    serial++;
    return word;
  endfunction

  // Words that one cycle's results form, the packing of three lanes included
  task automatic form_words(input bit descriptor, input logic [255:0] descriptor_word,
                            input expanded_t entries [], output logic [255:0] words [$]);
    expanded_t queued [$];
    words = {};
    if (descriptor) begin
      if (spare_valid) words.push_back({128'd0, spare});
      words.push_back(descriptor_word);
      spare_valid = 1'b0;
      return;
    end
    if (spare_valid) queued.push_back(spare);
    foreach (entries[k]) queued.push_back(entries[k]);
    spare_valid = 1'b0;
    if (queued.size() == 0) return;
    words.push_back({queued.size() > 1 ? queued[1] : expanded_t'(0), queued[0]});
    if (queued.size() == 4) begin
      words.push_back({queued[3], queued[2]});
    end else if (queued.size() == 3) begin
      spare_valid = 1'b1;
      spare = queued[2];
    end
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset) cycle++;
  end

  // Sampled at the falling edge, so a word that drains leaves at edge cycle + 1
  always @(negedge clk) begin
    if (!reset) begin
      if (measuring && !out_tvalid && arrival.size() > 0 && arrival[0] <= cycle - THROUGH_BUFFER) begin
        idle_cycles++;
      end
      if (measuring && !out_tready && !stalled_before) begin
        stall_periods++;
      end
      stalled_before = !out_tready;

      if (out_tvalid && out_tready) begin
        if (expected.size() == 0) begin
          error($sformatf("word beyond the expected stream: %064h", out_tdata));
        end else begin
          logic [255:0] word;
          longint       taken_edge;
          longint       since;
          word       = expected.pop_front();
          taken_edge = arrival.pop_front();
          since      = cycle + 1 - taken_edge;
          if (out_tdata !== word) begin
            error($sformatf("word %0d: %064h, expected %064h", left_words, out_tdata, word));
          end
          if (since < BYPASS_CYCLES) begin
            error($sformatf("word %0d left %0d cycles after O1", left_words, since));
          end
          if (since > worst_latency) worst_latency = int'(since);
          if (settled_from >= 0 && taken_edge >= settled_from) begin
            settled_words++;
            if (since > settled_worst) settled_worst = int'(since);
          end
        end
        left_words++;
        buffered--;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Presents one cycle's results at O1 a quarter period after the edge and
  // takes them at the next edge
  task automatic present(input bit descriptor, input int entry_count, input bit last);
    expanded_t    entries [];
    logic [255:0] descriptor_word;
    logic [255:0] words [$];
    entries = new[entry_count];
    foreach (entries[k]) entries[k] = new_entry(last && k == entry_count - 1);
    descriptor_word = descriptor ? new_descriptor() : '0;
    form_words(descriptor, descriptor_word, entries, words);

    result_descriptor_valid = descriptor;
    result_descriptor       = descriptor ? descriptor_word : 256'($urandom);
    result_valid            = '0;
    result_entry            = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      result_entry[lane] = expanded_t'({$urandom, $urandom, $urandom, $urandom});
      if (lane < entry_count) begin
        result_valid[lane] = 1'b1;
        result_entry[lane] = entries[lane];
      end
    end
    foreach (words[k]) begin
      expected.push_back(words[k]);
      arrival.push_back(cycle + 1);
    end
    buffered += words.size();
    sent_words += words.size();
    @(posedge clk);
    #0.3;
    result_descriptor_valid = 1'b0;
    result_valid            = '0;
  endtask

  // A spare left from three entries leaves alone in a cycle without entries
  task automatic idle();
    present(1'b0, 0, 1'b0);
  endtask

  // Words that the next cycle of a message can form, at most
  function automatic int words_needed(input bit descriptor, input int entry_count);
    if (descriptor) return spare_valid ? 2 : 1;
    return (int'(spare_valid) + entry_count + 1) / 2;
  endfunction

  // One cycle of results of a message, or an idle cycle while the credits
  // are short. Returns whether the cycle was offered.
  task automatic offer(input bit descriptor, input int entry_count, input bit last, output bit taken);
    taken = buffered + words_needed(descriptor, entry_count) <= CREDITS;
    if (taken) present(descriptor, entry_count, last);
    else idle();
  endtask

  // Messages of the traffic patterns, one cycle of results per step: a
  // header and a word of two entries, or for three lanes a header and two
  // cycles of three entries, which form one and then two words. The second
  // shape forms four words in three cycles, so two idle cycles follow each
  // of its messages to let the buffer drain.
  int step = 0;

  task automatic message_step(input int shape, output bit taken);
    int phase;
    if (shape == 0) begin
      phase = step % 2;
      offer(phase == 0, phase == 0 ? 0 : 2, 1'b1, taken);
    end else begin
      phase = step % 3;
      offer(phase == 0, phase == 0 ? 0 : 3, phase == 2, taken);
      if (taken && phase == 2) repeat (2) idle();
    end
    if (taken) step++;
  endtask

  // One round: a fill with out_tready low until the credits run out and for
  // FILL_EXTRA more steps, then span cycles with out_tready high and an idle
  // cycle after each word (each message for the second shape) with a
  // probability of gap_in_256 / 256. Words that arrive in the last
  // SETTLED_SPAN cycles must leave within the bound.
  task automatic drain_phase(input string name, input int shape, input int gap_in_256, input int span);
    bit     gap_after;
    bit     taken;
    int     extra;
    longint released;
    step = 0;
    out_tready = 1'b0;
    extra = -1;
    while (extra < FILL_EXTRA) begin
      message_step(shape, taken);
      if (!taken && extra < 0) extra = 0;
      if (extra >= 0) extra++;
    end

    measuring     = 1'b1;
    idle_cycles   = 0;
    stall_periods = 1;
    settled_words = 0;
    settled_worst = 0;
    worst_latency = 0;
    stalled_before = 1'b1;
    out_tready    = 1'b1;
    released      = cycle;
    settled_from  = released + span - SETTLED_SPAN;
    while (cycle < released + span) begin
      gap_after = shape == 0 || step % 3 == 2;
      message_step(shape, taken);
      if (taken && gap_after && ($urandom % 256) < gap_in_256) idle();
    end
    while (buffered > 0) idle();
    repeat (4) idle();
    measuring    = 1'b0;
    settled_from = -1;

    $display("NOTE %s: %0d cycles with out_tvalid low while words were buffered after %0d stall, worst %0d cycles from O1, %0d cycles over %0d settled words",
             name, idle_cycles, stall_periods, worst_latency, settled_worst, settled_words);
    if (idle_cycles > stall_periods) begin
      error($sformatf("%s: %0d cycles with out_tvalid low while words were buffered, at most %0d allowed",
                      name, idle_cycles, stall_periods));
    end
    if (settled_words == 0) begin
      error($sformatf("%s: no word left in the settled span", name));
    end
    if (settled_worst > BOUND_CYCLES) begin
      error($sformatf("%s: words arriving %0d to %0d cycles after out_tready rose left up to %0d cycles after O1, bound %0d",
                      name, span - SETTLED_SPAN, span, settled_worst, BOUND_CYCLES));
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    #0.3;
    reset = 1'b0;
    repeat (2) idle();

    // Pairs: a header and one word of two entries a message
    drain_phase("pairs, gap after every word", 0, 256, 1200);
    drain_phase("pairs, gap at 0.5", 0, 128, 1500);
    drain_phase("pairs, gap at 0.2", 0, 51, 2500);
    drain_phase("pairs, gap at 0.05", 0, 13, 7000);

    // Three entries a word leave a spare, so some cycles form two words
    if (LANES == 3) begin
      drain_phase("triples", 1, 0, 1500);
      drain_phase("triples, gap at 0.5", 1, 128, 1500);
      drain_phase("triples, gap after every message", 1, 256, 1500);
    end

    if (expected.size() != 0) begin
      error($sformatf("%0d words never left", expected.size()));
    end
    $display("out_buffer: LANES %0d, %0d words in, %0d out", LANES, sent_words, left_words);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
