// ----------------------------------------------------------------------------
// mqd_apply.sv  Quote state loop, checks and write-back
// ----------------------------------------------------------------------------

module mqd_apply
  import mqd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_enable,

  // Initialization
  input  logic                                   sweep_active,
  input  logic [7:0]                             sweep_row,

  // Issued work, Q0
  input  logic [LANES-1:0]                       issue_valid,
  input  entry_t [LANES-1:0]                     issue_entry,
  input  limits_t [LANES-1:0]                    issue_limits,
  input  logic [LANES-1:0][WINDOW*LANES-1:0]     issue_forward,
  input  logic                                   issue_descriptor_valid,
  input  descriptor_t                            issue_descriptor,
  input  logic [63:0]                            issue_expected,

  // Results, Q5
  output logic [LANES-1:0]                       result_valid,
  output expanded_t [LANES-1:0]                  result_entry,
  output logic                                   result_descriptor_valid,
  output logic [255:0]                           result_descriptor,

  // Counter events
  output logic [1:0]                             event_accepted,
  output logic [1:0]                             event_rejected,
  output logic [1:0]                             event_corrected,
  output logic [1:0]                             event_uncorrectable
);

  localparam int SOURCES = WINDOW * LANES;

  typedef struct packed {
    logic        quoted;
    logic [23:0] ask_size;
    logic [23:0] bid_size;
    logic [31:0] ask;
    logic [31:0] bid;
  } record_t;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic [LANES-1:0]              q1_valid;
  logic [LANES-1:0]              q2_valid;
  logic [LANES-1:0]              q3_valid;
  logic [WINDOW-3:0][LANES-1:0]  window_valid;
  logic [LANES-1:0]              q5_valid;
  logic [5:1]                    descriptor_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      q1_valid         <= '0;
      q2_valid         <= '0;
      q3_valid         <= '0;
      window_valid     <= '0;
      q5_valid         <= '0;
      descriptor_valid <= '0;
    end else begin
      q1_valid         <= issue_valid;
      q2_valid         <= q1_valid;
      q3_valid         <= q2_valid;
      window_valid     <= {window_valid[WINDOW-4:0], q3_valid};
      q5_valid         <= window_valid[0];
      descriptor_valid <= {descriptor_valid[4:1], issue_descriptor_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Quote store
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                   read_valid;
  logic [LANES-1:0][SERIES_BITS-1:0]  read_series;
  logic [LANES-1:0][127:0]            read_data;
  logic [LANES-1:0][SERIES_BITS-1:0]  write_series;
  logic [LANES-1:0][127:0]            write_data;

  mqd_quote_store #(
    .LANES (LANES)
  ) u_store (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .read_valid   (read_valid),
    .read_series  (read_series),
    .read_data    (read_data),
    .write_valid  (q5_valid),
    .write_series (write_series),
    .write_data   (write_data)
  );

  // --------------------------------------------------------------------------
  // Forwarding window
  // --------------------------------------------------------------------------

  // Results of recent issue cycles. Position 0 is the result of the loop in
  // each lane's Q4 register. An entry in Q2 finds the result of the entry
  // issued k + 2 cycles before it at position k. The entry issued one cycle
  // before it is in the loop at that time and is taken from position 0 in Q3.
  record_t [WINDOW-2:0][LANES-1:0] window;

  for (genvar age = 1; age < WINDOW - 1; age++) begin : g_age
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic    age_clk;
      record_t held;

      mqd_clock_gate u_gate (
        .clk         (clk),
        .enable      (window_valid[age-1][lane]),
        .test_enable (test_enable),
        .gated_clk   (age_clk)
      );

      always_ff @(posedge age_clk) begin
        held <= window[age-1][lane];
      end

      assign window[age][lane] = held;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0] accepted;
  logic [LANES-1:0] corrected;
  logic [LANES-1:0] uncorrectable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    entry_t  entry;

    // The reserved bits of the limits row are not used
    /* verilator lint_off UNUSEDSIGNAL */
    limits_t limits;
    /* verilator lint_on UNUSEDSIGNAL */

    assign entry  = issue_entry[lane];
    assign limits = issue_limits[lane];

    // Bank read unless the base is forwarded
    assign read_valid[lane]  = issue_valid[lane] & ~|issue_forward[lane];
    assign read_series[lane] = entry.series;

    // ------------------------------------------------------------------------
    // Q1 and Q2: scale, bank data
    // ------------------------------------------------------------------------

    logic [47:0] bid_product;
    logic [47:0] ask_product;
    logic [33:0] bid_less_one;
    logic [33:0] ask_less_one;
    logic [47:0] spread;
    logic        disabled;
    logic        band_fail;
    logic        size_fail;

    mqd_scale u_scale (
      .clk          (clk),
      .test_enable  (test_enable),
      .first_valid  (issue_valid[lane]),
      .second_valid (q1_valid[lane]),
      .opening      (entry.opening),
      .bid_delta    (entry.bid_delta),
      .ask_delta    (entry.ask_delta),
      .bid_size     (entry.bid_size),
      .ask_size     (entry.ask_size),
      .tick         (limits.tick),
      .band         (limits.band),
      .max_size     (limits.max_size),
      .enable       (limits.enable),
      .bid_product  (bid_product),
      .ask_product  (ask_product),
      .bid_less_one (bid_less_one),
      .ask_less_one (ask_less_one),
      .spread       (spread),
      .disabled     (disabled),
      .band_fail    (band_fail),
      .size_fail    (size_fail)
    );

    logic                   q1_clk;
    logic                   q1_read;
    logic                   q1_opening;
    logic                   q1_last;
    logic [SERIES_BITS-1:0] q1_series;
    logic [23:0]            q1_bid_size;
    logic [23:0]            q1_ask_size;
    logic [SOURCES-1:0]     q1_forward;

    mqd_clock_gate u_q1_gate (
      .clk         (clk),
      .enable      (issue_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (q1_clk)
    );

    always_ff @(posedge q1_clk) begin
      q1_read     <= read_valid[lane];
      q1_opening  <= entry.opening;
      q1_last     <= entry.last;
      q1_series   <= entry.series;
      q1_bid_size <= entry.bid_size[23:0];
      q1_ask_size <= entry.ask_size[23:0];
      q1_forward  <= issue_forward[lane];
    end

    logic                   q2_clk;
    logic                   q2_read;
    logic                   q2_opening;
    logic                   q2_last;
    logic [SERIES_BITS-1:0] q2_series;
    logic [23:0]            q2_bid_size;
    logic [23:0]            q2_ask_size;
    logic [SOURCES-1:0]     q2_forward;

    mqd_clock_gate u_q2_gate (
      .clk         (clk),
      .enable      (q1_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (q2_clk)
    );

    always_ff @(posedge q2_clk) begin
      q2_read     <= q1_read;
      q2_opening  <= q1_opening;
      q2_last     <= q1_last;
      q2_series   <= q1_series;
      q2_bid_size <= q1_bid_size;
      q2_ask_size <= q1_ask_size;
      q2_forward  <= q1_forward;
    end

    // ------------------------------------------------------------------------
    // Q2: correction and loop operands
    // ------------------------------------------------------------------------

    // The reserved bits of the record are not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [119:0] ram_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         ram_corrected;
    logic         ram_uncorrectable;

    mqd_secded_decode u_decode (
      .code          (read_data[lane]),
      .data          (ram_data),
      .corrected     (ram_corrected),
      .uncorrectable (ram_uncorrectable)
    );

    logic        bid_small;
    logic        ask_small;
    logic        range_force;
    logic        open_range;
    logic        open_crossed;
    logic        base_lost;
    logic        head_fail;
    logic [2:0]  head_status;
    logic        middle_fail;
    logic [2:0]  middle_status;
    record_t     far;

    // A delta product outside 32 bits puts any price from the table out of
    // range, so it is flagged here and the loop adds 32-bit products.
    always_comb begin
      bid_small     = (bid_product[47:31] == '0) | (bid_product[47:31] == '1);
      ask_small     = (ask_product[47:31] == '0) | (ask_product[47:31] == '1);
      range_force   = ~bid_small | ~ask_small;
      open_range    = ~in_range(bid_product) | ~in_range(ask_product);
      open_crossed  = ~spread[47] & (spread != '0);
      base_lost     = q2_read & ram_uncorrectable;
      head_fail     = base_lost | disabled;
      head_status   = base_lost ? ST_UNCORRECTABLE : ST_DISABLED;
      if (q2_opening) begin
        middle_fail   = size_fail | open_range | open_crossed;
        middle_status = size_fail ? ST_SIZE : (open_range ? ST_RANGE : ST_CROSSED);
      end else begin
        middle_fail   = band_fail | size_fail | range_force;
        middle_status = band_fail ? ST_BAND : (size_fail ? ST_SIZE : ST_RANGE);
      end
    end

    // Bases other than last cycle's results are selected a cycle early, so
    // the loop itself chooses between last cycle's results and one register.
    always_comb begin
      far = q2_read ? record_t'(ram_data[112:0]) : '0;
      for (int age = 1; age < WINDOW; age++) begin
        for (int source = 0; source < LANES; source++) begin
          far |= window[age-1][source] & {113{q2_forward[age*LANES+source]}};
        end
      end
    end

    logic                   q3_clk;
    logic                   q3_opening;
    logic                   q3_last;
    logic [SERIES_BITS-1:0] q3_series;
    logic [23:0]            q3_bid_size;
    logic [23:0]            q3_ask_size;
    logic [LANES-1:0]       q3_near;
    record_t                q3_far;
    logic                   q3_corrected;
    logic                   q3_lost;
    logic                   q3_head_fail;
    logic [2:0]             q3_head_status;
    logic                   q3_middle_fail;
    logic [2:0]             q3_middle_status;
    logic                   q3_clear;
    logic [31:0]            q3_bid_add;
    logic [31:0]            q3_ask_add;
    logic [33:0]            q3_bid_low;
    logic [33:0]            q3_ask_low;
    logic [34:0]            q3_spread;

    mqd_clock_gate u_q3_gate (
      .clk         (clk),
      .enable      (q2_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (q3_clk)
    );

    always_ff @(posedge q3_clk) begin
      q3_opening       <= q2_opening;
      q3_last          <= q2_last;
      q3_series        <= q2_series;
      q3_bid_size      <= q2_bid_size;
      q3_ask_size      <= q2_ask_size;
      q3_near          <= q2_forward[LANES-1:0];
      q3_far           <= far;
      q3_corrected     <= q2_read & ram_corrected;
      q3_lost          <= base_lost;
      q3_head_fail     <= head_fail;
      q3_head_status   <= head_status;
      q3_middle_fail   <= middle_fail;
      q3_middle_status <= middle_status;
      q3_clear         <= ~head_fail & ~middle_fail;
      q3_bid_add       <= bid_product[31:0];
      q3_ask_add       <= ask_product[31:0];
      q3_bid_low       <= bid_less_one;
      q3_ask_low       <= ask_less_one;
      q3_spread        <= spread[34:0];
    end

    // ------------------------------------------------------------------------
    // Q3: state loop
    // ------------------------------------------------------------------------

    record_t     base;
    logic [32:0] bid_sum;
    logic [32:0] ask_sum;
    logic        bid_floor;
    logic        ask_floor;
    logic [34:0] spread_sum;
    logic [34:0] spread_carry;
    logic        out_of_range;
    logic        crossed;
    logic        no_quote;
    logic        accept;
    logic [2:0]  status;
    record_t     fresh;
    record_t     kept;

    always_comb begin
      // Base select
      base = q3_far;
      for (int source = 0; source < LANES; source++) begin
        base |= window[0][source] & {113{q3_near[source]}};
      end

      // New prices
      bid_sum = {base.bid[31], base.bid} + {q3_bid_add[31], q3_bid_add};
      ask_sum = {base.ask[31], base.ask} + {q3_ask_add[31], q3_ask_add};

      // Sign tests beside the add: below 1, at or above 2^31, bid not below ask
      bid_floor    = negative({{2{base.bid[31]}}, base.bid}, q3_bid_low);
      ask_floor    = negative({{2{base.ask[31]}}, base.ask}, q3_ask_low);
      spread_sum   = {{3{base.bid[31]}}, base.bid} ^ ~{{3{base.ask[31]}}, base.ask} ^ q3_spread;
      spread_carry = (({{3{base.bid[31]}}, base.bid} & ~{{3{base.ask[31]}}, base.ask})
                   | ({{3{base.bid[31]}}, base.bid} & q3_spread)
                   | (~{{3{base.ask[31]}}, base.ask} & q3_spread)) << 1;
      out_of_range = bid_floor | ask_floor | (~bid_sum[32] & bid_sum[31]) | (~ask_sum[32] & ask_sum[31]);
      crossed      = ~spread_negative(spread_sum, spread_carry);

      // Accept
      no_quote = ~q3_opening & ~base.quoted;
      accept   = q3_clear & (q3_opening | (base.quoted & ~out_of_range & ~crossed));

      if (q3_head_fail) begin
        status = q3_head_status;
      end else if (no_quote) begin
        status = ST_NO_QUOTE;
      end else if (q3_middle_fail) begin
        status = q3_middle_status;
      end else if (q3_opening) begin
        status = ST_ACCEPTED;
      end else if (out_of_range) begin
        status = ST_RANGE;
      end else if (crossed) begin
        status = ST_CROSSED;
      end else begin
        status = ST_ACCEPTED;
      end

      // Result: new quote, or the old one, or "no quote" after a lost base
      fresh.quoted   = 1'b1;
      fresh.ask_size = q3_ask_size;
      fresh.bid_size = q3_bid_size;
      fresh.ask      = q3_opening ? q3_ask_add : ask_sum[31:0];
      fresh.bid      = q3_opening ? q3_bid_add : bid_sum[31:0];
      kept           = q3_lost ? '0 : base;
    end

    // The new record, the old record and the accept bit are registered apart
    // and merged in the next cycle, so that the accept decision reaches its
    // 113 bits at the start of a cycle rather than at the end of the loop.
    logic                   q4_clk;
    record_t                q4_fresh;
    record_t                q4_kept;
    logic                   q4_accept;
    logic [2:0]             q4_status;
    logic                   q4_last;
    logic [SERIES_BITS-1:0] q4_series;

    mqd_clock_gate u_q4_gate (
      .clk         (clk),
      .enable      (q3_valid[lane]),
      .test_enable (test_enable),
      .gated_clk   (q4_clk)
    );

    always_ff @(posedge q4_clk) begin
      q4_fresh  <= fresh;
      q4_kept   <= kept;
      q4_accept <= accept;
      q4_status <= status;
      q4_last   <= q3_last;
      q4_series <= q3_series;
    end

    assign window[0][lane] = q4_accept ? q4_fresh : q4_kept;

    assign corrected[lane]     = q3_valid[lane] & q3_corrected;
    assign uncorrectable[lane] = q3_valid[lane] & q3_lost;

    // ------------------------------------------------------------------------
    // Q4: encode and format
    // ------------------------------------------------------------------------

    logic [7:0] check;

    mqd_secded_encode u_encode (
      .data  ({7'd0, window[0][lane]}),
      .check (check)
    );

    logic                   q5_clk;
    record_t                q5_record;
    logic [7:0]             q5_check;
    logic [2:0]             q5_status;
    logic                   q5_last;
    logic [SERIES_BITS-1:0] q5_series;

    mqd_clock_gate u_q5_gate (
      .clk         (clk),
      .enable      (window_valid[0][lane]),
      .test_enable (test_enable),
      .gated_clk   (q5_clk)
    );

    always_ff @(posedge q5_clk) begin
      q5_record <= window[0][lane];
      q5_check  <= check;
      q5_status <= q4_status;
      q5_last   <= q4_last;
      q5_series <= q4_series;
    end

    // ------------------------------------------------------------------------
    // Q5: write-back and result
    // ------------------------------------------------------------------------

    assign write_series[lane] = q5_series;
    assign write_data[lane]   = {q5_check, 7'd0, q5_record};

    assign result_entry[lane].valid    = 1'b1;
    assign result_entry[lane].status   = q5_status;
    assign result_entry[lane].last     = q5_last;
    assign result_entry[lane].series   = q5_series;
    assign result_entry[lane].ask_size = q5_record.ask_size;
    assign result_entry[lane].bid_size = q5_record.bid_size;
    assign result_entry[lane].ask      = q5_record.ask;
    assign result_entry[lane].bid      = q5_record.bid;

    assign accepted[lane] = q5_valid[lane] & (q5_status == ST_ACCEPTED);
  end

  assign result_valid = q5_valid;

  // Signs of sums whose true value fits the width
  function automatic logic negative(input logic [33:0] a, input logic [33:0] b);
    negative = 1'((a + b) >> 33);
  endfunction

  function automatic logic spread_negative(input logic [34:0] a, input logic [34:0] b);
    spread_negative = 1'((a + b) >> 34);
  endfunction

  // A price from the product of an opening entry, 1 to 2^31 - 1
  function automatic logic in_range(input logic [47:0] price);
    in_range = (price[47:31] == '0) & (price[30:0] != '0);
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  logic [5:0][191:0] descriptor_stage;

  assign descriptor_stage[0] = {issue_expected, issue_descriptor};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_descriptor
    logic         stage_clk;
    logic         enable;
    logic [191:0] held;

    if (stage == 1) begin : g_first
      assign enable = issue_descriptor_valid;
    end else begin : g_next
      assign enable = descriptor_valid[stage-1];
    end

    mqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= descriptor_stage[stage-1];
    end

    assign descriptor_stage[stage] = held;
  end

  assign result_descriptor_valid = descriptor_valid[5];
  assign result_descriptor       = {64'd0, descriptor_stage[5]};

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  function automatic logic [1:0] count(input logic [LANES-1:0] flags);
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += {1'b0, flags[lane]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      event_accepted      <= '0;
      event_rejected      <= '0;
      event_corrected     <= '0;
      event_uncorrectable <= '0;
    end else begin
      event_accepted      <= count(accepted);
      event_rejected      <= count(q5_valid & ~accepted);
      event_corrected     <= count(corrected);
      event_uncorrectable <= count(uncorrectable);
    end
  end

endmodule
