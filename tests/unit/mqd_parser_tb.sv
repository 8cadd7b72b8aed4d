// ----------------------------------------------------------------------------
// mqd_parser_tb.sv  Ingress and parser unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mqd_parser_tb;

  import mqd_pkg::*;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic swept = 1'b0;

  always #0.5 clk = ~clk;

  logic [127:0] in_tdata;
  logic [15:0]  in_tkeep;
  logic         in_tlast;
  logic         in_tuser;
  logic         in_tvalid;
  logic         in_tready;

  logic         word_valid;
  logic         word_take;
  logic [127:0] word_data;
  logic [15:0]  word_keep;
  logic         word_last;
  logic         word_header;
  logic         hunt_discard;

  logic         header_load;
  logic [7:0]   load_session;
  logic         s1_present;
  logic         s1_valid;
  logic         s1_ready;
  word_t        s1_word;
  logic         s1_reads;
  logic         header_hold;
  logic         quote_hold;
  logic         decision_valid;
  logic         decision_accepted;
  logic [1:0]   malformed;
  logic [3:0]   series_range;

  mqd_ingress u_ingress (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .swept        (swept),
    .in_tdata     (in_tdata),
    .in_tkeep     (in_tkeep),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .word_valid   (word_valid),
    .word_take    (word_take),
    .word_data    (word_data),
    .word_keep    (word_keep),
    .word_last    (word_last),
    .word_header  (word_header),
    .hunt_discard (hunt_discard)
  );

  mqd_parser u_parser (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .word_valid   (word_valid),
    .word_take    (word_take),
    .word_data    (word_data),
    .word_keep    (word_keep),
    .word_last    (word_last),
    .word_header  (word_header),
    .header_load  (header_load),
    .load_session (load_session),
    .s1_present   (s1_present),
    .s1_valid     (s1_valid),
    .s1_ready     (s1_ready),
    .s1_word      (s1_word),
    .s1_reads     (s1_reads),
    .header_hold       (header_hold),
    .quote_hold        (quote_hold),
    .decision_valid    (decision_valid),
    .decision_accepted (decision_accepted),
    .malformed    (malformed),
    .series_range (series_range)
  );

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  typedef struct packed {
    logic         user;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  localparam int ITEM_BITS = $bits(entry_t) + 1;

  beat_t                beats [$];
  bit                   acceptance [$];
  logic [ITEM_BITS-1:0] expected [$];
  int                   expected_malformed;
  int                   expected_series;
  int                   seen_malformed;
  int                   seen_series;
  int                   seen_items;
  int                   errors;
  int                   messages;
  int                   entries;
  bit                   hunting;
  bit                   trace;

  function automatic int width_bytes(input int code);
    return code == 0 ? 1 : (code == 1 ? 2 : 4);
  endfunction

  function automatic logic [ITEM_BITS-1:0] header_item(input header_t header);
    logic [ITEM_BITS-1:0] item;
    item = '0;
    item[ITEM_BITS-1] = 1'b1;
    item[$bits(header_t)-1:0] = header;
    return item;
  endfunction

  // Words of one message: header, then data bytes packed from byte 0
  task automatic send_message(input header_t header, input byte data [$], input bit last);
    beat_t beat;
    int    words;
    beat.user = 1'b1;
    beat.last = last && data.size() == 0;
    beat.keep = 16'hffff;
    beat.data = {header.seq, 32'h0, header.count, header.session, header.mtype};
    beat.data[63:32] = $urandom;
    beats.push_back(beat);
    words = (data.size() + 15) / 16;
    for (int w = 0; w < words; w++) begin
      int bytes;
      bytes = (w == words - 1) ? data.size() - 16 * w : 16;
      beat.user = 1'b0;
      beat.last = last && (w == words - 1);
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.keep = beat.last ? 16'((17'd1 << bytes) - 17'd1) : 16'hffff;
      for (int i = 0; i < bytes; i++) begin
        beat.data[8*i +: 8] = data[16*w + i];
      end
      beats.push_back(beat);
    end
    hunting = last;
  endtask

  // Reference parse of one message, as the specification states it
  task automatic expect_message(input header_t header, input byte data [$], input bit accepted);
    int  position;
    int  index;
    bit  fault;
    expected.push_back(header_item(header));
    acceptance.push_back(accepted && header.mtype == MASS_QUOTE);
    messages++;
    if (header.mtype != MASS_QUOTE) begin
      expected_malformed++;
      return;
    end
    position = 0;
    index    = 0;
    fault    = 1'b0;
    while (index < header.count) begin
      logic [7:0] format_byte;
      int         delta;
      int         size;
      int         length;
      entry_t     entry;
      logic [23:0] series;
      if (position >= data.size()) begin
        fault = 1'b1;
        break;
      end
      format_byte = data[position];
      if (format_byte[1:0] == 2'd3 || format_byte[3:2] == 2'd3 || format_byte[7:5] != 0) begin
        fault = 1'b1;
        break;
      end
      delta  = width_bytes(format_byte[1:0]);
      size   = width_bytes(format_byte[3:2]);
      length = 4 + 2 * delta + 2 * size;
      if (position + length > data.size()) begin
        fault = 1'b1;
        break;
      end
      series = {data[position+3], data[position+2], data[position+1]};
      entry.opening   = format_byte[4];
      entry.last      = index == header.count - 1;
      entry.series    = series[10:0];
      entry.bid_delta = 0;
      entry.ask_delta = 0;
      entry.bid_size  = 0;
      entry.ask_size  = 0;
      for (int i = 0; i < delta; i++) begin
        entry.bid_delta[8*i +: 8] = data[position + 4 + i];
        entry.ask_delta[8*i +: 8] = data[position + 4 + delta + i];
      end
      for (int i = delta * 8; i < 32; i++) begin
        entry.bid_delta[i] = entry.bid_delta[delta * 8 - 1];
        entry.ask_delta[i] = entry.ask_delta[delta * 8 - 1];
      end
      for (int i = 0; i < size; i++) begin
        entry.bid_size[8*i +: 8] = data[position + 4 + 2 * delta + i];
        entry.ask_size[8*i +: 8] = data[position + 4 + 2 * delta + size + i];
      end
      if (series >= 24'd2048) begin
        fault = 1'b1;
        if (accepted) begin
          expected_series++;
        end
      end else begin
        expected.push_back({1'b0, entry});
        entries++;
      end
      position += length;
      index++;
    end
    if (index == header.count && position < data.size()) begin
      fault = 1'b1;
    end
    if (fault && accepted) begin
      expected_malformed++;
    end
  endtask

  task automatic add_entry(inout byte data [$], input bit high_series, input bit bad);
    int   delta_code;
    int   size_code;
    int   series;
    byte  format_byte;
    delta_code  = $urandom_range(0, 2);
    size_code   = $urandom_range(0, 2);
    format_byte = byte'({3'b000, 1'($urandom), 2'(size_code), 2'(delta_code)});
    if (bad) begin
      if ($urandom_range(0, 1) == 0) begin
        format_byte[1:0] = 2'd3;
      end else begin
        format_byte[7:5] = 3'($urandom_range(1, 7));
      end
    end
    series = high_series ? $urandom_range(2048, 24'hffffff) : $urandom_range(0, 2047);
    data.push_back(format_byte);
    data.push_back(byte'(series));
    data.push_back(byte'(series >> 8));
    data.push_back(byte'(series >> 16));
    for (int i = 0; i < 2 * width_bytes(delta_code) + 2 * width_bytes(size_code); i++) begin
      data.push_back(byte'($urandom));
    end
  endtask

  // One random message with an optional fault
  task automatic random_message();
    header_t header;
    byte     data [$];
    int      mode;
    int      count;
    int      victim;
    bit      last;
    header.mtype   = ($urandom_range(0, 19) == 0) ? 8'($urandom_range(0, 255)) : MASS_QUOTE;
    header.session = 8'($urandom);
    header.seq     = {$urandom, $urandom};
    count          = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 6);
    header.count   = 16'(count);
    mode           = $urandom_range(0, 11);
    victim         = (count > 0) ? $urandom_range(0, count - 1) : 0;
    last           = 1'b1;
    for (int k = 0; k < count; k++) begin
      add_entry(data, mode == 1 && k == victim, mode == 2 && k == victim);
    end
    case (mode)
      3: begin
        // fewer entries, or a partial one
        if (data.size() > 0) begin
          int cut;
          cut = $urandom_range(1, 20);
          for (int i = 0; i < cut && data.size() > 0; i++) begin
            void'(data.pop_back());
          end
        end
      end
      4: begin
        // bytes after the last counted entry
        int extra;
        extra = $urandom_range(1, 24);
        for (int i = 0; i < extra; i++) begin
          data.push_back(byte'($urandom));
        end
      end
      5: begin
        // ended by the next header
        last = 1'b0;
        if (data.size() % 16 != 0) begin
          while (data.size() % 16 != 0) begin
            void'(data.pop_back());
          end
        end
      end
      default: begin
      end
    endcase
    if (header.mtype != MASS_QUOTE && $urandom_range(0, 1) == 0) begin
      data.delete();
      for (int i = 0; i < 16 * $urandom_range(0, 2); i++) begin
        data.push_back(byte'($urandom));
      end
    end
    send_message(header, data, last);
    if (trace) begin
      $write("message %0d type %h count %0d mode %0d last %0d bytes %0d:", messages, header.mtype, count, mode, last, data.size());
      foreach (data[i]) $write(" %h", data[i]);
      $write("\n");
    end
    expect_message(header, data, $urandom_range(0, 3) != 0);
  endtask

  // Faults that random messages seldom reach: a bad first entry of 8 bytes
  // followed by a complete second one in the same word, and an entry that
  // straddles three words
  task automatic directed_messages();
    header_t header;
    byte     data [$];
    header.mtype   = MASS_QUOTE;
    header.session = 8'd1;
    header.seq     = 64'd7;
    header.count   = 16'd2;
    for (int spare = 1; spare < 8; spare++) begin
      data.delete();
      data.push_back(byte'({3'(spare), 5'b00000}));
      for (int i = 0; i < 7; i++) begin
        data.push_back(byte'(i));
      end
      data.push_back(8'h00);
      for (int i = 0; i < 7; i++) begin
        data.push_back(byte'(i));
      end
      send_message(header, data, 1'b1);
      expect_message(header, data, 1'b1);
    end
    data.delete();
    for (int i = 0; i < 14; i++) begin
      data.push_back(8'h00);
    end
    data[0] = 8'h08;
    data.push_back(8'h0a);
    data.push_back(8'h05);
    data.push_back(8'h00);
    data.push_back(8'h00);
    for (int i = 0; i < 16; i++) begin
      data.push_back(byte'(8'h81 + i));
    end
    header.count = 16'd3;
    data.push_back(8'h00);
    for (int i = 0; i < 7; i++) begin
      data.push_back(byte'(i));
    end
    send_message(header, data, 1'b1);
    expect_message(header, data, 1'b1);
  endtask

  // Words without in_tuser while the decoder hunts
  task automatic stray_words();
    beat_t beat;
    int    words;
    words = $urandom_range(1, 3);
    for (int w = 0; w < words; w++) begin
      beat.user = 1'b0;
      beat.last = (w == words - 1) && ($urandom_range(0, 1) == 0);
      beat.keep = 16'hffff;
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beats.push_back(beat);
    end
    expected_malformed++;
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int valid_percent;
  int ready_percent;
  int hold_percent;

  always @(posedge clk) begin
    if (reset) begin
      in_tvalid <= 1'b0;
    end else if (!in_tvalid || in_tready) begin
      if (beats.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
        beat_t beat;
        beat = beats.pop_front();
        in_tvalid <= 1'b1;
        in_tdata  <= beat.data;
        in_tkeep  <= beat.keep;
        in_tlast  <= beat.last;
        in_tuser  <= beat.user;
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    s1_ready    <= $urandom_range(1, 100) <= ready_percent;
    header_hold <= $urandom_range(1, 100) <= hold_percent;
    quote_hold  <= $urandom_range(1, 100) <= hold_percent;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_item(input logic [ITEM_BITS-1:0] item);
    logic [ITEM_BITS-1:0] want;
    seen_items++;
    if (expected.size() == 0) begin
      $display("ERROR: unexpected item %h", item);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (item !== want) begin
      $display("ERROR: item %0d is %h, expected %h", seen_items, item, want);
      errors++;
      if (trace) $finish;
    end
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      seen_malformed <= seen_malformed + int'(malformed) + int'(hunt_discard);
      seen_series    <= seen_series + int'(series_range);
      if (s1_valid && s1_ready) begin
        if (s1_word.header) begin
          check_item(header_item(s1_word.hdr));
          if (s1_reads !== (s1_word.hdr.mtype == MASS_QUOTE)) begin
            $display("ERROR: s1_reads wrong for type %h", s1_word.hdr.mtype);
            errors++;
          end
        end else begin
          if (s1_word.entry_valid == 2'b00 || s1_word.entry_valid == 2'b10) begin
            $display("ERROR: entry_valid %b", s1_word.entry_valid);
            errors++;
          end
          if (s1_word.entry_valid[0]) begin
            check_item({1'b0, s1_word.entry[0]});
          end
          if (s1_word.entry_valid[1]) begin
            check_item({1'b0, s1_word.entry[1]});
          end
        end
      end
      if (s1_valid && s1_word.header && s1_reads && quote_hold) begin
        $display("ERROR: mass quote header offered while the queue is full");
        errors++;
      end
      if (header_load && header_hold) begin
        $display("ERROR: header entered S1 during a buffer hold");
        errors++;
      end
      if (header_load !== (u_parser.s1_load && u_parser.p1.header)) begin
        $display("ERROR: header_load wrong");
        errors++;
      end
    end
  end

  // At full rate with no back pressure the input never waits
  int  full_rate_stalls;
  bit  full_rate;

  always @(posedge clk) begin
    if (full_rate && in_tvalid && !in_tready) begin
      full_rate_stalls <= full_rate_stalls + 1;
    end
  end

  // Decisions in header order, in the cycle after the header moves
  always @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid    <= s1_valid & s1_ready & s1_word.header;
      decision_accepted <= (s1_valid & s1_ready & s1_word.header) ? acceptance.pop_front() : 1'b0;
    end
  end

  // A word offered at S1 stays until it moves
  word_t held_word;
  logic  held;

  always @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else begin
      held      <= s1_valid & ~s1_ready;
      held_word <= s1_word;
      if (held && s1_word !== held_word) begin
        $display("ERROR: S1 word changed while waiting");
        errors++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int run_messages;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("messages=%d", run_messages)) begin
      run_messages = 2000;
    end
    valid_percent      = 100;
    ready_percent      = 100;
    hold_percent       = 0;
    errors             = 0;
    messages           = 0;
    entries            = 0;
    seen_items         = 0;
    seen_malformed     = 0;
    seen_series        = 0;
    expected_malformed = 0;
    expected_series    = 0;
    hunting            = 1'b1;
    in_tdata           = '0;
    in_tkeep           = '0;
    in_tlast           = 1'b0;
    in_tuser           = 1'b0;

    // words arriving in the hunt state after reset are dropped
    stray_words();
    directed_messages();
    for (int m = 0; m < run_messages; m++) begin
      if (hunting && m > 0 && $urandom_range(0, 15) == 0) begin
        stray_words();
      end
      random_message();
    end
    begin
      header_t closing;
      byte     none [$];
      closing.mtype   = MASS_QUOTE;
      closing.session = 8'd0;
      closing.count   = 16'd0;
      closing.seq     = 64'd1;
      send_message(closing, none, 1'b1);
      expect_message(closing, none, 1'b1);
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    swept <= 1'b1;
    full_rate_stalls = 0;
    @(posedge clk);
    full_rate = 1'b1;

    // phases: full rate, then random stalls on every side
    wait (beats.size() < 3 * run_messages / 4);
    full_rate = 1'b0;
    if (full_rate_stalls != 0) begin
      $display("ERROR: input held %0d cycles at full rate", full_rate_stalls);
      errors++;
    end
    valid_percent = 70;
    ready_percent = 60;
    hold_percent  = 30;
    wait (beats.size() < run_messages / 4);
    valid_percent = 100;
    ready_percent = 30;
    hold_percent  = 0;
    wait (beats.size() == 0);
    ready_percent = 100;
    repeat (40) @(posedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d items not seen", expected.size());
      errors++;
    end
    if (seen_malformed != expected_malformed) begin
      $display("ERROR: malformed count %0d, expected %0d", seen_malformed, expected_malformed);
      errors++;
    end
    if (seen_series != expected_series) begin
      $display("ERROR: series count %0d, expected %0d", seen_series, expected_series);
      errors++;
    end
    $display("parser: %0d messages, %0d entries, %0d malformed, %0d series faults",
             messages, entries, expected_malformed, expected_series);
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
