// ----------------------------------------------------------------------------
// mqd_parser.sv  Entry boundaries, byte window and field extraction
// ----------------------------------------------------------------------------

module mqd_parser
  import mqd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         word_valid,
  output logic         word_take,
  input  logic [127:0] word_data,
  input  logic [15:0]  word_keep,
  input  logic         word_last,
  input  logic         word_header,

  output logic         header_load,
  output logic [7:0]   load_session,
  output logic         s1_present,
  output logic         s1_valid,
  input  logic         s1_ready,
  output word_t        s1_word,
  output logic         s1_reads,
  input  logic         header_hold,
  input  logic         quote_hold,

  input  logic         decision_valid,
  input  logic         decision_accepted,

  output logic [1:0]   malformed,
  output logic [3:0]   series_range
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Entry lengths in pairs of bytes, by one-hot index
  function automatic int entry_pairs(input int index);
    case (index)
      0:       return 4;
      1:       return 5;
      2:       return 6;
      3:       return 7;
      4:       return 8;
      default: return 10;
    endcase
  endfunction

  // Field width one-hot: bit 0 one byte, bit 1 two bytes, bit 2 four bytes
  function automatic logic [2:0] width_code(input logic [1:0] code);
    return {code == 2'd2, code == 2'd1, code == 2'd0};
  endfunction

  function automatic logic [5:0] length_code(input logic [3:0] widths);
    logic [2:0] delta;
    logic [2:0] size;
    logic [5:0] length;
    delta     = width_code(widths[1:0]);
    size      = width_code(widths[3:2]);
    length[0] = delta[0] & size[0];
    length[1] = (delta[0] & size[1]) | (delta[1] & size[0]);
    length[2] = delta[1] & size[1];
    length[3] = (delta[0] & size[2]) | (delta[2] & size[0]);
    length[4] = (delta[1] & size[2]) | (delta[2] & size[1]);
    length[5] = delta[2] & size[2];
    return length;
  endfunction

  function automatic logic bad_format(input logic [3:0] widths, input logic [2:0] spare);
    return (widths[1:0] == 2'd3) | (widths[3:2] == 2'd3) | (spare != 3'd0);
  endfunction

  // One field of an aligned entry, selected by its width
  function automatic logic [31:0] field(input logic [159:0] bytes, input int start, input logic [2:0] width, input logic extend);
    logic [31:0] one;
    logic [31:0] two;
    logic [31:0] four;
    one  = {{24{extend & bytes[8*start+7]}}, bytes[8*start +: 8]};
    two  = {{16{extend & bytes[8*start+15]}}, bytes[8*start +: 16]};
    four = bytes[8*start +: 32];
    return ({32{width[0]}} & one) | ({32{width[1]}} & two) | ({32{width[2]}} & four);
  endfunction

  function automatic entry_t extract(input logic [159:0] bytes, input logic last);
    logic [2:0]  delta;
    logic [2:0]  size;
    entry_t      entry;
    delta           = width_code(bytes[1:0]);
    size            = width_code(bytes[3:2]);
    entry.opening   = bytes[4];
    entry.last      = last;
    entry.series    = bytes[8 +: SERIES_BITS];
    entry.bid_delta = field(bytes, 4, delta, 1'b1);
    entry.ask_delta = ({32{delta[0]}} & field(bytes, 5, 3'b001, 1'b1))
                    | ({32{delta[1]}} & field(bytes, 6, 3'b010, 1'b1))
                    | ({32{delta[2]}} & field(bytes, 8, 3'b100, 1'b1));
    entry.bid_size  = ({32{delta[0]}} & field(bytes, 6, size, 1'b0))
                    | ({32{delta[1]}} & field(bytes, 8, size, 1'b0))
                    | ({32{delta[2]}} & field(bytes, 12, size, 1'b0));
    entry.ask_size  = ({32{delta[0] & size[0]}} & field(bytes, 7, 3'b001, 1'b0))
                    | ({32{delta[0] & size[1]}} & field(bytes, 8, 3'b010, 1'b0))
                    | ({32{delta[0] & size[2]}} & field(bytes, 10, 3'b100, 1'b0))
                    | ({32{delta[1] & size[0]}} & field(bytes, 9, 3'b001, 1'b0))
                    | ({32{delta[1] & size[1]}} & field(bytes, 10, 3'b010, 1'b0))
                    | ({32{delta[1] & size[2]}} & field(bytes, 12, 3'b100, 1'b0))
                    | ({32{delta[2] & size[0]}} & field(bytes, 13, 3'b001, 1'b0))
                    | ({32{delta[2] & size[1]}} & field(bytes, 14, 3'b010, 1'b0))
                    | ({32{delta[2] & size[2]}} & field(bytes, 16, 3'b100, 1'b0));
    return entry;
  endfunction

  // ==========================================================================
  // P1 state
  // ==========================================================================

  // Every entry length is even and entries are packed from byte 0, so an
  // entry always starts at an even byte. Positions are therefore kept in
  // units of two bytes (pairs), eight to a word.
  //
  // start: pairs of the next word taken by the entry in progress, one-hot
  // 0 to 9; a new entry begins at that pair when it is below 8.
  // pending: window pair of the first byte of the entry in progress, in the
  // window of the next word (7 to 15).
  logic [9:0]   start;
  logic [15:7]  pending;
  logic [15:0]  remaining;
  logic         remaining_one;
  logic         remaining_two;
  logic         skipping;
  logic         in_message;

  // Carried bytes: the previous word and the last pair of the one before
  logic [127:0] previous;
  logic [15:0]  previous_tail;

  logic         p1_valid;
  logic         p2_advance;
  logic         p1_clk;
  logic         carry_clk;

  assign word_take = word_valid & (~p1_valid | p2_advance);

  // ==========================================================================
  // P1 byte decode
  // ==========================================================================

  logic [7:0]  word_byte [16];
  logic [5:0]  length_at [8];
  logic [7:0]  bad_at;
  logic [16:0] have;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_byte[i] = word_data[8*i +: 8];
    end
    for (int p = 0; p < 8; p++) begin
      length_at[p] = length_code(word_byte[2*p][3:0]);
      bad_at[p]    = bad_format(word_byte[2*p][3:0], word_byte[2*p][7:5]);
    end
  end

  // have[k]: the word holds at least k bytes
  always_comb begin
    have[0] = 1'b1;
    for (int k = 1; k <= 16; k++) begin
      have[k] = ~word_last | (&(word_keep | ~16'((17'd1 << k) - 17'd1)));
    end
  end

  // ==========================================================================
  // P1 per-position boundaries
  // ==========================================================================

  // For a new entry beginning at pair p, computed for every p in parallel so
  // that the state loop below is a single one-hot select.
  logic [9:0]   next_at [8];
  logic [15:7]  pending_at [8];
  logic [7:0]   complete_at;
  logic [7:0]   second_exists_at;
  logic [7:0]   second_bad_at;
  logic         second_complete_at0;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      next_at[p]          = '0;
      pending_at[p]       = '0;
      complete_at[p]      = 1'b0;
      second_exists_at[p] = 1'b0;
      second_bad_at[p]    = 1'b0;
      for (int a = 0; a < 6; a++) begin
        if (p + entry_pairs(a) <= 8) begin
          complete_at[p] = complete_at[p] | (length_at[p][a] & have[2 * (p + entry_pairs(a))]);
        end
        if (p + entry_pairs(a) >= 8) begin
          next_at[p][p + entry_pairs(a) - 8] = next_at[p][p + entry_pairs(a) - 8] | length_at[p][a];
          if (p + entry_pairs(a) > 8) begin
            pending_at[p][8 + p] = pending_at[p][8 + p] | length_at[p][a];
          end
        end else begin
          pending_at[p][8 + p + entry_pairs(a)] = pending_at[p][8 + p + entry_pairs(a)] | length_at[p][a];
          second_exists_at[p] = second_exists_at[p] | (length_at[p][a] & have[2 * (p + entry_pairs(a)) + 1]);
          second_bad_at[p]    = second_bad_at[p] | (length_at[p][a] & bad_at[p + entry_pairs(a)]);
          for (int b = 0; b < 6; b++) begin
            next_at[p][p + entry_pairs(a) + entry_pairs(b) - 8] = next_at[p][p + entry_pairs(a) + entry_pairs(b) - 8]
                                                                | (length_at[p][a] & length_at[p + entry_pairs(a)][b]);
          end
        end
      end
    end
    // Two complete entries from byte 0 are two 8-byte entries
    second_complete_at0 = length_at[0][0] & length_at[4][0] & ~bad_at[4] & have[16];
  end

  // ==========================================================================
  // P1 selects by the state
  // ==========================================================================

  logic [9:0]   start_select;
  logic [15:7]  pending_select;
  logic         first_complete;
  logic         first_exists;
  logic         first_bad;
  logic         second_exists;
  logic         second_bad;

  always_comb begin
    start_select   = {8'd0, start[9:8]};
    pending_select = {8'd0, pending[15] & start[9]};
    first_complete = 1'b0;
    first_exists   = 1'b0;
    first_bad      = 1'b0;
    second_exists  = 1'b0;
    second_bad     = 1'b0;
    for (int p = 0; p < 8; p++) begin
      start_select   = start_select | ({10{start[p]}} & next_at[p]);
      pending_select = pending_select | ({9{start[p]}} & pending_at[p]);
      first_complete = first_complete | (start[p] & complete_at[p]);
      first_exists   = first_exists | (start[p] & have[2 * p + 1]);
      first_bad      = first_bad | (start[p] & bad_at[p]);
      second_exists  = second_exists | (start[p] & second_exists_at[p]);
      second_bad     = second_bad | (start[p] & second_bad_at[p]);
    end
  end

  // ==========================================================================
  // P1 entries of this word
  // ==========================================================================

  // In order: the entry in progress (start 1 to 9), then a first and a
  // second new entry. Slot 0 takes the oldest entry that completes.
  logic       in_progress;
  logic [8:1] ends_here;
  logic       slot0_complete;
  logic       slot1_complete;
  logic       first_counted;
  logic       second_counted;
  logic       first_fault;
  logic       second_fault;
  logic       slot0_take;
  logic       slot1_take;
  logic       exhausted;
  logic       data_fault;
  logic       remaining_three;
  logic       remaining_four;

  always_comb begin
    for (int p = 1; p <= 8; p++) begin
      ends_here[p] = start[p] & have[2 * p];
    end
  end

  assign in_progress    = |start[9:1];
  assign slot0_complete = (|ends_here) | (start[0] & first_complete & ~first_bad);
  assign slot1_complete = (in_progress & first_complete & ~first_bad) | (start[0] & second_complete_at0 & ~first_bad);

  assign first_counted  = start[0] | ~remaining_one;
  assign second_counted = start[0] ? ~remaining_one : (~remaining_one & ~remaining_two);
  assign first_fault    = first_exists & (first_bad | ~first_counted);
  assign second_fault   = second_exists & ~first_bad & (second_bad | ~second_counted);

  assign slot0_take = slot0_complete;
  assign slot1_take = slot1_complete & ~remaining_one;
  assign exhausted  = (slot0_take & ~slot1_take & remaining_one) | (slot1_take & remaining_two);
  assign data_fault = first_fault | second_fault | (word_last & ~exhausted);

  assign remaining_three = remaining == 16'd3;
  assign remaining_four  = remaining == 16'd4;

  // ==========================================================================
  // P1 state update
  // ==========================================================================

  logic [7:0]  header_type;
  logic [15:0] header_count;
  logic        header_bad;
  logic        state_clk;

  assign header_type  = word_byte[0];
  assign header_count = {word_byte[3], word_byte[2]};
  assign header_bad   = header_type != MASS_QUOTE;

  mqd_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (word_take | reset),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      start         <= 10'd1;
      pending       <= '0;
      remaining     <= '0;
      remaining_one <= 1'b0;
      remaining_two <= 1'b0;
      skipping      <= 1'b1;
      in_message    <= 1'b0;
    end else begin
      in_message <= ~word_last;
      if (word_header) begin
        start         <= 10'd1;
        remaining     <= header_count;
        remaining_one <= header_count == 16'd1;
        remaining_two <= header_count == 16'd2;
        skipping      <= header_bad | (header_count == 16'd0);
      end else if (!skipping) begin
        start    <= start_select;
        pending  <= pending_select;
        skipping <= first_fault | second_fault | exhausted;
        case ({slot1_take, slot0_take})
          2'b01: begin
            remaining     <= remaining - 16'd1;
            remaining_one <= remaining_two;
            remaining_two <= remaining_three;
          end
          2'b11: begin
            remaining     <= remaining - 16'd2;
            remaining_one <= remaining_three;
            remaining_two <= remaining_four;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // P1 byte window
  // ==========================================================================

  // Window bytes 14 to 31 hold carried bytes, 32 to 47 the new word. Slot 0
  // starts at the entry in progress or at byte 0 of the word, slot 1 at one
  // of bytes 34 to 40, so both selects come from registers.
  logic [7:0]   window [14:47];
  logic [16:7]  slot0_select;
  logic [20:17] slot1_select;
  logic [159:0] slot0_bytes;
  logic [111:0] slot1_bytes;

  always_comb begin
    for (int i = 14; i < 16; i++) begin
      window[i] = previous_tail[8*(i-14) +: 8];
    end
    for (int i = 16; i < 32; i++) begin
      window[i] = previous[8*(i-16) +: 8];
    end
    for (int i = 32; i < 48; i++) begin
      window[i] = word_byte[i-32];
    end
  end

  always_comb begin
    slot0_select[15:7] = pending & {9{~start[0] & ~word_header}};
    slot0_select[16]   = start[0] | word_header;
    slot1_select       = {start[4] | start[0], start[3:1]};
  end

  always_comb begin
    slot0_bytes = '0;
    slot1_bytes = '0;
    for (int j = 0; j < 20; j++) begin
      for (int p = 7; p <= 16; p++) begin
        if (2 * p + j < 48) begin
          slot0_bytes[8*j +: 8] = slot0_bytes[8*j +: 8] | ({8{slot0_select[p]}} & window[2 * p + j]);
        end
      end
    end
    for (int j = 0; j < 14; j++) begin
      for (int p = 17; p <= 20; p++) begin
        if (2 * p + j < 48) begin
          slot1_bytes[8*j +: 8] = slot1_bytes[8*j +: 8] | ({8{slot1_select[p]}} & window[2 * p + j]);
        end
      end
    end
  end

  // ==========================================================================
  // P1 register
  // ==========================================================================

  typedef struct packed {
    logic         header;
    logic         slot0;
    logic         slot1;
    logic         last0;
    logic         last1;
    logic         fault;
    logic         previous_fault;
    logic [159:0] bytes0;
    logic [111:0] bytes1;
  } p1_t;

  p1_t p1_next;
  p1_t p1;

  always_comb begin
    p1_next.header         = word_header;
    p1_next.slot0          = ~word_header & ~skipping & slot0_take;
    p1_next.slot1          = ~word_header & ~skipping & slot1_take;
    p1_next.last0          = remaining_one;
    p1_next.last1          = remaining_two;
    p1_next.previous_fault = word_header & in_message & ~skipping;
    p1_next.bytes0         = slot0_bytes;
    p1_next.bytes1         = slot1_bytes;
    if (word_header) begin
      p1_next.fault = header_bad | (word_last & (header_count != 16'd0));
    end else if (skipping) begin
      p1_next.fault = have[1];
    end else begin
      p1_next.fault = data_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else if (word_take) begin
      p1_valid <= 1'b1;
    end else if (p2_advance) begin
      p1_valid <= 1'b0;
    end
  end

  mqd_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1 <= p1_next;
  end

  // Carried bytes follow every word taken into P1
  mqd_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (word_take & ~word_header),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    previous      <= word_data;
    previous_tail <= previous[127:112];
  end

  // ==========================================================================
  // P2 field extraction
  // ==========================================================================

  entry_t entry0;
  entry_t entry1;
  logic   range0;
  logic   range1;
  logic   valid0;
  logic   valid1;
  logic   produces;
  logic   may_produce;
  logic   s1_free;
  logic   s1_load;
  logic   s1_valid_reg;
  logic   s1_clk;
  word_t  s1_next;

  assign entry0 = extract(p1.bytes0, p1.last0);
  assign entry1 = extract({48'd0, p1.bytes1}, p1.last1);

  // Series of 2,048 or above
  assign range0 = p1.bytes0[31:8+SERIES_BITS] != '0;
  assign range1 = p1.bytes1[31:8+SERIES_BITS] != '0;
  assign valid0 = p1.slot0 & ~range0;
  assign valid1 = p1.slot1 & ~range1;

  // Valid entries move down to slot 0
  always_comb begin
    s1_next.header         = p1.header;
    s1_next.hdr.mtype      = p1.bytes0[7:0];
    s1_next.hdr.session    = p1.bytes0[15:8];
    s1_next.hdr.count      = p1.bytes0[31:16];
    s1_next.hdr.seq        = p1.bytes0[127:64];
    s1_next.entry_valid[0] = valid0 | valid1;
    s1_next.entry_valid[1] = valid0 & valid1;
    s1_next.entry[0]       = valid0 ? entry0 : entry1;
    s1_next.entry[1]       = entry1;
  end

  assign produces    = p1.header | valid0 | valid1;
  assign may_produce = p1.header | p1.slot0;

  // ==========================================================================
  // P2 message faults
  // ==========================================================================

  // Each malformed message is reported once. A header also closes the
  // message before it, which may be reported in the same cycle.
  logic faulted;
  logic word_fault;
  logic header_pass;
  logic data_pass;
  logic previous_event;
  logic own_event;
  logic own_type_bad;
  logic data_event;
  logic [1:0] series_events;

  assign word_fault = p1.fault | (p1.slot0 & range0) | (p1.slot1 & range1);

  always_ff @(posedge clk) begin
    if (reset) begin
      faulted <= 1'b0;
    end else if (p2_advance) begin
      faulted <= p1.header ? p1.fault : (faulted | word_fault);
    end
  end

  assign header_pass    = p2_advance & p1.header;
  assign data_pass      = p2_advance & ~p1.header;
  assign previous_event = header_pass & p1.previous_fault & ~faulted;
  assign own_event      = header_pass & p1.fault;
  assign own_type_bad   = p1.bytes0[7:0] != MASS_QUOTE;
  assign data_event     = data_pass & word_fault & ~faulted;
  assign series_events  = data_pass ? ({1'b0, p1.slot0 & range0} + {1'b0, p1.slot1 & range1}) : 2'd0;

  // ==========================================================================
  // P2 message ledger
  // ==========================================================================

  // Faults inside a mass quote are counted only when its message is
  // accepted. The decision comes from the sequence tracker two or three
  // cycles after the header leaves S1, so faults seen before it are kept per
  // message and counted when it arrives. At most three headers lie between P2
  // and their decisions, so four slots suffice.
  logic [1:0] message_id;
  logic [1:0] decided_id;
  logic [3:0] known;
  logic [3:0] accepted;
  logic [3:0] pending_malformed;
  logic [3:0][2:0] pending_series;  // packed: flops named alike in netlist and RTL check
  logic [1:0] next_id;
  logic       current_known;
  logic       current_accepted;
  logic       counts_now;
  logic       flush;

  assign next_id          = message_id + 2'd1;
  assign current_known    = known[message_id] | (decision_valid & (decided_id == message_id));
  assign current_accepted = known[message_id] ? accepted[message_id] : decision_accepted;
  assign counts_now       = current_known & current_accepted;
  assign flush            = decision_valid & decision_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      message_id        <= 2'd3;
      decided_id        <= 2'd0;
      known             <= 4'hf;
      accepted          <= 4'h0;
      pending_malformed <= 4'h0;
      for (int k = 0; k < 4; k++) begin
        pending_series[k] <= 3'd0;
      end
    end else begin
      if (!current_known) begin
        if (previous_event | data_event) begin
          pending_malformed[message_id] <= 1'b1;
        end
        pending_series[message_id] <= pending_series[message_id] + {1'b0, series_events};
      end
      if (decision_valid) begin
        decided_id                    <= decided_id + 2'd1;
        known[decided_id]             <= 1'b1;
        accepted[decided_id]          <= decision_accepted;
        pending_malformed[decided_id] <= 1'b0;
        pending_series[decided_id]    <= 3'd0;
      end
      if (header_pass) begin
        message_id                 <= next_id;
        known[next_id]             <= 1'b0;
        pending_malformed[next_id] <= own_event & ~own_type_bad;
        pending_series[next_id]    <= 3'd0;
      end
    end
  end

  // A header of another type is malformed whatever its disposition
  always_comb begin
    malformed    = {1'b0, own_event & own_type_bad};
    series_range = 4'd0;
    if (counts_now) begin
      malformed    = malformed + {1'b0, previous_event | data_event};
      series_range = {2'd0, series_events};
    end
    if (flush) begin
      malformed    = malformed + {1'b0, pending_malformed[decided_id]};
      series_range = series_range + {1'b0, pending_series[decided_id]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(header_pass && !known[next_id]))
        else $error("message ledger overrun");
      assert (!(!current_known && ({1'b0, pending_series[message_id]} + {2'd0, series_events}) > 4'd7))
        else $error("message ledger series count overflow");
    end
  end

  // ==========================================================================
  // S1 register
  // ==========================================================================

  // A header reads the sequence table as it enters S1. header_hold keeps it
  // in P2 for a cycle so that the table port is free for the write buffer,
  // and quote_hold keeps a mass quote header in S1 while the resend queue is
  // full.
  assign s1_valid     = s1_valid_reg & ~(s1_reads & quote_hold);
  assign s1_free      = ~s1_valid_reg | (s1_valid & s1_ready);
  assign p2_advance   = p1_valid & (~may_produce | s1_free) & ~(p1.header & header_hold);
  assign s1_load      = p2_advance & produces;
  assign s1_present   = s1_valid_reg;
  assign header_load  = s1_load & p1.header;
  assign load_session = p1.bytes0[15:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid_reg <= 1'b0;
    end else if (s1_free) begin
      s1_valid_reg <= s1_load;
    end
  end

  mqd_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word  <= s1_next;
    s1_reads <= p1.header & (p1.bytes0[7:0] == MASS_QUOTE);
  end

endmodule
